#!/usr/bin/env python3
"""The patched DEF with the routed wiring of its changed nets taken from the patch's routing session.

Only the NETS entries of the listed nets are replaced; every other line stays as the patched DEF has it.
"""

import argparse
import sys


def net_entries(lines):
    """Start and end line (exclusive) of each entry of the NETS section, by net name."""
    entries = {}
    inside = False
    start = name = None
    for index, line in enumerate(lines):
        words = line.split()
        if not inside:
            if words[:1] == ["NETS"]:
                inside = True
            continue
        if words[:2] == ["END", "NETS"]:
            break
        if start is None and words[:1] == ["-"]:
            start, name = index, words[1]
        if start is not None and line.rstrip().endswith(";"):
            entries[name] = (start, index + 1)
            start = name = None
    if not inside:
        raise ValueError("no NETS section")
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        patched = open(arguments.patched).read().splitlines(keepends=True)
        routed = open(arguments.routed).read().splitlines(keepends=True)
        names = [line.strip() for line in open(arguments.nets) if line.strip()]
        patched_entries = net_entries(patched)
        routed_entries = net_entries(routed)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    replacements = {}
    failures = []
    for name in names:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        key = name if name in patched_entries else escaped
        if key not in patched_entries:
            failures.append(f"{name} is not in {arguments.patched}")
            continue
        if key not in routed_entries:
            failures.append(f"{name} is not in {arguments.routed}")
            continue
        start, end = routed_entries[key]
        entry = routed[start:end]
        if not any("ROUTED" in line for line in entry):
            failures.append(f"{name} has no routing in {arguments.routed}")
            continue
        replacements[patched_entries[key][0]] = (patched_entries[key][1], entry)
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    output = []
    index = 0
    while index < len(patched):
        if index in replacements:
            end, entry = replacements[index]
            output.extend(entry)
            index = end
        else:
            output.append(patched[index])
            index += 1
    with open(arguments.out, "w") as out:
        out.writelines(output)
    print(f"{arguments.out}: {len(replacements)} nets spliced from {arguments.routed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
