Slice floorplan
===============

The slice is a wide, low rectangle. The eight lanes stand side by side along
its south part, ``u_lane0`` at the west and every lane in R0, and a strip the
full width of the slice above them holds the top. Ingress enters at the west
end of the strip and results leave at the east end, so the beat bus and the
result bus both run east along the strip, and each lane's tap and result
stage sit just above that lane's north edge, where all of its pins are.

The numbers below are for the lane's outline at 54%, 86.94 by 173.88 um
(15,117 um2). The floorplan scripts read the lane's size from its LEF and
derive everything again, the bump array and the power sources of sign-off
included, so a new lane outline changes the figures but not the rules. The
derivation is in ``flow/slice/outline.tcl``, and ``make slice-check`` holds
the result to the targets.

Outline
-------

Width comes from the lanes. With margins of 5 um at the west, east and south
edges and channels of at least 10 um, the lanes take::

    width = 5.184 + 7 x pitch + 86.94 + 5,   pitch = 86.94 + 10 -> 97.2

The lane pitch, the first lane origin and the die width are rounded up to a
multiple of 0.432 um, which is a whole number of placement sites (0.054 um)
and of M1 to M5 tracks (0.036 and 0.048 um). The lane's own tracks and its M5
pins then line up with the top's, so the router reaches every lane pin on a
track. The sum is 777.524 um, so the width comes to 777.6 um and every
channel to 10.26 um.

Height comes from the aspect ratio. The requirements want about 3:1 both
before and after a strip of 6% of the height is ceded along the north edge.
We put the two revisions about equally far from 3:1 on either side::

    base:   W / H        = 3 x sqrt(0.94) = 2.909
    ceded:  W / 0.94 H   = 3 / sqrt(0.94) = 3.094

so H = 777.6 / 2.909 = 267.34 um, rounded to the nearest row of 0.27 um
(990 rows, 267.3 um). Rounding up would give 991 rows and 208,062 um2, over
the 208,000 um2 that the goal first allowed (review finding RF-01). The cede
is 6% of the base height rounded up to whole rows, here 59.4 rows to 60
(16.2 um), so the ceded die is never more than 94% of the base's height.

.. list-table::
   :header-rows: 1

   * - revision
     - die (um)
     - area (um2)
     - aspect
     - strip above the lanes (um)
   * - base
     - 777.6 x 267.3
     - 207,852
     - 2.909
     - 88.29
   * - ceded
     - 777.6 x 251.1
     - 195,255
     - 3.097
     - 72.09

The locked goals are 208,500 um2 for the slice die and 15,150 um2 for the
lane's. The outline check holds both at the floorplan (see Checks), so a
rounding step that breaks one fails there and not at sign-off.

The cede is taken from the top of the strip, so the lanes, the west, east
and south pins and the grid below the cut keep their places, and only the
north pins move down with the edge. Nothing fixed is placed in the top 20 um
of the base strip.

Lanes, channels and rows
------------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - lane origins (x, um)
     - 5.184 + n x 97.2, n = 0 to 7
   * - lane origin (y, um)
     - 5.13 (19 rows)
   * - channels
     - 10.26 um each, limit 12 um
   * - margins
     - west 5.184, east 5.076, south 5.130 um
   * - strip
     - 88.29 um, from y = 179.01 to the north edge

The channels carry no cells, and rows exist only in the strip. A row beside
a lane would be a piece of under 10 um, too short for a well tap, so the rows
of the lane band are removed before the taps go in. The channel between
``u_lane3`` and ``u_lane4`` carries the core clock, reset and strobe from the
south edge up to the strip, and the west margin carries the ingress clock and
reset.

