Top clock tree: first pass against the designed tree
====================================================

The first pass left the top's trees to the tree builder, from each clock pin
straight to every sink. Its ``clk_core`` tree reached the top's registers
between 566 and 701 ps at SS, the gated branches up to 95 ps after the free
flops of their region, and a scan chain walked the strip in columns with no
regard to branches. Hold repair then put 17,667 buffers into the top, most
of them into functional and shift paths between branches. The designed tree
(slice floorplan document, "Clock trees") has a spine with one driver above
each lane, region and gated trees from those drivers, a balancing pass, and
scan chains that follow the branches.

Both columns below are routed base revisions. The first pass is the
clean-checkout run at commit ``831b9d3`` (lane 89.64 x 179.28 um, slice
798.768 x 274.860 um). The designed tree is the clean-checkout run at commit
``a6dbf21`` (lane 86.94 x 173.88 um, slice 777.6 x 267.3 um, and a top with the
tap's slot clear, 168 flops more). The clock rows come from
``flow/clock_report.tcl`` on each run's routed database with extracted wires
(make runs it at the end of ``slice-final``), and the hold buffers are the
cells that the repairs named as such. Every other row is the sign-off
command's figure from the whole run.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - designed tree
   * - ``clk_core`` insertion at the top's registers, SS (min / mean / max, ps)
     - 566 / 601 / 701
     - 678 / 709 / 729
   * - ``clk_core`` insertion, FF (ps)
     - 314 / 343 / 404
     - 408 / 429 / 470
   * - ``clk_core`` skew over the whole clock, SS / FF (ps)
     - 134 / 90
     - 52 / 62
   * - worst skew in a region, SS / FF (ps)
     - 104 / 63 (region 0 / 1)
     - 40 / 48 (region 1)
   * - gated against free, worst region mean, SS / FF (ps)
     - 35 / 24
     - 7 / 17
   * - ``clk_ing`` skew, SS / FF (ps)
     - 31 / 31
     - 35 / 44
   * - hold buffers in the top
     - 17,667
     - 4,730
   * - cells placed in the top (sign-off)
     - 60,892
     - 49,760
   * - cell area of the top (sign-off, um2)
     - 9,316
     - 8,613
   * - power, workload at TT (sign-off, mW)
     - 327.1
     - 328.6
   * - clock skew, sign-off's figure (ps)
     - 135
     - 72
   * - port skew at SS, sign-off's figure (ps)
     - 37.3
     - 27.7
   * - clock slew at TT (ps)
     - 58.0
     - 46.5
   * - setup slack, func, SS / TT / FF (ps)
     - +43.4 / +163.1 / +223.0
     - +37.9 / +161.4 / +225.2
   * - hold slack, func, SS / TT / FF (ps)
     - +7.7 / +7.7 / +4.8
     - +31.5 / +25.7 / +15.6

The aims were at most 40 ps of skew in a region, at most 4,000 hold
buffers in the top and at least 10 ps of hold slack at FF at the slice.
The hold slack and the skew in a region at SS meet them. Two figures stay
off their aims:

- The hold buffers, 4,730 against 4,000. Most of them sit in front of
  flops that take a neighbour's data in the same cycle with no logic in
  between: the result stages' output words, which pass the result bus from
  region to region (about 1,450 of them), the readback frame, a
  664-flop shift path under one gate spread over 70 by 65 um (about 900), and
  the ingress capture of the ``ing_*`` pins (about 300). The flow repairs
  hold with 20 ps of margin, and at FF the regions' means spread by about
  25 ps, so a direct path into the next region needs two or three buffers.
- The skew in a region at FF, 48 ps in region 1 against 40. The tree is
  balanced at SS, where setup is timed; at FF the gates and the short wires
  of the gated branches weigh more against the spine's long wires, so gated
  branches land 5 to 17 ps after the free flops of their region.

Balancing at both corners at once, rather than at SS alone, is the next
step for both. It was not tried, because the tree stage's session gives one
arrival for both corners.

The insertion is about 100 ps longer than the first pass's, because every
branch now waits for the latest one; the port budgets count from the mean
arrival, so this costs no port timing.

Release 1.2: balance at both corners, and what it reached
---------------------------------------------------------

Release 1.1's balance padded every early branch with a BUFx4 (or a copy
of its driver) until it came within 10 ps of the clock's latest register,
timing SS alone. A buffer adds 20 to 65 ps, so a branch early by 12 ps
could end 30 ps late, and the latest register, one late gated branch, set
the target of all. The timing repair behind the tree then sized the tree's
cells with the rest. Release 1.2 changes three things in
``flow/slice/clock_balance.tcl`` and ``flow/slice/cts_repair.tcl``:

