#!/usr/bin/env python3
"""Spare-cell clusters: the plan that places them and the check of the layout.

plan   picks cluster sites on a routed layout so that every logic cell lies
       within reach of one, and writes the Tcl that the spare stage sources.
check  measures each cluster's mix and the reach of the complete clusters on a
       layout, and fails on a missing cell, an input off its tie net, a tie
       over its fanout, or a logic cell out of reach.
"""

import argparse
import math
import re
import sys

import numpy as np

# Cluster contents, as the specification's section on spare cells gives them
MIX = [
    ("inv", "sg13g2_inv_2", 2),
    ("nand2", "sg13g2_nand2_1", 2),
    ("nor2", "sg13g2_nor2_1", 2),
    ("a21oi", "sg13g2_a21oi_1", 1),
    ("o21ai", "sg13g2_o21ai_1", 1),
    ("mux2", "sg13g2_mux2_1", 2),
    ("xor2", "sg13g2_xor2_1", 1),
    ("xnor2", "sg13g2_xnor2_1", 1),
    ("buf", "sg13g2_buf_4", 1),
    ("buf", "sg13g2_buf_2", 1),
    ("dly", "sg13g2_dlygate4sd3_1", 1),
    ("flop", "sg13g2_sdfrbpq_1", 2),
    ("diode", "sg13g2_antennanp", 1),
]
TIE_LOW = "sg13g2_tielo"
TIE_HIGH = "sg13g2_tiehi"
TIE_FANOUT = 8
SITE_UM = 0.48
REACH_UM = 200.0
FILL_PREFIX = "sg13g2_fill_"
MACRO_PREFIX = "RM_IHPSG13_"
NAME = re.compile(r"spare_c(\d+)_([a-z0-9]+)_(\d+)$")


def read_lef(path):
    """Size in um and signal pins with their direction, for each cell."""
    cells = {}
    master = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = words[1]
            cells[master] = {"size": None, "inputs": [], "outputs": []}
        elif master and words[0] == "SIZE":
            cells[master]["size"] = (float(words[1]), float(words[3]))
        elif master and words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
        elif pin and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin and words[0] == "USE":
            pin["use"] = words[1]
        elif pin and words[:2] == ["END", pin["name"]]:
            if pin["use"] not in ("POWER", "GROUND"):
                key = "outputs" if pin["direction"] == "OUTPUT" else "inputs"
                cells[master][key].append(pin["name"])
            pin = None
        elif master and words[:2] == ["END", master]:
            master = None
    return cells


