#!/usr/bin/env python3
"""Self-tests of the reference model."""

import cmath
import dataclasses
import math
import os
import sys
import traceback

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sic_model as model


# TS 38.211 section 5.2.1, one bit at a time

def gold_by_definition(init, count):
    offset = 1600
    length = offset + count + 31
    x1 = [1] + [0] * 30
    x2 = [(init >> n) & 1 for n in range(31)]
    for n in range(length - 31):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return [x1[n + offset] ^ x2[n + offset] for n in range(count)]


def test_gold_against_definition():
    cases = [(0, 0, 4), (1, 0, 16), (0x7FFFFFFF, 72, 512), (123456789, 2047, 60), (model.c_init(4095, 255, 15), 300, 200)]
    for init, m0, m in cases:
        reference = gold_by_definition(init, 2 * m0 + 2 * m)
        fast = model.gold_bits(init, 2 * m0, 2 * m).tolist()
        assert fast == reference[2 * m0:], f"Gold mismatch for c_init {init:#x}, m0 {m0}"


def test_prs_bits_per_symbol():
    config = model.Config(m=20, nsym=3, m0=37, n_slot=9, l_start=2, thr=0, gain_scale=0)
    a, b = model.prs_bits(config, 777)
    for symbol in range(config.nsym):
        init = model.c_init(777, 9, 2 + symbol)
        reference = gold_by_definition(init, 2 * 37 + 2 * 20)[2 * 37:]
        elements = slice(symbol * 20, (symbol + 1) * 20)
        assert a[elements].tolist() == reference[0::2], f"a bits of symbol {symbol}"
        assert b[elements].tolist() == reference[1::2], f"b bits of symbol {symbol}"


def test_c_init_values():
    assert model.c_init(0, 0, 0) == 1024
    assert model.c_init(1025, 3, 5) == (1 << 22) + 1024 * (14 * 3 + 6) * 3 + 1
    assert model.c_init(4095, 255, 13) == ((3 << 22) + 1024 * (14 * 255 + 14) * 2047 + 1023) % (1 << 31)


def test_quarter_wave_table():
    exact = [32767 * math.sin(2 * math.pi * index / 1024) for index in range(256)]
    assert all(abs((value % 1) - 0.5) > 1e-6 for value in exact), "a table entry sits on a rounding tie"
    assert model.QUARTER_WAVE[0] == 0
    assert model.QUARTER_WAVE[128] == 23170
    assert model.QUARTER_WAVE[256] == 32767


def test_rotator_every_phase():
    phase = np.arange(65536)
    sine, cosine = model.sin_cos(phase)
    angle = 2 * np.pi * (phase & ~63) / 65536
    assert np.max(np.abs(sine - 32767 * np.sin(angle))) <= 0.5 + 1e-9
    assert np.max(np.abs(cosine - 32767 * np.cos(angle))) <= 0.5 + 1e-9


def test_descrambler_and_unit():
    rng = np.random.default_rng(1)
    x_i = rng.integers(-32768, 32768, 400)
    x_q = rng.integers(-32768, 32768, 400)
    units = rng.integers(0, 4, 400)
    unit_values = np.array([1, 1j, -1, -1j])[units]
    d_i, d_q = model.descramble(x_i, x_q, units)
    expected = (x_i + 1j * x_q) * np.conj(unit_values)
    assert np.array_equal(d_i, expected.real.astype(np.int64))
    assert np.array_equal(d_q, expected.imag.astype(np.int64))
    r_i, r_q = model.rotate_by_unit(x_i, x_q, units)
    expected = (x_i + 1j * x_q) * unit_values
    assert np.array_equal(r_i, expected.real.astype(np.int64))
    assert np.array_equal(r_q, expected.imag.astype(np.int64))


