#!/usr/bin/env python3
"""Check that a top's GDS holds a block's own GDS, cell by cell, at its placements."""

import argparse
import sys

import klayout.db as db


def cell_signature(layout, cell):
    """Shape and instance counts of one cell, with a sum of their hashes that
    does not depend on the order in which the file lists them."""
    signature = {}
    for layer in layout.layer_indexes():
        shapes = cell.shapes(layer)
        if shapes.is_empty():
            continue
        info = layout.get_info(layer)
        total = 0
        for shape in shapes.each():
            total = (total + hash(shape.to_s())) % (1 << 64)
        signature[(info.layer, info.datatype)] = (shapes.size(), total)
    instances = 0
    total = 0
    for instance in cell.each_inst():
        instances += 1
        child = layout.cell(instance.cell_index).name
        key = f"{child} {instance.cplx_trans} {instance.a} {instance.b} {instance.na} {instance.nb}"
        total = (total + hash(key)) % (1 << 64)
    signature["instances"] = (instances, total)
    return signature


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="GDS of the top")
    parser.add_argument("--part", required=True, help="GDS of the block")
    parser.add_argument("--cell", required=True, help="the block's cell name")
    parser.add_argument("--placements", type=int, required=True, help="placements of the block in the top cell")
    args = parser.parse_args()

    top = db.Layout()
    top.read(args.top)
    part = db.Layout()
    part.read(args.part)

    faults = []
    if abs(top.dbu - part.dbu) > 1e-12:
        faults.append(f"database units differ: {top.dbu} in the top, {part.dbu} in the block")
    part_cell = part.cell(args.cell)
    top_cell = top.cell(args.cell)
    if part_cell is None or top_cell is None:
        sys.exit(f"GDS FAIL: no cell {args.cell} in {'the block' if part_cell is None else 'the top'}")

    placements = sum(1 for instance in top.top_cell().each_inst()
                     if top.cell(instance.cell_index).name == args.cell)
    if placements != args.placements:
        faults.append(f"{placements} placements of {args.cell} in {top.top_cell().name}, expected {args.placements}")

    # The block's cell and every cell below it, compared by name
    names = [part.cell(index).name for index in part_cell.called_cells()] + [args.cell]
    compared = 0
    for name in sorted(names):
        other = top.cell(name)
        if other is None:
            faults.append(f"cell {name} of the block is missing in the top")
            continue
        mine = cell_signature(part, part.cell(name))
        theirs = cell_signature(top, other)
        compared += 1
        if mine != theirs:
            layers = sorted(str(key) for key in set(mine) | set(theirs) if mine.get(key) != theirs.get(key))
            faults.append(f"cell {name} differs on {', '.join(layers[:6])}")
    if not faults and part_cell.bbox() != top_cell.bbox():
        faults.append(f"{args.cell} spans {top_cell.dbbox()} in the top and {part_cell.dbbox()} alone")

    if faults:
        for fault in faults[:20]:
            print(f"GDS FAIL: {fault}")
        sys.exit(1)
    print(f"GDS PASS: {args.top} holds {args.cell} at {placements} placements, "
          f"{compared} cells equal to {args.part}")


if __name__ == "__main__":
    main()
