import cmath
import math
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scr_model import (ATAN, ENTRY_DEFAULT, GAIN_ONE, LATENCY, ROT_ITERATIONS, LOG2_TABLE, Block, Control, Sums,
                       bit_length, compensate_gain, entry_values, gain_compensation, lane_correct,
                       log2_q12, loop_update, measure_steps, normalise, round_half_even, unpack_data,
                       unpack_status, vector_angle)
from scr_stimulus import (Impairment, Spectrum, common_slope_impairments, idle_line, random_impairments,
                          stream_lines)

TURN = 65536
SCHEDULE = sorted(range(15), key=lambda q: (256 * (q % 8) + 16 * (q + 2)) % 2048)


def wrapped(difference, modulus=TURN):
    return (difference + modulus / 2) % modulus - modulus / 2


def lane_tolerance(reference, iterations):
    # truncation in the gain multiply and the rotator, plus the residual angle of the last iteration
    return 4.0 + abs(reference) * 2.0 ** -(iterations - 1)


def ideal_lane(i, q, gain, phase, slope, bin_index):
    theta = 2 * math.pi * ((phase + slope * bin_index) % TURN) / TURN
    return complex(i, q) * gain / GAIN_ONE * cmath.exp(1j * theta)


def frame_bins(lines, outputs, first_line, delay):
    # corrected bins of the frame whose ch_sof is driven on first_line: bins[s][b]
    bins = [[0j] * 32 for _ in range(16)]
    for pos in range(256):
        even, odd = unpack_data(outputs[first_line + pos + delay][3])
        s, j = pos >> 4, pos & 15
        bins[s][2 * j] = complex(*even)
        bins[s][2 * j + 1] = complex(*odd)
    return bins


def boundary_steps(bins):
    steps = []
    for q in range(15):
        cross = sum(bins[q][28 + k].conjugate() * bins[q + 1][k] for k in range(4))
        steps.append(math.degrees(cmath.phase(cross)))
    return steps


def converged_run(impairments, control, blocks=10, seed=11, **spectrum_options):
    spectrum = Spectrum(impairments, seed, noise=0.0005, **spectrum_options)
    frames = 8 * blocks + 2
    lines, first_sof = stream_lines(spectrum, frames, control.pack())
    lines.extend(idle_line() for _ in range(16))
    block = Block()
    outputs = block.run(lines)

    # boundary q is measured in the first frame after the last update of pair q that has a
    # following frame, because a fresh entry q is followed by entry q+1 only one frame later
    steps = []
    for q in range(15):
        written = [cycle for cycle, pair, lock, entry in block.record.updates
                   if pair == q and entry is not None and cycle < first_sof + 256 * (frames - 2)]
        if not written:
            steps.append(None)
            continue
        frame = (written[-1] - first_sof) // 256 + 1
        bins = frame_bins(lines, outputs, first_sof + 256 * frame, block.latency)
        steps.append(boundary_steps(bins)[q])
    return block, steps


