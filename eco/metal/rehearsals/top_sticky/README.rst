Top rehearsal: sticky busy flag of lane 0
=========================================

This is a rehearsal of the metal-only change flow and is not released. In
the copies of ``tpmi_top_status.sv`` and ``tpmi_slice.sv`` here, lane 0's
busy flag (``stat_lane_busy[0]``) is held from a busy cycle of the lane until
the next symbol strobe clears it, so that a short occasion still shows on a
slow status poll. The held state is one new register (``u_status.busy_held``),
which the patch takes from a spare flop, and the port register keeps its
place. The top's status block gets the registered strobe as a new input,
which is why the top file is copied as well. The flow reads these files in
place of those of the same name in ``rtl/``.

The copy is of release 1.4's RTL (commit ``09e8ecc``), against that release's
routed layout. The rehearsal runs at that commit, and ``make signoff`` no
longer runs it, since the RTL has changed since.
