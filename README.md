# Baize-TPMI

Baize-TPMI is the uplink precoder selector slice of a millimetre-wave
base-station baseband. It takes SRS channel estimates for up to 64 UEs,
tracks each UE's common phase and per-PRB phase slope, filters the channel
over 8-PRB groups, and picks the best of the 16 coherent rank-1 precoders of
the 4-port uplink codebook with hysteresis. The slice is eight identical
hardened lanes (`tpmi_lane`, five SRAMs each, 40 in all) under a top
(`tpmi_slice`), built in ASAP7 for 1.0 GHz. The SoC carries four slices, one
per 400 MHz carrier.

![Routed slice: eight lanes along the south edge, the top in the strip above](runs/slice-routed.png)

**Status: both levels are signed off on their derived outlines, with the
designed top clock tree: SIGNOFF PASS at lane level and at slice level in
the clean-checkout `make signoff` run at commit `a6dbf21`** (record
`runs/make-signoff.rst`, third run). The lane is routed at 53.94% of its core
on 86.94 x 173.88 um, and the slice at 777.6 x 267.3 um, both within their
area goals. RTL freeze is declared (see below). The ceded-strip revision is
not signed off; it is to be made as an engineering change on the base
revision's database, which is still open.

## RTL freeze

The RTL is frozen as it stands at commit `6d93ca2`, from which both levels
were laid out and signed off by the clean-checkout runs. A later change of
any file under `rtl/` needs a reason from a sign-off or run report, a
design review finding or a failing test, named in its commit
(specification, "RTL freeze"). One change has been made since, in the
top's tap (commit `c7fb625`): a beat dropped at a full tap clears its
slot, because a slot's first occasion could otherwise leave a channel group
unwritten that the next occasion reads (design review finding DR-02).

## Targets and results

Figures come from the clean-checkout `make signoff` run at commit
`a6dbf21` (`runs/make-signoff.rst`, third run; recorded in
`runs/signoff.csv`) unless the last column names another run.

