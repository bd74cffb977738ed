#!/usr/bin/env python3
"""Copy an RTL module with every clock_gate instance turned into a clock enable, for formal tools."""

import re
import sys

GATE = re.compile(
    r"clock_gate\s+(\w+)\s*\(\s*"
    r"\.clk\((\w+)\),\s*"
    r"\.enable\(([^;]*?)\),\s*"
    r"\.test_enable\((\w+)\),\s*"
    r"\.gated_clk\((\w+)\)\s*\);")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gate_enables.py RTL.v OUT.v")
    source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    gates = GATE.findall(text)
    if not gates:
        sys.exit(f"gate_enables: no clock_gate instance in {source}")
    text = GATE.sub("", text)
    if re.search(r"\bclock_gate\s+\w+\s*\(", text):
        sys.exit(f"gate_enables: a clock_gate instance in {source} has another port order")

    # The latch in the gate opens while the clock is low and the enables come from
    # registers of the same clock, so each gated block acts as an enabled one.
    for name, clock, enable, test_enable, gated_clock in gates:
        header = re.compile(r"always\s*@\(\s*posedge\s+" + gated_clock + r"\s*\)")
        text, count = header.subn(f"always @(posedge {clock}) if (({enable.strip()}) | {test_enable})", text)
        if count == 0:
            sys.exit(f"gate_enables: {name} clocks no always block")
        declaration = re.compile(r"^\s*wire\s+" + gated_clock + r"\s*;\s*$", re.M)
        text = declaration.sub("", text)
        if re.search(r"\b" + gated_clock + r"\b", text):
            sys.exit(f"gate_enables: {gated_clock} of {name} has a reader other than an always block")

    with open(target, "w") as handle:
        handle.write(text)
    print(f"gate_enables: {len(gates)} clock gates of {source} turned into enables")


if __name__ == "__main__":
    main()
