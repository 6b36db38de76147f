#!/usr/bin/env python3
"""Write a small placed partition DEF with one search bank turned R180.

The outline, macros and pins follow the partition floorplan, with 4 short
scan chains. With --legal every macro keeps its planned orientation, and
the floorplan check must pass; without it u_bank1 is R180 and must fail.
"""

import argparse

DBU = 1000
CORE = (1.08, 1.08, 167.13, 146.07)
GAP = 11.0
MACROS = {
    # name: master, width, height
    "u_bank0": ("fakeram_256x128", 16.72, 84.0),
    "u_bank1": ("fakeram_256x128", 16.72, 84.0),
    "u_tile0": ("fakeram7_64x256", 33.25, 46.8),
    "u_tile1": ("fakeram7_64x256", 33.25, 46.8),
    "u_lineq": ("fakeram_256x64", 16.72, 42.0),
    "u_lines": ("fakeram7_256x32", 8.36, 42.0),
    "u_code0": ("fakeram_256x64", 16.72, 42.0),
    "u_code1": ("fakeram_256x64", 16.72, 42.0),
}


def dbu(value):
    return int(round(value * DBU))


def macro_places():
    west, south, east, north = CORE
    bank, tile, lineq, lines, code = (MACROS[name][1] for name in ("u_bank0", "u_tile0", "u_lineq", "u_lines", "u_code0"))
    return {
        "u_bank0": (west, north - 84.0, "FN"),
        "u_bank1": (east - bank, north - 84.0, "N"),
        "u_tile0": (west + bank + GAP, north - 46.8, "FN"),
        "u_tile1": (east - bank - GAP - tile, north - 46.8, "N"),
        "u_lineq": (west, south, "FN"),
        "u_lines": (east - lines, south, "N"),
        "u_code0": (west + lineq + GAP, south, "FN"),
        "u_code1": (east - lines - GAP - code, south, "N"),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--legal", action="store_true")
    arguments = parser.parse_args()

    places = macro_places()
    if not arguments.legal:
        x, y, _ = places["u_bank1"]
        places["u_bank1"] = (x, y, "S")

    west, south, east, north = CORE
    rows = int(round((north - south) / 0.27))
    sites = int(round((east - west) / 0.054))
    middle = (west + east) / 2

    # four chains of three flops in the middle of the core
    flops = []
    for chain in range(4):
        for index in range(3):
            flops.append((f"chain{chain}_flop{index}", middle - 30 + chain * 15, 60 + index * 5.4))

    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN refs_part ;",
             f"UNITS DISTANCE MICRONS {DBU} ;",
             f"DIEAREA ( 0 0 ) ( {dbu(east + 1.08)} {dbu(north + 1.08)} ) ;"]
    # the first and last rows are enough to give the core
    for row in (0, rows - 1):
        orient = "FS" if row % 2 else "N"
        lines.append(f"ROW ROW_{row} asap7sc7p5t {dbu(west)} {dbu(south + row * 0.27)} {orient} DO {sites} BY 1 STEP 54 0 ;")

    lines.append(f"COMPONENTS {len(MACROS) + len(flops)} ;")
    for name, (master, _, _) in MACROS.items():
        x, y, orient = places[name]
        lines.append(f"    - {name}.u_macro {master} + FIXED ( {dbu(x)} {dbu(y)} ) {orient} ;")
    for name, x, y in flops:
        lines.append(f"    - {name} SDFHx1_ASAP7_75t_R + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
    lines.append("END COMPONENTS")

    pins = [("VDD", "M6", middle, north, "POWER"), ("VSS", "M6", middle, north - 2.7, "GROUND"),
            ("tin_valid", "M5", middle, north + 1.08, "SIGNAL"), ("srch_req_valid", "M5", middle + 1, north + 1.08, "SIGNAL"),
            ("core_clk", "M5", middle, 0.0, "SIGNAL"), ("cs_valid", "M5", middle + 2, 0.0, "SIGNAL"),
            ("scan_en", "M5", middle - 2, 0.0, "SIGNAL")]
    for chain in range(4):
        pins.append((f"scan_in[{chain}]", "M5", middle - 10 + chain, 0.0, "SIGNAL"))
        pins.append((f"scan_out[{chain}]", "M5", middle + 10 + chain, 0.0, "SIGNAL"))
    lines.append(f"PINS {len(pins)} ;")
    for name, layer, x, y, use in pins:
        lines.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE {use}")
        lines.append(f"      + PORT + LAYER {layer} ( -24 -24 ) ( 24 24 ) + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
    lines.append("END PINS")

    nets = [("scan_en", [("PIN", "scan_en")] + [(name, "SE") for name, _, _ in flops])]
    for chain in range(4):
        names = [f"chain{chain}_flop{index}" for index in range(3)]
        nets.append((f"scan_in[{chain}]", [("PIN", f"scan_in[{chain}]"), (names[0], "SI")]))
        for first, second in zip(names, names[1:]):
            nets.append((f"{first}_qn", [(first, "QN"), (second, "SI")]))
        nets.append((f"scan_out[{chain}]", [(names[-1], "QN"), ("PIN", f"scan_out[{chain}]")]))
    lines.append(f"NETS {len(nets)} ;")
    for name, terms in nets:
        lines.append(f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in terms) + " + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
