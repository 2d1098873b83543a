Integration notes
=================

A Baize-TPMI slice (``tpmi_slice``) is a hard macro of eight lanes and a
top, closed at 1.0 GHz in ASAP7. The chip carries four of them, one for each
400 MHz carrier. This page gives what the chip needs to place, route, power
and time a slice. Figures name the run that made them. The interface itself
(protocols, registers, lost beats) is in the interface document, and the
design in the specification.

Two revisions exist. The base revision is the signed-off layout. The ceded
revision is the base revision with a full-width strip of 16.2 um taken from
its north edge for the neighbouring slice, made as an engineering change on
the base revision's routed database (``eco/``). Both have the same ports,
the same lanes and, but for 111 buffers added and 35 cells resized, the same netlist. Figures
marked "release 1.6 runs" come from the sign-off runs and flow reports of
release 1.6's layouts, made in one build of commit ``d6bf9a0``'s files
(``runs/change-1.6.rst``), unless a section names another run. Those runs
gave SIGNOFF PASS at lane, base and ceded. No clean-checkout release run
was made for 1.6.

Hand-off folder
---------------

``make handoff`` writes one folder for each revision, ``build/handoff/base``
and ``build/handoff/ceded``, and reads each back the way the chip's tools
would. The folder's files are:

.. list-table::
   :header-rows: 1

   * - file
     - use
   * - ``tpmi_slice.gds``
     - merged layout, lanes included
   * - ``tpmi_slice.lef``
     - abstract for placement and routing: the pins, and obstructions that
       cover M1 to M9 but for the pins and the reserved M7 tracks
   * - ``tpmi_slice_func_{ss,tt,ff}.lib``
     - timing models in the functional mode
   * - ``tpmi_slice_shift_{ss,tt,ff}.lib``
     - timing models in scan shift, with arcs on the scan pins, ``scan_en``
       and ``scan_mode``
   * - ``tpmi_slice_func.sdc``, ``tpmi_slice_shift.sdc``
     - stand-alone constraints of each mode, for timing the slice flat in the
       chip
   * - ``tpmi_slice.v``, ``tpmi_lane.v``
     - netlists of both levels, without taps, fillers and decaps
   * - ``tpmi_slice_{ss,tt,ff}.spef``, ``tpmi_lane_{ss,tt,ff}.spef``
     - parasitics of both levels
   * - ``tpmi_lane.lef``, ``tpmi_lane_{ss,tt,ff}.lib``, ``tpmi_lane.gds``
     - the lane's views, the same files in both revisions
   * - ``tpmi_slice_spares.csv``, ``tpmi_lane_spares.csv``
     - the spare cells of the top and of one lane (the same in all eight):
       instance, module, role, master, lower-left corner in um,
       orientation, and whether it is free or used
   * - ``SHA256SUMS``
     - checksums

Each model was written in a session with one corner loaded, from
constraints without a driving cell. SS is 0.63 V and 100 C, TT 0.7 V and
25 C, FF 0.77 V and 0 C. The kit has one set of extraction rules, so the
three SPEF files of a level hold one extraction.

The SPEF files are the extraction that sign-off times the slice with. They
are extracted from the routed DEF with OpenRCX, the platform's
``rcx_patterns.rules`` and the kit's via resistances, as sign-off does, and
the files of both levels equal sign-off's net for net. The slice's timing
models were written on them. The lane's Liberty views are an exception, since the
lane's own flow wrote them on the router's extraction, which gives the
lane's nets about 15% more capacitance at the median. Timed with those
views, the lane's arcs are slightly slower than its SPEF would make them.

