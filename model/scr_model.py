import math
from collections import deque
from dataclasses import dataclass, field

ROT_ITERATIONS = 12
ROT_GROUPS = 6
LATENCY = ROT_GROUPS + 6

ATAN = tuple(round(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << 20)) for i in range(16))
LOG2_TABLE = tuple(round(math.log2(1 + i / 64) * 4096) for i in range(65))

GAIN_ONE = 1 << 14
FRACTION_BITS = 7
STORED_MASK = (1 << 23) - 1
SLOPE_LIMITS = (-(1 << 22), (1 << 22) - 1)
GAIN_LIMITS = (128, (1 << 23) - 1)
ENTRY_DEFAULT = (GAIN_ONE << FRACTION_BITS, 0, 0)

LOOP_DELAY = 184
START_SPACING = 128
PUBLISH_SPACING = 64
START_PAIR = {(256 * (q % 8) + 16 * (q + 2)) % 2048: q for q in range(15)}

EMPTY, FILLING, GOOD, BAD = range(4)
IDLE = (0, 0, 0, 0)

# clocks of the testbench, in ps
CLOCK_PERIOD = 7140
CLOCK_FIRST_EDGE = 10000
RING_PERIOD = 50000
RING_PHASE = 13300
SEGMENT_BITS = 72

# crossing windows, in ps from the update edge, the publish edge or the later reset release:
# a transfer lands inside its window at any ring phase
CONTROL_WINDOW = (0, 50000)
STATUS_WINDOW = (0, 250000)
EXTRA_CONTROL_WINDOW = (150000, 600000)
EXTRA_STATUS_WINDOW = (350000, 1200000)
STATUS_READY_WINDOW = (150000, 950000)

# nominal crossing timing used for the expected values. A flag toggle acts at the fourth edge of the
# receiving clock after it. A domain sees the other's reset at its own second edge after the assertion
# and acts on the crossings up to that edge.
EXTRA_CONTROL_DELAY = 200000
STATUS_READY_DELAY = 360000
SYNC_EDGES = 4
SEEN_EDGES = 2

# snapshots are kept this long after the status link is ready, so the generator can show
# that a publish held back by a reset takes the same value at any ready time
WATCH_CYCLES = 200


