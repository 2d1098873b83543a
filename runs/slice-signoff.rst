Slice sign-off runs
===================

``make slice-signoff`` runs the sign-off command on the routed base revision
(``build/slice/final``), with the lane as a hardened block from its own
routed views and GDS. We first ran the timing, layout and crossing groups
alone on each new layout, and the whole run once those were clean. A whole
run waits while ``build/signoff.lock`` exists and holds it while it runs.

Group runs
----------

The groups slack, electrical, clocks, sdc, constrained, exceptions,
crossings, routing, grid, ir, placement and macros take 15 to 22 minutes on
four jobs, most of it in the workload simulation that the power and drop
checks need.

The first run, on the first routed slice with the lane's placed-stage views,
failed on the scan pins and on two slews. ``runs/slice-route.rst`` has the
lines, the causes and the fixes. It also failed in exceptions::

    fail reasons: 2 of 18 exceptions have no reason (a comment of three words or more right above or after it, or -comment): set_false_path at constraints/slice_func.sdc:83, set_max_delay at constraints/slice_func.sdc:84

The crossing bounds stood in pairs under one comment, which counts for the
first line of a block only. Each exception of both modes now has its own
comment.

First whole run
---------------

The first whole run, on the layout with all port buffers, failed in four
checks that the group runs do not hold::

    fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": ing_tag[0], ing_tag[1], ing_tag[2], ing_tag[3]
    fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[32]
    fail registers: 1 of 14290 registers' next states differ from the synthesised netlist: u_readback.frame[467]
    fail registers: 1 of 14312 registers' next states differ from the RTL: u_readback.frame[467]

The tag bits 3:0 are reserved and sent as 0, so nothing reads them. They are
now listed with that reason.

The other three are one fault. Synthesis holds the eight top-level
``scan_out`` pins low until the stitch, and one tie net also drives the
constant input of ``u_readback.frame[467]``. The stitch moved the pin to
its chain's last flop but left the tie's net under the pin's name. The DEF
then held two nets of that name, and the sign-off command's import joined
them, so the register's constant input took the scan chain's data and the
pin got a second driver. The stitch now renames such a net
(``scan_out_39_tie``). Placement and timing did not change.

The run was stopped in DRC, after 93 of its 448 windows, so that the whole
run could be made on the mended layout. The gate-level runs of that run
all stopped on an assertion in the lane's tracker
(``tpmi_lane_tracker.sv`` line 368), which the working tree then held
without the guard for a random start state that was committed a few
minutes later. They say nothing about the slice's netlist.

Second whole run
----------------

Same layout with the renamed tie net, stopped in DRC after 64 minutes. The reserved tag bits and the
netlist faults are gone:

.. list-table::
   :header-rows: 1

   * - check
     - first whole run
     - second whole run
   * - structure
     - 4 of 6
     - 7 of 7
   * - equiv
     - 5 of 6
     - 6 of 6
   * - rtl
     - 5 of 6 (``frame[467]``)
     - 5 of 6 (``second_valid`` of the eight taps)
   * - crossings
     - 6 of 7
     - 6 of 7
   * - gatesim
     - 0 of 24 (tracker assertion)
     - 22 of 24 (case ``backlog``)
   * - drc
     - stopped at 93 of 448 windows
     - stopped at 194 of 448 windows
   * - every other check run
     - passed
     - passed

