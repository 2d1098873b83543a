Slice IR drop at the floorplan
==============================

``make slice-floorplan`` with the top's RTL as first delivered and a
placeholder lane of 85.32 by 170.64 um (the lane flow's outline, with M6
supply straps in the lane grid's pattern, a pair every 5.4 um). The lane's
own views were not ready, so the lane's power and M6 straps are estimates.
The run is at 0.7 V (typical corner), with 40 SRAMs at 4 and 2 mW and cell
power at an activity of 0.2.

First run
---------

The bumps stood on a 40 um checkerboard centred in the die, on 16 um pads,
and the M8/M9 straps started 1 um from the edge without regard to them::

    bumps 40 um apart, pads 16 um, 912 VDD and 456 VSS source points
    VDD worst drop 12.39 mV, 1.77% of 0.70 V (u_readback.u_frame_gate.u_icg,VDD,M1,269.1900,183.8700,0.687608)
    VSS worst drop 15.16 mV, 2.17% of 0.70 V (u_readback.u_frame_gate.u_icg,VSS,M1,269.1900,183.6000,0.015159)

Two things were wrong. A 16 um pad covered one or two straps of its net
depending on where it fell against the 10 um strap pattern, so VSS had half
the source points of VDD. And the worst node of both nets was one clock
gate.

Bumps and straps
----------------

We fixed the bump array at (20, 20) from the south-west corner, 40 um apart
with 20 um pads, and moved the M8 and M9 straps so that VSS runs 2.5 um and
VDD 7.5 um off each bump column and row. Every pad now covers two straps of
its own net, 1,140 points a net. The drop did not improve, because the hot
spot stayed::

    VDD worst drop 15.53 mV, 2.22% of 0.70 V (u_readback.u_frame_gate.u_icg,VDD,M1,256.6080,206.0100,0.684469)
    pins over 12 mV: 2, over 10 mV: 5, over 8 mV: 14

Clock gate hot spot
-------------------

The timer books the switching power of a gated clock net on the gate that
drives it. ``u_readback.u_frame_gate`` clocks the readback frame, some
hundreds of flops, so one cell drew milliwatts from two M1 rails. After the
tree is built that power is drawn by buffers spread among those flops. The
IR script now moves each gate's switching power onto its gated flops in
equal shares and leaves the gate its own internal and leakage power.

Result
------

.. list-table::
   :header-rows: 1

   * - run
     - VDD
     - VSS
     - worst node
   * - first (16 um pads, straps unaligned)
     - 12.39 mV, 1.77%
     - 15.16 mV, 2.17%
     - clock gate in the strip
   * - pads 20 um, straps aligned to bumps
     - 15.53 mV, 2.22%
     - 15.25 mV, 2.18%
     - the same clock gate
   * - gated clock power on the flops
     - 5.16 mV, 0.74%
     - 6.32 mV, 0.90%
     - lane connections mid-slice

The last run, with 31,541 top cells at 1.45 uW and 58.7 mW a lane (516 mW,
2.6 W/mm2)::

    VDD worst drop 5.16 mV, 0.74% of 0.70 V, 0.82% of 0.63 V (u_lane1,VDD,M1,143.3160,89.1870,0.694841)
    VSS worst drop 6.32 mV, 0.90% of 0.70 V, 1.00% of 0.63 V (u_lane7,VSS,M1,716.1480,88.8030,0.006323)

That is well inside the slice's 2.4%.

With the lane's own LEF (89.64 by 179.28 um, its M6 straps a pair every
5.4 um) the die grew to 798.768 by 274.860 um and the bump array to 20 by 7
bumps. Our lane power estimate stayed (57.8 mW a lane, 510 mW in all)::

    base   VDD worst drop 4.84 mV, 0.69% of 0.70 V, 0.77% of 0.63 V
    base   VSS worst drop 4.49 mV, 0.64% of 0.70 V, 0.71% of 0.63 V
    ceded  VDD worst drop 7.03 mV, 1.00% of 0.70 V, 1.12% of 0.63 V
    ceded  VSS worst drop 6.29 mV, 0.90% of 0.70 V, 1.00% of 0.63 V

The ceded revision loses its top bump row, so its worst nodes sit at its new
north edge, 28 um beyond the last row of pads.

Not checked
-----------

The lane's own power (our estimate stands in for it). The activity of 0.2 is
a guess, not the workload's. The sign-off command's drop check needs a
routed DEF and the bump points in the sign-off configuration, so it has not
run; the points are written to
``build/slice/reports/base/power_sources.toml``.

Outline for the 54% lane, bumps from the floorplan
---------------------------------------------------

With the lane at 54% (86.94 by 173.88 um) the die became 777.6 by 267.3 um.
The committed power sources still held the first pass's 20 by 7 bumps from
(20, 20), which nothing renewed. On the new die their column at x = 780 um
and their row at y = 260 um fall off, and the old rule, which started the
array at (20, 20), would have left 37.3 um beyond the last pads at the north
edge.

