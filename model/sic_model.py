"""Bit-exact reference model of the Dulcimer-SIC arithmetic and result records."""

from dataclasses import dataclass, field
import math

import numpy as np

START_PHASE = 8192
GOLD_OFFSET = 1600
NBINS = 32
NTAPS = 4
NCAND_MAX = 16
GOLD_MASK = (1 << 31) - 1


# configuration

@dataclass
class Candidate:
    nid: int
    inc0: int
    step: int


@dataclass
class Config:
    m: int
    nsym: int
    m0: int
    n_slot: int
    l_start: int
    thr: int
    gain_scale: int
    candidates: list = field(default_factory=list)
    comb: int = 1
    koff: list = field(default_factory=list)

    @property
    def n(self):
        return self.m * self.nsym

    def offset(self, symbol):
        return self.koff[symbol] if symbol < len(self.koff) else 0


def config_faults(config):
    """Return the occasion check rules that the configuration breaks, empty when it is valid."""
    faults = []
    if config.m % 4 != 0:
        faults.append("M")
    if not 1 <= config.nsym <= 12:
        faults.append("NSYM")
    if not 16 <= config.n <= 4096:
        faults.append("N")
    if len(config.candidates) > NCAND_MAX:
        faults.append("NCAND")
    if config.l_start + config.nsym > 14:
        faults.append("l_start")
    if not 1 <= config.comb <= 12:
        faults.append("COMB")
    if any(config.offset(symbol) >= config.comb for symbol in range(min(config.nsym, 12))):
        faults.append("KOFF")
    return faults


# A stream of more than 1,024 beats sets the overrun flag, but it can never match N / 4
# either, so the beat count of the whole stream decides alone.

def grid_accepted(config, beat_count):
    return beat_count == config.n // 4 and not config_faults(config)


# NCAND can be written up to 31 while only candidates 0 to 15 have registers. We write
# the registers of the first 16 and read any candidate beyond them back as zeros.

def register_writes(config):
    koff = 0
    for symbol in range(12):
        koff |= (config.offset(symbol) & 0xF) << (4 * symbol)
    writes = [
        (0x03, config.m & 0x1FFF),
        (0x04, config.nsym & 0xF),
        (0x05, config.m0 & 0x7FF),
        (0x06, ((config.l_start & 0xF) << 8) | (config.n_slot & 0xFF)),
        (0x07, len(config.candidates) & 0x1F),
        (0x08, config.thr & 0xFFFF),
        (0x09, (config.thr >> 16) & 0xFFFF),
        (0x0A, config.gain_scale & 0xFFFF),
        (0x0B, config.comb & 0xF),
        (0x0C, koff & 0xFFFF),
        (0x0D, (koff >> 16) & 0xFFFF),
        (0x0E, (koff >> 32) & 0xFFFF),
    ]
    for index, candidate in enumerate(config.candidates[:NCAND_MAX]):
        writes.append((0x20 + 4 * index, candidate.nid & 0xFFF))
        writes.append((0x21 + 4 * index, candidate.inc0 & 0xFFFF))
        writes.append((0x22 + 4 * index, candidate.step & 0xFFFF))
    return writes


def config_from_registers(registers):
    """Build a configuration from register contents, as a dict of address to 16-bit value."""
    def read(address):
        return registers.get(address, 0)

    candidates = []
    for index in range(read(0x07) & 0x1F):
        if index < NCAND_MAX:
            candidates.append(Candidate(read(0x20 + 4 * index) & 0xFFF, read(0x21 + 4 * index), read(0x22 + 4 * index)))
        else:
            candidates.append(Candidate(0, 0, 0))
    koff = read(0x0C) | (read(0x0D) << 16) | (read(0x0E) << 32)
    return Config(m=read(0x03) & 0x1FFF, nsym=read(0x04) & 0xF, m0=read(0x05) & 0x7FF,
                  n_slot=read(0x06) & 0xFF, l_start=(read(0x06) >> 8) & 0xF,
                  thr=(read(0x09) << 16) | read(0x08), gain_scale=read(0x0A), candidates=candidates,
                  comb=read(0x0B) & 0xF, koff=[(koff >> (4 * symbol)) & 0xF for symbol in range(12)])


# saturation helpers

