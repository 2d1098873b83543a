Lane floorplan
==============

The lane is an upright rectangle, twice as high as it is wide, with all of
its signal and clock pins on the north edge, where the slice's tap and result
stage sit. The four channel stores stand in two columns from the south edge
up, and the state store sits on top of the west column. The tracker, filter
and scorer fill the space between the columns and the northern part of the
lane, and the row input and result logic end up near the pins. The lane
routes on M1 to M6, and its supply pins are its M6 straps.

``flow/lane/`` holds the scripts and ``flow/lane/config.mk`` the settings.
``make lane-place`` builds the placed lane, and ``make lane-gpl-check`` holds
the flow through global placement to the targets below.

Outline
-------

The outline is sized on the routed lane, as the design review asked (DR-12).
The first routed lane stood on a larger outline (89.64 by 179.28 um), sized
on the scan netlist with 20% of growth to routing. Its cells grew only 7%,
so it filled 50.7% of its core. We take the area that the routed lane
really needs from that layout's final database and size the core for 54% of
it:

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
     - basis
   * - standard cells of the routed lane
     - 4,532
     - 30,618 cells, about 2,000 of them hold buffers, filler and decap not
       counted
   * - taps
     - 56
     - 1,907 tap cells
   * - SRAMs
     - 3,170
     - four 16.72 x 42.0 and one 16.72 x 21.6
   * - total
     - 7,758
     -

At 54% this needs 14,367 um2 of core. With the core twice as high as it is
wide, it is 84.76 by 169.52 um. Rounded up to whole sites of 0.054 um and
rows of 0.27 um, it is 1,570 sites by 628 rows, or 84.78 by 169.56 um
(14,375 um2, 53.97% for the same cells). The margins stay at 1.08 um
(20 sites) at the west and east and 2.16 um (8 rows) at the south and
north, which gives the die:

.. list-table::
   :header-rows: 1

   * - box
     - lower left (um)
     - upper right (um)
   * - die
     - 0, 0
     - 86.94, 173.88
   * - core
     - 1.08, 2.16
     - 85.86, 171.72

The die is 15,117 um2, within the sign-off goal of 15,150 um2. It lost
2.70 um of width and 5.40 um of height. The SRAMs keep their places, except
that the east column moved 2.70 um west with the core's east edge, so the
columns now stand 51.3 um apart instead of 54.0. The half-density bands in
front of their pin edges keep their 6 um, and 34.3 um of full density stays
between them. The 257 pins take 73.73 um of the 86.94 um north edge. They
moved 1.392 um west, which keeps them centred to the nearest M5 track, in
the same order. The grid is written from the core by pitch, so it has fewer
straps (64 M6 supply pin shapes instead of 66).

The outline stays fixed while the lane is built, so that the slice can rely
on it. On this outline the routed lane has 30,625 cells of 4,530 um2 and
fills 53.94% of its core. The routed utilization is measured on the final
database and held to 53 to 55% (see Checks). At global placement the cells
take 4,314 um2, and the first routed lane's cells grew 5% from there, so the
placement check takes that growth as its estimate.

SRAMs
-----

The SRAMs are found by their master names (``fakeram_256x64``,
``fakeram7_128x64``), never by instance names, and the channel stores are
taken in name order. Their pins are all on one edge, on M4, so each column
turns its pins towards the middle of the lane.

.. list-table::
   :header-rows: 1

   * - memory
     - place
     - orientation
     - lower left (um)
   * - first channel store
     - west column, bottom
     - MY
     - 1.08, 2.16
   * - second channel store
     - west column, middle
     - MY
     - 1.08, 45.36
   * - state store
     - west column, top
     - MY
     - 1.08, 88.56
   * - third channel store
     - east column, bottom
     - R0
     - 69.12, 2.16
   * - fourth channel store
     - east column, middle
     - R0
     - 69.12, 45.36

Each SRAM stands flush with the edge of the core. A row beside a macro that
is shorter than 14 um gets no tap, and flush placement leaves no such row.
The bottom edge of every SRAM is a multiple of 2.16 um above the die's origin.
That is 8 rows and 45 M4 tracks, so the SRAM's M4 pins lie on the lane's M4
tracks. Between two SRAMs of one column this leaves a gap of 1.2 um, which
the 2 um row halo keeps free of cells.

The columns stand 51.3 um apart, wider than the 45 um of the plan, because
the core width follows from the area and the aspect ratio.

Every SRAM input needs about five hold buffers beside its pins. A channel
store has 74 inputs besides its clock, so about 370 buffers of 0.073 um2, or
27 um2. In front of each pin edge, from 2.5 to 8.5 um out, a placement
blockage limits the cell density to 50%. It holds about 125 um2 free beside
each channel store. The band starts past the row halo and the end caps
because the detailed placer refuses fixed cells under a blockage.

