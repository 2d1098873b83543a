Release 1.7: the result order however often a UE moves, and the slice's clock slew
==================================================================================

Release 1.7 mends the two order faults of release 1.6 (``runs/order-any-moves.rst``)
and the clock balance's weak buffer on an early leaf (``runs/clock-slew-1.7.rst``).
The base revision was laid out again on release 1.6's lane. The ceded
revision was not made: its engineering change on 1.7's base was tried four
ways, and the one whose route closed lost about 700 ps of setup. This
record sets release 1.6's figures (its sign-off runs with ``--record``,
``runs/make-signoff.rst``, "Release 1.6 runs") beside release 1.7's (the
runs of ``runs/make-signoff.rst``, "Release 1.7 runs").

What changed
------------

- Top: order runs with 64 numbers and a sweep that renumbers a UE's live
  runs when they span 16 numbers; each order record counts the results that
  wait for their order, and the tap holds back a last row while more than
  the hold entries can take have ended. The runs module's numbers sit
  behind a clock gate for each UE. The beat bus carries two more bits, the
  order messages a kind, a target number and, in the answers, a sweep mark.
- Slice flow: tap bands 14 um tall (12 before); the clock balance bounds
  the edge of each buffer and driver that it sizes.
- Ceded engineering change: band cells start three times as far below the
  top row as they stood above it, cells of the 20 um below the edge may
  shift, and nets within 40 um of the edge are routed again.
- Cases: ``lost_order_kept`` gains ``order_full_holds`` and
  ``order_sweep``, ``stall_order`` seventeen moves of UE 0, and the extra
  bench ``order_many_moves`` and ``order_many_moves_short``. No locked case
  changed. ``order_full_holds_more`` is in no list (a listed miss).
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
     - see the run record (the same layout)
   * - base slice verdict
     - PASS, 30 passed
     - FAIL, 28 passed; gatesim (a case part, mended) and levels (the
       lane's report older than its RTL file) failed and were run again
   * - ceded slice verdict
     - PASS, 31 passed
     - not made
   * - base setup at SS / hold at FF
     - +50.5 / +12.0 ps
     - +40.7 / +12.0 ps
   * - base clock slew at TT
     - 54.98 ps
     - 34.58 ps
   * - base port skew at SS
     - 15.5 ps
     - 22.7 ps
   * - base power in the workload, the top's own cells
     - 331.56 mW, 22.35 mW
     - 332.85 mW, 23.64 mW
   * - base static IR drop
     - 1.16%
     - 1.16%
   * - top cells, synthesized / placed in the slice
     - 49,628 / 64,569
     - 52,668 / 68,675
   * - top cell area in the slice
     - 11,362 um2
     - 12,120 um2
   * - wire length in the slice
     - 1,100,820 um
     - 1,173,580 um
   * - timed endpoints
     - 77,599
     - 80,843
   * - hold buffers in the top
     - 2,026
     - 2,179
   * - region skew, worst, SS / FF
     - 34.6 / 34.1 ps
     - 29.5 / 37.6 ps
   * - top scan chains (``clk_core``)
     - 2,773 flops
     - 2,898 flops
   * - mutants, all / control
     - 86.7% / 85%
     - 93.3% / 85%
   * - coverage, lines / branches
     - 98.5% / 97.3%
     - 98.9% / 97.7%
   * - flat timing at the lane boundary, setup SS / hold FF
     - +120.0 / +10.3 ps
     - +94.5 / +10.6 ps

Not run for 1.7: the ceded revision and everything on it (its sign-off,
checks, scan shift and flat timing), the hand-off folders, the die checks,
and a release run from a clean checkout.
