# Baize-TPMI

Baize-TPMI is the uplink precoder selector slice of a millimetre-wave
base-station baseband. It takes SRS channel estimates for up to 64 UEs,
tracks each UE's common phase and per-PRB phase slope, filters the channel
over 8-PRB groups, and picks the best of the 16 coherent rank-1 precoders of
the 4-port uplink codebook with hysteresis. The slice is eight identical
hardened lanes (`tpmi_lane`, five SRAMs each) under a top (`tpmi_slice`),
built in ASAP7 for 1.0 GHz. The SoC carries four slices, one per 400 MHz
carrier.

![Placed slice: eight lanes along the south, the top in the strip above](runs/slice-placed.png)

The design is **not signed off**. The RTL, benches, constraints and both
levels' placement are in place. Clock trees, routing, GDS and the sign-off
runs of the layout are the next work.

## Targets and results

Figures come from commit `COMMIT` and the runs named in the last column.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS, lane placed | 1.0 ns, WNS within 5% | WNS +21.2 ps, TNS 0 (ideal clock, estimated wires) | `runs/lane-place.rst` |
| core clock, setup at SS, slice placed | 1.0 ns, WNS within 5% | WNS +67.6 ps, TNS 0 (lane placed-stage views, estimates) | `runs/slice-place.rst` |
| hold at SS and FF | 0 | not measured (no clock tree yet) | |
| full-band occasion, lane capacity | 1,056 to 4,224 cycles | 3,850 cycles | lane bench, `capacity` |
| sustained ingress rate, slice | 1,474.56 rows/us, no drop | 1,474.6 rows/us, no drop | slice bench, `workload` |
| lane cells | about 28,000 | 26,844 synthesized, 28,570 placed | `runs/lane-sizing.rst` |
| top cells | about 18,000 | about 32,300 synthesized | `runs/slice-place.rst` |
| lane outline | about 1:2 at 54% | 89.64 x 179.28 um, 49.5% placed, about 54% routed (estimate) | `runs/lane-outline.rst` |
| slice outline, base | about 3:1 | 798.768 x 274.860 um, 2.906 | `doc/slice_floorplan.rst` |
| slice outline, ceded | about 3:1 | 798.768 x 258.390 um, 3.091 | `doc/slice_floorplan.rst` |
| channels between lanes | at most 12 um | 10.152 um | `make slice-check` |
| SLVT share | at most 32% a level | lane 12.1%, top 1.2% | placement reports |
| static IR drop | lane 0.6%, slice 2.4% | slice 0.69% VDD, 0.71% VSS at the floorplan (estimate) | `runs/slice-floorplan-ir.rst` |
| coverage | 90% lines and branches | passes at both levels | `make ci` |
| mutants | 85% of 30, 70% of 20 in control | lane 76.7%, slice 73.3%: open | `make ci` |

## What is closed and what is open

Closed: the specification and interface, the bit-exact reference model, the
RTL of both levels, the lane and slice benches (every run passes and checks
bit for bit against the model), coverage, synthesis, floorplans, pin plans,
power grids, scan insertion and placement of both levels within 5% of the
period, the IR run at the floorplan, and the landing checks.

Open, each listed in `signoff/pending` where the sign-off command judges it:

- Mutant scores are below the bar at both levels.
- Clock trees, hold repair, routing, GDS, the lanes' final views and every
  layout, timing and deck check of the sign-off command.
- The own scripts of the sign-off plan that need a layout: scan shift
  through every chain and flat timing across the hierarchy.
- A group whose closing row is lost in a slot's first occasion stays
  unwritten (specification, "Occasion end").

## Building and testing

The tools are the sign-off command `signoff`, synthesis, place and route,
simulation and equivalence checking as listed in `tools/README.rst`, with
OpenROAD-flow-scripts and the ASAP7 platform. `build/` holds every output.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, both benches, coverage and mutants, the lane through global placement with its equivalence proof, early constraint checks of both levels, floorplan targets |
| `make lane-place`, `make slice-place` | each level through placement |
| `python3 model/gen_cases.py` | regenerates the test cases from the reference model |

## Documents

- `doc/specification.rst`: the plan as built, with clocking, lane processing and the memories
- `doc/interface.rst`: the slice's ports, packets, registers and results
- `doc/lane_floorplan.rst`, `doc/slice_floorplan.rst`: floorplans, pins, grids
- `doc/design_review.rst`: review findings and their fixes
- `runs/`: run records
