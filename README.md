# Baize-TPMI

Baize-TPMI is the uplink precoder selector slice of a millimetre-wave
base-station baseband. It takes SRS channel estimates for up to 64 UEs,
tracks each UE's common phase and per-PRB phase slope, filters the channel
over 8-PRB groups, and picks the best of the 16 coherent rank-1 precoders of
the 4-port uplink codebook with hysteresis. The slice is eight identical
hardened lanes (`tpmi_lane`, five SRAMs each, 40 in all) under a top
(`tpmi_slice`), built in ASAP7 for 1.0 GHz. The SoC carries four slices, one
per 400 MHz carrier.

![Routed slice, base revision: eight lanes along the south edge, the top in the strip above](runs/slice-routed.png)

**Release 1.2 is commit `63bec8a`.** The clean-checkout `make signoff`
run of that commit gave SIGNOFF PASS at lane level, for the base slice and
for the ceded slice, all three with `--release`, and every project check
of the run passed (`runs/make-signoff.rst`, "Release run, commit
63bec8a"). Later commits change only documents, records and pictures.
Release 1.1 was commit `3d4dbf9` and release 1.0 commit `f3c84dc`. Two
revisions are handed off. The base revision is 777.6 x 267.3 um. The ceded
revision gives its north 16.2 um to the neighbouring slice (777.6 x 251.1
um) and is made as an engineering change on the base revision's routed
database (`eco/`). `doc/integration.rst` tells the chip how to use either.

Release 1.2 changes, against 1.1 (no port, pin, outline, lane layout or
function changed):

- The flow times what sign-off times. Every routed layout is extracted as
  sign-off extracts it, and the lane's views, the stage timing and clock
  reports of both levels, flat timing and the slice's last repair read
  that SPEF. The constraints are read after the wires, so that the port
  budgets count from the register that sign-off chooses. The last repair
  checks its result on sign-off's parasitics and repairs and routes again
  where hold is under 12 ps or setup under 40 ps. The flow's final reports
  now agree with sign-off within 2 ps (`runs/flow-timing.rst`).
- Hold is repaired behind the tree and on the routed layout, not at global
  route, and the top's clock tree is balanced at SS and FF together to the
  latest lane, with the tree's cells kept from timing repair. Setup at SS
  went from +16.7 ps (1.1; +6.0 ps in 1.1 built again here) to +38.8 ps in
  the base revision and +45.5 ps in the ceded one, and the top has 1,983
  hold buffers where 1.1 had 3,327. The cause of 1.1's setup loss is in
  `runs/setup-loss.rst`.
- The specification's "Lane timing" gives the scorer's occupancy and the
  wait of a held first row as the design has them (112 cycles in the
  bench's case, where the text said about 60).

## RTL freeze

The RTL is frozen as it stands at commit `6d93ca2`. A later change of any
file under `rtl/` needs a reason from a sign-off or run report, a design
review finding or a failing test, named in its commit (specification, "RTL
freeze"). One change has been made since, in the top's tap (commit
`c7fb625`): a beat dropped at a full tap clears its slot, because a slot's
first occasion could otherwise leave a channel group unwritten that the
next occasion reads (design review finding DR-02).

## Targets and results

Figures come from the release run, the clean-checkout `make signoff` of
commit `63bec8a` (`runs/make-signoff.rst`; recorded in `runs/signoff.csv`),
unless the last column names another run. The lane's layout is release
1.0's, unchanged, and gave the same figures; its Liberty views were written
again on sign-off's parasitics. Slack is the worst over both modes and
every corner unless a corner is named.

| target | limit | lane | base slice | ceded slice | run |
|---|---|---|---|---|---|
| sign-off verdict, `--release` | SIGNOFF PASS | PASS | PASS | PASS | release run |
| setup | 1.0 ns, aim at least +37.9 ps at SS for the slice | +30.5 ps at SS | +38.8 ps at SS | +45.5 ps at SS | release run |
| hold | 0, aim 10 ps at FF for the slice | +26.5 ps at SS, +8.5 ps at FF | +12.0 ps at FF (func and shift) | +12.0 ps at FF (func and shift) | release run |
| flow's own timing against sign-off's | aim within 2 ps | equal | within 0.2 ps (final report), 1.3 ps (repair's check) | within 1.8 ps (final report), 2.3 ps (repair's check) | `runs/flow-timing.rst` |
| port skew at SS, func | 50 ps | 7.5 ps | 17.1 ps | 17.2 ps | release run |
| clock slew at TT | 60 ps | 32.4 ps | 59.8 ps | 59.8 ps | release run |
| static IR drop | lane 0.6%, slice 2.4% | 0.55% | 1.17% (8.2 mV) | 1.17% (8.2 mV) | release run |
| DRC, the kit's deck | no marker outside the stock rules | 0 | 0 | 0 | release run |
| LVS | clean | pass | pass | pass | release run |
| power in the workload | not to rise (1.1: 328.5 and 328.6 mW) | 39.1 mW | 328.1 mW, top's clock 5.38 mW | 328.2 mW, top's clock 5.39 mW | release run |
| die | lane at most 15,150 um2, about 1:2; slice at most 208,500 um2, about 3:1 | 86.94 x 173.88 um, 15,117 um2 | 777.6 x 267.3 um, 207,852 um2, 2.909 | 777.6 x 251.1 um, 195,255 um2, 3.097 | release run |
| ceded die height | at most 94% of the base's | | | 93.94% (cede of 60 rows, 16.2 um) | release run, `make ceded-checks` |
| lane utilization, routed | 54 +/- 1% | 53.94% | | | `make lane-routed-check` |
| channels between lanes | at most 12 um | | 10.26 um | 10.26 um | `make slice-check`, `make ceded-checks` |
| M7 reservation | one track in three free | | 4,050 of 4,050 | 4,050 of 4,050 | abstract check in `make handoff` |
| SLVT share | at most 32% a level | 9.5% | 1.6% (placed) | 4.4% (routed) | routed lane, `make slice-check`, `make ceded-checks` |
| sustained ingress rate | at least 1,474 rows/us, no drop | | 1,474.6 rows/us | 1,474.6 rows/us | slice bench, `workload` |
| full-band occasion, lane capacity | 1,056 to 4,224 cycles | 3,850 cycles | | | lane bench, `capacity` |
| cells against the planned size | lane 28,000, top 32,000 | 27,027 synthesized | 32,790 synthesized, 43,992 placed in the top (sign-off count) | 44,003 placed in the top | release run |
| ceded netlist | buffers, inverter pairs and sizes only, proved equal | | | 11 buffers added (6 BUFx2, 1 BUFx3, 4 HB1xp67), 22 resized, none removed; proved equal | `frozen` check, `make ceded-checks` |
| lanes in the ceded revision | the same files | | | netlist, GDS, LEF and Liberty byte-identical | `make ceded-checks` |
| shapes outside the die (RF-05) | none | none in DEF, database, GDS or abstract | none in DEF, database, GDS or abstract | none in DEF, database, GDS or abstract | `make die-checks`, `make handoff` |
| coverage | 90% lines and branches | 97.9% / 96.4% | 98.7% / 97.5% | 98.7% / 97.5% | release run |
| mutants | 85% of 30, 70% of 20 in control | 90% / 90% | 86.7% / 85% | 86.7% / 85% | release run |
| scan chains | every chain shifts | 4 chains | 40 chains, 0 faults | 40 chains, 0 faults | `make signoff` |
| flat timing across the hierarchy, on sign-off's parasitics | no miss | | setup +111.7 ps at SS, hold +11.8 ps at FF at the lane boundary | setup +111.0 ps at SS, hold +11.8 ps at FF at the lane boundary | `make signoff` |
| hand-off folders | build and read back | | built, every read-back check passed | built, every read-back check passed | `make handoff` |
| skew in a clock region of the top | aim 40 ps at SS and FF | | 42.8 ps at SS, 59.9 ps at FF | 44.7 ps at SS, 60.3 ps at FF | clock reports of `make slice-final` and `make eco-ceded` |
| top's clock insertion, min / mean / max | | | 683 / 699 / 731 ps at SS, 400 / 426 / 483 ps at FF | 682 / 699 / 730 ps at SS, 400 / 426 / 483 ps at FF | clock reports |
| hold buffers in the top | aim at most 4,000 | | 1,983 | 1,983 (the change added none) | clock reports of `make slice-final` and `make eco-ceded` |

The SRAMs have only a typical timing view and no layout, so every figure
that involves an SRAM path is an estimate. The slice's power and drop
include the lanes as their own sign-off runs give them. The base
revision's clock slew at TT, 59.8 ps at a register of lane 1's tap (its
waiting gate's branch), leaves 0.2 ps to the limit; its cause was not
traced.

## What is closed and what is open

Closed: the specification and interface, the bit-exact reference model, the
RTL of both levels (frozen), the lane and slice benches with lost first and
last beats at a tap (one of each, and a last beat with the next first
beat), the stall run in the bench check, coverage and mutants, synthesis,
the outlines at 54%, pin plans, power grids and bump arrays derived by make
from each revision's floorplan, scan, the designed top clock tree balanced
at SS and FF, routing and GDS of both levels with nothing outside any die,
the flow's timing of every routed layout on sign-off's parasitics, the
ceded revision as an engineering change on the base revision's database
with its own sign-off configuration, frozen table and checks, the hand-off
folders of both revisions with sign-off's parasitics and their read-back,
the integration notes, release 1.0 (`f3c84dc`), release 1.1 (`3d4dbf9`) and
release 1.2 (`63bec8a`). `signoff/pending` is empty. Setup at SS (at least
1.0's +37.9 ps), hold at FF (at least 10 ps) and the top's hold buffers (at
most 4,000) meet the aims set for 1.2.

Open:

- Skew in a clock region of the top misses the aim of 40 ps: 42.8 ps at SS
  and 59.9 ps at FF in the base revision, 44.7 and 60.3 ps in the ceded
  one. Three balances were tried (`runs/slice-clock-tree.rst`). One that
  meets it at SS (28.1 ps) lengthens the insertion by 40 ps and costs 15
  ps of setup. At FF the late branches are gated ones whose registers lie
  far apart, and their wires, which are as slow at FF as at SS, cannot be
  padded away. Cloning those gates was not tried.
- The slice's repair check in the ceded revision reads setup 2.3 ps under
  sign-off's figure, against the aim of 2 ps. That session loads both
  corners and chooses one reference register for the port budgets, where
  sign-off chooses one a corner. The final reports, one corner a session,
  agree within 1.8 ps (`runs/flow-timing.rst`), and the hand-off read-back
  differs by the same 2.3 ps for the same reason.
- The clock slew at TT is 59.8 ps in both revisions, 0.2 ps under the
  limit, at a register behind lane 1's tap waiting gate (it was 54.6 ps in
  1.1). Its cause was not traced.
- 1.0's and 1.1's release layouts do not rebuild on this machine: the same
  commits give other hold-buffer counts and +3.1 and +6.0 ps of setup
  where their records read +37.9 and +16.7 ps (`runs/setup-loss.rst`).
  A build repeats exactly on one machine. Release 1.2's figures come from
  its own release run.
- The router's timer reads the reference register of an output delay late
  in a hold check, so a chip timer that does the same reads less hold at
  the status outputs than sign-off (46 ps less in 1.0's base folder;
  not the worst path in the 1.1 or 1.2 folders).
- The functional timing models keep arcs on `scan_out`, which the
  functional constraints false-path, because the model writer leaves out
  exceptions with `-through` and `-to`. They are pessimistic there.
- Beats that upstream never sends, or that the ingress buffer loses with an
  ingress clock faster than stated, clear no slot, so upstream must send
  every closing beat of a slot's first occasion.
- The held first rows of the lost-beat cases wait 112 cycles behind a
  two-beat occasion, as the specification's "Lane timing" derives, and the
  reference model keeps 20 ns inside both ends of that window.
- Six mutants survive the slice bench after the work on its open items
  (`runs/bench-open-items.rst`), each for a stated reason: 11 (a retried
  channel store read of an odd stream takes its pair's address, which is
  always the same), 12 (the urgent bit, which only reorders results and
  readback words), 21 (the result stage's hold-off one cycle shorter,
  which changes only when a word leaves), 103 and 104 (stream spacing that
  the tap's order of rows always keeps) and 106 (a second read of a loaded
  group, which returns the same data while rows come in PRB order).
  Mutant 10 is killed by the stall case. The slice's coverage and mutant
  run then gave 90% of 30 and 85% of 20 in control, lines 99.0% and
  branches 98.0%; the lane's figures did not move.
- A first row is never taken in the cycle in which its tap's clear reaches
  the lane, because the tap offers the marked beat's second row in that
  cycle. The lane bench checks a clear in the cycle on either side of a
  first row (`basic_clears`), and neither bench can put one into the cycle
  of a take.

## Building and testing

The tools are the sign-off command `signoff` and the synthesis, place and
route, simulation and equivalence tools listed in `tools/README.rst`, with
OpenROAD-flow-scripts, OpenROAD, KLayout and Verilator, and the ASAP7
platform. `build/` holds every output.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, both benches, coverage and mutants, the lane through global placement with its equivalence proof, early constraint checks of both levels, floorplan targets |
| `make lane-final`, `make slice-final` | each level to GDS (base revision) |
| `make eco-ceded` | the ceded revision from the base revision's routed database into `build/eco` |
| `make ceded-checks` | the ceded revision against the base: lane files, shapes outside the die, targets and pins, power sources and drop, equivalence of the top netlists, the netlist difference |
| `make die-checks` | no shape outside the die, in the DEF, database and GDS of the lane and both revisions |
| `make lane-signoff`, `make slice-signoff`, `make ceded-signoff` | the whole sign-off run of each level and revision |
| `make handoff`, `make handoff-base`, `make handoff-ceded` | each revision's hand-off folder in `build/handoff/` (GDS, LEF, Liberty, netlists, SPEF, SDC), read back in both modes at every corner |
| `make handoff-lane-views-compare` | the lane's own Liberty views against views written on sign-off's extraction, arc by arc |
| `make slice-abstract` | the base revision's LEF abstract, held to the M7 reservation |
| `make lane-clock-report` | the routed lane's clock figures at SS and FF (the slice's, at SS, TT and FF with the insertion by part, are written by `make slice-final` and `make eco-ceded`) |
| `make signoff` | every level and both revisions from a clean checkout, their sign-off runs with `--release` and the project's own checks, every step run and listed in `build/signoff/steps.txt`, and last the build record; `SLICE_SIGNOFF_JOBS` sets the slice runs' jobs |
| `make build-record`, `make build-record-compare BUILD_RECORD_A=... BUILD_RECORD_B=...` | the machine, tool versions and stage digests of `build/` in `build/signoff/build-record.txt`; the first stage whose digest differs between two records or build folders (`runs/make-signoff.rst`, "Build record") |
| `make pictures`, `make pictures-routed`, `make pictures-ceded` | the layout pictures in `runs/` |
| `make setup-loss SETUP_LOSS_LAYOUTS="A=FOLDER B=FOLDER"` | worst paths of two routed base layouts on sign-off's parasitics, and the same endpoints at every stage |
| `make probe-routed-repair` | the small case that shows what the router's routed repair does with parasitics (`tools/README.rst`) |
| `make slice-final SLICE_CORE_SPARE_ROWS=2` | the base revision with its core a row lower, for a layout in a build folder of its own |
| `python3 model/gen_cases.py` | regenerates the test cases from the reference model |

A release run compares its figures with `runs/signoff.csv` and cannot
write them, so a figure that moves is recorded first by a run without
`--release` (`LANE_SIGNOFF_FLAGS`, `SLICE_SIGNOFF_FLAGS` or
`CEDED_SIGNOFF_FLAGS` set to `--record`) and committed.

## Documents

- `doc/specification.rst`: the plan as built, with clocking, lane processing and the memories
- `doc/interface.rst`: the slice's ports, packets, registers and results
- `doc/integration.rst`: what the chip needs to place, power and time the slice, for both revisions
- `doc/lane_floorplan.rst`, `doc/slice_floorplan.rst`: floorplans, pins, grids, trees
- `doc/design_review.rst`: review findings and their fixes
- `tb/README.rst`, `tests/cases/README.rst`: bench runs and test cases
- `runs/`: the run table and records
