Checks of the ceded-strip revision
==================================

The ceded revision is the base revision's routed database with its north
edge moved down by 16.2 um, so most of what it must keep is a comparison
with the base: the same lanes, the same pins on three edges, the same logic.
``make ceded-checks`` runs four targets on the ceded folder that
``CEDED_FINAL`` names (``build/eco/final`` by default) against the base
revision in ``build/slice/final``. Each step runs even when one before it
fails.

.. list-table::
   :header-rows: 1

   * - target
     - what it holds
     - scripts
   * - ``ceded-lanes``
     - the ceded sign-off configuration validates; the lane files that each
       revision's sign-off reads (LEF, GDS, Liberty at three corners, and
       the lane level's netlist, DEF and GDS) are byte-identical; the lane
       cell and every cell below it in the merged GDS equal the base
       revision's and the lane's own; every lane instance of the DEF has the
       base revision's master, place and orientation
     - ``flow/ceded/check_lanes.py``
   * - ``ceded-die``
     - no instance (with its cell's rails and pins), pin, special wire, via,
       routed net, fill, obstruction, blockage, row or region outside the
       die, in the DEF and in the database; every layer of the GDS within
       the die, and its top cell's box equal to the die (RF-05)
     - ``flow/ceded/outside_die.tcl``, ``flow/ceded/gds_die.py``
   * - ``ceded-targets``
     - the slice target check on the routed database (aspect, height, cede,
       both area goals, channels, pins, M7 reservation, regions, SLVT); the
       pins against the base DEF; the bump points and power sources derived
       from the routed database and equal to the committed file; the drop
     - ``flow/slice/check_targets.tcl``, ``flow/ceded/check_pins.py``,
       ``flow/slice/bumps.tcl``, ``flow/ceded/ir.tcl``
   * - ``ceded-equivalence``
     - the ceded top netlist equal to the base one, register by register,
       with the lanes compared at their pins
     - netlists by ``scripts/write_netlist.tcl``, the job in ``tools/``

The drop comes from the floorplan's drop script with the cells where the
router left them (activity 0.2 on every top cell, the specification's SRAM
power in each lane). It is an estimate beside the sign-off run's, which
simulates the workload.

Results on the engineering change's database
--------------------------------------------

Run at commit ``70db0e0`` on ``build/eco/final``, the engineering change
made from the signed-off base revision in this build. Every check passed in
49 s. The base column comes from the same scripts on the base revision's
routed database, where they apply.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ceded
   * - die
     - 777.600 x 267.300 um, 2.909 to 1
     - 777.600 x 251.100 um, 3.097 to 1
   * - die area, goal
     - 207,852 um2, 208,500
     - 195,255 um2, 195,381 (and 208,500)
   * - cede
     -
     - 16.20 um (60 rows), 6.06% of the base height
   * - channels
     - 10.26 um
     - 10.26 um
   * - north pins
     - 98 on the edge at 267.3 um
     - 98 moved down 16.200 um, x, layer, shape, order and spacing kept
   * - west, east and south pins
     - 217, 66, 5
     - unchanged in place, layer, shape and order
   * - M7 reservation
     - 4,050 of 4,050 tracks
     - 4,050 of 4,050 tracks, no supply shape on one
   * - SLVT share of the top's cells
     - 1.1% (placed)
     - 5.1% (2,525 of 49,709, routed)
   * - bumps, source points
     - 133, 2,660
     - 114, 2,280, equal to ``signoff/slice_ceded_power.toml``
   * - drop on VDD and VSS, routed, same script
     - 0.98%, 1.08%
     - 1.60%, 1.23% (limit 2.4%)
   * - shapes outside the die (DEF)
     - 764 cells, 160 pin shapes, 416 special wires, 23,279 via shapes
     - none
   * - top netlist against the base
     -
     - equivalent, 8 lanes compared as boxes

.. code-block:: text

   PASS lanes/gds_ceded: tpmi_lane and its 219 cells in build/eco/final/tpmi_slice.gds equal those in build/slice/final/tpmi_slice.gds
   PASS lanes/def: 8 lane instances with the same master, place and orientation in both DEFs
   PASS gds/box: tpmi_slice spans (0.000, 0.000) to (777.600, 251.100) um, the die of build/eco/final/tpmi_slice.def
   PASS outline/ceded_area: ceded revision 195255 um2, its own goal 195381
   PASS pins/north: 98 pins moved down 16.200 um onto the new edge, x, layer and shape kept
   VDD worst drop 11.20 mV, 1.60% of 0.70 V, 1.78% of 0.63 V (clkbuf_leaf_6_clk_core_spine_1_1_1_net,VDD,M1,747.4140,247.5900,0.688799)
   PASS equivalence: the ceded top netlist equals the base one, register by register

The worst VDD point lies in the north-east corner of the top, next to the
new edge, where the row of bumps at the old edge is gone.

The ceded sign-off configuration was run in groups on the same database
(``--only lock,placement,frozen,goals`` and ``--only lock,frozen,rebuilt,goals``).
Lock, placement, rebuilt and the frozen table passed (ports, logic,
pin order and pin shapes, 0 changes, with the 98 north pins excepted). Its
figures were 13 cells added, 12 resized, none removed, 5,277 moved and
10,276 nets routed again. Every goal on the outline passed (height 251.1
against 251.262, area 195,255 against 195,381, aspect 3.0968), and
``bench_rows_per_us`` had no figure because the bench was not run.

Seen to fail
------------

Each check was run once on an input that must fail it.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``ceded-lanes``
     - ``CEDED_FINAL=build/slice/final_ceded``, the earlier second
       implementation on a 798.8 x 258.4 um outline with an older lane
     - ``lanes/gds_ceded`` and ``lanes/def`` failed
   * - ``check_lanes.py``
     - a ceded configuration whose lane LEF has one pin rectangle moved by
       1 nm
     - ``lanes/files`` failed
   * - ``ceded-die``
     - ``CEDED_FINAL=build/slice/final``, the base revision, whose M9 pins,
       top row and grid reach past the north and south edges
     - instances, pins, special wires and vias failed in the DEF and the
       database, and both GDS checks failed
   * - ``outside_die.tcl``
     - the ceded DEF with one M3 segment drawn up to 251.3 um
     - ``die/routed_net`` failed
   * - ``ceded-targets``
     - ``CEDED_FINAL=build/slice/final_ceded``
     - the outline, ceded area, every pin group and the power sources failed
   * - ``check_pins.py``
     - the ceded DEF with ``scan_in[0]`` and ``scan_out[0]`` swapped and
       ``ing_data[0]`` 36 nm higher
     - ``pins/north``, ``pins/north_order`` and ``pins/west`` failed
   * - ``ceded-equivalence``
     - the ceded netlist with the NAND2 ``_33460_`` made an AND2
     - not equivalent, exit 1

.. code-block:: text

   FAIL lanes/gds_ceded: 31 of 220 cells under tpmi_lane differ in build/slice/final_ceded/tpmi_slice.gds from build/slice/final/tpmi_slice.gds: tpmi_lane, AND2x4_ASAP7_75t_L, ...
   FAIL lanes/def: 7 lane instances differ: u_lane1 ('tpmi_lane', ('FIXED', '102384', '5130', 'N')) against ('tpmi_lane', ('FIXED', '104976', '5130', 'N')); ...
   FAIL lanes/files: lef differs (build/lane/views/tpmi_lane.lef, build/ceded-try/bad/tpmi_lane.lef)
   FAIL die/instance: 764 of 293730 outside the die, up to 0.009 um, for example FILLER_324_10012, FILLER_324_10034, FILLER_324_10056
   FAIL die/pin: 160 of 7628 outside the die, up to 0.009 um, for example VDD M9, VDD M9, VDD M9
   FAIL die/special_wire: 416 of 51444 outside the die, up to 0.023 um, for example VDD M9, VDD M9, VDD M9
   FAIL die/special_via: 23279 of 11756959 outside the die, up to 0.023 um, for example VSS M4, VSS M5, VSS V4
   FAIL gds/box: tpmi_slice spans (0.000, -0.009) to (777.600, 267.323) um, the die is (0.000, 0.000) to (777.600, 267.300) um
   FAIL die/routed_net: 1 of 50686 outside the die, up to 0.209 um, for example _00001_
   FAIL outline/height: 258.390 um, 257.850 expected for the ceded revision
   FAIL outline/ceded_area: ceded revision 206394 um2, its own goal 195381
   FAIL pins/west: 217 pins; changed: ing_data[0], ing_data[100], ing_data[101], ing_data[102], ing_data[103], ing_data[104]; order kept
   FAIL sources/file: signoff/slice_ceded_power.toml, 2280 points on VDD and VSS: 0 off the die, 2280 on no M9 strap of their net, ...
   FAIL pins/north: 98 north pins; not moved by exactly the cede: scan_in[0], scan_out[0]; off the new edge: none
   FAIL pins/north_order: west to east from scan_in[38] to stat_lane_busy[7], order and spacing changed
   diagnosis: points that differ, with registers paired by name or behaviour (1): u_lane6.cfg_clear[0]
   Verdict: NOT-EQUIVALENT (exit 1)

The frozen table failed on the second implementation too (``logic``,
14,211 changes), since it was laid out again from the netlist.

Not checked here
----------------

The whole sign-off run of the ceded configuration was not run, so timing,
DRC, LVS, the sign-off drop and the bench stand open for that run. The DEF
carries no blockages, so the M7 reservation's blockages are checked in the
database only. Scan chains are traced by the target check on the base
revision alone; in the ceded revision they are held by the equivalence
proof, which keeps the scan ports, and by the frozen table's logic.
