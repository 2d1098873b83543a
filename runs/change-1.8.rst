Release 1.8: no result dropped for the order with res_ready high, and a commit's clear behind a tap's beats
==========================================================================================================

Release 1.8 mends the drop of a result once six results wait for their
order in the results queue, and the map commit's clear that reached a
first row still held in a tap (``runs/order-room.rst``). Both levels were
laid out again; the lane has one more input pin. This record sets release
1.7's figures (``runs/signoff.csv`` of commit ``3d9b6d5`` and
``runs/make-signoff.rst``, "Release 1.7 runs after the results queue's
mend") beside release 1.8's (design files of commit ``c35dfa4``: the
sign-off runs with ``--record`` on the layouts of a first clean-checkout
run of that commit, its flow reports, and the release run,
``runs/make-signoff.rst``, "Release 1.8 runs").

What changed
------------

- Lane: an input ``result_keep``, registered with the other inputs; the
  scorer stays in its result step while the result register still holds a
  word and ``result_keep`` is 1. The pin stands one pitch east of
  ``scan_out[3]``, and the abstract reference is renewed
  (``flow/lane/reference/tpmi_lane_1.8.lef``). One spare module's centre
  moved 1.5 um west.
- Top: the results queue registers ``port_held`` (a word at the port with
  ``res_ready`` low), and each result stage drives its lane's
  ``result_keep`` from it. The clear masks of a map commit take their
  fourth flop in each tap instead of the distribution, and the tap marks
  them on the beats that it holds, with the masks it had for a dropped
  beat's clear; an ingress reset lets those marks leave rather than drop
  them.
- Cases: ``order_waits_room``, alone and as the last part of
  ``backlog_joined``. No locked case changed.
- Interface, "Results", "Lost beats", "Map commit and slot clearing";
  specification, "Data flow" and "Lane partition interface"; integration
  notes; lane floorplan, "Pins" and "Spare cells".

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.7
     - 1.8
   * - lane verdict
     - PASS, 29 passed
     - PASS (29 passed) (release run)
   * - base slice verdict
     - PASS, 31 passed
     - PASS (31 passed) (release run)
   * - ceded slice verdict
     - PASS, 32 passed
     - PASS (32 passed) (release run)
   * - lane setup at SS / hold at FF
     - +51.7 / +9.5 ps
     - +39.9 / +11.6 ps
   * - setup at SS / hold at FF, base
     - +47.9 / +12.2 ps
     - +40.5 / +12.2 ps
   * - setup at SS / hold at FF, ceded
     - +41.4 / +12.0 ps
     - +41.7 / +12.0 ps
   * - flow's final report, setup at SS, base / ceded
     - +47.5 / +39.0 ps
     - +31.6 / +33.7 ps
   * - clock slew at TT, lane / base / ceded
     - 33.9 / 29.7 / 37.9 ps
     - 33.3 / 33.1 / 37.7 ps
   * - port skew at SS, lane / base / ceded
     - 9.5 / 15.7 / 15.5 ps
     - 12.4 / 21.3 / 22.3 ps
   * - power in the workload, lane / base / ceded; the top's own cells (base)
     - 38.65 / 333.57 / 333.67 mW; 24.35 mW
     - 38.78 / 334.10 / 334.17 mW; 23.84 mW
   * - static IR drop, lane / base / ceded
     - 0.55% / 1.16% / 1.16%
     - 0.55% / 1.17% / 1.17%
   * - lane cells synthesized / routed utilization
     - 29,060 / 53.70%
     - 29,526 / 54.11%
   * - lane spare reach, routed
     - 24.6 um
     - 24.6 um (25.2 um before the spare centre moved)
   * - top cells synthesized (sign-off's count)
     - 53,562
     - 53,798
   * - top cell area in the slice, base / ceded
     - 12,048 / 12,053 um2
     - 11,989 / 11,996 um2
   * - wire length in the slice, base / ceded
     - 1,004,660 / 1,014,800 um
     - 1,000,750 / 1,013,900 um
   * - timed endpoints / excepted endpoints (slice)
     - 80,269 / 11,300
     - 80,097 / 11,206
   * - hold buffers in the top, base / ceded
     - 1,693 / 1,783
     - 1,770 / 1,880
   * - region skew, worst, SS / FF, base
     - 30.1 / 34.1 ps
     - 22.6 / 31.6 ps
   * - region skew, worst, SS / FF, ceded
     - 28.0 / 36.3 ps
     - 27.5 / 30.3 ps
   * - ceded band cells placed again
     - 4,487
     - 4,514
   * - top scan chains (``clk_core``)
     - 2,875 flops
     - 2,867 flops
   * - mutants, all / control, lane
     - 90% / 95%
     - 86.7% / 95% (survivors 1, 10, 17, 18 (all); 97 (control))
   * - mutants, all / control, slice
     - 86.7% / 85%
     - 86.7% / 85% (survivors 3, 9, 15, 16 (all); 106, 107, 109 (control))
   * - coverage, lines / branches, lane / slice
     - 98.5 / 97.1%; 98.8 / 97.4%
     - 98.8% / 97.1%; 99.0% / 97.6%
   * - flat timing at the lane boundary, setup SS / hold FF, base
     - +127.0 / +19.5 ps
     - +154.4 / +12.6 ps
   * - flat timing at the lane boundary, setup SS / hold FF, ceded
     - +128.9 / +19.1 ps
     - +153.8 / +12.7 ps

The top lost 56 flops of the distribution and gained the stages'
``result_keep`` flops, ``port_held`` and the taps' logic: 172 fewer timed
endpoints and 94 fewer excepted ones. Its own cells draw 0.51 mW less. The
lane has 466 more cells and 12 ps less setup at SS than 1.7's; where the
cells went in synthesis, and which path lost the setup, was not traced. The flow's final report
and sign-off now differ by 8.9 ps (base) and 8.0 ps (ceded) on the path
from ``res_ready`` into the results queue's ``behind`` flops, where 1.7's
differed by 0.4 and 2.4 ps; the cause was not found.
