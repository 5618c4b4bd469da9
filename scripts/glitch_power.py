#!/usr/bin/env python3
"""Full-load cell power of routed layouts from a timed and a zero-delay run of one steady-state window."""

import argparse
import concurrent.futures
import json
import re
import resource
import shlex
import sys
import time
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_def, read_kit, read_settings  # noqa: E402
from power_loads import (BENCH, CORNERS, DUT, EXTRACTION, ROOT, SCALED_EXTRACTION, StepFailed,  # noqa: E402
                         annotated_share, kit_paths, run, saif_name, simulation_netlist, tail)
from unit_placement import assign  # noqa: E402

# Window
# On release 1.3 dwell 2's samples arrive in cycles 4201 to 6248 of the
# workload run. The read of dwell 1 starts with the first of them and reaches
# the map banks within 101 cycles, and tile 0 drains only after dwell 2's
# read, so these cycles have the back end full and no tile end. The probe
# checks that again in every run.
FIRST_CYCLE = 4352
CYCLES = 1792
# The window opens and closes 10 ps before a rising edge of proc_clk, where a
# zero-delay run is quiet and a timed run has only the latest arrivals of the
# previous cycle in flight.
LEAD_PS = 10
# The timed run counts on 3 ns past the window's end. That covers the hclk
# tree (under 2 ns) and the proc_clk paths that settle after the next edge
# (under 1 ns at the slow corner).
TAIL_PS = 3000
# The bench drives its proc_clk inputs a fifth of a period after each rising edge
DRIVE_SHARE = 0.2

CORNER = "slow"
PROBE = ROOT / "tests" / "power" / "glitch_window.sv"
SCOPE = "power_tb/bench/dut"
RUN_LIMIT_S = {"window": 900, "zero": 900, "timed": 3600, "drain": 5400}
RUNS = ("zero", "timed")
# A timed run clocks the block ahead of the bench by the latency of the
# registers that the port budgets count from (tests/power/glitch_window.sv)
CLOCKS = ("proc_clk", "hclk")
LABELS = {"zero": "zero-delay", "timed": "timed"}


class Layout:
    def __init__(self, name, files):
        self.name = name
        self.netlist = files["netlist"]
        self.shown = files["netlist as given"]
        self.def_file = files["def"]
        self.sdc = files["sdc"]
        self.spef = files.get("spef")
        self.period_ns = None
        self.folder = None
        self.design = None
        self.copy = None
        self.activity = {}
        self.window = {}
        self.latency = {}
        self.seconds = {}


def parse_layouts(items):
    layouts = []
    for item in items:
        name, *pairs = item
        files = {}
        for pair in pairs:
            key, _, value = pair.partition("=")
            if key not in ("netlist", "def", "sdc", "spef") or not value:
                raise StepFailed(f"--layout {name}: {pair} is not netlist=, def=, sdc= or spef= with a file")
            path = Path(value)
            if not path.is_file():
                raise StepFailed(f"--layout {name}: missing {key} file {path}")
            files[key] = path.resolve()
            files[f"{key} as given"] = path
        for key in ("netlist", "def", "sdc"):
            if key not in files:
                raise StepFailed(f"--layout {name}: no {key}= file")
        layouts.append(Layout(name, files))
    names = [layout.name for layout in layouts]
    if len(set(names)) != len(names) or any(not re.fullmatch(r"[\w.+-]+", name) for name in names):
        raise StepFailed(f"layout names must differ and be plain words: {' '.join(names)}")
    return layouts


def clock_period(sdc):
    found = re.search(r"^create_clock\s+-name\s+proc_clk\s+-period\s+([0-9.]+)", sdc.read_text(), re.M)
    if not found:
        raise StepFailed(f"{sdc} has no proc_clk clock")
    return found.group(1)


# Layout tool sessions

DESIGN = """\
set_thread_count {threads}
read_lef {tech_lef}
read_lef {cell_lef}
{macro_lefs}
read_liberty {cell_lib}
{macro_libs}
read_def {def_file}

set ::clock_tree_built 1
read_sdc {sdc}
"""

