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

## Release 1.3, in progress

Release 1.3 makes a functional change of the lane on its signed-off layout
and closes open items of 1.2. The work up to this commit is landed, and
its figures come from runs without `--release` (`runs/signoff.csv` and the
records named below). The clean-checkout release run of 1.3 has not been
made yet, so 1.2 stays the signed-off release.

- **Lane scorer.** The scorer's four-entry job queue overflowed when
  closing rows came in a row with the beats between them lost (seven or
  more), and the lane then gave wrong scores or no result. The new cases
  `lane/lost_groups`, `lane/closing_burst` and `slice/lost_groups` fail on
  release 1.2's RTL (`runs/scorer-queue.rst`). Group jobs now wait as one
  pending bit a group, with the ended occasion's groups ahead of its end
  job, and a closing row waits while the scorer has still to read back the
  group it would overwrite (specification, "Job store"; interface, "Lost
  beats"). Synthesis grew by 377 cells (1.4%) and 32 registers. Every
  existing case passes unchanged and the new ones pass.
- **The change on the routed lane.** Release 1.2's lane is rebuilt from a
  committed copy of its RTL and shown equal to the release run by digest,
  and the change is made as a stage on that routed database (`eco/lane/`,
  `runs/lane-eco.rst`). The patch adds 2,514 cells (78 registers) and
  removes 915 (46 registers), with no cell resized, 72 unchanged cells
  moved and 3,898 nets routed again: 11.2% of the lane's 30,630 cells,
  far over the 2% guide, because each changed endpoint's logic is copied
  whole from the new synthesis. The patched netlist is proved equal to the
  changed RTL, and the lane's pins and abstract are unchanged.
- **Top clock slew.** The 59.8 ps at TT came from tree buffers placed
  outside the tap bands' regions, at the end of an 86 um leaf wire. Every
  tree cell now joins its sinks' region at their centre
  (`runs/slice-clock-tree.rst`, 1.3).
- **Bench.** Mutant 10 is killed by a stall case, the stall run and a
  last beat lost with the next first beat are in the bench check, and a
  clear next to a first row is checked (`runs/bench-open-items.rst`).
- **Build record.** `make signoff` ends with a record of the machine, the
  tools' versions and a digest of each stage's output (`runs/build-record.rst`).

Figures of the 1.3 work, from runs without `--release` on the layouts that
commit `8e3b450` builds (later commits change documents and the list of
`make signoff` steps only) (lane: a whole sign-off run with `--record`; slices: sign-off
runs of placement, routing, power, slack, levels, goals, clocks,
electrical and bench with `--record`, and the ceded frozen table; base
slice also grid, IR, DRC and LVS; `make lane-eco-check`, scan shift, flat
timing, die and ceded checks), against release 1.2's release run:

| figure | 1.2 lane / base / ceded | 1.3 work lane / base / ceded |
|---|---|---|
| sign-off verdict | PASS / PASS / PASS (release) | lane SIGNOFF PASS (not a release run); slices: every check run passed |
| setup at SS | +30.5 / +38.8 / +45.5 ps | +34.2 / +42.0 / +43.3 ps |
| hold at FF | +8.5 / +12.0 / +12.0 ps | +9.9 / +13.3 / +11.6 ps |
| clock slew at TT (limit 60, asked 55) | 32.4 / 59.8 / 59.8 ps | lane unchanged / 30.1 / 38.0 ps |
| port skew at SS, func | 7.5 / 17.1 / 17.2 ps | 12.5 / 11.8 ps (slices) |
| skew in a clock region at SS / FF (aim 40) | 42.8 / 59.9 ps base, 44.7 / 60.3 ceded | 28.2 / 43.4 ps base, 29.4 / 45.2 ceded (flow's clock reports) |
| hold buffers in the top (aim 4,000) | 1,983 / 1,983 | 1,464 / 1,530 |
| power in the workload | 39.1 / 328.1 / 328.2 mW | 39.2 / 329.0 / 329.1 mW |
| lane utilization, routed (54 +/- 1%) | 53.94% | 54.87% |
| lane scan chains | 1,172 or 1,173 flops | 1,180 or 1,181 flops, every chain shifts |
| flat timing at the lane boundary, base | setup +111.7 ps at SS, hold +11.8 ps at FF | setup +143.7 ps at SS, hold +23.9 ps at FF (over the whole flat slice +33.2 ps setup, inside a lane, and +10.8 ps hold) |

The slices' power rose by 0.9 mW. The lane's own run gives 39.24 mW
against 39.1, which is the change's cells and their repair buffers (0.14
mW a lane, 1.1 mW for eight), and the top's clock fell with the slew fix.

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
most 4,000) meet the aims set for 1.2. Of the 1.3 work: the scorer's job
store with the cases that failed on 1.2 and pass now, the change made on
1.2's routed lane with the lane's sign-off passing, the patched netlist
proved equal to the changed RTL, the lane's pins and abstract unchanged,
both slices rebuilt on the changed lane with every 1.2 target kept, the
clock slew at TT at 30.1 and 38.0 ps (asked 55), the bench's open items
with a test each, and the build record.

