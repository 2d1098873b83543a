Flow timing on sign-off's parasitics
====================================

Up to release 1.1 every timing read of a routed layout in the flow, the
slice's last repair included, used the router's own extraction, which reads
about 14% more capacitance than sign-off's on the same wires
(``runs/handoff.rst``). Release 1.2 extracts each routed layout the way
sign-off does (OpenROAD's extractor, the platform's rules, the kit's via
resistances, ``flow/extract.tcl``) and times that SPEF wherever the flow
times a routed layout: the stage timing and clock reports of both levels,
the lane's Liberty views, flat timing across the hierarchy, the hand-off
models, and the slice's last repair and the engineering change's.

What the router's repair does
-----------------------------

The router's routed repair (``repair_routed_timing``) cannot be given a
SPEF. On a small case (``make probe-routed-repair``, tools notes) it threw
away a SPEF read ahead of it, extracted the whole design with its own
engine before its first round and again after every round that routed
something, and left its own working parasitics in the session. So the
slice's last repair now runs in three steps (``tools/slice-route-eco.tcl``,
``flow/slice/signoff_repair.tcl``):

1. The routed layout is extracted as sign-off extracts it and the
   constraints are read again on that SPEF.
2. The router's repair runs as before, 5 ps of setup and 12 ps of hold
   margin on its own extraction.
3. The layout is extracted again and timed at both corners on the SPEF.
   While hold is under 12 ps or setup under 40 ps, the router's plain
   ``repair_timing`` works on the SPEF, new and resized cells are
   legalised with every other cell locked, the nets whose pins changed or
   lost their wires are routed again, and the layout is extracted and
   timed anew, at most three times.

Step 1 mends a second fault that we found on the way. The port budgets
count from the register nearest the mean clock arrival, and the
constraints choose that register when they are read. The stage timing
scripts read the constraints before the wires, the engineering change's
session read them on a database without parasitics, and the routed repair
kept the register that the tree stage had chosen on estimated wires. Each
therefore timed the ports against a register that sign-off does not
choose. On an early 1.2 layout, read before the wires, the constraints
chose ``g_tap[5].u_tap.row_data[112]``, whose clock reached it at 767.6 ps
late at SS, where the mean arrival was 705.1 ps; read after them they
chose ``g_tap[0].u_tap.row_data[113]`` at the mean. The route stage's
report at SS then read -1.4 ps of setup at ``res_ready``, against +11.3 ps
in the repair's own session on the same SPEF with the register that the
tree stage had chosen. Every script
now reads the wires first.

Before and after
----------------

"Before" is 1.1's scripts on 1.1's layouts built again on this machine
(the base layout differs from the release's, see ``runs/setup-loss.rst``),
against ``signoff run ... --only timing`` on the same layouts. "After" is
the 1.2 release run. The flow's figure is its own worst slack after its
last repair: for the lane its final stage report, for the slice the
repair's in-session report (both corners loaded) and the final stage
report one corner a session, func and shift.

.. list-table:: Worst setup at SS and hold at FF, flow against sign-off on the same layout (ps)
   :header-rows: 1

   * - level, mode
     - flow before
     - sign-off before
     - flow after
     - sign-off after
   * - lane, func
     - +25.0 / +11.1
     - +30.5 / +8.5
     - +30.5 / +8.5
     - +30.5 / +8.5
   * - lane, shift
     - not reported
     - +9030.5 / +8.5
     - +9030.5 / +8.5
     - +9030.5 / +8.5
   * - base, repair's own check
     - +6.5 / +12.6
     - +6.0 / +16.9
     - +40.1 / +12.1
     - +38.8 / +12.0
   * - base, func
     - +2.7 / +7.3
     - +6.0 / +16.9
     - +38.8 / +12.1
     - +38.8 / +12.0
   * - base, shift
     - not reported
     - +103.7 / +16.9
     - +139.2 / +12.1
     - +139.0 / +12.0
   * - ceded, repair's own check
     - +15.1 / +13.6
     - +6.2 / +13.3
     - +43.2 / +12.1
     - +45.5 / +12.0
   * - ceded, func
     - +0.4 / +9.4
     - +6.2 / +13.3
     - +43.7 / +12.1
     - +45.5 / +12.0
   * - ceded, shift
     - not reported
     - +101.2 / +13.3
     - +108.5 / +12.1
     - +108.4 / +12.0

Every final report now lies within 2 ps of sign-off, and so does the base
revision's repair check. The ceded revision's repair check reads 2.3 ps
less setup than sign-off. That session loads both corners, so the
constraints choose one register for the port budgets that lies nearest the
mean at both, where sign-off, one corner a session, chooses the nearest at
SS. The final report, one corner a session like sign-off, reads 1.8 ps
less there, and the rest agree to 0.2 ps. Those last differences were not
traced.

Hold at FF is +12.0 ps in both revisions, above the plan's aim of 10 ps.
It got there because the repair now times the true paths: the router's
repair alone left +8.6 ps of hold (base, setup +15.0 ps) and +12.1 ps
(ceded, setup +23.3 ps) on sign-off's parasitics, and the second pass
mended the ends under its 12 ps margin, the margin the router's repair
uses, and recovered setup towards 40 ps.

The lane's layout did not change. Its final report now equals sign-off's
in both modes, where the router's extraction with the constraints read
first had read 5.5 ps less setup and 2.6 ps more hold. The lane's hold at
FF (+8.5 ps) did not move: the path is the ``scan_in[3]`` port into the
first flop of its chain, and the lane's own margin left it there.

What was not done: the stage timing at the tree and at global route
still times estimated wires, because there are none to extract. The flow's
stock final report (``6_report``) still extracts with the router's engine;
nothing reads its SPEF any more.
