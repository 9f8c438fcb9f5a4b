#!/usr/bin/env python3
"""Write the testbench cases into tests/cases/ (or the folder given as the only argument)."""

import cmath
import dataclasses
import math
import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sic_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def polar(magnitude, degrees):
    return magnitude * cmath.exp(1j * math.radians(degrees))


# grid synthesis

def build_grid(config, cells, noise_sigma, seed):
    """Sum the cells' multipath signals over true TS 38.211 PRS symbols, add noise and clip to 16 bits.

    A cell is (candidate index, list of (bin, complex gain), optional per-symbol factors).
    """
    rng = np.random.default_rng(seed)
    k = np.arange(config.n) % config.m
    symbol = np.arange(config.n) // config.m

    # A path's gain is its channel at subcarrier 0 of the de-staggered grid.
    offsets = np.array([config.offset(s) for s in range(config.nsym)])
    subcarrier = config.comb * k + offsets[symbol]

    signal = np.zeros(config.n, dtype=complex)
    for index, paths, *extra in cells:
        candidate = config.candidates[index]
        symbols = model.prs_symbols(*model.prs_bits(config, candidate.nid))
        if extra:
            symbols = symbols * np.asarray(extra[0])[symbol]
        for b, gain in paths:
            ramp = np.exp(2j * np.pi * subcarrier * model.bin_increment(candidate, b) / 65536)
            signal += gain * symbols * ramp

    if noise_sigma:
        signal += noise_sigma * (rng.standard_normal(config.n) + 1j * rng.standard_normal(config.n))

    grid_i = np.round(signal.real).astype(np.int64)
    grid_q = np.round(signal.imag).astype(np.int64)
    clipped = int(np.count_nonzero(np.abs(grid_i) > 32767) + np.count_nonzero(np.abs(grid_q) > 32767))
    return np.clip(grid_i, -32768, 32767), np.clip(grid_q, -32768, 32767), clipped


# case definitions

def case_small_a():
    config = model.Config(m=20, nsym=3, m0=24, n_slot=5, l_start=2, thr=1500, gain_scale=round(2**20 / 60),
                          candidates=[model.Candidate(101, 0, 1638),
                                      model.Candidate(2050, 40000, 1200),
                                      model.Candidate(3333, 12000, 2000)],
                          comb=2, koff=[0, 1, 0])
    cells = [(0, [(4, polar(7000, 30)), (20, polar(3000, -70))]),
             (1, [(10, polar(4000, 200))]),
             (2, [(7, polar(10000, -120)), (15, polar(4000, 60)), (27, polar(2000, 150))])]
    return config, build_grid(config, cells, 40, 11), "three candidates, m0 = 24, comb 2, symbol boundaries inside 16-element rows"


def case_small_b():
    config = model.Config(m=20, nsym=3, m0=0, n_slot=0, l_start=7, thr=2500, gain_scale=round(2**20 / 60),
                          candidates=[model.Candidate(7, 60000, 1000),
                                      model.Candidate(1500, 20000, 2500)],
                          comb=1, koff=[0, 0, 0])
    cells = [(0, [(12, polar(6000, 75)), (25, polar(2500, -10))]),
             (1, [(3, polar(12000, -45)), (9, polar(5000, 120))])]
    return config, build_grid(config, cells, 40, 12), "two candidates, m0 = 0, comb 1, another configuration"


def case_small_c():
    # Symbol 3 is not used, so its k' of 9 lies above COMB without breaking the occasion check.
    config = model.Config(m=20, nsym=3, m0=100, n_slot=150, l_start=9, thr=1000, gain_scale=round(2**20 / 60),
                          candidates=[model.Candidate(4000, 5000, 1800),
                                      model.Candidate(512, 33000, 1400),
                                      model.Candidate(1023, 50000, 2200)],
                          comb=6, koff=[3, 0, 5, 9])
    cells = [(0, [(6, polar(5000, -150)), (14, polar(2500, 20))]),
             (1, [(2, polar(11000, 100)), (22, polar(3000, -60))]),
             (2, [(18, polar(7500, 0))])]
    return config, build_grid(config, cells, 40, 13), "three candidates, m0 = 100, comb 6 with k' 3, 0, 5 and 9 on unused symbol 3"


