#!/usr/bin/env python3
"""Track demand by layer in the spine between the macro groups, from the global route's guides."""

import argparse
import re
import struct
import sys
import zlib

import numpy


def read_def(path):
    units, west, east, bottom, top = None, [], [], [], []
    macros = []
    with open(path) as text:
        for line in text:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*- \S+ fakeram_256x128 .*\( (-?\d+) (-?\d+) \) (\w+)", line)
            if found:
                macros.append((int(found.group(1)), int(found.group(2))))
    if units is None or len(macros) != 16:
        sys.exit(f"FAIL {path}: expected UNITS and 16 surfel macros, found {len(macros)}")
    width, height = round(16.72 * units), round(84.0 * units)
    middle = (min(x for x, y in macros) + max(x for x, y in macros) + width) / 2
    west = [x + width for x, y in macros if x + width / 2 < middle]
    east = [x for x, y in macros if x + width / 2 > middle]
    bottom = min(y for x, y in macros)
    top = max(y for x, y in macros) + height
    return units, (max(west), bottom, min(east), top)


def read_layers(lef, layers_tcl):
    layers = {}
    current = None
    with open(lef) as text:
        for line in text:
            found = re.match(r"LAYER (M\d)\s*$", line)
            if found:
                current = found.group(1)
                layers[current] = {}
                continue
            if current and re.match(r"END " + current, line.strip()):
                current = None
                continue
            if current:
                found = re.match(r"\s*DIRECTION (\w+)", line)
                if found:
                    layers[current]["direction"] = found.group(1)
                found = re.match(r"\s*PITCH ([\d.]+)", line)
                if found:
                    layers[current]["pitch"] = float(found.group(1))
    adjustments = {}
    with open(layers_tcl) as text:
        for name, value in re.findall(r"^set_global_routing_layer_adjustment (M\d) ([\d.]+)", text.read(), re.M):
            adjustments[name] = float(value)
    for name in [f"M{index}" for index in range(2, 8)]:
        if "direction" not in layers.get(name, {}) or "pitch" not in layers[name] or name not in adjustments:
            sys.exit(f"FAIL {name}: no direction, pitch or global-route adjustment found")
        layers[name]["adjustment"] = adjustments[name]
    return layers


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        image.write(chunk(b"IEND", b""))


def picture(path, worst):
    # One pixel a gcell, north up: dark under half the usable tracks, then yellow to red at full use and white over
    columns, rows = worst.shape
    pixels = bytearray(columns * rows * 3)
    for column in range(columns):
        for row in range(rows):
            use = worst[column, row]
            if use > 1.0:
                colour = (255, 255, 255)
            elif use < 0.5:
                level = int(40 + 120 * use)
                colour = (level // 2, level // 2, level)
            else:
                share = (use - 0.5) / 0.5
                colour = (255, int(230 * (1 - share)), 0)
            index = ((rows - 1 - row) * columns + column) * 3
            pixels[index:index + 3] = bytes(colour)
    write_png(path, columns, rows, pixels)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF, for each layer's direction and pitch")
    parser.add_argument("--layers", required=True, help="the flow's routing-layer script, for the adjustments")
    parser.add_argument("--picture", help="PNG of the spine, each gcell coloured by its most used layer")
    args = parser.parse_args()

    units, (x1, y1, x2, y2) = read_def(args.def_file)
    layers = read_layers(args.lef, args.layers)
    names = [f"M{index}" for index in range(2, 8)]

    # Boxes of each net, and the gcell size as the commonest box edge
    nets = []
    edges = {}
    box_pattern = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (M\d)$")
    with open(args.guide) as text:
        boxes = None
        for line in text:
            line = line.strip()
            if line == "(":
                boxes = []
            elif line == ")":
                nets.append(boxes)
                boxes = None
            elif boxes is not None:
                found = box_pattern.match(line)
                if not found:
                    sys.exit(f"FAIL unparsed guide line: {line}")
                left, bottom, right, top = (int(value) for value in found.groups()[:4])
                boxes.append((left, bottom, right, top, found.group(5)))
                for edge in (right - left, top - bottom):
                    edges[edge] = edges.get(edge, 0) + 1
    if not nets:
        sys.exit(f"FAIL {args.guide}: no nets")
    gcell = max(edges, key=edges.get)

    # Gcells of the spine, each net counted once a layer and gcell. The router's gcells start at the die's
    # origin, so the spine is taken as the whole gcells inside it.
    x1 = -(-x1 // gcell) * gcell
    y1 = -(-y1 // gcell) * gcell
    columns = int((x2 - x1) // gcell)
    rows = int((y2 - y1) // gcell)
    counts = numpy.zeros(len(names) * columns * rows, dtype=numpy.int64)
    for boxes in nets:
        used = set()
        for left, bottom, right, top, layer in boxes:
            # A box of one gcell is a via or a pin's access, and only longer boxes along the layer are wires
            if layer not in names or max(right - left, top - bottom) < 2 * gcell:
                continue
            if (right - left > top - bottom) != (layers[layer]["direction"] == "HORIZONTAL"):
                continue
            first_column = max(0, int((left - x1) // gcell))
            last_column = min(columns, int((right - x1) // gcell))
            first_row = max(0, int((bottom - y1) // gcell))
            last_row = min(rows, int((top - y1) // gcell))
            base = names.index(layer) * columns * rows
            for column in range(first_column, last_column):
                used.update(range(base + column * rows + first_row, base + column * rows + last_row))
        if used:
            numpy.add.at(counts, numpy.fromiter(used, dtype=numpy.int64), 1)
    demand = counts.reshape(len(names), columns, rows)

    print(f"spine {x1 / units:.2f} to {x2 / units:.2f} um by {y1 / units:.2f} to {y2 / units:.2f} um, "
          f"{columns} x {rows} gcells of {gcell / units:.3f} um, {len(nets)} nets in the guides")
    uses = []
    print("layer  dir  tracks/gcell  usable  mean use  95th pct  gcells over  worst cut  tracks across")
    for index, name in enumerate(names):
        layer = layers[name]
        tracks = gcell / units / layer["pitch"]
        usable = tracks * (1 - layer["adjustment"])
        use = demand[index] / usable
        uses.append(use)
        # A cut across the layer's direction: a vertical line for horizontal layers, a horizontal one for vertical
        horizontal = layer["direction"] == "HORIZONTAL"
        cuts = demand[index].sum(axis=1 if horizontal else 0)
        across = (rows if horizontal else columns) * usable
        print(f"{name:<6} {'H' if horizontal else 'V':<4} {tracks:12.1f}  {usable:6.1f}  {100 * use.mean():7.1f} %"
              f"  {100 * numpy.percentile(use, 95):7.1f} %  {100 * (use > 1).mean():9.2f} %"
              f"  {cuts.max():9d}  {across:13.0f}")

    if args.picture:
        picture(args.picture, numpy.max(numpy.stack(uses), axis=0))


if __name__ == "__main__":
    main()
