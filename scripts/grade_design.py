#!/usr/bin/env python3
"""Writes a grade's design file from its release's, with the grade's proc_clk period and constraints."""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--period-ns", type=float, required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--bench", nargs="+", help="the grade's bench files, in place of the release's")
parser.add_argument("--output", required=True)
args = parser.parse_args()

with open(args.design) as file:
    design = json.load(file)

clocks = [clock for clock in design["clocks"] if clock["port"] == "proc_clk"]
if len(clocks) != 1 or design["clocks"][0] is not clocks[0]:
    raise SystemExit(f"{args.design}: proc_clk is not the first and only proc_clk clock")
clocks[0]["period_ns"] = args.period_ns
clocks[0]["target_ns"] = args.period_ns
design["flow"]["sdc"] = [args.sdc]
if args.bench:
    design["bench"]["files"] = args.bench

with open(args.output, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
