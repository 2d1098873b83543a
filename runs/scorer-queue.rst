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
