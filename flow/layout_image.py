#!/usr/bin/env python3
"""Marks the spare groups on the layout picture, a red square around each,
and fills the spare cells that a metal fix uses in yellow."""

import struct
import sys
import zlib

import numpy as np

MARK_UM = 4.0


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"layout_image: {path} is not a PNG")
    position, idat = 8, b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            idat += body
        position += 12 + length
    if depth != 8 or colour not in (2, 6) or interlace:
        sys.exit(f"layout_image: {path} is not 8-bit RGB or RGBA without interlace")
    channels = 3 if colour == 2 else 4
    stride = width * channels
    raw = np.frombuffer(zlib.decompress(idat), dtype=np.uint8).reshape(height, stride + 1)
    image = np.zeros((height, stride), dtype=np.int32)
    for row in range(height):
        kind, line = raw[row, 0], raw[row, 1:].astype(np.int32)
        above = image[row - 1] if row else np.zeros(stride, dtype=np.int32)
        if kind == 0:
            image[row] = line
        elif kind == 2:
            image[row] = (line + above) % 256
        elif kind in (1, 3, 4):
            out = np.zeros(stride, dtype=np.int32)
            for x in range(stride):
                left = out[x - channels] if x >= channels else 0
                if kind == 1:
                    out[x] = (line[x] + left) % 256
                elif kind == 3:
                    out[x] = (line[x] + (left + above[x]) // 2) % 256
                else:
                    upper_left = above[x - channels] if x >= channels else 0
                    estimate = left + above[x] - upper_left
                    distances = (abs(estimate - left), abs(estimate - above[x]), abs(estimate - upper_left))
                    pick = (left, above[x], upper_left)[distances.index(min(distances))]
                    out[x] = (line[x] + pick) % 256
            image[row] = out
        else:
            sys.exit(f"layout_image: unknown row filter {kind} in {path}")
    return image.reshape(height, width, channels)[:, :, :3].astype(np.uint8)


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
    picture, places, out = sys.argv[1:4]
    image = read_png(picture)
    lines = [line.split() for line in open(places) if line.strip()]
    die = [float(value) for value in lines[0][1:5]]
    spares = [[float(value) for value in line[2:6]] for line in lines[1:] if line[0] == "spare"]
    if not spares:
        sys.exit(f"layout_image: no spare groups in {places}")

    # The die outline is the outermost lit frame of the picture
    lit = np.argwhere(image.max(axis=2) > 40)
    top, left = lit.min(axis=0)
    bottom, right = lit.max(axis=0)
    scale_x = (right - left) / (die[2] - die[0])
    scale_y = (bottom - top) / (die[3] - die[1])

    for x0, y0, x1, y1 in spares:
        centre_x = left + ((x0 + x1) / 2 - die[0]) * scale_x
        centre_y = bottom - ((y0 + y1) / 2 - die[1]) * scale_y
        half_x, half_y = MARK_UM * scale_x, MARK_UM * scale_y
        col0, col1 = int(centre_x - half_x), int(centre_x + half_x)
        row0, row1 = int(centre_y - half_y), int(centre_y + half_y)
        for width in range(2):
            image[row0 + width, col0:col1 + 1] = (230, 20, 20)
            image[row1 - width, col0:col1 + 1] = (230, 20, 20)
            image[row0:row1 + 1, col0 + width] = (230, 20, 20)
            image[row0:row1 + 1, col1 - width] = (230, 20, 20)
    used = [[float(value) for value in line[2:6]] for line in lines[1:] if line[0] == "used"]
    # a cell is under 1 um wide, so each gets a dot of 2.4 um at least
    for x0, y0, x1, y1 in used:
        half_x = max((x1 - x0) / 2, 1.2) * scale_x
        half_y = max((y1 - y0) / 2, 1.2) * scale_y
        centre_x = left + ((x0 + x1) / 2 - die[0]) * scale_x
        centre_y = bottom - ((y0 + y1) / 2 - die[1]) * scale_y
        image[int(centre_y - half_y):int(centre_y + half_y) + 1, int(centre_x - half_x):int(centre_x + half_x) + 1] = (250, 220, 0)
    write_png(out, image)
    print(f"layout_image: {len(spares)} spare groups and {len(used)} used spare cells marked in {out}")


if __name__ == "__main__":
    main()
