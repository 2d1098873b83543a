Lane CI checks: flow through global placement and equivalence
=============================================================

``make lane-gpl-check`` runs the lane from synthesis through global placement
and then reads the database three times: once with each mode's constraints
(``check_constraints.tcl``) and once against the floorplan and scan targets
(``check_targets.tcl``). ``make lane-equivalence`` proves the netlist of that
database against the RTL. Both ran in well under the time CI allows, from an
empty build folder on four threads:

.. list-table::
   :header-rows: 1

   * - target
     - wall time
     - what it includes
   * - ``lane-gpl-check``
     - 16 s
     - synthesis, floorplan, global placement, stitch, three checks
   * - ``lane-equivalence``
     - 11 to 27 s
     - reference, netlist, proof
   * - ``lane-place``, after the above
     - 9 s
     - design-rule repair, detailed placement, setup repair, report, check
   * - ``lane-views``
     - 9 s
     - trial tree, three corners

Two runs with the same inputs gave the same databases byte for byte, and a
second ``make lane-place`` with nothing changed did nothing.

Seen to fail
------------

While the flow was brought up, before the lane RTL was delivered, the target
check failed on a real fault::

    FAIL supply_connection: 210 instance supply pins off VDD and VSS

The port buffers, the placer's own buffers and the scan_en tree came after
the grid had connected the supplies, so they had none. The stitch now ends
with ``global_connect``, and so does setup repair.

With the first RTL it failed on the outline (the outline record has the
rest)::

    FAIL utilization: 54.5% of 13831 um2

On the placed lane, after the first version of setup repair, it failed on
the chains, which the placement timing record explains::

    FAIL scan_chains: 4 chains of 348 153 591 1173 flops, 2426 flops outside them ...

To see it fail on a bad input on purpose, a copy of the database at global
placement had the first channel store turned to R0, ``row_valid`` moved to
the south edge and one flop's SI pin disconnected::

    FAIL macro_orientation: u_chan0.u_macro R0 west, 16.720 um from the core edge
    FAIL column_spacing: 37.3 um between the columns
    FAIL macro_halo: 163 rows inside a 2 um halo
    FAIL pin_side: 1 signal pins off the north edge or off M5 row_valid
    FAIL scan_chains: 4 chains of 542 1173 1173 1173 flops, 630 flops outside them ...
    FAIL scan_balance: lengths differ by 631
    FAIL 6 targets missed

and the script ended with status 1. A copy of the functional constraints with
the output delays left out and ``scan_en`` misspelt failed the constraint
check, also with status 1::

    FAIL lane_func_spoiled matched_constraints: get_ports scan_enable
    FAIL lane_func_spoiled constrained: ... (72 output ports without an output delay)

Equivalence
-----------

The first proof of the placed netlist ran out of its time budget after
13 minutes without an answer. The RTL reads two vectors past their end in the
tracker, where simulation gives x, and the job demanded that the netlist match
every value of such an x. Once the job took the golden's x as a value that may
be anything, the same proof passed in under half a minute. The verdicts are
among the log excerpts under ``tools/``.

The job holds ``scan_en`` at 0 and leaves ``scan_out`` out of both sides, so
the scan chains themselves are not proved. A shift simulation through every
chain is still to be written.

Current result
--------------

The database at global placement passes every target::

    PASS utilization: 49.5% placed, 54.3% expected once routed, of 15306 um2
    PASS column_spacing: 54.0 um between the columns
    PASS taps: 648 rows, 0 without a tap, 0 under 14 um
    PASS scan_chains: 4 chains of 1172 1173 1173 1173 flops, 0 flops outside them
    PASS scan_enable_tree: 4710 of 4710 SE pins on the tree, 0 inverted, 0 other loads, widest net 24
    PASS every target
