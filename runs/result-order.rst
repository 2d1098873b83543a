Result order across lanes
=========================

Release 1.4 could give one UE's results out of the order of its
occasions. The router sends a UE's next occasion to its new lane as soon as
the old occasion's last beat has passed, while the old lane's result can
still be in its scorer or waiting for a slot on the result bus. Each result
stage takes its lane's word whenever its slot is empty, so of two words
that wait at once the eastern one leaves first, and a word that does not
exist yet cannot be waited for at all. The word carries no number by which
the scheduler could tell the two apart.

Design
------

We number every last beat that a lane's tap takes, per lane, and keep the
top's view of each lane in a small record beside its result stage. An
occasion that ends at the row port is due a push. The lane pushes its
results in that order, and each push either shows as a new word in the
lane's register or is dropped with a ``result_drop`` pulse. The record
matches each new word with the oldest occasion due and checks its UE, and
gives a drop pulse to an occasion abandoned by a new first row before it
gives it to a push, since an abandon's pulse may come late. From that it
knows the number of the word in the lane's register, and the lane's settled
number: every number up to it belongs to a result that has left on the bus
(three cycles after the taken pulse, which with the registers on the way
covers the seven stages), was dropped, or never had a result.

When a first beat takes a UE to another lane than its last one, the router
reports a move, and one of ten fences takes the old lane's count as its
end and the new lane's count as its start, each in the cycle in which the
moving beat passes that lane's tap. Until the old lane has settled up to the
end, and every fence into the old lane that stood then has gone, the new
lane's stage takes no result numbered after the start. A held result does
not raise the urgent bit. A fence waits only for results that are older
than its move, so holds cannot form a loop.

The limits are these. A move that finds none of the ten fences free is
dropped as a conflict; with whole occasions and ``res_ready`` high each lane
owes at most one result at a time, so eight moves at most wait at once. A
tap holds a last row back from its lane while four occasions of the lane
are due a push, or while the lane's newest number is 31 ahead of its oldest
one still owed (a held result and 31 more occasions of its lane), so that
7-bit numbers always compare safely. Beats can then be lost at that tap. A
held result also keeps its lane's register, so a result that the lane ends
meanwhile is dropped and counted, as under a stall. A result waits three
cycles longer than before from the lane's register to the bus. The design
adds 1,350 flops: 840 in the eight records, 382 in the fences, 72 in the
router and 56 in the taps.

Cases
-----

``slice/stall_order`` (run ``+case=stall_order +ready=stall``) moves UE 1
from lane 0 to lane 4 and on to lane 6 while the bench's stall holds
``res_ready`` low and readback words fill the results queue, then runs the
stall case's rounds. ``slice/order`` (inside ``+case=lost_order
+ready=random``, after lost_pair) moves UE 1 from lane 2 to lane 6 behind an
occasion whose end waits for lane 2's scorer, and swaps UE 20 and UE 21
between lanes 3 and 7 and back. ``tb/README.rst`` describes both. The two
runs take the places of the stall and lost_pair runs in the list of twelve,
with 2,304 and 336 records.

On release 1.4's RTL (``git archive 09e8ecc rtl``, with the two new files
beside it, which nothing there instantiates) both fail in Verilator::

    python3 tools/sim/bench.py slice --rtl DIR/rtl --run "+case=stall_order +ready=stall" --run "+case=lost_order +ready=random"

.. list-table::
   :header-rows: 1

   * - run
     - release 1.4
     - mended
   * - ``stall_order +ready=stall``
     - ``extra word 03e61260de000001`` and ``extra word 03f812e0a0000001``
       (UE 1's lane 4 and lane 0 results after its lane 6 one),
       COUNT_RESULT_DROP ``23`` where ``25`` was expected; BENCH FAIL
     - 35 results dropped and counted; BENCH PASS
   * - ``lost_order +ready=random``
     - ``023a01000a000001`` where ``023a008006000001`` was expected and the
       other way round 299 ns later, and ``2b80008006000001`` where
       ``2b80002002000001`` was, 413 ns ahead; BENCH FAIL
     - BENCH PASS

Two earlier forms failed on the way. The first record kept every last beat
until the oldest was settled. A result held through the stall then filled
it, the taps held last rows back and lost beats, and stall_order failed
with 16 extra words; the record now keeps only the occasions still owed.
In the first form of the order case the swap back came 400 ns after the
swap, while lane 3 still held UE 21's result for lane 7's scorer, and lane
3 dropped UE 20's next result (COUNT_RESULT_DROP 1 where 0 was expected).
That is the design's rule, so the swap back now waits 1.5 us.

Runs on the mended RTL
----------------------

The sign-off command's bench list on commit ``1e6f94c``
(``signoff run signoff/slice.toml --only lock,design,bench -j 4``) passed:
lock 3 of 3, design 14 of 14, bench 16 of 16 in 35 s, rows per us 1474.6
as before. The extra bench's two runs (workload and lost_groups) and the
four-state start check (``tools/sim/four_state.py``) passed too. Coverage
and mutants (``--only coverage,mutants -j 4``):

.. list-table::
   :header-rows: 1

   * - check
     - release 1.4
     - commit ``d5ffd9b``
     - commit ``1e6f94c``
   * - lines, own bench
     - 98.9%
     - 99.0%
     - 99.0%
   * - branches, own bench
     - 98.0%
     - 97.8%
     - 97.8%
   * - mutants, all (limit 85% of 30)
     - 90%
     - 86.7%
     - 90.0%
   * - mutants, control (limit 70% of 20)
     - 85%
     - 80.0%
     - 85.0%

The branches lost are both arms of the router's new choice of the last
lane when a UE's beat repeats in the next cycle, a bypass that no case
reaches, as before. The run on commit ``d5ffd9b`` left mutants 7 and 93 of
the order record alive, and the one on commit ``2e589d5`` (ten fences)
caught them but left mutant 14 of the fences, as ``tb/README.rst`` says;
the cases were extended for each. On commit ``1e6f94c`` the survivors are
mutants 12, 13, 23, 105, 106 and 108, all listed for release 1.4 in
``runs/bench-open-items.rst``.

Not run: synthesis, layout and timing of the mended top, gate-level
simulation, and the lane's own bench, whose RTL this change leaves alone.
The merge with the lane's mends on the main branch was tried only as a
bench run of the merged files: ``git merge-tree`` of main (``c7b2e1c``) and
this branch conflicts only in the case count of ``model/test_model.py``,
the merged model gives the same words for the three new cases, and
lost_order, stall_order, backlog_joined and series passed on the merged
RTL. The figure of 1,329 flops in the message of commit ``b147def`` is
wrong; the count is 1,350.