def test_qpsk_unit_mapping():
    a = np.array([0, 1, 1, 0])
    b = np.array([0, 0, 1, 1])
    units = model.qpsk_units(a, b)
    symbols = model.prs_symbols(a, b)
    unit_values = np.array([1, 1j, -1, -1j])[units]
    assert np.allclose(symbols, unit_values * cmath.exp(1j * math.pi / 4))


def test_saturating_sum():
    rng = np.random.default_rng(2)
    for trial in range(50):
        values = rng.integers(-(1 << 21), 1 << 21, 3000)
        if trial % 2:
            values = np.abs(values)
        expected = 0
        clamped = False
        for value in values.tolist():
            total = expected + value
            expected = max(-(1 << 31), min((1 << 31) - 1, total))
            clamped |= expected != total
        assert model.saturating_sum(values) == (expected, clamped)


def test_tap_rule():
    powers = [0] * 32
    powers[0] = 50
    powers[1] = 40
    powers[5] = 900
    powers[9] = 900
    powers[12] = 700
    powers[13] = 700
    powers[20] = 300
    powers[31] = 800
    powers[30] = 100
    assert model.find_taps(powers, 100) == [5, 9, 31, 12]
    assert model.find_taps(powers, 750) == [5, 9, 31]
    assert model.find_taps(powers, 45) == [5, 9, 31, 12]
    assert model.find_taps(powers, 1000) == []


def test_phase_with_comb_offset():
    config = model.Config(m=24, nsym=5, m0=0, n_slot=0, l_start=0, thr=0, gain_scale=0, comb=7, koff=[6, 0, 3, 5, 1])
    for increment in (0, 1, 9362, 40000, 65535):
        phases = model.element_phases(config, increment).tolist()

        # 16-bit accumulator: symbol start phase, then COMB * f per element
        expected = []
        for symbol in range(config.nsym):
            phase = (8192 + config.koff[symbol] * increment) & 0xFFFF
            for _ in range(config.m):
                expected.append(phase)
                phase = (phase + config.comb * increment) & 0xFFFF
        assert phases == expected, f"phases for f = {increment}"

    plain = model.Config(m=24, nsym=2, m0=0, n_slot=0, l_start=0, thr=0, gain_scale=0)
    k = np.arange(48) % 24
    assert np.array_equal(model.element_phases(plain, 5000), (8192 + k * 5000) % 65536)


def valid_config(**changes):
    settings = dict(m=16, nsym=3, m0=0, n_slot=0, l_start=11, thr=0, gain_scale=0,
                    candidates=[model.Candidate(1, 0, 0)] * 16, comb=12, koff=[11, 0, 11, 15])
    settings.update(changes)
    return model.Config(**settings)


def test_occasion_check_rules():
    assert model.config_faults(valid_config()) == []
    assert model.config_faults(valid_config(m=4, nsym=4, l_start=0, koff=[])) == []
    assert model.config_faults(valid_config(m=4096, nsym=1, candidates=[])) == []
    assert model.config_faults(valid_config(comb=1, koff=[])) == []

    single_faults = [
        (dict(m=18), "M"),
        (dict(m=4, nsym=13, l_start=0, koff=[]), "NSYM"),
        (dict(m=0, nsym=1, koff=[]), "N"),
        (dict(m=4, nsym=3, l_start=0), "N"),
        (dict(m=344, nsym=12, l_start=0, koff=[]), "N"),
        (dict(candidates=[model.Candidate(1, 0, 0)] * 17), "NCAND"),
        (dict(l_start=12), "l_start"),
        (dict(comb=13), "COMB"),
        (dict(koff=[11, 12, 11]), "KOFF"),
        (dict(comb=11, koff=[0, 0, 11]), "KOFF"),
    ]
    for changes, rule in single_faults:
        faults = model.config_faults(valid_config(**changes))
        assert faults == [rule], f"{changes} breaks {faults}, expected {rule}"

    assert model.config_faults(valid_config(comb=0, koff=[])) == ["COMB", "KOFF"]
    assert model.grid_accepted(valid_config(), 12)
    assert not model.grid_accepted(valid_config(), 11)
    assert not model.grid_accepted(valid_config(comb=0), 12)


