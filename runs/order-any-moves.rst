Result order however often a UE moves
=====================================

Release 1.6 kept a UE's results in order with 16 run numbers a UE and two
hold entries a lane, and both ran out for legal input. Release 1.7 mends
both causes in the top. The specification ("Data flow", the paragraphs on
order runs and on words that end while their UEs' older results wait)
describes the result, and the interface ("Results", "Lost beats") states
what a user sees.

The hold of a last row at the tap that this record describes, and its
listed miss ``order_full_holds_more``, belong to the first RTL of release
1.7 (commit ``28fd232``). Release 1.7 as signed off keeps the waiting
results in the results queue instead, and the case passes
(``runs/order-queue.rst``).

Causes in release 1.6
---------------------

- A move opened the next run only while the number after the UE's current
  run differed from its oldest run. While ``res_ready`` is low the oldest
  run's result cannot leave, so the runs a UE opens meanwhile are bounded
  only by its moves. The sixteenth move found no number and its occasion
  shared run 15 with the occasion before it, on another lane. One lift
  message freed both, and lane 7's word, with no stage to cross, reached the
  results queue before lane 0's (``order_many_moves``).
- The result stage moved a fenced word out of the lane's register only into
  a free hold entry. With both entries taken, the word stayed in the
  register and the lane dropped the next result that it ended, of any UE,
  with ``res_ready`` high. Three moved UEs with one short occasion each
  were enough (``order_full_holds``).

Design in release 1.7
---------------------

Run numbers have six bits. A run whose occasions were all dropped or
abandoned still holds its number until the oldest run passes it, so wider
numbers alone would only move the limit. When the scan finds a UE's runs
spanning 16 numbers or more, the runs module sweeps them: it asks the
records about each run below the current one, newest first, renumbers each
live one to the highest number below those already placed, and lifts the
lowest, which becomes the oldest. Every number below it is free again. The
answers come back in the order of the questions, and every number between
the one answered and its target is empty by then, so a renumber never joins
two live runs. A UE's live runs are bounded by what the slice holds (three
results a lane in the register and the hold entries, and the occasions in
the lanes' pipelines), about 41, so a sweep leaves at least 22 numbers
free. An assertion fires if a move finds none.

Each order record counts the results that have ended at the row port and
wait for the order: fenced ones, whether still due, in the register or
held, and held ones whose fence has lifted. While there are more than two,
the register holds one that cannot move, so the record holds back the
lane's next last row at its tap until a waiting result has left. The lane
then never ends an occasion whose result would find its register full. The
hold is off while the results queue is almost full, which needs
``res_ready`` low, and the lane then drops as the interface allows. A held
last row keeps the beats behind it in the tap, which drops a beat that finds
it full, as for any other wait of the lane.

The runs module's numbers sit behind a clock gate for each UE. The records'
tag and due registers were gated too at first, which kept the top at 49,852
synthesized cells, but their 384 gates made the slice bench 1.7 times slower
in the simulator (the design's list 61 s against 36 s), so they went back to
enable flops.

.. list-table:: Synthesis of the top (make's synthesis script, SS)
   :header-rows: 1

   * - RTL
     - cells
     - registers
   * - release 1.6
     - 49,636
     - 18,573
   * - 1.7, no clock gates added
     - 54,593
     - 19,320
   * - 1.7, runs module and records gated
     - 49,852
     - 19,320
   * - 1.7 as committed (runs module gated)
     - 52,676
     - 19,320
   * - 1.7 with four hold entries a lane (not taken)
     - 53,420
     - 20,424
   * - 1.7 with eight hold entries a lane (not taken)
     - 59,778
     - 22,616

Sign-off's bound for the top is 54,000 cells.

Cases
-----

Each new case fails on release 1.6's RTL with ``PORTS_PER_CYCLE`` 2 and 4
(the same lines with either), and passes on 1.7's, with either, in the
simulator of ``tools/sim/bench.py``::

    python3 tools/sim/bench.py slice --rtl DIR --run "+case=order_many_moves +ready=stall"

.. list-table::
   :header-rows: 1

   * - run
     - release 1.6
     - release 1.7
   * - ``order_many_moves +ready=stall`` (extra bench)
     - ``extra word 006e0d20c2000001 at 82071500 ps`` (occasion 15's result
       after occasion 16's), ``39 of 42 expected words matched``
     - pass, 0 results dropped (78 sweeps, no renumber, every run live)
   * - ``order_many_moves_short +ready=stall`` (extra bench, 43 moves)
     - ``extra word 006e00e008000001 at 44116500 ps``, ``40 of 69 expected
       words matched, 28 results dropped``
     - pass, 26 results dropped under the stall, 413 sweeps and 416
       renumbers
   * - ``order_full_holds`` (inside ``lost_order_kept +ready=random``)
     - ``word 8000000600000040 ..., expected 8000000600000000``, ``word
       8000000a00000001 ..., expected 8000000a00000000`` (STATUS and
       COUNT_RESULT_DROP), ``12 of 15 expected words matched``
     - pass, one last row held back
   * - ``order_sweep`` (inside ``lost_order_kept``), UE 61 swept while UE 29
       and UE 13 wait for older results
     - not run (the part was written for three surviving mutants of 1.7's
       draw)
     - pass; fails with each of the three mutants
   * - ``stall_order +ready=stall`` (design's list), now with seventeen
       moves of UE 0
     - not run (the part is new)
     - pass, 44 results dropped under the stall, two sweeps with 28
       renumbers

The sweep, renumber and hold counts come from a copy of the RTL with
displays added, run on the same cases. ``order_many_moves`` and
``order_many_moves_short`` keep sweeping: their UE holds 16 or more live
runs for long stretches, so each scan round finds the span still at 16 or
more. Each sweep costs the message path about ``n + 12`` cycles, in which
results of other UEs that have moved wait longer for their lift.

Listed miss
-----------

``order_full_holds_more`` moves six UEs from lanes 1 and 2 to lane 5 and
ends eight two-beat occasions there, 150 ns apart, while the six older
results wait about 1.5 us behind their old lanes' scorers. Release 1.7
drops no result of it but holds back a last row on lane 5 while four
results wait, and lane 5's tap drops seven beats (``word 8000000600000020
..., expected 8000000600000000``, ``word 8000000900000007 ...``). With
four hold entries a lane it drops one beat, with eight none. Neither was
taken: four entries a lane put the top 580 cells under sign-off's bound and
still miss the case, and eight are 5,800 cells over. Room for that many
waiting results would have to be shared between lanes, which this release
does not do. The case is in no run list, so that the sign-off checks what
the design promises, and the README lists it as open.

Layout
------

The order records hold about 440 more cells a lane, and the runs module
about 1,700 more. Laid out with 12 um tap bands, the base revision's global
route left 37 tracks of overflow and 783 after the route repair, and the
detailed route stalled at about 600 violations, shorts between the bands
of lanes 0 and 1 where the ingress wires come down. With 14 um bands the
global route left 8 tracks (124 after the repair), the detailed route ended
clean, and the flow read +41.0 ps of setup at SS, +12.1 ps of hold at FF
and a worst clock pin of 34.5 ps at TT.

The ceded revision then had 8,094 cells to place again below its new edge
(6,978 in 1.6). Started all in the top row below the edge, the legalizer
moved 4,620 of them over 12 rows, one by 41 um, the incremental global
route left 14,432 tracks of overflow, and the router stayed above 10,000
violations. Pressing the base strip's top 50 um into 30 um after global
placement, so that fewer cells stand in the band, left the base revision's
global route with 6,076 tracks of overflow, and was backed out. The
engineering change was then tried on the same base layout, each attempt's
route stopped by the router when its count fell too slowly:

.. list-table::
   :header-rows: 1

   * - band cells start
     - nets routed again
     - cells below the edge
     - global overflow after placing
     - router violations left
   * - all in the top row below the edge (1.6)
     - within 1 um of the edge
     - locked
     - 14,432
     - more than 10,000, stopped
   * - twice as far below as above
     - within 1 um
     - locked
     - 4,858
     - 2,825
   * - twice as far below as above
     - within 30 um
     - locked
     - 3,827
     - 2,748
   * - twice as far below as above
     - within 30 um
     - free within 20 um (1,934 shifted)
     - 2,294
     - 764 and falling, stopped
   * - three times as far below as above
     - within 40 um
     - free within 20 um
     - 2,562
     - 0
   * - three times as far below as above
     - within 40 um
     - locked
     - 3,296
     - 64
   * - the band moved down by the cede, as one block
     - within 40 um
     - locked
     - 5,474
     - 5,636, stopped

The fifth one is the engineering change now (``eco/ceded.tcl``), the only
one whose route closed; the sixth read -877 ps of setup at SS after its
route. Its
legalizer moved one cell 74.8 um, and the repair after the route stopped at
-704 ps of setup at SS, worst from lane 0's hold-entry head to its order
record's last-row hold. The cause is in the base placement: the regions
take only cells that keep a hierarchical name, synthesis flattens the
order records, and the placer put much of their logic at the top of the
strip. In lane 0 the gates between the hold-entry head (y 191.7 um) and the
last-row hold (y 192.0 um) stand at y 251.9 to 266.2 um, inside the ceded
band, so the engineering change moves them. It took some to y 186 to 189
and others to y 247 to 250, and the path now runs up and down the strip
several times (wires of 15 to 18 fF). Keeping the records' gates with their
flops, by keeping the records' hierarchy in synthesis so that the lane
regions take them, or by a region of their own, would empty most of the
band.

One trial of that was made after the runs above, in a scratch clone that
is not committed: synthesis kept ``tpmi_top_result_order``'s hierarchy, so
that the lane regions took every cell of the records, and the tap bands
were 20 um tall. The top synthesized to 53,182 cells; the base revision's
global route left 25 tracks of overflow with 14% less wire demand, the
detailed route ended clean, and the flow read +39.4 ps of setup at SS and
+12.0 ps of hold at FF on sign-off's parasitics. About 1,900 of the records'
cells left the ceded band (the flattened cells there fell from 4,249 to
2,319). Its ceded engineering change (``eco/ceded.tcl`` as committed) had
5,628 cells to place again, the incremental global route left 111 tracks
of overflow, the route ended clean, and the whole change ended in 7
minutes with +11.3 ps of setup at SS and +12.0 ps of hold at FF on
sign-off's parasitics (flow's final report, 2,872 hold buffers in the top).
No sign-off run was made on either revision of the trial.

What was not run
----------------

The bound of about 41 live runs a UE is read from the design, not reached
by a case; ``order_many_moves_short`` reaches more than 16. No formal check
covers the sweep or the last-row hold. The four cases above were run with
the simulator only.
