#!/usr/bin/env python3
"""Current density of the supply grid against the kit's DC limits, and an estimate for signal and clock wires."""

import argparse
import csv
import hashlib
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 4.0
TOLERANCE_UM = 0.002
# The drop analysis may end a via's edge on a node of a wire joined to the via
# rather than on the via's own metal (up to 2.5 um away in release 1.1).
REACH_UM = 10.0
SHOWN = 20


class InputError(Exception):
    pass


def statements(lines):
    """Joins the lines of a DEF section into statements, each split into words."""
    parts = []
    for line in lines:
        line = line.split("#")[0]
        if ";" not in line:
            parts.append(line)
            continue
        pieces = line.split(";")
        parts.append(pieces[0])
        for text in [" ".join(parts)] + pieces[1:-1]:
            if text.strip():
                yield text.replace("(", " ( ").replace(")", " ) ").split()
        parts = [pieces[-1]]
    if "".join(parts).strip():
        raise InputError(f"statement without a closing semicolon: {' '.join(parts)[:80]}")


def same_layout(report_path, def_path):
    """Fails unless the sign-off run whose report is given read this DEF and ran its drop analysis."""
    report = json.loads(Path(report_path).read_text())
    digest = hashlib.sha256(Path(def_path).read_bytes()).hexdigest()
    read = {Path(name).resolve(): value for name, value in report.get("inputs", {}).items()}
    if read.get(Path(def_path).resolve()) != digest:
        raise InputError(f"{report_path}: the run did not read {def_path} as it is now")
    status = report.get("checks", {}).get("ir", {}).get("status")
    if status not in ("pass", "fail"):
        raise InputError(f"{report_path}: the drop analysis did not run to its end (status {status})")


# LEF

def read_lef(paths):
    layers = {}
    vias = {}
    macros = {}
    for path in paths:
        with open(path) as file:
            lines = [line.split("#")[0].strip() for line in file]
        block = None
        name = None
        layer = None
        macro = None
        pin = None
        in_port = False
        in_obs = False
        for number, line in enumerate(lines, 1):
            words = line.replace(";", " ;").split()
            if not words:
                continue
            key = words[0].upper()
            try:
                if block is None:
                    if key in ("LAYER", "VIA", "MACRO") and len(words) >= 2 and words[-1] != ";":
                        block, name = key, words[1]
                        if key == "LAYER":
                            layers[name] = {"index": len(layers), "type": None, "width": None, "limit": None}
                        elif key == "VIA":
                            vias[name] = {"rects": defaultdict(list)}
                        else:
                            macro = {"size": None, "origin": (0.0, 0.0), "class": None, "pins": {}}
                            macros[name] = macro
                    elif key in ("VIARULE", "SITE", "NONDEFAULTRULE") and words[-1] != ";":
                        block, name = "SKIP", words[1]
                    elif key in ("UNITS", "PROPERTYDEFINITIONS", "SPACING") and len(words) == 1:
                        block, name = "SKIP", key
                elif block == "SKIP":
                    if key == "END" and len(words) > 1 and words[1] == name:
                        block = None
                elif block == "LAYER":
                    entry = layers[name]
                    if key == "END" and len(words) > 1 and words[1] == name:
                        block = None
                    elif key == "TYPE":
                        entry["type"] = words[1]
                    elif key == "WIDTH" and len(words) == 3 and words[2] == ";":
                        entry["width"] = float(words[1])
                    elif key == "DCCURRENTDENSITY":
                        if words[1] != "AVERAGE" or len(words) != 4:
                            raise InputError(f"{path}:{number}: only a single DCCURRENTDENSITY AVERAGE value is read")
                        entry["limit"] = float(words[2])
                elif block == "VIA":
                    if key == "END" and len(words) > 1 and words[1] == name:
                        block = None
                    elif key == "LAYER":
                        layer = words[1]
                    elif key == "RECT":
                        vias[name]["rects"][layer].append(tuple(float(value) for value in words[-5:-1]))
                elif block == "MACRO":
                    if in_obs:
                        if key == "END":
                            in_obs = False
                    elif pin is not None:
                        if in_port:
                            if key == "END":
                                in_port = False
                            elif key == "LAYER":
                                layer = words[1]
                            elif key == "RECT":
                                pin["shapes"].append((layer,) + tuple(float(value) for value in words[-5:-1]))
                            elif key in ("POLYGON", "VIA"):
                                pin["unread"] = True
                        elif key == "PORT":
                            in_port = True
                        elif key == "DIRECTION":
                            pin["direction"] = words[1]
                        elif key == "END" and len(words) > 1 and words[1] == pin["name"]:
                            pin = None
                    elif key == "PIN":
                        pin = {"name": words[1], "direction": None, "shapes": [], "unread": False}
                        macro["pins"][words[1]] = pin
                    elif key == "OBS":
                        in_obs = True
                    elif key == "CLASS":
                        macro["class"] = words[1]
                    elif key == "SIZE":
                        macro["size"] = (float(words[1]), float(words[3]))
                    elif key == "ORIGIN":
                        macro["origin"] = (float(words[1]), float(words[2]))
                    elif key == "END" and len(words) > 1 and words[1] == name:
                        block = None
                        macro = None
            except (ValueError, IndexError) as error:
                raise InputError(f"{path}:{number}: cannot read '{line}' ({error})")
        if block is not None:
            raise InputError(f"{path}: {block} {name} has no END")
    return layers, vias, macros


