#!/usr/bin/env python3
"""Full-load power of a routed layout by class of cell, in the project's analysis and in sign-off's."""

import argparse
import collections
import concurrent.futures
import hashlib
import json
import re
import shlex
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_loads  # noqa: E402
from power_loads import CORNERS, JUDGED, MACROS, StepFailed  # noqa: E402

TOLERANCE = 0.005
SIGNOFF = "signoff"
ANALYSES = (*CORNERS, SIGNOFF)
ANALYSIS_LABELS = {"slow": "project, slow (judged)", "typical": "project, typical", SIGNOFF: "sign-off, typical"}

# Flops and registers
# A flop is quiet when its other inputs and its output change on fewer than one
# edge in a thousand. Its internal power is then its clock pin's.
QUIET_CHANGES = 1e-3
QUIET_LEAST = 20
ALWAYS_CLOCKED = 0.99
BUSY_EDGES = 0.3
RARE_CHANGES = 0.1
LEAF_LOADS = 8
LISTED_IDLE = 2.0

# Rules of the classes
# An instance takes the first rule that applies to it.
RULES = [
    ("SRAM by bank", "Instances of the two SRAM macros, each named after its bank."),
    ("fill and antenna cells", "Cells with no output pin in Liberty, and the placed cells that the netlist "
                               "leaves out."),
    ("unused spare cells", "Cells named spare_* whose outputs reach neither a port nor any cell other than an "
                           "unused spare."),
    ("tie cells", "Cells with a constant output and no input."),
    ("clock gates", "Integrated clock-gating cells (clock_gating_integrated_cell in Liberty). A gate with another "
                    "gate in its output tree is counted apart."),
    ("clock tree", "Buffers and inverters reached from a clock port through buffers, inverters and the gates' "
                   "clock pins. They lie above the gates with no gate upstream, between gates with one upstream "
                   "and one downstream, and below the gates otherwise."),
    ("flops", "Cells with an ff or latch group in Liberty. The clock-pin part is each flop's edge rate times the "
              "internal energy per edge of the quiet flops of its cell in the same analysis. The data part is the "
              "rest of the flops' power."),
    ("hold cells", "The kit's delay cells (dlygate) off the clock tree, and the buffers that the hold repair "
                   "inserted, which it names hold*."),
    ("scan-enable buffers", "Buffers and inverters in the fan-out tree of scan_en."),
    ("port buffers", "The buffer nearest each data port, past any hold cells."),
    ("repair buffers", "Other buffers and inverters, unless synthesis (_N_ and u_* names) or an ECO (eco_cell_* "
                       "and used spare_* cells) placed them."),
    ("logic of each unit", "Every other cell. Its unit is its own u_* prefix, or else the unit that most of its "
                           "loads belong to, traced through combinational cells to the registers, SRAMs and ports "
                           "that it feeds."),
]

BANKS = [(f"sram:dwell{bank}", f"u_dwell_buffer.u_dwell_bank{bank}.") for bank in range(4)] + \
        [(f"sram:map{bank}", f"u_map_bank{bank}.") for bank in range(4)]

DESIGN_NAME = re.compile(r"^_\d+_$|^u_\w+\.|^eco_cell_\d+$|^spare_")
UNIT_NAME = re.compile(r"^(u_[A-Za-z0-9_]+)\.")
REGISTER_BIT = re.compile(r"\[\d+\]$")

ANALYSIS_SCRIPT = """\
set_thread_count {threads}
read_lef {tech_lef}
read_lef {cell_lef}
{macro_lefs}
read_liberty {cell_lib}
{macro_libs}
read_def {def_file}

set ::clock_tree_built 1
read_sdc {sdc}

# Nodes of a net that shares its name with an instance read as unknown pins
suppress_message STA 1652
read_spef {spef}

read_saif -scope power_tb/bench/dut {saif}
report_activity_annotation > {annotation}
report_power -format json -digits 6 > {groups}
report_power -instances [get_cells *] -format json -digits 6 > {instances}
puts "classes: {corner} done"
"""


def plain(name):
    return name.replace("\\", "")


def need(path, what):
    path = Path(path)
    if not path.is_file():
        raise StepFailed(f"missing {what} {path}")
    return path


# Liberty and LEF

BRACE = re.compile(r"[{}]")


def block_end(text, start):
    depth = 1
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.start()
    raise StepFailed("unbalanced braces in a Liberty file")


def top_level(body):
    """The text of a group without its nested groups."""
    parts = []
    depth = 0
    last = 0
    for match in BRACE.finditer(body):
        if match.group() == "{":
            if depth == 0:
                parts.append(body[last:match.start()])
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                last = match.end()
    parts.append(body[last:] if depth == 0 else "")
    return "".join(parts)


GROUP = re.compile(r"\b(\w+)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{")


def read_liberty(path):
    """Role, pins and input capacitances of every cell in a Liberty file."""
    text = path.read_text()
    library = {}
    for header in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        end = block_end(text, header.end())
        body = text[header.end():end]
        pins = {}
        position = 0
        # Pins of the cell itself, not those of its test_cell group
        while True:
            match = GROUP.search(body, position)
            if not match:
                break
            close = block_end(body, match.end())
            position = close + 1
            if match.group(1) != "pin":
                continue
            own = top_level(body[match.end():close])
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", own)
            capacitance = re.search(r"\bcapacitance\s*:\s*([0-9.eE+-]+)", own)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", own)
            pins[match.group(2)] = {
                "direction": direction.group(1) if direction else "",
                "capacitance": float(capacitance.group(1)) if capacitance else 0.0,
                "function": re.sub(r"[\s()]", "", function.group(1)) if function else "",
                "clock": bool(re.search(r"\b(clock|clock_gate_clock_pin)\s*:\s*true", own)),
            }
        library[header.group(1)] = {"role": cell_role(header.group(1), top_level(body), pins), "pins": pins}
    if not library:
        raise StepFailed(f"no cell read from {path}")
    return library


