#!/usr/bin/env python3
"""Clock pin polarity of a flat gate-level netlist."""

import argparse
import re
import sys

# ASAP7 cell families by name
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
RISING_FLOP = re.compile(r"^(SDFH|DFFH|ASYNC_DFFH)")
FALLING_FLOP = re.compile(r"^(SDFL|DFFL)")
MACRO = re.compile(r"^fakeram")
TIE = re.compile(r"^TIE")
SPARE = re.compile(r"^\\?spare_\d+_")

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out", "H", "L"}
CLOCK_PINS = {"CLK", "clk"}

INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(")
ASSIGN = re.compile(r"^assign\s+(.+?)\s*=\s*(.+)$", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire)\b(.*)$", re.S)


def split_nets(text):
    """Net names of one connection, a concatenation expanded in order."""
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    return [re.sub(r"\s+", "", part) for part in text.split(",") if part.strip()]


def pin_connections(body):
    """(pin, text) of every named connection in an instance body."""
    pins = []
    for match in PIN.finditer(body):
        depth = 1
        index = match.end()
        while depth:
            if index >= len(body):
                raise ValueError("unbalanced parentheses")
            depth += {"(": 1, ")": -1}.get(body[index], 0)
            index += 1
        pins.append((match.group(1), body[match.end():index - 1]))
    return pins


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = text.find("module ")
    header_end = text.find(";", module)
    if module < 0 or header_end < 0:
        raise ValueError("no module header")
    inputs = set()
    drivers = {}
    sinks = []
    cells = 0
    for statement in text[header_end + 1:].split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            if declaration.group(1) == "input":
                for name in declaration.group(2).replace("\n", " ").split(","):
                    name = name.strip().split()[-1] if name.strip() else ""
                    if name:
                        inputs.add(name)
            continue
        assign = ASSIGN.match(statement)
        if assign:
            for target, source in zip(split_nets(assign.group(1)), split_nets(assign.group(2))):
                drivers[target] = ("assign", source)
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise ValueError(f"unparsed statement: {statement[:80]}")
        cell, name, body = instance.groups()
        cells += 1
        pins = dict(pin_connections(body))
        for pin, connection in pins.items():
            if pin in OUTPUT_PINS:
                for net in split_nets(connection):
                    drivers[net] = ("cell", cell, name, pins)
        for pin in CLOCK_PINS & pins.keys():
            sinks.append((cell, name, pin, split_nets(pins[pin])[0]))
    return inputs, drivers, sinks, cells


def trace(net, clocks, inputs, drivers, cache):
    """(clock port, inversions) that drive a net, or (None, reason)."""
    path = []
    inversions = 0
    while True:
        if net in cache:
            port, found = cache[net]
            result = (port, found if port is None else found + inversions)
            break
        if net in clocks:
            result = (net, inversions)
            break
        if net in inputs:
            result = (None, f"input {net}, which is not a clock")
            break
        driver = drivers.get(net)
        if driver is None:
            result = (None, f"net {net} has no driver")
            break
        path.append((net, inversions))
        if driver[0] == "assign":
            net = driver[1]
            continue
        _, cell, name, pins = driver
        if BUFFER.match(cell):
            net = split_nets(pins["A"])[0]
        elif INVERTER.match(cell):
            net = split_nets(pins["A"])[0]
            inversions += 1
        elif CLOCK_GATE.match(cell):
            net = split_nets(pins["CLK"])[0]
        elif TIE.match(cell):
            result = (None, f"tie cell {name}")
            break
        else:
            result = (None, f"{cell} {name}, which is not a buffer, inverter or clock gate")
            break
        if len(path) > 1000:
            result = (None, f"a loop through {net}")
            break
    for step_net, step_inversions in path:
        port, found = result
        cache[step_net] = (port, found - step_inversions if port is not None else found)
    return result


def wanted_inversions(cell):
    if RISING_FLOP.match(cell) or CLOCK_GATE.match(cell) or MACRO.match(cell):
        return 0
    if FALLING_FLOP.match(cell):
        return 1
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--clock", action="append", required=True,
                        help="clock input port, once for each")
    arguments = parser.parse_args()

    try:
        inputs, drivers, sinks, cells = read_netlist(arguments.netlist)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read {arguments.netlist}: {error}")
        return 1
    missing = [clock for clock in arguments.clock if clock not in inputs]
    if missing or not sinks:
        print(f"FAIL {arguments.netlist}: clock ports {missing or 'found'}, {len(sinks)} clock pins")
        return 1

    cache = {}
    failures = []
    counts = {}
    for cell, name, pin, net in sinks:
        wanted = wanted_inversions(cell)
        port, found = trace(net, set(arguments.clock), inputs, drivers, cache)
        if wanted is None:
            failures.append(f"{name} ({cell}) has a clock pin of unknown polarity")
        elif port is None and SPARE.match(name) and found.startswith("tie cell"):
            counts[("tied", "spare flop")] = counts.get(("tied", "spare flop"), 0) + 1
        elif port is None:
            failures.append(f"{name}.{pin} ({cell}) is reached from {found}")
        elif found % 2 != wanted:
            failures.append(f"{name}.{pin} ({cell}) sees {port} through {found} inversions")
        else:
            key = (port, "gate" if CLOCK_GATE.match(cell) else "macro" if MACRO.match(cell)
                   else "register")
            counts[key] = counts.get(key, 0) + 1

    print(f"{arguments.netlist}: {cells} cells, {len(sinks)} clock pins")
    for (port, kind), count in sorted(counts.items()):
        if port == "tied":
            print(f"  {'none':<10} {'spare':<9} {count:>6} unused spare flops, clock pin tied low")
        else:
            print(f"  {port:<10} {kind:<9} {count:>6} with the port's polarity")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("PASS every clock pin sees its port's edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
