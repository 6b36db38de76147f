#!/usr/bin/env python3
"""Link a spare flop of a routed top into a scan chain, as a metal-only change does.

top.v is the netlist with the spare flop put in front of a chain flop (the
follower): its SI takes the net that fed the follower's SI, its QN drives
the follower's SI on a new net, and its SE joins the follower's SE net.
top.chains has the spare as a member of that chain, one flop longer. The
lists name the used spares: used_spares.txt the spare flop,
used_spares_short.txt none, and used_spares_unknown.txt the spare flop and
a spare buffer that the netlist does not hold.
"""

import argparse
import pathlib
import re

CLOCK_LEAF = re.compile(r"^clknet_leaf_\d+_")
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def find_instance(text, name):
    """Match of one instance statement, with the master as group 1 and the
    pin list as group 2."""
    pattern = re.compile(r"^[ \t]+(\S+)[ \t]+\\?" + re.escape(name) + r"(?=[\s(])\s*\((.*?)\);", re.M | re.S)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        raise SystemExit(f"{len(matches)} instances named {name} in the netlist")
    return matches[0]


def link_netlist(text, spare, follower, net):
    spare_match = find_instance(text, spare)
    follower_match = find_instance(text, follower)
    spare_pins = dict(PIN.findall(spare_match.group(2)))
    follower_pins = dict(PIN.findall(follower_match.group(2)))
    if not spare_match.group(1).startswith("SDF") or not follower_match.group(1).startswith("SDF"):
        raise SystemExit(f"{spare} and {follower} must both be scan flops")

    tie = "spare_" + spare.split("_")[1] + "_lo"
    if any(net_name != tie for pin, net_name in spare_pins.items() if pin != "CLK"):
        raise SystemExit(f"{spare} is already wired into the logic")
    spare_clock = CLOCK_LEAF.sub("", spare_pins.get("CLK", ""))
    follower_clock = CLOCK_LEAF.sub("", follower_pins.get("CLK", ""))
    if not spare_clock or spare_clock != follower_clock:
        raise SystemExit(f"{spare} is clocked by {spare_pins.get('CLK')}, {follower} by {follower_pins.get('CLK')}")
    if re.search(r"\b" + re.escape(net) + r"\b", text):
        raise SystemExit(f"the netlist already has a net {net}")

    # spare pins
    linked = dict(spare_pins, SE=follower_pins["SE"], SI=follower_pins["SI"], QN=net)
    spare_text = f"{spare_match.group(1)} {spare} (" + ",\n    ".join(
        f".{pin}({net_name})" for pin, net_name in linked.items()) + ");"
    follower_text = follower_match.group(0).replace(f".SI({follower_pins['SI']})", f".SI({net})").strip()

    # later statement first, so that the earlier one keeps its offsets
    pieces = sorted([(spare_match, spare_text), (follower_match, follower_text)], key=lambda piece: piece[0].start())
    out = text
    for match, replacement in reversed(pieces):
        indent = match.group(0)[:len(match.group(0)) - len(match.group(0).lstrip())]
        out = out[:match.start()] + indent + replacement + out[match.end():]

    # declaration of the new net beside the first wire of the module
    first_wire = re.search(r"^ wire \S+;\n", out, re.M)
    if not first_wire:
        raise SystemExit("no wire declarations in the netlist")
    out = out[:first_wire.start()] + f" wire {net};\n" + out[first_wire.start():]
    return out, spare_match.group(1), follower_pins


def link_chains(lines, spare, follower):
    """Chain definitions with the spare in front of the follower, and the
    number of the chain that takes it."""
    header = None
    for index, line in enumerate(lines):
        words = line.split()
        if words and words[0] == "chain":
            header = index
        elif words and words[0].replace("\\", "") == follower and header is not None:
            words_of_header = lines[header].split()
            words_of_header[4] = str(int(words_of_header[4]) + 1)
            out = list(lines)
            out[header] = " ".join(words_of_header)
            out.insert(index, f"  {spare}")
            return out, int(words_of_header[1])
    raise SystemExit(f"{follower} is on no chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed top netlist")
    parser.add_argument("--chains", required=True, help="chain definitions of the top")
    parser.add_argument("--spare", required=True, help="spare flop to link in")
    parser.add_argument("--follower", required=True, help="chain flop that the spare goes in front of")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    source = f"written by tests/cases/used_spares/generate.py from {args.netlist} and {args.chains}"

    text = pathlib.Path(args.netlist).read_text()
    net = f"{args.spare}_scan_out"
    linked, master, follower_pins = link_netlist(text, args.spare, args.follower, net)
    (args.out / "top.v").write_text(f"// {source}\n" + linked)

    chain_lines = pathlib.Path(args.chains).read_text().splitlines()
    linked_chains, chain = link_chains(chain_lines, args.spare, args.follower)
    (args.out / "top.chains").write_text("\n".join([f"# {source}"] + linked_chains) + "\n")

    # lists of used spares
    cluster = args.spare.split("_")[1]
    missing = f"spare_{cluster}_buf_medium"
    if re.search(r"\b" + re.escape(missing) + r"\b", text):
        raise SystemExit(f"the netlist holds {missing}, which the unknown case must not find")
    heading = f"# spare cells used, {source}\n"
    entry = f"{args.spare:<20} {master:<22} status flop\n"
    (args.out / "used_spares.txt").write_text(heading + entry)
    (args.out / "used_spares_short.txt").write_text(heading)
    (args.out / "used_spares_unknown.txt").write_text(
        heading + entry + f"{missing:<20} {'BUFx3_ASAP7_75t_R':<22} repeater apb_pwdata[2]\n")

    print(f"{args.out}: {args.spare} linked in front of {args.follower} on chain {chain} "
          f"(SI {follower_pins['SI']}, QN {net}, SE {follower_pins['SE']})")


if __name__ == "__main__":
    main()
