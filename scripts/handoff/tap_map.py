#!/usr/bin/env python3
"""Write the TAP instruction map and the BIST sequence of refs_top from its RTL.

Every figure is read from the sources named on the command line. A form
that the patterns below do not know stops the script, so that the map
cannot drift from the RTL unnoticed.
"""

import argparse
import math
import re
import sys


def read(path):
    with open(path) as source:
        return source.read()


def find(pattern, text, what, flags=0):
    match = re.search(pattern, text, flags)
    if not match:
        sys.exit(f"tap_map: cannot find {what}")
    return match


def block(text, start_pattern, what):
    """The text from a line matching start_pattern to the end of its begin/end block."""
    match = find(start_pattern, text, what)
    depth = 0
    position = match.start() + match.group().rindex("begin")
    for token in re.finditer(r"\bbegin\b|\bend\b", text[position:]):
        depth += 1 if token.group() == "begin" else -1
        if depth == 0:
            return text[position:position + token.end()]
    sys.exit(f"tap_map: {what} does not end")


def case_items(text, what):
    """Labels and statements of a case block, one item a line."""
    items = {}
    for line in text.splitlines():
        match = re.match(r"\s*([\w, ]+):\s*(.*?);?\s*$", line)
        if match and not line.strip().startswith("case"):
            for label in match.group(1).split(","):
                items[label.strip()] = match.group(2)
    if not items:
        sys.exit(f"tap_map: no items in {what}")
    return items


