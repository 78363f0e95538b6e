"""Bit-exact reference model of the brx burst ranging receiver, at the level of its port data."""

import math
from dataclasses import dataclass, field

import numpy as np

ELEMENTS = 8
BEAMS = 8
SEGMENTS = 32
BINS = 32
SEGMENT_SAMPLES = 32
BURST_SAMPLES = 1024
LIST_LENGTH = 8

LFSR_TAPS = 0xB400
SEED_DEFAULT = 0xACE1

REG_RATE = 0x00
REG_THRESHOLD = 0x08
REG_SEED = 0x10
REG_WINDOW = 0x11
REG_CONTROL = 0x12
REG_STATUS = 0x13


def sample_count(lanes):
    return BURST_SAMPLES + 2 * (lanes - 1)


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_range(array, bits, what):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if array.size and (array.min() < low or array.max() > high):
        raise AssertionError(f"{what} leaves {bits}-bit signed range")


# Sample words

def unpack_sample(word):
    i_part = np.zeros(ELEMENTS, dtype=np.int64)
    q_part = np.zeros(ELEMENTS, dtype=np.int64)
    for element in range(ELEMENTS):
        byte = (word >> (8 * element)) & 0xFF
        i_part[element] = to_signed(byte >> 4, 4)
        q_part[element] = to_signed(byte & 0xF, 4)
    return i_part, q_part


def pack_sample(i_part, q_part):
    word = 0
    for element in range(ELEMENTS):
        byte = ((int(i_part[element]) & 0xF) << 4) | (int(q_part[element]) & 0xF)
        word |= byte << (8 * element)
    return word


# Register file

@dataclass
class Config:
    rates: list = field(default_factory=lambda: [0] * BEAMS)
    thresholds: list = field(default_factory=lambda: [0] * BEAMS)
    seed: int = SEED_DEFAULT
    window: int = 0
    enable: int = 1
    zero_seed: int = 0

    def write(self, address, data):
        data &= 0xFFFF
        if REG_RATE <= address < REG_RATE + BEAMS:
            self.rates[address - REG_RATE] = data
        elif REG_THRESHOLD <= address < REG_THRESHOLD + BEAMS:
            self.thresholds[address - REG_THRESHOLD] = data
        elif address == REG_SEED:
            if data == 0:
                # An all-zero LFSR never leaves that state.
                self.seed = SEED_DEFAULT
                self.zero_seed = 1
            else:
                self.seed = data
        elif address == REG_WINDOW:
            self.window = data & 0x3FF
        elif address == REG_CONTROL:
            self.enable = data & 1
            if data & 2:
                self.zero_seed = 0

    def read(self, address, burst_count=0):
        if REG_RATE <= address < REG_RATE + BEAMS:
            return self.rates[address - REG_RATE]
        if REG_THRESHOLD <= address < REG_THRESHOLD + BEAMS:
            return self.thresholds[address - REG_THRESHOLD]
        if address == REG_SEED:
            return self.seed
        if address == REG_WINDOW:
            return self.window
        if address == REG_CONTROL:
            return self.enable
        if address == REG_STATUS:
            # Overrun, early-strobe and dropped-write flags depend on port timing and are not modelled.
            return (burst_count & 0xFF) | (self.zero_seed << 10)
        return 0

    def copy(self):
        return Config(list(self.rates), list(self.thresholds), self.seed, self.window, self.enable, self.zero_seed)


# Code replica

def lfsr_chips(seed, count):
    state = seed
    chips = np.zeros(count, dtype=np.int64)
    for index in range(count):
        chips[index] = state & 1
        state = (state >> 1) ^ (LFSR_TAPS if state & 1 else 0)
    return chips


def replica(chips, offsets):
    offsets = np.asarray(offsets, dtype=np.int64)
    chip = np.zeros(offsets.shape, dtype=np.int64)
    valid = offsets >= 0
    chip[valid] = chips[offsets[valid] >> 1]
    return chip


# Correlators