class ArithmeticTests(unittest.TestCase):

    def test_atan_table(self):
        for i, value in enumerate(ATAN):
            self.assertLessEqual(abs(value - math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 20), 0.5)

    def test_gain_compensation_constant(self):
        for iterations in (12, 13, 14):
            scale = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(iterations))
            self.assertLessEqual(abs(gain_compensation(iterations) - 65536 / scale), 0.5)

    def test_gain_compensation_at_zero_angle(self):
        rng = random.Random(1)
        for iterations in (12, 14):
            compensation = gain_compensation(iterations)
            for _ in range(5000):
                gain = rng.randrange(1, 65536)
                i, q = rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)
                reference = complex(i, q) * gain / GAIN_ONE
                if max(abs(reference.real), abs(reference.imag)) > 32700:
                    continue
                out = lane_correct(i, q, compensate_gain(gain, compensation), 0, 0, 0, iterations)
                self.assertLessEqual(abs(complex(*out) - reference), lane_tolerance(reference, iterations))

    def test_rotation_accuracy(self):
        rng = random.Random(2)
        for iterations in (12, 14):
            compensation = gain_compensation(iterations)
            for _ in range(5000):
                gain = rng.randrange(1, 65536)
                i, q = rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)
                phase, slope, bin_index = rng.randrange(TURN), rng.randrange(-32768, 32768), rng.randrange(32)
                reference = ideal_lane(i, q, gain, phase, slope, bin_index)
                if max(abs(reference.real), abs(reference.imag)) > 32700:
                    continue
                out = lane_correct(i, q, compensate_gain(gain, compensation), phase, slope, bin_index, iterations)
                self.assertLessEqual(abs(complex(*out) - reference), lane_tolerance(reference, iterations))

    def test_saturation(self):
        compensation = gain_compensation()
        self.assertEqual(lane_correct(32767, -32768, compensate_gain(65535, compensation), 0, 0, 0),
                         (32767, -32768))
        x, y = lane_correct(-32768, 0, compensate_gain(65535, compensation), 16384, 0, 0)
        self.assertLessEqual(abs(x), lane_tolerance(4 * 32768, ROT_ITERATIONS))
        self.assertEqual(y, -32768)

    def test_round_half_even(self):
        cases = {0: 0, 1: 0, 2: 0, 3: 1, 4: 1, 5: 1, 6: 2, 7: 2, 10: 2, 14: 4, -1: 0, -2: 0, -3: -1, -6: -2,
                 -10: -2, -14: -4}
        for value, expected in cases.items():
            self.assertEqual(round_half_even(value), expected, value)

    def test_log2_accuracy(self):
        rng = random.Random(3)
        self.assertEqual(LOG2_TABLE[64], 4096)
        for _ in range(20000):
            value = rng.randrange(1, 1 << rng.randrange(1, 38))
            self.assertLessEqual(abs(log2_q12(value) - 4096 * math.log2(value)), 2.0, value)

    def test_normalise(self):
        rng = random.Random(4)
        for _ in range(2000):
            values = [rng.randrange(-(1 << 35), 1 << 35) >> rng.randrange(36) for _ in range(8)]
            flat = normalise(values)
            self.assertLessEqual(max(bit_length(value) for value in flat), 17)
            if max(bit_length(value) for value in values) > 17:
                self.assertEqual(max(bit_length(value) for value in flat), 17)

    def test_vector_angle_accuracy(self):
        rng = random.Random(5)
        for _ in range(20000):
            magnitude = rng.uniform(2 ** 15, 2 ** 17 - 1)
            angle = rng.uniform(0, 2 * math.pi)
            x, y = round(magnitude * math.cos(angle)), round(magnitude * math.sin(angle))
            if max(bit_length(x), bit_length(y)) > 17:
                continue
            reference = math.atan2(y, x) / (2 * math.pi) * TURN
            self.assertLessEqual(abs(wrapped(vector_angle(x, y) - reference)), 2.0, (x, y))

    def test_measure_steps(self):
        rng = random.Random(6)
        for _ in range(2000):
            phase, slope = rng.randrange(TURN), rng.randrange(-2000, 2000)
            angles = [(phase + slope * k) % TURN for k in range(4)]
            measured_phase, measured_slope = measure_steps(angles)
            self.assertLessEqual(abs(wrapped(measured_phase - phase)), 1)
            self.assertLessEqual(abs(measured_slope - slope), 1)


def pair_sums(phase, slope, power_upper, power_lower, amplitude=1 << 30):
    cross = []
    for k in range(4):
        angle = 2 * math.pi * (phase + slope * k) / TURN
        cross.append((round(amplitude * math.cos(angle)), round(amplitude * math.sin(angle))))
    return Sums(tuple(cross), power_upper, power_lower)


