#!/usr/bin/env python3
"""Check that the abstract of a changed level equals the abstract of the release it starts from."""

import argparse
import hashlib
import re
import sys

PIN = re.compile(r"^  PIN (\S+)\n(.*?)^  END \1\n", re.M | re.S)


def read(path, level):
    try:
        with open(path) as lef:
            text = lef.read()
    except OSError as error:
        sys.exit(f"LEF FAIL {level}: {error}")
    if not re.search(rf"^MACRO {re.escape(level)}\b", text, re.M):
        sys.exit(f"LEF FAIL {level}: no macro {level} in {path}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", required=True, help="abstract of the changed layout")
    parser.add_argument("--start", required=True, help="abstract of the start, written the same way")
    args = parser.parse_args()

    changed = read(args.lef, args.level)
    start = read(args.start, args.level)
    changed_pins = dict(PIN.findall(changed))
    start_pins = dict(PIN.findall(start))
    if changed == start:
        digest = hashlib.sha256(changed.encode()).hexdigest()
        print(f"LEF PASS {args.level}: {args.lef} equals {args.start} ({len(changed_pins)} pins, sha256 {digest[:16]})")
        return

    # The order in which the pins are written follows the database and
    # means nothing to a reader of the abstract, so it is left out.
    if changed_pins == start_pins and PIN.sub("", changed) == PIN.sub("", start):
        moved = [name for name, other in zip(changed_pins, start_pins) if name != other]
        print(f"LEF PASS {args.level}: {args.lef} holds the same {len(changed_pins)} pins with the same shapes and "
              f"the same obstructions as {args.start}, in another order (first {' '.join(moved[:4])})")
        return

    faults = [f"pin {name} is in {args.start} but not in {args.lef}" for name in start_pins if name not in changed_pins]
    faults += [f"pin {name} is in {args.lef} but not in {args.start}" for name in changed_pins if name not in start_pins]
    faults += [f"pin {name} differs from {args.start}" for name in changed_pins
               if name in start_pins and changed_pins[name] != start_pins[name]]
    if not faults:
        changed_lines = changed.splitlines()
        start_lines = start.splitlines()
        number = next((index for index, (left, right) in enumerate(zip(changed_lines, start_lines)) if left != right),
                      min(len(changed_lines), len(start_lines)))
        faults.append(f"line {number + 1} differs from {args.start} outside the pins")
    for fault in faults[:20]:
        print(f"LEF FAIL {args.level}: {fault}")
    if len(faults) > 20:
        print(f"LEF FAIL {args.level}: {len(faults) - 20} more")
    sys.exit(1)


if __name__ == "__main__":
    main()
