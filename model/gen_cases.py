#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys
import time
from dataclasses import dataclass, field, replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import scr_model
from scr_model import (CLOCK_FIRST_EDGE, CLOCK_PERIOD, CONTROL_WINDOW, ENTRY_DEFAULT, EXTRA_CONTROL_WINDOW,
                       EXTRA_STATUS_WINDOW, GAIN_ONE, LATENCY, LOOP_DELAY, RING_PERIOD, STATUS_READY_WINDOW,
                       STATUS_WINDOW, SYNC_EDGES, Block, Control, LoopResult, below_floor, core_time, correlate,
                       entry_values, first_core_edge_after, loop_errors, loop_update, pack_data, saturate16,
                       unpack_data)
from scr_stimulus import (Impairment, Spectrum, chain_impairments, common_slope_impairments, frame_pairs,
                          random_impairments)

CASE_DIRECTORY = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), 'tests', 'cases')

# two ring cycles between any decision and the window in which a crossing may land
MARGIN = 2 * RING_PERIOD
RECEIVER_QUIET = 200000
PUBLISH_GAP = 64 * CLOCK_PERIOD
DRIVE_DELAY = CLOCK_PERIOD // 4

# the testbench keeps a ring op busy for 73 ring cycles plus its drive delay
OP_SPACING = 522
OP_SHIFT = (3650000, 3700000)
OP_CAPTURE = (50000, 100000)
RESET_LINES = 21

# a frame start after a reset release waits until the status handshake and the 64-cycle
# spacing after its extra toggle are over
SETTLE_LINES = 215
LEAD_LINES = 24
LEAD_PAIRS = 220

# the first control write keeps clear of the bits a ring still in reset would drop
FIRST_WRITE = 60
PHASES_NS = (0.0, 6.2, 13.3, 19.9, 27.5, 33.3, 41.0, 48.8)

# the chain of gain steps at a gain shift of 0 must hold all 15 lock flags and every boundary within
# 0.01 octave of its step at the end of each of its last blocks before the gain ratios
CHAIN_BLOCKS = 81
CHAIN_SEED = 13
SETTLED_BLOCKS = 2
RESIDUAL_OCTAVES = 0.01
RATIO_FRAMES = 72

# reset sweeps, in lines after the frame start of a publish and after the start of a control write.
# The publish toggles at the edge that ends C1 (offset 2) and the copy is loaded within five ring cycles.
# The update edge falls in lines 511 to 518, and the core samples four or five core cycles later.
# The ring side sees a core reset two or three ring cycles late, so core resets start that much earlier.
STATUS_OFFSETS = range(1, 39)
CONTROL_OFFSETS = range(500, 528)
CORE_CONTROL_OFFSETS = range(490, 528)

# loud frames of muted: 32 samples of this magnitude give an edge power of about 3.04e9, between 2^31 and
# the floor of F = 0xFFFF (0xFFFF0000), and 1.5 times the magnitude gives 6.8e9, above it
LOUD_FLOOR = 0xFFFF
LOUD_LEVEL = 9741.0
LOUD_FRAMES = (49, 73)

# frozen frames of small_steps: the phase errors that each boundary meets in turn, on both sides of both
# lock bounds, and the largest sample magnitude
BOUND_ERRORS = (-256, -255, 256, 255)
BOUND_FRAMES = (86, 110)
BOUND_PEAK = 20000.0

# then, still under freeze, a repeated flat frame that gives boundary q the phase, slope and gain errors
# EDGE_ERRORS[q % 8] exactly, at and beside the slope and gain lock bounds
EDGE_ERRORS = ((0, -64, 0), (0, -63, 0), (0, 64, 0), (0, 63, 0), (0, 0, -256), (0, 0, -255), (0, 0, 256),
               (0, 0, 255))
EDGE_FRAMES = (110, 136)

# after the loud frames of muted, still under F = 0xFFFF: subchannels alternate between 1.5 and 1.9 times
# the loud magnitude, so at every boundary one edge power lies from 2^32 to 2^33 - 1 (about 6.8e9, bits 31
# to 16 below F) and the other above 2^33, and every pair updates
BAND_FRAMES = (73, 91)
# then a floor F = MIDDLE_FLOOR and a repeated flat frame whose edge bins are scaled so that at boundary q
# the side and field of MIDDLE_EDGES[q % 4] hold bits 31 to 16 of the edge power exactly; the other edge
# powers lie near 2.5 F * 65536
MIDDLE_FLOOR = 0x01A5
MIDDLE_EDGES = (('upper', 0), ('lower', 0), ('upper', -1), ('lower', -1))
MIDDLE_FRAMES = (91, 109)
# then F = 0 and random spectra in which boundary q has its upper edge bins at 0 (q % 3 = 0), its lower
# edge bins at 0 (q % 3 = 1) or neither
ZERO_FRAMES = (109, 127)


# timing rules, shared by the traffic emitter (predicted windows) and the check of a model run

@dataclass
class Window:
    path: str
    kind: str
    low: int
    high: int
    release: int = None


def release_time(line):
    return core_time(line) + DRIVE_DELAY


def extend_to_next_extra(window, extras):
    later = [extra for extra in extras if extra.release is not None and extra.release >= window.low - MARGIN]
    return min(later, key=lambda extra: extra.release).high + MARGIN if later else math.inf


def control_protection(windows, reset_times):
    extras = [window for window in windows if window.kind == 'extra']
    intervals = []
    for window in windows:
        low, high = window.low - MARGIN, window.high + MARGIN
        hit = any(low <= time <= high for time in reset_times)
        near = window.kind == 'normal' and any(extra.release - MARGIN <= window.high
                                               and window.low <= extra.high + MARGIN for extra in extras)
        if hit or near:
            high = max(high, extend_to_next_extra(window, extras))
        intervals.append((low, high))
    return intervals


def status_protection(windows, reset_times):
    extras = [window for window in windows if window.kind == 'extra']
    intervals = []
    for window in windows:
        low, high = window.low - MARGIN, window.high + MARGIN
        if window.kind == 'normal':
            for extra in extras:
                if extra.release - MARGIN <= window.high and window.low <= extra.high + MARGIN:
                    # the ring side cannot act on a toggle before its settle count after a release
                    low = max(window.low, extra.release + RECEIVER_QUIET) - MARGIN
                    high = max(high, extra.high + MARGIN)
            if any(window.low - MARGIN <= time <= window.high + MARGIN for time in reset_times):
                high = max(high, extend_to_next_extra(window, extras))
        intervals.append((low, high))
    return intervals


def inside(time, intervals):
    return any(low <= time <= high for low, high in intervals)


def probe_problems(record, probes):
    # a probe is a frame start placed after a ring reset and before the earliest extra toggle the design
    # can make: the release takes two ring edges, the ready synchronizer is held in reset until then and
    # takes two more, the toggle one more, and the core samples on its fourth edge after the toggle
    problems = []
    for line in probes:
        releases = [time for time, domain, level, reset_line in record.reset_edges
                    if level and time < core_time(line)]
        if not releases:
            problems.append(f'probe frame start of line {line} follows no reset')
            continue
        release = max(releases)
        earliest = first_core_edge_after(release + 4 * RING_PERIOD) + SYNC_EDGES - 1
        if line + 1 >= earliest:
            problems.append(f'probe frame start of line {line} can meet the extra toggle of cycle {earliest}')

        # its publish waits for the status handshake, so the snapshot must hold until that has ended
        last = (release + STATUS_READY_WINDOW[1] + PUBLISH_GAP + MARGIN - CLOCK_FIRST_EDGE) // CLOCK_PERIOD + 1
        values = {record.snapshots[cycle] for cycle in range(line + 1, last + 1) if cycle in record.snapshots}
        if len(values) != 1:
            problems.append(f'status snapshot moves while the publish of probe line {line} waits')
    return problems


