#!/usr/bin/env python3
"""Flops that a reset clears asynchronously and that feed flops it leaves running."""

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import time
import tomllib
import traceback

# Wrappers read as black boxes, with their clock input and any clock output
BLACK_BOXES = {
    "gmp_clock_gate": {"clock": "clk", "clock_out": "gclk"},
    "gmp_sram_dwell": {"clock": "clk", "clock_out": None},
    "gmp_sram_map": {"clock": "clk", "clock_out": None},
}
RESET_SYNCHRONIZER = "gmp_reset_sync"
SYNCHRONIZER = "gmp_sync"
SYNCHRONIZER_FIRST_STAGE = "stage1"

FLOP_TYPES = {
    "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre",
    "$sdff", "$sdffe", "$sdffce",
}
ASYNC_PINS = ("ARST", "ALOAD", "SET", "CLR")
DATA_PINS = ("D", "EN", "SRST")
IGNORED_TYPES = {"$scopeinfo", "$check", "$print", "$assert", "$assume", "$cover"}
UNSUPPORTED_TYPES = {
    "$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$meminit", "$meminit_v2",
    "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff", "$anyinit",
}
BITWISE_TYPES = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$bweqx"}
CARRY_TYPES = {"$add", "$sub", "$neg", "$mul"}


class CheckError(Exception):
    pass


# Elaboration

def module_files(root, files):
    declared = {}
    for name in files:
        path = os.path.join(root, name)
        if not os.path.isfile(path):
            raise CheckError(f"missing source file {path}")
        with open(path) as source:
            for match in re.finditer(r"^\s*module\s+(\w+)", source.read(), re.M):
                declared[match.group(1)] = name
    return declared


