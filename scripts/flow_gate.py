#!/usr/bin/env python3
"""Fail CI on a flow result that signoff/pending does not list."""

import argparse
import re
import sys

# Keys of the project's own rows in signoff/pending, one for each kind of miss
KEYS = {
    "setup": "flow_setup_slack",
    "hold": "flow_hold_slack",
    "overflow": "flow_route_overflow",
    "router": "flow_router_violations",
    "unrouted": "flow_unrouted_nets",
}


def pending_keys(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def read_stage_report(path):
    figures = {}
    corner_line = re.compile(
        r"^(\w+) setup WNS (-?[\d.]+) ps TNS (-?[\d.]+) ps, hold WNS (-?[\d.]+) ps TNS (-?[\d.]+) ps$")
    with open(path) as report:
        for line in report:
            line = line.strip()
            if not line or line.startswith("stage ") or line.startswith("cells "):
                continue
            match = corner_line.match(line)
            if match:
                corner = match.group(1)
                figures[f"{corner} setup"] = float(match.group(2))
                figures[f"{corner} hold"] = float(match.group(4))
                continue
            match = re.match(r"^router violations (\d+)$", line)
            if match:
                figures["router"] = int(match.group(1))
                continue
            match = re.match(r"^unrouted nets (\d+)$", line)
            if match:
                figures["unrouted"] = int(match.group(1))
                continue
            raise SystemExit(f"flow gate: unparsed line in {path}: {line}")
    if not any(key.endswith("setup") for key in figures):
        raise SystemExit(f"flow gate: no slack lines in {path}")
    return figures


def read_overflow(path):
    with open(path) as report:
        text = report.read()
    match = re.search(r"^(\d+) overflowing gcells, worst overflow (\d+), total (\d+)$", text, re.M)
    if not match:
        raise SystemExit(f"flow gate: no overflow line in {path}")
    return int(match.group(3))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage-report", required=True)
    parser.add_argument("--overflow-report", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--require-routed", action="store_true")
    arguments = parser.parse_args()

    figures = read_stage_report(arguments.stage_report)
    overflow = read_overflow(arguments.overflow_report)
    listed = pending_keys(arguments.pending)
    if arguments.require_routed:
        for key in ("router", "unrouted"):
            if key not in figures:
                raise SystemExit(f"flow gate: no {key} line in {arguments.stage_report}")

    misses = []
    for name, value in figures.items():
        kind = name.split()[-1] if " " in name else name
        bad = value < 0 if kind in ("setup", "hold") else value > 0
        if bad:
            misses.append((KEYS[kind], f"{name} {value}"))
    if overflow > 0:
        misses.append((KEYS["overflow"], f"global route overflow {overflow}"))

    failed = False
    for key, text in misses:
        state = "listed" if key in listed else "MISS"
        failed = failed or key not in listed
        print(f"{state:6} {key}: {text}")
    print("flow gate:", "FAIL" if failed else "PASS", f"({len(misses)} listed or missed, {len(figures) + 1} figures read)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
