#!/usr/bin/env python3
"""Check that the hand-off views of one level describe the same block."""

import argparse
import re
import sys

SUPPLIES = {"VDD", "VSS"}
PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(", re.M)


def lef_view(path, level):
    with open(path) as lef:
        text = lef.read()
    macro = re.search(rf"^MACRO {re.escape(level)}\b(.*?)^END {re.escape(level)}\b", text, re.M | re.S)
    if not macro:
        sys.exit(f"VIEWS FAIL {level}: no macro {level} in {path}")
    ports = {}
    supplies = set()
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", macro.group(1), re.M | re.S):
        name, body = pin.groups()
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.add(name)
            continue
        direction = re.search(r"DIRECTION (\w+)", body)
        ports[name] = direction.group(1).lower() if direction else "none"
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(1))
    return ports, supplies, (float(size.group(1)), float(size.group(2))) if size else None


def liberty_view(path, level):
    with open(path) as lib:
        text = lib.read()
    if not re.search(rf'cell\s*\(\s*"?{re.escape(level)}"?\s*\)', text):
        sys.exit(f"VIEWS FAIL {level}: no cell {level} in {path}")
    ports = {}
    for pin in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text):
        ports[pin.group(1)] = pin.group(2)
    supplies = set(re.findall(r'pg_pin\s*\(\s*"?(\w+)"?\s*\)', text))
    return ports, supplies


def verilog_view(path, level):
    with open(path) as netlist:
        text = netlist.read()
    module = re.search(rf"^module {re.escape(level)}\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        sys.exit(f"VIEWS FAIL {level}: no module {level} in {path}")
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", module.group(1), re.M):
        direction, high, low, name = declaration.groups()
        if high is None:
            ports[name] = direction
        else:
            step = 1 if int(high) >= int(low) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{name}[{bit}]"] = direction
    supplies = {name for name in ports if name in SUPPLIES}
    for name in supplies:
        del ports[name]
    physical = len(PHYSICAL.findall(module.group(1)))
    return ports, supplies, physical


def pins_view(path):
    ports = {}
    die = None
    with open(path) as pins:
        for line in pins:
            match = re.match(r"^(north|south|east|west)\s+\d+\s+(\S+)\s+(\w+)\s", line)
            if match:
                ports[match.group(2)] = match.group(3)
            size = re.match(r"^die ([\d.]+) x ([\d.]+) um", line)
            if size:
                die = (float(size.group(1)), float(size.group(2)))
    return ports, die


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--netlist", required=True, help="without supplies and physical cells")
    parser.add_argument("--pg-netlist", required=True, help="with supplies and physical cells")
    parser.add_argument("--pins", required=True)
    args = parser.parse_args()

    faults = []
    reference, lef_supplies, size = lef_view(args.lef, args.level)
    if not reference:
        faults.append(f"{args.lef} has no signal pins")
    if lef_supplies != SUPPLIES:
        faults.append(f"{args.lef} has supply pins {sorted(lef_supplies)}")

    def compare(ports, source):
        for name in sorted(set(reference) - set(ports))[:5]:
            faults.append(f"{name} is in the LEF but not in {source}")
        for name in sorted(set(ports) - set(reference))[:5]:
            faults.append(f"{name} is in {source} but not in the LEF")
        for name in sorted(set(ports) & set(reference)):
            if ports[name] != reference[name]:
                faults.append(f"{name} is {reference[name]} in the LEF and {ports[name]} in {source}")
                break

    for lib in args.lib:
        ports, supplies = liberty_view(lib, args.level)
        compare(ports, lib)
        if supplies != SUPPLIES:
            faults.append(f"{lib} has supply pins {sorted(supplies)}")

    ports, supplies, physical = verilog_view(args.netlist, args.level)
    compare(ports, args.netlist)
    if supplies or physical:
        faults.append(f"{args.netlist} has {len(supplies)} supply ports and {physical} physical cells")
    ports, supplies, physical = verilog_view(args.pg_netlist, args.level)
    compare(ports, args.pg_netlist)
    if supplies != SUPPLIES or physical == 0:
        faults.append(f"{args.pg_netlist} has supply ports {sorted(supplies)} and {physical} physical cells")

    ports, die = pins_view(args.pins)
    compare(ports, args.pins)
    if size is None or die is None or abs(size[0] - die[0]) > 0.001 or abs(size[1] - die[1]) > 0.001:
        faults.append(f"the LEF size {size} is not the die {die} of the pin order")

    if faults:
        for fault in faults[:20]:
            print(f"VIEWS FAIL {args.level}: {fault}")
        sys.exit(1)
    print(f"VIEWS PASS {args.level}: {len(reference)} signal ports and VDD, VSS agree across the LEF, "
          f"{len(args.lib)} Liberty views, both netlists and the pin order; {physical} physical cells in the "
          f"supply netlist only")


if __name__ == "__main__":
    main()
