Slice bench open items
======================

Since release 1.0 the slice bench had left seven mutants alive, had never
dropped an occasion's last beat together with the next first beat, had
never put a first row next to a tap's clear, and ran its stall run only in
the coverage and mutant checks. This record covers the work on those items.
The RTL and the locked bench files (``tb/*.sv``, ``tb/models/`` and the
earlier case files) are unchanged. Every earlier ``.hex`` file regenerates
byte for byte, and the model's unit tests pass (27 tests).

Commands
--------

The mutants and coverage were run as CI runs them, before and after the
change, each into its own folder::

    signoff run signoff/slice.toml --only coverage,mutants -j 4 --out build/signoff/slice-function-before
    signoff run signoff/lane.toml --only coverage,mutants -j 4 --out build/signoff/lane-function-before
    signoff run signoff/slice.toml --only lock,design,bench -j 4 --out build/signoff/slice-bench
    signoff run signoff/lane.toml --only lock,design,bench -j 4 --out build/signoff/lane-bench
    signoff run signoff/slice.toml --only coverage,mutants -j 4 --out build/signoff/slice-function
    signoff run signoff/lane.toml --only coverage,mutants -j 4 --out build/signoff/lane-function

The slice's bench check was run again after the last change to the
lost_pair case, and its coverage and mutant run twice (see "The mutant
figures").

New cases were first tried against each survivor with the mutant check's own
simulation binary, which reads the case files when it runs::

    build/signoff/slice-function-before/mutants/bench0/obj/bench +case=stall +ready=stall +period_ns=1 +signoff_mutant=10

The mutant numbers below are those of the run before the change. The draw
follows each expression's text, so a change to the lane's RTL on another
branch can renumber them, and each mutant is named here by its file, line
and change as well.

Surviving mutants
-----------------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no case saw it
     - test and result
   * - 10
     - ``tpmi_lane_result.sv:21``, ``~taken`` inverted in ``waiting``, in
       ``u_lane3``. A result that becomes ready while the last one waits
       replaces it without a ``result_drop`` pulse, and one that becomes
       ready in the cycle the last one is taken is lost and counted.
     - Only a stalled results queue makes a lane hold a second result, and
       the workload's stall run dropped 3 results in all, none of which
       met the mutant in lane 3.
     - ``slice/stall`` with ``+ready=stall`` stalls five rounds of results
       on every lane. Killed: ``word 8000000a0000000a ..., expected
       8000000a0000000b``, ``59 of 71 expected words matched, 11 results
       dropped`` (COUNT_RESULT_DROP one short of the results left out).
   * - 11
     - ``tpmi_lane_channel.sv:95``, bit 0 of the stream index inverted in
       ``retry_addr[s]``, in ``u_lane4``: a channel store read retried after
       meeting a filter write takes the address of the other stream of its
       pair.
     - The mutant lies in an odd stream's logic. A row of an odd stream
       always follows the even row of the same beat, which has just read
       the same group (or holds it with it), so both retry addresses are
       equal whenever the retry happens. No input can show it.
     - Stays a survivor, as equivalent. The same change on an even stream
       is not equivalent: on scratch copies of the RTL, stream 0 failed the
       adjacent case, and stream 2 passed every case until the new sweep of
       reads across the filter's writes (tried first as a case of its own
       on lanes 3 and 4, now the last part of the series case), which gave
       ``11e600600a2fc2a4`` where ``11e600600a2e82a8`` was expected.
       Streams 1 and 3 passed every case.
   * - 12
     - ``tpmi_slice.sv:252``, ``urgent_seen`` stuck at 0: a long read is
       never held off for a waiting lane result.
     - Without the urgent bit a lane result waits behind at most the 32
       words of one read, and the bus then takes it. Only the order of
       results and readback words changes, which the interface leaves free.
       A result would be lost only if the lane's next one came within that
       wait, while a lane's next first row waits for the scorer to finish
       the occasion before (specification, "Lane timing"), about 90 cycles
       or more after its last row.
     - Stays a survivor. A scratch case that sent a 32-word read at 32
       offsets around a lane result followed by a two-beat occasion on the
       same lane passed on the mutant with ``res_ready`` always, toggling
       and random, and was not committed.
   * - 21
     - ``tpmi_top_result_stage.sv:54``, ``RESULT_TAKEN_HOLDOFF`` 3 read as
       2 in the stage of lane 3: the stage may take the lane's next result
       one cycle earlier.
     - The lane lowers ``result_valid`` in the second cycle after the
       pulse, so a stage that waits two cycles never takes a word twice,
       and the lane's own rule (nothing taken in the two cycles after a
       pulse) still holds. Only the cycle at which a later word leaves
       changes, which the interface does not fix.
     - Stays a survivor, as not observable in what the interface states.
   * - 103
     - ``tpmi_lane_tracker.sv:166``, the reset condition of
       ``since_stream`` inverted, in ``u_lane3``: the cycles since each
       stream's last row read saturated, so neither the stream spacing
       nor the stream part of ``prefetch_safe`` ever waits.
     - In the slice a lane's rows come from its tap, which always sends a
       beat's even row and then its odd row. Two rows of one stream are
       therefore at least two row starts, four cycles, apart, and both
       conditions (three and four cycles) hold already. A prefetch for
       group ``g`` waits for ``since_close`` of eight cycles as well.
     - Stays a survivor, as not observable at the slice's ports. The lane
       bench, which can send rows of one stream back to back, is where it
       could be seen, and the lane's own mutant draw is separate.
   * - 104
     - ``tpmi_lane_tracker.sv:152``, ``since_stream[s] >= R + 2`` stuck at
       1 in ``prefetch_safe``, in ``u_lane3``
     - as for 103
     - Stays a survivor, as for 103.
   * - 106
     - ``tpmi_lane_channel.sv:67``, the test for a group already loaded
       stuck at 0 in ``primary``, in ``u_lane4``: every row reads its
       group's stored channel again.
     - The stored group changes only after its closing row, and upstream
       sends the rows of an occasion in PRB order, so a second read returns
       the data already held. Extra reads only move other reads by a cycle,
       which the reference register absorbs.
     - Stays a survivor, as not observable with rows in PRB order. A lost
       last and first beat (``slice/lost_pair``) would let a group's rows
       come again after its closing row only if the held occasion closed a
       group before the drop, which six kept beats cannot.

Note on 106: the reference model correlates each row against the group as
stored at that row, while the lane holds the group as read at the group's
first row. They would differ only where a group's rows come after its own
closing row within one occasion, which no case and no interface-conforming
stimulus produces. This is not changed here.

The mutant figures
------------------

No RTL changed, so both runs drew the same mutants. The figures are the
check's own, by the design's own bench alone, which is what binds at a
release. The slice's figures after the change come from its second run.

The first slice run after the change read 80% in control. Its mutant 108,
``tpmi_lane_scorer.sv:484``, ``step == END_DECIDE`` stuck at 1 in the
logic of ``u_lane5.u_scorer.runner``, was left undecided when its proof
ran out of time (``pdr`` still running at 47 s, with the machine's load
near 11). The run before the change had proved that mutant equivalent and
redrawn it, and it is: ``runner`` is read only in the result word at
``END_RESULT``, which follows ``END_DECIDE`` at once, so a register loaded
in every cycle holds the same value there. The second run proved it again,
redrew it (``score_grant`` inverted in the same scorer, caught by the
backlog case) and gave the figures below.

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - slice before
     - slice after
     - lane before
     - lane after
   * - mutants, all
     - 85% of 30
     - 86.7% (4 survive)
     - 90.0% (3 survive)
     - 90.0%
     - 90.0%
   * - mutants, control
     - 70% of 20
     - 85.0% (3 survive)
     - 85.0% (3 survive)
     - 90.0%
     - 90.0%
   * - lines
     - 90%
     - 98.7%
     - 99.0%
     - 97.9%
     - 97.9%
   * - branches
     - 90%
     - 97.5%
     - 98.0%
     - 96.4%
     - 96.4%

The lane's survivors (1, 10, 18, 96 and 99 of its own draw) are the same
before and after, and were not worked on here.

A last beat and the next first beat
-----------------------------------

``slice/lost_pair`` drops UE 37's last beat and UE 50's first beat at lane
4's tap while the lane holds a first row behind a two-beat occasion, the
hold that the sparse case uses. The model needed no change for the outcome:
it already takes the later rows as the rest of the open occasion, with that
occasion's UE and slot, and clears both slots. A unit test holds it. The run
passed in the bench check, with one continuing result of UE 37 for both
occasions (``4bd401200dca00dc``), COUNT_TAP_DROP 2, no dropped result and
both UEs new afterwards. UE 50 sends an occasion of its own first, so that
the clear of its slot shows. On a scratch copy of the tap that marked a
waiting beat only with the slot of its first drop, UE 50's next occasion
continued: ``65fc006003f5000c`` where ``65f6006004000001`` was expected.

A first row in the cycle of a tap's clear
-----------------------------------------

This cannot happen. The tap pulses a slot's clear in the cycle after the
marked beat's first row is taken, and in that cycle it can offer only the
same beat's second row, so the nearest first row is taken one cycle after
the clear. A random run of the tap alone on a scratch bench (2,000,000
cycles, not committed) took 176,430 first rows, 18,183 of them one cycle
after a clear and none in the cycle of one. What the tap relies on is the
lane's rule that a clear reaches every first row taken in its cycle or
later and none taken before. ``lane/basic_clears`` checks the two cycles on
either side: a clear in the cycle before a first row makes its occasion new,
and a clear in the cycle after a first row leaves the occasion continuing and
makes the next one new. For this the model now accepts a first row right
after a clear, which it used to refuse as timing-dependent, because the lane
bench can only put a clear before or after a row's take. The run
``+case=basic_clears +taken=slow`` replaces ``+case=basic +taken=slow``,
whose content it keeps. On a scratch copy of the lane that took
``cfg_clear`` into its row FIFO a cycle early, the case gave
``2218000000000001`` where ``238004203ff8ffe6`` was expected, while basic,
slots and abort_tail passed on it.

The stall run
-------------

The bench check runs each entry of the design's run list, which holds at
most twelve, and the list was full. The config, handover and resets cases,
which all ran with ``+ready=random``, now run one after another in the
series case, each after a core reset and moved by whole multiples of 10,000
ingress cycles, and the generator refuses the series unless the model gives
the words of its parts again. That made room for ``+case=stall
+ready=stall`` and ``+case=lost_pair +ready=random``. The stall case sends
one short occasion on every lane in each of eight rounds, and the bench
stalls rounds 1 to 5: 11 results were dropped and counted in the bench
check. The workload's stall run stays in the configuration as an extra
bench. The slice's twelve runs took 13.1 s of simulation in the last bench
check (the series run 5.1 s), within the 40 s that the bench may take. The
lane's bench check passed with ``basic_clears`` in its list.

Mutants of a release list
-------------------------

A release runs the design's twelve runs alone, without the extra bench.
The lane's release run of commit ``524de65`` gave 85% of the 20 control
mutants (17 caught), where release 1.2 gave 90%. The new survivor, 92,
is ``step == IDLE`` stuck at 1 where the occasion control takes its
constants (rtl/tpmi_lane_occasion.sv, line 235), so that the configuration
it runs with follows the newest first row in the row FIFO. The RTL there is
release 1.2's; the draw moved with the changed files. Only ``config_midway``
without pauses writes a next occasion's first row with a new
configuration while an occasion runs, and that run had left the list for
the closing-row cases. With the mutant bench of that release run, mutant
92 fails ``+case=config_midway`` (2 errors, with and without late taking)
and passes basic, basic_clears and capacity.

The lane's first run is now ``+case=series +taken=slow``: ``basic_clears``,
a drain, and ``config_midway`` from its own reset. On the same mutant bench,
of mutants 0 to 101 the series run catches every one that ``basic_clears``
catches, and 89, 92 and 101 besides. The lane's coverage and mutant checks
run without the extra bench, as a release runs them
(``signoff run`` on a copy of ``signoff/lane.toml`` without
``[[extra_bench]]``, ``--only coverage,mutants -j 4``), gave lines 98.5%,
branches 97.1%, mutants 90% of 30 and 90% of 20 in control, with survivors
1, 10, 18 (all) and 97, 100 (control), each with its reason in
the list below.

The slice had the same gap. Its release list of ``524de65`` gave 90% of
30 and 75% of the 20 control mutants (release run of that commit), where
1.2 gave 86.7% and 85%. Two control mutants made the difference. Mutant
100 (``!take_group`` inverted in ``ended_first <= pending_first &&
!take_group``, lane 6's scorer, in the lines of the 1.3 change) is caught
only by ``lost_groups``, which ran in the extra bench alone. Mutant 109
(lane 5's runner-up register loaded in every cycle) changes no output; a
run that proves this in time draws another mutant in its place, and under
the load of the release run the proof ran out of its time, so it counted as
a survivor. ``lost_groups`` now runs in the list after the backlog case
(``backlog_groups``, with ``+ready=always``), and the slice's sign-off
gets twice the tools' time (``patience = 2`` in the slice's settings). On
the mutant bench of a run without the extra bench, mutant 100 fails
``backlog_groups`` (12 errors) and passes backlog alone. The slice's
coverage and mutant checks without the extra bench (``--only
coverage,mutants -j 6``, on commit ``80927a6``'s files, before the
patience setting) gave lines 98.9%, branches 98.0%, 90% of 30 and 85% of 20
in control: 100 caught by ``backlog_groups``, 109 proved and replaced by
another that the stall case catches, survivors 11, 12, 21 (all) and 104,
105, 107 (control) with the reasons above.

The lane's survivors, read from the RTL (no mutant was simulated beyond
the checks named here):

- 1 (``state_read`` also set where an occasion starts without reading its
  slot's state): the read's data is never captured on that path, and the
  read only keeps the scorer off the state store for that one cycle
  (``scorer_state_grant`` yields to the occasion), so the scorer's access
  comes a cycle later. No port shows a cycle's delay of the scorer.
- 10 (bit 0 of the derotator's sum stuck at 1 in ``value > 2047``): a
  number is over 2047 exactly when it is 2048 or more, which bit 0 does not
  decide, so the mutant is equivalent. The checker did not prove it.
- 18 (the scorer's ``x_valid`` and ``power_valid`` not reset): both take
  ``step == GROUP_SCORE`` and ``x_valid`` in the cycle after the reset, and
  ``step`` is reset, so they differ from the design only during the reset.
- 97 (a filter sum's clock gate always open for stream 2, beat 1): the
  register then takes ``total + 0`` in the cycles without a beat or clear,
  so its value is the same; the gate saves power only.
- 100 (the channel store's score read not held off by a group write of the
  same stream): the scorer would then be answered from the write's address.
  No case of release 1.3 made the scorer ask for stream 1 in the cycle that
  the filter writes it. Since release 1.4 ``lane/lost_groups_readback``
  does, and catches it (record "Lane mutant 100"); the lane's control
  survivors are then 97 alone.
- 9 (``!retry[s]`` stuck at 1 in the channel's ``prefetch``,
  ``tpmi_lane_channel.sv:73``): new in the lane's draw on the RTL of the
  result-order change, whose other survivors are 1, 10, 17 (18 above) and
  97. The mutant would let a prefetch for the head's closing row fire in
  the cycle in which a stream's read, having met a filter write, is
  retried. It is equivalent for any rows at the lane's ports. ``retry[s]``
  is set only by a primary read, that is by a row of stream ``s`` that
  started in the cycle before (channel, line 89). That start sets the
  tracker's ``since_stream[s]`` to 1 (tracker, line 166), and
  ``prefetch_safe[s]`` needs it at ``R + 2`` = 4 or more (line 152). The
  only other writes of ``since_stream`` are the reset and ``est_load``,
  which the occasion control raises in its LOAD step, and no row starts
  there because ``head_allowed`` is raised in RUN alone. So
  ``prefetch_safe[s]`` is 0 in every cycle in which ``retry[s]`` is 1, and
  the term never decides. For streams 0 and 1 the spacing after a close
  blocks it as well: the write that caused the retry belongs to a close
  6 + ``s`` cycles earlier, and ``prefetch_safe`` needs 8.

  The reason does not rest on beat pairs. Neither the lane's interface nor
  the model fixes the order of a lane's rows, so a lane case could send a
  row of stream 0 or 1 directly before a closing row of another group. With
  whole beats the retry and a closing row that needs a prefetch on the
  same stream never meet at all (none did in any run below), but where
  they do, the stream spacing has already closed the prefetch.

  A proof and a count back this, both on scratch copies of the RTL that
  are not committed. With ``!(retry[s] && prefetch_safe[s])`` asserted in
  the channel while ``reset_n`` is 1, the formal tool proved the whole lane
  by k-induction at depth 8 in 5 s, from a start of zeros, with every
  input and the memories' read data free and the clock gates modelled as
  latches. A copy that counted retries ran the twelve runs and the two
  extra ones, and all passed: 88 retries on stream 0, 21 on stream 1, none
  on 2 or 3, none in a cycle in which a closing row at the head needed a
  prefetch on that stream, and no cycle with ``retry[s]`` and
  ``prefetch_safe[s]`` both set. A copy with the mutant passed the twelve
  runs, as in the check. Stays a survivor, as equivalent, in the working
  build's lane run; in release 1.5's release run (commit ``dbf8817``) the
  sign-off command proved it equivalent itself and drew another mutant in
  its place, and the lane's draw read 90%.

Release 1.5's draws
-------------------

The draws of release 1.5's sign-off runs (README, "Release 1.5 runs")
renumbered the survivors, since the draw follows the changed files. The
base and ceded slices left the same six, and the lane five in the working
build's run and four in the release run. Each is the
same change as an entry above, read from the sign-off report's survivor
lines and the RTL at the named line; none was simulated again beyond the
sign-off runs' own checks.

.. list-table::
   :header-rows: 1

   * - 1.5 draw
     - sign-off's line
     - entry above
   * - slice 12 (all)
     - ``tpmi_lane_channel.sv:99``, bit 0 of a constant inverted in
       ``retry_addr[s]``, ``u_lane4``
     - 11
   * - slice 13 (all)
     - ``tpmi_slice.sv:273``, ``urgent_seen`` stuck at 0
     - 12
   * - slice 23 (all)
     - ``tpmi_top_result_stage.sv:56``, bit 0 of ``RESULT_TAKEN_HOLDOFF``
       (3) inverted, stage of lane 3
     - 21
   * - slice 105 (control)
     - ``tpmi_lane_tracker.sv:166``, ``!reset_n || est_load`` inverted for
       ``since_stream``, ``u_lane3``
     - 103
   * - slice 106 (control)
     - ``tpmi_lane_tracker.sv:152``, ``since_stream[s] >= R + 2`` stuck at
       1 in ``prefetch_safe``, ``u_lane3``
     - 104
   * - slice 108 (control)
     - ``tpmi_lane_channel.sv:70``, the test for a group already loaded
       stuck at 0 in ``primary``, ``u_lane4``
     - 106
   * - lane 1 (all)
     - ``tpmi_lane_occasion.sv:145``, ``state_read`` after ``DELTA`` stuck
       at 1
     - lane 1 below
   * - lane 9 (all)
     - ``tpmi_lane_channel.sv:73``, ``!retry[s]`` stuck at 1 in
       ``prefetch``
     - lane 9 below; a survivor in the working build's run, proved
       equivalent by the sign-off command in the release run
   * - lane 10 (all)
     - ``tpmi_lane_derotator.sv:45``, bit 0 stuck at 1 in ``value > 2047``
     - lane 10 below
   * - lane 17 (all)
     - ``tpmi_lane_scorer.sv:489``, ``reset_n`` stuck at 1 for
       ``x_valid``
     - lane 18 below
   * - lane 97 (control)
     - ``tpmi_lane_filter.sv:74``, ``clear[2]`` stuck at 1 in a sum's clock
       gate
     - lane 97 below

Slice 108 now lies beside release 1.5's stale mark (``stale[s]``, line
75), which clears ``loaded_valid[s]`` when the filter writes the loaded
group. A row of a group that has been written therefore reads the stored
group again in the design as well, and the mutant's extra reads of an
unwritten group return the data already held, so the reason of entry 106
stands for rows in any order. Release 1.4's ceded survivor 109 is not in
1.5's ceded draw.

Release 1.6's slice draw follows the new order logic. Three of its
survivors are entries above, read from the survivor lines of the run of
``signoff run signoff/slice.toml --only coverage,mutants`` on the final
RTL, and three are new.

.. list-table::
   :header-rows: 1

   * - 1.6 draw
     - sign-off's line
     - entry above, or reason
   * - slice 4 (all)
     - ``tpmi_top_order_runs.sv:48``, ``oldest[u] <= '0`` stuck at 0
     - new: the reset value is 0 already, so the mutant changes nothing; the
       proof was not decided within its time
   * - slice 8 (all)
     - ``tpmi_top_result_order.sv:136``, ``free_tag == t`` inverted in the
       fenced bits of lane 5's record
     - new: the draw names one tag's comparison without saying which, and
       which one was not traced. The record takes the lowest free tag, so a
       high tag is taken only while that many of the lane's occasions are
       unsettled at once, which may be why no case sees it. Not killed, and
       no case was written for it
   * - slice 14 (all)
     - ``tpmi_lane_channel.sv:99``, bit 0 of a constant inverted in
       ``retry_addr[s]``, ``u_lane4``
     - 11
   * - slice 15 (all)
     - ``tpmi_slice.sv:336``, ``urgent_seen`` stuck at 0
     - 12
   * - slice 98 (control)
     - ``tpmi_top_result_stage.sv:80``, the lane word's term stuck at 0 in
       ``ready_word``, stage of lane 3
     - new, of entry 12's kind: a lane word then raises no urgent bit, which
       only delays it behind readback words
   * - slice 108 (control)
     - ``tpmi_lane_tracker.sv:166``, ``!reset_n || est_load`` inverted for
       ``since_stream``, ``u_lane3``
     - 103
   * - slice 109 (control)
     - ``tpmi_lane_tracker.sv:152``, ``since_stream[s] >= R + 2`` stuck at
       1 in ``prefetch_safe``, ``u_lane3``
     - 104

Release 1.7's draw
------------------

Release 1.7 changes the runs module, the order records, the result stages,
the taps and the slice's order wiring, so the draw moved in those files.
The first run of the mutant check on 1.7's RTL (``signoff run
signoff/slice.toml --only coverage,mutants`` in the working build) caught
25 of 30 (all) and 17 of 20 (control), one short of the bar. Three of its
survivors were in the new logic, and a new part of ``lost_order_kept``,
``order_sweep`` (``tb/README.rst``), catches each of them: lane 0's tag 5
run number never written at intake (11), UE 29's oldest number written by
the end of UE 61's sweep (12) and UE 7's current-number clock gate always
open (4). The run after it caught 28 of 30 and 17 of 20.

.. list-table::
   :header-rows: 1

   * - 1.7 draw
     - sign-off's line
     - entry above, or reason
   * - slice 15 (all)
     - ``tpmi_lane_channel.sv:99``, bit 0 of a constant inverted in
       ``retry_addr[s]``, ``u_lane4``
     - 11
   * - slice 16 (all)
     - ``tpmi_slice.sv:350``, ``urgent_seen`` stuck at 0
     - 12
   * - slice 98 (control)
     - ``tpmi_top_result_stage.sv:90``, the lane word's term stuck at 0 in
       ``ready_word``, stage of lane 3
     - 1.6's 98
   * - slice 107 (control)
     - ``tpmi_lane_tracker.sv:166``, ``!reset_n || est_load`` inverted for
       ``since_stream``, ``u_lane3``
     - 103
   * - slice 108 (control)
     - ``tpmi_lane_tracker.sv:152``, ``since_stream[s] >= R + 2`` stuck at
       1 in ``prefetch_safe``, ``u_lane3``
     - 104

The parts that catch 11, 12 and 4 do so by 230 to 340 ns of simulated
time, so a later change to the timing of lanes 1 or 6 could hide one of
them again.

Release 1.7's draw after the results queue's mend
-------------------------------------------------

The results queue's mend (``runs/order-queue.rst``) moved the draw again.
The mutant check on its RTL (``signoff run signoff/slice.toml --only
mutants`` in the working build, on commits ``3427626`` and ``c48bd9b``,
the same draw) caught 25 of 30 (all), 24 of them by the design's own list,
and 17 of 20 (control). Survivors of the list alone were 3, 7, 9, 15, 16
and 17. New parts of the list catch two: ``order_wrap`` in
``backlog_joined`` catches 7 (lane 5's record taking tag 6 at every
intake but its own, which from the check's all-ones start leaves a tag
that names UE 63's run 63), and a second map read in ``stall_order``
catches 17 (bit 3 of the readback buffer's count stuck at 0, which only a
read that waits whole in the buffer shows, since the 24-entry queue takes
a whole 16-word read). A mutant check of the list alone then caught 26 of
30 and 17 of 20 (``tb/README.rst``).

.. list-table::
   :header-rows: 1

   * - draw
     - sign-off's line
     - reason
   * - slice 3 (all)
     - ``tpmi_top_results_queue.sv:181``, ``in_match`` inverted in
       ``renumber && in_match``
     - changes a word only if it arrives in the cycle in which the queue
       sees a renumber of another run; in ``order_sweep`` the one word that
       does is of the renumber's target run, so nothing changes
   * - slice 9 (all)
     - ``tpmi_top_result_stage.sv:64``, reset inverted for lane 6's
       ``stop_fenced``
     - the stage then never holds back a fenced word, which shows only
       once fenced words fill 16 of the queue's entries; no valid case has
       that many waiting
   * - slice 15 (all)
     - ``tpmi_lane_channel.sv:99``, bit 0 of a constant inverted in
       ``retry_addr[s]``, ``u_lane4``
     - 11
   * - slice 16 (all)
     - ``tpmi_slice.sv:349``, ``urgent_seen`` stuck at 0
     - 12
   * - slice 106, 107, 109 (control)
     - ``tpmi_lane_tracker.sv:166`` and ``:152``, ``tpmi_lane_channel.sv:70``
     - the lines of earlier draws' survivors 103, 104 and slice 108
       above

Four runs of the extra bench (``order_moves``, ``order_taps``,
``order_many_moves`` and ``order_many_moves_short``) fail from the check's
all-ones start on the unchanged RTL, because UE 40's opening occasion reads
a group 0 that its slot never wrote. In those runs every mutant counts as
caught, so the extra bench's share of the count above is not a real catch
(mutant 7 had been counted to ``order_many_moves_short``).

Not run
-------

Gate-level simulation and the rest of sign-off were not run on the new run
lists. The four-state simulator was not run on the new cases. The three
cases that left the run list (config, handover, resets) were run alone once
in Verilator and passed, as did the workload's stall run. The scratch copies of the RTL, the tap
bench and the urgent-read case are not committed.
