Baize-TPMI specification
========================

Baize-TPMI is the uplink precoder selector slice of the base-station
baseband. It takes channel estimates from the SRS channel estimator, tracks
each UE's common phase and per-PRB phase slope, filters the channel over
8-PRB groups, and chooses for each UE the best of the 16 coherent rank-1
precoders of the 4-port uplink codebook, with hysteresis. The slice is eight
identical hardened lanes (``tpmi_lane``, instances ``u_lane0`` to
``u_lane7``) under a top (``tpmi_slice``), in ASAP7 at 1.0 GHz. The SoC
carries four slices, one per 400 MHz carrier.

What is seen at the slice's ports is in the interface document. This
document says how the slice produces it, bit for bit, and how it is built.
The reference model (``model/tpmi_model.py``) implements exactly the rules
of the section "Lane processing" and the routing and configuration rules of
the interface document.

RTL freeze
----------

The RTL is frozen as it stands at commit ``6d93ca2`` (the reset block's
kept bypass cells), from which both levels were laid out to GDS and run
through the sign-off command from a clean checkout. A later change of any
file under ``rtl/`` needs a reason from a sign-off or run report, a design
review finding or a failing test, and its commit names that reason.

Release 1.3 changes the lane's scorer job store (``tpmi_lane_scorer``,
with a port each in ``tpmi_lane_filter`` and ``tpmi_lane``). The reason is
a failing test: the cases ``lane/lost_groups``, ``lane/closing_burst`` and
``slice/lost_groups`` fail on release 1.2's RTL, whose four-entry job queue
overflows (``runs/scorer-queue.rst``). The lane of release 1.3 is release
1.2's routed lane with this change made on its layout.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - domain
     - func
     - shift
   * - ``clk_core``
     - core: the slice top and every lane
     - 1.0 ns
     - 10 ns
   * - ``clk_ing``
     - write side of the ingress elastic buffer
     - 1356.3 ps (737.28 MHz rounded down)
     - 10 ns

The two clocks are asynchronous. The modes are ``func`` and ``shift``. In
``shift`` both clocks run at 100 MHz from the tester, ``scan_en`` and
``scan_mode`` are 1, and every clock gate is open.

Each reset pin is synchronized into its own domain by a ``tpmi_sync``
(three flops) and then used as a synchronous reset, because no ASAP7 scan
flop has an asynchronous reset. ``scan_mode`` bypasses each synchronizer so
that the tester controls the reset directly. Each bypass is a kit AND-OR
cell with its own inverter on ``scan_mode`` (``tpmi_top_reset_bypass``),
instanced in the RTL so that synthesis keeps it as it is: with ``scan_mode``
held at 0 the pin's term is constant, and the functional reset is the
synchronizer's alone. Each reset is also synchronized into the other
domain:

- The core reset, seen in the ingress domain, holds the write side of the
  elastic buffer in reset, so no beat is taken until the core is ready.
- The ingress reset, seen in the core domain, resets the read side of the
  elastic buffer and raises a flush. The flush returns the parser to waiting
  for a packet start (counting the open packet as lost), closes every open
  occasion in the router, empties the taps, and is carried to every lane as
  ``abort``.

While a domain's reset is asserted, every clock gate of that domain is
forced open, so that gated flops are reset too. The elastic buffer's entry
gates are the exception. They open only while the write pointer itself is
reset, because during an ingress reset the read side can still be taking
beats that idle port data would otherwise overwrite. The entries hold no
state that a reset must clear, since the pointers decide what is read.

The buffer is emptied by resetting both pointers. The read side resets with
either reset seen in the core domain. The write side resets with the
ingress reset, and also once it sees the read side in reset through its
synchronizer, so a core reset alone empties the buffer too.

The core reset reaches the lanes through a pipeline of four flops, the same
for every lane. The minimum reset length of 40 ns covers the longest chain
that a reset must clear: three synchronizer stages in the other domain
(4.1 ns of ``clk_ing``), the four-stage pipeline to the lanes, the lane's own
two-stage input, and 16 ingress cycles (21.7 ns) to empty the buffer. After
a reset rises, three synchronizer stages and the pipeline delay the first
accepted beat by at most 30 core cycles, well inside the 100 ns of the
interface document.

Data flow
---------

A beat is captured on ``clk_ing`` and written into an 8-entry, 216-bit flop
FIFO with Gray-coded pointers. The core side reads one beat a cycle whenever
the FIFO is not empty. It never stalls, because the core cycle is shorter
than the ingress cycle. A beat that finds the FIFO full is dropped and sets
the overflow flag, which is synchronized into the core domain.

The parser separates configuration beats from channel beats. Channel beats
go to the router. At an occasion's first beat the router looks up the UE in
the committed map, checks that the lane is free, and records the UE's lane
and slot in a 64-entry open-occasion table. It then puts each beat of the
occasion on the beat bus with its lane and slot.