def correlate(samples_i, samples_q, seed, window, lanes):
    nsamp = sample_count(lanes)
    chips = lfsr_chips(seed, nsamp // 2 + 1)
    sums_i = np.zeros((lanes, SEGMENTS, ELEMENTS), dtype=np.int64)
    sums_q = np.zeros((lanes, SEGMENTS, ELEMENTS), dtype=np.int64)
    sample_index = np.arange(nsamp)

    for lane in range(lanes):
        sign = 1 - 2 * replica(chips, sample_index - window - lane)
        product_i = samples_i * sign[:, None]
        product_q = samples_q * sign[:, None]
        for segment in range(SEGMENTS):
            first = SEGMENT_SAMPLES * segment + 2 * lane
            last = first + SEGMENT_SAMPLES
            sums_i[lane, segment] = product_i[first:last].sum(axis=0)
            sums_q[lane, segment] = product_q[first:last].sum(axis=0)

    check_range(sums_i, 10, "correlator I")
    check_range(sums_q, 10, "correlator Q")
    return sums_i, sums_q


# Beamspace

# W^p for even p, and sqrt(2) W^p for odd p, with W = exp(-j 2 pi / 8)
BEAM_ROTATION = {
    0: (1, 0), 2: (0, -1), 4: (-1, 0), 6: (0, 1),
    1: (1, -1), 3: (-1, -1), 5: (-1, 1), 7: (1, 1),
}


def scale_half_root2(value):
    return (181 * value + 128) >> 8


def beamspace(x_i, x_q):
    """x_i, x_q: (..., ELEMENTS). Returns beam I and Q, (..., BEAMS)."""
    shape = x_i.shape[:-1] + (BEAMS,)
    beam_i = np.zeros(shape, dtype=np.int64)
    beam_q = np.zeros(shape, dtype=np.int64)

    for beam in range(BEAMS):
        even_i = np.zeros(x_i.shape[:-1], dtype=np.int64)
        even_q = np.zeros_like(even_i)
        odd_i = np.zeros_like(even_i)
        odd_q = np.zeros_like(even_i)
        for element in range(ELEMENTS):
            power = (element * beam) % 8
            rot_re, rot_im = BEAM_ROTATION[power]
            term_i = x_i[..., element] * rot_re - x_q[..., element] * rot_im
            term_q = x_i[..., element] * rot_im + x_q[..., element] * rot_re
            if power % 2 == 0:
                even_i += term_i
                even_q += term_q
            else:
                odd_i += term_i
                odd_q += term_q
        beam_i[..., beam] = even_i + scale_half_root2(odd_i)
        beam_q[..., beam] = even_q + scale_half_root2(odd_q)

    check_range(beam_i, 13, "beam I")
    check_range(beam_q, 13, "beam Q")
    return beam_i, beam_q


def build_cube(sums_i, sums_q):
    """Returns the bank contents as I and Q arrays indexed [beam, delay, segment]."""
    beam_i, beam_q = beamspace(sums_i, sums_q)
    return np.moveaxis(beam_i, -1, 0).copy(), np.moveaxis(beam_q, -1, 0).copy()


def cube_words(cube_i, cube_q):
    """Bank words {I[15:0], Q[15:0]} indexed [beam, address]."""
    beams, lanes, segments = cube_i.shape
    words = ((cube_i & 0xFFFF) << 16) | (cube_q & 0xFFFF)
    return words.reshape(beams, lanes * segments)


# Dechirp

DECHIRP_COS = [round_half_away(511 * math.cos(2 * math.pi * index / 64)) for index in range(64)]
DECHIRP_SIN = [round_half_away(511 * math.sin(2 * math.pi * index / 64)) for index in range(64)]


def chirp_phases(rate):
    phase = 0
    step = rate & 0xFFFF
    phases = []
    for segment in range(SEGMENTS):
        phases.append(phase)
        phase = (phase + step) & 0xFFFF
        step = (step + 2 * rate) & 0xFFFF
    for segment in range(SEGMENTS):
        assert phases[segment] == (rate * segment * segment) & 0xFFFF
    return phases


def dechirp(y_i, y_q, rate):
    """y_i, y_q: (..., SEGMENTS) for one beam."""
    phases = chirp_phases(rate)
    cos = np.array([DECHIRP_COS[phase >> 10] for phase in phases], dtype=np.int64)
    sin = np.array([DECHIRP_SIN[phase >> 10] for phase in phases], dtype=np.int64)
    u_i = (y_i * cos + y_q * sin + 256) >> 9
    u_q = (y_q * cos - y_i * sin + 256) >> 9
    check_range(u_i, 14, "dechirp I")
    check_range(u_q, 14, "dechirp Q")
    return u_i, u_q


# Doppler FFT

TWIDDLE_COS = [round_half_away(2047 * math.cos(2 * math.pi * p / 32)) for p in range(16)]
TWIDDLE_SIN = [round_half_away(2047 * math.sin(2 * math.pi * p / 32)) for p in range(16)]


def twiddle(a, b, power):
    """(a + jb) * exp(-j 2 pi power / 32)."""
    if power == 0:
        return a, b
    if power == 8:
        return b, -a
    cr = TWIDDLE_COS[power]
    ci = TWIDDLE_SIN[power]
    return (a * cr + b * ci + 1024) >> 11, (b * cr - a * ci + 1024) >> 11


def bit_reverse5(value):
    return int(f"{value:05b}"[::-1], 2)


def fft32(x_i, x_q):
    """Radix-2 DIF over the last axis. Returns bins in natural order."""
    x_i = x_i.copy()
    x_q = x_q.copy()
    for stage in range(1, 6):
        span = BINS >> stage
        for index in range(BINS):
            offset = index % (2 * span)
            if offset >= span:
                continue
            upper_i, upper_q = x_i[..., index].copy(), x_q[..., index].copy()
            lower_i, lower_q = x_i[..., index + span].copy(), x_q[..., index + span].copy()
            x_i[..., index] = upper_i + lower_i
            x_q[..., index] = upper_q + lower_q
            x_i[..., index + span], x_q[..., index + span] = twiddle(
                upper_i - lower_i, upper_q - lower_q, offset << (stage - 1))
        check_range(x_i, 14 + stage, f"FFT stage {stage} I")
        check_range(x_q, 14 + stage, f"FFT stage {stage} Q")

    bins_i = np.zeros_like(x_i)
    bins_q = np.zeros_like(x_q)
    for position in range(BINS):
        bins_i[..., bit_reverse5(position)] = x_i[..., position]
        bins_q[..., bit_reverse5(position)] = x_q[..., position]
    return bins_i, bins_q


def check_fft_against_float(u_i, u_q, bins_i, bins_q):
    exact = np.fft.fft(u_i + 1j * u_q, axis=-1)
    error = np.abs(exact - (bins_i + 1j * bins_q))
    bound = 8 + 0.002 * np.abs(exact).max(initial=0)
    assert error.max(initial=0) <= bound, f"fixed-point FFT off by {error.max()}"


def magnitude(re, im):
    larger = np.maximum(np.abs(re), np.abs(im))
    smaller = np.minimum(np.abs(re), np.abs(im))
    return np.minimum((larger + (smaller >> 2)) >> 2, 0xFFFF)


def doppler(cube_i, cube_q, rates):
    """Returns magnitudes indexed [beam, delay, bin]."""
    magnitudes = np.zeros(cube_i.shape, dtype=np.int64)
    for beam in range(BEAMS):
        rate = to_signed(rates[beam], 16)
        u_i, u_q = dechirp(cube_i[beam], cube_q[beam], rate)
        bins_i, bins_q = fft32(u_i, u_q)
        check_fft_against_float(u_i, u_q, bins_i, bins_q)
        magnitudes[beam] = magnitude(bins_i, bins_q)
    return magnitudes


# Peak search

def cell_order(beam, delay, bin_index):
    return (bin_index, delay, beam)


def neighbours(beam, delay, bin_index, lanes, bins=(-1, 0, 1)):
    for bin_step in bins:
        for delay_step in (-1, 0, 1):
            for beam_step in (-1, 0, 1):
                if bin_step == 0 and delay_step == 0 and beam_step == 0:
                    continue
                other_delay = delay + delay_step
                if not 0 <= other_delay < lanes:
                    continue
                yield (beam + beam_step) % BEAMS, other_delay, (bin_index + bin_step) % BINS


def wins_over(value, own_key, other_value, other_key):
    if other_key < own_key:
        return value > other_value
    return value >= other_value


def search_direct(magnitudes, thresholds):
    """The 3x3x3 rule applied cell by cell. Returns candidates in cell order."""
    lanes = magnitudes.shape[1]
    found = []
    for bin_index in range(BINS):
        for delay in range(lanes):
            for beam in range(BEAMS):
                value = magnitudes[beam, delay, bin_index]
                if value <= thresholds[beam]:
                    continue
                key = cell_order(beam, delay, bin_index)
                if all(wins_over(value, key, magnitudes[b, d, v], cell_order(b, d, v))
                       for b, d, v in neighbours(beam, delay, bin_index, lanes)):
                    found.append((int(value), beam, delay, bin_index))
    return found


def search_pass1(magnitudes):
    """Bin by bin. Returns the upper (3x3 beam-delay maximum) and lower (kept magnitude) half-words."""
    lanes = magnitudes.shape[1]
    upper = np.zeros_like(magnitudes)
    lower = np.zeros_like(magnitudes)
    for bin_index in range(BINS):
        for delay in range(lanes):
            for beam in range(BEAMS):
                value = magnitudes[beam, delay, bin_index]
                key = cell_order(beam, delay, bin_index)
                in_bin = list(neighbours(beam, delay, bin_index, lanes, bins=(0,)))
                upper[beam, delay, bin_index] = max([value] + [magnitudes[b, d, v] for b, d, v in in_bin])
                keep = all(wins_over(value, key, magnitudes[b, d, v], cell_order(b, d, v)) for b, d, v in in_bin)
                lower[beam, delay, bin_index] = value if keep else 0
    return upper, lower


def search_pass2(upper, lower, thresholds):
    """Address order, bins read 31, 0 .. 31, 0 per delay row. Returns candidates in arrival order."""
    lanes = upper.shape[1]
    found = []
    for delay in range(lanes):
        reads = [BINS - 1] + list(range(BINS)) + [0]
        for position in range(1, BINS + 1):
            previous_bin, bin_index, next_bin = reads[position - 1], reads[position], reads[position + 1]
            for beam in range(BEAMS):
                value = lower[beam, delay, bin_index]
                if value <= thresholds[beam]:
                    continue
                below = upper[beam, delay, previous_bin]
                above = upper[beam, delay, next_bin]
                passes_previous = value > below if previous_bin < bin_index else value >= below
                passes_next = value > above if next_bin < bin_index else value >= above
                if passes_previous and passes_next:
                    found.append((int(value), beam, delay, bin_index))
    return found


def sort_key(entry):
    value, beam, delay, bin_index = entry
    return (-value, cell_order(beam, delay, bin_index))


def sorter(candidates):
    """Keeps the eight largest, equal magnitudes in cell order, whatever the arrival order."""
    kept = []
    for entry in candidates:
        position = len(kept)
        while position > 0 and sort_key(entry) < sort_key(kept[position - 1]):
            position -= 1
        if position < LIST_LENGTH:
            kept.insert(position, entry)
            del kept[LIST_LENGTH:]
    return kept


def peak_search(magnitudes, thresholds):
    upper, lower = search_pass1(magnitudes)
    two_pass = search_pass2(upper, lower, thresholds)
    direct = search_direct(magnitudes, thresholds)
    assert sorted(two_pass, key=sort_key) == sorted(direct, key=sort_key), "two-pass search differs from the 3x3x3 rule"
    assert len(two_pass) <= (BEAMS // 2) * ((upper.shape[1] + 1) // 2) * (BINS // 2)

    entries = sorter(two_pass)
    assert entries == sorted(direct, key=sort_key)[:LIST_LENGTH]
    return entries, two_pass, upper, lower


# Report

def report_words(entries, cut, burst_number):
    burst_bits = (burst_number & 0xFF) << 8
    if not entries:
        return [(1 << 16) | burst_bits | (1 << 7)]
    words = []
    for rank, (value, beam, delay, bin_index) in enumerate(entries):
        last = 1 if rank == len(entries) - 1 else 0
        word = (value << 32) | (beam << 29) | (delay << 25) | (bin_index << 20)
        word |= (rank << 17) | (last << 16) | burst_bits | ((1 if cut else 0) << 6)
        words.append(word)
    return words


def decode_report(word):
    return {
        "magnitude": (word >> 32) & 0xFFFF,
        "beam": (word >> 29) & 0x7,
        "delay": (word >> 25) & 0xF,
        "bin": (word >> 20) & 0x1F,
        "rank": (word >> 17) & 0x7,
        "last": (word >> 16) & 1,
        "burst": (word >> 8) & 0xFF,
        "empty": (word >> 7) & 1,
        "cut": (word >> 6) & 1,
    }


# Whole block

@dataclass
class BurstResult:
    words: list
    candidates: list
    entries: list
    magnitudes: np.ndarray
    cube_i: np.ndarray
    cube_q: np.ndarray


def burst_cube(config, samples_i, samples_q, lanes):
    sums_i, sums_q = correlate(samples_i, samples_q, config.seed, config.window, lanes)
    cube_i, cube_q = build_cube(sums_i, sums_q)
    magnitudes = doppler(cube_i, cube_q, config.rates)
    return cube_i, cube_q, magnitudes


class Brx:
    def __init__(self, lanes=16):
        assert 10 <= lanes <= 16
        self.lanes = lanes
        self.config = Config()
        self.burst_count = 0

    def write(self, address, data):
        self.config.write(address, data)

    def read(self, address):
        return self.config.read(address, self.burst_count)

    def run_burst(self, samples_i, samples_q):
        """samples_i, samples_q: (NSAMP, ELEMENTS), sample 0 first. None when the strobe is not accepted."""
        assert samples_i.shape == (sample_count(self.lanes), ELEMENTS)
        if not self.config.enable:
            return None
        self.burst_count += 1
        cube_i, cube_q, magnitudes = burst_cube(self.config, samples_i, samples_q, self.lanes)
        entries, candidates, _, _ = peak_search(magnitudes, self.config.thresholds)
        cut = len(candidates) > LIST_LENGTH
        words = report_words(entries, cut, self.burst_count)
        return BurstResult(words, candidates, entries, magnitudes, cube_i, cube_q)
