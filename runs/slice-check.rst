Slice target check
==================

``make slice-check`` holds the base revision at global placement and the
ceded revision at the floorplan to the floorplan and scan targets.

First run on the top's RTL
--------------------------

The first run on the delivered RTL (before that, on a stand-in top) failed
on the scan chains::

    FAIL scan/domains: {u_status.stat_lane_busy[0]$_DFF_P_ in chain 32} ...
    FAIL scan/synchronizers: {u_ingress.u_write_pointer_sync.stage1[0]$_DFF_P_ followed by u_ingress.beat[1]$_DFF_P_} ...
    20 passed, 3 failed

The netlist keeps escapes in instance names (``stage1\[0\]``). The stitch
matched synchronizer stages by a pattern that the escapes defeated, so it
treated each stage as a lone flop and placed it anywhere in its chain. The
check in turn lost the escapes when it split text into words, so it could
not find the chained flops among the scan flops. Both now drop the escapes
before matching and keep names whole.

The target check also printed its result and then let make carry on, because
the exit status was lost in a pipe; it is now kept.

Failing on a bad input
----------------------

To see the check fail, a copy of the placed database had ``u_lane3`` moved
4 um east and mirrored (MX)::

    FAIL lanes/orientation: orientations MX R0, status FIRM PLACED
    FAIL lanes/row: lane bottoms at -164.97 5.13 um
    FAIL lanes/channels: channels 9.990 9.990 13.990 5.990 9.990 9.990 9.990 um, limit 12
    21 passed, 3 failed

and the check ended with status 1. A run pointed at a database that does not
exist ended with status 1 too.

Current result
--------------

.. list-table::
   :header-rows: 1

   * - revision
     - database
     - result
   * - base
     - global placement
     - 24 passed, 0 failed
   * - ceded
     - floorplan
     - 19 passed, 0 failed

With the lane placeholder the chains are 2,035 (five), 2,033 and 968 (two)
flops long. The lane outline and the top's RTL are still moving, so the
figures will change; the rules will not.
