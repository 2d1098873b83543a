"""Bit-exact reference model of the TPMI lane and slice."""

import collections
import math
import sys

LANES = 8
SLOTS = 7
UES = 64
PRBS = 264
GROUPS = 33
STREAMS = 4
PORTS = 4
PRECODERS = 16
BAND_CENTRE = 132
LOOP_ROWS = 3
SYMBOL_MODULUS = 4096
SCORE_BITS = 28
HYSTERESIS_SHIFT = 8

# Slice timing (ps)
INGRESS_PERIOD_TENTHS = 13563
CORE_PERIOD_PS = 1000
UE_BEAT_SPACING_CYCLES = 6
GUARD_BEFORE_PS = 100_000
GUARD_AFTER_PS = 20_000
COMMIT_MARGIN_PS = 200_000
RESET_MIN_PS = 40_000
RESET_QUIET_PS = 100_000
RESULT_DRAIN_PS = 2_000_000
COUNT_SETTLE_PS = 500_000
READ_SNAPSHOT_PS = 50_000
READBACK_DEPTH = 32

# Beats faster than the pace, and what a tap and its lane can hold of them
TAP_ROWS = 4
LANE_FIFO_ROWS = 8
LANE_LOOP_CYCLES = 11
BURST_QUIET_PS = 200_000
BURST_ARRIVAL_SPREAD_PS = 3_000

# A lane that starts a two-beat occasion right behind a continuing one holds
# the next first row until the scorer has finished the continuing one.
# Counted from the continuing occasion's last beat at the port, the short
# occasion's rows have left the row FIFO by about 50 ns and no row behind
# them starts before about 120 ns. The model takes beats after HOLD_CLEAR_PS
# as finding room and beats before HOLD_LEAST_PS as finding the tap full,
# each 20 ns inside those figures. The lane has drained the tap and its FIFO
# by HOLD_DRAIN_PS.
HOLD_FOLLOW_PS = 20_000
HOLD_CLEAR_PS = 72_000
HOLD_LEAST_PS = 100_000
HOLD_DRAIN_PS = 1_000_000
HOLD_KEPT_BEATS = (TAP_ROWS + LANE_FIFO_ROWS) // 2
BUSY_SETTLE_PS = 1_000_000

# An ingress reset may meet beats still on their way to the lanes. A beat
# taken INGRESS_REACH_PS or more before the reset has reached its lane's row
# FIFO, so an occasion that it ends completes. A nearer beat may or may not
# reach the lane before the abort, so it may be no last beat or closing beat,
# and a first beat among them may or may not abandon its lane's occasion.
INGRESS_REACH_PS = 40_000

# Registers
REG_ID = 0
REG_PHASE_GAIN = 1
REG_SLOPE_GAIN = 2
REG_RATE_GAIN = 3
REG_FILTER_WEIGHT = 4
REG_HYSTERESIS = 5
REG_STATUS = 6
REG_COUNT_UNMAPPED = 7
REG_COUNT_CONFLICT = 8
REG_COUNT_TAP_DROP = 9
REG_COUNT_RESULT_DROP = 10
REG_COUNT_LOST_PACKET = 11
REG_COUNT_READ_DROP = 12
REG_MAP_FIRST = 16
REGISTERS = 32
ID_VALUE = 0x7E4D0001
STATUS_REGISTERS = range(REG_STATUS, REG_COUNT_READ_DROP + 1)

# Writable registers and the bits they keep.  Bit 3 of every map byte is
# reserved and taken to read 0 like any other unused bit.
WRITE_MASKS = {
    REG_PHASE_GAIN: 0xFF,
    REG_SLOPE_GAIN: 0xFF,
    REG_RATE_GAIN: 0xFF,
    REG_FILTER_WEIGHT: 0xFF,
    REG_HYSTERESIS: 0xFFFF,
}
WRITE_MASKS.update({REG_MAP_FIRST + n: 0xF7F7F7F7 for n in range(16)})

FLAG_OVERFLOW = 0
FLAG_PACKET_LOST = 1
FLAG_READ_DROP = 2
FLAG_UNMAPPED = 3
FLAG_CONFLICT = 4
FLAG_TAP_DROP = 5
FLAG_RESULT_DROP = 6
FLAG_BAD_PACKET = 7

OP_WRITE = 0b10
OP_READ = 0b11

# Tag fields
TAG_KIND = 23
TAG_START = 22
TAG_FIRST = 5
TAG_LAST = 4

# Event kinds
LANE_ROW = 1
LANE_CONFIG = 2
LANE_CLEAR = 3
LANE_STROBE = 4
LANE_ABORT = 5
LANE_RESET = 6
LANE_DRAIN = 7
LANE_END = 15
SLICE_BEAT = 1
SLICE_STROBE = 2
SLICE_CORE_RESET = 3
SLICE_INGRESS_RESET = 4
SLICE_BUSY_CHECK = 5
SLICE_END = 255

LANE_CHANGE_SETTLE_CYCLES = 8
LANE_ABORT_SETTLE_CYCLES = 64
LANE_GROUP_SETTLE_ROWS = 16


class TimingHazard(Exception):
    """Stimulus whose outcome depends on timing that the model leaves open."""


