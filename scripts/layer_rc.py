#!/usr/bin/env python3
"""Wire resistance and capacitance per layer of a routed layout, against an extraction's SPEF."""

import argparse
import csv
import math
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parent.parent
TIMING_SCRIPT = ROOT / "scripts" / "layer_rc.tcl"
LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
CUTS = ("Via1", "Via2", "Via3", "Via4")
CORNERS = ("slow", "typ", "fast")
# The flow's corners that the proposal sets, and their Liberty suffix
FLOW_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
# A net enters the single-layer check when this share of its length is on one layer
DOMINANT = 0.9
# Elmore delays under this many ps are left out of the ratios, being mostly pin vias
ELMORE_FLOOR_PS = 1.0
MISSING_SHOWN = 5
# Endpoints with the least slack under the kit's wires, at which estimates are compared
ENDPOINTS = 1000


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# Technology

def via_cuts(tech_lef):
    """Cut layer and cut count of every via that the technology LEF defines."""
    vias = {}
    name = None
    layer = None
    cut_layers = {}
    layer_types = {}
    current_layer = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        head = words[0].upper()
        if head == "LAYER" and name is None and len(words) == 2:
            current_layer = words[1]
        elif head == "TYPE" and current_layer and name is None:
            layer_types[current_layer] = words[1].rstrip(";").upper()
        elif head == "VIA" and len(words) >= 2 and name is None:
            name = words[1]
            cut_layers[name] = [None, 0]
        elif name is not None and head == "LAYER":
            layer = words[1].rstrip(";")
        elif name is not None and head == "RECT" and layer_types.get(layer) == "CUT":
            cut_layers[name][0] = layer
            cut_layers[name][1] += 1
        elif name is not None and head == "END" and len(words) > 1 and words[1] == name:
            name = None
            current_layer = None
    for via, (cut, count) in cut_layers.items():
        if cut:
            vias[via] = (cut, count)
    if not vias:
        raise InputError(f"{tech_lef}: no via definitions")
    return vias


# Routed layout

class Layout:
    """Routed length per layer and vias per cut layer of every net of a DEF."""

    def __init__(self, def_file, vias):
        self.vias = dict(vias)
        self.nets = {}
        self.read(def_file)

    def read(self, def_file):
        section = None
        statement = []
        with open(def_file) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.scale = float(words[3])
                    elif words[0] in ("VIAS", "NETS"):
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                statement.extend(words)
                if words[-1] != ";":
                    continue
                if section == "VIAS":
                    self.read_via(statement)
                else:
                    self.read_net(statement)
                statement = []
        if not self.nets:
            raise InputError(f"{def_file}: no NETS section")

    def read_via(self, words):
        name = words[1]
        if "LAYERS" in words:
            cut = words[words.index("LAYERS") + 2]
            rows, columns = 1, 1
            if "ROWCOL" in words:
                at = words.index("ROWCOL")
                rows, columns = int(words[at + 1]), int(words[at + 2])
            self.vias[name] = (cut, rows * columns)

    def read_net(self, words):
        name = plain(words[1])
        net = {"use": "SIGNAL", "length": defaultdict(float), "vias": defaultdict(float)}
        at = 2
        while at < len(words) and words[at] != "+":
            at += 1
        while at < len(words):
            word = words[at]
            if word == "+" and at + 1 < len(words):
                key = words[at + 1]
                if key == "USE":
                    net["use"] = words[at + 2]
                elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    at = self.read_wires(words, at + 2, net)
                    continue
            at += 1
        self.nets[name] = net

    def read_wires(self, words, at, net):
        """Reads one routing statement and its NEW parts; returns the index after it."""
        while at < len(words):
            layer = words[at]
            at += 1
            point = None
            while at < len(words) and words[at] not in ("NEW", "+", ";"):
                word = words[at]
                if word == "(":
                    end = words.index(")", at)
                    values = words[at + 1:end]
                    x = point[0] if values[0] == "*" else float(values[0])
                    y = point[1] if values[1] == "*" else float(values[1])
                    if point is not None:
                        net["length"][layer] += (abs(x - point[0]) + abs(y - point[1])) / self.scale
                    point = (x, y)
                    at = end + 1
                elif word in ("RECT", "VIRTUAL"):
                    at = words.index(")", at) + 1
                elif word in ("TAPER",):
                    at += 1
                elif word in ("TAPERRULE", "STYLE", "SHAPE", "MASK"):
                    at += 2
                elif word in self.vias:
                    cut, count = self.vias[word]
                    net["vias"][cut] += 1.0 / count
                    at += 1
                else:
                    raise InputError(f"unparsed word {word!r} in the routing of a net")
            if at >= len(words) or words[at] != "NEW":
                return at
            at += 1
        return at


