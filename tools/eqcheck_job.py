#!/usr/bin/env python3
"""Lays out an eqcheck run of a netlist against the RTL reference: its inputs one folder down, and the job file."""

import argparse
import os
import re
import shutil
import sys


def without_outputs(text, ports):
    """The netlist with these output ports turned into plain wires."""
    for port in ports:
        header = re.search(r"module\s+\S+\s*\((.*?)\)\s*;", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"the netlist has no port {port}")
        kept = ",\n    ".join(name for name in names if name != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
        text, found = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^]]*\]\s*)?){re.escape(port)}\s*;", rf"\1wire\2{port};", text, count=1, flags=re.M)
        if not found:
            sys.exit(f"no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="where eqcheck runs; not through a symbolic link")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True, help="written by gatesyn ref, with its .boxes beside it")
    parser.add_argument("--hints", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE, an input held constant")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--wall", type=int, required=True, help="budget_wall_s")
    parser.add_argument("--threads", type=int, required=True)
    args = parser.parse_args()

    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    with open(args.netlist) as handle:
        text = without_outputs(handle.read(), args.remove_port)
    with open(os.path.join(inputs, "netlist.v"), "w") as handle:
        handle.write(text)
    shutil.copy(args.reference, os.path.join(inputs, "reference.v"))
    shutil.copy(args.reference + ".boxes", os.path.join(inputs, "reference.v.boxes"))
    shutil.copytree(os.path.realpath(args.hints), os.path.join(inputs, "hints"))

    def listed(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    held = ", ".join(f"{name}: {value}" for name, value in (one.split("=") for one in args.hold))
    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {listed(os.path.realpath(lib) for lib in args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock_gates: as_enables",
        f"clock: {listed(args.clock)}",
        # Several clocks: glitches and crossings are left to the crossing check of sign-off
        "control_rule: off" if len(args.clock) > 1 else "",
        f"constants: {{{held}}}" if held else "",
        "hints: ['in/hints']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(line for line in lines if line) + "\n")
    print(folder)


if __name__ == "__main__":
    main()
