#!/usr/bin/env python3
"""Lane-delay error of pulse-shaped lines by band fill, with and without BAND."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import signals  # noqa: E402
import ske_model as model  # noqa: E402

LINE = {"tx_delay": (0.1, 0.6), "rx_delay": (0.4, 0.15), "theta": 30.0}
TRUTH = [-64, 64, 192, 128]


def lane_error(result):
    lanes = [model.wrap32(result[name]) for name in model.REGISTER_ORDER[:4]]
    lanes = [v - (1 << 32) if v >= 1 << 31 else v for v in lanes]
    if result["no_fit"] or result["no_sep"]:
        return None
    return max(abs(a - b) for a, b in zip(lanes, TRUTH))


def trial(frames, fill, snr_db, seeds, bands):
    errors = {band: [] for band in bands}
    for seed in seeds:
        tx, rx = signals.line_taps(frames + 1, seed, level=30.0, snr_db=snr_db, bandwidth=fill, **LINE)
        tx_beats, rx_beats = model.beats_from_blocks(signals.blocks_of(tx), signals.blocks_of(rx))
        for band in bands:
            error = lane_error(model.run(tx_beats, rx_beats, frames, band=band))
            errors[band].append(4096 if error is None else error)
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frames", default="8", help="frame-pair counts, comma-separated")
    parser.add_argument("--fills", default="0.5,0.65,0.8,0.9,1.0")
    parser.add_argument("--snr", default="20", help="SNR values in dB, comma-separated")
    parser.add_argument("--seeds", type=int, default=20)
    parser.add_argument("--bands", default="0,4")
    args = parser.parse_args()

    bands = [int(b) for b in args.bands.split(",")]
    seeds = range(1000, 1000 + args.seeds)
    header = "  ".join(f"BAND={b}: max  p90" for b in bands)
    print(f"F    fill  SNR   {header}   (1/256 sample, {args.seeds} seeds each)")
    for frames in (int(f) for f in args.frames.split(",")):
        for snr_db in (float(s) for s in args.snr.split(",")):
            for fill in (float(f) for f in args.fills.split(",")):
                errors = trial(frames, fill, snr_db, seeds, bands)
                cells = "  ".join(f"{max(errors[b]):10d} {np.percentile(errors[b], 90):4.0f}" for b in bands)
                print(f"{frames:<4d} {fill:4.2f}  {snr_db:4.0f}  {cells}", flush=True)


if __name__ == "__main__":
    main()