def sext(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


# lanes

def gain_compensation(iterations=ROT_ITERATIONS):
    scale = 1.0
    for i in range(iterations):
        scale *= math.sqrt(1 + 2.0 ** (-2 * i))
    return round(65536 / scale)


def compensate_gain(gain, compensation):
    return (gain * compensation + 32768) >> 16


def split_angle(theta):
    quadrant = ((theta >> 14) + ((theta >> 13) & 1)) & 3
    return quadrant, sext(theta, 14) * 16


def quarter_turns(x, y, quadrant):
    if quadrant == 1:
        return -y, x
    if quadrant == 2:
        return -x, -y
    if quadrant == 3:
        return y, -x
    return x, y


def rotate(x, y, z, iterations):
    for i in range(iterations):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
    return x, y


def round_half_even(value):
    whole, rest = value >> 2, value & 3
    if rest > 2 or (rest == 2 and whole & 1):
        whole += 1
    return whole


def saturate16(value):
    return clamp(value, -32768, 32767)


def lane_correct(i, q, gain, phase, slope, bin_index, iterations=ROT_ITERATIONS):
    theta = (phase + slope * bin_index) & 0xFFFF
    quadrant, z = split_angle(theta)
    x, y = quarter_turns((i * gain) >> 12, (q * gain) >> 12, quadrant)
    x, y = rotate(x, y, z, iterations)
    return saturate16(round_half_even(x)), saturate16(round_half_even(y))


# loop unit

def bit_length(value):
    return (value if value >= 0 else ~value).bit_length()


def normalise(values):
    shift = max(0, max(bit_length(value) for value in values) - 17)
    return [value >> shift for value in values]


def vector_angle(x, y):
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << 19
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
    return ((z + 8) >> 4) & 0xFFFF


def log2_q12(value):
    n = value.bit_length() - 1
    fraction = (((value << 47) >> n) >> 31) & 0xFFFF
    index, rest = fraction >> 10, fraction & 1023
    step = LOG2_TABLE[index + 1] - LOG2_TABLE[index]
    return n * 4096 + LOG2_TABLE[index] + ((step * rest) >> 10)


def measure_steps(angles):
    e1, e2, e3 = (sext(angle - angles[0], 16) for angle in angles[1:])
    slope = ((-e1 + e2 + 3 * e3) * 6554) >> 16
    phase = (angles[0] + (((4 * e1 + e2 - 2 * e3) * 6554) >> 16)) & 0xFFFF
    return phase, slope


def entry_values(entry):
    gain, phase, slope = entry
    return gain >> FRACTION_BITS, phase >> FRACTION_BITS, slope >> FRACTION_BITS


@dataclass(frozen=True)
class Sums:
    cross: tuple
    power_upper: int
    power_lower: int


def correlate(upper, lower):
    real = [0] * 4
    imag = [0] * 4
    power_upper = power_lower = 0
    for slot_upper, slot_lower in zip(upper, lower):
        for k, ((ui, uq), (li, lq)) in enumerate(zip(slot_upper, slot_lower)):
            real[k] += ui * li + uq * lq
            imag[k] += ui * lq - uq * li
            power_upper += ui * ui + uq * uq
            power_lower += li * li + lq * lq
    return Sums(tuple(zip(real, imag)), power_upper, power_lower)


@dataclass(frozen=True)
class Control:
    floor: int = 1
    kg: int = 2
    kp: int = 2
    ks: int = 2
    freeze: bool = False
    bypass: bool = False
    alarm_clear: bool = False
    table_index: int = 0

    @classmethod
    def unpack(cls, word):
        return cls(word & 0xFFFF, word >> 16 & 7, word >> 19 & 7, word >> 22 & 7, bool(word >> 25 & 1),
                   bool(word >> 26 & 1), bool(word >> 27 & 1), word >> 28 & 15)

    def pack(self):
        return (self.floor | self.kg << 16 | self.kp << 19 | self.ks << 22 | self.freeze << 25
                | self.bypass << 26 | self.alarm_clear << 27 | self.table_index << 28)


CONTROL_DEFAULT = Control().pack()


@dataclass(frozen=True)
class LoopResult:
    lock: bool
    entry: tuple = None


def below_floor(sums, control):
    return min(sums.power_upper, sums.power_lower) < max(control.floor << 16, 1)


def loop_errors(sums, entry_low, entry_high):
    # the phase, slope and gain errors of a pair whose edge powers are both above 0
    flat = normalise([value for pair in sums.cross for value in pair])
    angles = [vector_angle(flat[2 * k], flat[2 * k + 1]) for k in range(4)]
    phase, slope = measure_steps(angles)

    gain0, phase0, slope0 = entry_values(entry_low)
    gain1, phase1, slope1 = entry_values(entry_high)
    phase_error = sext(phase + phase1 - phase0 - 28 * slope0, 16)
    slope_error = clamp(slope + slope1 - slope0, -32768, 32767)
    power_step = (log2_q12(sums.power_lower) - log2_q12(sums.power_upper)) >> 1
    gain_error = clamp(power_step + log2_q12(gain1) - log2_q12(gain0), -4096, 4095)
    return phase_error, slope_error, gain_error


def loop_update(sums, entry_low, entry_high, control):
    if below_floor(sums, control):
        return LoopResult(False)

    phase_error, slope_error, gain_error = loop_errors(sums, entry_low, entry_high)
    lock = abs(phase_error) < 256 and abs(slope_error) < 64 and abs(gain_error) < 256
    if control.freeze:
        return LoopResult(lock)

    gain1 = entry_values(entry_high)[0]
    gain_x, phase_x, slope_x = entry_high
    phase_x = (phase_x - (phase_error << (7 - control.kp))) & STORED_MASK
    slope_x = clamp(slope_x - (slope_error << (7 - control.ks)), *SLOPE_LIMITS)
    gain_x = clamp(gain_x - ((5 * gain1 * gain_error) >> (8 + control.kg)), *GAIN_LIMITS)
    return LoopResult(lock, (gain_x, phase_x, slope_x))


# status word

def pack_status(entry, error_count, alarm, lock_flags):
    gain, phase, slope = entry_values(entry)
    return ((slope & 0xFFFF) | phase << 16 | gain << 32 | error_count << 48 | int(alarm) << 56
            | lock_flags << 57)


STATUS_DEFAULT = pack_status(ENTRY_DEFAULT, 0, False, 0)


def unpack_status(word):
    return {
        'slope': sext(word, 16),
        'phase': word >> 16 & 0xFFFF,
        'gain': word >> 32 & 0xFFFF,
        'errors': word >> 48 & 0xFF,
        'alarm': word >> 56 & 1,
        'lock': word >> 57,
    }


def pack_data(even, odd):
    return ((even[0] & 0xFFFF) | (even[1] & 0xFFFF) << 16 | (odd[0] & 0xFFFF) << 32
            | (odd[1] & 0xFFFF) << 48)


def unpack_data(data):
    return (sext(data, 16), sext(data >> 16, 16)), (sext(data >> 32, 16), sext(data >> 48, 16))


# block

def core_time(cycle):
    return CLOCK_FIRST_EDGE + CLOCK_PERIOD * cycle


def first_core_edge_after(time):
    return 0 if time < CLOCK_FIRST_EDGE else (time - CLOCK_FIRST_EDGE) // CLOCK_PERIOD + 1


def first_core_edge_from(time):
    return 0 if time <= CLOCK_FIRST_EDGE else -(-(time - CLOCK_FIRST_EDGE) // CLOCK_PERIOD)


@dataclass
class Job:
    pair: int
    start: int
    valid: bool
    sums: Sums
    cancelled: bool = False


@dataclass
class RingOp:
    kind: int
    line: int
    start: int
    word: int


@dataclass
class Crossing:
    path: str
    kind: str
    low: int
    high: int
    release: int = None


@dataclass
class Record:
    crossings: list = field(default_factory=list)
    reset_edges: list = field(default_factory=list)
    applies: list = field(default_factory=list)
    captures: list = field(default_factory=list)
    ops: list = field(default_factory=list)
    controls: list = field(default_factory=list)
    publishes: list = field(default_factory=list)
    reads: dict = field(default_factory=dict)
    updates: list = field(default_factory=list)
    # the sums and the two table entries of each loop update, in the order of updates
    loop_inputs: list = field(default_factory=list)
    starts: list = field(default_factory=list)
    cancels: list = field(default_factory=list)
    dropped: list = field(default_factory=list)
    snapshots: dict = field(default_factory=dict)


class Block:
    def __init__(self, iterations=ROT_ITERATIONS, ring_phase_ns=RING_PHASE / 1000, lanes=True):
        self.iterations = iterations
        self.compensation = gain_compensation(iterations)
        self.latency = LATENCY
        self.lanes = lanes
        self.ring_phase = round(ring_phase_ns * 1000)
        self.record = Record()
        self.line = 0

        self.core_raw = 0
        self.core_stages = (0, 0)
        self.ring_raw = 0
        self.ring_stages = (0, 0)
        self.next_ring_edge = 0

        self.histories = {name: [(0, 0)] * 256 for name in ('ue', 'uo', 'le', 'lo')}
        self.shadow = CONTROL_DEFAULT
        self.status_register = STATUS_DEFAULT
        self.ring_ops = deque()
        self.ring_busy_until = -1
        self.watch_until = None
        self.ring_reset_seen = None
        self.extra_release = None
        self._reset_core()
        self._reset_ring()
        self._cancel_core_crossings()
        self._cancel_ring_crossings()

    # reset state

    def _reset_core(self):
        self.pipeline = deque([IDLE] * (self.latency - 1))
        self.output = IDLE
        self.synced = False
        self.pos = 0
        self.frame = 0
        self.slots = [EMPTY] * 8
        self.prev_good = [False] * 8
        self.alarm = False
        self.error_count = 0
        self.last_start = None
        self.jobs = []
        self.capture_pending = []
        self.table = [ENTRY_DEFAULT] * 16
        self.recent_writes = []
        self.lock_flags = 0
        self.coefficients = (0, 0, 0, False)
        self.control = Control()
        self.pending = None
        self.publish_request = None
        self.last_toggle = None
        self.status_ready = False
        self.resend_wanted = False

    def _reset_ring(self):
        self.segment = 0
        self.copy = STATUS_DEFAULT

    def _cancel_core_crossings(self):
        self.control_arrivals = {}
        self.status_ready_edge = None
        self.status_ready = False
        self.resend_wanted = False

    def _cancel_ring_crossings(self):
        self.status_arrivals = {}
        self.extra_control_edge = None

    # clocks

    def _ring_time(self, index):
        return self.ring_phase + RING_PERIOD * index

    def _first_ring_edge_after(self, time):
        return 0 if time < self.ring_phase else (time - self.ring_phase) // RING_PERIOD + 1

    def _first_ring_edge_from(self, time):
        return 0 if time <= self.ring_phase else -(-(time - self.ring_phase) // RING_PERIOD)

    def _ring_until(self, limit):
        while self._ring_time(self.next_ring_edge) < limit:
            self._ring_edge(self.next_ring_edge)
            self.next_ring_edge += 1

    # one line of the vector file: returns the sw_* values expected during that cycle

    def step(self, line):
        op, rst_n, rst_ring_n, valid, sof, sub, data, word = line
        edge = core_time(self.line)
        if op:
            self._start_op(op, word, edge)

        drive = edge + CLOCK_PERIOD // 4 if self.line else 0
        self._ring_until(drive)
        self._set_resets(rst_n, rst_ring_n, drive)
        output = self.output

        self._ring_until(edge + CLOCK_PERIOD)
        self._core_edge(self.line + 1, valid, sof, sub, data)
        self.line += 1
        return output

    def run(self, lines):
        return [self.step(line) for line in lines]

    def finish(self):
        self._ring_until(core_time(self.line) + 80 * RING_PERIOD)

    def _set_resets(self, rst_n, rst_ring_n, time):
        if rst_n != self.core_raw:
            self.core_raw = rst_n
            self.record.reset_edges.append((time, 'core', rst_n, self.line))
            if not rst_n:
                self._reset_core()
                self.core_stages = (0, 0)
                self._cancel_core_crossings()
                self.ring_reset_seen = None
                self.extra_control_edge = None
                self.watch_until = None

                # the ring side loads the copy until it sees the reset
                seen = self._first_ring_edge_after(time) + SEEN_EDGES
                self.status_arrivals = {index: value for index, value in self.status_arrivals.items() if index < seen}
            elif self.ring_raw:
                self._schedule_extra(time)
        if rst_ring_n != self.ring_raw:
            self.ring_raw = rst_ring_n
            self.record.reset_edges.append((time, 'ring', rst_ring_n, self.line))
            if not rst_ring_n:
                self._reset_ring()
                self.ring_stages = (0, 0)
                self._cancel_ring_crossings()
                self.watch_until = None

                # the core acts on the crossings until it sees the reset
                if self.core_raw:
                    self.ring_reset_seen = first_core_edge_after(time) + SEEN_EDGES
            elif self.core_raw:
                self._schedule_extra(time)

    def _schedule_extra(self, release):
        self.extra_release = release
        self.extra_control_edge = self._first_ring_edge_from(release + EXTRA_CONTROL_DELAY)
        self.status_ready_edge = first_core_edge_from(release + STATUS_READY_DELAY)

    # ring side and the testbench's ring operations

    def _start_op(self, kind, word, edge):
        if edge <= self.ring_busy_until:
            raise ValueError(f'ring op of line {self.line} starts before the previous one ends')
        start = self._first_ring_edge_after(edge)
        op = RingOp(kind, self.line, start, word)
        if kind == 1:
            self.ring_busy_until = self._ring_time(start + SEGMENT_BITS + 1) + 5000
        else:
            self.ring_busy_until = self._ring_time(start + SEGMENT_BITS) + 25000
        self.ring_ops.append(op)
        end = start + SEGMENT_BITS + 1 if kind == 1 else start + 1
        self.record.ops.append((kind, self.line, self._ring_time(start), self._ring_time(end), word))

    def _ring_signals(self, index):
        while self.ring_ops and index > self.ring_ops[0].start + SEGMENT_BITS + 1:
            self.ring_ops.popleft()
        for op in self.ring_ops:
            offset = index - op.start
            if op.kind == 1 and 1 <= offset <= SEGMENT_BITS:
                return op, False, False, op.word >> (offset - 1) & 1
            if op.kind == 1 and offset == SEGMENT_BITS + 1:
                return op, True, False, 0
            if op.kind == 2 and offset == 1:
                return op, False, True, 0
        return None, False, False, 0

    def _ring_edge(self, index):
        time = self._ring_time(index)
        op, update, capture, bit = self._ring_signals(index)
        live = self.ring_stages[1] == 1
        if not live:
            self.ring_stages = (self.ring_raw, self.ring_stages[0])
            if self.ring_stages[1]:
                self.shadow = CONTROL_DEFAULT
            self.status_arrivals.pop(index, None)
        else:
            if update:
                self.shadow = self.segment & 0xFFFFFFFF
                self._send_control(time, 'normal', time + CONTROL_WINDOW[0], time + CONTROL_WINDOW[1])
            if capture:
                self.segment = self.copy
                self.record.captures.append(time)
            elif not update:
                self.segment = self.segment >> 1 | bit << (SEGMENT_BITS - 1)
            if index == self.extra_control_edge:
                release = self.extra_release
                self._send_control(time, 'extra', release + EXTRA_CONTROL_WINDOW[0],
                                   release + EXTRA_CONTROL_WINDOW[1], release)
            value = self.status_arrivals.pop(index, None)
            if value is not None:
                self.copy = value
        if capture:
            self.record.reads[op.line] = self.segment

    def _send_control(self, time, kind, low, high, release=None):
        self.record.crossings.append(Crossing('control', kind, low, high, release))
        self.control_arrivals[first_core_edge_after(time) + SYNC_EDGES - 1] = self.shadow

    def _send_status(self, cycle, kind):
        time = core_time(cycle + 1)
        if kind == 'normal':
            low, high, release = time + STATUS_WINDOW[0], time + STATUS_WINDOW[1], None
        else:
            release = self.extra_release
            low, high = release + EXTRA_STATUS_WINDOW[0], release + EXTRA_STATUS_WINDOW[1]
        self.record.crossings.append(Crossing('status', kind, low, high, release))
        self.status_arrivals[self._first_ring_edge_after(time) + SYNC_EDGES - 1] = self.status_register

    # core side

    def _core_edge(self, cycle, valid, sof, sub, data):
        word = self.control_arrivals.pop(cycle, None)
        if self.ring_reset_seen is not None and cycle + 1 >= self.ring_reset_seen:
            self._cancel_core_crossings()
            self.ring_reset_seen = None
        if self.core_stages[1] == 0:
            self.core_stages = (self.core_raw, self.core_stages[0])
            if self.core_stages[1]:
                self.status_register = STATUS_DEFAULT
            self._shift_output(IDLE)
            return
        if word is not None:
            self.pending = Control.unpack(word)
        if cycle == self.status_ready_edge:
            self.status_ready = True
            self.resend_wanted = True
            self.watch_until = cycle + WATCH_CYCLES
            self.record.crossings.append(Crossing('ready', 'extra', self.extra_release + STATUS_READY_WINDOW[0],
                                                  self.extra_release + STATUS_READY_WINDOW[1],
                                                  self.extra_release))
        self._shift_output(self._core_cycle(cycle, valid, sof, sub, data))

    def _shift_output(self, result):
        self.output = self.pipeline.popleft()
        self.pipeline.append(result)

    def snapshot(self):
        index = self.control.table_index
        return pack_status(self.table[index], self.error_count, self.alarm, self.lock_flags)

    def _core_cycle(self, cycle, valid, sof, sub, data):
        control = self.control

        # status toggle, taken on the state of this cycle
        if valid and sof and self.publish_request is None:
            self.publish_request = cycle
        if self.watch_until is None or cycle <= self.watch_until:
            self.record.snapshots[cycle] = self.snapshot()
        spaced = self.last_toggle is None or cycle - self.last_toggle >= PUBLISH_SPACING
        toggle = self.status_ready and spaced and (self.publish_request is not None or self.resend_wanted)
        if toggle and self.publish_request is not None:
            published = self.snapshot()
            self.record.publishes.append((self.publish_request, cycle, published))

        # positions, frames and slots
        counted = valid and (self.synced or sof)
        error = False
        turned_bad = 0
        pos = 0
        if counted:
            wrapped = not sof and self.synced and self.pos == 255
            if sof:
                if self.synced:
                    ended = self.frame
                    error = self.pos != 255
                    if self.slots[ended] == FILLING:
                        if error:
                            self.slots[ended] = BAD
                            turned_bad += 1
                        else:
                            self.slots[ended] = GOOD
                    self.frame = (ended + 1) % 8
                else:
                    self.synced = True
                    self.frame = 0
                self.prev_good[self.frame] = self.slots[self.frame] == GOOD
                self.slots[self.frame] = FILLING
            else:
                pos = (self.pos + 1) & 255
            marker_error = wrapped or sub != pos >> 4
            if marker_error and self.slots[self.frame] == FILLING:
                self.slots[self.frame] = BAD
                turned_bad += 1
            error = error or marker_error
            self.pos = pos

        # correlator start, on the slot states after this pair
        if counted:
            pair = START_PAIR.get(self.frame << 8 | pos)
            if pair is not None and self.last_start is not None and cycle - self.last_start < START_SPACING:
                self.record.dropped.append((cycle, pair))
            elif pair is not None:
                self.last_start = cycle
                self.jobs.append(Job(pair, cycle, self._slots_valid(pair, pos), self._sums(pair)))
                self.record.starts.append((cycle, pair, self.jobs[-1].valid))
        if error:
            for job in self.jobs:
                if job.start < cycle and not job.cancelled:
                    job.cancelled = True
                    self.record.cancels.append((job.start, job.pair, cycle))

        # capture, written at the end of the next cycle
        for name, address, value in self.capture_pending:
            self.histories[name][address] = value
        self.capture_pending = []
        if counted:
            j = pos & 15
            if j in (0, 1, 14, 15):
                edge = 'u' if j >= 14 else 'l'
                address = self.frame << 5 | (pos >> 4) << 1 | (j & 1)
                (even, odd) = unpack_data(data)
                self.capture_pending = [(edge + 'e', address, even), (edge + 'o', address, odd)]

        # coefficient register
        if counted and pos & 15 == 0:
            entry = ENTRY_DEFAULT if sof else self._entry_for_coefficients(pos >> 4, cycle)
            bypass = self.pending.bypass if sof and self.pending else control.bypass
            gain, phase, slope = entry_values(entry)
            self.coefficients = (compensate_gain(gain, self.compensation), phase, slope, bypass)

        # lanes
        if not valid:
            result = IDLE
        elif not counted or self.coefficients[3]:
            result = (1, sof, sub, data)
        elif not self.lanes:
            result = (1, sof, sub, 0)
        else:
            gain, phase, slope = self.coefficients[:3]
            even, odd = unpack_data(data)
            j = pos & 15
            even = lane_correct(*even, gain, phase, slope, 2 * j, self.iterations)
            odd = lane_correct(*odd, gain, phase, slope, 2 * j + 1, self.iterations)
            result = (1, sof, sub, pack_data(even, odd))

        # loop unit, writing in cycle start + 184
        for job in [job for job in self.jobs if job.start + LOOP_DELAY == cycle]:
            self.jobs.remove(job)
            if job.valid and not job.cancelled:
                self._loop_write(job, cycle, control)

        # control in force from the pair with ch_sof
        clear = False
        if valid and sof:
            self.record.applies.append(core_time(cycle + 1))
            if self.pending is not None:
                clear = self.pending.alarm_clear
                self.control = self.pending
                self.pending = None
                self.record.controls.append((cycle, self.control.pack()))
        self.alarm = (self.alarm and not clear) or turned_bad > 0
        self.error_count = min(255, self.error_count + turned_bad)

        # status toggle
        if toggle:
            if self.publish_request is not None:
                self.status_register = published
            self._send_status(cycle, 'extra' if self.resend_wanted else 'normal')
            self.last_toggle = cycle
            self.publish_request = None
            self.resend_wanted = False
        return result

    def _slots_valid(self, pair, pos):
        for slot in range(8):
            if slot != self.frame and self.slots[slot] != GOOD:
                return False
        if pos >= 16 * pair + 18:
            return self.slots[self.frame] == FILLING
        return self.prev_good[self.frame]

    def _sums(self, pair):
        upper, lower = [], []
        for slot in range(8):
            upper_slot, lower_slot = [], []
            for k in range(4):
                bank = 'e' if k % 2 == 0 else 'o'
                upper_slot.append(self.histories['u' + bank][slot << 5 | pair << 1 | k >> 1])
                lower_slot.append(self.histories['l' + bank][slot << 5 | (pair + 1) << 1 | k >> 1])
            upper.append(upper_slot)
            lower.append(lower_slot)
        return correlate(upper, lower)

    def _entry_for_coefficients(self, index, cycle):
        self.recent_writes = [write for write in self.recent_writes if write[0] > cycle - 3]
        entry = self.table[index]
        for written, written_index, old in reversed(self.recent_writes):
            if written_index == index:
                entry = old
        return entry

    def _loop_write(self, job, cycle, control):
        high = job.pair + 1
        result = loop_update(job.sums, self.table[job.pair], self.table[high], control)
        self.record.loop_inputs.append((job.sums, self.table[job.pair], self.table[high]))
        bit = 1 << job.pair
        self.lock_flags = self.lock_flags | bit if result.lock else self.lock_flags & ~bit
        if result.entry is not None:
            self.recent_writes.append((cycle, high, self.table[high]))
            self.table[high] = result.entry
        self.record.updates.append((cycle, job.pair, result.lock, result.entry))
