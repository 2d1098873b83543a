Engineering change record, release 1.2 to 1.3
==============================================

Release 1.3 (commit ``82da187``) changes the lane's scorer on release 1.2's
signed-off lane layout, builds both slice revisions again on the changed
lane, moves the top's clock tree cells into their sinks' regions, and
closes the bench's open items. This page gathers the change's record; the
details are in the records it names. Figures come from the clean-checkout
release run of ``82da187`` (``make-signoff.rst``) unless a line names
another run, and release 1.2's from its release run of ``63bec8a``.

Reason
------

The lane scorer's four-entry job queue overflowed when closing rows came in
a row with the beats between them lost, and the lane then gave wrong scores
or no result (specification, "RTL freeze" names the failing run). On
release 1.2's RTL (``scorer-queue.rst``):

.. list-table::
   :header-rows: 1

   * - case
     - on release 1.2's RTL
     - on release 1.3's RTL
   * - ``lane/lost_groups``
     - the scorer's queue assertion fires at 5,269 ns; results 1, 2 and 5
       wrong and one extra
     - passes, every word bit-exact
   * - ``lane/closing_burst``
     - assertion at 7,907 ns, wrong results, then the lane hangs (row
       timeout at cycle 15,112, 5 of 18 results)
     - passes, 18 of 18 results
   * - ``slice/lost_groups``
     - 8 words wrong and 2 extra, no tap drop
     - passes

The queue overflows at the seventh closing row in a row. The specification
("Lane timing", "Job store") gives the stream's bound: 33 closing rows an
occasion, 8 to 9 cycles apart at the upstream pace.

The change
----------

One pending bit a channel group replaces the queue; the ended occasion's
pending groups go ahead of its end job; a closing row waits while the scorer
has still to read back the group that the row would overwrite (at most 58
cycles in the cases). Files: ``rtl/tpmi_lane_scorer.sv``,
``rtl/tpmi_lane_filter.sv``, ``rtl/tpmi_lane.sv``. Cost before layout:
27,409 cells against 27,032 (+377, 1.4%), 4,723 registers against 4,691.
Every earlier case passes unchanged.

On the routed lane
------------------

Release 1.2's lane is rebuilt first and equals release 1.2's by sha256 of
its routed DEF, synthesized netlist and routed netlist (``make
lane-base-check``). The change is then a scripted stage on that database
(``eco/lane/``, ``lane-eco.rst``). From the release run's ``make
lane-eco-check``:

.. code-block:: text

   instances: 30630 in the base, 32229 in the changed layout, fill and taps left out
   added: 2514 (... 70 SDFHx1, 6 SDFHx2, 2 SDFHx4 ...)
   removed: 915
   resized: 0
   moved: 72
   flops: 78 added, 46 removed
   added and removed against the base's instances: 11.19%
   nets routed again by the patch: 3898
   sign-off parasitics: no pass routed again
   PASS pins, sizes and obstructions equal to the base abstract