def test_register_round_trip():
    config = model.Config(m=340, nsym=12, m0=1234, n_slot=201, l_start=2, thr=0x89ABCDEF, gain_scale=3084,
                          candidates=[model.Candidate(4000 - i, 1000 * i, 65535 - i) for i in range(16)],
                          comb=12, koff=list(range(12)))
    registers = dict(model.register_writes(config))
    assert registers[0x0B] == 12
    assert (registers[0x0C], registers[0x0D], registers[0x0E]) == (0x3210, 0x7654, 0xBA98)
    assert registers[0x06] == 0x02C9
    assert model.config_from_registers(registers) == config

    registers[0x07] = 17
    wide = model.config_from_registers(registers)
    assert len(wide.candidates) == 17 and wide.candidates[16] == model.Candidate(0, 0, 0)
    assert model.config_faults(wide) == ["NCAND"]


def test_occasion_sequence():
    empty = model.Config(m=4, nsym=4, m0=0, n_slot=0, l_start=0, thr=0, gain_scale=0)
    rejected = dataclasses.replace(empty, comb=13)
    cell = model.Config(m=64, nsym=2, m0=3, n_slot=4, l_start=5, thr=100, gain_scale=round(2**20 / 128),
                        candidates=[model.Candidate(99, 7000, 2048)], comb=2, koff=[1, 0])
    cell_i, cell_q = single_path_grid(cell, cell.candidates[0], 12, 4000)
    zeros = np.zeros(16, dtype=np.int64)

    sequence = model.OccasionSequence()
    first = sequence.play(cell, cell_i, cell_q)
    assert (first.number, first.accepted) == (0, True) and first.beats
    assert [sequence.play(*grid).number for grid in [(rejected, zeros, zeros), (empty, zeros, zeros), (cell, cell_i[:-4], cell_q[:-4])]] == [1, 2, 3]
    assert sequence.grid_errors == 2

    fourth = sequence.play(cell, cell_i, cell_q)
    assert fourth.number == 4
    assert [(beat >> 32) & 0xFF for beat in fourth.beats if beat >> 63] == [4]
    assert [beat & ~(0xFF << 32) for beat in fourth.beats] == [beat & ~(0xFF << 32) for beat in first.beats]

    for _ in range(251):
        sequence.play(empty, zeros, zeros)
    assert sequence.play(empty, zeros, zeros).number == 0

    sequence.core_reset()
    assert sequence.grid_errors == 0
    assert sequence.play(rejected, zeros, zeros).number == 0
    assert sequence.play(cell, cell_i, cell_q).beats[0] >> 32 & 0xFF == 1


def single_path_grid(config, candidate, bin_index, gain):
    return multipath_grid(config, candidate, [(bin_index, gain)])


def multipath_grid(config, candidate, paths):
    a, b = model.prs_bits(config, candidate.nid)
    symbols = model.prs_symbols(a, b)

    # Subcarrier of each element, counted from subcarrier 0 of the de-staggered grid
    k = np.arange(config.n) % config.m
    symbol = np.arange(config.n) // config.m
    offsets = np.array([config.koff[s] if s < len(config.koff) else 0 for s in range(config.nsym)])
    subcarrier = config.comb * k + offsets[symbol]

    values = np.zeros(config.n, dtype=complex)
    for bin_index, gain in paths:
        values += gain * symbols * np.exp(2j * np.pi * subcarrier * model.bin_increment(candidate, bin_index) / 65536)
    return np.round(values.real).astype(np.int64), np.round(values.imag).astype(np.int64)


