#!/usr/bin/env python3
"""Shrink a rendered layout picture to a small PNG"""

import argparse
import re
import struct
import sys
import zlib

import numpy


def read_ppm(path):
    with open(path, "rb") as handle:
        data = handle.read()
    header = re.match(rb"P6\s+(\d+)\s+(\d+)\s+(\d+)\s", data)
    if not header or header.group(3) != b"255":
        raise ValueError("%s is no 8-bit binary PPM" % path)
    width, height = int(header.group(1)), int(header.group(2))
    pixels = numpy.frombuffer(data, dtype=numpy.uint8, count=width * height * 3, offset=header.end())
    return pixels.reshape(height, width, 3)


def write_png(path, image):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rendered", help="PPM picture from the layout viewer")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()
    image = read_ppm(args.rendered)
    height, width, _ = image.shape
    factor = max(1, round(width / args.width))
    print("layout_picture: %d x %d pixels, shrunk by %d" % (width, height, factor))

    # average each factor x factor block, so that cells too small for one pixel still show
    height, width = height // factor * factor, width // factor * factor
    blocks = image[:height, :width].reshape(height // factor, factor, width // factor, factor, 3)
    small = blocks.mean(axis=(1, 3))

    # Keep 16 levels a channel. The shading looks the same and the file shrinks to less than half.
    small = (numpy.round(small / 16) * 16).clip(0, 255).astype(numpy.uint8)
    write_png(args.picture, small)
    print("layout_picture: wrote %s, %d x %d" % (args.picture, small.shape[1], small.shape[0]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
