import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_cases import (DRIVE_DELAY, MODEL_VARIANTS, Emitter, Plan, applies_at, probe_problems, settle_problems,
                       shift_steps, variant_problems, writes_after)
from scr_model import ENTRY_DEFAULT, FRACTION_BITS, GAIN_ONE, Block, Control, Record, Sums, core_time, loop_update
from scr_stimulus import Impairment, Spectrum


def release_record(release_line, snapshots):
    record = Record()
    record.reset_edges = [(core_time(release_line - 21) + DRIVE_DELAY, 'ring', 0, release_line - 21),
                          (core_time(release_line) + DRIVE_DELAY, 'ring', 1, release_line)]
    record.snapshots = snapshots
    return record


class ShiftStepTests(unittest.TestCase):

    def test_steps_counted_under_the_control_in_force(self):
        gain, phase, slope = ENTRY_DEFAULT
        record = Record()
        record.controls = [(100, Control(kp=3, ks=4, kg=5).pack())]
        record.updates = [(100, 0, False, (gain, phase + 1, slope)),
                          (101, 1, False, (gain + 1, phase, slope - 1)),
                          (102, 1, False, (gain + 1, phase, slope - 1))]
        counts = shift_steps(record)
        self.assertEqual(counts[('kp', 2)], 1)
        self.assertEqual(counts[('kg', 5)], 1)
        self.assertEqual(counts[('ks', 4)], 1)
        self.assertEqual(sum(counts.values()), 3)

    def test_core_reset_returns_the_defaults(self):
        gain, phase, slope = ENTRY_DEFAULT
        record = Record()
        record.controls = [(10, Control(kp=7).pack())]
        record.reset_edges = [(core_time(50), 'core', 0, 50)]
        record.updates = [(40, 0, False, (gain, phase + 5, slope)), (60, 0, False, (gain, phase + 5, slope))]
        counts = shift_steps(record)
        self.assertEqual(counts[('kp', 7)], 1)
        self.assertEqual(counts[('kp', 2)], 1)

    def test_frozen_pair_is_no_step(self):
        record = Record()
        record.updates = [(40, 3, True, None)]
        self.assertEqual(sum(shift_steps(record).values()), 0)


def chain_record(impairments, blocks, last_lock=True, last_gain=1.0):
    # writes at the target gains, pair 7 last in each block as in the correlator schedule
    _, phase, slope = ENTRY_DEFAULT
    record = Record()
    cycle = 0
    for block in range(blocks):
        for pair in [q for q in range(15) if q != 7] + [7]:
            gain = GAIN_ONE * impairments[0].gain / impairments[pair + 1].gain
            lock = True
            if block == blocks - 1 and pair == 14:
                gain *= last_gain
                lock = last_lock
            record.updates.append((cycle, pair, lock, (round(gain) << FRACTION_BITS, phase, slope)))
            cycle += 100
    return record


class SettleTests(unittest.TestCase):
    impairments = [Impairment(2 ** ((s % 5 - 2) / 4)) for s in range(16)]

    def test_settled_chain(self):
        problems, summary = settle_problems(chain_record(self.impairments, 3), self.impairments, 0)
        self.assertEqual(problems, [])
        self.assertIn('all 15 lock flags', summary)

    def test_lock_flag_missing_in_the_last_block(self):
        record = chain_record(self.impairments, 3, last_lock=False)
        self.assertIn('lock flags 3fff', settle_problems(record, self.impairments, 0)[0][0])

    def test_gain_step_off(self):
        record = chain_record(self.impairments, 3, last_gain=1.02)
        self.assertIn('boundary 14 off its gain step', settle_problems(record, self.impairments, 0)[0][0])

    def test_blocks_after_the_end_are_not_judged(self):
        record = chain_record(self.impairments, 3, last_gain=1.02)
        end = record.updates[-1][0]
        self.assertEqual(settle_problems(record, self.impairments, 0, end)[0], [])


