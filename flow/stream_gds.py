#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stream_gds.py   Final DEF streamed to GDS with the cell layouts
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--black-boxes", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, and a DEF read
    # from any other folder silently loses its vias. The LEFs are given here
    # by absolute path instead.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: no cell {args.top} in {args.def_file}")

    # Cells keep only what the cell layouts give them; vias stay as read
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # The top and the cells under it, without the libraries' unused cells
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    errors = 0
    black_boxes = re.compile(args.black_boxes) if args.black_boxes else None
    for cell in result.each_cell():
        if cell.name == args.top or not cell.is_empty():
            continue
        if black_boxes and black_boxes.fullmatch(cell.name):
            print(f"stream_gds: {cell.name} stays a black box")
        else:
            print(f"stream_gds: {cell.name} has no layout")
            errors += 1

    top_cell = result.cell(args.top)
    vias = sum(1 for inst in top_cell.each_inst() if inst.cell.name.startswith("VIA"))
    print(f"stream_gds: {vias} via instances in {args.top}")
    if vias == 0:
        print("stream_gds: the top cell has no vias")
        errors += 1

    result.write(args.out)
    print(f"stream_gds: wrote {args.out}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
