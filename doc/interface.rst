Baize-TPMI interface
====================

Baize-TPMI takes channel estimates and configuration packets from the SRS
channel estimator on one stream, and returns precoder results and register
readback on one valid/ready port to the scheduler. This document gives all
that can be seen at the slice's ports, fully enough to verify the slice from
it. The algorithm behind the results is in the specification, section
"Lane processing".

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - south
     - core clock, 1.0 GHz
   * - ``clk_ing``
     - in
     - 1
     -
     - south
     - ingress clock, 737.28 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``rst_ing_n``
     - in
     - 1
     - async
     - south
     - ingress reset, active low
   * - ``sym_strobe``
     - in
     - 1
     - ``clk_core``
     - south
     - one-cycle pulse at each symbol, at least 16 cycles apart; commits
       pending configuration
   * - ``ing_valid``
     - in
     - 1
     - ``clk_ing``
     - west
     - a beat is present
   * - ``ing_data``
     - in
     - 192
     - ``clk_ing``
     - west
     - beat data, two rows or configuration words
   * - ``ing_tag``
     - in
     - 24
     - ``clk_ing``
     - west
     - beat tag
   * - ``res_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - a result word is present
   * - ``res_data``
     - out
     - 64
     - ``clk_core``
     - east
     - result or readback word
   * - ``res_ready``
     - in
     - 1
     - ``clk_core``
     - east
     - the scheduler takes the word
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - north
     - scan mode, bypasses reset synchronizers
   * - ``scan_in``
     - in
     - 40
     -
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 40
     -
     - north
     - scan chain outputs
   * - ``stat_flags``
     - out
     - 8
     - ``clk_core``
     - north
     - sticky error flags, as register STATUS
   * - ``stat_lane_busy``
     - out
     - 8
     - ``clk_core``
     - north
     - a lane has an open occasion

Every output is driven by a flop. Every input goes straight to a flop, except
``res_ready``, which enables the load of the results output register in the
same cycle. In functional mode ``scan_en`` and ``scan_mode`` are held at 0.

Ingress stream
--------------

A beat is taken on each rising edge of ``clk_ing`` at which ``ing_valid`` is
1. There is no backpressure. The tag tells what the beat holds.

.. list-table:: Tag
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 23
     - kind
     - 0 channel rows, 1 configuration
   * - 22
     - start
     - first beat of a configuration packet
   * - 21:16
     - UE
     - UE identifier, 0 to 63 (channel rows)
   * - 15:7
     - PRB
     - PRB, 0 to 263 (channel rows)
   * - 6
     - pair
     - 0 for receive streams 0 and 1, 1 for streams 2 and 3
   * - 5
     - first
     - first beat of an occasion (PRB 0, pair 0)
   * - 4
     - last
     - last beat of an occasion (PRB 263, pair 1)
   * - 3:0
     -
     - reserved, sent as 0

Bits 21:0 of a configuration beat's tag are ignored. A channel beat holds two rows: ``ing_data[191:96]`` is receive stream
2 x pair and ``ing_data[95:0]`` is stream 2 x pair + 1. In a row, UE port
``p`` (0 to 3) is in bits ``24p+23:24p``, with I in the upper 12 bits and Q
in the lower 12, both two's complement.

An occasion is one UE's full band: 528 beats, PRB 0 to 263 in ascending
order, and for each PRB the pair-0 beat and then the pair-1 beat. Only the
first beat has ``first`` set and only the last has ``last`` set. Upstream
sends a UE no faster than one row per 4 ns (one beat per 8 ns), and sends a
lane one UE at a time: the next occasion for a lane starts only after the
last beat of that lane's previous occasion. Beats of different UEs may
interleave freely, in any clock cycle, including a last beat of one UE
directly followed by the first beat of another UE on the same lane.

Guard window
~~~~~~~~~~~~

No occasion's first beat may arrive at the ingress port from 100 ns before
to 20 ns after any ``sym_strobe`` pulse. Outside the window, the first beat
takes the configuration committed at the last strobe before it arrived, and
the symbol count of the strobes before it. Inside the window either may be
taken.

Configuration packets
---------------------

A packet starts with a beat whose tag has kind 1 and start 1. The header is
``ing_data[191:160]`` of that beat.

.. list-table:: Header
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:30
     - op
     - ``10`` write, ``11`` read; other values make the packet bad
   * - 29:24
     -
     - reserved, ignored
   * - 23:16
     - register
     - first register, 0 to 31
   * - 15:8
     - length
     - number of registers, 1 to 32
   * - 7:0
     -
     - reserved, ignored

A packet whose length is 0, or whose first register plus length exceeds 32,
is bad. A bad packet is dropped whole, sets the bad-packet flag (STATUS bit
7, not bit 1) and counts as a lost packet.

