#!/usr/bin/env python3
"""Standard-cell power of a signed-off layout by class, unit and threshold voltage, as reStructuredText tables.

Registers keep their unit's name in the flat netlist, other cells do not. A combinational cell is counted in
the unit of the nearest register (or SRAM) that its output reaches, found by a search backwards from every
register's and macro's inputs; cells that reach only ports are counted under (ports).
"""

import argparse
import collections
import csv
import json
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def read_directions(lefs):
    """Output pins of every cell, from the LEF files."""
    outputs = collections.defaultdict(set)
    for path in lefs:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


def read_netlist(path):
    """Instances of the flat netlist: name to (cell, {pin: net})."""
    with open(path) as netlist:
        text = netlist.read()
    body = text[text.index(";") + 1:]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        cell, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections):
            if net.strip():
                pins[pin] = net.strip()
        instances[name.replace("\\", "")] = (cell, pins)
    return instances


def unit_of(name, depth):
    parts = [re.sub(r"\[\d+\]", "[*]", part) for part in name.split(".")]
    if len(parts) == 1:
        return "(top)"
    return ".".join(parts[:min(depth, len(parts) - 1)])


def attribute(instances, outputs, depth):
    """Unit of every instance: its own for registers, gates and macros, else the nearest register it feeds."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                drivers[net] = name
    units = {}
    frontier = []
    for name, (cell, pins) in instances.items():
        if SEQUENTIAL.match(cell) or GATE.match(cell) or cell.startswith("fakeram"):
            units[name] = unit_of(name, depth)
            frontier.append(name)
    while frontier:
        following = []
        for name in frontier:
            cell, pins = instances[name]
            for pin, net in pins.items():
                if pin in outputs.get(cell, ()):
                    continue
                driver = drivers.get(net)
                if driver is None or driver in units:
                    continue
                driver_cell = instances[driver][0]
                if SEQUENTIAL.match(driver_cell) or GATE.match(driver_cell):
                    continue
                units[driver] = units[name]
                following.append(driver)
        frontier = following
    return units


def table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(header[index]).ljust(widths[index]) for index in range(len(header))), rule]
    for row in rows:
        lines.append("  ".join(str(row[index]).ljust(widths[index]) for index in range(len(row))))
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="the sign-off's power/instances.tsv")
    parser.add_argument("--report", required=True, help="the sign-off's report.json")
    parser.add_argument("--netlist", required=True, help="the final netlist that the sign-off read")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for pin directions")
    parser.add_argument("--depth", type=int, default=2, help="levels of hierarchy in a unit's name")
    parser.add_argument("--title", default="", help="run named in the tables' titles")
    arguments = parser.parse_args()

    with open(arguments.report) as report:
        figures = json.load(report)["figures"]
    needed = ["power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
              "clock_power_mw", "sequential_power_mw", "combinational_power_mw"]
    missing = [name for name in needed if name not in figures]
    if missing:
        sys.exit(f"power_breakdown: {arguments.report} has no {', '.join(missing)}")

    outputs = read_directions(arguments.lef)
    instances = read_netlist(arguments.netlist)
    units = attribute(instances, outputs, arguments.depth)

    by_unit = collections.defaultdict(lambda: collections.Counter())
    by_flavour = collections.defaultdict(lambda: collections.Counter())
    macro = collections.Counter()
    unknown = 0
    with open(arguments.instances) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            name = row["instance"].replace("\\", "")
            cell = row["cell"]
            total = float(row["total_w"])
            leakage = float(row["leakage_w"])
            if cell.startswith("fakeram"):
                macro["power"] += total
                macro["leakage"] += leakage
                continue
            if PHYSICAL.match(cell):
                continue
            if name.startswith(("clkbuf", "clkload", "sram_clock_tap")) or GATE.match(cell):
                kind = "clock"
                unit = "(clock tree)" if not GATE.match(cell) else units.get(name, unit_of(name, arguments.depth))
            elif SEQUENTIAL.match(cell):
                kind = "registers"
                unit = units.get(name, unit_of(name, arguments.depth))
            else:
                kind = "logic"
                unit = units.get(name)
                if unit is None:
                    unit = "(ports)" if name in instances else "(not in netlist)"
                    unknown += name not in instances
            counts = by_unit[unit]
            counts["cells"] += 1
            counts[kind] += total
            counts["leakage"] += leakage
            match = FLAVOUR.search(cell)
            flavour = match.group(1) if match else "other"
            by_flavour[(kind, flavour)]["cells"] += 1
            by_flavour[(kind, flavour)]["power"] += total
            by_flavour[(kind, flavour)]["leakage"] += leakage
    if unknown:
        sys.exit(f"power_breakdown: {unknown} instances of the power list are not in {arguments.netlist}")

    standard = figures["power_mw"] - figures["macro_power_mw"]
    rows = [[name, f"{figures[name + '_power_mw']:.3f}"] for name in
            ["internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"]]
    rows += [["total", f"{figures['power_mw']:.3f}"], ["standard cells (total - macro)", f"{standard:.3f}"],
             ["SRAM views' own leakage", f"{macro['leakage'] * 1e3:.3f}"],
             ["standard cells' leakage", f"{figures['leakage_power_mw'] - macro['leakage'] * 1e3:.3f}"]]
    print(table(f"Power by class{arguments.title} (mW)", ["class", "mW"], rows))

    rows = []
    for unit, counts in sorted(by_unit.items(), key=lambda item: -(item[1]["clock"] + item[1]["registers"] + item[1]["logic"])):
        total = counts["clock"] + counts["registers"] + counts["logic"]
        rows.append([unit, counts["cells"], f"{counts['registers'] * 1e3:.3f}", f"{counts['logic'] * 1e3:.3f}",
                     f"{counts['clock'] * 1e3:.3f}", f"{total * 1e3:.3f}", f"{counts['leakage'] * 1e6:.1f}"])
    print(table(f"Standard cells by unit{arguments.title}", ["unit", "cells", "registers mW", "logic mW", "clock mW",
                                                           "total mW", "leakage uW"], rows))

    rows = []
    for (kind, flavour), counts in sorted(by_flavour.items()):
        rows.append([kind, flavour, counts["cells"], f"{counts['power'] * 1e3:.3f}", f"{counts['leakage'] * 1e6:.1f}"])
    print(table(f"Standard cells by threshold voltage{arguments.title}", ["kind", "flavour", "cells", "mW", "leakage uW"], rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
