Groups closed twice in a joined occasion
========================================

When upstream sends neither an occasion's last beat nor the UE's next first
beat, the lane takes the next occasion's rows as the rest of the first
(interface, "Lost beats"). If the first occasion stops at the closing beat
of group ``g`` (pair 1 of PRB ``8g + 7``) and the next one starts a few
beats before it, the lane closes group ``g``, takes more rows of it and
closes it again a few rows later. By the reference model those rows
correlate against the group's first write, and the second write blends
into it. Release 1.4's lane gave other words for such occasions.

Cause
-----

Two faults met in such an occasion.

- Each stream's reference register was reloaded only when a row of another
  group started on its stream (``primary`` and ``prefetch`` in
  ``tpmi_lane_channel.sv`` compare ``loaded_group`` with the row's group).
  The rows of group ``g`` after its first write therefore correlated
  against the value read before that write, and the second blend used that
  old value too.
- The filter pushes a group's job 8 cycles after the closing row starts,
  and the scorer's ``write_unsafe`` looks only at the pending bits and the
  job in progress. A second closing row of the same group that started in
  the push cycle found neither and wrote the group before the scorer had
  read the first write back. A scratch copy of release 1.4's lane that
  printed such starts saw one in the lane case below (group 31 of slot 5,
  cut 0), and rows of the group that started during its blend in the joins.

Fix
---

A row whose group is the one that the filter is writing now waits, from the
cycle after the closing row starts until the filter is idle again, at most 8
cycles (``group_writing`` in ``tpmi_lane.sv``, held off ``head_allowed``).
The filter writes stream ``s`` of the group 5 + s cycles after the closing
row starts and pushes the job with the write of stream 3 at cycle 8, so the
row starts at cycle 9 or later, when the job is pending and
``write_unsafe`` takes over. Each filter write to the group that a
reference register holds also clears its ``loaded_valid`` (``stale`` in ``tpmi_lane_channel.sv``), so the next row of
that group and stream reads the store again, and a second closing row
prefetches streams 0 to 2 as it does for a group that had no other row.
Both reads come after the write.

A scratch copy that counted these waits, never committed, saw 14 in the
lane's list, all in the joined part of ``lost_groups_readback``, the
longest 8 cycles, and 6 on each of lanes 2 and 5 in the slice's
joined part, the longest 4 cycles at the upstream pace. No other run
of the lane's list, nor the slice's ``workload``, ``sparse`` or
``lost_pair``, waited this way.

No flop was added. The logic is a 6-bit compare of the head row's group (a
flop) with the filter's group register, beside the existing
``write_unsafe`` term of ``head_allowed``, and for each stream a 6-bit
compare of two flops into ``loaded_valid``. Full-band occasions never have a row of a
group after its closing row, so their timing does not change.

Cases
-----

``lane/joined_groups`` runs as the third part of
``lane/lost_groups_readback`` (with ``held_starts`` as its fourth, 15,342
records, 143 results) and ``slice/joined_groups`` as the fourth part of
``slice/backlog_joined`` (16,544 records), which holds the locked
``backlog_groups`` case's two parts first and takes its place in the
slice's list. ``tb/README.rst`` and ``tests/cases/README.rst`` describe
them. Both lists keep twelve runs.

Runs on release 1.4's RTL (``git archive 09e8ecc rtl``) and on the mended
RTL, in Verilator through ``tools/sim/bench.py``:

.. list-table::
   :header-rows: 1

   * - run
     - release 1.4
     - mended
   * - lane ``+case=joined_groups``
     - ``BENCH FAIL (14 errors)``, 14 of 18 results wrong
     - pass, 12,862 cycles
   * - lane ``+case=lost_groups_readback +taken=slow``
     - ``BENCH FAIL (14 errors)``, in results 106 to 120
     - pass, 55,649 cycles
   * - slice ``+case=joined_groups +ready=random``
     - ``BENCH FAIL (13 errors)``, 12 of 16 precoder results wrong
     - pass, no tap drop
   * - slice ``+case=backlog_groups +ready=always``
     - ``BENCH FAIL (13 errors)``, the same 12 words
     - pass

The first lines of the failing runs::

    ERROR cycle 2663: result 3 is 751802e01ffe9ffe, expected 7518036023fe9ffe
    ERROR cycle 3321: result 4 is 2f80034035d5bffe, expected 2f80034035d5dffc
    ERROR 41111148 ps: word 2ec414c0c6101fde at 10012500 ps, expected 2ec41500ca105fde (line 3)

The first is UE 58 (group 31, cut 0) with scores 23/15 where the model gives
27/17, the second UE 23 (group 0, cut 1) with phase 0xead and slope 0xfff
where it gives 0xeae and 0xffe, and the third UE 23 on lane 2 (group 10,
address 76) with scores 166/99 and phase 0x080 where it gives 168/101 and
0x082. Four lane results and four slice results match on release 1.4, since
a result word carries only the upper bits.

Two scratch copies of the mended RTL, never committed, failed the lane part
with 13 errors each: one without ``stale`` and one without
``group_writing``. A third, whose ``group_writing`` left out closing rows,
passed, because the stale streams' prefetches already hold a second closing
row until cycle 9 or later. The hold still covers closing rows, so that the
rule does not rest on the prefetch's timing.

Lists and checks
----------------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.4 (its sign-off)
     - mended
   * - lane bench (``--only lock,design,bench``)
     - pass
     - pass, 15 of 15 items, ``bench_occasion_cycles`` 3850
   * - lane coverage, lines and branches
     - 98.5%, 97.1%
     - 98.5%, 97.1%
   * - lane mutants, all and control
     - 90%, 95%
     - 90%, 95%, survivors 1, 10, 18 and 97, as before
   * - slice bench (``--only lock,design,bench``)
     - pass
     - bench 16 of 16, ``bench_rows_per_us`` 1474.6; lock fails on the
       two changed files of ``slice/backlog_groups``
   * - four-state check, lane and slice
     - pass
     - pass
   * - lane list in the four-state simulator
     -
     - 12 of 12

While ``slice/joined_groups`` sat inside the locked ``backlog_groups``
case, the lock check failed at both levels (``2 of 60 locked files are
missing or changed``). In ``backlog_joined`` the locked files are
unchanged and ``signoff lock`` passes. Slice coverage and mutants, gate-level
simulation, synthesis, equivalence and layout were not run on the mended
RTL, so its cell count and timing are not measured here.