The beat bus runs east along the top, registered after every second lane.
Each lane's tap catches the beats addressed to its lane into a four-row
holding register (two beats) and feeds the lane one row at a time. A beat
that finds fewer than two free rows in the tap is dropped and counted, and
its slot is cleared. A drop always finds the tap's waiting beat full, so the
tap marks that beat with the slot, and pulses the slot's clear in the cycle
after the marked beat's first row is taken. It is therefore too late
for every first row that came before the drop and in time for every one
after it. A map commit's clear masks go through each tap and share those
marks: the tap marks them on its waiting beat if it holds one, else on its
head row if that is a beat's first row not yet taken, so they act after
every first row that came before the strobe, also one that waits in the
tap behind an occasion that waits for the scorer, and before every later
one. With no such row held they leave in the next cycle. An ingress reset
empties the tap, and every clear that it held then leaves at once.

Lane results go east on the result bus to a 24-entry results queue at the
east end, which drives ``res_*``. Readback words enter the bus at its west
end from a 32-word readback FIFO. A lane's word waits for an empty slot on
the bus. A word that has waited 16 cycles raises an urgent bit, and while
any urgent bit is set the readback FIFO inserts nothing, so that a long read
cannot starve a lane. The queue's almost-full flag (eight or fewer free
entries) is pipelined west and stops all new entries. Each result stage
registers the flag itself. The flag does not look at ``res_ready``, so it
can rise a cycle before the queue is really that full, which only costs
a cycle of bus time. A beat waits one cycle in its tap before its first row
is offered to the lane.

A UE's results keep the order of its occasions across lanes. We split each
UE's occasions into runs, one for each stay on a lane. Beside the router, a
runs module keeps every UE's current run and its oldest run that is not yet
settled (64 numbers, 768 flops). A first beat that takes the UE to another
lane than its last one opens the next run, and every first beat carries its
run on the beat bus, marked fenced when the run is not the UE's oldest.

An order record beside each result stage gives every first beat that its
tap takes one of 16 tags, which keeps the occasion's UE, run and fence until
the occasion is settled: abandoned by the next first row or by an ingress
reset, dropped by the lane (``result_lost``), or its word put on the bus.
Occasions that end at the row port wait in order, and the lane's next word or
``result_lost`` pulse is always the oldest one's, so the record knows the tag
of the word in the lane's register and checks its UE. No ``result_drop``
pulse is read, so an abandon whose pulse comes late or not at all cannot be
taken for another occasion's. Tags count what a lane can hold: two first
beats in the tap, one open occasion, its register and the occasions ended
in the lane but not yet pushed, which leaves twelve for those in the row
FIFO, the tracker and the scorer. An assertion in the
record fires if a first beat finds no free tag.

The runs module asks the records, one UE a cycle, whether that UE's oldest
run still has a tag. The question travels east beside the beat bus, with one
register a lane, so it reaches each record after every beat routed before
it, and lane ``l``'s record ``l`` cycles after it left. When no record and
no word in the results queue has one, the next run becomes the oldest, and
the next message on the same path tells the records and the queue, which
lift the fence of that run's tags and words.

Every word leaves its lane in the first free slot of the result bus,
fenced or not, with its run, its fence and its lane beside it, so the lane's
register is free for the next result as soon as the bus has room. The
results queue keeps a fenced word until its run is lifted. It also keeps the
words of one UE from one lane in the order in which they arrived, and the
readback words in theirs. Any other word may leave first. Words of a UE from
two lanes are of two runs, and the newer run is lifted only after the older
one has no word left in the queue, so they never overtake.

The result bus and the message path both take a cycle a lane, and the queue
sees a message eight cycles after the runs module sent it. A word that
leaves lane ``l`` in cycle ``t`` reaches the queue in cycle ``t + 8 - l``,
and so does a message that the lane's record sees in cycle ``t``. The word
carries its run and fence as the record held them before that message, and
the queue applies that message to the arriving word and every later one to
the stored word. So the queue applies exactly the messages that the record
had not, and a question that no longer finds the word's tag finds the word
itself. The queue turns the question round with its own answer, and the
answer comes back west with one register for every two lanes, 13 cycles
after the question left. The record needs a cycle to know a new word's tag,
so a word reaches the bus a cycle later than the lane's register alone
would allow.