- every padding buffer is tried in four sizes and three thresholds and the
  one that lands nearest the target is kept, SS first and FF counted half;
- the target is the latest lane register, and a net whose sinks all end
  past it has its driver changed to a faster cell;
- the tree's cells are kept from timing repair.

Three attempts were made on the aim of 40 ps in every region at SS and
FF. Each was judged first at the tree stage, on estimated wires, and the
last two were routed with the rest of 1.2's flow and timed on sign-off's parasitics (base revision,
``flow/clock_report.tcl``):

.. list-table:: Worst skew in a region of the top, ``clk_core`` (ps)
   :header-rows: 1

   * - attempt
     - routed, SS / FF
     - routed setup at SS
     - insertion at SS, mean
   * - 1.1 as built again here
     - 69.7 / 79.8
     - +6.0 ps
     - 707 ps
   * - 1: both corners, distance the larger of the two, one size per try
     - not routed (47.5 / 49.3 at the tree, on 1.1's lane views)
     -
     -
   * - 2: sizes and thresholds, SS first and FF half, target the latest
       register
     - 28.1 / 52.5
     - +23.2 ps
     - 742 ps
   * - 3: as 2, target the latest lane register, late branches sped up
     - 42.8 / 59.9
     - +38.8 ps
     - 699 ps

Attempt 1 traded SS for FF: most branches that were early at FF were on
time at SS, so padding them towards the FF target put them late at SS.
Attempt 2 met the aim at SS but not at FF, and lengthened the insertion by
40 ps, which the port paths pay for through the 5% derate on the clock
paths that the reference register and the capture register do not share
(``runs/setup-loss.rst``): its setup at SS was +23.2 ps. Attempt 3 is the
release's. It shortens the insertion to the lanes' and reaches +38.8 ps of
setup, but leaves the gated branches that the tree builder ended late at
SS (region 0's tap head gate, region 7's queue entry gates) 5 to 15 ps
past the rest, so SS misses the aim by 2.8 ps. At FF every attempt
stays near 50 to 60 ps: the late branches there are gated ones whose
registers lie far apart, and their wires, whose delay is the same at every
corner, are a larger share of their insertion at FF. Padding can only make
a branch later, and a faster driver gains about four times as much at SS as
at FF. Gate cloning, so that each gate clocks a compact group, is the next
step and was not tried.

Before and after on the routed base revision, both from
``flow/clock_report.tcl`` on sign-off's parasitics (before: 1.1's layout
built again from its commit on this machine; after: the 1.2 release run):

.. list-table:: Routed base revision, before (1.1 built again) and after (1.2)
   :header-rows: 1

   * - figure
     - before
     - after
     - aim
   * - ``clk_core`` insertion at the top's registers, SS (min / mean / max, ps)
     - 681.7 / 706.8 / 775.5
     - 682.6 / 698.9 / 730.6
     -
   * - the same at TT
     - 511.0 / 534.4 / 611.2
     - 505.2 / 525.6 / 570.7
     -
   * - the same at FF
     - 401.2 / 434.3 / 516.6
     - 400.2 / 425.6 / 483.0
     -
   * - worst skew in a region, SS / TT / FF (ps)
     - 69.7 / 74.1 / 79.8
     - 42.8 / 46.4 / 59.9
     - 40 at SS and FF
   * - hold buffers in the top
     - 3,531
     - 1,983
     - at most 4,000
   * - clock power of the top, tree cells and clock wires (mW)
     - 5.55
     - 5.38
     - not to rise
   * - power of the top without the lanes (mW)
     - 16.21
     - 15.52
     -
   * - setup at SS, hold at FF (sign-off, ps)
     - +6.0 / +16.9
     - +38.8 / +12.0
     - at least +37.9 / +10

The clock and top power come from the sign-off command's power check (its
``clock_power_mw``, the workload at TT) on each layout. The slice's total
power, lanes included, was 328.5 mW in 1.1's release run and is 328.1 mW
in 1.2. Port skew at SS and clock slew at TT are the sign-off command's
(release runs): port skew in the functional mode 17.1 ps against 28.8 in 1.1 (limit 50),
and clock slew 59.8 ps against 54.6 (limit 60), at
``g_tap[1].u_tap.waiting[62]``, behind the tap's waiting gate. The slew
leaves 0.2 ps to the limit, and its cause was not traced.

Release 1.3: tree buffers outside the tap bands, and the clock slew
--------------------------------------------------------------------