def read_def(path):
    """Units, die, rows, placed components and the pins of each net."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = [(int(m.group(1)), int(m.group(2)), int(m.group(3)), int(m.group(4)))
            for m in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SystemExit("FAIL the DEF has no COMPONENTS section")
    components = {}
    for entry in section.group(1).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not match:
            raise SystemExit(f"FAIL unplaced or unread component: {entry[:80]}")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        components[name] = (match.group(2), int(match.group(4)), int(match.group(5)))
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise SystemExit("FAIL the DEF has no NETS section")
    for entry in section.group(1).split(";"):
        head = entry.split("+")[0]
        match = re.match(r"\s*- (\S+)", head)
        if not match:
            continue
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        pins = [(re.sub(r"\\(.)", r"\1", cell), pin) for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[name] = pins
    return units, die, rows, components, nets


def cell_centers(components, cells, units, keep):
    names, points = [], []
    for name, (master, x, y) in components.items():
        if not keep(name, master):
            continue
        width, height = cells[master]["size"]
        names.append(name)
        points.append((x / units + width / 2, y / units + height / 2))
    return names, np.array(points)


def is_logic(name, master):
    return not (master.startswith(FILL_PREFIX) or master.startswith(MACRO_PREFIX) or name.startswith("spare_"))


def cluster_area(cells):
    area = sum(count * cells[master]["size"][0] * cells[master]["size"][1] for _, master, count in MIX)
    inputs = sum(count * len(cells[master]["inputs"]) for _, master, count in MIX)
    ties = -(-inputs // TIE_FANOUT)
    tie_area = (ties * cells[TIE_LOW]["size"][0] + cells[TIE_HIGH]["size"][0]) * cells[TIE_LOW]["size"][1]
    return area + tie_area, inputs, ties


# Plan
# Free row length is counted in bins, fill cells as free, so that each site
# chosen has room for a compact cluster near it.
def free_map(rows, components, cells, units, die, bin_um):
    columns = int((die[2] - die[0]) / units / bin_um) + 1
    lines = int((die[3] - die[1]) / units / bin_um) + 1
    free = np.zeros((lines, columns))
    height = None
    for x, y, count, step in rows:
        for site in range(count):
            sx = (x + site * step) / units
            free[int((y / units) / bin_um), int(sx / bin_um)] += step / units
        height = height or cells[TIE_LOW]["size"][1]
    for name, (master, x, y) in components.items():
        if master.startswith(FILL_PREFIX) or master.startswith(MACRO_PREFIX):
            continue
        width = cells[master]["size"][0]
        free[int((y / units) / bin_um), int((x / units) / bin_um)] -= width
    return np.clip(free, 0, None) * height


def row_gaps(rows, components, cells, units):
    """Free spans of each row, fill counted as free, in um: (start, end, y)."""
    taken = {}
    for name, (master, x, y) in components.items():
        if master.startswith(FILL_PREFIX) or master.startswith(MACRO_PREFIX):
            continue
        taken.setdefault(y, []).append((x, x + int(round(cells[master]["size"][0] * units))))
    gaps = []
    for x, y, count, step in rows:
        start, end = x, x + count * step
        for left, right in sorted(taken.get(y, [])):
            if right <= start or left >= end:
                continue
            if left > start:
                gaps.append((start / units, left / units, y / units))
            start = max(start, right)
        if end > start:
            gaps.append((start / units, end / units, y / units))
    return gaps


def plan(arguments):
    cells = read_lef(arguments.lef)
    units, die, rows, components, _ = read_def(arguments.def_file)
    area, inputs, ties = cluster_area(cells)
    names, logic = cell_centers(components, cells, units, is_logic)
    bin_um = arguments.bin
    free = free_map(rows, components, cells, units, die, bin_um)

    # Candidate sites: bins whose window has room for the cluster several times over
    window = int(arguments.window / bin_um)
    padded = np.pad(free, window)
    summed = padded.cumsum(0).cumsum(1)
    summed = np.pad(summed, ((1, 0), (1, 0)))
    size = 2 * window + 1
    room = summed[size:, size:] - summed[:-size, size:] - summed[size:, :-size] + summed[:-size, :-size]
    allowed = room >= arguments.room * area

    # Flops are the widest spares, so each site also needs two whole gaps for them near it
    flop_width = max(cells[master]["size"][0] for _, master, _ in MIX)
    flops = sum(count for kind, _, count in MIX if kind == "flop")
    gaps = [list(gap) for gap in row_gaps(rows, components, cells, units) if gap[1] - gap[0] >= flop_width]
    slots = np.zeros(free.shape)
    for start, end, y in gaps:
        slots[int(y / bin_um), int((start + end) / 2 / bin_um)] += int((end - start) // flop_width)
    padded = np.pad(slots, window).cumsum(0).cumsum(1)
    padded = np.pad(padded, ((1, 0), (1, 0)))
    near = padded[size:, size:] - padded[:-size, size:] - padded[size:, :-size] + padded[:-size, :-size]
    allowed &= near >= flops
    if not allowed.any():
        raise SystemExit("FAIL no site has room for a cluster")

    # Greedy cover of the logic cells at the planning radius, counted in bins
    reach = int(arguments.radius / bin_um)
    offsets = np.arange(-reach, reach + 1)
    kernel = (np.abs(offsets)[:, None] + np.abs(offsets)[None, :] <= reach - 1).astype(float)
    shape = (free.shape[0] + 2 * reach, free.shape[1] + 2 * reach)
    kernel_fft = np.fft.rfft2(kernel, shape)
    uncovered = np.ones(len(logic), dtype=bool)
    chosen = []
    while uncovered.any():
        counts = np.zeros(free.shape)
        np.add.at(counts, ((logic[uncovered, 1] / bin_um).astype(int), (logic[uncovered, 0] / bin_um).astype(int)), 1)
        cover = np.fft.irfft2(np.fft.rfft2(counts, shape) * kernel_fft, shape)[reach:-reach, reach:-reach]
        cover = np.where(allowed, np.round(cover), -1) + room / (room.max() + 1)
        line, column = np.unravel_index(np.argmax(cover), cover.shape)
        x, y = (column + 0.5) * bin_um, (line + 0.5) * bin_um
        covered = np.abs(logic[:, 0] - x) + np.abs(logic[:, 1] - y) <= arguments.radius
        if not (covered & uncovered).any():
            far = np.nonzero(uncovered)[0][:5]
            raise SystemExit("FAIL no site reaches " + ", ".join(names[i] for i in far))
        uncovered &= ~covered
        chosen.append((x, y))

    # With --prune, a cluster whose cells all lie within reach of the others goes,
    # the last chosen first, since greedy picks leave such clusters behind.
    if arguments.prune:
        masks = [np.abs(logic[:, 0] - x) + np.abs(logic[:, 1] - y) <= arguments.radius for x, y in chosen]
        counts = np.sum(masks, axis=0)
        for index in reversed(range(len(chosen))):
            if np.all(counts[masks[index]] >= 2):
                counts -= masks[index]
                chosen[index] = None
        chosen = [point for point in chosen if point is not None]
    chosen.sort(key=lambda point: (round(point[1]), point[0]))

    lines = ["# Spare-cell clusters, written by scripts/spares.py plan; do not edit",
             f"# {len(chosen)} clusters of {sum(c for _, _, c in MIX)} spare cells and {ties + 1} tie cells"]
    for number, (x, y) in enumerate(chosen):
        prefix = f"spare_c{number:02d}"
        lines.append(f"spare_cluster {prefix} {int(x * units)} {int(y * units)}")
        members = []
        for kind, master, count in MIX:
            for k in range(count):
                index = sum(1 for name, _ in members if name.startswith(f"{prefix}_{kind}_"))
                members.append((f"{prefix}_{kind}_{index}", master))
        for name, master in members:
            if cells[master]["size"][0] < flop_width:
                lines.append(f"spare_cell {name} {master}")
                continue
            best = None
            for index, (start, end, row) in enumerate(gaps):
                if end - start < flop_width:
                    continue
                place = min(max(x - flop_width / 2, start), end - flop_width)
                place = start + math.floor(round((place - start) / SITE_UM, 6)) * SITE_UM
                cost = abs(place + flop_width / 2 - x) + abs(row - y)
                if best is None or cost < best[0]:
                    best = (cost, index, place)
            _, index, place = best
            start, end, row = gaps.pop(index)
            gaps += [[start, place, row], [place + flop_width, end, row]]
            lines.append(f"spare_cell {name} {master} {int(round(place * units))} {int(round(row * units))}")
        lines.append(f"spare_cell {prefix}_tiehi_0 {TIE_HIGH}")
        pins = [(name, pin) for name, master in members for pin in cells[master]["inputs"]]
        for tie in range(ties):
            group = pins[tie * TIE_FANOUT:(tie + 1) * TIE_FANOUT]
            lines.append(f"spare_cell {prefix}_tielo_{tie} {TIE_LOW}")
            lines.append(f"spare_tie {prefix}_lo_{tie} {prefix}_tielo_{tie} "
                         + " ".join(f"{{{name} {pin}}}" for name, pin in group))
    with open(arguments.output, "w") as file:
        file.write("\n".join(lines) + "\n")

    cell_count = len(chosen) * (sum(c for _, _, c in MIX) + ties + 1)
    placed = sum(cells[m]["size"][0] * cells[m]["size"][1] for n, (m, _, _) in components.items() if is_logic(n, m))
    summary = [
        f"clusters {len(chosen)}",
        f"cells per cluster {sum(c for _, _, c in MIX)} spares, {ties} tielo, 1 tiehi",
        f"cells added {cell_count}",
        f"tie nets added {len(chosen) * ties}",
        f"spare inputs per cluster {inputs}",
        f"cluster area {area:.1f} um2",
        f"spare area {len(chosen) * area:.1f} um2, {100 * len(chosen) * area / placed:.2f}% of {placed:.0f} um2 placed",
        f"planning radius {arguments.radius:.0f} um",
    ]
    with open(arguments.summary, "w") as file:
        file.write("\n".join(summary) + "\n")
    print("\n".join("plan: " + line for line in summary))
    if 100 * len(chosen) * area / placed > 3.0:
        raise SystemExit(f"FAIL the plan's spare area is {100 * len(chosen) * area / placed:.2f}% of the placed "
                         f"logic, over the 3% that the check allows; plan at another radius")


# Check
def check(arguments):
    cells = read_lef(arguments.lef)
    units, _, _, components, nets = read_def(arguments.def_file)
    failures = []
    clusters = {}
    for name, (master, x, y) in components.items():
        if not name.startswith("spare_"):
            continue
        match = NAME.match(name)
        if not match:
            failures.append(f"name {name} does not follow spare_cNN_KIND_K")
            continue
        clusters.setdefault(match.group(1), []).append((match.group(2), master, name))
    if not clusters:
        failures.append("no spare cell in the layout")
    if arguments.plan:
        planned = re.findall(r"^spare_cluster spare_c(\d+) ", open(arguments.plan).read(), re.M)
        if not planned:
            failures.append(f"the plan {arguments.plan} names no cluster")
        for number in planned:
            if number not in clusters:
                failures.append(f"cluster c{number} of the plan is missing")

    # Pins of spares and the tie nets
    pin_net = {}
    for net, pins in nets.items():
        for cell, pin in pins:
            pin_net[(cell, pin)] = net
    _, inputs, ties = cluster_area(cells)
    wanted = {}
    for kind, master, count in MIX:
        wanted[(kind, master)] = wanted.get((kind, master), 0) + count
    wanted[("tielo", TIE_LOW)] = ties
    wanted[("tiehi", TIE_HIGH)] = 1

    complete = []
    for number, members in sorted(clusters.items()):
        found = {}
        for kind, master, _ in members:
            found[(kind, master)] = found.get((kind, master), 0) + 1
        short = [f"{kind} {master} {found.get((kind, master), 0)}/{count}"
                 for (kind, master), count in wanted.items() if found.get((kind, master), 0) < count]
        extra = [f"{kind} {master}" for kind, master in found if (kind, master) not in wanted]
        if short or extra:
            failures.append(f"cluster c{number} mix: short of {', '.join(short) or 'nothing'}"
                            + (f"; unexpected {', '.join(extra)}" if extra else ""))
        tie_nets = {}
        for kind, master, name in members:
            if kind in ("tielo", "tiehi"):
                continue
            for pin in cells[master]["inputs"]:
                net = pin_net.get((name, pin))
                drivers = [cell for cell, port in nets.get(net, []) if cell.startswith(f"spare_c{number}_tie")]
                if net is None or len(drivers) != 1:
                    failures.append(f"{name}/{pin} is not on a tie net of cluster c{number}")
                else:
                    tie_nets.setdefault(net, 0)
                    tie_nets[net] += 1
            for pin in cells[master]["outputs"]:
                if (name, pin) in pin_net:
                    failures.append(f"{name}/{pin} drives {pin_net[(name, pin)]}; a spare output stays open")
        for net, loads in tie_nets.items():
            if loads > TIE_FANOUT:
                failures.append(f"tie net {net} has {loads} loads, more than {TIE_FANOUT}")
        if not short:
            points = np.array([(components[n][1] / units + cells[m]["size"][0] / 2,
                                components[n][2] / units + cells[m]["size"][1] / 2) for _, m, n in members])
            complete.append((number, points))

    # Reach: from a logic cell to the farthest member of its nearest complete cluster
    names, logic = cell_centers(components, cells, units, is_logic)
    reach = np.full(len(logic), np.inf)
    spread = 0.0
    for _, points in complete:
        far = np.zeros(len(logic))
        for x, y in points:
            far = np.maximum(far, np.abs(logic[:, 0] - x) + np.abs(logic[:, 1] - y))
        reach = np.minimum(reach, far)
        box = points.max(axis=0) - points.min(axis=0)
        spread = max(spread, box.sum())
    worst = int(np.argmax(reach)) if len(logic) else None
    out = np.count_nonzero(reach > REACH_UM)
    if out:
        failures.append(f"{out} logic cells lie farther than {REACH_UM:.0f} um from a complete cluster "
                        f"(worst {names[worst]} at {reach[worst]:.1f} um)")

    spare_area = sum(cells[m]["size"][0] * cells[m]["size"][1] for n, (m, _, _) in components.items()
                     if n.startswith("spare_"))
    placed = sum(cells[m]["size"][0] * cells[m]["size"][1] for n, (m, _, _) in components.items() if is_logic(n, m))
    lines = [
        f"clusters {len(clusters)}, complete {len(complete)}",
        f"spare cells {sum(len(m) for m in clusters.values())}",
        f"spare area {spare_area:.1f} um2, {100 * spare_area / placed:.2f}% of {placed:.0f} um2 of logic cells",
        f"logic cells {len(logic)}, worst reach {reach[worst]:.1f} um" if worst is not None else "logic cells 0",
        f"widest cluster {spread:.1f} um (width plus height of its cells' centres)",
    ]
    for line in lines:
        print("spares: " + line)
    if arguments.summary:
        with open(arguments.summary, "w") as file:
            file.write("\n".join(lines + [f"FAIL {f}" for f in failures]) + "\n")
    if not (1.0 <= 100 * spare_area / placed <= 3.0):
        failures.append(f"spare area is {100 * spare_area / placed:.2f}% of the logic cells, outside 1% to 3%")
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        sys.exit(1)
    print("PASS spare clusters")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    planner = commands.add_parser("plan")
    planner.add_argument("def_file")
    planner.add_argument("--lef", required=True)
    planner.add_argument("--output", required=True)
    planner.add_argument("--summary", required=True)
    planner.add_argument("--radius", type=float, default=170.0)
    planner.add_argument("--bin", type=float, default=10.0)
    planner.add_argument("--prune", action="store_true", help="drop clusters that the others cover")
    planner.add_argument("--window", type=float, default=20.0)
    planner.add_argument("--room", type=float, default=3.0)
    checker = commands.add_parser("check")
    checker.add_argument("def_file")
    checker.add_argument("--lef", required=True)
    checker.add_argument("--summary")
    checker.add_argument("--plan")
    arguments = parser.parse_args()
    plan(arguments) if arguments.command == "plan" else check(arguments)


if __name__ == "__main__":
    main()