A write carries one 32-bit payload word a register. The first beat holds
words 0 to 4, word ``k`` in ``ing_data[159-32k:128-32k]``. Each further beat
(kind 1, start 0) holds six words, word ``k`` of that beat in
``ing_data[191-32k:160-32k]``. A write of ``L`` words has
``1 + ceil(max(L-5, 0)/6)`` beats, and unused words are ignored. A read is
always one beat.

Rules that decide the outcome where packets meet:

- A write's payload collects in a staging buffer. Only when the packet's
  last beat has been parsed is the staging buffer copied into the shadow
  registers, which are then pending. A strobe copies every pending shadow
  into the committed registers and clears the pending bits. A packet that is
  still open at a strobe has no effect at that strobe. Two complete writes
  of one register before a strobe: the later one is committed.
- A packet is complete when its last beat reaches the parser. The parser
  sees a beat at most 10 ns after it was taken at the port; a strobe in that
  time may find the packet not yet complete.
- A beat of kind 1 with start 0 while no packet is open is dropped and sets
  the bad-packet flag, and is not counted. The continuation beats of a bad
  packet are such beats. A start beat while a packet is open ends the open
  packet as lost (counted, nothing of it is kept) and begins the new one.
- Writes to read-only registers (ID, STATUS, the counters) are ignored.
- A read returns committed values, never shadows, staged words or pending
  writes. The words of a read are snapshot together in one cycle, the cycle
  in which the read starts to be copied into the readback buffer. That is
  the cycle after the read is parsed, or up to 32 cycles later while earlier
  reads are still being copied. A strobe in that time may or may not show
  in the read.
- A read of ``L`` words needs ``L`` free entries in the 32-word readback
  buffer. If they are not free, the whole read is dropped, counted and
  flagged. Nothing of it is returned.
- Channel beats may come between a packet's beats, and the packet stays
  open.
- Reads are answered in the order in which they are parsed.
- Configuration beats never change channel processing until a strobe.

Registers
---------

All registers are 32 bits. Unused bits read 0. ``kp``, ``ks``, ``kr`` and
``w`` are unsigned.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0
     - ID
     - read
     - 0x7E4D0001
     - identifier
   * - 1
     - PHASE_GAIN
     - write, read
     - 16
     - [7:0] loop gain of the phase, ``kp``
   * - 2
     - SLOPE_GAIN
     - write, read
     - 4
     - [7:0] loop gain of the slope, ``ks``
   * - 3
     - RATE_GAIN
     - write, read
     - 32
     - [7:0] gain of the phase-rate update, ``kr``
   * - 4
     - FILTER_WEIGHT
     - write, read
     - 32
     - [7:0] blend weight ``w`` of the channel filter and of the scores
   * - 5
     - HYSTERESIS
     - write, read
     - 256
     - [15:0] score margin before the precoder changes, in units of 256 score steps
   * - 6
     - STATUS
     - read
     - 0
     - [7:0] sticky flags, as ``stat_flags``
   * - 7
     - COUNT_UNMAPPED
     - read
     - 0
     - [15:0] channel beats dropped for an unmapped UE or no open occasion
   * - 8
     - COUNT_CONFLICT
     - read
     - 0
     - [15:0] first beats dropped because their lane was occupied
   * - 9
     - COUNT_TAP_DROP
     - read
     - 0
     - [15:0] beats dropped at a full lane tap
   * - 10
     - COUNT_RESULT_DROP
     - read
     - 0
     - [15:0] lane results dropped
   * - 11
     - COUNT_LOST_PACKET
     - read
     - 0
     - [15:0] configuration packets lost or bad
   * - 12
     - COUNT_READ_DROP
     - read
     - 0
     - [15:0] reads dropped for want of readback space
   * - 13 to 15
     -
     - read
     - 0
     - reserved
   * - 16 to 31
     - MAP0 to MAP15
     - write, read
     - 0
     - UE-to-lane map, four UEs a register

Counters saturate at 0xFFFF. Counters and flags are cleared only by the core
reset.

In MAPn, UE ``4n + i`` uses byte ``i`` (bits ``8i+7:8i``): bit 7 valid,
bits 6:4 slot (0 to 6), bit 3 reserved (not stored, reads 0), bits 2:0
lane. An entry with slot 7
is taken as not valid.

.. list-table:: STATUS flags
   :header-rows: 1

   * - bit
     - flag
   * - 0
     - ingress buffer overflow (a beat was lost at the port)
   * - 1
     - configuration packet lost
   * - 2
     - read dropped
   * - 3
     - channel beat dropped, unmapped UE or no open occasion
   * - 4
     - first beat dropped, lane occupied
   * - 5
     - beat dropped at a full lane tap
   * - 6
     - lane result dropped
   * - 7
     - bad configuration packet

