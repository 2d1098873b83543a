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

**Release 1.8** is the design of commit `5de61d3` (later commits change
documents and records only). It is signed off: `make signoff` from a clean
checkout, every sign-off run under `--release`, passed every step, with SIGNOFF PASS for the lane (29 passed), the base slice (31 passed) and the ceded slice (32 passed)
(`runs/make-signoff.rst`, "Release 1.8 runs"). Both revisions use the same
lane, and both hand-off folders were built and read back. The figures of
`runs/signoff.csv` come from sign-off runs with `--record` on the layouts of
a first clean-checkout run of commit `c35dfa4`, whose design files are the
release's. `signoff/pending` is empty, and `signoff lock` passes. Release
1.7 was commit `45e5b64`, release 1.6 `d6bf9a0`, release 1.5 `dbf8817`,
release 1.4 `09e8ecc`, release 1.3 `82da187`, release 1.2 `63bec8a`,
release 1.1 `3d4dbf9` and release 1.0 `f3c84dc`. The base revision is
777.6 x 267.3 um. The ceded revision gives its north 16.2 um to the
neighbouring slice (777.6 x 251.1 um) and is made as an engineering change
on the base revision's routed database (`eco/`). `doc/integration.rst`
tells the chip how to use either; its section "Changes from release 1.7 to
1.8" says what changed for the chip.

Release 1.8 changes, against 1.7 (no slice port, pin or outline changed;
the lane has one more input pin, `result_keep`, and every other lane pin
keeps its place; both levels laid out again; `runs/change-1.8.rst` is the
change record with 1.7's figures beside 1.8's). Each RTL mend has a case
that fails on the RTL before it and passes after it with `PORTS_PER_CYCLE`
2 and 4 (`runs/order-room.rst`):

- **A result dropped with `res_ready` high once six wait for their
  order.** Release 1.7 let six fenced words into the results queue and kept
  the next one in its lane's register, and the lane dropped the next
  result that it ended meanwhile. Now the results queue tells every result
  stage when `res_ready` has held a word back at the port, each stage
  drives the lane's new input `result_keep`, and a lane that ends a result
  while its register is full holds it in its scorer, with the jobs behind
  it, unless `res_ready` has just held a word back. With `res_ready` high
  no result is dropped, however many UEs move and however long their old
  lanes' backlog (interface, "Results"; specification, "Data flow").
- **A map commit's clear on a first row held in the tap.** A commit's clear
  reached the lane while the first row of an occasion whose beat had come
  before the strobe still waited in the tap behind an occasion that waited
  for the scorer, and that occasion started new. The clear masks now take
  their fourth flop in each tap, which marks them on the beats that it
  holds, as it marks a dropped beat's clear; an ingress reset lets every
  mark leave at once (interface, "Map commit and slot clearing", "Lost
  beats"; specification, "Data flow").
- Case `slice/order_waits_room`, twelve results waiting for their order at
  once with `res_ready` at 1, runs last in `backlog_joined` in the design's
  list. It fails on release 1.7's RTL (six dropped results, and two
  results that start new) and passes on 1.8's.
- **The lane's spare reach.** One spare module's centre moved 1.5 um west,
  so that every lane cell stays within 25 um of a module
  (`flow/lane/spares.tcl`).
- **The lane's abstract reference.** `make lane-lef-check` now holds the
  lane to release 1.8's abstract (`flow/lane/reference/tpmi_lane_1.8.lef`),
  which against 1.6's differs only by the pin `result_keep`. Release 1.6's
  reference stays in the tree, outside the build and CI; it is the one that
  `make lane-lef-check` reads at commits up to `3d9b6d5`.

