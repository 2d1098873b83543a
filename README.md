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

**Status: the lane is signed off (SIGNOFF PASS at lane level); the slice is
not signed off.** Both levels are routed to GDS with no overflow and no
router violation. The slice's whole sign-off run has open items, listed
below and in `signoff/pending`. The ceded-strip revision is floorplanned and
checked, but not routed.

## Targets and results

Figures come from commit `63532e9` and later documentation commits, from the
runs named in the last column. Slice figures from the routed layout are from
its second whole sign-off run unless marked.

| target | limit | measured | run |
|---|---|---|---|
| lane setup at SS, routed | 1.0 ns | +39.4 ps, TNS 0 | lane whole sign-off, `runs/lane-route.rst` |
| lane hold at SS and FF | 0 | +33.5 ps SS, +10.9 ps FF | lane whole sign-off |
| slice setup at SS, routed | 1.0 ns | +34.6 ps, TNS 0 (second whole run); +19.3 ps on the current RTL by the flow's extraction | `runs/slice-signoff.rst` |
| slice hold at SS and FF | 0 | +28.8 ps SS, +6.7 ps FF; +2.0 ps FF on the current RTL by the flow's extraction | `runs/slice-signoff.rst` |
| placed timing, both levels | within 5% of 1.0 ns | lane +24.8 ps, slice +62.8 ps (ideal clocks) | `runs/lane-place.rst`, `runs/slice-route.rst` |
| input delay, ingress / ready / strobe | 650 / 500 / 400 ps | constrained, met in sign-off slack | `constraints/slice_func.sdc` |
| output delay, results | 450 ps | constrained, met in sign-off slack | `constraints/slice_func.sdc` |
| full-band occasion, lane capacity | 1,056 to 4,224 cycles | 3,850 cycles | lane bench, `capacity` |
| sustained ingress rate, slice | 1,474.56 rows/us, no drop | 1,474.6 rows/us, no drop | slice bench, `workload` |
| lane cells | about 28,000 | 27,027 synthesized, 28,570 placed | `runs/lane-sizing.rst` |
| top cells | about 18,000 | about 32,300 synthesized, 65,393 routed (25,644 repair and 16,296 hold buffers) | `runs/slice-route.rst` |
| lane outline | about 1:2 at 54% | 89.64 x 179.28 um, 50.7% routed | `runs/lane-outline.rst`, `runs/lane-route.rst` |
| slice outline, base | about 3:1 | 798.768 x 274.860 um, 2.906 | `doc/slice_floorplan.rst` |
| slice outline, ceded | about 3:1 | 798.768 x 258.390 um, 3.091 (floorplan only) | `doc/slice_floorplan.rst` |
| channels between lanes | at most 12 um | 10.152 um | `make slice-check` |
| SLVT share | at most 32% a level | lane 12.1%, top 0.3% | placement reports, `make slice-check` |
| static IR drop | lane 0.6%, slice 2.4% | lane 0.55%; slice 1.10% VDD, 1.00% VSS | lane whole sign-off, `runs/slice-signoff.rst` |
| M7 reservation | one track in three | 4,160 of 4,160 reserved tracks blocked | `make slice-check` |
| coverage | 90% lines and branches | passes at both levels | `make ci` |
| mutants | 85% of 30, 70% of 20 in control | lane 27 of 30 and 17 of 20, slice 26 of 30 and 16 of 20 | `make ci` |
| scan chains | every chain shifts | lane 4 chains of 1,172 to 1,173 flops; slice 40 chains, all flops on a chain | `runs/scan-shift.rst` |
| flat timing across the hierarchy | no miss | setup +113.7 ps, hold +20.8 ps at the lane boundary | `runs/flat-timing.rst` |

The SRAMs have only a typical timing view and no layout, so every figure
that involves an SRAM path is an estimate.

## What is closed and what is open

Closed: the specification and interface, the bit-exact reference model, the
RTL of both levels, the lane and slice benches (every run passes and checks
bit for bit against the model), coverage and mutants at both levels,
synthesis, floorplans, pin plans, power grids, scan, clock trees, routing
and GDS of both levels, the lane's whole sign-off run, the IR runs, scan
shift through every chain, flat timing, the four-state start check and the
landing checks.

Open, listed in `signoff/pending`:

- The slice's whole sign-off run: DRC did not finish (194 of 448 windows
  after an hour) and the windows checked show markers beyond the stock set;
  port skew at SS is 58 ps against 50; the reset pins' crossing fails
  because the scan bypass mux is built with a hazard cover that case
  analysis cannot cut; the level check needs the slice's run repeated now
  that the lane passes on the current RTL.
- The locked planned sizes are twice the requirements' estimates of cells.
- Not tested by any bench run: results dropped while the results queue is
  full (the stall run no longer fits in the twelve runs), and rows lost in a
  tap without a count would show only in the upper bits of the result word.
- A group whose closing row is lost in a slot's first occasion stays
  unwritten (specification, "Occasion end").
- The ceded-strip revision is not routed or signed off. RTL freeze is not
  declared, since the reset block still needs a kept bypass cell.

## Building and testing

The tools are the sign-off command `signoff` and the synthesis, place and
route, simulation and equivalence tools listed in `tools/README.rst`, with
OpenROAD-flow-scripts, OpenROAD, KLayout and Verilator, and the ASAP7
platform. `build/` holds every output.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, both benches, coverage and mutants, the lane through global placement with its equivalence proof, early constraint checks of both levels, floorplan targets |
| `make lane-final`, `make slice-final` | each level to GDS |
| `make signoff` | both levels to GDS, their whole sign-off runs and the project's own checks |
| `make pictures`, `make pictures-routed` | the layout pictures in `runs/` |
| `python3 model/gen_cases.py` | regenerates the test cases from the reference model |

## Documents

- `doc/specification.rst`: the plan as built, with clocking, lane processing and the memories
- `doc/interface.rst`: the slice's ports, packets, registers and results
- `doc/lane_floorplan.rst`, `doc/slice_floorplan.rst`: floorplans, pins, grids, trees
- `doc/design_review.rst`: review findings and their fixes
- `tb/README.rst`, `tests/cases/README.rst`: bench runs and test cases
- `runs/`: the run table and records
