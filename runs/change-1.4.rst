Release 1.4 candidate: spare cells and a metal-only change flow
===============================================================

Release 1.4 puts spare cells into the lane and the top, so that a fault
found after the base layers are made can be mended in metal alone, and adds
the metal-only change flow that does it (``eco/metal/``). The released
function is release 1.3's RTL: no file under ``rtl/`` changed. This record
sets release 1.3's figures (release run of commit ``82da187``) beside the
candidate's, which come from runs without ``--release`` on this machine, as
each row names. The clean-checkout release run of 1.4 has not run yet.

What changed
------------

- The lane is laid out again from 1.3's RTL, where 1.3's lane was 1.2's
  layout with the scorer change patched in. 18 spare modules are placed by
  the flow after the first global placement (lane floorplan document,
  "Spare cells"). The abstract keeps 1.3's size, pins and obstructions.
- Both revisions of the top carry 90 spare modules of their own (slice
  floorplan document, "Spare cells"); the ceded revision's change places the
  22 modules of the north row again below its new edge.
- The hand-off folders list the spare cells of both levels.
- The metal-only change flow and its two rehearsals (``runs/metal-eco.rst``);
  ``make signoff`` runs the lane's.
- A new lane case catches mutant 100 (``runs/lane-mutant-100.rst``).

Figures
-------

Sources: "1.3" is the release run of ``82da187``. "lane run" is the lane's
whole sign-off with ``--record`` (commit ``97b3dfe``); "base run" the base
slice's (commit ``85e1c13``); "flow" the flow's own reports on sign-off's
parasitics; "check" ``check_targets.tcl`` on the routed database.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3
     - 1.4 candidate
     - source
   * - lane verdict
     - SIGNOFF PASS, release
     - SIGNOFF PASS, not release
     - lane run
   * - lane setup at SS, hold at FF
     - +34.2, +9.9 ps
     - +34.2, +11.3 ps
     - lane run
   * - lane clock slew at TT, skew
     - 51.0, 34.0 ps
     - 34.3, 39.7 ps
     - lane run
   * - lane cells placed, registers
     - 32,224, 4,723
     - 31,459 (450 spares), 4,723 and 36 spare flops
     - lane run, check
   * - lane utilization, SLVT
     - 54.87%, 13.1%
     - 54.78%, 10.4%
     - check, lane DEF
   * - lane power, of it the spares
     - 39.37 mW
     - 39.32 mW, 0.04 mW
     - lane run
   * - lane static drop
     - 0.55%
     - 0.55%
     - lane run
   * - base verdict
     - SIGNOFF PASS, release
     - SIGNOFF PASS, not release
     - base run
   * - base setup at SS, hold at FF
     - +42.0, +13.3 ps
     - +44.1, +12.0 ps
     - base run
   * - base clock slew at TT, skew, port skew
     - 30.1, 51.9, 20.3 ps
     - 30.3, 67.0, 19.3 ps
     - base run
   * - base region skew at SS and FF, aim 40 ps
     - 28.2, 43.4 ps
     - 47.5, 53.9 ps; without the spare flops 32.6, 53.9 ps
     - flow's clock report; pin arrivals
   * - base hold buffers
     - 1,464
     - 1,120
     - flow's clock report
   * - base power, top's clock, top's spares
     - 330.06, 5.03 mW
     - 330.42, 5.67, 0.11 mW
     - base run
   * - base static drop
     - 1.18%
     - 1.18%
     - base run
   * - top spares, share of the top's other cells
     - none
     - 1,350 cells, 156.2 um2, 1.93%
     - check
   * - ceded verdict
     - SIGNOFF PASS, release
     - SIGNOFF FAIL expected: electrical failed, DRC unfinished at landing
     - ceded run
   * - ceded setup at SS, hold at FF
     - +43.3, +11.6 ps
     - +40.5, +12.5 ps
     - flow
   * - ceded hold buffers, region skew at SS and FF
     - 1,530, 29.4 and 45.2 ps
     - 1,283, 57.8 and 57.5 ps; without the spare flops 32.5 and 56.7 ps
     - flow's clock report; pin arrivals
   * - ceded change: cells added, resized, moved
     - 79, 21, 4,673
     - 182, 56, 4,601
     - ``make ceded-checks``
   * - ceded power
     - 330.15 mW
     - not read (run unfinished)
     - ceded run

The base revision's power rose by 0.37 mW. The eight lanes draw 0.40 mW
less (39.32 against 39.37 mW each, from the lane's new layout), and the top
draws 0.75 mW more: 0.11 mW is the spare cells' own (their flops' clock
pins, sign-off's power of each instance) and the top's clock power rose
0.64 mW, from 5.03 to 5.67 mW, for a tree that now also reaches 90 flops
along the strip's north rows. How much of that tree's rise the spares cause
was not separated from the rest of the new tree.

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

Not run
-------

The clean-checkout ``make signoff`` with ``--release``, the build record
against 1.3's and ``signoff lock`` on the release commit. The ceded
revision's whole sign-off (with ``--record``) passed 31 checks, mutants,
gatesim, slack and LVS among them, failed ``electrical`` and was still in
DRC when the work landed, so it was stopped::

    FAIL  electrical   9 of 13 items passed, 917 s
            fail slew/func/SS: 2 pins over; worst g_tap[1].u_tap.row_data[14]$_DFFE_PP_/SI 0.5096 ns (at most 0.32), hold11023/Y 0.507 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst g_tap[1].u_tap.row_data[14]$_DFFE_PP_/SI 0.3225 ns (at most 0.32)

``hold11023`` is an HB1xp67 that the ceded change's hold repair added at
(193.9, 194.4) um, 86 um from the scan input it feeds at (107.9, 188.2) um
in lane 1's port band. The band's region keeps every cell that is not its
member out, and the band is fuller than in 1.3 since its spare modules
joined it, so the legalizer put the new buffer beyond the band's east end.
The base revision passed ``electrical``. The fix, new repair buffers joining their sinks' region
group before each legalization, is not made yet. The top
rehearsal's DRC and LVS (``runs/metal-eco.rst``).
