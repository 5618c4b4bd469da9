#!/usr/bin/env python3
"""Holds a layout and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Targets
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
ASPECT_RATIO = 3.0
ASPECT_TOLERANCE = 0.01
CORE_MARGIN = 15.0
PORT_CHANNEL = 80.0
SCAN_CHAINS = 8
CHAIN_BALANCE = 0.10
CHIP_LAYER = "TopMetal2"
# Largest distance of a bank's named cells, on average, from its macro's pin edge
BANK_REACH = 150.0

SETTINGS = [
    "design", "platform", "tech_lef", "cell_lef", "macro_folders", "dwell_macro", "map_macro", "site",
    "signal_bottom_layer", "signal_top_layer", "strap_layer", "supply_pin_layer",
    "aspect_ratio", "utilization", "core_margin", "macro_halo", "min_port_channel",
    "power_net", "ground_net", "scan_chains", "scan_twins", "lockup_cell", "clock_gate_cells",
    "clock_gate_clock_pin", "sync_first_stage", "tie_cells",
]

SOUTH_PORTS = re.compile(r"^(pc_.*|proc_clk|proc_rst_n)$")
NORTH_PORTS = re.compile(r"^md_.*$")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_settings(path):
    """Sources the flow's settings in tclsh, as the layout tool does."""
    script = "\n".join([
        "proc set_thread_count {args} {}",
        f"source {{{path}}}",
        f"foreach name {{{' '.join(SETTINGS)}}} {{",
        '    puts "$name\\t[string map {\\n { }} [set ::$name]]"',
        "}",
    ])
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(value):
    return value.split()


# LEF

def read_lef(path, masters):
    text = Path(path).read_text()
    for block in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        name, body = block.group(1), block.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        pins = {}
        for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
            direction = re.search(r"DIRECTION (\S+)", pin.group(2))
            use = re.search(r"USE (\S+)", pin.group(2))
            pins[pin.group(1)] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
        masters[name] = {
            "width": float(size.group(1)),
            "height": float(size.group(2)),
            "block": bool(re.search(r"CLASS BLOCK", body)),
            "pins": pins,
        }


def read_kit(settings):
    """The site, the manufacturing grid and every master's size and pins."""
    tech = Path(settings["tech_lef"]).read_text()
    cells = Path(settings["cell_lef"]).read_text()
    site = re.search(rf"^SITE\s+{settings['site']}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", cells, re.S | re.M)
    kit = {"grid": float(re.search(r"MANUFACTURINGGRID\s+([\d.]+)", tech).group(1)),
           "site": (float(site.group(1)), float(site.group(2))),
           "layers": dict(re.findall(r"^LAYER\s+(\S+)\s+TYPE\s+(\S+)\s*;", tech, re.M))}
    masters = {}
    read_lef(settings["cell_lef"], masters)
    for macro in (settings["dwell_macro"], settings["map_macro"]):
        for folder in tcl_list(settings["macro_folders"]):
            path = Path(folder) / "lef" / f"{macro}.lef"
            if path.exists():
                read_lef(path, masters)
                break
    kit["masters"] = masters
    return kit


# DEF

