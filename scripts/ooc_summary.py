#!/usr/bin/env python3
"""Table of the out-of-context runs of flow/ooc.sh: LUT, FF and EBR after
packing and Fmax per clock at speed 8 and 7 against the aim."""
import json
import sys
from pathlib import Path


def run_names(units):
    for line in Path(units).read_text().splitlines():
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        top, params = fields[0], fields[3:]
        yield top + "".join(f"_{p.split('=')[0]}{p.split('=')[1]}" for p in params)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: ooc_summary.py BUILD_DIR UNITS_FILE")
    build, units = Path(sys.argv[1]), sys.argv[2]
    problems = []
    lines = ["| Unit | Speed | LUT-sized cells | FF | EBR | Clock | Fmax (MHz) | Aim (MHz) |",
             "|---|---|---|---|---|---|---|---|"]
    for name in run_names(units):
        for speed in (8, 7):
            report = build / f"{name}_s{speed}.json"
            aim_file = build / f"{name}_s{speed}.aim"
            if not report.exists() or not aim_file.exists():
                problems.append(f"{name} speed {speed}: no report")
                continue
            data = json.loads(report.read_text())
            if "fmax" not in data or "utilization" not in data:
                problems.append(f"{name} speed {speed}: report without fmax or utilization")
                continue
            aim = float(aim_file.read_text())
            use = data["utilization"]
            cells = [str(use.get(k, {}).get("used", 0)) for k in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD")]
            if not data["fmax"]:
                problems.append(f"{name} speed {speed}: no clock in the report")
            for clock, figures in sorted(data["fmax"].items()):
                achieved = figures["achieved"]
                mark = "" if achieved >= aim else " (miss)"
                lines.append(f"| {name} | {speed} | {' | '.join(cells)} | {clock} | "
                             f"{achieved:.1f}{mark} | {aim:.0f} |")
    print("\n".join(lines))
    for problem in problems:
        print("ooc_summary: " + problem, file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