Config = collections.namedtuple(
    "Config", "phase_gain slope_gain rate_gain weight hysteresis")

RESET_CONFIG = Config(phase_gain=16, slope_gain=4, rate_gain=32, weight=32,
                      hysteresis=256)


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def _quarter_table(function):
    return tuple(round(511 * function(2 * math.pi * index / 256))
                 for index in range(64))


COS_TABLE = _quarter_table(math.cos)
SIN_TABLE = _quarter_table(math.sin)


def rotator(phi):
    angle = (phi >> 8) & 0xFF
    c = COS_TABLE[angle & 0x3F]
    s = SIN_TABLE[angle & 0x3F]
    return ((c, s), (-s, c), (-c, -s), (s, -c))[angle >> 6]


def derotate(samples, phi):
    c, s = rotator(phi)
    return [(sat((i * c + q * s + 256) >> 9, 12),
             sat((q * c - i * s + 256) >> 9, 12)) for i, q in samples]


def correlate(derotated, reference):
    z_i = 0
    z_q = 0
    for (y_i, y_q), (r_i, r_q) in zip(derotated, reference):
        z_i += y_i * r_i + y_q * r_q
        z_q += y_q * r_i - y_i * r_q
    return z_i, z_q


def phase_error(z_i, z_q):
    magnitude = abs(z_i) | abs(z_q)
    if magnitude == 0:
        return 0
    if z_i < 0:
        return 2047 if z_q >= 0 else -2047
    top = magnitude.bit_length() - 1
    if top >= 10:
        return z_q >> (top - 10)
    return z_q << (10 - top)


def blend(old, new, weight):
    return old + ((weight * (new - old) + 128) >> 8)


def group_average(total):
    return sat((total + 64) >> 7, 8)


def predict_phase(theta, omega, elapsed):
    return (theta + ((omega * elapsed) >> 4)) & 0xFFFF


def rate_update(omega, theta0, theta_end, gain):
    swing = signed(theta_end - theta0, 16)
    return sat(omega + ((swing * gain) >> 8), 16)


def times_j(value, power):
    i, q = value
    return ((i, q), (-q, i), (-i, -q), (q, -i))[power % 4]


def precoder_powers(streams):
    """|x|^2 of every precoder summed over the streams of one group."""
    powers = [0] * PRECODERS
    for c0, c1, c2, c3 in streams:
        for index in range(PRECODERS):
            u = index % 4
            v = index // 4
            inner = times_j(c1, u)
            cross = times_j(c3, u)
            cross = times_j((c2[0] + cross[0], c2[1] + cross[1]), v)
            x_i = c0[0] + inner[0] + cross[0]
            x_q = c0[1] + inner[1] + cross[1]
            powers[index] += x_i * x_i + x_q * x_q
    return powers


def best_index(scores, skip=None):
    best = None
    for index, score in enumerate(scores):
        if index == skip:
            continue
        if best is None or score > scores[best]:
            best = index
    return best


def choose_precoder(scores, current, hysteresis, new):
    best = best_index(scores)
    chosen = best
    if not new and not scores[best] > scores[current] + (hysteresis << HYSTERESIS_SHIFT):
        chosen = current
    return chosen, best_index(scores, skip=chosen)


def result_word(ue, chosen, runner_up, chosen_score, runner_score, theta, tau,
                first):
    word = (ue & 0x3F) << 57
    word |= chosen << 53
    word |= runner_up << 49
    word |= ((chosen_score >> 15) & 0xFFF) << 37
    word |= ((runner_score >> 15) & 0xFFF) << 25
    word |= ((theta >> 4) & 0xFFF) << 13
    word |= (((tau & 0xFFFF) >> 4) & 0xFFF) << 1
    word |= int(first)
    return word


def readback_word(address, value):
    return (1 << 63) | (address << 32) | (value & 0xFFFFFFFF)


# Rows and samples

def pack_samples(samples):
    bits = 0
    for port, (i, q) in enumerate(samples):
        bits |= (((i & 0xFFF) << 12) | (q & 0xFFF)) << (24 * port)
    return bits


def unpack_samples(bits):
    samples = []
    for port in range(PORTS):
        word = (bits >> (24 * port)) & 0xFFFFFF
        samples.append((signed(word >> 12, 12), signed(word, 12)))
    return tuple(samples)


class Row:
    __slots__ = ("ue", "samples", "slot", "prb", "stream", "first", "last")

    def __init__(self, ue, samples, slot, prb, stream, first=False,
                 last=False):
        self.ue = ue
        self.samples = tuple(samples)
        self.slot = slot
        self.prb = prb
        self.stream = stream
        self.first = bool(first)
        self.last = bool(last)

    def pack(self):
        data = self.ue << 112
        data |= pack_samples(self.samples) << 16
        data |= self.slot << 13
        data |= self.prb << 4
        data |= self.stream << 2
        data |= int(self.first) << 1
        data |= int(self.last)
        return data

    @classmethod
    def unpack(cls, data):
        return cls(ue=(data >> 112) & 0x3F,
                   samples=unpack_samples(data >> 16),
                   slot=(data >> 13) & 0x7,
                   prb=(data >> 4) & 0x1FF,
                   stream=(data >> 2) & 0x3,
                   first=(data >> 1) & 1,
                   last=data & 1)

    @property
    def closes_group(self):
        return self.stream == STREAMS - 1 and self.prb % 8 == 7


