Lane timing at placement
========================

The plan asks for timing within about 5% of the period at the slow corner
once the lane is placed, with scan flops, clock gates, 5% derates and the
30 ps setup uncertainty in, before routing begins. ``make lane-place``
reports it from the placed database with ideal clocks and estimated wires.

After detailed placement
------------------------

With no setup repair after placement, 7 endpoints failed, worst -56.0 ps and
-199.9 ps in total (the repair log is among the log excerpts under
``tools/``):

.. list-table::
   :header-rows: 1

   * - start register
     - end register
     - slack (ps)
   * - ``u_tracker.correlate_stream[0]``
     - ``u_tracker.prod_iq[1][18]``
     - -56.0
   * - ``u_tracker.correlate_stream[0]``
     - ``u_tracker.prod_iq[1][19]``
     - -55.9
   * - ``u_tracker.correlate_valid``
     - ``u_filter.g_stream[3].g_beat[0].g_port[0].total_q[20]``
     - -41.5
   * - ``u_tracker.correlate_stream[0]``
     - ``u_tracker.prod_iq[1][17]``
     - -27.5
   * - ``u_tracker.correlate_stream[0]``
     - ``u_tracker.prod_qi[1][18]``
     - -9.6

The worst path is mostly logic. From ``correlate_stream`` it selects the
reference bytes out of the 256-bit stored channel (seven cells, one buffer
driving 16 loads) and then multiplies them with the derotated sample (a
chain of full adders), 986 ps of arrival against 930 ps required. After
global placement and design-rule repair the whole lane was at -0.8 ps at
worst. Detailed placement spread the cells of the tracker, and that cost the
other 55 ps.

Fix
---

``repair.tcl`` runs setup repair at the slow corner right after detailed
placement, legalizes again and joins the new cells to the supplies.

Its first version reached +28.3 ps, but the target check on the placed lane
then failed::

    FAIL scan_chains: 4 chains of 348 153 591 1173 flops, 2426 flops outside them ...

Repair had used ``HB1xp67`` delay cells as buffers on the chains and sized
some scan flops up to ``SDFHx4``. The detailed placement step of the flow does
not read the list of barred cells, so repair saw none. ``repair.tcl`` now sets
that list first, and the check follows chains through buffers and inverters
of any kind.

Constraints
-----------

The early sign-off run then showed two faults in the constraints: the SRAMs,
which have a typical view only, need 10% derates, and the lane's port limits
read an output budget of 550 ps as ``set_output_delay -max 550``, where we had
written 450. With both fixed, synthesis gave a different netlist (27,258 cells
against 27,695), and detailed placement left 2 endpoints failing in the filter,
worst -12.8 ps. Setup repair closed them.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - constraints
     - stage
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
     - hold WNS, ideal clock (ps)
     - standard cell area (um2)
   * - first
     - after detailed placement
     - -56.0
     - -199.9
     - 7
     - 9.9
     - 4,309
   * - first
     - after setup repair
     - +22.1
     - 0
     - 0
     - 18.1
     - 4,387
   * - current
     - after detailed placement
     - -12.8
     - -23.4
     - 2
     - not measured
     - 4,349
   * - current
     - after setup repair
     - +21.2
     - 0
     - 0
     - 9.9
     - 4,346
   * - current RTL, ``scan_en`` tree held
     - after detailed placement
     - -51.0
     - -75.7
     - 5
     - not measured
     - not measured
   * - current RTL, ``scan_en`` tree held
     - after setup repair
     - +24.8
     - 0
     - 0
     - 20.1
     - 4,319

The worst paths of the placed lane, from ``build/lane/reports/place/setup.rpt``::

    u_occasion.occ_cfg[35]      -> u_tracker.tag_slope[3][17]                 21.2 (MET)
    u_tracker.derotate_sine[2]  -> u_tracker.g_port[0].u_derotator.i_sin[20]  22.0 (MET)
    u_tracker.derotate_sine[1]  -> u_tracker.g_port[1].u_derotator.q_sin[20]  22.3 (MET)

The last repair resized 13 cells, removed 273 buffers and inserted 200. SLVT
cells are 3,469 of the 28,570 placed cells (12.1%), under the 32% limit.

The tracker's reference select and multiply (from ``correlate_stream`` to
``prod_*``) and the derotator multiplies stay the paths with the least margin.
Selecting the reference bytes a cycle earlier in the RTL would leave repair
less to do there once the tree and the wires are real.

Scan enable tree
----------------

Later RTL changes gave a netlist on which the placed lane failed its target
check, while the lane at global placement still passed::

    FAIL scan_enable_tree: 4710 of 4710 SE pins on the tree, 0 inverted, 0 other loads, widest net 44

Setup repair runs with ``scan_en`` held at 0, so it sees the enable tree as a
constant net and took some of its buffers out. The
tree's nets may carry 32 SE pins at most. ``repair.tcl`` now marks the
tree's buffers as untouchable for the repair and frees them afterwards. The
widest net is back to 24 pins and every target passes. The last two rows of
the table are that run.

Not checked
-----------

Hold was not repaired and the fast corner was not timed, since both wait for
the clock tree. The shift mode was checked for its constraints only. Wires
are estimated from placement.
