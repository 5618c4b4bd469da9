#!/usr/bin/env python3
"""Trace the scan chains of a placed netlist from scan_in to scan_out."""

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8
SCAN_ENABLE = "scan_en"

# Scan flops are known by their SCD pin and lockup latches by their gate pin.
# Buffers, delay cells and inverters pass the chain on.
PASS_CELLS = re.compile(r"sg13g2_(buf|dlygate\w*|inv)_\d+$")
LATCH_CELLS = re.compile(r"sg13g2_dl[lh]\w*_\d+$")


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

    identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    net_text = rf"{identifier}\s*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+"
    cells = {}
    aliases = []
    for statement in text.split(";"):
        statement = statement.strip()
        assign = re.match(rf"assign\s+({net_text})\s*=\s*({net_text})$", statement)
        if assign:
            aliases.append((net_name(assign.group(1)), net_name(assign.group(2))))
            continue
        cell = re.match(rf"(sg13g2_\w+|RM_\w+)\s+({identifier})\s*\((.*)\)$", statement, flags=re.S)
        if not cell:
            continue
        pins = {}
        for pin, net in re.findall(rf"\.(\w+)\s*\(\s*({net_text})?\s*\)", cell.group(3)):
            if net:
                pins[pin] = net_name(net)
        cells[net_name(cell.group(2))] = (cell.group(1), pins)
    return cells, aliases


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


class Nets:
    """Nets joined by assign statements, with their drivers and loads."""

    def __init__(self, cells, aliases):
        self.parent = {}
        for left, right in aliases:
            self.parent[self.find(left)] = self.find(right)
        self.loads = defaultdict(list)
        self.driver = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in ("Q", "X", "Y", "Q_N", "GCLK", "L_HI", "L_LO"):
                    self.driver[self.find(net)] = (name, pin)
                else:
                    self.loads[self.find(net)].append((name, pin))

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net