Pins
----

All 258 signal and clock pins stand on the north edge, on M5, six tracks
(0.288 um) apart. The first 257 are centred on the edge, and
``result_keep``, added in release 1.8, stands one pitch east of them, so
that they kept their places. From west to east:

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - x of the first pin (um)
   * - scan inputs
     - ``scan_in[0]`` to ``scan_in[3]``, ``scan_en``
     - 6.588
   * - row feed
     - ``row_valid``, ``row_ready``, ``row_data[0]`` to ``row_data[117]``
     - 8.028
   * - clock and reset
     - ``clk_core``, ``rst_core_n``
     - 42.588
   * - strobe and abort
     - ``sym_strobe``, ``abort``
     - 43.164
   * - configuration
     - ``cfg_phase_gain``, ``cfg_slope_gain``, ``cfg_rate_gain``,
       ``cfg_weight`` (bit 0 first), ``cfg_hysteresis``, ``cfg_clear``
     - 43.740
   * - result
     - ``result_valid``, ``result_taken``, ``result_drop``, ``result_lost``,
       ``result_data[0]`` to ``result_data[63]``
     - 59.580
   * - status and scan outputs
     - ``stat_busy``, ``scan_out[0]`` to ``scan_out[3]``
     - 79.164
   * - result keep
     - ``result_keep``
     - 80.592

The clock enters in the middle of the edge, so the tree reaches both columns
alike. ``pins.tcl`` writes this order and stops if the netlist's ports differ
from it.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on every row boundary
     - 0.018
     - 0.54
   * - M5
     - vertical straps, VDD and VSS in pairs
     - 0.12
     - 5.4
   * - M6
     - horizontal straps, the lane's supply pins
     - 0.288
     - 5.4

The SRAMs' own supply rails run on M4 across their whole width, and the M5
straps that cross them connect to them. The slice feeds the lane through its
M6 straps. The lane's share of the static drop is 0.6%. With the lane's own
M6 pins as the only sources, the SRAMs at 4 and 2 mW and the bench's
workload, sign-off reads 0.55% (3.85 mV of 700 mV at TT) on the routed lane,
so the grid is just wide enough. The smaller outline did not change that
figure, since the power and the strap pitch stayed the same.

Scan
----

Every flop of the netlist is a ``DFFHQNx1`` to ``DFFHQNx3`` (synthesis bars
``DFFHQx4``, which has no scan twin). After the floorplan ``scan_swap.tcl``
replaces each with the ``SDFHx`` of the same drive and threshold, keeping its
name, and ties its SE pin to ``scan_en``. The scan flops have only QN, so the
chains invert from flop to flop.

After the first global placement ``scan_stitch.tcl`` cuts the flops, in
order of x, into four stripes of equal count. Each chain starts at its
``scan_in`` pin, runs down the west half of its stripe in a serpentine of
4.32 um bands and back up the east half, and ends at its ``scan_out`` pin,
so both ends are near the north edge. Each scan port gets its own buffer. The
chains hold 1,172, 1,173, 1,173 and 1,173 flops. The lane has no
synchronizer, but the stitch still keeps a synchronizer's first stage off the
end of a chain.

The timing-driven global placement buffers ``scan_en`` by itself, with
inverters. The stitch takes that out and builds the tree again by location:
groups of at most 24 sinks, then 24 of those, up to one root buffer at the
port, 191 ``BUFx4`` in three levels for 4,710 SE pins.

Clocks
------

The lane has one clock, ``clk_core``, and no crossing. Its 19 clock gates are
the kit's ``ICGx1`` inside ``tpmi_clock_gate``, with ``scan_en`` on their
test enable. At placement the clock is ideal. The placed-stage views carry an
insertion delay from a trial tree built on the placed lane and thrown away
afterwards, 209 to 262 ps at SS, 148 to 188 ps at TT and 112 to 146 ps at FF.

The real tree is built after placement from ``BUFx4``, ``BUFx8`` and
``BUFx12`` (RVT) with a ``BUFx12`` root. Its estimates use M5's wire values,
since the platform's default clock wire is almost three times as resistive.
The skew is bounded at 25 ps and the clock slew aimed at 50 ps at SS. The
tree has 269 buffers for 4,691 flops.

