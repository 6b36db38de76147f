#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    # Cells come from the GDS files, so the DEF reader leaves them as empty
    # ghost cells, which the GDS reader then fills by name.
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    placed = {layout.cell(index).name for index in top.each_child_cell()}

    # A hardened block's GDS holds its own copies of the kit's cells. Each
    # cell is filled once, from the first file that has it, so that no cell
    # gets its shapes twice.
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for gds in args.gds:
        layout.read(gds, gds_options)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for name in sorted(placed):
        cell = layout.cell(name)
        if cell.is_ghost_cell() or cell.bbox().empty():
            if allowed and allowed.fullmatch(name):
                continue
            missing.append(name)
    if missing:
        sys.exit(f"no layout for {len(missing)} placed cells: {' '.join(missing[:20])}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"{args.out}: {top.name}, {len(placed)} cell types, bbox {top.dbbox()}")


if __name__ == "__main__":
    main()
