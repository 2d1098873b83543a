Results that wait for their order, in the results queue
=======================================================

Release 1.7 as first laid out (commit ``28fd232``) kept the results that
wait for their order in two hold entries beside each lane. While more than
two results that had ended on one lane waited, its order record held back
the lane's next last row at the tap. The lane then dropped no result, but
the beats behind the held row filled the tap, and every later beat was
dropped. The loss moved from a result to beats, and it began as soon as
``res_ready`` rose after a stall. This record covers the mend: the waiting
results now wait in the results queue, which all lanes share. The
specification ("Data flow") describes the design, and the interface
("Results") states what a user sees.

Cause
-----

How many results end on one lane while their UEs' older results wait is
set by the moved UEs and by the old lanes' backlog, not by the lane. Short
occasions on an old lane behind a closing-only occasion keep its results
back for about a microsecond, and a new lane can end a two-beat occasion
every few hundred nanoseconds meanwhile. Two entries a lane were too few
for three cases, and room for six a lane does not fit sign-off's cell
bound (``runs/order-any-moves.rst``, "Listed miss"). Holding the tap made
no room.

Design
------

Every word now leaves its lane in the first free slot of the result bus,
with its run, its fence and its lane number beside it (ten bits a bus
stage). The results queue keeps a fenced word until the order messages
lift its run, and it answers the runs module's questions about the runs of
the words that it holds. It keeps the words of one UE from one lane in
order, and the readback words in theirs. Any other word may leave first.

The queue must apply to a word exactly the messages that the word's record
had not seen when the word left. The message path now has one register a
lane, the same as the result bus, so a message that lane ``l``'s record
sees in cycle ``t`` reaches the queue in cycle ``t + 8 - l``, together with
a word that left that lane in the same cycle. The word carries its run and
fence as they stood before that message, and the queue applies the message
to the arriving word and every later one to the stored word. Answers keep
one register for every two lanes, and a question still comes back 13
cycles after it left (nine in release 1.6).

The queue has 24 entries and stops the bus at eight free, as the 16-entry
queue did. From the cycle after six fenced words are in it, the stages keep
a fenced word in the lane's register. At most nine more arrive, so fenced
words hold at most 15 entries, and an assertion in the queue fires if they
reach 16. The hold entries, the records' count of waiting results and the
tap's hold are gone.

Three earlier forms were replaced before any layout was signed off:

- 16 entries with the bus stopped at eight free. Reasoning over it showed a
  deadlock: eight fenced words in the queue stop the bus for good, because
  the older words that lift them can no longer come in.
- 24 entries, a stop for fenced words at seven computed from the queue's
  count in the same cycle, and the messages registered every second lane and
  seen by the queue four cycles late. The stop missed setup at global route
  by 118 ps (``g_result_stage[0].u_result_stage.stop_fenced``), and the
  record's word path through the message compare by 36 ps. Reasoning also
  showed that a word leaving lane 2 or higher carried the messages of its
  last few cycles, which the queue then applied again: two renumbers of one
  sweep in a row (17 to 18, then 15 to 17) would have given a word of run
  15 the number 18.
- The same with the first form's message view; laid out once, it read
  +40.8 ps of setup at SS and +12.0 ps of hold at FF after the route
  repair (flow's final report), but was not kept for the reason above.

.. list-table:: Synthesis of the top (make's synthesis script, SS)
   :header-rows: 1

   * - RTL
     - cells
     - registers
   * - release 1.7 as first laid out (two hold entries a lane, flattened
       records)
     - 52,676
     - 19,320
   * - waiting words in a 16-entry queue, records kept whole
     - 52,273
     - 18,501
   * - 24 entries, stop for fenced words at seven, delayed view
     - 53,874
     - 19,181
   * - 24 entries, registered stop at six, message register a lane
       (committed)
     - 53,830
     - 19,182

Sign-off's bound for the top is 54,000 cells, buffers and ties aside.

Cases
-----

Three cases fail on release 1.7's RTL (``28fd232``) with
``PORTS_PER_CYCLE`` 2 and 4 and pass on the mended RTL with either, in the
simulator of ``tools/sim/bench.py``. All three run in the extra bench.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.7 (``28fd232``)
     - mended
   * - ``order_waits_short +ready=always``
     - lane 3's tap drops 44 of UE 5's beats: ``word 800000090000002c ...,
       expected 8000000900000000``, ``word 0bb21380c2000001 ..., expected
       0bb215e0dc000001``, ``13 of 16 expected words matched``
     - pass, also with ``+ready=random`` and ``toggle``
   * - ``order_waits_stall +ready=stall``
     - lane 7's tap drops 11 beats: ``word 800000090000000b ...``, ``extra
       word 0aa20a0064000001``, ``30 of 34 expected words matched``
     - pass
   * - ``order_full_holds_more +ready=always``
     - lane 5's tap drops 7 beats: ``word 8000000900000007 ..., expected
       8000000900000000``, ``19 of 25 expected words matched``
     - pass, also with ``+ready=random`` and ``toggle``

The design's list of twelve runs and every other run of the extra bench
pass on the mended RTL with both ``PORTS_PER_CYCLE``. A copy of the second
form's RTL with a display of the queue's fenced count, run on the order
cases, showed at most six fenced words in ``order_full_holds_more`` and
seven in ``stall_order``, so both reach the stop for fenced words at six.

What was not run
----------------

The ordering argument (the queue applies to a word exactly the messages
that its record had not seen) is reasoned from the pipeline's registers and
checked by the cases, not proved. No case waits with more than seven fenced
words, so the deadlock that the stop for fenced words prevents is shown by
reasoning alone.
