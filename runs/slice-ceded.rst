Ceded-strip revision, routed
============================

``make slice-ceded-final`` takes the ceded revision (``SLICE_REVISION =
ceded``) from placement to GDS with the same rules, scripts and settings as
the base revision, into ``build/slice/final_ceded``. The revision keeps the
width and gives up 16.47 um of the top strip (``doc/slice_floorplan.rst``).
Run on the netlist of commit ``a1bf1a7`` (kept reset bypass cells), four
threads.

.. list-table::
   :header-rows: 1

   * - figure
     - base (third layout)
     - ceded
   * - die
     - 798.768 x 274.860 um, 219,549 um2, 2.906
     - 798.768 x 258.390 um, 206,394 um2, 3.091
   * - placed setup at SS (ideal clocks)
     - +34.2 ps
     - +78.7 ps
   * - global route overflow
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - setup at SS, routed (flow's extraction)
     - +39.2 ps
     - +36.7 ps
   * - hold at FF, routed (flow's extraction)
     - +3.6 ps
     - +8.5 ps
   * - tree cells upsized after the tree
     - 1
     - 2
   * - static drop at the floorplan (flow's estimate)
     - ``runs/slice-floorplan-ir.rst``
     - 0.92% VDD, 1.05% VSS of 0.63 V

The base revision's DEF from these rules is byte for byte the one that the
clean-checkout ``make signoff`` run built from commit ``a1bf1a7``. The
routed ceded revision has 270,823 instances (210,202 of them fill)
and 187,227 um2 of cells. Its picture is ``runs/slice-ceded-routed.png``
(``make pictures-ceded``).

Group run
---------

The sign-off configuration now takes the routed folder as a variable, so
the groups structure, crossings, electrical, slack, routing and clocks ran
on this layout (``signoff run signoff/slice.toml -D layout=final_ceded
--only ...``). All passed but one clock slew::

    fail slew/func/TT: 63.961 ps (at most 60), g_tap[1].u_tap.waiting[66]$_DFF_P_/CLK; 64 of 14290 pins over

Setup is +35.1 ps and hold +8.3 ps at the worst mode and corner. The pin
sits on a gated branch of a tap's ``waiting`` bank: the leaf buffer
``clkbuf_leaf_3__14913_`` (BUFx24) drives 37 clock pins with an edge of
15 ps at its output and 84 ps at the far pin (flow's estimate at TT), so
the wire, not the cell, makes the edge, and upsizing cannot mend it. The
same branch is the base revision's slowest (58.0 ps). A tree whose leaf
clusters are held to a smaller span would mend it; that changes the base
revision's tree too, so it waits for the ceded revision's own sign-off.

One trial tree, not in the committed flow: the same ceded layout with the
tree builder's leaf clusters held to a span of 30 um
(``-sink_clustering_max_diameter 30`` added to the builder's arguments on
make's command line), then the clocks group alone. Every clock item
passed: clock slew at TT 57.7 ps (limit 60), port skew at SS 40.6 ps
(limit 50, ``u_status.stat_lane_busy[1]``), against 29.3 ps on the base
revision with the committed tree. The flow's extraction gave hold +7.1 ps
at FF. The trial narrows the port-skew margin, and the base revision would
need its own runs with it, so it stays out of the committed flow until the
ceded revision is signed off. ``build/slice/final_ceded`` holds the trial
layout until the ceded rules are run again.

Not run on it: the other sign-off groups. The power sources of the drop
check are the base revision's bump points, and a ceded run needs its own.
