Scan shift through every chain
==============================

``make scan-shift-lane`` and ``make scan-shift-slice`` check the stitched
chains in two independent ways. ``scripts/scan_chains.py`` first traces each
chain in the netlist, from ``scan_in[i]`` through buffers, inverters and
scan flops to ``scan_out[i]``, and into the lane's own chains where the slice
wires them. It fails on a chain that ends, forks, loops or leaves by another
``scan_out``, on a scan flop that no chain reaches, and on a lane chain that
the slice does not enter exactly once. The simulator then shifts a 16-bit
LFSR sequence, seeded differently on each chain, through every chain of the
gate-level netlist at 10 ns (``scripts/scan_shift_tb.sv``). The run is in
four states from X with the kit's cell models and no cell delays, with
``scan_en`` and ``scan_mode`` at 1, both resets released and ``clk_core`` and
``clk_ing`` on the same tester clock. For each chain the testbench finds the
delay at which ``scan_out`` repeats ``scan_in``, inverted or not, until the
end of the run, and compares it with the traced flop count and with the
parity of the traced inversions. Every SDFH flop has only QN, so a chain of
an odd number of flops and no inverter arrives inverted.

The kit models its RVT cells only. The make include writes renamed copies of
those models for the L and SL cells into ``build/scan/models``.

Results
-------

Both levels pass on the routed netlists (``6_final.v`` of each level) and
on netlists written from the placed databases (``3_place.odb``). The lane
takes 1,429 shift cycles and about one second, the slice 2,315 cycles and
about two seconds.

.. list-table:: Chains of the routed netlists
   :header-rows: 1

   * - chains
     - ports
     - flops each
     - inversions each (routed)
     - scan_out
   * - lane 0
     - ``scan_in[0]``
     - 1,172
     - 1,190
     - true
   * - lane 1, 2, 3
     - ``scan_in[3:1]``
     - 1,173
     - 1189, 1213 and 1191
     - inverted
   * - slice core domain
     - ``scan_in[37:32]``
     - 2,059
     - 2,059
     - inverted
   * - slice ingress domain
     - ``scan_in[39:38]``
     - 968
     - 968
     - true

In the slice, ``scan_in[4L+k]`` passes only through lane L's chain k, so
chains 0 to 31 repeat the lane's four lengths eight times. Every one of the
lane's 4,691 and the top's 14,290 scan flops is on a chain. The placed lane
has the same chains with fewer inverters on them (1,182 to 1,193
inversions). The routed lane has an even number more on each chain, so no
chain changed its polarity.

.. code-block:: text

   tpmi_lane: 4691 scan flops, 0 on no chain
   tpmi_slice: 14290 scan flops, 0 on no chain
   PASS 40 chains traced, 0 faults
   SCAN PASS: 40 chains over 2315 cycles

Bad inputs
----------

Each of these copies of a routed netlist was seen to fail its target (make
exits 2). The copies were made for this record with a few lines of Python,
in ``build/scan/bad``, and the make include does not make them.

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - trace
     - shift
   * - ``lane_cut.v``
     - SI of flop 601 of chain 1 (``u_filter.delta[2][0]``) tied to 0
     - fails, chain 1 ends after 600 flops, 573 flops on no chain
     - fails, chain 1 is not traced and never carries the pattern
   * - ``lane_capture.v``
     - SE of flop 301 of chain 2 (``u_scorer.sums[0][3]``) tied to 0
     - passes
     - fails, chain 2 never carries the pattern
   * - ``lane_swap.v``
     - SI nets of flops 301 and 901 of chain 1 exchanged
     - fails, 600 flops on no chain
     - passes, the shortened chain of 573 flops shifts as traced
   * - ``slice_crossed.v``
     - lane 3's ``scan_in[0]`` and ``scan_in[1]`` exchanged at the slice
     - fails, chains 12 and 13 leave by each other's ``scan_out``
     - fails, chains 12 and 13 never carry their own pattern

.. code-block:: text

   FAIL chain 1: scan_in[1] ends after 600 flops on net _03183_
   SCAN FAIL chain 2: scan_out never carries the pattern (traced 1173 flops)
   FAIL chain 12: scan_in[12] ends on scan_out[13]
   FAIL u_lane3.scan_in[0] is on 0 of the top's chains

The capture case is why both halves are kept: a flop left in capture looks
right in the netlist and only the shift shows it. The swap is the opposite
case, a loop cut off the chain that shifts correctly as far as it goes.

Not checked
-----------

- Cell and wire delays. The shift is functional, and shift-mode setup and
  hold are left to sign-off's timing and to flat timing.
- Capture and the chain order. Two flops exchanged in place, with both
  their SI and QN nets, keep every length and pass both halves.
- A random two-state start. Every flop starts at X, which the pattern has
  to flush.
- Whether each chain keeps to one clock domain. The trace does not follow
  clocks, and the two domains share the tester clock here.
