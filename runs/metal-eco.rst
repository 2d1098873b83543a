Metal-only change flow and its rehearsals
=========================================

The metal-only change flow (``eco/metal/``) takes a changed RTL and a
signed-off routed database of either level, derives the smallest gate-level
patch, puts it on free spare cells and routes only the changed nets. Two
rehearsals, scratch copies of the RTL beside the flow
(``eco/metal/rehearsals``, never released), are its test. Both ran on this
build's routed lane and routed base revision with spares, at four threads,
without ``--release``.

The flow
--------

The netlist side (``eco/metal/patch.mk``) synthesizes the changed RTL with
the level's own synthesis and compares every register input and output of
the changed netlist with the base's netlist (written from the routed
database) over 2,048 random patterns. For each compare point that differs
it walks down the changed netlist's cone to the nets that a SAT solver
proves equal, or complementary, to a base net, and takes only the gates
above that cut. The patch logic is mapped onto the spare cells' functions,
each gate goes to the nearest free spare of its master, and the result is a
patch file of ``net``, ``connect`` and ``disconnect`` lines. The patch is
applied to the base netlist too and proved in two steps: the patched netlist
against the changed synthesized netlist, and that netlist against the
changed RTL. A direct proof of a patched netlist against the RTL found no
relation between the registers within its budget.

The layout side (``eco/metal/metal.mk``) applies the patch file to the
routed database. It lifts dont-touch from the spares and tie nets that the
patch uses, since the database refuses to rewire a dont-touch cell, and
checks that each changed net has one driver. Only the changed nets lose
their wires; an incremental global route and a detailed route wire them
again, and the flow's finishing stage writes the DEF and merges the GDS.
No cell is added, removed, resized or moved, and no timing repair was
needed, so none is scripted.

Checks
------

- Instances: every instance of the base, fillers, decaps and taps included,
  with its master, place, orientation and status, and no new one.
- Base layers: an XOR of the changed GDS against the base GDS on every
  layer that a metal-only change may not touch, named from the platform's
  layer properties (well, fin, gate, dummy gate, gate cut, active, n+ and p+
  implants, trench contact, LIG, LISD, V0, the LVT, SLVT and SRAM threshold
  layers, substrate pins, cell boundary, text and die area, and any layer
  that the properties do not name as wiring). M1 holds the cells' own pins
  and the supply rails and is compared too, except inside the router's V1
  via cells, whose M1 plates move with the wires on them. M2 to M6 (M7 at
  the top) and V1 to V6 are the wiring that the change may rewrite.
- Nets: the nets whose connections changed are exactly those of the patch,
  and the nets routed again are listed.
- Timing: setup and hold at SS and FF on sign-off's parasitics of the base
  and of the changed layout, each from its own extraction, and no negative
  slack.
- Decks: DRC and LVS by the sign-off command (``--only drc,lvs`` with its
  own ``--out``, configuration ``signoff/lane_metal_rehearsal.toml`` or
  ``signoff/slice_metal_rehearsal.toml``).
- The netlist proofs above, and the same proof of a patch with one wrong
  connection, which must end not equivalent.

Rehearsals
----------

.. list-table::
   :header-rows: 1

   * - figure
     - lane, ``lane_enable``
     - top, ``top_sticky``
   * - change
     - one more term (``~abort_q``) in the state store's read and write
       enables
     - lane 0's busy flag held until the next symbol strobe, one new
       register
   * - compare points that differ, new
     - 2 of 5,183, none new
     - 1 of 16,206, 1 new
   * - cut
     - 7 base nets, 6 SAT proofs
     - 3 base nets, 1 SAT proof
   * - patch
     - 2 cells of the changed netlist
     - 2 cells and 1 flop
   * - spares used, distance from their logic (Manhattan)
     - ``spare_12_nand2_2`` 11.8 um, ``spare_11_nand2_0`` 20.3,
       ``spare_09_oai21_1`` 11.0, ``spare_12_nand2_0`` 19.5,
       ``spare_09_nand2_1`` 16.7, ``spare_12_nor2_1`` 20.0
     - ``spare_28_aoi21_0`` 1.8 um, ``spare_30_nand2_1`` 11.4,
       ``spare_29_inv_0`` 19.9, ``spare_29_flop_0`` 12.8
   * - connections, new nets
     - 21, 6
     - 12, 4
   * - nets routed again
     - 18
     - 11
   * - instances new, removed, resized, moved
     - 0 of 68,621
     - 0 of 286,242
   * - base layers, XOR area
     - 0 on every held layer
     - 0 on every held layer
   * - setup at SS, before and after
     - +34.1, +34.1 ps
     - +46.3, +43.9 ps
   * - hold at FF, before and after
     - +11.3, +11.4 ps
     - +12.0, +12.0 ps
   * - patched netlist against the changed RTL
     - equivalent (both steps)
     - equivalent (both steps)
   * - DRC, LVS
     - pass, pass
     - pass (422 of 2,106 windows, 4,622 s), pass (561 s)

