#!/usr/bin/env python3
"""Mark the spare cells that a metal-only change uses in the spare list of the hand-off."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from used_spares import is_wired, list_faults, pin_nets, read_used_spares  # noqa: E402

STATEMENT = re.compile(r"^\s*(\w+)\s+\\?(spare_\d+_\S*)\s*\((.*?)\)\s*;\s*$", re.M | re.S)


def netlist_spares(path):
    """Master and pin statement of every spare cell in the netlist."""
    with open(path) as netlist:
        text = netlist.read()
    return {name: (master, statement) for master, name, statement in STATEMENT.findall(text)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--spares", required=True, help="spare list of the layout")
    parser.add_argument("--used", required=True, help="spares that the change uses, INSTANCE MASTER ROLE a line")
    parser.add_argument("--netlist", required=True, help="netlist written from the same layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        used = read_used_spares(args.used)
    except (OSError, ValueError) as error:
        sys.exit(f"SPARES FAIL {args.level}: {error}")
    if not used:
        sys.exit(f"SPARES FAIL {args.level}: {args.used} lists no spare")

    cells = netlist_spares(args.netlist)
    if not cells:
        sys.exit(f"SPARES FAIL {args.level}: no spare cells in {args.netlist}")
    faults = list_faults(used, {name: master for name, (master, _) in cells.items()})
    wired = [name for name, (master, statement) in cells.items() if is_wired(name, master, pin_nets(statement))]
    faults += [f"spare {name} is wired into the logic but not in {args.used}" for name in wired if name not in used]
    faults += [f"used spare {name} ({used[name][1]}) is still tied off" for name in used
               if name in cells and name not in wired]

    # marked list
    lines = []
    listed = set()
    with open(args.spares) as spares:
        for line in spares:
            line = line.rstrip("\n")
            if line.startswith("#"):
                lines.append(line + " use" if line.startswith("# instance") else line)
                continue
            name = line.split()[0]
            listed.add(name)
            role = used[name][1] if name in used else "-"
            lines.append(f"{line:<130} {role}")
    faults += [f"used spare {name} is not in {args.spares}" for name in used if name not in listed]

    if faults:
        for fault in faults:
            print(f"SPARES FAIL {args.level}: {fault}")
        sys.exit(1)

    heading = [f"# use: what a used spare does in the change, from {args.used}, or - for a free spare"]
    with open(args.out, "w") as out:
        out.write("\n".join(heading + lines) + "\n")
    print(f"SPARES PASS {args.level}: {len(listed)} spares, {len(used)} used and marked, "
          f"every wired spare listed in {args.used}")


if __name__ == "__main__":
    main()
