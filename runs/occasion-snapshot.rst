Occasion snapshot
=================

A lane latches the configuration, the UE and the symbol count at an
occasion's first row (specification, "Occasion start"). Up to release 1.4
the row FIFO kept one such snapshot, rewritten whenever a first row was
taken, and the occasion control copied it when that first row reached the
head of the FIFO. A first row waits at the head while the occasion before
it drains and ends, and longer when that occasion waits for the scorer. If
upstream or a tap has lost beats, the first row of the occasion after it
can be taken in the meantime, and the waiting occasion then ran with the
later first row's UE, configuration and symbol count. Its result left
labelled with the later UE, which then had two results and the waiting UE
none.

Fix
---

Each pair of the FIFO's eight entries now keeps its own 66-bit snapshot
(``kp``, ``ks``, ``kr``, ``w``, the hysteresis, the symbol count and the
UE), written only for a first row, in the cycle after its take, behind a
clock gate per pair, and the occasion loads the copy of the head's pair. A
first row is always followed in the FIFO by the second row of its beat, so
two first rows never share a pair. The first version kept one snapshot an
entry (528 flops); the pair form halves that, since the lane's routed
utilization had only about 30 um2 of room under its 55% bound. The
sampling cycle is the one that the single snapshot and the per-entry clear
bit already used, so a lone first row starts exactly as before. The clear
was already kept per entry (``entry_clear``, with the pending clears
restored by an abort), so a clear that comes after a first row is taken
reaches only the slot's later occasions. Only ``tpmi_lane_row_input.sv``
changed, and the lane's ports are as before.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.4
     - mended
   * - snapshot flops
     - 66
     - 264 (4 x 66)
   * - clock gates in the row FIFO
     - 8
     - 12
   * - path into the occasion's constants
     - flop to flop
     - 4-to-1 select on the start pointer, then the occasion's load enable

So the lane gains 198 flops and 4 clock gates. Synthesis of the lane with
both of release 1.5's lane mends gave 4,921 registers and 27,709 cells.

Cases
-----

``lane/held_starts`` sends slot 0's first beat and the closing beats of
groups 0 and 32, with two-beat occasions of other UEs right behind it, on
new slots, on continuing slots (one slot twice in the FIFO), and with a new
configuration, three strobes and a clear of slot 2 between two first rows.
It runs as the fourth part of ``+case=lost_groups_readback +taken=slow``,
since ``series`` is a locked case. ``slice/held_starts``
maps UEs 0, 1 and 2 to new slots of lane 3. UE 0 sends its first beat,
group 0's closing beat and its last beat 8.14 ns apart, and UE 1 and UE 2
each send a first and a last beat from the ingress cycle after the last
beat before. It runs as the third part of ``+case=backlog_joined
+ready=always``, which holds the locked ``backlog_groups`` case's two parts
first and takes its place in the list. The reference model already latched the values at each
first row in record order, and it was not changed.

Failing and passing runs
------------------------

Both runs were made in Verilator from the repository root, on the RTL of
release 1.4 (``git archive 09e8ecc rtl``) and on the mended RTL, first with
the new part inside ``series`` and ``backlog_groups``, where it was written
before those cases were found to be locked::

    python3 tools/sim/bench.py lane --run "+case=series +taken=slow" --rtl /tmp/r14/rtl
    python3 tools/sim/bench.py slice --run "+case=backlog_groups +ready=always" --rtl /tmp/r14/rtl

On release 1.4 the lane series gave 8 wrong results of 31::

    ERROR cycle 26656: result 10 is 3df6000000000001, expected 29f6000000000001
    ERROR cycle 26741: result 11 is 503a000000000001, expected 3c3a000000000001
    ERROR cycle 42204: result 22 is 3df6066047fafffa, expected 29f6066047fafffa
    ERROR cycle 42300: result 23 is 29a2050047e87ff4, expected 3da2050047e87ff4
    ERROR cycle 42388: result 24 is 51f605a03ff37ff2, expected 29f605a03ff37ff2
    ERROR cycle 43384: result 27 is 3df6050039f91ff0, expected 29f6050039f91ff0
    ERROR cycle 43498: result 28 is 51a201e01bdddfea, expected 3da204803fe47ff0
    ERROR cycle 43601: result 29 is 3cce020013e87fd6, expected 50ce020013e87fd6
    BENCH FAIL (8 errors)

Most of them carry the right content under the next UE's label. Result 28
is slot 2's occasion that waited while the new configuration, the strobes
and slot 3's first row came, and its phase and slope differ as well. The
slice run gave UE 1's result labelled UE 2 and then UE 2's own word::

    ERROR 71953410 ps: word 0418000000000001 at 69005500 ps, expected 04f6000000000001 (line 89)
    ERROR 71953410 ps: extra word 04f6000000000001 at 69067500 ps
    ERROR 71953410 ps: 94 of 96 expected words matched, 0 results dropped
    BENCH FAIL (3 errors)

The four-state simulator ran ``+case=held_starts`` alone at lane level
through ``bench.py --sim poppy`` and gave the same 8 wrong words on release
1.4's RTL, and a pass on the mended RTL.

STATUS and every counter read 0 in the slice run, as expected. On the mended RTL
both runs passed (``case series: 31 of 31 results, 0 drops, 44417 cycles``
and ``96 words received, 8027 channel beats``). With the pair snapshot and
the parts in their final places, the lane's ``lost_groups_readback`` failed
on release 1.4's RTL and the whole lane list and the slice's
``backlog_joined`` passed on the merged RTL of both lane mends.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.4 RTL
     - mended RTL
   * - lane ``+case=series +taken=slow``
     - FAIL, 8 of 31 results wrong
     - PASS
   * - slice ``+case=backlog_groups +ready=always``
     - FAIL, 1 word wrong, 1 extra
     - PASS
   * - lane list, ``signoff run signoff/lane.toml --only lock,design,bench``
     -
     - bench 15 of 15 items pass
   * - slice list, ``signoff run signoff/slice.toml --only lock,design,bench``
     -
     - bench 16 of 16 items pass

Both lists were run whole with ``--only lock,design,bench -j 4`` while the
part sat in the locked cases, and the lock check then failed on their four
files. With the parts moved to ``lost_groups_readback`` and
``backlog_joined`` the locked files are unchanged and ``signoff lock``
passes.

Coverage and mutants
--------------------

``signoff run signoff/lane.toml --only coverage,mutants -j 4`` on the
first, entry-wide version, figures by the design's own bench alone (the
release's figures are those of its own runs):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - mended
   * - lines
     - 98.5%
     - 98.5%
   * - branches
     - 97.1%
     - 97.1%
   * - mutants, all
     - 90%
     - 90%
   * - mutants, control
     - 95%
     - 95%

The new code moved the draw. Mutants 29 (a snapshot bit stuck at 1) and
100 (a snapshot clock gate's reset input stuck) fall in the new code, and
``series`` catches both. Mutant 11 (a snapshot clock gate's scan enable)
was set aside as scan mode only. The survivors are 1, 10 and 17 (all) and
97 (control). Mutant 17 is the scorer's ``x_valid`` without its reset,
which the list in ``bench-open-items.rst`` gives as 18 with its reason, and
1, 10 and 97 are the mutants of those numbers there.

Not checked
-----------

The coverage and mutant figures above are of the entry-wide version. The
four-state check (``tools/sim/four_state.py``) passes on the
mended RTL for both levels.
