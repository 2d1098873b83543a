"""Unit tests of the reference model against hand-worked values."""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tpmi_model as model  # noqa: E402


def header(op, first_register, length):
    return (op << 30 | first_register << 16 | length << 8) << 160


def config_tag(start):
    return 1 << 23 | start << 22


class ArithmeticTest(unittest.TestCase):

    def test_rotator_table(self):
        self.assertEqual(model.COS_TABLE[0], 511)
        self.assertEqual(model.SIN_TABLE[0], 0)
        # 511 cos(45 deg) = 361.33
        self.assertEqual(model.COS_TABLE[32], 361)
        self.assertEqual(model.SIN_TABLE[32], 361)
        # 511 cos(67.5 deg) = 195.55, 511 sin(67.5 deg) = 472.10
        self.assertEqual(model.COS_TABLE[48], 196)
        self.assertEqual(model.SIN_TABLE[48], 472)
        # 511 cos(88.59 deg) = 12.54
        self.assertEqual(model.COS_TABLE[63], 13)
        self.assertEqual(model.SIN_TABLE[63], 511)

    def test_rotator_quadrants(self):
        self.assertEqual(model.rotator(0x0000), (511, 0))
        self.assertEqual(model.rotator(0x2000), (361, 361))
        self.assertEqual(model.rotator(0x4000), (0, 511))
        self.assertEqual(model.rotator(0x8000), (-511, 0))
        self.assertEqual(model.rotator(0xC000), (0, -511))
        # low byte of the phase is dropped
        self.assertEqual(model.rotator(0x40FF), (0, 511))

    def test_derotation(self):
        # (-511000 + 256) / 512 = -997.55, rounded toward minus infinity
        self.assertEqual(model.derotate([(1000, 0)], 0x4000), [(0, -998)])
        # (511000 + 256) / 512 = 998.55
        self.assertEqual(model.derotate([(0, 1000)], 0), [(0, 998)])
        # 2 * 2047 * 361 / 512 = 2886.6 saturates
        self.assertEqual(model.derotate([(2047, 2047)], 0x2000), [(2047, 0)])
        self.assertEqual(model.derotate([(-2048, -2048)], 0x2000),
                         [(-2048, 0)])

    def test_correlation(self):
        derotated = [(100, 20), (-3, 4), (0, 0), (7, -1)]
        reference = [(10, -2), (5, 5), (127, 127), (-1, 3)]
        # zI = 1000 - 40 - 15 + 20 + 0 - 7 - 3 = 955
        # zQ = 200 + 200 + 20 + 15 + 0 + 1 - 21 = 415
        self.assertEqual(model.correlate(derotated, reference), (955, 415))

    def test_phase_detector(self):
        self.assertEqual(model.phase_error(0, 0), 0)
        self.assertEqual(model.phase_error(-5, 3), 2047)
        self.assertEqual(model.phase_error(-5, 0), 2047)
        self.assertEqual(model.phase_error(-5, -3), -2047)
        # 1000 | 100 = 1004, highest bit 9: zQ << 1
        self.assertEqual(model.phase_error(1000, 100), 200)
        self.assertEqual(model.phase_error(0, -1), -1024)
        self.assertEqual(model.phase_error(1, 0), 0)
        # 63872 has its highest bit at 15: zQ >>> 5
        self.assertEqual(model.phase_error(0, 63872), 1996)
        self.assertEqual(model.phase_error(3 << 20, -(1 << 20)), -512)
        self.assertEqual(model.phase_error(1 << 21, -1), -1)

    def test_filter(self):
        self.assertEqual(model.group_average(1000), 8)
        # (-1000 + 64) / 128 = -7.31
        self.assertEqual(model.group_average(-1000), -8)
        self.assertEqual(model.group_average(20000), 127)
        self.assertEqual(model.group_average(-20000), -128)
        # 10 + (32 * 40 + 128) / 256 = 10 + 5.5
        self.assertEqual(model.blend(10, 50, 32), 15)
        # 10 + (32 * -60 + 128) / 256 = 10 - 7
        self.assertEqual(model.blend(10, -50, 32), 3)
        self.assertEqual(model.blend(-128, 127, 255), 126)
        self.assertEqual(model.blend(100, 100, 200), 100)

    def test_precoder_powers(self):
        # c1 = j c0, c3 = j c2: u = -j (precoder 3) sums all four ports
        group = [[(10, 0), (0, 10), (10, 0), (0, 10)]]
        powers = model.precoder_powers(group)
        self.assertEqual(powers[3], 40 * 40)
        self.assertEqual(powers[0], 20 * 20 + 20 * 20)
        self.assertEqual(powers[1], 0)
        # v = -1 cancels the second polarization
        self.assertEqual(powers[11], 0)
        self.assertEqual(model.best_index(powers), 3)

    def test_choice_and_hysteresis(self):
        scores = [0] * 16
        scores[5] = 1000 * 256
        scores[2] = 1200 * 256
        scores[9] = 1100 * 256
        self.assertEqual(model.choose_precoder(scores, 5, 256, False), (5, 2))
        self.assertEqual(model.choose_precoder(scores, 5, 100, False), (2, 9))
        self.assertEqual(model.choose_precoder(scores, 5, 256, True), (2, 9))
        self.assertEqual(model.choose_precoder(scores, 5, 200, False), (5, 2))
        # lowest index on a tie
        self.assertEqual(model.choose_precoder([7] * 16, 4, 0, True), (0, 1))
        self.assertEqual(model.choose_precoder([7] * 16, 4, 0, False), (4, 0))

    def test_phase_prediction(self):
        # omega -320 over 4 symbols is -1280 / 16 = -80
        self.assertEqual(model.predict_phase(0xFFF0, -320, 4), 0xFFA0)
        self.assertEqual(model.predict_phase(0x0010, 100, 1), 0x0016)
        self.assertEqual(model.predict_phase(0x0000, -1, 1), 0xFFFF)

    def test_rate_update(self):
        # 0x0010 - 0xFFF0 is +32 across the wrap
        self.assertEqual(model.rate_update(7, 0xFFF0, 0x0010, 32), 11)
        self.assertEqual(model.rate_update(7, 0x0010, 0xFFF0, 32), 3)
        self.assertEqual(model.rate_update(32767, 0, 0x7FFF, 255), 32767)
        self.assertEqual(model.rate_update(-32768, 0, 0x8000, 255), -32768)

    def test_result_word(self):
        word = model.result_word(ue=9, chosen=3, runner_up=12,
                                 chosen_score=0x4000000,
                                 runner_score=0x1238000, theta=0xABCD,
                                 tau=-16, first=True)
        expected = (9 << 57 | 3 << 53 | 12 << 49 | 0x800 << 37
                    | 0x247 << 25 | 0xABC << 13 | 0xFFF << 1 | 1)
        self.assertEqual(word, expected)
        self.assertEqual(model.readback_word(5, 0x100), 0x8000000500000100)


