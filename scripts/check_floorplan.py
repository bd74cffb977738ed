#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets, and exit 1 on any miss."""

import argparse
import collections
import re
import sys

UTILIZATION_RANGE = (58.0, 72.0)   # starts at 62 %, and placement repair adds a few points
DIE_ASPECT = 1.5
HALO_X, HALO_Y = 3.0, 2.0
ORIENTATIONS = {"north_west": "S", "south_west": "FN", "north_east": "FS", "south_east": "N"}
SPLIT_ORIENTATIONS = {"west": "FN", "east": "N"}
WEST_PREFIXES = ("pt_", "sum_")
NORTH_PREFIXES = ("map_",)
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
STRAP_LAYERS = {"M8", "M9"}
RAIL_LAYERS = {"M1", "M2"}
CHAINS = {"clk": 14, "ring_clk": 2}
CHAIN_PORTS = {"clk": range(0, 14), "ring_clk": range(14, 16)}
# Repair's buffers and inverters, its clock inverters among them, and the scan_en gate at each scan output
PASS_THROUGH = ("BUF", "HB", "INV", "CKINV", "AND2")


class Design:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.core = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.pin_layers = collections.defaultdict(set)
        self.blockages = []
        self.nets = {}
        self.special = []


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as text:
            for line in text:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    macro = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and macro:
                    sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def statements(text, start):
    """Yields the ';'-terminated statements of a DEF section."""
    buffer = []
    for line in text:
        if line.startswith("END " + start):
            return
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def read_def(path):
    design = Design()
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design.units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design.die = [value / design.units for value in numbers]
            elif line.startswith("ROW "):
                fields = line.split()
                x, y, count, step = int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])
                design.rows.append((x / design.units, y / design.units, (x + count * step) / design.units))
            elif line.startswith("COMPONENTS"):
                for statement in statements(text, "COMPONENTS"):
                    found = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                    if found:
                        name, master, x, y, orient = found.groups()
                        design.components[name.replace("\\", "")] = (master, int(x) / design.units, int(y) / design.units, orient)
                    else:
                        fields = statement.split()
                        design.components[fields[1].replace("\\", "")] = (fields[2], None, None, None)
            elif line.startswith("PINS"):
                for statement in statements(text, "PINS"):
                    name = statement.split()[1]
                    for layer in re.findall(r"\+ LAYER (\S+)", statement):
                        design.pin_layers[name].add(layer)
                    found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
                    if re.search(r"USE (POWER|GROUND)", statement):
                        continue
                    if found:
                        design.pins[name] = (int(found.group(1)) / design.units, int(found.group(2)) / design.units)
                    else:
                        design.pins[name] = None
            elif line.startswith("BLOCKAGES"):
                for statement in statements(text, "BLOCKAGES"):
                    found = re.search(r"PLACEMENT.*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
                    if found:
                        design.blockages.append([int(value) / design.units for value in found.groups()])
            elif line.startswith("SPECIALNETS"):
                for statement in statements(text, "SPECIALNETS"):
                    for part in re.split(r"\+ ROUTED|NEW", statement)[1:]:
                        found = re.match(r"\s*(\S+) \d+ (?:\+ \S+ )*?\+ SHAPE (\S+)((?: \( [-\d* ]+ \))+)\s*(\S*)", part)
                        if found:
                            layer, shape, points, via = found.groups()
                            is_via = bool(via) and not via.startswith(("+", ";"))
                            design.special.append((layer, shape, is_via))
            elif line.startswith("NETS"):
                for statement in statements(text, "NETS"):
                    name = statement.split()[1]
                    terms = re.findall(r"\( (\S+) (\S+) \)", statement)
                    design.nets[name.replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in terms]
    if design.rows:
        design.core = [min(r[0] for r in design.rows), min(r[1] for r in design.rows),
                       max(r[2] for r in design.rows), max(r[1] for r in design.rows)]
    return design


def check(design, sizes, layers_file, failures):
    def fail(message):
        failures.append(message)

    macros = {name: value for name, value in design.components.items() if value[0].startswith("fakeram")}
    surfel = {name: value for name, value in macros.items() if value[0] == "fakeram_256x128"}
    split = {name: value for name, value in macros.items() if value[0] == "fakeram7_256x32"}
    if len(surfel) != 16 or len(split) != 2:
        fail(f"expected 16 surfel and 2 split macros, found {len(surfel)} and {len(split)}")
        return

    def box(name):
        master, x, y, orient = design.components[name]
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (x, y, x + width, y + height)

    # Outline
    die_width = design.die[2] - design.die[0]
    die_height = design.die[3] - design.die[1]
    print(f"die {die_width:.3f} x {die_height:.3f} um, aspect {die_width / die_height:.4f}")
    if abs(die_width / die_height - DIE_ASPECT) > 0.001:
        fail(f"die aspect {die_width / die_height:.4f}, not {DIE_ASPECT}")

    # Core from the macros, which are flush with its north and south edges
    boxes = {name: box(name) for name in macros}
    core_bottom = min(b[1] for b in boxes.values())
    core_top = max(b[3] for b in boxes.values())
    core_left = min(b[0] for b in boxes.values())
    core_right = max(b[2] for b in boxes.values())
    core_area = (core_right - core_left) * (core_top - core_bottom)
    centre_x = (core_left + core_right) / 2
    centre_y = (core_bottom + core_top) / 2

    # Utilization: cells, taps and macros over the core
    missing = sorted({value[0] for value in design.components.values() if value[0] not in sizes})
    if missing:
        fail("no LEF size for " + ", ".join(missing[:5]))
        return
    used = sum(sizes[value[0]][0] * sizes[value[0]][1] for value in design.components.values()
               if not value[0].startswith(("FILLER", "DECAP")))
    utilization = 100.0 * used / core_area
    print(f"utilization {utilization:.1f} % of a {core_right - core_left:.2f} x {core_top - core_bottom:.2f} um core")
    if not UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1]:
        fail(f"utilization {utilization:.1f} % outside {UTILIZATION_RANGE}")
    unplaced = [name for name, value in design.components.items() if value[1] is None]
    if unplaced:
        fail(f"{len(unplaced)} unplaced instances, such as {unplaced[0]}")

    # Macro groups and orientations
    groups = collections.defaultdict(list)
    for name, b in boxes.items():
        if name in surfel:
            group = ("north" if b[1] > centre_y else "south") + "_" + ("west" if b[0] < centre_x else "east")
            groups[group].append(name)
            if design.components[name][3] != ORIENTATIONS[group]:
                fail(f"{name} in the {group} group is {design.components[name][3]}, not {ORIENTATIONS[group]}")
            if group.startswith("north") and abs(b[3] - core_top) > 0.001:
                fail(f"{name} is not flush with the core's north edge")
            if group.startswith("south") and abs(b[1] - core_bottom) > 0.001:
                fail(f"{name} is not flush with the core's south edge")
        else:
            side = "west" if (b[0] + b[2]) / 2 < centre_x else "east"
            if design.components[name][3] != SPLIT_ORIENTATIONS[side]:
                fail(f"split macro {name} on the {side} is {design.components[name][3]}, "
                     f"not {SPLIT_ORIENTATIONS[side]}")
            if not b[1] < centre_y < b[3]:
                fail(f"split macro {name} is off the centre line")
    for group in ORIENTATIONS:
        if len(groups[group]) != 4:
            fail(f"{group} group holds {len(groups[group])} macros, not 4")

    # Keep-outs: a placement blockage over each macro and its halo, and no row or cell inside it
    for name, b in boxes.items():
        want = (max(b[0] - HALO_X, core_left), max(b[1] - HALO_Y, core_bottom),
                min(b[2] + HALO_X, core_right), min(b[3] + HALO_Y, core_top))
        if not any(k[0] <= want[0] + 0.001 and k[1] <= want[1] + 0.001 and k[2] >= want[2] - 0.001
                   and k[3] >= want[3] - 0.001 for k in design.blockages):
            fail(f"{name} has no keep-out of {HALO_X} x {HALO_Y} um")
    row_height = 0.27
    for x1, y, x2 in design.rows:
        for name, b in boxes.items():
            if x1 < b[2] + HALO_X - 0.001 and x2 > b[0] - HALO_X + 0.001 and \
                    y < b[3] + HALO_Y - 0.001 and y + row_height > b[1] - HALO_Y + 0.001:
                fail(f"a row at y {y:.3f} enters the keep-out of {name}")
                break

    # Pin sides
    west_groups = groups["north_west"] + groups["south_west"]
    east_groups = groups["north_east"] + groups["south_east"]
    spine = (max(boxes[n][2] for n in west_groups), min(boxes[n][0] for n in east_groups))
    band = (max(boxes[n][3] for n in groups["south_west"]), min(boxes[n][1] for n in groups["north_west"]))
    for name, place in design.pins.items():
        if place is None:
            fail(f"port {name} is not placed")
            continue
        x, y = place
        if name.startswith(WEST_PREFIXES):
            side_ok = abs(x - design.die[0]) < 0.5 and band[0] < y < band[1]
            side = "west edge, in the middle band"
        elif name.startswith(NORTH_PREFIXES):
            side_ok = abs(y - design.die[3]) < 0.5 and spine[0] < x < spine[1]
            side = "north edge, over the spine"
        else:
            side_ok = abs(y - design.die[1]) < 0.5 and spine[0] < x < spine[1]
            side = "south edge, under the spine"
        if not side_ok:
            fail(f"port {name} at ({x:.2f}, {y:.2f}) is not on the {side}")
        if not design.pin_layers[name] <= SIGNAL_LAYERS:
            fail(f"port {name} is on {sorted(design.pin_layers[name])}")

    # Routing layers: the flow's settings and the supply wiring
    with open(layers_file) as text:
        settings = text.read()
    found = re.search(r"set_routing_layers\s+-signal\s+(M\d)-(M\d)", settings)
    if not found:
        fail(f"{layers_file} sets no signal layers")
    elif int(found.group(2)[1:]) > 7:
        fail(f"signals may use {found.group(2)}")
    strap_layers = {layer for layer, shape, is_via in design.special if shape == "STRIPE" and not is_via}
    rail_layers = {layer for layer, shape, is_via in design.special if shape == "FOLLOWPIN" and not is_via}
    if strap_layers != STRAP_LAYERS:
        fail(f"supply straps on {sorted(strap_layers)}, not {sorted(STRAP_LAYERS)}")
    if rail_layers != RAIL_LAYERS:
        fail(f"supply rails on {sorted(rail_layers)}, not {sorted(RAIL_LAYERS)}")
    supply_pins = design.pin_layers.get("VDD", set()) | design.pin_layers.get("VSS", set())
    if supply_pins != {"M9"}:
        fail(f"supply pins on {sorted(supply_pins)}, not M9")

    check_chains(design, fail)


