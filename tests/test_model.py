"""Tests of the reference model. Runs under pytest or as a plain script."""

import filecmp
import math
import os
import subprocess
import sys
import tempfile

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import signals  # noqa: E402
import ske_model as model  # noqa: E402

# Injected line: transmit skew +0.5 sample, receive skew -0.25 sample
TX_DELAY = (0.1, 0.6)
RX_DELAY = (0.4, 0.15)
TOLERANCE = 3


def expected_lanes(tx_delay, rx_delay):
    """Injected delays in 1/256 sample, moved so the transmit delays sum to zero."""
    offset = (tx_delay[0] + tx_delay[1]) / 2
    lanes = (tx_delay[0] - offset, tx_delay[1] - offset,
             rx_delay[0] + offset, rx_delay[1] + offset)
    return [256 * value for value in lanes]


def run_line(frames, seed, **line):
    tx, rx = signals.line_taps(frames + 1, seed, **line)
    tx_beats, rx_beats = model.beats_from_blocks(signals.blocks_of(tx), signals.blocks_of(rx))
    return model.run(tx_beats, rx_beats, frames, detail=True)


def signed(value):
    return model.wrap32(value)


# Helpers and packing

def test_bitrev_and_packing():
    assert model.bitrev9(1) == 256
    assert model.bitrev9(0b000000011) == 0b110000000
    assert all(model.bitrev9(model.bitrev9(k)) == k for k in range(512))

    samples = [(1, -1), (-128, 127), (0, 0), (5, 6)]
    assert model.beats_from_samples(samples) == [0x0605_0000_7F80_FF01]
    assert model.samples_from_beats([0x0605_0000_7F80_FF01]).tolist() == [list(s) for s in samples]


def test_twiddles():
    real, imaginary = model.twiddles()
    assert len(real) == len(imaginary) == 256
    assert (real[0], imaginary[0]) == (16384, 0)
    assert (real[128], imaginary[128]) == (0, -16384)
    assert (real[64], imaginary[64]) == (11585, -11585)
    assert all(-32768 <= v <= 32767 for v in real + imaginary)


# FFT

def scalar_fft(prev_block, new_block):
    """Butterflies written out one point at a time, as the specification has them."""
    real_table, imaginary_table = model.twiddles()
    x = [(i * 64, q * 64) for i, q in list(prev_block) + list(new_block)]
    bits = [13]
    shifts = [0, 0]
    for stage in range(1, 10):
        if stage >= 2:
            shifts.append(min(2, max(0, bits[stage - 2] - shifts[stage - 1] - 12)))
        shift = shifts[stage]
        span = 1 << (9 - stage)
        for i in range(512):
            if i & span:
                continue
            a = x[i]
            b = x[i + span]
            t = (i % span) << (stage - 1)
            dr = a[0] - b[0]
            di = a[1] - b[1]
            x[i] = (model.sat16((a[0] + b[0]) >> shift), model.sat16((a[1] + b[1]) >> shift))
            x[i + span] = (
                model.sat16((dr * real_table[t] - di * imaginary_table[t]) >> (14 + shift)),
                model.sat16((dr * imaginary_table[t] + di * real_table[t]) >> (14 + shift)),
            )
        bits.append(max(model.nbits(v) for point in x for v in point))
    return x, bits, shifts


def test_fft_bit_exact_against_scalar():
    rng = np.random.default_rng(7)
    for level in (3, 40, 128):
        prev_block = rng.integers(-level, level, (256, 2)).clip(-128, 127)
        new_block = rng.integers(-level, level, (256, 2)).clip(-128, 127)
        result = model.fft_frame(prev_block, new_block)
        points, bits, shifts = scalar_fft(prev_block.tolist(), new_block.tolist())
        assert result["points"] == points
        assert result["B"] == bits
        assert result["sh"] == shifts
        assert result["E"] == sum(shifts[1:])


