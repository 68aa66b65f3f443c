#!/usr/bin/env python3
"""Figures of place-and-route runs: utilization, Fmax per clock, hold, runtime."""
import json
import re
import sys
from pathlib import Path

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "TRELLIS_IO",
             "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "DELAYF", "IDDRX2F", "ODDRX2F", "MULT18X18D"]


def summarize(run):
    run = Path(run)
    problems = []
    log = run / "nextpnr.log"
    report = run / "report.json"
    if not log.exists():
        return None, [f"{run}: no nextpnr.log"]
    text = log.read_text(errors="replace")
    status = (run / "exit_status").read_text().strip() if (run / "exit_status").exists() else "?"
    seconds = (run / "seconds").read_text().strip() if (run / "seconds").exists() else "?"
    if not report.exists():
        problems.append(f"{run}: no report.json (nextpnr exit {status})")
        return {"run": run.name, "status": status, "seconds": seconds}, problems

    data = json.loads(report.read_text())
    for section in ("fmax", "utilization"):
        if section not in data:
            problems.append(f"{run}: report has no {section} section")
    clocks = {}
    for name, figures in data.get("fmax", {}).items():
        achieved, target = figures["achieved"], figures["constraint"]
        clocks[name] = (achieved, target)
        if achieved < target:
            problems.append(f"{run}: clock {name} {achieved:.1f} MHz against {target:.1f} MHz")
    use = {k: (v["used"], v["available"]) for k, v in data.get("utilization", {}).items()
           if k in RESOURCES}
    # nextpnr prints the hold count only when it is not zero, so the count is
    # taken as zero only where the timing report itself is in the log
    routed = "Routing complete" in text
    if not routed:
        problems.append(f"{run}: routing did not complete")
    if "Max frequency for clock" not in text:
        problems.append(f"{run}: no timing report in nextpnr.log")
    holds = re.findall(r"(\d+) Hold/min time violations", text)
    hold = int(holds[-1]) if holds else 0
    if hold:
        problems.append(f"{run}: {hold} hold violations")
    if status != "0":
        reason = "timing failed" if routed else "routing failed"
        problems.append(f"{run}: nextpnr exit status {status} ({reason})")
    return {"run": run.name, "status": status, "seconds": seconds, "clocks": clocks,
            "use": use, "hold": hold, "routed": routed}, problems


def main():
    runs = sys.argv[1:]
    if not runs:
        sys.exit("usage: pnr_summary.py RUN_DIR...")
    all_problems = []
    for run in runs:
        result, problems = summarize(run)
        all_problems += problems
        if result is None:
            continue
        lines = [f"## {result['run']}", "",
                 f"nextpnr exit status {result['status']}, {result['seconds']} s, "
                 f"routing {'complete' if result.get('routed') else 'not complete'}", ""]
        if "clocks" in result:
            lines += ["| Clock | Achieved (MHz) | Target (MHz) |", "|---|---|---|"]
            for name, (achieved, target) in sorted(result["clocks"].items()):
                lines.append(f"| {name} | {achieved:.2f} | {target:.2f} |")
            lines += ["", "| Resource | Used | Available |", "|---|---|---|"]
            for name, (used, available) in sorted(result["use"].items()):
                lines.append(f"| {name} | {used} | {available} |")
            lines += ["", f"Hold/min time violations reported: {result['hold']}"]
        text = "\n".join(lines) + "\n"
        print(text)
        Path(run, "summary.md").write_text(text)
    for problem in all_problems:
        print("pnr_summary: " + problem, file=sys.stderr)
    return 1 if all_problems else 0


if __name__ == "__main__":
    sys.exit(main())