def check_chains(design, fail):
    flops = {name for name, value in design.components.items() if value[0].startswith("SDFH")}
    plain = [name for name, value in design.components.items() if value[0].startswith(("DFFHQN", "DFFHQx"))]
    if plain:
        fail(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    pin_net = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net

    def clock_of(flop):
        net = pin_net.get((flop, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            terms = design.nets[net]
            ports = [pin for inst, pin in terms if inst == "PIN"]
            if ports:
                return ports[0]
            drivers = [(inst, pin) for inst, pin in terms if inst != "PIN" and pin in ("Y", "GCLK")]
            if not drivers:
                return None
            inst, pin = drivers[0]
            net = pin_net.get((inst, "CLK" if pin == "GCLK" else "A"))
        return None

    loads = collections.defaultdict(list)
    for net, terms in design.nets.items():
        for inst, pin in terms:
            loads[net].append((inst, pin))

    def reaches_out(net, index, depth=8):
        """Whether a net comes to scan output index through buffers alone, as through the port's own buffer."""
        if ("PIN", f"scan_out[{index}]") in loads[net]:
            return True
        if depth == 0:
            return False
        for inst, pin in loads[net]:
            master = design.components.get(inst, ("",))[0]
            if pin == "A" and master.startswith(("BUF", "HB")):
                output = pin_net.get((inst, "Y"))
                if output and reaches_out(output, index, depth - 1):
                    return True
        return False

    def next_link(net, index):
        """The next flop of a chain, or 'out' at its scan output, through repair buffers and the output gate."""
        queue, seen = [net], {net}
        while queue:
            current = queue.pop(0)
            terms = loads[current]
            if ("PIN", f"scan_out[{index}]") in terms:
                return "out"
            following = [inst for inst, pin in terms if pin == "SI" and inst in flops]
            if following:
                return following[0]
            for inst, pin in terms:
                master = design.components.get(inst, ("",))[0]
                if pin == "A" and master.startswith(PASS_THROUGH):
                    output = pin_net.get((inst, "Y"))
                    if output and output not in seen and (not master.startswith("AND2") or
                                                          reaches_out(output, index)):
                        seen.add(output)
                        queue.append(output)
        return None

    chained = set()
    lengths = collections.defaultdict(list)
    for domain, ports in CHAIN_PORTS.items():
        for index in ports:
            net = pin_net.get(("PIN", f"scan_in[{index}]"))
            chain = []
            while True:
                link = next_link(net, index) if net else None
                if link is None:
                    fail(f"chain {index} is broken after {len(chain)} flops")
                    break
                if link == "out":
                    break
                if link in chained or link in chain:
                    fail(f"chain {index} meets {link} a second time")
                    break
                chain.append(link)
                net = pin_net.get((link, "QN"))
            if not chain:
                fail(f"chain {index} holds no flop")
                continue
            clocks = {clock_of(flop) for flop in chain}
            if clocks != {domain}:
                fail(f"chain {index} runs on {sorted(str(c) for c in clocks)}, not {domain} alone")
            if re.search(r"\.stage1\$", chain[-1]):
                fail(f"chain {index} ends on the synchronizer stage {chain[-1]}")
            chained.update(chain)
            lengths[domain].append(len(chain))
    for domain, counts in lengths.items():
        print(f"{domain}: {len(counts)} chains of {min(counts)} to {max(counts)} flops")
        if len(counts) != CHAINS[domain]:
            fail(f"{domain} has {len(counts)} chains, not {CHAINS[domain]}")
        if max(counts) - min(counts) > max(2, 0.02 * max(counts)):
            fail(f"{domain} chains are unbalanced: {min(counts)} to {max(counts)} flops")
    # Spare flops stay out of the chains, with scan data and enable on their island's tie. A patch that uses
    # one gives it a clock and data, and its scan coverage is the patch's to list.
    def tied(flop, pin):
        net = pin_net.get((flop, pin))
        return net is not None and any(design.components.get(inst, ("",))[0].startswith("TIELO")
                                       for inst, _ in design.nets[net] if inst != "PIN")

    spares = {flop for flop in flops - chained
              if re.match(r"spare_\d+_sdff_\d+$", flop) and tied(flop, "SI") and tied(flop, "SE")}
    if spares:
        used = sorted(flop for flop in spares if not tied(flop, "CLK"))
        print(f"{len(spares)} spare flops outside the chains, {len(used)} of them clocked by a patch"
              + (f": {', '.join(used)}" if used else ""))
    if chained | spares != flops:
        fail(f"{len(flops - chained - spares)} scan flops are on no chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--layers", default="flow/routing_layers.tcl", help="the flow's routing layer settings")
    args = parser.parse_args()

    failures = []
    design = read_def(args.def_file)
    if design.die is None or not design.components:
        failures.append(f"{args.def_file} has no die or no components")
    else:
        check(design, read_lef_sizes(args.lef), args.layers, failures)
    for failure in failures:
        print("FAIL", failure)
    print("floorplan check:", "FAIL" if failures else "PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