def test_fft_against_float_transform():
    rng = np.random.default_rng(8)
    prev_block = rng.integers(-128, 128, (256, 2))
    new_block = rng.integers(-128, 128, (256, 2))
    result = model.fft_frame(prev_block, new_block)
    frame = np.concatenate([prev_block, new_block])
    reference = np.fft.fft((frame[:, 0] + 1j * frame[:, 1]) * 64) / 2 ** result["E"]
    spectrum = (result["re"] + 1j * result["im"])[model.BITREV]
    error = np.max(np.abs(spectrum - reference))
    assert error < 0.005 * np.max(np.abs(reference)), error
    assert result["saturated"] == 0


# Products and accumulation

def test_products_against_complex_arithmetic():
    rng = np.random.default_rng(9)
    spec_t = rng.integers(-32768, 32768, (512, 2))
    spec_r = rng.integers(-32768, 32768, (512, 2))
    for p in (0, 1, 2, 100, 255):
        k = model.bitrev9(p)
        m = model.bitrev9((512 - p) % 512)
        tk = complex(*spec_t[k])
        tm = complex(*spec_t[m])
        rk = complex(*spec_r[k])
        rm = complex(*spec_r[m])
        values = [abs(tk) ** 2, abs(tm) ** 2, tk * tm, rk * tk.conjugate(), rk * tm,
                  rm.conjugate() * tk.conjugate(), rm.conjugate() * tm]
        expected = [round(values[0]), round(values[1])]
        for value in values[2:]:
            expected += [round(value.real), round(value.imag)]
        expected += [round(abs(rk) ** 2), round(abs(rm) ** 2)]
        q = model.pair_products(spec_t.tolist(), spec_r.tolist(), p)
        assert q == expected, p
        assert all(-(1 << 32) <= v < (1 << 32) for v in q)


def test_accumulator_scaling():
    q = np.zeros((256, 14), dtype=np.int64)
    q[3, :] = 1 << 20
    q[4, :] = -(1 << 20) - 1

    accumulator = model.Accumulator()
    accumulator.frame(3, 3, q)
    assert accumulator.RE == {"TT": 6, "RT": 6, "RR": 6}
    assert accumulator.sums[3] == [1 << 11] * 14
    assert accumulator.sums[4] == [-(1 << 11) - 1] * 14

    # transmit exponent up by one: TT rises by 2, RT by 1, RR stays
    accumulator.frame(4, 3, q)
    assert accumulator.RE == {"TT": 8, "RT": 7, "RR": 6}
    sums = accumulator.sums[3]
    assert sums[0] == (1 << 9) + (1 << 11)
    assert sums[4] == (1 << 10) + (1 << 11)
    assert sums[12] == (1 << 11) + (1 << 11)
    assert accumulator.sums[4][0] == ((-(1 << 11) - 1) >> 2) + ((-(1 << 20) - 1) >> 9)

    # lower exponents shift the increment further
    accumulator.frame(2, 2, q)
    assert accumulator.RE == {"TT": 8, "RT": 7, "RR": 6}
    assert accumulator.sums[3][0] == (1 << 9) + (1 << 11) + ((1 << 20) >> 13)

    # sums wrap as 32-bit two's complement
    big = np.full((256, 14), (1 << 32) - 1, dtype=np.int64)
    wrapping = model.Accumulator()
    for _ in range(300):
        wrapping.frame(0, 0, big)
    assert all(-(1 << 31) <= v < (1 << 31) for v in wrapping.sums[0])
    assert wrapping.sums[0][0] == model.wrap32(300 * (((1 << 32) - 1) >> 9))


# Solver and fit

def test_cordic_angles():
    assert model.CORDIC_ANGLES[0] == 8192
    for angle in range(0, 4096, 37):
        radians = 2 * math.pi * angle / 4096
        x = round(100000 * math.cos(radians))
        y = round(100000 * math.sin(radians))
        phase, magnitude = model.cordic(x, y)
        assert min((phase - angle) % 4096, (angle - phase) % 4096) <= 1, (angle, phase)
        assert abs(magnitude - 164676) < 40