class LoopTests(unittest.TestCase):

    def test_single_update_with_full_gain(self):
        rng = random.Random(7)
        full = Control(kp=0, ks=0, kg=1)
        for _ in range(200):
            phase, slope = rng.randrange(TURN), rng.randrange(-1000, 1000)
            ratio = math.exp(rng.uniform(-0.5, 0.5))
            sums = pair_sums(phase, slope, 1 << 34, round((1 << 34) * ratio ** 2))
            result = loop_update(sums, ENTRY_DEFAULT, ENTRY_DEFAULT, full)
            gain, corrected_phase, corrected_slope = entry_values(result.entry)
            self.assertLessEqual(abs(wrapped(phase + corrected_phase)), 2)
            self.assertLessEqual(abs(slope + corrected_slope), 2)
            # the gain moves linearly by 5/16 of the log2 error at a gain shift of 1
            expected = GAIN_ONE * (1 - 5 * math.log2(ratio) / 16)
            self.assertLessEqual(abs(gain - expected), 3, (ratio, gain, expected))

    def test_power_floor(self):
        sums = pair_sums(1000, 10, 0, 1 << 34)
        self.assertEqual(loop_update(sums, ENTRY_DEFAULT, ENTRY_DEFAULT, Control(floor=0)).entry, None)
        sums = pair_sums(1000, 10, (5 << 16) - 1, 1 << 34)
        self.assertEqual(loop_update(sums, ENTRY_DEFAULT, ENTRY_DEFAULT, Control(floor=5)).entry, None)
        self.assertIsNotNone(loop_update(sums, ENTRY_DEFAULT, ENTRY_DEFAULT, Control(floor=4)).entry)

    def test_freeze_keeps_entry_and_reports_lock(self):
        sums = pair_sums(10, 1, 1 << 34, 1 << 34)
        result = loop_update(sums, ENTRY_DEFAULT, ENTRY_DEFAULT, Control(freeze=True))
        self.assertEqual((result.lock, result.entry), (True, None))

    def test_c4_small_slope_steps(self):
        # a 63 LSB slope step per pair with shift 6 sits below a 16-bit table's resolution
        table = [ENTRY_DEFAULT] * 16
        control = Control(kp=6, ks=6, kg=6)
        sums = [pair_sums(-28 * 63 * q, 63, 1 << 36, 1 << 36) for q in range(15)]
        for block in range(2000):
            for q in SCHEDULE:
                result = loop_update(sums[q], table[q], table[q + 1], control)
                if result.entry is not None:
                    table[q + 1] = result.entry
            if block == 0:
                self.assertTrue(all(entry_values(entry)[2] < 0 for entry in table[1:]))
        self.assertLessEqual(abs(entry_values(table[15])[2] + 945), 4)


    def test_gain_chain_at_shift_zero(self):
        # steps of 0.5 to 3 dB at all 15 boundaries under the control word 0x00900001, first alone, then with
        # phase steps up to half a turn and slope steps up to 0.003 turn per bin
        control = Control.unpack(0x00900001)
        for angles, blocks in ((False, 12), (True, 120)):
            rng = random.Random(14)
            sums = []
            for q in range(15):
                decibels = rng.uniform(0.5, 3.0) * rng.choice((-1, 1))
                phase = rng.uniform(-TURN / 2, TURN / 2) if angles else 0
                slope = rng.uniform(-0.003, 0.003) * TURN if angles else 0
                sums.append(pair_sums(phase, slope, 1 << 34, round((1 << 34) * 10 ** (decibels / 10))))
            table = [ENTRY_DEFAULT] * 16
            locks = [False] * 15
            for block in range(blocks):
                for q in SCHEDULE:
                    result = loop_update(sums[q], table[q], table[q + 1], control)
                    locks[q] = result.lock
                    if result.entry is not None:
                        table[q + 1] = result.entry
            gains = [entry_values(entry)[0] for entry in table]
            with self.subTest(angles=angles):
                self.assertTrue(all(locks), locks)
                for q in range(15):
                    residual = math.log2(gains[q + 1] / gains[q]) \
                        + math.log2(sums[q].power_lower / sums[q].power_upper) / 2
                    self.assertLess(abs(residual), 0.01, (q, gains))


