#!/usr/bin/env python3
"""Cell count, area and threshold-voltage mix of a flat netlist or a DEF; exits 1 above the SLVT limit."""

import argparse
import collections
import gzip
import re
import sys

VT_SUFFIX = {"_L": "LVT", "_R": "RVT", "_SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def netlist_cells(path):
    cells = []
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[\w$\[\]]+)\s*\(")
    with open(path) as text:
        for line in text:
            found = statement.match(line)
            if found and found.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                cells.append((found.group(1), found.group(2).lstrip("\\")))
    return cells


def def_cells(path):
    cells = []
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if found:
                    cells.append((found.group(2), found.group(1).replace("\\", "")))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="flat Verilog netlist or DEF")
    parser.add_argument("libs", nargs="+", help="Liberty files, for the areas")
    parser.add_argument("--slvt-limit", type=float, default=28.0, help="largest SLVT share of standard cells, in %%")
    args = parser.parse_args()

    areas = liberty_areas(args.libs)
    cells = def_cells(args.design) if args.design.endswith(".def") else netlist_cells(args.design)
    if not cells:
        sys.exit(f"no cells found in {args.design}")

    count = collections.Counter()
    area = collections.Counter()
    missing = set()
    for master, _ in cells:
        if PHYSICAL.match(master):
            count["physical"] += 1
            continue
        if master not in areas:
            missing.add(master)
            continue
        suffix = re.search(r"(_L|_R|_SL)$", master)
        if master.startswith("fakeram"):
            kind = "macro"
        else:
            kind = VT_SUFFIX[suffix.group(1)] if suffix else "other"
        count[kind] += 1
        area[kind] += areas[master]
        if re.match(r"^(DFF|SDF)", master):
            count["flops"] += 1
            area["flops"] += areas[master]
        if master.startswith("ICG"):
            count["clock gates"] += 1
    if missing:
        sys.exit("no Liberty area for: " + " ".join(sorted(missing)))

    logic = sum(count[vt] for vt in VT_SUFFIX.values())
    logic_area = sum(area[vt] for vt in VT_SUFFIX.values())
    print(f"{'group':<14}{'cells':>9}{'area um2':>12}")
    for kind in ("LVT", "RVT", "SLVT", "other", "flops", "clock gates", "physical", "macro"):
        print(f"{kind:<14}{count[kind]:>9}{area[kind]:>12.1f}")
    print(f"{'standard':<14}{logic:>9}{logic_area:>12.1f}")
    share = 100.0 * count["SLVT"] / logic if logic else 0.0
    print(f"SLVT share {share:.1f} % of standard cells (limit {args.slvt_limit:.0f} %)")
    if share > args.slvt_limit:
        sys.exit(f"SLVT share {share:.1f} % is over the limit")


if __name__ == "__main__":
    main()