class ProbeTests(unittest.TestCase):

    def test_probe_before_the_earliest_extra_toggle(self):
        record = release_record(1000, {cycle: 7 for cycle in range(900, 1300)})
        self.assertEqual(probe_problems(record, {1030}), [])

    def test_probe_that_can_meet_the_extra_toggle(self):
        record = release_record(1000, {cycle: 7 for cycle in range(900, 1300)})
        self.assertIn('can meet the extra toggle', probe_problems(record, {1031})[0])

    def test_status_must_hold_while_the_publish_waits(self):
        snapshots = {cycle: 7 for cycle in range(900, 1300)}
        snapshots[1100] = 8
        record = release_record(1000, snapshots)
        self.assertIn('snapshot moves', probe_problems(record, {1029})[0])


def bound_entry(phase_error):
    # entry q + 1 whose phase gives the phase error against a measured step of 0 and entry q at its default
    return GAIN_ONE << FRACTION_BITS, (phase_error & 0xFFFF) << FRACTION_BITS, 0


class VariantTests(unittest.TestCase):
    balanced = Sums(((20000, 0),) * 4, 1 << 20, 1 << 20)

    def floor_sums(self, lower):
        return Sums(((20000, 0),) * 4, 0xFFFF0000 + 5, lower)

    def test_lower_floor_from_bit_31(self):
        control = Control(floor=0xFFFF)
        self.assertIsNone(loop_update(self.floor_sums((1 << 31) + 5), ENTRY_DEFAULT, ENTRY_DEFAULT, control).entry)
        lower = MODEL_VARIANTS['lower power floor from bit 31']
        upper = MODEL_VARIANTS['upper power floor from bit 31']
        self.assertIsNotNone(lower(self.floor_sums((1 << 31) + 5), ENTRY_DEFAULT, ENTRY_DEFAULT, control).entry)
        self.assertIsNone(lower(self.floor_sums((1 << 31) - 1), ENTRY_DEFAULT, ENTRY_DEFAULT, control).entry)
        self.assertIsNone(upper(self.floor_sums((1 << 31) + 5), ENTRY_DEFAULT, ENTRY_DEFAULT, control).entry)

    def test_phase_bounds_inclusive(self):
        low = MODEL_VARIANTS['phase lock bound -256 inclusive']
        high = MODEL_VARIANTS['phase lock bound 256 inclusive']
        for error, model, at_low, at_high in ((-257, False, False, False), (-256, False, True, False),
                                              (-255, True, True, True), (255, True, True, True),
                                              (256, False, False, True), (257, False, False, False)):
            entry = bound_entry(error)
            self.assertEqual(loop_update(self.balanced, ENTRY_DEFAULT, entry, Control()).lock, model, error)
            self.assertEqual(low(self.balanced, ENTRY_DEFAULT, entry, Control()).lock, at_low, error)
            self.assertEqual(high(self.balanced, ENTRY_DEFAULT, entry, Control()).lock, at_high, error)

    def test_case_without_loop_updates_is_refused(self):
        plan = Plan('short', 1, Spectrum([Impairment()] * 16, 1), frames=2)
        lines = Emitter(plan).build()
        block = Block()
        outputs = block.run(lines)
        block.finish()
        name = 'phase lock bound -256 inclusive'
        problems, notes = variant_problems(lines, outputs, block.record.reads, (name,))
        self.assertEqual(problems, [f'the {name} leaves every output and status read unchanged'])
        self.assertEqual(notes, [f'the {name} changes 0 output cycles and 0 status reads'])


class SegmentTests(unittest.TestCase):

    def test_control_word_applies_at_the_frame_start(self):
        record = Record()
        record.controls = [(501, 7)]
        self.assertEqual(applies_at(record, [100, 500], 1, 7), [])
        self.assertIn('does not apply', applies_at(record, [100, 500], 0, 7)[0])
        self.assertIn('does not apply', applies_at(record, [100, 500], 1, 8)[0])

    def test_writes_after_a_cycle(self):
        record = Record()
        record.updates = [(100, 3, False, ENTRY_DEFAULT), (200, 4, False, None), (300, 5, True, ENTRY_DEFAULT)]
        self.assertEqual(writes_after(record, 300), [])
        self.assertEqual(writes_after(record, 150), ['entries 6 are written after cycle 150'])


if __name__ == '__main__':
    unittest.main()