The tree builder would put the five SRAMs on a tree of their own, which on
ASAP7 clocks them well before the flops and costs many hold buffers. So
their clock pins come off the clock net before the tree is built
(``clock_tree.tcl``). Afterwards (``post_tree.tcl``) each SRAM gets a buffer
of its own, fed from the net that feeds the leaf buffer of the nearest flop.
The SRAM is then clocked with the flops around it. Sign-off reads a mean
register arrival of 254 ps at SS, 177 ps at TT and 134 ps at FF, 22 ps of
skew and at most 32 ps of clock slew at TT. The routed views publish this
tree.

Spare cells
-----------

The lane carries 18 spare modules, so that a fault found after the base
layers are made can be mended by a change of metal and vias alone. A module
is 25 cells of the RVT library, 3.09 um2, laid in two rows of about 5.8 um:

.. list-table::
   :header-rows: 1

   * - cells
     - role names
     - use in a late fix
   * - 2 ``SDFHx1``
     - ``flop_0``, ``flop_1``
     - a new state bit (a sticky flag, a delayed enable)
   * - 1 ``ICGx1``, 1 ``BUFx4``
     - ``icg``, ``clkbuf``
     - a new gated branch or a clock repeater
   * - 2 ``BUFx2``, 3 ``INVx1``
     - ``buf_*``, ``inv_*``
     - polarity, and a stronger driver for a long patch wire
   * - 3 ``NAND2x1``, 3 ``NOR2x1``
     - ``nand2_*``, ``nor2_*``
     - one more term in an enable or a select
   * - 2 ``AOI21x1``, 2 ``OAI21x1``, 1 ``AOI22x1``, 1 ``OAI22x1``
     - ``aoi21_*``, ``oai21_*``, ``aoi22``, ``oai22``
     - a two-way select, a term with a bypass
   * - 1 ``XOR2x1``, 1 ``XNOR2x1``
     - ``xor2``, ``xnor2``
     - a parity or compare bit
   * - 1 ``TIELOx1``, 1 ``TIEHIx1``
     - ``tielo``, ``tiehi``
     - the module's inputs, and a constant for a patch

Every instance is named ``spare_NN_ROLE`` with NN the module's number.
Every input of the module sits on the net ``spare_NN_lo`` from its own tie-low
cell, so every output is steady and unconnected. The tie-high cell is left
unconnected for a patch that needs a constant one.

Size of a late fix
~~~~~~~~~~~~~~~~~~

Release 1.3's scorer change, counted as the smallest gate-level patch
(the gates whose function changed, found by the metal-only change flow's
patch step on 1.2's synthesized netlist against 1.3's), is 652 cells of
the changed netlist and 78 new flops over 90 compare points: 12 register
inputs that changed and 78 new registers, where 46 old ones fell away. The
change as made copied whole cones and added 2,514 cells. Either way it is a
new function, not a fix, and after tapeout it would have been a base-layer
revision whatever the spares: it needs twice the lane's spare flops and
about twice its spare gates, all in the scorer. The two rehearsals of the metal-only change flow
(``eco/metal/rehearsals``) are the size we plan for, a few gates and a flop
each. The lane's (one more term in the two state-store enables) took six
spare cells (four NAND2, a NOR2 and an OAI21) 11 to 20 um from the logic
they serve, and the top's (a status bit held until the next strobe) took
four (an AOI21, a NAND2, an inverter and a flop) 2 to 20 um away. Late fixes of that kind come mostly as one more term in an
enable or a select, an inverted condition, or a flag that must be held, so
the module leans to two-input gates, AOI/OAI and a flop or two. With 18
modules the lane holds 36 flops and 378 logic cells, enough for about ten such
fixes in different places of the lane, or one fix of about 20 gates in one
place, drawn from three or four neighbouring modules.

Count and spacing
~~~~~~~~~~~~~~~~~

A spare helps only if it sits close to the logic it mends. At the slow
corner an ``INVx1`` drives about 6.4 ps a fF (Liberty tables, SS), and a
signal wire on this platform costs 0.173 fF and 0.032 kohm a um, so 25 um of
patch wire cost about 30 ps from an x1 gate and about half that from the
module's ``BUFx2``. The lane's worst paths have about 30 ps of slack at SS,
so 25 um (Manhattan) is the most a patch wire should run, and the modules are
spread so that every standard cell of the lane lies within 25 um of a
module's centre.

The centres form a checkerboard with a pitch of 22 um across the
standard-cell area (``flow/lane/spares.tcl``). Points that fell on an SRAM are
dropped and those at the die's edge are pulled in, which leaves 18 modules.
Between the SRAM columns the two lower columns of centres stand at 22 and
66 um and the middle one at 42.5 um, so that the hold buffers along the west
SRAMs' pins (about 20 um from the column) stay in reach once the legalizer has
shifted the modules. The legalizer moves the module at (22, 48) about 2.7 um
east, so the middle centre above it stands at 41 um. The modules take 55.6 um2, 1.21% of the lane's other
standard cells (4,595 um2), inside the 1 to 2% that we aim at, and the
routed lane's utilization is 54.78% with them. The farthest standard cell
is 24.2 um from a module centre.