DELAYS = """\
# Parasitics
{parasitics}

write_sdf {sdf}

# Latency of the port budgets' reference registers, without derates as in the SDF file
unset_timing_derate
foreach clock {{proc_clk hclk}} {{
    set pin [lindex [at_mean_arrival $clock] 3]
    with_output_to_variable text {{report_arrival -digits 4 $pin}}
    set pattern [format {{\\(%s \\^\\) r [0-9.-]+:([0-9.-]+)}} $clock]
    if {{[regexp $pattern $text - late]}} {{
        puts "delays: latency $clock [get_full_name $pin] $late"
    }}
}}
puts "delays: done"
"""

POWER = """\
# Nodes of a net that shares its name with an instance read as unknown pins
suppress_message STA 1652
read_spef {spef}

{runs}"""

RUN_POWER = """\
read_saif -scope {scope} {activity}
report_activity_annotation > {annotation}
report_power -format json -digits 6 > {report}
report_power -instances [get_cells *] -format json -digits 6 > {cells}
puts "power: {run} done"
"""


def design_script(kit, args, layout):
    views = kit[CORNER]
    return DESIGN.format(
        threads=args.threads, tech_lef=kit["tech_lef"], cell_lef=kit["cell_lef"],
        macro_lefs="\n".join(f"read_lef {path}" for path in kit["macro_lefs"]), cell_lib=views["cell_lib"],
        macro_libs="\n".join(f"read_liberty {path}" for path in views["macro_libs"]),
        def_file=layout.def_file, sdc=layout.sdc)


def layout_session(args, script, folder, name):
    (folder / f"{name}.tcl").write_text(script)
    log = folder / f"{name}.log"
    status = run([*shlex.split(args.layout_tool), str(folder / f"{name}.tcl")], log, timeout=1800)
    text = log.read_text(errors="replace")
    errors = re.findall(r"^\[ERROR .*$|^Error: .*$", text, re.M)
    if status != 0 or errors:
        raise StepFailed(f"the {name} session failed (status {status}); see {log}\n"
                         + ("\n".join(errors[:5]) or tail(log)))


def write_delays(kit, args, layout):
    """Slow-corner parasitics and the SDF file of the timed run, from one extraction."""
    folder = layout.folder
    layout.slow_spef = folder / "slow.spef"
    layout.sdf = folder / "slow.sdf"
    layout.sdf.unlink(missing_ok=True)
    capacitance = CORNERS[CORNER]["capacitance"]
    if layout.spef:
        layout.slow_spef = layout.spef
        parasitics = f"read_spef {layout.spef}"
    elif capacitance == 1.0:
        parasitics = EXTRACTION.format(corner=CORNER, rules=kit["rules"], spef=layout.slow_spef)
    else:
        parasitics = SCALED_EXTRACTION.format(corner=CORNER, rules=kit["rules"], nominal=folder / "nominal.spef",
                                              spef=layout.slow_spef, capacitance=capacitance)
    start = time.time()
    layout_session(args, design_script(kit, args, layout) + DELAYS.format(parasitics=parasitics, sdf=layout.sdf),
                   folder, "delays")
    if not layout.sdf.is_file():
        raise StepFailed(f"{layout.name}: no SDF file was written; see {folder / 'delays.log'}")
    text = (folder / "delays.log").read_text(errors="replace")
    for clock in CLOCKS:
        found = re.search(rf"^delays: latency {clock} (\S+) (-?[0-9.]+)$", text, re.M)
        if not found:
            raise StepFailed(f"{layout.name}: no latency of {clock}'s reference register; see {folder / 'delays.log'}")
        layout.latency[clock] = (found.group(1), float(found.group(2)))
    layout.seconds["delays"] = time.time() - start


# Simulation

def simulation(args, kit, layout, kind, plusargs, activity=None, from_ps=None):
    command = shlex.split(args.simulate)
    if kind in ("timed", "drain"):
        command += shlex.split(args.timed.format(sdf=layout.sdf, scope=DUT))
    else:
        command += shlex.split(args.zero_delay)
    if activity:
        command += shlex.split(args.activity_options.format(activity=activity, scope=DUT, from_ps=from_ps))
    command += ["-DFUNCTIONAL"]
    for model in kit["cell_models"]:
        command += ["-v", str(model)]
    command += [*map(str, kit["macro_models"]), str(layout.copy), *BENCH, str(PROBE)]
    command += ["+test=workload", f"+period_ns={layout.period_ns}", f"+window_first={args.first_cycle}",
                f"+window_cycles={args.cycles}", f"+window_lead_ps={LEAD_PS}", *plusargs]
    return command