class LaneTest(unittest.TestCase):

    def full_band(self, samples):
        return [(prb, stream, samples) for prb in range(model.PRBS)
                for stream in range(model.STREAMS)]

    def test_silent_new_occasion(self):
        lane = model.Lane()
        word = lane.occasion(21, 3, self.full_band([(0, 0)] * 4))
        self.assertEqual(word, 21 << 57 | 1 << 49 | 1)
        self.assertTrue(lane.slots[3].valid)

    def test_loop_delay(self):
        lane = model.Lane()
        lane.configure(model.Config(phase_gain=32, slope_gain=16,
                                    rate_gain=32, weight=32, hysteresis=256))
        state = lane.slots[0]
        state.valid = True
        state.channel = [[[(64, 0)] * 4 for _ in range(4)]
                         for _ in range(model.GROUPS)]
        samples = [(0, 1000), (0, 0), (0, 0), (0, 0)]
        trace = []
        for stream in range(4):
            lane.accept(model.Row(7, samples, 0, 0, stream,
                                  first=stream == 0))
            trace.append((lane.open.theta, lane.open.tau))
        # rows 0 to 2 use theta0: e = 1996, dtheta = 3992,
        # dtau = 1996 * (16 * -132) / 4096 = -1029.2
        self.assertEqual(trace[:3], [(3992, -1030), (7984, -2060),
                                     (11976, -3090)])
        # row 3 uses row 0's update: phi = 3992 + 8497 = 12489, table 48,
        # y = (922, 383), z = (59008, 24512), e = 766
        self.assertEqual(trace[3], (13508, -3485))

    def test_clear_and_abandon(self):
        lane = model.Lane()
        band = self.full_band([(300, -200), (0, 50), (-70, 0), (5, 5)])
        self.assertEqual(lane.occasion(4, 1, band) & 1, 1)
        self.assertEqual(lane.occasion(4, 1, band) & 1, 0)
        lane.clear(1 << 1)
        lane.accept(model.Row(4, band[0][2], 1, 0, 0, first=True))
        self.assertEqual(lane.occasion(4, 1, band) & 1, 1)
        self.assertEqual(lane.dropped, 1)