def cell_role(cell, body, pins):
    inputs = [pin for pin, value in pins.items() if value["direction"] == "input"]
    outputs = [pin for pin, value in pins.items() if value["direction"] == "output"]
    if "clock_gating_integrated_cell" in body:
        return "gate"
    if re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(", body):
        return "sequential"
    if not outputs:
        return "physical"
    if not inputs:
        return "tie"
    if len(inputs) == 1 and len(outputs) == 1:
        function = pins[outputs[0]]["function"]
        if function == inputs[0]:
            return "delay" if "dlygate" in cell else "buffer"
        if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return "inverter"
    return "logic"


def read_macro_pins(lef):
    text = lef.read_text()
    name = re.search(r"^MACRO\s+(\S+)", text, re.M)
    pins = dict(re.findall(r"^\s*PIN\s+(\S+)\s*\n\s*DIRECTION\s+(\w+)", text, re.M))
    if not name or not pins:
        raise StepFailed(f"no macro pins read from {lef}")
    return name.group(1), {pin: direction.lower() for pin, direction in pins.items()}


# Netlist

class Design(power_loads.Netlist):
    """The netlist as the power runs read it, with cell types and port directions."""

    def __init__(self, text):
        self.cells = {}
        self.port_kind = {}
        super().__init__(text)

    def declare(self, tokens):
        before = len(self.ports)
        super().declare(tokens)
        for _, net in self.ports[before:]:
            self.port_kind[net] = tokens[0]

    def instance(self, tokens):
        name = tokens[1]
        self.cells[name[1:] if name.startswith("\\") else name] = tokens[0]
        super().instance(tokens)


class Connections:
    def __init__(self, design, library, macro_pins):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(dict)
        self.role = {}
        for instance, cell in design.cells.items():
            if cell in macro_pins:
                self.role[instance] = "macro"
            elif cell in library:
                self.role[instance] = library[cell]["role"]
            else:
                raise StepFailed(f"{instance}: cell {cell} is in no Liberty file")
        for instance, pins in design.pins.items():
            cell = design.cells[instance]
            for pin, net in pins:
                if cell in macro_pins:
                    direction = macro_pins[cell].get(pin, "")
                else:
                    direction = library[cell]["pins"].get(pin, {}).get("direction", "")
                if direction == "output":
                    self.driver[net] = (instance, pin)
                    self.outputs[instance].append(net)
                elif direction == "input":
                    self.loads[net].append((instance, pin))
                    self.inputs[instance][pin] = net
                else:
                    raise StepFailed(f"pin {pin} of {cell} ({instance}) has no direction")
        self.output_ports = {net for net, kind in design.port_kind.items() if kind == "output"}
        self.input_ports = {name: net for name, net in design.ports if design.port_kind[net] == "input"}


def clock_network(design, connections, library):
    """Each clock cell's clock and the gates above it, in order from the ports."""
    above = {}
    order = []
    for clock in ("proc_clk", "hclk"):
        if clock not in connections.input_ports:
            raise StepFailed(f"the netlist has no clock port {clock}")
        queue = collections.deque([(connections.input_ports[clock], ())])
        while queue:
            net, gates = queue.popleft()
            for instance, pin in connections.loads[net]:
                role = connections.role[instance]
                if instance in above:
                    continue
                if role in ("buffer", "inverter", "delay"):
                    below = gates
                elif role == "gate" and library[design.cells[instance]]["pins"][pin]["clock"]:
                    below = gates + (instance,)
                else:
                    continue
                above[instance] = (clock, gates)
                order.append(instance)
                queue.extend((out, below) for out in connections.outputs[instance])
    gate_below = {}
    for instance in reversed(order):
        gate_below[instance] = any(
            load in above and (connections.role[load] == "gate" or gate_below.get(load, False))
            for net in connections.outputs[instance] for load, _ in connections.loads[net])
    return above, gate_below


def clock_pin(library, cell):
    pins = [pin for pin, value in library[cell]["pins"].items() if value["clock"] and value["direction"] == "input"]
    if len(pins) != 1:
        raise StepFailed(f"{cell} has {len(pins)} clock pins in Liberty")
    return pins[0]


def units(design, connections, above):
    """Unit of every instance: its u_* prefix, or the units that its loads belong to."""
    unit = {}
    for instance in design.cells:
        match = UNIT_NAME.match(instance)
        if match:
            unit[instance] = match.group(1)

    # A gate takes the unit of most of the flops under it
    votes = collections.defaultdict(collections.Counter)
    for instance, cell in design.cells.items():
        if connections.role[instance] == "sequential" and instance in unit:
            for pin, net in connections.inputs[instance].items():
                source = connections.driver.get(net, (None,))[0]
                if source in above:
                    for gate in above[source][1] + ((source,) if connections.role[source] == "gate" else ()):
                        votes[gate][unit[instance]] += 1
    for gate, counter in votes.items():
        unit.setdefault(gate, counter.most_common(1)[0][0])

    # The rest, from the loads, deepest first
    state = {}
    for start in design.cells:
        if start in unit:
            continue
        stack = [(start, False)]
        while stack:
            instance, expanded = stack.pop()
            if instance in unit or state.get(instance) == "done":
                continue
            loads = [load for net in connections.outputs[instance] for load, _ in connections.loads[net]]
            if not expanded:
                state[instance] = "open"
                stack.append((instance, True))
                stack.extend((load, False) for load in loads if load not in unit and load not in state)
                continue
            counter = collections.Counter(unit[load] for load in loads if unit.get(load))
            if any(net in connections.output_ports for net in connections.outputs[instance]):
                counter["top"] += 1
            if counter:
                unit[instance] = counter.most_common(1)[0][0]
            state[instance] = "done"

    # Cells that feed nothing with a unit take their drivers'
    for _ in range(5):
        changed = False
        for instance in design.cells:
            if instance in unit:
                continue
            counter = collections.Counter(
                unit[source] for net in connections.inputs[instance].values()
                for source in [connections.driver.get(net, (None,))[0]] if unit.get(source))
            if counter:
                unit[instance] = counter.most_common(1)[0][0]
                changed = True
        if not changed:
            break
    return {instance: unit.get(instance, "none") for instance in design.cells}


def classify(design, connections, above, gate_below, unit):
    """Class of every instance, by the first rule that applies."""
    # A spare cell is used when a used cell or a port follows it
    spares = {instance for instance in design.cells if instance.startswith("spare_")}
    used = set()
    changed = True
    while changed:
        changed = False
        for instance in spares - used:
            nets = connections.outputs[instance]
            if any(net in connections.output_ports for net in nets) or any(
                    load not in spares or load in used for net in nets for load, _ in connections.loads[net]):
                used.add(instance)
                changed = True
    spare = spares - used

    scan_tree = set()
    if "scan_en" not in connections.input_ports:
        raise StepFailed("the netlist has no scan_en port")
    queue = collections.deque([connections.input_ports["scan_en"]])
    while queue:
        for instance, _ in connections.loads[queue.popleft()]:
            if connections.role[instance] in ("buffer", "inverter") and instance not in scan_tree:
                scan_tree.add(instance)
                queue.extend(connections.outputs[instance])

    # The buffer nearest each port, past any hold cells
    def is_hold(instance):
        return connections.role[instance] == "delay" or (
            connections.role[instance] == "buffer" and instance.startswith("hold"))

    port_buffers = set()
    queue = collections.deque(net for name, net in connections.input_ports.items()
                              if name not in ("proc_clk", "hclk", "scan_en"))
    while queue:
        for instance, _ in connections.loads[queue.popleft()]:
            if is_hold(instance):
                queue.extend(connections.outputs[instance])
            elif connections.role[instance] == "buffer":
                port_buffers.add(instance)
    queue = collections.deque(connections.output_ports)
    while queue:
        source = connections.driver.get(queue.popleft(), (None,))[0]
        if source and is_hold(source):
            queue.extend(connections.inputs[source].values())
        elif source and connections.role[source] == "buffer":
            port_buffers.add(source)

    classes = {}
    for instance, cell in design.cells.items():
        role = connections.role[instance]
        bank = [key for key, prefix in BANKS if instance.startswith(prefix)]
        if role == "macro":
            if len(bank) != 1:
                raise StepFailed(f"SRAM {instance} is in no bank")
            kind = bank[0]
        elif role == "physical":
            kind = "physical"
        elif instance in spare:
            kind = "spare"
        elif role == "tie":
            kind = "tie"
        elif role == "gate":
            kind = "gate_upper" if gate_below.get(instance) else "gate_last"
        elif instance in above:
            if not above[instance][1]:
                kind = "tree_above"
            else:
                kind = "tree_between" if gate_below[instance] else "tree_below"
        elif role == "sequential":
            kind = "flop"
        elif is_hold(instance):
            kind = "hold"
        elif instance in scan_tree:
            kind = "scan"
        elif instance in port_buffers:
            kind = "port"
        elif role in ("buffer", "inverter") and not DESIGN_NAME.match(instance):
            kind = "repair"
        else:
            kind = f"logic:{unit[instance]}"
        classes[instance] = kind
    banks = collections.Counter(kind for kind in classes.values() if kind.startswith("sram:"))
    if sorted(banks) != sorted(key for key, _ in BANKS) or set(banks.values()) != {1}:
        raise StepFailed(f"expected one SRAM in each of the eight banks, found {dict(banks)}")
    return classes


# Layout and activity

def read_components(def_file):
    text = def_file.read_text()
    start = text.find("\nCOMPONENTS ")
    end = text.find("END COMPONENTS", start)
    if start < 0 or end < 0:
        raise StepFailed(f"{def_file} has no COMPONENTS section")
    components = {plain(name): cell for name, cell in
                  re.findall(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M)}
    declared = int(re.match(r"\nCOMPONENTS (\d+)", text[start:]).group(1))
    if declared != len(components):
        raise StepFailed(f"{def_file} declares {declared} components and lists {len(components)}")
    return components, hashlib.sha256(text.encode()).hexdigest()


def same_netlist(routed, copy):
    """The power runs' copy must be the routed netlist, with at most its wires renamed."""
    if routed.cells != copy.cells:
        missing = set(routed.cells) ^ set(copy.cells)
        raise StepFailed(f"the power runs' netlist is not the routed one ({len(missing)} instances differ)")
    renamed = {}
    for instance, pins in routed.pins.items():
        other = dict(copy.pins.get(instance, []))
        for pin, net in pins:
            if pin not in other:
                raise StepFailed(f"the power runs' netlist leaves {instance}/{pin} unconnected")
            name = copy.nets[other[pin]][0]
            if renamed.setdefault(routed.nets[net][0], name) != name:
                raise StepFailed(f"the power runs' netlist connects {instance}/{pin} to another net")


def read_counts(path, design):
    lines = path.read_text().split("\n")
    header = re.match(r"samples (\d+)$", lines[0])
    try:
        values = [tuple(map(int, line.split())) for line in lines[1:] if line]
    except ValueError:
        raise StepFailed(f"{path} has a line that is not two counts")
    if not header or len(values) != len(design.nets) or any(len(value) != 2 for value in values):
        raise StepFailed(f"{path}: {len(values)} nets, for {len(design.nets)} in the netlist")
    return int(header.group(1)), [value[0] for value in values]


SAIF_PIN = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")


def check_saif(path, design, toggles, samples, period_ns):
    """The SAIF must carry this run's toggle counts on every pin."""
    expected = {}
    for port, net in design.ports:
        expected[("", port)] = toggles[net]
    for instance, pins in design.pins.items():
        for pin, net in pins:
            expected[(instance, pin)] = toggles[net]
    duration = None
    scope = []
    seen = 0
    differ = 0
    for line in path.read_text().split("\n"):
        if line.startswith("(DURATION "):
            duration = int(line.split()[1].rstrip(")"))
        elif line.startswith("(INSTANCE "):
            scope.append(plain(line.split(None, 1)[1]))
        elif line.startswith("(") and " (TC " in line:
            match = SAIF_PIN.match(line)
            if not match:
                raise StepFailed(f"{path}: can't read the line {line[:80]}")
            instance = "" if scope[-1] == "dut" else scope[-1]
            key = (instance, plain(match.group(1)))
            seen += 1
            if expected.get(key) != int(match.group(5)):
                differ += 1
        elif line == "))":
            scope.pop()
    if duration != round(samples * float(period_ns) * 500.0):
        raise StepFailed(f"{path} is not this layout's full-load activity: it lasts {duration} ps, "
                         f"and the counted run {samples} half periods")
    if differ or seen != len(expected):
        raise StepFailed(f"{path} is not this layout's full-load activity: its toggle counts differ from the "
                         f"counted run on {differ} of {seen} pins ({len(expected)} expected)")


def read_spef_caps(path, wanted):
    """Wire capacitance in pF of the wanted nets, with the SPEF's unit."""
    names = {}
    caps = {}
    unit = None
    scale = {"PF": 1.0, "FF": 1e-3}
    with open(path) as spef:
        for line in spef:
            if not line.startswith("*"):
                continue
            if line.startswith("*C_UNIT "):
                value, name = line.split()[1:3]
                unit = float(value) * scale[name.upper()]
            elif line.startswith("*D_NET "):
                _, reference, cap = line.split()[:3]
                name = names.get(reference, plain(reference))
                if name in wanted:
                    caps[name] = float(cap) * unit
            elif line[1].isdigit():
                reference, name = line.split(None, 1)
                names[reference] = plain(name.strip())
    if unit is None:
        raise StepFailed(f"{path} has no C_UNIT line")
    missing = wanted - set(caps)
    if missing:
        raise StepFailed(f"{path} has no parasitics for {len(missing)} clock nets, such as {sorted(missing)[0]}")
    return caps


# Power reports

def run_analysis(kit, args, corner, folder):
    views = kit[corner]
    files = {name: folder / f"{corner}.{name}" for name in ("annotation.txt", "groups.json", "instances.json")}
    for path in files.values():
        path.unlink(missing_ok=True)
    script = folder / f"{corner}.tcl"
    script.write_text(ANALYSIS_SCRIPT.format(
        threads=max(1, args.threads // len(CORNERS)), tech_lef=kit["tech_lef"], cell_lef=kit["cell_lef"],
        macro_lefs="\n".join(f"read_lef {path}" for path in kit["macro_lefs"]), cell_lib=views["cell_lib"],
        macro_libs="\n".join(f"read_liberty {path}" for path in views["macro_libs"]),
        def_file=args.def_file, sdc=args.sdc, spef=args.power / corner / "final.spef", saif=args.saif,
        annotation=files["annotation.txt"], groups=files["groups.json"], instances=files["instances.json"],
        corner=corner))
    start = time.time()
    log = folder / f"{corner}.log"
    status = power_loads.run([*shlex.split(args.layout_tool), str(script)], log, timeout=900)
    text = log.read_text(errors="replace")
    errors = re.findall(r"^\[ERROR .*$|^Error: .*$", text, re.M)
    if status != 0 or errors or f"classes: {corner} done" not in text:
        raise StepFailed(f"the power analysis at the {corner} corner failed (status {status}); see {log}\n"
                         + ("\n".join(errors[:5]) or power_loads.tail(log)))
    version = next((line for line in text.splitlines() if line.strip()), "")

    annotation = dict(re.findall(r"^\s*(\w+)\s+(\d+)\s*$", files["annotation.txt"].read_text(), re.M))
    if "unannotated" not in annotation or int(annotation["unannotated"]) != 0:
        raise StepFailed(f"{files['annotation.txt']}: pins without activity from the run "
                         f"({annotation.get('unannotated', 'no count')})")
    try:
        groups = json.loads(files["groups.json"].read_text())
        total = groups["Total"]
        entries = json.loads(files["instances.json"].read_text())
        power = {plain(entry["name"]): (entry["internal"], entry["switching"], entry["leakage"], entry["total"])
                 for entry in entries}
    except (ValueError, KeyError, TypeError) as error:
        raise StepFailed(f"the power reports at the {corner} corner can't be read ({error}); see {folder}")
    return {"power": power, "total": total["total"], "version": version,
            "seconds": time.time() - start}


def read_signoff(folder, def_sha):
    report_file = need(folder / "report.json", "sign-off report")
    table = need(folder / "power" / "instances.tsv", "sign-off instance table")
    activity_file = need(folder / "activity" / "activity.tcl", "sign-off activity")
    try:
        report = json.loads(report_file.read_text())
        figure = report["figures"]["power_mw"]
        power_mw = figure["value"] if isinstance(figure, dict) else float(figure)
        inputs = report.get("inputs", {})
        version = report["version"]
    except (ValueError, KeyError, TypeError) as error:
        raise StepFailed(f"{report_file} has no power figure ({error})")
    if def_sha not in inputs.values():
        raise StepFailed(f"the sign-off run in {folder} did not read this DEF")

    lines = table.read_text().split("\n")
    if lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise StepFailed(f"{table} has the header {lines[0]!r}")
    power = {}
    cells = {}
    for number, line in enumerate(lines[1:], 2):
        if not line:
            continue
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            power[fields[0]] = tuple(map(float, fields[2:]))
        except ValueError:
            raise StepFailed(f"{table}:{number} can't be read: {line[:80]}")
        cells[fields[0]] = fields[1]

    activity = {}
    for line in activity_file.read_text().split("\n"):
        match = re.match(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line)
        if match:
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))
    if not activity:
        raise StepFailed(f"no pin activity read from {activity_file}")
    return {"power": power, "cells": cells, "total": power_mw * 1e-3, "activity": activity,
            "version": f"signoff {version}"}