def case_tiny():
    # The largest 16-bit scale, because round(2^20 / 16) does not fit the register.
    config = model.Config(m=16, nsym=1, m0=8, n_slot=2, l_start=0, thr=100, gain_scale=65535,
                          candidates=[model.Candidate(55, 0, 2048),
                                      model.Candidate(1800, 9000, 2048),
                                      model.Candidate(3001, 21000, 2048)],
                          comb=1, koff=[0])
    cells = [(0, [(4, polar(9000, 45))]),
             (1, [(10, polar(5000, -90))]),
             (2, [(20, polar(15000, 170))])]
    return config, build_grid(config, cells, 0, 14), "three candidates with taps on 16 elements, redetection inside the 6-cycle hazard window"


def case_notap():
    config = model.Config(m=20, nsym=2, m0=12, n_slot=40, l_start=1, thr=12000, gain_scale=round(2**20 / 40),
                          candidates=[model.Candidate(900, 7000, 1500),
                                      model.Candidate(2600, 61000, 1700)],
                          comb=3, koff=[2, 0])
    cells = [(0, [(11, polar(600, 30))]),
             (1, [(5, polar(16000, -20)), (17, polar(6000, 80))])]
    return config, build_grid(config, cells, 20, 15), "candidate 0 stays below THR and is reported with no tap, comb 3"


GAIN_CHANNEL = polar(6000, 135)


def case_gain():
    config = model.Config(m=64, nsym=4, m0=72, n_slot=17, l_start=5, thr=100000, gain_scale=round(2**20 / 256),
                          candidates=[model.Candidate(2718, 52000, 1024)],
                          comb=4, koff=[1, 3, 0, 2])
    cells = [(0, [(9, GAIN_CHANNEL)])]
    return config, build_grid(config, cells, 0, 16), "single path of gain 6000 at 135 degrees on bin 9 over true TS 38.211 QPSK symbols, staggered comb 4"


def case_workload():
    config = model.Config(m=512, nsym=8, m0=72, n_slot=13, l_start=3, thr=2000, gain_scale=round(2**20 / 4096),
                          candidates=[model.Candidate(310, 64000, 96),
                                      model.Candidate(1021, 2000, 128),
                                      model.Candidate(2047, 30000, 64),
                                      model.Candidate(3500, 50000, 160)],
                          comb=4, koff=[0, 2, 1, 3, 0, 2, 1, 3])
    cells = [(0, [(5, polar(1800, 40)), (9, polar(1000, -100)), (14, polar(600, 170)), (21, polar(350, 60))]),
             (1, [(2, polar(3500, -30)), (8, polar(2200, 75)), (15, polar(1500, 190)), (23, polar(900, -150))]),
             (2, [(4, polar(1100, 10)), (12, polar(700, 250)), (19, polar(450, -80)), (26, polar(250, 130))]),
             (3, [(3, polar(600, 0)), (10, polar(420, 60)), (18, polar(300, -45)), (27, polar(200, 100))])]
    return config, build_grid(config, cells, 60, 17), "full grid, four multipath cells, four-tap cancellations, staggered comb 4"


def case_saturate():
    # Symbols 6 and 7 flip the strong cell's sign. Its accumulators clamp during the first six
    # symbols, the gain comes out low, and cancelling it pushes the flipped symbols past 16 bits.
    config = model.Config(m=512, nsym=8, m0=36, n_slot=60, l_start=0, thr=1000000, gain_scale=round(2**20 / 4096),
                          candidates=[model.Candidate(1234, 65536 - 3 * 128, 128),
                                      model.Candidate(77, 20000, 200)],
                          comb=12, koff=[11, 5, 0, 7, 2, 9, 4, 1])
    flip = [1, 1, 1, 1, 1, 1, -1, -1]
    cells = [(0, [(3, 46340)], flip),
             (1, [(12, polar(4000, 60))])]
    return config, build_grid(config, cells, 0, 18), "full-scale coherent cell, accumulator and residual saturation, comb 12"


def case_badshape():
    # Symbol 2's k' equals COMB, which breaks only the offset rule. COMB = 0 would break the
    # COMB range and the offset rule at once.
    config = model.Config(m=16, nsym=3, m0=4, n_slot=9, l_start=4, thr=1000, gain_scale=round(2**20 / 48),
                          candidates=[model.Candidate(640, 3000, 1500),
                                      model.Candidate(2900, 41000, 2100)],
                          comb=2, koff=[0, 1, 2])
    cells = [(0, [(8, polar(8000, -30))]),
             (1, [(19, polar(5000, 120))])]
    return config, build_grid(config, cells, 40, 19), "valid 12-beat grid, k' of used symbol 2 equal to COMB, rejected by the occasion check"