The queue stops the bus while eight or fewer of its 24 entries are free,
because up to eight words can still be on their way. Fenced words must
never fill the queue up to that point on their own, or the older words that
they wait for could not come in. So from the cycle after six fenced words
are in the queue, counting the one arriving, each stage keeps a fenced word
in its lane's register. At most nine more arrive, so fenced words hold at
most 15 entries, and an assertion in the queue fires if they reach 16.
How many results wait for their order depends on the moved UEs and on the
old lanes' backlog: a MAP write can move up to 64 UEs at one strobe, an old
lane with closing-only occasions ahead holds their results for about 2 us,
and a new lane can end a result every 100 ns meanwhile. So a word that
stays in its lane's register must not cost the lane's next result: with
``res_ready`` high the lane holds that result in its scorer, and the jobs
behind it wait, until the register is free (lane partition interface,
``result_keep``). The wait ends. A fenced word waits for an older occasion
of its UE, which started earlier, and a lane's results come in the order of
its occasions, so following the waits back always ends at the oldest
result still in the slice, which is never fenced and never behind another
result in its lane, and with ``res_ready`` high it leaves. A scorer waits
only where more than six results wait for their order and a lane ends
another result meanwhile. With whole occasions at the pace a lane ends a
result only every 3.9 us and a result waits less than 1.2 us after its old
lane's last row, so at most one waits for each lane, a word in a register
leaves long before its lane's next result, and no scorer waits. With short
occasions behind a held result, the lane's row FIFO and tap can fill, and
the tap drops beats as the interface's "Lost beats" says.

A run whose occasions were all dropped or abandoned keeps its number until
the oldest run passes it, and with ``res_ready`` low the oldest run may wait
as long as the scheduler likes. A UE that keeps moving meanwhile would use up
the numbers. So when an answer shows a UE's runs spanning 16 numbers or
more, the runs module sweeps that UE. It asks about each of its runs below
the current one, newest first, and renumbers every live one to the highest
free number below those already placed, which a renumber message tells the
records. The lowest one placed becomes the oldest and is lifted, which frees
every number below it. The answers come back in the order of the
questions, and every number between the one answered and the next target is
empty by then, so a renumber never merges two live runs. A sweep of ``n``
runs takes about ``n + 16`` cycles of the message path, in which the scan
waits. A UE keeps a live run only for a result that the slice still holds
(one in each lane's register, and in the results queue its oldest run's
and at most 15 fenced words) or an occasion
in a lane's pipeline, which leaves the lane within about 2 us unless a
lane's scorer holds a result for its register (above), and a move
needs 120 ns between its first beats (the guard window). A UE therefore has
at most about 41 live runs, and a sweep leaves at least 22 numbers free. An
assertion in the runs module fires if a move finds none.

The strobe, the committed configuration, the per-lane slot clear masks,
``abort`` and the core reset reach every lane through pipelines of four
flops, equal for all lanes; the clear masks take their fourth flop in the
lane's tap, which holds them behind its beats as above.

Lane partition interface
------------------------

Every lane port is registered on the lane side, and every top-side flop of
a lane port is placed beside that lane.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - synchronous reset, active low, from the top's pipeline
   * - ``row_valid``
     - in
     - 1
     - a row is offered
   * - ``row_data``
     - in
     - 118
     - the row and its fields, below
   * - ``row_ready``
     - out
     - 1
     - the lane takes the row in this cycle
   * - ``cfg_phase_gain``
     - in
     - 8
     - committed ``kp``
   * - ``cfg_slope_gain``
     - in
     - 8
     - committed ``ks``
   * - ``cfg_rate_gain``
     - in
     - 8
     - committed ``kr``
   * - ``cfg_weight``
     - in
     - 8
     - committed ``w``
   * - ``cfg_hysteresis``
     - in
     - 16
     - committed hysteresis
   * - ``cfg_clear``
     - in
     - 7
     - one-cycle pulse per slot to forget its history
   * - ``sym_strobe``
     - in
     - 1
     - one-cycle pulse per symbol
   * - ``abort``
     - in
     - 1
     - level: abandon the occasion that is open at the row port
   * - ``result_valid``
     - out
     - 1
     - a result is offered, held until taken
   * - ``result_data``
     - out
     - 64
     - the result word of the interface document
   * - ``result_taken``
     - in
     - 1
     - one-cycle pulse: the top has taken the result
   * - ``result_keep``
     - in
     - 1
     - level: a result that is ready while the previous one waits waits too
   * - ``result_drop``
     - out
     - 1
     - one-cycle pulse: an occasion ended without a result
   * - ``result_lost``
     - out
     - 1
     - one-cycle pulse: a result was dropped because the previous one waited
   * - ``stat_busy``
     - out
     - 1
     - an occasion is open
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs

.. list-table:: ``row_data`` fields
   :header-rows: 1

   * - bits
     - field
   * - 117:112
     - UE
   * - 111:16
     - row: port ``p`` in bits ``16+24p+23:16+24p``, I above Q
   * - 15:13
     - slot
   * - 12:4
     - PRB
   * - 3:2
     - receive stream
   * - 1
     - first row of the occasion (stream 0 of PRB 0)
   * - 0
     - last row of the occasion (stream 3 of PRB 263)

The plan gave the feed 112 bits and left the top to name the UE of each
result. The UE is carried with every row instead, so that the lane labels
its own results. A tap-side list of pending UEs would have mislabelled a
result whose slot was remapped while the result was still being computed.

A row moves in every cycle in which ``row_valid`` and ``row_ready`` are both
1. ``row_ready`` comes from a flop, so the lane raises it only while its
8-row FIFO can take a row in this cycle and in the next.