# Lane

def zero_group():
    return [[(0, 0)] * PORTS for _ in range(STREAMS)]


class SlotState:

    def __init__(self):
        self.valid = False
        self.clear_pending = False
        self.channel = [zero_group() for _ in range(GROUPS)]
        self.theta = 0
        self.omega = 0
        self.tau = 0
        self.stamp = 0
        self.precoder = 0
        self.scores = [0] * PRECODERS


class Occasion:

    def __init__(self, ue, slot, config, symbol, state):
        self.ue = ue
        self.slot = slot
        self.config = config
        self.symbol = symbol
        self.new = not state.valid
        if self.new:
            self.theta0 = 0
            self.tau0 = 0
        else:
            elapsed = (symbol - state.stamp) % SYMBOL_MODULUS
            self.theta0 = predict_phase(state.theta, state.omega, elapsed)
            self.tau0 = state.tau
        self.theta = self.theta0
        self.tau = self.tau0
        # estimates[0] is the one that row k uses: updates of rows 0 to k - 3
        self.estimates = collections.deque(
            [(self.theta0, self.tau0)] * LOOP_ROWS)
        self.sums = [[[0, 0] for _ in range(PORTS)] for _ in range(STREAMS)]
        self.scores = [0] * PRECODERS
        self.rows = 0
        self.rows_since_write = LANE_GROUP_SETTLE_ROWS


class Lane:
    """One lane at its ports, row by row, with an occasion-level shortcut."""

    def __init__(self):
        self.slots = [SlotState() for _ in range(SLOTS)]
        self.config = RESET_CONFIG
        self.dropped = 0
        self.reset()

    def reset(self):
        for state in self.slots:
            state.valid = False
            state.clear_pending = False
        self.symbols = 0
        self.open = None

    def configure(self, config):
        self.config = config

    def strobe(self):
        self.symbols = (self.symbols + 1) % SYMBOL_MODULUS

    def clear(self, mask):
        for slot in range(SLOTS):
            if mask >> slot & 1:
                self.slots[slot].clear_pending = True

    def abort(self):
        self.open = None

    def accept(self, row):
        """Take one row; return the result word when it ends an occasion."""
        if row.first:
            self._start(row)
        if self.open is None:
            return None
        self._track(row)
        if row.last:
            return self._finish()
        return None

    def occasion(self, ue, slot, rows):
        """Run a whole occasion given as (prb, stream, samples) in order."""
        rows = list(rows)
        result = None
        for index, (prb, stream, samples) in enumerate(rows):
            row = Row(ue, samples, slot, prb, stream, first=index == 0,
                      last=index == len(rows) - 1)
            result = self.accept(row)
        return result

    def _start(self, row):
        if self.open is not None:
            if self.open.rows_since_write < LANE_GROUP_SETTLE_ROWS:
                raise TimingHazard(
                    "occasion abandoned right after a group write")
            self.dropped += 1
        if row.slot >= SLOTS:
            raise ValueError("row for slot %d" % row.slot)
        state = self.slots[row.slot]
        if state.clear_pending:
            state.valid = False
            state.clear_pending = False
        self.open = Occasion(row.ue, row.slot, self.config, self.symbols,
                             state)

    def _track(self, row):
        occasion = self.open
        state = self.slots[occasion.slot]
        config = occasion.config
        if row.prb >= PRBS:
            raise ValueError("row for PRB %d" % row.prb)
        offset = row.prb - BAND_CENTRE
        group = row.prb // 8

        # rotation and derotation
        theta, tau = occasion.estimates.popleft()
        phi = (theta + ((tau * offset) >> 4)) & 0xFFFF
        derotated = derotate(row.samples, phi)

        # phase detector against the stored channel
        if occasion.new:
            reference = [(0, 0)] * PORTS
        else:
            reference = state.channel[group][row.stream]
        error = phase_error(*correlate(derotated, reference))

        # loop filter and accumulators
        occasion.theta = (occasion.theta
                          + ((error * config.phase_gain) >> 4)) & 0xFFFF
        slope_step = (error * (config.slope_gain * offset)) >> 12
        occasion.tau = sat(occasion.tau + slope_step, 16)
        occasion.estimates.append((occasion.theta, occasion.tau))

        # filter sums
        for port, (y_i, y_q) in enumerate(derotated):
            total = occasion.sums[row.stream][port]
            total[0] += y_i
            total[1] += y_q
        occasion.rows += 1
        occasion.rows_since_write += 1
        if row.closes_group:
            self._write_group(group)

    def _write_group(self, group):
        occasion = self.open
        state = self.slots[occasion.slot]
        weight = occasion.config.weight
        written = []
        for stream in range(STREAMS):
            values = []
            for port in range(PORTS):
                total = occasion.sums[stream][port]
                average = (group_average(total[0]), group_average(total[1]))
                if not occasion.new:
                    old = state.channel[group][stream][port]
                    average = (blend(old[0], average[0], weight),
                               blend(old[1], average[1], weight))
                values.append(average)
                total[0] = 0
                total[1] = 0
            written.append(values)
        state.channel[group] = written
        mask = (1 << SCORE_BITS) - 1
        for index, power in enumerate(precoder_powers(written)):
            occasion.scores[index] = (occasion.scores[index] + power) & mask
        occasion.rows_since_write = 0

    def _finish(self):
        occasion = self.open
        state = self.slots[occasion.slot]
        config = occasion.config
        self.open = None

        # smoothed scores and choice
        if occasion.new:
            scores = list(occasion.scores)
        else:
            scores = [blend(old, fresh, config.weight)
                      for old, fresh in zip(state.scores, occasion.scores)]
        chosen, runner_up = choose_precoder(scores, state.precoder,
                                            config.hysteresis, occasion.new)

        # phase rate
        if occasion.new:
            omega = 0
        else:
            omega = rate_update(state.omega, occasion.theta0, occasion.theta,
                                config.rate_gain)

        # state write-back
        state.scores = scores
        state.theta = occasion.theta
        state.omega = omega
        state.tau = occasion.tau
        state.stamp = occasion.symbol
        state.precoder = chosen
        state.valid = True

        return result_word(occasion.ue, chosen, runner_up, scores[chosen],
                           scores[runner_up], occasion.theta, occasion.tau,
                           occasion.new)


