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

With the lane's placed-stage views (89.64 by 179.28 um):

.. list-table::
   :header-rows: 1

   * - revision
     - database
     - result
   * - base
     - global placement
     - 25 passed, 0 failed
   * - ceded
     - floorplan
     - 20 passed, 0 failed

::

    PASS outline/aspect: base revision 798.768 x 274.860 um, 2.906 to 1
    PASS outline/aspect: ceded revision 798.768 x 258.390 um, 3.091 to 1
    PASS outline/cede: 16.47 um ceded, 5.99% of the base height
    PASS lanes/channels: channels 10.152 10.152 10.152 10.152 10.152 10.152 10.152 um, limit 12
    PASS m7/blockages: 4160 of 4160 reserved tracks blocked over the full height
    PASS scan/chains: eight chains from scan_in[32..39] to their scan_out, lengths 2059 2059 2059 2059 2059 2059 968 968

The whole target takes about 30 s after synthesis.
