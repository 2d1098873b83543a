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

**Status: both levels are signed off: SIGNOFF PASS at lane level and at
slice level, in the clean-checkout `make signoff` run at commit `831b9d3`.
RTL freeze is declared** (see below). Both levels and
the ceded-strip revision are routed to GDS with no overflow and no router
violation. The first `make signoff` from a clean checkout (commit
`a1bf1a7`) passed every step but the slice's whole run, which failed DRC on
one rule (V7.M7.EN.1, 288 markers at the top M8 strap) and the record
check (no recorded slice figures yet). Commit `831b9d3` mends the grid;
the second clean-checkout run, at `831b9d3`, passed every step: `SIGNOFF
PASS lane: 29 passed` and `SIGNOFF PASS slice: 28 passed`.

## RTL freeze

The RTL is frozen as it stands at commit `6d93ca2`, from which both levels
were laid out and signed off by the clean-checkout runs. A later change of
any file under `rtl/` needs a reason from a sign-off or run report, a
design review finding or a failing test, named in its commit
(specification, "RTL freeze").

## Targets and results

Figures come from the clean-checkout `make signoff` runs
(`runs/make-signoff.rst`) unless the last column names another run. The
first run is at commit `a1bf1a7`, the second at `831b9d3`; the figures are
the second run's.

| target | limit | measured | run |
|---|---|---|---|
| lane setup at SS, routed | 1.0 ns | +39.4 ps, TNS 0 | lane whole run, both clean-checkout runs |
| lane hold at SS and FF | 0 | +33.5 ps SS, +10.9 ps FF | lane whole run |
| slice setup at SS, routed | 1.0 ns | +43.4 ps, TNS 0 | slice whole run |
| slice hold, worst mode and corner | 0 | +4.8 ps (func and shift at FF); +7.7 ps at SS | slice whole run |
| placed timing, both levels | within 5% of 1.0 ns | lane +24.8 ps, slice +34.2 ps (ideal clocks) | `runs/lane-place.rst`, `runs/slice-ceded.rst` |
| input delay, ingress / ready / strobe | 650 / 500 / 400 ps | constrained, met in sign-off slack | `constraints/slice_func.sdc` |
| output delay, results | 450 ps | constrained, met in sign-off slack | `constraints/slice_func.sdc` |
| port skew at SS | 50 ps | lane 8.5 ps, slice 29.3 ps | whole runs |
| clock slew at TT | 60 ps | lane 36.2 ps, slice 58.0 ps | whole runs |
| full-band occasion, lane capacity | 1,056 to 4,224 cycles | 3,850 cycles | lane bench, `capacity` |
| sustained ingress rate, slice | 1,474.56 rows/us, no drop | 1,474.6 rows/us, no drop | slice bench, `workload` |
| lane cells | about 28,000 | 27,027 synthesized, 30,618 placed | lane whole run |
| top cells | about 18,000 | 32,255 synthesized, 60,892 placed in the top; 248,422 at all levels | slice whole run |
| lane outline | about 1:2 at 54% | 89.64 x 179.28 um (16,071 um2), 50.7% routed | lane whole run, `runs/lane-outline.rst` |
| slice outline, base | about 3:1 | 798.768 x 274.860 um (219,549 um2), 2.906 | slice whole run |
| slice outline, ceded | about 3:1 | 798.768 x 258.390 um (206,394 um2), 3.091, routed | `runs/slice-ceded.rst` |
| channels between lanes | at most 12 um | 10.152 um | `make slice-check` |
| SLVT share | at most 32% a level | lane 12.1%, top 0.4% | placement reports, `make slice-check` |
| static IR drop | lane 0.6%, slice 2.4% | lane 0.55%; slice 1.10% (7.7 mV) | whole runs |
| DRC, the kit's deck | no marker outside the stock rules | lane 0 (36 of 162 windows), slice 0 (448 of 2,240 windows) | whole runs |
| LVS | clean | lane and slice pass | whole runs |
| M7 reservation | one track in three | 4,160 of 4,160 reserved tracks blocked | `make slice-check` |
| coverage | 90% lines and branches | lane 97.9% / 96.4%, slice 98.5% / 96.9% | whole runs, `make ci` |
| mutants | 85% of 30, 70% of 20 in control | lane 90% / 90%, slice 86.7% / 75% | whole runs, `make ci` |
| scan chains | every chain shifts | lane 4 chains, slice 40 chains traced, 0 faults | `make signoff`, `runs/scan-shift.rst` |
| flat timing across the hierarchy | no miss | setup +58.1 ps, hold +34.4 ps at the lane boundary | `make signoff`, `runs/flat-timing.rst` |

The SRAMs have only a typical timing view and no layout, so every figure
that involves an SRAM path is an estimate.

## What is closed and what is open

Closed: the specification and interface, the bit-exact reference model, the
RTL of both levels (frozen), the lane and slice benches (every run passes
and checks bit for bit against the model), coverage and mutants at both
levels, synthesis, floorplans, pin plans, power grids, scan, clock trees,
routing and GDS of both levels, the whole sign-off runs of both levels
(SIGNOFF PASS), the slice's reset crossing and port skew, the IR runs, scan shift through every chain,
flat timing, the four-state start check, `make signoff` from a clean
checkout, and the landing checks.

Open:

- The slice's hold margin at FF is 4.8 ps, the thinnest margin of either
  level.
- `lock-cells` in `signoff/pending`: the locked planned sizes are twice the
  requirements' estimates of cells.
- The ceded-strip revision is routed but not signed off: its group run
  misses clock slew at TT (64.0 ps on 64 pins of a tap's gated branch,
  where a leaf's wire makes the edge; a trial tree with leaf clusters held
  to 30 um passed the clocks group), and its drop check needs its own bump
  points (`runs/slice-ceded.rst`).
- Rows lost in a tap without a count would show only in the upper bits of
  the result word. The stall run (results dropped while the results queue
  is full) runs as an extra bench in the coverage and mutant checks, not in
  the bench check.
- A group whose closing row is lost in a slot's first occasion stays
  unwritten (specification, "Occasion end").

## Building and testing

The tools are the sign-off command `signoff` and the synthesis, place and
route, simulation and equivalence tools listed in `tools/README.rst`, with
OpenROAD-flow-scripts, OpenROAD, KLayout and Verilator, and the ASAP7
platform. `build/` holds every output.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, both benches, coverage and mutants, the lane through global placement with its equivalence proof, early constraint checks of both levels, floorplan targets |
| `make lane-final`, `make slice-final` | each level to GDS |
| `make slice-ceded-final` | the ceded-strip revision to GDS |
| `make signoff` | both levels to GDS, their whole sign-off runs and the project's own checks, every step run and listed in `build/signoff/steps.txt`; `SLICE_SIGNOFF_JOBS` sets the slice run's jobs |
| `make pictures`, `make pictures-routed`, `make pictures-ceded` | the layout pictures in `runs/` |
| `python3 model/gen_cases.py` | regenerates the test cases from the reference model |

## Documents

- `doc/specification.rst`: the plan as built, with clocking, lane processing and the memories
- `doc/interface.rst`: the slice's ports, packets, registers and results
- `doc/lane_floorplan.rst`, `doc/slice_floorplan.rst`: floorplans, pins, grids, trees
- `doc/design_review.rst`: review findings and their fixes
- `tb/README.rst`, `tests/cases/README.rst`: bench runs and test cases
- `runs/`: the run table and records
