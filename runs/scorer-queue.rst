Scorer job queue
================

The lane's scorer takes its group and end jobs in order from a four-entry
queue. A full-band occasion pushes a group job every 117 cycles or more,
and each job holds the scorer for 32, so the queue never holds more than
one job. When upstream loses the beats between closing beats, closing rows
follow each other 8 or 9 cycles apart, and the seventh closing row in a
row finds the queue full (the specification's "Lane timing" derives how
far the scorer can then fall behind). Three cases send such occasions, and
``tests/cases/README.rst`` says what each one holds.

.. list-table::
   :header-rows: 1

   * - case
     - closing rows in a row
   * - ``lane/lost_groups``
     - nine (groups 9 to 17 of UE 12, slot 1) and eight ending with the
       last row (groups 25 to 32 of UE 40, slot 4), a beat every 8 cycles
   * - ``lane/closing_burst``
     - two closing-only occasions back to back, 33 closing rows each, for
       slot 0 twice and for slot 0 and slot 3
   * - ``slice/lost_groups``
     - nine on lane 2, and on lane 5 closing-only pairs paced so that no
       beat is lost at the tap

Failing runs on release 1.2's RTL
---------------------------------

We ran the three cases on the frozen RTL of commit ``da6af93`` in
Verilator, from the repository root::

    python3 tools/sim/bench.py lane --run "+case=lost_groups" --run "+case=closing_burst"
    python3 tools/sim/bench.py slice --run "+case=lost_groups +ready=random"

Verilator stops a run at the first failed assertion, so each run was
repeated with ``+verilator+error+limit+1000`` after the plusargs, which
lets it go on and compare every word. The four-state simulator ran the
same three runs through ``bench.py`` and went on after each assertion by
itself. It gave the same words and the same assertions, half a cycle
earlier (``tools/lane_log_excerpts.rst``).

.. list-table::
   :header-rows: 1

   * - case
     - first assertion (Verilator)
     - outcome with the runs going on
   * - ``lane/lost_groups``
     - 5,269 ns, at the seventh closing row in a row (group 15 of slot 1)
     - 3 failed assertions, results 1, 2 and 5 wrong, an extra result and
       a wrong last result, 8 of 7 results, ``BENCH FAIL (5 errors)``
   * - ``lane/closing_burst``
     - 7,907 ns, in the first closing-only occasion of slot 0
     - 12 failed assertions up to 13,882 ns, results 2 to 4 wrong, then no
       result and the bench's row timeout at cycle 15,112, 5 of 9 results,
       ``BENCH FAIL (4 errors)``
   * - ``slice/lost_groups``
     - 6,670 ns in ``u_lane2.u_scorer``, and 18 more from 12,177 ns in
       ``u_lane5.u_scorer``
     - 10 of 18 words matched, 8 wrong and 2 extra, STATUS and the counters
       0, no beat lost at a tap, ``BENCH FAIL (11 errors)``

The lines that the assertion and the benches printed::

    [5269000] %Error: tpmi_lane_scorer.sv:160: Assertion failed in tpmi_lane_tb.dut.u_scorer: 'assert' failed.
    %Error: rtl/tpmi_lane_scorer.sv:160: Verilog $stop
    Aborting...

    case closing_burst: 5555 events, 9 results expected
    ERROR cycle 8246: result 2 is 2ba20d20c9e0e010, expected 2ba20fc0f1e0e010
    ERROR cycle 8607: result 3 is 2ba20d80cfd66004, expected 2ba208e089d66004
    ERROR cycle 13398: result 4 is 2ba20bc0b7e8dfce, expected 2ba2098093e8dfce
    ERROR cycle 15112: row offered for 200 cycles without row_ready
    case closing_burst: 5 of 9 results, 0 drops, 15112 cycles

    ERROR 30226840 ps: word 374c0e40e2063ff6 at 12484500 ps, expected 374c11210e063ff6 (line 5)
    ERROR 30226840 ps: word 374c040041fa1ff6 at 15714500 ps, expected 36d407a074049fc0 (line 11)
    ERROR 30226840 ps: extra word 36d406e068049fc0 at 27249500 ps
    COUNT_TAP_DROP 0, 0 to 0 allowed