``result_valid`` stays 1 until the top pulses ``result_taken``. The lane
lowers ``result_valid`` in the second cycle after the pulse, and the top
takes no word from the lane in the two cycles after a pulse. A result that
is ready while the previous one is still waiting waits in the scorer as
long as ``result_keep`` is 1, and with it every job behind it, so the
next occasion ends no earlier. Once ``result_keep`` is 0 such a result is
dropped, and the lane pulses ``result_drop`` and, in the cycle after the
result was ready, ``result_lost``. Each result stage sets ``result_keep``
to 1 unless the results queue saw a word held back at the port with
``res_ready`` low in the cycle before, so with ``res_ready`` high a lane
never drops a result for a full register. ``result_drop`` is also pulsed when the lane abandons an
open occasion because a new first row arrives, and may then come a cycle
late. An abort drops the open occasion without a pulse, and keeps a result
that is waiting. A new word and the ``result_lost`` pulses therefore come
in the order of the occasions that ended at the row port, one for each, which
the top's order record relies on.

At the lane's ports, configuration values, clear pulses and strobes that
come at least 8 cycles before an occasion's first row is offered apply to
that occasion, and those that come after its first row is taken apply to
later ones. The top's pipelines and the guard window keep to this. A clear
pulse is also exact to the cycle: it applies to a first row of its slot
that is taken in the same cycle or later, and to none taken earlier. The
tap's clears rely on this.

Port budgets, against the mean clock arrival at the lane's registers: every
input arrives by 550 ps and every output is required by 550 ps. The top-side
flop, a wire of up to 60 um and the lane-side flop use about 200 ps of that
at the slow corner, which leaves both sides a margin for clock skew between
the top's tree and the lane's.

Lane processing
---------------

A lane serves seven UE slots, one occasion at a time. All arithmetic is
two's complement. ``>>>`` is an arithmetic shift right, which rounds toward
minus infinity. ``sat_n`` clamps to the ``n``-bit signed range. Phases are
fractions of a turn: a 16-bit phase of ``x`` is ``x / 65536`` turn.

Stored per slot
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - format
     - place
   * - valid
     - 1 bit
     - lane flop, cleared by reset and by a clear pulse at the next occasion
   * - channel ``c[g][s][p]``
     - I and Q, signed 8 bits, 33 groups, 4 streams, 4 ports
     - channel store ``s``, address ``slot x 33 + g``, port ``p`` in bits
       ``16p+15:16p``, I above Q
   * - phase ``theta``
     - 16 bits, a turn wraps
     - state store address ``slot x 16``, bits 63:48
   * - phase rate ``omega``
     - signed 16 bits, 1/2^20 turn a symbol
     - bits 47:32
   * - slope ``tau``
     - signed 16 bits, 1/2^20 turn a PRB
     - bits 31:16
   * - symbol stamp
     - 12 bits
     - bits 15:4
   * - chosen precoder
     - 4 bits
     - bits 3:0
   * - smoothed scores ``S[i]``
     - unsigned 28 bits each
     - state store addresses ``slot x 16 + 1 + i/2``, ``i`` even in bits
       27:0, ``i`` odd in bits 59:32

Words 9 to 15 of each slot and address 112 to 127 are not used. A slot's
stored items are read only while its valid bit is 1.

Occasion start
~~~~~~~~~~~~~~

At the first row of an occasion, accepted at ``row_ready``, the lane
latches ``kp``, ``ks``, ``kr``, ``w`` and the hysteresis, the UE, and its
12-bit symbol count ``n`` (strobes since the core reset, modulo 4096), as
they are at that row's own take. The row FIFO keeps these values beside
each first row, one copy for each pair of its eight entries, since a first
row is always followed by the second row of its beat. A first row that
waits in the FIFO behind an occasion that is ending or waiting for the
scorer therefore starts its occasion with its own values, however many
first rows are taken behind it. A slot whose clear pulse has come since its
previous occasion start, up to the take of the first row, is made not
valid.
The occasion is "new" if the slot is not valid, else "continuing".

- New: ``theta0 = 0``, ``tau0 = 0``.
- Continuing: ``d = (n - stamp) mod 4096``,
  ``theta0 = (theta + ((omega * d) >>> 4)) mod 2^16``, ``tau0 = tau``.

Tracking loop
~~~~~~~~~~~~~

Rows are numbered from 0 in the order the lane accepts them. Row ``k`` has
stream ``s``, PRB ``b`` and offset ``off = b - 132`` (-132 to 131). The
loop uses, for row ``k``, the estimates ``theta_k`` and ``tau_k`` that
contain the updates of rows 0 to ``k - 3``. Rows 0, 1 and 2 use
``theta0`` and ``tau0``. This three-row delay is the loop delay that the
algorithm's stability margin assumes. It does not depend on when rows
arrive.

