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