def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [], "special_layers": set(),
              "vias": {}, "net_layers": set()}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    unit = design["units"]
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = [v / unit for v in die]

    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y = int(row.group(2)) / unit, int(row.group(3)) / unit
        count_x, count_y = int(row.group(5)), int(row.group(6))
        step_x, step_y = int(row.group(7)) / unit, int(row.group(8)) / unit
        design["rows"].append((x, y, x + count_x * step_x, y + max(count_y - 1, 0) * step_y))

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return found.group(1) if found else ""

    for via in re.finditer(r"^\s*- (\S+)(.*?);", section("VIAS"), re.S | re.M):
        design["vias"][via.group(1)] = set(re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", via.group(2))[0]) \
            if "+ LAYERS" in via.group(2) else set(re.findall(r"\+ RECT (\S+)", via.group(2)))

    for item in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section("COMPONENTS"), re.S | re.M):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item.group(3))
        design["components"][unescape(item.group(1))] = {
            "master": item.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / unit if place else None,
            "y": int(place.group(3)) / unit if place else None,
            "raw_x": int(place.group(2)) if place else None,
            "raw_y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }

    for item in re.finditer(r"^\s*- (\S+)(.*?);", section("PINS"), re.S | re.M):
        body = item.group(2)
        direction = re.search(r"\+ DIRECTION (\S+)", body)
        use = re.search(r"\+ USE (\S+)", body)
        layer = re.search(r"\+ LAYER (\S+)", body)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", body)
        design["pins"][unescape(item.group(1))] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / unit if place else None,
            "y": int(place.group(3)) / unit if place else None,
        }

    for item in re.finditer(r"^\s*- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section("BLOCKAGES"), re.M):
        design["blockages"].append([int(v) / unit for v in item.groups()])

    special = section("SPECIALNETS")
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+) (\S+) \d+", special))
    for name in re.findall(r"\) (\S+)\s*(?=\n|NEW|;)", special):
        design["special_layers"] |= design["vias"].get(name, set())

    for item in re.finditer(r"^\s*- (\S+)(.*?);", section("NETS"), re.S | re.M):
        body = item.group(2)
        connections = [(unescape(c), p) for c, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])]
        design["nets"][unescape(item.group(1))] = connections
        design["net_layers"] |= set(re.findall(r"(?:ROUTED|NEW|FIXED) (\S+) ", body))
    return design


def core_box(design, kit):
    rows = design["rows"]
    height = kit["site"][1]
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows) + height)