def config_from_payload(payload):
    return Config(phase_gain=(payload >> 40) & 0xFF,
                  slope_gain=(payload >> 32) & 0xFF,
                  rate_gain=(payload >> 24) & 0xFF,
                  weight=(payload >> 16) & 0xFF,
                  hysteresis=payload & 0xFFFF)


def config_payload(config):
    return (config.phase_gain << 40 | config.slope_gain << 32
            | config.rate_gain << 24 | config.weight << 16
            | config.hysteresis)


def run_lane(records):
    """Expected result words of a lane case given as (kind, gap, payload)."""
    lane = Lane()
    results = []
    settled = True
    since_change = None
    for kind, gap, payload in records:
        if since_change is not None:
            since_change += gap
        if kind == LANE_ROW:
            if since_change is not None:
                since_change += 1
            row = Row.unpack(payload)
            if row.first and since_change is not None \
                    and since_change < LANE_CHANGE_SETTLE_CYCLES:
                raise TimingHazard("first row %d cycles after a configuration"
                                   " or strobe" % since_change)
            if row.first:
                since_change = None
            word = lane.accept(row)
            if word is not None:
                results.append(word)
                settled = False
        elif kind == LANE_CLEAR:
            # A clear is exact to the cycle, and the bench offers a row only
            # after the clear's own cycle, so it always reaches the next
            # first row and never one that was taken before it.
            lane.clear(payload & 0x7F)
        elif kind in (LANE_CONFIG, LANE_STROBE):
            since_change = 0
            if kind == LANE_CONFIG:
                lane.configure(config_from_payload(payload))
            else:
                lane.strobe()
        elif kind == LANE_ABORT:
            if lane.open is not None and gap < LANE_ABORT_SETTLE_CYCLES \
                    and lane.open.rows_since_write < LANE_GROUP_SETTLE_ROWS:
                raise TimingHazard("abort while a group write may be "
                                   "in flight")
            lane.abort()
        elif kind == LANE_RESET:
            if not settled:
                raise TimingHazard("reset before the results were drained")
            lane.reset()
        elif kind == LANE_DRAIN:
            settled = True
        elif kind == LANE_END:
            break
        else:
            raise ValueError("lane record kind %d" % kind)
    return results


# Slice

def ingress_cycle(time_ps):
    """Index of the first ingress edge at or after time_ps."""
    return (time_ps * 10 + INGRESS_PERIOD_TENTHS - 1) // INGRESS_PERIOD_TENTHS


def ingress_time(cycle):
    """Latest whole ps at or before ingress edge number cycle."""
    return cycle * INGRESS_PERIOD_TENTHS // 10


class Packet:

    def __init__(self, first_register, length):
        self.first_register = first_register
        self.length = length
        self.words = []

    def take(self, data, start):
        if start:
            words = [(data >> (128 - 32 * k)) & 0xFFFFFFFF for k in range(5)]
        else:
            words = [(data >> (160 - 32 * k)) & 0xFFFFFFFF for k in range(6)]
        self.words.extend(words[:self.length - len(self.words)])
        return len(self.words) == self.length