The placer gets regions that follow the data flow (``flow/slice/regions.tcl``).
Each lane's tap, its result stage with its order record, and every top cell
wired straight to that lane's ports stand in a 20 um band just above the
lane, so that each path across the lane edge is a flop, a short wire and a
flop. Synthesis keeps each order record as a module of its own, because the
regions find a lane's cells by their names, and a flattened record's gates
would otherwise be placed anywhere in the strip, some of them in the band
that the ceded revision gives up. The elastic buffer
and the parser sit over the first two lanes at the west end, next to the
ingress pins, and the results queue over the last lane, next to the results
pins. The regions are inclusive, so other cells and later buffers may share
them, and all of them stay below the top 20 um of the strip.

The top holds about 32,300 cells after synthesis and 37,100 at global
placement (7,310 um2 with taps and repair buffers after placement), so the
strip is only about 11% full. Its size is set by the aspect ratio and by the wires that cross it,
not by the cells. The 216-bit beat bus, the eight 118-bit row feeds and the
result bus all run east and west in the strip, because the lanes block M1 to
M6 below it.

Pins
----

Every pin is placed by ``flow/slice/pins.tcl`` and fixed, six tracks
(0.288 um) apart. West and east pins are on M4, south and north pins on M5.
Each group is centred on the point given.

.. list-table::
   :header-rows: 1

   * - edge
     - group, in order
     - centred on
   * - west, top down
     - ``ing_valid``, ``ing_tag[23:0]``, ``ing_data[191:0]``
     - middle of the band from the strip's bottom (179.01) to 20 um below
       the base north edge (247.30)
   * - east, top down
     - ``res_ready``, ``res_valid``, ``res_data[63:0]``
     - the same band
   * - south, west to east
     - ``clk_ing``, ``rst_ing_n``
     - middle of the west margin
   * - south, west to east
     - ``rst_core_n``, ``clk_core``, ``sym_strobe``
     - middle of the channel between ``u_lane3`` and ``u_lane4``
   * - north, west to east
     - ``scan_in[38]``, ``scan_out[38]``, ``scan_in[39]``, ``scan_out[39]``
     - middle of the west margin
   * - north, west to east
     - for lane L: ``scan_in[4L+3:4L]``, ``scan_out[4L+3:4L]``,
       ``stat_lane_busy[L]``
     - middle of lane L
   * - north, west to east
     - ``scan_in[32+C]``, ``scan_out[32+C]`` for channel C of 0 to 5,
       with ``scan_en`` and ``scan_mode`` after chain 35
     - middle of channel C (between lane C and lane C+1)
   * - north, west to east
     - ``stat_flags[7:0]``
     - middle of the channel between ``u_lane6`` and ``u_lane7``

The 217 ingress pins span 62.2 um of the 68.29 um band. West and east pins
sit in the strip and below its top 20 um, so the ceded revision keeps them
exactly. Each lane's scan ports go straight up to its own north pins.

M7 reservation
--------------

Signals route on M2 to M7. M7 is vertical, and every third M7 track across
the whole slice is kept free for chip routes that cross it. Counting the M7
tracks from the west edge (the first at x = 0.016 um, then every 0.064 um),
tracks 2, 5, 8 and so on are reserved. That is 4,050 tracks, each covered by a
routing blockage over the full height (``flow/slice/m7_reserve.tcl``). The
blockages go in after the power grid, whose M7 straps are placed on the free
tracks by construction, and the target check shows that no M7 shape of the
grid touches a reserved track. The slice's pins use only M4 and M5. M8 and M9
carry only power.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - where
   * - M1, M2
     - 0.018 um rails on every row
     - strip
   * - M5
     - 0.12 um, a pair every 5.4 um
     - strip and channels
   * - M6
     - 0.288 um, a pair every 5.4 um
     - strip and channels
   * - M7
     - 0.032 um pairs (VSS on the first track of a group of three, VDD on
       the second), a pair every 1.152 um
     - whole slice
   * - M7
     - the same pairs every 0.384 um
     - over the 20 um SRAM column at the west and east edge of each lane
   * - M8
     - 2.0 um, a strap of each net every 10 um, placed from the bump rows
     - whole slice
   * - M9
     - 2.0 um, a strap of each net every 10 um, placed from the bump
       columns, the slice's supply pins
     - whole slice