The top's worst setup at SS fell by 2.4 ps, and the patch is not on that
path. Read from the timing reports' paths of both layouts
(``build/eco/metal/top_sticky/timing/{base,changed}/summary_SS.txt.paths``),
the worst path is the same in both, ``res_ready`` into
``u_results_queue.count[3]``, with every cell and wire delay equal; only
its input delay starts 2.4 ps later (clock network delay 698.5 against
700.9 ps), since the constraints count the port budgets from the register
nearest the mean clock arrival and that register's arrival differs in the
changed layout. The next ten endpoints move by the same 2.4 ps.

Checks on a bad input
---------------------

``make metal-eco-faults`` plants each fault in a copy of the changed layout
and passes only if every check fails on its fault, naming it. On the lane
(``build/eco/metal/lane_enable/faults/summary.txt``)::

    caught: metal-eco-instances fails on the resized fault: FAIL: resized instance _30049_: INVx1_ASAP7_75t_R ... -> INVx2_ASAP7_75t_R ...
    caught: metal-eco-instances fails on the moved fault: FAIL: moved instance _30049_: ... 60750 160920 N -> ... 60804 160920 N
    caught: metal-eco-instances fails on the new fault: FAIL: new instance metal_fault_new
    caught: metal-eco-nets fails on the new fault: FAIL: connections of _00002_ changed outside the patch
    caught: metal-eco-base-layers fails on the moved fault: FAIL: well 1/0 differs: 1 polygons, 0.007290 um2
    caught: metal-eco-base-layers fails on the shape fault: FAIL: Gate 7/0 differs: 1 polygons, 0.004320 um2
    caught: metal-eco-timing fails on the timing fault: FAIL: setup at SS misses by 465.9 ps on the changed layout (base 34.1 ps)
    caught: metal-eco-decks fails on the moved fault: SIGNOFF FAIL lane_metal_rehearsal (not signed off): 0 passed; failed: drc, lvs; ...
    PASS: every check failed on its fault

The resized and new faults also fail the base-layer XOR. A wrong connection
in the patch fails the netlist proof in both rehearsals (``spare_12_nand2_2``
pin A moved to another net in the lane, ``spare_28_aoi21_0`` pin A1 in the
top: NOT-EQUIVALENT). On the top the faults were planted without the decks
fault, which only the lane's run plants. There every other check failed on its
fault, naming it (``build/eco/metal/top_sticky/faults/summary.txt``), the
timing one with ``setup at SS misses by 456.1 ps on the changed layout
(base 46.3 ps)``; the target itself ends in FAIL, as it must when a fault
run is left out.

Decks of the top rehearsal
--------------------------

``make metal-eco-top`` ran again with the decks on commit ``4c7b5a7``'s
files (the changed layout and the base revision's layout as above; the
instance, base-layer, net and timing checks passed again). The sign-off
command's DRC and LVS in the rehearsal's own folder
(``build/eco/metal/top_sticky/checks/decks.txt``)::

    PASS  lvs          7 of 7 items passed, 561 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  drc          3 of 3 items passed, 4622 s
            note: the deck ran on 422 of the die's 2106 windows; --seed draws others
    SIGNOFF PARTIAL slice_metal_rehearsal (not signed off): 2 passed; not run: ...

The DRC ran beside a sign-off run of the slice and took 77 minutes. The
fault run of the top (``make metal-eco-faults METAL_LEVEL=slice``) still
leaves the decks' fault out: the decks were seen to fail on a fault only in
the lane's fault run, and not on the top.

Weaknesses
----------

- The compare points that look equal after 2,048 random patterns are not
  proved equal when the patch is built. A change that shows only in a rare
  state is then left out of the patch, and the proof of the patched netlist
  fails; the flow stops there rather than shipping it.
- The patch copies the changed netlist's gates above the cut. Built from the
  old register inputs instead, the lane's would take about four spares
  rather than six.
- A new register behind a clock gate is not handled, since a spare flop
  sits on a leaf of the free clock.
- Spares are assigned greedily by distance from the patch's pins, and the
  timing check judges the result only by the worst slack at each corner.
- The sign-off command checks DRC in windows, 36 of the lane's 162; the
  router reported no violation on the changed nets.
- A router stop on a pin without access (DRT-1231) is not retried.
