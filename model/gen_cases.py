"""Writes the lane and slice test cases and their expected words."""

import cmath
import math
import os
import random
import sys

import tpmi_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

NS = 1000
US = 1000 * NS
BEATS = 2 * model.PRBS
FULL_BAND = list(range(model.PRBS))
# Groups 0 to 5 and 32 keep the first and last rows of a full band in about
# a fifth of the cycles
SHORT_BAND = list(range(48)) + list(range(256, 264))
# The first and last PRB alone: eight rows, one group written, and a result
# within a hundred cycles
EDGE_BAND = [0, model.PRBS - 1]

# Generator margins, a little wider than the model's own limits because the
# bench moves a beat to the next ingress edge and a strobe to the next core
# edge.
GUARD_BEFORE_PS = model.GUARD_BEFORE_PS + 10 * NS
GUARD_AFTER_PS = model.GUARD_AFTER_PS + 10 * NS


# Channels

def complex_gauss(rng, sigma):
    return complex(rng.gauss(0, sigma), rng.gauss(0, sigma))


def clip12(value):
    return max(-2048, min(2047, round(value)))


class UeChannel:
    """Synthetic SRS channel of one UE with its own seeded PRNG.

    Each receive stream sees a few delayed paths, so the channel varies
    slowly over the band. The two polarizations (ports 0 and 1, ports 2 and
    3) favour one codebook precoder, and their co-phase drifts from one
    occasion to the next, so the best precoder can change. Common phase
    noise walks between occasions with a frequency offset per symbol, and a
    timing drift walks the phase slope over the PRBs."""

    def __init__(self, name, level=None, snr_db=None):
        rng = random.Random(name)
        self.rng = rng
        self.precoder = rng.randrange(model.PRECODERS)
        self.paths = [[(complex_gauss(rng, weight),
                        rng.uniform(0, 3.0 / model.PRBS))
                       for weight in (1.0, 0.5, 0.3)]
                      for _ in range(model.STREAMS)]
        self.scatter = [[(complex_gauss(rng, 0.25),
                          rng.uniform(0, 2.0 / model.PRBS))
                         for _ in range(model.PORTS)]
                        for _ in range(model.STREAMS)]
        self.cross_gain = rng.uniform(0.6, 1.0)
        self.co_phase = rng.uniform(-0.125, 0.125)
        self.frequency = rng.uniform(-0.004, 0.004)
        self.phase = rng.random()
        self.slope = rng.uniform(-0.0015, 0.0015)
        self.snr_db = rng.uniform(18, 28)
        self.level = rng.uniform(0.8, 0.95)
        if level is not None:
            self.level = level
        if snr_db is not None:
            self.snr_db = snr_db
        self.scale = None
        self.symbol = None

    def turn(self, turns):
        """Rotate the co-phase between the polarizations, as when the UE
        turns in the hand."""
        self.co_phase += turns

    def occasion(self, symbol):
        """Samples [prb][stream] of one occasion, each four (I, Q) pairs."""
        rng = self.rng
        if self.symbol is not None:
            elapsed = (symbol - self.symbol) % model.SYMBOL_MODULUS
            self.phase += self.frequency * elapsed + rng.gauss(0, 0.02)
            self.slope += rng.gauss(0, 0.00005)
            self.co_phase += rng.gauss(0, 0.03)
        self.symbol = symbol

        inner = (1j ** (self.precoder % 4)).conjugate()
        cross = (1j ** (self.precoder // 4)).conjugate() * self.cross_gain \
            * cmath.exp(-2j * math.pi * self.co_phase)
        port_gains = (1, inner, cross, cross * inner)
        clean = []
        for prb in FULL_BAND:
            common = cmath.exp(2j * math.pi * (
                self.phase + self.slope * (prb - model.BAND_CENTRE)))
            streams = []
            for stream in range(model.STREAMS):
                gain = sum(amplitude * cmath.exp(-2j * math.pi * prb * delay)
                           for amplitude, delay in self.paths[stream])
                ports = []
                for port in range(model.PORTS):
                    amplitude, delay = self.scatter[stream][port]
                    value = gain * port_gains[port] + amplitude * cmath.exp(
                        -2j * math.pi * prb * delay)
                    ports.append(value * common)
                streams.append(ports)
            clean.append(streams)

        # scale once, so that the first occasion peaks near full range
        if self.scale is None:
            peak = max(max(abs(value.real), abs(value.imag))
                       for streams in clean for ports in streams
                       for value in ports)
            self.scale = self.level * 2047 / peak
        sigma = self.scale * 10 ** (-self.snr_db / 20) / math.sqrt(2)
        samples = []
        for streams in clean:
            rows = []
            for ports in streams:
                row = []
                for value in ports:
                    value = value * self.scale + complex_gauss(rng, sigma)
                    row.append((clip12(value.real), clip12(value.imag)))
                rows.append(tuple(row))
            samples.append(rows)
        return samples


# Lane cases

class LaneCase:

    def __init__(self, name):
        self.name = name
        self.records = []
        self.channels = {}
        self.symbols = 0
        self.since_change = None

    def channel(self, ue, level=None, snr_db=None):
        if ue not in self.channels:
            self.channels[ue] = UeChannel("lane/%s/%d" % (self.name, ue),
                                          level, snr_db)
        return self.channels[ue]

    def add(self, kind, gap, payload=0):
        self.records.append((kind, gap, payload))

    def reset(self, cycles, gap=0):
        self.add(model.LANE_RESET, gap, cycles)
        self.symbols = 0

    def configure(self, config, gap=2):
        self.add(model.LANE_CONFIG, gap, model.config_payload(config))
        self.since_change = 0

    def clear(self, mask, gap=2):
        self.add(model.LANE_CLEAR, gap, mask)
        self.since_change = 0

    def strobe(self, gap=3):
        self.add(model.LANE_STROBE, gap)
        self.symbols += 1
        self.since_change = 0

    def abort(self, cycles, gap):
        self.add(model.LANE_ABORT, gap, cycles)

    def drain(self, gap=0):
        self.add(model.LANE_DRAIN, gap)

    def end(self, gap=1000):
        self.add(model.LANE_END, gap)

    def rows(self, ue, slot, band):
        """All rows of a fresh occasion of ue over band."""
        samples = self.channel(ue).occasion(self.symbols)
        sequence = [(prb, stream) for prb in band
                    for stream in range(model.STREAMS)]
        return [model.Row(ue, samples[prb][stream], slot, prb, stream,
                          first=index == 0, last=index == len(sequence) - 1)
                for index, (prb, stream) in enumerate(sequence)]

    def send(self, rows, gap, first_gap=None):
        for index, row in enumerate(rows):
            row_gap = gap
            if index == 0 and first_gap is not None:
                row_gap = first_gap
            settle = model.LANE_CHANGE_SETTLE_CYCLES
            if row.first and self.since_change is not None:
                row_gap = max(row_gap, settle - self.since_change)
            if self.since_change is not None:
                self.since_change += row_gap + 1
            self.add(model.LANE_ROW, row_gap, row.pack())

    def occasion(self, ue, slot, band, gap, rows=None, first_gap=None):
        """One occasion, cut off after the given number of rows."""
        self.send(self.rows(ue, slot, band)[:rows], gap, first_gap)

    def start(self, config=model.RESET_CONFIG):
        self.reset(40)
        self.configure(config)

    def expect(self):
        return model.run_lane(self.records)


def lane_basic():
    case = LaneCase("basic")
    case.start()
    for _ in range(3):
        case.occasion(17, 2, FULL_BAND, gap=0)
    case.end()
    return case


def lane_capacity():
    case = LaneCase("capacity")
    case.start()
    case.occasion(5, 0, FULL_BAND, gap=0)
    case.occasion(46, 4, FULL_BAND, gap=0)
    case.occasion(5, 0, FULL_BAND, gap=0)
    case.end()
    return case


def lane_slots():
    case = LaneCase("slots")
    ues = {0: 8, 1: 19, 2: 26, 3: 33, 4: 47, 5: 52, 6: 61}
    case.start()

    # UE 8 is 20 dB weaker than the others, so that its score margin falls
    # inside the hysteresis once both UE 8 and UE 33 turn by a quarter
    case.channel(8, level=0.09)
    rounds = ([3, 0, 5, 1, 6, 2, 4], [1, 3, 6, 0, 4, 2, 5], [3, 0, 6])
    count = 0
    for number, order in enumerate(rounds):
        if number == 1:
            case.configure(model.Config(16, 4, 64, 192, 0x40))
            case.clear(1 << 6)
            case.channel(8).turn(0.25)
            case.channel(33).turn(0.25)
        for slot in order:
            for _ in range(count % 3):
                case.strobe()
            case.occasion(ues[slot], slot, SHORT_BAND, gap=2)
            count += 1
    case.end()
    return case


def lane_config_midway():
    case = LaneCase("config_midway")
    case.start()
    case.occasion(51, 5, FULL_BAND, gap=0)

    # the change lands in the middle of the second occasion
    rows = case.rows(51, 5, FULL_BAND)
    case.send(rows[:500], gap=0)
    case.configure(model.Config(64, 8, 96, 128, 64), gap=1)
    case.strobe()
    case.send(rows[500:], gap=0)

    case.occasion(51, 5, FULL_BAND, gap=0)
    case.end()
    return case


def lane_abort_and_restart():
    case = LaneCase("abort_and_restart")
    case.start()
    case.occasion(23, 1, SHORT_BAND, gap=0)
    case.strobe(gap=4)

    # abort five PRBs after a group write
    case.occasion(23, 1, SHORT_BAND, gap=0, rows=4 * 29)
    case.abort(4, gap=5)
    case.occasion(23, 1, SHORT_BAND, gap=0, first_gap=8)

    # a new first row abandons the open occasion
    case.occasion(46, 4, SHORT_BAND, gap=0, rows=4 * 13)
    case.occasion(46, 4, SHORT_BAND, gap=0)
    case.occasion(23, 1, SHORT_BAND, gap=0, rows=4 * 37)
    case.occasion(23, 1, SHORT_BAND, gap=0)

    # reset in mid-occasion, then the first possible row
    case.drain()
    case.strobe(gap=2)
    case.occasion(23, 1, SHORT_BAND, gap=0, rows=4 * 21)
    case.reset(40)
    case.occasion(23, 1, SHORT_BAND, gap=0)
    case.occasion(23, 1, SHORT_BAND, gap=0)
    case.end()
    return case


def lane_faint():
    case = LaneCase("faint")
    case.start()

    # Correlations of a few tens put the detector's leading one in its
    # lowest bits, where the sign handling of a small negative zQ counts.
    case.channel(9, level=0.012, snr_db=0)
    for _ in range(4):
        case.occasion(9, 3, SHORT_BAND, gap=0)
    case.end()
    return case


def lane_abort_tail():
    case = LaneCase("abort_tail")
    case.start()
    case.occasion(61, 6, SHORT_BAND, gap=0)
    case.clear(1 << 6)

    # The abort finds the end of UE 30's occasion still in the row FIFO,
    # with slot 6's first row behind it. The first row takes its pending
    # clear back, so slot 6 starts new afterwards.
    case.occasion(30, 2, SHORT_BAND, gap=0)
    case.occasion(61, 6, SHORT_BAND, gap=0, rows=1)
    case.abort(4, gap=1)
    case.occasion(61, 6, SHORT_BAND, gap=0, first_gap=8)
    case.occasion(30, 2, SHORT_BAND, gap=0)

    # The same on the edge band. The pause before slot 6's first row moves
    # it from behind five of UE 30's rows to an empty FIFO, one position at
    # a time.
    for pause in range(64, 100):
        case.clear(1 << 6)
        case.occasion(30, 2, EDGE_BAND, gap=4)
        case.occasion(61, 6, EDGE_BAND, gap=0, rows=1, first_gap=pause)
        case.abort(4, gap=0)
        case.occasion(61, 6, EDGE_BAND, gap=0, first_gap=8)
    case.end()
    return case


def lane_store_timing():
    case = LaneCase("store_timing")
    case.start()

    # Two slots take turns, so that every start reads the state store. The
    # first occasions write group 0, which the edge band never closes. An
    # edge-band occasion fits the row FIFO, so up to about 100 cycles the
    # pause before a first row is hidden behind the lane's backlog. The
    # longer ones walk the start across the scorer's reads and writes of
    # the occasion before, one cycle at a time.
    slots = ((14, 0), (39, 1))
    for ue, slot in slots:
        case.occasion(ue, slot, SHORT_BAND, gap=0)
    pauses = list(range(0, 100, 10)) + list(range(100, 180))
    for number, pause in enumerate(pauses):
        ue, slot = slots[number % 2]
        case.occasion(ue, slot, EDGE_BAND, gap=0, first_gap=pause)
    case.end()
    return case


# Clears next to a first row

def clear_edges(case, ue, slot):
    """Clears one cycle on either side of a first row of a slot that has
    history. The drain leaves the row FIFO empty, so a first row offered
    right after a clear is taken in the next cycle, and a clear offered
    right after a first row comes in the cycle after its take. These are
    the two cycles next to the one in which a tap's clear reaches the lane,
    since a tap pulses a clear one cycle after the marked row is taken and
    its next first row comes one cycle later at the earliest."""
    case.drain()
    case.add(model.LANE_CLEAR, 0, 1 << slot)
    case.occasion(ue, slot, SHORT_BAND, gap=0)

    rows = case.rows(ue, slot, EDGE_BAND)
    case.drain()
    case.send(rows[:1], gap=0)
    case.add(model.LANE_CLEAR, 0, 1 << slot)
    case.send(rows[1:], gap=0)
    case.occasion(ue, slot, SHORT_BAND, gap=0)


def lane_basic_clears():
    case = lane_basic()
    case.name = "basic_clears"
    case.records.pop()
    clear_edges(case, 17, 2)
    case.end()
    return case


def lane_series():
    """basic_clears, then config_midway after its own reset, in one run. The
    design's bench list holds twelve runs, and config_midway with rows back
    to back (no pauses) had lost its place there, although only it takes a
    next occasion's first row with a new configuration while an occasion
    still runs. The reset returns the lane to its state after power-up but
    for the channel and state stores, which the second part's new slot never
    reads, so each part must give its own words again."""
    first = lane_basic_clears()
    second = lane_config_midway()
    case = LaneCase("series")
    case.records = first.records[:-1]
    case.drain()
    case.records += second.records
    if case.expect() != first.expect() + second.expect():
        raise ValueError("lane/series does not repeat the words of its parts")
    return case


# Slice cases

def map_byte(lane, slot):
    return 0x80 | slot << 4 | lane


def map_registers(entries):
    registers = [0] * 16
    for ue, (lane, slot) in entries.items():
        registers[ue // 4] |= map_byte(lane, slot) << (8 * (ue % 4))
    return registers


def config_tag(start):
    return 1 << model.TAG_KIND | start << model.TAG_START


def packet_header(op, first_register, length):
    return (op << 30 | first_register << 16 | length << 8) << 160


def write_beats(first_register, values, op=model.OP_WRITE):
    beats = []
    data = packet_header(op, first_register, len(values))
    for k, value in enumerate(values[:5]):
        data |= value << (128 - 32 * k)
    beats.append((config_tag(1), data))
    for start in range(5, len(values), 6):
        data = 0
        for k, value in enumerate(values[start:start + 6]):
            data |= value << (160 - 32 * k)
        beats.append((config_tag(0), data))
    return beats


def gain_values(config):
    return [config.phase_gain, config.slope_gain, config.rate_gain,
            config.weight, config.hysteresis]


class SliceCase:

    def __init__(self, name):
        self.name = name
        self.events = []
        self.used = set()
        self.last_cycle = {}
        self.strobes = []
        self.channels = {}
        self.samples = {}

    def channel(self, ue, level=None):
        if ue not in self.channels:
            self.channels[ue] = UeChannel("slice/%s/%d" % (self.name, ue),
                                          level)
        return self.channels[ue]

    def symbols_before(self, time_ps):
        return sum(1 for strobe in self.strobes if strobe < time_ps)

    def in_guard(self, cycle):
        time = model.ingress_time(cycle)
        return any(strobe - GUARD_BEFORE_PS <= time
                   <= strobe + GUARD_AFTER_PS for strobe in self.strobes)

    def beat(self, cycle, tag, data, ue=None, first=False,
             spacing=model.UE_BEAT_SPACING_CYCLES):
        """Place a beat in the first free ingress cycle from cycle on."""
        while cycle in self.used or (first and self.in_guard(cycle)):
            cycle += 1
        if ue is not None:
            previous = self.last_cycle.get(ue)
            if previous is not None and cycle - previous < spacing:
                raise ValueError("UE %d paced too fast" % ue)
            self.last_cycle[ue] = cycle
        self.used.add(cycle)
        self.events.append((model.ingress_time(cycle), model.SLICE_BEAT,
                            tag << 192 | data))
        return cycle

    def packet(self, time_ps, beats):
        cycle = model.ingress_cycle(time_ps)
        for tag, data in beats:
            cycle = self.beat(cycle, tag, data) + 1
        return model.ingress_time(cycle - 1)

    def write(self, time_ps, first_register, values):
        return self.packet(time_ps, write_beats(first_register, values))

    def read(self, time_ps, first_register, length):
        data = packet_header(model.OP_READ, first_register, length)
        return self.packet(time_ps, [(config_tag(1), data)])

    def strobe(self, time_ps):
        time_ps = -(-time_ps // model.CORE_PERIOD_PS) * model.CORE_PERIOD_PS
        self.strobes.append(time_ps)
        self.events.append((time_ps, model.SLICE_STROBE, 0))
        return time_ps

    def core_reset(self, time_ps, length_ps=model.RESET_MIN_PS):
        self.events.append((time_ps, model.SLICE_CORE_RESET, length_ps))
        return time_ps + length_ps

    def ingress_reset(self, time_ps, length_ps=model.RESET_MIN_PS):
        self.events.append((time_ps, model.SLICE_INGRESS_RESET, length_ps))
        return time_ps + length_ps

    def end(self, time_ps):
        self.events.append((time_ps, model.SLICE_END, 0))

    def busy_check(self, time_ps, lane, busy):
        self.events.append((time_ps, model.SLICE_BUSY_CHECK,
                            lane << 1 | int(busy)))

    def occasion(self, ue, time_ps, spacing=model.UE_BEAT_SPACING_CYCLES,
                 beats=(0, BEATS), samples=None, indices=None):
        """Place beats [from, to) of an occasion of ue, or the beats of the
        given indices, each at least spacing ingress cycles after the one
        before, and return the time of the ingress cycle after the last
        beat."""
        cycle = model.ingress_cycle(time_ps)
        if samples is None:
            samples = self.channel(ue).occasion(
                self.symbols_before(model.ingress_time(cycle)))
        self.samples[ue] = samples
        if indices is None:
            indices = range(*beats)
        for index in indices:
            prb, pair = divmod(index, 2)
            first = index == 0
            last = index == BEATS - 1
            tag = (ue << 16 | prb << 7 | pair << 6 | int(first) << 5
                   | int(last) << 4)
            upper = model.pack_samples(samples[prb][2 * pair])
            lower = model.pack_samples(samples[prb][2 * pair + 1])
            previous = self.last_cycle.get(ue)
            if previous is not None:
                cycle = max(cycle, previous + spacing)
            cycle = self.beat(cycle, tag, upper << 96 | lower, ue=ue,
                              first=first, spacing=spacing)
        return model.ingress_time(cycle + 1)

    def wave(self, ues, time_ps, spacing=None, beats=(0, BEATS)):
        """Occasions of several UEs side by side, one beat of each in turn."""
        if spacing is None:
            spacing = max(model.UE_BEAT_SPACING_CYCLES, len(ues))
        start = model.ingress_cycle(time_ps)
        samples = {ue: self.channel(ue).occasion(
            self.symbols_before(model.ingress_time(start))) for ue in ues}
        for index in range(*beats):
            for offset, ue in enumerate(ues):
                self.occasion(ue, model.ingress_time(
                    start + (index - beats[0]) * spacing + offset),
                    spacing=spacing, beats=(index, index + 1),
                    samples=samples[ue])
        return model.ingress_time(max(self.last_cycle[ue] for ue in ues) + 1)

    def sorted_events(self):
        return [(kind, time, payload) for time, kind, payload
                in sorted(self.events, key=lambda event: event[:2])]

    def expect(self):
        model_slice = model.Slice()
        words = model_slice.run(self.sorted_events())
        self.tap_drop_slack = model_slice.tap_drop_slack
        return words


def slice_workload():
    case = SliceCase("workload")
    rng = random.Random("slice/workload/map")
    ues = sorted(rng.sample(range(model.UES), 16))
    rng.shuffle(ues)
    entries = {}
    for lane in range(model.LANES):
        entries[ues[lane]] = (lane, lane % 7)
        entries[ues[8 + lane]] = (lane, (lane + 3) % 7)

    # the second UE is 20 dB weaker than the others
    case.channel(ues[1], level=0.09)

    # configuration and its commit
    case.write(300 * NS, model.REG_PHASE_GAIN,
               gain_values(model.Config(16, 4, 48, 192, 0x20)))
    done = case.write(310 * NS, model.REG_MAP_FIRST, map_registers(entries))
    case.strobe(done + 300 * NS)

    # four waves, each lane busy in every eighth ingress cycle
    start = model.ingress_cycle(done + 500 * NS)
    wave_cycles = BEATS * model.LANES
    for wave in range(4):
        case.strobe(model.ingress_time(start + wave * wave_cycles
                                       + wave_cycles // 2))
    for wave in range(4):
        group = ues[:8] if wave % 2 == 0 else ues[8:]
        if wave == 2:
            case.channel(ues[0]).turn(0.25)
            case.channel(ues[1]).turn(0.25)
        end = case.wave(group, model.ingress_time(start + wave * wave_cycles),
                        spacing=model.LANES)

    done = case.read(end + 600 * NS, model.REG_STATUS, 7)
    case.end(done + 1500 * NS)
    return case


def slice_config():
    case = SliceCase("config")
    entries = {9: (1, 3), 44: (2, 0), 12: (3, 2), 17: (0, 5)}

    # a masked gain, a weight written twice, writes to read-only registers
    case.write(300 * NS, model.REG_PHASE_GAIN,
               [0xABCD0028, 12, 48, 64, 300])
    case.write(310 * NS, model.REG_MAP_FIRST, map_registers(entries))
    case.write(320 * NS, model.REG_FILTER_WEIGHT, [40])
    case.write(330 * NS, model.REG_HYSTERESIS, [300, 0xFF, 0x1234, 0x55])
    case.write(340 * NS, model.REG_ID, [0x12345678])
    case.strobe(700 * NS)
    wave1 = [17, 9, 44, 12]
    wave1_end = case.wave(wave1, 1000 * NS)

    # a strobe after the first beat of a three-beat map write, which moves
    # UE 9 in with beat 1 and UE 44 out with beat 3
    swapped = dict(entries)
    swapped.update({9: (2, 0), 44: (1, 3), 41: (3, 2)})
    del swapped[12]
    beats = write_beats(model.REG_MAP_FIRST, map_registers(swapped)[:12])
    case.packet(2000 * NS, beats[:1])
    case.strobe(2400 * NS)
    case.packet(2700 * NS, beats[1:2])
    case.packet(2900 * NS, beats[2:])
    case.read(3300 * NS, model.REG_MAP_FIRST, 12)

    # lost and bad packets
    case.packet(4000 * NS, write_beats(model.REG_PHASE_GAIN,
                                       [99, 99, 99, 99, 999, 0, 0, 0])[:1])
    case.write(4200 * NS, model.REG_HYSTERESIS, [200])
    case.read(4400 * NS, 30, 4)
    case.packet(4500 * NS, write_beats(model.REG_PHASE_GAIN, [77],
                                       op=0b01))

    # remap right after the last beats, then reads among the results
    remap = case.strobe(wave1_end + 30 * NS)
    done = case.read(remap + 40 * NS, 0, 32)
    case.read(done + 1, model.REG_MAP_FIRST, 8)

    # UE 12 is unmapped now, and UE 17 moves to lane 5 during its occasion
    wave2 = case.wave([17, 9, 44, 41], remap + 200 * NS)
    case.occasion(12, remap + 210 * NS, beats=(0, 10))
    moved = dict(swapped)
    moved[17] = (5, 1)
    case.write(6500 * NS, model.REG_PHASE_GAIN, [56, 12, 64])
    case.write(6510 * NS, model.REG_MAP_FIRST + 4, [map_registers(moved)[4]])
    case.strobe(7700 * NS)

    case.strobe(wave2 + 2000 * NS)
    wave3 = case.wave([17, 9, 44, 41], wave2 + 100 * NS)
    done = case.read(wave3 + 600 * NS, 0, 32)
    case.end(done + 1500 * NS)
    return case


def slice_adjacent():
    case = SliceCase("adjacent")
    entries = {5: (2, 0), 6: (2, 1), 9: (4, 2), 13: (2, 3), 20: (6, 4)}
    case.write(300 * NS, model.REG_MAP_FIRST, map_registers(entries))
    case.strobe(600 * NS)
    case.strobe(2800 * NS)
    case.strobe(7000 * NS)
    case.strobe(11600 * NS)

    # UE 20 restarts its occasion in mid-band
    case.occasion(20, 700 * NS, beats=(0, 104))
    done = case.occasion(20, 0)
    case.occasion(20, done + 200 * NS)

    # UE 9 back to back, three times
    following = 700 * NS
    for _ in range(3):
        following = case.occasion(9, following)

    # UE 6 follows UE 5 on lane 2 in the next ingress cycle
    after = case.occasion(5, 700 * NS)
    case.occasion(13, 2000 * NS, beats=(0, 12))
    if model.ingress_cycle(after) in case.used:
        raise ValueError("UE 6 cannot follow UE 5 directly")
    done = case.occasion(6, after)
    done = case.occasion(13, done + 100 * NS)

    # With the hysteresis far above any score difference, every continuing
    # occasion keeps its slot's stored precoder, so each result shows which
    # precoder the scorer read back as current. UE 10 joins UE 9 on lane 4
    # and follows it 20 to 79 ingress cycles after UE 9's last beat, so that
    # its state read at the start meets the scorer's read of UE 9's state
    # word.
    entries[10] = (4, 5)
    done = case.write(done + 300 * NS, model.REG_HYSTERESIS, [0xFFFF])
    done = case.write(done + 10 * NS, model.REG_MAP_FIRST,
                      map_registers(entries))
    case.strobe(done + 300 * NS)
    done = case.occasion(10, done + 600 * NS,
                         indices=list(range(16)) + [BEATS - 1])
    done += 200 * NS
    pattern = list(range(14)) + [BEATS - 1]
    for delay in range(20, 80):
        case.occasion(9, done, indices=pattern)
        done = case.occasion(10, model.ingress_time(case.last_cycle[9]
                                                    + delay),
                             indices=pattern)
        done += 200 * NS

    done = case.read(done + 600 * NS, model.REG_STATUS, 7)
    case.end(done + 1500 * NS)
    return case


def slice_resets():
    case = SliceCase("resets")
    entries = {2: (0, 1), 11: (1, 0), 27: (4, 6), 50: (7, 3)}
    ues = [2, 11, 27, 50]
    maps = map_registers(entries)
    case.write(300 * NS, model.REG_PHASE_GAIN,
               gain_values(model.Config(48, 8, 40, 56, 200)))
    case.write(310 * NS, model.REG_MAP_FIRST, maps)
    case.strobe(700 * NS)
    case.strobe(3000 * NS)
    done = case.wave(ues, 800 * NS)

    # ingress reset with open occasions and an open packet
    case.wave(ues, done + 100 * NS, beats=(0, 160))
    case.packet(6400 * NS, write_beats(model.REG_PHASE_GAIN,
                                       [1, 2, 3, 4, 5, 6, 7, 8])[:1])
    stop = max(model.ingress_time(cycle) for cycle in case.used)
    release = case.ingress_reset(stop + 150 * NS)
    case.strobe(release + 1500 * NS)
    case.wave([2, 11, 27], release + model.RESET_QUIET_PS)

    # the rest of UE 50's interrupted occasion finds no open occasion
    case.occasion(50, release + model.RESET_QUIET_PS + 3 * NS,
                  beats=(160, 180), samples=case.samples[50])
    done = case.occasion(50, release + 400 * NS)
    case.read(9000 * NS, 0, 32)

    # core reset alone
    case.wave(ues, done + 100 * NS, beats=(0, 260))
    stop = max(model.ingress_time(cycle) for cycle in case.used)
    release = case.core_reset(stop + 150 * NS)
    done = case.write(release + model.RESET_QUIET_PS, model.REG_MAP_FIRST,
                      maps)
    commit = case.strobe(done + 300 * NS)
    done = case.wave(ues, commit + 100 * NS)
    case.occasion(33, commit + 800 * NS, beats=(0, 5))
    case.read(commit + 2500 * NS, 0, 32)

    # both resets together
    case.wave(ues, done + 100 * NS, beats=(0, 260))
    stop = max(model.ingress_time(cycle) for cycle in case.used)
    when = stop + 150 * NS
    case.core_reset(when)
    release = case.ingress_reset(when)
    done = case.write(release + model.RESET_QUIET_PS, model.REG_MAP_FIRST,
                      maps)
    commit = case.strobe(done + 300 * NS)
    done = case.wave(ues, commit + 100 * NS)

    done = case.read(done + 600 * NS, model.REG_STATUS, 7)
    case.end(done + 1500 * NS)
    return case


def slice_handover():
    case = SliceCase("handover")
    entries = {3: (0, 2), 21: (1, 4), 29: (6, 0), 40: (5, 1), 58: (7, 6)}

    # a write that starts above register 23 and leaves it alone
    case.write(300 * NS, model.REG_MAP_FIRST, map_registers(entries))
    case.write(310 * NS, model.REG_MAP_FIRST + 8, [0x00B60000])
    case.strobe(700 * NS)
    first = case.wave([3, 21, 40, 58], 1000 * NS)

    # UE 21, UE 40 and UE 58 follow on at once, UE 58 turned by a quarter,
    # so that its fresh scores stand far from the stored ones. Halfway, a
    # new weight and a map that gives UE 3's slot to UE 27 and puts UE 12
    # beside UE 58 in its slot, which marks that slot while UE 58 is in
    # mid-occasion.
    moved = dict(entries)
    moved.update({3: (0, 4), 27: (0, 2), 12: (7, 6)})
    case.write(first + 500 * NS, model.REG_FILTER_WEIGHT, [160])
    case.write(first + 510 * NS, model.REG_MAP_FIRST, map_registers(moved))
    case.strobe(first + 2000 * NS)
    case.channel(58).turn(0.25)
    second = case.wave([21, 58, 40], first)

    # UE 58 starts new right after its last beat, while the scorer still
    # blends the occasion before with the old weight. UE 27 starts new in
    # UE 3's old slot.
    third = case.wave([58, 27], second)

    # Seven strobes take lane 5's symbol count past 8 before UE 40's third
    # occasion, whose phase prediction spans them.
    for k in range(7):
        last = case.strobe(second + (300 + 100 * k) * NS)
    done = case.occasion(40, last + 50 * NS)

    done = case.read(max(done, third) + 600 * NS, 0, 32)
    case.end(done + 1500 * NS)
    return case


def slice_sparse():
    case = SliceCase("sparse")
    case.write(300 * NS, model.REG_MAP_FIRST,
               map_registers({45: (1, 3), 22: (6, 2), 37: (4, 5), 50: (4, 0),
                              51: (4, 2)}))
    case.write(310 * NS, model.REG_FILTER_WEIGHT, [128])
    case.strobe(700 * NS)

    # Beats go missing as after drops upstream. The first occasion writes
    # group 1 from PRBs 8 and 15 alone, so its stored channel is far from
    # group 0's.
    weak = [index for index in range(BEATS) if not 18 <= index < 30]
    done = case.occasion(45, 1000 * NS, indices=weak)

    # A short occasion right behind it waits for the scorer of the first,
    # and the rows of the next pile up in the lane meanwhile. That backlog
    # runs at the full row rate through group 0's closing row, which is
    # followed by streams 2 and 3 of PRB 8, while group 0 is blended with
    # its stored channel.
    done = case.occasion(45, done, indices=list(range(7)) + [BEATS - 1])
    done = case.occasion(45, done, indices=list(range(16)) + [17, BEATS - 1])

    # Pairs of short occasions, the second starting one ingress cycle later
    # each time, up to well after the scorer has written the first one's
    # state.
    short = list(range(7)) + [BEATS - 1]
    for delay in range(32):
        done = case.occasion(45, done + 300 * NS, indices=short)
        done = case.occasion(45, done + model.ingress_time(5 + delay),
                             indices=short)

    # UE 22's first occasion sends groups 4 to 6 as zero rows in a burst, one
    # beat every ingress cycle, which overflows lane 6's tap. The result does
    # not depend on which zero rows are lost, but closing beats are among
    # them, so the slot's next occasion must start new.
    samples = case.channel(22).occasion(case.symbols_before(done))
    for prb in range(32, 56):
        samples[prb] = [((0, 0),) * model.PORTS] * model.STREAMS
    done = case.occasion(22, done + 300 * NS, indices=range(64),
                         samples=samples)
    done = case.occasion(22, done + 300 * NS, indices=range(64, 112),
                         samples=samples, spacing=1)
    done = case.occasion(22, done + 300 * NS, indices=range(112, BEATS),
                         samples=samples)
    done = case.occasion(22, done)
    done = case.read(done + 600 * NS, model.REG_STATUS, 7)

    # Lane 4 drops the first beat of one occasion of UE 37 and, later, the
    # last beat of another.
    done = case.occasion(37, done + 1000 * NS, indices=HELD_PATTERN)
    done = held_occasions(case, 37, 50, done + 1000 * NS,
                          list(range(5)) + [BEATS - 1])
    paced = case.last_cycle[37] + model.UE_BEAT_SPACING_CYCLES
    opening = case.occasion(37, model.ingress_time(paced), indices=[0])
    case.busy_check(opening + 1200 * NS, 4, False)
    done = case.occasion(37, opening + 1300 * NS,
                         indices=list(range(1, 16)) + [BEATS - 1])
    done = case.occasion(37, done + 1000 * NS, indices=HELD_PATTERN)

    done = held_occasions(case, 37, 51, done + 1000 * NS,
                          list(range(6)) + [BEATS - 1])
    case.busy_check(done + 1200 * NS, 4, True)
    done = case.occasion(37, done + 1300 * NS, indices=HELD_PATTERN)
    case.busy_check(done + 1200 * NS, 4, False)

    done = case.read(done + 1300 * NS, model.REG_STATUS, 7)
    case.end(done + 1500 * NS)
    return case


# Group 0 and group 32, closed in the last two beats
HELD_PATTERN = list(range(16)) + [BEATS - 1]


def held_occasions(case, ue, short_ue, time_ps, indices):
    """A continuing occasion of ue, a two-beat occasion of short_ue right
    behind it on the same lane, then ue's occasion of the given beats, whose
    first row the lane holds until the scorer has finished the continuing
    one.

    The short occasion's rows have left the row FIFO by about 50 ns after
    ue's last beat at the port (10 ns to the lane, at most 24 cycles between
    occasions and 13 for four rows), and since the short occasion cannot end
    before the scorer has scored group 32 and written back the continuing
    occasion's scores, no row behind it starts before about 120 ns. ue's
    fifth beat arrives after 72 ns, so six beats fill the tap and the FIFO's
    12 rows, and every later beat up to 100 ns finds the tap full and is
    dropped, with at least 20 ns to spare on either side."""
    case.occasion(ue, time_ps, indices=HELD_PATTERN)
    last = case.last_cycle[ue]
    case.occasion(short_ue, model.ingress_time(last + 1),
                  indices=[0, BEATS - 1])
    fifth = model.ingress_cycle(model.ingress_time(last)
                                + model.HOLD_CLEAR_PS)
    return case.occasion(ue, model.ingress_time(
        fifth - 4 * model.UE_BEAT_SPACING_CYCLES), indices=indices)


def slice_backlog():
    case = SliceCase("backlog")
    plan = [(45, 1, 16, 7), (12, 2, 24, 5), (30, 5, 16, 7), (51, 6, 24, 5)]
    entries = {ue: (lane, 3) for ue, lane, _, _ in plan}
    case.write(300 * NS, model.REG_MAP_FIRST, map_registers(entries))
    case.write(320 * NS, model.REG_FILTER_WEIGHT, [128])
    case.strobe(700 * NS)

    # Each UE sends a short occasion, a shorter one of a few beats and a
    # third, all back to back. The third's first row waits in the lane until
    # the scorer has finished the first occasion, so the row FIFO fills and
    # row_ready drops while the tap holds both rows of a beat. Every beat
    # must still reach the lane, and none is dropped at the tap. The third
    # stays in groups that the first one wrote, so no stored channel is read
    # before it is written.
    third = list(range(16)) + [BEATS - 1]
    ends = []
    for (ue, _, opening, short), start in zip(plan, (0, 2, 4, 6)):
        done = 1000 * NS + model.ingress_time(start)
        done = case.occasion(ue, done, indices=list(range(opening))
                             + [BEATS - 2, BEATS - 1])
        done = case.occasion(ue, done,
                             indices=list(range(short - 1)) + [BEATS - 1])
        ends.append(case.occasion(ue, done, indices=third))

    done = case.read(max(ends) + 600 * NS, model.REG_STATUS, 7)
    case.end(done + 1500 * NS)
    return case


# Closing rows in a row

def closing_beat(group):
    """The beat that holds a group's closing row: pair 1 of PRB 8g + 7."""
    return 16 * group + 15


def closing_only(groups):
    """Beats of a full-band occasion in which the given groups keep only
    their closing beats. The first beat always stays."""
    lost = {beat for group in groups
            for beat in range(16 * group, closing_beat(group))}
    return [beat for beat in range(BEATS) if beat == 0 or beat not in lost]


# The first beat and every group's closing beat, the last one included
CLOSING_BEATS = closing_only(range(model.GROUPS))

# Upstream sends a UE one beat per 8 ns, and the lane case offers the beat's
# two rows back to back.
LANE_BEAT_CYCLES = 8

# A closing-only occasion that follows another one ends only once the scorer
# has finished the first, several hundred cycles after its own last row, and
# the lane bench wants every row taken within 200 cycles of being offered.
LANE_BURST_SETTLE_CYCLES = 1000


def send_beats(case, rows, beats, first_gap=LANE_BEAT_CYCLES - 2):
    """Rows of the given beats of an occasion at the upstream pace, the
    first beat after first_gap idle cycles."""
    for index, beat in enumerate(beats):
        case.send(rows[2 * beat:2 * beat + 2], 0,
                  first_gap=first_gap if index == 0 else LANE_BEAT_CYCLES - 2)


def lane_lost_groups():
    case = LaneCase("lost_groups")
    case.start()

    # UE 12's second occasion keeps only the closing beats of groups 10 to
    # 17, so nine closing rows follow each other at the upstream pace, and
    # the occasions after it carry the smoothed scores on.
    case.occasion(12, 1, FULL_BAND, gap=0)
    send_beats(case, case.rows(12, 1, FULL_BAND), closing_only(range(10, 18)))
    case.occasion(12, 1, FULL_BAND, gap=0)
    case.occasion(12, 1, FULL_BAND, gap=0)

    # The same at the end of UE 40's band, where eight closing rows in a row
    # end the occasion and its end job follows their group jobs.
    case.occasion(40, 4, FULL_BAND, gap=0)
    send_beats(case, case.rows(40, 4, FULL_BAND), closing_only(range(26, 33)))
    case.occasion(40, 4, FULL_BAND, gap=0)
    case.end()
    return case


# The first beat, the closing beats of groups 0 to 9 and the 8 beats of PRBs
# 80 to 83, whose 16 rows let a new first row abandon the occasion
ABANDONED_BEATS = [0] + [closing_beat(group) for group in range(10)] \
    + list(range(160, 168))


def lane_closing_burst():
    case = LaneCase("closing_burst")
    case.start(model.Config(16, 4, 32, 128, 0x100))
    case.occasion(21, 0, FULL_BAND, gap=0)
    case.occasion(33, 3, FULL_BAND, gap=0)

    # Two occasions of slot 0 that send only their first and closing beats,
    # back to back, and then two of slot 0 and slot 3. Each is followed by a
    # full band, once the scorer has caught up.
    send_beats(case, case.rows(21, 0, FULL_BAND), CLOSING_BEATS)
    send_beats(case, case.rows(21, 0, FULL_BAND), CLOSING_BEATS)
    case.occasion(21, 0, FULL_BAND, gap=0,
                  first_gap=LANE_BURST_SETTLE_CYCLES)
    send_beats(case, case.rows(21, 0, FULL_BAND), CLOSING_BEATS)
    send_beats(case, case.rows(33, 3, FULL_BAND), CLOSING_BEATS)
    case.occasion(33, 3, FULL_BAND, gap=0,
                  first_gap=LANE_BURST_SETTLE_CYCLES)
    case.occasion(21, 0, FULL_BAND, gap=0)

    # A closing-only occasion of slot 0, then one of the same slot whose
    # first closing rows are of high groups that the scorer has yet to read
    # back. Each such row waits until the scorer has taken its group ahead
    # of the lower ones. The first time the second beat closes group 32,
    # the second time beats close groups 28 to 32.
    for high in ([32], range(28, 33)):
        send_beats(case, case.rows(21, 0, FULL_BAND), CLOSING_BEATS,
                   first_gap=LANE_BURST_SETTLE_CYCLES)
        send_beats(case, case.rows(21, 0, FULL_BAND),
                   [0] + [closing_beat(group) for group in high])
    case.occasion(21, 0, FULL_BAND, gap=0,
                  first_gap=LANE_BURST_SETTLE_CYCLES)

    # Slot 3 closes groups 0 to 9 while the scorer is still busy with a
    # closing-only occasion of slot 0, so their jobs are still pending when
    # a new first row of slot 3 abandons the occasion 16 rows after its
    # last closing row. Those jobs must be dropped, or they would add to the
    # sums of the next occasion of slot 3.
    send_beats(case, case.rows(21, 0, FULL_BAND), CLOSING_BEATS,
               first_gap=LANE_BURST_SETTLE_CYCLES)
    send_beats(case, case.rows(33, 3, FULL_BAND), ABANDONED_BEATS)
    case.occasion(33, 3, FULL_BAND, gap=0)
    case.occasion(21, 0, FULL_BAND, gap=0)
    case.occasion(33, 3, FULL_BAND, gap=0)
    case.end()
    return case


# First rows that wait behind a held occasion

# The first beat and the closing beats of groups 0 and 32. The two-beat
# occasion right behind it ends only once the scorer has finished this one,
# so the first row of the next two-beat occasion waits at the head of the
# row FIFO while the first row of the one after it is taken.
WAITING_BEATS = [0, closing_beat(0), BEATS - 1]
HELD_UES = {0: 10, 1: 20, 2: 30, 3: 40}


def held_starts(case, slots, changes=None):
    """Slot 0's waiting occasion, then two-beat occasions of the given
    slots, each first beat right after the last beat before it. changes maps
    the number of one of them to a step taken after its first beat."""
    changes = changes or {}
    send_beats(case, case.rows(HELD_UES[0], 0, FULL_BAND), WAITING_BEATS,
               first_gap=LANE_BURST_SETTLE_CYCLES)
    for number, slot in enumerate(slots):
        rows = case.rows(HELD_UES[slot], slot, FULL_BAND)
        send_beats(case, rows, [0], first_gap=0)
        if number in changes:
            changes[number]()
        send_beats(case, rows, [BEATS - 1])


def changes_after(case):
    case.configure(model.Config(40, 12, 96, 160, 0x20))
    for _ in range(3):
        case.strobe()
    case.clear(1 << 2)


def lane_held_starts():
    case = LaneCase("held_starts")
    case.start()

    # new slots, a different UE each
    held_starts(case, [1, 2, 3])

    # The two-beat occasions wrote only group 32, so the slots start new
    # again. Their first occasions then write groups 0 to 5 and 32, and the
    # second ones give them a phase rate, so that the symbol count at a
    # start moves the predicted phase.
    case.clear(0xF)
    for _ in range(2):
        for slot, ue in HELD_UES.items():
            case.strobe()
            case.occasion(ue, slot, SHORT_BAND, gap=0,
                          first_gap=LANE_BURST_SETTLE_CYCLES)

    # continuing slots, one of them twice in the FIFO
    held_starts(case, [1, 2, 1, 3])

    # A new configuration, three strobes and a clear of slot 2 after slot
    # 2's first row, while that row waits behind slot 1's occasion. They
    # apply from slot 3's occasion on, and the clear only to slot 2's next
    # occasion.
    held_starts(case, [1, 2, 3, 2], changes={1: lambda: changes_after(case)})
    case.end()
    return case


def slice_held_starts():
    case = SliceCase("held_starts")
    case.write(300 * NS, model.REG_MAP_FIRST,
               map_registers({0: (3, 0), 1: (3, 1), 2: (3, 2)}))
    case.strobe(700 * NS)

    # UE 0's occasion of three beats, then two-beat occasions of UE 1 and
    # UE 2, each first beat in the ingress cycle after the last beat before
    # it. UE 2's first row is taken while UE 1's still waits in lane 3's row
    # FIFO behind the end of UE 0's occasion. Nothing is lost, and every
    # result must keep its own UE.
    done = case.occasion(0, 1000 * NS, indices=WAITING_BEATS)
    for ue in (1, 2):
        done = case.occasion(ue, done, indices=[0, BEATS - 1])
    done = case.read(done + 600 * NS, model.REG_STATUS, 7)
    case.end(done + 1500 * NS)
    return case


# When UE 27 follows itself, each of its closing rows for a group that the
# scorer has still to read back from the first occasion waits for that read,
# and the scorer takes that group next. Once the second occasion has caught
# up, the lane takes one closing beat per group job (32 cycles), three times
# slower than the pace, and six beats in the tap and the row FIFO would fill
# in about 100 ns. It catches up near group 15, so its beats up to group
# 17's closing beat come at 8 ingress cycles and the rest every 30 ingress
# cycles (40.7 ns), 8.7 ns a beat more than the scorer needs, which drains
# the backlog of the first few waits.
SAME_SLOT_FAST_BEATS = 19
SAME_SLOT_SPACING_CYCLES = 30


def slice_lost_groups():
    case = SliceCase("lost_groups")
    case.write(300 * NS, model.REG_MAP_FIRST,
               map_registers({14: (2, 1), 27: (5, 0), 48: (5, 6),
                              5: (6, 2)}))
    case.write(310 * NS, model.REG_FILTER_WEIGHT, [128])
    case.strobe(700 * NS)

    # UE 14's second occasion keeps only the closing beats of groups 10 to
    # 17, sent at the upstream pace.
    done = case.occasion(14, 1000 * NS)
    done = case.occasion(14, done, indices=closing_only(range(10, 18)))
    lane_2_end = case.occasion(14, done)

    # UE 5 on lane 6 closes groups 0 to 9 at the pace, so the scorer falls
    # behind, and then abandons the occasion with a two-beat one. The scorer
    # can still be on a job of the abandoned occasion when the short one
    # ends, and the short one's first group job must then start its sums
    # afresh. The short occasion comes one ingress cycle later each round,
    # 9 to 32 cycles after the last beat, which moves its end across the
    # whole of a group job. Each round first rewrites groups 0 to 7 from
    # whole PRBs, because a closing beat alone blends in a small group and
    # the scores would fade below the result's fields within a few rounds.
    done = case.occasion(5, 1000 * NS)
    for delay in range(8, 32):
        done = case.occasion(5, done + 300 * NS,
                             indices=list(range(128)) + [BEATS - 1])
        done = case.occasion(5, done + 300 * NS, indices=ABANDONED_BEATS)
        done = case.occasion(5, done + model.ingress_time(delay),
                             indices=[0, BEATS - 1])
    lane_6_end = done

    # UE 27 and UE 48 share lane 5 and send only their first and closing
    # beats. A continuing closing beat takes the lane 9 cycles, longer than
    # the pace, so one such occasion at the pace leaves a few beats in the
    # tap and the row FIFO. The occasion behind it starts 100 ns later at 8
    # ingress cycles a beat. For UE 48, a slot of its own, the lane keeps up
    # with that while the group jobs of both occasions wait for the scorer.
    follow = 100 * NS
    paced = model.UE_BEAT_SPACING_CYCLES + 2
    done = case.occasion(27, 1000 * NS)
    done = case.occasion(48, done)
    done = case.occasion(27, done + 2500 * NS, indices=CLOSING_BEATS)
    done = case.occasion(27, done + follow, spacing=paced,
                         indices=CLOSING_BEATS[:SAME_SLOT_FAST_BEATS])
    done = case.occasion(27, done, spacing=SAME_SLOT_SPACING_CYCLES,
                         indices=CLOSING_BEATS[SAME_SLOT_FAST_BEATS:])
    done = case.occasion(27, done + 2500 * NS, indices=CLOSING_BEATS)
    done = case.occasion(48, done + follow, spacing=paced,
                         indices=CLOSING_BEATS)

    # a full band of each once the scorer has caught up
    done = case.occasion(48, done + 2500 * NS)
    done = case.occasion(27, done)

    done = case.read(max(done, lane_2_end, lane_6_end) + 600 * NS,
                     model.REG_STATUS, 7)
    case.end(done + 1500 * NS)
    return case


# A last beat and the next first beat both lost

def slice_lost_pair():
    case = SliceCase("lost_pair")
    case.write(300 * NS, model.REG_MAP_FIRST,
               map_registers({37: (4, 5), 51: (4, 2), 50: (4, 0)}))
    case.strobe(700 * NS)
    done = case.occasion(37, 1000 * NS, indices=HELD_PATTERN)
    done = case.occasion(50, done + 1000 * NS, indices=HELD_PATTERN)

    # UE 37's occasion loses its last beat behind the short occasion of
    # UE 51, and UE 50's first beat, sent in the next ingress cycle, finds
    # the tap still full. Lane 4 then takes UE 50's other beats as the rest
    # of UE 37's occasion and gives one result for both, with UE 37's UE.
    done = held_occasions(case, 37, 51, done + 1000 * NS,
                          list(range(6)) + [BEATS - 1])
    opening = case.occasion(50, model.ingress_time(case.last_cycle[37] + 1),
                            indices=[0])
    case.busy_check(opening + 1100 * NS, 4, True)
    done = case.occasion(50, opening + 1200 * NS,
                         indices=list(range(1, 16)) + [BEATS - 1])
    case.busy_check(done + 1200 * NS, 4, False)

    # both slots were cleared, so both UEs start new again
    done = case.occasion(37, done + 1300 * NS, indices=HELD_PATTERN)
    done = case.occasion(50, done + 1000 * NS, indices=HELD_PATTERN)
    done = case.read(done + 600 * NS, model.REG_STATUS, 7)
    case.end(done + 1500 * NS)
    return case


# Results of one UE on two lanes

# The first beat and the whole of group 32: a short occasion whose result
# carries scores, so that two of them tell apart
EDGE_GROUP = [0] + list(range(16 * (model.GROUPS - 1), BEATS))
EDGE_GROUPS = [0] + list(range(16 * (model.GROUPS - 2), BEATS))
# Five beats fit in a tap and a row FIFO, behind an occasion whose end waits
# for the scorer
EDGE_BEATS = [0] + list(range(BEATS - 4, BEATS))

def slice_order():
    case = SliceCase("order")

    # UE 0 and UE 1 on lane 2. UE 0's closing beats keep lane 2's scorer
    # busy for several hundred nanoseconds, and UE 1's short occasion behind
    # them ends there. A strobe then moves UE 1 to lane 6, where its next
    # short occasion ends at once. That result must wait for lane 2's.
    # UE 30 first sends a short occasion on lane 7, so that lane 6's count
    # of last beats differs from its neighbour's when UE 1 moves there.
    start = 300 * NS
    case.write(start, model.REG_MAP_FIRST,
               map_registers({0: (2, 3), 1: (2, 4), 30: (7, 5)}))
    case.strobe(start + 400 * NS)
    case.write(start + 500 * NS, model.REG_MAP_FIRST,
               map_registers({0: (2, 3), 1: (6, 5), 30: (7, 5)}))
    case.occasion(30, start + 450 * NS, indices=EDGE_GROUP)
    done = case.occasion(0, start + 700 * NS, spacing=8,
                         indices=CLOSING_BEATS)
    first = model.ingress_time(case.last_cycle[0] + 1)
    done = case.occasion(1, first, indices=EDGE_GROUP)
    moved = case.strobe(max(first + 105 * NS, done + 30 * NS))
    done = case.occasion(1, moved + 25 * NS, indices=EDGE_GROUPS)

    # UE 20 on lane 3 sends a short occasion and UE 21 on lane 7 its first
    # and closing beats. They swap lanes, so that both UEs wait for their old
    # lanes at once and UE 21's new result, from the idle lane 3, must wait
    # for lane 7's scorer. Both move back once that result has left, with
    # occasions short enough to wait in the lane whole. Each result must
    # leave after the UE's result before it.
    start = done + 3000 * NS
    case.write(start, model.REG_MAP_FIRST,
               map_registers({20: (3, 0), 21: (7, 6)}))
    case.strobe(start + 400 * NS)
    case.write(start + 500 * NS, model.REG_MAP_FIRST,
               map_registers({20: (7, 1), 21: (3, 2)}))
    ends = [case.occasion(ue, start + 700 * NS + offset * 2 * NS,
                          spacing=8, indices=indices)
            for offset, (ue, indices) in enumerate(((20, EDGE_GROUPS),
                                                    (21, CLOSING_BEATS)))]
    moved = case.strobe(max(ends) + 105 * NS)
    case.write(moved + 40 * NS, model.REG_MAP_FIRST,
               map_registers({20: (3, 0), 21: (7, 6)}))
    for offset, ue in enumerate((20, 21)):
        case.occasion(ue, moved + 25 * NS + offset * 2 * NS,
                      indices=EDGE_GROUP)
    moved = case.strobe(moved + 1500 * NS)
    for offset, ue in enumerate((20, 21)):
        done = case.occasion(ue, moved + 25 * NS + offset * 2 * NS,
                             indices=EDGE_BEATS)

    done = case.read(done + 2000 * NS, model.REG_STATUS, 7)
    case.end(done + 1500 * NS)
    return case


def slice_lost_order():
    """lost_pair, then the order case after a core reset, in one run,
    because the design's list holds twelve runs."""
    return joined_case("lost_order", [slice_lost_pair(), slice_order()])


# Results stalled on every lane

STALL_PLAN = [(6, 0), (19, 1), (27, 2), (35, 3), (42, 4), (53, 5), (58, 6),
              (63, 0)]


def stall_rounds(case, start):
    """Eight rounds, one short occasion on every lane in each, a microsecond
    apart, from start on."""
    ues = [ue for ue, _ in STALL_PLAN]
    opening = list(range(32)) + [BEATS - 1]
    for number in range(8):
        indices = opening if number == 0 else HELD_PATTERN
        cycle = model.ingress_cycle(start + number * 1000 * NS)
        for offset, ue in enumerate(ues):
            done = case.occasion(ue, model.ingress_time(cycle + offset),
                                 spacing=model.LANES, indices=indices)
    return done


def slice_stall():
    case = SliceCase("stall")
    entries = {ue: (lane, slot) for lane, (ue, slot) in enumerate(STALL_PLAN)}
    case.write(300 * NS, model.REG_MAP_FIRST, map_registers(entries))
    case.strobe(700 * NS)

    # A bench that holds res_ready low from 1 us after the first beat until
    # 2 us before the last stalls rounds 1 to 5, so the results queue fills
    # to its almost-full mark, every lane then holds a result, and the later
    # results of every lane are dropped and counted.
    done = stall_rounds(case, 1000 * NS)
    done = case.read(done + 600 * NS, model.REG_STATUS, 7)
    case.end(done + 1500 * NS)
    return case


# lanes and slot of UE 0 in stall_order, clear of the stall plan's slots
STALL_ORDER_MOVES = ([1, 2, 0, 4, 5, 7] * 3)[:17]
STALL_ORDER_SLOT = 6


def slice_stall_order():
    """The stall case behind two whole occasions of UE 1, the first on lane
    0 and the second on lane 4, a short one on lane 6, and seventeen moves
    of UE 0 with two-beat occasions."""
    case = SliceCase("stall_order")
    entries = {ue: (lane, slot) for lane, (ue, slot) in enumerate(STALL_PLAN)}
    entries[1] = (0, 1)
    case.write(300 * NS, model.REG_MAP_FIRST, map_registers(entries))
    case.strobe(700 * NS)
    entries[1] = (4, 2)
    case.write(800 * NS, model.REG_MAP_FIRST, map_registers(entries))

    # UE 1's first occasion is the first channel traffic, and a strobe
    # 105 ns into it moves UE 1 to lane 4 from its next occasion on. The
    # bench holds res_ready low from 1 us after that first beat, and a read
    # of the 16 MAP registers then fills the results queue to one word below
    # its almost-full mark (the bench wants STATUS and the counters read only
    # after a stall). UE 1's lane 0 result reaches the mark, so the lane 4
    # one waits in its stage. The stall rounds follow and end the stall, and
    # lane 0's result must leave first. Lanes 0 and 4 drop every result of
    # the stalled rounds.
    first = model.ingress_time(model.ingress_cycle(1000 * NS))
    done = case.occasion(1, first)
    case.strobe(first + 105 * NS)
    case.read(first + 1100 * NS, model.REG_MAP_FIRST, 16)
    entries[1] = (6, 3)
    case.write(done + 1000 * NS, model.REG_MAP_FIRST, map_registers(entries))

    # The first read's words and UE 1's lane 0 result stop the queue, so a
    # second read of the map waits in the readback buffer whole until the
    # stall ends.
    case.read(done + 1500 * NS, model.REG_MAP_FIRST, 16)
    done = case.occasion(1, done)

    # A third move takes UE 1 on to lane 6 with a short occasion, whose
    # result must wait for lane 4's, which waits for lane 0's.
    moved = case.strobe(done + 30 * NS)
    done = case.occasion(1, moved + 25 * NS, indices=EDGE_GROUP)

    # UE 0 then moves seventeen times over five lanes with two-beat
    # occasions, so that the lanes drop some of its results and its order
    # runs span more than sixteen numbers, of which the runs module must free
    # those of the dropped ones.
    entries[MOVING_UE] = (3, STALL_ORDER_SLOT)
    done = case.write(done + 300 * NS, model.REG_MAP_FIRST, map_registers(entries))
    done = case.strobe(done + model.COMMIT_MARGIN_PS) + GUARD_AFTER_PS
    done = moving_occasions(case, STALL_ORDER_MOVES, done,
                            lambda number: TWO_BEATS, STALL_ORDER_SLOT)
    done = stall_rounds(case, done + 1000 * NS)
    done = case.read(done + 600 * NS, model.REG_STATUS, 7)
    case.end(done + 1500 * NS)
    return case


# Order kept without dropping anything

def paced_beats(case, ue, time_ps, indices, spacing_ps):
    """Beats of one occasion of ue, spacing_ps apart from time_ps on (each
    moved to its ingress cycle), and the time of the cycle after the last."""
    samples = case.channel(ue).occasion(case.symbols_before(time_ps))
    for number, index in enumerate(indices):
        done = case.occasion(ue, time_ps + number * spacing_ps,
                             indices=[index], samples=samples)
    return done


TWO_BEATS = [0, BEATS - 1]


def slice_order_held():
    """UE 1's move from lane 1 to lane 5 waits behind a closing-only
    occasion of lane 1. Lane 5 holds UE 1's result meanwhile, and UE 2's
    short occasion on lane 5 ends while it waits. Every result must leave,
    UE 1's two in order, and none may be dropped."""
    case = SliceCase("order_held")
    home = {0: (1, 1), 1: (1, 2), 2: (5, 1)}
    away = {0: (1, 1), 1: (5, 3), 2: (5, 1)}
    start = 300 * NS
    case.write(start, model.REG_MAP_FIRST, map_registers(home))
    case.strobe(start + 400 * NS)
    case.write(start + 500 * NS, model.REG_MAP_FIRST, map_registers(away))

    paced_beats(case, 0, start + 700 * NS, CLOSING_BEATS, 10 * NS)
    first = model.ingress_time(case.last_cycle[0] + 1)
    case.occasion(1, first, indices=TWO_BEATS)
    moved = case.strobe(first + 105 * NS)
    case.occasion(1, moved + 25 * NS, indices=TWO_BEATS)
    done = case.occasion(2, moved + 200 * NS, indices=TWO_BEATS)

    done = case.read(done + 2000 * NS, model.REG_STATUS, 7)
    case.end(done + 1500 * NS)
    return case


# Offsets of the ingress reset from UE 2's second first beat, in ps, across
# the time in which that beat is on its way to lane 6. Release 1.5 lost the
# order at about one offset in five from 21 to 26 ns, and which ones moved
# with the phase of the two clocks at each step, so the steps are short.
ORDER_RESET_OFFSETS = range(19_000, 28_001, 250)


def slice_order_reset():
    """UE 1 moves from lane 2 to lane 6 while its lane 2 result waits for
    lane 2's scorer, and an ingress reset meets UE 2's first beat on lane 6,
    which abandons an open occasion of UE 2, at each offset. UE 1's lane 6
    result must still wait for its lane 2 one."""
    case = SliceCase("order_reset")
    home = {0: (2, 1), 1: (2, 2), 2: (6, 1)}
    away = {0: (2, 1), 1: (6, 3), 2: (6, 1)}
    start = 300 * NS
    case.write(start, model.REG_MAP_FIRST, map_registers(home))
    case.strobe(start + 400 * NS)

    # An occasion of UE 2 abandoned well before the first reset sets STATUS
    # bit 6 for certain. Whether the reset finds UE 2's later abandons
    # counted depends on timing, so COUNT_RESULT_DROP is not read.
    case.occasion(2, start + 700 * NS, indices=[0])
    done = case.occasion(2, start + 1700 * NS, indices=TWO_BEATS)

    start = done + 1000 * NS
    for offset in ORDER_RESET_OFFSETS:
        case.write(start, model.REG_MAP_FIRST, map_registers(home))
        case.strobe(start + 250 * NS)
        case.write(start + 300 * NS, model.REG_MAP_FIRST,
                   map_registers(away))
        paced_beats(case, 0, start + 350 * NS, CLOSING_BEATS, 10 * NS)
        first = model.ingress_time(case.last_cycle[0] + 1)
        case.occasion(1, first, indices=TWO_BEATS)
        moved = case.strobe(first + 105 * NS)
        case.occasion(1, moved + 25 * NS, indices=TWO_BEATS)
        samples = case.channel(2).occasion(case.symbols_before(moved))
        case.occasion(2, model.ingress_time(case.last_cycle[1] + 1),
                      indices=[0, 1, 2], samples=samples)
        case.occasion(2, 0, indices=[0])
        reset = model.ingress_time(case.last_cycle[2]) + offset
        case.ingress_reset(reset)
        start = reset + 1200 * NS

    done = case.read(start, model.REG_STATUS, 4)
    case.end(done + 1500 * NS)
    return case


def slice_lost_order_kept():
    """lost_order's two parts, then order_held, order_reset,
    order_full_holds, order_sweep, order_waits_short, order_waits_pairs and
    order_full_holds_more, each after a core reset, in one run, in the place
    of lost_order in the design's list of twelve runs."""
    parts = [slice_lost_pair(), slice_order(), slice_order_held(),
             slice_order_reset(), slice_order_full_holds()]

    # The later parts each start late in their own time, 1.5 us after the
    # end of the part before, so that they all follow the core resets in
    # order_full_holds' window of 10,000 ingress cycles. With windows of
    # their own, the bench's 200 us watchdog would cut short the 20 us that
    # it waits for missing words, and a failing run would not list them.
    for build in (slice_order_sweep, slice_order_waits_short,
                  slice_order_waits_pairs, slice_order_full_holds_more):
        end = parts[-1].sorted_events()[-1][1]
        parts.append(build(end + 1500 * NS))
    return joined_case("lost_order_kept", parts)


# UE 40 opens the traffic of a stalled case on lane 0 and ends it about
# 4 us after the case's own last beat, so that the bench's stall runs from
# 1 us after its first beat to about 2 us after the case's last one.
STALL_OPENER = 40
STALL_TAIL_PS = 3850 * NS


def stalled_case(name, entries):
    case = SliceCase(name)
    entries = dict(entries)
    entries[STALL_OPENER] = (0, 0)
    case.write(300 * NS, model.REG_MAP_FIRST, map_registers(entries))
    case.strobe(700 * NS)
    first = model.ingress_time(model.ingress_cycle(1000 * NS))
    case.occasion(STALL_OPENER, first, indices=EDGE_GROUP)

    # The bench adds the stall's drops to every STATUS and COUNT_RESULT_DROP
    # word, so the read that fills the results queue takes the map.
    case.read(first + 1100 * NS, model.REG_MAP_FIRST, 16)
    return case, first + 1500 * NS


def end_stalled_case(case, done):
    done = case.occasion(STALL_OPENER, done + STALL_TAIL_PS,
                         indices=EDGE_GROUP)
    done = case.read(done + 600 * NS, model.REG_STATUS, 7)
    case.end(done + 1500 * NS)
    return case


ORDER_MOVES = 12


def slice_order_moves():
    """Twelve UEs each move to the next lane while every old lane holds a
    result at the stalled port, so that twelve moves wait at once. No first
    beat may be dropped."""
    home = {ue: (ue % model.LANES, 1 + ue // model.LANES)
            for ue in range(ORDER_MOVES)}
    away = {ue: ((ue + 1) % model.LANES, 3 + ue // model.LANES)
            for ue in range(ORDER_MOVES)}
    case, start = stalled_case("order_moves", home)
    away[STALL_OPENER] = (0, 0)
    case.write(start - 300 * NS, model.REG_MAP_FIRST, map_registers(away))

    # one UE at a time on each lane, the second UE of a lane right behind
    # the first one's last beat
    done = start
    for moved in (False, True):
        if moved:
            start = case.strobe(done + 1000 * NS) + 25 * NS
        cycle = model.ingress_cycle(start)
        lane_ues = {}
        for ue in range(ORDER_MOVES):
            lane = (away if moved else home)[ue][0]
            lane_ues.setdefault(lane, []).append(ue)
        leaders = [ues[0] for ues in lane_ues.values()]
        for offset, ue in enumerate(sorted(leaders)):
            done = max(done, case.occasion(
                ue, model.ingress_time(cycle + offset), indices=TWO_BEATS))
        for ues in lane_ues.values():
            for before, ue in zip(ues, ues[1:]):
                done = max(done, case.occasion(
                    ue, model.ingress_time(case.last_cycle[before] + 1),
                    indices=TWO_BEATS))
    return end_stalled_case(case, done)


ORDER_TAP_OCCASIONS = 33


def slice_order_taps():
    """UE 5 sends 33 whole occasions back to back on lane 3 while the port
    is stalled. Lane 3 keeps the first result and drops the others, and no
    beat may be lost at its tap."""
    case, start = stalled_case("order_taps", {5: (3, 4)})
    done = start
    for number in range(ORDER_TAP_OCCASIONS):
        done = case.occasion(5, done)
    return end_stalled_case(case, done)


# A UE that moves many times while its oldest result waits

# UE 0's lanes after its first occasion on lane 3. order_many_moves moves it
# sixteen times, the last two to lanes 0 and 7. order_many_moves_short moves
# it 43 times, so that lanes 1, 2, 4, 5 and 6 end more results than they can
# keep while the port is stalled, lane 3 ends one behind its waiting result,
# and lanes 0 and 7 end one each.
MANY_MOVES = [1, 2, 4, 5, 6] * 2 + [1, 2, 4, 5, 0, 7]
MANY_SHORT_MOVES = [1, 2, 4, 5, 6] * 8 + [3, 0, 7]
MOVING_UE = 0
MOVING_SLOT = 1


def moving_occasions(case, lanes, time_ps, beats, slot=None):
    """UE 0's first occasion on its lane, then a move to each of lanes and an
    occasion there, the beats of occasion n being beats(n). Each move is a
    one-register map write and its own strobe, so every occasion starts
    new. UE 0 turns its co-phase by a quarter before each occasion, so that
    each result differs from the one before."""
    channel = case.channel(MOVING_UE)
    done = time_ps
    for number, lane in enumerate([None] + lanes):
        if lane is not None:
            value = map_registers({MOVING_UE: (lane, slot or MOVING_SLOT)})[0]
            written = case.write(done, model.REG_MAP_FIRST, [value])
            done = case.strobe(written + model.COMMIT_MARGIN_PS) \
                + GUARD_AFTER_PS
        channel.turn(0.25)
        done = case.occasion(MOVING_UE, done, indices=beats(number))
    return done


def distinct_results(case, *ues):
    """Refuse a case in which two results of one of ues are equal. Equal
    results would hide a wrong order, and the stall run matches each result
    with the first equal one that it expects."""
    expected = case.expect()
    for ue in ues:
        words = [word for word in expected if word >> 57 == ue]
        if len(set(words)) != len(words):
            raise ValueError("slice/%s repeats a result of UE %d"
                             % (case.name, ue))
    return case


def slice_order_many_moves():
    """UE 0 ends a whole occasion on lane 3 while the port is stalled, then
    moves sixteen times with a whole occasion on each new lane. Its results
    must leave in the order of its occasions, lane 0's before lane 7's."""
    case, start = stalled_case("order_many_moves",
                               {MOVING_UE: (3, MOVING_SLOT)})
    done = moving_occasions(case, MANY_MOVES, start, lambda number: None)
    return distinct_results(end_stalled_case(case, done), MOVING_UE)


def short_moving_beats(number):
    """The first beat, the first number div 4 whole groups and the last
    beat. Two-beat results of a new slot carry no scores, so the groups
    make the results differ where the quarter turns repeat."""
    return [0] + list(range(1, 16 * (number // 4))) + [BEATS - 1]


def slice_order_many_moves_short():
    """The same with short occasions and 43 moves. The lanes that UE 0
    visits again drop the results that they cannot keep, and the results
    that leave must keep its order."""
    case, start = stalled_case("order_many_moves_short",
                               {MOVING_UE: (3, MOVING_SLOT)})
    done = moving_occasions(case, MANY_SHORT_MOVES, start,
                            short_moving_beats)
    return distinct_results(end_stalled_case(case, done), MOVING_UE)


# Moved UEs' results that wait beside their new lane

def short_occasions(case, ues, time_ps, spacing_ps=None):
    """Two-beat occasions of ues, one after another on their lane, each
    first beat in the ingress cycle after the last beat before it or
    spacing_ps after the first beat before it. Returns the time of the last
    first beat."""
    for ue in ues:
        count = len(case.events)
        case.occasion(ue, time_ps, indices=TWO_BEATS)
        first = case.events[count][0]
        if spacing_ps is None:
            time_ps = model.ingress_time(case.last_cycle[ue] + 1)
        else:
            time_ps = first + spacing_ps
    return first


def slice_order_full_holds():
    """UEs 1, 3 and 4 end two-beat occasions on lane 1 behind UE 0's
    closing beats and then move to lane 5, where each ends another while its
    lane 1 result still waits for the scorer. UE 2's two-beat occasion on
    lane 5 ends after them. All eight results must leave, each UE's in
    order, and none may be dropped."""
    case = SliceCase("order_full_holds")
    moved = [1, 3, 4]
    home = {0: (1, 1), 1: (1, 2), 3: (1, 3), 4: (1, 4), 2: (5, 1)}
    away = dict(home)
    away.update({1: (5, 3), 3: (5, 4), 4: (5, 5)})
    start = 300 * NS
    case.write(start, model.REG_MAP_FIRST, map_registers(home))
    case.strobe(start + 400 * NS)
    case.write(start + 500 * NS, model.REG_MAP_FIRST, map_registers(away))

    paced_beats(case, 0, start + 700 * NS, CLOSING_BEATS, 10 * NS)
    first = short_occasions(case, moved,
                            model.ingress_time(case.last_cycle[0] + 1))
    strobe = case.strobe(first + 105 * NS)
    short_occasions(case, moved, strobe + 25 * NS)
    done = case.occasion(2, strobe + 400 * NS, indices=TWO_BEATS)

    done = case.read(done + 2000 * NS, model.REG_STATUS, 7)
    case.end(done + 1500 * NS)
    return case


# Lanes 1 and 2 each end two closing-only occasions, so that the results
# behind them wait about 1.5 us, and three two-beat occasions of UEs that
# then move to lane 5. A lane holds no more than three such occasions behind
# an occasion that waits for the scorer (the tap and the row FIFO take six
# beats), and lane 5 has seven slots, so six UEs move and UE 2 stays.
FULL_HOLDS_LANES = {1: (0, 9, [1, 3, 4]), 2: (5, 10, [6, 7, 8])}
FULL_HOLDS_AWAY = {1: 0, 3: 2, 4: 3, 6: 4, 7: 5, 8: 6}
FULL_HOLDS_ORDER = [1, 6, 3, 2, 7, 4, 2, 8]


def slice_order_full_holds_more(start=300 * NS):
    """Six moved UEs end two-beat occasions on lane 5 while their results
    on lanes 1 and 2 wait for those lanes' scorers, and UE 2, which stays on
    lane 5, ends two among them. Every result must leave, each UE's in
    order, and none may be dropped."""
    case = SliceCase("order_full_holds_more")
    home = {2: (5, 1)}
    for lane, (first_ue, second_ue, moved) in FULL_HOLDS_LANES.items():
        home[first_ue] = (lane, 1)
        home[second_ue] = (lane, 5)
        for slot, ue in enumerate(moved, 2):
            home[ue] = (lane, slot)
    away = dict(home)
    away.update({ue: (5, slot) for ue, slot in FULL_HOLDS_AWAY.items()})
    case.write(start, model.REG_MAP_FIRST, map_registers(home))
    strobe = case.strobe(start + 400 * NS)
    case.write(start + 500 * NS, model.REG_MAP_FIRST, map_registers(away))

    # UE 2's later occasions read its slot's group 0, which this one writes
    case.occasion(2, strobe + GUARD_AFTER_PS, indices=WAITING_BEATS)

    # both old lanes side by side, a nanosecond apart
    firsts = []
    for offset, (first_ue, second_ue, moved) in \
            enumerate(FULL_HOLDS_LANES.values()):
        time_ps = start + 700 * NS + offset * NS
        for ue in (first_ue, second_ue):
            paced_beats(case, ue, time_ps, CLOSING_BEATS, 10 * NS)
            time_ps = model.ingress_time(case.last_cycle[ue] + 1)
        firsts.append(short_occasions(case, moved, time_ps))
    strobe = case.strobe(max(firsts) + 105 * NS)

    # one occasion at a time on lane 5, so that its own scorer keeps up
    short_occasions(case, FULL_HOLDS_ORDER, strobe + 25 * NS, 150 * NS)
    done = model.ingress_time(max(case.last_cycle.values()) + 1)
    done = case.read(done + 2000 * NS, model.REG_STATUS, 7)
    case.end(done + 1500 * NS)
    return case


# A last row held at the tap behind results that wait for their order

# Lane 0's scorer works about 800 ns on UE 0's closing beats, so the two-beat
# results of UEs 1, 3 and 4 there wait that long, and their results on lane 3
# after the move wait for them. UE 2's two-beat occasion then ends on lane 3
# while three results wait beside it, and UE 5's whole occasion follows at
# the pace. Every beat must reach lane 3.
WAITS_OLD_LANE = 0
WAITS_LANE = 3
WAITS_MOVED = [1, 3, 4]


def slice_order_waits_short(start=300 * NS):
    """UEs 1, 3 and 4 end two-beat occasions on lane 0 behind UE 0's closing
    beats, move to lane 3 and end one each there. UE 2's two-beat occasion
    and UE 5's whole occasion follow on lane 3. All nine results must leave,
    each UE's in order, and no beat or result may be dropped."""
    case = SliceCase("order_waits_short")
    home = {0: (WAITS_OLD_LANE, 1), 2: (WAITS_LANE, 1), 5: (WAITS_LANE, 0)}
    home.update({ue: (WAITS_OLD_LANE, slot)
                 for slot, ue in enumerate(WAITS_MOVED, 2)})
    away = dict(home)
    away.update({ue: (WAITS_LANE, slot)
                 for slot, ue in enumerate(WAITS_MOVED, 3)})
    case.write(start, model.REG_MAP_FIRST, map_registers(home))
    case.strobe(start + 400 * NS)
    case.write(start + 500 * NS, model.REG_MAP_FIRST, map_registers(away))

    paced_beats(case, 0, start + 700 * NS, CLOSING_BEATS, 10 * NS)
    first = short_occasions(case, WAITS_MOVED,
                            model.ingress_time(case.last_cycle[0] + 1))

    # The strobe comes 105 ns after UE 4's first beat, inside the cases'
    # 110 ns margin but outside the 100 ns guard window that the model
    # checks, as in order_held, so that the moves act while the lane 0
    # results have most of their wait ahead.
    strobe = case.strobe(first + 105 * NS)

    # Two-beat results of a new slot carry little more than the precoders,
    # so a quarter turn makes each moved UE's two results differ, and a
    # wrong order shows.
    for ue in WAITS_MOVED:
        case.channel(ue).turn(0.25)
    short_occasions(case, WAITS_MOVED, strobe + 25 * NS)
    case.occasion(2, strobe + 400 * NS, indices=TWO_BEATS)
    done = case.occasion(5, model.ingress_time(
        case.last_cycle[2] + model.UE_BEAT_SPACING_CYCLES))

    done = case.read(done + 1000 * NS, model.REG_STATUS, 7)
    case.end(done + 1500 * NS)
    return distinct_results(case, *WAITS_MOVED)


# Each moved UE ends two two-beat occasions on lane 3 while its lane 0 result
# still waits, so that two of its results wait in the results queue at once
# and the later one must stay behind the earlier. Lane 3 takes an occasion
# every 120 ns, which its scorer keeps up with. At 150 ns UE 4's second
# result would arrive after its lane 0 one had left. At 120 ns it arrives
# after UE 1's pair has left, takes a lower entry than UE 4's first and must
# still leave after it, so the order does not follow from the entry numbers.
PAIRS_ORDER = [1, 3, 4, 2, 1, 3, 4]
PAIRS_SPACING_PS = 120 * NS
# Before the move UEs 11, 12 and 13 hold lane 3's slots 3, 4 and 5 and write
# group 0 there, which the moved UEs' second occasions read.
PAIRS_KEEPERS = [11, 12, 13]


def slice_order_waits_pairs(start=300 * NS):
    """UEs 1, 3 and 4 end two-beat occasions on lane 0 behind UE 0's closing
    beats, move to lane 3 and end two each there, UE 2 one among them. All
    fourteen results must leave, each UE's in order, and no beat or result
    may be dropped."""
    case = SliceCase("order_waits_pairs")
    home = {0: (WAITS_OLD_LANE, 1), 2: (WAITS_LANE, 1)}
    home.update({ue: (WAITS_OLD_LANE, slot)
                 for slot, ue in enumerate(WAITS_MOVED, 2)})
    away = dict(home)
    away.update({ue: (WAITS_LANE, slot)
                 for slot, ue in enumerate(WAITS_MOVED, 3)})
    home.update({ue: (WAITS_LANE, slot)
                 for slot, ue in enumerate(PAIRS_KEEPERS, 3)})
    case.write(start, model.REG_MAP_FIRST, map_registers(home))
    strobe = case.strobe(start + 400 * NS)
    case.write(start + 500 * NS, model.REG_MAP_FIRST, map_registers(away))

    # group 0 of the moved UEs' slots on lane 3
    time_ps = strobe + GUARD_AFTER_PS
    for ue in PAIRS_KEEPERS:
        time_ps = case.occasion(ue, time_ps, indices=WAITING_BEATS)

    paced_beats(case, 0, start + 700 * NS, CLOSING_BEATS, 10 * NS)
    first = short_occasions(case, WAITS_MOVED,
                            model.ingress_time(case.last_cycle[0] + 1))
    strobe = case.strobe(first + 105 * NS)

    # a quarter turn before every later occasion of a moved UE
    time_ps = strobe + 25 * NS
    for ue in PAIRS_ORDER:
        if ue in WAITS_MOVED:
            case.channel(ue).turn(0.25)
        time_ps = short_occasions(case, [ue], time_ps) + PAIRS_SPACING_PS
    done = model.ingress_time(max(case.last_cycle.values()) + 1)

    done = case.read(done + 2000 * NS, model.REG_STATUS, 7)
    case.end(done + 1500 * NS)
    return distinct_results(case, *WAITS_MOVED)


# The same on whole occasions with res_ready low. UEs 1, 3 and 4 end one on
# each of two lanes while the port is stalled, then one each on lane 7, so
# that lane 7 holds three results that wait for their order when res_ready
# rises near the end of UE 2's whole occasion there.
STALL_WAITS_FIRST = {1: 0, 3: 1, 4: 2}
STALL_WAITS_SECOND = {1: 4, 3: 5, 4: 6}
STALL_WAITS_LANE = 7
STALL_WAITS_LEAD_PS = 30 * NS
STALL_WAITS_FOLLOW_CYCLES = 4
# The bench lets res_ready rise this long before the last channel beat
BENCH_STALL_END_PS = 2000 * NS


def slice_order_waits_stall():
    """UEs 1, 3 and 4 move twice under a stall with whole occasions, the
    second time all to lane 7. UE 2's whole occasion and UE 5's long one
    follow there as res_ready rises. No beat may be lost at a tap."""
    case = SliceCase("order_waits_stall")
    entries = {ue: (lane, 2) for ue, lane in STALL_WAITS_FIRST.items()}
    entries.update({2: (STALL_WAITS_LANE, 1), 5: (STALL_WAITS_LANE, 0)})
    case.write(300 * NS, model.REG_MAP_FIRST, map_registers(entries))
    case.strobe(700 * NS)

    # The stall starts 1 us after the first channel beat. The read that then
    # fills the results queue takes the map, because the bench adds the
    # stall's drops to every STATUS and COUNT_RESULT_DROP word.
    first = model.ingress_time(model.ingress_cycle(1000 * NS))
    done = case.wave(list(STALL_WAITS_FIRST), first)
    case.read(first + 1100 * NS, model.REG_MAP_FIRST, 16)

    # First move. A quarter turn before each occasion keeps a UE's results
    # apart, as the stall run needs.
    entries.update({ue: (lane, 3) for ue, lane in STALL_WAITS_SECOND.items()})
    written = case.write(done + 1000 * NS, model.REG_MAP_FIRST,
                         map_registers(entries))
    moved = case.strobe(written + model.COMMIT_MARGIN_PS)
    for ue in STALL_WAITS_SECOND:
        case.channel(ue).turn(0.25)
    done = case.wave(list(STALL_WAITS_SECOND), moved + GUARD_AFTER_PS)

    # second move, all to lane 7, and UE 2 behind them
    entries.update({ue: (STALL_WAITS_LANE, slot)
                    for slot, ue in enumerate(STALL_WAITS_SECOND, 3)})
    written = case.write(done + 1000 * NS, model.REG_MAP_FIRST,
                         map_registers(entries))
    done = case.strobe(written + model.COMMIT_MARGIN_PS) + GUARD_AFTER_PS
    for ue in STALL_WAITS_SECOND:
        case.channel(ue).turn(0.25)
        done = case.occasion(ue, done)
    case.occasion(2, done)

    # The bench's stall ends 2 us before the last channel beat, and a whole
    # occasion of UE 5 lasts 4.3 us. So UE 5 sends its beats at the pace up
    # to 2 us after the time at which res_ready is to rise, 30 ns before
    # UE 2's last beat, and then its last beat.
    last = case.last_cycle[2]
    rise = model.ingress_time(last) - STALL_WAITS_LEAD_PS
    final = model.ingress_cycle(rise + BENCH_STALL_END_PS)
    kept = (final - last - STALL_WAITS_FOLLOW_CYCLES) \
        // model.UE_BEAT_SPACING_CYCLES
    done = case.occasion(5, model.ingress_time(
        last + STALL_WAITS_FOLLOW_CYCLES),
        indices=list(range(kept)) + [BEATS - 1])

    done = case.read(done + 1000 * NS, model.REG_STATUS, 7)
    case.end(done + 1500 * NS)
    return distinct_results(case, *STALL_WAITS_FIRST)


# A sweep of one UE's runs, and a lane whose order record holds six tags

# UE 61 leaves its first beat open on lane 2 and then moves sixteen times
# between lanes 3 and 4 with a first beat alone, each of which abandons its
# own first beat there from two moves before. Its runs then span sixteen
# numbers, of which only the first and the last two are live, and the runs
# module sweeps it and renumbers its first run to 14. UE 29 moves with it
# between lanes 6 and 5 at the first thirteen strobes and at the last one,
# so that at the sweep its run 13, a slow occasion, still waits for the
# scorer and its run 14, a short one, waits for run 13.
SWEPT_UE = 61
SWEPT_LANES = [3, 4] * 8
SWEPT_SLOT = 6
PAIRED_UE = 29
PAIRED_LANES = dict(zip(list(range(13)) + [15], [6, 5] * 7))
PAIRED_SLOW_MOVE = 12
# closing beats alone but for group 32, whole, so that the result of a new
# slot carries scores
SLOW_SCORED_BEATS = closing_only(range(model.GROUPS - 1))


def paired_moves(case, time_ps):
    """UE 61's sixteen moves with UE 29's fourteen, each a one-register map
    write of each UE that moves and one strobe, and the time of the cycle
    after the last beat."""
    done = case.occasion(SWEPT_UE, time_ps, indices=[0])
    slow_done = done
    done = case.occasion(PAIRED_UE, done, indices=TWO_BEATS)
    for number, lane in enumerate(SWEPT_LANES):
        moves = {SWEPT_UE: (lane, SWEPT_SLOT)}
        if number in PAIRED_LANES:
            moves[PAIRED_UE] = (PAIRED_LANES[number], 1)
        for ue, entry in moves.items():
            value = map_registers({ue: entry})[ue // 4]
            done = case.write(done, model.REG_MAP_FIRST + ue // 4, [value])
        moved = case.strobe(done + model.COMMIT_MARGIN_PS) + GUARD_AFTER_PS
        done = case.occasion(SWEPT_UE, moved, indices=[0])
        if number not in PAIRED_LANES:
            continue
        if number == PAIRED_SLOW_MOVE:
            # the next moves go on while these beats come
            slow_done = paced_beats(case, PAIRED_UE, done,
                                    SLOW_SCORED_BEATS, 10 * NS)
        else:
            done = case.occasion(PAIRED_UE, done, indices=TWO_BEATS)
    return max(done, slow_done)


def slice_order_sweep(start=300 * NS):
    """The sweep of UE 61 and UE 29's moves beside it, and then a lane 0
    that holds six tags: the results of UEs 13 and 7, which moved there and
    wait for their lane 1 results behind UE 20's closing beats, UE 21's
    closing beats and short occasions of UEs 22, 23 and 13 behind them.
    UE 13's second result on lane 0 belongs to its second run. Every result
    must leave, each UE's in order, and only UE 61's fourteen abandoned
    first beats may count as dropped results."""
    case = SliceCase("order_sweep")
    home = {SWEPT_UE: (2, 1), PAIRED_UE: (5, 1), 20: (1, 1), 13: (1, 2),
            7: (1, 3), 21: (0, 1), 22: (0, 2), 23: (0, 3), 30: (7, 1)}
    case.write(start, model.REG_MAP_FIRST, map_registers(home))
    case.strobe(start + 400 * NS)
    done = paired_moves(case, start + 700 * NS)

    # UEs 13 and 7 move from lane 1 to lane 0 behind UE 20's closing beats
    away = dict(home)
    away.update({SWEPT_UE: (SWEPT_LANES[-1], SWEPT_SLOT), 13: (0, 4),
                 7: (0, 5), PAIRED_UE: (5, 1)})
    case.write(done, model.REG_MAP_FIRST, map_registers(away))
    paced_beats(case, 20, done + 100 * NS, CLOSING_BEATS, 10 * NS)
    first = short_occasions(case, [13, 7],
                            model.ingress_time(case.last_cycle[20] + 1))
    strobe = case.strobe(first + 105 * NS)
    short_occasions(case, [13], strobe + 25 * NS)
    case.occasion(7, model.ingress_time(case.last_cycle[13] + 1),
                  indices=EDGE_GROUP)

    # Lane 0 takes UE 21's closing beats and three short occasions behind
    # them while UE 13's and UE 7's results there still wait. UE 30, which
    # never moves, then sends the last channel beats before the lane 1
    # results leave, so that a run number loaded from another UE's beat
    # would leave UE 7's lane 0 result fenced.
    # UE 13 takes another slot of lane 0 first, since its first occasion
    # there sent no closing beat and so left the slot's groups unwritten.
    # A slot on the same lane is no move, so its occasion stays in run 1.
    time_ps = model.ingress_time(case.last_cycle[7] + 1)
    again = dict(away)
    again[13] = (0, 6)
    case.write(time_ps + 20 * NS, model.REG_MAP_FIRST, map_registers(again))
    paced_beats(case, 21, time_ps, CLOSING_BEATS, 10 * NS)
    strobe = case.strobe(model.ingress_time(case.last_cycle[21] + 1))
    short_occasions(case, [22, 23, 13, 30], strobe + GUARD_AFTER_PS)
    done = model.ingress_time(case.last_cycle[30] + 1)

    done = case.read(done + 1000 * NS, model.REG_STATUS, 7)
    case.end(done + 1500 * NS)
    return case


# Run numbers that wrap

# UE 63 moves around the lanes with an occasion on each, 65 in all, so that
# its run number passes 63 and starts again at 0. Run 63's occasion sends its
# first beat and the closing beats, so that the wrapped run's result waits
# for it. Each map write follows the strobe before it, which makes a move
# about 230 ns. An order tag whose registers start at all ones names UE 63's
# run 63, so a tag taken without an occasion would keep that result waiting
# for good.
WRAP_UE = 63
WRAP_LANES = list(range(model.LANES)) * 8 + [0]
WRAP_HELD_RUN = 63


def slice_order_wrap(start=300 * NS):
    """UE 63's runs 0 to 63 and run 0 again, one occasion each. Every result
    must leave in order, and none may be dropped."""
    case = SliceCase("order_wrap")
    register = WRAP_UE // 4
    channel = case.channel(WRAP_UE)
    time_ps = start
    done = start
    for number, lane in enumerate(WRAP_LANES):
        value = map_registers({WRAP_UE: (lane, MOVING_SLOT)})[register]
        written = case.write(time_ps, model.REG_MAP_FIRST + register, [value])
        strobe = case.strobe(max(written + model.COMMIT_MARGIN_PS, done))
        time_ps = strobe + GUARD_AFTER_PS
        beats = CLOSING_BEATS if number == WRAP_HELD_RUN else TWO_BEATS
        channel.turn(0.25)
        done = case.occasion(WRAP_UE, time_ps, indices=beats)

    done = case.read(done + 1000 * NS, model.REG_STATUS, 7)
    case.end(done + 1500 * NS)
    return case


# More results that wait for their order than the results queue keeps.
# On each old lane A0 and A1, UE 10k's and UE 10k+1's closing-only occasions
# give the scorer about 2 us of group jobs. UE 10k+5's closing-only occasion
# and the two-beat occasions of UEs 10k+2 to 10k+4 follow, and those three
# UEs then move to lanes B0 to B5, where each ends a closing-only occasion of
# its new slot and a two-beat one while its lane A result still waits, and
# UE 40+j ends a two-beat occasion behind them. Twelve results then wait for
# their order at once, six more than the queue's stop for fenced words lets
# in, with res_ready high throughout and no beat lost.
ROOM_OLD_LANES = [0, 1]
ROOM_NEW_LANES = [2, 3, 4, 5, 6, 7]
ROOM_MOVED = [2, 3, 4, 12, 13, 14]
# UE 0's and UE 10's results leave the port about 1.12 us after t0, the
# first beat of UE 0's closing-only occasion, in a simulator run of this
# case with PORTS_PER_CYCLE 2; UE 5 and UE 15 start 40 ns later.
ROOM_SECOND_PS = 1164 * NS
ROOM_SETTLE_PS = 3000 * NS


def slice_order_waits_room(start=300 * NS):
    """Six UEs move from lanes 0 and 1 to lanes 2 to 7 while their lane 0
    and lane 1 results wait behind about 2 us of the scorer's work, and each
    ends two occasions on its new lane, where another UE ends one behind
    them. All 27 results of the move must leave, each UE's in order, and
    none may be dropped, with res_ready high throughout."""
    case = SliceCase("order_waits_room")
    home = {}
    for k, lane in enumerate(ROOM_OLD_LANES):
        for slot in range(6):
            home[10 * k + slot] = (lane, slot)
    for j, lane in enumerate(ROOM_NEW_LANES):
        home[40 + j] = (lane, 0)
    away = dict(home)
    away.update({ue: (lane, 1) for ue, lane in zip(ROOM_MOVED, ROOM_NEW_LANES)})
    case.write(start, model.REG_MAP_FIRST, map_registers(home))
    strobe = case.strobe(start + 400 * NS)

    # every closing beat of the first occasions of the slots that the
    # two-beat occasions read, one UE at a time on each lane, each after the
    # result before it has left
    time_ps = strobe + GUARD_AFTER_PS
    ends = []
    for k in range(len(ROOM_OLD_LANES)):
        done = time_ps
        for ue in (10 * k + 2, 10 * k + 3, 10 * k + 4):
            done = case.occasion(ue, done, indices=CLOSING_BEATS)
            done += ROOM_SETTLE_PS // 2
        ends.append(done)
    for j in range(len(ROOM_NEW_LANES)):
        ends.append(case.occasion(40 + j, time_ps, indices=CLOSING_BEATS))

    # the moves, left pending
    t0 = max(ends) + ROOM_SETTLE_PS // 2
    case.write(t0 - 600 * NS, model.REG_MAP_FIRST, map_registers(away))

    # the old lanes' backlog
    for k in range(len(ROOM_OLD_LANES)):
        done = case.occasion(10 * k, t0, indices=CLOSING_BEATS)
        case.occasion(10 * k + 1, done, indices=CLOSING_BEATS)
    firsts = []
    for k in range(len(ROOM_OLD_LANES)):
        done = case.occasion(10 * k + 5, t0 + ROOM_SECOND_PS,
                             indices=CLOSING_BEATS)
        firsts.append(short_occasions(
            case, [10 * k + 2, 10 * k + 3, 10 * k + 4], done))
    strobe = case.strobe(max(firsts) + 105 * NS)

    # Two-beat results of a new slot carry little more than the precoders,
    # so a quarter turn makes each moved UE's results differ.
    for ue in ROOM_MOVED:
        case.channel(ue).turn(0.25)
    for j, ue in enumerate(ROOM_MOVED):
        done = case.occasion(ue, strobe + 30 * NS, indices=CLOSING_BEATS)
        case.occasion(ue, done, indices=TWO_BEATS)
        case.occasion(40 + j, model.ingress_time(case.last_cycle[ue] + 1),
                      indices=TWO_BEATS)

    done = model.ingress_time(max(case.last_cycle.values()) + 1)
    done = case.read(done + ROOM_SETTLE_PS, model.REG_STATUS, 7)
    case.end(done + 1500 * NS)
    return distinct_results(case, *ROOM_MOVED)


# Channel store reads that meet the filter's writes

def store_retries(case, plan, time_ps):
    """Each UE of plan (UE, lane) sends a new occasion that writes groups 0,
    1 and 32, then continuing occasions of group 0, one beat of group 1 and
    the last beat. The group 1 beat, pair 0 or pair 1, comes 6 to 40
    ingress cycles after group 0's closing beat, so that its first row's
    read of the stored group 1 moves across the filter's writes of group 0
    to each of the four stores about a cycle at a time."""
    opening = list(range(32)) + [BEATS - 1]
    done = time_ps
    for offset, (ue, _) in enumerate(plan):
        done = max(done, case.occasion(ue, time_ps + offset * 2 * NS,
                                       indices=opening))
    for pair in (0, 1):
        for delay in range(6, 41):
            start = done + 300 * NS
            for offset, (ue, _) in enumerate(plan):
                cycle = model.ingress_cycle(start) + offset
                case.occasion(ue, model.ingress_time(cycle),
                              indices=range(16))
                case.occasion(ue, model.ingress_time(case.last_cycle[ue]
                                                     + delay),
                              indices=[16 + pair])
                done = max(done, case.occasion(ue, 0, indices=[BEATS - 1]))
    return done


def slice_retries():
    case = SliceCase("retries")
    plan = [(8, 3), (24, 4), (13, 0), (46, 7)]
    case.write(300 * NS, model.REG_MAP_FIRST,
               map_registers({ue: (lane, 1) for ue, lane in plan}))
    case.strobe(700 * NS)
    done = store_retries(case, plan, 1000 * NS)
    done = case.read(done + 600 * NS, model.REG_STATUS, 7)
    case.end(done + 1500 * NS)
    return case


# One UE's phase rate driven below its range and then read through a frozen
# loop. Its common phase turns back by 0.3 of a turn a symbol, with the
# largest rate gain. At the slice each occasion covers groups 0 to 5 and 32,
# at the lane groups 0 to 2 and 32, enough for the loop to settle.
RATE_FLOOR_UE = 27
RATE_FLOOR_ENTRY = (5, 3)
RATE_FLOOR_FREQUENCY = -0.3
RATE_FLOOR_GAINS = model.Config(16, 4, 255, 32, 0x20)
RATE_FLOOR_FROZEN = RATE_FLOOR_GAINS._replace(phase_gain=0)
RATE_FLOOR_BEATS = list(range(2 * 48)) + list(range(2 * 256, BEATS))
RATE_FLOOR_LANE_BAND = list(range(24)) + list(range(256, 264))
RATE_FLOOR_SPAN = 256
RATE_FLOOR_STROBE_PS = 17 * NS


def lane_rate_floor():
    """slice/rate_floor at the lane's ports: a new occasion, two continuing
    ones a strobe apart that take omega' below -32768, then a phase gain of
    0 and an occasion of the first and last PRB 256 strobes later, whose
    theta_end is the predicted phase."""
    case = LaneCase("rate_floor")
    ue, slot = RATE_FLOOR_UE, RATE_FLOOR_ENTRY[1]
    case.channel(ue).frequency = RATE_FLOOR_FREQUENCY
    case.start(RATE_FLOOR_GAINS)
    case.occasion(ue, slot, RATE_FLOOR_LANE_BAND, gap=2)
    for _ in range(2):
        case.strobe()
        case.occasion(ue, slot, RATE_FLOOR_LANE_BAND, gap=2)
    case.configure(RATE_FLOOR_FROZEN)
    for _ in range(RATE_FLOOR_SPAN):
        case.strobe()
    case.occasion(ue, slot, EDGE_BAND, gap=2)
    case.end()
    return case


def slice_rate_floor(start=300 * NS):
    """A new occasion, then two continuing ones a symbol apart, whose phase
    steps take omega' below -32768, so that it is held at -32768. The phase
    gain is then set to 0, and an occasion of two beats follows 256 symbols
    later. Its loop makes no update, so its theta_end is the predicted
    phase, theta + ((omega * d) >>> 4): one step more in the held omega
    would move it by d / 16 = 16 steps, one step of the result's bits
    15:4."""
    case = SliceCase("rate_floor")
    ue = RATE_FLOOR_UE
    case.channel(ue).frequency = RATE_FLOOR_FREQUENCY
    case.write(start, model.REG_PHASE_GAIN, gain_values(RATE_FLOOR_GAINS))
    case.write(start + 10 * NS, model.REG_MAP_FIRST,
               map_registers({ue: RATE_FLOOR_ENTRY}))
    time_ps = case.strobe(start + 400 * NS) + GUARD_AFTER_PS
    for _ in range(3):
        done = case.occasion(ue, time_ps, indices=RATE_FLOOR_BEATS)
        time_ps = case.strobe(done + 200 * NS) + GUARD_AFTER_PS

    # a phase gain of 0 for the last occasion, committed at the first of
    # the 255 further strobes, which come 17 ns apart
    case.write(time_ps, model.REG_PHASE_GAIN,
               [RATE_FLOOR_FROZEN.phase_gain])
    strobe = time_ps + model.COMMIT_MARGIN_PS + 100 * NS
    for _ in range(RATE_FLOOR_SPAN - 1):
        strobe = case.strobe(strobe) + RATE_FLOOR_STROBE_PS
    done = case.occasion(ue, strobe + GUARD_AFTER_PS, indices=[0, BEATS - 1])
    done = case.read(done + 600 * NS, model.REG_STATUS, 7)
    case.end(done + 1500 * NS)
    return case


# Cases run one after another

# 10,000 ingress cycles are 13,563 ns exactly, so a case moved by a multiple
# of them keeps its beats on their ingress cycles and its strobes on whole
# nanoseconds.
JOIN_CYCLES = 10_000


def joined_case(name, parts):
    """The given slice cases one after another, with a core reset 1 us after
    each part's end record. Each later part is moved to start well after the
    reset, which returns the slice to its state after power-up but for the
    channel stores, which no new occasion reads, so every part must give
    its own words again."""
    case = SliceCase(name)
    expected = []
    end = None
    for part in parts:
        events = part.sorted_events()
        cycles = 0
        if end is not None:
            reset_end = case.core_reset(end + 1000 * NS)
            while events[0][1] + model.ingress_time(cycles) \
                    < reset_end + 2 * model.RESET_QUIET_PS:
                cycles += JOIN_CYCLES
        shift = model.ingress_time(cycles)
        for kind, time_ps, payload in events[:-1]:
            case.events.append((time_ps + shift, kind, payload))
        case.strobes.extend(strobe + shift for strobe in part.strobes)
        expected.extend(part.expect())
        end = events[-1][1] + shift
    case.end(end)
    if case.expect() != expected:
        raise ValueError("slice/%s does not repeat the words of its parts"
                         % name)
    return case


def slice_series():
    return joined_case("series", [slice_config(), slice_handover(),
                                  slice_resets(), slice_retries()])


# At the slice, UE 23's joined occasions close group 10 twice (channel store
# address 76 of lane 2) and UE 58's close group 29 twice, over the full band
# at the upstream pace. Upstream never sends the lost beats, so nothing is
# dropped or cleared in the slice, and both slots continue throughout.
SLICE_JOINED = ((23, 2, 2, 10), (58, 5, 5, 29))


def slice_joined_groups():
    case = SliceCase("joined_groups")
    case.write(300 * NS, model.REG_MAP_FIRST,
               map_registers({ue: (lane, slot)
                              for ue, lane, slot, group in SLICE_JOINED}))
    case.write(310 * NS, model.REG_FILTER_WEIGHT, [255])
    case.strobe(700 * NS)

    start = 1000 * NS
    for ue, lane, slot, group in SLICE_JOINED:
        done = case.occasion(ue, start)
    for cut in JOINED_CUTS:
        start = done + 300 * NS
        for ue, lane, slot, group in SLICE_JOINED:
            closing = closing_beat(group)
            case.occasion(ue, start, indices=range(closing + 1))
            done = case.occasion(ue, start,
                                 indices=range(closing - cut, BEATS))
    start = done + 300 * NS
    for ue, lane, slot, group in SLICE_JOINED:
        done = case.occasion(ue, start)
    done = case.read(done + 1000 * NS, model.REG_STATUS, 7)
    case.end(done + 1500 * NS)
    return case


def slice_backlog_groups():
    """backlog, then lost_groups after a core reset, in one run. The design's
    list holds twelve runs and lost_groups had no place in it, so a release,
    which runs the list alone, never sent the closing rows in a row at the
    slice's ports."""
    return joined_case("backlog_groups", [slice_backlog(), slice_lost_groups()])


def slice_backlog_joined():
    """backlog_groups' two parts, then held_starts, joined_groups,
    order_wrap, rate_floor and order_waits_room, each after a core reset, in
    one run, in the place of backlog_groups in the design's list of twelve
    runs. Neither of the next two parts had a place of its own, so a release
    would never send two first rows into one lane's row FIFO or the joined
    occasions at the slice's ports. The last three are here because
    lost_order_kept has no room left below the bench's watchdog, and series
    is a locked case; order_waits_room needs res_ready high throughout,
    which this run keeps."""
    parts = [slice_backlog(), slice_lost_groups(), slice_held_starts(),
             slice_joined_groups()]

    # order_wrap, rate_floor and order_waits_room start late in their own
    # time, each 1.5 us after the end of the part before, so that they follow
    # the core resets in joined_groups' window of 10,000 ingress cycles
    for build in (slice_order_wrap, slice_rate_floor, slice_order_waits_room):
        end = parts[-1].sorted_events()[-1][1]
        parts.append(build(end + 1500 * NS))
    return joined_case("backlog_joined", parts)


# Score reads across the filter's writes

# The scorer takes a group job 9 cycles after the group's closing row starts
# and reads stream s back 1 + 7s cycles later, and the filter writes stream s
# of a group 5 + s cycles after its closing row starts. A closing row of
# group 1 that starts 5 + 6s cycles after group 0's therefore writes stream s
# in the cycle in which the scorer asks for group 0's stream s (11, 17 and 23
# cycles for streams 1 to 3), and that read must wait a cycle. The offsets
# cover those cycles with room on either side.
READBACK_OFFSETS = range(32)
READBACK_SLOTS = ((3, 1), (28, 4), (45, 6))

# A pause that empties the row FIFO, so that a closing beat offered after it
# starts as soon as it is taken
READBACK_SETTLE_CYCLES = 40


def lane_readback_sweep():
    """New occasions of PRBs 0 to 7, the closing beat of group 1 and the
    last beat. Group 1's closing beat is offered 0 to 31 cycles after group
    0's has been taken, for three UEs in turn at each offset. A clear before
    each occasion keeps it new, so its scores are the plain sums, which the
    whole group 0 dominates, and a stream of group 0 that the scorer loses
    or takes from another address shows in the result."""
    case = LaneCase("readback_sweep")
    case.start()
    for offset in READBACK_OFFSETS:
        for ue, slot in READBACK_SLOTS:
            rows = case.rows(ue, slot, FULL_BAND)
            case.clear(1 << slot)
            case.send(rows[:30], 0)
            case.send(rows[30:32], 0, first_gap=READBACK_SETTLE_CYCLES)
            case.send(rows[62:64], 0, first_gap=offset)
            case.send(rows[-2:], 0, first_gap=LANE_BEAT_CYCLES - 2)
    case.end()
    return case


# Occasions joined by lost beats

# A continuing occasion sends its beats up to the closing beat of group g and
# loses the rest, its last beat among them. The UE's next occasion loses its
# first beat and starts again 0 to 5 beats before that closing beat (the
# pair-1 beat of PRB 8g + 7 down to the pair-0 beat of PRB 8g + 5), so the
# lane takes it as the rest of the first and closes group g twice, a few
# rows apart. The rows of group g between the two closes must correlate
# against the first write, the second write must blend into it, and the
# scorer must read the first write back before the second. Every occasion
# keeps only groups 0, 1 and 30 to 32, so that the case fits beside the
# others in one run, and the slot's first occasion writes all of them.
JOINED_BAND = list(range(16)) + list(range(240, model.PRBS))
JOINED_CUTS = range(6)
JOINED_SLOTS = ((23, 2, 0), (58, 5, 31))
JOINED_CONFIG = model.Config(16, 4, 32, 255, 0x100)


def joined_rows(case, ue, slot, group, cut):
    """Rows of the first occasion up to group's closing beat, then those of
    the next occasion from cut beats before that beat to its last."""
    closing = JOINED_BAND.index(8 * group + 7) * 2 + 1
    first = case.rows(ue, slot, JOINED_BAND)[:2 * closing + 2]
    second = case.rows(ue, slot, JOINED_BAND)[2 * (closing - cut):]
    return first + second


def lane_joined_groups():
    case = LaneCase("joined_groups")
    case.start(JOINED_CONFIG)
    for ue, slot, group in JOINED_SLOTS:
        case.occasion(ue, slot, JOINED_BAND, gap=0)

    # at the upstream pace, then once more with the closest cut at the rate
    # that row_ready allows
    for cut in JOINED_CUTS:
        for ue, slot, group in JOINED_SLOTS:
            rows = joined_rows(case, ue, slot, group, cut)
            send_beats(case, rows, range(len(rows) // 2))
    for ue, slot, group in JOINED_SLOTS:
        case.send(joined_rows(case, ue, slot, group, 0), 0)
    for ue, slot, group in JOINED_SLOTS:
        case.occasion(ue, slot, JOINED_BAND, gap=0)
    case.end()
    return case


def lane_lost_groups_readback():
    """lost_groups, then readback_sweep, joined_groups, held_starts and
    rate_floor, each after its own reset, in one run, in the place of
    lost_groups in the design's list of twelve runs. The reset leaves only
    the channel and state stores, which the later parts' new slots never
    read, so each part must give its own words again."""
    parts = [lane_lost_groups(), lane_readback_sweep(), lane_joined_groups(),
             lane_held_starts(), lane_rate_floor()]
    case = LaneCase("lost_groups_readback")
    expected = []
    for part in parts:
        if case.records:
            case.drain()
        case.records += part.records[:-1]
        expected += part.expect()
    case.records.append(parts[-1].records[-1])
    if case.expect() != expected:
        raise ValueError("lane/lost_groups_readback does not repeat the words"
                         " of its parts")
    return case


LANE_CASES = [lane_basic, lane_capacity, lane_slots, lane_config_midway,
              lane_abort_and_restart, lane_faint, lane_abort_tail,
              lane_store_timing, lane_lost_groups, lane_closing_burst]
SLICE_CASES = [slice_workload, slice_config, slice_adjacent, slice_resets,
               slice_handover, slice_sparse, slice_backlog,
               slice_lost_groups]

# cases for the lost-beat combinations, the exact clear, the stall and
# the joined runs
LANE_CASES += [lane_basic_clears, lane_series]
SLICE_CASES += [slice_lost_pair, slice_stall, slice_series,
                slice_backlog_groups]

# results of one UE on two lanes
SLICE_CASES += [slice_order, slice_lost_order, slice_stall_order]

# the scorer's reads across the filter's writes
LANE_CASES += [lane_readback_sweep, lane_lost_groups_readback]

# first rows that wait behind an occasion held for the scorer, and groups
# closed twice in an occasion joined by lost beats
LANE_CASES += [lane_held_starts, lane_joined_groups]
SLICE_CASES += [slice_held_starts, slice_joined_groups, slice_backlog_joined]

# order kept without a dropped beat, occasion or result, and across an
# ingress reset
SLICE_CASES += [slice_order_held, slice_order_reset, slice_lost_order_kept,
                slice_order_moves, slice_order_taps]

# order kept however often a UE moves, and the results of moved UEs that
# wait beside their new lane with res_ready high
SLICE_CASES += [slice_order_many_moves, slice_order_many_moves_short,
                slice_order_full_holds, slice_order_full_holds_more]

# a sweep of a UE's runs, and six tags in one lane's order record
SLICE_CASES += [slice_order_sweep]

# a last row held at the tap behind results that wait for their order
SLICE_CASES += [slice_order_waits_short, slice_order_waits_stall]

# two results of one moved UE from one lane waiting at once
SLICE_CASES += [slice_order_waits_pairs]

# a UE's run numbers wrapping
SLICE_CASES += [slice_order_wrap]

# the phase rate held at the bottom of its range
LANE_CASES += [lane_rate_floor]
SLICE_CASES += [slice_rate_floor]

# more results waiting for their order than the results queue keeps
SLICE_CASES += [slice_order_waits_room]


def lane_cycles(records):
    """Rough length of a lane case: a row takes its gap and transfer, and
    the lane takes at most three rows in 11 cycles."""
    cycles = 0
    for kind, gap, payload in records:
        if kind == model.LANE_ROW:
            cycles += max(gap + 1, 11 / 3)
        elif kind in (model.LANE_ABORT, model.LANE_RESET):
            cycles += gap + payload
        else:
            cycles += gap + 1
    return round(cycles)


def write_lines(path, lines):
    with open(path, "w") as out:
        for line in lines:
            out.write(line + "\n")


def main():
    for build in LANE_CASES:
        case = build()
        words = case.expect()
        folder = os.path.join(CASES, "lane", case.name)
        os.makedirs(folder, exist_ok=True)
        write_lines(os.path.join(folder, "events.hex"),
                    [model.format_lane_record(*record)
                     for record in case.records])
        write_lines(os.path.join(folder, "expect.hex"),
                    ["%016x" % word for word in words])
        rows = sum(1 for record in case.records
                   if record[0] == model.LANE_ROW)
        print("lane/%-18s %6d records %5d rows %3d results %6d cycles"
              % (case.name, len(case.records), rows, len(words),
                 lane_cycles(case.records)))

    for build in SLICE_CASES:
        case = build()
        events = case.sorted_events()
        if events[0][1] < 300 * NS or events[-1][0] != model.SLICE_END:
            raise ValueError("slice/%s starts too early or has no end"
                             % case.name)
        words = case.expect()
        folder = os.path.join(CASES, "slice", case.name)
        os.makedirs(folder, exist_ok=True)
        write_lines(os.path.join(folder, "events.hex"),
                    [model.format_slice_record(*event) for event in events])
        write_lines(os.path.join(folder, "expect.hex"),
                    ["%016x" % word for word in words])
        slack_path = os.path.join(folder, "tap_slack.hex")
        if case.tap_drop_slack:
            write_lines(slack_path, ["%04x" % case.tap_drop_slack])
        elif os.path.exists(slack_path):
            os.remove(slack_path)
        beats = sum(1 for event in events if event[0] == model.SLICE_BEAT)
        results = sum(1 for word in words if not word >> 63)
        print("slice/%-17s %6d records %5d beats %3d results %3d readback"
              " %6.2f us" % (case.name, len(events), beats, results,
                             len(words) - results, events[-1][1] / US))
    return 0


if __name__ == "__main__":
    sys.exit(main())