# Sixteen candidates on a 128-element grid, one path each. Every first-pass peak differs, so the
# ranking reads each candidate's own power register.
CROWD_CANDIDATES = [(17, 3000, 700), (333, 41000, 1100), (1024, 12000, 900), (2047, 60000, 1500),
                    (4000, 25000, 1300), (95, 7000, 2100), (777, 50000, 800), (1500, 33000, 1700),
                    (2222, 18000, 1000), (3071, 45000, 1900), (600, 9000, 1200), (1234, 28000, 2300),
                    (2900, 55000, 1400), (3500, 2000, 1600), (48, 38000, 2000), (4095, 14000, 1800)]
CROWD_PATHS = [(5, 40), (12, -70), (20, 150), (8, 10), (26, -120), (3, 95), (15, 200), (22, -30),
               (10, 60), (28, 170), (6, -150), (18, 30), (13, 110), (24, -80), (9, 0), (16, 135)]


def crowd_case(amplitudes, seed):
    config = model.Config(m=32, nsym=4, m0=40, n_slot=33, l_start=2, thr=150, gain_scale=round(2**20 / 128),
                          candidates=[model.Candidate(*entry) for entry in CROWD_CANDIDATES],
                          comb=2, koff=[0, 1, 1, 0])
    cells = [(index, [(b, polar(amplitudes[index], degrees))]) for index, (b, degrees) in enumerate(CROWD_PATHS)]
    return config, build_grid(config, cells, 30, seed)


def case_crowd_a():
    amplitudes = [2400, 1250, 3100, 1000, 1900, 2800, 1150, 1500, 3600, 1350, 2100, 1050, 1700, 3300, 2600, 6000]
    config, grid = crowd_case(amplitudes, 21)
    return config, grid, "sixteen candidates with distinct first-pass peaks, candidate 15 strongest"


def case_crowd_b():
    amplitudes = [2400, 1250, 3100, 1000, 1900, 2800, 1150, 1500, 3600, 1350, 2100, 1050, 6000, 3300, 1700, 2600]
    config, grid = crowd_case(amplitudes, 22)
    return config, grid, "sixteen candidates with distinct first-pass peaks, candidate 15 ranked in the middle"


# Candidate 0 ranks first and is detected first, so the first cancellation needs the sequence that
# the first-pass detections prepared earliest. m0 = 2047 gives the longest preparation.
SPACING_BINS = [3, 10, 17, 24]


def case_spacing():
    config = model.Config(m=512, nsym=8, m0=2047, n_slot=41, l_start=4, thr=0, gain_scale=round(2**20 / 4096),
                          candidates=[model.Candidate(1900, 5000, 420),
                                      model.Candidate(733, 41000, 660),
                                      model.Candidate(2600, 23000, 860)],
                          comb=3, koff=[0, 2, 1, 0, 2, 1, 0, 2])
    cells = [(0, list(zip(SPACING_BINS, [polar(4000, 50), polar(2400, -110), polar(1500, 160), polar(900, -20)]))),
             (1, list(zip(SPACING_BINS, [polar(2200, -60), polar(1400, 95), polar(850, -170), polar(500, 20)]))),
             (2, list(zip(SPACING_BINS, [polar(1200, 130), polar(750, -40), polar(450, 70), polar(280, -140)])))]
    return config, build_grid(config, cells, 60, 23), "full grid, strongest candidate detected first, m0 = 2047, four-tap cancellations, comb 3"


# A probe of the rotator's quarter-wave table. One candidate with step 0 gives 32 equal bins, so bin 0
# is the only tap. The phase step 37 * 64 on a comb of 2 visits every 10-bit phase four times. Each
# element's descrambled value has full-scale components whose signs make every use of a table entry
# move accumulator I the same way, so one LSB of any entry moves it by 15 or 16 per use (16 or 32 uses).
# The sign of each pair of entries Q(i), Q(256 - i) is then picked to keep both accumulators near
# zero, and half of the elements at index 128 cancel their own use of Q(128), which offsets the
# Q(0) and Q(256) elements on accumulator Q. GAIN_SCALE 65535 reports the accumulators to 256.
TABLE_STEP = 37 * 64


