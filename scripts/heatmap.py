#!/usr/bin/env python3
"""Draws a congestion map, written by flow/titania_smem/congestion.tcl, as a PNG.

    heatmap.py MAP.csv OUT.png [PIXELS_PER_UM]

Each bin is coloured by the use of its busier direction: blue at 0%, green
at 50%, yellow at 75%, red at 90% and over. A bin over 100% is white, and a
bin on a macro (written as -1) grey. The
file must hold at least one bin and no line that does not parse.
"""
import csv
import struct
import sys
import zlib

STOPS = [(0.0, (20, 30, 120)), (50.0, (30, 160, 60)), (75.0, (230, 220, 40)), (90.0, (220, 30, 30))]


def colour(value):
    if value < 0.0:
        return (110, 110, 110)
    if value > 100.0:
        return (255, 255, 255)
    for (v0, c0), (v1, c1) in zip(STOPS, STOPS[1:]):
        if value <= v1:
            t = max(0.0, (value - v0) / (v1 - v0))
            return tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    return STOPS[-1][1]


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    scale = float(sys.argv[3]) if len(sys.argv) == 4 else 0.75
    bins = []
    with open(sys.argv[1], newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != ["x0", "y0", "x1", "y1", "horizontal_pct", "vertical_pct"]:
            sys.exit(f"FAIL: {sys.argv[1]} has the header {header}")
        for number, row in enumerate(reader, start=2):
            try:
                x0, y0, x1, y1, h, v = (float(field) for field in row)
            except ValueError:
                sys.exit(f"FAIL: {sys.argv[1]} line {number} does not parse: {row}")
            bins.append((x0, y0, x1, y1, max(h, v)))
    if not bins:
        sys.exit(f"FAIL: no bins in {sys.argv[1]}")
    width = max(1, round(max(b[2] for b in bins) * scale))
    height = max(1, round(max(b[3] for b in bins) * scale))
    pixels = [[0] * (3 * width) for _ in range(height)]
    for x0, y0, x1, y1, value in bins:
        r, g, b = colour(value)
        for py in range(round(y0 * scale), min(height, round(y1 * scale))):
            row = pixels[height - 1 - py]
            for px in range(round(x0 * scale), min(width, round(x1 * scale))):
                row[3 * px:3 * px + 3] = (r, g, b)
    write_png(sys.argv[2], width, height, pixels)
    print(f"{sys.argv[2]}: {len(bins)} bins, {width} x {height} pixels")


if __name__ == "__main__":
    main()
