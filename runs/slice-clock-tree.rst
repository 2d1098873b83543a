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
