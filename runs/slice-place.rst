Slice placement timing
======================

``make slice-place`` with the top's RTL as first delivered, at the slow
corner (SS, 0.63 V, 100 C) with scan flops, clock gates, 5% derates and
uncertainty, ideal clocks, and a placeholder lane whose Liberty has 120 ps
clock to output and 40 ps setup at every port. Lane-port paths are therefore
estimates until the lane's own placed views replace it.

Reset pin through merged logic
------------------------------

The first placement missed in the group of the delay bounds::

    worst slack max -24.6
    Startpoint: rst_core_n (input port)
    Endpoint: g_result_stage[7].u_result_stage.wait_cycles[0]$_DFFE_PP_
    Path Group: path delay

The path ran from the reset pin through 14 buffers into the reset logic of
a result stage. In functional mode ``scan_mode`` is 0 and the scan bypass
mux in ``tpmi_top_reset`` selects the synchronized reset, so the pin only
reaches the synchronizer. But synthesis had merged the bypass muxes into the
gates behind them (OA222 and AND cells that also take data), and case
analysis cannot prove that a constant on ``scan_mode`` blocks the pin there.
The timer then bounded the whole reset tree by the 1 ns crossing bound.

Synthesis now keeps ``tpmi_top_reset`` as a block (and writes the netlist
flat, so register names stay as before). The bypass muxes stay at its border
and case analysis stops the pins at them.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - worst endpoint
   * - merged reset logic
     - -24.6
     - -24.6
     - ``g_result_stage[7].u_result_stage.wait_cycles[0]`` from ``rst_core_n``
   * - reset block kept
     - +85.1
     - 0
     - ``stat_flags[4]`` (output, 500 ps budget)

Worst paths now
---------------

::

    stat_flags[4] (output)                470.0  384.9   85.1 (MET)
    stat_flags[1] (output)                470.0  373.9   96.1 (MET)
    g_result_stage[7].u_result_stage.wait_cycles[0]$_DFFE_PP_/D  939.1  843.7   95.4 (MET)
    u_readback.reserved[6]$_DFF_P_/D      936.5  828.7  107.8 (MET)

Timing at placement is within the 5% (50 ps) target with margin. The status
outputs are the closest; they leave ``u_status`` in the middle of the strip
and run to the north pins above the channel between ``u_lane6`` and
``u_lane7``.

Not checked
-----------

The lane ports (placeholder Liberty), hold (ideal clocks), and the shift
mode. The placed top has 35,612 cells, 7,051 um2, 10.6% of the strip's rows.
