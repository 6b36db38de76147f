#!/usr/bin/env python3
"""Copy the top netlist with a chain of buffers in front of u_part3's core clock pin.

Twelve BUFx2 stages add about 200 ps at the slow corner to every register
of that copy, which the flat timing check must fail on skew and on hold.
"""

import argparse
import re

STAGES = 12
CELL = "BUFx2_ASAP7_75t_R"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--instance", default="u_part3")
    args = parser.parse_args()

    text = open(args.netlist).read()
    start = re.search(r"^\s*refs_part\s+" + re.escape(args.instance) + r"\s*\(", text, re.M)
    if not start:
        raise SystemExit(f"{args.netlist}: no refs_part {args.instance}")
    end = text.index(");", start.end())
    block = text[start.end():end]
    pin = re.search(r"\.core_clk\((\\\S+ |[^)\s]+)\)", block)
    if not pin:
        raise SystemExit(f"{args.instance} has no core_clk connection")
    source = pin.group(1).strip()

    nets = [f"case_clock_delay_{stage}" for stage in range(STAGES)]
    block = block[:pin.start()] + f".core_clk({nets[-1]})" + block[pin.end():]
    chain = [f"  wire {net};" for net in nets]
    for stage, net in enumerate(nets):
        driver = source if stage == 0 else nets[stage - 1]
        if driver.startswith("\\"):
            driver += " "
        chain.append(f"  {CELL} case_clock_delay_buffer_{stage} (.A({driver}), .Y({net}));")
    body = text[:start.end()] + block + text[end:]
    close = body.rindex("endmodule")
    body = body[:close] + "\n".join(chain) + "\n" + body[close:]
    with open(args.out, "w") as out:
        out.write(body)
    print(f"{args.out}: {STAGES} x {CELL} between {source} and {args.instance}/core_clk")


if __name__ == "__main__":
    main()