def check_run(record, probes=()):
    problems = probe_problems(record, probes)
    crossings = [Window(c.path, c.kind, c.low, c.high, c.release) for c in record.crossings]
    resets = [time for time, domain, level, line in record.reset_edges]
    probe_applies = {core_time(line + 2) for line in probes}
    probe_requests = {line + 1 for line in probes}

    control = control_protection([c for c in crossings if c.path == 'control'], resets)
    for time in record.applies:
        if inside(time, control) and time not in probe_applies:
            problems.append(f'frame start applied at {time} ps lies in a control crossing window')

    status = [c for c in crossings if c.path == 'status']
    status_intervals = status_protection(status, resets)
    for time in record.captures:
        if inside(time, status_intervals):
            problems.append(f'status capture at {time} ps lies in a status crossing window')

    # after a ring reset the copy holds its reset value until the extra toggle lands
    extras = [c for c in status if c.kind == 'extra']
    for time, domain, level, line in record.reset_edges:
        if domain == 'ring' and level:
            later = [extra for extra in extras if extra.release >= time]
            end = min(later, key=lambda extra: extra.release).high + MARGIN if later else math.inf
            for capture in record.captures:
                if time <= capture <= end:
                    problems.append(f'status capture at {capture} ps before the copy is restored')

    # publishes around a reset wait for the status handshake: a request while it ends is
    # ambiguous, and a held publish whose snapshot moves with the handshake time protects the
    # captures until the next status transfer has landed
    held = []
    for ready in (c for c in crossings if c.path == 'ready'):
        asserted = max((t for t, domain, level, line in record.reset_edges if not level and t < ready.release),
                       default=-math.inf)
        for request, cycle, value in record.publishes:
            request_time = core_time(request)
            if request in probe_requests:
                continue
            if ready.low - MARGIN <= request_time <= ready.high + PUBLISH_GAP + MARGIN:
                problems.append(f'frame start of cycle {request} requests a publish while the status handshake ends')
            elif core_time(cycle + 1) > asserted and request_time < ready.low - MARGIN:
                first = max(request, (ready.low - MARGIN - CLOCK_FIRST_EDGE) // CLOCK_PERIOD)
                last = (ready.high + MARGIN - CLOCK_FIRST_EDGE) // CLOCK_PERIOD + 1
                if any(record.snapshots.get(other, value) != value for other in range(first, last + 1)):
                    later = [c.high for c in status if c.low > ready.high]
                    held.append((ready.low - MARGIN, min(later, default=math.inf) + MARGIN))
    for time in record.captures:
        if inside(time, held):
            problems.append(f'status capture at {time} ps reads a publish held by a reset')

    for kind, line, start, end, word in record.ops:
        span = (start - MARGIN, start + 73 * RING_PERIOD + MARGIN)
        for time, domain, level, reset_line in record.reset_edges:
            if domain != 'ring':
                continue
            if kind == 2 and not level and span[0] <= time <= span[1]:
                problems.append(f'ring reset during the status read of line {line}')
            if kind == 2 and level and start - 4 * RING_PERIOD <= time <= start + RING_PERIOD + MARGIN \
                    and reset_line != line:
                problems.append(f'status read of line {line} is near a ring reset release')
            if kind == 1 and level and end - 6 * RING_PERIOD - MARGIN <= time <= end:
                problems.append(f'ring reset release at the update of line {line}')
            if kind == 1 and level and start - 4 * RING_PERIOD <= time <= start + 3 * RING_PERIOD and word & 15:
                problems.append(f'control write of line {line} loses low bits after a ring reset')
    return problems


# model variants: a rule of the loop changed as a one-line fault in the RTL would change it. A case that
# names a variant must show it at the ports, so the generator runs the case again with the changed rule and
# refuses the case if every output and every status read stays the same.

def floor_rule(side, large_bit=32, offset=0, zero_holds=True):
    # the floor compare of one side as the loop's rule with one change: powers from 2^large_bit on count as
    # large (2^32 in the rule), a power whose bits 31 to 16 lie below F + offset holds the pair (F in the
    # rule), and a power of 0 holds it or not
    def held(power, floor):
        if power == 0 and zero_holds:
            return True
        return power >> large_bit == 0 and (power >> 16 & 0xFFFF) < floor + offset
    return side, held


def lock_rule(error, low, high):
    # the lock rule with the bounds of one error moved: locked for low < error < high
    return error, low, high


LOCK_BOUNDS = {'phase': (-256, 256), 'slope': (-64, 64), 'gain': (-256, 256)}


def variant_update(floor=None, lock=None):
    # the loop update with a changed floor rule of one side or changed lock bounds of one error. A pair that
    # the changed rule updates and the model holds is updated as if the floor were 0 and a power of 0 were 1,
    # since the loop's arithmetic on a power of 0 is not modelled
    def update(sums, entry_low, entry_high, control):
        held = below_floor(sums, control)
        if floor:
            side, side_held = floor
            powers = {'upper': sums.power_upper, 'lower': sums.power_lower}
            other = powers['lower' if side == 'upper' else 'upper']
            held = side_held(powers[side], control.floor) or other < max(control.floor << 16, 1)
            if held:
                return LoopResult(False)
            if below_floor(sums, control):
                sums = replace(sums, power_upper=max(sums.power_upper, 1), power_lower=max(sums.power_lower, 1))
                control = replace(control, floor=0)
        result = loop_update(sums, entry_low, entry_high, control)
        if lock and not held:
            bounds = dict(LOCK_BOUNDS)
            name, low, high = lock
            bounds[name] = (low, high)
            errors = dict(zip(('phase', 'slope', 'gain'), loop_errors(sums, entry_low, entry_high)))
            locked = all(bounds[key][0] < value < bounds[key][1] for key, value in errors.items())
            result = LoopResult(locked, result.entry)
        return result
    return update


MODEL_VARIANTS = {
    'lower power floor from bit 31': variant_update(floor=floor_rule('lower', large_bit=31)),
    'upper power floor from bit 31': variant_update(floor=floor_rule('upper', large_bit=31)),
    'lower power floor from bit 33': variant_update(floor=floor_rule('lower', large_bit=33)),
    'upper power floor from bit 33': variant_update(floor=floor_rule('upper', large_bit=33)),
    'lower power floor holding F * 65536': variant_update(floor=floor_rule('lower', offset=1)),
    'upper power floor holding F * 65536': variant_update(floor=floor_rule('upper', offset=1)),
    'lower power floor passing F * 65536 - 1': variant_update(floor=floor_rule('lower', offset=-1)),
    'upper power floor passing F * 65536 - 1': variant_update(floor=floor_rule('upper', offset=-1)),
    'lower power of 0 not held': variant_update(floor=floor_rule('lower', zero_holds=False)),
    'upper power of 0 not held': variant_update(floor=floor_rule('upper', zero_holds=False)),
    'phase lock bound -256 inclusive': variant_update(lock=lock_rule('phase', -257, 256)),
    'phase lock bound 256 inclusive': variant_update(lock=lock_rule('phase', -256, 257)),
    'slope lock bound -64 inclusive': variant_update(lock=lock_rule('slope', -65, 64)),
    'slope lock bound 64 inclusive': variant_update(lock=lock_rule('slope', -64, 65)),
    'slope lock bound -63 exclusive': variant_update(lock=lock_rule('slope', -63, 64)),
    'slope lock bound 63 exclusive': variant_update(lock=lock_rule('slope', -64, 63)),
    'gain lock bound -256 inclusive': variant_update(lock=lock_rule('gain', -257, 256)),
    'gain lock bound 256 inclusive': variant_update(lock=lock_rule('gain', -256, 257)),
    'gain lock bound -255 exclusive': variant_update(lock=lock_rule('gain', -255, 256)),
    'gain lock bound 255 exclusive': variant_update(lock=lock_rule('gain', -256, 255)),
}


def variant_problems(lines, outputs, reads, variants):
    # problems, and for each variant the count of output cycles and of status reads that it changes
    problems, notes = [], []
    for name in variants:
        scr_model.loop_update = MODEL_VARIANTS[name]
        try:
            block = Block()
            changed = block.run(lines)
            block.finish()
        finally:
            scr_model.loop_update = loop_update
        cycles = sum(1 for new, old in zip(changed, outputs) if new != old) + abs(len(changed) - len(outputs))
        differ = sum(1 for line, value in reads.items() if block.record.reads.get(line) != value)
        if cycles == 0 and block.record.reads == reads:
            problems.append(f'the {name} leaves every output and status read unchanged')
        notes.append(f'the {name} changes {cycles} output cycles and {differ} status reads')
    return problems, notes


def table_at(record, cycle):
    # the table in a cycle, from the writes before it, in a run without a core reset
    table = [ENTRY_DEFAULT] * 16
    for written, pair, lock, entry in record.updates:
        if written < cycle and entry is not None:
            table[pair + 1] = entry
    return table


def writes_between(record, first, last=math.inf):
    # the table writes after one cycle and before another, as problems
    written = sorted({pair + 1 for write, pair, lock, entry in record.updates
                      if first < write < last and entry is not None})
    return [f'entries {", ".join(map(str, written))} are written after cycle {first}'] if written else []


def writes_after(record, cycle):
    return writes_between(record, cycle)


def edge_kinds(sums, floor):
    # the kinds of edge power of a loop update against the floor F in force, each as a side and a kind, with
    # the other side above the floor: 'bit 32' (2^32 to 2^33 - 1, bits 31 to 16 below F), 'at F' (bits 31
    # to 16 equal to F > 0, below 2^32), 'below F' (above 0, bits 31 to 16 equal to F - 1) and 'zero' (at F = 0)
    kinds = set()
    powers = {'upper': sums.power_upper, 'lower': sums.power_lower}
    for side, other in (('upper', 'lower'), ('lower', 'upper')):
        power = powers[side]
        if powers[other] < max(floor << 16, 1):
            continue
        field = power >> 16 & 0xFFFF
        if power >> 32 == 1 and field < floor:
            kinds.add((side, 'bit 32'))
        if power >> 32 == 0 and floor > 0 and field == floor:
            kinds.add((side, 'at F'))
        if 0 < power < 1 << 32 and floor > 0 and field == floor - 1:
            kinds.add((side, 'below F'))
        if power == 0 and floor == 0:
            kinds.add((side, 'zero'))
    return kinds


def floor_kinds(record, bounds):
    # the loop updates that start in each span between bounds (cycles) after the first and second, third
    # and fourth and so on, meet every kind of edge power on each side, as problems
    wanted = {(side, kind) for side in ('upper', 'lower') for kind in ('bit 32', 'at F', 'below F', 'zero')}
    met = set()
    controls = sorted(record.controls)
    spans = list(zip(bounds[::2], bounds[1::2]))
    for (written, pair, lock, entry), (sums, low, high) in zip(record.updates, record.loop_inputs):
        start = written - LOOP_DELAY
        # the control word in force in the write cycle, in a run without a core reset
        floor = next((Control.unpack(packed).floor for cycle, packed in reversed(controls) if cycle < written),
                     Control().floor)
        if any(first < start < last for first, last in spans):
            met |= edge_kinds(sums, floor)
    return [f'no loop update meets an edge power {kind} on the {side} side' for side, kind in sorted(wanted - met)]


def pair_errors(record, cycle, errors):
    # the loop updates that start after a cycle give pair q the errors errors[q], as problems
    problems = []
    for (written, pair, lock, entry), (sums, low, high) in zip(record.updates, record.loop_inputs):
        if written - LOOP_DELAY > cycle:
            met = loop_errors(sums, low, high)
            if met != errors[pair]:
                problems.append(f'pair {pair} meets the errors {met} in cycle {written}, not {errors[pair]}')
    return problems


def applies_at(record, starts, frame, packed):
    # the core takes a control word at the frame start that ends the line of the frame's ch_sof
    if (starts[frame] + 1, packed) in record.controls:
        return []
    return [f'control word {packed:08x} does not apply at the frame start of line {starts[frame]}']


# stimulus plan

@dataclass
class Plan:
    name: str
    seed: int
    spectrum: Spectrum
    frames: int
    ops: dict = field(default_factory=dict)
    resets: list = field(default_factory=list)
    pins: set = field(default_factory=set)
    shapes: dict = field(default_factory=dict)
    gap_rate: float = 0.0
    gap_junk: bool = False
    pinned: bool = False
    probes: set = field(default_factory=set)
    tail: int = 40
    settle: object = None
    variants: tuple = ()

    def op(self, line, kind, word=0):
        self.ops[line] = (kind, word)
        return line

    def reset(self, domain, start, length=RESET_LINES):
        self.resets.append((domain, start, length))
        return start + length


def grid_line(first_sof, frame, offset):
    return first_sof + 256 * frame + offset


class Emitter:
    # builds the line stream of a plan and holds back every frame start that would land in a
    # crossing window of a planned ring op or reset
    def __init__(self, plan):
        self.plan = plan
        self.rng = random.Random(plan.seed * 7919 + 1)
        resets = []
        self.core_down = []
        windows = []
        ready = []
        status_extras = []
        for domain, start, length in plan.resets:
            resets += [release_time(start), release_time(start + length)]
            if domain in ('core', 'both'):
                self.core_down.append((start, start + length + 1))
        for release in self._releases():
            windows.append(Window('control', 'extra', release + EXTRA_CONTROL_WINDOW[0],
                                  release + EXTRA_CONTROL_WINDOW[1], release))
            ready.append((release + STATUS_READY_WINDOW[0], release + STATUS_READY_WINDOW[1]))
            status_extras.append(Window('status', 'extra', release + EXTRA_STATUS_WINDOW[0],
                                        release + EXTRA_STATUS_WINDOW[1], release))
        self.captures = []
        for line, (kind, word) in plan.ops.items():
            edge = core_time(line)
            if kind == 1:
                windows.append(Window('control', 'normal', edge + OP_SHIFT[0] + CONTROL_WINDOW[0],
                                      edge + OP_SHIFT[1] + CONTROL_WINDOW[1]))
            else:
                self.captures.append((edge + OP_CAPTURE[0], edge + OP_CAPTURE[1]))
        self.resets = resets
        self.control_intervals = control_protection(windows, resets)
        self.ready = ready
        self.status_extras = status_extras

    def _releases(self):
        down = {'core': [], 'ring': []}
        for domain, start, length in self.plan.resets:
            for name in (('core', 'ring') if domain == 'both' else (domain,)):
                down[name].append((start, start + length))
        releases = []
        for name, other in (('core', 'ring'), ('ring', 'core')):
            for start, end in down[name]:
                if not any(low <= end < high for low, high in down[other]):
                    releases.append(release_time(end))
        return sorted(set(releases))

    def _core_ignores(self, line):
        return any(start <= line <= end for start, end in self.core_down)

    def sof_allowed(self, line):
        if self._core_ignores(line):
            return True
        apply = core_time(line + 2)
        if inside(apply, self.control_intervals):
            return False
        request = core_time(line + 1)
        for low, high in self.ready:
            if low - MARGIN <= request <= high + PUBLISH_GAP + MARGIN:
                return False
        publish = Window('status', 'normal', apply + STATUS_WINDOW[0], apply + STATUS_WINDOW[1])
        intervals = status_protection(self.status_extras + [publish], self.resets)[-1:]
        return not any(inside(low, intervals) or inside(high, intervals) for low, high in self.captures)

    def build(self):
        plan = self.plan
        lines = [[0, 0, 0, 0, 0, 0, 0, 0] for _ in range(LEAD_LINES)]
        pairs = frame_pairs(plan.spectrum.frame())[256 - LEAD_PAIRS:]
        frame = -1
        self.first_sof = None
        self.sof_lines = []
        pins = sorted(plan.pins)
        frames = len(plan.pins) if plan.pinned else plan.frames
        while frame < frames or pairs:
            line = len(lines)
            if pins and line == pins[0]:
                pins.pop(0)
                pairs = []
            if not pairs:
                if frame + 1 >= frames and not (pins and pins[0] > line):
                    break
                next_pairs = self._frame(frame + 1)
                waiting = pins and pins[0] - line < len(next_pairs) and pins[0] != line
                waiting = waiting or (plan.pinned and line not in plan.pins)
                if waiting or (line not in plan.pins and not self.sof_allowed(line)):
                    lines.append(self._idle())
                    continue
                frame += 1
                pairs = next_pairs
                self.sof_lines.append(line)
                if self.first_sof is None:
                    self.first_sof = line
            pair = pairs.pop(0)
            if pair is None:
                lines.append(self._idle())
                continue
            sof, sub, data = pair
            lines.append([0, 1, 1, 1, int(sof), sub, data, 0])
            while plan.gap_rate and self.rng.random() < plan.gap_rate:
                lines.append(self._idle())
        lines.extend([0, 1, 1, 0, 0, 0, 0, 0] for _ in range(plan.tail))

        for domain, start, length in plan.resets:
            for line in range(start, start + length):
                if domain in ('core', 'both'):
                    lines[line][1] = 0
                if domain in ('ring', 'both'):
                    lines[line][2] = 0
        for line, (kind, word) in plan.ops.items():
            lines[line][0] = kind
            lines[line][7] = word
        return lines

    def _frame(self, frame):
        pairs = frame_pairs(self.plan.spectrum.frame())
        shape = self.plan.shapes.get(frame)
        return shape(pairs) if shape else pairs

    def _idle(self):
        if not self.plan.gap_junk:
            return [0, 1, 1, 0, 0, 0, 0, 0]
        rng = self.rng
        return [0, 1, 1, 0, int(rng.random() < 0.1), rng.randrange(16), rng.getrandbits(64), 0]


def schedule_ops(plan, first_sof, start, end, words):
    # places ring ops on a regular frame grid at offsets that keep clear of every window
    line = start
    placed = []
    for kind, word in words:
        while line < end and not 48 <= (line - first_sof) % 256 <= 225:
            line += 1
        if line >= end:
            break
        plan.op(line, kind, word)
        placed.append(line)
        line += OP_SPACING
    return placed


# shapes of frames with marker errors

def short_frame(length):
    return lambda pairs: pairs[:length]


def long_frame(extra):
    return lambda pairs: pairs + [(False, 0, data) for sof, sub, data in pairs[:extra]]


def double_frame(pause):
    # None is an idle cycle
    return lambda pairs: pairs + [None] * pause + [(False, sub, data) for sof, sub, data in pairs]


def wrong_sub(pos, sub):
    def shape(pairs):
        pairs = list(pairs)
        sof, _, data = pairs[pos]
        pairs[pos] = (sof, sub, data)
        return pairs
    return shape


def edge_words(seed):
    # full-scale words in the edge bins, extremes first, so that the correlator's products
    # meet every Booth digit of both signs
    extremes = [0x8000800080008000, 0x7fff7fff7fff7fff, 0xaaaa5555aaaa5555, 0x55550001aaaaffff]

    def shape(pairs):
        rng = random.Random(seed)
        shaped = []
        for pos, (sof, sub, data) in enumerate(pairs):
            if pos & 15 in (0, 1, 14, 15):
                data = extremes[pos >> 4] if pos >> 4 < len(extremes) else rng.getrandbits(64)
            shaped.append((sof, sub, data))
        return shaped
    return shape


def other_spectrum(spectrum):
    return lambda pairs: frame_pairs(spectrum.frame())


def chain(*shapes):
    def shape(pairs):
        for step in shapes:
            pairs = step(pairs)
        return pairs
    return shape


def edge_bins(words, subchannel, side):
    # the four edge bins of a subchannel in a frame: bins 28 to 31 (upper) or 0 to 3 (lower)
    first = 16 * subchannel + (14 if side == 'upper' else 0)
    return [sample for word in words[first:first + 2] for sample in unpack_data(word)]


def boundary_sums(words, pair):
    # the sums of a pair over eight slots that all hold the same frame
    return correlate([edge_bins(words, pair, 'upper')] * 8, [edge_bins(words, pair + 1, 'lower')] * 8)


def scaled_bins(bins, factor):
    return [(saturate16(round(i * factor)), saturate16(round(q * factor))) for i, q in bins]


def scale_edges(factors):
    # the edge bins of each (subchannel, side) named scaled by its factor
    def shape(pairs):
        shaped = []
        for pos, (sof, sub, data) in enumerate(pairs):
            j = pos & 15
            factor = factors.get((pos >> 4, 'upper' if j >= 14 else 'lower' if j <= 1 else None))
            if factor is not None:
                data = pack_data(*scaled_bins(unpack_data(data), factor))
            shaped.append((sof, sub, data))
        return shaped
    return shape


def edge_power(bins):
    # the edge power of eight slots that hold these bins
    return 8 * sum(i * i + q * q for i, q in bins)


def field_factor(bins, field):
    # the scale factor of four edge bins nearest to 1 that puts bits 31 to 16 of their edge power at the
    # field, refused if none within 2% of the first estimate
    centre = (field << 16) + (1 << 15)
    estimate = math.sqrt(centre / edge_power(bins))
    for step in sorted(range(-2000, 2001), key=abs):
        factor = estimate * (1 + step * 1e-5)
        power = edge_power(scaled_bins(bins, factor))
        if power >> 16 == field and power < 1 << 32:
            return factor
    raise ValueError(f'no scale factor gives an edge power field of {field:#x}')


def tuned_impairments(held, targets, seed, peak):
    # impairments of a repeated flat frame whose pair q meets the errors targets[q] exactly against the held
    # table. Subchannel s carries gain, phase and slope offsets (Q12 log2 gain, phase and slope units) on top
    # of those that cancel entry s; pair q's errors follow the offsets of subchannel q + 1 against those of
    # subchannel q, so the offsets are set pair by pair and then moved by the errors that the frame gives
    # until they match
    offsets = [[0.0, 0.0, 0.0]]
    for q, (phase, slope, gain) in enumerate(targets):
        low = offsets[q]
        offsets.append([low[0] + 28 * low[1] + phase, low[1] + slope, low[2] + gain])

    def impairments():
        result = []
        for entry, (phase, slope, gain) in zip(held, offsets):
            entry_gain, entry_phase, entry_slope = entry_values(entry)
            result.append(Impairment(GAIN_ONE / entry_gain * 2 ** (gain / 4096), (phase - entry_phase) % 65536,
                                     slope - entry_slope))
        return result

    level = peak / max(impairment.gain for impairment in impairments())
    for q, target in enumerate(targets):
        rng = random.Random(q)
        for attempt in range(60):
            words = Spectrum(impairments(), seed, level=level, noise=0.0, flat=True, repeated=True).frame()
            met = loop_errors(boundary_sums(words, q), held[q], held[q + 1])
            if met == tuple(target):
                break
            step = 1.0 if attempt < 20 else 0.5
            jitter = [rng.uniform(-0.5, 0.5) if attempt >= 40 else 0.0 for _ in range(3)]
            for k in range(3):
                offsets[q + 1][k] -= step * (met[k] - target[k]) + jitter[k]
            # a later pair starts from this one's offsets as moved
            for later in range(q + 1, len(targets)):
                phase, slope, gain = targets[later]
                low = offsets[later]
                offsets[later + 1] = [low[0] + 28 * low[1] + phase, low[1] + slope, low[2] + gain]
        else:
            raise ValueError(f'pair {q} meets the errors {met}, not {tuple(target)}')
    return impairments(), level


def trial_build(plan, spectra=()):
    # the lines of a plan, built ahead of its final build; the named spectra are put back where they were,
    # so that the final build gives the same data
    states = [spectrum.rng.getstate() for spectrum in spectra]
    emitter = Emitter(plan)
    lines = emitter.build()
    for spectrum, state in zip(spectra, states):
        spectrum.rng.setstate(state)
    return emitter, lines


def frame_starts(plan, spectra=()):
    return trial_build(plan, spectra)[0].sof_lines


def ops_in_frames(plan, starts, ops):
    # one op inside each named frame, clear of its frame starts and of the previous op, planned before or here
    line = max(plan.ops, default=0)
    for frame, kind, word in ops:
        line = max(line + OP_SPACING, starts[frame] + 110)
        if line > starts[frame] + 220:
            raise ValueError(f'{plan.name}: no room for a ring op in frame {frame}')
        plan.op(line, kind, word)


# cases

def word(**fields):
    return Control(**fields).pack()


def workload(seed):
    rng = random.Random(seed)
    plan = Plan('workload', seed, Spectrum(random_impairments(rng), seed, noise=0.01), frames=66)
    first_sof = LEAD_LINES + LEAD_PAIRS
    plan.op(FIRST_WRITE, 1, word(kp=1, ks=1, kg=1, table_index=1))
    ops = []
    for n in range(40):
        if n % 2:
            ops.append((1, word(kp=rng.randrange(2), ks=rng.randrange(2), kg=1, table_index=rng.randrange(16))))
        else:
            ops.append((2, 0))
    schedule_ops(plan, first_sof, FIRST_WRITE + OP_SPACING, first_sof + 256 * 66 - 600, ops)
    return plan


def common_slope(seed):
    plan = Plan('common_slope', seed, Spectrum(common_slope_impairments(328.0), seed, noise=0.002), frames=52)
    first_sof = LEAD_LINES + LEAD_PAIRS
    plan.op(FIRST_WRITE, 1, word(kp=0, ks=0, kg=1, table_index=8))
    ops = [(2, 0)] * 6 + [(1, word(kp=0, ks=0, kg=1, table_index=15))] + [(2, 0)] * 5 \
        + [(1, word(kp=0, ks=0, kg=1, table_index=1))] + [(2, 0)] * 5
    schedule_ops(plan, first_sof, FIRST_WRITE + OP_SPACING, first_sof + 256 * 52 - 600, ops)

    # slopes 10000 per bin apart and gains down by 8, then reversed slopes at unit gain, which
    # drive the entries and the slope error into their limits on both sides
    falling = Spectrum([Impairment(1.0 if s == 0 else 0.125, 0.0, 10000.0 * s) for s in range(16)], seed + 20,
                       noise=0.002)
    rising = Spectrum([Impairment(1.0, 0.0, -10000.0 * s) for s in range(16)], seed + 21, noise=0.002)
    for frame in range(52, 74):
        plan.shapes[frame] = other_spectrum(falling)
    for frame in range(74, 90):
        plan.shapes[frame] = other_spectrum(rising)
    plan.frames = 90
    ops_in_frames(plan, frame_starts(plan), [(52, 1, word(kp=0, ks=0, kg=0, table_index=4)), (70, 2, 0),
                                              (74, 2, 0), (88, 2, 0)])
    return plan


def block_ends(record, impairments):
    # lock flags and residual gain steps in octaves after each write of pair 7, the last pair of a block
    table = [ENTRY_DEFAULT] * 16
    locks = 0
    ends = []
    for cycle, pair, lock, entry in record.updates:
        locks = locks | 1 << pair if lock else locks & ~(1 << pair)
        if entry is not None:
            table[pair + 1] = entry
        if pair == 7:
            gains = [entry_values(stored)[0] * impairment.gain for stored, impairment in zip(table, impairments)]
            ends.append((cycle, locks, [math.log2(gains[q + 1] / gains[q]) for q in range(15)]))
    return ends


def settle_problems(record, impairments, first_sof, end=math.inf):
    ends = [block for block in block_ends(record, impairments) if block[0] < end]
    problems = []
    if len(ends) < SETTLED_BLOCKS:
        return [f'only {len(ends)} blocks'], 'no lock'
    locked = [cycle for cycle, locks, residuals in ends if locks == 0x7FFF]
    summary = 'no lock'
    if locked:
        summary = f'all 15 lock flags from the block end at {(locked[0] - first_sof) / 2048:.2f} blocks'
    for cycle, locks, residuals in ends[-SETTLED_BLOCKS:]:
        if locks != 0x7FFF:
            problems.append(f'lock flags {locks:04x} at the block end of cycle {cycle}')
        worst = max(range(15), key=lambda q: abs(residuals[q]))
        if abs(residuals[worst]) >= RESIDUAL_OCTAVES:
            problems.append(f'boundary {worst} off its gain step by {residuals[worst]:.4f} octave in cycle {cycle}')
    return problems, summary


def gain_ratio(seed):
    # the chain of gain steps at a gain shift of 0 from both resets, then gain ratios up to 3 at a gain shift of 1
    steps = chain_impairments(random.Random(CHAIN_SEED))
    plan = Plan('gain_ratio', seed, Spectrum(steps, CHAIN_SEED, noise=0.0), frames=8 * CHAIN_BLOCKS + RATIO_FRAMES)
    first_sof = LEAD_LINES + LEAD_PAIRS
    ratio_sof = grid_line(first_sof, 8 * CHAIN_BLOCKS, 0)
    plan.op(FIRST_WRITE, 1, word(floor=1, kg=0, kp=2, ks=2))

    # a status read every 8 blocks shows the lock flags as the chain settles, and two more end the chain
    line = FIRST_WRITE + OP_SPACING
    for block in range(8, CHAIN_BLOCKS - 1, 8):
        line = schedule_ops(plan, first_sof, max(line, grid_line(first_sof, 8 * block, 0)), ratio_sof, [(2, 0)])[-1]
        line += OP_SPACING
    line = schedule_ops(plan, first_sof, max(line, grid_line(first_sof, 8 * CHAIN_BLOCKS - 8, 0)), ratio_sof,
                        [(2, 0)] * 2)[-1]

    # the ratio word is sampled in the last frame of the chain, so it applies from the first frame of the ratios
    write = ratio_sof - 600
    if write < line + OP_SPACING:
        raise ValueError(f'{plan.name}: the ratio word overlaps the last status read of the chain')
    ratio_word = word(kp=0, ks=0, kg=1, table_index=3)
    plan.op(write, 1, ratio_word)
    targets = [1, 1.5, 1, 3, 1, 2, 3, 1, 2 / 3, 1, 1 / 3, 1, 1.5, 2.25, 0.75, 2.25]
    rng = random.Random(seed)
    impairments = [Impairment(1 / target, rng.uniform(0, 65536), rng.uniform(-100, 100)) for target in targets]
    ratios = Spectrum(impairments, seed, level=2000.0, noise=0.002)
    for frame in range(RATIO_FRAMES):
        plan.shapes[8 * CHAIN_BLOCKS + frame] = other_spectrum(ratios)
    plan.shapes[8 * CHAIN_BLOCKS + 44] = chain(other_spectrum(ratios), edge_words(seed))
    plan.shapes[8 * CHAIN_BLOCKS + 45] = chain(other_spectrum(ratios), edge_words(seed + 1))
    ops = []
    for index in (3, 6, 1, 13, 15, 10):
        ops += [(2, 0), (2, 0), (1, word(kp=0, ks=0, kg=1, table_index=index))]
    schedule_ops(plan, first_sof, write + OP_SPACING, grid_line(ratio_sof, RATIO_FRAMES, 0) - 600,
                 ops + [(2, 0)] * 8)

    def settle(record, starts):
        end = starts[8 * CHAIN_BLOCKS]
        problems, summary = settle_problems(record, steps, starts[0], end)
        # the core takes the frame start of line end at the edge that ends that line
        if (end + 1, ratio_word) not in record.controls:
            problems.append(f'the ratio word does not apply at the frame start of line {end}')
        return problems, summary

    plan.settle = settle
    return plan


def muted(seed):
    rng = random.Random(seed)
    spectrum = Spectrum(random_impairments(rng), seed, noise=0.002, silent=(5,), quiet=(11,))
    plan = Plan('muted', seed, spectrum, frames=48)
    first_sof = LEAD_LINES + LEAD_PAIRS
    plan.op(FIRST_WRITE, 1, word(kp=0, ks=0, kg=1, table_index=5))
    ops = [(2, 0)] * 6 + [(1, word(kp=1, ks=1, kg=1, table_index=6))] + [(2, 0)] * 5 \
        + [(1, word(kp=1, ks=1, kg=1, table_index=12))] + [(2, 0)] * 6
    schedule_ops(plan, first_sof, FIRST_WRITE + OP_SPACING, first_sof + 256 * 48 - 600, ops)

    # then loud frames under the highest floor: the subchannels alternate between 1.5 and 1 times a flat
    # magnitude, so at every boundary one edge power lies between 2^31 and F * 65536 and the other above,
    # every pair is below the floor and the table holds, and a floor compare that took bit 31 as a bit
    # above the compared field would write entries
    loud = Spectrum([Impairment(1.5 if s % 2 == 0 else 1.0, rng.uniform(0, 65536), rng.uniform(-400, 400))
                     for s in range(16)], seed + 40, level=LOUD_LEVEL, noise=0.0, flat=True)
    for frame in range(*LOUD_FRAMES):
        plan.shapes[frame] = other_spectrum(loud)
    plan.frames = LOUD_FRAMES[1]
    floor_word = word(floor=LOUD_FLOOR, kp=1, ks=1, kg=1, table_index=6)
    ops_in_frames(plan, frame_starts(plan, (spectrum, loud)), [(LOUD_FRAMES[0] - 3, 1, floor_word)]
                  + [(frame, 2, 0) for frame in range(LOUD_FRAMES[0] + 1, LOUD_FRAMES[1] - 1, 3)])

    # then edge powers from 2^32 to 2^33 - 1 under the same floor, on one side of every boundary
    band = Spectrum([Impairment(1.5 if s % 2 == 0 else 1.9, rng.uniform(0, 65536), rng.uniform(-400, 400))
                     for s in range(16)], seed + 50, level=LOUD_LEVEL, noise=0.0, flat=True)
    for frame in range(*BAND_FRAMES):
        plan.shapes[frame] = other_spectrum(band)

    # then edge powers with bits 31 to 16 at F and at F - 1, on each side, under F = MIDDLE_FLOOR
    level = math.sqrt(2.5 * (MIDDLE_FLOOR << 16) / 32)
    middle = Spectrum([Impairment(1.0, rng.uniform(0, 65536), rng.uniform(-400, 400)) for s in range(16)],
                      seed + 60, level=level, noise=0.0, flat=True, repeated=True)
    words = middle.frame()
    factors = {}
    for q in range(15):
        side, offset = MIDDLE_EDGES[q % 4]
        subchannel = q if side == 'upper' else q + 1
        bins = edge_bins(words, subchannel, side)
        factors[(subchannel, side)] = field_factor(bins, MIDDLE_FLOOR + offset)
    for frame in range(*MIDDLE_FRAMES):
        plan.shapes[frame] = chain(other_spectrum(middle), scale_edges(factors))

    # then edge powers of 0 under F = 0
    zero = Spectrum(random_impairments(rng), seed + 70, noise=0.002)
    zeroed = {(q, 'upper') if q % 3 == 0 else (q + 1, 'lower'): 0.0 for q in range(15) if q % 3 != 2}
    for frame in range(*ZERO_FRAMES):
        plan.shapes[frame] = chain(other_spectrum(zero), scale_edges(zeroed))
    plan.frames = ZERO_FRAMES[1]
    middle_word = word(floor=MIDDLE_FLOOR, kp=1, ks=1, kg=1, table_index=6)
    zero_word = word(floor=0, kp=1, ks=1, kg=1, table_index=6)
    ops = [(frame, 2, 0) for frame in range(BAND_FRAMES[0] + 3, BAND_FRAMES[1] - 3, 3)]
    ops += [(MIDDLE_FRAMES[0] - 3, 1, middle_word)]
    ops += [(frame, 2, 0) for frame in range(MIDDLE_FRAMES[0] + 3, MIDDLE_FRAMES[1] - 3, 3)]
    ops += [(ZERO_FRAMES[0] - 3, 1, zero_word)]
    ops += [(frame, 2, 0) for frame in range(ZERO_FRAMES[0] + 3, ZERO_FRAMES[1] - 1, 3)]
    ops_in_frames(plan, frame_starts(plan, (spectrum, loud, band, zero)), ops)

    plan.variants = ('lower power floor from bit 31', 'upper power floor from bit 31',
                     'lower power floor from bit 33', 'upper power floor from bit 33',
                     'lower power floor holding F * 65536', 'upper power floor holding F * 65536',
                     'lower power floor passing F * 65536 - 1', 'upper power floor passing F * 65536 - 1',
                     'lower power of 0 not held', 'upper power of 0 not held')

    def settle(record, starts):
        problems = applies_at(record, starts, LOUD_FRAMES[0], floor_word)
        problems += applies_at(record, starts, MIDDLE_FRAMES[0], middle_word)
        problems += applies_at(record, starts, ZERO_FRAMES[0], zero_word)
        problems += writes_between(record, starts[LOUD_FRAMES[0]], starts[LOUD_FRAMES[1]])
        # each part's updates once all eight slots hold its frames
        problems += floor_kinds(record, [starts[frame] for frame in (BAND_FRAMES[0] + 8, MIDDLE_FRAMES[0],
                                                                    MIDDLE_FRAMES[0] + 8, ZERO_FRAMES[0],
                                                                    ZERO_FRAMES[0] + 8)] + [math.inf])
        return problems, None

    plan.settle = settle
    return plan


def first_blocks(seed):
    rng = random.Random(seed)
    plan = Plan('first_blocks', seed, Spectrum(random_impairments(rng), seed, noise=0.002), frames=22)
    first_sof = LEAD_LINES + LEAD_PAIRS

    # entry 7 (pair 6) until block 1, entry 15 (pair 14) around frame 15, then entry 7 again
    plan.op(FIRST_WRITE, 1, word(kp=0, ks=0, kg=1, table_index=7))
    lines = schedule_ops(plan, first_sof, FIRST_WRITE + OP_SPACING, grid_line(first_sof, 8, 0), [(2, 0)] * 6)
    lines = schedule_ops(plan, first_sof, max(lines[-1] + OP_SPACING, grid_line(first_sof, 8, 100)),
                         grid_line(first_sof, 16, 0),
                         [(1, word(kp=0, ks=0, kg=1, table_index=15))] + [(2, 0)] * 5)
    schedule_ops(plan, first_sof, lines[-1] + OP_SPACING, grid_line(first_sof, 22, 0),
                 [(1, word(kp=0, ks=0, kg=1, table_index=7))] + [(2, 0)] * 4)
    return plan


def frame_errors(seed):
    rng = random.Random(seed)
    plan = Plan('frame_errors', seed, Spectrum(random_impairments(rng), seed, noise=0.002), frames=58)
    first_sof = LEAD_LINES + LEAD_PAIRS
    plan.op(FIRST_WRITE, 1, word(kp=0, ks=0, kg=1, table_index=9))

    # a ch_sub error just after pair 0 starts cancels its update, then a short frame 6
    # drops pair 14's start, an early ch_sof cuts subchannel 8 and a long frame wraps
    plan.shapes[24] = wrong_sub(40, 3)
    plan.shapes[30] = short_frame(200)
    plan.shapes[33] = short_frame(8 * 16 + 7)
    plan.shapes[35] = long_frame(4)
    plan.shapes[49] = wrong_sub(100, 0)
    plan.shapes[50] = short_frame(255)
    ops = [(2, 0)] * 9 + [(1, word(kp=0, ks=0, kg=1, table_index=9, alarm_clear=True))] + [(2, 0)] * 2 \
        + [(1, word(kp=1, ks=1, kg=1, table_index=1))] + [(2, 0)] * 4 \
        + [(1, word(kp=1, ks=1, kg=1, table_index=1, alarm_clear=True))] + [(2, 0)] * 12
    schedule_ops(plan, first_sof, FIRST_WRITE + OP_SPACING, first_sof + 256 * 58 - 900, ops)

    # a ch_sub error on the ch_sof pair of a short frame in each of the eight slots (one count
    # each), the same error after a short frame (two slots turn bad in one cycle), an error
    # on the last pair, and a frame of exactly 512 pairs whose only error is its wrap
    for frame in range(58, 66):
        plan.shapes[frame] = chain(short_frame(64 + 16 * (frame % 8)), wrong_sub(0, 1 + frame % 15))
    plan.shapes[67] = short_frame(100)
    plan.shapes[68] = wrong_sub(0, 7)
    plan.shapes[70] = wrong_sub(255, 2)
    plan.shapes[72] = double_frame(0)

    # one-pair frames, every other one with a ch_sub error, run the error count into
    # saturation by one and by two, then clean frames refill the slots
    for frame in range(74, 74 + 264):
        plan.shapes[frame] = chain(short_frame(1), wrong_sub(0, 9)) if frame % 2 and frame < 334 else short_frame(1)

    # a 512-pair frame in slot 7 once the other slots are good again. Its wrap reaches pair
    # 14's block position without a frame start, so that start is valid on prev_good alone,
    # and the idle cycles before the wrap keep it 128 cycles clear of pair 7's start.
    plan.shapes[351] = double_frame(20)
    plan.frames = 355
    ops_in_frames(plan, frame_starts(plan), [(66, 2, 0), (69, 2, 0), (71, 2, 0), (73, 2, 0), (338, 2, 0), (340, 2, 0),
                                              (342, 1, word(kp=1, ks=1, kg=1, table_index=15, alarm_clear=True)),
                                              (345, 2, 0), (347, 2, 0), (353, 2, 0)])
    return plan


def bypass_freeze(seed):
    rng = random.Random(seed)
    plan = Plan('bypass_freeze', seed, Spectrum(random_impairments(rng), seed, noise=0.01), frames=50)
    first_sof = LEAD_LINES + LEAD_PAIRS
    plan.op(FIRST_WRITE, 1, word(kp=1, ks=1, kg=1, table_index=4))
    base = dict(kp=1, ks=1, kg=1, table_index=4)
    ops = [(2, 0)] * 6
    for fields in (dict(bypass=True), {}, dict(freeze=True), dict(freeze=True, table_index=12), {},
                   dict(bypass=True, freeze=True), {}):
        ops += [(1, word(**{**base, **fields})), (2, 0), (2, 0)]
    schedule_ops(plan, first_sof, FIRST_WRITE + OP_SPACING, first_sof + 256 * 50 - 600, ops)
    return plan


def gaps(seed):
    rng = random.Random(seed)
    plan = Plan('gaps', seed, Spectrum(random_impairments(rng), seed, noise=0.01), frames=42,
                gap_rate=0.2, gap_junk=True)
    plan.op(FIRST_WRITE, 1, word(kp=1, ks=1, kg=1, table_index=2))
    line = FIRST_WRITE
    for n in range(22):
        line += OP_SPACING + rng.randrange(40)
        plan.op(line, 2 if n % 3 else 1, 0 if n % 3 else word(kp=1, ks=1, kg=1, table_index=rng.randrange(16)))
    return plan


def small_steps(seed):
    impairments = []
    phase = 3000.0
    for s in range(16):
        impairments.append(Impairment(1.0, phase % 65536, 63.0 * s))
        phase += 28 * 63.0 * s
    plan = Plan('small_steps', seed, Spectrum(impairments, seed, noise=0.002), frames=48)
    first_sof = LEAD_LINES + LEAD_PAIRS
    plan.op(FIRST_WRITE, 1, word(kp=6, ks=6, kg=6, table_index=1))
    ops = [(2, 0)] * 10 + [(1, word(kp=6, ks=6, kg=6, table_index=15))] + [(2, 0)] * 10
    placed = schedule_ops(plan, first_sof, FIRST_WRITE + OP_SPACING, first_sof + 256 * 48 - 600, ops)

    # then new gain, phase and slope steps under the shifts that no other case uses, each word in force for
    # a block, so that every pair updates once under each
    rng = random.Random(seed)
    steps = Spectrum(random_impairments(rng), seed + 30, noise=0.002)
    for frame in range(48, 84):
        plan.shapes[frame] = other_spectrum(steps)
    plan.frames = 84
    ops = []
    for kp, ks, kg, index in ((3, 4, 5, 3), (4, 5, 7, 8), (5, 7, 3, 12), (7, 3, 4, 15)):
        ops += [(1, word(kp=kp, ks=ks, kg=kg, table_index=index))] + [(2, 0)] * 3
    schedule_ops(plan, first_sof, placed[-1] + OP_SPACING, first_sof + 256 * 84 - 600, ops)

    # then phase errors at the lock bounds under freeze: the table holds, and a flat spectrum whose gains,
    # phases and slopes cancel the held entries gives boundary q the phase error BOUND_ERRORS[q % 4], with
    # slope and gain errors near 0. The held entries come from a first run of the case with any data in
    # these frames, since freeze applies from their first frame start.
    frozen = word(kp=7, ks=3, kg=4, table_index=15, freeze=True)
    plan.frames = BOUND_FRAMES[1]
    spectra = (plan.spectrum, steps)
    starts = frame_starts(plan, spectra)
    ops_in_frames(plan, starts, [(BOUND_FRAMES[0] - 3, 1, frozen)]
                  + [(frame, 2, 0) for frame in range(BOUND_FRAMES[0] + 2, BOUND_FRAMES[1], 2)])
    block = Block(lanes=False)
    block.run(trial_build(plan, spectra)[1])
    block.finish()
    held = table_at(block.record, starts[BOUND_FRAMES[0]] + 1)
    gains, impairments, phase = [], [], 0
    for s, entry in enumerate(held):
        gain, entry_phase, slope = entry_values(entry)
        phase += BOUND_ERRORS[(s - 1) % 4] if s else 0
        gains.append(GAIN_ONE / gain)
        impairments.append(Impairment(GAIN_ONE / gain, (phase - entry_phase) % 65536, -slope))
    bounds = Spectrum(impairments, seed + 40, level=BOUND_PEAK / max(gains), noise=0.0, flat=True)
    for frame in range(*BOUND_FRAMES):
        plan.shapes[frame] = other_spectrum(bounds)

    # then the slope and gain bounds: a repeated frame tuned against the held table, so that the sums of each
    # pair, once all eight slots hold it, give its target errors exactly, and status reads every other frame
    targets = [EDGE_ERRORS[q % 8] for q in range(15)]
    impairments, level = tuned_impairments(held, targets, seed + 50, BOUND_PEAK)
    edges = Spectrum(impairments, seed + 50, level=level, noise=0.0, flat=True, repeated=True)
    for frame in range(*EDGE_FRAMES):
        plan.shapes[frame] = other_spectrum(edges)
    plan.frames = EDGE_FRAMES[1]
    ops_in_frames(plan, frame_starts(plan, spectra + (bounds,)),
                  [(frame, 2, 0) for frame in range(EDGE_FRAMES[0] + 2, EDGE_FRAMES[1], 2)])

    def settle(record, starts):
        problems = applies_at(record, starts, BOUND_FRAMES[0], frozen)
        if table_at(record, starts[BOUND_FRAMES[0]] + 1) != held:
            problems.append('the table at the first frozen frame differs from that of the first run')
        problems += writes_after(record, starts[BOUND_FRAMES[0]])
        problems += pair_errors(record, starts[EDGE_FRAMES[0] + 8], targets)
        return problems, None

    plan.settle = settle
    plan.variants = ('phase lock bound -256 inclusive', 'phase lock bound 256 inclusive',
                     'slope lock bound -64 inclusive', 'slope lock bound 64 inclusive',
                     'slope lock bound -63 exclusive', 'slope lock bound 63 exclusive',
                     'gain lock bound -256 inclusive', 'gain lock bound 256 inclusive',
                     'gain lock bound -255 exclusive', 'gain lock bound 255 exclusive')
    return plan


class Timeline:
    # frame starts of a reset case, pinned so each reset can be placed against a frame start,
    # a publish or a control update
    def __init__(self, plan):
        self.plan = plan
        plan.pinned = True
        self.sof = LEAD_LINES + LEAD_PAIRS
        plan.pins.add(self.sof)
        self.ring_free = 0

    def frames(self, count):
        for _ in range(count):
            self.next_sof(self.sof + 256)
        return self.sof

    def next_sof(self, line):
        self.sof = max(line, self.sof + 256)
        self.plan.pins.add(self.sof)
        return self.sof

    def op(self, line, kind, word=0):
        if line < self.ring_free:
            raise ValueError(f'{self.plan.name}: ring op of line {line} overlaps the previous one')
        self.plan.op(line, kind, word)
        self.ring_free = line + OP_SPACING
        return line


def warm_up(plan, timeline, frames, index):
    first_sof = timeline.sof
    timeline.op(FIRST_WRITE, 1, word(kp=0, ks=0, kg=1, table_index=index))
    end = timeline.frames(frames)
    placed = schedule_ops(plan, first_sof, FIRST_WRITE + OP_SPACING, end - 600,
                          [(2, 0), (1, word(kp=1, ks=1, kg=1, table_index=index)), (2, 0), (2, 0), (2, 0),
                           (2, 0), (2, 0), (2, 0), (2, 0), (2, 0)])
    timeline.ring_free = placed[-1] + OP_SPACING


def reset_scenarios(plan, timeline, domain, words):
    after_write, late_write, bypass_write = words

    # reset after a publish has landed, status read in the first cycle after it
    sof = timeline.next_sof(max(timeline.sof + 256, timeline.ring_free - 60))
    release = plan.reset(domain, sof + 58)
    timeline.op(release, 2)
    timeline.next_sof(release + SETTLE_LINES)
    timeline.frames(1)

    # reset while a publish crosses, control write in the first cycle after it
    sof = timeline.next_sof(max(timeline.sof + 256, timeline.ring_free - 8))
    release = plan.reset(domain, sof + 8)
    timeline.op(release, 1, after_write)
    timeline.frames(3)

    # reset just before a frame start, which falls in the reset
    sof = timeline.next_sof(max(timeline.sof + 256, timeline.ring_free - 6))
    release = plan.reset(domain, sof - 15)
    timeline.op(release, 2)
    timeline.next_sof(release + SETTLE_LINES)
    timeline.frames(1)

    # control update landed in the core, reset before the frame start that would apply it
    sof = timeline.next_sof(max(timeline.sof + 256, timeline.ring_free + 491))
    write = timeline.op(sof - 491, 1, bypass_write)
    release = plan.reset(domain, write + 545)
    timeline.op(release, 2)
    timeline.next_sof(release + SETTLE_LINES)
    timeline.frames(1)

    # reset released two cycles before a frame start, so that frame runs on the core's defaults
    sof = timeline.next_sof(max(timeline.sof + 256, timeline.ring_free + 2))
    release = plan.reset(domain, sof - 23)
    timeline.op(release, 1, late_write)
    timeline.next_sof(sof + 256)
    timeline.next_sof(sof + 512 + 40)
    timeline.frames(1)

    # long reset over a control update edge
    sof = timeline.next_sof(max(timeline.sof + 256, timeline.ring_free + 495))
    write = timeline.op(sof - 495, 1, after_write)
    release = plan.reset(domain, write + 470, 100)
    timeline.op(release, 2)
    timeline.next_sof(release + SETTLE_LINES)
    timeline.frames(2)

    # long reset over a whole status read; a ring reset would cut the read, so there it
    # follows the read
    line = max(timeline.ring_free, timeline.sof + 60)
    read = timeline.op(line, 2)
    start = read + 20 if domain == 'core' else read + OP_SPACING + 20
    release = plan.reset(domain, start, 520)
    timeline.op(release, 1, late_write)
    timeline.next_sof(release + SETTLE_LINES)
    timeline.frames(2)


def status_sweep(plan, timeline, domain, offsets):
    # minimum-length resets, one per frame, asserted in each cycle from C1 of the publishing pair until the
    # ring side has copied the word at any phase
    release = 0
    for offset in offsets:
        sof = timeline.next_sof(max(timeline.sof + 256, release + SETTLE_LINES))
        release = plan.reset(domain, sof + offset)
    timeline.next_sof(release + SETTLE_LINES)


def control_sweep(plan, timeline, domain, offsets, make_word):
    # minimum-length resets asserted in each cycle from a ring cycle (three for a core reset) before the
    # update edge of a control write until the core has sampled the shadow at any phase, each released into
    # the next write once the ring is free
    line = max(timeline.ring_free, timeline.sof + 30)
    for step, offset in enumerate(offsets):
        timeline.op(line, 1, make_word(step))
        release = plan.reset(domain, line + offset)
        timeline.next_sof(release + SETTLE_LINES)
        timeline.next_sof(release + 476)
        line = max(release, timeline.ring_free)
    timeline.op(line, 2)
    timeline.next_sof(line + 600)
    timeline.frames(2)


def release_sweep(plan, timeline, domain, offsets, make_word):
    # resets released two to five cycles before a frame start, which still runs on the core's
    # defaults. Each release adds an extra toggle, so a write between the two passes gives
    # every offset both levels of the control flag.
    line = max(timeline.ring_free, timeline.sof + 60)
    for turn in range(2):
        timeline.op(line, 1, make_word(turn))
        for offset in offsets:
            sof = timeline.next_sof(max(timeline.sof + 256, timeline.ring_free + 40))
            plan.reset(domain, sof - offset - RESET_LINES)
            timeline.next_sof(sof + 256)
        line = timeline.sof + 60
    timeline.op(line, 2)
    timeline.frames(2)


def extra_toggle_probe(plan, timeline, delay):
    # The core runs bypassed, with a power floor that clears every lock flag and stops the writes, so the
    # status holds still. A ring reset then returns the shadow to the default word. The frame start 29
    # lines after the release comes before the extra toggle can carry that word, so the frame is still
    # bypassed and the default takes force one frame later. The delay in lines moves the release against
    # the ring clock.
    line = max(timeline.ring_free, timeline.sof + 60)
    timeline.op(line, 1, word(floor=0xFFFF, kp=1, ks=1, kg=1, bypass=True, table_index=6))
    timeline.frames(10)
    probe = timeline.next_sof(max(timeline.sof + 256 + delay, timeline.ring_free + 60))
    plan.reset('ring', probe - 29 - RESET_LINES)
    plan.probes.add(probe)
    timeline.next_sof(probe + 256)
    timeline.op(probe + 256 + 60, 2)
    timeline.frames(2)


def core_reset(seed):
    rng = random.Random(seed)
    plan = Plan('core_reset', seed, Spectrum(random_impairments(rng), seed, noise=0.002), frames=0)
    timeline = Timeline(plan)
    warm_up(plan, timeline, 20, 5)
    reset_scenarios(plan, timeline, 'core', (word(kp=1, ks=1, kg=1, table_index=3),
                                              word(kp=1, ks=1, kg=1, table_index=2),
                                              word(kp=1, ks=1, kg=1, table_index=5, bypass=True)))
    status_sweep(plan, timeline, 'core', STATUS_OFFSETS)
    control_sweep(plan, timeline, 'core', CORE_CONTROL_OFFSETS,
                  lambda step: word(kp=1, ks=1, kg=1, table_index=step % 16, bypass=bool(step % 2)))
    release_sweep(plan, timeline, 'core', range(2, 6),
                  lambda turn: word(kp=1, ks=1, kg=1, table_index=4 + turn, bypass=True))
    return plan


def ring_reset(seed):
    rng = random.Random(seed)
    plan = Plan('ring_reset', seed, Spectrum(random_impairments(rng), seed, noise=0.002), frames=0)
    timeline = Timeline(plan)
    warm_up(plan, timeline, 20, 6)

    # writes in the first cycle after a ring reset lose up to three low bits, so they carry a
    # power floor of 16
    reset_scenarios(plan, timeline, 'ring', (word(floor=16, kp=1, ks=1, kg=1, table_index=3),
                                              word(floor=16, kp=1, ks=1, kg=1, table_index=2, bypass=True),
                                              word(floor=16, kp=1, ks=1, kg=1, table_index=5, bypass=True)))

    # reset in the middle of a control write: fewer than 40 bits follow it, so the update
    # loads a zero control word
    line = max(timeline.ring_free, timeline.sof + 60)
    write = timeline.op(line, 1, word(kp=1, ks=1, kg=1, table_index=9, bypass=True))
    release = plan.reset('ring', write + 100, 160)
    timeline.next_sof(release + SETTLE_LINES)
    timeline.next_sof(release + SETTLE_LINES + 256)
    timeline.frames(2)

    extra_toggle_probe(plan, timeline, 0)
    extra_toggle_probe(plan, timeline, 1)
    status_sweep(plan, timeline, 'ring', STATUS_OFFSETS)
    control_sweep(plan, timeline, 'ring', CONTROL_OFFSETS,
                  lambda step: word(floor=16, kp=1, ks=1, kg=1, table_index=step % 16, bypass=bool(step % 2)))
    return plan


def both_resets(seed):
    rng = random.Random(seed)
    plan = Plan('both_resets', seed, Spectrum(random_impairments(rng), seed, noise=0.002), frames=0)
    timeline = Timeline(plan)
    warm_up(plan, timeline, 20, 7)
    reset_scenarios(plan, timeline, 'both', (word(floor=16, kp=1, ks=1, kg=1, table_index=3),
                                              word(floor=16, kp=1, ks=1, kg=1, table_index=2, bypass=True),
                                              word(floor=16, kp=1, ks=1, kg=1, table_index=5, bypass=True)))

    # overlapping resets, the core's first and then the ring's first
    sof = timeline.next_sof(max(timeline.sof + 256, timeline.ring_free - 60))
    plan.reset('core', sof + 60)
    release = plan.reset('ring', sof + 70)
    timeline.op(release, 1, word(floor=16, kp=1, ks=1, kg=1, table_index=4))
    timeline.next_sof(release + SETTLE_LINES)
    timeline.frames(2)
    sof = timeline.next_sof(max(timeline.sof + 256, timeline.ring_free - 60))
    plan.reset('ring', sof + 60)
    release = plan.reset('core', sof + 75)
    timeline.op(release, 1, word(floor=16, kp=1, ks=1, kg=1, table_index=8, bypass=True))
    timeline.next_sof(release + SETTLE_LINES)
    timeline.frames(2)

    status_sweep(plan, timeline, 'both', STATUS_OFFSETS)
    control_sweep(plan, timeline, 'both', CONTROL_OFFSETS,
                  lambda step: word(floor=16, kp=1, ks=1, kg=1, table_index=step % 16, bypass=bool(step % 2)))
    return plan


CASES = [workload, common_slope, gain_ratio, muted, first_blocks, frame_errors, bypass_freeze, gaps, small_steps,
         core_reset, ring_reset, both_resets]


# generation

def expected_lines(plan):
    emitter = Emitter(plan)
    lines = emitter.build()
    block = Block()
    outputs = block.run(lines)
    block.finish()
    for line, value in block.record.reads.items():
        lines[line][7] = value
    return emitter, lines, outputs, block


def phase_problems(lines, reference, probes=()):
    problems = []
    for phase in PHASES_NS:
        block = Block(ring_phase_ns=phase, lanes=False)
        try:
            block.run(lines)
        except ValueError as error:
            problems.append(f'ring phase {phase} ns: {error}')
            continue
        block.finish()
        if block.record.controls != reference.controls:
            problems.append(f'ring phase {phase} ns: control applied at other frame starts')
        if block.record.reads != reference.reads:
            problems.append(f'ring phase {phase} ns: status reads differ')
        problems += [f'ring phase {phase} ns: {problem}' for problem in check_run(block.record, probes)]
    return problems


def shift_steps(record):
    # nonzero table steps of each loop under each shift, from the loop writes and the control in force in
    # their write cycles
    counts = {(field, shift): 0 for field in ('kp', 'ks', 'kg') for shift in range(8)}
    events = sorted([(cycle, Control.unpack(packed)) for cycle, packed in record.controls]
                    + [(line, None) for time, domain, level, line in record.reset_edges
                       if domain == 'core' and not level], key=lambda event: event[0])
    control = Control()
    table = [ENTRY_DEFAULT] * 16
    for cycle, pair, lock, entry in sorted(record.updates, key=lambda update: update[0]):
        while events and events[0][0] < cycle:
            control = events.pop(0)[1]
            if control is None:
                control = Control()
                table = [ENTRY_DEFAULT] * 16
        if entry is None:
            continue
        gain, phase, slope = table[pair + 1]
        counts[('kg', control.kg)] += entry[0] != gain
        counts[('kp', control.kp)] += entry[1] != phase
        counts[('ks', control.ks)] += entry[2] != slope
        table[pair + 1] = entry
    return counts


def format_line(line, output):
    op, rst_n, rst_ring_n, valid, sof, sub, data, arg = line
    argument = f'{arg:018x}' if op == 2 else f'{arg:x}'
    return (f'{op} {rst_n} {rst_ring_n} {valid} {sof} {sub:x} {data:x} '
            f'{output[0]} {output[1]} {output[2]:x} {output[3]:x} {argument}\n')


def write_case(plan, lines, outputs, directory):
    path = os.path.join(directory, plan.name + '.vec')
    with open(path, 'w') as handle:
        handle.write('# generated by model/gen_cases.py, do not edit\n')
        handle.write(f'# case {plan.name}, seed {plan.seed}, {len(lines)} cycles, latency {LATENCY}\n')
        handle.write('# op rst_n rst_ring_n ch_valid ch_sof ch_sub ch_data exp_valid exp_sof exp_sub exp_data arg\n')
        for line, output in zip(lines, outputs):
            handle.write(format_line(line, output))
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('names', nargs='*')
    parser.add_argument('--directory', default=CASE_DIRECTORY)
    arguments = parser.parse_args()

    failed = False
    total_cycles = total_bytes = 0
    steps = {}
    started = time.time()
    for index, case in enumerate(CASES):
        if arguments.names and case.__name__ not in arguments.names:
            continue
        plan = case(index + 1)
        emitter, lines, outputs, block = expected_lines(plan)
        for key, count in shift_steps(block.record).items():
            steps[key] = steps.get(key, 0) + count
        problems = check_run(block.record, plan.probes) + phase_problems(lines, block.record, plan.probes)
        refusals, summary = plan.settle(block.record, emitter.sof_lines) if plan.settle else ([], None)
        variant_refusals, notes = variant_problems(lines, outputs, block.record.reads, plan.variants)
        refusals += variant_refusals
        for problem in problems + refusals + notes:
            print(f'{plan.name}: {problem}')
        if summary:
            print(f'{plan.name}: {summary}')
        failed |= bool(problems or refusals)
        if refusals:
            print(f'{plan.name}: not written')
            continue
        path = write_case(plan, lines, outputs, arguments.directory)
        size = os.path.getsize(path)
        total_cycles += len(lines)
        total_bytes += size
        valid = [t for t, line in enumerate(lines) if line[3]]
        idle = sum(1 for line in lines[valid[0]:valid[-1]] if not line[3])
        print(f'{plan.name}: {len(lines)} cycles, {size} bytes, {len(block.record.reads)} reads, '
              f'{len(block.record.controls)} control applies, {len(block.record.updates)} loop updates, '
              f'{idle} idle cycles')
    for field in ('kp', 'ks', 'kg'):
        print(f'{field} steps by shift: ' + ', '.join(f'{shift}: {steps.get((field, shift), 0)}' for shift in range(8)))
    missing = [f'{field} = {shift}' for (field, shift), count in sorted(steps.items()) if count == 0]
    if missing and not arguments.names:
        print('no loop step under ' + ', '.join(missing))
        failed = True
    print(f'total {total_cycles} cycles, {total_bytes} bytes, {time.time() - started:.1f} s')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