def simulate(args, kit, layout, kind, from_ps=None):
    """One run of the workload; kind is window, zero, timed or drain."""
    log = layout.folder / f"{kind}.log"
    activity = layout.folder / f"{kind}.saif" if kind in RUNS else None
    plusargs = []
    if kind in ("timed", "drain"):
        leads = {clock: round(layout.latency[clock][1] * 1000) for clock in CLOCKS}
        plusargs += [f"+{clock}_lead_ps={lead}" for clock, lead in leads.items()]
        if from_ps is not None:
            from_ps -= leads["proc_clk"]
    if from_ps is not None:
        plusargs.append(f"+window_from_ps={from_ps}")
    if kind == "timed":
        plusargs.append(f"+window_tail_ps={TAIL_PS}")
    if kind == "drain":
        plusargs.append("+window_run_on")
    if activity:
        activity.unlink(missing_ok=True)
    command = simulation(args, kit, layout, kind, plusargs, activity, from_ps)
    (layout.folder / f"{kind}.command").write_text(shlex.join(command) + "\n")

    start = time.time()
    status = run(command, log, timeout=RUN_LIMIT_S[kind])
    layout.seconds[kind] = time.time() - start
    text = log.read_text(errors="replace")
    for pattern in (r"^BENCH FAIL.*$", r"^WINDOW FAIL.*$"):
        failure = re.search(pattern, text, re.M)
        if failure:
            raise StepFailed(f"{layout.name}, {kind} run: {failure.group(0)}")
    if kind in ("timed", "drain") and not re.search(args.annotated, text, re.M):
        raise StepFailed(f"{layout.name}, {kind} run: the SDF file's delays were not all annotated; see {log}")
    start_line = re.search(r"^WINDOW start at (\d+) ps.*$", text, re.M)
    finished = re.search(r"^WINDOW PASS.*$", text, re.M)
    drained = re.search(r"^WINDOW tile 0 drained.*$", text, re.M)
    if status != 0 or not start_line or not finished or (kind == "drain" and not drained) \
            or (activity and not activity.is_file()):
        raise StepFailed(f"{layout.name}, {kind} run ended without a result (status {status}); see {log}\n"
                         + tail(log))
    if kind == "window":
        layout.window = {"from_ps": int(start_line.group(1)), "start": start_line.group(0),
                         "verdict": finished.group(0),
                         "dwells": re.findall(r"^WINDOW dwell .*$", text, re.M)}
    elif int(start_line.group(1)) != from_ps:
        raise StepFailed(f"{layout.name}, {kind} run: window start {start_line.group(1)} ps differs from "
                         f"{from_ps} ps")
    if kind == "drain":
        layout.window["drained"] = drained.group(0)
    if activity:
        layout.activity[kind] = activity


def simulate_layout(args, kit, layout):
    """The window run finds the window's start in time; the other three then run side by side."""
    simulate(args, kit, layout, "window")
    from_ps = layout.window["from_ps"]
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        runs = [pool.submit(simulate, args, kit, layout, kind, from_ps) for kind in ("zero", "timed", "drain")]
        for job in runs:
            job.result()


# Activity

def read_activity(path):
    """Duration and the entries of the design's nets in a SAIF file."""
    text = Path(path).read_text(errors="replace")
    duration = re.search(r"\(DURATION\s+(\d+)\s*\)", text)
    if not duration:
        raise StepFailed(f"{path} has no DURATION")
    tokens = re.findall(r"\(|\)|(?:\\.|[^\s()\\])+", text)
    path_wanted = SCOPE.split("/")
    nets = {}
    stack = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            keyword = tokens[position + 1] if position + 1 < len(tokens) else ""
            if keyword == "INSTANCE":
                stack.append(("INSTANCE", tokens[position + 2]))
                position += 3
                continue
            if keyword == "NET" and [name for kind, name in stack if kind == "INSTANCE"] == path_wanted:
                stack.append(("NET", None))
                position += 2
                continue
            if stack and stack[-1][0] == "NET" and keyword not in ("(", ")"):
                entry = {}
                inner = position + 2
                while tokens[inner] == "(":
                    close = tokens.index(")", inner)
                    if close - inner == 3:
                        entry[tokens[inner + 1]] = int(tokens[inner + 2])
                    inner = close + 1
                nets[re.sub(r"\\(.)", r"\1", keyword)] = entry
                position = inner + 1
                continue
            stack.append(("OTHER", keyword))
            position += 2
            continue
        if token == ")" and stack:
            stack.pop()
        position += 1
    if not nets:
        raise StepFailed(f"{path} names no net under {SCOPE}")
    return int(duration.group(1)), nets


