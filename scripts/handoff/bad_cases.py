#!/usr/bin/env python3
"""Faulty copies of hand-off files, each of which one check of make handoff must fail."""

import argparse
import re
import sys


def sdc_cases(sdc, out):
    with open(sdc) as source:
        text = source.read()

    # a constraint file that reads the sign-off installation's SDC procedures
    with open(f"{out}/sourced.sdc", "w") as case:
        case.write(text + "source /opt/signoff/sdc.tcl\n")

    # a budget reference on a register that the netlist does not have
    reference = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", text)
    if not reference:
        sys.exit(f"bad_cases: no reference pin in {sdc}")
    with open(f"{out}/missing_pin.sdc", "w") as case:
        case.write(text.replace(reference.group(1), "u_missing.reference_q/CLK"))

    # one exception left out
    lines = text.splitlines(keepends=True)
    dropped = [index for index, line in enumerate(lines) if line.startswith("set_false_path -hold")]
    if not dropped:
        sys.exit(f"bad_cases: no hold exception in {sdc}")
    del lines[dropped[0]]
    with open(f"{out}/dropped.sdc", "w") as case:
        case.writelines(lines)


def lef_case(lef, out):
    with open(lef) as source:
        text = source.read()
    renamed, count = re.subn(r"\b(PIN|END) cs_last\b", r"\1 cs_end", text)
    if count != 2:
        sys.exit(f"bad_cases: no pin cs_last in {lef}")
    with open(f"{out}/renamed.lef", "w") as case:
        case.write(renamed)


def moved_case(lef, out):
    with open(lef) as source:
        text = source.read()
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", pin.group(2)):
            continue
        rect = re.search(r"RECT\s+([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", pin.group(2))
        if rect:
            break
    else:
        sys.exit(f"bad_cases: no signal pin with a shape in {lef}")

    # one pin shape 0.144 um along the x axis
    x0, y0, x1, y1 = (float(value) for value in rect.groups())
    moved = f"RECT {x0 + 0.144:.3f} {y0:.3f} {x1 + 0.144:.3f} {y1:.3f}"
    start = pin.start(2) + rect.start()
    print(f"bad_cases: moved pin {pin.group(1)} from {rect.group(0)} to {moved}")
    with open(f"{out}/moved.lef", "w") as case:
        case.write(text[:start] + moved + text[start + len(rect.group(0)):])


def unlisted_case(used, out):
    with open(used) as source:
        lines = source.readlines()
    entries = [index for index, line in enumerate(lines) if line.split("#", 1)[0].strip()]
    if not entries:
        sys.exit(f"bad_cases: no used spare in {used}")
    print(f"bad_cases: left {lines[entries[0]].split()[0]} off the used spares")
    del lines[entries[0]]
    with open(f"{out}/unlisted.txt", "w") as case:
        case.writelines(lines)


def gds_case(gds, cell_name, out):
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(cell_name)
    if cell is None:
        sys.exit(f"bad_cases: no cell {cell_name} in {gds}")
    for layer in layout.layer_indexes():
        shapes = cell.shapes(layer)
        if not shapes.is_empty():
            shape = next(iter(shapes.each()))
            print(f"bad_cases: removed {shape} on {layout.get_info(layer)} from {cell_name}")
            shapes.erase(shape)
            break
    else:
        sys.exit(f"bad_cases: {cell_name} has no shapes of its own")
    layout.write(f"{out}/edited.gds")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["sdc", "lef", "gds", "moved", "unlisted"])
    parser.add_argument("--source", required=True)
    parser.add_argument("--cell", default="refs_part")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.kind == "sdc":
        sdc_cases(args.source, args.out)
    elif args.kind == "lef":
        lef_case(args.source, args.out)
    elif args.kind == "moved":
        moved_case(args.source, args.out)
    elif args.kind == "unlisted":
        unlisted_case(args.source, args.out)
    else:
        gds_case(args.source, args.cell, args.out)


if __name__ == "__main__":
    main()
