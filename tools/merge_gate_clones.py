#!/usr/bin/env python3
"""Merge the clock tree's copies of clock gates back into their originals."""

import gzip
import re
import sys
from collections import defaultdict


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    cell = pin = None
    depth = 0
    table = None
    with opener(path, "rt") as handle:
        for line in handle:
            text = line.strip()
            if table is not None:
                table.append(text)
                if "}" in text:
                    cell["statetable"] = " ".join(" ".join(table).replace("\\", " ").split())
                    table = None
                    depth -= text.count("}") - text.count("{")
                continue
            match = re.match(r"cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text)
            if match and depth == 1:
                cell = {"pins": {}, "gate": None, "statetable": None, "storage": False}
                cells[match.group(1)] = cell
            elif cell is not None and depth == 2:
                match_pin = re.match(r"pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text)
                if match_pin:
                    pin = {"direction": None, "function": None, "state_function": None}
                    cell["pins"][match_pin.group(1)] = pin
                match_gate = re.match(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", text)
                if match_gate:
                    cell["gate"] = match_gate.group(1)
                if re.match(r"(ff|latch|ff_bank|latch_bank)\s*\(", text):
                    cell["storage"] = True
                if text.startswith("statetable"):
                    table = [text]
                    depth += text.count("{") - text.count("}")
                    if "}" in text:
                        cell["statetable"] = " ".join(text.replace("\\", " ").split())
                        table = None
                    continue
            elif pin is not None and depth == 3:
                match_attribute = re.match(r"(direction|function|state_function)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                if match_attribute:
                    pin[match_attribute.group(1)] = match_attribute.group(2).replace(" ", "")
            depth += text.count("{") - text.count("}")
            if depth <= 2:
                pin = None
            if depth <= 1:
                cell = None
    return cells


def read_netlist(path):
    lines = open(path).read().split("\n")
    ports = set()
    instances = []
    header = True
    block = None
    for number, line in enumerate(lines):
        if header:
            if number == 0:
                line = line.split("(", 1)[1]
            ports.update(name.rstrip() for name in re.findall(r"(\\\S+ |[A-Za-z_][\w$]*)", line))
            if line.rstrip().endswith(");"):
                header = False
            continue
        if block is None:
            match = re.match(r"^ (\S+) (\\\S+ |\S+) \(", line)
            if match:
                block = {"cell": match.group(1), "name": match.group(2).rstrip(), "first": number, "text": []}
        if block is not None:
            block["text"].append(line)
            if line.rstrip().endswith(");"):
                block["last"] = number
                pins = {}
                for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+ |[^(){},\s]+)\s*\)", " ".join(block["text"])):
                    pins[pin] = net.rstrip()
                block["pins"] = pins
                instances.append(block)
                block = None
    return lines, ports, instances


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: merge_gate_clones.py NETLIST OUTPUT LIBERTY...")
    source, output = sys.argv[1], sys.argv[2]
    cells = {}
    for path in sys.argv[3:]:
        cells.update(read_liberty(path))
    lines, ports, instances = read_netlist(source)

    # drivers, and the buffers and inverters that roots are traced through
    by_name = {instance["name"]: instance for instance in instances}
    drivers = defaultdict(list)
    for instance in instances:
        cell = cells.get(instance["cell"])
        if cell is None:
            continue
        for pin, net in instance["pins"].items():
            if pin in cell["pins"] and cell["pins"][pin]["direction"] == "output":
                drivers[net].append((instance, pin))

    def one_input(cell):
        inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
        outputs = [pin for pin in cell["pins"].values() if pin["direction"] == "output"]
        if len(inputs) != 1 or len(outputs) != 1 or cell["statetable"] or cell["gate"] or cell["storage"]:
            return None, None
        function = outputs[0]["function"] or ""
        if function.strip("()") == inputs[0]:
            return inputs[0], 0
        if function in ("!" + inputs[0], "(!" + inputs[0] + ")"):
            return inputs[0], 1
        return None, None

    def root(net):
        parity = 0
        seen = set()
        while len(drivers.get(net, [])) == 1 and net not in seen:
            seen.add(net)
            instance, _ = drivers[net][0]
            pin, inverts = one_input(cells[instance["cell"]])
            if pin is None or pin not in instance["pins"]:
                break
            net = instance["pins"][pin]
            parity ^= inverts
        return net, parity

    def source(net):
        start, parity = root(net)
        return start + (" inverted" if parity else "")

    def behaviour(cell):
        pins = tuple(sorted((name, pin["direction"], pin["function"], pin["state_function"])
                            for name, pin in cell["pins"].items()))
        return cell["gate"], cell["statetable"], pins

    # originals by their name as the clone names it
    flattened = defaultdict(list)
    for instance in instances:
        if not re.match(r"clone_\d+_", instance["name"]):
            flattened[re.sub(r"[^A-Za-z0-9_]", "_", instance["name"].lstrip("\\"))].append(instance)

    # each copy checked against its original
    failures = []
    renames = {}
    removed = set()
    for instance in instances:
        match = re.match(r"clone_\d+_(.+)$", instance["name"])
        if not match:
            continue
        name = instance["name"]
        originals = flattened.get(match.group(1), [])
        if len(originals) != 1:
            failures.append(f"{name}: {len(originals)} instances match its original's name")
            continue
        original = originals[0]
        copy_cell = cells.get(instance["cell"])
        original_cell = cells.get(original["cell"])
        if copy_cell is None or original_cell is None or not copy_cell["gate"]:
            failures.append(f"{name} ({instance['cell']}): not a library clock gate")
            continue
        if behaviour(copy_cell) != behaviour(original_cell):
            failures.append(f"{name}: {instance['cell']} acts unlike {original['cell']} of {original['name']}")
            continue
        outputs = [pin for pin, entry in copy_cell["pins"].items() if entry["direction"] == "output"]
        inputs = [pin for pin, entry in copy_cell["pins"].items() if entry["direction"] == "input"]
        for pin in inputs:
            copy_net = instance["pins"].get(pin)
            original_net = original["pins"].get(pin)
            if copy_net is None or original_net is None:
                failures.append(f"{name}: pin {pin} is open on the copy or the original")
            elif root(copy_net) != root(original_net):
                failures.append(f"{name}: pin {pin} comes from {source(copy_net)}, "
                                f"the original's from {source(original_net)}")
        for pin in outputs:
            copy_net = instance["pins"].get(pin)
            original_net = original["pins"].get(pin)
            if copy_net is None or original_net is None:
                failures.append(f"{name}: output {pin} is open on the copy or the original")
            elif copy_net in ports or len(drivers[copy_net]) != 1:
                failures.append(f"{name}: output net {copy_net} is a port or has other drivers")
            else:
                renames[copy_net] = original_net
        removed.add(name)
    if failures:
        print(f"{len(failures)} clock gate copies are not exact copies of their originals:", file=sys.stderr)
        for failure in failures:
            print("  " + failure, file=sys.stderr)
        sys.exit(1)

    # copy without the clones, their loads on the originals' outputs
    dropped = set()
    for instance in instances:
        if instance["name"] in removed:
            dropped.update(range(instance["first"], instance["last"] + 1))
    pattern = re.compile(r"(?<![\w$\\])(" + "|".join(re.escape(net) for net in sorted(renames, key=len, reverse=True))
                         + r")(?![\w$\[])") if renames else None
    moved = 0
    with open(output, "w") as handle:
        for number, line in enumerate(lines):
            if number in dropped:
                continue
            if pattern and re.match(r"^ *wire (\S+);$", line) and line.split()[1].rstrip(";") in renames:
                continue
            if pattern:
                line, count = pattern.subn(lambda found: renames[found.group(1)], line)
                moved += count
            handle.write(line + ("\n" if number < len(lines) - 1 else ""))
    print(f"clock gate copies merged into their originals: {len(removed)}, loads moved: {moved}")


if __name__ == "__main__":
    main()