def case_table():
    config = model.Config(m=512, nsym=8, m0=0, n_slot=0, l_start=0, thr=0, gain_scale=65535,
                          candidates=[model.Candidate(300, TABLE_STEP, 0)], comb=2, koff=[0, 1] * 4)
    full_scale = 32767
    phase = model.element_phases(config, TABLE_STEP)
    sine, cosine = model.sin_cos(phase)
    quadrant = (phase >> 14) & 3
    index = (phase >> 6) & 0xFF

    # entries of sine and cosine
    sine_entry = np.where(quadrant % 2 == 0, index, 256 - index)
    cosine_entry = np.where(quadrant % 2 == 0, 256 - index, index)
    sine_negative = quadrant >= 2
    cosine_negative = (quadrant == 1) | (quadrant == 2)
    d_i = full_scale * np.where(cosine_negative, -1, 1) * np.where(cosine_entry <= 128, 1, -1)
    d_q = full_scale * np.where(sine_negative, -1, 1) * np.where(sine_entry <= 128, 1, -1)
    d_q[np.flatnonzero(index == 128)[::2]] *= -1

    # pair signs
    pair = np.minimum(index, 256 - index)
    p_i = (d_i * cosine + d_q * sine) / 2048
    p_q = (d_q * cosine - d_i * sine) / 2048
    sums = {g: np.array([p_i[pair == g].sum(), p_q[pair == g].sum()]) for g in np.unique(pair)}
    sign = {}
    total = np.zeros(2)
    for g in sorted(sums, key=lambda g: (-np.hypot(*sums[g]), g)):
        sign[g] = 1 if np.hypot(*(total + sums[g])) <= np.hypot(*(total - sums[g])) else -1
        total += sign[g] * sums[g]
    flip = np.array([sign[g] for g in pair])

    units = model.qpsk_units(*model.prs_bits(config, 300))
    grid_i, grid_q = model.rotate_by_unit(d_i * flip, d_q * flip, units)
    grid = (grid_i.astype(np.int64), grid_q.astype(np.int64), 0)
    return config, grid, "quarter-wave table probe, one LSB of any entry moves the reported gain, comb 2"


def table_changes():
    """Every entry one LSB down and up, within 15 bits, and each of its 15 bits inverted."""
    table = model.QUARTER_WAVE
    changes = [(entry, int(table[entry]) + step) for entry in range(257) for step in (-1, 1)
               if 0 <= int(table[entry]) + step <= 32767]
    changes += [(entry, int(table[entry]) ^ (1 << bit)) for entry in range(257) for bit in range(15)]
    return changes


CASES = [("small_a", case_small_a), ("small_b", case_small_b), ("small_c", case_small_c),
         ("tiny", case_tiny), ("notap", case_notap), ("gain", case_gain),
         ("workload", case_workload), ("saturate", case_saturate), ("badshape", case_badshape),
         ("crowd_a", case_crowd_a), ("crowd_b", case_crowd_b)]

# Cases of the project's own benches. The testbench's cases above are locked, so these go to a folder of their own.
OWN_CASES = [("spacing", case_spacing), ("table", case_table)]


# output

def write_lines(path, lines):
    with open(path, "w", newline="\n") as handle:
        handle.write("".join(line + "\n" for line in lines))


def write_case(folder, name, config, grid):
    grid_i, grid_q, _ = grid
    played = model.OccasionSequence().play(config, grid_i, grid_q)

    writes = model.register_writes(config)
    beats = model.grid_beats(grid_i, grid_q)
    records = len(played.occasion.records) if played.accepted else 0

    write_lines(os.path.join(folder, f"{name}.cfg.hex"), [f"{address:02X}{data:04X}" for address, data in writes] + ["FFFFFF"])
    write_lines(os.path.join(folder, f"{name}.grid.hex"), [f"{beat:032X}" for beat in beats])
    write_lines(os.path.join(folder, f"{name}.rec.hex"), [f"{beat:016X}" for beat in played.beats])
    write_lines(os.path.join(folder, f"{name}.meta.hex"), [f"{value:08X}" for value in (len(beats), len(played.beats), records, len(writes))])
    return played


