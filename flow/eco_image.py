#!/usr/bin/env python3
"""Picture of the ECO layout: macros grey, release 1.1's cells light, the ECO's cells red."""

import struct
import sys
import zlib

import numpy as np

SCALE = 4  # pixels per micron


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    places, out = sys.argv[1], sys.argv[2]
    lines = open(places).read().split("\n")
    _, die_x, die_y = lines[0].split()
    width, height = int(float(die_x) * SCALE) + 1, int(float(die_y) * SCALE) + 1
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    colour = {"macro": (150, 150, 150), "start": (205, 215, 230), "eco": (220, 20, 20)}
    for kind in ("macro", "start", "eco"):
        for line in lines[1:]:
            fields = line.split()
            if not fields or fields[0] != kind:
                continue
            x0, y0, x1, y1 = (float(v) * SCALE for v in fields[1:])
            grow = 1 if kind == "eco" else 0
            top = height - int(y1) - 1 - grow
            bottom = height - int(y0) + grow
            image[max(top, 0):max(bottom, 0), max(int(x0) - grow, 0):int(x1) + 1 + grow] = colour[kind]
    write_png(out, image)


if __name__ == "__main__":
    main()
