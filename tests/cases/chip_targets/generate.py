#!/usr/bin/env python3
"""Write four copies of the final partition, each breaking one chip target.

slvt.v has every third standard cell swapped to its SLVT twin (33% of
cells). hold.v has 6,000 more BUFx4 hold buffers, about 700 um2, a sixth
of the partition's cell area. utilization.def has one more 256x128 SRAM
(1,404 um2), which takes the partition from about 52% to 57%. spares.v
has every spare cell taken out.
"""

import argparse
import pathlib
import re

INSTANCE = re.compile(r"^(\s+)([A-Za-z_][\w$]*_ASAP7_75t_)(R|L)(\s+\S+\s*\()", re.M)
SPARE = re.compile(r"^\s+\w+\s+spare_\S+\s*\(.*?\);\n", re.M | re.S)
HOLD_BUFFERS = 6000


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    netlist = pathlib.Path(args.netlist).read_text()

    count = 0

    def swap(match):
        nonlocal count
        count += 1
        vt = "SL" if count % 3 == 0 else match.group(3)
        return match.group(1) + match.group(2) + vt + match.group(4)

    (args.out / "slvt.v").write_text(INSTANCE.sub(swap, netlist))

    close = netlist.rindex("endmodule")
    extra = "".join(f"  BUFx4_ASAP7_75t_R hold{900000 + index} ();\n" for index in range(HOLD_BUFFERS))
    (args.out / "hold.v").write_text(netlist[:close] + extra + netlist[close:])

    without_spares, removed = SPARE.subn("", netlist)
    if removed == 0:
        raise SystemExit(f"{args.netlist}: no spare cells")
    (args.out / "spares.v").write_text(without_spares)

    layout = pathlib.Path(args.layout).read_text()
    count_line = re.search(r"^COMPONENTS (\d+) ;", layout, re.M)
    components = int(count_line.group(1)) + 1
    sram = "    - u_case_extra fakeram_256x128 + PLACED ( 1080 1080 ) N ;\n"
    layout = layout[:count_line.start()] + f"COMPONENTS {components} ;\n" + sram + layout[count_line.end() + 1:]
    (args.out / "utilization.def").write_text(layout)
    print(f"{args.out}: slvt.v, hold.v, utilization.def, spares.v")


if __name__ == "__main__":
    main()