M7 can only hold minimum-width straps, because anything wider would cover a
reserved track. The pairs reach the lanes' M6 supply straps through V6 and
the M8 straps through V7. The vias from M6 to M7 and from M8 to M9 have a
cut pitch (0.078 and 0.114 um), since the default via arrays break the
spacing rules of V6 and V8. The pairs run from the die's south edge to
its north edge: trimmed at the top M8 strap, as the grid builder does by
default, each strap's last V7 cut had only 9 nm of M7 above it, where the
rules want 11 nm on two opposite sides. Over each lane the channel SRAMs stand in a
column against its west and east edges, so the pairs are three times as
dense there as elsewhere.

The M7 pairs are not the weak part of the path. Over one lane about 150 VDD
straps cross 32 of the lane's M6 VDD straps, so some 4,800 short segments of
M7 share the lane's 83 mA, and together they drop well under 1 mV.

Die edges
---------

The slice abuts other blocks on every side, so nothing of it may reach past
its die, not even by a rail's half width. Two rules keep it inside:

- The core stops one row (0.27 um) below the die's north edge, and the top
  row stays empty. A cell's supply pins, and the rails that pdngen draws
  along a row, reach 9 nm past the row's edge, so a row that ends on the
  die's edge puts them outside.
- ``flow/slice/grid_edges.tcl`` runs after the grid and the M7 reservation.
  It cuts every strap and supply pin that reaches past the die at the edge,
  and stops the flow if a grid via would stand outside it.

Both revisions follow these rules. Release 1.0's base revision did not: its
top row ended on the north edge, and 764 cells of that row, the row's rails
and V1 cuts, the via stacks that joined the M5 straps to the top rail, and
the M9 straps and supply pins reached 9 to 23 nm past the die (the record
in ``runs/die-check.rst``). The ceded revision already left its top row
empty, and its engineering change now runs the same grid script.

The cost is one row of 777.6 um, 210 um2 or 0.3% of the strip's rows (324
rows in place of 325). The 156 M9 straps and the supply pins on them are
cut at the south edge and end 9 nm above the top row at the north, so each
supply pin is 0.27 um shorter than in 1.0. The static drop at sign-off is
unchanged, 1.17% (8.2 mV) in the release run of 1.1 as in 1.0. The
placement is redone from the new
core, so the tree and the repairs come out differently: sign-off's setup
slack at SS went from +37.9 to +16.7 ps, for the same constraints and tree
settings (the timing run of ``runs/die-check.rst``).

Bump array
----------

The supply comes from a regular bump array above the slice: bumps 40 um
apart in x and y, VDD and VSS alternating in a checkerboard, each on a
20 um pad. The array is derived from the base outline in
``flow/slice/outline.tcl``. It takes as many columns and rows as fit on the
die and is centred on it, so the margins beyond the last pads are equal on
opposite edges.

.. list-table::
   :header-rows: 1

   * - revision
     - bumps
     - first bump (um)
     - pad edge to die edge (um)
   * - base
     - 19 columns by 7 rows, 67 VDD and 66 VSS
     - (28.8, 13.65), VDD
     - 18.8 west and east, 3.65 south and north
   * - ceded
     - 19 columns by 6 rows, 57 of each
     - (28.8, 13.65), VDD
     - 18.8 west and east, 3.65 south, 27.45 north

The ceded revision keeps the base's sites, so that its grid below the cut
is the base's, and loses the top row (y = 253.65 um), whose pads would
cross its new north edge.

The M8 and M9 grid is laid out around the bumps. ``flow/slice/pdn.tcl``
places the M9 straps from the bump columns and the M8 straps from the bump
rows, so that the straps of both nets stand 2.5 and 7.5 um off every bump.
Every pad then covers two straps of its own net. For the base outline the
first M9 strap lies at x = 1.3 um and the first M8 strap at y = 6.15 um. In
the drop analysis and in sign-off each bump is its pad: source points on
each M9 strap of the bump's net under the pad, one per 2 um of strap, 20 a
bump.