def next_element(cells, nets, net, out_port):
    """Follows one net through buffers and inverters to the next chain element.

    Returns the elements found, each as (kind, instance, inverted), where kind is
    flop, latch or port."""
    found = []
    pending = [(nets.find(net), False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == nets.find(out_port):
            found.append(("port", out_port, inverted))
        for name, pin in nets.loads[net]:
            master, pins = cells[name]
            if pin == "SCD":
                found.append(("flop", name, inverted))
            elif pin == "D" and LATCH_CELLS.match(master):
                found.append(("latch", name, inverted))
            elif pin == "A" and PASS_CELLS.match(master):
                output = pins.get("Y", pins.get("X"))
                if output:
                    pending.append((nets.find(output), inverted ^ master.startswith("sg13g2_inv")))
    return found


def scan_enable_root(cells, nets, net):
    """The net that a scan enable pin reaches back to through buffers."""
    net = nets.find(net)
    for _ in range(64):
        driver = nets.driver.get(net)
        if driver is None:
            return net
        master, pins = cells[driver[0]]
        if not re.match(r"sg13g2_buf_\d+$", master):
            return net
        net = nets.find(pins["A"])
    return net


def trace(cells, nets):
    chains = []
    problems = []
    used = set()
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        out_port = f"scan_out[{chain}]"
        elements = []
        inverted = False
        while True:
            found = next_element(cells, nets, net, out_port)
            if len(found) != 1:
                where = elements[-1][1] if elements else f"scan_in[{chain}]"
                what = "no scan input or scan_out" if not found else \
                    "several: " + ", ".join(name for _, name, _ in found[:4])
                problems.append(f"chain {chain} breaks after {where} ({len(elements)} elements): it reaches {what}")
                break
            kind, name, flips = found[0]
            inverted ^= flips
            if kind == "port":
                break
            if name in used:
                problems.append(f"chain {chain} reaches {name} a second time")
                break
            used.add(name)
            elements.append((kind, name))
            master, pins = cells[name]
            if kind == "flop" and scan_enable_root(cells, nets, pins.get("SCE", "")) != nets.find(SCAN_ENABLE):
                problems.append(f"chain {chain}: {name} shifts on {pins.get('SCE')}, which does not come from {SCAN_ENABLE}")
            net = pins.get("Q")
            if net is None:
                problems.append(f"chain {chain} stops at {name}, whose Q is not connected")
                break
        chains.append({"elements": elements, "inverted": inverted})

    # A spare flop joins a chain only when a fix uses it
    stray = [name for name, (master, pins) in cells.items()
             if "SCD" in pins and name not in used and not name.startswith("spare_")]
    if stray:
        problems.append(f"{len(stray)} scan flops are on no chain, such as {', '.join(stray[:3])}")
    return chains, problems


def read_flow_report(path):
    """Chain order as the flow wrote it: 'CHAIN DOMAIN INSTANCE' or 'CHAIN lockup INSTANCE'."""
    chains = defaultdict(list)
    for line in open(path):
        words = line.split()
        if len(words) != 3:
            continue
        kind = "latch" if words[1] == "lockup" else "flop"
        chains[int(words[0])].append((kind, words[2].replace("\\", "")))
    return chains


def command_trace(arguments):
    cells, aliases = read_netlist(arguments.netlist)
    nets = Nets(cells, aliases)
    chains, problems = trace(cells, nets)

    flow = read_flow_report(arguments.report) if arguments.report else None
    lengths = []
    for chain, found in enumerate(chains):
        flops = sum(1 for kind, _ in found["elements"] if kind == "flop")
        latches = len(found["elements"]) - flops
        lengths.append(flops)
        line = f"chain {chain}: {flops} flops, {latches} lockup latches, {'inverting' if found['inverted'] else 'not inverting'}"
        if flow is not None:
            reported = flow.get(chain, [])
            reported_flops = sum(1 for kind, _ in reported if kind == "flop")
            line += f", flow reports {reported_flops} flops"
            if reported_flops != flops:
                problems.append(f"chain {chain} has {flops} flops in the netlist, the flow reports {reported_flops}")
            elif reported != found["elements"]:
                problems.append(f"chain {chain} runs through its flops in another order than the flow reports")
        print(line)

    if lengths and all(lengths):
        spread = (max(lengths) - min(lengths)) / max(lengths)
        print(f"chains: longest {max(lengths)}, shortest {min(lengths)}, spread {100 * spread:.1f}% of the longest")
        if spread > 0.10:
            problems.append("the chains are not balanced within 10% of the longest")

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as out:
            for chain, found in enumerate(chains):
                out.write(f"+chain_length_{chain}={lengths[chain]}\n")
                out.write(f"+chain_inverted_{chain}={int(found['inverted'])}\n")

    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if problems else 0


def command_cut(arguments):
    """Writes a copy of the netlist with the scan input of one flop tied low."""
    cells, aliases = read_netlist(arguments.netlist)
    nets = Nets(cells, aliases)
    chains, problems = trace(cells, nets)
    if problems:
        print("\n".join(problems))
        return 1
    flops = [name for kind, name in chains[arguments.chain]["elements"] if kind == "flop"]
    victim = flops[arguments.position]
    text = open(arguments.netlist).read()
    escaped = "\\" + victim + " "
    start = text.find(escaped)
    if start < 0:
        start = text.find(" " + victim + " ")
    end = text.find(";", start)
    body, count = re.subn(r"\.SCD\s*\([^()]*\)", ".SCD(1'b0)", text[start:end])
    if count != 1:
        print(f"no SCD pin found on {victim}")
        return 1
    open(arguments.output, "w").write(text[:start] + body + text[end:])
    print(f"cut chain {arguments.chain} at flop {arguments.position} ({victim}): its scan input is tied low")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    trace_parser = commands.add_parser("trace", help="trace every chain and compare with the flow's report")
    trace_parser.add_argument("netlist")
    trace_parser.add_argument("--report", help="the flow's chain report")
    trace_parser.add_argument("--plusargs", help="write the chain lengths for the shift bench")
    trace_parser.set_defaults(run=command_trace)

    cut_parser = commands.add_parser("cut", help="copy the netlist with one chain cut")
    cut_parser.add_argument("netlist")
    cut_parser.add_argument("output")
    cut_parser.add_argument("--chain", type=int, required=True)
    cut_parser.add_argument("--position", type=int, required=True)
    cut_parser.set_defaults(run=command_cut)

    arguments = parser.parse_args()
    sys.exit(arguments.run(arguments))


if __name__ == "__main__":
    main()
