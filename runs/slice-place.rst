Slice placement timing
======================

``make slice-place`` with the top's RTL as first delivered, at the slow
corner (SS, 0.63 V, 100 C) with scan flops, clock gates, 5% derates and
uncertainty, ideal clocks, and a placeholder lane whose Liberty has 120 ps
clock to output and 40 ps setup at every port. Lane-port paths are therefore
estimates until the lane's own placed views replace it.

Reset pin through merged logic
------------------------------

The first placement missed in the group of the delay bounds::

    worst slack max -24.6
    Startpoint: rst_core_n (input port)
    Endpoint: g_result_stage[7].u_result_stage.wait_cycles[0]$_DFFE_PP_
    Path Group: path delay

The path ran from the reset pin through 14 buffers into the reset logic of
a result stage. In functional mode ``scan_mode`` is 0 and the scan bypass
mux in ``tpmi_top_reset`` selects the synchronized reset, so the pin only
reaches the synchronizer. But synthesis had merged the bypass muxes into the
gates behind them (OA222 and AND cells that also take data), and case
analysis cannot prove that a constant on ``scan_mode`` blocks the pin there.
The timer then bounded the whole reset tree by the 1 ns crossing bound.

Synthesis now keeps ``tpmi_top_reset`` as a block (and writes the netlist
flat, so register names stay as before). The bypass muxes stay at its border
and case analysis stops the pins at them.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - worst endpoint
   * - merged reset logic
     - -24.6
     - -24.6
     - ``g_result_stage[7].u_result_stage.wait_cycles[0]`` from ``rst_core_n``
   * - reset block kept
     - +85.1
     - 0
     - ``stat_flags[4]`` (output, 500 ps budget)

Taps far from their lanes
-------------------------

With the reset fixed the placement met timing, but the placer had put the
taps where their inputs pulled them, not beside their lanes: ``g_tap[0]``
averaged x = 135 um over a lane that ends at 90 um, and ``g_tap[6]`` and
``g_tap[7]`` sat together at x = 562 to 564 um, 110 um short of lane 7. The
elastic buffer had drifted to x = 172 um and the parser to 282 um. Each row
feed then crossed up to 150 um of wire between the tap's flop and the lane's.

``flow/slice/regions.tcl`` now puts each lane's tap, result stage and every
top cell wired to that lane's ports in a 12 um band above the lane, the
elastic buffer and parser over the first two lanes, and the results queue
over the last. The regions are inclusive, so other cells may share them.

.. list-table::
   :header-rows: 1

   * - unit
     - mean x before (um)
     - mean x after (um)
     - its lane or pins (um)
   * - ``g_tap[0]``
     - 135.5
     - 38.1
     - 5.2 to 90.5
   * - ``g_tap[7]``
     - 564.5
     - 714.5
     - 673.5 to 758.8
   * - ``u_ingress``
     - 172.0
     - 118.2
     - west edge
   * - ``u_results_queue``
     - 740.5
     - 731.9
     - east edge

The taps being where they belong, the reset pins now had to reach lane 0
from the middle of the strip, and before any repair the bound on them missed::

    worst slack max -108.5
    tns max -269.5
    Startpoint: rst_ing_n (input port)
    Endpoint: g_tap[0].u_tap.waiting_valid$_SDFF_PP0_

The path is the reset tree through the bypass that the flow leaves open
(``scan_mode`` is free in the flow), 22 cells of unrepaired buffering. The
placement step ends with the flow's setup repair, which takes it in:

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - worst endpoint
   * - regions, before repair
     - -108.5
     - -269.5
     - ``g_tap[0].u_tap.waiting_valid`` from ``rst_ing_n``
   * - regions, after repair
     - +73.1
     - 0
     - ``u_router.lookup_lane[0]``

With the lane's own views
-------------------------

Once the lane's placed-stage views came (LEF of 89.64 by 179.28 um and
Liberty per corner, with estimated clocks), the outline grew to 798.768 by
274.860 um and the run gave::

    worst slack max 38.7
    tns max 0.0

with three pins over the slew limit, on a net that the setup repair had
driven from an ``INVxp67``. The flow's repair step after placement does not
apply the list of barred cells, so its rebuilt logic brought in 116 of the
small xp cells that synthesis and every other step keep out. A hook now
applies the list before that repair.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - xp cells
     - slew misses
   * - lane views, repair without the list
     - +38.7
     - 0
     - 116
     - 3
   * - lane views, repair with the list
     - +34.8
     - 0
     - 0
     - 0

Worst paths now
---------------

::

    u_router.lookup_map[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  940.6  905.8   34.8 (MET)
    u_router.lookup_map[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  938.7  903.3   35.4 (MET)
    u_router.lookup_map[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  939.5  899.9   39.7 (MET)
    u_router.lookup_lane[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  938.9  889.0   49.9 (MET)

All of them start at the elastic buffer's read pointer
(``u_ingress.read_binary[2]`` and ``[0]``): the pointer selects one of the
eight entries, the entry's UE field indexes the committed map, and the map
entry is registered in the router, all in one core cycle. The next closest
is ``res_ready`` to ``u_results_queue.count[4]`` (51 ps). Timing at placement
is within the 5% (50 ps) target with margin, but the read-pointer path is
the one to shorten in the RTL if the tree or the wires take more than
expected, for example by registering the UE field of the entry before the
map read.

Not checked
-----------

Hold (ideal clocks) and the shift mode. The lane's views come from its first
placement with an estimated tree, so lane-port paths are estimates. The
placed top has 38,503 cells, 7,422 um2, 10.3% of the strip's rows.

Outline for the 54% lane
------------------------

``make slice-place`` for the base revision on the new outline (777.6 by
267.3 um) and the lane's 54% views, whose Liberty comes from the lane's
routed run. Slow corner, ideal clocks, the same settings as above::

    worst slack max 78.7
    tns max 0.0
    u_results_queue.count[4]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  937.0  858.3   78.7 (MET)
    u_readback.reserved[6]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  929.7  848.1   81.6 (MET)
    u_router.lookup_lane[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  932.8  847.4   85.4 (MET)

.. list-table::
   :header-rows: 1

   * - run
     - clk_core WNS (ps)
     - TNS (ps)
     - clk_ing WNS (ps)
     - crossing bounds (ps)
     - top cells, area
   * - first pass's outline and placed lane views
     - +34.8
     - 0
     -
     -
     - 38,503, 7,422 um2
   * - 54% outline and routed lane views
     - +78.7
     - 0
     - +485.9
     - +185.9
     - 37,616, 7,303 um2

The worst path is now ``res_ready`` to the results queue's count, and the
read-pointer paths into the router follow within 7 ps. They gained about
50 ps. We have not split the gain between the shorter strip and the lane's
routed views, which replaced the placed views of the first pass. The
placement leaves no slew, capacitance or fanout miss, and timing at
placement is inside the 5% (50 ps) target with margin.

Not checked: hold (ideal clocks), the shift mode and the ceded revision's
placement. The run took 18 s.