Every wrong word differs only in the two score fields. The precoders, the
phase and the slope are right, so the tracker and the filter did their
part and only the scores went wrong.

.. list-table::
   :header-rows: 1

   * - case, result
     - expected
     - received
     - scores (chosen, runner-up), expected and received
   * - ``lane/lost_groups``, UE 12's lost-beat occasion
     - ``197e1420e8109fde``
     - ``197e1440e8109fde``
     - 161, 115 and 162, 115
   * - ``lane/lost_groups``, UE 40's last full band
     - ``51901ee15023ffb6``
     - ``51901b612a23ffb6``
     - 247, 168 and 219, 149
   * - ``lane/closing_burst``, second closing-only occasion of slot 0
     - ``2ba208e089d66004``
     - ``2ba20d80cfd66004``
     - 71, 68 and 108, 103
   * - ``lane/closing_burst``, the full band after it
     - ``2ba2098093e8dfce``
     - ``2ba20bc0b7e8dfce``
     - 76, 73 and 94, 91
   * - ``slice/lost_groups``, UE 27's first closing-only occasion
     - ``374c11210e063ff6``
     - ``374c0e40e2063ff6``
     - 137, 135 and 114, 113

Neither bench's watchdog fired. The lane bench ended ``closing_burst`` on
its 200-cycle row timeout, and the slice bench ran to the end of its case
at 30.2 us and compared what had come.

Cause
~~~~~

The queue has four entries and 3-bit pointers. A job pushed into a full
queue overwrites the entry that the scorer takes next, so that group is
never scored and the newer job is taken twice, and with eight jobs
outstanding the pointers meet and the queue looks empty. A Verilator run
of a scratch build with the scorer's pushes and takes logged (not
committed) showed the steps. In ``lost_groups`` the scorer took the jobs
of groups 9 and 10 at cycles 5,216 and 5,250, and the seventh closing
row's job came at 5,269 with four waiting. In ``closing_burst`` the end
job of slot 0's second closing-only occasion, pushed at cycle 13,631, was
overwritten by group jobs of slot 3. Its busy flag never cleared, the
scorer sat idle with both pointers at 5, and slot 3's occasion waited to
end from then on, so the next first row stayed in the row FIFO and
``row_ready`` stayed low. In the slice case the two extra words are
results of end jobs taken twice, and each UE's later results carry the
wrong smoothed scores on.

The same runs with logging gave the figures for the specification's
bound: a continuing closing-only beat takes the lane 9 cycles, and two
such occasions back to back leave 48 jobs waiting when the pushes are
replayed against a scorer that keeps every job. With slot 0 twice in a
row, the second occasion also writes groups 14 to 32 before the first
occasion's jobs have read them back.

A deeper queue alone does not mend that. On a scratch copy of the RTL
whose queue had 128 entries and 8-bit pointers (never committed, run with
``bench.py --rtl``), ``lane/lost_groups +taken=slow`` passed and the
assertion stayed quiet, but ``lane/closing_burst`` still failed results
2 to 5 and 8, and ``slice/lost_groups`` UE 27's results from its
same-slot pair on (lines 5, 6, 8 and 11 of its expected words). These are
the first occasion of each same-slot pair, which scored groups that the
second had already rewritten, and the later occasions of that slot, which
carry its smoothed scores on. The pairs of two slots gave the right words,
and the slice read no tap drop.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.2's RTL
     - scratch RTL with a 128-entry queue
   * - ``lane/lost_groups``
     - assertion at 5,269 ns, 3 results wrong, 1 extra
     - pass
   * - ``lane/closing_burst``
     - assertion at 7,907 ns, 3 results wrong, then no result
     - 9 of 9 results, 5 wrong (slot 0 from its same-slot pair on)
   * - ``slice/lost_groups``
     - assertion at 6,670 ns, 8 words wrong, 2 extra
     - 18 of 18 words, 4 wrong (UE 27 from its same-slot pair on)