# Tables

def flop_rates(design, connections, library, classes, toggles, duration, activity):
    """Edge rate, change rate and quietness of every flop, in the project's run and in sign-off's."""
    flops = {}
    for instance, cell in design.cells.items():
        if classes[instance] != "flop":
            continue
        clock = clock_pin(library, cell)
        pins = connections.inputs[instance]
        if clock not in pins:
            continue
        output = connections.outputs[instance]
        edges = toggles[pins[clock]] / 2
        changes = sum(toggles[net] for net in output)
        others = max([toggles[net] for pin, net in pins.items() if pin != clock] + [changes])
        so_edges = activity.get(f"{instance}.{clock}", 0.0) / 2
        so_changes = sum(activity.get(f"{instance}.{pin}", 0.0) for pin in library[cell]["pins"]
                         if library[cell]["pins"][pin]["direction"] == "output")
        so_others = max([activity.get(f"{instance}.{pin}", 0.0) for pin in pins if pin != clock] + [so_changes])
        flops[instance] = {
            "cell": cell, "edges": edges / duration, "changes": changes / duration,
            "quiet": edges > 0 and others <= QUIET_CHANGES * edges,
            "inputs": {pin: toggles[net] / duration for pin, net in pins.items() if pin != clock},
            "edges_signoff": so_edges, "changes_signoff": so_changes,
            "quiet_signoff": so_edges > 0 and so_others <= QUIET_CHANGES * so_edges,
            "inputs_signoff": {pin: activity.get(f"{instance}.{pin}", 0.0) for pin in pins if pin != clock},
        }
    return flops


