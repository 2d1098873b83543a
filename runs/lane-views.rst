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

Views of the routed lane
------------------------

``make lane-final-views`` writes the views of the routed lane into the same
folder, from ``build/lane/final/tpmi_lane.odb``. ``final_views.tcl`` reads
one corner's Liberty a session, the functional constraints without their
``set_driving_cell`` lines, and the real clock tree. It extracts the wires
and reads them back as a SPEF before it writes the model.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tpmi_lane.lef``
     - the same abstract as at placement, since outline, pins and grid
       have not moved (the two files are equal byte for byte)
   * - ``tpmi_lane_ss.lib``
     - slow corner, routed
   * - ``tpmi_lane_tt.lib``
     - typical corner, routed
   * - ``tpmi_lane_ff.lib``
     - fast corner, routed

The placed-stage Liberty files keep their names, and ``make lane-views``
still writes them and the LEF for CI.

.. list-table:: Insertion delay of the routed lane, clock pin driven by an ideal edge
   :header-rows: 1

   * - corner
     - earliest register (ps)
     - latest register (ps)
     - placed-stage views (ps)
   * - SS
     - 212
     - 259
     - 209 to 262
   * - TT
     - 150
     - 183
     - 148 to 188
   * - FF
     - 115
     - 140
     - 112 to 146

These are the ``min_clock_tree_path`` and ``max_clock_tree_path`` tables of
each file at an input slew of 0, derates included. At 40 ps of input slew
the SS figures are 227 and 274 ps. The real tree came out within 6 ps
of the trial one.

Views of the routed lane on the outline at 54%
---------------------------------------------

``make lane-final-views`` wrote the views again from the lane routed on its
new outline, with the same script, one corner a session (each log reads
only that corner's 15 cell libraries) and the functional constraints
without their ``set_driving_cell`` line. The LEF is now 86.94 by 173.88 um
with the same 256 signal pins in the same order, 1.392 um further west.

.. list-table:: Insertion delay, clock pin driven by an ideal edge
   :header-rows: 1

   * - corner
     - earliest register (ps)
     - latest register (ps)
     - first outline (ps)
   * - SS
     - 217
     - 261
     - 212 to 259
   * - TT
     - 153
     - 186
     - 150 to 183
   * - FF
     - 115
     - 144
     - 115 to 140

The placed-stage views of ``make lane-views`` were written again from the
new placed lane as well. Its LEF and the routed lane's are equal byte for
byte, and a second SS session on the routed lane gave the same LEF and
Liberty files again.

Not checked
-----------

Nothing compares the arcs of the routed views with flat timing of the routed
lane, and the slice has not yet been timed flat against the lane's netlist.