def check_fit(layout, run_name, nets):
    wanted = {name for name, _ in layout.design.nets}
    missing = wanted - nets.keys()
    extra = nets.keys() - wanted
    if missing or extra:
        return [f"FAIL {layout.name}: the {LABELS[run_name]} activity lacks {len(missing):,} of the netlist's "
                f"{len(wanted):,} nets (such as {', '.join(sorted(missing)[:3]) or 'none'}) and names "
                f"{len(extra):,} others (such as {', '.join(sorted(extra)[:3]) or 'none'})"]
    return []


def check_toggles(layout, zero, timed):
    """Every net must switch at least as often in the timed run as with zero delay."""
    drive_ps = round(DRIVE_SHARE * float(layout.period_ns) * 1000.0)
    offenders = []
    excused = []
    for name, entry in zero.items():
        counted = timed[name].get("TC", 0)
        expected = entry.get("TC", 0)
        if counted >= expected:
            continue
        # A gate that meets a bench input and a flop output sees, with zero
        # delay, a pulse from the edge to the input's drive point. In the timed
        # run the flop switches after the input and no pulse forms.
        pulses = expected // 2
        pulse_time = min(entry.get("T0", 0), entry.get("T1", 0))
        if expected % 2 == 0 and entry.get("TX", 0) == 0 and abs(pulse_time - pulses * drive_ps) <= pulses:
            excused.append((name, expected, counted))
        else:
            offenders.append((name, expected, counted))
    lines = []
    listing = layout.folder / "toggles.txt"
    with open(listing, "w") as file:
        file.write("net zero-delay timed\n")
        for name, expected, counted in sorted(offenders + excused):
            file.write(f"{name} {expected} {counted}{' excused' if (name, expected, counted) in excused else ''}\n")
    if excused:
        lines.append(f"INFO {layout.name}: {len(excused)} nets switch less in the timed run, each in pulses of "
                     f"{drive_ps} ps with zero delay, from a clock edge to the bench's input drive point: "
                     + ", ".join(f"{name} ({expected} to {counted})" for name, expected, counted in excused[:6]))
    if offenders:
        lines.append(f"FAIL {layout.name}: {len(offenders):,} nets switch less often in the timed run than with "
                     f"zero delay; see {listing}")
    else:
        lines.append(f"PASS {layout.name}: no net switches less often in the timed run than with zero delay"
                     + (f", but for the {len(excused)} above" if excused else ""))
    for name, expected, counted in sorted(offenders, key=lambda item: item[2] - item[1])[:20]:
        lines.append(f"     {name}: {expected} with zero delay, {counted} timed")
    return lines


def write_pin_activity(layout, duration, nets, path):
    """Each cell pin and port takes its net's activity, in the form that read_saif matches to pins."""
    def entry(pin, net):
        values = nets[layout.design.nets[net][0]]
        return (f"({saif_name(pin)} (T0 {values.get('T0', 0)}) (T1 {values.get('T1', 0)}) "
                f"(TX {values.get('TX', 0)}) (TC {values.get('TC', 0)}))\n")

    with open(path, "w") as file:
        file.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(PROGRAM_NAME "glitch_power.py")\n'
                   f"(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION {duration})\n")
        file.write("(INSTANCE power_tb\n(INSTANCE bench\n(INSTANCE dut\n(NET\n")
        file.writelines(entry(port, net) for port, net in layout.design.ports)
        file.write(")\n")
        for instance, pins in layout.design.pins.items():
            if pins:
                file.write(f"(INSTANCE {instance}\n(NET\n")
                file.writelines(entry(pin, net) for pin, net in pins)
                file.write("))\n")
        file.write(")))\n)\n")