Release 1.7 changes, against 1.6 (no slice port, pin or outline changed;
both revisions laid out again on a lane built again from the same netlist;
`runs/change-1.7.rst` is the change record with 1.6's figures beside
1.7's). Each RTL mend has cases that fail on the RTL before it and pass
after it with `PORTS_PER_CYCLE` 2 and 4 (`runs/order-any-moves.rst`,
`runs/order-queue.rst`):

- **One UE's results out of order after sixteen moves.** Release 1.6 had
  16 run numbers a UE, and a UE that moved sixteen times while its oldest
  result waited shared its last number between two lanes, so the later
  result could leave first. Runs now have 64 numbers, and the runs module
  sweeps a UE whose runs span 16 of them: it renumbers the live runs to sit
  below the current one and frees every number that dropped or abandoned
  runs had used, so a move always finds a number however often the UE moves
  (specification, "Data flow"). Cases `slice/order_many_moves` (sixteen
  moves with whole occasions) and `slice/order_many_moves_short` (43
  moves), and seventeen moves inside the stall_order run; they fail on
  release 1.6's RTL.
- **Results that wait for their order.** Release 1.6 kept two of them
  beside each lane, and a third stayed in the lane's register, so the lane
  dropped its next result with `res_ready` high. The first RTL of 1.7
  (commit `28fd232`) held back the lane's next last row at the tap instead,
  and the beats behind it were dropped. Now every word leaves its lane in
  the first free slot of the result bus with its run and fence, and a
  fenced word waits in the results queue, which all lanes share (24
  entries, 16 in 1.6), until its run is lifted. At least six results can
  wait at once with `res_ready` high and the bus still running; beyond that
  a fenced word stays in its lane's register, so that fenced words never
  stop the bus on their own. The order messages take a register a lane,
  like the result bus, so that the queue applies to each word exactly the
  messages that its lane's record had not (interface, "Results";
  specification, "Data flow"). Cases `slice/order_full_holds` (fails on
  1.6's RTL), `slice/order_waits_short`, `slice/order_waits_stall` and
  `slice/order_full_holds_more` (fail on `28fd232`), and
  `slice/order_waits_pairs` (fails with the queue's order bit inverted).
- **The slice's clock slew at TT.** The clock balance padded an early leaf
  of lane 0's order record with a weak buffer, which put the worst clock pin
  at 54.98 ps (base) and 55.21 ps (ceded). It now bounds the edge of every
  buffer and driver that it sizes (`runs/clock-slew-1.7.rst`).
- **Placement of the top.** Synthesis keeps each lane's order record and
  the results queue whole, so that the placement regions take their gates
  beside their lanes and over the last lane, below the band that the ceded
  revision gives up, and the band above each lane is 20 um tall (12 in
  1.6) (`doc/slice_floorplan.rst`). The ceded revision's engineering change
  then places 4,487 band cells again (6,978 in 1.6); it spreads them over
  three times the band's height, lets the cells of the 20 um below the new
  edge shift and routes every net within 40 um of it again, and keeps each
  spare module whole (`eco/ceded.tcl`).

Release 1.6 changes, against 1.5 (no slice port, pin, outline or floorplan
changed; both levels laid out again; `runs/change-1.6.rst` is the change
record with 1.5's figures beside 1.6's). Each mend has a case that fails on
release 1.5's RTL and passes on 1.6's (`runs/order-without-drops.rst`):

- **Keeping a UE's order dropped data.** Release 1.5 held a result for its
  order in its lane's register, so the lane dropped the next result of any
  UE; it dropped a moving first beat as a conflict when its ten fences ran
  low; and its taps held last beats back, losing beats under a long stall.
  The top now keeps order by UE: every first beat carries its UE's order
  run, a new run at each move, and each lane's order record tags every
  occasion from the tap until it settles. A runs module beside the router
  asks the records whether a UE's oldest run still has a tag and lifts the
  next run's fence. A fenced result waits in one of two hold entries beside
  its lane, and results of other UEs pass it. No move is a conflict and no
  tap holds a beat for the order (interface, "Routing", "Lost beats",
  "Results"). Cases `slice/order_held`, `slice/order_moves` and
  `slice/order_taps`.
- **Order lost across an ingress reset.** The order record guessed which
  occasion a `result_drop` pulse belonged to, and an abort that reached the
  lane after it abandoned an occasion made it give the pulse to another UE's
  result. Each lane now has an output `result_lost` that pulses only for a
  result dropped because the previous one waited, so a word or a
  `result_lost` pulse comes once for each occasion that ended, in order, and
  the record no longer reads `result_drop` (specification, "Data flow"). Case
  `slice/order_reset`, at 37 reset offsets.
- **The lane's utilization.** Synthesis may use the kit's smallest logic
  cells, which the platform bars only to ease congestion that the lane
  does not have. The inverters behind flop outputs go into inverting gates,
  and the routed lane fills 53.70% of its core, within 54 +/- 1%
  (`runs/lane-utilization.rst`). The lane sign-off's pending row is gone.
- **Interface, "Routing".** The sentence on the lane abandoning a closed
  occasion stands under the bullet on a first beat that closes its UE's
  open occasion again.
- The new cases sit inside the list of twelve runs and the extra bench:
  `lost_order_kept` (lost_pair, order, order_held and order_reset) takes
  `lost_order`'s place, and `order_moves` and `order_taps`, which need a
  stall window of their own, run in the extra bench, which a release does
  not run.

Release 1.5 changes, against 1.4 (no port, pin, outline or floorplan
changed; `runs/change-1.5.rst` is the change record with 1.4's figures
beside 1.5's). Each mend has a case that fails on release 1.4's RTL and
passes on 1.5's:

- **A result with the next occasion's UE.** The lane's row FIFO kept one
  copy of the configuration, symbol count and UE, overwritten by every
  first row taken, so a first row that waited behind an occasion held for
  the scorer started with a later first row's values and UE. Each pair of
  FIFO entries now keeps its own copy (198 flops more). Cases
  `lane/held_starts` and `slice/held_starts` (`runs/occasion-snapshot.rst`).
- **A UE's results out of order across lanes.** An order record beside
  each result stage numbers its lane's occasions, and ten order fences
  hold a UE's result on its new lane until the old lane has settled every
  older occasion (1,350 flops in the top; a result reaches the bus three
  cycles later). Cases `slice/order` and `slice/stall_order`
  (`runs/result-order.rst`).
- **A group closed twice in a joined occasion.** A filter write now marks
  the reference register that holds its group stale, and a row of a group
  being written waits until the filter is idle, so rows after the first
  close correlate against it and the scorer reads it back first. Cases
  `lane/joined_groups` and `slice/joined_groups` (`runs/joined-groups.rst`).
- **The slice abstract's keep-out.** The LEF now covers M1 to M9 with
  obstructions but for the pins and the reserved M7 tracks, and
  `flow/slice/check_abstract.py` fails either revision's LEF on any other
  free space (`runs/slice-abstract-cover.rst`).
- **The lane's SLVT share** is a verdict of the lane's targets check
  (`cells/slvt`, 9.8% routed).
- The new cases sit inside the lists of twelve runs without changing a
  locked case: `lost_groups_readback` holds the lane's two, the new
  composite `backlog_joined` takes `backlog_groups`' place, and
  `lost_order` and `stall_order` take those of `lost_pair` and `stall`.
- The metal-only change rehearsals patch copies of release 1.4's RTL, so
  `make signoff` no longer runs them; they stay in `eco/metal/` and run at
  commit `09e8ecc`.

Release 1.4 changes, against 1.3 (no port, pin, outline, floorplan or
function changed, and no file under `rtl/`; `runs/change-1.4.rst` is the
change record with 1.3's figures beside 1.4's):

- **Spare cells.** Both levels carry spare modules for metal-only changes,
  as the floorplan documents plan them ("Spare cells"): the lane 18 modules
  of 25 cells (450 cells, 55.6 um2, 1.21% of its other standard cells,
  every cell within 24.2 um of a module), the top 90 modules of 15 cells
  (1,350 cells, 156.2 um2, 1.93%, every top cell within 23.2 um). Their
  inputs are tied low, their flops clocked by `clk_core` and off the scan
  chains; they are kept through every repair and are in the netlists of
  record, the hand-off netlists and every count (`runs/spare-cells.rst`).
  The ceded change places the north row's 22 modules again below its new
  edge. The hand-off folders list every spare with its place.
- **The lane laid out again** from 1.3's RTL with the spares placed by the
  flow, where 1.3's lane was 1.2's layout with the scorer change patched
  in. Its abstract equals 1.3's (`make lane-lef-check`), its routed netlist
  is proved equal to the RTL (`make lane-final-equivalence`), and it answers
  1.3's lane items: utilization 54.78% (54.87), clock slew at TT 34.3 ps
  (51.0), SLVT 10.4% (13.1%). 1.3's patch flow on 1.2's lane is retired.
- **Metal-only change flow** (`eco/metal/`, `runs/metal-eco.rst`): from a
  changed RTL and a signed-off routed database of either level, the
  smallest gate-level patch, mapped onto the nearest free spares of the
  right function, connections only, routed, and checked: instances equal
  to the base's, an XOR of every base layer, the patched netlist proved
  equal to the changed RTL, setup and hold on sign-off's parasitics, DRC
  and LVS by the sign-off command. Each check was seen to fail on a
  resized, a moved and a new cell and a shape on a base layer. The lane
  rehearsal (one more term in an enable) used 6 spares and routed 18 nets;
  the top rehearsal (a sticky status bit, a new flop) used 4 and routed 11;
  both passed every check. `make signoff` runs the lane's.
- **The last repair's hold cells sit by their sinks.** A hold buffer that
  the repair left by its driver drove 86 um of scan wire in the ceded
  revision; each new hold cell now moves to its sinks and joins their
  placement region (`runs/change-1.4.rst`, "A hold buffer far from its
  sink").
- **Lane mutant 100** is caught by a new case, `lane/lost_groups_readback`
  (`runs/lane-mutant-100.rst`).

Release 1.3 changes, against 1.2 (no port, pin, outline or floorplan
changed; `runs/change-1.3.rst` is the engineering change record):

- **Lane scorer.** The scorer's four-entry job queue overflowed when
  closing rows came in a row with the beats between them lost (seven or
  more), and the lane then gave wrong scores or no result. The cases
  `lane/lost_groups`, `lane/closing_burst` and `slice/lost_groups` fail on
  release 1.2's RTL (`runs/scorer-queue.rst`) and pass on 1.3's. Group
  jobs now wait as one pending bit a group, with the ended occasion's
  groups ahead of its end job, and a closing row waits while the scorer
  has still to read back the group it would overwrite (specification, "Job
  store"; interface, "Lost beats"). Synthesis grew by 377 cells (1.4%) and
  32 registers. Every earlier case passes unchanged.
- **The change on the routed lane.** Release 1.2's lane is rebuilt from a
  committed copy of its RTL and shown equal to 1.2's by digest, and the
  change is made as a stage on that routed database (`eco/lane/`,
  `runs/lane-eco.rst`): 2,514 cells added (78 flops) and 915 removed (46
  flops), none resized, 72 unchanged cells shifted along their rows by the
  repairs, 3,898 nets routed again. That is 11.2% of the lane's 30,630
  cells, far over the 2% guide, because each changed endpoint's logic is
  copied whole from the new synthesis. The patched netlist is proved equal
  to the changed RTL, and the lane's pins and abstract are unchanged.
- **Top clock slew.** The 59.8 ps at TT came from tree buffers placed
  outside the tap bands' regions, at the end of an 86 um leaf wire. Every
  tree cell now joins its sinks' region at their centre: 30.1 ps in the
  base revision and 38.0 ps in the ceded one (`runs/slice-clock-tree.rst`).
- **Bench.** Mutant 10 is killed by a stall case, the stall run and a last
  beat lost with the next first beat are in the bench check, clears next
  to a first row are checked, and the release lists run the configuration
  case with rows back to back (`lane/series`) and the closing rows at the
  slice's ports (`slice/backlog_groups`) (`runs/bench-open-items.rst`).
- **Sign-off settings.** The lane's power is judged on release 1.2's
  workload run, named in `signoff/lane.toml`, and the slice's sign-off
  gives its tools twice their time (`patience = 2`), since a mutant's
  proof of no effect ran out of time under load. The hand-off read-back
  counts an output pin with no net (two unused full-adder sums that the
  change copied in) as driving nothing, where it had failed the first
  clean run on warnings.
- **Build record.** `make signoff` ends with a record of the machine, the
  tools' versions and a digest of each stage's output
  (`runs/build-record.rst`).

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
freeze"). Six changes have been made since. In the top's tap (commit
`c7fb625`), a beat dropped at a full tap clears its slot, because a slot's
first occasion could otherwise leave a channel group unwritten that the
next occasion reads (design review finding DR-02). In the lane's scorer,
filter and top (commits `925bcef` and `eb7303f`, release 1.3), the job
store, for the failing runs of `lane/lost_groups`, `lane/closing_burst` and
`slice/lost_groups` on release 1.2's RTL. In release 1.5, three mends for
cases that fail on release 1.4's RTL: the lane's row FIFO keeps each first
row's own configuration, symbol count and UE (commits `c54b81c` and
`7984195`, `lane/held_starts` and `slice/held_starts`), the lane's channel
reads a group again after its write and holds a row of a group being
written (commit `d4d67dd`, `lane/joined_groups` and
`slice/joined_groups`), and the top keeps one UE's results in the order of
its occasions across lanes (commits `6147d89` to `b147def`, `slice/order`
and the stall_order run). In release 1.6, the top's result order
without drops and the lane's `result_lost` output (commits `728923b` to
`457c844`), for the failing runs of `slice/order_held`, `slice/order_moves`,
`slice/order_taps` and `slice/order_reset` on release 1.5's RTL. In release
1.7, the order runs' sweep and the order records' last-row hold (commits
`246091d` and `e75c923`), for the failing runs of `slice/order_many_moves`,
`slice/order_many_moves_short` and `slice/order_full_holds` on release
1.6's RTL, and then the results queue's wait for the order in place of the
last-row hold (commits `9580426` to `3abe1bd`), for the failing runs of
`slice/order_waits_short`, `slice/order_waits_stall` and
`slice/order_full_holds_more` on the RTL of commit `28fd232`. In release
1.8, the lane's `result_keep` input with its scorer's hold, the results
queue's `port_held`, and the taps' marks for a map commit's clear (commits
`4c7bd6a` and `c35dfa4`), for the failing runs of
`slice/order_waits_room` and `backlog_joined` on release 1.7's RTL.

## Targets and results

Figures come from the runs of commit `5de61d3`'s design files, which are
those of `c35dfa4`: the release run from a clean checkout
(`runs/make-signoff.rst`, "Release 1.8 runs") for the verdicts, mutants,
coverage and the checks of `make signoff`, and the sign-off runs with
`--record` on the layouts of a first clean-checkout run of `c35dfa4` for
the figures of `runs/signoff.csv`, unless the last column names another
run. Slack is the worst over both modes and every corner unless a corner
is named. Release 1.7's figures are beside 1.8's in `runs/change-1.8.rst`.

| target | limit | lane | base slice | ceded slice | run |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS (29 passed) | PASS (31 passed) | PASS (32 passed) | release run |
| setup | 1.0 ns; at least 1.2's +30.5 ps, aim 1.3's +34.2 (lane); at least +37.9 ps at SS (slice) | +39.9 ps at SS | +40.5 ps at SS | +41.7 ps at SS | sign-off, `--record` |
| hold | 0; at least +8.5 ps, aim 1.3's +9.9 (lane); aim 10 ps at FF (slice) | +30.5 ps at SS, +11.6 ps at FF | +12.2 ps at FF (func and shift) | +12.0 ps at FF (func and shift) | sign-off, `--record` |
| flow's own timing against sign-off's | aim within 2 ps | | setup at SS +31.6 against +40.5 ps, hold at FF +12.1 against +12.2 ps (final report) | setup at SS +33.7 against +41.7 ps, hold at FF +12.0 against +12.0 ps | flow reports |
| port skew at SS, func | 50 ps | 12.4 ps | 21.3 ps | 22.3 ps | sign-off, `--record` |
| clock slew at TT | 60 ps; at most 51.0 ps, aim 1.2's 32.4 (lane); 55 ps asked for the slice | 33.3 ps | 33.1 ps | 37.7 ps | sign-off, `--record` |
| static IR drop | lane 0.6%, slice 2.4% | 0.55% | 1.17% (8.2 mV) | 1.17% (8.2 mV) | sign-off, `--record` |
| DRC, the kit's deck | no marker outside the stock rules | 0 | 0 | 0 | release run |
| LVS | clean | pass | pass | pass | release run |
| power in the workload | a rise only by the change's own cells (1.7: 38.65 and 333.57 mW) | 38.78 mW | 334.10 mW, the top's own cells 23.84 mW | 334.17 mW | sign-off, `--record` |
| die | lane at most 15,150 um2, about 1:2; slice at most 208,500 um2, about 3:1 | 86.94 x 173.88 um, 15,117 um2 | 777.6 x 267.3 um, 207,852 um2, 2.909 | 777.6 x 251.1 um, 195,255 um2, 3.097 | sign-off, `--record` |
| lane utilization, routed | 54 +/- 1% | 54.11% | | | `make lane-check` |
| spare cells | about 1 to 2% of the level's standard-cell area; a module within about 25 um of every cell | 18 modules, 450 cells, 1.24% routed, farthest cell 24.6 um | 90 modules, 1,350 cells, 156.2 um2 (1.43% placed), farthest cell 22.5 um | 90 modules, 1,350 cells, 156.2 um2 (1.32%), farthest cell 22.5 um | `make lane-check`, `make slice-check`, `make ceded-checks` |
| channels between lanes | at most 12 um | | 10.26 um | 10.26 um | `make slice-check`, `make ceded-checks` |
| M7 reservation | one track in three free | | 4,050 of 4,050 | 4,050 of 4,050 | `make slice-check`, `make ceded-checks` |
| SLVT share | at most 32% a level | 16.6% routed | 3.9% (placed) | 9.4% routed | `make lane-check`, `make slice-check`, `make ceded-checks` |
| sustained ingress rate | at least 1,474 rows/us, no drop | | 1,474.6 rows/us | 1,474.6 rows/us | slice bench, `workload` |
| cells against the planned size | lane 28,000, top 32,000 (sign-off's bound 54,000 for the top) | 29,526 synthesized | 53,798 synthesized (buffers and ties aside; 53,816 in synthesis's own count), 67,902 placed in the slice | 68,013 placed | sign-off, `--record` |
| coverage | 90% lines and branches | 98.8% / 97.1% | 99.0% / 97.6% | 99.0% / 97.6% | release run |
| mutants | 85% of 30, 70% of 20 in control; not below 1.3's | 86.7% / 95% (survivors 1, 10, 17, 18 (all); 97 (control)) | 86.7% / 85% (survivors 3, 9, 15, 16 (all); 106, 107, 109 (control)) | 86.7% / 85% (survivors 3, 9, 15, 16 (all); 106, 107, 109 (control)) | release run |
| scan chains | every chain shifts | 4 chains of 1,230 or 1,231 | 40 chains, 0 faults; top chains of 2,867 (one 2,864); 90 spare flops off them | 40 chains, 0 faults | `make scan-shift-slice`, `make scan-shift-ceded` |
| flat timing across the hierarchy, on sign-off's parasitics | no miss | | setup +154.4 ps at SS, hold +12.6 ps at FF at the lane boundary | setup +153.8 ps, hold +12.7 ps | `make flat-timing`, `make flat-timing-ceded` |
| skew in a clock region of the top | aim 40 ps at SS and FF | | 22.6 ps at SS, 31.6 ps at FF | 27.5 ps at SS, 30.3 ps at FF | clock reports of the flow |
| top's clock insertion, min / mean / max | | | 696.7 / 708.1 / 720.2 ps at SS, 404.4 / 434.3 / 454.2 ps at FF | 694.2 / 709.4 / 723.4 ps at SS, 404.4 / 435.2 / 453.4 ps at FF | clock reports |
| hold buffers in the top | aim at most 4,000 | | 1,770 | 1,880 | clock reports of the flow |
| hand-off folders | build and read back | | built and read back | built and read back | `make handoff` in the release run |
| metal-only change flow | every check passes; each seen to fail on a bad input | release 1.4's rehearsal, at commit `09e8ecc` | release 1.4's rehearsal, at commit `09e8ecc` | | `runs/metal-eco.rst` |

The SRAMs have only a typical timing view and no layout, so every figure
that involves an SRAM path is an estimate. The slice's power and drop
include the lanes as their own sign-off runs give them. Against 1.7, each
lane draws 0.13 mW more (38.78 against 38.65 mW) and the top's own cells
0.51 mW less (23.84 against 24.35 mW): the clear masks' last flop stage,
56 flops, is gone from the distribution, and the taps' and result stages'
new logic is small. The lane synthesizes to 29,526 cells against 1.7's
29,060, and its setup at SS went from +51.7 to +39.9 ps; where the 466
cells went was not traced.

## What is closed and what is open

Figures here come from release 1.8's runs of commit `5de61d3` unless
another run is named (`runs/make-signoff.rst`, "Release 1.8 runs").

Closed: the specification and interface, the bit-exact reference model, the
RTL of both levels (frozen, with the changes named under "RTL freeze"),
the lane and slice benches with lost first and last beats at a tap (one of
each, and a last beat with the next first beat), the stall run and the
closing rows in a row in the release lists, coverage at or above 90%,
synthesis, the outlines at 54%, pin plans,
power grids and bump arrays derived by make from each revision's
floorplan, scan, the designed top clock tree balanced at SS and FF, routing
and GDS of both levels with nothing outside any die, the flow's timing of
every routed layout on sign-off's parasitics, the ceded revision as an
engineering change on the base revision's database with its own sign-off
configuration, frozen table and checks, the hand-off folders of both
revisions with sign-off's parasitics and their read-back, the integration
notes, spare modules at both levels, releases 1.0 (`f3c84dc`), 1.1
(`3d4dbf9`), 1.2 (`63bec8a`), 1.3 (`82da187`), 1.4 (`09e8ecc`), 1.5
(`dbf8817`, every sign-off run passed under `--release`, the lane's
utilization the one step that failed), 1.6 (`d6bf9a0`) and 1.7
(`45e5b64`).
`signoff lock` passes. Of release 1.8: no result dropped while `res_ready`
is high, however many results wait for their order (a lane holds a result
that it ends while its register is full), and a map commit's clear that
acts after every first row that came before the strobe, also one held in
the tap, with `slice/order_waits_room` in `backlog_joined`, which fails on
release 1.7's RTL and passes with `PORTS_PER_CYCLE` 2 and 4; both
revisions laid out again on one lane with the new pin (release run of
`5de61d3`, SIGNOFF PASS at all three levels under `--release`); the lane's hold at FF (+11.6 ps against the aim of
1.3's +9.9); the lane's spare reach (24.6 um); skew in every clock region
of the top within 40 ps at SS and FF in both revisions (22.6 / 31.6 ps
base, 27.5 / 30.3 ps ceded); gate-level simulation of every run of the
design's list, the `rate_floor` and `order_waits_room` parts among them,
by sign-off's gatesim. Of release 1.7: one UE's results in order however
often it moves while a result waits, with no beat held back for it at a
tap (a seventh fenced word could still make a lane drop a result with
`res_ready` high, mended in 1.8), with cases
that fail on release 1.6's RTL or on 1.7's first RTL (`28fd232`) and pass
with `PORTS_PER_CYCLE` 2 and 4; both revisions laid out again and signed
off on one lane (release run of `45e5b64`, SIGNOFF PASS at all three
levels under `--release`); the slice's clock slew at TT within 55 ps
in both revisions (29.7 ps base, 37.9 ps ceded); skew in every clock region
of the top within 40 ps at SS and FF in both revisions (30.1 / 34.1 ps
base, 28.0 / 36.3 ps ceded); the die checks, the ceded checks and the
hand-off folders of both revisions with their read-back. After release
1.7, with no RTL change: a phase rate held at the bottom of its range
(`omega'` at -32768) is read at the ports of both levels by the
`rate_floor` parts of `backlog_joined` and `lost_groups_readback`, which
fail on a copy of the RTL that holds it at -32767 and pass on the RTL
(`tb/README.rst`, "A phase rate held at its floor"). Of release 1.6: keeping one UE's results in order
without dropping a beat, an occasion or another UE's result, and without a
result overtaking across an ingress reset, with four cases that fail on
release 1.5's RTL and pass on 1.6's; the lane's routed utilization within
54 +/- 1% (53.70%); the lane's setup aim (+51.7 ps at SS against 1.3's
+34.2); skew in every clock region of the top within 40 ps at SS and FF in
both revisions (34.6 / 34.1 ps base, 27.6 / 34.4 ps ceded). Of release 1.5: a result that took a later first
row's UE, configuration and symbol count, a UE's results out of order
across lanes, and a group closed twice in a joined occasion, each mended
with cases that fail on release 1.4's RTL and pass on 1.5's; the slice
abstract covered on M1 to M9 but for the pins and the reserved M7 tracks,
with its check seen to fail on 1.4's form of the abstract; the lane's
SLVT verdict; region skew at SS within the aim of 40 ps in both
revisions (31.5 and 33.1 ps); the base revision's flow report within
0.1 ps of sign-off.