1. Rotation angle: ``phi = (theta_k + ((tau_k * off) >>> 4)) mod 2^16``.
2. Rotator: ``a = phi[15:8]``, quadrant ``q = a[7:6]``, index
   ``i = a[5:0]``. The table holds ``C[i] = round(511 cos(2 pi i / 256))``
   and ``S[i] = round(511 sin(2 pi i / 256))`` for ``i`` of 0 to 63 (no value
   falls on a half). The rotator ``(c, s)`` is ``(C, S)``, ``(-S, C)``,
   ``(-C, -S)`` and ``(S, -C)`` for ``q`` of 0 to 3.
3. Derotation, for each port: ``yI = sat12((hI c + hQ s + 256) >>> 9)``,
   ``yQ = sat12((hQ c - hI s + 256) >>> 9)``.
4. Correlation with the stored channel ``r = c[g][s][.]`` of the row's
   group ``g = b / 8``, forced to 0 while the slot is new:
   ``zI = sum over p of (yI rI + yQ rQ)``,
   ``zQ = sum over p of (yQ rI - yI rQ)``, each exact in 23 bits. The
   stored channel is the group as written so far, so in an occasion joined
   by lost beats a row that follows its group's write correlates against
   the written value.
5. Phase detector: with ``m = |zI| OR |zQ|`` (bitwise) and ``L`` the index
   of its highest set bit,

   - ``e = 0`` if ``m = 0``,
   - else ``e = +2047`` if ``zI < 0`` and ``zQ >= 0``, ``e = -2047`` if
     ``zI < 0`` and ``zQ < 0``,
   - else ``e = zQ >>> (L - 10)`` if ``L >= 10``, else
     ``e = zQ << (10 - L)``.

   ``e`` is a signed 12-bit phase error, about 1024 sin(error) scaled by the
   correlation's size.
6. Loop filter: ``dtheta = (e * kp) >>> 4`` and
   ``dtau = (e * (ks * off)) >>> 12``.
7. Accumulators: ``theta_{k+3}`` adds ``dtheta`` modulo 2^16, and
   ``tau_{k+3}`` is ``sat16(tau + dtau)``, both counted over rows 0 to
   ``k``.

At the end of the occasion ``theta_end`` and ``tau_end`` hold the updates
of every row.

Filter
~~~~~~

For each stream the filter sums the derotated ``y`` of each port over the
rows of the current group. The sums are cleared at the occasion's first row
and after each group is written. A group is written when its closing row
(stream 3 of PRB ``8g + 7``) has been filtered. For each stream and port:

- ``avg = sat8((sum + 64) >>> 7)``, the mean of eight PRBs in the stored
  8-bit scale,
- new: ``c' = avg``,
- continuing: ``c' = c + ((w * (avg - c) + 128) >>> 8)``.

Here ``c`` includes any earlier write of the group in the same occasion. In
an occasion joined by lost beats a group can close twice, and the second
write blends into the first.

``c'`` is written to the channel store and passed to the scorer. If rows
of a group are lost, its sums hold what arrived. If its closing row is
lost, the group is not written and its sums carry into the next group.

Scorer
~~~~~~

Precoder ``i`` (0 to 15) is ``W_i = [1, u, v, v u]`` with in-polarization
phase ``u = j^(i mod 4)`` and cross-polarization co-phase
``v = j^(i div 4)``. Ports 0 and 1 share one polarization and ports 2 and 3
the other. For each written group, and each stream ``s``:
``x = c'0 + u c'1 + v (c'2 + u c'3)``, and the group adds
``|x|^2 = xI^2 + xQ^2`` to each precoder's occasion sum. The sums are 28
bits, wrap modulo 2^28 and are cleared at the occasion start.

At the end of the occasion, after its last row:

- new: ``S'[i] = sum[i]``,
- continuing: ``S'[i] = S[i] + ((w * (sum[i] - S[i]) + 128) >>> 8)``.

``best`` is the index of the largest ``S'`` (the lowest index on a tie).
For a new occasion the chosen precoder is ``best``. For a continuing one it
stays the stored precoder ``cur``, unless ``S'[best] > S'[cur] + 256 x
hysteresis``, and then it is ``best``. The runner-up is the index of the
largest ``S'`` other than the chosen one (the lowest index on a tie).

Occasion end
~~~~~~~~~~~~

The lane writes ``S'``, and the state word: ``theta_end``, ``omega'``,
``tau_end``, stamp ``n`` and the chosen precoder, where

- new: ``omega' = 0``,
- continuing: ``omega' = sat16(omega + ((dphi * kr) >>> 8))``, with
  ``dphi = theta_end - theta0`` as a signed 16-bit difference.

The slot becomes valid, and the result word of the interface document
leaves with the UE, the chosen and runner-up precoders, ``S'`` bits 26:15
of both, ``theta_end`` bits 15:4, ``tau_end`` bits 15:4 and the new flag.

An occasion ends at its last row. An occasion that is abandoned, by a new
first row or by ``abort``, writes no state word and no scores, leaves the
valid bit as it was and gives no result. Groups that it has already closed
stay written in the channel store.

