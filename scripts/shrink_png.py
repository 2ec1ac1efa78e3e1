#!/usr/bin/env python3
"""Shrink a PNG by a whole factor, averaging each block of pixels.

The layout viewer leaves out cells that are smaller than a pixel, so the placement is drawn at a fine
resolution and then averaged down to a picture small enough to keep.
"""

import argparse
import struct
import sys
import zlib

import numpy


def read_png(path):
    with open(path, "rb") as image:
        data = image.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise ValueError(f"{path} is not a PNG")
    position = 8
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            width, height, depth, colour_type, _, _, interlace = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length
    if depth != 8 or colour_type not in (2, 6) or interlace:
        raise ValueError(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    channels = 3 if colour_type == 2 else 4
    raw = zlib.decompress(compressed)
    stride = width * channels
    pixels = numpy.zeros((height, stride), dtype=numpy.uint8)
    previous = numpy.zeros(stride, dtype=numpy.int32)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = numpy.frombuffer(raw, dtype=numpy.uint8, count=stride, offset=start + 1).astype(numpy.int32)
        if kind == 0:
            current = line
        elif kind == 2:
            current = (line + previous) & 0xFF
        else:
            current = numpy.zeros(stride, dtype=numpy.int32)
            for index in range(stride):
                left = current[index - channels] if index >= channels else 0
                up = previous[index]
                if kind == 1:
                    value = line[index] + left
                elif kind == 3:
                    value = line[index] + (left + up) // 2
                else:
                    corner = previous[index - channels] if index >= channels else 0
                    estimate = left + up - corner
                    gaps = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                    value = line[index] + (left, up, corner)[gaps.index(min(gaps))]
                current[index] = value & 0xFF
        pixels[row] = current
        previous = current
    return pixels.reshape(height, width, channels)[:, :, :3]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(name, body):
        return struct.pack(">I", len(body)) + name + body + struct.pack(">I", zlib.crc32(name + body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=int, default=4)
    args = parser.parse_args()

    pixels = read_png(args.source).astype(numpy.float32)
    height = pixels.shape[0] // args.factor * args.factor
    width = pixels.shape[1] // args.factor * args.factor
    blocks = pixels[:height, :width].reshape(height // args.factor, args.factor, width // args.factor, args.factor, 3)
    # brighten the average, since cell outlines cover only part of each block
    shrunk = numpy.clip(blocks.mean(axis=(1, 3)) * 1.6, 0, 255).astype(numpy.uint8)
    write_png(args.target, shrunk)
    return 0


if __name__ == "__main__":
    sys.exit(main())