def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def saturating_sum(values, bits=32):
    """Return the saturating running sum of values and whether it ever clamped."""
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    partial = np.cumsum(values, dtype=np.int64)
    outside = np.nonzero((partial < low) | (partial > high))[0]
    if outside.size == 0:
        return int(partial[-1]) if partial.size else 0, False

    # Exact up to the first clamp, so we only walk the rest element by element.
    first = int(outside[0])
    total = int(partial[first - 1]) if first > 0 else 0
    for value in values[first:].tolist():
        total = min(high, max(low, total + value))
    return total, True


# Gold sequence

def c_init(nid, n_slot, symbol):
    nid_low = nid % 1024
    value = (1 << 22) * (nid // 1024)
    value += (1 << 10) * (14 * n_slot + symbol + 1) * (2 * nid_low + 1)
    value += nid_low
    return value % (1 << 31)


def step_x1(state):
    feedback = (state ^ (state >> 3)) & 1
    return (state >> 1) | (feedback << 30)


def step_x2(state):
    feedback = (state ^ (state >> 1) ^ (state >> 2) ^ (state >> 3)) & 1
    return (state >> 1) | (feedback << 30)


def step_matrix(step):
    return [step(1 << column) for column in range(31)]


def apply_matrix(matrix, state):
    result = 0
    column = 0
    while state:
        if state & 1:
            result ^= matrix[column]
        state >>= 1
        column += 1
    return result


def matrix_product(outer, inner):
    return [apply_matrix(outer, column) for column in inner]


def jump_matrices(step, count=16):
    """Return the matrices of 1, 2, 4, ... steps of one register."""
    matrices = [step_matrix(step)]
    for _ in range(count - 1):
        matrices.append(matrix_product(matrices[-1], matrices[-1]))
    return matrices


X1_JUMPS = jump_matrices(step_x1)
X2_JUMPS = jump_matrices(step_x2)


def jump(state, steps, matrices):
    power = 0
    while steps:
        if steps & 1:
            state = apply_matrix(matrices[power], state)
        steps >>= 1
        power += 1
    return state


def gold_bits(init, start, count):
    """Return c(start) to c(start + count - 1) for the given c_init."""
    x1 = jump(1, GOLD_OFFSET + start, X1_JUMPS)
    x2 = jump(init & GOLD_MASK, GOLD_OFFSET + start, X2_JUMPS)
    bits = np.empty(count, dtype=np.int64)
    for n in range(count):
        bits[n] = (x1 ^ x2) & 1
        x1 = step_x1(x1)
        x2 = step_x2(x2)
    return bits


def prs_bits(config, nid):
    """Return the QPSK bit pairs (a, b) of every grid element for one sequence ID."""
    a = np.empty(config.n, dtype=np.int64)
    b = np.empty(config.n, dtype=np.int64)
    for symbol in range(config.nsym):
        init = c_init(nid, config.n_slot, config.l_start + symbol)
        bits = gold_bits(init, 2 * config.m0, 2 * config.m)
        a[symbol * config.m:(symbol + 1) * config.m] = bits[0::2]
        b[symbol * config.m:(symbol + 1) * config.m] = bits[1::2]
    return a, b


def qpsk_units(a, b):
    """Map bit pairs to the unit index 0, 1, 2, 3 for u = 1, j, -1, -j."""
    return np.where(a == 0, np.where(b == 0, 0, 3), np.where(b == 0, 1, 2))


def prs_symbols(a, b):
    return ((1 - 2 * a) + 1j * (1 - 2 * b)) / math.sqrt(2.0)


# descrambler and unit multiply

def descramble(x_i, x_q, units):
    d_i = np.select([units == 0, units == 1, units == 2], [x_i, x_q, -x_i], -x_q)
    d_q = np.select([units == 0, units == 1, units == 2], [x_q, -x_i, -x_q], x_i)
    return d_i, d_q


def rotate_by_unit(y_i, y_q, units):
    r_i = np.select([units == 0, units == 1, units == 2], [y_i, -y_q, -y_i], y_q)
    r_q = np.select([units == 0, units == 1, units == 2], [y_q, y_i, -y_q], -y_i)
    return r_i, r_q


# rotator

def quarter_wave_table():
    return [round(32767 * math.sin(2 * math.pi * index / 1024)) for index in range(256)]


QUARTER_WAVE = np.array(quarter_wave_table() + [32767], dtype=np.int64)


def sin_cos(phase):
    phase = np.asarray(phase, dtype=np.int64)
    a10 = (phase >> 6) & 0x3FF
    quadrant = a10 >> 8
    index = a10 & 0xFF
    rising = QUARTER_WAVE[index]
    falling = QUARTER_WAVE[256 - index]
    sine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [rising, falling, -rising], -falling)
    cosine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [falling, -rising, -falling], rising)
    return sine, cosine


