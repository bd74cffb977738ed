#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the standard cells' own layouts, using KLayout's LEF/DEF reader."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, for the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="GDS files of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology file gives the layer map, with pins on datatype 251. Its own LEF paths are relative
    # to wherever KLayout was started, so the LEF files are named here in full, or the vias go missing.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")

    # The DEF reader draws each cell from its LEF abstract. Those drawings are emptied so that the
    # cells' own layouts fill them, except the vias that the DEF's wiring instantiates.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # Only the design's own tree is kept, so the libraries' unused cells stay out
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != args.top]
    missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    for name in empty:
        print(f"{name}: no layout" + (", allowed" if name not in missing else ""))
    if missing:
        sys.exit(f"{len(missing)} cells have no layout: {', '.join(missing[:10])}")

    # Without the write time in the library and cell headers, the same layout gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    result.write(args.out, options)
    print(f"wrote {args.out} with {result.cells()} cells")


if __name__ == "__main__":
    main()
