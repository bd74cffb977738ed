#!/usr/bin/env python3
"""Compare the port timing of the hand-off constraints with that of the flow's own."""

import argparse
import sys


def read_report(path):
    figures = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if len(words) != 4 or words[0] not in ("on", "off") or words[1] not in ("setup", "hold"):
                raise SystemExit(f"FAIL {path} line {number} does not parse: {line.rstrip()}")
            crpr, check, item, value = words
            if value != "none":
                try:
                    value = float(value)
                except ValueError:
                    raise SystemExit(f"FAIL {path} line {number} has no slack: {line.rstrip()}")
            figures[(crpr, check, item)] = value
    if not figures:
        raise SystemExit(f"FAIL {path} holds no figures")
    return figures


def show(value):
    return f"{value:10.3f}" if value != "none" else f"{'none':>10}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="report under the flow's constraints")
    parser.add_argument("handoff", help="report under the hand-off constraints")
    parser.add_argument("--tolerance", type=float, default=0.1, help="ps")
    args = parser.parse_args()

    flow = read_report(args.flow)
    handoff = read_report(args.handoff)
    failures = []
    for key in sorted(set(flow) ^ set(handoff)):
        failures.append(f"{' '.join(key)} is in one report only")

    # Without pessimism removal the two must agree. With it, the hand-off may read lower on an output,
    # never higher.
    print(f"{'':18} {'with pessimism removal':^30}   {'without pessimism removal':^30}")
    print(f"{'check':6} {'item':11} {'flow':>10} {'hand-off':>10} {'diff':>8}   "
          f"{'flow':>10} {'hand-off':>10} {'diff':>8}")
    items = sorted({key[1:] for key in flow if key in handoff}, key=lambda key: (key[0] != "setup", key[1]))
    for check, item in items:
        columns = []
        for crpr in ("on", "off"):
            key = (crpr, check, item)
            if key not in flow or key not in handoff:
                columns.append(f"{'':10} {'':10} {'':8}")
                continue
            ours, theirs = flow[key], handoff[key]
            if "none" in (ours, theirs):
                if ours != theirs:
                    failures.append(f"{crpr} {check} {item}: flow {ours}, hand-off {theirs}")
                columns.append(f"{show(ours)} {show(theirs)} {'':8}")
                continue
            difference = theirs - ours
            if crpr == "off" and abs(difference) > args.tolerance:
                failures.append(f"{check} {item} without pessimism removal: hand-off {theirs:.3f} ps against "
                                f"{ours:.3f} ps, {difference:+.3f} ps")
            if crpr == "on" and difference > args.tolerance:
                failures.append(f"{check} {item}: hand-off {theirs:.3f} ps is above the flow's {ours:.3f} ps")
            columns.append(f"{show(ours)} {show(theirs)} {difference:+8.3f}")
        print(f"{check:6} {item:11} {columns[0]}   {columns[1]}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS every figure within {args.tolerance} ps without pessimism removal, none higher with it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