Map commit and slot clearing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At a strobe that commits MAP registers, every UE whose entry changes marks
its old (lane, slot) and its new (lane, slot) for clearing, where valid.
Each lane then forgets a marked slot's history at that slot's next occasion
whose first beat arrives after the strobe, also where an occasion whose
first beat came before the strobe still waits in the lane's tap: its first
result has the ``first`` bit set, exactly as after reset. A beat
dropped at a lane's tap clears its slot in the same way (below).

Routing
~~~~~~~

At an occasion's first beat, the UE's committed map entry chooses the lane
and slot, and every beat of that occasion goes there until its last beat,
whatever is committed in between. A map change therefore acts from the UE's
next occasion.

- A first beat of an unmapped UE is dropped and counted. So is every later
  beat of that occasion, and any channel beat of a UE with no open occasion.
- A lane is occupied from an occasion's first beat to its last beat. A first
  beat whose lane is occupied by another UE is dropped and counted as a
  conflict, and the rest of its occasion is dropped as unmapped.
- A first beat of a UE that already has an open occasion closes the old
  occasion and opens the new one. The old occasion is closed even when the
  new first beat is dropped as unmapped or as a conflict. The old occasion
  gives no result. Its lane abandons it when that lane next receives a
  first row, and counts it then as a dropped result.

Lost beats
~~~~~~~~~~

Each lane's tap holds two beats on their way into the lane. At the upstream
pace, and with full-band occasions, the lane empties its tap faster than
beats arrive, so no beat is lost there. When a UE sends faster than the
pace, or short occasions follow each other, a beat can reach its tap while
the tap holds more than two rows. So can short occasions sent to a lane
that holds a result for its register ("Results"). That beat is dropped whole, counts once
in COUNT_TAP_DROP and sets STATUS bit 5. Which beats of a burst are dropped
depends on timing, and the outcome is as follows.

- The lane processes the rows that reach it by the rules of the
  specification, so the result is the one that the reference model gives
  with the dropped beats left out. The result word carries the scores and
  the estimates only in their upper bits, so a lost row need not change it.
  The count shows every lost beat.
- A dropped beat clears its slot, as a map change does. The slot's first
  occasion whose first beat arrives after the dropped beat starts new, and
  its result has the ``first`` bit set. In a new occasion a group whose
  closing beat is lost is never written, and this keeps the slot's later
  occasions from correlating against it.
- If the dropped beat is an occasion's first beat, the occasion does not
  open in the lane. The lane discards its other rows and gives no result,
  and nothing but the tap drop is counted.
- If the dropped beat is an occasion's last beat, the occasion stays open in
  the lane, with its ``stat_lane_busy`` bit set, until the lane's next first
  row abandons it. That counts a dropped result (COUNT_RESULT_DROP and
  STATUS bit 6), and the occasion writes no state.
- If an occasion's last beat and the next first beat for the same lane are
  both dropped, the lane takes the second occasion's rows as the rest of the
  first and gives one result for both, with the first occasion's UE. Both
  slots are cleared.
- An ingress reset empties the taps, and a clear that a tap held for one of
  its beats then reaches the lane at once. The lane abandons its open
  occasion as under Resets, so no slot is left with a group that it has not
  written.

