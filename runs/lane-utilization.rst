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

The miss was listed as ``lane_utilization`` in ``signoff/pending``. More
core area is ruled out by the locked die limit, and the snapshots hold 66
bits because the configuration and the symbol count can change at any
strobe (at least 16 cycles apart) while up to four first rows wait in the
row FIFO, so the cells had to shrink.

Where the area goes
-------------------

We counted the cells of the lane by kind after each stage, with spares
and hold buffers apart and fillers left out. Of the 7,967.0 um2, the SRAMs and taps
take 3,223.7, the scan flops 1,794.0 and the logic 2,672.9. Layout adds
little of its own: global placement 161.4 um2 (spares 55.6, port buffers
21.5, the rest repair buffers), setup repair 17.4, the clock tree 61.6, hold
repair 153.0 (1,937 buffers, about half on scan inputs). The logic itself
was the outlier. Synthesis mapped 8,347 AO and OA gates and 5,730
inverters, 2,398 of them straight behind a flop's QN, and 1,409 of those
fed the hold multiplexer in front of their own flop. Synthesis reported::

    cells 27709
    area 7093.647

The kit's flops all have inverted outputs (DFFHQNx1 to x3 and the SDFH
scan flops; DFFHQx4 has no scan twin), so a flop that keeps the RTL's
polarity, as register pairing needs, always has its complement on the pin.
An inverting gate behind it could take the inversion, but the platform's
list of barred cells, which synthesis takes over, removes every cell with
``xp`` in its name "to ease congestion". That takes out every AOI and OAI
gate of three or more terms (AOI32, AOI33, AOI332, OAI33, OAI332 exist only
as xp33) and the small NAND2, NOR2, AOI21 and OAI21, so the mapper built the
inverting forms as AO or OA gates with inverters. The lane is not
congested: its global route uses 19.6% of the resources with no overflow.

The fix
-------

Synthesis now frees the xp logic cells and keeps only the kit's delay cells
barred. The layout's repairs keep the platform's list, so the buffers and
sizes that they add come from the same cells as before, and a weak xp cell
on a late path is sized up to its x1 twin. Register names and polarity are
unchanged, and synthesis reports::

    cells 29191
    area 6786.942

AO and OA gates fell from 8,347 to 840 and inverters from 5,730 to 4,342,
for 14,104 inverting xp gates. Inverters behind flop outputs went from
2,398 to 1,494 in the synthesized netlist, and from 2,279 to 1,409 in the
routed one. Hold repair took 213 more buffers (21.6 um2) and the clock tree
4 um2 less. The global route still uses 19.0%, and the router ends with 0
violations.

.. list-table::
   :header-rows: 1

   * - um2 of cells, taps and SRAMs
     - release 1.5
     - xp logic cells freed
   * - after synthesis (standard cells only)
     - 3,997.7
     - 3,691.0
   * - floorplan, scan flops and taps in
     - 7,580.2
     - 7,273.5
   * - global placement, spares and port buffers in
     - 7,741.6
     - 7,478.8
   * - setup repair
     - 7,759.0
     - 7,492.4
   * - clock tree and hold repair
     - 7,924.3
     - 7,683.9
   * - global route and its repair (equal when routed)
     - 7,967.0
     - 7,730.1
   * - of which logic, routed
     - 2,672.9
     - 2,418.5
   * - of which hold buffers, routed
     - 153.0 (1,937)
     - 174.6 (2,150)
   * - routed utilization
     - 55.42%
     - 53.77%
   * - setup at SS, hold at SS and FF (flow, sign-off's parasitics)
     - +31.8, +14.9, +9.8 ps
     - +37.1, +26.1, +9.3 ps
   * - clock skew at SS and FF
     - 38.2, 16.9 ps
     - 38.6, 22.4 ps

Both columns come from an empty lane build at four threads (``make
lane-final lane-routed-check lane-clock-report``), and the new one also
passed ``make lane-check``. Its routed netlist is proved equal to the RTL
(``lane-final-equivalence``), its abstract is equal to release 1.3's
(``lane-lef-check``), and every target of ``lane-routed-check`` passes
(SLVT 15.4% of cells). The worst hold at FF is a scan input in both, in
release 1.5 from the port ``scan_in[1]``, now from
``u_tracker.correlate_row[1]`` into ``u_row_input.g_snapshot[0].stored[62]``
with no hold buffer between.

The lane's whole sign-off (``make lane-signoff``, four threads) first
failed on its record alone, since the figures moved: cell area 4,743.4 to
4,506.5 um2, synthesized cells 27,704 to 29,186 and wire 179,094 to 174,279
um. Run again with ``LANE_SIGNOFF_FLAGS=--record`` it gave::

    SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +37.2 ps at SS, hold +9.3 ps at FF, clock slew at TT 34.9 ps
(32.2 in release 1.5, within 51.0 but over the aim of 32.4), port skew 8.4
ps, static drop 0.55% and 38.74 mW in the workload (39.12). DRC passed with
its markers only in the rules that stock blocks break too, and LVS, rtl,
equiv, gatesim, bench, coverage and mutants passed. The mutant draw reads
86.7% (survivors 1, 9, 10, 17) and 95% in control (97), as in release
1.5's working build, where mutant 9 survives as an equivalent one
(``bench-open-items.rst``). No slice was built on
this lane, so the flat timing and the slice checks on its new views are
still to be run.

Synthesis at higher effort alone was tried first, because its own report
rated the default effort 1.5% worse. It saved 107 um2 in synthesis but
only 0.41 points routed (55.01%) and cost setup (+27.3 ps at SS), and it
left the inverters behind flops as they were (2,384), so it was dropped.
Hold repair was left as it is: its cells are the same as before, and its
margin is what keeps hold at FF above +9 ps.
