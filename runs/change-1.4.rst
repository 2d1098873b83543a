Release 1.4: spare cells and a metal-only change flow
=====================================================

Release 1.4 (commit ``09e8ecc``) puts spare cells into the lane and the
top, so that a fault found after the base layers are made can be mended in
metal alone, and adds the metal-only change flow that does it
(``eco/metal/``). The released function is release 1.3's RTL: no file under
``rtl/`` changed. This record sets release 1.3's figures (release run of
commit ``82da187``) beside release 1.4's (release run of commit
``09e8ecc``, ``runs/make-signoff.rst``), both clean-checkout ``make
signoff`` runs on this machine with ``--release`` at every level.

What changed
------------

- The lane is laid out again from 1.3's RTL, where 1.3's lane was 1.2's
  layout with the scorer change patched in. 18 spare modules are placed by
  the flow after the first global placement (lane floorplan document,
  "Spare cells"). The abstract keeps 1.3's size, pins and obstructions.
- Both revisions of the top carry 90 spare modules of their own (slice
  floorplan document, "Spare cells"); the ceded revision's change places the
  22 modules of the north row again below its new edge
  (``make ceded-checks``, ``spares_moved.txt``).
- The last repair on sign-off's parasitics moves each new hold cell to its
  sinks and into their placement region ("A hold buffer far from its sink"
  below).
- The hand-off folders list the spare cells of both levels.
- The metal-only change flow and its two rehearsals (``runs/metal-eco.rst``);
  ``make signoff`` runs the lane's.
- A new lane case catches mutant 100 (``runs/lane-mutant-100.rst``).

Figures
-------

"1.3" is the release run of ``82da187`` and "1.4" the release run of
``09e8ecc``. Sign-off's figures come from each run's report; region skew,
insertion and hold buffers from the flow's clock reports on sign-off's
parasitics in the same run; spare counts from the flow's targets checks.
``python3 scripts/figure_table.py`` prints the sign-off rows from the two
build folders.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3
     - 1.4
   * - verdicts, ``--release``
     - SIGNOFF PASS at lane, base and ceded
     - SIGNOFF PASS at lane, base and ceded
   * - lane setup at SS, hold at FF
     - +34.2, +9.9 ps
     - +34.2, +11.3 ps
   * - lane worst setup path
     - ``u_row_input.head_prb[3]`` to ``u_scorer.score_addr[6]``
     - ``u_tracker.prod_qq[0][0]`` to ``u_tracker.row_i[22]``
   * - lane worst hold path at FF
     - ``cfg_rate_gain[2]`` to ``cfg_q[26]``
     - ``u_row_input.start_symbol[0]`` to ``u_occasion.source_stamp[1]``
   * - lane clock slew at TT, skew, port skew
     - 51.0, 34.0, 9.3 ps
     - 34.3, 39.7, 9.7 ps
   * - lane cells placed, in the netlist of record, registers
     - 32,224, 27,966, 4,723
     - 31,459 (450 spares), 27,404, 4,723 and 36 spare flops
   * - lane utilization, SLVT
     - 54.87%, 13.1%
     - 54.78%, 10.4%
   * - lane power, clock power, the spares' share
     - 39.37, 1.49 mW
     - 39.32, 1.47, 0.04 mW
   * - lane static drop, wire length
     - 0.55%, 204,208 um
     - 0.55%, 181,368 um
   * - lane coverage, mutants (all, control)
     - 98.5 / 97.1%, 90 / 90%
     - 98.5 / 97.1%, 90 / 95%
   * - base setup at SS, hold at FF
     - +42.0, +13.3 ps
     - +44.1, +12.0 ps
   * - base clock slew at TT, skew, port skew
     - 30.1, 51.9, 20.3 ps
     - 30.3, 67.0, 19.3 ps
   * - base region skew at SS and FF, aim 40 ps
     - 28.2, 43.4 ps
     - 47.5, 53.9 ps
   * - base top insertion at SS, min / mean / max
     - 684.3 / 696.5 / 712.7 ps
     - 673.3 / 699.4 / 720.8 ps
   * - base hold buffers
     - 1,464
     - 1,120
   * - base cells placed in the top, synthesized
     - 42,962, 32,718
     - 44,434 (1,350 spares), 32,888
   * - base power, top's clock, top's spares
     - 330.06, 5.03 mW
     - 330.42, 5.67, 0.11 mW
   * - base static drop, wire length
     - 1.18%, 792,915 um
     - 1.18%, 794,876 um
   * - top spares, share of the top's other cells, reach
     - none
     - 1,350 cells, 156.2 um2, 1.93%, 23.2 um
   * - ceded setup at SS, hold at FF
     - +43.3, +11.6 ps
     - +40.5, +12.5 ps
   * - ceded clock slew at TT, skew, port skew
     - 38.0, 54.3, 20.6 ps
     - 30.4, 75.8, 18.8 ps
   * - ceded region skew at SS and FF, aim 40 ps
     - 29.4, 45.2 ps
     - 57.8, 57.5 ps
   * - ceded hold buffers
     - 1,530
     - 1,283
   * - ceded change: cells added, resized, moved
     - 79, 21, 4,673
     - 182, 56, 4,601
   * - ceded power, top's clock
     - 330.15, 5.05 mW
     - 330.50, 5.68 mW
   * - ceded static drop
     - 1.18%
     - 1.18%
   * - slice coverage, mutants (all, control), base and ceded
     - 98.9 / 98.0%, 90 / 85% (both)
     - 98.9 / 98.0%, 90 / 85% (base), 90 / 80% (ceded: mutant 109 survived)