# Parasitics

def spef_units(words, unit):
    value = float(words[1])
    scale = {"PF": 1.0, "FF": 1e-3, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3}.get(words[2].upper())
    if scale is None:
        raise InputError(f"unknown SPEF {unit} unit {words[2]}")
    return value * scale


class Parasitics:
    """Total capacitance (pF) and resistance (ohm) of every net of a SPEF, and optionally its RC network."""

    def __init__(self, spef_file, networks=False):
        self.file = Path(spef_file)
        self.capacitance = {}
        self.resistance = {}
        self.networks = {} if networks else None
        self.read(networks)

    def read(self, networks):
        names = {}
        c_unit = r_unit = None
        net = None
        section = None
        mapping = False
        with open(self.file) as file:
            for line in file:
                if not line.strip():
                    continue
                if line.startswith("*"):
                    words = line.split()
                    key = words[0]
                    if key == "*D_NET":
                        if c_unit is None or r_unit is None:
                            raise InputError(f"{self.file}: no *C_UNIT or *R_UNIT ahead of the nets")
                        mapping = False
                        name = plain(names.get(words[1], words[1]))
                        net = name
                        self.capacitance[name] = float(words[2]) * c_unit
                        self.resistance[name] = 0.0
                        if networks:
                            self.networks[name] = {"pins": [], "caps": defaultdict(float), "res": []}
                        section = None
                    elif key in ("*CONN", "*CAP", "*RES"):
                        section = key
                    elif key == "*END":
                        net = None
                        section = None
                    elif section == "*CONN" and key in ("*I", "*P"):
                        if networks:
                            pin = plain(names.get(words[1].split(":")[0], words[1].split(":")[0]) +
                                        (":" + words[1].split(":", 1)[1] if ":" in words[1] else ""))
                            cell = words[words.index("*D") + 1] if "*D" in words else None
                            self.networks[net]["pins"].append((key, pin, words[2], cell))
                    elif key in ("*NAME_MAP", "*PORTS"):
                        mapping = key == "*NAME_MAP"
                    elif mapping and key[1:].isdigit():
                        names[key] = words[1]
                    elif key == "*C_UNIT":
                        c_unit = spef_units(words, "capacitance")
                    elif key == "*R_UNIT":
                        r_unit = spef_units(words, "resistance")
                    continue
                if net is None:
                    continue
                if section == "*RES":
                    words = line.split()
                    value = float(words[3]) * r_unit
                    self.resistance[net] += value
                    if networks:
                        self.networks[net]["res"].append((self.node(words[1], names), self.node(words[2], names), value))
                elif section == "*CAP" and networks:
                    words = line.split()
                    self.networks[net]["caps"][self.node(words[1], names)] += float(words[-1]) * c_unit
        if not self.capacitance:
            raise InputError(f"{self.file}: no *D_NET entries")

    @staticmethod
    def node(word, names):
        if ":" in word:
            head, tail = word.split(":", 1)
            return plain(names.get(head, head)) + ":" + tail
        return plain(names.get(word, word))


# Fits

def nnls(matrix, target, iterations=200):
    """Least squares with every coefficient at least zero (Lawson and Hanson)."""
    rows, columns = matrix.shape
    passive = numpy.zeros(columns, dtype=bool)
    solution = numpy.zeros(columns)
    gradient = matrix.T @ (target - matrix @ solution)
    for _ in range(iterations):
        free = ~passive & (gradient > 1e-12 * max(1.0, numpy.abs(gradient).max()))
        if not free.any():
            break
        passive[numpy.argmax(numpy.where(free, gradient, -numpy.inf))] = True
        while True:
            trial = numpy.zeros(columns)
            trial[passive] = numpy.linalg.lstsq(matrix[:, passive], target, rcond=None)[0]
            if (trial[passive] > 0).all():
                solution = trial
                break
            negative = passive & (trial <= 0)
            step = numpy.min(solution[negative] / (solution[negative] - trial[negative]))
            solution = solution + step * (trial - solution)
            passive &= solution > 1e-15
        gradient = matrix.T @ (target - matrix @ solution)
    return solution


def errors(predicted, measured):
    relative = numpy.abs(predicted / measured - 1.0)
    return {
        "median": float(numpy.median(relative)),
        "p90": float(numpy.percentile(relative, 90)),
        "sum": float(predicted.sum() / measured.sum() - 1.0),
    }


# Delays