def elaborate(design_path, out_dir):
    with open(design_path) as handle:
        design = json.load(handle)
    root = os.path.dirname(os.path.abspath(design_path))
    files = design["files"]
    top = design["top"]

    declared = module_files(root, files)
    box_files = sorted({declared[name] for name in BLACK_BOXES if name in declared})
    rtl_files = [name for name in files if name not in box_files]

    # slang stops on the unknown SRAM and clock-gate cells inside the wrappers, so the
    # wrappers are read first as empty library modules and slang instantiates those.
    commands = []
    if box_files:
        commands.append("read_verilog -lib " + " ".join(box_files))
    commands += [
        f"read_slang --top {top} --keep-hierarchy --ignore-assertions " + " ".join(rtl_files),
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "memory_collect",
        "memory_map",
        "opt_clean",
        "write_json " + os.path.join(os.path.abspath(out_dir), "netlist.json"),
    ]
    script_path = os.path.join(out_dir, "elaborate.ys")
    with open(script_path, "w") as script:
        script.write("\n".join(commands) + "\n")

    log_path = os.path.abspath(os.path.join(out_dir, "yosys.log"))
    try:
        result = subprocess.run(
            ["yosys", "-q", "-l", log_path, "-s", os.path.abspath(script_path)],
            cwd=root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1200,
        )
    except FileNotFoundError:
        raise CheckError("yosys is not on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"yosys ran past 20 minutes, see {log_path}")
    if result.returncode != 0:
        tail = "\n".join(result.stdout.strip().splitlines()[-15:])
        raise CheckError(f"yosys failed (exit {result.returncode}), see {log_path}\n{tail}")

    with open(os.path.join(out_dir, "netlist.json")) as handle:
        netlist = json.load(handle)
    if top not in netlist["modules"]:
        raise CheckError(f"netlist has no module {top}")
    return design, netlist["modules"][top]


# Netlist graph

def clean_name(name):
    name = name.replace("$flatten", "").replace("\\", "").replace("$driver$", "")
    name = name.replace("$memory", "")
    name = re.sub(r"\$\d+$", "", name)
    return re.sub(r"\[(\d+):\1\]$", r"[\1]", name)


class Netlist:
    def __init__(self, module, top):
        self.cells = {}
        self.ports = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.instances = {"": top}
        self.net_names = collections.defaultdict(list)

        for name, port in module["ports"].items():
            for bit in port["bits"]:
                if isinstance(bit, int):
                    self.ports[bit] = name

        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.net_names[bit].append((name, index, len(net["bits"])))

        for name, cell in module["cells"].items():
            kind = cell["type"]
            if kind == "$scopeinfo":
                module_name = cell["attributes"].get("module", "").split("$")[0]
                self.instances[clean_name(name)] = module_name
                continue
            if kind in IGNORED_TYPES:
                continue
            if kind in UNSUPPORTED_TYPES:
                raise CheckError(f"cell {name} of type {kind} is not handled")
            if not kind.startswith("$") and kind not in BLACK_BOXES:
                raise CheckError(f"cell {name} of unknown type {kind}")
            directions = cell.get("port_directions")
            if directions is None:
                raise CheckError(f"cell {name} of type {kind} has no port directions")
            if any(isinstance(bit, int) for bit in cell["connections"].get("AD", [])):
                raise CheckError(f"cell {name} loads data asynchronously, which is not handled")
            self.cells[name] = cell
            for port, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if directions[port] == "output":
                        self.drivers[bit] = (name, port, index)
                    else:
                        self.loads[bit].append((name, port, index))

        if len(self.instances) == 1:
            raise CheckError("netlist keeps no instance scopes")

    def kind(self, name):
        kind = self.cells[name]["type"]
        if kind in FLOP_TYPES:
            return "flop"
        if kind in BLACK_BOXES:
            return "box"
        return "logic"

    def instance_of(self, register):
        best = ""
        for path in self.instances:
            if path and register.startswith(path + ".") and len(path) > len(best):
                best = path
        return best

    def module_of(self, register):
        return self.instances[self.instance_of(register)]

    def register_name(self, name):
        cell = self.cells[name]
        if cell["type"] in BLACK_BOXES:
            return clean_name(name)
        cleaned = clean_name(name)
        if not cleaned.startswith("$"):
            return cleaned
        bits = [bit for bit in cell["connections"]["Q"] if isinstance(bit, int)]
        for bit in bits:
            for net, index, width in self.net_names.get(bit, []):
                return net if width == 1 else f"{net}[{index}]"
        return cleaned

    def input_bits(self, name, pins=None):
        cell = self.cells[name]
        directions = cell["port_directions"]
        for port, bits in cell["connections"].items():
            if directions[port] != "input" or (pins is not None and port not in pins):
                continue
            for bit in bits:
                if isinstance(bit, int):
                    yield bit

    def logic_outputs(self, name, port, index):
        cell = self.cells[name]
        kind = cell["type"]
        outputs = [bits for pin, bits in cell["connections"].items()
                   if cell["port_directions"][pin] == "output"]
        if len(outputs) != 1:
            return [bit for bits in outputs for bit in bits]
        out = outputs[0]

        # Bit-accurate where a bit only feeds its own column
        if kind in BITWISE_TYPES or (kind in ("$mux", "$bwmux") and port in ("A", "B")):
            width = len(cell["connections"][port])
            if index < width - 1:
                return out[index:index + 1]
            return out[index:]
        if kind == "$bwmux" and port == "S":
            return out[index:index + 1]
        if kind == "$pmux" and port in ("A", "B"):
            return out[index % len(out):index % len(out) + 1]
        if kind == "$bmux" and port == "A":
            return out[index % len(out):index % len(out) + 1]
        if kind == "$demux" and port == "A":
            width = len(cell["connections"]["A"])
            return out[index % width::width]
        if kind in CARRY_TYPES:
            return out[index:]
        return out


# Clocks and resets

def trace_back(netlist, start_bits, through_register):
    ports = set()
    seen = set()
    stack = list(start_bits)
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in netlist.ports:
            ports.add(netlist.ports[bit])
            continue
        driver = netlist.drivers.get(bit)
        if driver is None:
            continue
        name, port, _ = driver
        kind = netlist.kind(name)
        if kind == "logic":
            stack.extend(netlist.input_bits(name))
        else:
            pins = through_register(name, port)
            if pins is None:
                ports.add("register " + netlist.register_name(name))
            else:
                stack.extend(netlist.input_bits(name, pins))
    return ports


def classify_flops(netlist, clocks, resets):
    def clock_through(name, port):
        box = BLACK_BOXES.get(netlist.cells[name]["type"])
        if box and port == box["clock_out"]:
            return (box["clock"],)
        return None

    def reset_through(name, port):
        if netlist.kind(name) != "flop":
            return None
        register = netlist.register_name(name)
        if netlist.module_of(register) == RESET_SYNCHRONIZER:
            return ASYNC_PINS
        return None

    flops = {}
    problems = []
    for name in netlist.cells:
        kind = netlist.kind(name)
        if kind == "logic":
            continue
        cell = netlist.cells[name]
        register = netlist.register_name(name)
        clock_pin = "CLK" if kind == "flop" else BLACK_BOXES[cell["type"]]["clock"]
        sources = trace_back(netlist, netlist.input_bits(name, (clock_pin,)), clock_through)
        domain = sources & set(clocks)
        if len(domain) != 1 or sources - set(clocks):
            problems.append(f"{register}: clock traces to {', '.join(sorted(sources)) or 'nothing'}")
            continue
        found = set()
        if kind == "flop":
            found = trace_back(netlist, netlist.input_bits(name, ASYNC_PINS), reset_through)
        flops[name] = {
            "register": register,
            "kind": kind,
            "clock": domain.pop(),
            "resets": frozenset(found & set(resets)),
            "other": frozenset(found - set(resets)),
            "width": len(cell["connections"]["Q"]) if kind == "flop" else 0,
        }
    if problems:
        raise CheckError("unresolved clocks:\n  " + "\n  ".join(problems))
    return flops


# Forward reach

def reach(netlist, name):
    loads = set()
    seen = set()
    stack = [bit for bit in netlist.cells[name]["connections"]["Q"] if isinstance(bit, int)]
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for load, port, index in netlist.loads.get(bit, []):
            kind = netlist.kind(load)
            if kind == "logic":
                stack.extend(b for b in netlist.logic_outputs(load, port, index) if isinstance(b, int))
            elif kind == "flop" and port in DATA_PINS:
                loads.add(load)
            elif kind == "box" and port != BLACK_BOXES[netlist.cells[load]["type"]]["clock"]:
                loads.add(load)
    return loads


def first_stage_of(netlist, flop):
    register = flop["register"]
    return netlist.module_of(register) == SYNCHRONIZER and register.endswith("." + SYNCHRONIZER_FIRST_STAGE)


def toggle_source(netlist, flops, name):
    # A flop whose output reaches only itself and synchronizer first stages is
    # the source of a crossing: a change at its input near a clock edge can
    # only make it take or drop one toggle, which the synchronizer absorbs.
    others = reach(netlist, name) - {name}
    return bool(others) and all(first_stage_of(netlist, flops[load]) for load in others)


def analyse(netlist, flops, reset, qualified):
    results = {"cross": [], "synchronizer": [], "toggle": [], "qualified": [], "plain": [], "box": []}
    cleared = [name for name, flop in flops.items() if reset in flop["resets"]]
    for name in sorted(cleared, key=lambda item: flops[item]["register"]):
        source = flops[name]
        for load in reach(netlist, name):
            target = flops[load]
            if reset in target["resets"]:
                continue
            first_stage = first_stage_of(netlist, target)
            if target["clock"] != source["clock"]:
                why = "other clock"
            elif target["resets"]:
                why = "other reset only"
            else:
                why = None
            if first_stage:
                group = "synchronizer"
            elif why and any(source["register"].startswith(prefix) for prefix in qualified):
                group = "qualified"
            elif why and toggle_source(netlist, flops, load):
                group = "toggle"
            elif why:
                group = "cross"
            elif target["kind"] == "box":
                group = "box"
            else:
                group = "plain"
            results[group].append((name, load, why))
    return cleared, results


# Report

def describe(flop):
    resets = " and ".join(sorted(flop["resets"])) or "no reset"
    return f"{flop['clock']}, {resets}"


def grouped(pairs):
    table = collections.OrderedDict()
    for source, load, why in pairs:
        table.setdefault(source, []).append((load, why))
    return table


def write_report(out, netlist, flops, design, tree, clocks, resets, outcome, seconds):
    lines = []
    put = lines.append
    total_cross = 0

    put(f"Reset reach of {design['top']}")
    put(f"Source tree: {tree} ({len(design['files'])} files)")
    put(f"Clocks: {', '.join(clocks)}. Resets: {', '.join(resets)}.")
    boxes = collections.Counter(netlist.cells[name]["type"] for name, flop in flops.items()
                                if flop["kind"] == "box")
    put("Black boxes: " + ", ".join(f"{count} {kind}" for kind, count in sorted(boxes.items())))
    put("Loads are flop D inputs, into which elaboration folds the enables, and black-box inputs.")
    put("")

    # Reset synchronizers
    put("Reset synchronizers")
    synchronizers = collections.defaultdict(set)
    for flop in flops.values():
        if flop["kind"] == "flop" and netlist.module_of(flop["register"]) == RESET_SYNCHRONIZER:
            synchronizers[netlist.instance_of(flop["register"])].add(describe(flop))
    for instance, kinds in sorted(synchronizers.items()):
        put(f"  {instance:<32} {'; '.join(sorted(kinds))}")
    put("")

    # Flops by clock and reset
    put("Flops by clock and asynchronous reset")
    put(f"  {'clock':<10} {'reset':<26} {'registers':>9} {'bits':>7}")
    census = collections.Counter()
    bits = collections.Counter()
    for flop in flops.values():
        if flop["kind"] != "flop":
            continue
        key = (flop["clock"], " and ".join(sorted(flop["resets"])) or "none")
        census[key] += 1
        bits[key] += flop["width"]
    for key in sorted(census):
        put(f"  {key[0]:<10} {key[1]:<26} {census[key]:>9} {bits[key]:>7}")
    others = sorted({port for flop in flops.values() for port in flop["other"]})
    if others:
        put("  Other drivers of asynchronous pins (not counted as resets): " + ", ".join(others))
    put("")

    for reset in resets:
        cleared, results = outcome[reset]
        cleared_bits = sum(flops[name]["width"] for name in cleared)
        cross = grouped(results["cross"])
        total_cross += len(results["cross"])

        put(reset)
        put("=" * len(reset))
        put(f"Clears {len(cleared)} registers ({cleared_bits} bits) asynchronously.")
        put("")
        put(f"  {'load class':<36} {'sources':>8} {'loads':>6} {'pairs':>6}")
        for group, title in (("cross", "cross"),
                             ("synchronizer", "into a synchronizer"),
                             ("toggle", "into a toggle source of a synchronizer"),
                             ("qualified", "qualified crossing (sign-off's table)"),
                             ("plain", "same domain, no reset"),
                             ("box", "same domain, memory or clock gate")):
            pairs = results[group]
            put(f"  {title:<36} {len({pair[0] for pair in pairs}):>8} "
                f"{len({pair[1] for pair in pairs}):>6} {len(pairs):>6}")
        put("")

        put("Cross reaches")
        if not cross:
            put("  none")
        for source, targets in cross.items():
            flop = flops[source]
            put(f"  {flop['register']}  ({netlist.module_of(flop['register'])}; {describe(flop)})")
            for load, why in sorted(targets, key=lambda item: flops[item[0]]["register"]):
                target = flops[load]
                register = target["register"]
                put(f"    -> {register:<40} {netlist.module_of(register):<16} "
                    f"{describe(target):<22} {why}")
        put("")

        for group, title in (("synchronizer", "Into a synchronizer"),
                             ("toggle", "Into a toggle source of a synchronizer"),
                             ("qualified", "Qualified crossings")):
            put(title)
            if not results[group]:
                put("  none")
            for source, load, why in results[group]:
                put(f"  {flops[source]['register']} ({describe(flops[source])})")
                put(f"    -> {flops[load]['register']} ({describe(flops[load])})")
            put("")

    put(f"Elaboration and analysis took {seconds:.1f} s.")
    put(f"reset-reach: {total_cross} cross")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(out, "reset_reach.rpt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return total_cross


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json of a source tree; its files are relative to it")
    parser.add_argument("--out", required=True, help="directory for the netlist, log and report")
    parser.add_argument("--config", required=True,
                        help="sign-off configuration whose qualified crossings the check takes as qualified")
    args = parser.parse_args()

    start = time.time()
    # Exit status 1 means cross reaches, so every failure to run the check exits with 2.
    try:
        os.makedirs(args.out, exist_ok=True)
        for stale in ("reset_reach.rpt", "netlist.json"):
            if os.path.exists(os.path.join(args.out, stale)):
                os.remove(os.path.join(args.out, stale))
        design, module = elaborate(args.design, args.out)
        clocks = [clock["port"] for clock in design["clocks"]]
        resets = [design["reset"]["port"]] + [item["port"] for item in design.get("more_resets", [])]
        for port in clocks + resets:
            if port not in module["ports"]:
                raise CheckError(f"top has no port {port}")
        with open(args.config, "rb") as handle:
            config = tomllib.load(handle)
        qualified = [source for crossing in config.get("crossing", []) if crossing.get("scheme") == "qualified"
                     for source in crossing.get("from", [])]
        if not qualified:
            raise CheckError(f"{args.config} names no qualified crossing")
        netlist = Netlist(module, design["top"])
        flops = classify_flops(netlist, clocks, resets)
        outcome = {reset: analyse(netlist, flops, reset, qualified) for reset in resets}
        tree = os.path.relpath(os.path.dirname(os.path.abspath(args.design)))
        crosses = write_report(args.out, netlist, flops, design, tree, clocks, resets, outcome,
                               time.time() - start)
    except CheckError as error:
        print(f"reset-reach: failed: {error}")
        return 2
    except Exception:
        traceback.print_exc()
        print("reset-reach: failed: crashed")
        return 2
    return 1 if crosses else 0


if __name__ == "__main__":
    sys.exit(main())
