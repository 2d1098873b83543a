make signoff from a clean checkout
==================================

``make signoff`` builds both levels from a clean checkout to GDS and runs
the whole sign-off run of each level and the project's own checks, each
step whatever the one before gave. Each run below was made in a fresh
clone with ``build/`` linked to an empty folder and an empty ``HOME``, with
``make signoff SLICE_SIGNOFF_JOBS=11`` (the slice's DRC windows run one a
job). ``build/signoff/steps.txt`` lists each step's result and time.

Build record
------------

The last step, ``build-record``, writes ``build/signoff/build-record.txt``
so that a rebuild elsewhere can be compared with the run stage by stage.
The record holds:

- the date, the commit of the checkout (full hash and ``git describe``) and
  whether its tree is clean, and the thread counts that the flow pins
- the machine: CPU model, logical cores, memory, kernel and OS release,
  and one digest over the platform's files
- the version of every tool, each from its own version command (the
  synthesis, router, simulator, equivalence checker and sign-off command,
  OpenROAD, sta, Yosys, KLayout, Verilator, Icarus, the C compiler, make and
  Python), listed in ``tools/README.rst``
- the sha256 of each stage's main output, in flow order: the lane's
  synthesized netlist, floorplan, global placement (database and DEF),
  placement, clock tree, global route and route databases, its final
  database, DEF, GDS, SPEF and netlist, its LEF and Liberty views and its
  scan shift; the same for the base slice, with its flat timing; the ceded
  revision's floorplan, the four databases of the engineering change and
  its final files, scan shift and flat timing; and every file of the
  hand-off folders, the slice's LEF and Liberty views of each revision
  among them

GDS and SPEF carry the time they were written, so the record digests them
with it cleared (the dates of the BGNLIB and BGNSTR records, the
``*DATE`` line). The flat timing reports name the clone's absolute path to
its SPEF, which the record writes as ``build/``. Each hand-off folder's
``SHA256SUMS`` is left out, since it sums the dated files. The databases,
DEF, netlists, Liberty, LEF and SDC carry no date and are digested as they
stand. The step fails when a stage output is missing, and for no other
reason. A tool that is not found is written as such. A stage that a build
leaves out on purpose is named with its reason in ``BUILD_RECORD_ABSENT``
(for example ``BUILD_RECORD_ABSENT="handoff.ceded=no ceded revision"``) and
written as absent, which no stage of ``make signoff`` is.

Two records, two build folders, or one of each are compared with::

    make build-record-compare BUILD_RECORD_A=tools/release-1.2-build-record.txt BUILD_RECORD_B=build

Where both sides are records, the machine and tool lines that differ come
first. Each stage is then printed as the same, differing (with the files
and the first 12 digits of both digests) or with files missing on one
side, and the last lines give the first stage that differs and the list of
those that do. The target fails when a stage differs or an output is
missing on either side. ``BUILD_RECORD_ONLY=lane,slice.final`` limits the
comparison to those stages, for a rebuild of part of the flow. Release
1.2's record and what it was compared with are in ``runs/build-record.rst``.

First run, commit ``a1bf1a7``
-----------------------------

