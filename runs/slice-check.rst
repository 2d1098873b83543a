Slice target check
==================

``make slice-check`` holds the base revision at global placement and the
ceded revision at the floorplan to the floorplan and scan targets.

First run on the top's RTL
--------------------------

The first run on the delivered RTL (before that, on a stand-in top) failed
on the scan chains::

    FAIL scan/domains: {u_status.stat_lane_busy[0]$_DFF_P_ in chain 32} ...
    FAIL scan/synchronizers: {u_ingress.u_write_pointer_sync.stage1[0]$_DFF_P_ followed by u_ingress.beat[1]$_DFF_P_} ...
    20 passed, 3 failed

The netlist keeps escapes in instance names (``stage1\[0\]``). The stitch
matched synchronizer stages by a pattern that the escapes defeated, so it
treated each stage as a lone flop and placed it anywhere in its chain. The
check in turn lost the escapes when it split text into words, so it could
not find the chained flops among the scan flops. Both now drop the escapes
before matching and keep names whole.

The target check also printed its result and then let make carry on, because
the exit status was lost in a pipe; it is now kept.

Failing on a bad input
----------------------

To see the check fail, a copy of the placed database had ``u_lane3`` moved
4 um east and mirrored (MX)::

    FAIL lanes/orientation: orientations MX R0, status FIRM PLACED
    FAIL lanes/row: lane bottoms at -164.97 5.13 um
    FAIL lanes/channels: channels 9.990 9.990 13.990 5.990 9.990 9.990 9.990 um, limit 12
    21 passed, 3 failed

and the check ended with status 1. A run pointed at a database that does not
exist ended with status 1 too.

Current result
--------------

With the lane's placed-stage views (89.64 by 179.28 um):

.. list-table::
   :header-rows: 1

   * - revision
     - database
     - result
   * - base
     - global placement
     - 25 passed, 0 failed
   * - ceded
     - floorplan
     - 20 passed, 0 failed

::

    PASS outline/aspect: base revision 798.768 x 274.860 um, 2.906 to 1
    PASS outline/aspect: ceded revision 798.768 x 258.390 um, 3.091 to 1
    PASS outline/cede: 16.47 um ceded, 5.99% of the base height
    PASS lanes/channels: channels 10.152 10.152 10.152 10.152 10.152 10.152 10.152 um, limit 12
    PASS m7/blockages: 4160 of 4160 reserved tracks blocked over the full height
    PASS scan/chains: eight chains from scan_in[32..39] to their scan_out, lengths 2059 2059 2059 2059 2059 2059 968 968

The whole target takes about 30 s after synthesis.

Outline for the 54% lane
------------------------

The lane was laid out again at 54% on a die of 86.94 by 173.88 um, and the
slice outline was derived again around it (``doc/slice_floorplan.rst``).
The height is now rounded to the nearest row, the cede is 6% of the base
height rounded up to whole rows, and the check holds the locked area goals
(``die_area_um2`` of the lane and of the slice) at the floorplan of both
revisions. ``make slice-check`` also checks both revisions' power sources
now (``slice-floorplan-ir.rst``).

To see the area goals fail, the check ran once on the first pass's lane
views (``SLICE_LANE_VIEWS`` pointing at them, 89.64 by 179.28 um)::

    FAIL outline/lane_area: lane 89.640 x 179.280 um from tpmi_lane.lef, 16071 um2, goal 15150
    FAIL outline/slice_area: base revision 219334 um2, goal 208500
    26 passed, 2 failed
    FAIL outline/lane_area: lane 89.640 x 179.280 um from tpmi_lane.lef, 16071 um2, goal 15150
    PASS outline/slice_area: ceded revision 205962 um2, goal 208500
    22 passed, 1 failed
    make: *** [flow/slice/slice.mk:139: slice-check] Error 1

The first three lines are the base revision at global placement, the next
three the ceded revision at its floorplan. The same run also failed the
power sources, because the committed file was still the first pass's.

With the lane's own 54% views (LEF and Liberty of its routed run, copied
into the build, LEF sha256 ``38ce11fa...``) the check passes::

    PASS outline/aspect: base revision 777.600 x 267.300 um, 2.909 to 1
    PASS outline/lane_area: lane 86.940 x 173.880 um from tpmi_lane.lef, 15117 um2, goal 15150
    PASS outline/slice_area: base revision 207852 um2, goal 208500
    PASS lanes/channels: channels 10.260 10.260 10.260 10.260 10.260 10.260 10.260 um, limit 12
    PASS m7/blockages: 4050 of 4050 reserved tracks blocked over the full height
    28 passed, 0 failed
    PASS outline/aspect: ceded revision 777.600 x 251.100 um, 3.097 to 1
    PASS outline/cede: 16.20 um ceded, 6.06% of the base height, ceded die at 93.94% of it
    PASS outline/slice_area: ceded revision 195255 um2, goal 208500
    PASS pins/revisions: pins keep their places between revisions
    23 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - first pass's lane
     - 54% lane
   * - lane die
     - 89.64 x 179.28 um, 16,071 um2
     - 86.94 x 173.88 um, 15,117 um2
   * - base die
     - 798.768 x 274.860 um, 219,549 um2, 2.906 to 1
     - 777.600 x 267.300 um, 207,852 um2, 2.909 to 1
   * - ceded die
     - 798.768 x 258.390 um, 3.091 to 1
     - 777.600 x 251.100 um, 3.097 to 1
   * - cede
     - 61 rows, 16.47 um, 5.99%
     - 60 rows, 16.20 um, 6.06%
   * - channels
     - 10.152 um
     - 10.260 um
   * - reserved M7 tracks
     - 4,160
     - 4,050

The first pass's column is that pass's outline, with the height rounded up.
The failing run above rounds it to the nearest row (274.590 um). The whole
target took 30 s after synthesis. Until the lane's views appeared, a
stand-in LEF (the first pass's with the new size and its pins moved down
with the north edge) served for development. No figure here comes from it.
