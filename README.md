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

**Release 1.1 is commit `3d4dbf9`.** The clean-checkout `make signoff`
run of that commit gave SIGNOFF PASS at lane level, for the base slice and
for the ceded slice, all three with `--release`, and every project check
of the run passed (`runs/make-signoff.rst`, "Release run, commit
3d4dbf9"). Later commits change only documents, records and pictures.
Release 1.0 was commit `f3c84dc`. Two revisions are handed off. The base revision is
777.6 x 267.3 um. The ceded revision gives its north 16.2 um to the
neighbouring slice (777.6 x 251.1 um) and is made as an engineering change
on the base revision's routed database (`eco/`). `doc/integration.rst`
tells the chip how to use either.

Release 1.1 changes, against 1.0:

- Nothing of either revision lies outside its die. The base revision's
  core stops one row below its north edge and its grid is cut at the die,
  so its top row's cells and rails and its M9 pins no longer reach 9 to
  23 nm past its edges. It was laid out again from that core, and the
  ceded revision made again from it by the same engineering change. A die
  check runs on the lane, both revisions and each hand-off abstract in
  `make signoff`; it fails on 1.0's base revision (`runs/die-check.rst`).
- The hand-off SPEF is sign-off's extraction, where 1.0 shipped the
  router's own with 14% more capacitance, and the hand-off folder read
  together gives sign-off's worst slack within 0.2 ps (`runs/handoff.rst`).
- The slice bench drops a slot's first beat at a tap in one occasion and
  its last beat in another, and checks what follows (`tb/README.rst`).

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
commit `3d4dbf9` (`runs/make-signoff.rst`; recorded in `runs/signoff.csv`),
unless the last column names another run. The lane is release 1.0's,
unchanged, and gave the same figures. The lane
is release 1.0's, unchanged. Slack is the
worst over both modes and every corner unless a corner is named.

| target | limit | lane | base slice | ceded slice | run |
|---|---|---|---|---|---|
| sign-off verdict, `--release` | SIGNOFF PASS | PASS | PASS | PASS | release run |
| setup | 1.0 ns | +30.5 ps at SS | +16.7 ps at SS | +16.7 ps at SS | release run |
| hold | 0, aim 10 ps at FF for the slice | +26.5 ps at SS, +8.5 ps at FF | +10.6 ps at FF | +9.7 ps at FF (func and shift) | release run |
| port skew at SS | 50 ps | 7.5 ps | 28.8 ps | 27.5 ps | release run |
| clock slew at TT | 60 ps | 32.4 ps | 54.6 ps | 54.8 ps | release run |
| static IR drop | lane 0.6%, slice 2.4% | 0.55% | 1.17% (8.2 mV) | 1.17% (8.2 mV) | release run |
| DRC, the kit's deck | no marker outside the stock rules | 0 | 0 | 0 | release run |
| LVS | clean | pass | pass | pass | release run |
| die | lane at most 15,150 um2, about 1:2; slice at most 208,500 um2, about 3:1 | 86.94 x 173.88 um, 15,117 um2 | 777.6 x 267.3 um, 207,852 um2, 2.909 | 777.6 x 251.1 um, 195,255 um2, 3.097 | release run |
| ceded die height | at most 94% of the base's | | | 93.94% (cede of 60 rows, 16.2 um) | release run, `make ceded-checks` |
| lane utilization, routed | 54 +/- 1% | 53.94% | | | `make lane-routed-check` |
| channels between lanes | at most 12 um | | 10.26 um | 10.26 um | `make slice-check`, `make ceded-checks` |
| M7 reservation | one track in three free | | 4,050 of 4,050 | 4,050 of 4,050 | abstract check in `make handoff` |
| SLVT share | at most 32% a level | 9.5% | 1.1% (placed) | 5.1% (routed) | routed lane, `make slice-check`, `make ceded-checks` |
| sustained ingress rate | at least 1,474 rows/us, no drop | | 1,474.6 rows/us | 1,474.6 rows/us | slice bench, `workload` |
| full-band occasion, lane capacity | 1,056 to 4,224 cycles | 3,850 cycles | | | lane bench, `capacity` |
| cells against the planned size | lane 28,000, top 32,000 | 27,027 synthesized | 32,698 synthesized, 47,785 placed in the top (sign-off count) | 47,789 placed in the top | release run |
| ceded netlist | buffers, inverter pairs and sizes only, proved equal | | | 4 buffers added, 4 resized, none removed; proved equal | `frozen` check, `make ceded-checks` |
| lanes in the ceded revision | the same files | | | netlist, GDS, LEF and Liberty byte-identical | `make ceded-checks` |
| shapes outside the die (RF-05) | none | none in DEF, database, GDS or abstract | none in DEF, database, GDS or abstract | none in DEF, database, GDS or abstract | `make die-checks`, `make handoff` |
| coverage | 90% lines and branches | 97.9% / 96.4% | 98.7% / 97.5% | 98.7% / 97.5% | release run |
| mutants | 85% of 30, 70% of 20 in control | 90% / 90% | 86.7% / 85% | 86.7% / 85% | release run |
| scan chains | every chain shifts | 4 chains | 40 chains, 0 faults | 40 chains, 0 faults | `make signoff` |
| flat timing across the hierarchy | no miss | | setup +16.9 ps, hold +23.5 ps at the lane boundary | setup +17.1 ps, hold +23.5 ps at the lane boundary | `make signoff` |
| hand-off folders | build and read back | | built, every read-back check passed | built, every read-back check passed | `make handoff` |
| skew in a clock region of the top | aim 40 ps | | 46.5 ps at SS, 55.7 ps at FF | 47.8 ps at SS, 55.3 ps at FF | clock reports of `make slice-final` and `make eco-ceded` |
| hold buffers in the top | aim a few thousand | | 3,327 | 3,327 (the change added 4 BUFx2) | clock reports of `make slice-final` and `make eco-ceded` |

The SRAMs have only a typical timing view and no layout, so every figure
that involves an SRAM path is an estimate. The slice's power and drop
include the lanes as their own sign-off runs give them.

## What is closed and what is open

Closed: the specification and interface, the bit-exact reference model, the
RTL of both levels (frozen), the lane and slice benches with lost first and
last beats at a tap, coverage and mutants, synthesis, the outlines at 54%,
pin plans, power grids and bump arrays derived by make from each revision's
floorplan, scan, the designed top clock tree, routing and GDS of both
levels with nothing outside any die, the ceded revision as an engineering
change on the base revision's database with its own sign-off
configuration, frozen table and checks, the hand-off folders of both
revisions with sign-off's parasitics and their read-back, the integration
notes, release 1.0 (`f3c84dc`) and release 1.1 (`3d4dbf9`). `signoff/pending` is empty.

Open:

- Hold at FF of the ceded revision is +9.7 ps against the plan's aim of at
  least 10 ps (the limit is 0), at ingress data inputs into the capture
  register. The flow's last repair, which the engineering change reuses,
  times the router's own extraction, which reads about 14% more
  capacitance than sign-off's, so it saw these paths above its 12 ps
  margin (`runs/handoff.rst`).
- The base revision laid out again from its new core came out with less
  setup slack (+16.7 ps against 1.0's +37.9 at SS) and more skew than 1.0:
  up to 47.8 ps at SS and 55.7 ps at FF in one clock region of the top in
  either revision,
  against the plan's aim of 40 ps, with the same tree scripts and settings
  (`runs/die-check.rst`). It has 1,403 fewer hold buffers.
- The lane's Liberty views were written on the router's own extraction of
  the lane. Written on sign-off's, the lane's arcs differ by less than 2 ps
  at FF and are up to 5.2 ps faster from clock to output at SS
  (`make handoff-lane-views-compare`, `runs/handoff.rst`). Flat timing
  across the hierarchy reads the flow's own extraction too.
- The router's timer reads the reference register of an output delay late
  in a hold check, so a chip timer that does the same reads less hold at
  the status outputs than sign-off (46 ps less in 1.0's base folder;
  not the worst path in either 1.1 folder).
- The functional timing models keep arcs on `scan_out`, which the
  functional constraints false-path, because the model writer leaves out
  exceptions with `-through` and `-to`. They are pessimistic there.
- Beats that upstream never sends, or that the ingress buffer loses with an
  ingress clock faster than stated, clear no slot, so upstream must send
  every closing beat of a slot's first occasion.
- A last beat and the next first beat both lost, and a first row taken in
  the cycle a tap's clear reaches the lane, are not exercised. The held
  first rows of the lost-beat cases wait 112 cycles behind a two-beat
  occasion, as the specification's "Lane timing" derives, and the
  reference model keeps 20 ns inside both ends of that window.
- The scorer's four-entry job queue overflows when an occasion closes five
  or more groups in a row with the beats between them lost, and the lane
  then gives wrong scores or no result, where the interface's "Lost beats"
  promises the reference model's result. Full-band occasions close groups
  at least 117 cycles apart and never reach it, so the requirements hold.
  The frozen RTL is unchanged, and no committed case sends such an
  occasion.
- Mutants that survive the slice bench in the release run (no test added
  yet): 10, 11, 12, 21, 103, 104 and 106, as in 1.0.
- The stall run (results dropped while the results queue is full) runs as
  an extra bench in the coverage and mutant checks, not in the bench check.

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
| `make lane-clock-report` | the routed lane's clock figures at SS and FF (the slice's are written by `make slice-final` and `make eco-ceded`) |
| `make signoff` | every level and both revisions from a clean checkout, their sign-off runs with `--release` and the project's own checks, every step run and listed in `build/signoff/steps.txt`; `SLICE_SIGNOFF_JOBS` sets the slice runs' jobs |
| `make pictures`, `make pictures-routed`, `make pictures-ceded` | the layout pictures in `runs/` |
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
