Release 1.5: three RTL mends and the abstract's keep-out
========================================================

Release 1.5 mends three faults of the RTL, each shown by a case that fails
on release 1.4's RTL, covers the slice abstract against chip routes, and
adds the lane's SLVT verdict. Both levels and both revisions were laid out
again from the new RTL, on one lane. This record sets release 1.4's
figures (release run of commit ``09e8ecc``) beside release 1.5's (the runs
of ``runs/make-signoff.rst``, "Release 1.5 runs").

What changed
------------

- Lane: each pair of row FIFO entries keeps the configuration, symbol
  count and UE of its first row (``runs/occasion-snapshot.rst``); a filter
  write marks the reference register of its group stale and a row of a
  group being written waits until the filter is idle
  (``runs/joined-groups.rst``).
- Top: order records and fences keep one UE's results in the order of its
  occasions across lanes (``runs/result-order.rst``).
- Abstract: covers on M1 to M9 but for the pins and the reserved M7 tracks
  (``runs/slice-abstract-cover.rst``).
- Lane targets check: ``cells/slvt``.
- The lane's list of twelve runs is unchanged (``lost_groups_readback``
  holds ``joined_groups`` and ``held_starts``); the slice's list runs
  ``backlog_joined``, ``lost_order`` and ``stall_order`` in the places of
  ``backlog_groups``, ``lost_pair`` and ``stall``, which the new cases
  contain. No locked case changed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4
     - 1.5
   * - verdicts
     - SIGNOFF PASS at lane, base and ceded, ``--release``
     - SIGNOFF PASS at lane (28 passed), base (30 passed) and ceded (31
       passed), ``--release``, in the release run of ``dbf8817``; in the
       working build the base's first whole run had failed ``levels``
       alone
   * - lane synthesized cells, registers
     - 27,404, 4,723
     - 27,704, 4,921
   * - lane cell area, utilization
     - 4,650.4 um2, 54.78%
     - 4,743.4 um2, 55.42% (over the 55% bound)
   * - lane setup at SS, hold at FF
     - +34.2, +11.3 ps
     - +32.3, +9.8 ps
   * - lane clock slew at TT, port skew
     - 34.3, 9.7 ps
     - 32.2, 13.2 ps
   * - lane power
     - 39.32 mW
     - 39.12 mW
   * - lane SLVT
     - 10.4% (read by hand)
     - 9.8% (``cells/slvt``)
   * - top synthesized cells
     - 32,888
     - 41,167
   * - slice cell area (sign-off)
     - 8,262 um2
     - 9,666 um2
   * - base setup at SS, hold at FF
     - +44.1, +12.0 ps
     - +64.3, +12.1 ps
   * - ceded setup at SS, hold at FF
     - +40.5, +12.5 ps
     - +43.1, +12.1 ps
   * - slice clock slew at TT, base and ceded
     - 30.3, 30.4 ps
     - 41.2, 41.3 ps
   * - region skew at SS and FF, base
     - 47.5, 53.9 ps
     - 31.5, 45.2 ps
   * - region skew at SS and FF, ceded
     - 57.8, 57.5 ps
     - 33.1, 46.2 ps
   * - hold buffers in the top, base and ceded
     - 1,120, 1,283
     - 1,410, 1,452
   * - power, base and ceded
     - 330.42, 330.50 mW
     - 331.56, 331.70 mW
   * - top's clock power, base
     - 5.67 mW
     - 6.64 mW
   * - IR drop, base and ceded
     - 1.18%, 1.18%
     - 1.17%, 1.17% (8.2 mV)
   * - flat timing at the lane boundary, setup at SS, base and ceded
     - +147.4, +147.0 ps
     - +92.2, +56.3 ps
   * - scan load
     - 2,087 shift cycles
     - 2,312 shift cycles
   * - coverage, lane and base
     - 98.5 / 97.1%, 98.9 / 98.0%
     - 98.5 / 97.1%, 99.0 / 97.8%
   * - mutants, lane and base
     - 90 / 95%, 90 / 85%
     - 90 / 95% (86.7 / 95% in the working build), 90 / 85%
   * - ceded coverage and mutants
     - 98.9 / 98.0%, 90 / 80%
     - 99.0% / 97.8%, 90% / 85% (survivors 12, 13, 23 (all); 105, 106, 108 (control))

The base revision's worst path at SS is still ``res_ready`` into the
results queue's count, with 20.2 ps more slack than in 1.4 on the new
tree; the cause of the gain was not traced. The ceded
revision's worst path at SS is new, from an order record's ``due_head``
into a tap's row register. The lane's worst setup path at SS is now inside
the scorer (``u_scorer.operand[40]`` to ``u_scorer.x_i[2][9]``), whose
logic did not change, so its 1.9 ps comes from the new placement. The flat
timing out of the lanes now ends in the order records, on the path from a
lane's ``result_drop``. The lane's mutant draw changed with its RTL and
drew mutant 9, which is equivalent (``runs/bench-open-items.rst``). The
working build's lane run left it a survivor (86.7%); the release run's
sign-off proved it equivalent and redrew it, which gave 90%.