The stand-alone SDC counts each clock's port budgets from one register
near the mean clock arrival. A timer that takes that register's late
arrival in a hold check of an output delay (as the router's does) reads
about 46 ps less hold at the status outputs at FF than sign-off, which
takes the early arrival.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ceded
   * - die (um)
     - 777.6 x 267.3
     - 777.6 x 251.1
   * - area (um2)
     - 207,852
     - 195,255
   * - aspect
     - 2.91 to 1
     - 3.10 to 1
   * - rows
     - 324, from 179.55 to 267.03 um
     - 264, from 179.55 to 250.83 um

The slice is meant to be placed in R0, with the lanes along its south
part, since its pins are laid out for their edges. Its origin is the
south-west corner of the die, and its rows lie only above the lanes.
Neither revision has a row in its top 0.27 um, so that no rail or cell pin
reaches past its north edge.

Pins
----

Signal pins are 24 nm wide and 84 nm deep, on M4 on the west and east
edges and on M5 on the south and north edges, 0.288 um apart within each
group. West, east and south pins are the same in both revisions. Every
north pin is 16.2 um lower in the ceded revision, with the same x, layer and
order.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - position (um)
   * - west, M4, from the top down
     - ``ing_valid``, ``ing_tag[23:0]``, ``ing_data[191:0]``
     - y from 244.236 down to 182.028
   * - east, M4, from the top down
     - ``res_ready``, ``res_valid``, ``res_data[63:0]``
     - y from 222.492 down to 203.772
   * - south, M5, west to east
     - ``clk_ing``, ``rst_ing_n``
     - x 2.460 and 2.748
   * - south, M5, west to east
     - ``rst_core_n``, ``clk_core``, ``sym_strobe``
     - x 388.572, 388.860, 389.148 (the channel between ``u_lane3`` and
       ``u_lane4``)
   * - north, M5, west to east
     - scan and status groups (below)
     - y 267.258 (base), 251.058 (ceded) at the pin centre

The north groups, west to east (x of the first and last pin):

.. list-table::
   :header-rows: 1

   * - x (um)
     - pins
   * - 2.172 to 3.036
     - ``scan_in[38]``, ``scan_out[38]``, ``scan_in[39]``, ``scan_out[39]``
   * - above lane N (N = 0 to 7), 47.484 + 97.2 N to 49.788 + 97.2 N
     - ``scan_in[4N+3:4N]``, ``scan_out[4N+3:4N]``, ``stat_lane_busy[N]``
   * - above channel C (C = 0 to 2, 4 and 5), 97.116 + 97.2 C to
       97.404 + 97.2 C
     - ``scan_in[32+C]``, ``scan_out[32+C]``
   * - 388.428 to 389.292
     - ``scan_in[35]``, ``scan_out[35]``, ``scan_en``, ``scan_mode``
   * - 679.452 to 681.468
     - ``stat_flags[7:0]``

Clocks
------

.. list-table:: Insertion delay at the clock pins, earliest to latest tree path, as the base revision's models give it at 0 ps input transition (ps)
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk_core``, 1.0 GHz
     - 576.6 to 670.6
     - 431.3 to 505.6
     - 343.6 to 415.0
   * - ``clk_ing``, 737.28 MHz
     - 259.5 to 289.9
     - 206.4 to 231.2
     - 168.4 to 197.7

The table is release 1.6's, from its hand-off models; it was not read
again from later models. In release 1.8's base revision the mean arrival at
the slice's registers, which the port budgets count from, is 663.2, 501.3
and 407.1 ps for ``clk_core`` and 289.6, 227.4 and 193.8 ps for
``clk_ing`` at SS, TT and FF (sign-off's figures). The chip should balance
its own registers that talk to the slice against these arrivals. The two
clocks are asynchronous to each other. Skew at the slice's ``clk_core``
registers is 37.4 ps at TT (flow's clock report), and the clock slew
33.1 ps at TT at sign-off (base revision, release 1.8 runs).

Ports and budgets
-----------------

Every input assumes a BUFx4 driver, and every output a 4 fF load. Budgets
are in ps of the slice's clock at the mean arrival above. The stand-alone
SDC writes each budget against a reference pin inside the slice whose
clock arrival lies within 1 ps of that mean, so one file is right at every
corner.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - functional budget
   * - ``ing_valid``, ``ing_tag``, ``ing_data``
     - ``clk_ing``
     - input, arrives by 650 ps
   * - ``res_ready``
     - ``clk_core``
     - input, arrives by 500 ps
   * - ``res_valid``, ``res_data``
     - ``clk_core``
     - output, 450 ps left to the receiver
   * - ``sym_strobe``
     - ``clk_core``
     - input, arrives by 400 ps
   * - ``stat_flags``, ``stat_lane_busy``
     - ``clk_core``
     - output, 500 ps left to the receiver

In scan shift both clocks run at 100 MHz, and every scan pin has 2.0 ns in
and 2.0 ns out.

Resets
------

``rst_core_n`` and ``rst_ing_n`` are asynchronous and active low. Each must be held
low for at least 40 ns, and either may be asserted at any time. Each is
synchronized into its own domain by three flops and then acts as a
synchronous reset. The only timing on them is a 1.0 ns bound to the first
synchronizer stage. ``scan_mode`` bypasses the synchronizers so that the
tester drives the resets directly.

Scan
----

``scan_en`` selects shift, and ``scan_mode`` must be 1 for the whole test.
There are 40 chains. Chains 0 to 31 run through the lanes, four a lane, and
32 to 39 through the top. Every scan flop has only an inverted output, so a
chain inverts as often as it has flops and inverters. The chain lengths,
from the trace of the base revision's netlist (``make scan-shift-slice``;
the ceded revision's trace gives the same chains):

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - flops
   * - 0 to 31 (``u_laneN`` chain ``k`` is chain 4N + k)
     - ``clk_core``
     - 1,230 or 1,231
   * - 32 to 37
     - ``clk_core``
     - 2,867 (chain 37: 2,864)
   * - 38 and 39
     - ``clk_ing``
     - 968

A load therefore takes 2,867 shift cycles.

Power
-----

The supply pins are the M9 straps, 2.0 um wide, one of each net every 10 um
across the die, VDD and VSS 5 um apart. M8 straps of the same size run
east-west under them. The bump array that sign-off assumes has 20 um pads at
a 40 um pitch, VDD and VSS in a checkerboard with VDD at the first site,
the first column at x = 28.8 um and the first row at y = 13.65 um. The base
revision has 19 columns and 7 rows (67 VDD, 66 VSS), and the ceded revision
loses the top row (57 and 57). Each pad covers two M9 straps of its own
net. The static drop at sign-off was 8.2 mV (1.17%) in release 1.8's base
revision and 1.17% in its ceded one, within the slice's share of 2.4%. The
slice draws about 334 mW in the sign-off workload (334.10 mW in release
1.8's base revision, 334.17 mW in its ceded one), 310.3 mW of it in the
lanes.

Routing over the slice
----------------------

The slice routes on M1 to M7, and M8 and M9 carry its power. The chip may
route over it only on M7, and only on the reserved tracks: every third M7
track, counted from the first M7 track at x = 0.016 um, that is x = 0.144 +
0.192 k um, 4,050 tracks, running the full height of the die. No chip wire
may cross the slice on M1 to M6, on the unreserved M7 tracks or on M8 and
M9, whose straps the chip reaches only through the bumps. The abstract
therefore covers each of M1 to M9 with obstructions over the whole die,
leaving open only each pin grown by its layer's spacing and, on M7, each
reserved track with its spacing on either side (a gap of 0.096 um centred
on the track). ``flow/slice/check_abstract.py`` fails both revisions' LEFs
on any other free space on these layers, on an obstruction over a pin or a
reserved track.

Keep-outs
---------

Pins sit within 0.084 um of the die edge, and the M7 and M9 straps reach it,
so the chip's own cells and wires should keep a routing spacing from the
edge. The west and east pins lie between 182 and 245 um, below the ceded
strip, so the ceded revision keeps them where the base revision has them.
Nothing of the ceded revision lies above 251.1 um. The neighbouring slice
may use that strip.

What changed between the revisions
----------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - change in the ceded revision
   * - die
     - north edge 16.2 um lower (60 rows, 6% of 267.3 um rounded up to
       rows)
   * - north pins
     - all 98 moved down by 16.2 um, same x, layer and order
   * - west, east and south pins
     - unchanged
   * - lanes
     - the same netlist, GDS, LEF and Liberty, in the same places
   * - top netlist
     - 111 buffers added (101 HB1xp67, 9 HB2xp67 and a BUFx2) and 35 cells
       resized; proved equal to the base revision's
   * - top cells
     - 4,804 cells moved: the 4,514 cells of the ceded band placed again
       below it, the 22 spare modules of the north row among them, and
       cells of the 20 um below the new edge shifted to make room
   * - power
     - grid, bumps and supply pins end at the new edge; one bump row fewer
   * - timing
     - setup +41.7 ps at SS against the base's +40.5 ps, hold at FF
       +12.0 ps against the base's +12.2 ps in both modes

Changes from release 1.7 to 1.8
-------------------------------

Release 1.8 mends the loss of a result once six results wait for their
order, and a map commit's clear that reached a first row still held in a
tap. Its slice ports, pins, outlines, pin plans, power grids and bumps are
those of 1.7. Both levels are laid out again. The figures come from the
sign-off runs of commit ``c35dfa4``'s design files (``runs/make-signoff.rst``,
"Release 1.8 runs"; ``runs/change-1.8.rst`` sets 1.7's beside them). What
the chip sees differently:

- Function. With ``res_ready`` high no result is dropped, however many
  results wait for their order: beyond the six that the results queue
  keeps, a lane holds a result that it ends while its register is full.
  A lane drops a result only while ``res_ready`` holds a word back at the
  port (interface, "Results"). A held result holds the lane's next
  occasion too, and with short occasions behind it the lane's tap can drop
  beats as "Lost beats" says; with whole occasions at the pace no result is
  held. An occasion whose first beat came before a strobe, outside the
  guard window, keeps its slot's history even when it waits in the tap
  until after the strobe, and an ingress reset no longer loses a slot's
  clear that a tap held (interface, "Map commit and slot clearing", "Lost
  beats").
- Lane views. The lane has one more input pin, ``result_keep``, one pin
  pitch east of ``scan_out[3]``; every other lane pin, the size and the
  obstructions are 1.7's. The lane's netlist, GDS, SPEF, LEF and Liberty
  views are new. Its routed utilization is 54.11%.
- Scan. Each of the top's ``clk_core`` chains has 2,867 flops (one 2,864),
  so a load takes 2,867 shift cycles (2,875 in 1.7). The lane chains are
  unchanged in length.
- Timing. Setup at SS is +40.5 ps in the base revision and +41.7 ps in the
  ceded one, hold at FF +12.2 and +12.0 ps, against +47.9 / +41.4 and
  +12.2 / +12.0 ps in 1.7. The worst setup path is the ``res_ready`` input
  into the results queue. The lane's setup at SS is +39.9 ps (+51.7 in 1.7)
  and its hold at FF +11.6 ps (+9.5).
- Power. The slice draws 334.10 mW in the base revision and 334.17 mW in
  the ceded one (333.57 and 333.67 in 1.7), 23.84 mW of the base's in the
  top's own cells (24.35). Each lane draws 38.78 mW (38.65).

Changes from release 1.6 to 1.7
-------------------------------

Release 1.7 mends the result order and the slice's clock slew. Its ports,
pins, outlines, pin plans, power grids and bumps are those of 1.6. The lane
is laid out again from the same netlist, and its views are 1.6's. The
figures come from the sign-off runs of commit ``45e5b64``
(``runs/make-signoff.rst``, "Release 1.7 runs"; ``runs/change-1.7.rst``
sets 1.6's beside them). What the chip sees differently:

- Function. One UE's results keep their order however often it moves while
  a result waits. A result that waits for its order waits in the results
  queue instead of beside its lane, and no tap holds a beat for it. Six such
  results can wait there while the result bus runs; a further one stayed in
  its lane's register, and a lane that ended another result meanwhile
  dropped it even with ``res_ready`` high (mended in 1.8). The results
  queue has 24 entries (16 in 1.6). A result of a
  UE that has moved can wait up to about 150 ns while the runs module
  renumbers a UE that has moved sixteen times or more with a result
  waiting.
- Placement. The band above each lane that holds its tap, result stage and
  order record is 20 um tall (12 in 1.6), and the order records and the
  results queue are kept whole in synthesis, so that their cells stand in
  their regions below the ceded strip. Nothing else of the floorplan moved.
- Scan. Each of the top's ``clk_core`` chains has 2,875 flops (one 2,871),
  so a load takes 2,875 shift cycles (2,773 in 1.6). The lane chains are
  unchanged in length.
- Clocks. The top's tree is built again for the new flops, and the clock
  balance bounds the edge of the buffers that it sizes ("Clocks" above).
  The worst clock slew at TT is 29.7 ps in the base revision and 37.9 ps
  in the ceded one (54.98 and 55.21 ps in 1.6).
- Timing. Setup at SS is +47.9 ps in the base revision and +41.4 ps in the
  ceded one, hold at FF +12.2 and +12.0 ps, against +50.5 / +43.6 and
  +12.0 / +12.0 ps in 1.6. The worst setup path is the ``res_ready`` input
  into the results queue.
- Power. The slice draws 333.57 mW in the base revision and 333.67 mW in
  the ceded one (331.56 and 331.76 in 1.6), 24.35 mW of the base's in the
  top's own cells (22.35). Each lane draws 38.65 mW, as in 1.6.

Changes from release 1.5 to 1.6
-------------------------------

Release 1.6 mends the result order and the lane's utilization. Its ports,
pins, outlines, floorplans, pin plans, power grids and bumps are those of
1.5. The figures come from the release 1.6 runs (``runs/change-1.6.rst``
sets 1.5's beside them). What the chip sees differently:

- Function. Keeping one UE's results in order no longer costs a beat, an
  occasion or another UE's result: no move is dropped as a conflict, no
  tap holds a beat for the order, and a result that waits for its UE's
  older one waits beside its lane while the lane and other UEs go on
  (interface, "Routing", "Lost beats" and "Results"). An ingress reset no
  longer lets a result overtake an older one of its UE. A result reaches
  the results queue two cycles earlier than in 1.5, and a result of a UE
  that has just moved can wait up to about 80 ns longer.
- Lane views. The lane has one more output pin, ``result_lost``, in its
  result group, and every lane pin stands 0.144 um further west. The lane
  is laid out again; its netlist, GDS, SPEF, LEF and Liberty views are new.
  Its routed utilization is 53.70%.
- Scan. Each of the top's ``clk_core`` chains has 2,773 flops (one 2,772),
  so a load takes 2,773 shift cycles (2,312 in 1.5). The lane chains are
  unchanged in length.
- Clocks. The top's tree is built again for the new flops ("Clocks"
  above).
- Timing. Setup at SS is +50.5 ps in the base revision and
  +43.6 ps in the ceded one, hold at FF +12.0 and +12.0
  ps, against +64.3 / +43.1 and +12.1 / +12.1 ps in 1.5.
- Power. The slice draws 331.56 mW in the base revision and
  331.76 mW in the ceded one (331.56 and 331.70 in 1.5). Each lane
  draws 38.65 mW (39.12).

Changes from release 1.4 to 1.5
-------------------------------

Release 1.5 mends three faults of the RTL and the slice's abstract. Its
ports, pins, outlines, floorplans, pin plans, power grids and bumps are
those of 1.4. The figures come from the release 1.5 runs
(``runs/change-1.5.rst`` sets 1.4's beside them). What the chip sees
differently:

- Function. A lane now starts each occasion with its own UE,
  configuration and symbol count when first rows wait in its row FIFO
  behind another occasion, where 1.4 could give a result the next
  occasion's UE. An occasion joined by lost beats that closes a group twice
  now gives the reference model's result. One UE's results now leave in
  the order of its occasions also when a map change moves it to another
  lane (interface, "Results" and "Routing"). A result reaches the results
  queue three cycles later than in 1.4.
- Abstract. ``tpmi_slice.lef`` covers M1 to M9 with obstructions but for
  the pins and the reserved M7 tracks ("Routing over the slice"). A chip
  router that read 1.4's abstract could route in the gaps between the
  slice's own wires.
- Lane views. The lane is laid out again from its new RTL. Its LEF has the
  same size, pins and obstructions; its netlist, GDS, SPEF and Liberty
  views are new. Its routed utilization is 55.42%, over the 55% bound of
  its outline (open in the README).
- Scan. Each lane chain has 1,230 or 1,231 flops and each of the top's
  ``clk_core`` chains 2,312, so a load takes 2,312 shift cycles (2,087 in
  1.4).
- Clocks. The top's tree is new ("Clocks" above).
- Timing. Setup at SS is +64.3 ps in the base revision and +43.1 ps in the
  ceded one, hold at FF +12.1 and +12.1 ps, against +44.1 / +40.5 and
  +12.0 / +12.5 ps in 1.4.
- Power. The slice draws 331.56 mW in the base revision and 331.70 mW
  in the ceded one (330.42 and 330.50 in 1.4). Each lane draws 39.12 mW
  (39.32), and the top's clock 6.64 mW (5.67).

Changes from release 1.3 to 1.4
-------------------------------

Release 1.4 is commit ``09e8ecc``; the figures here come from its release
run (``runs/change-1.4.rst`` sets 1.3's beside them). The ports, pins,
outlines, floorplans, pin plans, power grids, bumps and the function are
those of 1.3. What the chip sees differently:

- Spare cells. Each lane holds 18 spare modules of 25 cells (450 cells):
  scan flops, a clock gate, a clock buffer, inverters, NAND, NOR, AOI, OAI,
  XOR, buffers and tie cells. The top holds 90 modules of 15 cells (1,350
  cells), one of each kind. Every module's inputs sit on its own tie-low
  net and its outputs are open; its flops are clocked by ``clk_core``'s tree
  and are off the scan chains. The hand-off folder lists every spare with
  its module, role, master, place, orientation and state (``tpmi_slice_spares.csv``,
  ``tpmi_lane_spares.csv``), so that a metal-only change of the chip can
  use them: lift a spare's input off its tie net and route it, and take its
  output. A lane's spares lie in the lane's own coordinates; add the lane
  instance's origin (``u_lane0`` at 5.184, 5.13 um, the others 97.2 um
  apart in x). The spares are in both netlists and count in every figure.
  The ceded revision has placed the 22 modules of the top's north row
  again, 10.8 to 12.9 um lower, below its edge; its list gives their new
  places.
- Lane views. The lane is laid out again from 1.3's RTL. Its LEF has the
  same size, pins and obstructions, so the slice's floorplan and pin plan
  stand; its netlist, GDS, SPEF and Liberty views are new. Each lane chain
  still has 1,180 or 1,181 flops, so a load still takes 2,087 shift
  cycles at the top.
- Clocks. The top's tree is new. In the models, ``clk_core``'s latest
  insertion is 689.0 ps at SS and 427.4 ps at FF (674.7 and 421.1 in 1.3)
  and its mean arrival 654.8 and 398.6 ps (651.7 and 397.6); ``clk_ing``'s
  latest is 311.0 and 212.3 ps (304.3 and 209.8) and its mean 332.6 and
  212.2 ps (327.7 and 210.9). The chip should balance its registers that
  talk to the slice against the figures in "Clocks" above.
- Timing. Setup at SS is +44.1 ps in the base revision and +40.5 ps in
  the ceded one, hold at FF +12.0 and +12.5 ps, in both modes (release
  run), against +42.0 / +43.3 and +13.3 / +11.6 ps in 1.3.
- Power. The slice draws 330.42 mW in the base revision and 330.50 mW
  in the ceded one in the sign-off workload (330.06 and 330.15 in 1.3).
  Each lane draws 39.32 mW (39.37), of which its spares 0.04 mW; the top's
  clock draws 5.67 mW (5.03) and the top's spares 0.11 mW.

Changes from release 1.2 to 1.3
-------------------------------

Release 1.3 is commit ``82da187``. Its ports, pins, outlines, floorplans,
pin plans, power grids and bumps are those of 1.2. What the chip sees
differently:

- Function. The lanes' scorer no longer loses group jobs when an
  occasion's closing beats follow each other with the beats between them
  lost (interface, "Lost beats"). A closing beat that would overwrite a
  channel group that the lane has still to score waits in the lane, at
  most about 60 ns, and behind a short occasion of the same slot at the
  upstream pace such waits can fill the tap and drop beats, with the
  documented outcome. Nothing changes for full-band occasions, and every
  earlier test case gives the same words.
- Lane views. The lane is release 1.2's routed lane with the change made on
  its layout. Its LEF has the same size, pins and obstructions, so the
  slice's floorplan and pin plan stand. Its netlist, GDS, SPEF and Liberty
  views are new; the views are written on sign-off's extraction of the
  changed lane, one corner a session. The lane's own clock insertion at its
  registers is 218.5 to 265.2 ps at SS, 155.5 to 190.1 at TT and 117.7 to
  148.0 at FF (read-back of the lane's models).
- Scan. Each lane chain has 1,180 or 1,181 flops (1,172 or 1,173 in 1.2).
  The top's chains are unchanged, so a load still takes 2,087 shift cycles.
- Clocks. The top's tree cells now stand inside their sinks' regions. The
  clock slew at TT fell from 59.8 ps to 30.1 ps in the base revision and
  38.0 ps in the ceded one. In the models, ``clk_core``'s latest insertion
  is 674.7 ps at SS and 421.1 ps at FF (689.0 and 447.0 in 1.2), and its
  mean arrival 651.7 and 397.6 ps (654.3 and 398.7). ``clk_ing`` arrives
  later: mean 327.7 ps at SS and 210.9 ps at FF (307.4 and 208.7 in 1.2),
  latest 304.3 and 209.8 ps (288.0 and 211.5). The chip should balance its
  registers that talk to the slice against the figures in "Clocks" above.
- Timing. Setup at SS is +42.0 ps in the base revision and +43.3 ps in the
  ceded one, hold at FF +13.3 and +11.6 ps, in both modes (release run),
  against +38.8 / +45.5 and +12.0 ps in 1.2.
- Power. The slice draws 330.1 mW in the base revision and 330.1 mW in the ceded one in the sign-off workload (328.1 and 328.2 in 1.2). Each lane draws 39.37 mW on release 1.2's workload (39.07), from the change's cells; the top's clock draws 5.03 mW (5.38).

Changes from release 1.1 to 1.2
-------------------------------

Release 1.2 changes no port, pin, outline, lane or function. What the chip
sees differently:

- Both revisions were laid out again with a top clock tree balanced at SS
  and FF together and with the hold repair moved from global route to the
  routed layout, so their netlists, DEF, GDS, abstracts and models are new.
  The latest clock insertion at the slice's registers is shorter
  (``clk_core`` 689.0 ps at SS against 690.4, 447.0 ps at FF against
  469.2), and the mean arrival that the port budgets count from is earlier
  (``clk_core`` 654.3 ps at SS against 672.8, ``clk_ing`` 307.4 ps against
  327.7). The chip should balance its registers that talk to the slice
  against the new figures above.
- The lane's Liberty views are now written on sign-off's extraction of the
  lane, as its SPEF already was. Their arcs moved by less than 2 ps at
  FF, and at SS the clock-to-output arcs are up to 5.2 ps faster and the
  setup and hold constraints within 4 ps.
- Setup at SS is +38.8 ps in the base revision and +45.5 ps in the ceded
  one, and hold at FF +12.0 ps in both, in both modes (release run),
  against +16.7 ps and +10.6 / +9.7 ps in 1.1.

Changes from release 1.0 to 1.1
-------------------------------

Release 1.1 changes no port, pin, outline, lane or function. What the chip
sees differently:

- Nothing of either revision reaches past its die any more. In 1.0 the
  base revision's top row, its rails and the via stacks on them, and the M9
  supply pins ended up to 23 nm beyond the north and south edges, inside
  the neighbour's area. The base revision's core now stops one row below
  its north edge, and the M9 pins end at the south edge and 9 nm above the
  top row's rail (267.039 um), so each supply pin is 0.27 um shorter than
  in 1.0. Bump sites are unchanged.
- The base revision was laid out again from that core, so its netlist,
  DEF, GDS, abstract and models are new. The ceded revision was made again
  from it by the same engineering change. The latest clock insertion delay
  in the models rose by up to 34 ps against 1.0's folder (see Clocks),
  and the SDC's port budgets moved with the mean arrivals.
- The SPEF of both levels is now sign-off's extraction (OpenRCX on the
  routed DEF), where 1.0 shipped the router's own, with about 14% more
  capacitance at the median. The slice's timing models are written on it.
  The lane's Liberty views are the same files as in 1.0.
- The hand-off folder's files, read together, give the same worst slack
  as sign-off within 0.2 ps in both modes and both revisions
  (``runs/handoff.rst``).