The change takes 11.2% of the lane's cells, far over the guide of about
2%, because each endpoint whose logic changed has its whole cone copied
from the changed RTL's synthesis, and the closing row's wait reaches the
tracking loop's start. The 72 moved cells stay in their rows, shifted by
one to six sites by the placement repair (57) and the routed repair (15),
which make room for their new cells next to them (``lane-eco.rst``, "Size
of the change"). The patched netlist is proved equal to the synthesized
changed RTL register by register, and that netlist to the RTL; the
netlist of record (release 1.2's synthesized netlist with the same patch)
is proved equal to the RTL, and sign-off's equiv check passes on it.

Verdicts and figures
--------------------

Each level's sign-off run with ``--release``: SIGNOFF PASS for the lane,
the base slice and the ceded slice, as in release 1.2.

.. list-table::
   :header-rows: 1

   * - figure
     - lane, 1.2 / 1.3
     - base slice, 1.2 / 1.3
     - ceded slice, 1.2 / 1.3
   * - setup at SS
     - +30.5 / +34.2 ps
     - +38.8 / +42.0 ps
     - +45.5 / +43.3 ps
   * - hold at FF, func and shift
     - +8.5 / +9.9 ps
     - +12.0 / +13.3 ps
     - +12.0 / +11.6 ps
   * - clock slew at TT (limit 60)
     - 32.4 / 51.0 ps
     - 59.8 / 30.1 ps
     - 59.8 / 38.0 ps
   * - clock skew
     - 21.9 / 34.0 ps
     - 77.2 / 51.9 ps
     - 76.9 / 54.3 ps
   * - skew in a clock region of the top, SS / FF (aim 40)
     -
     - 42.8 / 59.9, then 28.2 / 43.4 ps
     - 44.7 / 60.3, then 29.4 / 45.2 ps
   * - power in the workload
     - 39.07 / 39.37 mW
     - 328.09 / 330.06 mW
     - 328.16 / 330.15 mW
   * - top's clock power
     -
     - 5.38 / 5.03 mW
     - 5.39 / 5.05 mW
   * - static drop
     - 0.55 / 0.55%
     - 1.17 / 1.18%
     - 1.17 / 1.18%
   * - utilization (lane, routed; 54 +/- 1%)
     - 53.94 / 54.87%
     -
     -
   * - hold buffers in the top (at most 4,000)
     -
     - 1,983 / 1,464
     - 1,983 / 1,530
   * - cells placed in the top
     -
     - 43,992 / 42,962
     - 44,003 / 43,041
   * - scan chains
     - 1,172-1,173 / 1,180-1,181 flops
     - 40 chains shift
     - 40 chains shift
   * - DRC markers outside the stock rules, LVS
     - 0, clean / 0, clean
     - 0, clean / 0, clean
     - 0, clean / 0, clean
   * - coverage, lines and branches
     - 97.9, 96.4 / 98.5, 97.1%
     - 98.7, 97.5 / 98.9, 98.0%
     - 98.7, 97.5 / 98.9, 98.0%
   * - mutants, all and control
     - 90, 90 / 90, 90%
     - 86.7, 85 / 90, 85%
     - 86.7, 85 / 90, 85%

The region skew and hold-buffer figures are the flow's clock reports on
sign-off's parasitics (``make slice-final``, ``make eco-ceded``). The lane's power rose from 39.07 to 39.37 mW on the same workload run (+0.30 mW): clock +0.12, combinational +0.11, sequential +0.07 and leakage +0.02 mW, from the change's cells and its 15% more wire; the SRAMs are unchanged. The slices count each lane at 39.37 mW, so 2.4 mW of their rise is the lanes'; the top's own power is 15.11 mW in the base revision against 15.51 in 1.2, where the clock slew fix took the top's clock from 5.38 to 5.03 mW.

The lane's clock slew rose from 32.4 to 51.0 ps at TT (limit 60), at the
new flop ``u_scorer.pending[8]``. The change put ``pending[7]`` and
``pending[8]`` on the leaf clock of the nearest routed flop on the same
clock, ``clkbuf_leaf_29_clk_core`` at (46.2, 69.7) um, whose other sinks lie
between y = 62.9 and 85.6 um, while the two new flops sit near y = 119 um
beside their logic; the leaf net is now 99.7 um long. A leaf buffer near
them would take it back; it is left for the next change of the lane.

The ceded revision is made again by its engineering change on the new base
(``make eco-ceded``): 79 buffers added (7 BUFx2, 1 BUFx3, 70 HB1xp67,
1 HB2xp67), 21 resized, none removed, 4,673 cells moved, the top netlist
proved equal to the base's, the lanes byte-identical (``make
ceded-checks``). Flat timing across the hierarchy on sign-off's parasitics
(base): setup +143.7 ps out of the lanes at SS, hold +23.9 ps out of the
lanes at FF; over the flat slice +33.2 ps setup (inside lane 2) and +10.8 ps
hold (inside lane 3).

Bench
-----

Mutant 10 of release 1.2's slice draw is caught by the stall case; a last
beat lost with the next first beat (``slice/lost_pair``) and clears in the
cycles next to a first row (``lane/basic_clears``) are cases; the stall run
is in the bench check. The release lists now hold ``lane/series`` and
``slice/backlog_groups``, so that a release runs the configuration case
with rows back to back and the closing rows in a row at the slice's ports
(``bench-open-items.rst``). Survivors and their reasons are listed there.

Not done, or open
-----------------

- The change's size (11.2% of the lane's cells) is over the guide of 2%.
- The lane's clock slew of 51.0 ps at TT, above.
- Region skew at FF is 43.4 and 45.2 ps against the aim of 40.
- Hand-off folders of release 1.3 are built and read back in the release
  run; no chip tool outside this machine has read them.