Open:

- The lane's clock slew at TT is 33.3 ps against the aim of 1.2's 32.4 ps
  (limit 51.0).
- The lane's own list catches 86.7% of its mutants (26 of 30; 95% in
  control), under 1.3's 90%: mutant 18 (the scorer's `chosen_field[6]` set
  in every cycle but the decision's) changes a result only while the
  scorer holds it for a full register, which needs `result_keep` at 1, and
  the locked lane bench leaves that input unconnected (0). On a scratch copy
  of the RTL with that change, never committed, the slice's
  `backlog_joined` and `order_waits_room` fail (`word 5190082003f8e004
  ..., expected 5190002003f8e004`); no lane-level run can reach it.
- How the result order holds is shown by reasoning over the registers, not
  proved: that a scorer's hold for a full register always ends (every wait
  leads back to the oldest result in the slice, which is never fenced), that
  the stop for fenced words keeps them to 15 of the queue's 24 entries so
  that they never stop the result bus for good, and that the queue applies
  to each word exactly the order messages that its record had not seen
  (`runs/order-room.rst`, `runs/order-queue.rst`). The cases and an
  assertion on the count of fenced words check them. A UE's live order
  runs are read from the design to stay under about 41 while no scorer
  holds a result, so that a sweep leaves a number free; a hold lengthens
  the wait, the cases reach 16 or more, the most was not counted, and an
  assertion fires if a move finds no number. A record has 16 tags, sized by
  reading what a lane can hold. A result of a moved UE waits up to about
  80 ns after a move even when its old lane owes nothing, and up to about
  150 ns while a sweep runs.
