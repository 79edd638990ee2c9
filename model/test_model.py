#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# test_model.py    self-checks of the reference model
# ------------------------------------------------------------------------------

import filecmp
import os
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_constants as constants  # noqa: E402
import gen_vectors  # noqa: E402
import turtledove_model as model  # noqa: E402
from pa_fixture import pa  # noqa: E402

QAM_LEVELS = np.array([-7, -5, -3, -1, 1, 3, 5, 7]) * 64


def float_ifft(symbols):
    points = (symbols[:, 0] + 1j * symbols[:, 1]) * 32
    # Six passes shift by 2 + 2 + 2 + 1 + 1 + 1 bits in all
    return np.fft.ifft(points) * model.FRAME_POINTS / 512


def reference_interpolation(samples, taps, shift, bits):
    stuffed = np.zeros((2 * len(samples), 2))
    stuffed[0::2] = samples
    exact = np.stack([np.convolve(stuffed[:, rail], np.array(taps, dtype=float))[:len(stuffed)]
                      for rail in range(2)], axis=1)
    return np.clip(np.floor(exact / 2 ** shift + 0.5), -2 ** (bits - 1), 2 ** (bits - 1) - 1)

# ------------------------------------------------------------------------------
# IFFT
# ------------------------------------------------------------------------------


def test_ifft_matches_float():
    rng = np.random.default_rng(11)
    for symbols in (rng.choice(QAM_LEVELS, size=(model.FRAME_POINTS, 2)),
                    rng.integers(-512, 512, size=(model.FRAME_POINTS, 2))):
        fixed = model.ifft3780(symbols)
        error = fixed[:, 0] + 1j * fixed[:, 1] - float_ifft(symbols)
        rms = np.sqrt(np.mean(np.abs(error) ** 2))
        assert rms < 2.0, f"IFFT error {rms:.2f} LSB rms"
        assert np.abs(error).max() < 8.0


def test_ifft_single_carrier():
    symbols = np.zeros((model.FRAME_POINTS, 2), dtype=np.int64)
    symbols[7] = (500, 0)
    fixed = model.ifft3780(symbols)
    n = np.arange(model.FRAME_POINTS)
    expected = 500 * 32 / 512 * np.exp(2j * np.pi * 7 * n / model.FRAME_POINTS)
    assert np.abs(fixed[:, 0] + 1j * fixed[:, 1] - expected).max() < 4.0

# ------------------------------------------------------------------------------
# Shaping
# ------------------------------------------------------------------------------


def test_srrc_matches_float():
    rng = np.random.default_rng(12)
    symbols = rng.integers(-12000, 12000, size=(500, 2))
    for taps in constants.SRRC_LENGTHS:
        expected = reference_interpolation(symbols, constants.SRRC_TABLES[taps], 10, 16)
        assert np.array_equal(model.srrc(symbols, taps), expected), f"SRRC{taps}"


def test_srrc_saturates():
    symbols = np.tile([[32767, -32768]], (200, 1))
    outputs = model.srrc(symbols, 65)
    assert outputs[:, 0].max() == 32767 and outputs[:, 1].min() == -32768


def test_halfband_matches_float():
    rng = np.random.default_rng(13)
    samples = rng.integers(-32768, 32768, size=(800, 2))
    expected = reference_interpolation(samples, constants.HALFBAND_TABLE, 14, 14)
    outputs = model.halfband(samples)
    assert np.array_equal(outputs, expected)
    delayed = np.clip(np.concatenate([np.zeros((4, 2)), samples[:-4]]), -8192, 8191)
    assert np.array_equal(outputs[1::2], delayed)

# ------------------------------------------------------------------------------
# PN header
# ------------------------------------------------------------------------------

# Phase-zero headers of GB 20600-2006, clause 4.6.2, first 96 chips, a 1 sent
# as (-B, -B)
STANDARD_HEADERS = {0: "B0A5E9FEA1CF0D9A3DC7407C", 1: "FB946DFF3259AD7E9A7C9CDC"}
PN_PERIOD = {0: 255, 1: 511}
PN_DELAYS = {0: (1, 5, 6, 8), 1: (2, 7, 8, 9)}


def hex_chips(digits):
    return [int(bit) for digit in digits for bit in f"{int(digit, 16):04b}"]


def header_chips(header):
    assert np.array_equal(header[:, 0], header[:, 1])
    return [int(value < 0) for value in header[:, 0]]