| target | limit | measured | run |
|---|---|---|---|
| lane setup, worst mode and corner | 1.0 ns | +30.5 ps at SS, TNS 0 | lane whole run |
| lane hold, worst mode and corner | 0 | +26.5 ps at SS, +8.5 ps at FF | lane whole run |
| slice setup, worst mode and corner | 1.0 ns | +37.9 ps at SS (func), TNS 0 | slice whole run |
| slice hold, worst mode and corner | 0, aim 10 ps at FF | +15.6 ps at FF (func and shift), +25.7 ps at TT, +31.5 ps at SS | slice whole run |
| placed timing, both levels | within 5% of 1.0 ns | lane +22.2 ps, slice +81.3 ps (ideal clocks) | `runs/lane-outline.rst`, slice placement stage of the same build |
| input delay, ingress / ready / strobe | 650 / 500 / 400 ps | constrained, met in sign-off slack | `constraints/slice_func.sdc` |
| output delay, results | 450 ps | constrained, met in sign-off slack | `constraints/slice_func.sdc` |
| port skew at SS | 50 ps | lane 7.5 ps, slice 27.7 ps | whole runs |
| clock slew at TT | 60 ps | lane 32.4 ps, slice 46.5 ps | whole runs |
| skew in a clock region of the top | aim 40 ps | 40 ps at SS, 48 ps at FF (region 1) | `runs/slice-clock-tree.rst` |
| hold buffers in the top | aim 4,000 | 4,730 (17,667 with the first pass's tree) | `runs/slice-clock-tree.rst` |
| full-band occasion, lane capacity | 1,056 to 4,224 cycles | 3,850 cycles | lane bench, `capacity` |
| sustained ingress rate, slice | at least 1,474 rows/us, no drop | 1,474.6 rows/us, no drop | slice bench, `workload` |
| lane cells against the planned size | 28,000 (ceiling 56,000) | 27,027 synthesized, 30,625 placed | lane whole run |
| top cells against the planned size | 32,000 (ceiling 36,000) | 32,698 synthesized, 49,760 (sign-off count) placed in the top; 248,865 at all levels | slice whole run |
| lane die area | at most 15,150 um2, about 1:2 | 86.94 x 173.88 um, 15,117 um2 | lane whole run |
| lane utilization, routed | 54 +/- 1% | 53.94% | `make lane-routed-check`, lane whole run |
| slice die area, base | at most 208,500 um2, about 3:1 | 777.6 x 267.3 um, 207,852 um2, 2.909 | slice whole run |
| slice outline, ceded floorplan | about 3:1 | 777.6 x 251.1 um, 3.097 (floorplan only) | `make slice-check` |
| channels between lanes | at most 12 um | 10.26 um | `make slice-check` |
| SLVT share | at most 32% a level | lane 9.5% (routed), top 1.1% (placed) | routed lane database, `make slice-check` |
| static IR drop | lane 0.6%, slice 2.4% | lane 0.55%; slice 1.17% (8.2 mV) | whole runs |
| DRC, the kit's deck | no marker outside the stock rules | lane 0, slice 0 (422 of 2,106 windows) | whole runs |
| LVS | clean | lane and slice pass | whole runs |
| M7 reservation | one track in three | 4,050 of 4,050 reserved tracks blocked | `make slice-check` |
| coverage | 90% lines and branches | lane 97.9% / 96.4%, slice 98.5% / 97.0% | whole runs |
| mutants | 85% of 30, 70% of 20 in control | lane 90% / 90%, slice 86.7% / 80% | whole runs |
| scan chains | every chain shifts | lane 4 chains, slice 40 chains traced, 0 faults | `make signoff`, `runs/scan-shift.rst` |
| flat timing across the hierarchy | no miss | setup +49.6 ps, hold +24.0 ps at the lane boundary | `make signoff`, `runs/flat-timing.rst` |

The SRAMs have only a typical timing view and no layout, so every figure
that involves an SRAM path is an estimate.

## What is closed and what is open

Closed: the specification and interface, the bit-exact reference model, the
RTL of both levels (frozen), the lane and slice benches (every run passes
and checks bit for bit against the model), coverage and mutants at both
levels, synthesis, the outlines derived again at 54% (the lane's
utilization held by a check on the routed database, both area goals held at
the floorplan), pin plans, power grids, the bump array and sign-off power
sources derived by make from the floorplan in every build, scan, the
designed top clock tree with scan chains in order of clock branch, routing
and GDS of both levels with a last repair on extracted wires, the whole
sign-off runs of both levels (SIGNOFF PASS), scan shift through every chain,
flat timing, the four-state start check, `make signoff` from a clean
checkout, and the landing checks. A beat dropped at a full lane tap is
counted, its occasion's result comes from the rows that arrived, and the
tap clears the beat's slot, so that the slot's next occasion starts new and
never reads a group that a lost closing beat left unwritten (interface,
"Lost beats"; slice bench, `sparse` case).

Open:

- The ceded-strip revision: it is to be made as an engineering change on
  the base revision's routed database, with its own sign-off configuration,
  and the hand-off views of both revisions are not built yet. Its floorplan
  is checked (3.097 to 1, 195,255 um2) and its bump points and power sources
  are derived, but it is not routed on the new outline. Of the hand-off
  views, only the base revision's abstract and its M7 check exist
  (`runs/slice-abstract.rst`).
- Two aims of the top's clock tree stay off: 4,730 hold buffers against
  4,000, and 48 ps of skew in a region at FF against 40 (the tree is
  balanced at SS). Causes in `runs/slice-clock-tree.rst`.
- Beats that upstream never sends, or that the ingress buffer loses with an
  ingress clock faster than stated, clear no slot, so upstream must send
  every closing beat of a slot's first occasion. A lost first or last beat
  at a tap is specified but no bench run exercises it.
- The stall run (results dropped while the results queue is full) runs as
  an extra bench in the coverage and mutant checks, not in the bench check.
- The slice's M9 supply pins end 9 nm past the die's north and south
  edges, as the grid generator draws them. The first pass had the same and
  both sign-off runs passed, but the ceded revision's check for shapes
  outside the die will need them trimmed.
- `signoff/pending` is empty.

## Building and testing

The tools are the sign-off command `signoff` and the synthesis, place and
route, simulation and equivalence tools listed in `tools/README.rst`, with
OpenROAD-flow-scripts, OpenROAD, KLayout and Verilator, and the ASAP7
platform. `build/` holds every output.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, both benches, coverage and mutants, the lane through global placement with its equivalence proof, early constraint checks of both levels, floorplan targets |
| `make lane-final`, `make slice-final` | each level to GDS |
| `make slice-abstract` | the base revision's LEF abstract, held to the M7 reservation (every reserved track free) |
| `make handoff`, `make handoff-base`, `make handoff-ceded` | each revision's hand-off folder in `build/handoff/` (GDS, LEF, Liberty, netlists, SPEF, SDC), read back in both modes at every corner; the ceded one reads the engineering change's database |
| `make lane-clock-report` | the routed lane's clock figures at SS and FF (the slice's are written by `make slice-final`) |
| `make slice-ceded-final` | the ceded-strip revision to GDS |
| `make signoff` | both levels to GDS, their whole sign-off runs and the project's own checks (routed lane utilization, outline and power sources, clock figures), every step run and listed in `build/signoff/steps.txt`; `SLICE_SIGNOFF_JOBS` sets the slice run's jobs, `LANE_SIGNOFF_FLAGS` and `SLICE_SIGNOFF_FLAGS` pass `--record` |
| `make pictures`, `make pictures-routed`, `make pictures-ceded` | the layout pictures in `runs/` |
| `make ceded-checks` | the ceded revision in `CEDED_FINAL` (default `build/eco/final`) against the base revision: the same lane files and lane layout, no shape outside the die, its routed targets, pins and drop, and its top netlist proved equal to the base one (`runs/ceded-checks.rst`) |
| `python3 model/gen_cases.py` | regenerates the test cases from the reference model |

## Documents

- `doc/specification.rst`: the plan as built, with clocking, lane processing and the memories
- `doc/interface.rst`: the slice's ports, packets, registers and results
- `doc/lane_floorplan.rst`, `doc/slice_floorplan.rst`: floorplans, pins, grids, trees
- `doc/design_review.rst`: review findings and their fixes
- `tb/README.rst`, `tests/cases/README.rst`: bench runs and test cases
- `runs/`: the run table and records
