#!/usr/bin/env python3
"""Picture of the global route's overflowing gcells over the macros of a DEF, as a PNG."""

import argparse
import re
import struct
import sys
import zlib

MACRO_SIZES = {"fakeram_256x128": (16.72, 84.0), "fakeram7_256x32": (8.36, 42.0)}
SCALE = 4  # pixels per um


def read_def(path):
    units, die, macros = 1000, None, []
    with open(path) as text:
        for line in text:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                die = [int(value) / units for value in found.groups()]
            found = re.match(r"\s*- \S+ (fakeram\w+) .*\( (-?\d+) (-?\d+) \) (\w+)", line)
            if found:
                width, height = MACRO_SIZES[found.group(1)]
                if found.group(4) in ("R90", "R270", "MXR90", "MYR90"):
                    width, height = height, width
                x, y = int(found.group(2)) / units, int(found.group(3)) / units
                macros.append((x, y, x + width, y + height))
    if die is None:
        sys.exit(f"no DIEAREA in {path}")
    return die, macros


def read_congestion(path):
    cells = []
    overflow = None
    with open(path) as text:
        for line in text:
            found = re.search(r"congestion:(\d+)", line)
            if found:
                overflow = int(found.group(1))
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found and overflow is not None:
                cells.append([float(value) for value in found.groups()] + [overflow])
                overflow = None
    return cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("congestion")
    parser.add_argument("png")
    args = parser.parse_args()

    die, macros = read_def(args.def_file)
    cells = read_congestion(args.congestion)
    width = int((die[2] - die[0]) * SCALE) + 1
    height = int((die[3] - die[1]) * SCALE) + 1
    pixels = bytearray([24, 24, 32] * width * height)

    def fill(box, colour):
        x1, y1, x2, y2 = box
        for y in range(max(0, int((y1 - die[1]) * SCALE)), min(height, int((y2 - die[1]) * SCALE) + 1)):
            row = height - 1 - y
            for x in range(max(0, int((x1 - die[0]) * SCALE)), min(width, int((x2 - die[0]) * SCALE) + 1)):
                pixels[(row * width + x) * 3:(row * width + x) * 3 + 3] = bytes(colour)

    for macro in macros:
        fill(macro, (90, 110, 90))
    worst = max([cell[4] for cell in cells], default=1)
    for x1, y1, x2, y2, overflow in sorted(cells, key=lambda cell: cell[4]):
        share = overflow / worst
        fill((x1, y1, x2, y2), (255, int(230 * (1 - share)), 0))
    write_png(args.png, width, height, pixels)
    print(f"{len(cells)} overflowing gcells, worst overflow {worst if cells else 0}, total {sum(c[4] for c in cells)}")


if __name__ == "__main__":
    main()