def pin_capacitances(liberty_files):
    """Input pin capacitance (pF) of every cell pin of the Liberty files, keyed by cell and pin."""
    found = {}
    for path in liberty_files:
        text = Path(path).read_text()
        unit = 1.0
        match = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        if match:
            unit = float(match.group(1)) * {"pf": 1.0, "ff": 1e-3}[match.group(2).lower()]
        cell = None
        stack = []
        for match in re.finditer(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{|\}|capacitance\s*:\s*([\d.eE+-]+)", text):
            if match.group(1):
                kind, name = match.group(1), match.group(2).strip()
                stack.append((kind, name))
                if kind == "cell":
                    cell = name
            elif match.group(3):
                if len(stack) >= 2 and stack[-1][0] in ("pin", "bus") and stack[-2][0] in ("cell", "bus"):
                    found.setdefault((cell, stack[-1][1]), float(match.group(3)) * unit)
            elif stack:
                stack.pop()
    return found


def elmore(network, pin_caps):
    """Elmore delay (ps) from the driver to every load of one net, with the loads' pin capacitance."""
    driver = None
    loads = {}
    for kind, pin, direction, cell in network["pins"]:
        if (kind == "*I" and direction == "O") or (kind == "*P" and direction == "I"):
            driver = pin
        elif kind == "*I":
            terminal = pin.rsplit(":", 1)[-1]
            loads[pin] = pin_caps.get((cell, terminal), pin_caps.get((cell, terminal.split("[")[0]), 0.0))
        else:
            loads[pin] = 0.0
    if driver is None or not loads:
        return {}
    neighbours = defaultdict(list)
    for one, other, value in network["res"]:
        neighbours[one].append((other, value))
        neighbours[other].append((one, value))
    caps = defaultdict(float, network["caps"])
    for pin, value in loads.items():
        caps[pin] += value
    parent = {driver: (None, 0.0)}
    order = [driver]
    for node in order:
        for other, value in neighbours[node]:
            if other not in parent:
                parent[other] = (node, value)
                order.append(other)
    downstream = defaultdict(float)
    for node in reversed(order):
        downstream[node] += caps[node]
        up = parent[node][0]
        if up is not None:
            downstream[up] += downstream[node]
    delay = {driver: 0.0}
    for node in order[1:]:
        up, value = parent[node]
        delay[node] = delay[up] + value * downstream[node]
    return {pin: delay[pin] for pin in loads if pin in delay}


def net_delays(parasitics, pin_caps, names):
    found = {}
    for name in names:
        network = parasitics.networks.get(name)
        if network:
            for pin, value in elmore(network, pin_caps).items():
                found[(name, pin)] = value
    return found


def delay_errors(estimate, measured, floor=ELMORE_FLOOR_PS):
    keys = [key for key in measured if key in estimate and measured[key] >= floor]
    if not keys:
        return None
    ratio = numpy.array([estimate[key] / measured[key] for key in keys])
    total = sum(estimate[key] for key in keys) / sum(measured[key] for key in keys)
    return {"sinks": len(keys), "p10": float(numpy.percentile(ratio, 10)), "median": float(numpy.median(ratio)),
            "p90": float(numpy.percentile(ratio, 90)), "total": total}


# Platform values

def platform_values(set_rc):
    """Layer, via and wire values of the platform's script, in ohm and pF per um."""
    layers, vias, wires = {}, {}, {}
    for line in Path(set_rc).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
            continue
        options = {}
        at = 1
        while at < len(words):
            if words[at] in ("-signal", "-clock"):
                options.setdefault("kinds", []).append(words[at][1:])
                at += 1
            else:
                options[words[at][1:]] = words[at + 1]
                at += 2
        value = (float(options.get("resistance", "nan")) * 1e3, float(options.get("capacitance", "nan")))
        if words[0] == "set_wire_rc":
            for kind in options.get("kinds", ["signal", "clock"]):
                wires[kind] = value
        elif "via" in options:
            vias[options["via"]] = value[0]
        else:
            layers[options["layer"]] = value
    missing = [name for name in LAYERS[1:] if name not in layers] + [name for name in CUTS if name not in vias]
    if missing or "signal" not in wires:
        raise InputError(f"{set_rc}: no values for {', '.join(missing) or 'signal wires'}")
    return {"layers": layers, "vias": vias, "wires": wires}


# Fits of the measured nets

def routed(layout, use):
    return sorted(name for name, net in layout.nets.items()
                  if net["use"] == use and (sum(net["length"].values()) > 0 or net["vias"]))


def check_coverage(parasitics, names, what):
    missing = [name for name in names if name not in parasitics.capacitance]
    if missing:
        raise InputError(f"{what} {parasitics.file} lacks {len(missing)} of {len(names)} routed nets "
                         f"of the layout, such as {', '.join(missing[:MISSING_SHOWN])}")


def layer_fit(layout, names, parasitics):
    """Resistance per um of each layer and per via of each cut layer, and capacitance per um of each layer."""
    lengths = numpy.array([[layout.nets[name]["length"][layer] for layer in LAYERS] for name in names])
    cuts = numpy.array([[layout.nets[name]["vias"][cut] for cut in CUTS] for name in names])
    capacitance = numpy.array([parasitics.capacitance[name] for name in names])
    resistance = numpy.array([parasitics.resistance[name] for name in names])
    used = lengths.sum(axis=0) > 0
    fit = {"nets": len(names), "layers": {}, "vias": {}}
    c_values = numpy.zeros(len(LAYERS))
    c_values[used] = nnls(lengths[:, used], capacitance)
    r_matrix = numpy.hstack([lengths[:, used], cuts])
    r_solution = nnls(r_matrix, resistance)
    r_values = numpy.zeros(len(LAYERS))
    r_values[used] = r_solution[:used.sum()]
    for index, layer in enumerate(LAYERS):
        if used[index]:
            fit["layers"][layer] = (r_values[index], c_values[index])
    for index, cut in enumerate(CUTS):
        fit["vias"][cut] = r_solution[used.sum() + index]
    fit["c_error"] = errors(lengths @ c_values, capacitance)
    fit["r_error"] = errors(r_matrix @ r_solution, resistance)
    fit["length"] = dict(zip(LAYERS, lengths.sum(axis=0)))
    # Nets that run mostly on one layer, as a check on the joint fit
    total = lengths.sum(axis=1)
    fit["single"] = {}
    for index, layer in enumerate(LAYERS):
        mask = (total >= 20.0) & (lengths[:, index] >= DOMINANT * total)
        if mask.sum() >= 10:
            fit["single"][layer] = (int(mask.sum()), float(capacitance[mask].sum() / total[mask].sum()))
    return fit


# Wires before routing

def rescaled(network, pin_via_old, pin_via_new, resistance_ratio, capacitance_ratio):
    """A placement estimate's network with new wire values and a new pin via resistance."""
    pins = {pin for _, pin, _, _ in network["pins"]}
    res = []
    for one, other, value in network["res"]:
        if (one in pins or other in pins) and abs(value - pin_via_old) < 1e-6:
            res.append((one, other, pin_via_new))
        else:
            res.append((one, other, value * resistance_ratio))
    caps = {node: value * capacitance_ratio for node, value in network["caps"].items()}
    return {"pins": network["pins"], "res": res, "caps": caps}


def wire_fit(estimate, kit, kit_delays, names, platform, pin_via, pin_caps):
    """Signal wire values for placement estimates: capacitance from the nets' totals, resistance from their delays."""
    old_r, old_c = platform["wires"]["signal"]
    old_via = platform["vias"]["Via1"]
    names = [name for name in names if estimate.capacitance.get(name, 0) > 0]
    steiner = numpy.array([estimate.capacitance[name] for name in names]) / old_c
    fitted = {}
    for corner, parasitics in kit.items():
        measured = numpy.array([parasitics.capacitance[name] for name in names])
        fitted[corner] = float(nnls(steiner[:, None], measured)[0])
    capacitance = fitted["slow"]
    trials = []
    for resistance in (old_r, 2 * old_r):
        delays = {}
        for name in names:
            network = rescaled(estimate.networks[name], old_via, pin_via, resistance / old_r, capacitance / old_c)
            for pin, value in elmore(network, pin_caps).items():
                delays[(name, pin)] = value
        trials.append(delays)
    keys = [key for key in kit_delays if key in trials[0]]
    slope = numpy.array([(trials[1][key] - trials[0][key]) / old_r for key in keys])
    offset = numpy.array([trials[0][key] for key in keys]) - slope * old_r
    measured = numpy.array([kit_delays[key] for key in keys])
    resistance = float(slope @ (measured - offset) / (slope @ slope))
    return {"nets": len(names), "sinks": len(keys), "resistance": resistance, "capacitance": fitted,
            "steiner": float(steiner.sum())}


def clock_fit(layout, names, kit):
    lengths = numpy.array([sum(layout.nets[name]["length"].values()) for name in names])
    return {corner: float(nnls(lengths[:, None], numpy.array([p.capacitance[name] for name in names]))[0])
            for corner, p in kit.items()}


# Proposal

def write_proposal(path, layers, vias, signal, clock, corner_ratio):
    lines = ["# Generated by scripts/layer_rc.py from release 1.3's routed layout and the kit's extraction",
             "",
             "# One set of values serves both corners, at the slow corner's capacitance, because",
             "# values that differ between corners turned the router's global-route estimate into",
             "# one that overstates short nets. Fast-corner estimates therefore read",
             f"# {corner_ratio:.2f} times the kit's capacitance there.",
             "",
             "# Routing layers",
             "# Metal1 carries no routed wire in the layout, so it keeps the platform's values."]
    for layer in LAYERS[1:]:
        resistance, capacitance = layers[layer]
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance / 1e3:.4e} -capacitance {capacitance:.4e}")
    lines += ["", "# Vias"]
    for cut in CUTS:
        lines.append(f"set_layer_rc -via {cut} -resistance {vias[cut] / 1e3:.4e}")
    lines += ["", "# Wires before routing",
              "# The resistance matches the kit's wire delays rather than its total resistance,",
              "# most of which lies in vias."]
    lines.append(f"set_wire_rc -signal -resistance {signal['resistance'] / 1e3:.4e} "
                 f"-capacitance {signal['capacitance']['slow']:.4e}")
    lines.append(f"set_wire_rc -clock -resistance {signal['resistance'] / 1e3:.4e} -capacitance {clock['slow']:.4e}")
    Path(path).write_text("\n".join(lines) + "\n")


