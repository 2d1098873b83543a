Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row below is a fault that was shown with a failing case,
with the fix now in the specification and the test or run that covers it.
Rows DR-01 to DR-15 come from the first review of the plan. Rows R2-1 to
R2-4 come from a second review, R3-1 from the review of the lane
partition interface while the specification was written, and the RF rows
from the review of the revision at RTL freeze.

Test names are the benches' runs: ``lane/NAME`` is a lane bench case and
``slice/NAME`` a slice bench case (``tests/cases``). A run named in the last
column is one that exercises the case. Whether it passes is in the
README's status table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-01
     - The kit's 256x64 simulation model ORs a write into the old word, so a
       group blended from I = 0x12 to 0x0C reads back 0x1E, and every
       bit-exact run fails from a UE's second occasion.
     - serious
     - Own models of both macros with a true write (``tb/models``), used for
       RTL and netlist simulation and named as the macros' models in the
       sign-off configuration.
     - ``lane/basic``, ``lane/slots``, ``slice/workload`` (two or more
       occasions of one UE)
   * - DR-02
     - A UE's first occasion correlates against unwritten SRAM, and an X
       detector output poisons the slot for good.
     - serious
     - A per-slot valid bit. While it is clear the reference and the loop
       update are forced to zero and the filter overwrites. A beat dropped at
       a tap also clears its slot, because a closing row lost in the first
       occasion would leave its group unwritten behind a valid bit.
     - ``lane/basic`` (first occasion), ``slice/sparse`` (beats lost at a
       tap), gate-level runs from random and all-ones memory contents
   * - DR-03
     - Configuration and symbol count taken mid-occasion depend on arrival
       cycles.
     - serious
     - Each lane latches the committed configuration and its symbol count at
       an occasion's first row. The interface document states a guard
       window around every strobe.
     - ``lane/config_midway``, ``slice/config``
   * - DR-04
     - The slice testbench cannot drive a lane faster than the upstream
       pace, so it cannot show the lane's capacity.
     - serious
     - The lane bench drives rows as fast as ``row_ready`` allows and prints
       ``FIGURE occasion_cycles``. The slice workload prints
       ``FIGURE rows_per_us`` and fails on any drop.
     - ``lane/capacity``, ``slice/workload``
   * - DR-05
     - Back-to-back occasions of one UE overflow the tap while the lane
       writes back and reloads the slot's state.
     - serious
     - An 8-row lane FIFO, a state bypass for a repeated slot, and at most
       24 cycles of hold on a new occasion's first row.
     - ``slice/adjacent``, ``lane/capacity``
   * - DR-06
     - A strobe can commit half a packet, and a map change can split an
       occasion between two lanes.
     - serious
     - A strobe commits only complete packets. The router keeps a UE's lane
       and slot from its first beat to its last.
     - ``slice/config``
   * - DR-07
     - A reused slot inherits the previous UE's channel, state and
       precoder.
     - serious
     - Each map commit sends a clear mask to the lanes. A lane forgets a
       marked slot's history at its next occasion.
     - ``slice/config``, ``lane/slots``
   * - DR-08
     - An ingress reset alone leaves the core mid-packet and mid-occasion,
       and a short pulse can miss every ingress edge.
     - serious
     - Core-side flush on the ingress reset (parser, router, taps, lane
       abort), a packet start bit in the tag, and a minimum reset length of
       40 ns.
     - ``slice/resets``, ``lane/abort_and_restart``
   * - DR-09
     - Synchronous resets do not reach flops behind closed clock gates, so
       shadows keep random contents and the first strobe commits them.
     - serious
     - The domain's reset forces every clock gate open. Only shadows
       written since reset are committed.
     - four-state simulation from X, random-start gate-level runs
   * - DR-10
     - A readback has nowhere to wait while ``res_ready`` is low.
     - minor
     - A read is limited to the register file's 32 words, waits in a 32-word
       readback buffer, and is dropped whole and flagged when it does not
       fit. Waiting lane words take the next bus slot first.
     - slice bench run holding ``res_ready`` low across reads
   * - DR-11
     - The slice's IR share fails at 2.2 W/mm2 with point sources and thin
       M7 straps.
     - serious
     - Split of 0.6% to the lane and 2.4% to the slice, wide M8 and M9
       straps, M7 strap pairs on free tracks, bumps modelled as pads, and the
       slice's drop run at the floorplan.
     - slice IR run at the floorplan
   * - DR-12
     - The lane outline reaches 54% only before layout growth.
     - serious
     - The lane is sized on routed area and derived again from the first
       routed lane.
     - routed utilization held to 53 to 55% by ``make lane-routed-check``
   * - DR-13
     - After the cede the slice is no longer about 3 to 1.
     - serious
     - Base at about 2.91 to 1 so that the ceded revision is about 3.10 to 1.
     - slice outline check of both revisions
   * - DR-14
     - The plan's row delay rule fails at one port a cycle.
     - minor
     - Replaced by R2-2: a fixed three-row loop delay, which rules out
       ``P = 1``.
     - ``lane/capacity``
   * - DR-15
     - ``res_ready`` cannot be captured by a flop without presenting a word
       twice.
     - serious
     - ``res_ready`` drives the output register's load enable directly and
       the queue prefetches its next entry.
     - ``slice/adjacent`` with ``res_ready`` toggling every cycle, placed
       timing of that path
   * - R2-1
     - A tap with room for one beat drops the first beat of an occasion that
       follows another UE's last beat on the same lane in the next ingress
       cycle.
     - serious
     - Each tap holds two beats (four rows) and takes a beat while two rows
       are free.
     - ``slice/adjacent``
   * - R2-2
     - With ``P = 2`` the plan's loop closes in 12 cycles and the row rule
       holds the update for six rows, 24 cycles at the real row rate. A loop
       gain that is stable at the intended delay diverges.
     - serious
     - The row's sum is folded into the correlation so that the loop closes
       in 11 cycles, and the loop delay is three rows at any rate. The lane
       issues at most three rows per 11 cycles (3,872 cycles an occasion).
     - ``lane/capacity``, ``lane/basic``
   * - R2-3
     - A map change can put two UEs into one lane at once: the router keeps
       the old UE's lane until its last beat while a swapped UE starts
       there.
     - serious
     - A lane is occupied from an occasion's first beat to its last. A first
       beat for an occupied lane is dropped and counted as a conflict, and
       the interface document tells upstream not to send one.
     - ``slice/adjacent``
   * - R2-4
     - An unfinished write packet overwrites a complete one that waits for
       its strobe, so a strobe commits part of a packet or loses the
       complete one.
     - serious
     - A write's payload collects in a staging buffer and reaches the
       shadows only when its last beat is parsed. A flush discards it.
     - ``slice/config``, ``slice/resets``
   * - R3-1
     - With the UE left out of the row feed, the top had to label each
       lane result from a list of pending UEs. A slot remapped while its
       last result was still in the lane's pipeline gave that result the new
       UE.
     - serious
     - The row feed carries the UE, 118 bits in place of 112, and the lane
       labels its own results.
     - ``slice/config`` (remap right after an occasion)
   * - RF-01
     - A lane of 86.94 x 173.88 um, with the lane pitch and the die width
       rounded up to 0.432 um and the height rounded up to whole rows,
       gives a slice die of 777.600 x 267.570 um (208,062 um2), over the
       goal of 208,000 um2. The lane at 15,117 um2 had no room for one more
       row under its goal of 15,120.
     - serious
     - Goals of 15,150 um2 for the lane and 208,500 um2 for the slice. The
       height is rounded to the nearest row (777.6 x 267.3 um,
       207,852 um2). The outline check holds both goals at the floorplan.
     - ``make slice-check`` (``outline/lane_area``,
       ``outline/slice_area``) on both revisions, seen to fail on the first
       pass's lane LEF (``runs/slice-check.rst``)
   * - RF-02
     - The slice abstract blocks the reserved M7 tracks. The reservation is a
       routing blockage on every reserved track, which an abstract writer
       puts into the LEF as obstructions, and a bloated M7 covers the whole
       die.
     - serious
     - The abstract is written with each layer's real shapes and without
       the reservation's blockages. A check reads the abstract and fails if
       any reserved M7 track is obstructed.
     - ``make slice-abstract`` on the routed base revision (4,050 of 4,050
       reserved tracks free), seen to fail on an abstract with the
       blockages kept and on a bloated one (``runs/slice-abstract.rst``).
       ``make handoff`` runs the same check on both revisions' abstracts
       (ceded: 7,955 M7 obstructions, 4,050 of 4,050 reserved tracks free).
   * - RF-03
     - The hand-off timing views cover only the functional mode, at one
       corner's arrival. Views written from the functional constraints
       carry no arcs for the 80 scan pins, ``scan_en`` or ``scan_mode``,
       and one numeric SDC a mode is right at only one corner, since the
       port budgets count from the mean clock arrival (585, 430 and 340 ps
       at SS, TT and FF on the first tree).
     - serious
     - Each revision's hand-off folder has Liberty for scan shift beside the
       functional views, and stand-alone SDC whose budgets count from a
       reference pin inside the slice at the mean arrival, right at every
       corner.
     - ``make handoff``: the read-back of each folder in both modes at SS,
       TT and FF (every one of the 82 scan pins has an arc in each shift
       model), seen to fail on an SDC naming a missing port and on a cut
       SPEF (``runs/handoff.rst``)
   * - RF-04
     - The power sources go stale when the outline changes. At 777.6 x
       267.6 um the bump column at x = 780 and the row at y = 260 fall off
       the die, the committed file keeps points up to x = 787.5 and
       y = 269 that lie on no strap, and the north edge sits 37.6 um beyond
       the last pads.
     - serious
     - The bump array is centred on the die, and make derives it and the
       power sources from each revision's floorplan in every build,
       ``make signoff`` included. A pad off the die, a point on no strap of
       its net, or a committed file that differs from the derived one fails
       the build.
     - drop run at the floorplan of both revisions and
       ``make slice-power-sources`` (``runs/slice-floorplan-ir.rst``), seen
       to fail on the first pass's source file and on the base array over
       the ceded die. The drop at sign-off on the routed base revision passed
       at 1.17% (clean-checkout ``make signoff`` at ``a6dbf21``), and the
       ceded revision's, from its own bump array, at 1.17% (release run at
       ``f3c84dc``).
   * - RF-05
     - The ceded change re-routes too little. East-west wires of the beat
       bus, the row feeds and the result bus run up to the base revision's
       north edge, and 98 north pins move. Re-routing only the nets of moved
       cells leaves wires outside the new die, so routing, DRC and LVS fail.
     - serious
     - The change (``eco/ceded.tcl``) routes again every net with a wire or
       via above the new edge or within 1 um below it, every net of a moved
       pin and every net of a moved cell (7,282 nets in release 1.1). The rows stop one row
       below the new edge, so that no rail or cell pin reaches past it, and
       the grid's pins are cut at the die's edges. No shape may lie outside
       the die. Since release 1.1 the base revision follows the same rules:
       its core stops one row below the north edge, and one grid script
       cuts both revisions' straps and supply pins at the die.
     - ``make ceded-checks`` (``ceded-die``: DEF, database and GDS inside
       the die), seen to fail on the base revision (M9 pins, the top row
       and grid vias 9 to 23 nm past its edges) and on a DEF with one wire
       pushed past the edge (``runs/ceded-checks.rst``); the ceded
       revision's whole sign-off run in ``make signoff``. ``make
       die-checks``, a step of ``make signoff``, runs the same check on the
       lane and both revisions, and ``make handoff`` holds each abstract's
       pins and obstructions inside its box; both were seen to fail on
       release 1.0's base revision (``runs/die-check.rst``)