# DEF

def def_sections(path, wanted, reduce=None):
    """The statements of the wanted DEF sections, each passed through its reduce function if given, and the
    DEF's units."""
    reduce = reduce or {}
    found = {name: [] for name in wanted}
    units = None
    section = None
    lines = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] in wanted:
                    section = words[0]
                    lines = []
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                found[section] = [reduce.get(section, list)(tokens) for tokens in statements(lines)]
                lines = []
                section = None
            else:
                lines.append(line)
    if units is None:
        raise InputError(f"{path}: no UNITS")
    if section is not None:
        raise InputError(f"{path}: section {section} has no END")
    return units, found


def point_list(tokens, start):
    """Reads '( x y [ext] )' at start; returns the numbers as text and the next index."""
    if tokens[start] != "(":
        raise InputError(f"expected a point at '{' '.join(tokens[start:start + 4])}'")
    end = tokens.index(")", start)
    return tokens[start + 1:end], end + 1


def read_def_vias(statements_list, lef_vias, units):
    """Metal rectangles per layer (dbu, about the via's origin) and cut count of each via."""
    vias = {}
    for tokens in statements_list:
        name = tokens[1]
        fields = {}
        rects = defaultdict(list)
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                raise InputError(f"via {name}: cannot read '{tokens[index]}'")
            key = tokens[index + 1]
            index += 2
            if key == "RECT":
                layer = tokens[index]
                first, index = point_list(tokens, index + 1)
                second, index = point_list(tokens, index)
                x0, y0, x1, y1 = int(first[0]), int(first[1]), int(second[0]), int(second[1])
                rects[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                continue
            values = []
            while index < len(tokens) and tokens[index] != "+":
                values.append(tokens[index])
                index += 1
            fields[key] = values
        if "PATTERN" in fields or "POLYGON" in fields:
            raise InputError(f"via {name}: PATTERN and POLYGON vias are not read")
        if "VIARULE" in fields:
            bottom, cut, top = fields["LAYERS"]
            cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
            space_x, space_y = (int(value) for value in fields["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
            offsets = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            left, low = origin_x - width // 2, origin_y - height // 2
            rects[bottom].append((left - bottom_x + offsets[0], low - bottom_y + offsets[1],
                                  left + width + bottom_x + offsets[0], low + height + bottom_y + offsets[1]))
            rects[top].append((left - top_x + offsets[2], low - top_y + offsets[3],
                               left + width + top_x + offsets[2], low + height + top_y + offsets[3]))
            vias[name] = {"bottom": bottom, "cut": cut, "top": top, "cuts": rows * columns, "rects": rects}
        else:
            vias[name] = {"rects": rects, "cuts": None}
    for name, via in lef_vias.items():
        if name in vias:
            continue
        rects = {layer: [tuple(round(value * units) for value in rect) for rect in shapes]
                 for layer, shapes in via["rects"].items()}
        vias[name] = {"rects": rects, "cuts": None}
    return vias


def complete_vias(vias, layers):
    """Layers and cut counts of vias given by rectangles alone."""
    for name, via in vias.items():
        if via["cuts"] is not None:
            continue
        cut_layers = [layer for layer in via["rects"] if layers.get(layer, {}).get("type") == "CUT"]
        metal = sorted((layer for layer in via["rects"] if layers.get(layer, {}).get("type") == "ROUTING"),
                       key=lambda layer: layers[layer]["index"])
        if len(cut_layers) != 1 or len(metal) != 2:
            via["broken"] = True
            continue
        via.update(bottom=metal[0], cut=cut_layers[0], top=metal[1], cuts=len(via["rects"][cut_layers[0]]))


def transform(orient, x, y, size_x, size_y):
    """Maps a point of a cell (dbu, origin at the cell's lower left) to the die for a DEF orientation."""
    if orient == "N":
        return x, y
    if orient == "S":
        return size_x - x, size_y - y
    if orient == "FN":
        return size_x - x, y
    if orient == "FS":
        return x, size_y - y
    raise InputError(f"orientation {orient} is not read")


def placed_rect(rect, orient, origin, size, place):
    x0, y0 = transform(orient, rect[0] - origin[0], rect[1] - origin[1], *size)
    x1, y1 = transform(orient, rect[2] - origin[0], rect[3] - origin[1], *size)
    return (min(x0, x1) + place[0], min(y0, y1) + place[1], max(x0, x1) + place[0], max(y0, y1) + place[1])


def read_components(statements_list):
    components = {}
    for tokens in statements_list:
        name, master = tokens[1], tokens[2]
        for index, word in enumerate(tokens):
            if word in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                components[name] = (master, int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
                break
        else:
            components[name] = (master, None, None, None)
    return components


def read_pins(statements_list):
    """Top-level pins: net and the layer rectangles of every port on the die."""
    pins = {}
    for tokens in statements_list:
        name = tokens[1]
        entry = {"net": None, "shapes": []}
        ports = []
        port = {"rects": [], "place": None}
        index = 2
        while index < len(tokens):
            word = tokens[index]
            if word == "+" and index + 1 < len(tokens):
                key = tokens[index + 1]
                if key == "NET":
                    entry["net"] = tokens[index + 2]
                elif key == "PORT":
                    if port["rects"] or port["place"]:
                        ports.append(port)
                    port = {"rects": [], "place": None}
                elif key == "LAYER":
                    cursor = index + 3
                    while tokens[cursor] != "(":
                        cursor += 1
                    first, cursor = point_list(tokens, cursor)
                    second, cursor = point_list(tokens, cursor)
                    port["rects"].append((tokens[index + 2], int(first[0]), int(first[1]), int(second[0]), int(second[1])))
                elif key in ("PLACED", "FIXED", "COVER"):
                    port["place"] = (int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6])
                elif key in ("POLYGON", "VIA"):
                    entry["unread"] = True
            index += 1
        ports.append(port)
        for port in ports:
            if not port["rects"]:
                continue
            if port["place"] is None:
                entry["unread"] = True
                continue
            x, y, orient = port["place"]
            for layer, x0, y0, x1, y1 in port["rects"]:
                if orient not in ("N", "S", "FN", "FS"):
                    raise InputError(f"pin {name}: orientation {orient} is not read")
                sign_x = -1 if orient in ("S", "FN") else 1
                sign_y = -1 if orient in ("S", "FS") else 1
                ax, bx = sorted((x + sign_x * x0, x + sign_x * x1))
                ay, by = sorted((y + sign_y * y0, y + sign_y * y1))
                entry["shapes"].append((layer, ax, ay, bx, by))
        pins[name] = entry
    return pins


def connections(tokens):
    """The '( comp pin )' pairs that follow a net's name, and the index after them."""
    pairs = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        pairs.append(tuple(tokens[index + 1:end]))
        index = end + 1
    return pairs, index


def read_special_nets(statements_list):
    nets = {}
    for tokens in statements_list:
        name = tokens[1]
        pairs, index = connections(tokens)
        net = {"connections": pairs, "use": None, "wires": [], "vias": [], "unread": []}
        while index < len(tokens):
            if tokens[index] != "+":
                raise InputError(f"special net {name}: cannot read '{' '.join(tokens[index:index + 6])}'")
            key = tokens[index + 1]
            index += 2
            if key == "USE":
                net["use"] = tokens[index]
                index += 1
            elif key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if key == "SHIELD":
                    index += 1
                index = read_special_wiring(tokens, index, net)
            elif key == "RECT":
                layer = tokens[index]
                first, index = point_list(tokens, index + 1)
                second, index = point_list(tokens, index)
                x0, y0, x1, y1 = int(first[0]), int(first[1]), int(second[0]), int(second[1])
                net["wires"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), "RECT"))
            else:
                if key in ("POLYGON", "VIA"):
                    net["unread"].append(key)
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
        nets[name] = net
    return nets


def read_special_wiring(tokens, index, net):
    """Reads 'layer width [+ SHAPE s] ( x y ) ( x y ) [via] NEW ...' and returns the index after it."""
    while True:
        layer, width = tokens[index], int(tokens[index + 1])
        index += 2
        shape = "WIRE"
        points = []
        while index < len(tokens):
            word = tokens[index]
            if word == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                if tokens[index + 1] == "SHAPE":
                    shape = tokens[index + 2]
                index += 3
            elif word == "(":
                values, index = point_list(tokens, index)
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else 0
                if points:
                    (ax, ay, aext), (bx, by) = points[-1], (x, y)
                    if ax != bx and ay != by:
                        raise InputError(f"special net: diagonal {layer} wire at ({ax} {ay})")
                    half = width // 2
                    if ay == by:
                        rect = (min(ax, bx) - aext, ay - half, max(ax, bx) + extension, ay + half)
                    else:
                        rect = (ax - half, min(ay, by) - aext, ax + half, max(ay, by) + extension)
                    if width > 0:
                        net["wires"].append((layer,) + rect + (shape,))
                points.append((x, y, extension))
            elif word in ("NEW", "+", ";"):
                break
            else:
                if not points:
                    raise InputError(f"special net: via {word} before any point")
                net["vias"].append((word, points[-1][0], points[-1][1]))
                index += 1
                if index < len(tokens) and tokens[index] == "DO":
                    raise InputError("special net: via arrays (DO) are not read")
        if index < len(tokens) and tokens[index] == "NEW":
            index += 1
            continue
        return index


# Shape index

class ShapeIndex:
    """Rectangles of one net by layer, in buckets of a fixed size, for point lookups."""

    def __init__(self, bucket, margin):
        self.bucket = bucket
        self.margin = margin
        self.cells = defaultdict(list)

    def add(self, layer, rect, item):
        step = self.bucket
        margin = self.margin
        for column in range(int(rect[0] - margin) // step, int(rect[2] + margin) // step + 1):
            for row in range(int(rect[1] - margin) // step, int(rect[3] + margin) // step + 1):
                self.cells[(layer, column, row)].append((rect, item))

    def at(self, layer, x, y, tolerance):
        found = []
        for rect, item in self.cells.get((layer, int(x // self.bucket), int(y // self.bucket)), ()):
            if rect[0] - tolerance <= x <= rect[2] + tolerance and rect[1] - tolerance <= y <= rect[3] + tolerance:
                found.append((rect, item))
        return found

    def near(self, layer, x, y, radius):
        """Every item in the buckets within radius of a point."""
        step = self.bucket
        found = {}
        for column in range(int((x - radius) // step), int((x + radius) // step) + 1):
            for row in range(int((y - radius) // step), int((y + radius) // step) + 1):
                for rect, item in self.cells.get((layer, column, row), ()):
                    found[item] = rect
        return found


def grid_shapes(def_path, lef_paths):
    """Metal and via shapes of every supply net, from the DEF's special nets, pins and placed cells."""
    layers, lef_vias, macros = read_lef(lef_paths)
    units, sections = def_sections(def_path, ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"))
    vias = read_def_vias(sections["VIAS"], lef_vias, units)
    complete_vias(vias, layers)
    components = read_components(sections["COMPONENTS"])
    pins = read_pins(sections["PINS"])
    special = read_special_nets(sections["SPECIALNETS"])
    supplies = {name: net for name, net in special.items() if net["use"] in ("POWER", "GROUND")}
    if not supplies:
        raise InputError(f"{def_path}: no special net of USE POWER or GROUND")

    step = round(BUCKET_UM * units)
    margin = TOLERANCE_UM * units
    metal = {}
    via_index = {}
    via_list = {}
    for name, net in supplies.items():
        if net["unread"]:
            raise InputError(f"special net {name}: {' '.join(sorted(set(net['unread'])))} shapes are not read")
        shapes = ShapeIndex(step, margin)
        for layer, x0, y0, x1, y1, shape in net["wires"]:
            shapes.add(layer, (x0, y0, x1, y1), (f"{shape.lower()} {layer}", "grid wire"))
        placed = []
        for via_name, x, y in net["vias"]:
            via = vias.get(via_name)
            if via is None or via.get("broken"):
                raise InputError(f"special net {name}: via {via_name} is not defined or has no single cut layer")
            for layer in (via["bottom"], via["top"]):
                for rect in via["rects"][layer]:
                    shapes.add(layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y),
                               (f"via {via_name}", "via metal"))
            placed.append({"name": via_name, "x": x, "y": y, "via": via, "current": 0.0, "edges": 0})
        # Block pins, which the drop analysis turns into wires
        for pin_name, pin in pins.items():
            if pin["net"] != name:
                continue
            if pin.get("unread"):
                raise InputError(f"pin {pin_name}: a port without placement or a polygon is not read")
            for layer, x0, y0, x1, y1 in pin["shapes"]:
                shapes.add(layer, (x0, y0, x1, y1), (f"pin {pin_name}", "block pin"))
        # Supply pins of the placed cells and macros
        pin_names = {pin for component, pin in net["connections"] if component == "*"}
        named = defaultdict(set)
        for component, pin in net["connections"]:
            if component not in ("*", "PIN"):
                named[component].add(pin)
        for component, (master, x, y, orient) in components.items():
            wanted = pin_names | named.get(component, set())
            if x is None:
                continue
            cell = macros.get(master)
            if cell is None:
                raise InputError(f"component {component}: no LEF for {master}")
            size = tuple(round(value * units) for value in cell["size"])
            origin = tuple(round(value * units) for value in cell["origin"])
            group = "macro pin" if cell["class"] == "BLOCK" else "cell pin"
            for pin_name in wanted & set(cell["pins"]):
                pin = cell["pins"][pin_name]
                if pin["unread"]:
                    raise InputError(f"{master} pin {pin_name}: polygons or vias in a supply pin are not read")
                for layer, *rect in pin["shapes"]:
                    dbu = tuple(round(value * units) for value in rect)
                    shapes.add(layer, placed_rect(dbu, orient, origin, size, (x, y)), (f"{master} {pin_name}", group))
        index = ShapeIndex(step, margin)
        for number, entry in enumerate(placed):
            via = entry["via"]
            for rect in via["rects"][via["bottom"]]:
                index.add((via["bottom"], via["top"]),
                          (rect[0] + entry["x"], rect[1] + entry["y"], rect[2] + entry["x"], rect[3] + entry["y"]), number)
        metal[name] = shapes
        via_index[name] = index
        via_list[name] = placed
    return units, layers, metal, via_index, via_list


# Supply grid check

class Tally:
    """Worst element per layer, the worst elements overall and those over the limit."""

    def __init__(self, top):
        self.top = top
        self.count = defaultdict(int)
        self.worst = {}
        self.kinds = {}
        self.leaders = []
        self.over = []

    def add(self, element):
        ratio, layer = element[0], element[1]
        self.count[layer] += 1
        if layer not in self.worst or ratio > self.worst[layer][0]:
            self.worst[layer] = element
        kind = (layer, element[7])
        if kind not in self.kinds or ratio > self.kinds[kind][0]:
            self.kinds[kind] = element
        if len(self.leaders) < self.top or ratio > self.leaders[-1][0]:
            self.leaders = sorted(self.leaders + [element], key=lambda item: -item[0])[:self.top]
        if ratio > 1:
            self.over.append(element)

    def total(self):
        return sum(self.count.values())


def width_across(rect, x0, y0, x1, y1):
    """Width of a rectangle across a segment: its height for a horizontal one, its width for an upright one,
    and the smaller of both for a slanted one."""
    if y0 == y1:
        return rect[3] - rect[1]
    if x0 == x1:
        return rect[2] - rect[0]
    return min(rect[2] - rect[0], rect[3] - rect[1])


def check_grid(args):
    same_layout(args.run_report, args.def_file)
    units, layers, metal, via_index, via_list = grid_shapes(args.def_file, args.lef)
    tolerance = TOLERANCE_UM * units
    failures = []
    tally = Tally(args.top)

    for net in sorted(metal):
        path = Path(args.ir_dir) / f"{net}.current.csv"
        if not path.is_file():
            failures.append(f"FAIL missing {path}: no currents of {net}")
            continue
        segments = 0
        with open(path, newline="") as file:
            reader = csv.reader(file)
            header = next(reader, None)
            if header != CURRENT_HEADER:
                failures.append(f"FAIL parse {path}:1: header is {header}")
                continue
            for number, row in enumerate(reader, 2):
                try:
                    layer0, x0, y0, layer1, x1, y1, current = row
                    x0, y0, x1, y1 = (float(value) * units for value in (x0, y0, x1, y1))
                    current = abs(float(current))
                    if not math.isfinite(current):
                        raise ValueError(current)
                except ValueError:
                    failures.append(f"FAIL parse {path}:{number}: {','.join(row)}")
                    continue
                segments += 1
                where = f"{net} {layer0} ({row[1]} {row[2]}) {layer1} ({row[4]} {row[5]})"
                unknown = [layer for layer in (layer0, layer1) if layer not in layers]
                if unknown:
                    failures.append(f"FAIL layer {where}: {unknown[0]} is not in the technology LEF")
                elif layer0 == layer1:
                    failure = judge_segment(metal[net], layers, layer0, x0, y0, x1, y1, current, units, tolerance,
                                            where, tally)
                    if failure:
                        failures.append(f"FAIL {failure}")
                else:
                    failure = assign_via(via_index[net], via_list[net], metal[net], layers, layer0, x0, y0,
                                         layer1, x1, y1, current, units, tolerance, where)
                    if failure:
                        failures.append(f"FAIL {failure}")
        if segments == 0:
            failures.append(f"FAIL empty {path}: no segments")

    # Vias, judged per cut on the summed current of their edges
    idle = 0
    for net, placed in via_list.items():
        for entry in placed:
            if entry["edges"] == 0:
                idle += 1
                continue
            via = entry["via"]
            limit = layers[via["cut"]]["limit"]
            per_cut = entry["current"] * 1e3 / via["cuts"]
            tally.add((per_cut / limit, via["cut"], "via", entry["current"], via["cuts"], limit,
                       f"{net} {entry['name']} at ({entry['x'] / units:.3f} {entry['y'] / units:.3f})", "via"))

    text = "\n".join(summarize(tally, failures, idle)) + "\n"
    sys.stdout.write(text)
    if args.summary:
        Path(args.summary).parent.mkdir(parents=True, exist_ok=True)
        Path(args.summary).write_text(text)
    return 1 if failures or tally.over or not tally.total() else 0


def judge_segment(shapes, layers, layer, x0, y0, x1, y1, current, units, tolerance, where, tally):
    limit = layers[layer]["limit"]
    if limit is None or layers[layer]["type"] != "ROUTING":
        return f"layer {where}: {layer} has no DCCURRENTDENSITY in the technology LEF"
    first = shapes.at(layer, x0, y0, tolerance)
    second = shapes.at(layer, x1, y1, tolerance)
    width = 0
    source = None
    for rect, item in first:
        if any(rect is other for other, _ in second):
            across = width_across(rect, x0, y0, x1, y1)
            if across > width:
                width, source = across, item
    if source is None:
        # Across two overlapping shapes, such as a rail and a cell's pin finger
        for rect_a, item_a in first:
            for rect_b, _ in second:
                if rect_a[0] <= rect_b[2] and rect_b[0] <= rect_a[2] and rect_a[1] <= rect_b[3] and rect_b[1] <= rect_a[3]:
                    across = min(rect_a[2] - rect_a[0], rect_a[3] - rect_a[1], rect_b[2] - rect_b[0], rect_b[3] - rect_b[1])
                    if across > width:
                        width, source = across, item_a
    if width <= 0:
        return f"unmatched {where}: no {layer} shape of the net holds this segment"
    density = current * 1e3 / (width / units)
    tally.add((density / limit, layer, "metal", current, width / units, limit, f"{where} in {source[0]}", source[1]))
    return None


def assign_via(index, placed, shapes, layers, layer0, x0, y0, layer1, x1, y1, current, units, tolerance, where):
    """Adds an edge's current to the via that joins its nodes; returns the failure if there is none.

    The via is the nearest one of the layer pair whose bottom and top metal each hold its node or touch a
    shape of the net that holds it."""
    if layers[layer0]["index"] > layers[layer1]["index"]:
        layer0, x0, y0, layer1, x1, y1 = layer1, x1, y1, layer0, x0, y0
    middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
    candidates = index.near((layer0, layer1), middle_x, middle_y, REACH_UM * units)
    order = sorted(candidates, key=lambda number: (placed[number]["x"] - middle_x) ** 2
                   + (placed[number]["y"] - middle_y) ** 2)
    holding0 = [rect for rect, _ in shapes.at(layer0, x0, y0, tolerance)]
    holding1 = [rect for rect, _ in shapes.at(layer1, x1, y1, tolerance)]
    for number in order:
        entry = placed[number]
        via = entry["via"]
        if joined(via["rects"][via["bottom"]], entry, holding0, x0, y0, tolerance) \
                and joined(via["rects"][via["top"]], entry, holding1, x1, y1, tolerance):
            if layers[via["cut"]]["limit"] is None:
                return f"layer {where}: {via['cut']} has no DCCURRENTDENSITY in the technology LEF"
            entry["current"] += current
            entry["edges"] += 1
            return None
    return f"unmatched {where}: no via of the net joins these nodes"


def joined(rects, entry, holding, x, y, tolerance):
    """Whether a via's metal on one layer holds a node or touches a shape that holds it."""
    for rect in rects:
        left, bottom, right, top = rect[0] + entry["x"], rect[1] + entry["y"], rect[2] + entry["x"], rect[3] + entry["y"]
        if left - tolerance <= x <= right + tolerance and bottom - tolerance <= y <= top + tolerance:
            return True
        for other in holding:
            if other[0] <= right and left <= other[2] and other[1] <= top and bottom <= other[3]:
                return True
    return False


def summarize(tally, failures, idle):
    lines = ["Worst use of the DC limit per layer",
             f"{'layer':<10} {'limit':>13} {'checked':>8} {'worst %':>8} {'current mA':>11} {'width um/cuts':>14}  where"]
    for layer in sorted(tally.worst, key=lambda name: (tally.worst[name][2], name)):
        ratio, _, kind, current, size, limit, where, _ = tally.worst[layer]
        unit = "mA/um" if kind == "metal" else "mA/cut"
        size = f"{size:.3f}" if kind == "metal" else f"{size}"
        lines.append(f"{layer:<10} {limit:>6g} {unit:<6} {tally.count[layer]:>8} {100 * ratio:>8.2f}"
                     f" {current * 1e3:>11.4f} {size:>14}  {where}")
    lines.append("")
    lines.append("Worst use by kind of metal")
    for layer, group in sorted(tally.kinds, key=lambda key: (tally.kinds[key][2], key)):
        ratio, _, kind, current, size, limit, where, _ = tally.kinds[(layer, group)]
        lines.append(f"{layer:<10} {group:<10} {100 * ratio:>8.2f} %  {current * 1e3:.4f} mA  {where}")
    lines.append("")
    lines.append(f"Worst {tally.top} segments and vias")
    for ratio, layer, kind, current, size, limit, where, _ in tally.leaders:
        lines.append(f"{100 * ratio:7.2f} %  {layer:<10} {current * 1e3:.4f} mA  {where}")
    lines.append("")
    for ratio, layer, kind, current, size, limit, where, _ in sorted(tally.over, key=lambda item: -item[0])[:SHOWN]:
        lines.append(f"FAIL over {where}: {100 * ratio:.1f} % of the {layer} limit")
    if len(tally.over) > SHOWN:
        lines.append(f"... and {len(tally.over) - SHOWN} more over the limit")
    lines.extend(failures[:SHOWN])
    if len(failures) > SHOWN:
        lines.append(f"... and {len(failures) - SHOWN} more failures of reading or matching")
    unmatched = sum(1 for failure in failures if failure.startswith("FAIL unmatched"))
    lines.append(f"{tally.total()} segments and vias checked, {len(tally.over)} over the limit, "
                 f"{unmatched} unmatched, {len(failures) - unmatched} other failures; "
                 f"{idle} grid vias carry no current in the analysis")
    passed = not tally.over and not failures and tally.total()
    lines.append("PASS current density" if passed else "FAIL current density")
    return lines


# Signal and clock wire estimate

def read_liberty_caps(paths):
    """Input capacitance in pF of each cell pin (and of each bus, for its bits)."""
    caps = {}
    for path in paths:
        scale = 1.0
        stack = []
        with open(path) as file:
            for line in file:
                text = line.split("/*")[0].strip()
                unit = re.match(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
                if unit:
                    scale = float(unit.group(1)) * {"pf": 1.0, "ff": 1e-3}[unit.group(2).lower()]
                group = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text)
                if group:
                    stack.append((group.group(1), group.group(2)))
                else:
                    stack.extend([("", "")] * text.count("{"))
                attribute = re.match(r"(capacitance|rise_capacitance|fall_capacitance)\s*:\s*([-\d.eE+]+)", text)
                if attribute and stack and stack[-1][0] in ("pin", "bus"):
                    cells = [name for kind, name in stack if kind == "cell"]
                    if cells:
                        key = (cells[-1], stack[-1][1])
                        caps[key] = max(caps.get(key, 0.0), float(attribute.group(2)) * scale)
                for _ in range(text.count("}")):
                    if stack:
                        stack.pop()
    return caps


def read_spef(path, caps, port_load):
    """Total capacitance in pF of each net: the extracted wire, the load pins and the output ports' loads."""
    names = {}
    nets = {}
    missing = set()
    scale = None
    current = None
    in_map = False
    in_connections = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if in_map and key[1:].isdigit():
                names[key] = words[1]
                continue
            in_map = key == "*NAME_MAP"
            if key == "*C_UNIT":
                scale = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif key == "*D_NET":
                if scale is None:
                    raise InputError(f"{path}: no *C_UNIT before the first net")
                current = names.get(words[1], words[1]).replace("\\", "")
                nets[current] = float(words[2]) * scale
            elif key == "*CONN":
                in_connections = True
            elif key in ("*CAP", "*RES", "*END"):
                in_connections = False
            elif in_connections and key == "*P" and words[2] == "O":
                nets[current] += port_load
            elif in_connections and key == "*I" and words[2] == "I":
                pin = words[1].rpartition(":")[2]
                cell = words[words.index("*D") + 1] if "*D" in words else None
                bus = re.sub(r"\[\d+\]$", "", pin)
                value = caps.get((cell, pin), caps.get((cell, bus)))
                if value is None:
                    missing.add(f"{cell}/{pin}")
                else:
                    nets[current] += value
    if not nets:
        raise InputError(f"{path}: no *D_NET")
    return nets, missing


def read_net(tokens, vias):
    """Name, connections, use, rule, wire layers and vias of a regular net. A layer counts only where the net
    has a wire on it, not where a via alone starts."""
    pairs, index = connections(tokens)
    entry = {"name": tokens[1].replace("\\", ""), "connections": [(component.replace("\\", ""), pin)
                                                                   for component, pin in pairs],
             "use": "SIGNAL", "rule": None, "layers": set(), "vias": set()}
    layer = None
    points = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "(":
            end = tokens.index(")", index)
            if layer is not None and tokens[index - 1] not in ("VIRTUAL", "RECT"):
                points += 1
                if points == 2:
                    entry["layers"].add(layer)
            index = end + 1
            continue
        if word == "+":
            layer = None
        elif word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer, points = tokens[index + 1], 0
            index += 1
        elif word == "USE":
            entry["use"] = tokens[index + 1]
        elif word == "NONDEFAULTRULE":
            entry["rule"] = tokens[index + 1]
        elif word in vias:
            entry["vias"].add(word)
        index += 1
    return entry


def read_rule(tokens):
    """Widths by layer of a non-default rule, in dbu."""
    widths = {}
    for index, word in enumerate(tokens):
        if word == "LAYER" and tokens[index + 2] == "WIDTH":
            widths[tokens[index + 1]] = int(tokens[index + 3])
    return tokens[1], widths


def read_activity(path):
    """Transitions per second of each pin in the workload, as 'instance.pin'."""
    rates = {}
    pattern = re.compile(r'set\s+"::so::activity\((.*)\)"\s+\{(\S+)\s+(\S+)\}')
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.strip())
            if not match:
                raise InputError(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if not rates:
        raise InputError(f"{path}: no pin activity")
    return rates


def clock_frequencies(nets, clocks, components, macros):
    """Frequency in Hz of each clock net, traced from the clock ports through the cells that drive clock nets."""
    frequency = {}
    outputs = defaultdict(list)
    for name, net in nets.items():
        for component, pin in net["connections"]:
            if component == "PIN":
                continue
            master = components.get(component, (None,))[0]
            direction = macros.get(master, {}).get("pins", {}).get(pin, {}).get("direction")
            if direction == "OUTPUT":
                outputs[component].append(name)
    for port, hertz in clocks.items():
        front = [name for name, net in nets.items() if ("PIN", port) in net["connections"]]
        seen = set(front)
        while front:
            following = []
            for name in front:
                frequency[name] = max(frequency.get(name, 0.0), hertz)
                for component, pin in nets[name]["connections"]:
                    for driven in outputs.get(component, ()):
                        if driven not in seen and nets[driven]["use"] == "CLOCK":
                            seen.add(driven)
                            following.append(driven)
            front = following
    return frequency


def estimate_wires(args):
    same_layout(args.run_report, args.def_file)
    layers, lef_vias, macros = read_lef(args.lef)
    units, sections = def_sections(args.def_file, ("VIAS", "NONDEFAULTRULES"))
    vias = read_def_vias(sections["VIAS"], lef_vias, units)
    complete_vias(vias, layers)
    rules = dict(read_rule(tokens) for tokens in sections["NONDEFAULTRULES"])
    _, sections = def_sections(args.def_file, ("COMPONENTS", "NETS"), {"NETS": lambda tokens: read_net(tokens, vias)})
    components = {name.replace("\\", ""): entry for name, entry in read_components(sections["COMPONENTS"]).items()}
    nets = {entry["name"]: entry for entry in sections["NETS"]}
    caps = read_liberty_caps(args.lib)
    capacitance, missing = read_spef(args.spef, caps, args.port_load_ff * 1e-3)
    clocks = {}
    for item in args.clock:
        port, _, period = item.partition("=")
        clocks[port] = 1e9 / float(period)
    fastest = max(clocks.values())
    frequency = clock_frequencies(nets, clocks, components, macros)
    rates = read_activity(args.activity) if args.activity else {}

    failures = [f"FAIL capacitance: no Liberty capacitance for {pin}" for pin in sorted(missing)[:SHOWN]]
    rows = []
    untraced = 0
    highest = (0.0, None)
    for name, net in nets.items():
        if not net["layers"]:
            continue
        if name not in capacitance:
            failures.append(f"FAIL parasitics: net {name} is routed but has no *D_NET")
            continue
        if net["use"] == "CLOCK":
            hertz = frequency.get(name)
            if hertz is None:
                untraced += 1
                hertz = fastest
            cycles = hertz
            kind = f"clock {hertz / 1e6:.1f} MHz"
        else:
            drivers = [f"{component}.{pin}" for component, pin in net["connections"]
                       if component != "PIN" and macros.get(components.get(component, (None,))[0], {})
                       .get("pins", {}).get(pin, {}).get("direction") == "OUTPUT"]
            seen = max((rates.get(driver, 0.0) for driver in drivers), default=0.0)
            if seen > highest[0]:
                highest = (seen, name)
            # A signal that changes every cycle completes one charge and discharge in two cycles
            cycles = max(fastest, seen) / 2
            kind = "signal"
        current = capacitance[name] * 1e-12 * args.volts * cycles
        worst = None
        for layer in sorted(net["layers"], key=lambda used: layers.get(used, {}).get("index", -1)):
            entry = layers.get(layer)
            if entry is None or entry["limit"] is None or entry["width"] is None:
                failures.append(f"FAIL layer {name}: {layer} has no width or DCCURRENTDENSITY in the technology LEF")
                continue
            width = rules.get(net["rule"], {}).get(layer, round(entry["width"] * units)) / units
            ratio = current * 1e3 / width / entry["limit"]
            if worst is None or ratio > worst[0]:
                worst = (ratio, layer, f"{width:.3f} um", current * 1e3 / width, f"{entry['limit']:g} mA/um")
        for via_name in sorted(net["vias"]):
            via = vias[via_name]
            if via.get("broken"):
                failures.append(f"FAIL via {name}: {via_name} has no single cut layer")
                continue
            limit = layers[via["cut"]]["limit"]
            ratio = current * 1e3 / via["cuts"] / limit
            if worst is None or ratio > worst[0]:
                worst = (ratio, via["cut"], f"{via['cuts']} cut", current * 1e3 / via["cuts"], f"{limit:g} mA/cut")
        if worst:
            rows.append((worst[0], kind, name, capacitance[name], current, worst))

    lines = [f"Estimate at {args.volts:g} V: I = C V f for clock nets, C V f/2 for signal nets "
             f"(f = {fastest / 1e6:.1f} MHz, or the workload's rate where higher)"]
    for group in ("clock", "signal"):
        chosen = sorted((row for row in rows if row[1].startswith(group)), key=lambda row: -row[0])[:args.top]
        lines.append("")
        lines.append(f"Worst {group} nets")
        lines.append(f"{'net':<44} {'kind':<16} {'C pF':>8} {'I mA':>8} {'layer':<8} {'width':>10}"
                     f" {'density':>9} {'limit':>12} {'%':>7}")
        for ratio, kind, name, picofarads, current, worst in chosen:
            lines.append(f"{name[:44]:<44} {kind:<16} {picofarads:>8.4f} {current * 1e3:>8.4f} {worst[1]:<8} {worst[2]:>10}"
                         f" {worst[3]:>9.4f} {worst[4]:>12} {100 * ratio:>7.2f}")
    lines.append("")
    kinds = defaultdict(int)
    for row in rows:
        kinds[row[1]] += 1
    lines.append(", ".join(f"{count} {kind} nets" for kind, count in sorted(kinds.items()))
                 + f"; {untraced} clock nets not traced to a clock port, taken at {fastest / 1e6:.1f} MHz")
    if args.activity:
        rate = highest[0]
        lines.append(f"Highest signal rate in the workload: {rate:.4g} transitions/s on {highest[1]}"
                     f" ({rate / fastest:.3f} per cycle of {fastest / 1e6:.1f} MHz)")
    lines.extend(failures[:SHOWN])
    if len(failures) > SHOWN:
        lines.append(f"... and {len(failures) - SHOWN} more failures")
    if len(missing) > SHOWN:
        lines.append(f"{len(missing)} load pins in all without a Liberty capacitance")
    over = sum(1 for row in rows if row[0] > 1)
    lines.append(f"{over} nets over the DC limit by this estimate")
    failed = bool(failures) or bool(missing) or not rows
    lines.append("FAIL wire estimate" if failed else "DONE wire estimate")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.summary:
        Path(args.summary).parent.mkdir(parents=True, exist_ok=True)
        Path(args.summary).write_text(text)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    grid = commands.add_parser("grid", help="hold every supply segment and via against its layer's DC limit")
    grid.add_argument("--def", dest="def_file", required=True, help="routed DEF of the layout")
    grid.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    grid.add_argument("--ir-dir", required=True, help="folder of NET.current.csv from the sign-off drop analysis")
    grid.add_argument("--run-report", required=True, help="report.json of that sign-off run")
    grid.add_argument("--summary", help="file for the report")
    grid.add_argument("--top", type=int, default=10, help="worst segments and vias listed")

    wires = commands.add_parser("wires", help="estimate the current of signal and clock wires")
    wires.add_argument("--def", dest="def_file", required=True)
    wires.add_argument("--lef", nargs="+", required=True)
    wires.add_argument("--spef", required=True, help="extracted parasitics of the corner")
    wires.add_argument("--run-report", required=True, help="report.json of the sign-off run that extracted them")
    wires.add_argument("--lib", nargs="+", required=True, help="Liberty files of the corner, for pin capacitance")
    wires.add_argument("--volts", type=float, required=True, help="supply of the corner")
    wires.add_argument("--clock", action="append", required=True, help="clock port and period in ns, as NAME=NS")
    wires.add_argument("--activity", help="the workload's activity, for rates above the bound")
    wires.add_argument("--port-load-ff", type=float, default=20.0, help="load on each output port")
    wires.add_argument("--summary")
    wires.add_argument("--top", type=int, default=5)
    args = parser.parse_args()

    try:
        status = check_grid(args) if args.command == "grid" else estimate_wires(args)
    except (InputError, OSError, StopIteration, KeyError, ValueError) as error:
        print(f"FAIL input: {error}")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
