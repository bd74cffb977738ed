#!/usr/bin/env python3
"""Picture of the spare-cell islands over the macros, and a count of spares by island and function."""

import argparse
import re
import sys
from collections import Counter, defaultdict

from congestion_map import write_png

SCALE = 4
COLOURS = {"sdff": (230, 60, 60), "tie": (80, 140, 255)}
GATE_COLOUR = (250, 210, 40)
MACRO_COLOUR = (90, 90, 90)
USED_COLOUR = (60, 220, 90)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = die = None
    components = []
    with open(path) as text:
        in_components = False
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name, master, int(x), int(y), orient))
    if units is None or die is None:
        raise ValueError(f"{path} has no units or die area")
    return units, die, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="macro LEF, once for each")
    parser.add_argument("--used", action="append", default=[], help="a spare that a patch uses, drawn green")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        sizes = macro_sizes(arguments.lef)
        units, die, components = read_def(arguments.def_path)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL {error}")
        return 1

    width = (die[2] - die[0]) * SCALE // units + 1
    height = (die[3] - die[1]) * SCALE // units + 1
    pixels = bytearray(width * height * 3)

    def fill(x1, y1, x2, y2, colour):
        for y in range(max(0, y1), min(height, y2 + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, x1), min(width, x2 + 1)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    def pixel(value):
        return value * SCALE // units

    for name, master, x, y, orient in components:
        if master in sizes:
            w, h = sizes[master]
            if orient in ("W", "E", "FW", "FE"):
                w, h = h, w
            fill(pixel(x), pixel(y), pixel(x) + int(w * SCALE), pixel(y) + int(h * SCALE), MACRO_COLOUR)

    islands = defaultdict(Counter)
    used = set(arguments.used)
    for name, master, x, y, orient in components:
        match = re.match(r"(spare_\d+)_([a-z0-9]+)_", name)
        if not match:
            continue
        island, function = match.groups()
        islands[island][function] += 1
        colour = USED_COLOUR if name in used else COLOURS.get(function, GATE_COLOUR)
        fill(pixel(x) - 1, pixel(y) - 1, pixel(x) + 1, pixel(y) + 1, colour)

    if not islands:
        print(f"FAIL {arguments.def_path} holds no spare cells")
        return 1
    missing = used - {component[0] for component in components}
    if missing:
        print(f"FAIL used spares not in the DEF: {', '.join(sorted(missing))}")
        return 1

    write_png(arguments.out, width, height, pixels)
    functions = sorted({function for counts in islands.values() for function in counts})
    print("island   " + " ".join(f"{function:>6}" for function in functions) + "  cells")
    for island in sorted(islands):
        counts = islands[island]
        print(f"{island:<8} " + " ".join(f"{counts[function]:>6}" for function in functions)
              + f"  {sum(counts.values()):>5}")
    totals = Counter()
    for counts in islands.values():
        totals.update(counts)
    print("total    " + " ".join(f"{totals[function]:>6}" for function in functions)
          + f"  {sum(totals.values()):>5}")
    print(f"{len(islands)} islands drawn in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
