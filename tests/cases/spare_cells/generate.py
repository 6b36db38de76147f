#!/usr/bin/env python3
"""Write two faulty copies of a placed partition DEF for check_floorplan.

spare_removed.def has every cell of one spare cluster taken out, with its
terms on the nets. flop_off_chain.def has one scan flop of a chain bypassed:
the flop after it takes its scan input from the net before it, so the chain
still runs from port to port, one flop short, and the bypassed flop is on no
chain.
"""

import argparse
import pathlib
import re


def sections(lines, name):
    """First and last line of a DEF section's statements."""
    start = next(index for index, line in enumerate(lines) if line.startswith(name + " "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END " + name))
    return start, end


def statements(lines, start, end):
    """Statements of a section as lists of line numbers."""
    found = []
    current = []
    for index in range(start + 1, end):
        current.append(index)
        if lines[index].rstrip().endswith(";"):
            found.append(current)
            current = []
    return found


def remove_cluster(lines, cluster):
    prefix = f"spare_{cluster}_"
    start, end = sections(lines, "COMPONENTS")
    kept = [line for line in lines[start + 1:end] if not line.split()[1].startswith(prefix)]
    removed = end - start - 1 - len(kept)
    if removed == 0:
        raise SystemExit(f"no spare cluster {cluster} in the layout")
    text = lines[:start] + [f"COMPONENTS {len(kept)} ;"] + kept + lines[end:]
    term = re.compile(r"\( " + re.escape(prefix) + r"\S+ \S+ \)")
    return [term.sub("", line) for line in text], removed


def bypass_flop(lines):
    start, end = sections(lines, "NETS")
    nets = {}
    for numbers in statements(lines, start, end):
        text = " ".join(lines[number].strip() for number in numbers)
        nets[text.split()[1]] = (numbers, re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0]))
    scan_input = {}
    for name, (_, terms) in nets.items():
        for instance, pin in terms:
            if pin == "SI" and not instance.startswith("spare_"):
                scan_input[instance] = name
    for name, (_, terms) in nets.items():
        for instance, pin in terms:
            if pin != "QN" or instance not in scan_input:
                continue
            loads = [term for term in terms if term[1] == "SI"]
            if len(loads) == 1 and not loads[0][0].startswith("spare_"):
                following = loads[0][0]
                before = scan_input[instance]
                lines = list(lines)
                for number in nets[before][0]:
                    lines[number] = lines[number].replace(f"( {instance} SI )", f"( {following} SI )")
                for number in nets[name][0]:
                    lines[number] = lines[number].replace(f"( {following} SI )", "")
                return lines, instance
    raise SystemExit("no flop whose output feeds the next flop's scan input directly")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed partition DEF")
    parser.add_argument("--cluster", type=int, required=True, help="spare cluster to take out")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    lines = pathlib.Path(args.layout).read_text().splitlines()
    args.out.mkdir(parents=True, exist_ok=True)

    removed_lines, removed = remove_cluster(lines, args.cluster)
    (args.out / "spare_removed.def").write_text("\n".join(removed_lines) + "\n")
    bypassed_lines, flop = bypass_flop(lines)
    (args.out / "flop_off_chain.def").write_text("\n".join(bypassed_lines) + "\n")
    print(f"{args.out}: spare_removed.def without the {removed} cells of cluster {args.cluster}, "
          f"flop_off_chain.def with {flop} bypassed")


if __name__ == "__main__":
    main()
