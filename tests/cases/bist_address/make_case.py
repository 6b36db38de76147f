#!/usr/bin/env python3
"""Write a copy of the top's netlist in which one bit of the BIST failing address is stuck at 0."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "gate_faults"))
from make_fault import rewire


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bit", type=int, required=True, help="bit of the failing address, 0 to 7")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()

    # synthesis keeps the register's name and appends its cell type
    flops = re.findall(r"\\(u_bist\.status_addr\[%d\]\S*) " % args.bit, text)
    if len(flops) != 1:
        sys.exit(f"make_case: {len(flops)} flops named u_bist.status_addr[{args.bit}] in {args.netlist}")
    text, old = rewire(text, flops[0], "D", "1'b0")
    print(f"make_case: D of {flops[0]} tied to 0 (was {old})")

    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
