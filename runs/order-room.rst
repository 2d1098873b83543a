Results that wait for their order beyond the results queue's room
=================================================================

Release 1.7 (commit ``45e5b64``) let six fenced words into the results
queue and then kept the next fenced word in its lane's register. A lane
that ended another result while that word waited dropped it, with
``res_ready`` at 1 and no beat lost: lost data at a port that takes a word
every cycle. This record covers the mend (release 1.8). The specification
("Data flow", "Lane partition interface") describes the design, and the
interface ("Results", "Lost beats", "Map commit and slot clearing") states
what a user sees.

Cause
-----

The queue raises ``fenced_full`` once six fenced words are in it, counting
the arriving one, and the result stages then offer no fenced word, so that
fenced words never fill the sixteen entries that stop the result bus. The
room for results that wait for their order was therefore six for all eight
lanes. How many wait is set by the moved UEs and by the old lanes' backlog:
a MAP write can move up to 64 UEs at one strobe, an old lane with
closing-only occasions ahead holds their results for about 2 us, and a new
lane can end a result every 100 ns meanwhile. A larger queue only moves the
limit, and the top had 438 cells left below sign-off's bound.

Design
------

A result that a lane ends while its register still holds the one before
now waits in the lane instead of being dropped, unless ``res_ready`` has
just held a word back at the port.

- The results queue registers ``port_held``, a word at the port with
  ``res_ready`` low. Each result stage registers its inverse as the lane's
  new input ``result_keep``, beside its other lane-port flops.
- The lane registers ``result_keep`` with its other inputs. Its scorer stays
  in its result step while the result register still holds a word and
  ``result_keep`` is 1; the step's word (chosen and runner-up precoders,
  their fields, the phase and slope) is held in the scorer's registers
  meanwhile, and the state write-back and every later job wait behind it.
  Once the register is free the word is pushed as before. With
  ``result_keep`` at 0 the lane drops the word as in 1.7.
- The lane's pin ``result_keep`` stands one pin pitch east of
  ``scan_out[3]``; every other lane pin keeps its place, which
  ``flow/lane/compare_lef.py`` showed against release 1.6's abstract
  (only "pin result_keep in one abstract only").

The wait ends. A fenced word waits for an older occasion of its UE, which
started earlier, and a lane's results come in the order of its occasions,
so following the waits back always ends at the oldest result still in the
slice, which is never fenced and never behind another result in its lane.
With ``res_ready`` high it leaves, and the next oldest follows. This is
reasoning over the design, not a proof.

A scorer waits only where more than six results wait for their order and
its lane ends another result meanwhile. With whole occasions at the pace a
lane ends a result only every 3.9 us and a result waits for its order less
than 1.2 us after its old lane's last row, so the word in a register
leaves long before the lane's next result, and no scorer waits. With short
occasions behind a held result, the lane's next occasion cannot end, its
row FIFO and tap can fill, and the tap drops beats as under the
interface's "Lost beats"; no case does that.

The map commit's clear
----------------------

The new case (below) also showed a second fault. A map commit's clear
masks went from the distribution's fourth flop straight to the lanes'
``cfg_clear``, and a lane clears a slot for a first row that it takes after
the pulse. A first beat that came 105 ns before the strobe, outside the
guard window, can still wait in its lane's tap behind an occasion that
waits for the scorer, and its occasion then started new, where the
interface ("Map commit and slot clearing") and the reference model give it
the slot's history. The clear masks now take their fourth flop in each tap,
which marks them on the beats that it holds, as it marks a dropped beat's
clear: on the waiting beat if there is one, else on the head row if that
is a beat's first row not yet taken, else they leave at once. The marks
leave in the cycle after their beat's first row is taken. An ingress reset,
which empties the tap, lets every mark leave at once rather than drop it,
so a commit's clear is never lost; a dropped beat's clear now reaches the
lane across an ingress reset too, as the reference model already gave it.

A first form gave each tap two masks of its own for commit clears. The top
then synthesized to 54,200 cells, over sign-off's bound of 54,000, so the
commit clears now share the masks that the tap had (53,816 cells, 19,135
registers; release 1.7: 53,570).

The case
--------

``order_waits_room`` (``tb/README.rst``, "More results waiting for their
order than the queue keeps"; ``tests/cases/README.rst``) runs last in
``backlog_joined``, in the design's list, with ``res_ready`` at 1. Runs of
the slice bench (``tools/sim/bench.py``), each with ``PORTS_PER_CYCLE`` 2
and 4:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``order_waits_room`` and ``backlog_joined``
   * - release 1.7 (``3d9b6d5``)
     - fail: lanes 2 to 7 each drop UE ``40+j``'s result (``word
       8000000600000040 ..., expected 8000000600000000``, ``word
       8000000a00000006 ..., expected 8000000a00000000``), and UE 4's and
       UE 14's lane 0 and lane 1 results start new (``word
       092a000000000001 ..., expected 092a0040020b1ffa``); ``241 of 251
       expected words matched`` in backlog_joined
   * - ``result_keep`` alone (the RTL of ``4c7bd6a`` before its tap
       change, in the working tree, ``PORTS_PER_CYCLE`` 2, the case on its
       own)
     - fail: no drop, but UE 4's and UE 14's results start new as above
   * - ``c35dfa4``
     - pass

On ``c35dfa4`` the slice's list of twelve runs, the ten runs of its extra
bench and the lane's list pass with ``PORTS_PER_CYCLE`` 2 and 4. A
simulator probe of the case on that RTL, never committed, read UE 0's and
UE 10's results at the port 1.12 us after UE 0's first beat, the commit's
clear at lane 0 at 9,770 ns, 5 ns after the lane took the first row of UE
4's last beat, the scorers of lanes 2 to 7 holding UE ``40+j``'s results
from 10.45 us for 0.50 to 0.64 us, and no ``result_drop`` pulse.

The lane bench is locked and does not drive ``result_keep``, which its
simulator leaves at 0, so at the lane's own level the lane drops as in 1.7;
the keep is exercised by the slice bench alone.