Flops on the tree, off the chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare flops' clock pins are on ``clk_core``, and the tree builder serves
them like any other flop, so a fix that uses one needs no clock wiring: only
its D and QN are wired, and its clock arrives with the skew of its
neighbours. The cost is 36 more clock pins on the tree: the spare flops
draw 43.5 uW at the workload (sign-off's power of each instance), and
the leaves that reach them add some wire and buffers. The whole lane reads
39.32 mW against release 1.3's 39.37, since its new tree has shorter
leaves.
The other choice, the clock pin tied off, saves that power but makes every
use of a spare flop a clock change in metal, on a leaf whose skew and hold
were signed off without it.

The spare flops' SE and SI are tied low and they are on no scan chain,
so the chains keep their length (1,230 and 1,231 flops since release 1.5)
and the scan test time is unchanged by the spares. A spare flop that a fix puts to use is then not scanned. A fix
can stitch it into its chain in metal as well (its SI from the chain's
neighbour, its QN to the next SI), at the price of new scan patterns.
The clock gate and the clock buffer are tied off, since a new gated branch
is a clock change in any case.

Kept through the flow
~~~~~~~~~~~~~~~~~~~~~

The modules are created after the first global placement, behind the scan
stitching (``flow/lane/global_place.tcl``), at their centres, and detailed
placement legalizes them with the rest. Every spare cell but the flops, and
every tie net, is don't-touch, so that no repair, buffer removal or resizing
takes or changes them. The flops cannot be don't-touch, because the tree
builder stops on a don't-touch sink, and no repair touches them, since a flop
with a constant D and an open output is on no timing path. The spares are in
the netlist of record and in the hand-off netlists, and they count in cells,
utilization, SLVT (none of them is SLVT), power and drop. The routed check
holds them to this plan (see Checks).

Timing at placement
-------------------

At the slow corner, with scan flops, clock gates, 5% derates (10% on the
SRAMs) and 30 ps of uncertainty, detailed placement leaves 8 endpoints
failing, worst -73.9 ps (a product register of the derotation multiply,
``u_tracker.prod_qi``). The setup repair that follows detailed placement
(``repair.tcl``) brings the lane to +22.2 ps with no failing endpoint. It
leaves the ``scan_en`` tree alone, since it sees that net as a constant, and
so does the repair after the clock tree (``post_tree.tcl``). The run record
on placement timing has the paths of the first outline, and the routing
record has the timing of the later stages.

Checks
------

``check_targets.tcl`` reads the database at global placement, at detailed
placement or once routed, and prints a PASS or FAIL line for each of these
targets:

- outline between 1.8 and 2.2 times as high as wide,
- die area within the goal of the lane's sign-off limits,
- utilization, counted as sign-off counts it (standard cells, taps and SRAMs
  over the core, filler and decap left out): on the routed lane, measured,
  between 53 and 55%; on a placed lane, with its cells taken 5% larger,
  between 52 and 56%,
- five SRAMs, fixed, inside the core, on the 2.16 um grid, not overlapping,
- west column in MY and east column in R0, each flush with the core,
  40 to 55 um apart, the state store in the west column,
- no row within 2 um of an SRAM, and a half-density band for each SRAM,
- a tap in every row, and no row shorter than 14 um,
- every signal pin on the north edge on M5, supply pins on M6, nothing
  above M6, and a top routing layer of M6 in ``config.mk``,
- every supply pin of every instance on VDD or VSS, and each grid joined,
- every flop a scan flop, four chains from ``scan_in`` to ``scan_out`` that
  hold every scan flop and differ by at most two flops,
- every SE pin on the ``scan_en`` tree, through buffers only, no net of the
  tree loaded with more than 32 pins,
- 18 complete spare modules of the right masters, every spare input on its
  module's tie net (a flop's clock on the clock tree), and every standard
  cell within 25 um (Manhattan) of a module's centre.

``make lane-gpl-check`` runs it at global placement, ``make lane-place`` at
detailed placement and ``make lane-routed-check`` on the final database. The
routed check also fails on a database without routed nets. Only the routed
figure decides the outline, because the estimate at placement rests on the
growth of one earlier layout.

``check_constraints.tcl`` reads each mode's constraints on the same database
and fails on a query that finds nothing and on anything that ``check_setup``
reports, which includes unconstrained endpoints.
