Release 1.7: the result order however often a UE moves, and the slice's clock slew
==================================================================================

Release 1.7 mends the two order faults of release 1.6
(``runs/order-any-moves.rst``), the last-row hold that the first RTL of 1.7
(commit ``28fd232``) put in their place (``runs/order-queue.rst``), and the
clock balance's weak buffer on an early leaf (``runs/clock-slew-1.7.rst``).
Both revisions were laid out again, on the lane laid out again from its
unchanged netlist. This record sets release 1.6's figures (its sign-off
runs with ``--record``, ``runs/make-signoff.rst``, "Release 1.6 runs")
beside release 1.7's (commit ``45e5b64``: the working build's runs and the
release run, ``runs/make-signoff.rst``, "Release 1.7 runs after the results
queue's mend").

What changed
------------

- Top: order runs with 64 numbers and a sweep that renumbers a UE's live
  runs when they span 16 numbers, behind a clock gate for each UE. Every
  word leaves its lane with its run, fence and lane, and the results queue
  (24 entries) keeps the fenced ones until their runs are lifted, keeps
  one UE's words from one lane in order and stops fenced words at its
  stages from six on. The order messages take a register a lane. The hold
  entries beside the lanes are gone. The beat bus carries two more bits,
  the order messages a kind and a target number, the answers a sweep mark.
- Synthesis keeps the order records and the results queue whole.
- Slice flow: tap bands 20 um tall (12 before); the clock balance bounds
  the edge of each buffer and driver that it sizes.
- Ceded engineering change: band cells start three times as far below the
  top row as they stood above it (spare cells once), cells of the 20 um
  below the edge may shift, and nets within 40 um of the edge are routed
  again.
- Cases: ``order_waits_short``, ``order_waits_stall``, ``order_waits_pairs``
  and ``order_wrap`` are new, ``lost_order_kept`` gains ``order_full_holds``,
  ``order_sweep`` and three of them, ``backlog_joined`` gains
  ``order_wrap``, ``stall_order`` seventeen moves of UE 0 and a second map
  read, and the extra bench ``order_many_moves``,
  ``order_many_moves_short``, ``order_full_holds_more``,
  ``order_waits_short``, ``order_waits_stall`` and ``order_waits_pairs``.
  No locked case changed.
- Interface, "Results" and "Lost beats"; specification, "Data flow".

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.6
     - 1.7
   * - lane verdict
     - PASS, 28 passed
     - PASS, 29 passed (release run)
   * - base slice verdict
     - PASS, 30 passed
     - PASS, 31 passed (release run)
   * - ceded slice verdict
     - PASS, 31 passed
     - PASS, 32 passed (release run)
   * - setup at SS / hold at FF, base
     - +50.5 / +12.0 ps
     - +47.9 / +12.2 ps
   * - setup at SS / hold at FF, ceded
     - +43.6 / +12.0 ps
     - +41.4 / +12.0 ps
   * - clock slew at TT, base / ceded
     - 54.98 / 55.21 ps
     - 29.69 / 37.85 ps
   * - port skew at SS, base / ceded
     - 15.5 / 15.2 ps
     - 15.7 / 15.5 ps
   * - power in the workload, base / ceded; the top's own cells (base)
     - 331.56 / 331.76 mW; 22.35 mW
     - 333.57 / 333.67 mW; 24.35 mW
   * - static IR drop, base / ceded
     - 1.16% / 1.16%
     - 1.16% / 1.16%
   * - top cells synthesized (sign-off's count)
     - 49,628
     - 53,562
   * - top cell area in the slice, base / ceded
     - 11,362 / 11,363 um2
     - 12,048 / 12,053 um2
   * - wire length in the slice, base / ceded
     - 1,100,820 / 1,113,840 um
     - 1,004,660 / 1,014,800 um
   * - timed endpoints
     - 77,599
     - 80,269
   * - hold buffers in the top, base / ceded
     - 2,026 (base)
     - 1,693 / 1,783
   * - region skew, worst, SS / FF, base
     - 34.6 / 34.1 ps
     - 30.1 / 34.1 ps
   * - region skew, worst, SS / FF, ceded
     - 27.6 / 34.4 ps
     - 28.0 / 36.3 ps
   * - ceded band cells placed again
     - 6,978
     - 4,487
   * - top scan chains (``clk_core``)
     - 2,773 flops
     - 2,875 flops
   * - mutants, all / control
     - 86.7% / 85%
     - 86.7% / 85% (both revisions)
   * - coverage, lines / branches
     - 98.5% / 97.3%
     - 98.8% / 97.4%
   * - flat timing at the lane boundary, setup SS / hold FF, base
     - +120.0 / +10.3 ps
     - +127.0 / +19.5 ps