Power sources in the build
~~~~~~~~~~~~~~~~~~~~~~~~~~

The bump points are derived from each revision's floorplan by
``flow/slice/bumps.tcl``, which make runs on the floorplan database. It
writes the bump list, the drop run's source files and the power sources of
the sign-off configuration (``power_sources.toml``, beside the revision's
drop report), and it fails when a pad lies partly off the die, when a pad
does not cover two M9 straps of its net, or when a point lies on no M9
strap of its net.

The sign-off configuration reads committed files, so each revision has one,
generated by that script and saying so in its first lines:

.. list-table::
   :header-rows: 1

   * - revision
     - file
     - points
   * - base
     - ``signoff/slice_power.toml``, included by ``signoff/slice.toml``
     - 1,340 VDD and 1,320 VSS
   * - ceded
     - ``signoff/slice_ceded_power.toml``, for the ceded revision's own
       configuration
     - 1,140 of each

In every build the committed file is checked against the floorplan: each of
its points must lie on the die and on an M9 strap of its net, and the file
must equal the one just derived, byte for byte. A file that differs fails
the build, so a changed outline never meets a stale source file. The check
runs in these targets:

.. list-table::
   :header-rows: 1

   * - target
     - revisions
   * - ``make slice-floorplan``, also inside ``make slice-final``
     - the one built, after its drop run
   * - ``make slice-check``, so also in CI and in ``make signoff``
     - both
   * - ``make slice-signoff``
     - base, before the sign-off run
   * - ``make slice-power-sources``
     - both, on the floorplans already built

The sign-off configuration also lists the base file as a rebuilt view, so
the sign-off run compares it with the derived file too. After an intended
change of the outline or the grid, ``make slice-power-renew`` copies the
derived files over the committed ones (``slice-power-renew-base`` or
``-ceded`` for one revision), and they are committed with the change that
caused them.

IR drop
-------

The requirements allow 3% of static drop per rail in the hierarchy. The
split is 0.6% for the lane, fed from its own M6 straps, and 2.4% for the
slice grid above them. ``make slice-floorplan`` runs the slice's share at the
floorplan (``flow/slice/ir.tcl``), before any routing, at the typical corner
(0.7 V), which the sign-off power check uses:

- SRAMs at the specification's figures, 4 mW per 256x64 and 2 mW per
  128x64, five in each lane (18 mW a lane, 144 mW for the 40).
- The top's cells spread by a quick placement, with their power from the
  timer at an activity of 0.2 on every net.
- A gated clock's switching power is moved from its clock gate onto the flops
  behind it, since the clock tree will draw it there. Left on the gate, it
  made a hot spot of one cell that the layout will not have.
- Each lane's 28,000 cells at the mean power of a top cell (1.45 uW), plus
  its SRAMs: 58.5 mW a lane.

The run reads the bump points that ``flow/slice/bumps.tcl`` derived from
the same floorplan, and fails when either net drops more than the locked
2.4% of 0.7 V. On the outline above (run record ``slice-floorplan-ir.rst``):

.. list-table::
   :header-rows: 1

   * - revision
     - net
     - worst drop
     - share of 0.7 V
     - share of 0.63 V
   * - base
     - VDD
     - 5.3 mV
     - 0.76%
     - 0.84%
   * - base
     - VSS
     - 6.3 mV
     - 0.90%
     - 1.00%
   * - ceded
     - VDD
     - 7.2 mV
     - 1.03%
     - 1.15%
   * - ceded
     - VSS
     - 6.3 mV
     - 0.90%
     - 1.00%

The total is 515 mW, 2.5 W/mm2 over the base die, above the plan's
2.2 W/mm2 because the top has 1.8 times the planned 18,000 cells and the die
is smaller. In the base revision the worst nodes are the supply connections
of the end lanes (``u_lane0`` for VDD, ``u_lane7`` for VSS). The ceded
revision is worse on VDD at its north-east corner, which lies 27.45 um beyond
its last row of pads. Both stay well inside the slice's 2.4%.