def minimal_period(bits):
    for period in range(1, len(bits) // 2 + 1):
        if all(bits[i] == bits[i + period] for i in range(len(bits) - period)):
            return period
    return None


def spec_sequence(mode):
    delays = PN_DELAYS[mode]
    chips = hex_chips(STANDARD_HEADERS[mode])[:max(delays)]
    while len(chips) < PN_PERIOD[mode]:
        chips.append(int(np.bitwise_xor.reduce([chips[-delay] for delay in delays])))
    return chips


def spec_phases(mode):
    """Phases 0, +1, -1, +2, -2, ... up to the middle frame, then back down."""
    frames = model.SUPERFRAME[mode]
    middle = frames // 2
    rising = [0]
    for step in range(1, middle):
        rising += [step, -step]
    rising = rising[:middle + 1]
    falling = rising[middle - 1::-1][:frames - middle - 1]
    return [phase % PN_PERIOD[mode] for phase in rising + falling]


def spec_header(mode, frame_number, boost):
    sequence = spec_sequence(mode)
    phase = spec_phases(mode)[frame_number]
    chips = [sequence[(phase + n) % PN_PERIOD[mode]] for n in range(model.HEADER_LENGTH[mode])]
    return np.array([[-boost, -boost] if chip else [boost, boost] for chip in chips])


def first_byte(header):
    return int("".join(str(chip) for chip in header_chips(header)[:8]), 2)


def test_pn_sequences():
    for mode, period in PN_PERIOD.items():
        assert model.pn_sequence(mode) == spec_sequence(mode), f"mode {mode}"
        assert minimal_period(model.pn_sequence(mode, 3 * period)) == period
        assert sum(model.pn_sequence(mode)) == (period + 1) // 2


def test_pn_phase_zero_headers():
    for mode, period in PN_PERIOD.items():
        chips = header_chips(model.pn_header(mode, 0, 1000))
        assert len(chips) == model.HEADER_LENGTH[mode]
        assert chips[:96] == hex_chips(STANDARD_HEADERS[mode]), f"mode {mode}"
        assert chips[period:] == chips[:len(chips) - period]


def test_pn_first_frames():
    assert [first_byte(model.pn_header(0, frame, 1)) for frame in (0, 1, 2)] == [0xB0, 0x61, 0xD8]
    assert [first_byte(model.pn_header(1, frame, 1)) for frame in (0, 1, 2)] == [0xFB, 0xF7, 0x7D]

    # Consistency values around the middle and at the end of the superframe
    assert [first_byte(model.pn_header(0, frame, 1)) for frame in (111, 112, 113, 224)] == [0x9A, 0x83, 0x9A, 0xB0]


def test_pn_superframe_phases():
    for mode, period in PN_PERIOD.items():
        sequence = spec_sequence(mode)
        stages = max(PN_DELAYS[mode])
        start = {tuple((sequence + sequence)[phase:phase + stages]): phase for phase in range(period)}
        phases = []
        for frame in range(model.SUPERFRAME[mode]):
            chips = header_chips(model.pn_header(mode, frame, 1))
            phase = start[tuple(chips[:stages])]
            assert chips == [sequence[(phase + n) % period] for n in range(len(chips))]
            phases.append(phase)
        middle = model.SUPERFRAME[mode] // 2
        assert phases == spec_phases(mode), f"mode {mode}"
        assert len(set(phases[:middle + 1])) == middle + 1
        assert all(phases[middle + m] == phases[middle - m] for m in range(1, len(phases) - middle))


def test_pn_header_cyclic():
    for mode, preamble, period in ((0, 82, 255), (1, 217, 511)):
        for frame in (3, 60):
            header = model.pn_header(mode, frame, 1000)
            assert len(header) == model.HEADER_LENGTH[mode]
            assert np.array_equal(header[:preamble], header[period:period + preamble])
            assert set(np.abs(header).ravel()) == {1000}
            assert np.array_equal(header, spec_header(mode, frame, 1000))

# ------------------------------------------------------------------------------
# Predistorter and loop
# ------------------------------------------------------------------------------


def test_amplitude_index():
    cases = {(0, 0): 0, (255, 0): 0, (256, 0): 1, (0, -256): 1, (300, 300): 1,
             (1000, -511): 4, (-8192, -8192): 31, (7935, 0): 30, (7936, 0): 31}
    for (real, imag), expected in cases.items():
        assert model.amplitude_index(real, imag) == expected, (real, imag)
    rng = np.random.default_rng(14)
    values = rng.integers(-8192, 8192, size=(1000, 2))
    vector = model.amplitude_index(values[:, 0], values[:, 1])
    assert [model.amplitude_index(int(r), int(i)) for r, i in values] == vector.tolist()


def test_unity_tables_pass_through():
    rng = np.random.default_rng(15)
    samples = rng.integers(-8192, 8192, size=(500, 2))
    assert np.array_equal(model.predistort(samples, model.unity_tables()), samples)


def test_pa_fixture_corners():
    assert pa(0, 0) == (0, 0, 0)
    assert pa(-8192, -8192) == (2048 - 1, 2048 - 1, 1)
    assert pa(8191, 8191)[2] == 0
    assert pa(4000, 0) == (762, 0, 0)


def test_loop_reduces_error():
    rng = np.random.default_rng(16)
    points = model.ifft3780(rng.choice(QAM_LEVELS, size=(model.FRAME_POINTS, 2)))
    x = model.halfband(model.srrc(points[:1200]))[:4096]
    tables = model.unity_tables()

    def error(gains):
        z = model.predistort(x, gains)
        y = model.block_feedback(z)
        return np.sqrt(np.mean((4 * y[:, :2] - x) ** 2))

    before = error(tables)
    for block in range(3):
        u = model.predistort(x, tables)[block * 1024:(block + 1) * 1024]
        tables, trace = model.adapt_block(u, model.block_feedback(u), tables, 6)
        assert len(trace) == model.BLOCK_PAIRS
    assert error(tables) < 0.8 * before, f"{error(tables):.1f} against {before:.1f}"


# ------------------------------------------------------------------------------
# Whole chain
# ------------------------------------------------------------------------------


def test_chain_header_and_sequence():
    items = [model.write(model.HDR_BOOST, 1000)]
    items += model.frame(np.zeros((model.FRAME_POINTS, 2), dtype=np.int64))
    words = 2 * 16800 + 200
    segment = model.chain(items, words)[0]
    assert [record["start"] for record in segment.frames] == [0, 16800, 33600]
    assert [record["fill"] is None for record in segment.frames] == [False, True, True]
    assert [record["number"] for record in segment.frames] == [0, 1, 2]

    headers = [spec_header(0, number, 1000) for number in range(3)]
    body = np.zeros((model.FRAME_POINTS, 2))
    symbols = np.concatenate([headers[0], body, headers[1], body, headers[2][:60]])
    shaped = reference_interpolation(reference_interpolation(symbols, constants.SRRC_TABLES[65], 10, 16),
                                     constants.HALFBAND_TABLE, 14, 14)
    assert np.array_equal(segment.z[:words], shaped[:words])
    assert np.flatnonzero(segment.frame_start).tolist() == [0, 16800, 33600]


def test_chain_register_reads():
    items = [model.write(model.STEP, 0x3FFF), model.read(model.STEP),
             model.write(model.TBL_ADDR, 0x21), model.write(model.TBL_I, 0xFFF),
             model.read(model.TBL_I), model.write(model.TBL_Q, 0x7FF),
             model.read(model.TBL_I), model.read(model.TBL_Q),
             model.write(model.CAPTURE, 1), model.write(model.CAPTURE, 1),
             model.read(model.CAPTURE), model.read(model.TRIGGERS_IGNORED), model.read(0x1E)]
    segment = model.chain(items, 0)[0]
    assert segment.status_words() == [(15, False), (0, False), (0xFFFF, False), (2047, False),
                                      (1, False), (1, False), (0, False)]

def test_committed_vectors_current():
    committed = gen_vectors.CASES
    try:
        with tempfile.TemporaryDirectory() as scratch:
            gen_vectors.CASES = scratch
            for name in ("unit_loop", "registers", "registers_4to1"):
                gen_vectors.main([name])
                fresh = os.path.join(scratch, name)
                for file_name in sorted(os.listdir(fresh)):
                    assert filecmp.cmp(os.path.join(fresh, file_name), os.path.join(committed, name, file_name),
                                       shallow=False), f"{name}/{file_name} differs from the generator"
    finally:
        gen_vectors.CASES = committed


def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception as problem:  # noqa: BLE001
            failed += 1
            print(f"FAIL {name}: {problem!r}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
