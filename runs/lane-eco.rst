Scorer job change on the routed lane
====================================

The scorer's four-entry job queue becomes one pending bit a group and one
pending end job, the filter gains the group's index as an output, and the
scorer gets ``slot_base``. The RTL change touches the scorer, the filter, the
occasion and the lane top. We made it as an engineering change on release
1.2's routed lane, not as a new layout. ``make lane-eco`` does the whole
change, and ``make lane-eco-check`` runs the checks below. The figures
below come from the RTL of commit ``eb7303f`` (a closing row also waits while
its own occasion's job for that group waits), at four threads. An earlier
run on the first version of the change (``f9248cd``) is summed up at the
end.

Release 1.2's lane rebuilt
--------------------------

The layout flow reads release 1.2's copies of the four changed files
(``eco/lane/base_rtl``), so it still rebuilds release 1.2's lane while
``rtl/`` holds the change. ``make lane-base-check`` compares the rebuild with
the release run's files (``eco/lane/release-1.2.sha256``):

.. list-table::
   :header-rows: 1

   * - file
     - sha256, rebuild and release run
   * - routed DEF (``base/final/tpmi_lane.def``)
     - ``158a0e8732f3566765642485634384f2a1eb04e9d1d0fccb9a5c841ead5142b3``
   * - synthesized netlist (``synth/tpmi_lane.v``)
     - ``01397d3e3be4745240c03a6fbdff20501a9093a26b40f52cd4a598c857ca74aa``
   * - netlist written from the routed database (``base/final/tpmi_lane.v``)
     - ``3cf17574dc519ca32fbf7fde1acf5505775368b7caa92d86c1ad4cec3d77f0a7``

All three are equal to the release run's. The rebuild timed +30.5 ps of
setup at SS and +8.5 ps of hold at FF on sign-off's parasitics, as release
1.2 did. Its SPEF and GDS differ from the release run's in their bytes, so
they are not part of the comparison.

How the change is made
----------------------

The changed RTL is synthesized alone with the lane's own script (27,409
cells and 4,723 registers, against 27,032 and 4,691). ``eco/lane/patch.py``
then compares the endpoints of both synthesized netlists by name: register
D pins, clock gate enables, memory inputs and output ports. Each net is
simulated on 40,960 random values of the cut points (ports, register and
memory outputs), the same values in both netlists. An endpoint whose
signature differs, or whose routed cone reads a removed register, is
changed. The changed netlist's cone of each changed or new endpoint is
copied into the routed database, and stops where it meets a routed net with
the same signature. Routed cells that feed only changed or removed endpoints
are taken out.

Random values miss changes that show only in a rare state, and two nets can
share a signature without being equal. We saw both: ``u_occasion.slot_valid[5]``
changes only for one slot and a new wait condition, and a reused net in the
cone of ``u_scorer.ended_base[0]`` carried another function. So each round's
patched netlist is proved register by register against the changed
synthesized netlist, and every endpoint that differs joins the next round
with its whole cone copied. The fourth round was proved equal:

.. code-block:: text

   patch round 1   paired comparison: 86 endpoints differ
   patch round 2   paired comparison: 118 endpoints differ
   patch round 3   paired comparison: 28 endpoints differ
   patch round 4   paired comparison: EQUIVALENT
   endpoints compared by name: 5101, unchanged 4888
   changed endpoints: 213, 231 of them or of the new registers named by a proof
   new registers: 78
   removed registers: 46
   cells copied from the changed netlist: 1754
   routed cells removed besides registers: 869

The change reaches further than the scorer: the tracker's clock gate
enable, ``u_tracker.tag_slope`` (72 bits), the channel store's addresses and
the row input's head PRB are among the changed endpoints.

``flow/lane/eco_patch.tcl`` applies the patch on the routed database. The 46
removed flops leave their chains, through the hold buffers and inverter
pairs that repair put on them. The 78 new flops are the lane's scan flop
(SDFH for DFFHQN). Each takes the leaf clock of the nearest routed flop on
the same clock (all are on the ungated ``clk_core``), at most two to a leaf,
and a scan enable leaf with room under 32 pins. Each joins the shortest
chain behind its nearest flop. New cells start at the mean place of the
cells they connect to, and are legalised with every other cell locked.
They are then repaired on placement wires to a 40 ps aim, with every cell
of release 1.2 set dont_touch (placement estimate -405.9 ps before, +41.7 ps
after), and legalised again. The nets whose pins changed or moved are
routed again incrementally.