def test_gain_of_true_qpsk_channel():
    config = model.Config(m=64, nsym=2, m0=72, n_slot=7, l_start=4, thr=1, gain_scale=round(2**20 / 128), comb=3, koff=[2, 0])
    candidate = model.Candidate(nid=301, inc0=60000, step=1024)
    gain = 2000 * cmath.exp(1j * math.radians(110))
    grid_i, grid_q = single_path_grid(config, candidate, 6, gain)
    units = model.qpsk_units(*model.prs_bits(config, candidate.nid))
    detection = model.detect(config, grid_i, grid_q, units, candidate)
    assert detection.taps, "no tap found"
    b, gain_i, gain_q = detection.taps[0]
    assert b == 6, f"strongest tap on bin {b}"
    reported = complex(gain_i, gain_q)
    phase_error = math.degrees(abs(cmath.phase(reported / gain)))
    magnitude_error = abs(abs(reported) / abs(gain) - 1)
    assert phase_error < 1.0, f"gain phase off by {phase_error:.2f} degrees"
    assert magnitude_error < 0.02, f"gain magnitude off by {100 * magnitude_error:.2f} %"


def test_cancellation_removes_path():
    config = model.Config(m=64, nsym=2, m0=5, n_slot=1, l_start=0, thr=1, gain_scale=round(2**20 / 128))
    candidate = model.Candidate(nid=42, inc0=1000, step=1024)
    grid_i, grid_q = single_path_grid(config, candidate, 17, 9000 * cmath.exp(-0.4j))
    units = model.qpsk_units(*model.prs_bits(config, candidate.nid))
    detection = model.detect(config, grid_i, grid_q, units, candidate)
    residual_i, residual_q, clamped = model.cancel(config, grid_i, grid_q, units, candidate, detection.taps)
    before = np.sum(grid_i.astype(float) ** 2 + grid_q.astype(float) ** 2)
    after = np.sum(residual_i.astype(float) ** 2 + residual_q.astype(float) ** 2)
    assert clamped == 0
    assert after < before * 1e-3, f"residual energy only fell by {10 * math.log10(before / after):.1f} dB"


def cancellation_depth(config, candidate, grid_i, grid_q):
    units = model.qpsk_units(*model.prs_bits(config, candidate.nid))
    detection = model.detect(config, grid_i, grid_q, units, candidate)
    residual_i, residual_q, _ = model.cancel(config, grid_i, grid_q, units, candidate, detection.taps)
    before = np.sum(grid_i.astype(float) ** 2 + grid_q.astype(float) ** 2)
    after = np.sum(residual_i.astype(float) ** 2 + residual_q.astype(float) ** 2)
    return 10 * math.log10(before / after), detection.taps


def test_staggered_comb_cancellation():
    config = model.Config(m=64, nsym=8, m0=18, n_slot=3, l_start=2, thr=10000, gain_scale=round(2**20 / 512),
                          comb=4, koff=[0, 2, 1, 3, 0, 2, 1, 3])
    candidate = model.Candidate(nid=1717, inc0=3000, step=256)
    paths = [(2, cmath.rect(6000, 0.7)), (5, cmath.rect(3000, -1.7)), (11, cmath.rect(1500, 2.8))]
    grid_i, grid_q = multipath_grid(config, candidate, paths)

    depth, taps = cancellation_depth(config, candidate, grid_i, grid_q)
    assert [tap[0] for tap in taps] == [2, 5, 11], f"taps {taps}"
    assert depth > 25, f"staggered comb cancelled by {depth:.1f} dB only"

    # The same occasion with every k' taken as 0, which drops the offset term from the phase
    flat_depth, _ = cancellation_depth(dataclasses.replace(config, koff=[]), candidate, grid_i, grid_q)
    assert flat_depth < 15 and flat_depth < depth - 10, f"without k' still cancelled by {flat_depth:.1f} dB"


