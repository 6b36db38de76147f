"""Spare cells that a metal-only change takes into the logic, as its layout stage lists them."""

import re

SPARE = re.compile(r"^spare_(\d+)_")
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_used_spares(path):
    """Used spares by instance name as (master, role), in file order. A line
    holds INSTANCE MASTER ROLE, the role being free text, and '#' starts a
    comment."""
    used = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) < 3:
                raise ValueError(f"{path}:{number}: a used spare needs instance, master and role")
            name = words[0].lstrip("\\")
            if not SPARE.match(name):
                raise ValueError(f"{path}:{number}: {name} is not a spare cell")
            if name in used:
                raise ValueError(f"{path}:{number}: {name} is listed twice")
            used[name] = (words[1], " ".join(words[2:]))
    return used


def list_faults(used, cells):
    """Entries of the list that the netlist does not bear out. cells maps
    each instance of the netlist to its master."""
    faults = []
    for name, (master, role) in used.items():
        cell = cells.get(name)
        if cell is None:
            faults.append(f"used spare {name} ({role}) is not in the netlist")
        elif cell != master:
            faults.append(f"used spare {name} ({role}) is a {cell} in the netlist, not a {master}")
    return faults


def pin_nets(statement):
    """Pin to net of one instance statement of a netlist."""
    return {pin: net.lstrip("\\") for pin, net in PIN.findall(statement)}


def is_wired(name, master, pins):
    """True when a spare cell has any pin on a net other than its cluster's
    tie-low. The clock pin of a flop does not count, because clock tree
    synthesis puts every spare flop on a leaf."""
    tie = f"spare_{SPARE.match(name).group(1)}_lo"
    for pin, net in pins.items():
        if pin == "CLK" and master.startswith("SDF"):
            continue
        if net != tie:
            return True
    return False
