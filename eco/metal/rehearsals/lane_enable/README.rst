Lane rehearsal: state store enables
===================================

This is a rehearsal of the metal-only change flow and is not released. The
copy of ``tpmi_lane.sv`` here adds one term to both enables of the lane's
state store port: while an abort is registered (``abort_q``), the scorer's
read and write requests are not passed to the store, so ``state_read`` and
``state_write`` take ``& ~abort_q``. The logic lies in the standard cells
beside the state store, and the patch touches a handful of gates in front of
those two registers. The flow reads this file in place of
``rtl/tpmi_lane.sv`` and leaves the rest of the lane's RTL as it is.

The copy is of release 1.4's RTL (commit ``09e8ecc``), against that release's
routed layout. The rehearsal runs at that commit, and ``make signoff`` no
longer runs it, since the RTL has changed since.