def subcarriers(config):
    """Return the subcarrier COMB * k + k'_s of every grid element in the de-staggered grid."""
    element = np.arange(config.n, dtype=np.int64)
    offsets = np.array([config.offset(symbol) for symbol in range(config.nsym)], dtype=np.int64)
    return config.comb * (element % config.m) + offsets[element // config.m]


def element_phases(config, increment):
    return (START_PHASE + subcarriers(config) * (increment % 65536)) % 65536


def bin_increment(candidate, bin_index):
    return (candidate.inc0 + bin_index * candidate.step) % 65536


# detection

@dataclass
class Detection:
    acc_i: list
    acc_q: list
    powers: list
    taps: list
    peak: int
    saturated_bins: int
    saturated_gains: int


def correlate(config, residual_i, residual_q, units, candidate):
    d_i, d_q = descramble(residual_i, residual_q, units)
    acc_i = []
    acc_q = []
    saturated_bins = 0
    for bin_index in range(NBINS):
        sine, cosine = sin_cos(element_phases(config, bin_increment(candidate, bin_index)))
        p_i = (d_i * cosine + d_q * sine + 1024) >> 11
        p_q = (d_q * cosine - d_i * sine + 1024) >> 11
        total_i, clamp_i = saturating_sum(p_i)
        total_q, clamp_q = saturating_sum(p_q)
        acc_i.append(total_i)
        acc_q.append(total_q)
        saturated_bins += int(clamp_i or clamp_q)
    return acc_i, acc_q, saturated_bins


def bin_power(acc_i, acc_q):
    h_i = acc_i >> 16
    h_q = acc_q >> 16
    return h_i * h_i + h_q * h_q


def find_taps(powers, threshold):
    qualifying = []
    for b, power in enumerate(powers):
        if power < threshold:
            continue
        if b > 0 and not power > powers[b - 1]:
            continue
        if b < NBINS - 1 and not power >= powers[b + 1]:
            continue
        qualifying.append(b)
    qualifying.sort(key=lambda b: (-powers[b], b))
    return qualifying[:NTAPS]


def tap_gain(acc, gain_scale):
    unclamped = (acc * gain_scale + (1 << 23)) >> 24
    return saturate(unclamped, 16), unclamped != saturate(unclamped, 16)


def detect(config, residual_i, residual_q, units, candidate):
    acc_i, acc_q, saturated_bins = correlate(config, residual_i, residual_q, units, candidate)
    powers = [bin_power(i, q) for i, q in zip(acc_i, acc_q)]
    taps = []
    saturated_gains = 0
    for b in find_taps(powers, config.thr):
        gain_i, clamp_i = tap_gain(acc_i[b], config.gain_scale)
        gain_q, clamp_q = tap_gain(acc_q[b], config.gain_scale)
        saturated_gains += int(clamp_i) + int(clamp_q)
        taps.append((b, gain_i, gain_q))
    peak = powers[taps[0][0]] if taps else 0
    return Detection(acc_i, acc_q, powers, taps, peak, saturated_bins, saturated_gains)


# cancellation

def cancel(config, residual_i, residual_q, units, candidate, taps):
    """Return the new residual and the count of element components that clamped."""
    sum_i = np.zeros(config.n, dtype=np.int64)
    sum_q = np.zeros(config.n, dtype=np.int64)
    for b, gain_i, gain_q in taps:
        sine, cosine = sin_cos(element_phases(config, bin_increment(candidate, b)))
        sum_i += (gain_i * cosine - gain_q * sine + 16384) >> 15
        sum_q += (gain_i * sine + gain_q * cosine + 16384) >> 15

    y_i, y_q = rotate_by_unit(sum_i, sum_q, units)
    raw_i = residual_i - y_i
    raw_q = residual_q - y_q
    new_i = np.clip(raw_i, -32768, 32767)
    new_q = np.clip(raw_q, -32768, 32767)
    clamped = int(np.count_nonzero(new_i != raw_i) + np.count_nonzero(new_q != raw_q))
    return new_i, new_q, clamped


# occasion

@dataclass
class Record:
    rank: int
    index: int
    nid: int
    taps: list
    peak: int
    first_pass: bool


@dataclass
class Occasion:
    records: list
    residual_i: np.ndarray
    residual_q: np.ndarray
    saturated_bins: int = 0
    saturated_gains: int = 0
    saturated_residual: int = 0
    cancellations: int = 0
    first_pass_peaks: list = field(default_factory=list)


def run_occasion(config, grid_i, grid_q):
    residual_i = np.asarray(grid_i, dtype=np.int64).copy()
    residual_q = np.asarray(grid_q, dtype=np.int64).copy()
    occasion = Occasion([], residual_i, residual_q)
    if not config.candidates:
        return occasion

    units = [qpsk_units(*prs_bits(config, candidate.nid)) for candidate in config.candidates]

    # first pass on the untouched grid
    first_pass = []
    for index, candidate in enumerate(config.candidates):
        detection = detect(config, residual_i, residual_q, units[index], candidate)
        occasion.saturated_bins += detection.saturated_bins
        occasion.saturated_gains += detection.saturated_gains
        first_pass.append(detection)
    occasion.first_pass_peaks = [detection.peak for detection in first_pass]

    # ranking
    order = sorted(range(len(first_pass)), key=lambda index: (-first_pass[index].peak, index))

    # report, cancel, redetect
    for rank, index in enumerate(order):
        candidate = config.candidates[index]
        if rank == 0:
            detection = first_pass[index]
        else:
            detection = detect(config, residual_i, residual_q, units[index], candidate)
            occasion.saturated_bins += detection.saturated_bins
            occasion.saturated_gains += detection.saturated_gains
        occasion.records.append(Record(rank, index, candidate.nid, detection.taps, detection.peak, rank == 0))

        if rank < len(order) - 1 and detection.taps:
            residual_i, residual_q, clamped = cancel(config, residual_i, residual_q, units[index], candidate, detection.taps)
            occasion.saturated_residual += clamped
            occasion.cancellations += 1

    occasion.residual_i = residual_i
    occasion.residual_q = residual_q
    return occasion


# result records

def record_beats(record, occasion_number=0):
    header = 1 << 63
    header |= (record.rank & 0xF) << 59
    header |= (record.index & 0xF) << 55
    header |= (record.nid & 0xFFF) << 43
    header |= (len(record.taps) & 0x7) << 40
    header |= (occasion_number & 0xFF) << 32
    header |= record.peak & 0xFFFFFFFF

    # Cycle counts are left as 0 because the model does not predict timing.
    figures = int(record.first_pass) << 32

    beats = [header, figures]
    for b, gain_i, gain_q in record.taps:
        beats.append(((b & 0x1F) << 32) | ((gain_q & 0xFFFF) << 16) | (gain_i & 0xFFFF))
    return beats


# occasion sequence

@dataclass
class Played:
    number: int
    accepted: bool
    occasion: Occasion
    beats: list


class OccasionSequence:
    """Occasion numbers, grid errors and expected result beats from one core reset on."""

    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.closed_grids = 0
        self.grid_errors = 0

    def play(self, config, grid_i, grid_q):
        """Take the next closed grid, given as the elements of every beat that the stream carried."""
        number = self.closed_grids % 256
        self.closed_grids += 1

        # Rejected grids and those with NCAND = 0 use up a number too.
        if not grid_accepted(config, len(grid_i) // 4):
            self.grid_errors += 1
            return Played(number, False, None, [])

        occasion = run_occasion(config, grid_i, grid_q)
        beats = [beat for record in occasion.records for beat in record_beats(record, number)]
        return Played(number, True, occasion, beats)


# grid beats

def grid_beats(grid_i, grid_q):
    beats = []
    for start in range(0, len(grid_i), 4):
        beat = 0
        for position in range(4):
            element = ((int(grid_q[start + position]) & 0xFFFF) << 16) | (int(grid_i[start + position]) & 0xFFFF)
            beat |= element << (32 * position)
        beats.append(beat)
    return beats