def test_solver_pair_zero_and_empty():
    word, details = model.solve_pair([0] * 14, {"TT": 0, "RT": 0, "RR": 0}, 5)
    assert not details["valid"] and details["w"] == [0, 0, 0, 0]
    sums = [1000, 1000, 0, 0, 700, 0, 0, 0, 0, 0, 700, 0, 1000, 1000]
    word, details = model.solve_pair(sums, (0, 0, 0), 0)
    assert not details["valid"] and (word >> 12) & 0xF == 0
    word, details = model.solve_pair(sums, (0, 0, 0), 1)
    assert details["valid"] and details["phi"][0] == 0 and details["w"][0] > 0


def phase_words_for(delays, weights=(8, 8, 8, 8), offsets=(0, 0, 0, 0), gaps=()):
    words = []
    for p in range(256):
        word = 0
        for i in range(4):
            phase = round(offsets[i] - 8 * p * delays[i] / 256) % 4096
            weight = 0 if p == 0 or p in gaps else weights[i]
            if p in gaps:
                phase = (p * 977) % 4096
            word |= (phase | (weight << 12)) << (16 * i)
        words.append(word)
    return words


def test_fit_recovers_linear_phase():
    paths = [150, 300, 40, 190]
    result = model.fit(phase_words_for(paths, offsets=(0, 2048, 1000, 3000), gaps=range(60, 120)))
    assert result["path_delay"] == paths
    assert result["paths"] == 0xF and not result["no_fit"] and not result["no_sep"]
    skew_t = (paths[1] - paths[0] + paths[3] - paths[2]) / 2
    skew_r = (paths[2] - paths[0] + paths[3] - paths[1]) / 2
    assert result["TQ"] - result["TI"] == skew_t and result["TI"] + result["TQ"] == 0
    assert result["RQ"] - result["RI"] == skew_r
    assert result["residual"] <= 1


def test_fit_weights_and_flags():
    paths = [100, 100, 100, 100]
    result = model.fit(phase_words_for(paths, weights=(15, 0, 15, 15)))
    assert result["no_sep"] == 1 and result["no_fit"] == 0
    assert result["lane_delay"] == [0, 0, 100, 100]

    # a path with less than 1/16 of the largest weight sum is not fitted
    result = model.fit(phase_words_for(paths, weights=(15, 15, 15, 0)))
    assert result["no_fit"] == 1 and result["lane_delay"] == [0, 0, 0, 0]
    assert result["path_valid"] == [True, True, True, False]

    result = model.fit([0] * 256)
    assert result["no_fit"] == 1 and result["paths"] == 0 and result["residual"] == 0


# Validation on a whole line

def test_skews_come_back():
    result, estimate = run_line(16, 1, tx_delay=TX_DELAY, rx_delay=RX_DELAY,
                                theta=30.0, level=30.0, snr_db=25.0)
    injected = expected_lanes(TX_DELAY, RX_DELAY)
    reported = [signed(result[name]) for name in model.REGISTER_ORDER[:4]]
    print(f"lane delays injected {[round(v, 1) for v in injected]} reported {reported}")
    assert result["no_fit"] == 0 and result["no_sep"] == 0 and result["PATHS"] == 0xF
    for expected, value in zip(injected, reported):
        assert abs(expected - value) <= TOLERANCE, (injected, reported)

    paths = [TX_DELAY[0] + RX_DELAY[0], TX_DELAY[1] + RX_DELAY[0],
             TX_DELAY[0] + RX_DELAY[1], TX_DELAY[1] + RX_DELAY[1]]
    for n, delay in enumerate(paths):
        assert abs(signed(result[f"PATH_DELAY{n}"]) - 256 * delay) <= TOLERANCE


