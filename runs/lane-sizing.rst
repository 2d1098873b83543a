Lane sizing: ports per cycle
============================

The specification lets the tracker take two or four ports a cycle
(``PORTS_PER_CYCLE``, one is ruled out by the occasion length), and the
plan sets it at the first synthesis to bring the lane nearest 28,000 cells.
``make lane-sizing`` synthesizes the lane twice at the slow corner, each time
from a copy of the package with the parameter changed, with the same script
and constraints as the flow.

Results
-------

The first synthesis of the lane RTL gave the figures below. The RTL has moved
on since, and the same two builds on the RTL of the placed lane are in the
last two rows. The synthesis logs are among the log excerpts under
``tools/``.

.. list-table::
   :header-rows: 1

   * - RTL
     - ports per cycle
     - cells
     - registers
     - area incl. SRAMs (um2)
     - from 28,000
   * - first
     - 2
     - 26,844
     - 4,691
     - 6,954
     - 1,156 below
   * - first
     - 4
     - 31,584
     - 5,123
     - 7,593
     - 3,584 above
   * - placed
     - 2
     - 27,258
     - 4,691
     - 6,993
     - 742 below
   * - placed
     - 4
     - 31,400
     - 5,123
     - 7,580
     - 3,400 above

Two ports a cycle is nearer, and the package keeps ``PORTS_PER_CYCLE = 2``.
The placed lane at two ports has 28,570 cells once scan flops, port buffers,
the scan_en tree and setup repair are in.

Every build met the clock by the synthesis estimate, with 0 to 2 ps to spare.

Notes
-----

Both builds warn that the tracker reads two vectors past their end
(``tpmi_lane_tracker.sv`` lines 252 and 270, ``data_row`` and ``reference``)
when the 2-bit beat index is 2 or 3, which the row sequence at P = 2 should
not produce. Simulation gives x there and the
netlist an arbitrary value. The equivalence check allows for it, and the RTL
can bound the indices to remove the warning.

The four-port build was only counted. It was not placed or simulated.