class Slice:
    """The slice at its ports, driven by a time-ordered list of events."""

    def __init__(self):
        self.lanes = [Lane() for _ in range(LANES)]
        self.words = []
        self.strobe_times = []
        self.config_beat_times = []
        self.first_beat_times = []
        self.last_beat_time = None
        self.beat_lane = None
        self.last_occasion_end = None
        self.recent_beats = collections.deque()
        self.result_drop_times = []
        self.last_output = None
        self.last_count = None
        self.last_status_read = None
        self.quiet_until = 0
        self.core_quiet_until = 0
        self.ue_cycles = {}
        self.port_cycle = None
        self.lane_beats = {}
        self.bursts = {}
        self.tap_drop_slack = 0
        self.time = 0
        self._core_reset()

    # resets

    def _core_reset(self):
        self.committed = [0] * REGISTERS
        for register, value in zip(range(REG_PHASE_GAIN, REG_HYSTERESIS + 1),
                                   RESET_CONFIG):
            self.committed[register] = value
        self.shadow = [0] * REGISTERS
        self.pending = [False] * REGISTERS
        self.flags = 0
        self.counters = {register: 0 for register in
                         range(REG_COUNT_UNMAPPED, REG_COUNT_READ_DROP + 1)}
        self.packet = None
        self.open = {}
        self.owner = [None] * LANES
        self.lane_starts = {}
        self.lane_ends = {}
        self.holds = {}
        self.reads = []
        self.uncertain = set()
        for lane in self.lanes:
            lane.reset()
            lane.configure(self.config)

    def _flush(self):
        if self.packet is not None:
            self._count(REG_COUNT_LOST_PACKET, FLAG_PACKET_LOST, parser=True)
        self.packet = None
        self.open = {}
        self.owner = [None] * LANES
        self.lane_starts = {}
        self.lane_ends = {}
        self.holds = {}
        for lane in self.lanes:
            lane.abort()

    # configuration

    @property
    def config(self):
        return Config(*self.committed[REG_PHASE_GAIN:REG_HYSTERESIS + 1])

    def map_entry(self, ue):
        register = self.committed[REG_MAP_FIRST + ue // 4]
        entry = (register >> (8 * (ue % 4))) & 0xFF
        slot = (entry >> 4) & 0x7
        if not entry & 0x80 or slot == 7:
            return None
        return entry & 0x7, slot

    def register_value(self, register):
        if register == REG_ID:
            return ID_VALUE
        if register == REG_STATUS:
            return self.flags
        if register in self.counters:
            return self.counters[register]
        return self.committed[register]

    def _count(self, register, flag, parser=False, amount=1, time=None):
        """Count an event; parser events keep their order against reads,
        later units count a few cycles after the beat."""
        if time is None:
            time = self.time
        if register is not None:
            self.counters[register] = min(self.counters[register] + amount,
                                          0xFFFF)
        self.flags |= 1 << flag
        if not parser and self.last_status_read is not None \
                and time - self.last_status_read < READ_SNAPSHOT_PS:
            raise TimingHazard("count right after a status read at %d ps"
                               % time)
        self.last_count = time

    def _strobe(self):
        old_entries = [self.map_entry(ue) for ue in range(UES)]
        for register in range(REGISTERS):
            if self.pending[register]:
                self.committed[register] = self.shadow[register]
                self.pending[register] = False
        for ue, old in enumerate(old_entries):
            new = self.map_entry(ue)
            if new == old:
                continue
            for entry in (old, new):
                if entry is not None:
                    self.lanes[entry[0]].clear(1 << entry[1])
        for lane in self.lanes:
            lane.configure(self.config)
            lane.strobe()

    def _config_beat(self, tag, data):
        start = (tag >> TAG_START) & 1
        if not start:
            if self.packet is None:
                self._count(None, FLAG_BAD_PACKET, parser=True)
                return
            if self.packet.take(data, start=False):
                self._complete_write()
            return

        if self.packet is not None:
            self._count(REG_COUNT_LOST_PACKET, FLAG_PACKET_LOST, parser=True)
            self.packet = None
        header = (data >> 160) & 0xFFFFFFFF
        op = header >> 30
        first_register = (header >> 16) & 0xFF
        length = (header >> 8) & 0xFF
        if op not in (OP_WRITE, OP_READ) or length == 0 \
                or first_register + length > REGISTERS:
            self._count(REG_COUNT_LOST_PACKET, FLAG_BAD_PACKET, parser=True)
            return
        if op == OP_READ:
            self._read(first_register, length)
            return
        self.packet = Packet(first_register, length)
        if self.packet.take(data, start=True):
            self._complete_write()

    def _complete_write(self):
        packet = self.packet
        self.packet = None
        for offset, value in enumerate(packet.words):
            register = packet.first_register + offset
            if register in WRITE_MASKS:
                self.shadow[register] = value & WRITE_MASKS[register]
                self.pending[register] = True

    def _read(self, first_register, length):
        registers = range(first_register, first_register + length)
        for register in registers:
            if register in self.uncertain:
                raise TimingHazard("read of register %d, which counts a drop"
                                   " that an ingress reset may have met"
                                   % register)
        if any(register in STATUS_REGISTERS for register in registers):
            if self.last_count is not None \
                    and self.time - self.last_count < COUNT_SETTLE_PS:
                raise TimingHazard("status read %d ps after a count"
                                   % (self.time - self.last_count))
            self.last_status_read = self.time
        if not self._readback_fits(length):
            self._count(REG_COUNT_READ_DROP, FLAG_READ_DROP, parser=True)
            return
        self.reads.append((self.time, length))
        for register in registers:
            self.words.append(readback_word(register,
                                            self.register_value(register)))
        self.last_output = self.time

    def _readback_fits(self, length):
        """Readback space, assuming the buffer drains at most one word a
        core cycle and is empty RESULT_DRAIN_PS after a read."""
        recent = [(time, words) for time, words in self.reads
                  if self.time - time < RESULT_DRAIN_PS]
        most = sum(words for _, words in recent)
        least = 0
        previous = None
        for time, words in recent:
            if previous is not None:
                least = max(0, least - (time - previous) // CORE_PERIOD_PS)
            least += words
            previous = time
        if previous is not None:
            least = max(0, least - (self.time - previous) // CORE_PERIOD_PS
                        - 2)
        if length <= READBACK_DEPTH - most:
            return True
        if length > READBACK_DEPTH - least:
            return False
        raise TimingHazard("read of %d words may or may not fit" % length)

    # channel beats

    def _channel_beat(self, tag, data, fast=False):
        ue = (tag >> 16) & 0x3F
        prb = (tag >> 7) & 0x1FF
        pair = (tag >> 6) & 1
        first = (tag >> TAG_FIRST) & 1
        last = (tag >> TAG_LAST) & 1

        # routing
        if first:
            self.first_beat_times.append(self.time)
            if self.strobe_times \
                    and self.time - self.strobe_times[-1] < GUARD_AFTER_PS:
                raise TimingHazard("first beat of UE %d in a guard window"
                                   % ue)
            if ue in self.open:
                self.owner[self.open.pop(ue)[0]] = None
            entry = self.map_entry(ue)
            if entry is None:
                self._count(REG_COUNT_UNMAPPED, FLAG_UNMAPPED)
                return
            if self.owner[entry[0]] is not None:
                self._count(REG_COUNT_CONFLICT, FLAG_CONFLICT)
                return
            self.open[ue] = entry
            self.owner[entry[0]] = ue
        elif ue not in self.open:
            self._count(REG_COUNT_UNMAPPED, FLAG_UNMAPPED)
            return
        lane_index, slot = self.open[ue]
        lane = self.lanes[lane_index]
        self.beat_lane = lane_index
        self._track_burst(lane_index, slot, fast, first or last, data)
        held = self._held_beat(lane_index, fast)
        if held:
            self._count(REG_COUNT_TAP_DROP, FLAG_TAP_DROP)
            lane.clear(1 << slot)

        # the lane takes both rows
        dropped = lane.dropped
        word = None
        for half in range(2 * (not held)):
            samples = unpack_samples(data >> (96 * (1 - half)))
            row = Row(ue, samples, slot, prb, 2 * pair + half,
                      first=first and half == 0, last=last and half == 1)
            word = lane.accept(row)
            if word is not None:
                self.words.append(word)
                self.last_output = self.time
        if lane.dropped != dropped:
            self.result_drop_times.append(
                (self.time, bool(self.flags >> FLAG_RESULT_DROP & 1)))
            self._count(REG_COUNT_RESULT_DROP, FLAG_RESULT_DROP)
        self._note_beat(lane_index, first, last, word)

        if last:
            del self.open[ue]
            self.owner[lane_index] = None
            self.last_occasion_end = self.time

    def _check_beat_timing(self, ue, channel):
        """Check the port rules, and tell whether a channel beat comes
        sooner after its UE's last beat than the pace allows."""
        if self.time < self.quiet_until:
            raise TimingHazard("beat at %d ps near a reset" % self.time)
        cycle = ingress_cycle(self.time)
        if self.port_cycle is not None and cycle <= self.port_cycle:
            raise TimingHazard("two beats in ingress cycle %d" % cycle)
        self.port_cycle = cycle
        fast = False
        if channel:
            previous = self.ue_cycles.get(ue)
            fast = previous is not None \
                and cycle - previous < UE_BEAT_SPACING_CYCLES
            self.ue_cycles[ue] = cycle
        return fast

    # bursts

    def _track_burst(self, lane_index, slot, fast, edge, data):
        """Follow beats that reach a lane faster than the pace.  The tap may
        drop any of them, so the model takes only bursts whose outcome does
        not depend on which: zero rows inside one new occasion, into a lane
        that is idle before and after."""
        previous = self.lane_beats.get(lane_index)
        burst = self.bursts.get(lane_index)
        if fast:
            lane = self.lanes[lane_index]
            if burst is None:
                if previous is None:
                    raise TimingHazard("burst with no beat before it")
                opening, before, opening_zero = previous
                if before is not None and opening - before < BURST_QUIET_PS:
                    raise TimingHazard("burst into lane %d while it is busy"
                                       % lane_index)
                if not opening_zero:
                    raise TimingHazard("burst opened by a beat with data")
                burst = {"slot": slot, "start": opening, "beats": 1}
                self.bursts[lane_index] = burst
            if edge or data or lane.open is None or not lane.open.new \
                    or lane.open.slot != burst["slot"]:
                raise TimingHazard("beat that the tap may drop changes the"
                                   " outcome at %d ps" % self.time)
            burst["beats"] += 1
            burst["end"] = self.time
        elif burst is not None:
            raise TimingHazard("beat for lane %d right after a burst"
                               % lane_index)
        self.lane_beats[lane_index] = (
            self.time, previous[0] if previous else None, data == 0)

    def _close_bursts(self, time_ps, final=False):
        """Settle every burst that has been quiet long enough: the count of
        dropped beats lies between the least and the most that a tap and its
        lane allow, and the slot starts new at its next occasion."""
        for lane_index, burst in list(self.bursts.items()):
            if time_ps - burst["end"] < BURST_QUIET_PS and not final:
                continue
            del self.bursts[lane_index]
            span = burst["end"] - burst["start"] + BURST_ARRIVAL_SPREAD_PS
            windows = -(-span // (LANE_LOOP_CYCLES * CORE_PERIOD_PS))
            held = TAP_ROWS + LANE_FIFO_ROWS + LOOP_ROWS * windows
            least = burst["beats"] - -(-held // 2)
            most = burst["beats"] - TAP_ROWS // 2
            if most <= 0:
                continue
            if least <= 0:
                raise TimingHazard("burst of %d beats may lose none"
                                   % burst["beats"])
            self._count(REG_COUNT_TAP_DROP, FLAG_TAP_DROP, amount=least,
                        time=burst["end"])
            self.tap_drop_slack += most - least
            self.lanes[lane_index].clear(1 << burst["slot"])

    # holds behind a short occasion

    def _note_beat(self, lane_index, first, last, word):
        """Follow occasion starts and ends at a lane, and open a hold when
        an occasion of exactly two beats starts right after a continuing
        occasion that itself started on a quiet lane."""
        if word is not None:
            self.lane_ends[lane_index] = {
                "time": self.time, "continuing": not word & 1,
                "quiet": self.lane_starts[lane_index]["quiet"]}
        if first:
            previous = self.lane_beats[lane_index][1]
            self.lane_starts[lane_index] = {
                "time": self.time, "beats": 0,
                "quiet": previous is None
                or self.time - previous >= BUSY_SETTLE_PS,
                "after": self.lane_ends.pop(lane_index, None)}
        start = self.lane_starts.get(lane_index)
        if start is None:
            return
        start["beats"] += 1
        after = start["after"]
        if not last or after is None or start["beats"] != 2:
            return
        if after["continuing"] and after["quiet"] \
                and start["time"] - after["time"] <= HOLD_FOLLOW_PS \
                and self.time - start["time"] <= HOLD_FOLLOW_PS:
            self.holds[lane_index] = {"from": after["time"], "beats": 0,
                                      "previous": self.time}

    def _held_beat(self, lane_index, fast):
        """Tell whether the tap certainly drops this beat while its lane
        holds a first row. The first beats behind the short occasion fill
        the tap and the row FIFO, and every later beat before the hold ends
        is dropped. Any other outcome depends on timing that the model
        leaves open."""
        hold = self.holds.get(lane_index)
        if hold is None:
            return False
        since = self.time - hold["from"]
        if since >= HOLD_DRAIN_PS:
            del self.holds[lane_index]
            return False
        if since >= HOLD_LEAST_PS or fast:
            raise TimingHazard("beat for lane %d while it drains a hold"
                               % lane_index)
        hold["beats"] += 1
        spacing = ingress_cycle(self.time) - ingress_cycle(hold["previous"])
        hold["previous"] = self.time
        if hold["beats"] > HOLD_KEPT_BEATS:
            return True
        if spacing < UE_BEAT_SPACING_CYCLES \
                or (hold["beats"] > HOLD_KEPT_BEATS - 2
                    and since < HOLD_CLEAR_PS):
            raise TimingHazard("beat %d behind a short occasion may or may"
                               " not find room" % hold["beats"])
        return False

    def busy_check(self, time_ps, payload):
        """A lane's busy bit, stated in the case, against the model's open
        occasion of that lane."""
        self._close_bursts(time_ps)
        self.time = time_ps
        lane_index = (payload >> 1) & 0x7
        previous = self.lane_beats.get(lane_index)
        if previous is not None and time_ps - previous[0] < BUSY_SETTLE_PS:
            raise TimingHazard("busy check of lane %d too soon after a beat"
                               % lane_index)
        busy = self.lanes[lane_index].open is not None
        if busy != bool(payload & 1):
            raise ValueError("lane %d busy is %d at %d ps, the case says %d"
                             % (lane_index, busy, time_ps, payload & 1))

    # events

    def beat(self, time_ps, tag, data):
        self._close_bursts(time_ps)
        self.time = time_ps
        configuration = (tag >> TAG_KIND) & 1
        fast = self._check_beat_timing((tag >> 16) & 0x3F, not configuration)
        self.last_beat_time = time_ps
        self.beat_lane = None
        if configuration:
            if self.strobe_times \
                    and time_ps - self.strobe_times[-1] < GUARD_AFTER_PS:
                raise TimingHazard("configuration beat right after a strobe")
            self.config_beat_times.append(time_ps)
            self._config_beat(tag, data)
        else:
            self._channel_beat(tag, data, fast)
        self.recent_beats.append((time_ps, configuration, tag,
                                  self.beat_lane))
        while time_ps - self.recent_beats[0][0] >= RESET_QUIET_PS:
            self.recent_beats.popleft()

    def strobe(self, time_ps):
        self._close_bursts(time_ps)
        self.time = time_ps
        if time_ps < self.core_quiet_until:
            raise TimingHazard("strobe at %d ps near a core reset" % time_ps)
        for times, margin, what in (
                (self.first_beat_times, GUARD_BEFORE_PS, "first beat"),
                (self.config_beat_times, COMMIT_MARGIN_PS,
                 "configuration beat")):
            if times and time_ps - times[-1] < margin:
                raise TimingHazard("%s %d ps before the strobe at %d ps"
                                   % (what, time_ps - times[-1], time_ps))
        self.strobe_times.append(time_ps)
        self._strobe()

    def core_reset(self, time_ps, length_ps):
        self._check_reset(time_ps, length_ps)
        for when in (self.last_output, self.last_occasion_end):
            if when is not None and time_ps - when < RESULT_DRAIN_PS:
                raise TimingHazard("core reset while words may be queued")
        self.core_quiet_until = time_ps + length_ps + RESET_QUIET_PS
        self._core_reset()

    def ingress_reset(self, time_ps, length_ps):
        self._check_reset(time_ps, length_ps, ingress=True)
        if self.last_occasion_end is not None \
                and time_ps - self.last_occasion_end < INGRESS_REACH_PS:
            raise TimingHazard("ingress reset while a last beat is on its"
                               " way")
        for when, flagged in self.result_drop_times:
            if time_ps - when < INGRESS_REACH_PS:
                self.uncertain.add(REG_COUNT_RESULT_DROP)
                if not flagged:
                    self.uncertain.add(REG_STATUS)
        self._flush()

    def _check_beats_reached(self, time_ps):
        """Beats that an ingress reset meets on their way: channel beats
        alone, a closing beat only as the last beat of an occasion that has
        reached its lane, and near the reset nothing that ends or closes
        anything."""
        for when, configuration, tag, lane_index in self.recent_beats:
            if time_ps - when >= RESET_QUIET_PS:
                continue
            if configuration:
                raise TimingHazard("configuration beat %d ps before an"
                                   " ingress reset" % (time_ps - when))
            hold = self.holds.get(lane_index)
            if lane_index in self.bursts or (
                    hold and time_ps - hold["from"] < HOLD_DRAIN_PS):
                raise TimingHazard("ingress reset behind a beat that waits"
                                   " in a full tap")
            prb = (tag >> 7) & 0x1FF
            pair = (tag >> 6) & 1
            last = (tag >> TAG_LAST) & 1
            closing = pair == 1 and prb % 8 == 7
            reached = time_ps - when >= INGRESS_REACH_PS
            if (closing and not last) or ((closing or last) and not reached):
                raise TimingHazard("closing or last beat %d ps before an"
                                   " ingress reset" % (time_ps - when))

    def _check_reset(self, time_ps, length_ps, ingress=False):
        self._close_bursts(time_ps)
        if self.bursts:
            raise TimingHazard("reset right after a burst")
        self.time = time_ps
        if length_ps < RESET_MIN_PS:
            raise TimingHazard("reset of %d ps" % length_ps)
        if self.last_beat_time is not None \
                and time_ps - self.last_beat_time < RESET_QUIET_PS:
            if not ingress:
                raise TimingHazard("beat %d ps before a reset"
                                   % (time_ps - self.last_beat_time))
            self._check_beats_reached(time_ps)
        self.quiet_until = max(self.quiet_until,
                               time_ps + length_ps + RESET_QUIET_PS)

    def run(self, events):
        """Feed (kind, time_ps, payload) events; return the expected words."""
        previous = 0
        for kind, time_ps, payload in events:
            if time_ps < previous:
                raise ValueError("events out of order at %d ps" % time_ps)
            previous = time_ps
            if kind == SLICE_BEAT:
                self.beat(time_ps, payload >> 192,
                          payload & ((1 << 192) - 1))
            elif kind == SLICE_STROBE:
                self.strobe(time_ps)
            elif kind == SLICE_CORE_RESET:
                self.core_reset(time_ps, payload & 0xFFFFFFFF)
            elif kind == SLICE_INGRESS_RESET:
                self.ingress_reset(time_ps, payload & 0xFFFFFFFF)
            elif kind == SLICE_BUSY_CHECK:
                self.busy_check(time_ps, payload)
            elif kind == SLICE_END:
                self._close_bursts(time_ps, final=True)
                break
            else:
                raise ValueError("slice record kind %d" % kind)
        return self.words


# Case files

def format_lane_record(kind, gap, payload):
    return "%01x%04x%030x" % (kind, gap, payload)


def parse_lane_record(line):
    value = int(line, 16)
    return value >> 136, (value >> 120) & 0xFFFF, value & ((1 << 120) - 1)


def format_slice_record(kind, time_ps, payload):
    return "%02x%010x%054x" % (kind, time_ps, payload)


def parse_slice_record(line):
    value = int(line, 16)
    return value >> 256, (value >> 216) & ((1 << 40) - 1), \
        value & ((1 << 216) - 1)


def read_records(path, parse):
    with open(path) as lines:
        return [parse(line.strip()) for line in lines if line.strip()]


def main(arguments):
    if len(arguments) != 2 or arguments[0] not in ("lane", "slice"):
        sys.stderr.write("usage: tpmi_model.py lane|slice EVENTS_HEX\n")
        return 2
    level, path = arguments
    if level == "lane":
        words = run_lane(read_records(path, parse_lane_record))
    else:
        words = Slice().run(read_records(path, parse_slice_record))
    for word in words:
        print("%016x" % word)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
