Slice from placement to GDS
===========================

``make slice-final`` takes the placed base revision through both clock
trees, repair at SS and FF, global and detailed routing, filler and the GDS
merge with the routed lane's GDS. ``make slice-cts``, ``slice-grt`` and
``slice-route`` stop at the earlier stages, and each prints the stage's
timing at SS, TT and FF, one corner a session. Each stage starts from the
database that the stage before saved. From the placed database to the GDS
the chain takes about 5.5 minutes on four threads, 2.4 of them in detailed
routing.

The figures below are from the lane's routed views (``tpmi_lane_ss.lib`` and
its companions, the same 89.64 by 179.28 um outline as before).

Timing by stage
---------------

Functional mode, clocks propagated from the tree on. The tree stage times
estimated wires. The global route stage routes again in its report session,
without the flow's incremental updates, so it reads worse than the layout
that goes on to detailed routing. The routed stage times extracted wires
read back as a SPEF.

.. list-table::
   :header-rows: 1

   * - stage
     - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - placed, ideal clocks
     - SS
     - +65.2
     - 0
     - not timed
     -
   * - tree and repair
     - SS
     - +18.3
     - 0
     - +20.2
     - 0
   * - tree and repair
     - TT
     - +141.5
     - 0
     - +22.1
     - 0
   * - tree and repair
     - FF
     - +206.6
     - 0
     - +17.0
     - 0
   * - global route and repair
     - SS
     - -61.7
     - -216.1
     - -0.8
     - -0.8
   * - global route and repair
     - TT
     - +124.7
     - 0
     - -22.0
     - -61.7
   * - global route and repair
     - FF
     - +190.9
     - 0
     - -32.7
     - -353.1
   * - routed, extracted
     - SS
     - +20.9
     - 0
     - +27.0
     - 0
   * - routed, extracted
     - TT
     - +158.5
     - 0
     - +15.4
     - 0
   * - routed, extracted
     - FF
     - +218.7
     - 0
     - +4.2
     - 0

.. list-table:: Run figures, final layout
   :header-rows: 1

   * - item
     - value
   * - global route overflow
     - 0 tracks
   * - detailed route violations
     - 0 (7,556 after the first pass)
   * - signal wire
     - 803,259 um, 28,886 um of it on M7, 573,752 vias
   * - top cells (no filler)
     - 65,393, of which 25,644 repair buffers and inverters, 1,332 clock
       cells and 6,026 taps
   * - top cell area (no filler)
     - 9,386 um2
   * - hold buffers
     - 9,081 behind the tree, 7,215 at global route

Clock trees
-----------

The tree builder reads the lane's clock tree paths from its Liberty view and
reaches every lane pin early by about that much. At SS the pins are reached
217 to 282 ps before the mean of the top's flops (585 ps), where the lane's
view gives 212 to 330 ps. ``doc/slice_floorplan.rst`` has all three corners.

The first tree was built with a skew bound of 30 ps and a slew aim of 50 ps.
The builder reported 198 ps of skew for ``clk_core``, said that this passed
the bound, and the repair at global route added 10,652 hold buffers on top
of 7,942 behind the tree. With the builder's defaults the tree came out
alike (416 ps from the earliest lane pin to the latest flop) and the flow
needed about 16,000 hold buffers in all (16,296 on the layout above). We
kept the defaults until the sign-off clock check found 21 clock pins 1.4 ps
over its slew limit at TT, and now give the leaves an aim of 45 ps at SS
(``runs/slice-signoff.rst``).  Most hold endpoints
are scan inputs of tap flops behind clock gates, whose branches come out up
to about 150 ps later than the free ones.

Scan pins
---------

