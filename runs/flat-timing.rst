Flat timing across the lane boundary
====================================

The slice is signed off with the lanes as macros, timed through the lane's
Liberty views. ``make flat-timing`` times the slice once more with every
lane's own netlist and parasitics in place, so that a path from a top flop
into a lane, or out of one, is timed through the real cells and clock trees
on both sides.

``scripts/flat_timing.tcl`` links the slice's netlist and the lane's netlist
hierarchically (eight instances of one lane module), reads the slice's SPEF
and the lane's SPEF once for each ``u_laneN``, and reads the slice's SDC of
one mode. Each of the four runs (``func`` and ``shift``, at SS and FF) is a
session of its own and takes about 11 s. Two additions to the slice's
constraints are needed in a flat run:

- The lane's 10% derate on its SRAMs' typical-only views, which the lane's
  SDC carries and the slice's does not.
- Port budgets that count from the mean clock arrival at the slice's own
  registers, as in the slice's run, where the lanes are macros. Without
  this the mean takes in the lanes' 37,528 registers as well and moves the
  port reference.

Each run judges the worst setup and hold slack of the paths through the
lanes' input pins and through their output pins, that every loaded net has
parasitics (tie cells and unused outputs aside), and that no net is left
without a driver after the link. It also prints the worst setup and hold
slack of the whole flat slice, which is not judged, since the levels' own
sign-off covers paths that stay on one level.

Routed netlists
---------------

The run used ``6_final.v`` and ``6_final.spef`` of both levels, with clocks
propagated through the real trees. Every check passes.

.. list-table:: Worst slack across the lane boundary, routed (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup into
     - setup out of
     - hold into
     - hold out of
   * - func
     - SS
     - 176.6
     - 113.7
     - 167.2
     - 30.4
   * - func
     - FF
     - 545.5
     - 518.0
     - 61.9
     - 20.8
   * - shift
     - SS
     - 7468.9
     - 7479.4
     - 113.6
     - 30.4
   * - shift
     - FF
     - 7738.1
     - 7726.1
     - 38.7
     - 20.8

The tightest setup path leaves a lane: ``u_lane0/u_row_input.row_ready`` to
the tap register ``g_tap[0].u_tap.row_data[109]``, 113.7 ps at SS. The
tightest hold path leaves one too, a result bit to its result bus stage
(``u_lane7/u_result.result_data[34]`` to
``g_result_stage[7].u_result_stage.out_word[34]``), 20.8 ps at FF. Over the
whole flat slice the worst setup slack is 31.5 ps, inside ``u_lane7``'s
scorer, and the worst hold slack 3.6 ps at FF, inside a tap.

The routed slice that this one replaced failed once, in shift at FF, on the
scan input of lane 1's first chain:

.. code-block:: text

   FAIL hold into the lanes: worst slack -36.0 ps, scan_in[4] to u_lane1/u_row_input.g_entry[7].stored[23]$_DFF_P_/SI

.. list-table:: Hold in shift at FF, routed slice before and after
   :header-rows: 1

   * - slice netlist
     - hold into the lanes (ps)
     - hold over the flat slice (ps)
   * - earlier routed slice
     - -36.0
     - -69.0 (``scan_in[32]`` to a tap register)
   * - current routed slice
     - 38.7
     - 3.6

The earlier figures come from the same script before it read the LEF
views, which changed no slack on the current netlists.

Placed netlists
---------------

Netlists written from both levels' ``3_place.odb`` have no clock trees and
no parasitics, so the script times them with ideal wires and ideal clocks
and says so in each report. Every check passes (setup into the lanes
658.9 ps at SS, hold into the lanes 10.3 ps in shift at FF). The run shows
only that the placed netlists link and are constrained across the boundary.
Its figures say little about the routed slack.

Bad inputs
----------

Both were seen to fail, with make exiting 2.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - the routed lane's netlist without its ``abort`` port
     - ``FAIL link: read nets without a driver``, with ``u_lane0/abort`` to
       ``u_lane7/abort`` listed. The lane's SPEF then no longer fits, and
       the session stops at its read.
   * - the functional SDC with 200 ps more setup uncertainty on
       ``clk_core``
     - ``FAIL setup into the lanes: worst slack -23.4 ps`` and
       ``FAIL setup out of the lanes: worst slack -86.3 ps`` at SS

Weaknesses and what was not checked
-----------------------------------

- Each level has one extraction, from the kit's single RC deck, so the
  same SPEF serves both corners. Sign-off's own corners at each level are
  not repeated here.
- SRAM delays rest on typical-only views with a 10% derate, so their
  figures are estimates.
- The port reference relies on one procedure of the sign-off file that
  the SDC sources. If that file changes, the run stops with an error
  instead of timing with a moved reference.
- The slice's SPEF names a net ``scan_out[32]`` that holds a tie cell and a
  readback flop's D pin, while the netlist puts the port on another net.
  The port's own net is read with summed entries. It is timed only in
  shift, as a chain output.
- Paths that stay inside a lane or inside the top are printed but not
  judged.
