Result order without drops
==========================

Release 1.5 kept one UE's results in the order of its occasions with
resources that could run out, and met that by dropping data. Three cases
showed it, with ``res_ready`` high or low, and a fourth showed an ingress
reset letting a result overtake. Release 1.6 replaces the mechanism. The
specification ("Data flow", the paragraphs on order runs) describes the new one.

Causes in release 1.5
---------------------

- A result held for its order waited in its lane's own register, so the lane
  dropped every result that it ended meanwhile, of any UE (case
  ``order_held``: UE 2's result dropped with ``res_ready`` high).
- The router dropped a moving first beat as a conflict while fewer than two
  of the ten fences were free, and the rest of its occasion as unmapped
  (``order_moves``: twelve moves waiting under a stall, two conflicts).
- A tap held a last row back while four occasions of its lane were due, or
  while the record's 7-bit numbers ran 31 ahead of the oldest one owed, so a
  long stall lost beats (``order_taps``: 1,055 beats dropped in the 31st of
  33 whole occasions).
- The record matched the lane's ``result_drop`` pulses to occasions by
  guessing whether an abandon's pulse was still owed. At an ingress reset it
  took back the abandon that an open occasion owed, assuming that the abort
  would drop the row that owed it, but the abort reaches the lane five
  cycles later, and the lane could abandon the occasion meanwhile with a
  pulse. The record gave that pulse to the oldest occasion due, another
  UE's, whose word then had no number and no fence held it
  (``order_reset``: a UE's new-lane result left about 600 ns before its
  old-lane one).

Design in release 1.6
---------------------

Nothing is counted or guessed any more. Each lane has a new output,
``result_lost``, that pulses only for a result dropped because the previous
one still waited, so a new word or a ``result_lost`` pulse comes once for
each occasion that ended at the row port, in that order. The record no
longer reads ``result_drop`` at all. An abandoned occasion is settled by the
record itself, when the next first row crosses the row port or at the
ingress reset, whatever the lane does with its pulse.

Order is kept by UE rather than by lane. Every first beat carries its UE's
run number, a new run at each move, and a record gives the occasion a tag
from the tap to the bus. A runs module beside the router asks all records
at once, one UE a cycle, whether a UE's oldest run still has a tag, and
lifts the next run's fence when none has. A fenced word waits in one of
two hold entries beside its lane, not in the lane's register, and words of
other UEs pass it. Nothing holds a last row in a tap, and no move is ever
a conflict. What is bounded: 16 tags a lane, which cover what a lane can
hold (an assertion fires otherwise); two hold entries a lane, so a lane
drops a result only when one UE ends three occasions on its new lane before
its old lane settles, which needs short occasions or a stall; 16 run
numbers a UE, so a UE that moves fifteen times while its oldest result
waits stays in its last run, and two of its later results can then leave
in either order. The interface ("Results") states all three.

Cases
-----

Each case fails on release 1.5's RTL and passes on 1.6's, with
``PORTS_PER_CYCLE`` 2 and 4 (``tb/README.rst``, "Order without drops"). On
1.5's RTL (``git archive b41349e rtl``, with the runs module and the order
stage beside it and the fences module appended to make the file list
whole)::

    python3 tools/sim/bench.py slice --rtl DIR --run "+case=lost_order_kept +ready=random" \
        --run "+case=order_moves +ready=stall" --run "+case=order_taps +ready=stall"

.. list-table::
   :header-rows: 1

   * - run
     - release 1.5
     - release 1.6
   * - ``lost_order_kept +ready=random`` (list; order_held and order_reset inside)
     - ``word 05f6000000000001 at 42791500 ps, expected 04c4000000000001``,
       ``word 037e000000000001 at 77780500 ps, expected 0370000000000001``;
       no BENCH PASS
     - BENCH PASS, 6.9 s
   * - ``order_moves +ready=stall`` (extra bench)
     - ``word 8000000600000058 ..., expected 8000000600000040`` (STATUS),
       ``word 8000000700000002 ..., expected 8000000700000000``
       (COUNT_UNMAPPED); no BENCH PASS
     - BENCH PASS, 2.1 s
   * - ``order_taps +ready=stall`` (extra bench)
     - ``word 800000090000041f ..., expected 8000000900000000``
       (COUNT_TAP_DROP 1,055); no BENCH PASS
     - BENCH PASS, 10.9 s

``order_reset`` alone (``+case=order_reset +ready=random``) passes on 1.6's
RTL at all twelve phases of the ingress clock (``+ing_phase_ps`` 0 to 1,243
in steps of 113) with either ``PORTS_PER_CYCLE``. Every earlier case of
both lists and of the extra bench passes unchanged. The stall_order run
now drops and counts 33 results, against 35 on 1.5's RTL, because lanes 4
and 6 park UE 1's held result beside them and keep the next one.
