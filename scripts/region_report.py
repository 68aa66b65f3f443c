#!/usr/bin/env python3
"""Use of each placement region, from a placed design.

usage: region_report.py [--anchored] DESIGN RECORD

With --anchored only block RAM must lie inside its region, and the report
gives the share of each unit's logic that the free placement put there.
"""
import collections
import json
import re
import sys

KINDS = [("TRELLIS_COMB", "LUT cells"), ("TRELLIS_FF", "FF"), ("TRELLIS_RAMW", "DPR"),
         ("DP16KD", "EBR")]
FREE_CELLS = ("$PACKER_GND", "$PACKER_VCC")


def fail(message):
    sys.exit(f"region_report: {message}")


def inside(x, y, rects):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rects)


def main():
    args = sys.argv[1:]
    anchored = "--anchored" in args
    args = [a for a in args if a != "--anchored"]
    if len(args) != 2:
        fail("usage: region_report.py [--anchored] DESIGN RECORD")
    try:
        design = json.load(open(args[0]))
        record = json.load(open(args[1]))
    except (OSError, ValueError) as error:
        fail(str(error))
    regions = record.get("regions")
    capacity = record.get("capacity")
    if not regions or not capacity:
        fail(f"{args[1]} has no regions or capacity")
    tops = [m for m in design.get("modules", {}).values() if "settings" in m]
    if len(tops) != 1:
        fail(f"{args[0]}: expected one top module, found {len(tops)}")
    cells = tops[0]["cells"]

    use = {region: collections.Counter() for region in regions}
    units = collections.defaultdict(collections.Counter)
    units_in = collections.defaultdict(collections.Counter)
    outside, unplaced, loose = [], [], []
    for name, cell in cells.items():
        kind = cell["type"]
        attrs = cell.get("attributes", {})
        region = attrs.get("VSW_REGION")
        if region is None:
            if kind in dict(KINDS) and name not in FREE_CELLS:
                loose.append(name)
            continue
        if region not in regions:
            fail(f"{name} names unknown region {region}")
        match = re.match(r"X(\d+)/Y(\d+)/", attrs.get("NEXTPNR_BEL", ""))
        if not match:
            unplaced.append(name)
            continue
        x, y = int(match.group(1)), int(match.group(2))
        unit = (region, attrs.get("VSW_UNIT", "?"))
        if inside(x, y, regions[region]):
            units_in[unit][kind] += 1
        elif not anchored or kind == "DP16KD":
            outside.append(f"{name} ({kind}) at X{x}/Y{y}, region {region}")
        use[region][kind] += 1
        units[unit][kind] += 1

    total = sum(sum(n.values()) for n in use.values())
    if total == 0:
        fail("no cell carries a region; was the design placed with flow/floorplan.py?")
    if total != record.get("cells"):
        fail(f"{total} cells carry a region, the floorplan constrained {record.get('cells')}")

    print("| Region | " + " | ".join(label for _, label in KINDS) + " |")
    print("|---" * (len(KINDS) + 1) + "|")
    for region in regions:
        figures = []
        for kind, _ in KINDS:
            used, available = use[region][kind], capacity[region].get(kind, 0)
            share = f" ({100 * used / available:.0f} %)" if available else ""
            figures.append(f"{used} / {available}{share}")
        print(f"| {region} | " + " | ".join(figures) + " |")
    print()
    print("| Region | Unit | " + " | ".join(label for _, label in KINDS) +
          (" | LUT cells inside |" if anchored else " |"))
    print("|---" * (len(KINDS) + 2 + anchored) + "|")
    for (region, unit), counts in sorted(units.items()):
        line = f"| {region} | {unit} | " + " | ".join(str(counts[k]) for k, _ in KINDS) + " |"
        if anchored:
            comb = counts["TRELLIS_COMB"]
            share = 100 * units_in[(region, unit)]["TRELLIS_COMB"] / comb if comb else 100.0
            line += f" {share:.0f} % |"
        print(line)
    print()

    problems = []
    if outside:
        problems.append(f"{len(outside)} cells outside their region")
    if unplaced:
        problems.append(f"{len(unplaced)} region cells without a placement")
    if loose:
        problems.append(f"{len(loose)} logic or RAM cells without a region")
    for line in (outside + unplaced + loose)[:20]:
        print(f"region_report: {line}", file=sys.stderr)
    if problems:
        fail(", ".join(problems))
    if anchored:
        print(f"Every block RAM of the {total} labelled cells is inside its region.")
    else:
        print(f"Every one of {total} cells is inside its region.")


if __name__ == "__main__":
    main()
