These are release 1.2's versions (tag release-1.2, commit 63bec8a) of the lane's RTL files that the scorer's job change touches. The lane's layout flow reads them in place of rtl/, so that it rebuilds release 1.2's routed lane, on which the change is made.