The last repair is the slice's (``tools/lane-route-eco.tcl``). It runs the
router's routed repair with no margin, then up to three passes on sign-off's
parasitics with aims of 30 ps setup and 8 ps hold, all with release 1.2's
cells dont_touch. The first pass already met both aims, so no pass routed
anything again:

.. code-block:: text

   sign-off parasitics after pass 0: setup 33.3 ps, hold 10.8 ps (aims 30.0 and 8.0)

Two earlier tries show why the repair is held so tightly. With a hold
margin of 8 ps, the routed repair put 423 hold buffers on unchanged paths,
since its own extraction reads release 1.2's lane at +6.6 ps of hold. The
placement repair without dont_touch resized 10,680 cells of the lane. A
first layout of the change also put all new flops on one clock leaf, one
scan enable leaf and one chain. Sign-off then failed clock slew (94.7 ps on
``u_scorer.pending[32]/CLK``, limit 60) and SE slew (0.403 ns, limit 0.32),
and the routed check failed chain balance (33 flops apart) and utilization
(55.06%). The leaf and chain rules above cleared all four.

Size of the change
------------------

``make lane-eco-diff`` compares the changed lane's DEF with release 1.2's by
instance name, master and place (fill and taps left out). It writes every
instance to ``build/lane/reports/eco/netlist_diff_list.txt``.

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - instances, release 1.2 / changed
     - 30,630 / 32,229
   * - added
     - 2,514, of them 78 flops, 1,754 copied from the changed netlist and
       the rest buffers of the repairs
   * - removed
     - 915, of them 46 flops
   * - resized
     - 0
   * - moved
     - 72 unchanged cells
   * - nets routed again
     - 3,898 by the patch, none by the last repair

Added and removed cells come to 11.2% of the lane's 30,630 cells, far over
the 2% that an engineering change is expected to take (added alone, 8.2%).
The change itself is small (+377 cells in synthesis). Most of the patch is
the cones copied whole after the proof rounds, and the buffers that the
placement repair puts on copied cones, which were sized for synthesis'
estimates.

The 72 moved cells stay in their rows: 55 moved by one site (0.054 um),
13 by two, 3 by three and one by six (0.324 um). They are not moved by the
legalisations, which lock every unchanged cell. ``make
lane-eco-moved-probe`` runs a copy of the patch stage that counts the moved
cells after each step (``eco/lane/moved_probe.py`` writes the copy). We ran
it on the build of commit ``8e3b450`` with the last round's patch:

.. code-block:: text

   PROBE start: 0 unchanged cells moved
   PROBE after_removal: 0 unchanged cells moved
   PROBE after_new_cells_placed: 0 unchanged cells moved
   PROBE after_chains: 0 unchanged cells moved
   PROBE after_first_legalisation: 0 unchanged cells moved
   PROBE after_repair_design: 0 unchanged cells moved
   PROBE after_repair_timing: 57 unchanged cells moved
   PROBE after_second_legalisation: 57 unchanged cells moved

The placement repair puts its buffers and larger cells in place as it
goes, and shifts unchanged neighbours along the row to make room.
dont_touch keeps a cell's master and nets, not its place, and the cells
are PLACED, not LOCKED, while the repair runs. The other 15 moves come
from the last repair on the routed lane (12 hold buffers and 13 cells
resized among the new ones), where the unchanged cells are also only
dont_touch; one cell moved in both. Locking the unchanged cells during
both repairs as well would keep them in place. That is not done in 1.3,
whose layout is signed off with these moves, and stays for the next
change. The probe's own failure path was seen once: on the repair stage's
script, which lacks the patch's steps, it stops with "step not found".

Equivalence
-----------

``make lane-eco-equivalence`` proves the change in two steps, and both pass
(exit 0):

.. list-table::
   :header-rows: 1

   * - comparison
     - result
   * - netlist from the changed lane's final database (scan outputs off,
       ``scan_en`` held at 0) against the changed synthesized netlist,
       register by register
     - EQUIVALENT, mode strict
   * - the changed synthesized netlist against the changed RTL, as the
       lane's own check compares them
     - EQUIVALENT, mode replace