- While a lane's scorer holds a result for its register, the lane's next
  occasion cannot end, and with short occasions behind it the tap can fill
  and drop beats, with the effects that the interface's "Lost beats" gives
  (a lost last beat abandons its occasion and counts a dropped result).
  That needs more than six results waiting for their order and short
  occasions; with whole occasions at the pace no scorer holds a result. No
  case sends it, and the reference model does not predict which beats are
  lost there.
- Mutants of the new order logic that the design's list does not catch
  (sign-off's draw on this RTL): mutant 3, the results queue applying a
  renumber to a word that arrives in the cycle of a renumber of another
  run, which needs a fenced word of another run to arrive in exactly that
  cycle; mutant 9, lane 6's stage never holding back a fenced word, which
  shows only once fenced words fill 16 of the queue's entries, which no
  valid case reaches. Mutants 15 and 16 stand as in earlier releases
  (`runs/bench-open-items.rst`).
- Four runs of the extra bench (`order_moves`, `order_taps`,
  `order_many_moves` and `order_many_moves_short`, all `+ready=stall`)
  fail from an all-ones start on this RTL, because their opening occasion
  of UE 40 reads a group 0 that its slot never wrote. The mutant check
  starts its runs from all ones, so in those four runs every mutant counts
  as caught; at a release only the design's list counts, whose runs pass
  from all ones and from random starts.
- The top synthesizes to 53,798 cells against the 32,000 planned
  (sign-off's bound 54,000, 202 cells away). The results queue with 24
  entries took about 1,600 of them; a 16-entry queue cannot keep fenced
  words from stopping the bus (`runs/order-queue.rst`).
- The flow's final reports read less setup at SS than sign-off: +31.6 ps
  against +40.5 ps in the base revision and +33.7 ps against
  +41.7 ps in the ceded one, where the aim is 2 ps. Both read the
  worst path from `res_ready` into the results queue's `behind` flops, where
  the flow times `u_results_queue.behind[9]` at +31.6 ps and sign-off at
  +44.3 ps; the cause was not found.
- Random starts in the simulator (`+verilator+rand+reset+2`) stop some
  seeds (5 here) at time 3 ns on an order record's assertion, before the
  reset reaches it: the assertion's guard bit is itself given a random
  start. Sign-off's gate-level runs from random starts have no assertions
  and are not affected.
- The lane's `result_lost` output and its `result_keep` input are checked
  only through the slice bench; the lane bench is locked, does not read the
  one and leaves the other at 0.
- The slice's twelve runs took 57 s in all in the release run's bench
  check, over the 40 s beyond which the sign-off command notes that
  gate-level simulation and the mutant check run slowly. The check passes
  with that note.
- The landing check at global placement only prints the lane's spare reach
  (23.5 um there against 25.0, 24.6 um routed), so a reach that grows is
  seen first by `make lane-check` on the routed lane.
- The metal-only change rehearsals run at commit `09e8ecc` only: their RTL
  copies are release 1.4's, and no rehearsal was made on the layouts of
  1.5 to 1.8.
- The metal-only change flow's weaknesses (`runs/metal-eco.rst`,
  "Weaknesses"): compare points that look equal after random patterns are
  not proved when the patch is built, so a change seen only in a rare state
  makes the patched netlist's proof fail and the flow stop; the patch
  copies the changed netlist's gates above the cut, which may take more
  spares than needed; a new register behind a clock gate is not handled;
  spares are assigned greedily by distance; the sign-off command checks DRC
  in windows (422 of the top's 2,106 in the top rehearsal); a router stop
  on a pin without access is not retried. The top's fault run plants no
  fault for the decks; only the lane's does.
- A spare flop that a fix uses stays off the scan chains unless the fix
  stitches it in metal, and a spare flop's clock is `clk_core`'s.
- Mutant 109 of release 1.4's ceded control draw (the scorer's `runner`
  loaded every cycle) is not in 1.5's draw, which has the base slice's
  survivors, so it stands as 1.4 left it: unproved, with a reading that no
  functional case can tell it apart, and no test.
- 1.0's and 1.1's release layouts do not rebuild on this machine: the same
  commits give other hold-buffer counts and +3.1 and +6.0 ps of setup
  where their records read +37.9 and +16.7 ps (`runs/setup-loss.rst`).
  A build repeats exactly on one machine: release 1.2's lane rebuilds here
  equal to its release run, and 1.3's clean runs of `524de65` and `82da187` have
  the same digests at every stage (`runs/build-record.rst`).
  Release 1.4's run was made on the same machine as 1.3's (CPU, cores,
  memory, kernel, OS, kit digest and every tool's version equal). Compared
  with 1.3's record, the first stage whose digest differs is
  `lane.synthesis`, since 1.3's lane started from a copy of 1.2's RTL; 1.4's
  lane synthesis has the digest of 1.3's synthesis of its own RTL (its
  change's synthesis). Every later stage differs: 1.3's lane layout was
  1.2's, laid out from 1.2's netlist, and 1.4's is laid out anew with its
  spares (`runs/build-record.rst`, "Release 1.4's record").
- The router's timer reads the reference register of an output delay late
  in a hold check, so a chip timer that does the same reads less hold at
  the status outputs than sign-off (46 ps less in 1.0's base folder;
  not the worst path in the 1.1 to 1.3 folders; not read in 1.4's).
- The functional timing models keep arcs on `scan_out`, which the
  functional constraints false-path, because the model writer leaves out
  exceptions with `-through` and `-to`. They are pessimistic there.
- Beats that upstream never sends, or that the ingress buffer loses with an
  ingress clock faster than stated, clear no slot, so upstream must send
  every closing beat of a slot's first occasion.
- The held first rows of the lost-beat cases wait 112 cycles behind a
  two-beat occasion, as the specification's "Lane timing" derives, and the
  reference model keeps 20 ns inside both ends of that window.
- The benches hold twelve runs each. Plain `+case=basic` runs only in the
  lane's extra bench, which a release does not run, and `+case=basic
  +taken=slow` runs as the lane's power workload only; the lane's first run
  replays basic, the clears and the configuration case in one (`series`).
  The slice's config, handover and resets cases run inside its series case,
  and lost_groups after the backlog case; the locked slice bench holds
  32,768 records, so the series could not take it (`tb/README.rst`).
- A same-slot occasion that closes groups right behind another at the
  upstream pace waits at its closing rows, and its later beats can then be
  dropped at the tap; which ones depends on timing, so no case sends that
  and the reference model would refuse it (specification, "Job store").
- Surviving mutants of release 1.8's slice draw (the same as 1.7's) and
  the lane's, but for the lane's 18 (above), each with its reason (`runs/bench-open-items.rst`, which gives
  their numbers in earlier draws as well): in the slice, 15 (a retried
  channel store read of an odd stream takes its pair's address, which is
  always the same), 16 and 98 (the urgent bit, which only reorders results
  and readback words), 107 and 108 (stream spacing that the tap's order of
  rows always keeps); in the lane, 1 (a state read that keeps the scorer
  off the state store for one cycle), 10 (equivalent: bit 0 does not decide
  whether a number is over 2047), 17 (registers that differ only during the
  reset) and 97 (a clock gate opened more often, with the same values). The
  three survivors of the new order logic in 1.7's first draw are caught by
  the `order_sweep` part of `lost_order_kept`, by margins of 230 to 340 ns
  of simulated time.
- A first row is never taken in the cycle in which its tap's clear reaches
  the lane, because the tap offers the marked beat's second row in that
  cycle, or, for a map commit's clear that no beat holds, has no first row
  at its head then. The lane bench checks a clear in the cycle on either side of a
  first row (`basic_clears`, inside `series`), and neither bench can put
  one into the cycle of a take.
- The hand-off folders were built and read back on this machine only; no
  chip team's tools have read them.

## Building and testing

The tools are the sign-off command `signoff` and the synthesis, place and
route, simulation and equivalence tools listed in `tools/README.rst`, with
OpenROAD-flow-scripts, OpenROAD, KLayout and Verilator, and the ASAP7
platform. `build/` holds every output.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, both benches, coverage and mutants, the lane through global placement with its equivalence proof, early constraint checks of both levels, floorplan targets |
| `make lane-final`, `make slice-final` | each level to GDS (base revision), spare modules included |
| `make lane-check` | the routed lane's checks: abstract against release 1.3's (`lane-lef-check`), routed netlist against the RTL (`lane-final-equivalence`), targets, SLVT share and spares (`lane-routed-check`) |
| `make metal-patch-check [METAL_LEVEL=slice]` | at commit `09e8ecc` only, whose RTL the rehearsals copy: the metal-only change's netlist side on the lane's (or the top's) rehearsal: the smallest patch on spare cells, its proof against the changed RTL, and the same proof failing on a wrong connection |
| `make metal-eco-lane`, `make metal-eco-top` | at commit `09e8ecc` only: the rehearsal's patch applied to the routed layout and routed, then the checks of instances, base layers, nets, timing and, by the sign-off command, DRC and LVS (`runs/metal-eco.rst`) |
| `make metal-eco-faults [METAL_LEVEL=slice]` | each layout check run on a resized, moved and new cell and a base-layer shape, passing only if each fails |
| `python3 scripts/figure_table.py BEFORE AFTER` | sign-off figures of each level from two build folders, before and after |
| `make eco-ceded` | the ceded revision from the base revision's routed database into `build/eco` |
| `make ceded-checks` | the ceded revision against the base: lane files, shapes outside the die, targets and pins, power sources and drop, equivalence of the top netlists, the netlist difference, the spare cells kept and those placed again |
| `make die-checks` | no shape outside the die, in the DEF, database and GDS of the lane and both revisions |
| `make lane-signoff`, `make slice-signoff`, `make ceded-signoff` | the whole sign-off run of each level and revision |
| `make handoff`, `make handoff-base`, `make handoff-ceded` | each revision's hand-off folder in `build/handoff/` (GDS, LEF, Liberty, netlists, SPEF, SDC), read back in both modes at every corner |
| `make handoff-lane-views-compare` | the lane's own Liberty views against views written on sign-off's extraction, arc by arc |
| `make slice-abstract` | the base revision's LEF abstract, covered on M1 to M9 but for the pins and the reserved M7 tracks, and checked |
| `make lane-clock-report` | the routed lane's clock figures at SS and FF (the slice's, at SS, TT and FF with the insertion by part, are written by `make slice-final` and `make eco-ceded`) |
| `make signoff` | every level and both revisions from a clean checkout, their sign-off runs with `--release` and the project's own checks, every step run and listed in `build/signoff/steps.txt`, and last the build record; `SLICE_SIGNOFF_JOBS` and `LANE_SIGNOFF_JOBS` set the slice and lane runs' jobs |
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
