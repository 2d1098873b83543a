Lane mutant 100
===============

The lane's scorer reads each written group back from the four channel
stores, one stream at a time, while the filter writes each closed group into
the same stores, one stream a cycle. A score read that meets a filter write
on its store waits a cycle (specification, "Scorer occupancy"). Control
mutant 100 of the lane's draw drops that wait for stream 1:
``rtl/tpmi_lane_channel.sv:72``, ``!write_request[s]`` stuck at 1 in
``score_read``, where the mutated netlist ties the term of bit 1 alone. The
store then performs the write, and the scorer captures the word that the
macro gives in a write cycle (unknown in our macro model) in place of its
group's stream 1.

Why no case saw it
------------------

We built a scratch copy of the RTL that printed every cycle in which the
scorer asked for the stream that the filter was writing. The condition is
reachable, but the cases met it only on streams 0 and 2:

.. list-table::
   :header-rows: 1

   * - run
     - meetings by stream (0, 1, 2, 3)
   * - ``+case=closing_burst``
     - 19, 0, 3, 0
   * - ``+case=lost_groups +taken=slow``
     - 1, 0, 2, 0
   * - every other run of the list and the extra bench
     - none

Full-band occasions close their groups at least 117 cycles apart and a
group job takes 32, so only closing rows that follow each other closely
bring a write into a read-back. Both cases send those at the upstream pace,
8 or 9 cycles apart, and at that spacing the scorer's reads never met a
write of stream 1.

The case
--------

From the specification's figures, the scorer takes a group job 9 cycles
after the group's closing row starts and asks for stream ``s`` 1 + 7s
cycles later (the take, then a read, a wait, a capture and four scoring
cycles a stream). The filter writes stream ``s`` of a group 5 + s cycles
after its closing row starts, since it pushes the job with the write of
stream 3 at cycle 8. When group 1's closing row starts 5 + 6s cycles after
group 0's, its write of stream ``s`` meets the read of group 0's stream
``s``: 11, 17 and 23 cycles for streams 1, 2 and 3.

``lane/readback_sweep`` sends 96 new occasions: the beats of PRBs 0 to 7
back to back, except group 0's closing beat, which follows a 40-cycle pause
that empties the row FIFO, then group 1's closing beat 0 to 31 cycles after
it, and the last beat at the upstream pace. UE 3 (slot 1), UE 28 (slot 4)
and UE 45 (slot 6) take turns at each offset, and a clear before each
occasion keeps it new. A new occasion's scores are the plain sums, and the
full group 0 carries most of them, so a lost stream of group 0 moves the
score fields by a few units. The case has 3,555 records, 96 results and runs
17,584 cycles.

The printing copy saw group 1's closing row start 2 cycles after the offset,
so the meetings fell at offsets 9, 15 and 21 on streams 1, 2 and 3, once for
each UE, as predicted. Group 32's writes also met the read of group 0's
stream 2 (21 times, at small offsets) and stream 3 (3 times), and group 1's
read of stream 0 (3 times).

The lane's list holds twelve runs and was full. ``lane/lost_groups_readback``
is ``lane/lost_groups``, a drain, and ``lane/readback_sweep`` from its own
reset, and takes the place of ``+case=lost_groups +taken=slow`` with the
same plusargs, so every earlier run of the list still runs unchanged inside
it. It has 10,500 records (the bench holds 16,384) and 103 results, and
runs 43,813 cycles. The generator (``model/gen_cases.py``) refuses it unless
the model gives the words of both parts in turn. With the reset and the
clears taken out it refused (``lane/lost_groups_readback does not repeat the
words of its parts``). Every earlier case regenerates byte for byte, and
the model's unit tests pass (27 tests, 26 case folders).

Runs on the mutant
------------------

The mutant was applied to a scratch copy of the RTL outside ``rtl/``
(``(!write_request[s] || s == 1)`` in ``score_read``) and run in Verilator
with the sign-off command's options for unknown values, and in the
four-state simulator through ``tools/sim/bench.py --rtl``.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - mutant
   * - ``+case=readback_sweep``, Verilator
     - pass
     - fail, results 27 to 29 (offset 9)
   * - ``+case=lost_groups_readback +taken=slow``, Verilator
     - pass
     - fail, results 34 to 36
   * - ``+case=lost_groups +taken=slow``, Verilator
     - pass
     - pass
   * - ``+case=readback_sweep``, four-state
     - pass
     - fail, ``result_data`` unknown from cycle 4,682

The sign-off command's own run of mutant 100::

    ERROR cycle 30944: result 34 is 072a00e008000001, expected 072a01400c000001
    ERROR cycle 31077: result 35 is 39e6008008000001, expected 39e6006004000001
    ERROR cycle 31247: result 36 is 5aa4004004000001, expected 5aa2006004000001
    BENCH FAIL (3 errors)

Only the score fields change: UE 3 gives 7 and 4 where 10 and 6 are
expected, UE 28 gives 4 and 4 for 3 and 2, and UE 45 gives a chosen score
of 2 for 3 and a runner-up of 2 for 1. The four-state simulator shows the
unknown word itself (``060XxxxxxX000001``).

The same change on the other streams, on scratch copies and with the same
options, fails the sweep too. On stream 3 it passes both ``lost_groups``
and ``closing_burst``, so the sweep is the only case that would see it. On
streams 0 and 2 it fails all three.

Sign-off
--------

Both runs used ``signoff run ... --only design,bench,coverage,mutants -j 4``
on the same RTL, before with a copy of the configuration that names the
design file of the last commit.

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - before
     - after
   * - bench, simulation of the twelve runs
     - 40 s
     - 0.56 s
     - 0.93 s
   * - lines
     - 90%
     - 98.5%
     - 98.5%
   * - branches
     - 90%
     - 97.1%
     - 97.1%
   * - mutants, all
     - 85% of 30
     - 90.0% (1, 10, 18 survive)
     - 90.0% (1, 10, 18 survive)
   * - mutants, control
     - 70% of 20
     - 90.0% (97, 100 survive)
     - 95.0% (97 survives)

The report's line for mutant 100 after the change is ``100,control,caught,
"case=lost_groups_readback,taken=slow"``. The run list alone takes 0.9 s
in Verilator and 2.6 s in the four-state simulator through ``bench.py``.

Not covered
-----------

- The sweep meets each of streams 1 to 3 at one offset for each UE. A shift
  of the scorer or the filter by a few cycles still lands inside the offsets
  0 to 31.
- It reaches the meeting on new slots only. A trial with the slots
  continuing, where the closing beats also read their reference, met no
  write of stream 1 at offsets 0 to 39.
- Whether a lost stream shows depends on group 0's power in the result's
  score fields. In a trial over 13 UEs with Verilator's default for
  unknown values, 11 showed it.
- The stream 0 meeting reads group 1, which has one row. In Verilator it
  did not show with the default for unknown values, and it showed when the
  unknown word reads as ones, as the sign-off command sets it.
- Gate-level simulation and the rest of sign-off were not run with the new
  list in this record; the lane's later sign-off runs hold it.