# Power

def measure(kit, args, layout, activities):
    folder = layout.folder
    runs = "\n".join(RUN_POWER.format(scope=SCOPE, activity=activities[name], run=name,
                                      annotation=folder / f"{name}.annotation.txt",
                                      report=folder / f"{name}.power.json", cells=folder / f"{name}.cells.json")
                     for name in RUNS)
    for name in RUNS:
        (folder / f"{name}.power.json").unlink(missing_ok=True)
        (folder / f"{name}.cells.json").unlink(missing_ok=True)
    start = time.time()
    layout_session(args, design_script(kit, args, layout) + POWER.format(spef=layout.slow_spef, runs=runs),
                   folder, "power")

    settings = read_settings(str(ROOT / "flow" / "seaboard_gmp" / "setup.tcl"))
    masters = read_kit(settings)["masters"]
    placed = read_def(layout.def_file)
    units = assign(placed, masters)
    macros = {name for name, component in placed["components"].items() if masters[component["master"]]["block"]}
    results = {}
    for name in RUNS:
        report = folder / f"{name}.power.json"
        cells = folder / f"{name}.cells.json"
        if not report.is_file() or not cells.is_file():
            raise StepFailed(f"{layout.name}: no power report of the {LABELS[name]} run; see {folder / 'power.log'}")
        groups = json.loads(report.read_text())
        total = groups["Total"]["total"]
        macro = groups["Macro"]["total"]
        pad = groups["Pad"]["total"]
        share = annotated_share(folder / f"{name}.annotation.txt")
        if share is None:
            raise StepFailed(f"{layout.name}: the activity annotation of the {LABELS[name]} run can't be read")
        by_unit = defaultdict(float)
        for cell in json.loads(cells.read_text()):
            instance = re.sub(r"\\(.)", r"\1", cell["name"])
            if instance in units:
                by_unit[units[instance]] += cell["total"] * 1e3
            elif instance not in macros:
                by_unit["fill and decap"] += cell["total"] * 1e3
        results[name] = {"total": total * 1e3, "cells": (total - macro - pad) * 1e3, "macros": macro * 1e3,
                         "annotated": share, "units": dict(by_unit)}
    layout.seconds["power"] = time.time() - start
    return results


# Report

def glitch_share(result):
    return (result["timed"]["cells"] - result["zero"]["cells"]) / result["timed"]["cells"]


def report_layout(layout, result, toggles):
    print(f"\n{layout.name}: {layout.shown}, proc_clk {layout.period_ns} ns")
    if layout.window:
        for line in layout.window["dwells"]:
            print(f"  {line}")
        print(f"  {layout.window['start']}\n  {layout.window['verdict']}\n  {layout.window['drained']}")
    if layout.latency:
        print("  timed runs clock the block ahead of the bench by "
              + ", ".join(f"{clock} {time:.3f} ns ({pin})" for clock, (pin, time) in layout.latency.items()))
    else:
        print(f"  activity taken from {layout.activity['timed']} and {layout.activity['zero']}")
    zero, timed = result["zero"], result["timed"]
    print(f"  transitions: {toggles['zero']:,} with zero delay, {toggles['timed']:,} timed "
          f"({toggles['timed'] / toggles['zero'] - 1:+.1%}); nets unknown for part of the window: "
          f"{toggles['zero_unknown']} with zero delay, {toggles['timed_unknown']} timed")
    print(f"  {'run':<12}{'total mW':>10}{'cells mW':>10}{'macros mW':>11}{'annotated':>11}")
    for name in RUNS:
        item = result[name]
        print(f"  {LABELS[name]:<12}{item['total']:>10.2f}{item['cells']:>10.2f}{item['macros']:>11.2f}"
              f"{item['annotated']:>10.1%}")
    print(f"  glitch share of cell power: {glitch_share(result):.1%} "
          f"({timed['cells'] - zero['cells']:.2f} of {timed['cells']:.2f} mW)")
    print(f"  {'unit':<22}{'zero-delay mW':>14}{'timed mW':>10}{'glitch':>8}")
    names = sorted(set(zero["units"]) | set(timed["units"]), key=lambda unit: -timed["units"].get(unit, 0.0))
    for unit in names:
        before = zero["units"].get(unit, 0.0)
        after = timed["units"].get(unit, 0.0)
        share = (after - before) / after if after > 0 else 0.0
        print(f"  {unit:<22}{before:>14.3f}{after:>10.3f}{share:>8.1%}")
    if layout.seconds:
        print("  run times: " + ", ".join(f"{name} {seconds:.0f} s" for name, seconds in layout.seconds.items()))