def solve(matrix, vector):
    """Solution of a small linear system, by elimination with pivoting."""
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if rows[pivot][column] == 0:
            raise StepFailed("the flops' pin energies can't be fitted: a rate is zero on every flop")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [value - factor * lead for value, lead in zip(rows[row], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def pin_energy(flops, power, analysis):
    """Internal energy per clock edge, output change and input toggle, fitted over the most common flop.

    Input pins that toggle less than once in a hundred clock edges over all
    flops (reset, scan enable) are left out, since their energies can't be told
    apart from the others.
    """
    suffix = "_signoff" if analysis == SIGNOFF else ""
    cell = collections.Counter(flop["cell"] for flop in flops.values()).most_common(1)[0][0]
    chosen = {instance: flop for instance, flop in flops.items()
              if flop["cell"] == cell and flop["edges" + suffix] > 0}
    edges = sum(flop["edges" + suffix] for flop in chosen.values())
    pins = sorted(pin for pin in next(iter(chosen.values()))["inputs" + suffix]
                  if sum(flop["inputs" + suffix].get(pin, 0.0) for flop in chosen.values()) >= 0.01 * edges)
    terms = ["clock edges", "output changes", *(f"{pin} toggles" for pin in pins)]
    rows = [[flop["edges" + suffix], flop["changes" + suffix], *(flop["inputs" + suffix].get(pin, 0.0) for pin in pins)]
            for flop in chosen.values()]
    internal = [power[instance][0] for instance in chosen]
    size = len(terms)
    matrix = [[sum(row[i] * row[j] for row in rows) for j in range(size)] for i in range(size)]
    vector = [sum(row[i] * value for row, value in zip(rows, internal)) for i in range(size)]
    joules = solve(matrix, vector)
    parts = [joules[i] * sum(row[i] for row in rows) for i in range(size)]
    return {"cell": cell, "flops": len(chosen), "internal": sum(internal),
            "terms": {term: {"joules": joules[i], "power": parts[i]} for i, term in enumerate(terms)}}


def edge_energy(flops, power, analysis):
    """Internal energy per clock edge of the quiet flops, by cell, in one analysis."""
    suffix = "_signoff" if analysis == SIGNOFF else ""
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for instance, flop in flops.items():
        if flop["quiet" + suffix]:
            for key in (flop["cell"], "all"):
                entry = sums[key]
                entry[0] += 1
                entry[1] += power[instance][0]
                entry[2] += flop["edges" + suffix]
    if sums["all"][0] < QUIET_LEAST:
        raise StepFailed(f"only {sums['all'][0]} quiet flops in the {analysis} analysis, "
                         f"too few for the clock pins' energy")
    energy = {}
    for cell in {flop["cell"] for flop in flops.values()}:
        count, internal, edges = sums[cell] if sums[cell][0] >= QUIET_LEAST else sums["all"]
        energy[cell] = {"joules": internal / edges, "quiet": count, "own": sums[cell][0] >= QUIET_LEAST}
    return energy


def class_table(classes, power, flops, energy, analysis, total):
    suffix = "_signoff" if analysis == SIGNOFF else ""
    rows = collections.defaultdict(lambda: {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0})
    for instance, kind in classes.items():
        internal, switching, leakage, _ = power[instance]
        if kind == "flop":
            row = rows["flop_clock"]
            if instance in flops and flops[instance]["edges" + suffix] > 0:
                clock = energy[flops[instance]["cell"]]["joules"] * flops[instance]["edges" + suffix]
                row["cells"] += 1
                row["internal"] += clock
                internal -= clock
            kind = "flop_data"
        row = rows[kind]
        row["cells"] += 1
        row["internal"] += internal
        row["switching"] += switching
        row["leakage"] += leakage
    added = 0.0
    for row in rows.values():
        row["total"] = row["internal"] + row["switching"] + row["leakage"]
        added += row["total"]
    if abs(added - total) > TOLERANCE * total:
        raise StepFailed(f"the classes in {ANALYSIS_LABELS[analysis]} add up to {added * 1e3:.3f} mW, "
                         f"and its total is {total * 1e3:.3f} mW")
    cells = sum(row["total"] for kind, row in rows.items() if not kind.startswith("sram:"))
    srams = sum(row["total"] for kind, row in rows.items() if kind.startswith("sram:"))
    for kind, row in rows.items():
        row["share"] = row["total"] / (srams if kind.startswith("sram:") else cells)
    return dict(rows), {"cells": cells, "srams": srams, "total": total, "classes": added}


def register_name(instance):
    return REGISTER_BIT.sub("", instance.split("$")[0])


def idle_clocking(flops, unit, energy, cycles, duration, frequency):
    """Per unit and per register: flops clocked while D equals Q, in the project's run."""
    per_unit = collections.defaultdict(collections.Counter)
    registers = collections.defaultdict(collections.Counter)
    for instance, flop in flops.items():
        edges = flop["edges"] * duration
        changes = flop["changes"] * duration
        idle = max(0.0, edges - changes)
        so_idle = max(0.0, flop["edges_signoff"] - flop["changes_signoff"])
        joules = {analysis: energy[analysis][flop["cell"]]["joules"] for analysis in ANALYSES}
        for group in (per_unit[unit[instance]], registers[register_name(instance)]):
            group["flops"] += 1
            group["edges"] += edges / cycles
            group["changes"] += changes / cycles
            group["idle"] += idle / cycles
            group["always"] += edges >= ALWAYS_CLOCKED * cycles
            group["clock_pins_slow"] += joules["slow"] * flop["edges"]
            for analysis in CORNERS:
                group[f"idle_{analysis}"] += joules[analysis] * idle / duration
            group[f"idle_{SIGNOFF}"] += joules[SIGNOFF] * so_idle
            group["idle_signoff_per_cycle"] += so_idle / frequency
    near_constant = {
        name: group for name, group in registers.items()
        if group["edges"] >= BUSY_EDGES * group["flops"] and group["changes"] < RARE_CHANGES * group["edges"]}
    return per_unit, near_constant


def lever_data(design, connections, libraries, classes, above, analyses, spef_caps, edge_rates):
    """Figures for the bounds of the layout levers, in every analysis."""
    leaves = {}
    flops_under = collections.Counter()
    for instance, (clock, gates) in above.items():
        gate = instance if connections.role[instance] == "gate" else (gates[-1] if gates else None)
        clocked = sum(1 for net in connections.outputs[instance] for load, _ in connections.loads[net]
                      if connections.role[load] in ("sequential", "macro"))
        if gate:
            flops_under[gate] += clocked
        if clocked and connections.role[instance] != "gate":
            leaves[instance] = {"clock": clock, "gated": bool(gates), "loads": clocked}
    gates = [instance for instance in above if connections.role[instance] == "gate"]

    def input_cap(corner, instance, pin):
        if connections.role[instance] == "macro":
            return 0.0
        return libraries[corner][design.cells[instance]]["pins"][pin]["capacitance"]

    def wire_cap(corner, net):
        name = design.nets[net][0]
        caps = spef_caps[corner]
        return caps[name] if name in caps else caps[name[:-4]]

    def share(corner, net, chosen):
        """Share of a net's capacitance that the chosen load pins make."""
        pins = [(load, input_cap(corner, load, pin)) for load, pin in connections.loads[net]]
        return sum(cap for load, cap in pins if load in chosen) / (sum(cap for _, cap in pins) + wire_cap(corner, net))

    def feeding(instance, pin):
        """Net into a pin, and the power of the cell that drives it (None for a port)."""
        net = connections.inputs[instance][pin]
        return net, connections.driver.get(net, (None,))[0]

    data = {}
    for analysis, result in analyses.items():
        corner = "slow" if analysis == "slow" else "typical"
        power = result["power"]

        # Leaves by clock, gating and size, with their internal energy per edge
        rate = edge_rates[analysis]
        by_size = collections.defaultdict(collections.Counter)
        for instance, leaf in leaves.items():
            entry = by_size[f"{leaf['clock']} {'gated' if leaf['gated'] else 'ungated'} {design.cells[instance]}"]
            entry["count"] += 1
            entry["loads"] += leaf["loads"]
            entry["internal"] += power[instance][0]
            entry["switching"] += power[instance][1]
            entry["edges"] += rate(instance, "A")

        # Gated buf_8 and buf_16 leaves resized: the energy per edge of the
        # smaller size, and the smaller input capacitance on the net above
        resize = {}
        for target in ("sg13g2_buf_2", "sg13g2_buf_4"):
            reference = by_size[f"proc_clk gated {target}"]
            entry = collections.Counter()
            for instance, leaf in leaves.items():
                cell = design.cells[instance]
                if not leaf["gated"] or cell not in ("sg13g2_buf_8", "sg13g2_buf_16") or not reference["edges"]:
                    continue
                net, source = feeding(instance, "A")
                smaller = 1 - libraries[corner][target]["pins"]["A"]["capacitance"] / input_cap(corner, instance, "A")
                entry["leaves"] += 1
                per_edge = reference["internal"] / reference["edges"]
                entry["internal"] += power[instance][0] - rate(instance, "A") * per_edge
                if source:
                    entry["switching"] += power[source][1] * share(corner, net, {instance}) * smaller
            resize[target] = dict(entry)

        # Gate output nets, their leaves, and gates with two leaves
        gate_nets = collections.Counter()
        pairs = collections.Counter()
        last = collections.Counter()
        for gate in gates:
            net = connections.outputs[gate][0]
            loads = [load for load, _ in connections.loads[net]]
            below = [load for load in loads if load in leaves]
            switching = power[gate][1]
            gate_nets["switching"] += switching
            gate_nets["leaf_pins"] += switching * share(corner, net, set(below))
            if len(below) == 2 and len(loads) == 2:
                smaller, larger = sorted(below, key=lambda leaf: power[leaf][0])
                together = leaves[smaller]["loads"] + leaves[larger]["loads"]
                pairs["gates"] += 1
                pairs["flops"] += together
                pairs["fit_one_leaf"] += together <= LEAF_LOADS
                pairs["internal_both"] += power[smaller][0] + power[larger][0]
                pairs["internal_smaller"] += power[smaller][0]
                pairs["pin_switching_smaller"] += switching * share(corner, net, {smaller})
            if classes[gate] == "gate_last":
                last["gates"] += 1
                last["flops"] += flops_under[gate]
                last["at_most_8"] += flops_under[gate] <= 8
                last["internal"] += power[gate][0]
                last["switching"] += power[gate][1]
                net, source = feeding(gate, clock_pin(libraries[corner], design.cells[gate]))
                if source:
                    last["upstream_pin_switching"] += power[source][1] * share(corner, net, {gate})

        hold = collections.defaultdict(collections.Counter)
        repair = collections.defaultdict(collections.Counter)
        for instance, kind in classes.items():
            if kind == "hold":
                entry = hold[hold_sink(connections, classes, instance)]
            elif kind == "repair":
                entry = repair[re.sub(r"\d+$", "", instance)]
            else:
                continue
            entry["count"] += 1
            entry["total"] += power[instance][3]
        data[analysis] = {"leaves": {key: dict(value) for key, value in by_size.items() if value["count"]},
                          "gate_nets": dict(gate_nets), "resize": resize, "pairs": dict(pairs),
                          "last_gates": dict(last),
                          "hold": {key: dict(value) for key, value in hold.items()},
                          "repair": {key: dict(value) for key, value in repair.items()}}
    return data


def hold_sink(connections, classes, instance):
    """What a chain of hold cells ends on: an SRAM input, a flop, a port or logic."""
    seen = set()
    stack = [instance]
    found = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for net in connections.outputs[current]:
            if net in connections.output_ports:
                found.add("port")
            for load, _ in connections.loads[net]:
                role = connections.role[load]
                if classes[load] in ("hold", "repair", "port") and role in ("buffer", "delay", "inverter"):
                    stack.append(load)
                elif role == "macro":
                    found.add("SRAM input")
                elif role == "sequential":
                    found.add("flop")
                else:
                    found.add("logic")
    for kind in ("SRAM input", "flop", "port", "logic"):
        if kind in found:
            return kind
    return "nothing"


# Output

def class_order(rows):
    fixed = ["flop_clock", "flop_data", "tree_above", "tree_between", "tree_below", "gate_upper", "gate_last"]
    logic = sorted((kind for kind in rows if kind.startswith("logic:")),
                   key=lambda kind: -rows[kind]["total"])
    rest = ["hold", "repair", "scan", "port", "tie", "spare", "physical"]
    return [kind for kind in fixed + logic + rest if kind in rows], [key for key, _ in BANKS]


LABELS = {
    "flop_clock": "flops, clock pins", "flop_data": "flops, data", "tree_above": "clock tree above the gates",
    "tree_between": "clock tree between gates", "tree_below": "clock tree below the gates",
    "gate_upper": "clock gates with gates below", "gate_last": "clock gates, last level", "hold": "hold cells",
    "repair": "repair buffers", "scan": "scan-enable buffers", "port": "port buffers", "tie": "tie cells",
    "spare": "unused spare cells", "physical": "fill and antenna cells",
}


def label(kind):
    if kind.startswith("logic:"):
        return f"logic, {kind[6:]}"
    if kind.startswith("sram:"):
        name = kind[5:]
        return f"SRAM {name.rstrip('0123456789')} bank {name[-1]}"
    return LABELS[kind]


def write_text(result, path):
    lines = []
    add = lines.append
    add(f"Power by class at full load: {result['layout']['def']}")
    for analysis, version in result["versions"].items():
        add(f"  {ANALYSIS_LABELS[analysis]}: {version}")
    add("")
    heading = f"{'class':<32}{'cells':>7}"
    for analysis in ANALYSES:
        heading += f" | {'int':>6}{'sw':>6}{'leak':>6}{'total':>7}{'share':>6}"
    add(" " * 39 + "".join(f" | {ANALYSIS_LABELS[analysis]:<31}" for analysis in ANALYSES))
    add(heading)
    ordered, banks = class_order(result["classes"][JUDGED])

    def mw(value, digits=2):
        return round(value * 1e3, digits) + 0.0

    def row(kind):
        line = f"{label(kind):<32}{result['classes'][JUDGED][kind]['cells']:>7}"
        for analysis in ANALYSES:
            entry = result["classes"][analysis][kind]
            line += (f" | {mw(entry['internal']):6.2f}{mw(entry['switching']):6.2f}{mw(entry['leakage'], 3):6.3f}"
                     f"{mw(entry['total']):7.2f}{entry['share']:6.1%}")
        add(line)

    for kind in ordered:
        row(kind)
    add(f"{'standard cells':<39}" + "".join(f" | {'':>18}{result['sums'][analysis]['cells'] * 1e3:7.2f}{'':>6}"
                                           for analysis in ANALYSES))
    for kind in banks:
        row(kind)
    for name, key in (("SRAMs", "srams"), ("total", "total")):
        add(f"{name:<39}" + "".join(f" | {'':>18}{result['sums'][analysis][key] * 1e3:7.2f}{'':>6}"
                                    for analysis in ANALYSES))
    add("Power in mW. The share is of the standard cells' power, and for an SRAM of the SRAMs'.")
    add("")

    add("Clock-pin energy per flop edge (quiet flops, both clock transitions):")
    for analysis in ANALYSES:
        for cell, entry in sorted(result["edge_energy"][analysis].items()):
            add(f"  {ANALYSIS_LABELS[analysis]:<24}{cell:<20}{entry['joules'] * 1e15:7.2f} fJ from {entry['quiet']} "
                f"quiet flops{'' if entry['own'] else ' of every cell'}")
    add("")

    add("Flop internal power by pin, fitted over every clocked flop of the most common cell:")
    for analysis in ANALYSES:
        fit = result["pin_energy"][analysis]
        terms = ", ".join(f"{term} {entry['joules'] * 1e15:.2f} fJ ({entry['power'] * 1e3:.2f} mW)"
                          for term, entry in fit["terms"].items())
        fitted = sum(entry["power"] for entry in fit["terms"].values())
        add(f"  {ANALYSIS_LABELS[analysis]:<24}{fit['flops']} {fit['cell']}: {terms}; "
            f"{fitted * 1e3:.2f} of {fit['internal'] * 1e3:.2f} mW")
    add("")

    add(f"Flops clocked while D equals Q, full-load run ({result['cycles']:.0f} proc_clk cycles), per cycle:")
    add(f"{'unit':<20}{'flops':>6}{'edges':>9}{'changes':>9}{'idle':>9}{'always':>7}"
        f"{'idle mW slow':>14}{'typical':>9}{'sign-off':>10}")
    units = result["idle_by_unit"]
    for name in sorted(units, key=lambda name: -units[name]["idle"]):
        entry = units[name]
        add(f"{name:<20}{entry['flops']:>6}{entry['edges']:>9.1f}{entry['changes']:>9.1f}{entry['idle']:>9.1f}"
            f"{entry['always']:>7}{entry['idle_slow'] * 1e3:>14.3f}{entry['idle_typical'] * 1e3:>9.3f}"
            f"{entry['idle_signoff'] * 1e3:>10.3f}")
    total = {key: sum(entry[key] for entry in units.values()) for key in
             ("flops", "edges", "changes", "idle", "always", "idle_slow", "idle_typical", "idle_signoff")}
    add(f"{'all':<20}{total['flops']:>6.0f}{total['edges']:>9.1f}{total['changes']:>9.1f}{total['idle']:>9.1f}"
        f"{total['always']:>7.0f}{total['idle_slow'] * 1e3:>14.3f}{total['idle_typical'] * 1e3:>9.3f}"
        f"{total['idle_signoff'] * 1e3:>10.3f}")
    add("")

    add(f"Near-constant registers (clocked on at least {BUSY_EDGES:.0%} of cycles a bit, changing on under "
        f"{RARE_CHANGES:.0%} of their edges):")
    add(f"{'register':<52}{'bits':>5}{'edges':>8}{'changes':>9}{'idle':>8}{'idle mW slow':>14}{'sign-off':>10}")
    registers = result["near_constant"]
    shown = sorted((name for name in registers if registers[name]["idle"] >= LISTED_IDLE),
                   key=lambda name: -registers[name]["idle"])
    for name in shown:
        entry = registers[name]
        add(f"{name:<52}{entry['flops']:>5}{entry['edges']:>8.1f}{entry['changes']:>9.2f}{entry['idle']:>8.1f}"
            f"{entry['idle_slow'] * 1e3:>14.3f}{entry['idle_signoff'] * 1e3:>10.3f}")
    for title, names in ((f"{len(registers) - len(shown)} others under {LISTED_IDLE} idle edges", 
                          set(registers) - set(shown)), ("all near-constant registers", set(registers))):
        listed = {key: sum(registers[name][key] for name in names)
                  for key in ("flops", "edges", "changes", "idle", "idle_slow", "idle_signoff")}
        add(f"{title:<52}{listed['flops']:>5.0f}{listed['edges']:>8.1f}{listed['changes']:>9.2f}"
            f"{listed['idle']:>8.1f}{listed['idle_slow'] * 1e3:>14.3f}{listed['idle_signoff'] * 1e3:>10.3f}")
    add("")

    add("Lever figures (internal and switching in mW, per cell in uW):")
    for analysis in ANALYSES:
        levers = result["levers"][analysis]
        add(f"  {ANALYSIS_LABELS[analysis]}")
        for key, entry in sorted(levers["leaves"].items()):
            energy = f"{entry['internal'] / entry['edges'] * 1e15:7.2f} fJ/edge" if entry["edges"] else " " * 14
            add(f"    leaves {key:<32}{entry['count']:>6} x {entry['internal'] / entry['count'] * 1e6:6.2f} int "
                f"{entry['switching'] / entry['count'] * 1e6:6.2f} sw, {entry['loads'] / entry['count']:.2f} loads, "
                f"{energy}, {entry['edges'] / entry['count'] / result['frequency']:.3f} edges a cycle")
        nets = levers["gate_nets"]
        add(f"    gate output nets: {nets.get('switching', 0) * 1e3:.3f} switching, "
            f"{nets.get('leaf_pins', 0) * 1e3:.3f} of it on the leaves' inputs")
        for target, entry in levers["resize"].items():
            add(f"    gated buf_8 and buf_16 leaves as {target}: {entry.get('leaves', 0)} leaves, internal "
                f"{entry.get('internal', 0) * 1e3:.3f}, net above {entry.get('switching', 0) * 1e3:.3f}")
        pairs = levers["pairs"]
        if pairs:
            add(f"    gates with two leaves: {pairs['gates']} ({pairs['fit_one_leaf']} with at most {LEAF_LOADS} "
                f"loads), smaller leaf internal {pairs['internal_smaller'] * 1e3:.3f}, on the gate net "
                f"{pairs['pin_switching_smaller'] * 1e3:.3f}")
        gates = levers["last_gates"]
        if gates:
            add(f"    last-level gates: {gates['gates']} ({gates['at_most_8']} with at most 8 flops, "
                f"{gates['flops'] / gates['gates']:.1f} flops each), "
                f"each {gates['internal'] / gates['gates'] * 1e6:.2f} "
                f"int, {gates['switching'] / gates['gates'] * 1e6:.2f} sw, "
                f"{gates.get('upstream_pin_switching', 0) / gates['gates'] * 1e6:.2f} on the net above")
        for sink, entry in sorted(levers["hold"].items()):
            add(f"    hold cells feeding {sink:<12}{entry['count']:>6}{entry['total'] * 1e3:9.3f}")
        for family, entry in sorted(levers["repair"].items(), key=lambda item: -item[1]["total"]):
            add(f"    repair buffers {family:<16}{entry['count']:>6}{entry['total'] * 1e3:9.3f}")
    add("")
    add("Rules, each instance taking the first that applies:")
    for name, rule in RULES:
        add(f"  {name}: {rule}")
    Path(path).write_text("\n".join(lines) + "\n")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path, help="routed netlist")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="routed DEF")
    parser.add_argument("--power", required=True, type=Path,
                        help="folder of the power-loads run on this layout (netlist copy, counts, SAIF, SPEF)")
    parser.add_argument("--saif", type=Path, help="full-load activity (default: workload.saif of --power)")
    parser.add_argument("--signoff", required=True, type=Path, help="folder of a sign-off run with its power check")
    parser.add_argument("--sdc", default=power_loads.ROOT / "constraints" / "seaboard_gmp.sdc", type=Path)
    parser.add_argument("--period-ns", default="8.695", help="proc_clk period of the runs")
    parser.add_argument("--layout-tool", default="",
                        help="command that runs a Tcl script in the place-and-route tool, to which the script is added")
    parser.add_argument("--threads", default=4, type=int, help="threads of the two analyses together")
    parser.add_argument("--out", default=Path("build/power_classes"), type=Path)
    args = parser.parse_args()

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    for name in ("classes.json", "classes.txt"):
        (out / name).unlink(missing_ok=True)
    start = time.time()
    try:
        kit = power_loads.kit_paths()
        if not args.layout_tool:
            raise StepFailed("no --layout-tool command for the power analysis")
        args.power = args.power.resolve()
        args.saif = (args.saif or args.power / "workload.saif").resolve()
        for path, what in ((args.netlist, "netlist"), (args.def_file, "DEF"), (args.sdc, "constraints"),
                           (args.saif, "activity"), (args.power / "netlist.v", "power runs' netlist"),
                           (args.power / "workload.counts", "counted run"),
                           *((args.power / corner / "final.spef", f"{corner} parasitics") for corner in CORNERS)):
            need(path, what)
        args.def_file, args.sdc = args.def_file.resolve(), args.sdc.resolve()

        # Layout, netlist and run must belong together
        components, def_sha = read_components(args.def_file)
        copy_text = (args.power / "netlist.v").read_text()
        design = Design(copy_text)
        routed_text = args.netlist.read_text()
        if routed_text != copy_text:
            same_netlist(Design(routed_text), design)
        for instance, cell in design.cells.items():
            if components.get(instance) != cell:
                raise StepFailed(f"{instance} ({cell}) is not placed as such in {args.def_file}")
        samples, toggles = read_counts(args.power / "workload.counts", design)
        check_saif(args.saif, design, toggles, samples, args.period_ns)
        signoff = read_signoff(args.signoff, def_sha)
        if signoff["cells"] != components:
            missing = len(set(components) - set(signoff["cells"]))
            raise StepFailed(f"sign-off's instance table does not list the DEF's components ({missing} missing, "
                             f"{len(signoff['cells']) - len(components) + missing} others)")
        print(f"classes: inputs read and matched in {time.time() - start:.0f} s")

        # Cells and connections
        libraries = {corner: read_liberty(kit[corner]["cell_lib"]) for corner in CORNERS}
        macro_pins = dict(read_macro_pins(lef) for lef in kit["macro_lefs"])
        if sorted(macro_pins) != sorted(MACROS):
            raise StepFailed(f"macro LEFs name {sorted(macro_pins)}")
        library = libraries[JUDGED]
        connections = Connections(design, library, macro_pins)
        above, gate_below = clock_network(design, connections, library)
        unit = units(design, connections, above)
        classes = {name: "physical" for name in components if name not in design.cells}
        classes.update(classify(design, connections, above, gate_below, unit))

        # Analyses at both corners, side by side
        analyses = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(CORNERS)) as pool:
            runs = {corner: pool.submit(run_analysis, kit, args, corner, out) for corner in CORNERS}
            for corner in CORNERS:
                analyses[corner] = runs[corner].result()
                print(f"classes: analysis at the {CORNERS[corner]['label']} took {analyses[corner]['seconds']:.0f} s")
        analyses[SIGNOFF] = signoff
        for analysis, result in analyses.items():
            if set(result["power"]) != set(components):
                missing = len(set(components) - set(result["power"]))
                raise StepFailed(f"the {analysis} instance report does not list the DEF's components "
                                 f"({missing} missing)")

        # Flops, classes and levers
        cycles = samples / 2
        duration = samples * float(args.period_ns) * 0.5e-9
        frequency = 1e9 / float(args.period_ns)
        flops = flop_rates(design, connections, library, classes, toggles, duration, signoff["activity"])
        energy = {analysis: edge_energy(flops, analyses[analysis]["power"], analysis) for analysis in ANALYSES}
        pins = {analysis: pin_energy(flops, analyses[analysis]["power"], analysis) for analysis in ANALYSES}
        tables = {}
        sums = {}
        for analysis in ANALYSES:
            tables[analysis], sums[analysis] = class_table(classes, analyses[analysis]["power"], flops,
                                                           energy[analysis], analysis, analyses[analysis]["total"])
        per_unit, near_constant = idle_clocking(flops, unit, energy, cycles, duration, frequency)
        wanted = {design.nets[net][0] for instance in above for net in
                  connections.outputs[instance] + list(connections.inputs[instance].values())}
        spef_caps = {corner: read_spef_caps(args.power / corner / "final.spef", wanted) for corner in CORNERS}
        edge_rates = {corner: (lambda instance, pin: toggles[connections.inputs[instance][pin]] / 2 / duration)
                      for corner in CORNERS}
        edge_rates[SIGNOFF] = lambda instance, pin: signoff["activity"].get(f"{instance}.{pin}", 0.0) / 2
        levers = lever_data(design, connections, libraries, classes, above, analyses, spef_caps, edge_rates)
    except StepFailed as failure:
        print(f"CLASSES FAIL: {failure}")
        return 1

    result = {
        "layout": {"netlist": str(args.netlist), "def": str(args.def_file), "power": str(args.power),
                   "saif": str(args.saif), "signoff": str(args.signoff)},
        "versions": {analysis: analyses[analysis]["version"] for analysis in ANALYSES},
        "rules": dict(RULES),
        "cycles": cycles,
        "frequency": frequency,
        "classes": tables,
        "sums": sums,
        "edge_energy": energy,
        "pin_energy": pins,
        "idle_by_unit": {name: dict(value) for name, value in per_unit.items()},
        "near_constant": {name: dict(value) for name, value in near_constant.items()},
        "levers": levers,
    }
    (out / "classes.json").write_text(json.dumps(result, indent=1) + "\n")
    lines = write_text(result, out / "classes.txt")
    print("\n".join(lines))
    print(f"CLASSES PASS: every analysis adds up within {TOLERANCE:.1%}, in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
