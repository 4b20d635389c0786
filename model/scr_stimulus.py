import cmath
import math
import random
from dataclasses import dataclass

from scr_model import pack_data, saturate16

SPECTRUM_BINS = 16 * 28 + 4


@dataclass(frozen=True)
class Impairment:
    gain: float = 1.0
    phase: float = 0.0
    slope: float = 0.0


def random_impairments(rng, gain_range=(0.6, 1.6), slope_range=400.0):
    low, high = math.log(gain_range[0]), math.log(gain_range[1])
    return [Impairment(math.exp(rng.uniform(low, high)), rng.uniform(0, 65536),
                       rng.uniform(-slope_range, slope_range)) for _ in range(16)]


def chain_impairments(rng, bound_db=6.0):
    # a random step at each boundary: 0.5 to 3 dB in amplitude, turned back where the level would move
    # more than 6 dB from subchannel 0's, up to half a turn in phase and up to 0.003 turn per bin in slope
    phase = rng.uniform(0, 65536)
    slope = rng.uniform(-0.003, 0.003) * 65536
    level = 0.0
    impairments = [Impairment(1.0, phase, slope)]
    for _ in range(15):
        step = rng.uniform(0.5, 3.0) * rng.choice((-1, 1))
        if abs(level + step) > bound_db:
            step = -step
        level += step
        phase = (phase + 28 * slope + rng.uniform(-0.5, 0.5) * 65536) % 65536
        slope += rng.uniform(-0.003, 0.003) * 65536
        impairments.append(Impairment(10 ** (level / 20), phase, slope))
    return impairments


def common_slope_impairments(slope=328.0, offset=7000.0):
    impairments = [Impairment()]
    for s in range(1, 16):
        impairments.append(Impairment(1.0, (offset + slope * 28 * s) % 65536, slope))
    return impairments


class Spectrum:
    # subchannel s bin b carries X[28 s + b], so the four edge bins of neighbours are the same
    # samples of X seen through two different paths
    # silent subchannels carry exact zeros, quiet ones only the noise
    # a flat spectrum has the magnitude level in every sample and a random phase, so that the edge
    # powers of a boundary are the same in every block; a repeated one draws its samples once and, with no
    # noise, gives the same frame every time
    def __init__(self, impairments, seed, level=2500.0, noise=0.01, silent=(), quiet=(), flat=False,
                 repeated=False):
        self.rng = random.Random(seed)
        self.level = level
        self.noise = noise
        self.flat = flat
        self.repeated = repeated
        self.samples = None
        self.silent = set(silent)
        self.quiet = set(quiet)
        self.factors = []
        for impairment in impairments:
            self.factors.append([impairment.gain * cmath.exp(2j * math.pi * (impairment.phase + impairment.slope * b)
                                                             / 65536) for b in range(32)])

    def _gauss(self, scale):
        return complex(self.rng.gauss(0.0, scale), self.rng.gauss(0.0, scale))

    def frame(self):
        scale = self.level / math.sqrt(2)
        if self.samples is not None:
            spectrum = self.samples
        elif self.flat:
            spectrum = [self.level * cmath.exp(2j * math.pi * self.rng.random()) for _ in range(SPECTRUM_BINS)]
        else:
            spectrum = [self._gauss(scale) for _ in range(SPECTRUM_BINS)]
        if self.repeated:
            self.samples = spectrum
        words = []
        for s in range(16):
            bins = []
            for b in range(32):
                if s in self.silent:
                    value = 0j
                elif s in self.quiet:
                    value = self._gauss(scale * self.noise)
                else:
                    value = spectrum[28 * s + b] * self.factors[s][b] + self._gauss(scale * self.noise)
                bins.append((saturate16(round(value.real)), saturate16(round(value.imag))))
            for j in range(16):
                words.append(pack_data(bins[2 * j], bins[2 * j + 1]))
        return words


def frame_pairs(words):
    return [(pos == 0, pos >> 4, word) for pos, word in enumerate(words)]


def reset_lines(count):
    return [[0, 0, 0, 0, 0, 0, 0, 0] for _ in range(count)]


def pair_line(sof, sub, data):
    return [0, 1, 1, 1, int(sof), sub, data, 0]


def idle_line():
    return [0, 1, 1, 0, 0, 0, 0, 0]


def stream_lines(spectrum, frames, control_word=None, lead_pairs=200):
    lines = reset_lines(24)
    for pair in frame_pairs(spectrum.frame())[256 - lead_pairs:]:
        lines.append(pair_line(*pair))
    first_sof = len(lines)
    for _ in range(frames):
        lines.extend(pair_line(*pair) for pair in frame_pairs(spectrum.frame()))
    if control_word is not None:
        lines[30][0] = 1
        lines[30][7] = control_word
    return lines, first_sof
