#!/usr/bin/env python3
"""Power of the routed block at full load, partial load and idle, from the testbench's runs, at two corners."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

LOADS = ("workload", "partial", "idle")
IDLE_LIMIT = 0.15
PARTIAL_LIMIT = 0.55
ANNOTATED_LEAST = 0.95

ROOT = Path(__file__).resolve().parent.parent
BENCH = ["tb/seaboard_gmp_tb.sv", "tests/power/power_tb.sv"]
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]
DUT = "power_tb.bench.dut"

# Corners of the analysis
# The targets are judged at the slow corner, and the typical figures are
# printed beside them. The kit's extraction rules are nominal, so the slow
# corner takes their wire capacitance times 1.12 for max RC, as the timing
# sign-off does.
CORNERS = {
    "slow": {"suffix": "slow_1p08V_125C", "capacitance": 1.12, "label": "slow corner (1.08 V, 125 C, max RC)"},
    "typical": {"suffix": "typ_1p20V_25C", "capacitance": 1.0, "label": "typical corner (1.20 V, 25 C, nominal RC)"},
}
JUDGED = "slow"


class StepFailed(Exception):
    pass


def kit_paths():
    for name in ("PDK_ROOT", "FLOW_HOME"):
        if name not in os.environ:
            raise StepFailed(f"{name} is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
    cells = kit / "sg13g2_stdcell"
    sram = kit / "sg13g2_sram"
    paths = {
        "tech_lef": platform / "lef" / "sg13g2_tech.lef",
        "cell_lef": platform / "lef" / "sg13g2_stdcell.lef",
        "macro_lefs": [sram / "lef" / f"{macro}.lef" for macro in MACROS],
        "rules": platform / "IHP_rcx_patterns.rules",
        "cell_models": [cells / "verilog" / "sg13g2_udp.v", cells / "verilog" / "sg13g2_stdcell.v"],
        "macro_models": [sram / "verilog" / name for name in (
            "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
            "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "RM_IHPSG13_2P_512x32_c2_bm_bist.v")],
    }
    for corner, setting in CORNERS.items():
        paths[corner] = {
            "cell_lib": cells / "lib" / f"sg13g2_stdcell_{setting['suffix']}.lib",
            "macro_libs": [sram / "lib" / f"{macro}_{setting['suffix']}.lib" for macro in MACROS],
        }
    for value in paths.values():
        for path in value.values() if isinstance(value, dict) else [value]:
            for item in path if isinstance(path, list) else [path]:
                if not item.is_file():
                    raise StepFailed(f"missing kit file {item}")
    return paths


def run(command, log, timeout=None):
    with open(log, "w") as file:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=file, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise StepFailed(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise StepFailed(f"{command[0]} ran past {timeout} s; see {log}")
    return result.returncode


def tail(path, lines=15):
    return "\n".join(Path(path).read_text(errors="replace").splitlines()[-lines:])


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[^\s]")


class Netlist:
    """Nets and cell pins of a flat netlist as the layout tool writes it."""

    def __init__(self, text):
        self.nets = []          # (name as the layout names it, reference in Verilog)
        self.index = {}
        self.ports = []         # (port bit, net index)
        self.pins = {}          # instance: [(pin, net index)]
        self.constant_pins = 0
        aliases = []
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            if tokens[0] in ("input", "output", "inout", "wire"):
                self.declare(tokens)
            elif tokens[0] == "assign":
                aliases.append(tokens[1:])
            else:
                self.instance(tokens)
        for tokens in aliases:
            equal = tokens.index("=")
            self.reference(tokens[:equal])
            self.reference(tokens[equal + 1:])

    def declare(self, tokens):
        kind = tokens[0]
        rest = tokens[1:]
        bits = [None]
        if rest and rest[0] == "[":
            high, low = int(rest[1]), int(rest[3])
            bits = range(high, low - 1, -1) if high >= low else range(high, low + 1)
            rest = rest[5:]
        for name in (token for token in rest if token != ","):
            for bit in bits:
                key = self.add(name, bit)
                if kind != "wire":
                    self.ports.append((self.nets[key][0], key))

    def add(self, name, bit=None):
        plain = name[1:] if name.startswith("\\") else name
        key_name = plain if bit is None else f"{plain}[{bit}]"
        if key_name not in self.index:
            reference = (name + " ") if name.startswith("\\") else name
            if bit is not None:
                reference += f"[{bit}]"
            self.index[key_name] = len(self.nets)
            self.nets.append((key_name, reference))
        return self.index[key_name]

    def reference(self, tokens):
        """Net index of a reference such as name, \\name or name[3]; None for a constant."""
        if not tokens or "'" in tokens[0]:
            return None
        name = tokens[0]
        bit = int(tokens[2]) if len(tokens) >= 4 and tokens[1] == "[" else None
        return self.add(name, bit)

    def instance(self, tokens):
        name = tokens[1]
        name = name[1:] if name.startswith("\\") else name
        pins = self.pins.setdefault(name, [])
        position = 3
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            depth = 0
            start = position + 2
            end = start
            while True:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            inside = tokens[start + 1:end]
            position = end + 1
            if not inside:
                continue
            if inside[0] == "{":
                parts = []
                part = []
                for token in inside[1:-1]:
                    if token == ",":
                        parts.append(part)
                        part = []
                    else:
                        part.append(token)
                parts.append(part)
                for offset, part in enumerate(parts):
                    self.connect(pins, f"{pin}[{len(parts) - 1 - offset}]", part)
            else:
                self.connect(pins, pin, inside)

    def connect(self, pins, pin, tokens):
        net = self.reference(tokens)
        if net is None:
            self.constant_pins += 1
        else:
            pins.append((pin, net))


def simulation_netlist(netlist, out):
    """Copy of the netlist in which no wire shares its name with an instance.

    The router names scan_en's repeaters after the nets that they drive, and a
    hierarchical reference to such a net would find the instance. The wires are
    renamed, not the instances, so that the activity names every cell as the
    layout does.
    """
    text = netlist.read_text()
    cell = r"(?:sg13g2_\w+|RM_IHPSG13_\w+)"
    instances = set(re.findall(r"^\s*" + cell + r"\s+([A-Za-z_]\w*)\s*\(", text, re.M))
    wires = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)\s*;", text, re.M))
    clashes = instances & wires
    copy = out / "netlist.v"
    if clashes:
        names = re.compile(r"(?<![\w\\$])(" + "|".join(sorted(map(re.escape, clashes), key=len, reverse=True))
                           + r")(?![\w$])")
        header = re.compile(r"^(\s*" + cell + r"\s+\S+\s*)(.*)$")
        lines = []
        for line in text.split("\n"):
            match = header.match(line)
            if match:
                line = match.group(1) + names.sub(r"\1_net", match.group(2))
            else:
                line = names.sub(r"\1_net", line)
            lines.append(line)
        text = "\n".join(lines)
    copy.write_text(text)
    return copy, len(clashes), Netlist(text)


PROBE = """\
// Written by scripts/power_loads.py for {netlist}
`timescale 1ns / 1ps

module activity_probe (
    input clock
);

    localparam int NETS = {count};
    localparam int WORDS = {words};

    wire [WORDS*32-1:0] nets;
{assigns}
    assign nets[WORDS*32-1:NETS] = '0;

    real period_ns;
    bit [WORDS*32-1:0] last;
    int unsigned toggles [WORDS*32];
    longint unsigned high [WORDS*32];
    longint unsigned rise [WORDS*32];
    longint unsigned samples = 0;

    initial
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 8.695;

    // A quarter period after each clock edge the tree and the logic behind the
    // edge have settled. The clock nets then show both edges, and a net of
    // either clock changes at most once between samples.
    always @(clock) begin
        #(period_ns / 4.0);
        sample();
    end

    task automatic sample();
        bit [WORDS*32-1:0] now;
        bit [31:0] changed;
        now = nets;
        if (samples != 0)
            for (int w = 0; w < WORDS; w++) begin
                changed = now[w*32 +: 32] ^ last[w*32 +: 32];
                if (changed != 0)
                    for (int b = 0; b < 32; b++)
                        if (changed[b]) begin
                            toggles[w*32 + b]++;
                            if (now[w*32 + b])
                                rise[w*32 + b] = samples;
                            else
                                high[w*32 + b] += samples - rise[w*32 + b];
                        end
            end
        last = now;
        samples++;
    endtask

    // Toggles and samples spent high, one line a net
    final begin
        string file;
        int out;
        if ($value$plusargs("activity=%s", file)) begin
            out = $fopen(file, "w");
            $fwrite(out, "samples %0d\\n", samples);
            for (int i = 0; i < NETS; i++) begin
                if (last[i])
                    high[i] += samples - rise[i];
                $fwrite(out, "%0d %0d\\n", toggles[i], high[i]);
            end
            $fclose(out);
        end
    end

endmodule
"""


def write_probe(netlist, design, out):
    probe = out / "activity_probe.sv"
    assigns = "\n".join(f"    assign nets[{i}] = {DUT}.{reference};" for i, (_, reference) in enumerate(design.nets))
    count = len(design.nets)
    probe.write_text(PROBE.format(netlist=netlist, count=count, words=(count + 32) // 32, assigns=assigns))
    return probe


def build_simulation(kit, args, design, copy, out):
    probe = write_probe(args.netlist, design, out)
    models = [f"-v {path}" for path in kit["cell_models"]]
    sources = [*kit["macro_models"], copy, *BENCH, probe]
    build = out / "sim"
    build.mkdir(exist_ok=True)
    command = [*shlex.split(args.compile), "--top-module", "power_tb", "-Mdir", str(build), "-o", "sim",
               "-DFUNCTIONAL", *" ".join(models).split(), *map(str, sources)]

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
        raise StepFailed(f"the netlist simulation did not compile; see {log}\n{tail(log)}")
    stamp.write_text(digest.hexdigest())
    print(f"simulation: compiled in {time.time() - start:.0f} s")
    return binary


def simulate(binary, load, out, period_ns):
    counts = out / f"{load}.counts"
    log = out / f"{load}.log"
    counts.unlink(missing_ok=True)
    start = time.time()
    status = run([str(binary), f"+test={load}", f"+period_ns={period_ns}", f"+activity={counts}"], log,
                 timeout=600)
    text = log.read_text(errors="replace")
    failure = re.search(r"^BENCH FAIL.*$", text, re.M)
    if failure:
        raise StepFailed(f"run {load}: {failure.group(0)}")
    finished = re.search(r"^ACTIVITY .*$", text, re.M) or re.search(r"^BENCH PASS$", text, re.M)
    if status != 0 or not finished or not counts.is_file():
        raise StepFailed(f"run {load} ended without a result (status {status}); see {log}\n{tail(log)}")
    return counts, f"{finished.group(0)}, {time.time() - start:.0f} s"


def saif_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def write_saif(design, counts, saif, period_ns):
    """Activity of every cell pin and port, each taking its net's, in the form that read_saif takes."""
    lines = counts.read_text().split("\n")
    samples = int(lines[0].split()[1])
    values = [tuple(map(int, line.split())) for line in lines[1:1 + len(design.nets)]]
    if samples < 2 or len(values) != len(design.nets):
        raise StepFailed(f"{counts}: {len(values)} nets and {samples} samples, for {len(design.nets)} nets")
    half_ps = float(period_ns) * 500.0
    duration = round(samples * half_ps)

    def entry(pin, net):
        toggles, high = values[net]
        t1 = round(high * half_ps)
        return f"({saif_name(pin)} (T0 {duration - t1}) (T1 {t1}) (TX 0) (TC {toggles}))"

    with open(saif, "w") as file:
        file.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(PROGRAM_NAME "power_loads.py")\n'
                   f"(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION {duration})\n")
        file.write("(INSTANCE power_tb\n(INSTANCE bench\n(INSTANCE dut\n(NET\n")
        file.writelines(entry(port, net) + "\n" for port, net in design.ports)
        file.write(")\n")
        for instance, pins in design.pins.items():
            if pins:
                file.write(f"(INSTANCE {instance}\n(NET\n")
                file.writelines(entry(pin, net) + "\n" for pin, net in pins)
                file.write("))\n")
        file.write(")))\n)\n")
    return saif


# Power

POWER_SCRIPT = """\
set_thread_count {threads}
read_lef {tech_lef}
read_lef {cell_lef}
{macro_lefs}
read_liberty {cell_lib}
{macro_libs}
read_def {def_file}

set ::clock_tree_built 1
read_sdc {sdc}

# Parasitics
{parasitics}

# Activity of each load
{loads}
"""

EXTRACTION = """\
define_process_corner -ext_model_index 0 {corner}
extract_parasitics -ext_model_file {rules}
write_spef {spef}
# Nodes of a net that shares its name with an instance read as unknown pins
suppress_message STA 1652
read_spef {spef}"""

# The capacitance unit of the SPEF carries the corner's scale
SCALED_EXTRACTION = """\
define_process_corner -ext_model_index 0 {corner}
extract_parasitics -ext_model_file {rules}
write_spef {nominal}
set input [open {nominal}]
set output [open {spef} w]
set scaled 0
while {{[gets $input line] >= 0}} {{
    if {{[regexp {{^\\*C_UNIT (\\S+) (\\S+)$}} $line - value unit]}} {{
        puts $output "*C_UNIT [expr {{$value * {capacitance}}}] $unit"
        set scaled 1
        break
    }}
    puts $output $line
}}
fcopy $input $output
close $input
close $output
if {{!$scaled}} {{
    error "{nominal} has no C_UNIT line"
}}
# Nodes of a net that shares its name with an instance read as unknown pins
suppress_message STA 1652
read_spef {spef}"""

LOAD = """\
read_saif -scope power_tb/bench/dut {activity}
report_activity_annotation > {annotation}
report_power -format json -digits 6 > {report}
puts "power: {load} done"
"""


def annotated_share(path):
    """Share of the pins whose activity came from the run, not from propagation."""
    counts = dict(re.findall(r"^\s*(\w+)\s+(\d+)\s*$", path.read_text(), re.M))
    if "unannotated" not in counts or len(counts) < 2:
        return None
    total = sum(map(int, counts.values()))
    return (total - int(counts["unannotated"])) / total


def measure_corner(kit, args, activities, out, corner):
    """Power of the three loads at one corner, in one session of the layout tool."""
    views = kit[corner]
    folder = out / corner
    folder.mkdir(exist_ok=True)
    capacitance = CORNERS[corner]["capacitance"]
    if corner in args.spef:
        parasitics = f"read_spef {args.spef[corner]}"
    elif capacitance == 1.0:
        parasitics = EXTRACTION.format(corner=corner, rules=kit["rules"], spef=folder / "final.spef")
    else:
        parasitics = SCALED_EXTRACTION.format(corner=corner, rules=kit["rules"], nominal=folder / "nominal.spef",
                                              spef=folder / "final.spef", capacitance=capacitance)
    loads = "\n".join(LOAD.format(load=load, activity=activities[load],
                                  annotation=folder / f"{load}.annotation.txt",
                                  report=folder / f"{load}.power.json") for load in LOADS)
    script = POWER_SCRIPT.format(
        threads=args.jobs, tech_lef=kit["tech_lef"], cell_lef=kit["cell_lef"],
        macro_lefs="\n".join(f"read_lef {path}" for path in kit["macro_lefs"]),
        cell_lib=views["cell_lib"],
        macro_libs="\n".join(f"read_liberty {path}" for path in views["macro_libs"]),
        def_file=args.def_file, sdc=args.sdc, parasitics=parasitics, loads=loads)
    (folder / "power.tcl").write_text(script)
    for load in LOADS:
        (folder / f"{load}.power.json").unlink(missing_ok=True)

    start = time.time()
    log = folder / "power.log"
    status = run([*shlex.split(args.layout_tool), str(folder / "power.tcl")], log, timeout=1200)
    text = log.read_text(errors="replace")
    errors = re.findall(r"^\[ERROR .*$|^Error: .*$", text, re.M)
    if status != 0 or errors:
        raise StepFailed(f"the power analysis at the {corner} corner failed (status {status}); see {log}\n"
                         + ("\n".join(errors[:5]) or tail(log)))

    results = {}
    for load in LOADS:
        report = folder / f"{load}.power.json"
        if not report.is_file():
            raise StepFailed(f"no power report for {load} at the {corner} corner; see {log}")
        groups = json.loads(report.read_text())
        total = groups["Total"]["total"]
        macro = groups["Macro"]["total"]
        pad = groups["Pad"]["total"]
        share = annotated_share(folder / f"{load}.annotation.txt")
        if share is None:
            raise StepFailed(f"the activity annotation of {load} can't be read; "
                             f"see {folder / load}.annotation.txt")
        results[load] = {"total": total * 1e3, "cells": (total - macro - pad) * 1e3, "macros": macro * 1e3,
                         "annotated": share}
    return results, time.time() - start


def measure_power(kit, args, activities, out):
    """The corners run side by side, each in a session of its own."""
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(CORNERS)) as pool:
        runs = {corner: pool.submit(measure_corner, kit, args, activities, out, corner) for corner in CORNERS}
        for corner in CORNERS:
            results[corner], seconds = runs[corner].result()
            print(f"power: analysis at the {CORNERS[corner]['label']} took {seconds:.0f} s")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path, help="final netlist")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="final DEF")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                        help="parasitics of the final layout at one corner; a corner without one is extracted afresh")
    parser.add_argument("--sdc", default=ROOT / "constraints" / "seaboard_gmp.sdc", type=Path)
    parser.add_argument("--compile", default="",
                        help="command that compiles a two-state model with Verilator's options, "
                             "to which the top, the build folder and the sources are added")
    parser.add_argument("--out", default=Path("build/power"), type=Path)
    parser.add_argument("--period-ns", default="8.695", help="proc_clk period of the runs")
    parser.add_argument("--layout-tool", default="",
                        help="command that runs a Tcl script in the place-and-route tool, to which the script is added")
    parser.add_argument("--jobs", default=2, type=int, help="simulations at once, and threads of each power analysis")
    parser.add_argument("--activity", action="append", default=[], metavar="LOAD=FILE",
                        help="take this SAIF for a load instead of simulating it")
    args = parser.parse_args()

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        kit = kit_paths()
        if not args.layout_tool:
            raise StepFailed("no --layout-tool command for the power analysis")
        spef = {}
        for item in args.spef:
            corner, _, file = item.partition("=")
            if corner not in CORNERS or not Path(file).is_file():
                raise StepFailed(f"--spef {item}: not a corner ({', '.join(CORNERS)}) and an existing file")
            spef[corner] = Path(file).resolve()
        args.spef = spef
        for path in (args.netlist, args.def_file, args.sdc):
            if not path.is_file():
                raise StepFailed(f"missing input {path}")
        args.def_file, args.sdc = args.def_file.resolve(), args.sdc.resolve()

        # The bench must run at the period that the analysis takes from the constraints
        clock = re.search(r"^create_clock\s+-name\s+proc_clk\s+-period\s+([0-9.]+)", args.sdc.read_text(), re.M)
        if not clock or float(clock.group(1)) != float(args.period_ns):
            raise StepFailed(f"--period-ns {args.period_ns} is not the proc_clk period of {args.sdc} "
                             f"({clock.group(1) if clock else 'no proc_clk clock found'})")

        activities = {}
        for item in args.activity:
            load, _, file = item.partition("=")
            if load not in LOADS or not Path(file).is_file():
                raise StepFailed(f"--activity {item}: not a load ({', '.join(LOADS)}) and an existing file")
            activities[load] = Path(file).resolve()
            print(f"run {load}: activity taken from {file}")

        missing = [load for load in LOADS if load not in activities]
        if missing:
            if not args.compile:
                raise StepFailed("no --compile command for the netlist simulation")
            copy, renamed, design = simulation_netlist(args.netlist, out)
            print(f"simulation: {len(design.nets)} nets, {sum(map(len, design.pins.values()))} cell pins"
                  + (f", {renamed} wires renamed that shared an instance's name" if renamed else ""))
            binary = build_simulation(kit, args, design, copy, out)
            with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
                runs = {load: pool.submit(simulate, binary, load, out, args.period_ns) for load in missing}
                for load in missing:
                    counts, summary = runs[load].result()
                    activities[load] = write_saif(design, counts, out / f"{load}.saif", args.period_ns)
                    print(f"run {load}: {summary}")

        results = measure_power(kit, args, activities, out)
    except StepFailed as failure:
        print(f"POWER FAIL: {failure}")
        return 1

    print(f"{'corner':<9}{'load':<10}{'total mW':>10}{'cells mW':>10}{'macros mW':>11}{'annotated':>11}")
    for corner in CORNERS:
        for load in LOADS:
            result = results[corner][load]
            print(f"{corner:<9}{load:<10}{result['total']:>10.2f}{result['cells']:>10.2f}{result['macros']:>11.2f}"
                  f"{result['annotated']:>10.1%}")

    # Limits at the judged corner, the other corner for information
    passed = True
    for corner in CORNERS:
        loads = results[corner]
        full = loads["workload"]
        checks = [
            ("idle cells / full-load cells", loads["idle"]["cells"] / full["cells"], IDLE_LIMIT),
            ("partial / full load", loads["partial"]["total"] / full["total"], PARTIAL_LIMIT),
        ]
        for name, ratio, limit in checks:
            verdict = "PASS" if ratio <= limit else "FAIL"
            if corner == JUDGED:
                passed &= verdict == "PASS"
            else:
                verdict = "INFO"
            print(f"{verdict} {name} at the {CORNERS[corner]['label']}: {ratio:.1%} (at most {limit:.0%})")
        for load in LOADS:
            if loads[load]["annotated"] < ANNOTATED_LEAST:
                passed = False
                print(f"FAIL {load} at the {CORNERS[corner]['label']}: activity on {loads[load]['annotated']:.1%} "
                      f"of the pins (at least {ANNOTATED_LEAST:.0%})")

    (out / "power_loads.json").write_text(json.dumps(results, indent=2) + "\n")
    print("POWER PASS" if passed else "POWER FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
