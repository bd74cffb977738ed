#!/usr/bin/env python3
"""Compare the port timing of the block's views in a top-level context with the block's own."""

import argparse
import sys

GROUPS = ("points", "map", "sums", "ring", "resets", "scan")
ITEMS = [f"{group}_{side}" for group in GROUPS for side in ("in", "out")]
KEYS = [(crpr, check, item) for crpr in ("on", "off") for check in ("setup", "hold") for item in ITEMS]

# The tolerance in ps. The views give the clock at the outside registers only as their clock pins' min and
# max clock tree paths, which lay up to 8.2 ps from the early and late arrival at the register nearest the
# mean, where the budgets count from. With that offset taken out, the arcs agreed with the block's own timing
# within 2 ps. Outside the resets, no port group of either design differed by more than 8.3 ps at SS or FF.
TOLERANCE = 10.0


def read_report(path, allowed_extra):
    figures = {}
    try:
        report = open(path)
    except OSError as error:
        raise SystemExit(f"FAIL {path} cannot be read: {error.strerror}")
    with report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if len(words) != 4 or words[0] not in ("on", "off") or words[1] not in ("setup", "hold"):
                raise SystemExit(f"FAIL {path} line {number} does not parse: {line.rstrip()}")
            crpr, check, item, value = words
            if item not in ITEMS and item not in allowed_extra:
                raise SystemExit(f"FAIL {path} line {number} names no port group: {line.rstrip()}")
            if value != "none":
                try:
                    value = float(value)
                except ValueError:
                    raise SystemExit(f"FAIL {path} line {number} has no slack: {line.rstrip()}")
            if (crpr, check, item) in figures:
                raise SystemExit(f"FAIL {path} line {number} repeats {crpr} {check} {item}")
            figures[(crpr, check, item)] = value
    missing = [" ".join(key) for key in KEYS if key not in figures]
    if missing:
        raise SystemExit(f"FAIL {path} lacks {len(missing)} figures, first {missing[0]}")
    return figures


def show(value):
    return f"{value:10.3f}" if value != "none" else f"{'none':>10}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("block", help="port timing of the routed block under its own constraints")
    parser.add_argument("context", help="port timing of the views in the top-level context")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE, help="ps")
    args = parser.parse_args()

    block = read_report(args.block, ("design",))
    context = read_report(args.context, ())
    failures = []

    # Without pessimism removal every figure must agree. With it, the block's outputs take credit for the
    # clock path that the launching register shares with the reference register, which the views cannot
    # know, so an output may read lower in the context but never higher.
    print(f"{'':18} {'with pessimism removal':^30}   {'without pessimism removal':^30}")
    print(f"{'check':6} {'group':11} {'block':>10} {'context':>10} {'diff':>8}   "
          f"{'block':>10} {'context':>10} {'diff':>8}")
    for check in ("setup", "hold"):
        for item in ITEMS:
            columns = []
            for crpr in ("on", "off"):
                ours, theirs = block[(crpr, check, item)], context[(crpr, check, item)]
                if "none" in (ours, theirs):
                    if ours != theirs:
                        failures.append(f"{check} {item} {crpr}: block {ours}, context {theirs}")
                    columns.append(f"{show(ours)} {show(theirs)} {'':8}")
                    continue
                difference = theirs - ours
                output = item.endswith("_out")
                if crpr == "off" or not output:
                    if abs(difference) > args.tolerance:
                        failures.append(f"{check} {item} {crpr}: context {theirs:.3f} ps against block "
                                        f"{ours:.3f} ps, {difference:+.3f} ps")
                elif difference > args.tolerance:
                    failures.append(f"{check} {item} {crpr}: context {theirs:.3f} ps is above the block's "
                                    f"{ours:.3f} ps")
                columns.append(f"{show(ours)} {show(theirs)} {difference:+8.3f}")
            print(f"{check:6} {item:11} {columns[0]}   {columns[1]}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS every port group within {args.tolerance} ps of the block's own")
    return 0


if __name__ == "__main__":
    sys.exit(main())
