#!/usr/bin/env python3
"""Self-tests of the reference model."""

import cmath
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


def single_path_grid(config, candidate, bin_index, gain):
    a, b = model.prs_bits(config, candidate.nid)
    symbols = model.prs_symbols(a, b)
    k = np.arange(config.n) % config.m
    ramp = np.exp(2j * np.pi * k * model.bin_increment(candidate, bin_index) / 65536)
    values = gain * symbols * ramp
    return np.round(values.real).astype(np.int64), np.round(values.imag).astype(np.int64)


def test_gain_of_true_qpsk_channel():
    config = model.Config(m=64, nsym=2, m0=72, n_slot=7, l_start=4, thr=1, gain_scale=round(2**20 / 128))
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
    candidates = [model.Candidate(registers[0x20 + 4 * i] & 0xFFF, registers[0x21 + 4 * i], registers[0x22 + 4 * i])
                  for i in range(registers[0x07] & 0x1F)]
    return model.Config(m=registers[0x03] & 0x1FFF, nsym=registers[0x04] & 0xF, m0=registers[0x05] & 0x7FF,
                        n_slot=registers[0x06] & 0xFF, l_start=(registers[0x06] >> 8) & 0xF,
                        thr=(registers[0x09] << 16) | registers[0x08], gain_scale=registers[0x0A], candidates=candidates)


def signed16(value):
    return value - 65536 if value & 0x8000 else value


def test_cases_round_trip():
    folder = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    names = [name[:-len(".meta.hex")] for name in sorted(os.listdir(folder)) if name.endswith(".meta.hex")]
    assert len(names) == 8, f"expected 8 cases, found {names}"
    for name in names:
        grid_count, record_beats, record_count, write_count = read_hex(os.path.join(folder, f"{name}.meta.hex"))
        writes = read_hex(os.path.join(folder, f"{name}.cfg.hex"))
        beats = read_hex(os.path.join(folder, f"{name}.grid.hex"))
        expected = read_hex(os.path.join(folder, f"{name}.rec.hex"))
        assert (len(writes) - 1, len(beats), len(expected)) == (write_count, grid_count, record_beats), name

        config = config_from_writes(writes)
        assert grid_count == config.n // 4, name
        elements = [(beat >> (32 * position)) & 0xFFFFFFFF for beat in beats for position in range(4)]
        grid_i = np.array([signed16(element & 0xFFFF) for element in elements], dtype=np.int64)
        grid_q = np.array([signed16(element >> 16) for element in elements], dtype=np.int64)
        occasion = model.run_occasion(config, grid_i, grid_q)
        produced = [beat for record in occasion.records for beat in model.record_beats(record)]
        assert len(occasion.records) == record_count, name
        assert produced == expected, f"{name}: records differ from the case file"
        assert sum(beat >> 63 for beat in expected) == record_count, name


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
