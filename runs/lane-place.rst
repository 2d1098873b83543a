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

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
     - hold WNS, ideal clock (ps)
     - standard cell area (um2)
   * - after detailed placement
     - -56.0
     - -199.9
     - 7
     - 9.9
     - 4,309
   * - after setup repair
     - +22.1
     - 0
     - 0
     - 18.1
     - 4,387

The worst paths after repair, from ``build/lane/reports/place/setup.rpt``::

    u_tracker.derotate_samples[39] -> u_tracker.g_port[1].u_derotator.i_sin[20]   22.1 (MET)
    u_occasion.end_weight[4]       -> u_scorer.smoothed[27]                        23.7 (MET)
    u_occasion.end_weight[4]       -> u_scorer.smoothed[34]                        23.7 (MET)

Repair resized 10,743 cells, 9,067 of them to another threshold, removed 264
buffers and inserted 259. SLVT cells are 2,282 of the 29,022 placed cells (7.9%), under the
32% limit.

A path from ``correlate_stream`` that pre-selects the reference bytes a cycle
earlier in the RTL would leave repair less to do, and it would help the
fast-corner and routed timing.

Not checked
-----------

Hold was not repaired and the fast corner was not timed, since both wait for
the clock tree. The shift mode was checked for its constraints only. Wires
are estimated from placement.
