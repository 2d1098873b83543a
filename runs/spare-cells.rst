Spare cells in the lane and the top
===================================

Release 1.4 puts spare modules into both levels, as the floorplan documents
plan them (lane floorplan and slice floorplan, "Spare cells"). The lane is
laid out again from release 1.3's RTL with the modules placed by the flow,
and both slice revisions are built on that lane. These are the runs of the
work, none of them with ``--release``, on this machine at four threads.

Lane
----

Release 1.3's routed lane stood at 54.87% utilization, 0.13% under the
target's top, so 1.2% of spare area did not fit on it. Laid out again from
1.3's RTL, with 18 modules of 25 cells, the routed lane reads (``make
lane-routed-check``)::

    PASS utilization: 54.78% routed, 7874.1 um2 of cells, taps and SRAMs in 14375.3 um2 of core
    PASS spare_modules: 18 of 18 modules complete, 450 cells, 55.6 um2 (1.21% of the other standard cells' 4594.8 um2)
    PASS spare_ties: 0 spare inputs off their tie net or clock
    PASS spare_reach: farthest standard cell 24.2 um from a module centre (hold3996), at most 25.0

A first lattice with its lower middle column at 44 um left a hold buffer
beside the west SRAMs' pins 25.6 um from a module, because the legalizer
shifted the modules there by about 2.5 um; the column moved to 42.5 um.

The lane's whole sign-off passed (SIGNOFF PASS, 28 passed, renewed with
``--record``); ``make lane-lef-check`` found the abstract's size, 258 pins
and 12 obstruction shapes equal to release 1.3's; ``make
lane-final-equivalence`` proved the routed netlist, spares included, equal
to the RTL. The spare flops are off the chains, so the scan shift passes
with 1,180 and 1,181 flops a chain and reports the 36 spares apart.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (release run)
     - with spares
   * - cells placed, sign-off count
     - 32,224
     - 31,459 (450 spares)
   * - registers in synthesis
     - 4,723
     - 4,723 (and 36 spare flops in the layout)
   * - utilization, routed
     - 54.87%
     - 54.78%
   * - SLVT share of the cells
     - 13.1%
     - 10.4%
   * - setup at SS
     - +34.2 ps, ``u_row_input.head_prb[3]`` to ``u_scorer.score_addr[6]``
     - +34.2 ps, ``u_tracker.prod_qq[0][0]`` to ``u_tracker.row_i[22]``
   * - hold at FF
     - +9.9 ps, ``cfg_rate_gain[2]`` to ``cfg_q[26]``
     - +11.3 ps, ``u_row_input.start_symbol[0]`` to ``u_occasion.source_stamp[1]``
   * - clock slew at TT
     - 51.0 ps
     - 34.3 ps
   * - clock skew
     - 34.0 ps
     - 39.7 ps
   * - power in the workload
     - 39.37 mW, clock 1.49 mW
     - 39.32 mW, clock 1.47 mW; the spare cells draw 43.5 uW
   * - static drop
     - 0.55%
     - 0.55%
   * - wire length
     - 204,208 um
     - 181,368 um

The long clock leaf of 1.3 came from the change's two new flops on an old
leaf. A new tree serves them with the rest, so the slew at TT is back near
1.2's 32.4 ps. Of the spares' power, 43.5 uW is the flops' own clock power
(sign-off's power of each instance); the gates with tied inputs draw 0.04 uW.

Top
---

The top's module is one cell of each kind, 15 cells and 1.73 um2 (slice
floorplan, "Spare cells"). Three runs of the base revision:

.. list-table::
   :header-rows: 1

   * - run
     - modules
     - farthest top cell from a module
     - note
   * - 86 points of a lattice, modules free of the regions
     - 86
     - 51.8 um
     - the legalizer pushed modules whose point lay in a placement region
       up to 33 um out of it
   * - the same points, modules in their region's group
     - 86
     - 32.7 um
     - four dropped lattice points had top buffers near them in the new
       placement
   * - the whole lattice, modules in their region's group
     - 90
     - 23.2 um
     - kept

The kept run's spares take 156.2 um2, 1.93% of the top's other standard
cells (8,106.2 um2). At global placement the check reads 23.4 um. The routed
base revision reads +46.3 ps of setup at SS and +12.0 ps of hold at FF on
sign-off's parasitics (flow report), with 1,120 hold buffers, and the ceded
revision +40.5 and +12.5 ps with 1,283. The ceded revision's change placed
the 22 modules of the north row (330 cells) again below the new edge,
10.8 to 12.9 um down (``make ceded-checks``, step ``ceded-spares``), and its
farthest top cell is 22.2 um from a module.

Checks on a bad input
---------------------

The spare checks of ``check_targets.tcl`` were run on release 1.3's routed
lane and its base top at global placement, which hold no spares: both fail
``spare_modules`` (0 of 18 and 0 of 90 modules) and ``spare_reach``. On a
copy of the routed lane with one spare input taken off its tie net and one
spare inverter resized, ``spare_modules`` names the wrong master
(``spare_05_inv_0``) and ``spare_ties`` the loose pin
(``spare_03_nand2_1/A``). ``ceded-spares`` fails with a FAIL line for each
cell when given a DEF of another level.

Not run
-------

No run here had ``--release``. The region skew of the top is recorded in
the change record, not judged.