Existing runs
~~~~~~~~~~~~~

On the same RTL, before the bench lists changed, the lane bench passed 12
of 12 runs (``occasion_cycles`` 3850) and the slice bench 12 of 12
(``rows_per_us`` 1474.60), both in Verilator. The lane list now runs
``closing_burst`` and ``lost_groups +taken=slow`` in the places of
``config_midway`` without pauses and ``basic +taken=slow``, because a
bench holds twelve runs. The slice case runs in the extra bench with the
stall run. The sign-off command's design and bench groups, run on a
scratch copy of the branch, passed the design and left the bench open on
the two lane runs named in ``signoff/pending``. Its coverage and mutant
groups stop at the first failing run before they start, on both levels.

Not run: the cases on an RTL that scores every group before it is
rewritten (none exists yet), gate-level runs, the slice case with other
``res_ready`` patterns, and coverage and mutants with the new runs
passing.

Passing runs on the changed scorer
----------------------------------

The scorer now keeps its group jobs as one pending bit a group (commit
``925bcef``). When an occasion ends, its pending groups move to a second
set that the scorer empties before the end job, and a closing row of the
same slot waits while the scorer has its group still to read back. We ran
the closing-row cases on it in Verilator, from the repository root::

    python3 tools/sim/bench.py lane
    python3 tools/sim/bench.py lane --run "+case=config_midway" --run "+case=basic +taken=slow"
    python3 tools/sim/bench.py slice
    python3 tools/sim/bench.py slice --run "+case=lost_groups +ready=random" \
        --run "+case=lost_groups +ready=always" --run "+case=lost_groups +ready=toggle" \
        --run "+case=workload +ready=stall"

and each closing-row run again with ``--rtl DIR``, where ``DIR`` holds
``git show release-1.2:rtl/FILE`` of every file, and in the four-state
simulator with ``--sim poppy``.

slice/lost_groups lost beats
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The case as first written failed on the changed scorer, although every
word of lane 2 and of the two-UE pair on lane 5 was right::

    ERROR 50226840 ps: word 374c004004000001 at 16448500 ps, expected 374c09e09c00bffa (line 6)
    ERROR 50226840 ps: word 8000000600000060 at 27747500 ps, expected 8000000600000000 (line 12)
    ERROR 50226840 ps: word 8000000900000006 at 27752500 ps, expected 8000000900000000 (line 15)
    ERROR 50226840 ps: stat_flags 60 at the end, last STATUS expected 00 with 0 results dropped
    BENCH FAIL (7 errors)

UE 27's second closing-only occasion came 100 ns after the first at 8
ingress cycles a beat. Its closing rows caught up with the scorer's
read-back of the first occasion's groups near group 15, and from then on
each of them waited for its group, so the lane took one closing beat per
group job (32 cycles) while upstream sent one every 10.85 ns. The tap and
the row FIFO (12 rows) filled and lane 5 dropped six beats, one of them a
first beat, which cleared the slot (STATUS bits 5 and 6, COUNT_TAP_DROP 6,
one result dropped). Which beats are lost then depends on the lane's
timing, which the reference model does not follow.

The regenerated case sends that occasion's beats at 8 ingress cycles up to
group 17's closing beat and every 30 ingress cycles (40.7 ns) from group
18 on. That leaves the lane 8.7 ns a beat more than a group job needs, so
the backlog of the first waits drains. The two-UE pair stays back to back
at the pace. A scratch monitor bound into the lane and the tap (outside
the repository) saw the closing rows of groups 15 to 21 wait 3 to 26
cycles, at most 3 rows in lane 5's tap and row FIFO during that occasion,
and no beat lost. Before every beat that lane 5's tap took in the run, the
tap held at most 2 of its 4 rows.

