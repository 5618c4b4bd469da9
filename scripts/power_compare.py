#!/usr/bin/env python3
"""Power of two releases at three loads, measured in one run, against the power-recovery targets."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

CELL_SHARE = 0.88
IDLE_LIMIT = 0.15
PARTIAL_LIMIT = 0.55
JUDGED = "slow"
LOADS = ("workload", "partial", "idle")


class Refused(Exception):
    pass


def read_run(folder):
    """Figures of one power-loads run, with the tool line and the Liberty files that each corner read."""
    folder = Path(folder)
    path = folder / "power_loads.json"
    if not path.is_file():
        raise Refused(f"{path} is missing")
    figures = json.loads(path.read_text())
    corners = {}
    for corner, loads in figures.items():
        log = folder / corner / "power.log"
        if not log.is_file():
            raise Refused(f"{log} is missing")
        text = log.read_text(errors="replace")
        tool = re.search(r"^generated-by: (.+)$", text, re.M)
        libraries = sorted(set(re.findall(r"^read (\S+\.lib) ", text, re.M)))
        if not tool or not libraries:
            raise Refused(f"{log} names no tool version or no Liberty file")
        for load in LOADS:
            if load not in loads or not {"cells", "macros", "total", "annotated"} <= set(loads[load]):
                raise Refused(f"{path}: no {load} figures at the {corner} corner")
        corners[corner] = {"tool": tool.group(1), "libraries": libraries, "loads": loads}
    if JUDGED not in corners:
        raise Refused(f"{path} has no {JUDGED} corner")
    return corners


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="power-loads folder of the earlier release")
    parser.add_argument("--new", required=True, help="power-loads folder of the new release")
    parser.add_argument("--base-name", default="base")
    parser.add_argument("--new-name", default="new")
    parser.add_argument("--output", help="JSON file for the figures")
    args = parser.parse_args()

    try:
        base = read_run(args.base)
        new = read_run(args.new)
        for corner in base:
            if corner not in new:
                raise Refused(f"{args.new} has no {corner} corner")
            for key in ("tool", "libraries"):
                if base[corner][key] != new[corner][key]:
                    raise Refused(f"the two runs differ in their {key} at the {corner} corner: "
                                  f"{base[corner][key]} against {new[corner][key]}")
    except Refused as error:
        print(f"FAIL {error}")
        print("POWER RECOVERY FAIL")
        return 1

    print(f"tool: {base[JUDGED]['tool']}")
    for corner, run in base.items():
        files = ", ".join(f"{Path(lib).name} ({digest(lib)})" for lib in run["libraries"])
        print(f"liberty {corner}: {files}")
    print()
    print(f"{'corner':8} {'load':10} {'release':8} {'total mW':>9} {'cells mW':>9} {'SRAMs mW':>9}")
    for corner in base:
        for load in LOADS:
            for name, run in ((args.base_name, base), (args.new_name, new)):
                figures = run[corner]["loads"][load]
                print(f"{corner:8} {load:10} {name:8} {figures['total']:9.2f} {figures['cells']:9.2f} "
                      f"{figures['macros']:9.2f}")
    print()

    verdicts = []

    def judge(passed, text):
        verdicts.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {text}")

    full_base = base[JUDGED]["loads"]["workload"]
    full_new = new[JUDGED]["loads"]["workload"]
    for name, run in ((args.base_name, base), (args.new_name, new)):
        for load in LOADS:
            share = run[JUDGED]["loads"][load]["annotated"]
            judge(share >= 0.95, f"{name} {load}: {share:.1%} of the pins annotated from the run (at least 95%)")
    share = full_new["cells"] / full_base["cells"]
    judge(share <= CELL_SHARE, f"full-load cells at the {JUDGED} corner: {args.new_name} {full_new['cells']:.2f} mW, "
          f"{share:.1%} of {args.base_name}'s {full_base['cells']:.2f} mW, a saving of "
          f"{full_base['cells'] - full_new['cells']:.2f} mW (at most {CELL_SHARE:.0%})")
    judge(full_new["macros"] <= full_base["macros"],
          f"full-load SRAMs at the {JUDGED} corner: {args.new_name} {full_new['macros']:.2f} mW against "
          f"{args.base_name}'s {full_base['macros']:.2f} mW (not above)")
    idle = new[JUDGED]["loads"]["idle"]["cells"] / full_new["cells"]
    judge(idle <= IDLE_LIMIT, f"{args.new_name} idle cells against full-load cells: {idle:.1%} (at most {IDLE_LIMIT:.0%})")
    partial = new[JUDGED]["loads"]["partial"]["total"] / full_new["total"]
    judge(partial <= PARTIAL_LIMIT,
          f"{args.new_name} partial against full load: {partial:.1%} (at most {PARTIAL_LIMIT:.0%})")

    if args.output:
        Path(args.output).write_text(json.dumps({
            "tool": base[JUDGED]["tool"], args.base_name: base, args.new_name: new,
            "cell_share": share, "idle_share": idle, "partial_share": partial}, indent=2) + "\n")
    passed = all(verdicts)
    print("POWER RECOVERY PASS" if passed else "POWER RECOVERY FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
