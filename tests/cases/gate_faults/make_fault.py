#!/usr/bin/env python3
"""Write a faulty copy of a netlist or of its chain definitions, on which a gate-level check must fail."""

import argparse
import re
import sys

FAULTS = {
    "cut": "the scan input of one flop tied to 0, a broken link",
    "skip": "one flop left out of its chain, so the chain is a flop short",
    "unknown": "the data input of one flop tied to x, an X left after reset",
    "length": "one chain stated a flop longer than it is",
    "balance": "flops moved from the start of the last chain to the first (--count)",
    "long": "the last two chains joined into one",
    "omit": "one flop taken out of its chain's definition, with the stated length one less, so it is on no chain",
}


def escaped(name):
    return "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name


def rewire(text, instance, pin, net):
    """Connects `pin` of `instance` to `net` in the netlist text."""
    start = text.find(" " + escaped(instance) + " (")
    if start < 0:
        sys.exit(f"make_fault: no instance {instance}")
    end = text.find(";", start)
    cell = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\(([^()]*)\)", f".{pin}({net})", cell, count=1)
    if count != 1:
        sys.exit(f"make_fault: {instance} has no pin {pin}")
    return text[:start] + changed + text[end:], re.search(r"\." + pin + r"\(([^()]*)\)", cell).group(1)


def read_chain_file(path):
    with open(path) as text:
        lines = text.read().splitlines()
    chains = []
    for index, line in enumerate(lines):
        if line.startswith("chain "):
            chains.append([index, []])
        elif chains and line.strip() and not line.startswith("#"):
            chains[-1][1].append(line.strip())
    return lines, chains


def stated_length(header):
    """Position of the length in a chain line: 'chain N IN OUT LENGTH' or a
    stitch report's 'chain N length LENGTH from IN to OUT ...'."""
    words = header.split()
    return words, 3 if words[2] == "length" else 4


def change_length(header, change):
    words, position = stated_length(header)
    words[position] = str(int(words[position]) + change)
    return " ".join(words), int(words[position])


def write_chain_file(path, comments, chains):
    with open(path, "w") as out:
        for line in comments:
            out.write(line + "\n")
        for header, flops in chains:
            out.write(header + "\n")
            for flop in flops:
                out.write(f"  {flop}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=sorted(FAULTS), help="; ".join(f"{key}: {text}" for key, text in FAULTS.items()))
    parser.add_argument("--netlist")
    parser.add_argument("--chains")
    parser.add_argument("--chain", type=int, default=1, help="chain of the fault")
    parser.add_argument("--position", type=int, default=700, help="flop of the chain, from its input")
    parser.add_argument("--instance", help="flop whose data input becomes x")
    parser.add_argument("--count", type=int, default=80, help="flops moved by the balance fault")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines, chains = read_chain_file(args.chains) if args.chains else ([], [])
    comments = [line for line in lines if line.startswith("#")]

    if args.fault in ("cut", "skip", "unknown"):
        with open(args.netlist) as netlist:
            text = netlist.read()
        if args.fault == "unknown":
            text, old = rewire(text, args.instance, "D", "1'bx")
            print(f"make_fault: D of {args.instance} tied to x (was {old})")
        else:
            # a stitch report escapes brackets and adds the clock after the name
            flops = [line.split()[0].replace("\\", "") for line in chains[args.chain][1]]
            target = flops[args.position]
            if args.fault == "cut":
                text, old = rewire(text, target, "SI", "1'b0")
                print(f"make_fault: SI of {target}, flop {args.position} of chain {args.chain}, tied to 0 (was {old})")
            else:
                # the next flop takes the scan input of this one
                text, old = rewire(text, target, "SI", "1'b0")
                text, _ = rewire(text, flops[args.position + 1], "SI", old)
                print(f"make_fault: {target}, flop {args.position} of chain {args.chain}, bypassed")
        with open(args.out, "w") as out:
            out.write(text)
        return

    # The first flops of a chain are the level's own in both formats, so the
    # moved lines are flops and the stated lengths change by their count.
    headers = [[lines[index], flops] for index, flops in chains]
    if args.fault == "length":
        headers[args.chain][0], length = change_length(headers[args.chain][0], 1)
        print(f"make_fault: chain {args.chain} stated as {length} flops")
    elif args.fault == "omit":
        removed = headers[args.chain][1].pop(args.position)
        headers[args.chain][0], length = change_length(headers[args.chain][0], -1)
        print(f"make_fault: {removed.split()[0]}, flop {args.position} of chain {args.chain}, taken out of its chain")
    elif args.fault == "balance":
        moved = headers[-1][1][:args.count]
        headers[-1][1] = headers[-1][1][args.count:]
        headers[0][1] = headers[0][1] + moved
        headers[-1][0], _ = change_length(headers[-1][0], -args.count)
        headers[0][0], _ = change_length(headers[0][0], args.count)
        print(f"make_fault: {args.count} flops moved from the last chain to the first")
    else:
        words, position = stated_length(headers[-1][0])
        headers[-2][1] = headers[-2][1] + headers[-1][1]
        headers[-2][0], length = change_length(headers[-2][0], int(words[position]))
        headers = headers[:-1]
        print(f"make_fault: the last two chains joined, {length} flops stated")
    write_chain_file(args.out, comments, headers)


if __name__ == "__main__":
    main()
