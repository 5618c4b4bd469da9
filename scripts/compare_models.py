#!/usr/bin/env python3
"""Compares the timing arcs of two sets of block timing models, table entry by table entry."""

import argparse
import bisect
import re
import sys
from pathlib import Path

TABLE_KINDS = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
CORNERS = ("slow", "typ", "fast")
MODEL_NAME = re.compile(r"^(?P<design>.+?)(?P<shift>_shift)?_(?P<corner>(slow|typ|fast)_[^_]+_[^_]+)\.lib$")


class ModelError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# Liberty reader
TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


def tokens(text, path):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ModelError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        word = match.group()
        if not (word.isspace() or word.startswith("/*") or word.startswith("//") or word == "\\\n"):
            yield word, line
        line += word.count("\n")
        position = match.end()


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def read_liberty(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ModelError(f"{path}: {error.strerror}")
    stream = list(tokens(text, path))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise ModelError(f"{path}: ends inside a group")
        word, line = stream[index]
        if expected is not None and word != expected:
            raise ModelError(f"{path}:{line}: expected {expected!r}, found {word!r}")
        index += 1
        return word, line

    def statement(parent):
        name, line = take()
        word, _ = take()
        if word == ":":
            value = []
            while stream[index][0] != ";":
                value.append(unquote(take()[0]))
            take(";")
            parent.attributes[name] = " ".join(value)
            return
        if word != "(":
            raise ModelError(f"{path}:{line}: expected ':' or '(' after {name!r}, found {word!r}")
        args = []
        while True:
            word, _ = take()
            if word == ")":
                break
            if word != ",":
                args.append(unquote(word))
        if index < len(stream) and stream[index][0] == "{":
            take("{")
            group = Group(name, args, line)
            while stream[index][0] != "}":
                statement(group)
                if index >= len(stream):
                    raise ModelError(f"{path}: group {name} of line {line} is not closed")
            take("}")
            parent.groups.append(group)
        else:
            if index < len(stream) and stream[index][0] == ";":
                take(";")
            parent.attributes.setdefault(name, [])
            parent.attributes[name] = args

    root = Group("file", [], 0)
    try:
        while index < len(stream):
            statement(root)
    except IndexError:
        raise ModelError(f"{path}: ends inside a statement")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ModelError(f"{path}: holds {len(libraries)} libraries, not one")
    return libraries[0]


def numbers(text, where):
    try:
        return [float(item) for item in text.replace(" ", "").split(",") if item != ""]
    except ValueError:
        raise ModelError(f"{where}: a value that is not a number in {text[:60]!r}")


# Tables of a model
class Table:
    def __init__(self, group, templates, where):
        if not group.args:
            raise ModelError(f"{where}: table without a template")
        template = group.args[0]
        axes = []
        if template != "scalar":
            if template not in templates:
                raise ModelError(f"{where}: unknown template {template}")
            axes = list(templates[template])
        for number in (1, 2):
            key = f"index_{number}"
            if key in group.attributes:
                while len(axes) < number:
                    axes.append([])
                axes[number - 1] = numbers(group.attributes[key][0], where)
        rows = group.attributes.get("values")
        if not rows:
            raise ModelError(f"{where}: table without values")
        self.values = [numbers(row, where) for row in rows]
        self.axes = axes
        if template == "scalar" or not axes:
            if len(self.values) != 1 or len(self.values[0]) != 1:
                raise ModelError(f"{where}: scalar table with {sum(map(len, self.values))} values")
            self.axes = [[0.0], [0.0]]
        elif len(axes) == 1:
            if len(self.values) != 1 or len(self.values[0]) != len(axes[0]):
                raise ModelError(f"{where}: {len(self.values[0])} values for {len(axes[0])} index points")
            self.axes = [axes[0], [0.0]]
            self.values = [[value] for value in self.values[0]]
        else:
            if len(self.values) != len(axes[0]) or any(len(row) != len(axes[1]) for row in self.values):
                raise ModelError(f"{where}: values do not fill a {len(axes[0])} x {len(axes[1])} table")

    def at(self, x, y):
        def segment(axis, value):
            if len(axis) == 1:
                return 0, 0.0
            lower = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
            return lower, (value - axis[lower]) / (axis[lower + 1] - axis[lower])

        i, s = segment(self.axes[0], x)
        j, t = segment(self.axes[1], y)
        row = self.values
        i1 = min(i + 1, len(row) - 1)
        j1 = min(j + 1, len(row[0]) - 1)
        return ((1 - s) * (1 - t) * row[i][j] + s * (1 - t) * row[i1][j]
                + (1 - s) * t * row[i][j1] + s * t * row[i1][j1])

    def points(self):
        for i, x in enumerate(self.axes[0]):
            for j, y in enumerate(self.axes[1]):
                yield (i, j), x, y, self.values[i][j]


def same_axes(first, second):
    return all(len(a) == len(b) and all(abs(u - v) <= 1e-9 + 1e-6 * abs(u) for u, v in zip(a, b))
               for a, b in zip(first.axes, second.axes))


def model_arcs(path):
    library = read_liberty(path)
    templates = {}
    for group in library.children("lu_table_template"):
        axes = []
        for number in (1, 2, 3):
            if f"index_{number}" in group.attributes:
                axes.append(numbers(group.attributes[f"index_{number}"][0], f"{path}: template {group.name()}"))
        templates[group.name()] = axes
    cells = library.children("cell")
    if len(cells) != 1:
        raise ModelError(f"{path}: holds {len(cells)} cells, not one")
    pins = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            pins[group.name()] = group
        elif group.kind == "bus":
            for pin in group.children("pin"):
                pins[pin.name()] = pin
    if not pins:
        raise ModelError(f"{path}: the cell has no pins")
    arcs = {}
    capacitances = {}
    for name, pin in pins.items():
        if "direction" not in pin.attributes:
            raise ModelError(f"{path}:{pin.line}: pin {name} has no direction")
        if "capacitance" in pin.attributes:
            capacitances[name] = numbers(pin.attributes["capacitance"], f"{path}:{pin.line}")[0]
        seen = {}
        for timing in pin.children("timing"):
            key = (name, timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "combinational"),
                   timing.attributes.get("timing_sense", ""), timing.attributes.get("sdf_cond", ""))
            seen[key] = seen.get(key, 0) + 1
            tables = {}
            for table in timing.groups:
                if table.kind in TABLE_KINDS:
                    tables[table.kind] = Table(table, templates, f"{path}:{table.line}")
            if not tables:
                raise ModelError(f"{path}:{timing.line}: arc of {name} without a table")
            arcs[key + (seen[key],)] = tables
    return set(pins), arcs, capacitances


