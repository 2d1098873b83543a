Runs
====

One row a run that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C) for setup and the worse of SS and FF for hold, in the
functional mode, in ps. Placed rows use ideal clocks and estimated wires.
The records beside this page hold the report lines, the diagnosis and the
figures before and after.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - lane sizing, P = 2 and 4
     - synthesis
     - met (estimate)
     - 0
     -
     -
     -
     - 6,954 and 7,593 with SRAMs
     - ``lane-sizing.rst``
   * - lane, 85 x 170 um outline
     - global placement
     -
     -
     -
     -
     -
     - utilization 54.5%, check failed
     - ``lane-outline.rst``
   * - lane, first constraints
     - detailed placement
     - -56.0
     - -199.9
     - +9.9
     -
     -
     - 4,309 cells
     - ``lane-place.rst``
   * - lane, setup repair at placement
     - placement
     - +24.8
     - 0
     - +20.1
     -
     -
     - 4,346 cells
     - ``lane-place.rst``
   * - lane, tree and repair
     - clock tree
     - +18.2
     - 0
     - +12.0
     -
     -
     -
     - ``lane-route.rst``
   * - lane, routed
     - GDS, whole sign-off
     - +39.4
     - 0
     - +10.9
     - 0
     - 0
     - 4,532 cells, 16,071 die, 50.7%
     - ``lane-route.rst``
   * - slice, first placement
     - placement
     - -108.5
     - -269.5
     -
     -
     -
     -
     - ``slice-place.rst``
   * - slice, repair with the barred cells
     - placement
     - +34.8
     - 0
     -
     -
     -
     - 7,422 cells
     - ``slice-place.rst``
   * - slice, tree and repair
     - clock tree
     - +18.3
     - 0
     - +17.0
     -
     -
     -
     - ``slice-route.rst``
   * - slice, global route
     - global route
     - -61.7
     - -216.1
     - -32.7
     - 0
     -
     -
     - ``slice-route.rst``
   * - slice, routed
     - GDS
     - +20.9
     - 0
     - +4.2
     - 0
     - 0
     - 9,386 cells, 219,549 die
     - ``slice-route.rst``

   * - lane, whole sign-off on the current RTL
     - GDS, SIGNOFF PASS
     - +39.4
     - 0
     - +10.9
     - 0
     - 0
     - 4,532 cells, 50.7%
     - ``lane-route.rst``
   * - slice, second whole sign-off
     - GDS, DRC unfinished
     - +34.6
     - 0
     - +6.7
     - 0
     - 0 (router), deck stopped at 194 of 448 windows
     - 65,393 cells
     - ``slice-signoff.rst``
   * - slice, current RTL, leaves aimed at 45 ps
     - GDS
     - +19.3
     - 0
     - +2.0
     - 0
     - 0 (router)
     -
     - ``slice-signoff.rst``
   * - slice, third layout: kept bypass cells, tree cells upsized
     - GDS, group run of crossings, clocks, slack
     - +43.4
     - 0
     - +3.8
     - 0
     - 0 (router)
     -
     - ``slice-signoff.rst``
   * - slice, ceded-strip revision
     - GDS, group run (clock slew missed)
     - +35.1
     - 0
     - +8.3
     - 0
     - 0 (router)
     - 206,394 um2 die
     - ``slice-ceded.rst``
   * - make signoff, clean checkout, commit a1bf1a7
     - lane SIGNOFF PASS; slice SIGNOFF FAIL (DRC V7.M7.EN.1, record)
     - +43.4
     - 0
     - +3.8
     - 0
     - 288 markers of one rule
     - 60,892 cells in the top
     - ``make-signoff.rst``
   * - make signoff, clean checkout, commit 831b9d3
     - lane and slice SIGNOFF PASS
     - +43.4
     - 0
     - +4.8
     - 0
     - 0
     - 60,892 cells in the top
     - ``make-signoff.rst``
   * - slice, 54% lane outline, target check, first pass's lane LEF
     - global placement
     -
     -
     -
     -
     -
     - 219,334 um2 die, area goals failed
     - ``slice-check.rst``
   * - slice, 54% lane outline, drop at the floorplan
     - floorplan
     -
     -
     -
     -
     -
     - 207,852 um2 die; drop 0.90% base, 1.03% ceded
     - ``slice-floorplan-ir.rst``
   * - slice, 54% lane outline, target check
     - global placement
     -
     -
     -
     -
     -
     - 207,852 um2 die, 28 and 23 targets passed
     - ``slice-check.rst``
   * - slice, 54% lane outline, placement
     - placement
     - +78.7
     - 0
     -
     -
     -
     - 37,616 cells, 7,303 um2 in the top
     - ``slice-place.rst``
   * - lane, routed target check on the first outline
     - GDS, check failed (utilization, die area, scan enable tree)
     -
     -
     -
     -
     -
     - 16,071 die, 50.69%
     - ``lane-outline.rst``
   * - lane, outline derived at 54%
     - GDS, whole sign-off (FAIL on record and a stale pending row only)
     - +30.5
     - 0
     - +8.5
     - 0
     - 0
     - 4,530 cells, 15,117 die, 53.94%
     - ``lane-outline.rst``, ``lane-route.rst``
   * - slice, ceded strip as an engineering change on the base revision
     - GDS, group run of the timing checks
     - +36.6
     - 0
     - +11.5
     - 0
     - 0 (router)
     - 195,255 um2 die, 13 buffers added
     - ``ceded-eco.rst``
   * - slice, ceded revision, its own checks against the base revision
     - routed, ``make ceded-checks``
     -
     -
     -
     -
     -
     - 195,255 um2 die, lanes identical, nothing outside the die, netlists equivalent
     - ``ceded-checks.rst``
   * - make signoff, clean checkout, commit f3c84dc (release 1.0)
     - lane, base slice and ceded slice SIGNOFF PASS with ``--release``
     - +30.5 / +37.9 / +36.6
     - 0
     - +8.5 / +15.6 / +11.5
     - 0
     - 0
     - 207,852 and 195,255 um2 dies
     - ``make-signoff.rst``
   * - hand-off folders of both revisions, parasitics from sign-off's
       extractor (commit 2399f12, release 1.0 layouts)
     - hand-off, read back in both modes at every corner
     - +37.7 / +36.1
     -
     - +7.2 / +15.3
     -
     -
     - SPEF equal to sign-off's (router's: 14% more capacitance)
     - ``handoff.rst``
   * - die check, release 1.0's base revision (commit fb4348f)
     - routed, ``make die-layout``
     -
     -
     -
     -
     -
     - 24,619 shapes up to 23 nm outside the die, check failed
     - ``die-check.rst``
   * - base revision with the core one row below the north edge, ceded
       revision made again (commit ab261f5)
     - routed, sign-off's timing groups and ``make die-checks``
     - +16.7 / +16.7
     - 0
     - +10.6 / +9.7
     - 0
     - 0 (router)
     - nothing outside the die on any level
     - ``die-check.rst``
   * - make signoff, clean checkout, commit 3d4dbf9 (release 1.1)
     - lane, base slice and ceded slice SIGNOFF PASS with ``--release``
     - +30.5 / +16.7 / +16.7
     - 0
     - +8.5 / +10.6 / +9.7
     - 0
     - 0
     - 207,852 and 195,255 um2 dies, nothing outside any die
     - ``make-signoff.rst``
   * - tree cells in their sinks' regions (1.3), base and ceded
     - routed, sign-off timing, power and IR checks
     - +44.5 / +43.3
     - 0
     - +12.2 / +12.2
     -
     -
     - clock slew at TT 30.8 / 30.9 ps, region skew SS / FF 28.7 / 40.9 ps (base)
     - ``slice-clock-tree.rst``
   * - 1.0 and 1.1 base layouts built again from their commits (f3c84dc,
       3d4dbf9), sign-off's slack group
     - routed
     - +3.1 / +6.0
     - 0
     - +15.3 / +16.9
     -
     -
     - neither reproduces its release record
     - ``setup-loss.rst``
   * - 1.1's scripts with sign-off's extraction in the flow, then hold
       repair moved off global route, then a repair on sign-off's
       parasitics (base revision)
     - routed, flow's final report
     - +12.4, +15.1, +25.7
     - 0
     - +13.2, +12.4, +12.4
     -
     -
     - 5,176, 2,667 and 2,672 hold buffers
     - ``setup-loss.rst``, ``flow-timing.rst``
   * - top tree balanced at SS and FF, three attempts (base revision)
     - clock tree, two routed
     - +23.2 and +38.8 (routed)
     - 0
     - +12.6 and +12.1
     -
     -
     - region skew SS / FF 28.1 / 52.5 and 42.8 / 59.9 ps
     - ``slice-clock-tree.rst``
   * - base revision with the core one row lower (323 rows)
     - routed, flow's final report
     - +45.2
     - 0
     - +12.4
     -
     -
     - setup spread 6.4 ps over one row
     - ``setup-loss.rst``
   * - make signoff, clean checkout, commit 63bec8a (release 1.2)
     - lane, base slice and ceded slice SIGNOFF PASS with ``--release``
     - +30.5 / +38.8 / +45.5
     - 0
     - +8.5 / +12.0 / +12.0
     - 0
     - 0
     - 207,852 and 195,255 um2 dies, nothing outside any die
     - ``make-signoff.rst``
   * - tree cells in their sinks' regions (1.3), base and ceded
     - routed, sign-off timing, power and IR checks
     - +44.5 / +43.3
     - 0
     - +12.2 / +12.2
     -
     -
     - clock slew at TT 30.8 / 30.9 ps, region skew SS / FF 28.7 / 40.9 ps (base)
     - ``slice-clock-tree.rst``
   * - lane, scorer job change (RTL of f9248cd) on release 1.2's routed lane
     - GDS, whole lane sign-off FAIL on equiv alone (110 undecided registers)
     - +36.5
     - 0
     - +10.8
     - 0
     - 0
     - utilization 54.70%, 1,768 cells added and 456 removed
     - ``lane-eco.rst``
   * - lane, scorer job change (RTL of eb7303f) on release 1.2's routed lane
     - GDS, whole lane sign-off FAIL on record, equiv open (68 undecided registers)
     - +33.3
     - 0
     - +9.9
     - 0
     - 0
     - utilization 54.87%, 2,514 cells added and 915 removed
     - ``lane-eco.rst``
   * - make signoff, clean checkout, commit 524de65 (1.3 attempt)
     - every sign-off SIGNOFF PASS with ``--release``; hand-off read-back
       and build record failed (two output pins without a net)
     - +34.2 / +42.0 / +43.3
     - 0
     - +9.9 / +13.3 / +11.6
     - 0
     - 0
     - control mutants 85 / 75 / 80% on the release lists
     - ``make-signoff.rst``
   * - make signoff, clean checkout, commit 82da187 (release 1.3)
     - lane, base slice and ceded slice SIGNOFF PASS with ``--release``,
       every step passed
     - +34.2 / +42.0 / +43.3
     - 0
     - +9.9 / +13.3 / +11.6
     - 0
     - 0
     - clock slew at TT 51.0 / 30.1 / 38.0 ps, power 39.37 / 330.06 / 330.15 mW
     - ``make-signoff.rst``, ``change-1.3.rst``
   * - lane laid out again with 18 spare modules (1.4 candidate), whole
       sign-off with ``--record``
     - routed, SIGNOFF PASS without ``--release``
     - +34.2
     - 0
     - +11.3
     - 0
     - 0
     - utilization 54.78%, 450 spare cells, clock slew 34.3 ps
     - ``spare-cells.rst``
   * - top with 86 spare modules, modules free of the regions
     - routed base revision
     - +44.3
     - 0
     - +13.1
     - not read
     - 0
     - farthest top cell 51.8 um from a module, check failed
     - ``spare-cells.rst``
   * - top with 86 spare modules in their regions' groups
     - routed base revision
     - +60.4
     - 0
     - +12.1
     - 1 track
     - 0
     - farthest top cell 32.7 um from a module, check failed
     - ``spare-cells.rst``
   * - top with 90 spare modules, whole lattice, base slice sign-off with
       ``--record``
     - routed, SIGNOFF PASS without ``--release``
     - +44.1
     - 0
     - +12.0
     - 0
     - 0
     - 1,350 spare cells, 1.93% of the top's cells, 1,120 hold buffers
     - ``spare-cells.rst``, ``change-1.4.rst``
   * - metal-only rehearsals, lane and top
     - routed changes of connections only
     - +34.1 / +43.9
     - 0
     - +11.4 / +12.0
     - 0
     - 0
     - 6 and 4 spares, 18 and 11 nets routed again, base layers unchanged
     - ``metal-eco.rst``
   * - ceded revision with spares, whole sign-off with ``--record``
     - routed, stopped in DRC
     - +40.5
     - 0
     - +12.5
     - 0
     - not finished
     - ``electrical`` failed: a hold buffer 86 um from its scan input, 0.51 ns slew
     - ``change-1.4.rst``
   * - ceded revision, hold cells moved to their sinks, sign-off with
       ``--record`` on the moved groups
     - routed, eleven groups passed
     - +40.5
     - 0
     - +12.5
     - 0
     - not run
     - ``electrical`` passed, record renewed
     - ``change-1.4.rst``
   * - top rehearsal's DRC and LVS by the sign-off command
     - routed change of connections only
     - +43.9
     - 0
     - +12.0
     - 0
     - 0 (422 of 2,106 windows)
     - LVS pass
     - ``metal-eco.rst``
   * - release 1.4, clean-checkout ``make signoff`` of ``09e8ecc``,
       every step passed
     - routed, SIGNOFF PASS with ``--release`` at lane, base and ceded
     - +34.2 / +44.1 / +40.5
     - 0
     - +11.3 / +12.0 / +12.5
     - 0
     - 0
     - clock slew at TT 34.3 / 30.3 / 30.4 ps, power 39.32 / 330.42 / 330.50 mW
     - ``make-signoff.rst``, ``change-1.4.rst``
   * - lane of release 1.5's RTL, pair snapshot
     - routed
     - +31.8
     - 0
     - +9.8
     - 0
     - not run
     - utilization 55.42%, over the 55% bound
     - ``lane-utilization.rst``
   * - the same with the kit's delay cells for hold, taken back
     - routed
     - +36.1
     - 0
     - +7.8
     - 0
     - not run
     - utilization 55.12%
     - ``lane-utilization.rst``
   * - base slice of release 1.5's lane and 1.4's top RTL, to try the
       covered abstract
     - routed
     - +47.0
     - 0
     - +12.2
     - 0
     - not run
     - abstract check passed; failed on 1.4's form
     - ``slice-abstract-cover.rst``
   * - release 1.5, sign-off runs without ``--release`` at lane, base and
       ceded, ``--record``
     - routed, lane PASS, base PASS (its first run failed levels alone), ceded PASS
     - +32.3 / +64.3 / +43.1
     - 0
     - +9.8 / +12.1 / +12.1
     - 0
     - 0 / 0 / 0
     - clock slew at TT 32.2 / 41.2 / 41.3 ps, power 39.12 / 331.56 / 331.70 mW
     - ``make-signoff.rst``, ``change-1.5.rst``
   * - release 1.5, clean-checkout ``make signoff`` of ``dbf8817``, every
       step passed but ``lane-check`` (utilization 55.42%)
     - routed, SIGNOFF PASS with ``--release`` at lane, base and ceded
     - +32.3 / +64.3 / +43.1
     - 0
     - +9.8 / +12.1 / +12.1
     - 0
     - 0
     - the working build's digests at all 33 stages; lane mutants 90% (mutant 9 proved)
     - ``make-signoff.rst``, ``change-1.5.rst``
   * - lane after release 1.5, synthesis at high effort (tried)
     - routed
     - +27.3
     - 0
     - +9.1
     - 0
     - 0 (router)
     - utilization 55.01%
     - ``lane-utilization.rst``
   * - lane after release 1.5, smallest logic cells freed in synthesis
     - routed, lane SIGNOFF PASS with ``--record``
     - +37.2
     - 0
     - +9.3
     - 0
     - 0
     - utilization 53.77%, clock slew at TT 34.9 ps, power 38.74 mW
     - ``lane-utilization.rst``
   * - release 1.6, first form of the top (56,774 cells), base slice
     - routed, sign-off FAIL on ``size`` alone, stopped
     - +65.1 (flow)
     - 0
     - +12.1 (flow)
     - 0
     - not run
     - top cells over sign-off's 54,000
     - ``make-signoff.rst``, ``order-without-drops.rst``
   * - release 1.6, second form (52,199 cells), base slice
     - global route failed
     -
     -
     -
     - 604
     -
     - congestion in the bands of lanes 0 and 1
     - ``make-signoff.rst``
   * - release 1.6, third form (49,636 cells), base slice
     - routed, sign-off FAIL on slew (0.364 ns at SS), stopped
     -
     - 0
     -
     - 0
     - not run
     - a hold cell on ``res_data[14]``'s net by its driver
     - ``make-signoff.rst``
   * - release 1.6, sign-off runs with ``--record`` at lane, base and ceded
     - routed, lane and base SIGNOFF PASS; ceded SIGNOFF PASS
     - +51.7 lane, +50.5 base, +43.6 ceded
     - 0
     - +9.5 lane, +12.0 base, +12.0 ceded
     - 0
     - 0
     - lane 53.70%; top 49,628 cells, 11,362 um2
     - ``make-signoff.rst``, ``change-1.6.rst``
   * - after release 1.6, the balance's buffers bound to 50 ps at SS, base
       from the tree stage and ceded
     - routed, no sign-off run
     - +57.2 base, +43.1 ceded (flow)
     - 0
     - +12.1 base, +12.1 ceded (flow)
     - 0
     - 0 (router)
     - worst clock pin at TT 47.9 / 47.8 ps (flow's extraction), from 55.0 / 55.2
     - ``clock-slew-1.7.rst``

   * - release 1.7's RTL, base, tap bands 12 um
     - detailed route stopped
     -
     -
     -
     - 37 (global), 783 after the route repair
     - about 600 (router, not converging)
     - top 52,676 cells synthesized
     - ``order-any-moves.rst``
   * - release 1.7's RTL, base, tap bands 14 um
     - routed
     - +41.0 (flow)
     - 0
     - +12.1 (flow)
     - 8 (global), 124 after the route repair
     - 0 (router)
     - worst clock pin at TT 34.5 ps (flow's extraction)
     - ``order-any-moves.rst``
   * - release 1.7's RTL, ceded from the 14 um base
     - detailed route stopped
     -
     -
     -
     - 14,432 after placing 8,094 band cells again
     - more than 10,000 (router, not converging)
     -
     - ``order-any-moves.rst``
   * - release 1.7's RTL, base, top 50 um pressed into 30 um after global
       placement
     - global route failed
     - +1.7 at placement
     -
     -
     - 6,076
     -
     -
     - ``order-any-moves.rst``
   * - release 1.7 with the results queue's wait for the order, base
       (records and queue kept whole, tap bands 20 um)
     - routed
     - +47.9 (sign-off)
     - 0
     - +12.2 (sign-off)
     - 0
     - 0 (router)
     - clock slew at TT 29.7 ps (sign-off); top 53,562 cells
     - ``order-queue.rst``
   * - the same, ceded
     - routed
     - +41.4 (sign-off)
     - 0
     - +12.0 (sign-off)
     - 0
     - 0 (router)
     - clock slew at TT 37.9 ps (sign-off); 4,487 band cells placed again
     - ``order-queue.rst``
   * - release 1.8 (results kept in their lane, commit clears behind the
       tap's beats), base
     - routed
     - +40.5 (sign-off)
     - 0
     - +12.2 (sign-off)
     - 0
     - 0 (router)
     - clock slew at TT 33.1 ps (sign-off); top 53,798 cells
     - ``order-room.rst``
   * - the same, ceded
     - routed
     - +41.7 (sign-off)
     - 0
     - +12.0 (sign-off)
     - 0
     - 0 (router)
     - clock slew at TT 37.7 ps (sign-off); 4,514 band cells placed again
     - ``order-room.rst``

The slice rows from the tree to the routed row were run on the RTL before the tap's
second-row fix (commit "Tap: hold a beat's second row while the lane is
not ready").

Other records: ``lane-views.rst`` (the lane's timing views),
``lane-gpl-check.rst`` and ``slice-check.rst`` (the landing checks, and the
bad inputs each was seen to fail on), ``slice-floorplan-ir.rst`` (the IR
run at the floorplan), ``scan-shift.rst`` and ``flat-timing.rst`` (the
project's own checks), ``handoff.rst`` (the hand-off folder and its
read-back), ``flow-timing.rst`` (the flow's timing on sign-off's
parasitics, against sign-off), ``scorer-queue.rst`` (the closing-row cases
on release 1.2's RTL and on the changed scorer), ``bench-open-items.rst``
(the slice bench's surviving mutants, lost-beat combinations and stall
run, and the release lists' mutants), ``change-1.3.rst`` (release 1.3's
engineering change record), ``lane-mutant-100.rst`` (the case that catches
the lane's mutant 100), ``spare-cells.rst``, ``metal-eco.rst`` and
``change-1.4.rst`` (release 1.4's spare cells, metal-only change flow and
change record), ``joined-groups.rst`` (groups closed twice in an occasion
joined by lost beats), ``occasion-snapshot.rst`` and ``result-order.rst``
(release 1.5's other two mends), ``slice-abstract-cover.rst`` (the covered
abstract), ``lane-utilization.rst`` (the lane's utilization miss and its
mend), ``order-without-drops.rst`` and ``change-1.6.rst`` (release 1.6's
order mend and change record), ``clock-slew-1.7.rst`` (the top's clock
slew at TT after 1.6), ``order-any-moves.rst`` (release 1.7's first order
mends and its layout attempts), ``order-queue.rst`` (results that wait for
their order, in the results queue), ``order-room.rst`` and
``change-1.8.rst`` (release 1.8's mend of results dropped beyond the
queue's room, and its change record) and
``change-1.5.rst`` (release 1.5's change record). ``signoff.csv`` holds the
recorded sign-off figures.
