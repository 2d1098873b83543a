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

Open
----

The 20% growth is an estimate. The clock tree, hold repair and routing have
not been run, so the routed utilization is not measured yet. The slice reads
the new outline from the lane's LEF.