class LaneCaseTest(unittest.TestCase):

    def records(self, clear_before):
        """Two occasions of UE 4 in slot 1, with a clear of slot 1 in the
        record right before or right after the second one's first row."""
        band = [(prb, stream, ((100, 20),) * 4) for prb in (0, 263)
                for stream in range(4)]
        rows = []
        for index, (prb, stream, samples) in enumerate(band):
            row = model.Row(4, samples, 1, prb, stream, first=index == 0,
                            last=index == len(band) - 1)
            rows.append((model.LANE_ROW, 0, row.pack()))
        clear = (model.LANE_CLEAR, 0, 1 << 1)
        second = rows[:1] + [clear] + rows[1:]
        if clear_before:
            second = [clear] + rows
        return rows + [(model.LANE_DRAIN, 0, 0)] + second

    def test_clear_next_to_first_row(self):
        # a clear in the cycle before a first row reaches it, one in the
        # cycle after it waits for the slot's next first row
        self.assertEqual([word & 1 for word in
                          model.run_lane(self.records(True))], [1, 1])
        self.assertEqual([word & 1 for word in
                          model.run_lane(self.records(False))], [1, 0])

    def test_strobe_before_first_row(self):
        records = self.records(True)
        records[9] = (model.LANE_STROBE, 0, 0)
        with self.assertRaises(model.TimingHazard):
            model.run_lane(records)