def test_no_rotation_sets_no_sep():
    result, _ = run_line(16, 2, tx_delay=TX_DELAY, rx_delay=RX_DELAY, theta=0.0, level=30.0,
                         snr_db=25.0)
    assert result["no_sep"] == 1 and result["no_fit"] == 0
    assert result["STATUS_FLAGS"] == 0x8
    assert signed(result["TX_I_DELAY"]) == 0 and signed(result["TX_Q_DELAY"]) == 0
    assert abs(signed(result["RX_I_DELAY"]) - 256 * (TX_DELAY[0] + RX_DELAY[0])) <= TOLERANCE
    assert abs(signed(result["RX_Q_DELAY"]) - 256 * (TX_DELAY[1] + RX_DELAY[1])) <= TOLERANCE


def test_zero_input_sets_no_fit():
    result, _ = run_line(3, 3, kind="zero")
    assert result["no_fit"] == 1 and result["STATUS_FLAGS"] & 0x4
    assert [result[name] for name in model.REGISTER_ORDER[:4]] == [0, 0, 0, 0]


# Block pairing and drops

def reference_run(tx_blocks, rx_blocks, frames, sequences):
    estimate = model.Estimate()
    for sequence in sequences:
        for previous, new in zip(sequence, sequence[1:]):
            estimate.frame_pair(tx_blocks[previous], tx_blocks[new],
                                rx_blocks[previous], rx_blocks[new])
    assert len(estimate.exponents) == frames
    return model.registers(estimate.finish())


def test_drop_rules():
    tx, rx = signals.line_taps(12, 4, tx_delay=TX_DELAY, rx_delay=RX_DELAY, level=30.0,
                               snr_db=20.0)
    tx_blocks = signals.blocks_of(tx)
    rx_blocks = signals.blocks_of(rx)
    tx_beats, rx_beats = model.beats_from_blocks(tx_blocks, rx_blocks)
    idle = (0, 0, 0)

    # valid gaps that differ between the streams change nothing
    gapped_tx = []
    gapped_rx = []
    for cycle, (tx_beat, rx_beat) in enumerate(zip(tx_beats, rx_beats)):
        gapped_tx.append(tx_beat)
        gapped_rx.append(idle if cycle % 64 == 10 else rx_beat)
        if cycle % 64 == 10:
            gapped_tx.append(idle)
            gapped_rx.append(rx_beat)
        if cycle % 7 == 3:
            gapped_tx.append((0xDEAD, 0, 1))
            gapped_rx.append(idle)
    clean = model.run(tx_beats, rx_beats, 4)
    assert model.run(gapped_tx, gapped_rx, 4) == clean
    assert clean == dict(reference_run(tx_blocks, rx_blocks, 4, [[0, 1, 2, 3, 4]]), dropped=0)

    # forced drops of pairs 2, 5, 6 and 9
    forced = model.run(tx_beats, rx_beats, 4, dropped=[2, 5, 6, 9])
    expected = reference_run(tx_blocks, rx_blocks, 4, [[0, 1], [3, 4], [7, 8], [10, 11]])
    assert forced == dict(expected, dropped=4)

    # lone transmit mark on pair 2 and a new pair before pair 5 completes
    lone_tx = list(tx_beats)
    lone_rx = list(rx_beats)
    first = 2 * 64
    lone_rx[first] = (rx_beats[first][0], 1, 0)
    cut = 5 * 64 + 20
    lone_tx = lone_tx[:cut] + lone_tx[6 * 64:]
    lone_rx = lone_rx[:cut] + lone_rx[6 * 64:]
    result = model.run(lone_tx, lone_rx, 4)
    expected = reference_run(tx_blocks, rx_blocks, 4, [[0, 1], [3, 4], [7, 8, 9]])
    assert result == dict(expected, dropped=2)

    # too few blocks never finish
    try:
        model.run(tx_beats[:4 * 64], rx_beats[:4 * 64], 4)
    except RuntimeError:
        pass
    else:
        raise AssertionError("an incomplete run returned results")


# Generated cases