def compare(layouts, results):
    reference = layouts[0]
    lines = []
    for layout in layouts[1:]:
        for name in ("timed", "zero"):
            before = results[reference.name][name]["cells"]
            after = results[layout.name][name]["cells"]
            verdict = "PASS" if after < before else "FAIL"
            lines.append(f"{verdict} {LABELS[name]} cell power of {layout.name} below {reference.name}'s: "
                         f"{after:.2f} against {before:.2f} mW, saving {before - after:.2f} mW "
                         f"({(before - after) / before:.1%})")
        macros_before = results[reference.name]["timed"]["macros"]
        macros_after = results[layout.name]["timed"]["macros"]
        lines.append(f"INFO timed SRAM power of {layout.name}: {macros_after:.2f} against {macros_before:.2f} mW")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", action="append", nargs="+", required=True, metavar="NAME KEY=FILE",
                        help="a routed layout: a name, then netlist=, def=, sdc= and, if the slow corner's "
                             "parasitics are not to be extracted afresh, spef=; the first is the reference")
    parser.add_argument("--simulate", default="", help="simulator command to which options, sources and "
                                                       "plusargs are added")
    parser.add_argument("--zero-delay", default="", help="options of a zero-delay run")
    parser.add_argument("--timed", default="", help="options of a timed run, with fields {sdf} and {scope}")
    parser.add_argument("--activity-options", default="",
                        help="options that write the activity, with fields {activity}, {scope} and {from_ps}")
    parser.add_argument("--annotated", default="", help="line, as a regular expression, that a timed run's log "
                                                        "must hold when every delay was annotated")
    parser.add_argument("--layout-tool", default="",
                        help="command that runs a Tcl script in the place-and-route tool, to which the script is added")
    parser.add_argument("--first-cycle", default=FIRST_CYCLE, type=int, help="first cycle of the window")
    parser.add_argument("--cycles", default=CYCLES, type=int, help="cycles in the window")
    parser.add_argument("--threads", default=4, type=int, help="threads of each layout tool session")
    parser.add_argument("--timed-activity", action="append", default=[], metavar="NAME=FILE",
                        help="take this timed activity for a layout, which is then not simulated")
    parser.add_argument("--zero-activity", action="append", default=[], metavar="NAME=FILE",
                        help="take this zero-delay activity for a layout, which is then not simulated")
    parser.add_argument("--out", default=Path("build/glitch"), type=Path)
    args = parser.parse_args()

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()
    try:
        kit = kit_paths()
        if not args.layout_tool:
            raise StepFailed("no --layout-tool command for the delays and the power analysis")
        layouts = parse_layouts(args.layout)
        given = defaultdict(dict)
        for run_name, items in (("timed", args.timed_activity), ("zero", args.zero_activity)):
            for item in items:
                name, _, file = item.partition("=")
                if name not in [layout.name for layout in layouts] or not Path(file).is_file():
                    raise StepFailed(f"--{run_name}-activity {item}: not a layout's name and an existing file")
                given[name][run_name] = Path(file).resolve()
        for name, files in given.items():
            if len(files) != len(RUNS):
                raise StepFailed(f"layout {name} is given a timed or a zero-delay activity, but not both")
        simulated = [layout for layout in layouts if layout.name not in given]
        if simulated:
            fields = {"timed": ("{sdf}", "{scope}"), "activity_options": ("{activity}", "{scope}", "{from_ps}")}
            if not args.simulate or not args.annotated or not args.zero_delay:
                raise StepFailed("no --simulate, --zero-delay or --annotated for the runs")
            for option, names in fields.items():
                if not all(name in getattr(args, option) for name in names):
                    raise StepFailed(f"--{option.replace('_', '-')} needs the fields {', '.join(names)}")

        for layout in layouts:
            layout.period_ns = clock_period(layout.sdc)
            layout.folder = out / layout.name
            layout.folder.mkdir(exist_ok=True)
            layout.copy, renamed, layout.design = simulation_netlist(layout.netlist, layout.folder)
            layout.activity = dict(given.get(layout.name, {}))
            print(f"{layout.name}: {len(layout.design.nets):,} nets"
                  + (f", {renamed} wires renamed that shared an instance's name" if renamed else ""))
        print(f"window: cycles {args.first_cycle} to {args.first_cycle + args.cycles - 1} of the workload run, "
              f"from {LEAD_PS} ps before the first one's rising edge of proc_clk to {LEAD_PS} ps before the "
              f"edge after the last; the timed run counts {TAIL_PS} ps longer")
        print(f"delays: {CORNERS[CORNER]['label']}, written by the layout tool from "
              + ("the given SPEF files" if all(layout.spef for layout in layouts) else "the kit's extraction rules")
              + ", with the same simulator options for every layout")

        with concurrent.futures.ThreadPoolExecutor(max_workers=len(layouts)) as pool:
            for job in [pool.submit(write_delays, kit, args, layout) for layout in layouts]:
                job.result()
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, len(simulated))) as pool:
            for job in [pool.submit(simulate_layout, args, kit, layout) for layout in simulated]:
                job.result()

        lines = []
        toggles = {}
        pin_activity = {}
        for layout in layouts:
            activity = {}
            for name in RUNS:
                duration, nets = read_activity(layout.activity[name])
                activity[name] = (duration, nets)
                lines += check_fit(layout, name, nets)
            if any(line.startswith(f"FAIL {layout.name}:") for line in lines):
                continue
            lines += check_toggles(layout, activity["zero"][1], activity["timed"][1])
            toggles[layout.name] = {name: sum(entry.get("TC", 0) for entry in activity[name][1].values())
                                    for name in RUNS}
            # A change through an unknown state is not counted as a transition
            for name in RUNS:
                duration, nets = activity[name]
                toggles[layout.name][f"{name}_unknown"] = sum(1 for entry in nets.values()
                                                              if 0 < entry.get("TX", 0) < duration)
            pin_activity[layout.name] = {}
            for name in RUNS:
                path = layout.folder / f"{name}.pins.saif"
                write_pin_activity(layout, *activity[name], path)
                pin_activity[layout.name][name] = path
        if any(line.startswith("FAIL") for line in lines):
            print("\n".join(lines))
            raise StepFailed("the activity fails the checks above")

        results = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(layouts)) as pool:
            jobs = {layout.name: pool.submit(measure, kit, args, layout, pin_activity[layout.name])
                    for layout in layouts}
            for layout in layouts:
                results[layout.name] = jobs[layout.name].result()
    except StepFailed as failure:
        print(f"GLITCH FAIL: {failure}")
        return 1

    for layout in layouts:
        report_layout(layout, results[layout.name], toggles[layout.name])
        for name in RUNS:
            share = results[layout.name][name]["annotated"]
            if share < 1.0:
                lines.append(f"FAIL {layout.name}: the {LABELS[name]} activity reached {share:.1%} of the pins")
    lines += compare(layouts, results)
    print()
    print("\n".join(lines))

    largest = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 / 1024
    print(f"took {time.time() - started:.0f} s, largest process {largest:.1f} GB")
    summary = {layout.name: {"netlist": str(layout.netlist), "period_ns": layout.period_ns, "window": layout.window,
                             "toggles": toggles[layout.name], "seconds": layout.seconds,
                             "clock_lead_ns": {clock: time for clock, (pin, time) in layout.latency.items()},
                             "glitch_share": glitch_share(results[layout.name]), **results[layout.name]}
               for layout in layouts}
    summary["window"] = {"first_cycle": args.first_cycle, "cycles": args.cycles, "lead_ps": LEAD_PS,
                         "tail_ps": TAIL_PS}
    (out / "glitch_power.json").write_text(json.dumps(summary, indent=2) + "\n")
    passed = not any(line.startswith("FAIL") for line in lines)
    print("GLITCH PASS" if passed else "GLITCH FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
