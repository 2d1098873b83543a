Ceded strip as an engineering change
====================================

``make eco-ceded`` makes the ceded-strip revision from the base revision's
routed database (``build/slice/final/tpmi_slice.odb``, read only) into
``build/eco``. It replaces the earlier second implementation of the ceded
outline (``slice-ceded.rst``), which laid the whole slice out again and so
did not keep the signed-off base.

The change runs in three scripts. ``eco/ceded.tcl`` moves the north edge
down by the cede, removes the rows above the new edge, makes the grid and
the M7 reservation again on the new die with the floorplan's own scripts,
moves the north pins down, places the band's cells again below it and
routes the nets that it touched. ``eco/repair.tcl`` runs the base
revision's last repair on extracted wires and places fill. The flow's
finishing steps then write the final database, the DEF and the merged GDS.

Run on the base revision of commit ``2a0b197``, four threads, 2 minutes in
all:

.. code-block:: text

   cede 16.2 um, north edge from 267.3 to 251.1 um
   band: 5276 cells to place again, 1083 taps in the ceded rows
   north pins: 98
   nets to route again: 8438
   shapes cut at the die's edge: 158
   [WARNING DPL-9537] On the routed layout 2625 cell(s) moved over 12 rows, _46310_ by 14.3 um, since no place was free nearer.
   band cells placed again, each at most 27.54 um from its old place
   Number of violations = 0

The rows stop one row below the new edge, at 250.83 um. A row edge carries
a rail, and the cells' supply pins, half a rail wide past it: with a row at
the die's edge they end 9 nm outside the die, as they do at the base
revision's north edge. The grid's M9 pins end 9 nm past the die at both
edges too, as the grid builder draws them, and are cut at the edge (the 158
shapes above). Every grid shape more than 2 um below the new edge equals
the base revision's (343,861 shapes compared), so no unchanged wire meets
new metal, and every net with a wire within 1 um of the new edge is routed
again.

Netlist against the base revision, instances compared by name and master
(fill and taps left out):

.. list-table::
   :header-rows: 1

   * - change
     - count
   * - buffers added by the repair
     - 13 (10 BUFx2, 1 BUFx3, 2 HB1xp67)
   * - buffers resized
     - 12
   * - cells removed
     - 0
   * - cells moved
     - 5,277

Timing of the ceded revision by the sign-off command's timing groups
(``signoff run signoff/slice.toml -D layout=../eco/final --only
slack,clocks,electrical,parasitics,corners,sdc,constrained,exceptions``,
all eight passed), against the base revision's sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ceded
   * - setup at SS, functional
     - +37.9 ps
     - +36.6 ps
   * - hold at FF, functional
     - +15.6 ps
     - +15.2 ps
   * - hold at FF, shift
     - +15.6 ps
     - +11.5 ps
   * - clock skew
     - 72 ps
     - 73 ps
   * - port skew
     - 27.7 ps
     - 26.2 ps
   * - clock slew at TT
     - 46.5 ps
     - 46.5 ps
   * - hold buffers in the top
     - 4,730
     - 4,732

The power sources of the ceded revision, derived from the change's outline
database (``build/eco/1_outline.odb``) by ``make
slice-power-sources-ceded``, equal the committed
``signoff/slice_ceded_power.toml``: 57 VDD and 57 VSS bumps, 2,280 points,
each on an M9 strap of its net. The picture of the routed revision is
``slice-ceded-routed.png``.

Not run here: the whole sign-off of the revision, its frozen, equivalence
and lane checks, and DRC and LVS. They run in ``make signoff``.

Release 1.1
-----------

The base revision was laid out again for release 1.1 with its core one row
below the north edge (``die-check.rst``), and the same change made the
ceded revision from it. The change now runs the floorplan's grid-edge
script in place of its own cutting, and its core, like the base's, stops
one row below the edge. Run on the base revision of commit ``ab261f5``,
four threads:

.. code-block:: text

   cede 16.2 um, north edge from 267.3 to 251.1 um
   band: 4401 cells to place again, 1065 taps in the ceded rows
   north pins: 98
   nets to route again: 7282
   grid shapes cut at the die's edge: 158
   band cells placed again, each at most 29.862 um from its old place
   Number of violations = 0

``make ceded-netlist-diff`` compares the two routed DEFs by instance name,
master and place (fill and taps left out):

.. list-table::
   :header-rows: 1

   * - change
     - release 1.0
     - release 1.1
   * - buffers added by the repair
     - 13 (10 BUFx2, 1 BUFx3, 2 HB1xp67)
     - 4 (4 BUFx2)
   * - buffers resized
     - 12
     - 4
   * - cells removed
     - 0
     - 0
   * - cells moved
     - 5,277
     - 4,401

The comparison gives release 1.0's figures above again when run on the 1.0
layouts. The band holds fewer cells than in 1.0, since the base revision's
repairs put 1,403 fewer hold buffers into the top. ``make ceded-checks``
passed every step, the equivalence proof included, and sign-off's timing
groups read setup +16.7 ps at SS and hold +9.7 ps at FF (func and shift)
on the ceded revision, against +16.7 and +10.6 ps on the base.

Release 1.2
-----------

The base revision was laid out again for release 1.2 (a top tree balanced
at both corners, hold repaired behind the tree and on the routed layout),
and the same change made the ceded revision from it. The change's repair
now ends as the base revision's does, with a check on sign-off's
parasitics and a second pass where setup is under 40 ps or hold under
12 ps (``runs/flow-timing.rst``). Release run, commit ``63bec8a``:

.. code-block:: text

   cede 16.2 um, north edge from 267.3 to 251.1 um
   band: 3483 cells to place again, 1065 taps in the ceded rows
   north pins: 98
   nets to route again: 6138
   grid shapes cut at the die's edge: 158
   band cells placed again, each at most 24.3 um from its old place
   Number of violations = 0
   sign-off parasitics after pass 0: setup 23.3 ps, hold 12.1 ps (aims 40.0 and 12.0)
   sign-off parasitics pass 1: 22 nets to route again
   sign-off parasitics after pass 1: setup 43.2 ps, hold 12.1 ps (aims 40.0 and 12.0)

``make ceded-netlist-diff`` against the base revision: 11 buffers added
(6 BUFx2, 1 BUFx3, 4 HB1xp67), 22 resized, none removed, 3,485 cells
moved. The frozen table passed, the equivalence proof is equal, and
``make ceded-checks`` and ``make die-checks`` passed. The second pass
gained 19.9 ps of setup on the ceded revision and routed 22 nets again,
where the router's repair had stopped at +23.3 ps. Sign-off read setup +45.5 ps at SS and hold +12.0 ps at FF (func and shift)
on the ceded revision, against +38.8 and +12.0 ps on the base.
