Shapes outside the die
======================

The slice abuts its neighbours, so any shape past its die lands in a
neighbour's area at chip level, whatever the block's own DRC says. The check
that the ceded revision introduced (RF-05) now runs on every level:
``make die-checks`` reads the routed lane and both slice revisions three ways
(the DEF with the LEFs, the database, and the GDS against the DEF's die), and
``make handoff`` holds both abstracts of each folder, pins and obstructions,
inside their ``SIZE`` box (``flow/die/lef_die.py``). ``make die-checks`` is a
step of ``make signoff``.

Release 1.0's base revision
---------------------------

The 1.0 base revision, built again from commit ``fb4348f`` (the same
database as release 1.0), fails in all three readings. The command was
``make die-layout DIE_FOLDER=<1.0 base final folder> DIE_NAME=base-1.0``::

    FAIL die/instance: 764 of 293730 outside the die, up to 0.009 um, for example FILLER_324_10012, ...
    FAIL die/pin: 160 of 7628 outside the die, up to 0.009 um, for example VDD M9, VDD M9, VDD M9
    FAIL die/special_wire: 416 of 51444 outside the die, up to 0.023 um, for example VDD M9, VDD M9, VDD M9
    FAIL die/special_via: 23279 of 11756959 outside the die, up to 0.023 um, for example VSS M4, VSS M5, VSS V4
    FAIL gds/outside: 17 layers of tpmi_slice reach past the die: 20/0 by 0.009 um, 19/0 by 0.009 um, ...
    FAIL gds/box: tpmi_slice spans (0.000, -0.009) to (777.600, 267.323) um, the die is (0.000, 0.000) to (777.600, 267.300) um

and its hand-off abstract fails the LEF check::

    FAIL lef/outside: 705 of 2832225 shapes of tpmi_slice reach past its 777.6 x 267.3 um box, up to 0.023 um, ...

Grouped from the database reading's report, the shapes outside were:

.. list-table::
   :header-rows: 1

   * - shapes
     - count
     - overhang (um)
     - cause
   * - cells of the top row (35 logic cells, 31 taps, 2 end caps, 696 fillers)
     - 764
     - 0.009
     - the row ended at the die's north edge, and every cell's supply pins
       reach half a rail past its row
   * - M1 and M2 rails and pins of the top row, their V1 cuts
     - 21,606
     - 0.009
     - the same row edge
   * - M2 to M5 via stacks and M5 straps at the top rail
     - 1,678
     - up to 0.023
     - the straps ended on the top rail, and their vias' enclosures with it
   * - M9 straps and supply pins
     - 312
     - 0.009
     - the grid builder ran them half a via enclosure past the core, which
       was the die

The lane passed on the same build (67,855 instances, 320 pins, 1,208,998
grid vias, all inside), and so did the ceded revision, whose engineering
change already left its top row empty and cut its grid at the die.

Fix
---

The base revision's core now stops one row (0.27 um) below the die's north
edge, so its top row has no cells and its rails end 9 nm inside the die
(``flow/slice/outline.tcl``, ``flow/slice/config.mk``). After the grid is
built, ``flow/slice/grid_edges.tcl`` cuts every strap and supply pin that
still reaches past the die at the edge, and stops the flow on any via that
would stand outside it. The ceded revision's engineering change runs the
same script, in place of its own copy.

Result
------

Built from commit ``ab261f5`` (lane unchanged, base revision laid out
again from the new core, ceded revision made again by the engineering
change), every reading passes:

.. list-table::
   :header-rows: 1

   * - layout
     - DEF and database
     - GDS
     - abstract
   * - lane
     - 67,855 instances, 320 pins, 8,817 grid wires, 1,208,998 grid vias,
       628 rows inside
     - every layer inside, box equals the die
     - 320 pin shapes and 12 obstructions inside
   * - base revision
     - 289,064 instances, 7,624 pins, 51,313 grid wires, 11,733,680 grid
       vias, 324 rows inside
     - every layer inside, box equals the die
     - 7,624 pin shapes and 2,791,072 obstructions inside
   * - ceded revision
     - 242,698 instances, 7,364 pins, 42,543 grid wires, 10,023,076 grid
       vias, 264 rows inside
     - every layer inside, box equals the die
     - 7,364 pin shapes and 2,646,001 obstructions inside

The grid script cut 158 shapes in the base revision: the 156 M9 straps,
which the grid builder ran 9 nm below the die's south edge, and the M9 pins
of both nets. At the north edge nothing needed cutting, because the straps
now end on the top row's rail, one row inside the die.

Timing of the base revision laid out again, by sign-off's timing groups
(``signoff run signoff/slice.toml --only timing``, all eight passed),
against release 1.0:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - new core
   * - setup at SS
     - +37.9 ps
     - +16.7 ps
   * - hold at FF
     - +15.6 ps
     - +10.6 ps
   * - port skew at SS
     - 27.7 ps
     - 28.8 ps
   * - clock slew at TT
     - 46.5 ps
     - 54.6 ps
   * - hold buffers in the top
     - 4,730
     - 3,327

One row fewer changes the placement everywhere, so the tree and the
repairs come out differently, though their scripts and settings are the
same. The worst setup path is now the input ``res_ready`` into the results
queue's count, which carries two hold buffers, and the worst hold paths are
ingress data inputs into the capture register at FF. Both stay above the
limits.