The first run through the sign-off command's timing and electrical checks
(on the lane's placed-stage views) failed on the scan pins::

    fail hold/shift/SS: -0.15808 ns (at least 0), scan_in[32] to g_tap[0].u_tap.second_row[41]$_DFF_P_/SI; 20 of 30120 endpoints miss
    fail hold/shift/FF: -0.090375 ns (at least 0), scan_in[4] to u_lane1/scan_in[0]; 31 of 30120 endpoints miss
    fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[33], scan_in[34], scan_in[35], scan_in[37], scan_in[38] and 1 more

Every miss started at a scan pin. The flow's functional constraints
false-path the scan pins, so the repair never saw their hold checks, which
only the shift mode times. They now keep the hold check in the flow (setup
stays cut), so the repair covers them. The port buffers were missing
because the flow buffers the ports before the scan stitch, which then joins
a chain's scan_in straight to its first flop and its last flop straight to
scan_out. The repair hook after the tree now puts a buffer on every input
that drives anything but one buffer, and on every output not driven by one.
In the next run the setup repair took the new buffer on ``res_ready`` out
again, since the path from that pin to the output register's load enable
is the tightest of the port budgets. The port buffers are now kept from
later repair (``set_dont_touch``), and are BUFx4f so that they cost that
path little.

.. list-table::
   :header-rows: 1

   * - run
     - shift hold, worst (ps)
     - shift hold misses
     - ports without a buffer
   * - scan pins false-pathed in the flow
     - -158.1 at SS
     - 20 to 31 a corner
     - 6
   * - hold kept on scan pins, input buffers
     - met at every corner
     - 0
     - 1 (``scan_out[34]``)
   * - output buffers too
     - met at every corner
     - 0
     - 1 (``res_ready``, buffer removed by repair)
   * - port buffers kept from repair
     - see the sign-off run
     -
     -

Slew at SS
----------

The same first run found two hold buffers' inputs at 323 ps of slew at SS,
against the kit's 320 ps. The flow's repair at global route fixes slew
before it adds hold buffers, so a hold buffer hung on a long wire escapes
it. A hook after global route now runs the slew repair once more, with a
margin of 10%, and legalizes again. The next run had no slew miss.

Global route capacity
---------------------

With the platform's 25% reserve on every layer, 120 gcell edges exceeded
their capacity by 128 tracks, all at the west end of ``u_lane1``'s tap band,
while the router reported free tracks on each. Detailed routing then cleared
every violation, so the overflow was the reserve, not a lack of tracks.

.. list-table::
   :header-rows: 1

   * - reserve
     - tree
     - overflow (tracks)
     - detailed route violations
   * - 0.25
     - first tree, skew bound
     - 128
     - not run
   * - 0.15
     - defaults
     - 22
     - not run
   * - 0.10
     - defaults
     - 5
     - 0
   * - 0.05
     - defaults, lane's placed views
     - 1 to 4
     - 0
   * - 0.05
     - defaults, lane's routed views
     - 0
     - 0

Extracted timing
----------------

Our stage report first timed the routed slice with -37.6 ps of hold at SS
and a mean ``clk_core`` arrival of 286 ps. The router does not hand an
extraction to the timer until a SPEF is written and read back, so those
figures had no wires at all. With the SPEF read back the same layout read
+20.4 ps of hold and 566 ps of arrival. The report script now always does
so.

Last layout
-----------

The RTL of the tap changed after the layout above, so the slice was
synthesized and laid out again, with the tree's new slew aim:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - SS
     - +19.3
     - +30.8
   * - TT
     - +153.1
     - +14.2
   * - FF
     - +218.0
     - +2.0

Routed extracted, no TNS at any corner, no global route overflow and no
router violation, with 14,476 hold buffers (9,054 behind the tree, 5,422
at global route). Hold at FF has only 2 ps of margin on our extraction.

Not checked here
----------------

The ceded revision was not routed. The stage reports time the functional
mode only, the shift mode is left to the sign-off command. The sign-off runs are in
``runs/slice-signoff.rst``.

Derived outline and designed tree
---------------------------------

On the 777.6 x 267.3 um outline with the designed tree (build of commit
``a6dbf21``, the same layout that the third clean-checkout run signed off),
we read the paths and the congestion at each stage:

- Global route: 9.3% of the tracks used, 11 gcell edges one track over
  their adjusted capacity, each with free tracks beside it; the picture shows
  the top's wiring densest in the strip above the western lanes,
  where the configuration and readback logic sits. Timing on the global
  route's estimate was -24.7 ps of setup at SS, which detailed routing
  turned into +36.8 ps. The global estimate prices the long east-west nets
  of the beat and result buses on slow layers.
- After routing, two runs of the group checks found the last misses. A
  shift-mode path from ``rst_ing_n`` through the reset bypass to
  ``g_tap[0].u_tap.row_valid`` missed its 1 ns bound by 13.5 ps at SS, and
  ``sym_strobe`` into ``u_config.strobe_in`` kept only 3.9 ps of hold at FF
  (-8.7 ps on the last repair's own extraction with its margin). Both lie on
  long wires from a south pin into the strip, which the global route
  priced short. The last repair on extracted wires at the end of detailed
  routing now mends both (one buffer and one resized cell), and the signed
  off slice has +37.9 ps of setup at SS and +15.6 ps of hold at FF.

Router violations were 0 on the final route. A first route on this outline
showed 77 markers outside the die, from the first M7 strap pair on the
west edge, and the grid now starts one group in.