These figures are estimates. The lane's power is ours, not that of its own
run, and the activity of 0.2 is a guess, not the workload's. The lane's M6
straps are those of its 54% LEF.

The sign-off command's drop check on the routed base revision (the
clean-checkout run at ``a6dbf21``) reads the derived bump points, the
workload's activity and each lane's power from the lane's own sign-off run
(39.07 mW). The slice draws 328.6 mW, and the worst drop is 8.2 mV (1.17%),
against 7.7 mV (1.10%) on the first pass's larger die. Both are above the
floorplan estimates (5.3 and 6.3 mV here) although the power is lower. We
have not traced the difference. The two runs differ in where the cells
stand, in the activity and in the layer resistances that each one takes.

Scan
----

The top's own flops are swapped for scan flops after the floorplan and
stitched after the first global placement. The core domain's flops form six
chains on ``scan_in[37:32]`` and the ingress domain's two chains on
``scan_in[39:38]``, never mixed. A synchronizer's three stages are kept
together and in order, so its first stage feeds only its second, in shift as
in function, and no chain ends on a first stage. The chains invert, because
the kit's scan flop has only QN. Each lane's four chains run from
``scan_in[4L+3:4L]`` to ``scan_out[4L+3:4L]``.

The chains follow the clock tree, which does not exist yet when they are
stitched, so the stitch works out each flop's future branch from the same
rules that the tree uses: its clock region (the strip above the lane below
it, see Clock trees) and the clock gate that drives it, or none. The flops
are taken region by region from the west, and within a region the free flops
first and then each gate's flops in turn. Inside one branch the walk goes
down and up through columns 10 um wide, starting at the north edge where the
scan pins are. The sequence is then cut into chains of equal length.
Neighbours in a chain therefore share a branch almost everywhere. On the
routed base revision, the stitch reports:

.. list-table:: Branch changes along the top's chains
   :header-rows: 1

   * - chain
     - domain
     - flops
     - regions
     - changes of branch
     - changes of region
   * - 32
     - core
     - 2,312
     - 0, 1, 2
     - 16
     - 2
   * - 33
     - core
     - 2,312
     - 2
     - 65
     - 0
   * - 34
     - core
     - 2,312
     - 2, 3
     - 9
     - 1
   * - 35
     - core
     - 2,312
     - 3, 4
     - 44
     - 1
   * - 36
     - core
     - 2,312
     - 4, 5, 6
     - 12
     - 2
   * - 37
     - core
     - 2,312
     - 6, 7
     - 27
     - 1
   * - 38
     - ingress
     - 968
     - 0, 1, 2
     - 12
     - 3
   * - 39
     - ingress
     - 968
     - 1, 2
     - 7
     - 1

No chain has a lockup latch. The tree is balanced across branches and
regions to the skew given below, which is less than a hold buffer or two can
cover, so each of the 200 or so branch changes gets at most a hold cell from
the hold repair, like any other short path. A lockup latch would cost a kit
latch on the allowed list and a place fixed before the tree exists, for no
gain in shift timing at 100 MHz.

Spare cells
-----------

The top carries 90 spare modules for metal-only changes, built as the lane's
are (lane floorplan document, "Spare cells"): the same naming, ties and
clocking, placed after the first global placement behind the scan stitching
(``flow/slice/global_place.tcl``, ``flow/slice/spares.tcl``). The top's module
is smaller than the lane's, with 15 cells and 1.73 um2:

.. list-table::
   :header-rows: 1

   * - cells
     - role names
   * - 1 ``SDFHx1``
     - ``flop_0``
   * - 1 ``ICGx1``, 1 ``BUFx4``
     - ``icg``, ``clkbuf``
   * - 1 ``BUFx2``, 2 ``INVx1``
     - ``buf_0``, ``inv_0``, ``inv_1``
   * - 2 ``NAND2x1``, 2 ``NOR2x1``
     - ``nand2_*``, ``nor2_*``
   * - 1 ``AOI21x1``, 1 ``OAI21x1``, 1 ``XOR2x1``
     - ``aoi21_0``, ``oai21_0``, ``xor2``
   * - 1 ``TIELOx1``, 1 ``TIEHIx1``
     - ``tielo``, ``tiehi``

