"""Spare cells of a layout: their clusters, mix and reach."""

import re

import numpy

PREFIX = "spare_"
CLUSTER = re.compile(r"^spare_(\d+)_")
REACH_UM = 40.0

# What every cluster holds, as kind, master pattern and least count. The
# inverters and buffers must come in two strengths each.
MIX = [
    ("inverter", re.compile(r"^INVx\d+_"), 2),
    ("buffer", re.compile(r"^BUFx\d+f?_"), 2),
    ("nand2", re.compile(r"^NAND2x"), 1),
    ("nor2", re.compile(r"^NOR2x"), 1),
    ("aoi22", re.compile(r"^AOI22x"), 1),
    ("oai22", re.compile(r"^OAI22x"), 1),
    ("xor2", re.compile(r"^XOR2x"), 1),
    ("mux2", re.compile(r"^AO22x"), 1),
    ("flop", re.compile(r"^SDFH"), 1),
    ("clock gate", re.compile(r"^ICGx"), 1),
    ("tie low", re.compile(r"^TIELO"), 1),
]
STRENGTH = re.compile(r"x(\d+)")


def is_spare(name):
    return name.lstrip("\\").startswith(PREFIX)


def clusters(components):
    """Spare components by cluster number."""
    found = {}
    for name, component in components.items():
        match = CLUSTER.match(name.lstrip("\\"))
        if match:
            found.setdefault(int(match.group(1)), []).append((name, component))
    return found


def mix_faults(cluster, members):
    faults = []
    for kind, pattern, least in MIX:
        masters = [component["master"] for _, component in members if pattern.match(component["master"])]
        if kind in ("inverter", "buffer"):
            strengths = {STRENGTH.search(master).group(1) for master in masters}
            if len(strengths) < least:
                faults.append(f"spare cluster {cluster} has {kind}s of {len(strengths)} strengths, not {least}")
        elif len(masters) < least:
            faults.append(f"spare cluster {cluster} has no {kind}")
    return faults


def row_stretches(rows, blocked):
    """Free stretches of each row, as (x0, x1, y) with y at the row's middle."""
    stretches = []
    for x0, y0, x1, y1 in rows:
        pieces = [(x0, x1)]
        for bx0, by0, bx1, by1 in blocked:
            if y1 <= by0 or y0 >= by1:
                continue
            cut = []
            for px0, px1 in pieces:
                if px0 < bx0:
                    cut.append((px0, min(px1, bx0)))
                if px1 > bx1:
                    cut.append((max(px0, bx1), px1))
            pieces = cut
        stretches += [(px0, px1, (y0 + y1) / 2) for px0, px1 in pieces if px1 > px0]
    return stretches


def furthest(stretches, centres, step=0.5):
    """Largest Manhattan distance from a point of the stretches to its nearest centre."""
    if not stretches:
        return None
    xs = []
    ys = []
    for x0, x1, y in stretches:
        points = numpy.append(numpy.arange(x0, x1, step), x1)
        xs.append(points)
        ys.append(numpy.full(points.shape, y))
    xs = numpy.concatenate(xs)
    ys = numpy.concatenate(ys)
    if not centres:
        return float("inf"), (float(xs[0]), float(ys[0]))
    nearest = numpy.full(xs.shape, numpy.inf)
    for cx, cy in centres:
        nearest = numpy.minimum(nearest, numpy.abs(xs - cx) + numpy.abs(ys - cy))
    index = int(numpy.argmax(nearest))
    return float(nearest[index]), (float(xs[index]), float(ys[index]))


def check_spares(components, rows, macro_boxes, halo, sizes, expected, cover, note, fault):
    """Count, mix and reach of the spare clusters. rows and macro_boxes are
    boxes in um; sizes gives each master's width and height. cover is 'all'
    or 'south-west': then only the rows south of every macro (the band) and
    west of them (the west end) are held to the reach, and the east end and
    the north strip are reported."""
    found = clusters(components)
    spare_cells = [component for members in found.values() for _, component in members]
    area = sum(sizes[component["master"]][0] * sizes[component["master"]][1] for component in spare_cells)
    note(f"spare cells: {len(spare_cells)} in {len(found)} clusters, {area:.1f} um2")
    if len(found) != expected:
        fault(f"{len(found)} spare clusters, expected {expected}")
    if expected == 0:
        return area
    centres = []
    for cluster, members in sorted(found.items()):
        for text in mix_faults(cluster, members):
            fault(text)
        placed = [component for _, component in members if component.get("x") is not None]
        if len(placed) != len(members):
            fault(f"spare cluster {cluster} has unplaced cells")
        if not placed:
            continue
        xs = [component["x"] + sizes[component["master"]][0] / 2 for component in placed]
        ys = [component["y"] + sizes[component["master"]][1] / 2 for component in placed]
        centres.append((sum(xs) / len(xs), sum(ys) / len(ys)))

    blocked = [(x0 - halo, y0 - halo, x1 + halo, y1 + halo) for x0, y0, x1, y1 in macro_boxes]
    stretches = row_stretches(rows, blocked)
    groups = {"rows": stretches}
    if cover == "south-west" and macro_boxes:
        south = min(box[1] for box in macro_boxes) - halo
        north = max(box[3] for box in macro_boxes) + halo
        west = min(box[0] for box in macro_boxes) - halo
        groups = {"band": [s for s in stretches if s[2] < south],
                  "west end": [s for s in stretches if south <= s[2] <= north and s[1] <= west],
                  "east end": [s for s in stretches if south <= s[2] <= north and s[1] > west],
                  "north strip": [s for s in stretches if s[2] > north]}
    for group, members in groups.items():
        result = furthest(members, centres)
        if result is None:
            continue
        distance, (x, y) = result
        note(f"spare reach, {group}: furthest row point {distance:.1f} um from a cluster, at {x:.1f} {y:.1f}")
        if group in ("rows", "band", "west end") and distance > REACH_UM:
            fault(f"{group}: a row point at {x:.1f} {y:.1f} is {distance:.1f} um from every spare cluster, "
                  f"over {REACH_UM:g} um")
    return area