Sign-off's clock slew at TT was 59.8 ps in both 1.2 revisions against a
limit of 60, at ``g_tap[1].u_tap.waiting[62]``. Traced on the 1.2 base
layout with its sign-off parasitics at TT, the pin sits on
``clknet_leaf_4__15114_``, one of eight leaves under lane 1's waiting gate.
The leaf's 30 flops lie within 11.3 by 7.8 um around (138.2, 187.9), and
the gate stands among them, but the leaf's driver, the balance buffer
``clk_balance7272`` (BUFx12f, LVT), stood at (96.2, 188.2), over the
channel west of the tap band and 42 um from its flops. Its wire was 85.8 um
long. The buffer's own output switched in 25.9 ps, so the wire made the
rest:

.. code-block:: text

   g_tap[1].u_tap.waiting[62]$_DFF_P_/CLK  59.8  net clknet_leaf_4__15114_ driver clk_balance7272
     BUFx12f_ASAP7_75t_L at (96.2,188.2) drv_slew 25.9 loads 30 sinks centroid (138.2,187.9)
     span 11.3 x 7.8 wire 85.8 um

The same held for every gated tree over lanes 0, 1 and 7. Their buffers
stood at the two ends of the band (x of 3 to 4 and 92 to 93 um over lane 0,
96 to 101 and 189 to 191 um over lane 1, 684 and 772 um over lane 7), with
leaf wires of 45 to 90 um and leaf slews of 25 to 60 ps at the flops. Over
lanes 2 to 6 they stood in the row just above the band, with leaf wires of
28 to 44 um and slews of 14 to 22 ps.

Each tap band is a placement region (``flow/slice/regions.tcl``) whose
members are the tap's and result stage's cells. The tree builder and the
legalizer place a cell that a region does not list outside that region, so
the builder's buffers left the band. Over lanes 2 to 6 the nearest free
rows are just above it. Over lanes 0, 1 and 7 the ingress and results
regions lie on top of the band, so the buffers went sideways to the band's
ends. They were already there in the tree stage's database, before the
balance. Note that the regions' own comment, which says that other cells
and later buffers may use their room, does not hold for this legalizer.

The long wire was there in 1.1 as well. What 1.2 changed is the buffer at
its end: the balance now chooses each padding buffer's size and threshold
for its delay, and puts it behind the driver, at the band's end, so the
chosen cell drives the whole leaf wire. On the 1.2 layout, with the wires
as routed, the pin reads 58.3 ps with an SLVT BUFx12f in place of
``clk_balance7272`` (1.1 padded with a copy of the driver), 62.5 ps with an
RVT one, and still 55.4 ps with a BUFx24. The choice of cell is worth about
1.5 ps and the wire the rest. 1.1's layout was not built again here, so its
54.6 ps was not traced further.

Fix
~~~

``flow/slice/clock_cells.tcl`` puts every tree cell into the region that
holds at least half of its sinks and moves it to the centre of the sinks'
pins, leaves first, so that a buffer that drives buffers follows them. The
tree script runs it on the whole ``clk_core`` and ``clk_ing`` trees after
the tree builder (555 cells in the base revision), and the balance runs it
on each buffer it inserts. The legalizer then keeps each cell inside its
band next to its flops. The cause was not the spread of the gated branches,
whose gates already stood at their flops' centre, so no gate was cloned.

A first attempt joined the regions without moving the cells. They stayed at
the band's ends, just inside it, and the slew came to 48.6 ps on a 77.7 um
leaf wire (the same net). Moving them to their sinks gave the figures
below.

Before and after
~~~~~~~~~~~~~~~~

Before is release 1.2: the sign-off figures of its release run, and the
clock rows of ``flow/clock_report.tcl`` on sign-off's parasitics, which the
1.2 layout built again here from commit ``da6af93`` (lane copied from the
release build) gave to the tenth of a picosecond. After is the layout of
the fix's commit, built twice with the same figures, and its ceded
revision from ``make eco-ceded``. Sign-off figures after come from
``signoff run --only timing,placement,grid,routing,power,ir,goals`` on the
base revision and ``--only timing,placement,grid,routing,power,ir,frozen``
on the ceded one, every check run passing. The goals check failed only
because it wants the bench's throughput, which that run did not measure.