def without_offsets(config):
    return dataclasses.replace(config, koff=[])


def check_case(name, config, grid, played):
    """Hold every case to the property it was built for."""
    grid_i, grid_q, _ = grid
    assert played.number == 0, f"{name}: occasion number {played.number}"

    if name == "badshape":
        repaired = dataclasses.replace(config, koff=[0, 1, 0])
        assert model.config_faults(config) == ["KOFF"], f"badshape breaks {model.config_faults(config)}"
        assert not played.accepted and played.beats == [], "badshape: grid accepted"
        assert len(grid_i) // 4 == config.n // 4, "badshape: grid length differs from the shape"
        assert model.run_occasion(repaired, grid_i, grid_q).records, "badshape: no record even with a valid offset"
        return

    occasion = played.occasion
    assert played.accepted and not model.config_faults(config), f"{name}: grid rejected"
    tap_counts = [len(record.taps) for record in occasion.records]
    peaks = occasion.first_pass_peaks
    ranked = sorted(peaks, reverse=True)
    assert len(set(peaks)) == len(peaks), f"{name}: equal first-pass peaks"
    assert all(count > 0 for count in tap_counts[:-1]), f"{name}: a cell before the last has no tap"

    # A staggered case must give other records when the offset term is dropped.
    if any(config.offset(symbol) for symbol in range(config.nsym)):
        flat = model.run_occasion(without_offsets(config), grid_i, grid_q)
        assert [(r.index, r.taps, r.peak) for r in flat.records] != [(r.index, r.taps, r.peak) for r in occasion.records], \
            f"{name}: records do not depend on k'"

    if name == "workload":
        assert tap_counts == [4] * 4, f"workload tap counts {tap_counts}"
        assert all(ranked[i] > 2 * ranked[i + 1] for i in range(3)), "workload peaks too close"
    if name == "tiny":
        assert all(count > 0 for count in tap_counts), f"tiny tap counts {tap_counts}"
    if name == "notap":
        assert tap_counts[-1] == 0 and occasion.records[-1].index == 0, "notap: candidate 0 has taps"
        assert peaks[0] < config.thr, "notap: candidate 0 qualifies in the first pass"
    if name == "saturate":
        assert occasion.saturated_bins > 0 and occasion.saturated_residual > 0, "saturate: no saturation"
    if name.startswith("crowd"):
        # Candidate 14 ranks inside both orders, and candidate 15 leads crowd_a and ranks inside crowd_b, so a
        # power register that never loads, or one that takes the last detection's peak, moves a record.
        order = [record.index for record in occasion.records]
        assert len(order) == 16 and all(count > 0 for count in tap_counts), f"{name}: tap counts {tap_counts}"
        assert 0 < order.index(14) < 15, f"{name}: candidate 14 ranked {order.index(14)}"
        if name == "crowd_a":
            assert order[0] == 15, f"crowd_a: candidate 15 ranked {order.index(15)}"
        else:
            assert 0 < order.index(15) < 15, f"{name}: candidate 15 ranked {order.index(15)}"
    if name == "spacing":
        order = [record.index for record in occasion.records]
        assert order == [0, 1, 2], f"spacing: ranked {order}"
        for record in occasion.records:
            assert sorted(b for b, _, _ in record.taps) == SPACING_BINS, f"spacing: candidate {record.index} taps {record.taps}"
    if name == "table":
        taps = occasion.records[0].taps
        assert len(occasion.records) == 1 and len(taps) == 1 and taps[0][0] == 0, f"table: records {occasion.records}"
        assert occasion.saturated_bins == 0 and occasion.saturated_gains == 0, "table: saturation"
        reported = [(record.taps, record.peak) for record in occasion.records]
        table = model.QUARTER_WAVE.copy()
        missed = []
        try:
            for entry, value in table_changes():
                model.QUARTER_WAVE[:] = table
                model.QUARTER_WAVE[entry] = value
                changed = model.run_occasion(config, grid_i, grid_q)
                if [(record.taps, record.peak) for record in changed.records] == reported:
                    missed.append((entry, value))
        finally:
            model.QUARTER_WAVE[:] = table
        assert not missed, f"table: records unchanged with entries {missed[:8]}"
    if name == "gain":
        bin_index, gain_i, gain_q = occasion.records[0].taps[0]
        reported = complex(gain_i, gain_q)
        assert bin_index == 9
        assert abs(reported - GAIN_CHANNEL) < 0.01 * abs(GAIN_CHANNEL), f"gain case reports {reported}"