The same case gained a part on lane 6 for a mutant, below.

Mutants in the changed logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant checks were run at both levels with the new runs::

    signoff run signoff/lane.toml --only coverage,mutants -j 4 --out build/signoff/lane-function
    signoff run signoff/slice.toml --only coverage,mutants -j 4 --out build/signoff/slice-function

The first slice run used ``-j 3`` while the lane simulations ran beside it.
Six drawn mutants fall in lines that the scorer change wrote.

.. list-table::
   :header-rows: 1

   * - level, mutant
     - change
     - verdict, run
   * - lane 22
     - ``job_reading`` inverted (``tpmi_lane_scorer.sv:240``)
     - caught, ``closing_burst``
   * - lane 90
     - ``step == IDLE`` stuck at 0 for ``job_group`` (``:234``)
     - caught, ``closing_burst``
   * - lane 94
     - ``take_ended`` stuck at 1 (``:160``)
     - caught, ``abort_tail``
   * - lane 105
     - ``head_allowed`` inverted (``tpmi_lane.sv:243``)
     - caught, ``faint``
   * - lane 108
     - ``end_push`` stuck at 1 for ``end_waiting`` (``:224``)
     - caught, ``faint``
   * - slice 100
     - ``!take_group`` inverted in ``ended_first`` (``:214``), lane 6
     - survived the first slice run, caught after the new lane 6 part

``ended_first`` tells the first job of the ended groups to start the sums
afresh. It must be set when the occasion ends with no job of its own taken,
and clear when the scorer takes one in that very cycle. Neither happens
unless the scorer is still on a job of an abandoned occasion when a short
occasion ends. No case did that. The lane 6 part of ``slice/lost_groups``
does: UE 5 closes groups 0 to 9 at the pace, so that their jobs wait, and
abandons that occasion with a two-beat one 9 to 32 ingress cycles after its
last beat, one cycle later in each of 24 rounds. The monitor saw the
two-beat occasion end during such a job in five rounds and in the cycle
in which the scorer took its job in a sixth. Each round first rewrites
groups 0 to 7 from whole PRBs, because a group blended from one closing
beat is small, and in a first version of the part the scores had faded
to 0 in the result fields by the rounds that mattered, so that the mutant
still passed. On a scratch copy of the RTL with the mutant in every lane
the run then failed::

    ERROR 52289773 ps: word 0ba201400ddb7f74 at 45155500 ps, expected 0ba201200bdb7f74 (line 55)
    ERROR 52289773 ps: 56 of 67 expected words matched, 0 results dropped
    BENCH FAIL (12 errors)

Two more scratch copies, never committed, showed that ``closing_burst``
checks the new logic beyond the drawn mutants. With the pending groups kept
when an occasion starts, the scorer's assertion fired at 32,892 ns and
results 15 and 17 were wrong. Without the scorer taking a waited-for group
first, a closing row of the second same-slot pair waited 760 cycles and the
bench stopped on its row timeout at cycle 25,873.

Row waits
~~~~~~~~~

The scratch monitor counted, in every lane, the cycles in which a row was
offered at ``row_valid`` without ``row_ready``, and the cycles in which a
closing row at the head of the row FIFO was held because the scorer had
its group still to read back.

.. list-table::
   :header-rows: 1

   * - run
     - longest wait at ``row_ready``
     - longest closing-row hold
     - closing rows held
   * - ``lane/closing_burst``
     - 51 cycles
     - 58 cycles
     - 28
   * - ``lane/lost_groups +taken=slow``
     - 18 cycles
     - none
     - 0
   * - ``slice/lost_groups``, lane 5
     - 4 cycles
     - 26 cycles
     - 7
   * - the other 12 lane runs and ``slice/lost_groups``, lane 6
     - 45 cycles (``store_timing``)
     - none
     - 0