class BlockTests(unittest.TestCase):

    def stream(self, control=None, frames=3, iterations=12):
        spectrum = Spectrum(random_impairments(random.Random(8)), 9)
        lines, first_sof = stream_lines(spectrum, frames, None if control is None else control.pack())
        block = Block(iterations=iterations)
        return lines, first_sof, block, block.run(lines)

    def test_latency(self):
        for iterations in (12, 13, 14):
            lines, first_sof, block, outputs = self.stream(iterations=iterations)
            for t in range(30, len(lines) - LATENCY):
                self.assertEqual(outputs[t + LATENCY][:3], tuple(lines[t][3:6]), t)
                if not lines[t][3]:
                    self.assertEqual(outputs[t + LATENCY], (0, 0, 0, 0))

    def test_pass_through_before_sync(self):
        lines, first_sof, block, outputs = self.stream()
        for t in range(26, first_sof):
            self.assertEqual(outputs[t + LATENCY][3], lines[t][6])
        self.assertNotEqual(outputs[first_sof + LATENCY][3], lines[first_sof][6])

    def test_bypass_applies_at_next_frame_start(self):
        lines, first_sof, block, outputs = self.stream(Control(bypass=True), frames=4)
        (cycle, word), = block.record.controls[1:]
        self.assertTrue(Control.unpack(word).bypass)
        applied = cycle - 1
        self.assertEqual(lines[applied][4], 1)

        # at unit gain and zero angle many corrected pairs equal their input, so compare whole frames
        def unchanged(first):
            return [outputs[t + LATENCY][3] == lines[t][6] for t in range(first, first + 256)]
        self.assertFalse(all(unchanged(applied - 256)))
        self.assertTrue(all(unchanged(applied)))

    def test_status_read(self):
        lines, first_sof, block, outputs = self.stream(Control(table_index=0), frames=6)
        read_line = first_sof + 4 * 256 + 100
        lines[read_line][0] = 2
        block = Block()
        block.run(lines)
        block.finish()
        self.assertEqual(unpack_status(block.record.reads[read_line])['gain'], GAIN_ONE)

    def test_outputs_zero_in_core_reset(self):
        lines, first_sof, block, outputs = self.stream()
        for t in range(first_sof + 300, first_sof + 321):
            lines[t][1] = 0
        outputs = Block().run(lines)
        for t in range(first_sof + 300, first_sof + 300 + 21 + 2 + LATENCY):
            self.assertEqual(outputs[t], (0, 0, 0, 0), t)
        self.assertEqual(outputs[first_sof + 300 + 21 + 2 + LATENCY][0], 1)

    def test_first_blocks_wait_for_full_histories(self):
        spectrum = Spectrum(random_impairments(random.Random(10)), 12, noise=0.002)
        lines, first_sof = stream_lines(spectrum, 17, Control(kp=0, ks=0, kg=1).pack())
        block = Block(lanes=False)
        block.run(lines)
        first_update = {}
        for cycle, pair, lock, entry in block.record.updates:
            first_update.setdefault(pair, cycle - first_sof - 1)

        # pair 7 is the only one whose eight slots are all written in the first block
        for pair in range(15):
            start = (256 * (pair % 8) + 16 * (pair + 2)) % 2048
            block_start = 0 if pair == 7 else 2048
            self.assertEqual(first_update[pair], block_start + start + 184, pair)


class ReviewTests(unittest.TestCase):

    def test_dr1_common_slope(self):
        impairments = common_slope_impairments(slope=328.0)
        block, steps = converged_run(impairments, Control(kp=0, ks=0, kg=1))
        self.assertLess(max(abs(step) for step in steps), 1.0, steps)
        for s in range(1, 16):
            self.assertLessEqual(abs(entry_values(block.table[s])[2] + 328), 12, s)

    def test_dr2_gain_ratio(self):
        targets = [1, 1.5, 1, 3, 1, 2, 3, 1, 2 / 3, 1, 1 / 3, 1, 1.5, 2.25, 0.75, 2.25]
        impairments = [Impairment(1 / target) for target in targets]
        block, steps = converged_run(impairments, Control(kp=0, ks=0, kg=1), blocks=36, level=2000.0)
        gains = [entry_values(entry)[0] / GAIN_ONE for entry in block.table]
        for s in range(1, 16):
            ratio = math.log2(gains[s] / gains[s - 1]) - math.log2(targets[s] / targets[s - 1])
            self.assertLess(abs(ratio), 0.01, (s, gains[s - 1:s + 1]))

        # the chain settles from entry 1 upwards, about one entry per two blocks at a gain shift of 1
        for s in range(1, 16):
            tolerance = 0.01 if s <= 8 else 0.03
            self.assertLess(abs(math.log2(gains[s] / targets[s])), tolerance, (s, gains[s], targets[s]))

    def test_dr7_muted_subchannel(self):
        impairments = random_impairments(random.Random(13))
        block, steps = converged_run(impairments, Control(kp=0, ks=0, kg=1), blocks=28, silent=(5,))
        self.assertEqual(block.table[5], ENTRY_DEFAULT)
        self.assertEqual(block.table[6], ENTRY_DEFAULT)
        self.assertEqual(block.lock_flags >> 4 & 3, 0)
        for s in list(range(1, 5)) + list(range(7, 16)):
            reference = 0 if s < 5 else 6
            expected = impairments[reference].gain / impairments[s].gain
            gain = entry_values(block.table[s])[0] / GAIN_ONE
            tolerance = 0.01 if s - reference <= 8 else 0.03
            self.assertLess(abs(math.log2(gain / expected)), tolerance, (s, gain, expected))
        for q in list(range(4)) + list(range(6, 15)):
            self.assertLess(abs(steps[q]), 1.0, (q, steps))


if __name__ == '__main__':
    unittest.main()
