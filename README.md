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

**Release 1.0 is commit `f3c84dc`.** The clean-checkout `make signoff`
run of that commit gave SIGNOFF PASS at lane level, for the base slice and
for the ceded slice, all three with `--release`, and every project check
of the run passed (`runs/make-signoff.rst`, release run). Two revisions are
handed off. The base revision is 777.6 x 267.3 um. The ceded revision gives
its north 16.2 um to the neighbouring slice (777.6 x 251.1 um) and is made
as an engineering change on the base revision's routed database (`eco/`).
`doc/integration.rst` tells the chip how to use either.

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
commit `f3c84dc` (`runs/make-signoff.rst`; recorded in
`runs/signoff.csv`), unless the last column names another run. Slack is the
worst over both modes and every corner unless a corner is named.

| target | limit | lane | base slice | ceded slice | run |
|---|---|---|---|---|---|
| sign-off verdict, `--release` | SIGNOFF PASS | PASS | PASS | PASS | release run |
| setup | 1.0 ns | +30.5 ps at SS | +37.9 ps at SS | +36.6 ps at SS | release run |
| hold | 0, aim 10 ps at FF for the slice | +26.5 ps at SS, +8.5 ps at FF | +15.6 ps at FF | +15.2 ps at FF (func), +11.5 ps at FF (shift) | release run |
| port skew at SS | 50 ps | 7.5 ps | 27.7 ps | 26.2 ps | release run |
| clock slew at TT | 60 ps | 32.4 ps | 46.5 ps | 46.5 ps | release run |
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
| cells against the planned size | lane 28,000, top 32,000 | 27,027 synthesized | 32,698 synthesized, 49,760 placed in the top (sign-off count) | 49,773 placed in the top, 13 more than the base | release run |
| ceded netlist | buffers, inverter pairs and sizes only, proved equal | | | 13 buffers added, 12 resized, none removed; proved equal | `frozen` check, `make ceded-checks` |
| lanes in the ceded revision | the same files | | | netlist, GDS, LEF and Liberty byte-identical | `make ceded-checks` |
| shapes outside the die (RF-05) | none | | | none in DEF, database or GDS | `make ceded-checks` |
| coverage | 90% lines and branches | 97.9% / 96.4% | 98.5% / 96.8% | 98.5% / 96.8% | release run |
| mutants | 85% of 30, 70% of 20 in control | 90% / 90% | 86.7% / 80% | 86.7% / 80% | release run |
| scan chains | every chain shifts | 4 chains | 40 chains, 0 faults | 40 chains, 0 faults | `make signoff` |
| flat timing across the hierarchy | no miss | | setup +49.6 ps, hold +24.0 ps at the lane boundary | setup +48.6 ps, hold +24.0 ps at the lane boundary | `make signoff` |
| hand-off folders | build and read back | | built, every read-back check passed | built, every read-back check passed | `make handoff` |
| skew in a clock region of the top | aim 40 ps | | 40 ps at SS, 48 ps at FF | as base | `runs/slice-clock-tree.rst` |
| hold buffers in the top | aim a few thousand | | 4,730 | 4,732 | `runs/slice-clock-tree.rst`, `runs/ceded-eco.rst` |

The SRAMs have only a typical timing view and no layout, so every figure
that involves an SRAM path is an estimate. The slice's power and drop
include the lanes as their own sign-off runs give them.

## What is closed and what is open

Closed: the specification and interface, the bit-exact reference model, the
RTL of both levels (frozen), the lane and slice benches, coverage and
mutants, synthesis, the outlines at 54%, pin plans, power grids and bump
arrays derived by make from each revision's floorplan, scan, the designed
top clock tree, routing and GDS of both levels, the ceded revision as an
engineering change on the base revision's database with its own sign-off
configuration, frozen table and checks, the hand-off folders of both
revisions and their read-back, the integration notes, and release 1.0
(SIGNOFF PASS at every level in the release run). `signoff/pending` is
empty.

Open:

- The skew among the top's flops of one clock region is 48 ps at FF
  against the plan's aim of 40, because the tree is balanced at SS
  (`runs/slice-clock-tree.rst`). Hold at FF still has +15.6 ps.
- The lane's Liberty views were written on the router's own extraction of
  the lane, which has 15% more net capacitance at the median than the
  hand-off SPEF. The hand-off SPEF of both levels is now sign-off's
  extraction (`runs/handoff.rst`).
- The read-back of the base hand-off folder finds +7.2 ps of hold at FF on
  the output `stat_lane_busy[5]`, where sign-off finds +53.1 ps, because
  the router's timer takes the late arrival of an output delay's reference
  register in a hold check (`runs/handoff.rst`).
- The functional timing models keep arcs on `scan_out`, which the
  functional constraints false-path, because the model writer leaves out
  exceptions with `-through` and `-to`. They are pessimistic there.
- Beats that upstream never sends, or that the ingress buffer loses with an
  ingress clock faster than stated, clear no slot, so upstream must send
  every closing beat of a slot's first occasion. A lost first or last beat
  at a tap is specified but no bench run exercises it.
- The stall run (results dropped while the results queue is full) runs as
  an extra bench in the coverage and mutant checks, not in the bench check.
- The base revision's M9 supply pins, its top row's rails and some grid
  vias end 9 to 23 nm past its north and south edges, as the grid generator
  draws them. Sign-off passes on it. The ceded revision cuts them at the
  die's edge and keeps its top row empty.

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
| `make ceded-checks` | the ceded revision against the base: lane files, shapes outside the die, targets and pins, power sources and drop, equivalence of the top netlists |
| `make lane-signoff`, `make slice-signoff`, `make ceded-signoff` | the whole sign-off run of each level and revision |
| `make handoff`, `make handoff-base`, `make handoff-ceded` | each revision's hand-off folder in `build/handoff/` (GDS, LEF, Liberty, netlists, SPEF, SDC), read back in both modes at every corner |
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