.. list-table::
   :header-rows: 1

   * - step
     - result
     - seconds
   * - lane-gpl-check (lane to global placement, its targets)
     - passed
     - 18
   * - lane-signoff (whole run)
     - passed, SIGNOFF PASS
     - 895
   * - lane-final-views
     - passed
     - 10
   * - four-state
     - passed
     - 0
   * - scan-shift-lane
     - passed
     - 1
   * - slice-check (both revisions' targets)
     - passed
     - 33
   * - slice-signoff (slice to GDS, whole run)
     - failed, SIGNOFF FAIL
     - 2,723
   * - scan-shift-slice
     - passed
     - 4
   * - flat-timing
     - passed
     - 38

The lane's run: ``SIGNOFF PASS lane: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``. Setup +39.4 ps at SS, hold +33.5 ps at
SS and +10.9 ps at FF, static drop 0.55%, utilization 50.7%, 89.64 x 179.28
um (16,071 um2), 27,027 synthesized cells, lines 97.9%, branches 96.4%,
mutants 90% and 90% in control. The lane's DEF is byte for byte that of the
working build.

The slice's run: ``SIGNOFF FAIL slice (not signed off): 27 passed; failed:
drc, record; not applicable: frozen, antenna, rebuilt, goals, faults``.
Every timing, clock, crossing, electrical, equivalence, gate-level, LVS,
grid, drop, power and level check passed::

    fail rule/V7.M7.EN.1: 288 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (226.96, 273.48) in tpmi_slice, (222.35, 273.48) in tpmi_slice, (222.54, 273.48) in tpmi_slice and 285 more; stock blocks have none
    error run: runs/signoff.csv has no row for slice: run once with --record, and commit it

DRC ran on all 448 drawn windows in 41 minutes. Every V7.M7.EN.1 marker
lies at y = 273.48, at the top M8 strap: the grid builder trimmed each M7
strap at that strap's top edge, so the last V7 cut kept 9 nm of M7 above it
and none beside it (the strap is as wide as the cut). The window margins
hold the other rules that the earlier tally counted, and none of them
counted. Commit ``831b9d3`` runs the M7 straps to the die's edges, and the
next run records the slice's figures (``SLICE_SIGNOFF_FLAGS=--record``).

Slice figures of this run: setup +43.4 ps at SS, hold +3.8 ps (shift, FF)
and +4.8 ps (func, FF), port skew 29.3 ps at SS, clock slew 58.0 ps at TT,
static drop 1.10% (7.7 mV), 327 mW, 32,255 synthesized cells and 60,892
placed in the top, 248,422 cells at all levels, lines 98.5%, branches
96.8%, mutants 86.7% and 80% in control. Flat timing across the hierarchy:
setup +58.1 ps and hold +34.2 ps at the worst lane boundary. Scan shift: 40
chains traced, 0 faults.

Second run, commit ``831b9d3``
------------------------------

Same procedure, with ``SLICE_SIGNOFF_FLAGS=--record`` so that the slice's
run wrote its figures to ``runs/signoff.csv`` (committed from that clone).

.. list-table::
   :header-rows: 1

   * - step
     - result
     - seconds
   * - lane-gpl-check
     - passed
     - 25
   * - lane-signoff
     - passed, SIGNOFF PASS
     - 1,066
   * - lane-final-views
     - passed
     - 14
   * - four-state
     - passed
     - 1
   * - scan-shift-lane
     - passed
     - 2
   * - slice-check
     - passed
     - 47
   * - slice-signoff
     - passed, SIGNOFF PASS
     - 3,056
   * - scan-shift-slice
     - passed
     - 3
   * - flat-timing
     - passed
     - 34

::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 2671 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, goals, faults, record
    PASS 40 chains traced, 0 faults

The lane's figures equal the first run's. The slice's: setup +43.4 ps at
SS, hold +7.7 ps at SS and +4.8 ps at FF (func and shift), port skew 29.3
ps at SS (``u_status.stat_flags[6]``), clock slew 58.0 ps at TT
(``g_tap[1].u_tap.waiting[170]``), static drop 1.10% (7.7 mV), 327 mW, DRC
0 markers outside the stock rules on 448 windows (557,164 stock markers
not judged), lines 98.5%, branches 96.9%, mutants 86.7% and 75% in
control. The level check found the lane's whole run passed
(``build/signoff/lane/report.json says PASS``). Flat timing: setup +58.1
ps out of the lanes at SS, hold +34.4 ps into the lanes in shift at FF,
+37.7 ps in func at FF.

The record check is N/A in a run that writes the figures; the next whole
run of each level compares its figures with these rows.

Third run, commit ``a6dbf21``
-----------------------------

The third run builds the lane on its outline at 54% (86.94 x 173.88 um),
the slice around it (777.6 x 267.3 um), the designed top clock tree, the
scan chains in order of clock branch, the last repair on extracted wires,
and the top with the tap's slot clear. It ran with
``LANE_SIGNOFF_FLAGS=--record SLICE_SIGNOFF_FLAGS=--record`` and
``SLICE_SIGNOFF_JOBS=11``, and every step passed.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - seconds
   * - lane-gpl-check
     - passed
     - 13
   * - lane-signoff (lane to GDS, whole run)
     - passed, SIGNOFF PASS
     - 740
   * - lane-routed-check (utilization and die area on the routed lane)
     - passed
     - 0
   * - lane-final-views
     - passed
     - 9
   * - lane-clock-report
     - passed
     - 4
   * - four-state
     - passed
     - 0
   * - scan-shift-lane
     - passed
     - 1
   * - slice-check (targets of both revisions, power sources)
     - passed
     - 32
   * - slice-signoff (slice to GDS, whole run)
     - passed, SIGNOFF PASS
     - 2,366
   * - scan-shift-slice
     - passed
     - 3
   * - flat-timing
     - passed
     - 34

::

    SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS sources/derived: signoff/slice_power.toml equals the bump points of the base floorplan
    PASS  goals        2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2146 s
            note: the deck ran on 422 of the die's 2106 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS slice: 30 passed; not applicable: frozen, antenna, faults, record
    PASS 40 chains traced, 0 faults
    PASS hold out of the lanes: worst slack 24.0 ps, u_lane7/u_result.result_data[61]$_DFFE_PP_/QN to g_result_stage[7].u_result_stage.out_word[61]$_DFF_P_/D

The lane: setup +30.5 ps at SS, hold +26.5 ps at SS and +8.5 ps at FF,
static drop 0.55%, utilization 53.94%, die 15,117 um2 (goal 15,150), port
skew 7.5 ps, clock slew 32.4 ps at TT, 27,027 synthesized cells, lines 97.9%,
branches 96.4%, mutants 90% and 90% in control.

The slice: setup +37.9 ps at SS, hold +31.5 ps at SS, +25.7 ps at TT and
+15.6 ps at FF (func and shift alike), port skew 27.7 ps at SS, clock skew
72 ps, clock slew 46.5 ps at TT, static drop 1.17% (8.2 mV), 328.6 mW, die
207,852 um2 (goal 208,500), 1,474.6 rows/us in the workload (goal 1,474),
DRC 0 markers outside the stock rules on 422 windows (539,296 stock markers
not judged), LVS clean, 32,698 synthesized cells and 49,760 placed in the
top, lines 98.5%, branches 97.0%, mutants 86.7% and 80% in control. Flat
timing across the hierarchy: setup +49.6 ps out of the lanes at SS, hold
+24.0 ps out of the lanes at FF. The slice's routed DEF is byte for byte
that of the working build. Both levels' figures are recorded in
``runs/signoff.csv``.

First release attempt, commit ``17b02d2``
-----------------------------------------

The first ``make signoff`` with the ceded revision and release runs,
``make signoff SLICE_SIGNOFF_JOBS=11 LANE_SIGNOFF_FLAGS=--record
SLICE_SIGNOFF_FLAGS=--record CEDED_SIGNOFF_FLAGS=--record``, stopped every
sign-off run at once and the four-state step:

::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
    File "tools/sim/bench.py", line 20, in design_of
    KeyError: 'design'

A release run compares its figures with ``runs/signoff.csv`` and refuses
``--record``. The lane and base slice rows of the third run still hold,
since both layouts are built again byte for byte, but the ceded revision
had none. Its whole run without ``--release`` and with ``--record`` passed
in the working build (``SIGNOFF PASS slice_ceded: 31 passed``) and wrote its
row, committed as ``f3c84dc``. The four-state runner read the design file
from the slice's configuration, which now takes it from the shared settings
file, and it follows the includes since. Every other step passed: the
lane's and the slice's flows, the engineering change, the ceded revision's
own checks, scan shift and flat timing of both revisions, and both hand-off
folders with their read-back.

Release run, commit ``f3c84dc`` (release 1.0)
---------------------------------------------

``make signoff SLICE_SIGNOFF_JOBS=11`` in a fresh clone, with ``build/``
linked to an empty folder and an empty ``HOME``. Every sign-off run used
``--release``, and every step passed in 105 minutes.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - seconds
   * - lane-gpl-check
     - passed
     - 16
   * - lane-signoff (lane to GDS, whole run)
     - passed, SIGNOFF PASS
     - 859
   * - lane-routed-check, lane-final-views, lane-clock-report
     - passed
     - 16
   * - four-state, scan-shift-lane
     - passed
     - 3
   * - slice-check
     - passed
     - 37
   * - slice-signoff (base revision to GDS, whole run)
     - passed, SIGNOFF PASS
     - 2,460
   * - scan-shift-slice, flat-timing
     - passed
     - 33
   * - eco-ceded (the engineering change)
     - passed
     - 110
   * - ceded-checks
     - passed
     - 68
   * - ceded-signoff (whole run)
     - passed, SIGNOFF PASS
     - 2,468
   * - scan-shift-ceded, flat-timing-ceded
     - passed
     - 60
   * - handoff (both folders, read back)
     - passed
     - 188

::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS slice: 31 passed; not applicable: frozen, antenna, faults
    PASS  frozen       5 of 5 items passed, 257 s
            note: pins: frozen.except allows 98 changes
    PASS  drc          3 of 3 items passed, 2442 s
            note: the deck ran on 406 of the die's 2028 windows; --seed draws others
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS slice_ceded: 32 passed; not applicable: antenna, faults
    PASS abstract/m7_reserved: all 4050 reserved tracks free of obstructions

The lane and the base slice gave the third run's figures again, and their
routed DEFs equal the working build's byte for byte, as does the ceded
revision's. The ceded revision: setup +36.6 ps at SS, hold +32.6 ps at SS,
+15.2 ps at FF (func) and +11.5 ps at FF (shift), port skew 26.2 ps, clock
skew 73 ps, clock slew 46.5 ps at TT, static drop 1.17% (8.2 mV), 328.8 mW,
die 777.6 x 251.1 um (195,255 um2, 3.097 to 1), DRC 0 markers outside the
stock rules on 406 windows, LVS clean, 49,773 cells placed in the top,
lines 98.5%, branches 96.8%, mutants 86.7% and 80% in control. Flat timing
of the ceded revision: setup +48.6 ps out of the lanes at SS, hold +11.1 ps
over the flat slice at FF. The record check compared every
revision's figures with ``runs/signoff.csv``, which the run left unchanged.
The DRC deck, as in every run, covers a fifth of the die's windows.

Release run, commit ``3d4dbf9`` (release 1.1)
---------------------------------------------

``make signoff SLICE_SIGNOFF_JOBS=10`` in a fresh clone, with ``build/``
linked to an empty folder and an empty ``HOME``. Every sign-off run used
``--release``, and every step passed in 122 minutes. The slice runs
compared their figures with the record that commit ``aec700d`` wrote from
runs of the checks whose figures moved (placement, routing, power, slack,
bench), beside a lane run that passed whole.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - seconds
   * - lane-gpl-check
     - passed
     - 18
   * - lane-signoff (lane to GDS, whole run)
     - passed, SIGNOFF PASS
     - 927
   * - lane-routed-check, lane-final-views, lane-clock-report
     - passed
     - 15
   * - four-state, scan-shift-lane
     - passed
     - 2
   * - slice-check
     - passed
     - 39
   * - slice-signoff (base revision to GDS, whole run)
     - passed, SIGNOFF PASS
     - 3,220
   * - scan-shift-slice, flat-timing
     - passed
     - 34
   * - eco-ceded (the engineering change)
     - passed
     - 96
   * - die-checks (lane and both revisions)
     - passed
     - 58
   * - ceded-checks
     - passed
     - 52
   * - ceded-signoff (whole run)
     - passed, SIGNOFF PASS
     - 2,582
   * - scan-shift-ceded, flat-timing-ceded
     - passed
     - 46
   * - handoff (both folders, abstracts inside their boxes, read back)
     - passed
     - 248

::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 2713 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS slice: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS slice_ceded: 32 passed; not applicable: antenna, faults
    PASS lef/outside: 7624 pin shapes and 2791072 obstructions of tpmi_slice within its 777.6 x 267.3 um box
    PASS lef/outside: 7364 pin shapes and 2646001 obstructions of tpmi_slice within its 777.6 x 251.1 um box

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - base revision
     - ceded revision
   * - setup at SS
     - +16.7 ps
     - +16.7 ps
   * - hold at FF, func and shift
     - +10.6 ps
     - +9.7 ps
   * - port skew at SS
     - 28.8 ps
     - 27.5 ps
   * - clock skew, clock slew at TT
     - 94 ps, 54.6 ps
     - 93 ps, 54.8 ps
   * - static drop
     - 1.17% (8.2 mV)
     - 1.17% (8.2 mV)
   * - power in the workload
     - 328.5 mW
     - 328.6 mW
   * - DRC markers outside the stock rules, LVS
     - 0, clean
     - 0, clean
   * - cells placed in the top
     - 47,785
     - 47,789 (4 added, 4 resized, 4,401 moved)
   * - coverage, lines and branches
     - 98.7%, 97.5%
     - 98.7%, 97.5%
   * - mutants, all and control
     - 86.7%, 85%
     - 86.7%, 85%
   * - hand-off read-back, worst setup at SS and hold at FF
     - +16.5 ps, +10.6 ps
     - +16.6 ps, +9.8 ps

The lane gave release 1.0's figures again. Every slice figure equals the
record runs' and the working build's. The surviving mutants are 10, 11, 12,
21, 103, 104 and 106, as in 1.0. The DRC deck, as in every run, covers a
fifth of the die's windows.

Release run, commit ``63bec8a`` (release 1.2)
---------------------------------------------

``make signoff SLICE_SIGNOFF_JOBS=10`` in a fresh clone, with ``build/``
linked to an empty folder and an empty ``HOME``. Every sign-off run used
``--release``, and every step passed in 138 minutes. The slice runs
compared their figures with the record that commit ``63bec8a`` itself
carries, written from runs of the checks whose figures moved (placement,
routing, power, slack, levels) on a working build of the same scripts,
beside a lane run that passed whole.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - seconds
   * - lane-gpl-check
     - passed
     - 21
   * - lane-signoff (lane to GDS, whole run)
     - passed, SIGNOFF PASS
     - 1,028
   * - lane-routed-check, lane-final-views, lane-clock-report
     - passed
     - 25
   * - four-state, scan-shift-lane
     - passed
     - 2
   * - slice-check
     - passed
     - 45
   * - slice-signoff (base revision to GDS, whole run)
     - passed, SIGNOFF PASS
     - 3,827
   * - scan-shift-slice, flat-timing
     - passed
     - 61
   * - eco-ceded (the engineering change)
     - passed
     - 286
   * - die-checks (lane and both revisions)
     - passed
     - 92
   * - ceded-checks
     - passed
     - 73
   * - ceded-signoff (whole run)
     - passed, SIGNOFF PASS
     - 2,505
   * - scan-shift-ceded, flat-timing-ceded
     - passed
     - 50
   * - handoff (both folders, abstracts inside their boxes, read back)
     - passed
     - 257

::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 3090 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS slice: 31 passed; not applicable: frozen, antenna, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS slice_ceded: 32 passed; not applicable: antenna, faults
    PASS lef/outside: 7624 pin shapes and 2717705 obstructions of tpmi_slice within its 777.6 x 267.3 um box
    PASS lef/outside: 7364 pin shapes and 2559276 obstructions of tpmi_slice within its 777.6 x 251.1 um box

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - base revision
     - ceded revision
   * - setup at SS
     - +38.8 ps
     - +45.5 ps
   * - hold at FF, func and shift
     - +12.0 ps
     - +12.0 ps
   * - port skew at SS, func
     - 17.1 ps
     - 17.2 ps
   * - clock skew, clock slew at TT
     - 77 ps, 59.8 ps
     - 77 ps, 59.8 ps
   * - static drop
     - 1.17% (8.2 mV)
     - 1.17% (8.2 mV)
   * - power in the workload, the top's clock
     - 328.1 mW, 5.38 mW
     - 328.2 mW, 5.39 mW
   * - DRC markers outside the stock rules, LVS
     - 0, clean
     - 0, clean
   * - cells placed in the top
     - 43,992
     - 44,003 (11 added, 22 resized, 3,485 moved)
   * - coverage, lines and branches
     - 98.7%, 97.5%
     - 98.7%, 97.5%
   * - mutants, all and control
     - 86.7%, 85%
     - 86.7%, 85%
   * - hand-off read-back, worst setup at SS and hold at FF
     - +40.1 ps, +12.1 ps
     - +43.2 ps, +12.1 ps

The lane gave release 1.0's figures again. Every slice figure equals the
record runs' and the working build's, and the flow's own final reports of
this run equal those of the working build to the tenth of a picosecond.
The hand-off read-back picks its reference registers with all three
corners loaded, so its setup at SS reads 1.3 ps more than sign-off's in
the base revision and 2.3 ps less in the ceded one; hold agrees within
0.1 ps.
The surviving mutants are 10, 11, 12, 21, 103, 104 and 106, as in 1.0. The
DRC deck, as in every run, covers a fifth of the die's windows.


Release attempts of 1.3
-----------------------

Two clean-checkout runs came before the release run of 1.3. Both used
``make signoff SLICE_SIGNOFF_JOBS=10`` in a fresh clone with ``build/``
linked to an empty folder and an empty ``HOME``.

Commit ``524de65``. Every step ran; all passed but the last two:

.. code-block:: text

   lane-signoff passed 1309 s      SIGNOFF PASS lane: 29 passed
   slice-signoff passed 3732 s     SIGNOFF PASS slice: 31 passed
   ceded-signoff passed 2917 s     SIGNOFF PASS slice_ceded: 32 passed
   handoff failed 156 s
   build-record failed 18 s

The hand-off read-back of the lane printed four warnings in its SPEF step
(``[WARNING STA-0106] NULL stands for nothing``) and failed on them: two
full adders that the lane change copied in leave their unused sum output
without a net, and the step asked the timer for the loads of that missing
net. The build record then failed, since the hand-off folders were not
written. The read-back now counts an output with no net as driving
nothing (commit ``82da187``); rerun on that build, ``make handoff`` and
``make build-record`` passed. The run also showed that the release bench
lists, which a release runs without the extra bench, caught fewer control
mutants than release 1.2 (lane 85%, base slice 75%, ceded slice 80%, against
90%, 85% and 85%), which the series and backlog_groups cases and the
slice's longer tool time answer (``bench-open-items.rst``). Every figure of
its layouts equals the release run's below.

Commit ``80927a6``. It ran beside the end of the run above and a
non-release DRC and LVS run of the ceded revision, and the kernel's
out-of-memory killer ended its base slice sign-off (14 GB) when three
sign-off runs shared the machine's 47 GB. We stopped the run; its lane sign-off had
passed with 90% of mutants and 90% in control. Release runs are made one at
a time since.


Release run, commit ``82da187`` (release 1.3)
---------------------------------------------

``make signoff SLICE_SIGNOFF_JOBS=10`` in a fresh clone, with ``build/``
linked to an empty folder and an empty ``HOME``, with no other sign-off run
on the machine (a hand-off rerun of the attempt above shared its first
five minutes).
Every sign-off run used ``--release``, and every step passed in 152
minutes. The lane's steps build release 1.2's lane from its RTL copies and
make the change on it (``lane-signoff`` includes both). The slice runs
compared their figures with ``runs/signoff.csv`` as that commit carries it.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - seconds
   * - lane-gpl-check
     - passed
     - 20
   * - lane-signoff
     - passed
     - 1,501
   * - lane-eco-check
     - passed
     - 138
   * - lane-final-views
     - passed
     - 1
   * - lane-clock-report
     - passed
     - 4
   * - four-state
     - passed
     - 1
   * - scan-shift-lane
     - passed
     - 3
   * - slice-check
     - passed
     - 48
   * - slice-signoff
     - passed
     - 3,524
   * - scan-shift-slice
     - passed
     - 5
   * - flat-timing
     - passed
     - 50
   * - eco-ceded
     - passed
     - 455
   * - die-checks
     - passed
     - 75
   * - ceded-checks
     - passed
     - 66
   * - ceded-signoff
     - passed
     - 2,801
   * - scan-shift-ceded
     - passed
     - 7
   * - flat-timing-ceded
     - passed
     - 50
   * - handoff
     - passed
     - 320
   * - build-record
     - passed
     - 25

::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS slice: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS slice_ceded: 32 passed; not applicable: antenna, faults
    PASS lef/outside: 7624 pin shapes and 2680966 obstructions of tpmi_slice within its 777.6 x 267.3 um box
    PASS lef/outside: 320 pin shapes and 12 obstructions of tpmi_lane within its 86.94 x 173.88 um box
    PASS lef/outside: 7364 pin shapes and 2532122 obstructions of tpmi_slice within its 777.6 x 251.1 um box
    PASS lef/outside: 320 pin shapes and 12 obstructions of tpmi_lane within its 86.94 x 173.88 um box

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - lane
     - base revision
     - ceded revision
   * - setup at SS
     - +34.2 ps
     - +42.0 ps
     - +43.3 ps
   * - hold at FF, func and shift
     - +9.9 ps
     - +13.3 ps
     - +11.6 ps
   * - port skew at SS, func
     - 9.3 ps
     - 12.5 ps
     - 11.8 ps
   * - clock skew, clock slew at TT
     - 34.0 ps, 51.0 ps
     - 51.9 ps, 30.1 ps
     - 54.3 ps, 38.0 ps
   * - static drop
     - 0.55%
     - 1.18% (8.2 mV)
     - 1.18% (8.2 mV)
   * - power in the workload, clock
     - 39.37 mW, 1.49 mW
     - 330.06 mW, top's clock 5.03 mW
     - 330.15 mW, top's clock 5.05 mW
   * - DRC markers outside the stock rules, LVS
     - 0, clean
     - 0, clean
     - 0, clean
   * - cells placed
     - 32,224
     - 42,962 in the top
     - 43,041 in the top (79 added, 21 resized, 4,673 moved)
   * - coverage, lines and branches
     - 98.5%, 97.1%
     - 98.9%, 98.0%
     - 98.9%, 98.0%
   * - mutants, all and control
     - 90%, 90%
     - 90%, 85%
     - 90%, 85%
   * - hand-off read-back, worst setup at SS and hold at FF
     -
     - +40.5 ps, +12.4 ps
     - +42.0 ps, +11.1 ps

The layouts' figures equal those of the attempt on ``524de65`` above, and
its build record has the same digests as that run's at every one of the 37 stages (``make build-record-compare``). The hand-off read-back picks its reference registers with
all three corners loaded, so its setup at SS reads 1.5 ps under sign-off's
in the base revision and 1.3 ps in the ceded one, and hold at FF 0.9 and
0.5 ps under. The DRC deck, as in every run, covers a fifth of the die's
windows.


Release run, commit ``09e8ecc`` (release 1.4)
---------------------------------------------

``make signoff SLICE_SIGNOFF_JOBS=10`` in a fresh clone, with ``build/``
linked to an empty folder and an empty ``HOME``, with no other sign-off run
on the machine; the top rehearsal's DRC (``make metal-eco-top``, its own
folder) shared its first 56 minutes. Every sign-off run used
``--release``, and every step passed in 148 minutes. The lane's steps lay
the lane out from its RTL with its spares and check it against 1.3's
abstract and its RTL (``lane-check``), then run the lane's metal-only
rehearsal and its checks (``metal-patch-check``, ``metal-eco-lane``). The
slice runs compared their figures with ``runs/signoff.csv`` as that commit
carries it. ``signoff lock`` in the clone passed afterwards.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - seconds
   * - lane-gpl-check
     - passed
     - 21
   * - lane-signoff
     - passed
     - 979
   * - lane-check
     - passed
     - 37
   * - lane-final-views
     - passed
     - 0
   * - lane-clock-report
     - passed
     - 5
   * - metal-patch-check
     - passed
     - 115
   * - metal-eco-lane
     - passed
     - 420
   * - four-state
     - passed
     - 1
   * - scan-shift-lane
     - passed
     - 2
   * - slice-check
     - passed
     - 37
   * - slice-signoff
     - passed
     - 3,389
   * - scan-shift-slice
     - passed
     - 3
   * - flat-timing
     - passed
     - 40
   * - eco-ceded
     - passed
     - 268
   * - die-checks
     - passed
     - 64
   * - ceded-checks
     - passed
     - 65
   * - ceded-signoff
     - passed
     - 2,973
   * - scan-shift-ceded
     - passed
     - 6
   * - flat-timing-ceded
     - passed
     - 55
   * - handoff
     - passed
     - 354
   * - build-record
     - passed
     - 28

