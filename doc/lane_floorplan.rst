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
between them. The 256 pins take 73.44 um of the 86.94 um north edge. They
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

All 256 signal and clock pins stand on the north edge, on M5, six tracks
(0.288 um) apart and centred on the edge. From west to east:

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - x of the first pin (um)
   * - scan inputs
     - ``scan_in[0]`` to ``scan_in[3]``, ``scan_en``
     - 6.732
   * - row feed
     - ``row_valid``, ``row_ready``, ``row_data[0]`` to ``row_data[117]``
     - 8.172
   * - clock and reset
     - ``clk_core``, ``rst_core_n``
     - 42.732
   * - strobe and abort
     - ``sym_strobe``, ``abort``
     - 43.308
   * - configuration
     - ``cfg_phase_gain``, ``cfg_slope_gain``, ``cfg_rate_gain``,
       ``cfg_weight`` (bit 0 first), ``cfg_hysteresis``, ``cfg_clear``
     - 43.884
   * - result
     - ``result_valid``, ``result_taken``, ``result_drop``,
       ``result_data[0]`` to ``result_data[63]``
     - 59.724
   * - status and scan outputs
     - ``stat_busy``, ``scan_out[0]`` to ``scan_out[3]``
     - 79.020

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
  tree loaded with more than 32 pins.

``make lane-gpl-check`` runs it at global placement, ``make lane-place`` at
detailed placement and ``make lane-routed-check`` on the final database. The
routed check also fails on a database without routed nets. Only the routed
figure decides the outline, because the estimate at placement rests on the
growth of one earlier layout.

``check_constraints.tcl`` reads each mode's constraints on the same database
and fails on a query that finds nothing and on anything that ``check_setup``
reports, which includes unconstrained endpoints.