def test_occasion_order_and_records():
    config = model.Config(m=256, nsym=2, m0=0, n_slot=0, l_start=0, thr=100, gain_scale=round(2**20 / 512),
                          candidates=[model.Candidate(10, 0, 256), model.Candidate(20, 0, 256), model.Candidate(30, 0, 256)])
    weak_i, weak_q = single_path_grid(config, config.candidates[0], 3, 3000)
    strong_i, strong_q = single_path_grid(config, config.candidates[2], 8, 12000)
    occasion = model.run_occasion(config, weak_i + strong_i, weak_q + strong_q)
    assert [record.index for record in occasion.records] == [2, 0, 1]
    assert [record.first_pass for record in occasion.records] == [True, False, False]
    assert occasion.records[2].taps == [] and occasion.records[2].peak == 0
    assert occasion.cancellations == 2

    beats = model.record_beats(occasion.records[0], occasion_number=5)
    assert len(beats) == 2 + len(occasion.records[0].taps)
    assert beats[0] >> 63 == 1
    assert (beats[0] >> 59) & 0xF == 0
    assert (beats[0] >> 55) & 0xF == 2
    assert (beats[0] >> 43) & 0xFFF == 30
    assert (beats[0] >> 40) & 0x7 == len(occasion.records[0].taps)
    assert (beats[0] >> 32) & 0xFF == 5
    assert beats[0] & 0xFFFFFFFF == occasion.records[0].peak
    assert beats[1] == 1 << 32
    assert (beats[2] >> 32) & 0x1F == 8
    assert all(beat >> 63 == 0 for beat in beats[1:])


def test_grid_beat_packing():
    beats = model.grid_beats([1, -1, 0x1234, -32768], [2, -2, 0x5678, 32767])
    assert beats == [0x7FFF8000_56781234_FFFEFFFF_00020001]


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def config_from_writes(writes):
    registers = {}
    for word in writes[:-1]:
        registers[word >> 16] = word & 0xFFFF
    assert writes[-1] == 0xFFFFFF
    assert all(address in registers for address in (0x0B, 0x0C, 0x0D, 0x0E)), "COMB or KOFF not written"
    return model.config_from_registers(registers)


def signed16(value):
    return value - 65536 if value & 0x8000 else value


def test_cases_round_trip():
    tests = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests")
    cases = []
    for subfolder, count in (("cases", 11), ("own_cases", 2)):
        folder = os.path.join(tests, subfolder)
        names = [name[:-len(".meta.hex")] for name in sorted(os.listdir(folder)) if name.endswith(".meta.hex")]
        assert len(names) == count, f"expected {count} cases in tests/{subfolder}, found {names}"
        cases += [(folder, name) for name in names]
    staggered = 0
    for folder, name in cases:
        grid_count, record_beats, record_count, write_count = read_hex(os.path.join(folder, f"{name}.meta.hex"))
        writes = read_hex(os.path.join(folder, f"{name}.cfg.hex"))
        beats = read_hex(os.path.join(folder, f"{name}.grid.hex"))
        expected = read_hex(os.path.join(folder, f"{name}.rec.hex"))
        assert (len(writes) - 1, len(beats), len(expected)) == (write_count, grid_count, record_beats), name

        config = config_from_writes(writes)
        staggered += any(config.koff[symbol] for symbol in range(config.nsym))
        elements = [(beat >> (32 * position)) & 0xFFFFFFFF for beat in beats for position in range(4)]
        grid_i = np.array([signed16(element & 0xFFFF) for element in elements], dtype=np.int64)
        grid_q = np.array([signed16(element >> 16) for element in elements], dtype=np.int64)
        played = model.OccasionSequence().play(config, grid_i, grid_q)
        assert played.beats == expected, f"{name}: records differ from the case file"
        assert sum(beat >> 63 for beat in expected) == record_count, name
        if name == "badshape":
            assert grid_count == config.n // 4 and model.config_faults(config) == ["KOFF"], name
            assert record_count == 0, name
        else:
            assert played.accepted and record_count > 0, name
    assert staggered >= 4, f"only {staggered} cases with a nonzero k'"


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    passed = 0
    failed = 0
    for name, function in tests:
        try:
            function()
            passed += 1
            print(f"PASS {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc(limit=2, file=sys.stdout)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
