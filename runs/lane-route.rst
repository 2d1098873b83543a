Lane from placement to GDS
==========================

The lane now runs from the placed database to a routed, filled layout and its
GDS. ``make lane-final`` builds the clock tree, repairs hold and setup at SS
and FF, routes on M1 to M6 and writes ``tpmi_lane.odb``, ``.def`` and
``.gds`` under ``build/lane/final``. ``make lane-cts`` and ``make lane-grt``
stop at the earlier stages and print their timing, and ``make lane-signoff``
runs the whole sign-off of the routed lane. Each stage keeps its database and
is redone only when the bytes of its inputs change. The whole chain, from
the floorplan to the GDS, takes a little over a minute on four threads.

Timing by stage
---------------

The flow's own figures come from ``report_stage.tcl``, one corner a session,
functional mode, clocks propagated once the tree stands. The clock tree stage
times estimated wires (M5 values for the clock), global route its own
estimate, and the final stage wires extracted and read back as a SPEF. The
last rows are sign-off's, on its own extraction.

.. list-table::
   :header-rows: 1

   * - stage
     - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - placed, ideal clock
     - SS
     - +24.8
     - 0
     - +20.1
   * - clock tree and repair
     - SS
     - +18.2
     - 0
     - +22.4
   * - clock tree and repair
     - FF
     - +277.6
     - 0
     - +12.0
   * - global route and repair
     - SS
     - +21.6
     - 0
     - +32.2
   * - global route and repair
     - FF
     - +258.0
     - 0
     - +12.2
   * - routed, extracted
     - SS
     - +31.5
     - 0
     - +31.2
   * - routed, extracted
     - FF
     - +258.0
     - 0
     - +11.3
   * - sign-off
     - SS
     - +39.4
     - 0
     - +33.5
   * - sign-off
     - TT
     - +214.6
     - 0
     - +19.9
   * - sign-off
     - FF
     - +269.3
     - 0
     - +10.9

Sign-off's scan shift mode has the same hold figures and over 9 ns of setup
slack at every corner. Sign-off's worst setup path at SS runs from
``u_filter.delta[7][2]`` to ``u_filter.write_data[55]``, and its worst hold
at FF from one row input entry to the next
(``u_row_input.g_entry[0].stored[33]`` to ``g_entry[2].stored[33]``).

Clock tree
----------

The tree is built with the settings described under Clocks in the lane
floorplan document. The tree builder reports::

    [INFO CTS-0901]  Latency 279.0 - 289.3 ps, skew 10.3 ps, largest slew at a register 49.7 ps, wire 8338 um

Sign-off reads a mean register arrival of 258 ps at SS, 179 ps at TT and
135 ps at FF, 30.1 ps of skew, 8.5 ps of port skew and 36.2 ps of clock slew
at TT.

Hold and setup repair
---------------------

Right after the tree, ``post_tree.tcl`` reads the functional constraints
again with ``::clock_tree_built`` set, so the port budgets count from the
tree's mean arrival. It then repairs setup and hold with margins of 10 and
12 ps at both corners, and hold once more under the shift constraints, where
the chains' flop-to-flop paths are timed. Global route repairs again on its
own wires.

.. list-table::
   :header-rows: 1

   * - step
     - hold endpoints found
     - hold buffers
   * - after the tree, functional mode
     - 1,791
     - 1,394
   * - after the tree, shift mode
     - 3
     - 47
   * - global route
     - 178
     - 534
   * - total
     -
     - 1,975

Only 249 of these stand in front of the 369 SRAM inputs: 163 inputs need
none, 173 one, 23 two and 10 three. The SRAMs are clocked with the flops
around them, so most of their inputs arrive after the 50 ps hold time
without help. The rest sit on port inputs and flop-to-flop paths.

We also tried a hold margin of 20 ps. It gave 2,581 hold buffers and +17.4 ps
at FF by the flow's extraction, against 1,975 and +10.9 ps at 12 ps. The lane
keeps 12 ps. That leaves the 4 to 6 ps that a block's hold is known to lose
in flat timing of the top.

Routing
-------

Global route has no overflow. Filler and decap cells are placed just before
detailed routing (``detail_route.tcl``), so the router sees them::

    Total          1733990        309160           17.83%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (28.5, 104.9) (30.8, 107.2) um: 96% of what detailed routing can fill; 0.0% of the die is above 100%.

