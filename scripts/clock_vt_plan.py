#!/usr/bin/env python3
"""Clock network by tree level and threshold-voltage flavour, with the leakage that each choice of flavours
would give, computed from a DEF's instance list and the kit's Liberty views before any layout is made.

The network is traced from the clock ports through every cell that is not a register or a macro: buffers,
inverters, clock gates and the SRAM clock taps. A cell's level is its count of clock cells from the port, the
root buffer being level 1. Leakage is the Liberty view's state-independent leakage on VDD at the named
corner; where a cell has only state-dependent values, their mean.

Optionally, a per-instance power table (tab-separated, with columns instance and total_w, internal_w,
switching_w and leakage_w, as the sign-off's power report writes it) adds the clock power by level.

Exit status 1 if a clock cell's flavour twin is missing from the views, or the trace finds no sink.
"""

import argparse
import collections
import csv
import gzip
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
FLAVOUR = re.compile(r"^(.+_ASAP7_75t_)(SL|L|R)$")
FLAVOURS = ("SL", "L", "R")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    """Cell name -> (leakage in W, {pin: direction})."""
    cells = {}
    for path in paths:
        unit = 1e-12
        with open_text(path) as handle:
            text = handle.read()
        match = re.search(r'leakage_power_unit\s*:\s*"?1\s*([pnum]?)W', text)
        if match:
            unit = {"p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}[match.group(1)]
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block.split(")", 1)[0].strip().strip('"')
            plain = []
            conditional = []
            for group in re.finditer(r"leakage_power\s*\(\s*\)\s*\{([^}]*)\}", block):
                body = group.group(1)
                value = re.search(r"value\s*:\s*([-\d.eE+]+)", body)
                if not value or "VSS" in body:
                    continue
                (conditional if "when" in body else plain).append(float(value.group(1)))
            single = re.search(r"cell_leakage_power\s*:\s*([-\d.eE+]+)", block)
            if plain:
                leakage = sum(plain)
            elif conditional:
                leakage = sum(conditional) / len(conditional)
            elif single:
                leakage = float(single.group(1))
            else:
                leakage = 0.0
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^}]*?direction\s*:\s*(\w+)", block):
                pins[pin.group(1)] = pin.group(2)
            cells[name] = (leakage * unit, pins)
    return cells


PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path, places=None):
    """Components {name: master}, nets {name: [(inst or PIN, pin)]}; places gets units, die and locations."""
    components = {}
    nets = {}
    section = None
    current = None
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if places is not None:
                if words[0] == "UNITS" and len(words) > 3:
                    places["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    places["die"] = [int(value) for value in re.findall(r"-?\d+", line)][:4]
                elif section == "COMPONENTS" and words[0] == "-":
                    found = PLACED.search(line)
                    if found:
                        places.setdefault("at", {})[words[1]] = (int(found.group(1)), int(found.group(2)),
                                                                 found.group(3))
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and len(words) > 1:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                components[words[1]] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1]
                    nets[current] = []
                    words = words[2:]
                for found in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words)):
                    nets[current].append((found.group(1), found.group(2)))
    return components, nets


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty views of the leakage corner")
    parser.add_argument("--clock", action="append", default=["clk", "ring_clk"])
    parser.add_argument("--trunk-levels", type=int, default=3,
                        help="levels that the 'SLVT trunk' choice keeps in SLVT")
    parser.add_argument("--power", help="per-instance power table of a sign-off run of the same layout")
    parser.add_argument("--title", default="")
    parser.add_argument("--swaps", help="folder for one swap list per choice (instance and new master a line)")
    parser.add_argument("--picture", help="PNG of the clock network by flavour")
    parser.add_argument("--lef", action="append", default=[], help="macro LEF for the picture, once for each")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    places = {} if args.picture else None
    components, nets = read_def(args.def_file, places)

    # Net of each instance pin
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    def direction(master, pin):
        return cells.get(master, (0.0, {}))[1].get(pin)

    level_of = {}
    sinks = collections.Counter()
    frontier = []
    for clock in args.clock:
        for net, pins in nets.items():
            if ("PIN", clock) in pins:
                frontier.append((net, 0, clock))
    if not frontier:
        print("FAIL no clock port found in the DEF")
        return 1
    clock_of = {}
    drives_sink = set()
    driver_of_net = {}
    seen = set()
    while frontier:
        net, level, clock = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in nets[net]:
            if inst == "PIN":
                continue
            master = components.get(inst)
            if master is None:
                continue
            if master not in cells:
                sinks[(clock, "sram")] += 1
                if net in driver_of_net:
                    drives_sink.add(driver_of_net[net])
                continue
            if SEQUENTIAL.match(master):
                if direction(master, pin) == "input" and pin in ("CLK",):
                    sinks[(clock, "flop")] += 1
                    if net in driver_of_net:
                        drives_sink.add(driver_of_net[net])
                continue
            if direction(master, pin) != "input":
                continue
            if inst in level_of:
                continue
            level_of[inst] = level + 1
            clock_of[inst] = clock
            for out_pin, out_dir in cells[master][1].items():
                if out_dir == "output" and (inst, out_pin) in pin_net:
                    driver_of_net[pin_net[(inst, out_pin)]] = inst
                    frontier.append((pin_net[(inst, out_pin)], level + 1, clock))
    if not sinks:
        print("FAIL the trace reached no register or macro")
        return 1

    def kind(master):
        if master.startswith("ICG"):
            return "clock gate"
        if master.startswith("INV"):
            return "inverter"
        if master.startswith("BUF"):
            return "buffer"
        return "other"

    def twin(master, flavour):
        match = FLAVOUR.match(master)
        if not match:
            return master
        return match.group(1) + flavour

    missing = set()

    def leakage(master):
        if master not in cells:
            missing.add(master)
            return 0.0
        return cells[master][0]

    power = {}
    if args.power:
        with open(args.power) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                power[unescape(row["instance"])] = row

    title = args.title or args.def_file
    print(f"Clock network of {title}")
    print()
    print("Sinks: " + ", ".join(f"{clock} {what} {count}" for (clock, what), count in sorted(sinks.items())))
    print()

    # By level and kind
    table = collections.defaultdict(lambda: collections.Counter())
    for inst, level in level_of.items():
        master = components[inst]
        match = FLAVOUR.match(master)
        flavour = match.group(2) if match else "-"
        key = (clock_of[inst], level, kind(master), flavour)
        table[key]["cells"] += 1
        table[key]["leak"] += leakage(master)
        row = power.get(unescape(inst))
        if row:
            table[key]["power"] += float(row["total_w"])
            table[key]["measured leak"] += float(row["leakage_w"])
            table[key]["ppower"] += 1
    header = f"{'clock':<9} {'level':>5} {'kind':<11} {'flavour':<7} {'cells':>6} {'leakage uW':>11}"
    if power:
        header += f" {'power mW':>9} {'leakage uW, power report':>25}"
    print(header)
    leaves = collections.Counter(clock_of[inst] for inst in drives_sink)
    unmatched = set()
    for key in sorted(table):
        entry = table[key]
        line = f"{key[0]:<9} {key[1]:>5} {key[2]:<11} {key[3]:<7} {entry['cells']:>6} {entry['leak'] * 1e6:>11.2f}"
        if power:
            if entry["ppower"] == entry["cells"]:
                line += f" {entry['power'] * 1e3:>9.3f} {entry['measured leak'] * 1e6:>25.2f}"
            else:
                line += f" {'-':>9} {'-':>25}"
                unmatched.add(key)
        print(line)
    total_now = sum(leakage(components[inst]) for inst in level_of)
    line = f"{'all':<9} {'':>5} {'':<11} {'':<7} {len(level_of):>6} {total_now * 1e6:>11.2f}"
    if power:
        line += (f" {sum(entry['power'] for entry in table.values()) * 1e3:>9.3f}"
                 f" {sum(entry['measured leak'] for entry in table.values()) * 1e6:>25.2f}")
    print(line)
    print()
    print("Cells that drive a register or macro clock pin: " +
          ", ".join(f"{clock} {count}" for clock, count in sorted(leaves.items())) + ", of which clock gates " +
          str(sum(1 for inst in drives_sink if kind(components[inst]) == "clock gate")))
    print()

    # Choices
    depth = max(level_of.values())
    choices = [
        ("as built", lambda inst, master: master),
        ("all SLVT", lambda inst, master: twin(master, "SL")),
        ("all LVT", lambda inst, master: twin(master, "L")),
        ("all RVT", lambda inst, master: twin(master, "R")),
        ("LVT, clock gates SLVT", lambda inst, master:
            twin(master, "SL") if kind(master) == "clock gate" else twin(master, "L")),
        ("LVT in buffers that drive registers or macros, SLVT else", lambda inst, master:
            twin(master, "L") if kind(master) == "buffer" and inst in drives_sink else master),
        (f"SLVT in levels 1 to {args.trunk_levels}, LVT below", lambda inst, master:
            twin(master, "SL") if level_of[inst] <= args.trunk_levels else twin(master, "L")),
        (f"SLVT in levels 1 to {args.trunk_levels} and clock gates, LVT else", lambda inst, master:
            twin(master, "SL") if level_of[inst] <= args.trunk_levels or kind(master) == "clock gate"
            else twin(master, "L")),
    ]
    print(f"Leakage of the clock network for each choice of flavours (tree depth {depth} levels)")
    print()
    print(f"{'choice':<52} {'leakage uW':>11} {'change uW':>10}")
    for index, (name, rule) in enumerate(choices):
        total = sum(leakage(rule(inst, components[inst])) for inst in level_of)
        if args.swaps:
            with open(f"{args.swaps}/choice_{index}.swaps", "w") as handle:
                handle.write(f"# {name}\n")
                for inst in sorted(level_of):
                    new = rule(inst, components[inst])
                    if new != components[inst]:
                        handle.write(f"{unescape(inst)} {new}\n")
        print(f"{name:<52} {total * 1e6:>11.2f} {(total - total_now) * 1e6:>+10.2f}")
    if missing:
        print()
        print("FAIL no view for " + ", ".join(sorted(missing)))
        return 1
    if unmatched:
        print()
        print("FAIL the power table lacks cells of " + ", ".join(f"{key[0]} level {key[1]} {key[2]}"
                                                              for key in sorted(unmatched)))
        return 1
    if args.picture:
        return draw(args, places, components, nets, level_of, kind, direction)
    return 0


