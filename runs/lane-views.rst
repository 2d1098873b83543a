Lane views from the placed lane
===============================

The slice needs the lane's abstract and timing views before the lane is
routed. ``make lane-views`` writes them from the placed lane into
``build/lane/views``. Their names carry ``place`` because they stand for the
placed lane, with estimated wires and a trial clock tree.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tpmi_lane.lef``
     - 89.64 x 179.28 um, 256 signal pins on M5 along the north edge, VDD and
       VSS as their M6 straps, M1 to M6 blocked over the whole lane
   * - ``tpmi_lane_place_ss.lib``
     - slow corner, 0.63 V, 100 C
   * - ``tpmi_lane_place_tt.lib``
     - typical corner
   * - ``tpmi_lane_place_ff.lib``
     - fast corner

How they are made
-----------------

The placed lane has ideal clocks, so its views would publish no insertion
delay. ``views_tree.tcl`` builds a trial clock tree on a copy of the placed
lane at the slow corner and keeps it only in the views folder. ``views.tcl``
then reads that copy once for each corner, in a session with only that
corner's Liberty, and reads the functional constraints without their
``set_driving_cell`` lines, so that the clock port's driver is not counted into
every arc. Each Liberty file carries the clock tree paths of the trial tree.

.. list-table:: Insertion delay of the trial tree
   :header-rows: 1

   * - corner
     - earliest register (ps)
     - latest register (ps)
   * - SS
     - 209
     - 262
   * - TT
     - 148
     - 188
   * - FF
     - 112
     - 146

Not checked
-----------

The trial tree is not the lane's final tree, and the wires are estimated, so
the insertion delay and the arcs will move once the lane is routed. Nothing
compares the views with the layout yet, and the slice has not yet been timed
flat against the lane's netlist.