A direct comparison of the routed netlist with the RTL reference ended
INCONCLUSIVE after its 900 s budget, so we use the two steps. The
register-by-register job runs with the control rule off. The scan chains
make every flop a reader of its chain neighbour, which the synthesized
netlist lacks, and the checker counts that as a hazard.

Sign-off's own ``equiv`` check compares the layout with files.synth. On
the run of ``f9248cd`` it left 110 registers of unchanged logic undecided
(see below).

Lane targets
------------

.. list-table::
   :header-rows: 1

   * - target
     - release 1.2
     - changed lane
   * - setup at SS, func (sign-off's parasitics)
     - +30.5 ps
     - +33.3 ps
   * - hold at FF, func
     - +8.5 ps
     - +9.9 ps
   * - setup at FF, func
     - +287.6 ps
     - +285.6 ps
   * - hold at SS, func
     - +26.5 ps
     - +27.3 ps
   * - hold at SS and FF, shift
     - +26.5 / +8.5 ps
     - +27.3 / +9.9 ps
   * - routed utilization (54 ± 1%)
     - 53.94%, 7,753.7 um2
     - 54.87%, 7,888.2 um2
   * - scan chains
     - 1,172, 1,173, 1,173, 1,173
     - 1,181, 1,181, 1,181, 1,180
   * - scan enable tree, widest leaf
     - 24 pins
     - 32 pins (limit 32)
   * - abstract: size, 258 pins, 12 obstruction shapes
     - 
     - equal to release 1.2's (``make lane-eco-lef``)

``make lane-routed-check`` passes every floorplan and scan target. The LEF
comparison was seen to fail on a copy with one pin shape moved and on one
with pin directions changed.

Sign-off
--------

``make lane-signoff`` on the final layout (``-j 4``, 21 minutes) ended:

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 970 s
           error registers: 68 of 4723 registers' next states are undecided: u_filter.write_data[48], ...
   FAIL  record       13 of 15 items passed, 0 s
           fail cell_area_um2: 4664.5, recorded as 4530 (within 90.6)
           fail wire_length_um: 2.0421e+05, recorded as 1.7699e+05 (within 3.54e+03)
   SIGNOFF FAIL lane (not signed off): 27 passed; failed: record; open: equiv; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, among them slack, clocks, electrical, ir, drc,
lvs, rtl, gatesim, bench, coverage and mutants. The changed lane is not
signed off.

The record check compares with release 1.2's recorded figures, which the
change moves (cell area +3.0%, wire length +15.4%). Renewing them takes a
run with ``LANE_SIGNOFF_FLAGS=--record``, which was not made on this
layout.

The 68 undecided registers (``u_filter.write_data``, ``u_occasion.drift``
and ``rate_step``, ``u_scorer.smoothed``, ``u_tracker.angle_phi`` and
``update``) are none of them in the patch. Their logic is release 1.2's,
which the resynthesis builds differently, and most of it is arithmetic.
The next section removes that miss without touching the layout.

Synthesized netlist of record
-----------------------------

Sign-off's ``files.synth`` was the changed RTL synthesized afresh, so its
equiv check compared two different builds of the same arithmetic. After an
engineering change the synthesized netlist of record is the patched one, so
we now apply the same patch to release 1.2's synthesized netlist.
``eco/lane/patch_netlist.py`` reads the patch that the layout got
(``build/lane/eco/patch.tcl``) and writes
``build/lane/eco/synth_patched/tpmi_lane.v`` (``make lane-eco-record``).
Removed registers and cells leave, the copied cones and new registers come
in under the layout's names, and the changed endpoints take their new nets.
Nets that the patch takes from the routed lane are found in release 1.2's
netlist by name, or through the routed buffers to the register or port
behind them. There are no scan, buffers, sizes or places from the layout in
it:

.. code-block:: text

   removed registers: 46
   removed cells of synthesis: 837 of 869 in the routed patch
   cells without loads swept: 10
   copied cells: 1754
   new registers: 78
   changed endpoints: 213
   cells: 27971, flops: 4723, clock gates: 19

Its sha256 is ``d9e236df99ff751707c0d8c2bed6a3588b278ca10d01c3b8566eb12eec2d0a62``.
The other 32 removed cells are buffers that the layout added. ``signoff/lane.toml``
now names this netlist as ``files.synth``. ``make lane-eco-record-equivalence``
proves it against the changed RTL as the lane's own check does (mode
replace, release 1.2's synthesis stages as hints). It passed:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

The same target on a copy with one copied AND2 turned into an OR2 ended
NOT-EQUIVALENT (exit 1) and named that cell.

``signoff run signoff/lane.toml --only rtl,equiv,gatesim,size -j 4 --out
build/signoff/lane-equiv`` then gave the results below. The first run
failed equiv only because the ``lane:equiv:registers`` row in
``signoff/pending`` no longer matched a miss ("nothing fails under the
pending row"). We removed the row and ran the checks again:

.. list-table::
   :header-rows: 1

   * - check
     - ``files.synth`` from a fresh synthesis (``make lane-signoff``)
     - patched netlist of record
   * - equiv
     - OPEN, 68 of 4,723 registers undecided, 970 s
     - PASS, 6 of 6 items, 32 s
   * - rtl
     - PASS, 7 of 7 items, 1,011 s
     - PASS, 7 of 7 items, 336 s
   * - gatesim
     - PASS, 24 of 24 items
     - PASS, 24 of 24 items
   * - size (``synth_cells``)
     - PASS, 27,404
     - PASS, 27,966

In both runs the rtl check notes that 666 of its 14,611 compare points
(``u_filter.write_data`` and others) rest on 20,000 random cycles rather
than on a proof. The proof above covers the whole netlist.

Scan shift
----------

``make scan-shift-lane`` now reads a netlist written from the changed
lane's final database (``build/scan/final/tpmi_lane.v``), not release 1.2's
``6_final.v``. Flat timing takes the same netlist, which now matches the
lane's SPEF. The run passed:

.. code-block:: text

   tpmi_lane: 4723 scan flops, 0 on no chain
   chain 0: 1181 flops, 1205 inversions
   chain 1: 1181 flops, 1215 inversions
   chain 2: 1181 flops, 1207 inversions
   chain 3: 1180 flops, 1192 inversions
   SCAN PASS: 4 chains over 1437 cycles

Earlier run on ``f9248cd``
--------------------------

The first version of the change took three patch rounds (75, 98 and 100
changed endpoints), added 1,768 cells and removed 456 (7.3% of the lane),
and ended at +36.5 ps of setup and +10.8 ps of hold, 54.70% utilization,
with both equivalence steps passed. Its whole lane sign-off
(``make lane-signoff LANE_SIGNOFF_FLAGS=--record``, 17 minutes) failed on
equiv alone:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 757 s
           error registers: 110 of 4723 registers' next states are undecided: u_filter.write_data[40], ...
   SIGNOFF FAIL lane (not signed off): 27 passed; failed: equiv; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 110 registers (``u_filter.write_data``, ``u_occasion.drift``,
``u_tracker.angle_phi``, ``u_tracker.g_port[1].u_derotator.i_sin``,
``u_tracker.tag_slope``, ``u_tracker.update``) were none of them in that
patch. Their logic was release 1.2's, which the resynthesis builds
differently. Listing them under ``[[retimed]]`` left the same 110 undecided,
so that entry was taken out again. The run's renewal of ``runs/signoff.csv``
was not kept.

Later runs
----------

The gaps that this record listed at first were closed afterwards: the whole
lane sign-off ran on the changed lane with ``--record`` and passed, the
slice's two revisions were built on the changed lane's views with scan
shift, flat timing, hand-off and die checks, and the ``lane-eco-check``
target replaced ``lane-routed-check`` in ``make signoff``. The release run
of 1.3 (commit ``82da187``, ``make-signoff.rst``) repeats the rebuild of
release 1.2's lane, the patch and the repair from a clean checkout; its
``lane-eco-check`` output equals the figures above (2,514 added, 915
removed, 0 resized, 72 moved, 3,898 nets routed again, the LEF equal), and
the lane gave SIGNOFF PASS with ``--release`` at +34.2 ps of setup at SS
and +9.9 ps of hold at FF. ``change-1.3.rst`` gathers the change's record.

The CI targets ``lane-gpl-check``, ``lane-equivalence`` and ``early-lane``
still run on release 1.2's placed lane and RTL copies, since the change was
made after placement.