Detailed route went from 2,789 violations in its first iteration to 0 in its
sixth, with 177,740 um of signal wire on M2 to M6 and nothing above M6.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - global route overflow
     - 0
   * - detailed route violations
     - 0
   * - placed cells (no filler, tap or SRAM)
     - 30,618
   * - standard cell area
     - 4,532 um2
   * - utilization (cells, taps and SRAMs over the core)
     - 50.7%, against 54% (DR-12)
   * - filler and decap cells
     - 38,751

The outline was sized for 54% once routed, with 20% of growth from the scan
netlist. The real growth was 6.9%. The lane floorplan document says why.

What went wrong on the way
--------------------------

**The placed lane failed its scan enable target.** Setup repair at placement
took buffers out of the ``scan_en`` tree, leaving nets of 44 SE pins. The
placement record has the fix.

**Clock slew at one flop.** At first each SRAM's clock pin was joined straight
to the leaf net of its nearest flop. Sign-off failed the clock check::

    fail slew/func/TT: 69.3 ps (at most 60), u_occasion.occ_cfg[16]$_DFFE_PP_/CLK; 1 of 4691 pins over

The second channel store's pin, 17 um from that leaf, had lengthened its
wire. Each SRAM now has a buffer of its own, beside the leaf buffer and fed
from the same net. The worst clock slew at TT fell to 36.2 ps.

**Derates lost between stages.** The SDC that the flow writes after the tree
names the state store's derate twice and the channel stores' not at all.
``global_route.tcl`` reads the project's constraints again before global
route, so its repair sees the 10% on all five SRAMs. Sign-off reads the
project's file in any case.