def arc_name(key):
    pin, related, kind, sense, condition, ordinal = key
    text = f"{related or '-'} -> {pin} {kind}"
    if sense:
        text += f" {sense}"
    if condition:
        text += " early"
    if ordinal > 1:
        text += f" #{ordinal}"
    return text


# Comparison of one pair of models
def compare(reference_path, measured_path, tolerance_ps, tolerance_pct):
    reference_pins, reference, reference_caps = model_arcs(reference_path)
    measured_pins, measured, measured_caps = model_arcs(measured_path)
    for pin in sorted(reference_pins ^ measured_pins):
        owner = reference_path if pin in reference_pins else measured_path
        raise ModelError(f"pin {pin} is only in {owner}")
    for key in sorted(set(reference) ^ set(measured)):
        owner = reference_path if key in reference else measured_path
        raise ModelError(f"arc {arc_name(key)} is only in {owner}")
    result = {"arcs": len(reference), "tables": 0, "entries": 0, "reindexed": 0, "largest": None,
              "over": {}, "capacitance": (0.0, "")}
    for key, tables in sorted(reference.items()):
        others = measured[key]
        if set(tables) != set(others):
            raise ModelError(f"arc {arc_name(key)} has tables {sorted(tables)} in {reference_path} "
                             f"and {sorted(others)} in {measured_path}")
        for kind, table in tables.items():
            other = others[kind]
            result["tables"] += 1
            aligned = same_axes(table, other)
            if not aligned:
                result["reindexed"] += 1
            for point, x, y, value in table.points():
                new = other.values[point[0]][point[1]] if aligned else other.at(x, y)
                difference = (new - value) * 1000.0
                percent = 100.0 * abs(new - value) / abs(value) if value else float("inf")
                entry = (abs(difference), key, kind, point, value, new, difference, percent)
                result["entries"] += 1
                if result["largest"] is None or entry[0] > result["largest"][0]:
                    result["largest"] = entry
                if abs(difference) > tolerance_ps and percent > tolerance_pct:
                    worst = result["over"].get(key)
                    if worst is None or entry[0] > worst[0]:
                        result["over"][key] = entry
    for pin, value in reference_caps.items():
        if pin in measured_caps:
            difference = abs(measured_caps[pin] - value) * 1000.0
            if difference > result["capacitance"][0]:
                result["capacitance"] = (difference, pin)
    return result


