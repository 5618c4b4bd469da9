#!/usr/bin/env python3
"""Where each unit's cells sit in a placed or routed layout, against the macros that it serves."""

import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import ROOT, read_def, read_kit, read_settings  # noqa: E402

# Units by instance name
# Synthesis flattens the design, but registers, clock gates and macros keep
# their hierarchical names. Every other cell is given to a unit through its
# connections below.
UNITS = [
    (re.compile(r"^u_dwell_buffer\.(?:g_bank\[(\d)\]|u_dwell_bank(\d))\."), "dwell bank {}"),
    (re.compile(r"^u_map_bank(\d)\."), "map bank {}"),
    (re.compile(r"^u_([a-z_]+?)\."), "{}"),
]
INFRASTRUCTURE = [
    (re.compile(r"^scan_en_|^lockup_"), "scan"),
    (re.compile(r"^(clkbuf|clkload|cts|hclk_balance)_|_routed$"), "clock tree"),
]
SERVES = {
    "dwell bank {}": "u_dwell_buffer.u_dwell_bank{}.u_macro",
    "map bank {}": "u_map_bank{}.u_sram.u_macro",
}
FILL = re.compile(r"^sg13g2_(fill|decap)_")
SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|dll|dlh|slgcp|lgcp)")


def unit_of(name):
    for pattern, label in INFRASTRUCTURE:
        if pattern.search(name):
            return label
    for pattern, label in UNITS:
        found = pattern.match(name)
        if found:
            return label.format(next(group for group in found.groups() if group is not None))
    return None


def assign(design, masters):
    """Unit of every placed standard cell: by name, else by the named cells that its fanout reaches,
    else by those that its fanin comes from. A cell whose cone reaches several units is 'shared'."""
    components = design["components"]
    drivers = {}
    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN" or instance not in components:
                continue
            direction = masters[components[instance]["master"]]["pins"].get(pin, ("INPUT", "SIGNAL"))[0]
            if direction == "OUTPUT":
                drivers[net] = instance
            else:
                loads[net].append(instance)
    fanout = defaultdict(set)
    fanin = defaultdict(set)
    for net, driver in drivers.items():
        for load in loads[net]:
            fanout[driver].add(load)
            fanin[load].add(driver)

    named = {}
    for name, component in components.items():
        master = component["master"]
        if FILL.match(master) or masters[master]["block"]:
            continue
        unit = unit_of(name)
        if unit is not None:
            named[name] = unit

    def cone(start, edges):
        seen = {start}
        stack = [start]
        found = set()
        while stack:
            for other in edges[stack.pop()]:
                if other in seen:
                    continue
                seen.add(other)
                if other in named:
                    found.add(named[other])
                elif not SEQUENTIAL.match(components[other]["master"]) and not masters[components[other]["master"]]["block"]:
                    stack.append(other)
        return found

    units = dict(named)
    for name, component in components.items():
        master = component["master"]
        if name in units or FILL.match(master) or masters[master]["block"] or component["x"] is None:
            continue
        reached = cone(name, fanout)
        if len(reached) != 1:
            reached = cone(name, fanin) if not reached else reached
        units[name] = next(iter(reached)) if len(reached) == 1 else "shared"
    return units


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, max(0, round(share * (len(ordered) - 1))))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--settings", default=str(ROOT / "flow/seaboard_gmp/setup.tcl"))
    parser.add_argument("--rst", help="also write the table as reStructuredText to this file")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    kit = read_kit(settings)
    masters = kit["masters"]
    design = read_def(args.def_file)
    components = design["components"]
    units = assign(design, masters)

    places = defaultdict(list)
    for name, unit in units.items():
        component = components[name]
        master = masters[component["master"]]
        places[unit].append((component["x"] + master["width"] / 2, component["y"] + master["height"] / 2))

    rows = []
    for unit in sorted(places, key=lambda u: (u in ("shared", "scan", "clock tree"), u)):
        xs = [p[0] for p in places[unit]]
        ys = [p[1] for p in places[unit]]
        row = [unit, f"{len(xs):,}", f"{statistics.fmean(xs):.0f}, {statistics.fmean(ys):.0f}",
               f"{percentile(xs, 0.05):.0f} to {percentile(xs, 0.95):.0f}",
               f"{percentile(ys, 0.05):.0f} to {percentile(ys, 0.95):.0f}", "", ""]
        macro_pattern = next((macro for label, macro in SERVES.items()
                              if re.fullmatch(label.replace("{}", r"\d"), unit)), None)
        if macro_pattern:
            index = unit.split()[-1]
            macro = components[macro_pattern.format(index)]
            width = masters[macro["master"]]["width"]
            centre = macro["x"] + width / 2
            row[5] = f"{macro['x']:.0f} to {macro['x'] + width:.0f}"
            row[6] = f"{statistics.fmean(xs) - centre:+.0f}"
        rows.append(row)

    head = ["Unit", "Cells", "Centroid x, y (um)", "x, 5% to 95% (um)", "y, 5% to 95% (um)",
            "Macro x span (um)", "Centroid x from macro centre (um)"]
    counts = Counter(units.values())
    print(f"units: {len(units):,} cells, {counts['shared']:,} shared between units")
    widths = [max(len(str(r[i])) for r in rows + [head]) for i in range(len(head))]
    for row in [head] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    if args.rst:
        lines = [f".. Generated by scripts/unit_placement.py from {args.def_file}", "",
                 ".. list-table::", "   :header-rows: 1", ""]
        for row in [head] + rows:
            lines.append(f"   * - {row[0]}")
            lines += [f"     - {cell}" for cell in row[1:]]
        Path(args.rst).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
