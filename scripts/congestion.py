#!/usr/bin/env python3
"""Draw the routing congestion of a global route, dumped as a heat map, and print its worst places."""

import argparse
import csv
import struct
import sys
import zlib


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(name, data):
        body = name + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        image.write(chunk(b"IEND", b""))


def colour(value):
    # grey below 70%, then yellow to red up to 100%
    if value < 70:
        level = int(30 + value * 0.6)
        return (level, level, level)
    share = min(1.0, (value - 70) / 30)
    return (255, int(220 * (1 - share)), 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("heatmap", help="CSV of x0, y0, x1, y1 and usage in percent")
    parser.add_argument("--blocks", help="boxes of macros, one a line, left out of the figures")
    parser.add_argument("--png")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per micron")
    args = parser.parse_args()

    with open(args.heatmap) as source:
        cells = [[float(value) for value in row[:5]] for row in list(csv.reader(source))[1:]]
    if not cells:
        print("congestion: the heat map is empty")
        return 1

    blocks = []
    if args.blocks:
        with open(args.blocks) as source:
            blocks = [[float(value) for value in line.split()] for line in source if line.strip()]

    def over_block(cell):
        x = (cell[0] + cell[2]) / 2
        y = (cell[1] + cell[3]) / 2
        return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in blocks)

    open_cells = [cell for cell in cells if not over_block(cell)]
    usage = [cell[4] for cell in open_cells]
    print(f"gcells {len(open_cells)} outside macros, mean usage {sum(usage) / len(usage):.1f}%")
    for bound in (80, 90, 100):
        count = sum(value >= bound for value in usage)
        print(f"  at {bound}% or more: {count} ({100.0 * count / len(open_cells):.2f}%)")
    for cell in sorted(open_cells, key=lambda cell: -cell[4])[:5]:
        print(f"  {cell[4]:.0f}% at ({cell[0]:.1f}, {cell[1]:.1f})")

    if args.png:
        width = int(max(cell[2] for cell in cells) * args.scale) + 1
        height = int(max(cell[3] for cell in cells) * args.scale) + 1
        pixels = bytearray(b"\x00" * (width * height * 3))
        for cell in cells:
            x0, y0, x1, y1, value = cell
            rgb = bytes(colour(value)) if not over_block(cell) else b"\x20\x30\x60"
            for y in range(int(y0 * args.scale), min(height, int(y1 * args.scale) + 1)):
                row = (height - 1 - y) * width
                for x in range(int(x0 * args.scale), min(width, int(x1 * args.scale) + 1)):
                    pixels[(row + x) * 3:(row + x) * 3 + 3] = rgb
        write_png(args.png, pixels, width, height)
    return 0


if __name__ == "__main__":
    sys.exit(main())