# Layout tool

def run_tool(command, case, environment, out, timeout=1800):
    log = out / f"{case}.log"
    env = dict(os.environ, LAYER_RC_CASE=case, LAYER_RC_OUT=str(out), **environment)
    with open(log, "w") as file:
        try:
            result = subprocess.run(shlex.split(command) + [str(TIMING_SCRIPT)], stdout=file, stderr=subprocess.STDOUT,
                                    env=env, timeout=timeout, cwd=out)
        except FileNotFoundError:
            raise InputError(f"{shlex.split(command)[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise InputError(f"the layout tool ran past {timeout} s on case {case}; see {log}")
    summaries = {}
    for line in log.read_text(errors="replace").splitlines():
        words = line.split()
        if words[:1] == ["layer_rc:"] and len(words) == 9 and words[1] == case:
            summaries[words[2]] = {"setup": float(words[4]), "hold": float(words[6]), "endpoint": words[8]}
    wanted = ["spef"] if "LAYER_RC_SPEF_SLOW" in environment else ["placement", "global_routing"]
    if result.returncode or any(name not in summaries for name in wanted):
        raise InputError(f"the layout tool failed on case {case} (exit {result.returncode}); see {log}")
    return summaries


# Comparison of estimates with the kit

def compare(estimate, kit, names):
    names = [name for name in names if estimate.capacitance.get(name, 0) > 0]
    result = {}
    for label, field in (("c", "capacitance"), ("r", "resistance")):
        predicted = numpy.array([getattr(estimate, field)[name] for name in names])
        measured = numpy.array([getattr(kit, field)[name] for name in names])
        result[label] = errors(predicted, measured)
    result["nets"] = len(names)
    return result


def endpoint_slacks(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            raise InputError(f"{path}: unparsed line {line!r}")
        found[words[0]] = min(float(words[1]), found.get(words[0], math.inf))
    if not found:
        raise InputError(f"{path}: no endpoints")
    return found


def endpoint_errors(estimate, kit, count=ENDPOINTS):
    """Slack under the estimate less slack under the kit's wires, at the kit's least-slack endpoints."""
    worst = sorted(kit, key=kit.get)[:count]
    difference = numpy.array([estimate[name] - kit[name] for name in worst if name in estimate])
    return {"endpoints": len(difference), "p10": float(numpy.percentile(difference, 10)),
            "median": float(numpy.median(difference)), "p90": float(numpy.percentile(difference, 90))}


# Report

def ratio(measured, platform):
    return measured / platform if platform else math.inf


def report_lines(platform, fits, flow_fit, signal_wire, clock_wire, comparisons, delays, timing, sources):
    lines = [f"Sources: {sources}", ""]
    lines.append("Per layer, signal nets (R in ohm/um, C in fF/um; kit C at the slow, typical and fast corner)")
    lines.append(f"{'layer':8} {'length um':>10} {'R plat':>8} {'R kit':>8} {'ratio':>6} {'C plat':>8} "
                 f"{'C slow':>8} {'ratio':>6} {'C typ':>8} {'C fast':>8} {'ratio':>6} {'R flow':>8} {'C flow':>8}")
    slow = fits["slow"]["SIGNAL"]
    for layer in LAYERS:
        p_r, p_c = platform["layers"].get(layer, (math.nan, math.nan))
        if layer not in slow["layers"]:
            lines.append(f"{layer:8} {0:10.0f} {p_r:8.4f} {'-':>8} {'-':>6} {p_c * 1e3:8.4f} "
                         f"{'-':>8} {'-':>6} {'-':>8} {'-':>8} {'-':>6} {'-':>8} {'-':>8}   no routed wire")
            continue
        k_r, c_slow = slow["layers"][layer]
        c_typ = fits["typ"]["SIGNAL"]["layers"][layer][1] if "typ" in fits else math.nan
        c_fast = fits["fast"]["SIGNAL"]["layers"][layer][1]
        f_r, f_c = flow_fit["layers"][layer] if flow_fit else (math.nan, math.nan)
        lines.append(f"{layer:8} {slow['length'][layer]:10.0f} {p_r:8.4f} {k_r:8.4f} {ratio(k_r, p_r):6.3f} "
                     f"{p_c * 1e3:8.4f} {c_slow * 1e3:8.4f} {ratio(c_slow, p_c):6.3f} {c_typ * 1e3:8.4f} "
                     f"{c_fast * 1e3:8.4f} {ratio(c_fast, p_c):6.3f} {f_r:8.4f} {f_c * 1e3:8.4f}")
    lines.append("")
    lines.append("Vias (ohm per via)")
    for cut in CUTS:
        flow_value = flow_fit["vias"][cut] if flow_fit else math.nan
        lines.append(f"{cut:8} platform {platform['vias'][cut]:7.3f}  kit {slow['vias'][cut]:7.3f}  "
                     f"ratio {ratio(slow['vias'][cut], platform['vias'][cut]):6.2f}  flow extraction {flow_value:7.3f}")
    lines.append("")
    lines.append("Nets that run mostly on one layer (count, C in fF/um at the slow corner)")
    for layer, (count, value) in slow["single"].items():
        lines.append(f"{layer:8} {count:6d} {value * 1e3:8.4f}")
    lines.append("")
    lines.append("Fit quality (relative error of net totals: median, 90th percentile, sum)")
    for corner in fits:
        for use in ("SIGNAL", "CLOCK"):
            fit = fits[corner][use]
            lines.append(f"{corner:5} {use:6} {fit['nets']:6d} nets  C {fit['c_error']['median']:6.3f} "
                         f"{fit['c_error']['p90']:6.3f} {fit['c_error']['sum']:+7.3f}  R {fit['r_error']['median']:6.3f} "
                         f"{fit['r_error']['p90']:6.3f} {fit['r_error']['sum']:+7.3f}")
    if flow_fit:
        lines.append(f"flow  SIGNAL {flow_fit['nets']:6d} nets  C {flow_fit['c_error']['median']:6.3f} "
                     f"{flow_fit['c_error']['p90']:6.3f} {flow_fit['c_error']['sum']:+7.3f}  R "
                     f"{flow_fit['r_error']['median']:6.3f} {flow_fit['r_error']['p90']:6.3f} {flow_fit['r_error']['sum']:+7.3f}")
    lines.append("")
    lines.append("Wires before routing (R in ohm/um, C in fF/um)")
    for kind in ("signal", "clock"):
        p_r, p_c = platform["wires"].get(kind, (math.nan, math.nan))
        values = signal_wire["capacitance"] if kind == "signal" else clock_wire
        lines.append(f"{kind:6} platform R {p_r:7.4f} C {p_c * 1e3:7.4f}   proposed R {signal_wire['resistance']:7.4f} "
                     f"C slow {values['slow'] * 1e3:7.4f} fast {values['fast'] * 1e3:7.4f}")
    lines.append(f"signal wire fit: {signal_wire['nets']} nets, {signal_wire['sinks']} sinks, "
                 f"estimated length {signal_wire['steiner']:.0f} um")
    lines.append("")
    lines.append("Estimates against the kit, signal nets (net totals: median, 90th percentile, sum of relative error;"
                 " Elmore: estimate over kit at the 10th, 50th and 90th percentile and in sum)")
    for key, comparison in comparisons.items():
        lines.append(f"{key:38} {comparison['nets']:6d} nets  C {comparison['c']['median']:6.3f} "
                     f"{comparison['c']['p90']:6.3f} {comparison['c']['sum']:+7.3f}  R {comparison['r']['median']:6.3f} "
                     f"{comparison['r']['p90']:6.3f} {comparison['r']['sum']:+7.3f}")
        for floor, result in delays[key].items():
            if result:
                lines.append(f"{'':38} Elmore >= {floor:4.0f} ps {result['sinks']:6d} sinks  {result['p10']:6.3f} "
                             f"{result['median']:6.3f} {result['p90']:6.3f}  sum {result['total']:6.3f}")
    lines.append("")
    lines.append("Timing at 115 MHz (worst setup slack at the slow corner, worst hold slack at the fast corner, ns)")
    for key, summary in timing.items():
        lines.append(f"{key:38} setup {summary['setup']:+8.4f}  hold {summary['hold']:+8.4f}  {summary['endpoint']}")
    lines.append("")
    lines.append(f"Slack less the kit's at the kit's {ENDPOINTS} least-slack endpoints "
                 "(ns, 10th, 50th and 90th percentile)")
    for key, summary in timing.items():
        if "endpoints" in summary:
            for check in ("setup", "hold"):
                result = summary["endpoints"][check]
                lines.append(f"{key:38} {check:5} {result['endpoints']:5d}  {result['p10']:+8.4f} "
                             f"{result['median']:+8.4f} {result['p90']:+8.4f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    build = ROOT / "build"
    parser.add_argument("--def", dest="def_file", type=Path, default=build / "eco13" / "6_final.def",
                        help="routed layout; its folder holds the 6_final.odb that the layout tool reads")
    parser.add_argument("--kit-spef", action="append", default=[], metavar="CORNER=FILE",
                        help="the kit's extraction at slow, typ and fast; slow and fast are needed")
    parser.add_argument("--flow-spef", type=Path, default=build / "eco13" / "6_final.spef",
                        help="the flow's own extraction of the layout, for comparison")
    parser.add_argument("--layout-tool", default=os.environ.get("PNR", ""),
                        help="command that runs a Tcl script in the place-and-route tool; default $PNR")
    parser.add_argument("--write", type=Path, help="where the proposed values go besides the output folder")
    parser.add_argument("--out", type=Path, default=build / "layer_rc")
    parser.add_argument("--threads", default="4")
    args = parser.parse_args()
    if not args.kit_spef:
        parasitics = build / "signoff" / "eco13" / "parasitics"
        args.kit_spef = [f"{corner}={parasitics / (name + '.spef')}" for corner, name in
                         (("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C"))]

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        for name in ("FLOW_HOME", "PDK_ROOT"):
            if name not in os.environ:
                raise InputError(f"{name} is not set")
        if not args.layout_tool:
            raise InputError("no --layout-tool command and no PNR in the environment")
        platform_folder = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
        sram_folder = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"
        kit_files = {}
        for item in args.kit_spef:
            corner, _, file = item.partition("=")
            if corner not in CORNERS or not Path(file).is_file():
                raise InputError(f"--kit-spef {item}: not a corner ({', '.join(CORNERS)}) and an existing file")
            kit_files[corner] = Path(file).resolve()
        if "slow" not in kit_files or "fast" not in kit_files:
            raise InputError("the kit's slow and fast SPEF are both needed")
        for path in (args.def_file, args.def_file.with_suffix(".odb")):
            if not path.is_file():
                raise InputError(f"missing {path}")

        platform = platform_values(platform_folder / "setRC.tcl")
        layout = Layout(args.def_file, via_cuts(platform_folder / "lef" / "sg13g2_tech.lef"))
        signal = routed(layout, "SIGNAL")
        clock = routed(layout, "CLOCK")
        print(f"layer_rc: {len(signal)} signal and {len(clock)} clock nets with routing in {args.def_file}")

        # Kit and flow extraction
        kit = {}
        for corner, file in kit_files.items():
            kit[corner] = Parasitics(file, networks=corner in FLOW_CORNERS)
            check_coverage(kit[corner], signal + clock, f"the kit's {corner} SPEF")
        flow = None
        if args.flow_spef:
            flow = Parasitics(args.flow_spef)
            check_coverage(flow, signal + clock, "the flow's SPEF")

        fits = {corner: {use: layer_fit(layout, names, kit[corner]) for use, names in
                         (("SIGNAL", signal), ("CLOCK", clock))} for corner in kit}
        flow_fit = layer_fit(layout, signal, flow) if flow else None

        # Elmore delays of the kit's wires
        pin_caps = {}
        kit_delays = {}
        for corner, suffix in FLOW_CORNERS.items():
            libraries = [platform_folder / "lib" / f"sg13g2_stdcell_{suffix}.lib"]
            for master in ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"):
                found = sorted((platform_folder / "lib").glob(f"{master}_{corner}_*.lib")) or \
                    sorted((sram_folder / "lib").glob(f"{master}_{corner}_*.lib"))
                if not found:
                    raise InputError(f"no {corner} Liberty view of {master}")
                libraries.append(found[0])
            for library in libraries:
                if not library.is_file():
                    raise InputError(f"missing {library}")
            pin_caps[corner] = pin_capacitances(libraries)
            kit_delays[corner] = net_delays(kit[corner], pin_caps[corner], signal)

        # Estimates with the platform's values
        common = {"FLOW_RESULTS": str(args.def_file.parent.resolve()), "FLOW_THREADS": args.threads}
        timing = {}
        for wires, summary in run_tool(args.layout_tool, "platform", common, out).items():
            timing[f"platform {wires}"] = summary

        def estimates(case):
            return {(wires, corner): Parasitics(out / f"{case}_{wires}_{corner}.spef", networks=True)
                    for wires in ("placement", "global_routing") for corner in FLOW_CORNERS}

        platform_estimates = estimates("platform")

        # Proposed values
        layers = fits["slow"]["SIGNAL"]["layers"]
        vias = fits["slow"]["SIGNAL"]["vias"]
        signal_wire = wire_fit(platform_estimates[("placement", "slow")], {c: kit[c] for c in FLOW_CORNERS},
                               kit_delays["slow"], signal, platform, vias["Via1"], pin_caps["slow"])
        clock_wire = clock_fit(layout, clock, {c: kit[c] for c in FLOW_CORNERS})
        proposal = out / "layer_rc_130.tcl"
        corner_ratio = sum(kit["slow"].capacitance[name] for name in signal) / \
            sum(kit["fast"].capacitance[name] for name in signal)
        write_proposal(proposal, layers, vias, signal_wire, clock_wire, corner_ratio)
        if args.write:
            args.write.write_text(proposal.read_text())

        for wires, summary in run_tool(args.layout_tool, "proposed", dict(common, LAYER_RC_VALUES=str(proposal)),
                                       out).items():
            timing[f"proposed {wires}"] = summary
        proposed_estimates = estimates("proposed")
        timing["kit extraction"] = run_tool(args.layout_tool, "kit", dict(
            common, LAYER_RC_SPEF_SLOW=str(kit_files["slow"]), LAYER_RC_SPEF_FAST=str(kit_files["fast"])), out)["spef"]
        if flow:
            timing["flow extraction"] = run_tool(args.layout_tool, "flow", dict(
                common, LAYER_RC_SPEF_SLOW=str(args.flow_spef.resolve()),
                LAYER_RC_SPEF_FAST=str(args.flow_spef.resolve())), out)["spef"]

        # Comparison
        comparisons = {}
        delays = {}
        for case, found in (("platform", platform_estimates), ("proposed", proposed_estimates)):
            for (wires, corner), parasitics in found.items():
                key = f"{case} {wires} {corner}"
                comparisons[key] = compare(parasitics, kit[corner], signal)
                estimate_delays = net_delays(parasitics, pin_caps[corner], signal)
                delays[key] = {floor: delay_errors(estimate_delays, kit_delays[corner], floor)
                               for floor in (ELMORE_FLOOR_PS, 10 * ELMORE_FLOOR_PS)}

        kit_slacks = {check: endpoint_slacks(out / f"kit_spef_{check}.txt") for check in ("setup", "hold")}
        for key, summary in timing.items():
            case, wires = key.split()
            wires = "spef" if wires == "extraction" else wires
            if case != "kit":
                summary["endpoints"] = {check: endpoint_errors(endpoint_slacks(out / f"{case}_{wires}_{check}.txt"),
                                                               kit_slacks[check]) for check in ("setup", "hold")}
        sources = f"{args.def_file}, " + ", ".join(str(file) for file in kit_files.values()) + \
            (f", {args.flow_spef}" if flow else "")
        lines = report_lines(platform, fits, flow_fit, signal_wire, clock_wire, comparisons, delays, timing, sources)
        reference = timing["kit extraction"]["setup"]
        lines.append("")
        for wires in ("placement", "global_routing"):
            before = abs(timing[f"platform {wires}"]["setup"] - reference)
            after = abs(timing[f"proposed {wires}"]["setup"] - reference)
            verdict = "nearer" if after < before else "not nearer"
            lines.append(f"layer_rc: {wires} estimate with the proposed values is {verdict} the kit's setup slack "
                         f"({after:.4f} ns off, against {before:.4f} ns with the platform's)")
        (out / "layer_rc.txt").write_text("\n".join(lines) + "\n")
        with open(out / "nets.csv", "w", newline="") as file:
            writer = csv.writer(file)
            writer.writerow(["net", "use", *[f"{layer}_um" for layer in LAYERS], *CUTS,
                             *[f"kit_{corner}_pf" for corner in kit], "kit_ohm", "flow_pf", "flow_ohm"])
            for name in signal + clock:
                net = layout.nets[name]
                writer.writerow([name, net["use"], *[f"{net['length'][layer]:.2f}" for layer in LAYERS],
                                 *[f"{net['vias'][cut]:g}" for cut in CUTS],
                                 *[f"{kit[corner].capacitance[name]:.6g}" for corner in kit],
                                 f"{kit['slow'].resistance[name]:.6g}",
                                 f"{flow.capacitance[name]:.6g}" if flow else "",
                                 f"{flow.resistance[name]:.6g}" if flow else ""])
        print("\n".join(lines))
        print(f"layer_rc: wrote {proposal}" + (f" and {args.write}" if args.write else "") + f", {out / 'layer_rc.txt'}")
    except InputError as error:
        print(f"layer_rc: FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
