Clock slew at TT after release 1.6
==================================

Release 1.6's sign-off read the top's clock slew at TT as 54.98 ps in the
base revision and 55.21 ps in the ceded one, against the 55 ps asked for
the slice and the limit of 60. Release 1.5 had read 41.2 and 41.3 ps. The
worst pin was a tag register of lane 0's order record. The layout scripts
of the clock tree, its balance and the repairs did not change between the
two releases (only the last repair's placement of hold cells did), so the
rise came from the new netlist meeting the balance as it stood.

Cause
-----

We timed both 1.6 layouts at TT with their sign-off parasitics and the
platform's TT libraries, and listed every clock pin below ``clk_core`` and
``clk_ing`` with the net, driver, fanout and routed wire length. This reads
54.96 ps (base) and 55.19 ps (ceded) for the worst pin, within 0.02 ps of
sign-off. The top twenty pins of both revisions are all on one leaf:

.. code-block:: text

   54.96  g_result_stage[0].u_order.tag_gen[7][0]$_DFFE_PP_/CLK
          net clknet_leaf_14_clk_core_spine_0_0_0_net, 24 flops, 25.7 um
          driver clk_balance10413 BUFx2_ASAP7_75t_SL, output edge 54.7 ps
   47.43  u_clear_masks.u_previous_gate.u_icg/CLK        (first pin off that leaf)

``clk_balance10413`` is a padding buffer of the balance
(``flow/slice/clock_balance.tcl``) in the tree stage. Lane 0's order record
sits in five leaves of region 0, which the tree builder left 34 to 46 ps
early at SS. The balance puts a buffer behind each early leaf's driver, so
the buffer drives the whole leaf, and picks the size and threshold whose
delay brings the leaf nearest the target. It looked at arrival only. For
this leaf the best delay came from the weakest buffer, which gives most of
its 45 ps in its own edge: 83 ps at SS on placement estimates, 77.7 ps at
SS and 55 ps at TT routed. The tree cells are kept from repair after the
balance, so nothing later touched it. The ceded change keeps the cell and
its wire length. Its 0.23 ps more comes from the routes around the leaf and
was not traced further. The four other order leaves were padded with BUFx4
and read 39 to 41 ps. No 1.5 layout is kept, so the same leaves could not be
read there.

Fix
---

The balance now refuses a buffer size, or a faster driver, whose edge at
the pins it drives is slower than 50 ps at SS on placement estimates,
unless those pins were as slow before. A full leaf then takes a larger
buffer, or a chain of them, which the balance already allowed. The bound
follows the pins, not a name, so it holds for any leaf that the next
netlist makes early. 50 ps at SS comes to about 35 ps at TT behind a weak
cell and to about 47 ps at the end of a long leaf wire, where the wire sets
the edge (the two ICG pins below).

Runs
----

The base revision was run again from the tree stage (``make slice-final``,
4 threads, the 1.6 placement copied from the working build) and the ceded
revision from it (``make eco-ceded``). Figures are the flow's own reports
on sign-off's extraction, and the slew list above on the same parasitics.

.. list-table:: Routed slice at TT, worst clock pins (ps)
   :header-rows: 1

   * - net (driver, fanout, wire)
     - 1.6 base
     - fix base
     - 1.6 ceded
     - fix ceded
   * - lane 0 order leaf 14 (balance buffer, 24, 26 um)
     - 54.96 (BUFx2 SLVT)
     - 25.39 (BUFx8 RVT)
     - 55.19
     - 25.34
   * - lane 0 order leaves 11, 12, 13 and 15 (balance buffers, 16 to 29)
     - 40.97 (BUFx4)
     - 28.92 (BUFx8)
     - 41.14
     - 28.99
   * - ``u_clear_masks`` gate (builder leaf, 2, 112 um)
     - 47.43
     - 47.92
     - 48.12
     - 47.81
   * - ``u_config`` gates (balance BUFx12f, 14, 90 um)
     - 46.85
     - 46.55
     - 46.72
     - 46.53
   * - ``u_lane2`` clock pin (balance buffer, 1, 13 um)
     - 44.01 (BUFx2)
     - 28.07 (BUFx4)
     - 44.01
     - 28.07
   * - worst clock pin
     - 54.96
     - 47.92
     - 55.19
     - 47.81

.. list-table:: Other figures, flow's reports
   :header-rows: 1

   * - figure
     - 1.6 base
     - fix base
     - 1.6 ceded
     - fix ceded
   * - setup at SS, hold at FF, routed (ps)
     - +48.8, +12.0
     - +57.2, +12.1
     - +42.1, +12.0
     - +43.1, +12.1
   * - setup and hold at SS, tree stage, estimates (ps)
     - +19.2, +12.9
     - +20.0, +12.9
     -
     -
   * - worst region skew at SS, FF (ps)
     - 34.6, 34.1
     - 38.7, 35.0
     - 27.6, 34.4
     - 34.2, 35.0
   * - balance buffers in ``clk_core``
     - 173
     - 172
     -
     -
   * - hold buffers
     - 2,026
     - 1,975
     - 2,026
     - 2,127
   * - router violations at the end
     - 0
     - 0
     - 0
     - 0

At the tree stage, on placement estimates at TT, the worst register-side pin
went from 58.4 ps (the same leaf) to 45.6 ps (the ``u_clear_masks`` gate).
The worst pin there is now ``u_lane0/clk_core`` at 50.0 ps, whose 44 um wire
from the strip down to the lane pin is estimated far slower than it routes
(29.8 ps routed). In the base revision the router's first pass left 43
violations, and a few shorts near (103, 185) um took several more passes; no
clock net was among them, and the last repair's route ended with none.

Not run
-------

No sign-off run was made at slice level, so sign-off's own ``clock_slew_ps``,
power and DRC deck were not read on the new layouts, and ``ceded-checks``,
``die-checks``, the scan, flat-timing and hand-off steps were not run. The
power of the larger padding buffers was not measured. The nearest pins are
now two gated leaves of region 1 whose wires of 90 and 112 um set their
edge at about 47 ps, which the balance's bound does not touch.
