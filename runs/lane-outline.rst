Lane outline from the first placed lane
=======================================

The plan sized the lane at about 85 by 170 um, and the first runs used
85.32 by 170.64 um (core 83.16 by 166.32 um). The design review asked for the
outline to be derived again from the first placed lane (DR-12).

What failed
-----------

With the first RTL, the target check at global placement failed on
utilization::

    PASS outline: 85.32 x 170.64 um, height 2.00 times width
    FAIL utilization: 54.5% of 13831 um2

The cells, taps and SRAMs took 54.5% of the core before the clock tree, hold
buffers and routing repair. The target is 54% once routed, so the routed lane
would have reached about 60%.

Cause and fix
-------------

The plan counted 3,300 um2 of synthesized cells. The scan netlist of the
first RTL has 4,200 um2 of standard cells, because it has 4,691 flops, each
a scan flop, where the plan assumed about 3,600. We now size the core on the
scan netlist plus 20% growth to routing, with the taps and SRAMs, at 54%:

    (4,200 x 1.20 + 56 + 3,170) / 0.54 = 15,307 um2

which gives a core of 87.48 by 174.96 um and a die of 89.64 by 179.28 um. The
lane floorplan document has the derivation. The target check now estimates
the routed utilization from the placed cells (times 1.17) and holds it to
51 to 57%.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - outline
     - die (um)
     - core (um2)
     - placed utilization
     - expected once routed
     - column spacing (um)
   * - plan
     - 85.32 x 170.64
     - 13,831
     - 54.5% (global placement)
     - about 60%
     - 49.7
   * - derived
     - 89.64 x 179.28
     - 15,306
     - 49.5%
     - 54.3%
     - 54.0

The first row was run on the first RTL, the second on the RTL and constraints
of the placed lane (27,253 cells in the scan netlist). At the plan's outline
the first RTL reached -40.3 ps after detailed placement, with no setup repair
yet. At the derived outline a later RTL reached -56.0 ps. Its worst path (a
reference select and a multiply in the tracker) is mostly logic, and the
larger outline spread its cells further apart. Setup repair at placement closes it, as the
placement timing record shows.

The 20% growth was an estimate made before the clock tree, hold repair and
routing had run. The next section replaces it with the routed figure.

Derived again from the routed lane
----------------------------------

The routed lane on 89.64 by 179.28 um filled 50.7% of its core (the routing
record), against the target of 54%. Its cells grew 7% from the scan netlist,
not 20%. We read its standard cells, taps and SRAMs from its final database
(4,532 + 56 + 3,170 = 7,758 um2) and sized the core for 54% of them at 1 to
2, rounded to whole sites and rows: 84.78 by 169.56 um, in a die of 86.94 by
173.88 um (15,117 um2, within the goal of 15,150). The lane floorplan
document has the derivation and what moved.

The target check estimated the routed utilization from the placed cells, so
it could not see this miss. It now measures the routed database
(``make lane-routed-check``), counting as sign-off does, and holds it to 53
to 55%. It also holds the die to the area goal of the lane's sign-off
limits. On the first pass's final database it failed, with status 1::

    PASS outline: 89.64 x 179.28 um, height 2.00 times width
    FAIL die_area: 16070.7 um2, goal at most 15150 um2
    FAIL utilization: 50.69% routed, 7758.1 um2 of cells, taps and SRAMs in 15305.5 um2 of core, 33553 routed nets
    ...
    FAIL scan_enable_tree: 4710 of 4710 SE pins on the tree, 0 inverted, 0 other loads, widest net 44
    FAIL 3 targets missed

Sign-off had passed that database with 50.69%, the same figure
(cell area 4,532.43 um2 and core 15,305.5 um2 in its record). Given the
placed database of the new outline as if it were routed, the check failed
on ``0 routed nets``, and a stage name other than ``placed`` or ``routed``
stops it with an error.

The third miss was a real fault that no check had looked for on the routed
lane. The repair after the clock tree had merged two buffers of the
``scan_en`` tree into their neighbours, leaving three nets of 37 to 44 SE
pins, where the project's bound is 32. Sign-off's electrical check passed
them, since they stay within the library's limits. ``post_tree.tcl`` now
holds the tree fixed during that repair, as ``repair.tcl`` already did at
placement, and the widest net of the routed lane is 24 pins again.

On the new outline the same check passes every target::

    PASS die_area: 15117.1 um2, goal at most 15150 um2
    PASS utilization: 53.94% routed, 7753.7 um2 of cells, taps and SRAMs in 14375.3 um2 of core, 33560 routed nets
    PASS column_spacing: 51.3 um between the columns
    PASS taps: 628 rows, 0 without a tap, 0 under 14 um
    PASS scan_enable_tree: 4710 of 4710 SE pins on the tree, 0 inverted, 0 other loads, widest net 24
    PASS every target

The placed estimate now takes the cells 5% larger, the growth of the first
routed lane from global placement (4,316 to 4,532 um2), and reads 53.9% at
global placement on the new outline.

.. list-table::
   :header-rows: 1

   * - outline
     - die (um)
     - die area (um2)
     - core (um2)
     - routed utilization
     - column spacing (um)
     - sign-off setup / hold (ps)
   * - first routed lane
     - 89.64 x 179.28
     - 16,071
     - 15,306
     - 50.69%
     - 54.0
     - +39.4 / +10.9
   * - derived from it
     - 86.94 x 173.88
     - 15,117
     - 14,375
     - 53.94%
     - 51.3
     - +30.5 / +8.5

Both utilization figures are the check's and agree with sign-off's
(``utilisation_pct`` 53.938 in the whole run of the new outline). The
routing record has the rest of that run. Its verdict was FAIL on the record
check alone, apart from the pending row that it asked us to remove: the
recorded areas are the first outline's, and the lane's row has not been
recorded again.