The bump array is now centred on the base die (19 by 7 bumps from
(28.8, 13.65)), and the M8 and M9 straps are placed from it. Make derives
the bump points from each revision's floorplan (``flow/slice/bumps.tcl``)
and fails when a pad leaves the die, a point lies on no strap of its net,
or the committed file differs from the derived one
(``doc/slice_floorplan.rst``, "Power sources in the build"). The drop run
reads the derived points and now also fails above the locked 2.4%.

Failing runs
~~~~~~~~~~~~

The committed file of the first pass, checked on the new base floorplan
(``make slice-power-sources-base``)::

    PASS bumps/points: 1340 VDD and 1320 VSS points, each on an M9 strap of its net
    FAIL sources/file: signoff/slice_power.toml, 2800 points on VDD and VSS: 109 off the die,
      2691 on no M9 strap of their net, for example VDD M9 (787.500, 51.000), ...
    FAIL sources/derived: signoff/slice_power.toml differs from the bump points of the base
      floorplan (make slice-power-renew-base)
    make: *** [flow/slice/slice.mk:108: slice-power-sources-base] Error 1

The same file also stopped ``make slice-floorplan`` after its drop run.
The base revision's bump array on the ceded floorplan, to see a pad leave
the die (the script run by hand with ``SLICE_REVISION=base``)::

    FAIL bumps/die: base revision, 67 VDD and 66 VSS bumps, die 777.600 x 251.100 um,
      off the die: VDD (28.800, 253.650), VSS (68.800, 253.650), ...
    FAIL bumps/points: 1220 VDD and 1212 VSS points, on no strap: VDD (36.300, 252.650), ...
    1 passed, 2 failed

and the drop run fed by the first bump of each net alone, 20 points a net,
to see the drop limit fail (exit status 1)::

    VDD worst drop 2223.19 mV, 317.60% of 0.70 V, 352.89% of 0.63 V (u_lane7,VDD,M1,...)
    FAIL drop over 2.4% on VDD VSS

Both revisions' files were then written by ``make slice-power-renew`` and
committed with the scripts.

Result
~~~~~~

``make slice-floorplan`` for each revision on the lane's 54% views, 32,279
top cells at 1.45 uW and 58.5 mW a lane (515 mW, 2.5 W/mm2)::

    base   133 bumps 40 um apart, pads 20 um, 1340 VDD and 1320 VSS source points
    base   VDD worst drop 5.29 mV, 0.76% of 0.70 V, 0.84% of 0.63 V (u_lane0,VDD,M1,48.6540,91.8870,0.694711)
    base   VSS worst drop 6.27 mV, 0.90% of 0.70 V, 1.00% of 0.63 V (u_lane7,VSS,M1,729.0540,91.5030,0.006271)
    ceded  114 bumps 40 um apart, pads 20 um, 1140 VDD and 1140 VSS source points
    ceded  VDD worst drop 7.23 mV, 1.03% of 0.70 V, 1.15% of 0.63 V (u_results_queue.res_data\[58\]$_DFF_P_,VDD,M1,776.8170,230.3100,0.692766)
    ceded  VSS worst drop 6.27 mV, 0.90% of 0.70 V, 1.00% of 0.63 V (u_lane7,VSS,M1,729.0540,91.5030,0.006272)
    PASS sources/derived: signoff/slice_power.toml equals the bump points of the base floorplan
    PASS sources/derived: signoff/slice_ceded_power.toml equals the bump points of the ceded floorplan

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - bumps
     - VDD
     - VSS
   * - first pass, base
     - 798.768 x 274.860
     - 140 from (20, 20)
     - 4.84 mV, 0.69%
     - 4.49 mV, 0.64%
   * - first pass, ceded
     - 798.768 x 258.390
     - 120
     - 7.03 mV, 1.00%
     - 6.29 mV, 0.90%
   * - 54% lane, base
     - 777.600 x 267.300
     - 133, centred
     - 5.29 mV, 0.76%
     - 6.27 mV, 0.90%
   * - 54% lane, ceded
     - 777.600 x 251.100
     - 114
     - 7.23 mV, 1.03%
     - 6.27 mV, 0.90%

The smaller die carries nearly the same power, and the base revision has 7
fewer bumps, so its drop rose by 9% on VDD and 40% on VSS.
It is still well inside the slice's 2.4%. The ceded revision's worst VDD
node is at its north-east corner, 27.45 um beyond its last row of pads.
Each run, with the bump derivation, took about 20 s.

Not checked
~~~~~~~~~~~

The sign-off drop check on the new outline (no routed slice exists on it
yet). The lane's power is still our estimate, and the activity of 0.2 a
guess. The ceded revision's file is derived and committed, but no sign-off
configuration of that revision includes it yet.