The lane scores every group that it writes, however closely the closing
beats follow each other when the beats between them are lost. A closing
beat that would overwrite a group that the lane has still to score, in the
slot's occasion that has just ended or in an occasion joined by lost beats,
waits in the lane until that group has been read back, at most about
60 ns (the job in progress and the group's own read). Behind a short
occasion of the same slot, such waits can fill the tap at the upstream
pace, and the beats that then find it full are dropped as above. Release
1.2's lane could lose a group's score, or its result, once seven or more
closing beats came in a row with the beats between them lost.

A lane starts at most three rows in any 11 cycles (10 with
``PORTS_PER_CYCLE`` = 4), and its tap and row FIFO
hold 12 rows. A burst of ``B`` beats that reaches an idle lane over ``T``
ns at the port therefore loses at least ``B - ceil((12 + 3 ceil((T + 3) /
11)) / 2)`` beats (10 in place of 11 with ``PORTS_PER_CYCLE`` = 4), where
3 ns covers the spread of arrival times through the ingress buffer. It loses at most ``B - 2``, because the empty tap takes the
first two. For example, 48 beats in consecutive ingress cycles (63.7 ns)
lose 31 to 46 beats.

Beats lost before the taps, in the ingress buffer (only when ``clk_ing``
runs faster than stated) or never sent by upstream, have the same effect on
the rows but clear nothing. Upstream must send every closing beat (pair 1
of PRB ``8g + 7``) of a slot's first occasion. Where one is missing, that
group stays unwritten, and the slot's results are not defined from its next
occasion until its history is cleared.

Results
-------

A word is transferred on each rising edge of ``clk_core`` at which
``res_valid`` and ``res_ready`` are both 1. ``res_valid`` stays 1 and
``res_data`` stays unchanged until the word is taken. Bit 63 tells the kind.

.. list-table:: Precoder result (bit 63 = 0)
   :header-rows: 1

   * - bits
     - field
   * - 62:57
     - UE
   * - 56:53
     - chosen precoder, the specification's index ``i`` (0 to 15)
   * - 52:49
     - runner-up precoder, index ``i``
   * - 48:37
     - chosen precoder's smoothed score, bits 26:15
   * - 36:25
     - runner-up's smoothed score, bits 26:15
   * - 24:13
     - tracked phase, bits 15:4
   * - 12:1
     - tracked slope, bits 15:4
   * - 0
     - first: the slot had no history at this occasion

The precoder fields carry the specification's index ``i`` ("Scorer"), the
vector ``[1, u, v, v u]`` with ``u = j^(i mod 4)`` and ``v = j^(i div 4)``.
TS 38.211, Table 6.3.1.5-3 (one layer, four antenna ports, transform
precoding disabled), numbers the same vectors as TPMI ``12 + 4 (i mod 4) +
i div 4``. Index 0 to 3 are TPMI 12, 16, 20 and 24, index 4 is TPMI 13, and
index 15 is TPMI 27. The table's TPMI 0 to 11 are other precoders, which the
slice does not score.

.. list-table:: Readback (bit 63 = 1)
   :header-rows: 1

   * - bits
     - field
   * - 62:40
     - 0
   * - 39:32
     - register address
   * - 31:0
     - committed value

One result leaves for each occasion that reaches its last beat, unless the
lane had to drop it. A lane drops a result only when it ends one while its
previous result has not yet left the lane and ``res_ready`` holds back a
word at the port (as the lane sees it, three ``clk_core`` cycles later).
With ``res_ready`` high no result is dropped. Results of one UE leave in
the order of its occasions, also when a
map change sends it to another lane, however often it moves: a result waits
until every earlier result of its UE has left or been dropped. It waits in
the results queue, so its lane takes on its next result at once, and
results of other UEs pass it. Six results can wait there at once, with
those on their way to it. Beyond that a waiting result stays in its lane's
register until room is made, and a result that the lane ends meanwhile
waits in the lane, whose scorer then waits too. With whole occasions at
the upstream pace that never happens, since a lane ends a result only every
3.9 us. With short occasions behind it, the lane's tap can then fill and
drop beats (see "Lost beats"). A result of a UE that has moved waits up to about 80 ns
even when its old lane owes nothing, and up to about 150 ns while a UE that
has moved sixteen times or more with a result waiting has its order runs
renumbered. Results of different UEs, and
results against readback words, have no fixed order. The words of one read
leave in address order.

Resets
------

Both resets are asynchronous at the pins and active low. Each must be held
low for at least 40 ns. Either reset may be asserted at any time,
alone or with the other. Both clocks must run at their stated frequencies
while either reset is low. Each pin passes a three-flop synchronizer in its
own clock domain before it acts, so the rules below hold from a few cycles
after the pin falls, as each item gives.

- While ``rst_core_n`` is low, ``res_valid`` is 0, ``stat_flags`` and
  ``stat_lane_busy`` are 0, ``res_ready`` is ignored and no beat is taken.
  The outputs clear three to four ``clk_core`` cycles after the pin falls,
  and a word can still be taken until then. Beats stop being taken three to
  four ``clk_ing`` cycles after that, once the ingress side sees the reset,
  and the beats taken in the meantime are discarded. Committed configuration
  returns to the reset values, the map to all invalid, pending writes are
  discarded, and every slot loses its history. After ``rst_core_n`` rises,
  the first beat can be taken 100 ns later at the latest.
- While ``rst_ing_n`` is low, no beat is taken from the third or fourth
  ``clk_ing`` edge after the pin falls. A beat taken at the first edge can
  still be processed, and if it completes a write, that write stays
  pending. At its assertion the core side flushes the stream: a packet in
  progress is counted as lost, every open occasion is closed, and each lane
  abandons its open occasion without a result and without writing its state
  word or scores. Groups that it has already closed stay written.
  Committed configuration, the map, complete pending writes, counters and
  results already queued are kept. After ``rst_ing_n`` rises, the first
  beat can be taken 100 ns later at the latest.

A beat presented before that time may be lost. SRAM contents are never
reset and never read before being written for a slot.