def component_box(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# Checks

def check_settings(report, settings, limits):
    routing = limits.get("routing", {})
    report.check("settings", abs(float(settings["utilization"]) - UTILIZATION) < 1e-9,
                 f"utilization {settings['utilization']} (target {UTILIZATION})")
    report.check("settings", abs(float(settings["aspect_ratio"]) - ASPECT_RATIO) < 1e-9,
                 f"aspect ratio {settings['aspect_ratio']} (target {ASPECT_RATIO})")
    report.check("settings", abs(float(settings["core_margin"]) - CORE_MARGIN) < 1e-9,
                 f"core margin {settings['core_margin']} um (target {CORE_MARGIN})")
    report.check("settings", float(settings["min_port_channel"]) >= PORT_CHANNEL,
                 f"least port channel {settings['min_port_channel']} um (target {PORT_CHANNEL})")
    report.check("settings", int(settings["scan_chains"]) == SCAN_CHAINS,
                 f"{settings['scan_chains']} scan chains (target {SCAN_CHAINS})")
    report.check("layers", settings["signal_top_layer"] == routing.get("top_layer"),
                 f"signals up to {settings['signal_top_layer']} (limit {routing.get('top_layer')})")
    report.check("layers", settings["supply_pin_layer"] == routing.get("top_supply_layer"),
                 f"supply pins on {settings['supply_pin_layer']} (limit {routing.get('top_supply_layer')})")
    report.check("layers", settings["strap_layer"] == routing.get("top_layer"),
                 f"SRAM straps on {settings['strap_layer']}")
    scripts = [path for path in (ROOT / "flow").rglob("*.tcl") if CHIP_LAYER in path.read_text()]
    report.check("layers", not scripts, f"no flow script names {CHIP_LAYER}" if not scripts
                 else f"{CHIP_LAYER} named in {', '.join(str(p.relative_to(ROOT)) for p in scripts)}")


def check_outline(report, design, kit, settings):
    masters = kit["masters"]
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    report.check("outline", abs(aspect / ASPECT_RATIO - 1) <= ASPECT_TOLERANCE,
                 f"die {width:.2f} x {height:.2f} um, aspect {aspect:.3f}")
    core = core_box(design, kit)
    margins = (core[0] - x0, core[1] - y0, x1 - core[2], y1 - core[3])
    report.check("outline", all(CORE_MARGIN - 0.01 <= m <= CORE_MARGIN + 4.0 for m in margins),
                 "core margins " + ", ".join(f"{m:.2f}" for m in margins) + " um")

    # Cells count as their scan twins, as the core was sized for them.
    twins = dict(zip(tcl_list(settings["scan_twins"])[0::2], tcl_list(settings["scan_twins"])[1::2]))
    area = 0.0
    for component in design["components"].values():
        master = masters[twins.get(component["master"], component["master"])]
        area += master["width"] * master["height"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area / core_area
    report.check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{100 * utilization:.1f}% of a {core_area / 1e6:.3f} mm2 core, cells and macros after the scan swap "
                 f"(target {100 * UTILIZATION:.0f} +/- {100 * UTILIZATION_TOLERANCE:.0f})")


def banks(design, master):
    found = []
    for name, component in design["components"].items():
        if component["master"] == master:
            index = re.search(r"bank\[?(\d+)", name)
            found.append((int(index.group(1)) if index else -1, name, component))
    return sorted(found)


def check_macros(report, design, kit, settings):
    masters = kit["masters"]
    core = core_box(design, kit)
    halo = float(settings["macro_halo"])
    grid = round(kit["grid"] * design["units"])
    dwell = banks(design, settings["dwell_macro"])
    maps = banks(design, settings["map_macro"])
    report.check("macros", [b[0] for b in dwell] == [0, 1, 2, 3] and [b[0] for b in maps] == [0, 1, 2, 3],
                 f"dwell banks {[b[0] for b in dwell]}, map banks {[b[0] for b in maps]}")
    if len(dwell) != 4 or len(maps) != 4:
        return None

    boxes = {}
    for index, name, component in dwell + maps:
        boxes[name] = component_box(component, masters[component["master"]])
        report.check("macros", component["status"] in ("FIXED", "FIRM"), f"{name} is {component['status']}")
        report.check("macros", component["raw_x"] % grid == 0 and component["raw_y"] % grid == 0,
                     f"{name} on the manufacturing grid")
    names = list(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlap(boxes[a], boxes[b])]
    report.check("macros", not clashes, "no macros overlap" if not clashes else f"overlaps: {clashes}")

    # Rows and orientation: dwell banks on the south edge with pins to the north (FS), map banks on the north edge
    # with pins to the south (N), each row in bank order from west to east.
    for index, name, component in dwell:
        report.check("macro-orientation", component["orient"] == "FS", f"{name} is {component['orient']} (wanted FS)")
        report.check("macro-rows", abs(boxes[name][1] - core[1]) < 0.01, f"{name} at y {boxes[name][1]:.2f} on the core's south edge")
    row_height = kit["site"][1]
    for index, name, component in maps:
        report.check("macro-orientation", component["orient"] == "N", f"{name} is {component['orient']} (wanted N)")
        report.check("macro-rows", -0.01 <= core[3] - boxes[name][3] < row_height,
                     f"{name} top at y {boxes[name][3]:.2f} on the core's north edge")
    for row in (dwell, maps):
        xs = [boxes[name][0] for _, name, _ in row]
        report.check("macro-rows", xs == sorted(xs), f"{row[0][1]} to {row[-1][1]} in order from west to east")

    south = (boxes[dwell[1][1]][2], boxes[dwell[2][1]][0])
    north = (boxes[maps[1][1]][2], boxes[maps[2][1]][0])
    report.check("channels", south[1] - south[0] >= PORT_CHANNEL, f"south channel {south[1] - south[0]:.2f} um")
    report.check("channels", north[1] - north[0] >= PORT_CHANNEL, f"north channel {north[1] - north[0]:.2f} um")

    # Keep-outs: no standard cell within the halo of a macro.
    near = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["block"] or component["x"] is None:
            continue
        box = component_box(component, master)
        for macro, macro_box in boxes.items():
            ring = (macro_box[0] - halo + 0.005, macro_box[1] - halo + 0.005, macro_box[2] + halo - 0.005, macro_box[3] + halo - 0.005)
            if overlap(box, ring):
                near.append(name)
                break
    report.check("keepout", not near, f"no cell within {halo} um of a macro" if not near
                 else f"{len(near)} cells within {halo} um of a macro, such as {near[:3]}")
    def blocked(box):
        ring = (max(box[0] - halo, core[0]), max(box[1] - halo, core[1]), min(box[2] + halo, core[2]), min(box[3] + halo, core[3]))
        return any(b[0] <= ring[0] + 0.01 and b[1] <= ring[1] + 0.01 and b[2] >= ring[2] - 0.01 and b[3] >= ring[3] - 0.01
                   for b in design["blockages"])
    open_rings = [name for name, box in boxes.items() if not blocked(box)]
    report.check("keepout", not open_rings, f"a placement blockage over each macro and its halo" if not open_rings
                 else f"no placement blockage over {open_rings}")

    band = (boxes[dwell[0][1]][3] + halo, boxes[maps[0][1]][1] - halo)
    return south, north, band


def check_bank_logic(report, design, kit, settings):
    """Each bank's register stage sits beside its macro: the centroid of the bank's named cells lies
    within the macro's width and within BANK_REACH of its pin edge."""
    masters = kit["masters"]
    core = core_box(design, kit)
    rows = (("dwell", banks(design, settings["dwell_macro"]), r"(g_bank\[{0}\]|u_dwell_bank{0})\."),
            ("map", banks(design, settings["map_macro"]), r"u_map_bank{0}\."))
    for kind, row, pattern in rows:
        for index, name, component in row:
            if index < 0:
                continue
            box = component_box(component, masters[component["master"]])
            members = [c for n, c in design["components"].items()
                       if n != name and c["x"] is not None and re.search(pattern.format(index), n)]
            if not members:
                report.check("bank-logic", False, f"no named cell of {kind} bank {index}")
                continue
            x = sum(c["x"] for c in members) / len(members)
            y = sum(c["y"] for c in members) / len(members)
            edge = box[3] if box[1] - core[1] < core[3] - box[3] else box[1]
            report.check("bank-logic", box[0] <= x <= box[2] and abs(y - edge) <= BANK_REACH,
                         f"{kind} bank {index}: {len(members)} cells centred at x {x:.0f}, {abs(y - edge):.0f} um "
                         f"from the pin edge, macro from x {box[0]:.0f} to {box[2]:.0f}")


def check_pins(report, design, settings, regions):
    south, north, band = regions
    x0, y0, x1, y1 = design["die"]
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
        elif SOUTH_PORTS.match(name):
            if not (abs(pin["y"] - y0) < 1 and south[0] <= pin["x"] <= south[1]):
                wrong.append(f"{name} off the south channel")
        elif NORTH_PORTS.match(name):
            if not (abs(pin["y"] - y1) < 1 and north[0] <= pin["x"] <= north[1]):
                wrong.append(f"{name} off the north channel")
        elif not (abs(pin["x"] - x0) < 1 and band[0] <= pin["y"] <= band[1]):
            wrong.append(f"{name} off the west edge's middle band")
    report.check("pins", not wrong, "south, north and west ports on their edges" if not wrong
                 else f"{len(wrong)} ports misplaced: {wrong[:4]}")

    signal_layers = {f"Metal{i}" for i in range(1, 6)}
    high = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND") and pin["layer"] not in signal_layers]
    report.check("layers", not high, "signal pins on Metal1 to Metal5" if not high else f"signal pins above Metal5: {high[:4]}")
    supplies = [(name, pin["layer"]) for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    report.check("layers", supplies and all(layer == settings["supply_pin_layer"] for _, layer in supplies),
                 f"supply pins {supplies[:2]}")


def check_layers(report, design, kit, settings):
    signal = {f"Metal{i}" for i in range(1, 6)}
    routing = {layer for layer in design["special_layers"] if kit["layers"].get(layer) == "ROUTING"}
    extra = routing - signal - {settings["supply_pin_layer"]}
    order = list(kit["layers"])
    chip = {CHIP_LAYER, order[order.index(CHIP_LAYER) - 1]} & design["special_layers"]
    report.check("layers", not extra and not chip,
                 f"grid on {', '.join(sorted(routing))}" if not extra and not chip
                 else f"grid on {', '.join(sorted(extra | chip))}")
    high = {layer for layer in design["net_layers"] if kit["layers"].get(layer) == "ROUTING"} - signal
    report.check("layers", not high, "signal wiring on Metal1 to Metal5" if not high else f"signal wiring on {sorted(high)}")


def check_chains(report, design, masters, settings):
    components = design["components"]
    scan_masters = set(tcl_list(settings["scan_twins"])[1::2])
    lockup = settings["lockup_cell"]
    gates = set(tcl_list(settings["clock_gate_cells"]))
    sync = re.compile(settings["sync_first_stage"])

    pin_net = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            pin_net[(component, pin)] = net

    def direction(component, pin):
        return masters[components[component]["master"]]["pins"].get(pin, ("INPUT", "SIGNAL"))[0]

    def signal_pins(component, wanted):
        pins = masters[components[component]["master"]]["pins"]
        return [p for p, (d, use) in pins.items() if d == wanted and use not in ("POWER", "GROUND")]

    roots = {}

    def clock_root(net):
        if net in roots:
            return roots[net]
        root = None
        for component, pin in design["nets"].get(net, []):
            if component == "PIN":
                root = pin
                break
            if direction(component, pin) == "OUTPUT":
                master = components[component]["master"]
                inputs = [settings["clock_gate_clock_pin"]] if master in gates else signal_pins(component, "INPUT")
                if len(inputs) == 1 and (component, inputs[0]) in pin_net:
                    root = clock_root(pin_net[(component, inputs[0])])
                break
        roots[net] = root
        return root

    def domain(component):
        pin = "GATE_N" if components[component]["master"] == lockup else "CLK"
        return clock_root(pin_net.get((component, pin)))

    # Synchronizer first stages
    # They are found from the netlist, since a spare flop keeps its own name
    # when a fix makes it part of a synchronizer. A flop's D is followed back
    # through buffers, inverters and multiplexers whose select comes straight
    # from an input (the test-mode bypass of a synchronized reset), and the flop
    # is a first stage when that reaches
    #   - a flop of the other clock,
    #   - an input asynchronous to the flop's own clock,
    #   - a flop of its own clock that such an input alone resets, while the
    #     flop itself has another reset (hreset_clear, proc_down), or
    #   - a tie cell alone, on a flop whose clock is not gated and whose reset
    #     comes straight from an input: the first stage of a reset synchronizer,
    #     which changes only when that reset is released.
    # An input is asynchronous to a clock when a reset synchronizer of that
    # clock takes it at its reset pin. A flop that the settings name as a first
    # stage counts too, so that a gap in these rules cannot drop one.
    flop_masters = scan_masters | set(tcl_list(settings["scan_twins"])[0::2])
    ties = set(tcl_list(settings["tie_cells"]))
    driver = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component != "PIN" and direction(component, pin) == "OUTPUT":
                driver[net] = component
    inputs_of_design = {name for name, pin in design["pins"].items() if pin["direction"] == "INPUT"}

    def single(component):
        master = components[component]["master"]
        return master != lockup and master not in gates and len(signal_pins(component, "INPUT")) == 1 \
            and len(signal_pins(component, "OUTPUT")) == 1

    def from_input(net):
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if any(c == "PIN" and p in inputs_of_design for c, p in design["nets"].get(net, [])):
                return True
            component = driver.get(net)
            if component is None or not single(component):
                return False
            net = pin_net.get((component, signal_pins(component, "INPUT")[0]))
        return False

    def sources(net, seen):
        if net is None or net in seen:
            return set()
        seen.add(net)
        ports = [p for c, p in design["nets"].get(net, []) if c == "PIN" and p in inputs_of_design]
        if ports:
            return {("input", ports[0])}
        component = driver.get(net)
        if component is None:
            return {("open", net)}
        master = components[component]["master"]
        if master in flop_masters:
            return {("flop", component)}
        if master in ties:
            return {("tie", component)}
        if single(component):
            return sources(pin_net.get((component, signal_pins(component, "INPUT")[0])), seen)
        pins = signal_pins(component, "INPUT")
        selects = [p for p in pins if re.fullmatch(r"S\d?", p)]
        if master not in gates and len(signal_pins(component, "OUTPUT")) == 1 and selects \
                and all(from_input(pin_net.get((component, p))) for p in selects):
            found = set()
            for pin in pins:
                if pin not in selects:
                    found |= sources(pin_net.get((component, pin)), seen)
            return found
        return {("logic", component)}

    def gated(component):
        net = pin_net.get((component, "CLK"))
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            source = driver.get(net)
            if source is None:
                return False
            if components[source]["master"] in gates or not single(source):
                return True
            net = pin_net.get((source, signal_pins(source, "INPUT")[0]))
        return True

    clocked = [name for name, c in components.items() if c["master"] in flop_masters and domain(name) is not None]
    data = {name: sources(pin_net.get((name, "D")), set()) for name in clocked}
    resets = {name: sources(pin_net.get((name, "RESET_B")), set()) for name in clocked}
    reset_synchronizers = [name for name in clocked
                           if data[name] and all(kind == "tie" for kind, _ in data[name])
                           and resets[name] and all(kind == "input" for kind, _ in resets[name]) and not gated(name)]
    asynchronous = defaultdict(set)
    for name in reset_synchronizers:
        asynchronous[domain(name)] |= {source for kind, source in resets[name] if kind == "input"}

    def asynchronous_reset(source, clock, own):
        return resets[source] and resets[source] != own \
            and all(kind == "input" and name in asynchronous[clock] for kind, name in resets[source])

    first_stages = {}
    kinds = defaultdict(int)
    for name in clocked:
        clock = domain(name)
        found = None
        if name in reset_synchronizers:
            found = ("reset synchronizers with a tied D", "reset synchronizer")
        for kind, source in sorted(data[name]):
            if found:
                break
            if kind == "flop" and domain(source) not in (None, clock):
                found = ("with D from the other clock", f"D from {domain(source)} flop {source}")
            elif kind == "input" and source in asynchronous[clock]:
                found = ("with D from an asynchronous reset", f"D from input {source}")
            elif kind == "flop" and domain(source) == clock and asynchronous_reset(source, clock, resets[name]):
                found = ("with D from an asynchronous reset",
                         f"D from {source}, reset by {', '.join(sorted(s for _, s in resets[source]))}")
        if found:
            kinds[found[0]] += 1
            first_stages[name] = found[1]
    for name, component in components.items():
        if component["master"] in flop_masters and sync.search(name) and name not in first_stages:
            kinds["by name alone"] += 1
            first_stages[name] = "by name alone"
    order = ("with D from the other clock", "with D from an asynchronous reset", "reset synchronizers with a tied D",
             "by name alone")
    found_by = ", ".join(f"{kinds[kind]} {kind}" for kind in order if kinds[kind])

    # Follows a chain from its scan input to its scan output, through buffers that repairs may add.
    def next_cells(net, seen):
        found = []
        for component, pin in design["nets"].get(net, []):
            if component == "PIN":
                continue
            master = components[component]["master"]
            if master in scan_masters and pin == "SCD":
                found.append(component)
            elif master == lockup and pin == "D":
                found.append(component)
            elif master not in scan_masters and master != lockup and direction(component, pin) == "INPUT" \
                    and len(signal_pins(component, "INPUT")) == 1 and len(signal_pins(component, "OUTPUT")) == 1:
                out = pin_net.get((component, signal_pins(component, "OUTPUT")[0]))
                if out and out not in seen:
                    seen.add(out)
                    found += next_cells(out, seen)
        return found

    def reaches(net, port, seen):
        for component, pin in design["nets"].get(net, []):
            if component == "PIN" and pin == port:
                return True
            if component != "PIN" and direction(component, pin) == "INPUT" and components[component]["master"] not in scan_masters \
                    and components[component]["master"] != lockup and len(signal_pins(component, "OUTPUT")) == 1 \
                    and len(signal_pins(component, "INPUT")) == 1:
                out = pin_net.get((component, signal_pins(component, "OUTPUT")[0]))
                if out and out not in seen:
                    seen.add(out)
                    if reaches(out, port, seen):
                        return True
        return False

    net_of_port = {pin: net for net, connections in design["nets"].items() for component, pin in connections if component == "PIN"}
    chains = []
    faults = []
    for chain in range(SCAN_CHAINS):
        cells = []
        net = net_of_port.get(f"scan_in[{chain}]")
        while net is not None:
            following = next_cells(net, {net})
            if len(following) > 1:
                faults.append(f"chain {chain} forks after {cells[-1] if cells else 'its input'}")
                break
            if not following:
                break
            cell = following[0]
            if cell in cells:
                faults.append(f"chain {chain} loops at {cell}")
                break
            cells.append(cell)
            net = pin_net.get((cell, "Q"))
        if not cells or net is None or not reaches(net, f"scan_out[{chain}]", {net}):
            faults.append(f"chain {chain} does not reach scan_out[{chain}]")
        chains.append(cells)

    flops = [[c for c in cells if components[c]["master"] in scan_masters] for cells in chains]
    stitched = [c for cells in flops for c in cells]
    # A spare flop joins a chain only when a fix uses it, and an unused one keeps its clock on a tie net
    def unused_spare(name):
        return name.startswith("spare_") and (pin_net.get((name, "CLK")) or "").startswith("spare_")
    every = [name for name, c in components.items() if c["master"] in scan_masters and not unused_spare(name)]
    spares = [name for name, c in components.items() if c["master"] in scan_masters and unused_spare(name)]
    faults += [f"unused spare flop {name} is on chain {chain}" for chain, cells in enumerate(flops)
               for name in cells if unused_spare(name)]
    report.check("chains", not faults and len(stitched) == len(set(stitched)) == len(every),
                 f"{len(stitched)} of {len(every)} scan flops on {SCAN_CHAINS} chains"
                 + (f", {len(spares)} spare flops off them" if spares else "")
                 + (f"; {faults[:3]}" if faults else ""))

    lengths = [len(cells) for cells in flops]
    longest = max(lengths) if lengths else 0
    spread = (longest - min(lengths)) / longest if longest else 1.0
    report.check("chain-balance", spread <= CHAIN_BALANCE, f"lengths {lengths}, spread {100 * spread:.1f}% of the longest")

    ends = [cells[-1] for cells in flops if cells]
    on_sync = [end for end in ends if end in first_stages]
    report.check("chain-ends", len(ends) == SCAN_CHAINS and not on_sync,
                 f"no chain ends on any of {len(first_stages)} synchronizer first stages ({found_by})" if not on_sync
                 else "chains end on synchronizer first stages "
                 + ", ".join(f"{end} ({first_stages[end]})" for end in on_sync))

    # A chain's last flop drives scan_out in functional mode, so its reset must
    # come from a reset net and not from a tie cell.
    def reset_driven(component):
        net = pin_net.get((component, "RESET_B"))
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            connections = design["nets"].get(net, [])
            if any(c == "PIN" for c, _ in connections):
                return True
            drivers = [c for c, p in connections if c != "PIN" and direction(c, p) == "OUTPUT"]
            if len(drivers) != 1 or components[drivers[0]]["master"] in ties:
                return False
            inputs = signal_pins(drivers[0], "INPUT")
            if len(inputs) != 1:
                return True
            net = pin_net.get((drivers[0], inputs[0]))
        return False

    unreset = [end for end in ends if not reset_driven(end)]
    report.check("chain-reset", len(ends) == SCAN_CHAINS and not unreset,
                 "every chain ends on a flop with a driven reset" if not unreset
                 else f"chains end on flops with a tied or open reset: {unreset[:3]}")

    # Every synchronizer first stage on a chain is followed by its own second
    # stage, and its Q reaches only that flop's D and SCD pins. Any other load
    # sees the metastable node and adds delay to the resolution path.
    loads = defaultdict(set)
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component == "PIN" or direction(component, pin) != "OUTPUT":
                loads[net].add((component, pin))
    following = {}
    for cells in chains:
        stage_flops = [c for c in cells if components[c]["master"] in scan_masters]
        following.update(zip(stage_flops, stage_flops[1:] + [None]))
    stray = []
    for cell in sorted(first_stages):
        found = loads.get(pin_net.get((cell, "Q")), set())
        if cell not in following:
            stray.append(f"{cell} ({first_stages[cell]}) is on no chain")
        elif following[cell] is None or found != {(following[cell], "D"), (following[cell], "SCD")}:
            stray.append(f"{cell} ({first_stages[cell]}) -> "
                         + ", ".join(f"{pin} port" if c == "PIN" else f"{c} {pin}" for c, pin in sorted(found)))
    report.check("sync-stages", not stray,
                 f"each of {len(first_stages)} synchronizer first stages drives only the D and scan input "
                 "of its second stage, the next flop on its chain" if not stray
                 else "first stages that drive more than the D and scan input of the next flop on their chain: "
                 + "; ".join(stray[:3]))

    crossings = []
    latches = 0
    for cells in chains:
        previous = None
        for cell in cells:
            if components[cell]["master"] == lockup:
                latches += 1
                previous = None
                continue
            if previous is not None and domain(previous) != domain(cell):
                crossings.append(f"{previous} to {cell}")
            previous = cell
    unknown = [c for c in stitched if domain(c) is None]
    report.check("lockups", not crossings and not unknown,
                 f"{latches} lockup latches, every change of clock behind one" if not crossings and not unknown
                 else f"clock changes without a lockup: {crossings[:3]}; unclocked: {unknown[:3]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", default="build/flow/2_1_floorplan.def", help="DEF of the floorplan, before the scan swap")
    parser.add_argument("--placed", default="build/flow/3_place.def", help="DEF of the placed design")
    parser.add_argument("--settings", default=str(ROOT / "flow/seaboard_gmp/setup.tcl"))
    parser.add_argument("--limits", default=str(ROOT / "signoff/seaboard_gmp.limits.toml"))
    args = parser.parse_args()

    report = Report()
    settings = read_settings(args.settings)
    limits = tomllib.loads(Path(args.limits).read_text())
    kit = read_kit(settings)
    masters = kit["masters"]

    check_settings(report, settings, limits)
    check_outline(report, read_def(args.floorplan), kit, settings)
    placed = read_def(args.placed)
    regions = check_macros(report, placed, kit, settings)
    if regions:
        check_pins(report, placed, settings, regions)
        check_bank_logic(report, placed, kit, settings)
    check_layers(report, placed, kit, settings)
    check_chains(report, placed, masters, settings)

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