``abort`` acts at the row port. Rows in the row FIFO up to the last row of
an occasion that has already ended there are kept and processed, and that
occasion's result leaves as usual. Rows of the occasion still open at the
port are dropped, and rows offered while ``abort`` is high are not taken. A
first row dropped this way keeps its slot's pending clear for the slot's
next occasion.

A group whose closing row is lost in a slot's new occasion is never written.
The lane does not guard against this, and a later occasion of the slot would
correlate against the group's unwritten contents. With ``clk_ing`` at its
stated frequency a row can be lost inside the slice only at a tap, and the
tap then clears the slot, so its next occasion starts new and never reads
the group. A closing beat that never
reaches the slice is the interface's case ("Lost beats").

Lane timing
~~~~~~~~~~~

The tracker takes ``P = 2`` ports a cycle, so a row occupies it for
``R = 4 / P = 2`` cycles. The loop, from a row's first ports to an estimate
that includes its update, is 11 cycles:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - rotation angle
   * - 1
     - rotator table
   * - 2, 3
     - derotation multiply
   * - 4, 5
     - correlation and the row's sum, for each half of the row
   * - 6, 7
     - phase detector, of the row's second half
   * - 8
     - loop filter
   * - 9
     - phase and slope accumulators
   * - 10
     - (the row's second half is one cycle behind its first)

Row ``k + 3`` therefore starts at least 11 cycles after row ``k``, and
each row at least 2 cycles after the one before. Three rows take 11 cycles,
so a full-band occasion of 1,056 rows takes 3,872 cycles, within the
accepted 1,056 to 4,224. ``P = 4`` closes the loop in 10 cycles (3,520 a
occasion). ``P = 1`` would need 13 cycles per three rows, 4,576 an
occasion, which is outside the accepted range, so ``P`` is 2 or 4. The
sizing parameter is ``PORTS_PER_CYCLE`` in ``tpmi_pkg``.

Upstream sends a UE one row per 4 ns, and the lane takes one per 3.67 ns.
Between two occasions the lane may hold the next occasion's first row for
at most 24 cycles, while the previous occasion's last updates finish and,
for a repeated slot, its state passes straight from the accumulators to
the new occasion. Later rows, first rows among them, are still taken while
the FIFO has room, and each first row keeps the values of its own take. The scorer and the score write-back of the previous
occasion then run alongside the new occasion's first group.

Scorer occupancy
^^^^^^^^^^^^^^^^

The scorer runs one job at a time, in the order in which the jobs came
(see "Job store" below). A group job reads each of the four streams back from its channel
store (a read, a wait and a capture cycle) and scores the ``Q = 16``
precoders four a cycle, then drains its pipeline for 3 cycles, and the
scorer spends one cycle taking each job. An end job reads the stored
precoder (3 cycles), reads and smooths the ``Q / 2`` score words (4 cycles
a word), drains (3), ranks the ``Q`` sums one a cycle, decides and issues
the result (3), and writes the ``Q / 2`` score words and the state word.
A new slot reads nothing back. Counting the cycle in which each job is
taken:

.. list-table::
   :header-rows: 1

   * - job
     - cycles
   * - group, ``G``
     - ``1 + 4 (3 + Q / 4) + 3 = 32``
   * - end of a continuing occasion, ``E``
     - ``2 + 3 + 4 (Q / 2) + 3 + Q + 3 + Q / 2 + 1 = 68``
   * - end of a new occasion, ``E``
     - ``2 + Q + 3 + Q / 2 + 1 = 30``

A score read that meets a reference read or a filter write on its store
waits a cycle. Counted from the start of an occasion's last row, the filter
pushes the group 32 job at cycle 8, the scorer takes it at cycle 9, and the
occasion pushes its end job at cycle 14, once the loop has drained. The
scorer is done at ``9 + G + E``, cycle 109 for a continuing slot and 71
for a new one. A full-band occasion keeps the scorer busy for
``33 G + E = 1,124`` of its 3,872 cycles, about 29%. Its groups close at
least 32 rows (117 cycles) apart, so a group job never waits behind
another, and the scorer has finished an occasion long before the next
full-band occasion can end. With full-band occasions no row ever waits
for the scorer.

Waiting for the scorer
^^^^^^^^^^^^^^^^^^^^^^

An occasion ends only after the scorer has finished the occasion before
it. When beats are lost, upstream or at a tap, a short occasion can reach
its last row earlier. It then waits in the lane after its loop has drained,
and the next first row waits at the head of the row FIFO. Rows behind it
are still taken, and every first row among them keeps the UE,
configuration, symbol count and clear of its own take (see "Occasion
start"). If the scorer
takes a group job at cycle ``tc + 9``, after that group's closing row
started at ``tc``, and then runs ``n`` group jobs and the end job back to
back, the held first row starts at

``tc + 9 + n G + E + 10 = tc + 19 + 32 n + E``,

or 2 cycles earlier when its slot is new or repeats, because the state
store is then not read. Behind the short occasion's last row the first row
waits ``11 + W + 10`` cycles, where 11 cycles drain the loop and 10 end the
occasion and load the next state, as between any two occasions, and ``W``
is the time by which the scorer finishes after the loop has drained.

For example, in the slice test case ``sparse`` a continuing occasion
closes group 0 and, one beat later, group 32 (``n = 2``, its last row at
``tc + 9``). A two-beat occasion of a new slot follows at once, its last
row at ``tc + 39``. The scorer is done at ``tc + 141``, and the held first
row starts at ``tc + 151``, 112 cycles after the short occasion's last row
(``W = 91``). With group 32 alone pending (``n = 1``) the first row starts
119 cycles after the continuing occasion's last row and 89 after the short
one's (``W = 68``). A short occasion holds the next first row when its
last row starts less than ``9 + n G + E - 11`` cycles after ``tc``, so
below about 20 rows for ``n = 1`` at the upstream pace. A simulator run of
the ``sparse`` case with lane 4's signals logged gave these cycles exactly
at both of its held first rows, and its ``workload`` run gave ``E`` and the
1,124 cycles of a full-band occasion on lane 0.

At the upstream pace the tap and the row FIFO fill with 12 rows during that
wait, and the beats that follow are dropped, counted and flagged and clear
their slot. The reference model follows the tap through bursts of zero
rows, whose outcome does not depend on which beats are lost, and through
one such wait behind a two-beat occasion, where the test cases place the
lost beats well inside the wait. Elsewhere they keep short occasions far
enough apart.

How far the scorer can fall behind depends on how closely closing rows can
follow each other. A group's closing row is the second row of its closing
beat (pair 1 of PRB ``8g + 7``), so a beat brings at most one closing row.
When upstream loses every beat but the first and the closing ones, an
occasion is its first beat and its 33 closing beats, the last of which
closes group 32, and the next occasion for the lane may start in the next
ingress cycle. Closing rows then come 33 in a row, with one first beat
between occasions, for as long as upstream keeps it up.

Upstream sends a UE a beat every 6 ingress cycles (8.14 ns) at most, so
the closing rows reach the lane 8 or 9 cycles apart. The lane cannot close
groups faster than that either. It starts a closing row at least 8 cycles
after the one before, while the filter blends the previous group, and in a
continuing occasion a closing beat whose group has had no other row also
waits for the reference reads of streams 0 and 1. A run of such beats takes
9 cycles a beat, a little slower than the pace, and leaves about one more
beat in the tap every ten beats. A backlog in the tap and the row FIFO (12
rows, or 6 beats) goes no faster, so closing rows are never closer than 8
cycles.

Each closing row pushes a group job, and each group job holds the scorer
for 32 cycles, so the scorer falls behind by about three jobs in every four
closing rows. Take two closing-only occasions, A and B, back to back.

.. list-table:: Closing-only occasions back to back, cycles from A's first group job
   :header-rows: 1

   * - event
     - cycle
     - jobs taken
     - jobs waiting
   * - A's last group job
     - 288
     - 9
     - 24
   * - A's end job
     - 294
     - 10
     - 24
   * - B's first group job
     - 318
     - 10
     - 25
   * - B's last group job
     - 606
     - 19
     - 48 (A's last 14 group jobs, its end job and B's 33)
   * - A finished, so B can end
     - 1,125
     - 34
     - 33

The cycles are those of a Verilator run of ``lane/closing_burst`` with the
scorer's pushes logged, and the jobs taken are counted as if the scorer
kept every job. No more than about 50 jobs (48 in this run) can wait while
no beat is lost at a tap. B can end only when the scorer has finished A, so the next first
row waits at the head of the row FIFO for about 500 cycles. Within 50 ns
its first 6 beats fill the tap and the FIFO, and the tap drops the beats
after them and clears their slot, so that occasion adds at most 5 closing
rows while B waits. When A and B are the same slot, each of groups 14 to 32
is closed by B while A's job for that group still waits. Two jobs for one
channel store address then wait at once, and B writes the group before A's
job reads it back.

Lost beats at a tap can also join occasions. When the dropped beats include
an occasion's last beat and the next first beat for the lane, the lane
takes the second occasion's rows as the rest of the first (interface,
"Lost beats"). A joined occasion can close more than 33 groups and one
group twice. A run of continuing closing beats keeps the tap full, since
the lane takes them slower than the pace, so the joins can go on.
The waiting jobs then have no fixed bound and grow by about one job every
12 cycles for as long as the joined occasion lasts.

The four-entry queue of release 1.2 overflows at the seventh closing row in
a row, in an occasion that keeps only the closing beats of six groups after
a whole one. The lane then gives wrong scores or no result, and the
scorer's queue assertion fires (``runs/scorer-queue.rst``). Full-band
occasions close their groups at least 117 cycles apart and never come near
it.

Job store
^^^^^^^^^

Since release 1.3 a group job waits as a pending bit of its group, one bit
for each of the 33 groups, and the scorer takes the lowest pending group
first, which is the order in which the groups closed. When an occasion
pushes its end job, the groups it still has pending move to a second set of
33 bits. The scorer empties that set before it takes the end job, and the
next occasion's groups collect in the first set behind it. So no job is
ever lost, the jobs are taken in the order of a first-in first-out queue,
and a case that never filled release 1.2's queue runs to the same cycle.

A job reads its group back from the channel store when the scorer takes
it, so the group must not be written again before that. A closing row
therefore waits at the head of the row FIFO while the scorer still has a
job for the group that the row will write: one of the ended occasion's, if
the new occasion is of the same slot, one of its own occasion's (only in
an occasion joined by lost beats, which can close a group twice), or the
job that the scorer is reading, matched by its channel address. The scorer
takes the waited-for group next, as soon as the jobs that must go before it
allow. Behind a job in progress the row waits for the rest of that job and
the 1 + 28 cycles of its own group's take and read, about 60 cycles; the
longest hold in ``lane/closing_burst`` is 58 cycles and the longest wait of
an offered row there 51 cycles, against the lane bench's limit of 200. A
row that follows the scorer group by group waits 26 cycles a group. Each write is then read back before the next write of its group, so
the scores follow the rows that reached the lane whatever their timing,
and at most 33 jobs wait in each set.