class SliceTest(unittest.TestCase):

    def test_write_commit_read(self):
        dut = model.Slice()
        time = 300_000
        data = header(model.OP_WRITE, 1, 2) | 0xABCD0028 << 128 | 7 << 96
        dut.beat(time, config_tag(1), data)
        data = header(model.OP_READ, 0, 3)
        dut.beat(time + 2000, config_tag(1), data)
        dut.strobe(time + 500_000)
        dut.beat(time + 800_000, config_tag(1), data)
        self.assertEqual(dut.words, [
            model.readback_word(0, model.ID_VALUE),
            model.readback_word(1, 16),
            model.readback_word(2, 4),
            model.readback_word(0, model.ID_VALUE),
            model.readback_word(1, 0x28),
            model.readback_word(2, 7),
        ])

    def test_multi_beat_write(self):
        dut = model.Slice()
        # 12 words: five in the first beat, six, then one
        words = [0x80 | (n % 7) << 4 | n % 8 for n in range(12)]
        first = header(model.OP_WRITE, 16, 12)
        for k in range(5):
            first |= words[k] << (128 - 32 * k)
        second = 0
        for k in range(6):
            second |= words[5 + k] << (160 - 32 * k)
        third = words[11] << 160
        dut.beat(300_000, config_tag(1), first)
        dut.strobe(600_000)
        self.assertEqual(dut.committed[16], 0)
        dut.beat(900_000, config_tag(0), second)
        dut.beat(901_357, config_tag(0), third)
        dut.strobe(1_200_000)
        self.assertEqual(dut.committed[16:28], words)
        self.assertEqual(dut.map_entry(4 * 11), (3, 4))
        self.assertIsNone(dut.map_entry(4 * 11 + 1))

    def test_bad_and_lost_packets(self):
        dut = model.Slice()
        dut.beat(300_000, config_tag(1), header(model.OP_WRITE, 30, 4))
        dut.beat(301_356, config_tag(1), header(model.OP_WRITE, 16, 7))
        dut.beat(302_712, config_tag(1), header(model.OP_WRITE, 1, 1))
        self.assertEqual(dut.counters[model.REG_COUNT_LOST_PACKET], 2)
        self.assertEqual(dut.flags, 1 << model.FLAG_BAD_PACKET
                         | 1 << model.FLAG_PACKET_LOST)

    def burst(self, data=0):
        """UE 5 on lane 2 slot 0: two paced beats, then 48 beats of zero
        rows in consecutive ingress cycles from cycle 1000."""
        dut = model.Slice()
        dut.beat(300_000, config_tag(1),
                 header(model.OP_WRITE, 17, 1) | 0x82 << 136)
        dut.strobe(600_000)
        tag = 5 << 16
        dut.beat(model.ingress_time(700), tag | 1 << model.TAG_FIRST, 1)
        dut.beat(model.ingress_time(706), tag | 1 << 6, 1)
        for index in range(48):
            dut.beat(model.ingress_time(1000 + index),
                     tag | (1 + index // 2) << 7 | (index % 2) << 6,
                     data if index == 20 else 0)
        return dut

    def test_burst_bounds(self):
        # 47 ingress periods and 3 ns of spread are 66.7 ns, seven windows
        # of 11 cycles, so the tap and the lane take at most 12 + 21 rows
        # (17 beats): at least 31 of 48 beats and at most 46 are dropped.
        dut = self.burst()
        dut.strobe(model.ingress_time(1047) + 300_000)
        self.assertEqual(dut.counters[model.REG_COUNT_TAP_DROP], 31)
        self.assertEqual(dut.tap_drop_slack, 15)
        self.assertTrue(dut.flags >> model.FLAG_TAP_DROP & 1)
        self.assertTrue(dut.lanes[2].slots[0].clear_pending)

    def test_burst_with_data(self):
        with self.assertRaises(model.TimingHazard):
            self.burst(data=1)

    def held(self, beats, delay=0):
        """UE 5 on lane 2 slot 0 and UE 6 on slot 1. UE 5 ends a continuing
        occasion at cycle 1506, UE 6 sends a two-beat occasion right behind
        it, and UE 5 follows with the given beats at its pace, the fifth at
        72 ns after its last beat unless delayed."""
        dut = model.Slice()
        entries = 0x82 << 8 | 0x92 << 16
        dut.beat(300_000, config_tag(1),
                 header(model.OP_WRITE, 17, 1) | entries << 128)
        dut.strobe(600_000)
        last = 263 << 7 | 1 << 6 | 1 << model.TAG_LAST
        for cycle in (700, 1500):
            dut.beat(model.ingress_time(cycle),
                     5 << 16 | 1 << model.TAG_FIRST, 1)
            dut.beat(model.ingress_time(cycle + 6), 5 << 16 | last, 1)
        dut.beat(model.ingress_time(1507), 6 << 16 | 1 << model.TAG_FIRST, 1)
        dut.beat(model.ingress_time(1513), 6 << 16 | last, 1)
        fifth = model.ingress_cycle(model.ingress_time(1506)
                                    + model.HOLD_CLEAR_PS) + delay
        for number, index in enumerate(beats):
            prb, pair = divmod(index, 2)
            tag = (5 << 16 | prb << 7 | pair << 6
                   | (index == 0) << model.TAG_FIRST
                   | (index == 527) << model.TAG_LAST)
            dut.beat(model.ingress_time(fifth + 6 * (number - 4)), tag, 1)
        return dut

    def test_held_first_beat(self):
        # the sixth beat at 80 ns, the next first beat at 88 ns
        dut = self.held([0, 1, 2, 3, 4, 527, 0])
        self.assertEqual(dut.counters[model.REG_COUNT_TAP_DROP], 1)
        self.assertEqual(dut.counters[model.REG_COUNT_RESULT_DROP], 0)
        self.assertIsNone(dut.lanes[2].open)
        self.assertTrue(dut.lanes[2].slots[0].clear_pending)
        self.assertEqual(len([word for word in dut.words if not word >> 63]),
                         4)

    def test_held_last_beat(self):
        dut = self.held([0, 1, 2, 3, 4, 5, 527])
        self.assertEqual(dut.counters[model.REG_COUNT_TAP_DROP], 1)
        self.assertEqual(dut.lanes[2].open.rows, 12)
        self.assertTrue(dut.lanes[2].slots[0].clear_pending)
        dut.busy_check(model.ingress_time(3000), 2 << 1 | 1)
        with self.assertRaises(ValueError):
            dut.busy_check(model.ingress_time(3000), 2 << 1)

    def test_held_last_and_next_first(self):
        # UE 5's last beat at 88 ns and UE 6's first beat one ingress cycle
        # later are both dropped, and UE 6's other beats join UE 5's
        # occasion, which ends with UE 5's result
        dut = self.held([0, 1, 2, 3, 4, 5, 527])
        first = model.ingress_cycle(model.ingress_time(1506)
                                    + model.HOLD_CLEAR_PS) + 13
        dut.beat(model.ingress_time(first), 6 << 16 | 1 << model.TAG_FIRST, 1)
        self.assertEqual(dut.counters[model.REG_COUNT_TAP_DROP], 2)
        self.assertTrue(dut.lanes[2].slots[1].clear_pending)
        results = len([word for word in dut.words if not word >> 63])
        last = 263 << 7 | 1 << 6 | 1 << model.TAG_LAST
        dut.beat(model.ingress_time(first + 1000), 6 << 16 | 1 << 7, 1)
        dut.beat(model.ingress_time(first + 1006), 6 << 16 | last, 1)
        words = [word for word in dut.words if not word >> 63]
        self.assertEqual(len(words), results + 1)
        self.assertEqual(words[-1] >> 57 & 0x3F, 5)
        self.assertEqual(words[-1] & 1, 0)
        self.assertEqual(dut.counters[model.REG_COUNT_RESULT_DROP], 0)
        self.assertTrue(dut.lanes[2].slots[0].clear_pending)
        self.assertTrue(dut.lanes[2].slots[1].clear_pending)

    def test_held_too_early(self):
        # the fifth beat 8 ns too soon may find the short occasion's rows
        with self.assertRaises(model.TimingHazard):
            self.held([0, 1, 2, 3, 4, 5, 527], delay=-6)

    def test_held_too_late(self):
        # the ninth beat at 105 ns may meet the lane taking rows again
        with self.assertRaises(model.TimingHazard):
            self.held(list(range(8)) + [527])


class CaseFileTest(unittest.TestCase):

    def test_committed_cases(self):
        root = os.path.join(os.path.dirname(os.path.dirname(
            os.path.abspath(__file__))), "tests", "cases")
        slacks = {}

        def run_slice(events):
            dut = model.Slice()
            words = dut.run(events)
            slacks[name] = dut.tap_drop_slack
            return words

        runs = (("lane", model.parse_lane_record, model.run_lane),
                ("slice", model.parse_slice_record, run_slice))
        checked = 0
        for level, parse, run in runs:
            for name in sorted(os.listdir(os.path.join(root, level))):
                folder = os.path.join(root, level, name)
                events = model.read_records(
                    os.path.join(folder, "events.hex"), parse)
                with open(os.path.join(folder, "expect.hex")) as lines:
                    expected = [int(line, 16) for line in lines]
                slack_path = os.path.join(folder, "tap_slack.hex")
                slack = 0
                if os.path.exists(slack_path):
                    with open(slack_path) as lines:
                        slack = int(lines.read(), 16)
                with self.subTest(case=level + "/" + name):
                    self.assertEqual(run(events), expected)
                    self.assertEqual(slacks.get(name, 0), slack)
                checked += 1
        self.assertEqual(checked, 51)


if __name__ == "__main__":
    unittest.main()