.. list-table:: Routed slice, 1.2 against the fix
   :header-rows: 1

   * - figure
     - 1.2 base
     - fix, base
     - 1.2 ceded
     - fix, ceded
     - limit or aim
   * - clock slew at TT, sign-off (ps)
     - 59.8
     - 30.8
     - 59.8
     - 30.9
     - 60, and 55 asked
   * - its pin
     - ``g_tap[1]`` waiting
     - ``g_result_stage[1]`` ``result_taken``
     - ``g_tap[1]`` waiting
     - ``u_router.table_slot[18][0]``
     -
   * - worst skew in a region, SS (ps)
     - 42.8 (region 0)
     - 28.7 (region 3)
     - 44.7
     - 28.5 (region 3)
     - 40
   * - the same, TT (ps)
     - 46.4 (region 1)
     - 31.4 (region 2)
     - 48.2
     - 36.1 (region 0)
     - 40
   * - the same, FF (ps)
     - 59.9 (region 1)
     - 40.9 (region 0)
     - 60.3
     - 47.5 (region 0)
     - 40
   * - ``clk_core`` insertion at the top's registers, SS (min / mean / max, ps)
     - 682.6 / 698.9 / 730.6
     - 681.4 / 700.3 / 714.9
     - 682.2 / 698.8 / 730.1
     - 681.6 / 700.4 / 714.9
     -
   * - the same at FF (ps)
     - 400.2 / 425.6 / 483.0
     - 404.4 / 423.5 / 450.1
     - 400.2 / 425.5 / 482.6
     - 404.4 / 423.6 / 457.1
     -
   * - hold buffers in the top
     - 1,983
     - 1,431
     - 1,983
     - 1,510
     - at most 4,000
   * - setup at SS, sign-off (ps)
     - +38.8
     - +44.5
     - +45.5
     - +43.3
     - at least +37.9
   * - hold at FF, sign-off (ps)
     - +12.0
     - +12.2
     - +12.0
     - +12.2
     - at least +10
   * - port skew, functional mode at SS, ``clk_core`` (ps)
     - 17.1
     - 12.8
     - 17.2
     - 12.7
     - 50
   * - clock power of the top, sign-off (mW)
     - 5.38
     - 5.26
     - 5.39
     - 5.27
     - not to rise
   * - power of the top without the lanes (mW)
     - 15.52
     - 15.44
     - 15.59
     - 15.52
     -
   * - cells placed in the top (sign-off)
     - 43,992
     - 43,344
     - 44,003
     - 43,432
     -
   * - static IR drop, VDD (sign-off, %)
     - 1.17
     - 1.17
     - 1.17
     - 1.17
     - 2.4

The worst clock pins after the fix are no longer under gates. On the base
revision at TT (sign-off's parasitics, traced as above) the worst nets are
region-tree leaves of 4 to 39 flops:

.. code-block:: text

   clknet_leaf_8_clk_core_spine_0_0_1_net    30.8  BUFx10 SLVT   loads 4   wire 80.7 um
   clknet_leaf_44_clk_core_spine_0_1_0_net   29.4  BUFx3 SLVT    loads 18  wire 18.0 um
   clknet_leaf_43_clk_core_spine_0_1_1_net   29.3  BUFx8 SLVT    loads 27  wire 66.4 um
   clknet_leaf_51_clk_core_spine_0_1_0_net   28.8  BUFx3 SLVT    loads 17  wire 23.6 um
   clknet_leaf_28_clk_core_spine_0_1_1_net   28.5  BUFx8 SLVT    loads 39  wire 51.7 um

The first of these has sinks in two regions and so joins none. It still
ends 29 ps under the limit.

The shorter gated leaves also bring the gated branches of lanes 0, 1 and 7
back to the rest of their regions, so the balance padded less and sped up
one driver instead of 14, and hold repair needed 552 fewer buffers. The
region skew at FF is 40.9 ps in the base revision, 0.9 ps over the aim, and
47.5 ps in the ceded one, both in region 0 (the parser and the elastic
buffer's read side over lane 0). The engineering change re-routes the clock
nets of the cells it moves out of the ceded band, and region 0's latest
gated register at FF moved from 450.1 to 457.1 ps. That was not traced
further.

Not run for this change: DRC, LVS, antennas, the bench, gate-level
simulation, equivalence and the rest of the logic checks, and the scan
shift and flat timing scripts. The change moves tree cells and adds none
of its own, and the top's netlist differs from 1.2's only in the tree's
padding buffers and the hold buffers. The goals check of the base run
failed only for want of the bench's figure, as said above. The project's
die and ceded checks passed on both revisions (``make die-checks``,
``make ceded-checks``): nothing outside either die, no region member outside
its region, SLVT at 5.3% of the ceded top's cells, the ceded top proved
equal to the base one, and the ceded drop within 2.4%. The sign-off power
and IR figures take the lane's power from the 1.2 release run's lane
sign-off report, copied with the lane, since the lane is unchanged.
