#!/usr/bin/env python3
"""Writes a design file whose source, bench and model paths point into a patched copy."""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("prefix")
parser.add_argument("--output", required=True)
args = parser.parse_args()

with open(args.design) as file:
    design = json.load(file)


def moved(path):
    return f"{args.prefix.rstrip('/')}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design.get("inc", [])]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench.get("inc", [])]
# The specification is shared: its Map saturation flag section is marked as release 1.1
if design.get("model"):
    design["model"] = moved(design["model"])

with open(args.output, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