In the two closing-only occasions above, when B is of the same slot as A,
each of B's closing rows for groups 14 to 32 waits until the scorer has
read A's job for that group, about one group job (32 cycles) a row. At the
upstream pace the tap and the row FIFO then fill, and the beats that follow
are dropped, counted and flagged and clear their slot, as under "Waiting
for the scorer". Which beats are lost depends on timing, so the test cases
give such a B its closing beats no faster than the scorer reads A's groups.
An occasion that starts drops the pending groups of an abandoned occasion,
which no end job would use, and the next occasion's first group reloads the
sums in any case.

The store takes 66 pending bits, the two sets' first-group flags, the
ended set's channel base, and the end job's flag, against the 40 bits and
two pointers of the queue it replaces. Synthesis of the lane grew from
27,032 to 27,409 cells (1.4%) and from 4,691 to 4,723 registers, and its
cell area by 55.9 um2 (0.8%).

The channel stores are read at a group's first row of each stream into a
reference register, and written once a group after its closing row. A
write marks its stream's reference register stale if it holds the written
group, so a later row of that group, which only a joined occasion has,
reads the store again, and a second closing row prefetches the stale
streams. Before the filter pushes a group's job, 8 cycles after the group's
closing row starts, a row of the group that the filter is writing waits at
the head of the row FIFO until the filter is idle, so it starts at cycle 9
or later and then finds the job pending. Only an occasion joined by lost
beats has such a row, so full-band occasions and the slice's sustained
rate are unchanged. Each store sees about one access every 58 cycles at
the full rate. The state store is
read at an occasion's start and read and written at its end.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - wrapper
     - per lane
   * - channel store
     - ``fakeram_256x64``
     - ``tpmi_sram_256x64``
     - 4, one per receive stream
   * - state store
     - ``fakeram7_128x64``
     - ``tpmi_sram_128x64``
     - 1