# Picture colours: SLVT red, LVT green, RVT blue, clock gates yellow, tree wires as dim lines from each
# driver to its loads
CELL_COLOURS = {"SL": (235, 60, 50), "L": (60, 210, 90), "R": (80, 140, 255)}
GATE_COLOUR = (250, 210, 40)
MACRO_COLOUR = (70, 70, 78)
BACKGROUND = (20, 20, 26)
SCALE = 4


def draw(args, places, components, nets, level_of, kind, direction):
    from congestion_map import write_png
    from spare_map import macro_sizes

    if "units" not in places or "die" not in places:
        print(f"FAIL {args.def_file} has no units or die area")
        return 1
    units = places["units"]
    die = places["die"]
    at = places.get("at", {})
    sizes = macro_sizes(args.lef)
    width = (die[2] - die[0]) * SCALE // units + 1
    height = (die[3] - die[1]) * SCALE // units + 1
    pixels = bytearray(bytes(BACKGROUND) * width * height)

    def put(x, y, colour):
        if 0 <= x < width and 0 <= y < height:
            index = ((height - 1 - y) * width + x) * 3
            pixels[index:index + 3] = bytes(colour)

    def fill(x1, y1, x2, y2, colour):
        for y in range(y1, y2 + 1):
            for x in range(x1, x2 + 1):
                put(x, y, colour)

    def line(x1, y1, x2, y2, colour):
        steps = max(abs(x2 - x1), abs(y2 - y1), 1)
        for step in range(steps + 1):
            put(x1 + (x2 - x1) * step // steps, y1 + (y2 - y1) * step // steps, colour)

    def pixel(value):
        return (value - die[0]) * SCALE // units

    def flavour(master):
        match = FLAVOUR.match(master)
        return match.group(2) if match else "SL"

    for name, master in components.items():
        if master in sizes and name in at:
            w, h = sizes[master]
            x, y, orient = at[name]
            if orient in ("W", "E", "FW", "FE"):
                w, h = h, w
            fill(pixel(x), pixel(y), pixel(x) + int(w * SCALE), pixel(y) + int(h * SCALE), MACRO_COLOUR)

    for net, pins in nets.items():
        drivers = [inst for inst, pin in pins if inst in level_of and
                   direction(components[inst], pin) == "output"]
        if not drivers or drivers[0] not in at:
            continue
        colour = tuple(value // 3 for value in CELL_COLOURS[flavour(components[drivers[0]])])
        x1, y1 = pixel(at[drivers[0]][0]), pixel(at[drivers[0]][1])
        for inst, pin in pins:
            if inst != drivers[0] and inst in at and components.get(inst) not in sizes:
                line(x1, y1, pixel(at[inst][0]), pixel(at[inst][1]), colour)

    for inst in sorted(level_of, key=lambda name: (kind(components[name]) == "clock gate", flavour(components[name]) == "SL")):
        if inst not in at:
            continue
        master = components[inst]
        x, y = pixel(at[inst][0]), pixel(at[inst][1])
        if kind(master) == "clock gate":
            fill(x - 2, y - 2, x + 2, y + 2, GATE_COLOUR)
        else:
            size = 2 if flavour(master) == "SL" else 1
            fill(x - size, y - size, x + size, y + size, CELL_COLOURS[flavour(master)])
    write_png(args.picture, width, height, pixels)
    print()
    print(f"picture {args.picture}: SLVT red, LVT green, RVT blue, clock gates yellow, macros grey")
    return 0


if __name__ == "__main__":
    sys.exit(main())
