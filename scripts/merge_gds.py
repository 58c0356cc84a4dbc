#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts; memories without a layout stay empty."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells'")
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # the technology file names its LEF relative to the DEF's folder, so the files are given here in full;
    # every LEF macro is drawn, else the memories come out as ghost cells, which are not written
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.layout, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.layout} has no cell {args.top}")

    # memories without a layout are left empty, not drawn as their LEF pins. Sign-off then takes them as
    # black boxes, as in the stock flow. Drawn as metal, their own M4 supply pins, which end 24 nm short
    # of the signal pins on the same track, break the M4 spacing and width rules at every memory's pin edge
    empty = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        cell.clear()
        if empty and empty.fullmatch(cell.name):
            print(f"{cell.name}: no layout")

    for path in args.gds:
        layout.read(path)

    streamed = db.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(args.top).copy_tree(top)

    errors = 0
    for cell in streamed.each_cell():
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"ERROR {cell.name} is placed nowhere")
            errors += 1
        if cell.is_empty() and not (empty and empty.fullmatch(cell.name)):
            print(f"ERROR {cell.name} has no layout")
            errors += 1
    if errors:
        sys.exit(f"{errors} errors, no GDS written")

    streamed.write(args.out)
    print(f"wrote {args.out}: {streamed.cells()} cells")


if __name__ == "__main__":
    main()
