#!/usr/bin/env python3
"""Result registers of the corner bench's weak line, from the reference model."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import numpy as np  # noqa: E402

import ske_model as model  # noqa: E402

# Same generator and levels as gibbon_ske_corner_tb.sv
PATTERN = "AAAACBBBB"
SEED = 2
LOUD = (-127, -43, 42, 127)
QUIET = (-1, -1, 0, 1)


def words(state):
    while True:
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        yield state


def block(source, levels):
    samples = []
    for _ in range(model.BLOCK):
        word = next(source)
        samples.append((levels[word & 3], levels[(word >> 2) & 3]))
    return np.array(samples)


def line():
    source = words(SEED)
    tx_blocks = []
    rx_blocks = []
    for kind in PATTERN:
        loud = block(source, LOUD)
        quiet = block(source, QUIET)
        if kind == "A":
            tx_blocks.append(loud)
            rx_blocks.append(quiet)
        elif kind == "B":
            tx_blocks.append(quiet)
            rx_blocks.append(loud)
        else:
            tx_blocks.append(quiet)
            rx_blocks.append(block(source, QUIET))
    return model.beats_from_blocks(tx_blocks, rx_blocks)


def main():
    tx_beats, rx_beats = line()
    result = model.run(tx_beats, rx_beats, len(PATTERN) - 1)
    for name in model.REGISTER_ORDER:
        print(f"{name:14s} 0x{result[name] & 0xFFFFFFFF:08x}")
    checksum = 0
    for tx, rx in zip(tx_beats, rx_beats):
        checksum = (checksum * 31 + tx[0] + 3 * rx[0]) & (2**64 - 1)
    print(f"beat checksum  0x{checksum:016x}")


if __name__ == "__main__":
    main()