def describe(entry):
    _, key, kind, point, value, new, difference, percent = entry
    return (f"{arc_name(key)} {kind}[{point[0]},{point[1]}]: {value:.5f} -> {new:.5f} ns "
            f"({difference:+.2f} ps, {percent:.2f}%)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", nargs=3, action="append", required=True, metavar=("NAME", "COMMITTED", "MEASURED"),
                        help="a release's committed model folder and the folder of the models to hold against it")
    parser.add_argument("--tolerance-ps", type=float, default=0.5)
    parser.add_argument("--tolerance-pct", type=float, default=1.0)
    parser.add_argument("--worst", type=int, default=3, help="arcs listed for each model")
    options = parser.parse_args()

    rows = []
    failed = False
    try:
        for name, committed, measured in options.release:
            models = []
            for model in Path(committed).glob("*.lib"):
                match = MODEL_NAME.match(model.name)
                if not match:
                    raise ModelError(f"{model}: no corner in the name")
                corner = match["corner"].split("_")[0]
                models.append(("shift" if match["shift"] else "func", CORNERS.index(corner), corner, model))
            if not models:
                raise ModelError(f"{committed} holds no models")
            for mode, _, corner, model in sorted(models):
                result = compare(model, Path(measured) / model.name, options.tolerance_ps, options.tolerance_pct)
                largest = result["largest"]
                over = sorted(result["over"].values(), key=lambda entry: -entry[0])
                failed = failed or bool(over)
                rows.append((name, corner, mode, largest[6], largest[7], len(over), result["arcs"]))
                print(f"release {name} {corner} {mode}: {result['arcs']} arcs, {result['tables']} tables "
                      f"({result['reindexed']} on other index points), {result['entries']} entries")
                print(f"  largest difference {largest[6]:+.2f} ps ({largest[7]:.2f}%), on {describe(largest)}")
                print(f"  pin capacitance differs by up to {result['capacitance'][0]:.2f} fF"
                      + (f" ({result['capacitance'][1]})" if result["capacitance"][1] else ""))
                print(f"  {len(over)} arcs over tolerance")
                for entry in over[:options.worst]:
                    print(f"    {describe(entry)}")
    except ModelError as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    print()
    print(f"tolerance: {options.tolerance_pct}% or {options.tolerance_ps} ps, whichever is larger")
    print(f"{'release':8} {'corner':6} {'mode':5} {'largest ps':>10} {'its %':>6} {'arcs over':>9} {'arcs':>5}")
    for name, corner, mode, largest, percent, over, arcs in rows:
        print(f"{name:8} {corner:6} {mode:5} {largest:+10.2f} {percent:6.2f} {over:9d} {arcs:5d}")
    print(f"{sum(row[5] for row in rows)} arcs over tolerance in {len(rows)} models")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
