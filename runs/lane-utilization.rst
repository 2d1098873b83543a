Lane utilization in release 1.5
===============================

The lane's outline was drawn for 54% utilization, and ``make lane-check``
holds the routed lane to 54 +/- 1%. Release 1.4's lane read 54.78%. The
first-row snapshots of release 1.5 (``runs/occasion-snapshot.rst``) add 198
flops, a 4-to-1 select and four clock gates, and the routed lane of the
release 1.5 RTL reads 55.42%, so the target is missed by 0.42 points
(about 60 um2 of cells). The die is 15,117 um2 against the locked limit of
15,150 um2, so the outline cannot grow by even one row and a column.

Each run below is ``make lane-final lane-check`` on the same RTL (both lane
mends of release 1.5), from an empty lane build, at 4 threads.

.. list-table::
   :header-rows: 1

   * - run
     - utilization
     - cells, taps and SRAMs
     - setup at SS
     - hold at FF
     - hold buffers
   * - release 1.4's lane (its release run)
     - 54.78%
     -
     - +34.2 ps
     - +11.3 ps
     -
   * - one snapshot an entry (528 flops)
     - not laid out; about 100 um2 more than the next row by the flop count
     -
     -
     -
     -
   * - one snapshot a pair of entries (264 flops)
     - 55.42%
     - 7,967.0 um2 in 14,375.3 um2
     - +31.8 ps
     - +9.8 ps
     - 1,531 BUFx2 and 406 BUFx4
   * - the same, with the kit's delay cells (HB1xp67 to HB4xp67) freed for
       hold repair after the tree
     - 55.12%
     - 7,923.5 um2
     - +36.1 ps
     - +7.8 ps
     - 750 HB1xp67, 101 HB2xp67, 65 HB3xp67, 45 HB4xp67, 641 BUF

The delay cells saved 43.5 um2, not the 61 um2 needed, and the lane's hold
at FF fell to +7.8 ps, under release 1.2's +8.5 ps that the README holds it
to. The worst hold path then was a port input into a row FIFO entry
(``row_data[12]`` through ``hold2833`` to ``u_row_input.g_entry[5]``), whose
budget counts from the mean clock arrival while the entry's gated clock
arrives late. The change was taken back, and the lane is laid out with the
pair snapshot and the flow as it was.

The miss is listed as ``lane_utilization`` in ``signoff/pending``. What
would close it is more core area, which the locked die limit does not
allow, or fewer cells: the snapshots hold 66 bits because the
configuration and the symbol count can change at any strobe (at least 16
cycles apart) while up to four first rows wait in the row FIFO.