def test_cases_are_current():
    cases = os.path.join(ROOT, "tests", "cases")
    with tempfile.TemporaryDirectory() as scratch:
        subprocess.run([sys.executable, os.path.join(ROOT, "model", "make_cases.py"),
                        "--out", scratch], check=True, timeout=300, stdout=subprocess.DEVNULL)
        names = sorted(os.listdir(scratch))
        assert names == sorted(n for n in os.listdir(cases) if os.path.isdir(os.path.join(cases, n)))
        for name in names:
            for base, _, files in os.walk(os.path.join(scratch, name)):
                relative = os.path.relpath(base, scratch)
                folder = os.path.join(cases, relative)
                stored = sorted(f for f in os.listdir(folder)
                                if os.path.isfile(os.path.join(folder, f)))
                assert stored == sorted(files), relative
                for file_name in files:
                    assert filecmp.cmp(os.path.join(base, file_name),
                                       os.path.join(cases, relative, file_name), shallow=False), \
                        os.path.join(relative, file_name)


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def test_cases_replay_from_files():
    cases = os.path.join(ROOT, "tests", "cases")
    names = sorted(n for n in os.listdir(cases) if os.path.isdir(os.path.join(cases, n)))
    assert len(names) == 20, names
    for name in names:
        folder = os.path.join(cases, name)
        frames_register = read_hex(os.path.join(folder, "config.hex"))[0]
        frames = frames_register & 0x1FF
        band = (frames_register >> 16) & 0xF
        drops = []
        if os.path.exists(os.path.join(folder, "drops.hex")):
            drops = read_hex(os.path.join(folder, "drops.hex"))
        beats = []
        for stream in ("tx", "rx"):
            words = read_hex(os.path.join(folder, f"{stream}.hex"))
            assert len(words) % 64 == 0 and len(words) >= 64 * (frames + 1), name
            beats.append([(word, 1, int(n % 64 == 0)) for n, word in enumerate(words)])
        result = model.run(beats[0], beats[1], frames, dropped=drops, band=band)
        expected = read_hex(os.path.join(folder, "expect.hex"))
        assert [result[r] for r in model.REGISTER_ORDER] == expected, name
        if band:
            result = model.run(beats[0], beats[1], frames, dropped=drops)
            expected = read_hex(os.path.join(folder, "expect_off.hex"))
            assert [result[r] for r in model.REGISTER_ORDER] == expected, name


def test_band_rule():
    # a pulse-shaped line at 65% of the band: far off without the rule, within a few units with it
    truth = [-64, 64, 192, 128]
    line = dict(tx_delay=(0.1, 0.6), rx_delay=(0.4, 0.15), theta=30.0, level=30.0, snr_db=20.0)
    tx, rx = signals.line_taps(9, 301, bandwidth=0.65, **line)
    tx_beats, rx_beats = model.beats_from_blocks(signals.blocks_of(tx), signals.blocks_of(rx))
    errors = {}
    for band in (0, 4):
        result = model.run(tx_beats, rx_beats, 8, band=band)
        lanes = [model.wrap32(result[r]) for r in model.REGISTER_ORDER[:4]]
        lanes = [v - (1 << 32) if v >= 1 << 31 else v for v in lanes]
        errors[band] = max(abs(a - b) for a, b in zip(lanes, truth))
    assert errors[0] > 64 and errors[4] <= 16, errors

    # full band: every pair lies within 12 dB of the mean, so the results do not change
    tx, rx = signals.line_taps(9, 302, **line)
    tx_beats, rx_beats = model.beats_from_blocks(signals.blocks_of(tx), signals.blocks_of(rx))
    assert model.run(tx_beats, rx_beats, 8, band=4) == model.run(tx_beats, rx_beats, 8)

    # the floor is the total over pairs 1 to 255 divided by 256, shifted by BAND
    assert model.power_floor(256000, 0) == 0 and model.power_floor(256000, 4) == 62


def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    passed = 0
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:  # noqa: BLE001
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
