#!/usr/bin/env python3
"""Power and static IR drop of the routed block while random data shifts through every scan chain."""

import argparse
import concurrent.futures
import csv
import hashlib
import json
import os
import re
import shlex
import shutil
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "tests" / "scan"))

from power_loads import MACROS, PROBE, StepFailed, annotated_share, run, simulation_netlist, tail, write_saif  # noqa: E402
from scan_chains import read_flow_report  # noqa: E402

BENCH = ["tests/shift/shift_tb.sv", "tests/shift/shift_power_tb.sv"]
DUT = "shift_power_tb.bench.dut"
LIMIT_PCT = 1.0
ANNOTATED_LEAST = 0.95
FLOP_CELLS = re.compile(r"sg13g2_sdf\w*$")
# Spare flops are on no chain
SPARE = "spare_"

# The supply is fed over a square of the TopMetal1 strap width at each feed point
FEED_SIZE_UM = 2.2

# Corners
# The SPEF is a nominal extraction. Its capacitance is scaled by the ratio of
# sign-off's wire capacitance at each corner to the typical one (423.6 and
# 332.9 against 378.2 pF in release 1.1's whole run). The kit has no SRAM model
# at -40 C, so the fast corner takes the one at -55 C.
CORNERS = {
    "slow": {"cells": "slow_1p08V_125C", "macros": "slow_1p08V_125C", "volts": 1.08, "capacitance": 1.12,
             "label": "slow (1.08 V, 125 C, max RC)"},
    "fast": {"cells": "fast_1p32V_m40C", "macros": "fast_1p32V_m55C", "volts": 1.32, "capacitance": 0.88,
             "label": "fast (1.32 V, -40 C, min RC)"},
}