def port_widths(text):
    widths = {}
    for match in re.finditer(r"^\s*(?:input|output)\s+logic\s+(?:\[(\d+):0\]\s+)?(\w+)", text, re.M):
        widths[match.group(2)] = int(match.group(1)) + 1 if match.group(1) else 1
    return widths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tap", required=True)
    parser.add_argument("--bist", required=True)
    parser.add_argument("--sync", required=True)
    parser.add_argument("--collar", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--mode", required=True, help="func constraints, for the core period")
    parser.add_argument("--clocks", required=True, help="common constraints, for the TCK period")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tap = read(args.tap)
    bist = read(args.bist)
    sync = read(args.sync)
    collar = read(args.collar)
    top = read(args.top)

    # instruction register
    ir_length = int(find(r"logic \[(\d+):0\] ir_shift;", tap, "the instruction register").group(1)) + 1
    capture = find(r"CAPTURE_IR:\s+ir_shift <= \d+'b([01]+);", tap, "the IR capture value").group(1)
    reset_instruction = find(r"TEST_LOGIC_RESET:\s+instruction <= (IR_\w+);", tap, "the instruction after reset").group(1)
    opcodes = {}
    for match in re.finditer(r"localparam logic \[(\d+):0\] (IR_\w+) = \d+'b([01]+);", tap):
        if int(match.group(1)) + 1 != ir_length:
            sys.exit(f"tap_map: {match.group(2)} is not {ir_length} bits wide")
        opcodes[match.group(2)] = match.group(3)
    if not opcodes:
        sys.exit("tap_map: no instruction codes")
    idcode = int(find(r"localparam logic \[31:0\] IDCODE = 32'h([0-9A-Fa-f_]+);", tap, "IDCODE").group(1)
                 .replace("_", ""), 16)
    if idcode & 1 != 1:
        sys.exit("tap_map: IDCODE bit 0 must be 1")

    # data registers: what each instruction captures and how far it shifts
    captured = case_items(block(tap, r"else if \(state == CAPTURE_DR\) begin", "the capture of the data registers"),
                          "the capture case")
    captured = {label: re.sub(r"^dr_shift <= ", "", statement) for label, statement in captured.items()}
    shifted = case_items(block(tap, r"else if \(state == SHIFT_DR\) begin", "the shift of the data registers"),
                         "the shift case")
    lengths = {}
    for label, statement in shifted.items():
        if re.fullmatch(r"dr_shift <= \{tap_tdi, dr_shift\[(\d+):1\]\}", statement):
            lengths[label] = int(re.search(r"\[(\d+):1\]", statement).group(1)) + 1
        elif re.fullmatch(r"dr_shift <= \{\d+'d0, tap_tdi, dr_shift\[(\d+):1\]\}", statement):
            lengths[label] = int(re.search(r"\[(\d+):1\]", statement).group(1)) + 1
        elif re.fullmatch(r"dr_shift <= \{\d+'d0, tap_tdi\}", statement):
            lengths[label] = 1
        else:
            sys.exit(f"tap_map: unknown shift for {label}: {statement}")
    if "default" not in lengths or "default" not in captured:
        sys.exit("tap_map: the data register cases need a default")
    start = find(r"state == UPDATE_DR && instruction == (IR_\w+) && dr_shift\[0\]\) begin\s+(\w+) <= 1'b1;", tap,
                 "the BIST start on Update-DR")
    start_instruction, start_signal = start.groups()
    if not re.search(r"always_ff @\(negedge tap_tck", tap):
        sys.exit("tap_map: TDO is not launched on the falling edge of tap_tck")

    # BIST status fields, most significant first in the RTL
    widths = port_widths(tap)
    status_parts = [part.strip() for part in find(r"assign status = done_seen \? \{([^}]*)\} : (\d+)'d0;", tap,
                                                  "the BIST status").group(1).split(",")]
    status_width = int(find(r"logic \[(\d+):0\] status;", tap, "the width of the BIST status").group(1)) + 1
    fields = []
    position = 0
    for part in reversed(status_parts):
        if part == "1'b1":
            fields.append((position, position, "done", "1 once the run has ended, until the next start"))
            position += 1
            continue
        if part not in widths:
            sys.exit(f"tap_map: unknown status part {part}")
        meaning = {
            "bist_fail": "1 if any compare failed",
            "bist_part": "lowest-numbered failing partition",
            "bist_sram": "lowest-numbered failing SRAM in that partition",
            "bist_addr": "first failing address of that SRAM, in test order",
        }.get(part)
        if meaning is None:
            sys.exit(f"tap_map: no meaning known for status part {part}")
        fields.append((position + widths[part] - 1, position, part, meaning))
        position += widths[part]
    if position > status_width:
        sys.exit(f"tap_map: the status fields take {position} bits of {status_width}")
    if lengths.get("IR_BIST_STATUS") != status_width:
        sys.exit("tap_map: BIST_STATUS does not shift the whole status")

    srams = {}
    for match in re.finditer(r"assign mismatch\[(\d+)\] = compare_sram\[\d+\] & \(\|\(ram_(\w+)_rdata", collar):
        srams[int(match.group(1))] = f"u_{match.group(2)}"
    if len(srams) != 8:
        sys.exit(f"tap_map: found {len(srams)} SRAMs in the collar, expected 8")

    small = find(r"A (\d+)-word SRAM ignores addresses (\d+) to (\d+)", collar, "the rule for small SRAMs").groups()

    # BIST run length in core cycles
    if re.search(r"refs_bist\s*#", top):
        sys.exit("tap_map: the top overrides a parameter of refs_bist")
    drain = int(find(r"parameter int DRAIN_CYCLES = (\d+)", bist, "DRAIN_CYCLES").group(1))
    states = [name.strip() for name in find(r"typedef enum logic \[\d+:0\] \{([^}]*)\} state_t;", bist,
                                            "the BIST states").group(1).split(",")]
    for name in ("IDLE", "MARCH", "DRAIN"):
        if name not in states:
            sys.exit(f"tap_map: no BIST state {name}")
    before_march = states.index("MARCH") - states.index("IDLE") - 1
    after_drain = len(states) - states.index("DRAIN") - 1
    address_bits = int(find(r"logic \[(\d+):0\] address;", bist, "the BIST address").group(1)) + 1
    words = 1 << address_bits
    last_element = int(find(r"if \(element == 3'd(\d+)\) begin\s+state <= DRAIN;", bist, "the last March element")
                       .group(1))
    single = {int(value) for value in re.findall(r"element == 3'd(\d+)",
                                                  find(r"assign single = ([^;]*);", bist, "the single elements")
                                                  .group(1))}
    descending = {int(value) for value in re.findall(r"element == 3'd(\d+)",
                                                      find(r"assign descending = ([^;]*);", bist,
                                                           "the descending elements").group(1))}

    # operations of each element, from the case that drives op_next and data_next
    steps = block(bist, r"end else if \(state == MARCH\) begin", "the March operations")
    elements = {}
    for item in re.finditer(r"(3'd\d+(?:, 3'd\d+)*|default): begin(.*?)end", steps, re.S):
        labels = [int(label[3:]) for label in item.group(1).split(", ")] if item.group(1) != "default" else None
        op = find(r"op_next = ([^;]*);", item.group(2), "an operation").group(1)
        data = find(r"data_next = ([^;]*);", item.group(2), "a background").group(1)
        for element in labels if labels is not None else [e for e in range(last_element + 1) if e not in elements]:
            operations = []
            for second in ((0,) if element in single else (0, 1)):
                kind = {"OP_WRITE": "w", "OP_READ": "r",
                        "second ? OP_WRITE : OP_READ": "w" if second else "r"}.get(op)
                value = {"1'b0": 0, "1'b1": 1, "second": second, "~second": 1 - second}.get(data)
                if kind is None or value is None:
                    sys.exit(f"tap_map: unknown March step {op} / {data}")
                operations.append(f"{kind}{value}")
            elements[element] = operations
    if sorted(elements) != list(range(last_element + 1)):
        sys.exit("tap_map: the March elements are not all known")
    march = "; ".join(
        ("down " if e in descending else "up ") + " ".join(elements[e])
        for e in sorted(elements))
    operations = words * sum(len(ops) for ops in elements.values())

    sync_stages = len(re.findall(r"<=", find(r"always_ff @\(posedge clk\) begin(.*?)end", sync, "the synchronizer",
                                              re.S).group(1)))
    run_cycles = sync_stages + 1 + before_march + operations + drain + after_drain

    core_period = float(find(r"set core_period (\d+)", read(args.mode), "the core period").group(1))
    tck_period = float(find(r"create_clock -name tap_tck -period (\d+)", read(args.clocks), "the TCK period").group(1))
    ratio = tck_period / core_period

    # TAP steps from Run-Test/Idle: an IR scan is 4 + IR length + 2 steps, a DR
    # scan 3 + length + 2, and the status is captured on the third step of its DR scan.
    ir_scan = 4 + ir_length + 2
    start_scan = 3 + lengths.get(start_instruction, lengths["default"]) + 2
    start_sequence = ir_scan + start_scan
    status_scan = 3 + status_width + 2
    done_seen = sync_stages
    least_tck = start_sequence + done_seen + (status_scan - 3)
    least = least_tck * ratio + run_cycles
    # The testbench loads BIST_STATUS right after the start and repeats its
    # DR scan until done shows.
    done_time = start_sequence * tck_period + run_cycles * core_period + done_seen * tck_period
    scans = 0
    while (start_sequence + ir_scan + 3 + scans * status_scan) * tck_period < done_time:
        scans += 1
    polled_tck = start_sequence + ir_scan + (scans + 1) * status_scan
    polled = polled_tck * ratio

    names = {code: name[3:] for name, code in opcodes.items()}
    lines = [
        "# refs_top TAP instruction map and BIST sequence, written by make handoff from",
        f"# {args.tap}, {args.bist}, {args.sync} and {args.collar}",
        "",
        "TAP",
        f"  IEEE 1149.1, instruction register of {ir_length} bits, captures {capture}",
        f"  after Test-Logic-Reset: {reset_instruction[3:]}",
        "  TDI and TMS sampled on the rising edge of tap_tck, TDO launched on the falling edge,",
        "  0 outside Shift-IR and Shift-DR",
        f"  IDCODE 0x{idcode:08X}",
        "",
        "Instructions",
        f"  {'opcode':<8} {'name':<14} {'length':>6}  data register",
    ]
    all_ones = "1" * ir_length
    for code in sorted(set(names) | {all_ones}):
        name = names.get(code)
        label = f"IR_{name}" if name else "default"
        length = lengths.get(label, lengths["default"])
        capture_value = captured.get(label, captured["default"])
        if name == "IDCODE":
            register = f"IDCODE, captures 0x{idcode:08X}"
        elif label == start_instruction:
            register = f"BIST control, captures 0; Update-DR with bit 0 = 1 starts a run ({start_signal})"
        elif name == "BIST_STATUS":
            register = "BIST status, captures the fields below once done is seen, else 0"
        elif capture_value == "'0" and length == 1:
            register = "BYPASS, captures 0"
        else:
            sys.exit(f"tap_map: no description for {code} ({capture_value}, {length} bits)")
        lines.append(f"  {code:<8} {name or 'BYPASS':<14} {length:>6}  {register}")
    lines.append(f"  {'others':<8} {'BYPASS':<14} {lengths['default']:>6}  BYPASS, captures 0")
    lines += [
        "",
        f"BIST_STATUS fields ({status_width} bits, bit 0 shifted out first)",
    ]
    for high, low, name, meaning in fields:
        bits = f"{high}:{low}" if high != low else f"{low}"
        lines.append(f"  {bits:<6} {name:<10} {meaning}")
    if position < status_width:
        lines.append(f"  {status_width - 1}:{position:<3} {'':<10} 0")
    lines += [
        "",
        "SRAM numbers in a partition",
        "  " + ", ".join(f"{number} {srams[number]}" for number in sorted(srams)),
        "",
        "BIST run",
        f"  March over {words} addresses in every SRAM at once: {march}",
        f"  {operations} operations, one a core_clk cycle; SRAMs of {small[0]} words ignore addresses {small[1]} to"
        f" {small[2]}",
        f"  {run_cycles} core_clk cycles from the request reaching the core to done: {sync_stages} to synchronize the",
        f"  request, {1 + before_march} of set-up, {operations} of March, {drain} to drain the collars, {after_drain} to"
        " collect",
        "",
        "Sequence, from Run-Test/Idle (tap_tck steps; scans shift the least significant bit first)",
        f"  1. IR scan {opcodes[start_instruction]} ({start_instruction[3:]}), {ir_scan} steps",
        f"  2. DR scan of 1 bit, value 1, {start_scan} steps; "
        "Update-DR starts the run",
        f"  3. IR scan {opcodes['IR_BIST_STATUS']} (BIST_STATUS), {ir_scan} steps, any time after step 2",
        f"  4. DR scan of {status_width} bits, {status_scan} steps; repeat until bit 0 (done) is 1, then read the fields",
        f"  done reaches the TAP {done_seen} tap_tck cycles after it is set",
        "",
        "Expected length, with tap_tck at "
        f"{tck_period / 1000:g} ns and core_clk at {core_period / 1000:g} ns ({ratio:.1f} core cycles a tap_tck cycle)",
        f"  least, with the status captured just after done is seen: {least_tck} tap_tck"
        f" + {run_cycles} core cycles = {least:,.0f} core cycles",
        f"  with BIST_STATUS polled back to back from the start, as the testbench does: {polled_tck} tap_tck ="
        f" {polled:,.0f} core cycles",
        "  against the specification's limit of 50,000 core cycles",
        "  Functional traffic must be stopped during a run.",
    ]
    if not math.isfinite(least):
        sys.exit("tap_map: no expected length")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"tap map: {len(opcodes)} instructions, IDCODE 0x{idcode:08X}, run {run_cycles} core cycles, "
          f"sequence {least:,.0f} to {polled:,.0f} core cycles")


if __name__ == "__main__":
    main()
