import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_cases import (DRIVE_DELAY, LOOP_DELAY, MODEL_VARIANTS, Emitter, Plan, applies_at, boundary_sums, edge_bins,
                       edge_kinds, edge_power, field_factor, floor_kinds, pair_errors, probe_problems, scale_edges,
                       settle_problems, shift_steps, tuned_impairments, variant_problems, writes_after,
                       writes_between)
from scr_model import (ENTRY_DEFAULT, FRACTION_BITS, GAIN_ONE, Block, Control, Record, Sums, core_time, log2_q12,
                       loop_errors, loop_update, pack_data)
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

    def at_power(self, upper, lower):
        return Sums(((20000, 0),) * 4, upper, lower)

    def test_floor_variants_at_and_beside_their_bounds(self):
        floor = 0x01A5 << 16
        band = (1 << 32) + (0x9000 << 16)
        above = 1 << 34
        # (variant, floor field, upper power, lower power, updated by the model, updated by the variant)
        rows = [('lower power floor from bit 33', 0xFFFF, above, band, True, False),
                ('lower power floor from bit 33', 0xFFFF, band, above, True, True),
                ('upper power floor from bit 33', 0xFFFF, band, above, True, False),
                ('upper power floor from bit 33', 0xFFFF, above, (1 << 33) + 5, True, True),
                ('lower power floor holding F * 65536', 0x01A5, above, floor + 0xFFFF, True, False),
                ('lower power floor holding F * 65536', 0x01A5, above, floor + 0x10000, True, True),
                ('upper power floor holding F * 65536', 0x01A5, floor, above, True, False),
                ('upper power floor holding F * 65536', 0x01A5, above, floor, True, True),
                ('lower power floor passing F * 65536 - 1', 0x01A5, above, floor - 1, False, True),
                ('lower power floor passing F * 65536 - 1', 0x01A5, above, floor - 0x10001, False, False),
                ('upper power floor passing F * 65536 - 1', 0x01A5, floor - 0x10000, above, False, True),
                ('upper power floor passing F * 65536 - 1', 0x01A5, above, floor - 1, False, False),
                ('lower power of 0 not held', 0, above, 0, False, True),
                ('lower power of 0 not held', 0, 0, above, False, False),
                ('lower power of 0 not held', 1, above, 0, False, False),
                ('upper power of 0 not held', 0, 0, above, False, True),
                ('upper power of 0 not held', 0, above, 0, False, False)]
        for name, field, upper, lower, model, changed in rows:
            control = Control(floor=field)
            sums = self.at_power(upper, lower)
            self.assertEqual(loop_update(sums, ENTRY_DEFAULT, ENTRY_DEFAULT, control).entry is not None, model,
                             (name, upper, lower))
            result = MODEL_VARIANTS[name](sums, ENTRY_DEFAULT, ENTRY_DEFAULT, control)
            self.assertEqual(result.entry is not None, changed, (name, upper, lower))

    def gain_sums(self, gain_error):
        # sums whose power step gives the gain error against two default entries
        upper = 1 << 20
        lower = next(power for power in range(upper // 2, upper * 2)
                     if (log2_q12(power) - log2_q12(upper)) >> 1 == gain_error)
        return Sums(((20000, 0),) * 4, upper, lower)

    def test_slope_and_gain_bounds(self):
        gain, phase, slope = ENTRY_DEFAULT
        cases = []
        for error in (-65, -64, -63, 63, 64, 65):
            cases.append(('slope', error, self.balanced, (gain, phase, error << FRACTION_BITS)))
        for error in (-257, -256, -255, 255, 256, 257):
            cases.append(('gain', error, self.gain_sums(error), ENTRY_DEFAULT))
        for name, error, sums, entry in cases:
            errors = loop_errors(sums, ENTRY_DEFAULT, entry)
            self.assertEqual(errors, (0, error, 0) if name == 'slope' else (0, 0, error))
            bound = 64 if name == 'slope' else 256
            model = abs(error) < bound
            self.assertEqual(loop_update(sums, ENTRY_DEFAULT, entry, Control()).lock, model, (name, error))
            expected = {f'{name} lock bound {-bound} inclusive': model or error == -bound,
                        f'{name} lock bound {bound} inclusive': model or error == bound,
                        f'{name} lock bound {-bound + 1} exclusive': model and error != -bound + 1,
                        f'{name} lock bound {bound - 1} exclusive': model and error != bound - 1}
            for variant, lock in expected.items():
                self.assertEqual(MODEL_VARIANTS[variant](sums, ENTRY_DEFAULT, entry, Control()).lock, lock,
                                 (variant, error))

    def test_lock_variant_keeps_a_held_pair_unlocked(self):
        entry = (GAIN_ONE << FRACTION_BITS, 0, -64 << FRACTION_BITS)
        result = MODEL_VARIANTS['slope lock bound -64 inclusive'](self.at_power(0, 1 << 20), ENTRY_DEFAULT, entry,
                                                                   Control())
        self.assertEqual((result.lock, result.entry), (False, None))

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
        self.assertEqual(writes_between(record, 50, 300), ['entries 4 are written after cycle 50'])
        self.assertEqual(writes_between(record, 100, 300), [])

    def test_edge_kinds(self):
        floor = 0x01A5
        above = 1 << 34
        self.assertEqual(edge_kinds(Sums((), (1 << 32) + (0x9000 << 16), above), 0xFFFF), {('upper', 'bit 32')})
        self.assertEqual(edge_kinds(Sums((), above, (1 << 32) + (0xFFFF << 16)), 0xFFFF), set())
        self.assertEqual(edge_kinds(Sums((), (1 << 33) + 5, above), 0xFFFF), set())
        self.assertEqual(edge_kinds(Sums((), above, (floor << 16) + 0xFFFF), floor), {('lower', 'at F')})
        self.assertEqual(edge_kinds(Sums((), (floor << 16) - 1, above), floor), {('upper', 'below F')})
        self.assertEqual(edge_kinds(Sums((), (floor << 16) - 0x10001, above), floor), set())
        self.assertEqual(edge_kinds(Sums((), 0, above), 0), {('upper', 'zero')})
        self.assertEqual(edge_kinds(Sums((), 0, above), 1), set())
        self.assertEqual(edge_kinds(Sums((), 1, above), 1), {('upper', 'below F')})
        # the other side below the floor: the pair is held whatever this side does
        self.assertEqual(edge_kinds(Sums((), floor << 16, (floor << 16) - 1), floor), {('lower', 'below F')})
        self.assertEqual(edge_kinds(Sums((), 0, 0), 0), set())

    def floor_record(self, kinds):
        # one loop update for each (floor, upper, lower), each under a control word of its own floor
        record = Record()
        for n, (floor, upper, lower) in enumerate(kinds):
            cycle = 1000 * (n + 1)
            record.controls.append((cycle, Control(floor=floor).pack()))
            record.updates.append((cycle + LOOP_DELAY + 10, n % 15, False, None))
            record.loop_inputs.append((Sums((), upper, lower), ENTRY_DEFAULT, ENTRY_DEFAULT))
        return record

    def test_floor_kinds(self):
        above = 1 << 34
        band = (1 << 32) + (0x9000 << 16)
        every = [(0xFFFF, band, above), (0xFFFF, above, band), (7, 7 << 16, above), (7, above, 7 << 16),
                 (7, 6 << 16, above), (7, above, 6 << 16), (0, 0, above), (0, above, 0)]
        self.assertEqual(floor_kinds(self.floor_record(every), [0, 10 ** 6]), [])
        self.assertEqual(floor_kinds(self.floor_record(every[:-1]), [0, 10 ** 6]),
                         ['no loop update meets an edge power zero on the lower side'])
        # an update outside the spans does not count
        self.assertEqual(floor_kinds(self.floor_record(every), [0, 7500]),
                         ['no loop update meets an edge power zero on the lower side'])

    def test_pair_errors(self):
        record = Record()
        sums = VariantTests.balanced
        entry = (GAIN_ONE << FRACTION_BITS, 0, -64 << FRACTION_BITS)
        record.updates = [(LOOP_DELAY + 100, 2, False, None), (LOOP_DELAY + 300, 2, False, None)]
        record.loop_inputs = [(sums, ENTRY_DEFAULT, ENTRY_DEFAULT), (sums, ENTRY_DEFAULT, entry)]
        errors = {2: (0, -64, 0)}
        self.assertEqual(pair_errors(record, 200, errors), [])
        self.assertEqual(pair_errors(record, 50, errors),
                         [f'pair 2 meets the errors (0, 0, 0) in cycle {LOOP_DELAY + 100}, not (0, -64, 0)'])


class FrameTests(unittest.TestCase):

    def frame(self):
        return [pack_data((100 * pos % 3000 - 1500, 7 * pos), (pos - 128, -3 * pos)) for pos in range(256)]

    def test_scaled_and_zeroed_edges(self):
        words = self.frame()
        shaped = [data for sof, sub, data in scale_edges({(3, 'upper'): 0.0, (4, 'lower'): 2.0})(
            [(pos == 0, pos >> 4, data) for pos, data in enumerate(words)])]
        self.assertEqual(edge_power(edge_bins(shaped, 3, 'upper')), 0)
        self.assertEqual(edge_bins(shaped, 4, 'lower'), [(2 * i, 2 * q) for i, q in edge_bins(words, 4, 'lower')])
        changed = [pos for pos in range(256) if shaped[pos] != words[pos]]
        self.assertEqual(changed, [62, 63, 64, 65])
        sums = boundary_sums(shaped, 3)
        self.assertEqual((sums.power_upper, sums.power_lower), (0, edge_power(edge_bins(shaped, 4, 'lower'))))

    def test_field_factor(self):
        bins = edge_bins(self.frame(), 5, 'upper')
        for field in (0x01A4, 0x01A5, 0x0400):
            factor = field_factor(bins, field)
            self.assertEqual(edge_power([(round(i * factor), round(q * factor)) for i, q in bins]) >> 16, field)
        # one sample of n gives 8 n^2, and no n puts 8 n^2 from 2^30 to 2^30 + 65535
        with self.assertRaises(ValueError):
            field_factor([(1, 0), (0, 0), (0, 0), (0, 0)], 0x4000)

    def test_tuned_impairments_meet_the_targets(self):
        held = [ENTRY_DEFAULT] * 16
        targets = [((0, -64, 0), (3, 0, 256), (0, 63, -255))[q % 3] for q in range(15)]
        impairments, level = tuned_impairments(held, targets, 5, 20000.0)
        words = Spectrum(impairments, 5, level=level, noise=0.0, flat=True, repeated=True).frame()
        for q, target in enumerate(targets):
            self.assertEqual(loop_errors(boundary_sums(words, q), held[q], held[q + 1]), target)

    def test_repeated_spectrum(self):
        spectrum = Spectrum([Impairment()] * 16, 3, noise=0.0, flat=True, repeated=True)
        self.assertEqual(spectrum.frame(), spectrum.frame())
        flat = Spectrum([Impairment()] * 16, 3, noise=0.0, flat=True)
        self.assertNotEqual(flat.frame(), flat.frame())


if __name__ == '__main__':
    unittest.main()