**Extracted timing without parasitics.** The first final report showed
-3.4 ps of hold at FF into the channel stores. The script had extracted the
wires but never handed them to the timer (the tools' README has the detail).
A layout built with a 20 ps hold margin still read -2.0 ps that way, while
sign-off found +15.8 ps on it. With the SPEF written and read back, the
report reads +17.4 ps there, close to sign-off. The 20 ps margin and a
repair on extracted wires, both tried against that false miss, were taken
out again.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - widest net of the scan enable tree, placed
     - 44 pins
     - 24 pins
   * - worst clock slew at TT
     - 69.3 ps
     - 36.2 ps
   * - clock skew (sign-off)
     - 23.9 ps
     - 30.1 ps
   * - hold WNS at FF by the flow's report, 20 ps margin
     - -2.0 ps, no parasitics read
     - +17.4 ps, SPEF read back

Sign-off
--------

``make lane-signoff`` ran the whole sign-off of the routed lane, both modes
and all three corners, on four jobs. It took 16 minutes, most of it in the
mutants, the bench and the DRC deck. Every check of the layout passed::

    PASS  routing      6 of 6 items passed, 607 s
    PASS  clocks       10 of 10 items passed, 607 s
    PASS  ir           2 of 2 items passed, 760 s
    PASS  drc          3 of 3 items passed, 824 s
    PASS  lvs          7 of 7 items passed, 91 s
    PASS  slack        36 of 36 items passed, 308 s

The verdict of that first run was still FAIL, for two items that are not
about the layout. ``record`` found no row for the lane in
``runs/signoff.csv``, and the mutants, which reach 90% (27 of 30) with the
bench's newer cases, failed on their pending row as stale. The bench's own
change took that row out. A second whole run, with
``make lane-signoff LANE_SIGNOFF_FLAGS=--record``, wrote the lane's row and
ended::

    SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lane has no open row in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +39.4 ps
   * - hold slack, worst mode and corner
     - +10.9 ps
   * - IR drop, lane's own M6 pins as sources
     - 0.55% (3.8 mV), limit 0.6%
   * - power at TT, bench workload
     - 39.1 mW, 32.1 mW of it in the SRAMs
   * - router violations, sign-off's own check
     - 0
   * - DRC markers in rules that stock blocks also break
     - 15,040, not judged

The DRC deck ran on 36 of the die's 162 windows of 10 um. The SRAMs have no
layout and were taken as their LEF pins in DRC and LVS.

Not checked
-----------

The SRAMs have a typical view only, with a 10% derate each way, so the
paths through them are estimates, and their GDS cells are empty in the
platform. Sign-off takes them as black boxes. The lane has not been timed
flat inside the slice, and its routed views have not been compared with such
a run.

On the outline derived at 54%
-----------------------------

The lane was built again on its new outline, 86.94 by 173.88 um (the outline
record), from the same netlist and scripts, with one fix: the repair after
the clock tree now leaves the ``scan_en`` tree alone (the outline record has
the cause). ``make lane-final`` took under a minute, and
``make lane-signoff`` ran the whole sign-off on four jobs in 14 minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - placed, ideal clock
     - SS
     - +22.2
     - +17.6
   * - clock tree and repair
     - SS / FF
     - +26.8 / +282.7
     - +27.7 / +12.0
   * - global route and repair
     - SS / FF
     - +19.7 / +276.6
     - +27.1 / +12.1
   * - routed, extracted
     - SS / FF
     - +25.0 / +280.8
     - +27.0 / +11.1
   * - sign-off
     - SS / TT / FF
     - +30.5 / +242.8 / +287.5
     - +26.5 / +17.7 / +8.5

TNS is 0 at every stage. The tree builder reports::

    [INFO CTS-0901]  Latency 278.8 - 287.9 ps, skew 9.2 ps, largest slew at a register 48.1 ps, wire 9014 um

Hold repair added 1,382 and 45 buffers after the tree (functional and shift
mode) and 571 at global route, 1,998 in all against 1,975 on the first
outline. Global route has no overflow, its tightest spot at 92%, and
detailed route went from 2,770 violations to 0 in its sixth iteration.

Sign-off's worst setup path at SS now runs inside the occasion logic, from
``u_occasion.source_omega[2]`` to ``u_occasion.drift[13]`` (+30.5 ps). Its
worst hold path at FF (+8.5 ps, in both modes) runs from the ``scan_in[3]``
port through its port buffer and one hold buffer to the first flop of the
chain (``u_result.result_drop``). The port's input delay counts from a
reference register, and this flop is clocked 18 ps after it. On the first
outline the worst hold path was a row input path at +10.9 ps. The
flow's own extracted report read +11.1 ps at FF, 2.6 ps more than sign-off.
The margin stays above the 4 to 6 ps that a block's hold is known to lose
in flat timing of the top, so we left the hold margin at 12 ps.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - first outline
     - outline at 54%
   * - die
     - 89.64 x 179.28 um, 16,071 um2
     - 86.94 x 173.88 um, 15,117 um2
   * - utilization
     - 50.7%
     - 53.94%
   * - placed cells, standard cell area
     - 30,618, 4,532 um2
     - 30,625, 4,530 um2
   * - setup slack, worst mode and corner
     - +39.4 ps
     - +30.5 ps
   * - hold slack, worst mode and corner
     - +10.9 ps
     - +8.5 ps
   * - mean register arrival, SS / TT / FF
     - 258 / 179 / 135 ps
     - 254 / 177 / 134 ps
   * - clock skew, port skew
     - 30.1 ps, 8.5 ps
     - 21.9 ps, 7.5 ps
   * - clock slew at TT
     - 36.2 ps
     - 32.4 ps
   * - static IR drop
     - 0.55%
     - 0.55% (3.85 mV)
   * - power at TT, bench workload
     - 39.1 mW
     - 39.1 mW
   * - signal wire
     - 177,736 um
     - 176,991 um
   * - router violations, DRC markers judged
     - 0, 0
     - 0, 0

Every check of the whole run passed but two, and neither is about the
layout::

    FAIL  goals        2 of 3 items passed, 0 s
            fail pending/die_area_um2: nothing fails under the pending row lane:goals:die_area_um2: remove the row
    FAIL  record       13 of 15 items passed, 0 s
            fail core_area_um2: 14375, recorded as 15306 (within 306)
            fail die_area_um2: 15117, recorded as 16071 (within 321)
    SIGNOFF FAIL lane (not signed off): 27 passed; failed: goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

The die area goal itself passed (15,117 against 15,150), and its pending row
has gone. A group run of the lock, design, bench, placement and goals checks
afterwards passed goals, 2 of 2. The recorded figures in ``signoff.csv`` are still the first
outline's, so the record check fails on the two areas until a run with
``--record`` writes the lane's row again. That run has not been made here.
The DRC deck ran on 36 of the 162 windows, as before, and the SRAMs were
taken as black boxes in DRC and LVS.
