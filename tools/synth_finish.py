#!/usr/bin/env python3
"""Connects the test enable of each clock gate that synthesis inferred, and counts the netlist's cells."""

import argparse
import collections
import re
import sys

GATE = "sg13g2_slgcp_1"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def instances(text):
    """(start, end, cell, name, {pin: net}) of each cell instance."""
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell not in KEYWORDS:
            yield match.start(), match.end(), cell, name, {pin: net.strip() for pin, net in PIN.findall(body)}


def kind(cell):
    if cell.startswith("RM_IHPSG13_"):
        return "macro"
    if re.match(r"sg13g2_(s?l?gcp)_", cell):
        return "gate"
    if re.match(r"sg13g2_s?df", cell):
        return "flop"
    if re.match(r"sg13g2_dl", cell) and not cell.startswith("sg13g2_dlygate"):
        return "latch"
    if re.match(r"sg13g2_(buf|inv|dlygate)", cell):
        return "repeater"
    if re.match(r"sg13g2_tie(hi|lo)", cell):
        return "tie"
    if re.match(r"sg13g2_(fill|decap|antennanp)", cell):
        return "physical"
    return "logic"


def connect_enables(text, enable):
    """Moves every clock gate's SCE from a constant 0 onto the enable port, and drops tie cells left unread.

    gatesyn ties the test enable of the gates that it infers low. Scan shift
    needs every gate open while scan_en is high, as the instantiated gates are.
    """
    if not re.search(rf"^\s*input\s+{re.escape(enable)}\s*;", text, re.M):
        sys.exit(f"the netlist has no input port {enable}")
    found = list(instances(text))
    low = {pins["L_LO"] for _, _, cell, _, pins in found if cell == "sg13g2_tielo" and "L_LO" in pins} | {"1'b0", "1'h0"}
    edits, moved = [], 0
    for start, end, cell, name, pins in found:
        if cell == GATE and pins.get("SCE") in low:
            block = text[start:end]
            edits.append((start, end, re.sub(r"\.SCE\s*\([^()]*\)", f".SCE({enable})", block)))
            moved += 1
    for start, end, block in reversed(edits):
        text = text[:start] + block + text[end:]
    unread = []
    for start, end, cell, name, pins in instances(text):
        net = pins.get("L_LO") or pins.get("L_HI")
        if cell in ("sg13g2_tielo", "sg13g2_tiehi") and len(re.findall(rf"\(\s*{re.escape(net)}\s*\)", text)) == 1:
            unread.append((start, end, net))
    for start, end, net in reversed(unread):
        text = text[:start] + text[end:]
        text = re.sub(rf"^\s*wire\s+{re.escape(net)}\s*;\n", "", text, flags=re.M)
    return text, moved, len(unread)


def counts(text):
    """Cell counts, and the share of flip-flops whose clock comes through a clock gate."""
    found = list(instances(text))
    tally = collections.Counter(kind(cell) for _, _, cell, _, _ in found)
    drivers = {}
    for _, _, cell, name, pins in found:
        if kind(cell) == "gate":
            drivers[pins.get("GCLK")] = "gate"
        elif kind(cell) == "repeater":
            output = pins.get("X") or pins.get("Y")
            drivers[output] = ("through", pins.get("A"))

    def gated(net, depth=0):
        seen = drivers.get(net)
        if seen == "gate":
            return True
        return bool(seen) and depth < 64 and gated(seen[1], depth + 1)

    flops = [pins for _, _, cell, _, pins in found if kind(cell) == "flop"]
    behind = sum(gated(pins.get("CLK")) for pins in flops)
    cells = sum(tally[one] for one in ("logic", "flop", "latch", "gate", "repeater", "tie"))
    return {
        "cells": cells,
        "logic_cells": cells - tally["repeater"] - tally["tie"],
        "repeaters": tally["repeater"],
        "ties": tally["tie"],
        "flops": len(flops),
        "latches": tally["latch"],
        "clock_gates": tally["gate"],
        "gated_flops": behind,
        "gated_percent": round(100.0 * behind / max(len(flops), 1), 1),
        "macros": tally["macro"],
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output", nargs="?", help="the netlist with its gates connected; without it, only counts")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--counts", help="file for the counts")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()
    if args.output:
        text, moved, dropped = connect_enables(text, args.enable)
        with open(args.output, "w") as handle:
            handle.write(text)
        print(f"test enable: {moved} inferred clock gates moved onto {args.enable}, {dropped} tie cells dropped")
    lines = [f"{key} {value}" for key, value in counts(text).items()]
    print("\n".join(lines))
    if args.counts:
        with open(args.counts, "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
