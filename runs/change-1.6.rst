Release 1.6: the result order without drops, and the lane's utilization
=======================================================================

Release 1.6 replaces the top's result order, which dropped beats,
occasions and results when its resources ran out and could mis-attribute a
drop pulse around an ingress reset (``runs/order-without-drops.rst``), and
brings the routed lane back within 54 +/- 1% (``runs/lane-utilization.rst``).
Both levels and both revisions were laid out again, on one lane. This
record sets release 1.5's figures (release run of commit ``dbf8817``) beside
release 1.6's (the runs of ``runs/make-signoff.rst``, "Release 1.6 runs").

What changed
------------

- Lane: a new output, ``result_lost``, pulses for each result dropped
  because the previous one waited; the pin joins the result group, and every
  lane pin moves 0.144 um west to stay centred. Synthesis may use the kit's
  smallest logic cells (``tools/lane_synth.tcl``).
- Top: order runs per UE, a tag per occasion in each lane's order record,
  a runs module beside the router and order link registers along the strip,
  two hold entries beside each lane; the ten fences, the move conflict and
  the taps' hold on last rows are gone. The beat bus carries five more bits
  (a first beat's run and fence).
- Slice flow: the last repair moves a new hold cell on a slice pin's net to
  the pin.
- Cases: ``lost_order_kept`` takes ``lost_order``'s place in the slice list,
  and ``order_moves`` and ``order_taps`` join the extra bench. No locked
  case changed.
- Interface, "Routing": one sentence moved back under its rule.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.5
     - 1.6
   * - verdicts
     - SIGNOFF PASS at lane (28), base (30) and ceded (31), ``--release``, release run of ``dbf8817``
     - SIGNOFF PASS at lane (28 passed), base (30 passed) and ceded (31 passed), working build, ``--record``
   * - lane synthesized cells, registers
     - 27,704, 4,921
     - 29,060, 4,922
   * - lane cell area, utilization
     - 4,743.4 um2, 55.42%
     - 4,496.3 um2, 53.70%
   * - lane setup at SS, hold at FF
     - +32.3, +9.8 ps
     - +51.7, +9.5 ps
   * - lane clock slew at TT, port skew
     - 32.2, 13.2 ps
     - 33.9, 9.5 ps
   * - lane power
     - 39.12 mW
     - 38.65 mW
   * - lane SLVT
     - 9.8%
     - 13.3%
   * - top synthesized cells, registers
     - 41,167, 15,808
     - 49,628, 18,573
   * - slice cell area (sign-off)
     - 9,666 um2
     - 11,362 um2
   * - base setup at SS, hold at FF
     - +64.3, +12.1 ps
     - +50.5, +12.0 ps
   * - ceded setup at SS, hold at FF
     - +43.1, +12.1 ps
     - +43.6, +12.0 ps
   * - slice clock slew at TT, base and ceded
     - 41.2, 41.3 ps
     - 54.98, 55.21 ps
   * - region skew at SS and FF, base
     - 31.5, 45.2 ps
     - 34.6, 34.1 ps
   * - region skew at SS and FF, ceded
     - 33.1, 46.2 ps
     - 27.6, 34.4 ps
   * - hold buffers in the top, base and ceded
     - 1,410, 1,452
     - 2,026, 2,026
   * - power, base and ceded
     - 331.56, 331.70 mW
     - 331.56, 331.76 mW
   * - top's own cells' power, base
     - 18.63 mW
     - 22.35 mW
   * - IR drop, base and ceded
     - 1.17%, 1.17% (8.2 mV)
     - 1.16% (8.1 mV), 1.16% (8.1 mV)
   * - flat timing at the lane boundary, setup at SS, base and ceded
     - +92.2, +56.3 ps
     - +120.0, +54.9 ps
   * - flat timing at the lane boundary, hold at FF, base
     - +25.0 ps
     - +10.3 ps
   * - scan load
     - 2,312 shift cycles
     - 2,773 shift cycles
   * - coverage, lane and base
     - 98.5 / 97.1%, 99.0 / 97.8%
     - 98.5 / 97.1%, 98.5 / 97.3%
   * - mutants, lane and base
     - 90 / 95%, 90 / 85%
     - 90 / 95%, 86.7 / 85%
   * - ceded coverage and mutants
     - 99.0 / 97.8%, 90 / 85%
     - 98.5% / 97.3%, 86.7% / 85% (the base's survivors)

The base revision's worst setup path at SS is ``res_ready`` into the
results queue's count, as in 1.5, with 13.8 ps less slack on the new tree
and placement; its worst hold path at FF now ends in a hold entry of lane
3's result stage. The top's clock slew at TT rose from 41.2 to 55.0 ps,
worst at the clock pin of a tag register of lane 0's order record, in the
band above the lane where the record's flops now sit with the tap and the
result stage. It is 54.98 ps in the base revision and 55.21 ps in the
ceded one, against the 55 ps asked for the slice and the 60 ps limit, and
its cause was not traced further. The lane's setup rose by 19.4 ps with its smaller logic. The
slice's power is the same as 1.5's to 0.01 mW only by chance: the lanes
draw 3.7 mW less and the top's own cells 3.7 mW more.