All are single-port, with a registered read: data of a read in cycle ``t``
is on ``rd_out`` in cycle ``t + 1``. The wrappers drive ``ce_in`` only on an
access. The project's own simulation models (``tb/models``) write the whole
word, because the shipped 256x64 model ORs a write into the old word and the
128x64 ships an empty stub. Both models are used for RTL and netlist
simulation.

Clock gating and scan
---------------------

Clock gates are the kit's ``ICGx1_ASAP7_75t_R`` behind ``tpmi_clock_gate``,
with ``scan_en`` on the test enable and the domain's reset forcing the
enable. They gate the elastic buffer entries, the configuration shadows, the
staging buffer and every lane pipeline that can idle.

Scan is full. Chains never cross a clock domain or a level. Each lane has
four chains on its own ``scan_in`` and ``scan_out``, stitched by location,
which the slice wires to ``scan_in[4L+3:4L]`` and ``scan_out[4L+3:4L]``.
The top has six chains in the core domain (``scan_in[37:32]``) and two in
the ingress domain (``scan_in[39:38]``), stitched in order of clock branch:
region by region from the west, and within a region the free flops and then
each clock gate's flops, so that neighbours in a chain share a branch of the
tree. No chain ends on a synchronizer's first stage.

No chain has a lockup latch. The top's chains change branch about 200 times
in all and region 11 times (slice floorplan document, "Scan"), and the tree
is balanced across branches and regions to within about 50 ps at FF, which
the hold repair covers with a hold cell or two at a change, as on any other
short path. Shift hold passes at every corner in the slice's sign-off run.

Synchronizers are ``tpmi_sync`` (three flops).