Open:

- Release 1.3 has no release run yet. Its work is landed up to this
  commit with the figures above, from runs without `--release`; the
  clean-checkout `make signoff` of the commit to be named release 1.3, the
  hand-off folders on the changed lane and the ceded revision's DRC and
  LVS on the changed lane are still to come (the base revision's drc, lvs,
  grid and IR checks passed).
- The lane change adds 2,514 cells and removes 915, 11.2% of the lane,
  against the guide of about 2%, because each endpoint whose logic changed
  has its whole logic copied from the changed RTL's synthesis; the closing
  row's hold feeds the tracking loop's start, so many endpoints change. 72
  unchanged cells moved in legalisation although they were locked, for a
  reason not found (`runs/lane-eco.rst`).
- Skew in a clock region of the top misses the aim of 40 ps at FF: 43.4 ps
  in the base revision and 45.2 ps in the ceded one on the changed lane
  (28.2 and 29.4 ps at SS), after the 1.3 slew fix took 1.2's 59.9 and
  60.3 ps down. 1.2's three balances are in `runs/slice-clock-tree.rst`.
  Gates were not cloned, since the slew's cause was not their spread.
- The ceded revision's hold at FF is +11.6 ps, above the 10 ps aim but
  under the repair's 12 ps margin: the only repair left would trade setup
  at the results queue's count (a trade that took setup to +9.4 ps before
  the last repair was changed in 1.3).
- The slice's repair check in the ceded revision reads setup 2.3 ps under
  sign-off's figure, against the aim of 2 ps. That session loads both
  corners and chooses one reference register for the port budgets, where
  sign-off chooses one a corner. The final reports, one corner a session,
  agree within 1.8 ps (`runs/flow-timing.rst`), and the hand-off read-back
  differs by the same 2.3 ps for the same reason.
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
- The lane's 12-run bench list has no room for plain `+case=basic` and
  `+case=config_midway`: they run as an extra bench in the coverage and
  mutant checks, which a release does not run, and `+case=basic
  +taken=slow` runs nowhere now (`tb/README.rst`). The slice's config,
  handover and resets cases run inside the series case.
- A same-slot occasion that closes groups right behind another at the
  upstream pace waits at its closing rows, and its later beats can then be
  dropped at the tap; which ones depends on timing, so no case sends that
  and the reference model would refuse it (specification, "Job store").
- Six mutants survive the slice bench after the work on its open items
  (`runs/bench-open-items.rst`), each for a stated reason: 11 (a retried
  channel store read of an odd stream takes its pair's address, which is
  always the same), 12 (the urgent bit, which only reorders results and
  readback words), 21 (the result stage's hold-off one cycle shorter,
  which changes only when a word leaves), 103 and 104 (stream spacing that
  the tap's order of rows always keeps) and 106 (a second read of a loaded
  group, which returns the same data while rows come in PRB order).
  Mutant 10 is killed by the stall case. The scorer change moved the
  draw: on this commit's RTL the slice's survivors are 11, 12 and 21 (as
  above), 104 and 105 (the two stream-spacing terms), 107 (the loaded-group
  test) and 109 (`step == END_DECIDE` stuck at 1 in a lane scorer's
  runner-up, proved equivalent in one run and left undecided under load in
  another). By the design's own bench the slice reaches 90% of 30 and 75%
  of 20 in control (bars 85% and 70%), lines 98.9% and branches 98.0%; the
  lane 90% and 85%, lines 98.5% and branches 97.1%, with survivors 1, 10,
  18, 97 and 100, none in the changed lines (CI's function checks on
  commit `9476974`).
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