def kit_paths():
    for name in ("PDK_ROOT", "FLOW_HOME"):
        if name not in os.environ:
            raise StepFailed(f"{name} is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
    cells = kit / "sg13g2_stdcell"
    sram = kit / "sg13g2_sram"
    paths = {
        "lefs": [platform / "lef" / "sg13g2_tech.lef", platform / "lef" / "sg13g2_stdcell.lef",
                 *(sram / "lef" / f"{macro}.lef" for macro in MACROS)],
        "cell_models": [cells / "verilog" / "sg13g2_udp.v", cells / "verilog" / "sg13g2_stdcell.v"],
        "macro_models": [sram / "verilog" / name for name in (
            "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
            "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "RM_IHPSG13_2P_512x32_c2_bm_bist.v")],
    }
    for corner, setting in CORNERS.items():
        paths[corner] = [cells / "lib" / f"sg13g2_stdcell_{setting['cells']}.lib",
                         *(sram / "lib" / f"{macro}_{setting['macros']}.lib" for macro in MACROS)]
    for group in paths.values():
        for path in group:
            if not path.is_file():
                raise StepFailed(f"missing kit file {path}")
    return paths


def read_feeds(path):
    """Feed points of each supply net, as sign-off takes them: layer, x and y in microns."""
    sources = tomllib.loads(path.read_text()).get("power", {}).get("sources", {})
    if not sources or not all(sources.values()):
        raise StepFailed(f"{path} names no feed points under [power] sources")
    layers = {point[0] for points in sources.values() for point in points}
    if layers != {"TopMetal1"}:
        raise StepFailed(f"{path}: feed points on {', '.join(sorted(layers))}, where only TopMetal1 is expected")
    return sources


# Simulation

def write_probe(netlist, design, out):
    probe = out / "activity_probe.sv"
    assigns = "\n".join(f"    assign nets[{i}] = {DUT}.{reference};" for i, (_, reference) in enumerate(design.nets))
    count = len(design.nets)
    probe.write_text(PROBE.format(netlist=netlist, count=count, words=(count + 32) // 32, assigns=assigns))
    return probe


def build_simulation(kit, args, copy, probe, out):
    build = out / "sim"
    build.mkdir(exist_ok=True)
    sources = [*kit["macro_models"], copy, *BENCH, probe]
    models = [item for path in kit["cell_models"] for item in ("-v", str(path))]
    command = [*shlex.split(args.compile), "--top-module", "shift_power_tb", "-Mdir", str(build), "-o", "sim",
               "-DFUNCTIONAL", *models, *map(str, sources)]

    digest = hashlib.sha256(" ".join(command).encode())
    for source in [*kit["cell_models"], *sources]:
        digest.update((ROOT / source).read_bytes())
    stamp = build / "inputs.sha"
    binary = build / "sim"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        print("simulation: unchanged, not compiled again")
        return binary

    start = time.time()
    log = out / "compile.log"
    stamp.unlink(missing_ok=True)
    if run(command, log) != 0 or not binary.is_file():
        raise StepFailed(f"the shift simulation did not compile; see {log}\n{tail(log)}")
    stamp.write_text(digest.hexdigest())
    print(f"simulation: compiled in {time.time() - start:.0f} s")
    return binary


def simulate(binary, args, out):
    counts = out / "shift.counts"
    log = out / "shift.log"
    counts.unlink(missing_ok=True)
    start = time.time()
    status = run([str(binary), f"+period_ns={args.period_ns}", f"+fill_cycles={args.fill_cycles}",
                  f"+measured_cycles={args.measured_cycles}", f"+activity={counts}"], log, timeout=900)
    text = log.read_text(errors="replace")
    failure = re.search(r"^BENCH FAIL.*$", text, re.M)
    if failure:
        raise StepFailed(f"shift run: {failure.group(0)}")
    if status != 0 or not re.search(r"^BENCH PASS$", text, re.M) or not counts.is_file():
        raise StepFailed(f"the shift run ended without a result (status {status}); see {log}\n{tail(log)}")
    chains = re.findall(r"^chain (\d+): scan_in (\d+) and scan_out (\d+) toggles in (\d+) cycles$", text, re.M)
    if len(chains) != 8:
        raise StepFailed(f"the shift run reported {len(chains)} chains, not 8; see {log}")
    print(f"simulation: {args.fill_cycles} fill and {args.measured_cycles} measured cycles at "
          f"{args.period_ns} ns in {time.time() - start:.0f} s")
    return counts, [tuple(map(int, chain)) for chain in chains]


def toggle_rates(design, counts, netlist_text):
    """Mean toggles per cycle of the scan flops' outputs and of all nets."""
    lines = counts.read_text().split("\n")
    samples = int(lines[0].split()[1])
    toggles = [int(line.split()[0]) for line in lines[1:1 + len(design.nets)]]
    cycles = samples / 2
    masters = dict((name.lstrip("\\"), master) for master, name in
                   re.findall(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\(", netlist_text, re.M))
    outputs = {net for instance, pins in design.pins.items()
               if FLOP_CELLS.match(masters.get(instance, "")) and not instance.startswith(SPARE)
               for pin, net in pins if pin == "Q"}
    if not outputs:
        raise StepFailed("no scan flop outputs found in the netlist")
    return {
        "cycles": cycles,
        "flops": len(outputs),
        "flop_rate": sum(toggles[net] for net in outputs) / len(outputs) / cycles,
        "net_rate": sum(toggles) / len(toggles) / cycles,
    }


# Power and drop

SCRIPT = """\
set_thread_count {threads}
{lefs}
{libs}
read_def {def_file}

set ::clock_tree_built 1
read_sdc {sdc}

# Nodes of a net that shares its name with an instance read as unknown pins
suppress_message STA 1652
read_spef {spef}

# Activity
# The SAIF writer names the scope power_tb/bench/dut.
read_saif -scope power_tb/bench/dut {saif}
report_activity_annotation > {annotation}
report_power -format json -digits 6 > {power}

# Static drop
{drops}
"""

DROP = """\
set_pdnsim_net_voltage -net {net} -voltage {volts}
analyze_power_grid -net {net} -vsrc {sources} -voltage_file {voltages}
"""


def scaled_spef(spef, out, factor):
    with open(spef) as source, open(out, "w") as target:
        for line in source:
            match = re.match(r"\*C_UNIT (\S+) (\S+)$", line.strip())
            if match:
                target.write(f"*C_UNIT {float(match.group(1)) * factor:.6g} {match.group(2)}\n")
                shutil.copyfileobj(source, target)
                return out
            target.write(line)
    raise StepFailed(f"{spef} has no C_UNIT line")


def worst_drop(path, net, volts):
    """Largest distance from the rail's own voltage over the pins in the voltage file."""
    with open(path) as file:
        rows = list(csv.reader(file))
    if not rows or rows[0][-1] != "Voltage":
        raise StepFailed(f"{path} does not start with its header line")
    values = []
    for number, row in enumerate(rows[1:], start=2):
        try:
            values.append(float(row[-1]))
        except (ValueError, IndexError):
            raise StepFailed(f"{path}, line {number}: no voltage in {','.join(row)!r}")
    if not values:
        raise StepFailed(f"{path} holds no pin voltages")
    return (volts - min(values)) if net != "VSS" else max(values)


def measure_corner(kit, args, feeds, saif, out, corner):
    setting = CORNERS[corner]
    folder = out / corner
    folder.mkdir(exist_ok=True)
    spef = scaled_spef(args.spef, folder / "final.spef", setting["capacitance"])

    drops = []
    for net, points in feeds.items():
        volts = setting["volts"] if net != "VSS" else 0.0
        sources = folder / f"{net}.vsrc"
        sources.write_text("".join(f"{x:.3f}, {y:.3f}, {FEED_SIZE_UM}, {volts}\n" for _, x, y in points))
        drops.append(DROP.format(net=net, volts=volts, sources=sources, voltages=folder / f"{net}.voltage.csv"))
    script = SCRIPT.format(
        threads=args.threads, lefs="\n".join(f"read_lef {path}" for path in kit["lefs"]),
        libs="\n".join(f"read_liberty {path}" for path in kit[corner]), def_file=args.def_file, sdc=args.sdc,
        spef=spef, saif=saif, annotation=folder / "annotation.txt", power=folder / "power.json",
        drops="\n".join(drops))
    (folder / "shift.tcl").write_text(script)
    for stale in [folder / "power.json", *(folder / f"{net}.voltage.csv" for net in feeds)]:
        stale.unlink(missing_ok=True)

    start = time.time()
    log = folder / "shift.log"
    status = run([*shlex.split(args.layout_tool), str(folder / "shift.tcl")], log, timeout=1800)
    text = log.read_text(errors="replace")
    errors = re.findall(r"^\[ERROR .*$|^Error: .*$", text, re.M)
    if status != 0 or errors:
        raise StepFailed(f"the analysis at the {corner} corner failed (status {status}); see {log}\n"
                         + ("\n".join(errors[:5]) or tail(log)))

    report = folder / "power.json"
    if not report.is_file():
        raise StepFailed(f"no power report at the {corner} corner; see {log}")
    groups = json.loads(report.read_text())
    share = annotated_share(folder / "annotation.txt")
    if share is None:
        raise StepFailed(f"the activity annotation at the {corner} corner can't be read; see {folder}/annotation.txt")
    reported = [float(value) for value in re.findall(r"^Worstcase IR drop\s*:\s*(\S+) V", text, re.M)]
    if len(reported) != len(feeds):
        raise StepFailed(f"{len(reported)} drop reports for {len(feeds)} supply nets at the {corner} corner; see {log}")

    result = {"power_mw": {group: {kind: value * 1e3 for kind, value in figures.items()}
                           for group, figures in groups.items()},
              "annotated": share, "drop_mv": {}, "reported_mv": {}}
    for (net, _), value in zip(feeds.items(), reported):
        voltages = folder / f"{net}.voltage.csv"
        if not voltages.is_file():
            raise StepFailed(f"no voltage file for {net} at the {corner} corner; see {log}")
        result["drop_mv"][net] = worst_drop(voltages, net, setting["volts"]) * 1e3
        result["reported_mv"][net] = value * 1e3
        if abs(result["drop_mv"][net] - result["reported_mv"][net]) > 0.01:
            raise StepFailed(f"{net} at the {corner} corner: {result['drop_mv'][net]:.3f} mV in the voltage file, "
                             f"{result['reported_mv'][net]:.3f} mV in the solver's report")
    return result, time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path, help="final netlist")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="final DEF")
    parser.add_argument("--spef", required=True, type=Path, help="nominal parasitics of the final layout")
    parser.add_argument("--scan", required=True, type=Path, help="the layout's scan chain report")
    parser.add_argument("--sdc", default=ROOT / "constraints" / "seaboard_gmp_shift.sdc", type=Path)
    parser.add_argument("--feeds", default=ROOT / "signoff" / "seaboard_gmp.feeds.toml", type=Path,
                        help="feed points of the sign-off configuration")
    parser.add_argument("--compile", default="",
                        help="command that compiles a two-state model with Verilator's options, "
                             "to which the top, the build folder and the sources are added")
    parser.add_argument("--layout-tool", default="",
                        help="command that runs a Tcl script in the place-and-route tool, to which the script is added")
    parser.add_argument("--out", default=Path("build/shift"), type=Path)
    parser.add_argument("--period-ns", default="40.0", help="shift clock period")
    parser.add_argument("--fill-cycles", default=1200, type=int)
    parser.add_argument("--measured-cycles", default=1200, type=int)
    parser.add_argument("--limit-pct", default=LIMIT_PCT, type=float, help="largest drop, in percent of the supply")
    parser.add_argument("--threads", default=4, type=int, help="threads over both corners")
    parser.add_argument("--activity", type=Path, help="take this SAIF instead of simulating the shift")
    args = parser.parse_args()

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        kit = kit_paths()
        if not args.layout_tool:
            raise StepFailed("no --layout-tool command for the power analysis")
        for path in (args.netlist, args.def_file, args.spef, args.scan, args.sdc, args.feeds):
            if not path.is_file():
                raise StepFailed(f"missing input {path}")
        args.def_file, args.spef, args.sdc = args.def_file.resolve(), args.spef.resolve(), args.sdc.resolve()
        feeds = read_feeds(args.feeds)

        activity = {}
        if args.activity:
            if not args.activity.is_file():
                raise StepFailed(f"missing activity {args.activity}")
            saif = args.activity.resolve()
            print(f"activity: taken from {args.activity}")
        else:
            if not args.compile:
                raise StepFailed("no --compile command for the shift simulation")
            reported = sorted(read_flow_report(args.scan).items())
            lengths = [sum(1 for kind, _ in elements if kind == "flop") for _, elements in reported]
            if len(lengths) != 8:
                raise StepFailed(f"{args.scan} lists {len(lengths)} chains, not 8")
            if args.fill_cycles <= max(lengths):
                raise StepFailed(f"a fill of {args.fill_cycles} cycles does not reach the end of a chain of "
                                 f"{max(lengths)} flops")
            copy, renamed, design = simulation_netlist(args.netlist, out)
            print(f"simulation: {len(design.nets)} nets, {sum(map(len, design.pins.values()))} cell pins"
                  + (f", {renamed} wires renamed that shared an instance's name" if renamed else ""))
            probe = write_probe(args.netlist, design, out)
            binary = build_simulation(kit, args, copy, probe, out)
            counts, chains = simulate(binary, args, out)
            saif = write_saif(design, counts, out / "shift.saif", args.period_ns)
            activity = toggle_rates(design, counts, copy.read_text())
            activity["chains"] = chains
            activity["lengths"] = lengths
            for chain, (_, into, out_toggles, cycles) in enumerate(chains):
                print(f"chain {chain}: {lengths[chain]} flops, scan_in toggles on {into / cycles:.1%}, "
                      f"scan_out on {out_toggles / cycles:.1%} of {cycles} cycles")
            print(f"activity: {activity['flops']} scan flop outputs toggle on {activity['flop_rate']:.1%} of the "
                  f"cycles, all nets on {activity['net_rate']:.1%}")

        # The corners run side by side and share the threads
        args.threads = max(1, args.threads // len(CORNERS))
        results = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(CORNERS)) as pool:
            runs = {corner: pool.submit(measure_corner, kit, args, feeds, saif, out, corner) for corner in CORNERS}
            for corner in CORNERS:
                results[corner], seconds = runs[corner].result()
                print(f"analysis: {CORNERS[corner]['label']} took {seconds:.0f} s")
    except StepFailed as failure:
        print(f"SHIFT FAIL: {failure}")
        return 1

    print(f"{'corner':<7}{'total mW':>10}{'internal':>10}{'switching':>11}{'leakage':>10}{'clock':>8}"
          f"{'macros':>8}{'annotated':>11}")
    for corner, result in results.items():
        power = result["power_mw"]
        print(f"{corner:<7}{power['Total']['total']:>10.2f}{power['Total']['internal']:>10.2f}"
              f"{power['Total']['switching']:>11.2f}{power['Total']['leakage']:>10.3f}{power['Clock']['total']:>8.2f}"
              f"{power['Macro']['total']:>8.2f}{result['annotated']:>10.1%}")

    passed = True
    for corner, result in results.items():
        volts = CORNERS[corner]["volts"]
        if result["annotated"] < ANNOTATED_LEAST:
            passed = False
            print(f"FAIL activity at the {corner} corner on {result['annotated']:.1%} of the pins "
                  f"(at least {ANNOTATED_LEAST:.0%})")
        for net, drop in result["drop_mv"].items():
            percent = drop / (volts * 10)
            verdict = "PASS" if percent <= args.limit_pct else "FAIL"
            passed &= verdict == "PASS"
            print(f"{verdict} {net} drop at the {CORNERS[corner]['label']} corner: {drop:.3f} mV, {percent:.3f}% of "
                  f"{volts} V (at most {args.limit_pct}%; the solver reports {result['reported_mv'][net]:.3f} mV)")

    summary = {"limit_pct": args.limit_pct, "activity": activity, "corners": results}
    (out / "shift_power.json").write_text(json.dumps(summary, indent=2) + "\n")
    print("SHIFT PASS" if passed else "SHIFT FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