A held row waits for the job that the scorer is running to end and then
for the read-back of its own group, which the scorer takes next (one cycle
to take it and 28 to read and score the four streams). It therefore waits
up to about 60 cycles, not one group job. In ``closing_burst`` the rows
that jump to groups 28 to 32 found the scorer early in another group's job
and waited 56 to 58 cycles. A row that follows the scorer group by group,
as in the same-slot pairs, waits 26 cycles a group. The row FIFO takes up
most of a hold, so ``row_ready`` stays low for less. No row in any run came
near the bench's 200-cycle limit.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - release 1.2's RTL
     - changed scorer
   * - ``lane/closing_burst``
     - assertion at 7,907 ns, results 2 to 4 wrong, row timeout at cycle
       15,112, 5 of 18 results
     - 18 of 18 results, 1 drop (the abandoned occasion), 44,782 cycles
   * - ``lane/lost_groups +taken=slow``
     - fails, as in the first part of this record
     - pass
   * - ``slice/lost_groups``, each ``res_ready`` pattern
     - assertion at 6,670 ns in ``u_lane2.u_scorer``, 61 with the run going
       on, 92 words for 67 expected, ``BENCH FAIL (80 errors)``
     - 67 of 67 words, no tap drop, 52.3 us
   * - lane list (12 runs) and extra bench (2)
     -
     - 14 of 14 pass, ``occasion_cycles`` 3850
   * - slice list (12 runs) and extra bench (2)
     -
     - 14 of 14 pass, ``rows_per_us`` 1474.60

The release 1.2 run of ``closing_burst`` stops in its first same-slot pair,
so its later parts were not reached there. The four-state simulator passed
``lane/closing_burst``, ``lane/config_midway``, ``lane/basic +taken=slow``
and ``slice/lost_groups +ready=random`` on the changed scorer.

Coverage and mutants, with the extra benches counted as the checks count
them. The 1.2 figures are those of its release run.

.. list-table::
   :header-rows: 1

   * - figure
     - lane, 1.2
     - lane, changed scorer
     - slice, 1.2
     - slice, changed scorer
   * - lines
     - 97.9%
     - 98.5% (790 of 802)
     - 98.7%
     - 98.6% (1,257 of 1,275)
   * - branches
     - 96.4%
     - 97.1% (401 of 413)
     - 97.5%
     - 97.6% (576 of 590)
   * - mutants
     - 90%
     - 90% (27 of 30)
     - 86.7%
     - 86.7% (26 of 30)
   * - control mutants
     - 90%
     - 90% (18 of 20)
     - 85%
     - 80% (16 of 20)

By the design's own bench alone, which a release counts, the lane's
control figure is 85%, since only the extra bench's ``config_midway``
catches mutant 93 (``tpmi_lane_occasion.sv:235``), and the slice's is 75%,
since only the extra bench's ``lost_groups`` catches mutant 100. Both are
above the bars. The lane survivors are 1, 10, 18, 98 and 101, the slice
survivors 10, 11, 12, 21, 104, 105, 107 and 109, none of them in the lines
that the scorer change wrote. The slice's control draw moved with the
scorer's text. In this run its mutants 103 and 106 are caught, and 105,
107 and 109 survive, which the release run's list of survivors does not
name.

With both slice runs passing, the two slice rows left ``signoff/pending``,
which is now empty. The sign-off command's design and bench groups
(``--only design,bench -j 4``, each level with its own ``--out``) then
passed at both levels, with ``bench_occasion_cycles`` 3850 and
``bench_rows_per_us`` 1474.6.

Not run: gate-level runs, the whole sign-off command on either level,
mutant draws with other seeds (the first draw already held six mutants in
the changed lines), a slice run that drops both an occasion's last beat and
the next first beat while group jobs wait, and the later parts of
``closing_burst`` on release 1.2's RTL.