::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PARTIAL lane_metal_rehearsal (not signed off): 2 passed; not run: lock, design, bench, ...
    SIGNOFF PASS slice: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS slice_ceded: 32 passed; not applicable: antenna, faults
    LOCK PASS

The rehearsal's line is its DRC and LVS (``--only drc,lvs``), both passed.

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - lane
     - base revision
     - ceded revision
   * - setup at SS
     - +34.2 ps
     - +44.1 ps
     - +40.5 ps
   * - hold at FF, func and shift
     - +11.3 ps
     - +12.0 ps
     - +12.5 ps
   * - port skew at SS, func
     - 9.7 ps
     - 19.3 ps
     - 18.8 ps
   * - clock skew, clock slew at TT
     - 39.7 ps, 34.3 ps
     - 67.0 ps, 30.3 ps
     - 75.8 ps, 30.4 ps
   * - static drop
     - 0.55%
     - 1.18% (8.3 mV)
     - 1.18% (8.3 mV)
   * - power in the workload, clock
     - 39.32 mW, 1.47 mW
     - 330.42 mW, top's clock 5.67 mW
     - 330.50 mW, top's clock 5.68 mW
   * - DRC markers outside the stock rules, LVS
     - 0, clean
     - 0, clean
     - 0, clean
   * - cells placed
     - 31,459 (450 spares)
     - 44,434 in the top (1,350 spares)
     - 44,616 in the top (182 added, 56 resized, 4,601 moved)
   * - coverage, lines and branches
     - 98.5%, 97.1%
     - 98.9%, 98.0%
     - 98.9%, 98.0%
   * - mutants, all and control
     - 90%, 95%
     - 90%, 85%
     - 90%, 80%
   * - hand-off read-back, worst setup at SS and hold at FF
     -
     - +45.0 ps, +12.0 ps
     - +41.7 ps, +12.5 ps
   * - metal-only rehearsal of the lane
     - 6 spares, 18 nets, setup +34.1 to +34.1 ps, hold +11.3 to +11.4 ps, XOR 0, proved equal, DRC and LVS pass
     -
     -