.. list-table:: Slack in the second whole run (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +34.6
     - +28.8
   * - func
     - TT
     - +159.4
     - +18.0
   * - func
     - FF
     - +219.6
     - +6.7
   * - shift
     - SS
     - +227.5
     - +28.8
   * - shift
     - FF
     - +524.3
     - +6.7

The static drop, with each lane at the 39.06 mW of its own run and the
bump points of ``signoff/slice_power.toml``, is 7.7 mV on VDD (1.10%) and
7.0 mV on VSS (1.00%), against the slice's 2.4%. The slice draws 327 mW.

The ``rtl`` and ``gatesim`` misses have one cause. The tap now holds a
beat's second row while its lane is not ready, and the RTL took that change
about an hour after the slice's netlist had been synthesized. Its registers
``second_valid`` differ, and the directed case ``backlog`` that tests the
change fails on the old netlist::

    fail registers: 8 of 14312 registers' next states differ from the RTL: g_tap[0].u_tap.second_valid, g_tap[1].u_tap.second_valid, ...
    fail synth/case=backlog,ready=always: fails from seed1, seed2, seed3, ones: BENCH FAIL (3 errors)

We synthesized and laid the slice out again from the current RTL (same
flow, routed in 4.5 minutes, 0 overflow, 0 violations, +6.1 ps of setup at
SS and +9.0 ps of hold at FF by our extraction) and ran the groups on it
again. On it ``rtl`` passes, with ``structure``, ``equiv``, ``slack``,
``electrical``, ``lvs``, ``routing``, ``grid``, ``ir`` and the constraint
checks, but the clock slew at TT came out 1.4 ps over the limit::

    fail slew/func/TT: 61.355 ps (at most 60), g_tap[0].u_tap.waiting[150]$_DFF_P_/CLK; 21 of 14290 pins over

The pins are a gated branch of a tap, where the tree builder's leaves had no
room to meet its own aim of 37.5 ps at SS. We then gave the builder an aim
of 45 ps (``tools/slice-tools.mk``). That tree met the slew but moved one
port register past the port skew limit::

    fail port_skew/func/SS/clk_core: 0.058034 ns (at most 0.05), u_status.stat_lane_busy[0]$_SDFF_PP0_/CLK at 0.6401, mean 0.582; 1 of 95 port registers over

There was no time for a third tree. The committed flow builds the second
one. Only ``clocks`` and ``slack`` ran on it (slack passes at every mode and
corner, +19.3 ps of setup at SS and +2.0 ps of hold at FF by our
extraction), so the other checks above rest on the layout before it, which
differs only in the clock tree and the repair behind it.

.. list-table::
   :header-rows: 1

   * - tree
     - clock slew at TT
     - port skew at SS
     - hold buffers
   * - builder's own aim (37.5 ps)
     - 61.4 ps, 21 pins over
     - met
     - 16,296
   * - aim of 45 ps
     - met
     - 58 ps, 1 register over
     - 14,476

Reset crossings
---------------

Both whole runs and every group run fail the reset crossing in the same
way::

    fail reset/rst_core_n: rst_core_n reaches g_beat_stage[1].u_beat_stage.u_beat_gate.u_icg.ENA, which is no flip-flop, ... and 1598 more

Each reset pin passes a scan bypass mux in ``tpmi_top_reset``
(``scan_mode ? rst_core_n : core_synced_n``). Synthesis treats the pin as
asynchronous and builds the mux so that a change of the pin cannot glitch
the output while the select shuts it out: an OA222 whose third term,
``rst_core_n | core_synced_n``, covers the hazard. With ``scan_mode`` at 0
the output equals ``core_synced_n`` whatever the pin does, but case analysis
cannot cut the third term, so the structural search follows the pin through
it into every register that the synchronized reset clears (1,601 endpoints
for the two pins). The other crossings pass: the Gray pointers and the
flag as synchronisers, the buffer entries as qualified words, the two reset
views between the domains as reset chains. The miss stays open. A bypass
cell that synthesis keeps as it is, behind a wrapper like the
synchronizers, would clear it, and needs a change of the reset block.

Not finished
------------

DRC did not finish in either whole run. The deck took 2 to 3 of the 448
windows a minute on four jobs, next to the other engineers' runs, so the
check needs some three hours. We stopped the second run at 194 windows. Those windows already hold markers of rules beyond
the stock set, all in the strip:

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - windows
   * - (blank name)
     - 11,188
     - 187
   * - GCUT.AUX.1
     - 405
     - 94
   * - M4.W.5
     - 70
     - 32
   * - M5.W.5
     - 34
     - 13
   * - V1.M2.EN.2
     - 17
     - 12
   * - M3.A.1, M2.A.1, M3.W.1, M2.S.2, M2.S.6
     - 8, 7, 3, 3, 3
     - 2 to 8 each

The router's own check found none of them, so they are rules that the
technology LEF does not give it, or shapes that the GDS merge adds. We have
not traced them. The first M5.W.5 and M4.W.5 markers lie at the foot of the
strip by ``u_lane0`` and in the channel beside it, near the lane's pins. The
levels check, which needs the lane's whole run to have passed on the same
GDS and RTL, did not run either. The lane's whole run passed, but the lane
RTL has changed since (assertions of the tracker, filter and scorer).

The DRC markers traced
----------------------

Each window's deck runs on the window and a margin of 0.6 um round it, and
the sign-off command counts only markers that touch the window itself. The
tally above read every marker of the 194 report files, margins included.
Each window's square was then matched to its file (the square that best
covers the file's cell outlines) and the markers held to it: of the rules
outside the stock set, none touches its window. The GCUT.AUX.1 markers lie
on DECAPx10 cells cut at the margin, whose gate shapes fall outside it; the
M4.W.5 and M5.W.5 markers are wire ends cut at the margin. The lane's own
report files hold the same rules (GCUT.AUX.1 46, M4.W.5 8, M5.W.5 2) and
its whole run passed DRC with none counted. So the markers were no fault of
the layout; the check needed only its time. The slice's whole run now gives
the deck one job a window on eleven jobs (``SLICE_SIGNOFF_JOBS``).

Third layout: kept bypass cells and a faster tree edge
------------------------------------------------------

Reset crossing. The reset block now builds each scan bypass from two kit
cells instanced in the RTL (``tpmi_top_reset_bypass``: an AO22 with its own
inverter on ``scan_mode``). The first layout with them still failed, with
1,170 endpoints in place of 1,601::

    fail reset/rst_core_n: rst_core_n reaches g_beat_stage[1].u_beat_stage.u_beat_gate.u_icg.ENA, which is no flip-flop, ... and 1167 more

Tracing the pin's fan-out in the routed database showed the core reset's
AO22 gone: timing repair at placement had remapped it with the gates behind
it into an OAI21 (``remap6566``) that takes the reset pin itself. The
floorplan hook now marks the ten bypass cells do-not-touch, and checks that
it found ten. On the next layout the crossing passes (``reset/rst_core_n``:
2 crossings, both into the synchronizer).

Port skew. With the builder's leaves aimed at 45 ps, the register
``u_status.stat_lane_busy[0]`` was clocked 58 ps after the port registers'
mean at SS (limit 50). Its clock path held a BUFx2 in the tree
(``clkbuf_9_1__f_clk_core``) with a 110 ps edge at SS into the next leaf
buffer, 70 ps and 73 ps for the two stages. Six tree cells of that tree had
an edge over 70 ps at SS, each a small cell driving one long wire. The step
after the tree now gives each tree cell with an edge over 70 ps at the slow
corner the next size of its kind (one cell on this layout). Port skew is
then 29 ps at SS, 21 ps at TT and 17 ps at FF, and the clock slew at TT
58.0 ps (limit 60).

.. list-table:: Group run of crossings, clocks and slack on the third layout
   :header-rows: 1

   * - check
     - second layout
     - third layout
   * - ``reset/rst_core_n``
     - 1,601 endpoints
     - pass, 2 crossings
   * - port skew at SS, ``clk_core``
     - 58.0 ps
     - 29.3 ps
   * - clock slew at TT
     - met (aim 45)
     - 58.0 ps
   * - setup at SS
     - +19.3 ps (flow's extraction)
     - +43.4 ps
   * - hold, worst corner
     - +2.0 ps at FF (flow's extraction)
     - +3.8 ps (shift, FF); +4.8 ps func FF

The flow's own extraction gave +39.2 ps of setup at SS and +3.6 ps of hold
at FF on the same layout. Hold at FF is the thinnest margin of the slice.