def describe(name, config, grid, played, purpose):
    _, _, clipped = grid
    offsets = ", ".join(str(config.offset(symbol)) for symbol in range(12))
    shape = f"M = {config.m}, NSYM = {config.nsym}, N = {config.n}, m0 = {config.m0}, n_slot = {config.n_slot}, l_start = {config.l_start}"
    lines = [
        f"{name}: {purpose}",
        f"    shape: {shape}",
        f"    comb: COMB = {config.comb}, k' of symbols 0 to 11 = {offsets}",
        f"    candidates: {len(config.candidates)}, THR = {config.thr}, GAIN_SCALE = {config.gain_scale}",
        "    ID/inc0/step: " + ", ".join(f"{c.nid}/{c.inc0}/{c.step}" for c in config.candidates),
    ]
    if not played.accepted:
        lines += [
            f"    occasion check fails on: {', '.join(model.config_faults(config))}",
            f"    grid beats {len(grid[0]) // 4}, records 0, record beats 0, grid error count +1",
            f"    occasion number {played.number} is used up without a record, so the next grid's records carry {played.number + 1}",
        ]
        return lines

    occasion = played.occasion
    order = ", ".join(f"{record.index}({len(record.taps)})" for record in occasion.records)
    lines += [
        f"    ranked candidates (taps): {order}",
        f"    grid beats {len(grid[0]) // 4}, records {len(occasion.records)}, record beats {len(played.beats)}, cancellations {occasion.cancellations}",
        f"    occasion number in the records: {played.number}",
        f"    saturation: accumulator bins {occasion.saturated_bins}, gains {occasion.saturated_gains}, "
        f"residual components {occasion.saturated_residual}, grid components clipped at synthesis {clipped}",
    ]
    if name == "table":
        _, gain_i, gain_q = occasion.records[0].taps[0]
        lines.append(f"    reported gain ({gain_i}, {gain_q}); every one of {len(table_changes())} single-entry table changes "
                     "(one LSB down or up, or one bit inverted) changes the record in the model")
    if name == "gain":
        _, gain_i, gain_q = occasion.records[0].taps[0]
        lines.append(f"    channel gain {GAIN_CHANNEL:.1f} at subcarrier 0, reported ({gain_i}, {gain_q})")
    return lines


def write_set(folder, cases, title):
    os.makedirs(folder, exist_ok=True)
    manifest = [
        f"{title}, generated by model/gen_cases.py (python3 model/gen_cases.py). Do not edit by hand.",
        "",
        "NAME.cfg.hex   register writes AADDDD, closed by FFFFFF, without the COMMIT write",
        "NAME.grid.hex  grid beats, 32 hex digits each, bit 127 first",
        "NAME.rec.hex   expected result beats of the occasion, 16 hex digits each",
        "NAME.meta.hex  grid beats, record beats, records and register writes, in hex",
        "",
        "Every cfg.hex writes COMB and KOFF0 to KOFF2. Beat 1 bits 31:0 (cycle counts) are 0 and must be masked.",
        "The records carry occasion number 0 in beat 0 bits 39:32, as for the first grid after a core reset.",
        "Every closed grid uses up one number, a rejected one too, so a run that plays a case later puts its own",
        "count there (OccasionSequence in model/sic_model.py follows the rule).",
        "",
    ]
    for name, build in cases:
        config, grid, purpose = build()
        played = write_case(folder, name, config, grid)
        check_case(name, config, grid, played)
        manifest.extend(describe(name, config, grid, played, purpose))
        manifest.append("")
        print(f"{name}: {len(played.beats)} record beats, occasion number {played.number}")

    write_lines(os.path.join(folder, "MANIFEST.txt"), manifest[:-1])


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "tests", "cases")
    own_folder = sys.argv[2] if len(sys.argv) > 2 else os.path.join(ROOT, "tests", "own_cases")
    write_set(folder, CASES, "Testbench cases")
    write_set(own_folder, OWN_CASES, "Cases of the own benches")


if __name__ == "__main__":
    main()