The lane's and the base revision's layouts have the digests of the builds
that recorded their figures before the release (``build-record.rst``,
"Release 1.4's record"). The ceded control draw caught 80% against 1.3's
85%, with a new mutant 109 that survived (README, "What is closed and
what is open"). The hand-off read-back times each corner in a run of its
own; its setup at SS reads 0.9 ps above sign-off's in the base revision
and 1.2 ps in the ceded one, and hold at FF equals it. The DRC deck, as in
every run, covers a fifth of the die's windows.

Release 1.5 runs
----------------

Release 1.5's layouts were built once, in the working build of this
machine, from the design files of commit ``b41349e`` (the lane's from
``478c90d``, whose lane files differ from ``b41349e``'s only in the
top's new constant in ``rtl/tpmi_pkg.sv``; the lane's synthesis of both
gives the same netlist). The steps of ``make signoff`` were run one by one,
each sign-off run without ``--release`` and with ``--record``, so that
``runs/signoff.csv`` took the new figures. No clean-checkout run was made.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - seconds
   * - ``lane-final`` (flow), ``lane-check``
     - flow passed; check failed on utilization (55.42%) alone
     - about 300, 60
   * - ``lane-signoff`` (``-j 4``)
     - SIGNOFF PASS, 28 passed
     - about 1,300
   * - ``lane-final-views``, ``lane-clock-report``, ``scan-shift-lane``,
       ``four-state``
     - passed
     - 0, 5, 2, 1
   * - ``slice-final`` (flow), ``slice-check``
     - passed
     - 867, 40
   * - ``slice-signoff`` (``-j 10``)
     - SIGNOFF FAIL, 29 passed, ``levels`` failed
     - 3,983
   * - ``scan-shift-slice``, ``flat-timing``
     - passed
     - 12, 64
   * - ``eco-ceded``, ``die-checks``, ``ceded-checks``
     - passed
     - 500, 95, 86
   * - lane sign-off again (``-j 12``), on the same layout
     - SIGNOFF PASS, 28 passed, the same figures
     - 507
   * - ``signoff run signoff/slice.toml --only levels``
     - ``levels`` passed (SIGNOFF PARTIAL)
     - 16
   * - ``ceded-signoff`` beside the second base run
     - killed by the kernel for want of memory after 342 s, all checks
       until then passed
     - 342
   * - ``slice-signoff`` again (``-j 7``, without ``--record``)
     - stopped after about 3,300 s, 26 checks passed and none failed, to
       leave the machine to the ceded run
     - about 3,300
   * - ``handoff``
     - passed, both folders built and read back
     - 423
   * - ``scan-shift-ceded``, ``flat-timing-ceded``
     - passed
     - 12, 70
   * - ``ceded-signoff`` (``-j 10``)
     - SIGNOFF PASS, 31 passed
     - 2,287
   * - ``slice-signoff`` (``-j 14``, ``--record``), alone on the machine,
       in a later session on the same build
     - SIGNOFF PASS, 30 passed, ``levels`` among them; the record's
       figures unchanged
     - 2,350

The first base run's ``levels`` check failed because the lane's report had
been written before the top's change added a constant to
``rtl/tpmi_pkg.sv``, one of the lane's files::

    FAIL  levels       0 of 1 items passed, 0 s
            fail tpmi_lane: build/signoff/lane/report.json says PASS, but changed since: rtl/tpmi_pkg.sv

The lane's run was made again on the unchanged layout, with the same
figures. The base slice's whole run was then made alone on the machine
(``make slice-signoff SLICE_SIGNOFF_FLAGS=--record SLICE_SIGNOFF_JOBS=14``,
after the flow had found every stage's inputs unchanged) and ended::

    PASS  drc          3 of 3 items passed, 2350 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS slice: 30 passed; not applicable: frozen, antenna, faults, record

Its figures equal the first run's (setup +64.3 ps at SS, hold +12.1 ps at
FF, 331.56 mW, 41,167 synthesized cells), so ``runs/signoff.csv`` did not
change. The ceded run started beside the second base run was killed when
the two runs' proofs and tiles together took the machine's 47 GB; the two
slice-level runs must not share the machine, which the make targets'
lock keeps, and the direct call bypassed it.

Release run, commit ``dbf8817`` (release 1.5)
---------------------------------------------

``make signoff SLICE_SIGNOFF_JOBS=10`` in a fresh clone, with ``build/``
linked to an empty folder and an empty ``HOME``, alone on the machine.
Every sign-off run used ``--release`` and gave SIGNOFF PASS; every step
passed but ``lane-check``, which failed on the lane's routed utilization
alone, the miss listed as ``lane_utilization`` in ``signoff/pending``. The
steps took 141 minutes. The sign-off runs compared their figures with
``runs/signoff.csv`` as that commit carries it (``record``: 15, 18 and 19
items passed). ``signoff lock`` in the working tree passed afterwards.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - seconds
   * - ``lane-gpl-check``
     - passed
     - 22
   * - ``lane-signoff``
     - passed, SIGNOFF PASS (28 passed)
     - 1,018
   * - ``lane-check``
     - failed: ``FAIL utilization: 55.42% routed, 7967.0 um2 of cells,
       taps and SRAMs in 14375.3 um2 of core``; its other 36 targets
       passed, ``cells/slvt`` 9.8% and ``spare_reach`` 24.6 um among them
     - 38
   * - ``lane-final-views``, ``lane-clock-report``, ``four-state``,
       ``scan-shift-lane``, ``slice-check``
     - passed
     - 0, 4, 1, 2, 53
   * - ``slice-signoff`` (the base slice's flow to GDS, then its run)
     - passed, SIGNOFF PASS (30 passed)
     - 3,881
   * - ``scan-shift-slice``, ``flat-timing``
     - passed
     - 4, 40
   * - ``eco-ceded``, ``die-checks``, ``ceded-checks``
     - passed
     - 347, 59, 69
   * - ``ceded-signoff``
     - passed, SIGNOFF PASS (31 passed)
     - 2,654
   * - ``scan-shift-ceded``, ``flat-timing-ceded``, ``handoff``,
       ``build-record``
     - passed
     - 5, 37, 217, 20

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - lane
     - base revision
     - ceded revision
   * - setup at SS
     - +32.3 ps
     - +64.3 ps
     - +43.1 ps
   * - hold at FF, func and shift
     - +9.8 ps
     - +12.1 ps
     - +12.1 ps
   * - port skew at SS, func
     - 13.2 ps
     - 20.8 ps
     - 20.9 ps
   * - clock skew, clock slew at TT
     - 26.2 ps, 32.2 ps
     - 56.1 ps, 41.2 ps
     - 57.0 ps, 41.3 ps
   * - static drop
     - 0.55%
     - 1.17% (8.2 mV)
     - 1.17% (8.2 mV)
   * - power in the workload, clock
     - 39.12 mW, 1.44 mW
     - 331.56 mW, top's clock 6.64 mW
     - 331.70 mW, top's clock 6.66 mW
   * - DRC markers outside the stock rules, LVS
     - 0, clean
     - 0, clean
     - 0, clean
   * - cells placed
     - 31,770 (450 spares)
     - 54,420 in the top (1,350 spares)
     - 54,486 in the top (66 added, 43 resized, 5,363 moved)
   * - coverage, lines and branches
     - 98.5%, 97.1%
     - 99.0%, 97.8%
     - 99.0%, 97.8%
   * - mutants, all and control
     - 90%, 95% (survivors 1, 10, 17; 97)
     - 90%, 85% (survivors 12, 13, 23; 105, 106, 108)
     - 90%, 85% (the same)
   * - flat timing out of the lanes, setup at SS
     -
     - +92.2 ps
     - +56.3 ps
   * - hand-off read-back, worst setup at SS and hold at FF
     -
     - +65.2 ps, +12.1 ps
     - +42.4 ps, +12.1 ps

The lane's mutant 9 (``!retry[s]`` stuck at 1 in the channel's prefetch),
which survived the working build's lane run, was proved equivalent by the
sign-off command in this run and redrawn, so the lane's draw reads 90%,
as 1.3's did. The build record (``tools/release-1.5-build-record.txt``)
has the digests of the working build that recorded release 1.5's figures
at all 33 stages (``make build-record-compare``, "every one of 33 stages
has the same digests"). Against release 1.4's record, on the same machine
and with every tool's version equal, the first stage that differs is
``lane.synthesis``, the change's own, and every later stage differs. The
DRC deck, as in every run, covers a part of the die's windows: 36 of the
lane's 162, 422 of the base revision's 2,106 and 406 of the ceded one's
2,028.

Release 1.6 runs
----------------

Release 1.6's layouts were built in the working build of this machine, from
the design files of commit ``d6bf9a0`` (the lane's from ``cca0ffb``; the
only lane file that changed after it is ``rtl/tpmi_pkg.sv``, whose new
constants the lane does not use, and the lane's synthesis of both gives the
same netlist, so the layout stages were not redone). The steps were run
one by one, each sign-off run without ``--release`` and with ``--record``,
so that ``runs/signoff.csv`` took the new figures. No clean-checkout run
was made.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - seconds
   * - ``lane-final`` (flow), ``lane-final-views``, ``lane-check``
     - passed: utilization 53.70%, the abstract equal to the new
       reference, the routed netlist proved equal to the RTL
     - about 400, 60, 180
   * - ``lane-signoff`` (``-j 4``, ``--record``)
     - SIGNOFF PASS, 28 passed
     - about 1,100
   * - ``make signoff`` with ``--record`` in the flags of every sign-off
     - stopped: the sign-off command refuses ``--record`` beside
       ``--release`` ("CI and releases compare figures with the record;
       write it in a run of your own"), so the steps went on one by one
     - 2
   * - slice flow and ``slice-signoff`` on the first form of the top (56,774
       cells)
     - routed; sign-off failed ``size``: "56774 cells (at most 54000),
       buffers and ties aside"; stopped
     - about 2,400 and 30
   * - slice flow on the second form (52,199 cells, no flight list, one
       message path)
     - global route failed: "Routing congestion too high", 604 overflows
       in the bands of lanes 0 and 1 where they meet the ingress region
     - about 700
   * - slice flow and ``slice-signoff`` on the third form (49,636 cells, two
       hold entries)
     - routed; sign-off failed ``electrical``: "slew/func/SS: 1 pins over;
       worst hold14687/Y 0.3637 ns (at most 0.32)", a hold cell left by its
       driver on an output pin's net; stopped
     - about 2,000 and 280
   * - lane sign-off again (``-j 4``, ``--record``), after the constants
       in ``rtl/tpmi_pkg.sv`` changed
     - SIGNOFF PASS, 28 passed, the same figures
     - about 1,100
   * - slice flow from the route stage with the last repair's move of hold
       cells to pins, ``slice-signoff`` (``-j 12``, ``--record``)
     - SIGNOFF PASS, 30 passed
     - about 700 and 3,130
   * - ``scan-shift-slice``, ``flat-timing``, ``four-state``
     - passed
     - 8, 52, 1
   * - ``eco-ceded``, ``die-checks``, ``ceded-checks``
     - passed
     - about 800 in all
   * - ``scan-shift-ceded``, ``flat-timing-ceded``
     - passed
     - about 70
   * - ``ceded-signoff`` (``-j 12``) started beside ``scan-shift-ceded``
     - stopped by make at once: both made the slice's synthesis stamp, and
       one moved the other's file (``mv: cannot stat
       .../stamps/synth.new``)
     - 0
   * - ``handoff``
     - passed, both folders built and read back
     - 335
   * - ``ceded-signoff`` (``-j 14``, ``--record``), alone
     - SIGNOFF PASS, 31 passed
     - 2,596 (DRC, the last check)

``make ci`` in a clean clone of commit ``2b34ce4`` (``CI_JOBS=8``, an
empty ``HOME``, beside the base slice's sign-off run) printed "ci: every
landing check passed", and so did a second run in a clean clone of
``d86773e``, whose later commits change only this record (``CI_JOBS=15``,
alone on the machine, 22 minutes).


Release 1.7 runs
----------------

Release 1.7's layouts were built in the working build of this machine,
from the design files of commit ``28fd232`` (the base layout from those of
``55fba2a``, whose later commits change only the cases, the ceded
engineering change and documents). The lane's files changed only in
``rtl/tpmi_pkg.sv``, whose new constants the lane does not use; its
synthesis gave the same netlist and its layout stages were not redone. Each
sign-off run was made without ``--release``. No clean-checkout run was made.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - seconds
   * - slice flow, tap bands 12 um
     - global route 37 tracks over (783 after the route repair); the
       detailed route stalled at about 600 violations between the bands of
       lanes 0 and 1; stopped
     - about 1,700
   * - slice flow, tap bands 14 um (commit ``d1dc41a``)
     - routed clean; flow setup +41.0 ps at SS, hold +12.1 ps at FF
     - about 1,200
   * - ``signoff run --only`` the recorded checks, ``--record``
     - SIGNOFF PARTIAL, 8 passed; the figures were put back, since the
       layout was to change
     - 1,297
   * - ``eco-ceded``
     - the router stalled above 10,000 violations; stopped
     - about 1,500
   * - slice flow with the strip's top 50 um pressed into 30 um after
       global placement
     - global route failed, 6,076 tracks over; backed out (``55fba2a``)
     - about 620
   * - slice flow again, tap bands 14 um
     - the same layout as before (the stages from the route on were not
       redone, their inputs equal)
     - 472
   * - ``slice-signoff`` (``-j 10``, ``--record``), beside the engineering
       change's attempts
     - SIGNOFF FAIL, 28 passed; ``gatesim`` failed on ``lost_order_kept``
       from three of four starts (a part whose UE's second occasion read a
       slot that its first, with no closing beat, had left unwritten; the
       case was mended in ``d3b82db``), ``levels`` on the lane's report
       ("changed since: rtl/tpmi_pkg.sv"); figures written to
       ``runs/signoff.csv``
     - 3,600
   * - four tries of the engineering change on that base, the last committed
       as ``28fd232``, then ``eco-ceded``
     - the last route closed; its repair stopped at -704 ps of setup at SS;
       stopped, no ceded revision (``runs/order-any-moves.rst``)
     - about 3,000 in all
   * - ``slice-check``, ``scan-shift-slice``, ``flat-timing``,
       ``four-state``
     - passed
     - 40, 12, 64, 1
   * - ``signoff run signoff/lane.toml`` (``-j 6``)
     - SIGNOFF PASS, 29 passed, the record's figures equal
     - 562
   * - ``signoff run signoff/slice.toml --only bench,gatesim,coverage,mutants``
       (``-j 8``) on the mended case
     - passed: bench, coverage (98.9% / 97.7%), gatesim (24 of 24),
       mutants (93.3% all, 85% control, the design's own bench alone)
     - 1,420
   * - ``signoff run signoff/slice.toml --only levels``
     - passed (SIGNOFF PARTIAL)
     - 12
   * - two more tries of the engineering change on that base, the band
       cells spread three times with the zone below the edge locked, and
       the band moved down by the cede as one block
     - the first left 64 router violations and -877 ps of setup at SS
       after the route, the second was stopped with 5,636 violations; neither
       committed
     - about 1,200 each

The sign-off verdict of the base slice stands as the whole run's, FAIL
with 28 passed; the two failed checks passed on their own runs after their
inputs were mended, and no whole run was made again.

``make ci`` in a clean clone of commit ``2479b1b`` (``CI_JOBS=8``, an
empty ``HOME``, beside the last tries of the engineering change and the
base slice's function checks) printed "ci: every landing check passed" in
21.5 minutes; the later commits change only the records and the README.

Release 1.7 runs after the results queue's mend
-----------------------------------------------

The RTL changed after the runs above (``runs/order-queue.rst``), so both
levels and both revisions were laid out again in a new working build on
this machine, from an empty ``build/``, and then the release run below was
made from a clean checkout. Every step in the table used the design files
of commit ``45e5b64`` unless it names another; no sign-off run in it used
``--release``.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - seconds
   * - ``lane-final``, ``lane-views``
     - the lane's netlist equals 1.6's; laid out again
     - about 300
   * - ``signoff run signoff/lane.toml`` (``-j 6``, ``--record``)
     - SIGNOFF PASS, 28 passed, the record's figures equal
     - about 900
   * - slice flow on the first queue (16 entries) with lane views from
       placement
     - routed; flow setup +51.9 ps at SS, hold +12.2 ps at FF; not kept
       (the queue's deadlock, ``runs/order-queue.rst``)
     - about 750
   * - slice flow on 24 entries, then ``eco-ceded``
     - global route -118 ps at SS on the stop for fenced words, +40.8 ps
       after the route repair; the engineering change had 6,849 band cells
       and stalled at about 1,400 router violations; both stopped for the
       RTL's next form
     - about 900 and 600
   * - ``signoff run --only bench,coverage,mutants`` (``-j 6``) on
       ``3427626``'s RTL, then ``--only mutants`` on ``c48bd9b``'s
     - FAIL: mutants 83.3% of 30 (80.0% by the design's own list), 85% of
       20 in control; the same draw on both
     - 1,084 and 1,150
   * - slice flow with the queue kept whole (``c48bd9b``), lane views from
       the routed lane
     - routed clean; flow setup +47.5 ps at SS, hold +12.2 ps at FF, 1,693
       hold buffers, region skew at most 30.1 ps at SS and 34.1 ps at FF
     - about 1,000
   * - ``eco-ceded``
     - 4,487 band cells placed again, routed clean; ``ceded-targets``
       failed ``spares/reach`` (33.4 um against 25): one spare module was
       legalized 50 um below the edge
     - about 400
   * - ``eco-ceded`` with the spare cells spread once (``34976c1``)
     - routed clean; flow setup +39.0 ps at SS, hold +12.0 ps at FF,
       spare reach 22.4 um, 1,783 hold buffers
     - about 380
   * - ``signoff run --record --only size,placement,routing,power,ir,slack,clocks,electrical,constrained,exceptions,bench``
       on each revision (``-j 4``)
     - SIGNOFF PARTIAL, 11 passed each; base setup +47.9 ps at SS, hold
       +12.2 ps at FF, clock slew 29.7 ps at TT, 333.57 mW; ceded +41.4 /
       +12.0 ps, 37.9 ps, 333.67 mW; figures written to
       ``runs/signoff.csv``
     - 1,574 and about 1,300
   * - ``die-checks``, ``ceded-checks``, ``scan-shift-slice``,
       ``scan-shift-ceded``, ``flat-timing``, ``flat-timing-ceded``
     - passed
     - about 600 in all
