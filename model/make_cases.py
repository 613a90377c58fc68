#!/usr/bin/env python3
"""Write the test cases in tests/cases/ from the reference model."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import signals  # noqa: E402
import ske_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
UNIT_FRAMES = 2

# Line used by most cases: transmit skew +0.5 sample, receive skew -0.25 sample
SKEWED = {"tx_delay": (0.1, 0.6), "rx_delay": (0.4, 0.15), "theta": 30.0}

CASES = {
    "workload": {
        "frames": 8, "seed": 101, "line": dict(SKEWED, level=30.0, snr_db=20.0),
        "text": "16-QAM at level 30, SNR 20 dB",
    },
    "frames_min": {
        "frames": 3, "seed": 102, "line": dict(SKEWED, level=30.0, snr_db=20.0),
        "text": "16-QAM at level 30, SNR 20 dB",
    },
    "frames_max": {
        "frames": 256, "seed": 103, "line": dict(SKEWED, level=30.0, snr_db=20.0),
        "text": "16-QAM at level 30, SNR 20 dB",
    },
    "zero": {
        "frames": 3, "seed": 104, "line": {"kind": "zero"},
        "text": "all samples zero",
    },
    "tone": {
        "frames": 4, "seed": 105, "line": dict(SKEWED, kind="tone", level=60.0),
        "text": "single tone at 0.0731 cycles per sample, level 60, no noise",
    },
    "band_noise": {
        "frames": 8, "seed": 106,
        "line": dict(SKEWED, level=30.0, snr_db=6.0, noise_band=(0.1, 0.25)),
        "text": "16-QAM at level 30, noise at SNR 6 dB between 0.1 and 0.25 cycles per sample only",
    },
    "level_step": {
        "frames": 8, "seed": 107, "line": dict(SKEWED, level=10.0, snr_db=20.0, step_db=12.0),
        "text": "16-QAM at level 10, 12 dB higher from the middle of the run, SNR 20 dB",
    },
    "no_rotation": {
        "frames": 4, "seed": 108,
        "line": dict(SKEWED, theta=0.0, level=30.0, snr_db=20.0),
        "text": "16-QAM at level 30, SNR 20 dB, no rotation of I into Q",
    },
    "full_scale": {
        "frames": 16, "seed": 109, "line": dict(SKEWED, level=127.0),
        "text": "16-QAM at level 127, so both taps clip, no noise",
    },
    "low_receive": {
        "frames": 3, "seed": 111,
        "line": dict(SKEWED, level=30.0, snr_db=20.0, rx_gain=0.5, step_db=6.0),
        "text": "16-QAM at level 30, SNR 20 dB, receive tap 6 dB below the transmit tap, "
                "both 6 dB higher from the middle of the run",
    },
    "tone_full": {
        "frames": 3, "seed": 112, "line": dict(SKEWED, kind="tone", level=80.0),
        "text": "single tone at 0.0731 cycles per sample, level 80, no noise, so every block exponent is 8",
    },
    "drops": {
        "frames": 4, "seed": 110, "line": dict(SKEWED, level=30.0, snr_db=20.0),
        "pairs": 12, "drops": [2, 5, 6, 9],
        "text": "16-QAM at level 30, SNR 20 dB, block pairs 2, 5, 6 and 9 dropped",
    },
}

# Pulse-shaped transmit taps for the BAND field, each with the estimate also
# for BAND = 0
BAND_CASES = {
    "band_50": {
        "frames": 8, "seed": 113, "band": 4, "line": dict(SKEWED, level=30.0, snr_db=20.0, bandwidth=0.5),
        "text": "16-QAM at level 30 shaped to 50% of the band, SNR 20 dB, BAND = 4",
    },
    "band_65": {
        "frames": 8, "seed": 114, "band": 4, "line": dict(SKEWED, level=30.0, snr_db=20.0, bandwidth=0.65),
        "text": "16-QAM at level 30 shaped to 65% of the band, SNR 20 dB, BAND = 4",
    },
    "band_80": {
        "frames": 8, "seed": 115, "band": 4, "line": dict(SKEWED, level=30.0, snr_db=20.0, bandwidth=0.8),
        "text": "16-QAM at level 30 shaped to 80% of the band, SNR 20 dB, BAND = 4",
    },
    "band_90": {
        "frames": 8, "seed": 116, "band": 4, "line": dict(SKEWED, level=30.0, snr_db=20.0, bandwidth=0.9),
        "text": "16-QAM at level 30 shaped to 90% of the band, SNR 20 dB, BAND = 4",
    },
    "band_pilot": {
        "frames": 8, "seed": 117, "band": 4,
        "line": dict(SKEWED, level=30.0, snr_db=20.0, bandwidth=0.65, pilot_db=-8.0),
        "text": "16-QAM at level 30 shaped to 65% of the band with a pilot tone 8 dB below it, SNR 20 dB, BAND = 4",
    },
    "band_floor": {
        "frames": 4, "seed": 118, "band": 1, "line": dict(SKEWED, level=30.0, snr_db=20.0, bandwidth=0.8),
        "text": "16-QAM at level 30 shaped to 80% of the band, SNR 20 dB, F = 4, BAND = 1, "
                "so the floor lies among the band's own pairs",
    },
    "band_edge": {
        "frames": 4, "seed": 119, "band": 1,
        "line": dict(SKEWED, level=30.0, snr_db=20.0, bandwidth=0.7, rolloff=0.25),
        "text": "16-QAM at level 30 shaped to 70% of the band with edges 0.5 wide, SNR 20 dB, F = 4, BAND = 1, "
                "so that many pairs lie close to the floor",
    },
    "band_strong": {
        "frames": 8, "seed": 120, "band": 2,
        "line": dict(SKEWED, level=100.0, snr_db=20.0, bandwidth=0.7, rolloff=0.25),
        "text": "16-QAM at level 100 shaped to 70% of the band with edges 0.5 wide, SNR 20 dB, BAND = 2, "
                "so that the transmit power total passes 2^25 and its upper half carries",
    },
}
CASES.update(BAND_CASES)

# Lane delays of the SKEWED line in 1/256 sample, transmit delays summing to 0
SKEWED_LANES = [-64, 64, 192, 128]


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def hex_fields(values, width, digits):
    """Fields packed into one number, the first value in the lowest bits."""
    mask = (1 << width) - 1
    number = 0
    for index, value in enumerate(values):
        number |= (int(value) & mask) << (width * index)
    return f"{number:0{digits}x}"


def spectrum_lines(spectrum):
    return [f"{((int(im) & 0xFFFF) << 16) | (int(re) & 0xFFFF):08x}"
            for re, im in zip(spectrum["re"], spectrum["im"])]


def expect_lines(result):
    return [f"{result[name]:08x}" for name in model.REGISTER_ORDER]


def describe_line(case):
    line = case["line"]
    if line.get("kind") == "zero":
        return case["text"]
    tx = line["tx_delay"]
    rx = line["rx_delay"]
    return (f"{case['text']}, rotation {line['theta']:g} degrees, transmit delays "
            f"I {tx[0]:g} and Q {tx[1]:g}, receive delays I {rx[0]:g} and Q {rx[1]:g} samples")


def make_case(name, case, out_dir):
    frames = case["frames"]
    pairs = case.get("pairs", frames + 1)
    drops = case.get("drops", [])
    tx, rx = signals.line_taps(pairs, case["seed"], **case["line"])
    tx_blocks = signals.blocks_of(tx)
    rx_blocks = signals.blocks_of(rx)
    tx_beats, rx_beats = model.beats_from_blocks(tx_blocks, rx_blocks)
    band = case.get("band", 0)
    result, estimate = model.run(tx_beats, rx_beats, frames, dropped=drops,
                                 keep=UNIT_FRAMES, detail=True, band=band)

    folder = os.path.join(out_dir, name)
    units = os.path.join(folder, "units")
    os.makedirs(units, exist_ok=True)

    # case files
    write_lines(os.path.join(folder, "tx.hex"), [f"{beat[0]:016x}" for beat in tx_beats])
    write_lines(os.path.join(folder, "rx.hex"), [f"{beat[0]:016x}" for beat in rx_beats])
    if band:
        write_lines(os.path.join(folder, "config.hex"), [f"{(band << 16) | frames:05x}"])
    else:
        write_lines(os.path.join(folder, "config.hex"), [f"{frames:03x}"])
    write_lines(os.path.join(folder, "expect.hex"), expect_lines(result))
    if band:
        result_off = model.run(tx_beats, rx_beats, frames, dropped=drops)
        write_lines(os.path.join(folder, "expect_off.hex"), expect_lines(result_off))
        # the injected lane delays, for the cases inside the error bound's conditions
        if frames >= 8 and band == 4:
            write_lines(os.path.join(folder, "truth.hex"), [f"{model.to_u32(v):08x}" for v in SKEWED_LANES])
    if drops:
        write_lines(os.path.join(folder, "drops.hex"), [f"{index:x}" for index in drops])
    write_lines(os.path.join(folder, "README"), [
        f"Written by model/make_cases.py (seed {case['seed']}): {describe_line(case)}, "
        f"F = {frames}, {pairs} block pairs."
    ])

    # unit files
    for number, frame in enumerate(estimate.frames):
        write_lines(os.path.join(units, f"spectra_f{number}_tx.hex"), spectrum_lines(frame["tx"]))
        write_lines(os.path.join(units, f"spectra_f{number}_rx.hex"), spectrum_lines(frame["rx"]))
        write_lines(os.path.join(units, f"exp_f{number}.hex"),
                    [f"{frame['tx']['E']:02x}", f"{frame['rx']['E']:02x}"])
        write_lines(os.path.join(units, f"products_f{number}.hex"),
                    [hex_fields(row, 33, 116) for row in frame["products"]])
        write_lines(os.path.join(units, f"sums_f{number}.hex"),
                    [hex_fields(row, 32, 112) for row in frame["sums"]])
    accumulator = estimate.accumulator
    write_lines(os.path.join(units, "sums_final.hex"),
                [hex_fields(row, 32, 112) for row in accumulator.array])
    write_lines(os.path.join(units, "run_exp.hex"),
                [f"{accumulator.RE[c]:02x}" for c in (model.TT, model.RT, model.RR)])
    write_lines(os.path.join(units, "phase_words.hex"),
                [f"{word:016x}" for word in estimate.phase_words])
    write_lines(os.path.join(units, "fit.hex"), expect_lines(result))
    return result, estimate


def folder_size(path):
    total = 0
    for base, _, files in os.walk(path):
        total += sum(os.path.getsize(os.path.join(base, f)) for f in files)
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (all when none given)")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    args = parser.parse_args()

    names = args.names or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error("unknown case " + ", ".join(unknown))

    for name in names:
        result, estimate = make_case(name, CASES[name], args.out)
        lanes = [model.wrap32(result[r]) for r in model.REGISTER_ORDER[:4]]
        size = folder_size(os.path.join(args.out, name))
        print(f"{name:12s} F={CASES[name]['frames']:3d} lanes {lanes} "
              f"residual {result['RESIDUAL']} paths {result['PATHS']:x} "
              f"no_fit {result['no_fit']} no_sep {result['no_sep']} "
              f"exponents {sorted(set(estimate.exponents))} {size / 1024:.0f} KiB")
    print(f"total {folder_size(args.out) / 1024:.0f} KiB")


if __name__ == "__main__":
    np.seterr(all="raise")
    main()
