#!/usr/bin/env python3
# ==========================================================================
# congestion_picture.py: congestion map as a PNG image
# ==========================================================================

import struct
import sys
import zlib

csv_file, png_file = sys.argv[1], sys.argv[2]
scale = 6  # pixels per um

# Bins of the dump are averaged over squares of 2 um, weighted by area.
block = 2.0
sums = {}
with open(csv_file) as handle:
    next(handle)
    for line in handle:
        x0, y0, x1, y1, value = (float(field) for field in line.split(","))
        key = (int((x0 + x1) / 2 / block), int((y0 + y1) / 2 / block))
        area = (x1 - x0) * (y1 - y0)
        total, weight = sums.get(key, (0.0, 0.0))
        sums[key] = (total + value * area, weight + area)
bins = [(i * block, j * block, (i + 1) * block, (j + 1) * block, total / weight)
        for (i, j), (total, weight) in sums.items()]
width = int(max(b[2] for b in bins) * scale) + 1
height = int(max(b[3] for b in bins) * scale) + 1


# Blue at 0%, green at 50%, red at 100% and above
def colour(value):
    level = max(0.0, min(1.0, value / 100.0))
    if level < 0.5:
        return (0, int(510 * level), int(255 * (1 - 2 * level)))
    return (int(510 * (level - 0.5)), int(255 * (2 - 2 * level)), 0)


pixels = bytearray(width * height * 3)
for x0, y0, x1, y1, value in bins:
    red, green, blue = colour(value)
    for row in range(max(0, height - int(y1 * scale)), height - int(y0 * scale)):
        for column in range(int(x0 * scale), int(x1 * scale)):
            offset = (row * width + column) * 3
            pixels[offset:offset + 3] = bytes((red, green, blue))

raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(png_file, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