Reach against area
~~~~~~~~~~~~~~~~~~

The top's logic is spread thinly along a strip 777.6 um long and 87 um
high, so the two aims of the plan disagree here. Release 1.3's top had
8,036 um2 of standard cells, so 1 to 2% is 80 to 160 um2, 26 to 51 of the
lane's modules. Every top cell within 25 um of a module, on the other hand,
takes about 90 module sites: a greedy cover of 1.3's placement needed 98
and the best regular pattern 86 of its points, 90 with none left out. At the
lane's 3.09 um2 that is 278 um2, 3.4%.

We keep the reach and meet the area by the module's size: a module of one
cell of each kind (one flop, no XNOR2, AOI22 or OAI22) at each of the 90
sites takes 156.2 um2, 1.93% of the top's other standard cells
(8,106.2 um2 in the routed base revision). The reach matters more than the
depth of a module: a patch wire of 25 um costs about 30 ps at SS from an x1
gate, while a fix that needs two flops or three NAND2s in one place takes
them from the next module, 26 to 36 um away, which only the rare large fix
pays. The top holds 90 spare flops and 1,080 logic cells in all.

The centres stand in four rows across the strip, 26 um apart (y = 183,
209, 235 and 261 um), 36 um apart within a row, with the rows offset by
half of that, so that every point of the strip lies within 24 um of a
centre whatever the placement. A first pattern left out the four points
that no cell of release 1.3's top was nearest to, and the new placement put
a few buffers there, 32.7 um from a module. A module whose centre lies in one of the placement regions (the
lanes' port bands, the ingress and the results regions) joins that region's
group, because the legalizer keeps every other cell out of a region: on a
first run without that, modules were pushed up to 33 um from their points
and the farthest cell stood 51.8 um from a module. In the routed base
revision the farthest top cell is 23.2 um from a module centre.

The spare flops are on ``clk_core`` and join the region tree of the lane
region they stand in, like every other register of the strip. A fix in the
``clk_ing`` domain (the elastic buffer's write side, at the west end) must
move a spare flop's clock to a ``clk_ing`` leaf in metal. The north row lies
in the strip that the ceded revision gives up: its change places those
modules again below the new edge, with the other cells of the band (see
the ceded revision's record).

Clock trees
-----------

``clk_core`` enters at the middle of the south edge, between ``u_lane3``
and ``u_lane4``, and ``clk_ing`` at the west end. There are no rows in the
channels, so each pin's wire runs up its channel (the middle one, or the west
margin) to a root driver in the first rows of the strip. Everything below
the root is built by ``flow/slice/clock_tree.tcl``, ahead of the flow's tree
stage, and balanced by ``flow/slice/clock_balance.tcl`` behind it.

**Spine.** From the ``clk_core`` root a binary tree of BUFx24 drivers runs
east and west along the foot of the strip to one driver above the middle of
each lane (the region driver). Every path from the root has the same cells
and the same lengths of wire: two lane pitches to the quarter points with a
repeater half way, one pitch to the eighth points and half a pitch to the
lane centres. The spine's 17 cells are placed by the script on the row grid,
clear of taps, and kept from repair. On the routed slice the eight region
drivers switch within a few picoseconds of each other.

**Regions.** A region is the part of the strip above one lane, the channels
split in half. Every register, clock gate and lane clock pin of ``clk_core``
is moved onto the driver of its region. Each lane's region holds its tap,
its result stage and their clock gates, and the end regions hold the
elastic buffer's read side and parser (west) and the results queue (east).
Before the trees are built, each clock gate is moved to the middle of the
registers it clocks, so that it stands with its sinks.

**Region trees.** The tree builder builds the gated branches first (every
clock gate's output net) and then each region's tree from its driver. The
region tree counts the time behind each gate as the gate's insertion delay,
as it counts a lane's published insertion (its minimum and maximum clock
tree paths), so the lane pin is reached early by the lane's insertion and
the gated branches land with the free registers. The builder's leaves aim at
a 45 ps edge at SS (``tools/``), which keeps every clock pin under the 60 ps
limit at TT.

**Balance.** The builder meets the lanes and gates only roughly, and each
region ends at a latency of its own. After the tree stage has given the tree
its wire rules, a balancing pass (``flow/slice/clock_balance.tcl``) works
down the nets below the region drivers with the arrivals of both corners in
one session. The lanes can only be made later, so the latest lane register
(pin plus published insertion) sets the target at each corner. A net whose
sinks all end late at SS has its driver changed to the faster cell of its
kind that brings it nearest the target. A net whose sinks are all early
gets a buffer behind its driver, and the buffer's size and threshold are
chosen by trying each: the size sets the delay, and the threshold sets its
share at FF, since an RVT buffer adds about 0.4 of its SS delay at FF and an
SLVT one about 0.65. The choice must not end past the SS target by more
than 4 ps and counts the FF distance half. No size is taken whose edge at
the pins it drives is slower than 50 ps at SS on placement estimates,
unless those pins were as slow before. A small buffer in front of a full
leaf gives its delay mostly in its edge (a BUFx2 before 24 flops of lane
0's order record read 55 ps at TT routed in release 1.6), so such a leaf
now gets a larger buffer, or a chain of them. The same bound holds for a
driver that is sped up. A lane pin gets buffers of its own in the same
way. In release 1.6 about 170 buffers go in for ``clk_core`` and 7 for
``clk_ing``, and no driver is changed. The tree's cells are then
kept from timing repair, whose sizing of every cell had moved whole regions
by up to 30 ps after the balance.

The result of release 1.2 on the routed base revision (``flow/clock_report.tcl`` on
sign-off's parasitics, run by make after the tree and at the end, one corner
a session). Release 1.1 was balanced at SS alone to the latest register and
padded with one buffer size; its figures come from the same report on 1.1's
layout built again:

.. list-table:: Routed base revision, ``clk_core`` at the top's registers (ps)
   :header-rows: 1

   * - corner
     - insertion, min / mean / max
     - skew in a region, worst
     - 1.1, insertion
     - 1.1, skew in a region
   * - SS
     - 683 / 699 / 731
     - 42.8 (region 0)
     - 682 / 707 / 776
     - 69.7
   * - TT
     - 505 / 526 / 571
     - 46.4 (region 1)
     - 511 / 534 / 611
     - 74.1
   * - FF
     - 400 / 426 / 483
     - 59.9 (region 1)
     - 401 / 434 / 517
     - 79.8

At SS the insertion splits as 126 ps from the pin to the root's output (the
pin's wire runs 180 um up the middle channel, where there are no rows for a
repeater), 257 ps along the spine to the region drivers (383 ps mean), 253
ps through the region trees to the clock gates' inputs (636 ps), 16 ps in a
gate, and 48 ps of leaves. The lane pins are reached at 454 ps and the
lanes' registers at 716 ps, 261 ps of published insertion later, and the
top's registers are balanced to them. What the lanes' match does not need
is the part below the lane pins' level in the top's trees that ends past the
latest lane register; it was about 45 ps in 1.1 (max 776 against 730) and is
under 7 ps here.

**Tree cells in the bands.** The tap bands are placement regions, and the
tree builder and the legalizer place a cell that a region does not list
outside it. Left so, the gated trees' buffers stood at the band's ends over
lanes 0, 1 and 7, where the ingress and results regions lie on top of the
band, up to 50 um from their flops. A leaf wire of 86 um under lane 1's
waiting gate then reached its flops with a 59.8 ps edge at TT in release
1.2, against the limit of 60. Since release 1.3 every tree cell joins the
region that holds at least half of its sinks and stands at the centre of
their pins (``flow/slice/clock_cells.tcl``), after the tree builder and for
each buffer that the balance inserts. The worst clock pin of the routed base
revision is then at 30.8 ps at TT, on a region-tree leaf, and the worst
region spreads by 28.7 ps at SS and 40.9 ps at FF (region 0), against the
aim of 40. With the shorter gated leaves the gated branches of the end
regions land with their free flops, and hold repair needs about 1,430
buffers instead of about 1,980. The figures before and after are in the
run records (top clock tree, release 1.3).

Timing repair
-------------

The implementation flow repairs setup at SS and hold at SS and FF in one
session from the tree on. Its constraints leave ``scan_en`` and
``scan_mode`` free and keep the hold checks of the scan pins, so that the
repair sees the shift paths as well. Behind the tree the margins are 10 ps
for setup and 10 ps for hold. At global route only slew and setup are
repaired: the global route's wire estimate puts the top's clock about 100
ps late at SS, and its hold repair padded the ``res_ready`` paths into the
results queue with buffers that the routed layout did not need and that
cost their setup (``runs/setup-loss.rst``). Every input pin drives a single
buffer and every output pin is driven by one. The scan stitch joins the
scan pins after the flow has buffered the ports, so the buffers of those
pins are added after the tree.

The detailed routing stage ends with the router's repair on its own
extraction, 5 ps of setup and 12 ps of hold margin, and then a repair on
sign-off's parasitics, which extracts the layout as sign-off does, times
both corners on it, and repairs and routes again while setup is under 40 ps
or hold under 12 ps (``runs/flow-timing.rst``). Both read the constraints
on sign-off's parasitics first, so that the port budgets count from the
register that sign-off chooses.

Routing
-------

Signals route on M2 to M7 and never on M8 or M9. The reserved M7 tracks
carry routing blockages, so M7 signal wires use the two free tracks of each
group. The lanes block M1 to M6, so every east-west wire runs in the strip.

The global router keeps 5% of each layer's tracks in reserve, where the
platform keeps 25%. The only crowded spot is the west end of
``u_lane1``'s tap band (x about 104 um, just above the lane's pins), where
the feed of lane 1 and the beat bus to the other taps meet. With the
platform's reserve about 120 edges there exceeded their capacity while the
router still found free tracks, and the detailed router cleared every
violation in all runs. With 5% the global route ends without overflow.

Checks
------

``make slice-check`` runs the flow through global placement for the base
revision and through the floorplan for the ceded one, and holds each to its
targets (``flow/slice/check_targets.tcl``):

- signal routing on M2 to M7 in the flow settings, supply shapes up to M9,
  and pins on M4 and M5 only
- each supply net in one piece, the lanes' supply pins included
- the aspect ratio (2.85 to 3.15) and height of each revision, and a cede
  of 6% rounded up to whole rows, with the ceded die at most 94% of the base
  height
- the area goals of the locked limits (``die_area_um2``): the lane's die as
  its LEF gives it, which must also be the lane in the database, and the
  slice die of each revision
- lanes west to east, all R0 and fixed, in one row, with channels of at most
  12 um and margins of at least 5 um
- the placement regions, with no cell outside its own
- every pin on its edge, in its order and fixed, the west and east pins in
  their band, and no pin moved between the revisions
- a blockage over every reserved M7 track, and no grid shape on one
- SLVT at most 32% of the cells
- every scan chain, followed pin by pin from its ``scan_in`` to its
  ``scan_out``, within one domain, with each synchronizer's stages in order
- from global placement on, 90 complete spare modules of the right masters,
  every spare input on its module's tie net (a flop's clock on the clock
  tree), and every top cell within 25 um (Manhattan) of a module's centre

It prints a line for each target and ends with the count passed and failed.
The target then checks both revisions' power sources (see Bump array), and
fails if any target fails or the check cannot run.