The base revision's power rose by 0.37 mW. The eight lanes draw 0.40 mW
less (39.32 against 39.37 mW each, from the lane's new layout), and the top
draws 0.75 mW more: 0.11 mW is the spare cells' own (their flops' clock
pins, sign-off's power of each instance) and the top's clock power rose
0.64 mW, from 5.03 to 5.67 mW, for a tree that now also reaches 90 flops
along the strip's north rows. How much of that tree's rise the spares cause
was not separated from the rest of the new tree. The ceded revision draws
330.50 mW (330.15 in 1.3), its top's clock 5.68 mW.

The ceded slice's control draw caught 80% of its mutants against 1.3's
85%: the draw holds a new mutant 109 (the scorer's ``runner`` register
loaded in every cycle instead of only in the decision step), which
survived, where 1.3's ceded draw and both base draws have another mutant
109 that the bench catches. The README gives the reading by which no
functional case can see it; it is not proved.

Region skew
-----------

The clock report counts every register, and the spare flops are the
earliest sinks of four regions at SS: ``spare_63_flop_0`` arrives at
673.3 ps in region 6 of the base revision, 21 ps before any other register
there; why the tree reaches the spares of the two northern rows early was
not traced. The pin arrivals of the report's own run, read again without the
spare flops, give 32.6 ps at SS, under the aim. At FF the spares do not
decide it: region 2's skew is the late gated branch of ``u_router``'s bus
gate (462.4 ps) against the early ``u_readback.frame`` registers (408.5 ps),
and region 0 reads 40.4 ps the same way. That branch came out later in the
new tree than in 1.3's, and no balance was tried on it in this work.

These figures were read on the builds of the runs without ``--release``;
the release run's clock reports give the same region skews (47.5 and
53.9 ps in the base revision, 57.8 and 57.5 ps in the ceded one).

A hold buffer far from its sink
-------------------------------

The ceded revision's first whole sign-off run (without ``--release``, with
``--record``, commit ``286bb1b``) passed 31 checks and failed
``electrical``; it was stopped in DRC::

    FAIL  electrical   9 of 13 items passed, 917 s
            fail slew/func/SS: 2 pins over; worst g_tap[1].u_tap.row_data[14]$_DFFE_PP_/SI 0.5096 ns (at most 0.32), hold11023/Y 0.507 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst g_tap[1].u_tap.row_data[14]$_DFFE_PP_/SI 0.3225 ns (at most 0.32)

``hold11023`` is an HB1xp67 that the last repair on sign-off's parasitics
(``flow/slice/signoff_repair.tcl``) put into the scan link from
``g_beat_stage[1].u_beat_stage.out_beat[27]`` to
``g_tap[1].u_tap.row_data[14]``. The repair placed it at (193.9, 194.4) um,
beside the link's BUFx3 at the driver's end, and the legalizer moved it by
0 um; the weak buffer then drove the link's 86 um of wire to the scan
input at (107.9, 188.2) um in lane 1's port band. (The record of commit
``286bb1b`` put the blame on the band's region; the repair's log shows the
buffer was never moved.) The base revision's last repair stops before its
first pass, since its margins are met on sign-off's parasitics, so it has
no such buffer.

The repair now moves each new hold cell to the middle of its sinks' pins
and adds it to the placement region that holds most of them before the
legalizer runs (commit ``4c7b5a7``); a cell that drives another new one
goes after it. In the ceded revision 104 hold cells moved, ``hold11023``
now sits at (108.3, 187.9) um beside its sink, and the flow's timing is as
before (+40.5 ps setup at SS, +12.5 ps hold at FF). A sign-off run with
``--record`` on the groups whose figures moved passed all eleven,
``electrical`` among them (its record committed as ``09e8ecc``), and the
release run's whole ceded sign-off passed every check.
