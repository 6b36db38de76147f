"""Scan chain definitions and the cells of a netlist, for the scan scripts."""

import re

# Cell families of the ASAP7 kit that can sit on a chain. A flop adds one
# shift cycle, a latch none. Flops with only QN invert the data they pass on.
FLOP_FAMILIES = {"SDFH": True, "SDFL": True, "DFFHQN": True, "DFFLQN": True, "DFFHQ": False, "DFFLQ": False}
LATCH_FAMILIES = {"DHL", "DLL"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
PART_CHAIN = re.compile(r"^(\S+)\s+(?:chain\s+(\d+)|scan_in\[(\d+)\]\s+scan_out\[\d+\]\s+partition)$")
HEADER = re.compile(r"^chain\s+(\d+)\s+(?:(\S+)\s+(\S+)\s+(\d+)|length\s+(\d+)\s+from\s+(\S+)\s+to\s+(\S+).*)$")


class Chain:
    def __init__(self, number, scan_in, scan_out, length):
        self.number = number
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.stated_length = length
        # A stitch report states only the level's own flops of a chain that
        # passes through a hardened block.
        self.own_flops_stated = False
        self.elements = []


def read_chains(path):
    """Chains in file order, from chain definitions or a stitch report. An
    element is an instance name, or a line that stands for chain N of a
    hardened block ('INSTANCE chain N' or 'INSTANCE scan_in[N] scan_out[N]
    partition')."""
    chains = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                header = HEADER.match(" ".join(words))
                if not header:
                    raise ValueError(f"{path}:{number}: a chain line needs number, input, output and length")
                if header.group(2):
                    chains.append(Chain(int(header.group(1)), header.group(2), header.group(3), int(header.group(4))))
                else:
                    chains.append(Chain(int(header.group(1)), header.group(6), header.group(7), int(header.group(5))))
                    chains[-1].own_flops_stated = " through " in line
            elif not chains:
                raise ValueError(f"{path}:{number}: element before the first chain line")
            else:
                chains[-1].elements.append(" ".join(words).replace("\\", ""))
    if not chains:
        raise ValueError(f"{path}: no chains")
    return chains


def read_cells(paths):
    """Instance name to cell name, for every module of the netlists. Escaped
    names lose their backslash, as in the chain file."""
    cells = {}
    for path in paths:
        with open(path) as netlist:
            for line in netlist:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                    cells[match.group(2).lstrip("\\")] = match.group(1)
    return cells


def family(cell):
    return re.sub(r"x\d.*$", "", cell)


class Count:
    """Shift cycles and inversions of one chain, with the faults found on the way."""

    def __init__(self):
        self.flops = 0
        self.stated = 0
        self.inversions = 0
        self.latches = 0
        self.faults = []
        # flops in shift order: hierarchical name ('/' at a block's
        # boundary), output pin, and the inversions up to and including it
        self.names = []
        self.outputs = []
        self.parities = []


def count_chain(chain, cells, blocks=None):
    """Counts a chain element by element. `blocks` maps an instance of a
    hardened block to the counted chains of that block."""
    count = Count()
    count.stated = chain.stated_length
    for element in chain.elements:
        reference = PART_CHAIN.match(element)
        if reference:
            instance = reference.group(1)
            number = int(reference.group(2) or reference.group(3))
            if blocks is None or instance not in blocks:
                count.faults.append(f"{element}: no chain definitions for {instance}")
                continue
            inner = blocks[instance].get(number)
            if inner is None:
                count.faults.append(f"{element}: {instance} has no chain {number}")
                continue
            count.names.extend(f"{instance}/{name}" for name in inner.names)
            count.outputs.extend(inner.outputs)
            count.parities.extend((count.inversions + parity) % 2 for parity in inner.parities)
            count.flops += inner.flops
            if chain.own_flops_stated:
                count.stated += inner.stated
            count.inversions += inner.inversions
            count.latches += inner.latches
            continue
        element = element.split()[0]
        cell = cells.get(element)
        if cell is None:
            count.faults.append(f"{element}: no such instance in the netlist")
            continue
        kind = family(cell)
        if kind in FLOP_FAMILIES:
            count.flops += 1
            count.inversions += FLOP_FAMILIES[kind]
            count.names.append(element)
            count.outputs.append("QN" if FLOP_FAMILIES[kind] else "Q")
            count.parities.append(count.inversions % 2)
        elif kind in LATCH_FAMILIES:
            count.latches += 1
        else:
            count.faults.append(f"{element}: {cell} is neither a flop nor a latch")
    if count.flops != count.stated:
        count.faults.append(f"stated length {count.stated}, counted {count.flops} flops")
    return count
