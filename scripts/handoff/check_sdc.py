#!/usr/bin/env python3
"""Judge a hand-off SDC by its bare read-back session."""

import argparse
import re
import sys


def constraint_lines(path):
    """The lines of a written SDC as a set, without comments, library names or repeats.

    A session with several corners holds a library cell's derate once for each
    corner's copy of the library, which the set folds into one.
    """
    lines = set()
    with open(path) as sdc:
        text = re.sub(r"\\\n\s*", " ", sdc.read())
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        lines.add(re.sub(r"-library \S+ ", "", line))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="the hand-off constraints")
    parser.add_argument("--log", required=True, help="log of the bare session")
    parser.add_argument("--status", type=int, required=True, help="exit status of the bare session")
    parser.add_argument("--held", required=True, help="constraints as the layout session held them")
    parser.add_argument("--read", required=True, help="constraints as the bare session read them")
    args = parser.parse_args()

    faults = []
    with open(args.sdc) as sdc:
        for number, line in enumerate(sdc, 1):
            code = line.split("#", 1)[0]
            if re.search(r"(^|[\s\[;])source\s", code) or "/opt/signoff" in code:
                faults.append(f"line {number} reads another file: {line.strip()}")

    if args.status != 0:
        faults.append(f"the bare session ended with status {args.status}")
    with open(args.log) as log:
        text = log.read()
    start = text.find(f"reading {args.sdc}")
    end = text.find(f"read {args.sdc}")
    if start < 0:
        faults.append("the bare session did not start reading the constraints")
    else:
        for line in text[start:end if end >= 0 else len(text)].splitlines()[1:]:
            if re.match(r"(Warning|Error|\[WARNING|\[ERROR)", line):
                faults.append(f"while reading: {line.strip()}")
        if end < 0:
            faults.append("the bare session did not finish reading the constraints")

    if not faults:
        held = constraint_lines(args.held)
        read = constraint_lines(args.read)
        for line in sorted(held - read)[:10]:
            faults.append(f"held but not read back: {line}")
        for line in sorted(read - held)[:10]:
            faults.append(f"read back but not held: {line}")

    if faults:
        for fault in faults:
            print(f"SDC FAIL {args.sdc}: {fault}")
        sys.exit(1)
    print(f"SDC PASS {args.sdc}: read alone without warnings, {len(constraint_lines(args.read))} constraints "
          "as held on the layout")


if __name__ == "__main__":
    main()
