#!/usr/bin/env python3
"""Worst path of each clock in a nextpnr report, step by step with its unit.

usage: critical_paths.py REPORT_JSON [--clock NAME]
"""
import argparse
import json
import sys


def unit_of(cell):
    # flattened names keep the instance path, the first part names the unit
    name = cell.lstrip("\\$")
    return name.split(".")[0] if "." in name else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--clock", help="only paths that end in this clock")
    args = parser.parse_args()

    data = json.load(open(args.report))
    paths = data.get("critical_paths")
    if paths is None:
        sys.exit(f"{args.report}: no critical_paths section")
    shown = 0
    for path in paths:
        if args.clock and args.clock not in path.get("to", ""):
            continue
        steps = path["path"]
        total = sum(step["delay"] for step in steps)
        routing = sum(step["delay"] for step in steps if step["type"] == "routing")
        print(f"## {path['from']} -> {path['to']}: {total:.2f} ns, "
              f"{routing:.2f} ns routing ({100 * routing / total:.0f} %)")
        for step in steps:
            source, sink = step["from"], step["to"]
            distance = abs(source["loc"][0] - sink["loc"][0]) + abs(source["loc"][1] - sink["loc"][1])
            print(f"  {step['type']:9s} {step['delay']:6.2f}  {unit_of(source['cell']):18s} "
                  f"-> {unit_of(sink['cell']):18s} {distance:4d} tiles  {sink['cell']}.{sink['port']}")
        shown += 1
    if not shown:
        sys.exit(f"{args.report}: no path matched")


if __name__ == "__main__":
    main()
