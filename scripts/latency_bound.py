#!/usr/bin/env python3
"""Pin-to-pin latency bounds from measured figures, clock periods and the link's frame rules."""

import argparse
import json
import math
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
INPUTS = ROOT / "doc" / "spec" / "latency_inputs.json"
TABLE = ROOT / "doc" / "spec" / "latency_table.rst"


class InputError(Exception):
    pass


def need(table, key, where):
    if not isinstance(table, dict) or key not in table:
        raise InputError(f"{where}: missing '{key}'")
    return table[key]


def number(table, key, where, low=None):
    value = need(table, key, where)
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise InputError(f"{where}: '{key}' is not a number")
    if low is not None and value < low:
        raise InputError(f"{where}: '{key}' is {value}, below {low}")
    return float(value)


def flood_words(link):
    """Words of short frames that can go out ahead of the last UR of a burst.

    The host may send as many back-to-back minimum reads as it holds NP header
    credits, and each UR takes exactly as long on host TX as its read took on
    host RX, so every short frame that the framer puts ahead of a waiting UR in
    that burst delays the rest of the burst. A waiting TLP goes ahead of FC
    updates and of an ACK below its wait limit, so the frames ahead are the one
    already on the wire when the first UR is ready and the ACKs that reach
    their limit, at least limit + 2 words apart. No UR has more than one
    short frame started ahead of it.
    """
    where = "link"
    credits = int(number(link, "np_header_credits", where, 1))
    ur = number(link, "ur_frame_words", where, 1)
    short = number(link, "short_frame_words", where, 1)
    on_wire = number(link, "short_frames_on_wire", where, 0)
    ack_gap = number(link, "ack_wait_limit", where, 0) + short
    ahead = 0.0
    for _ in range(100):
        span = (credits - 1) * ur + ahead
        frames = min(on_wire + math.floor(span / ack_gap), credits)
        if frames * short == ahead:
            return ahead
        ahead = frames * short
    raise InputError("link: flood allowance does not settle")


def housekeeping_words(link):
    # a waiting TLP goes ahead of every short frame that has not started, so
    # only the one already on the wire is ahead of it
    return number(link, "short_frames_on_wire", "link", 0) * number(link, "short_frame_words", "link", 1)


def allowance_words(kind, link):
    if kind == "none":
        return 0.0
    if kind == "housekeeping":
        return housekeeping_words(link)
    if kind == "flood":
        return flood_words(link)
    if kind == "upstream":
        return number(link, "largest_upstream_frame_words", "link", 1) + housekeeping_words(link)
    raise InputError(f"unknown allowance '{kind}'")


def slope_cycles(measured, grades):
    """Core cycles implied by the same path measured at both core clocks."""
    periods = {g: 1000.0 / number(grades[g], "core_mhz", f"grades.{g}", 1) for g in measured}
    if len(measured) < 2:
        return None
    (g1, m1), (g2, m2) = sorted(measured.items(), key=lambda item: periods[item[0]])[:2]
    step = periods[g2] - periods[g1]
    if step <= 0:
        return None
    return (number(m2, "min", "measured") - number(m1, "min", "measured")) / step


def evaluate(data):
    bound = number(data, "bound_ns", "inputs", 1)
    word_ns = 1000.0 / number(data, "word_mhz", "inputs", 1)
    alignment = number(data, "alignment_bits", "inputs", 0) * number(data, "bit_ns", "inputs", 0)
    link = need(data, "link", "inputs")
    grades = need(data, "grades", "inputs")
    paths = need(data, "paths", "inputs")
    cases = need(data, "cases", "inputs")
    if not cases:
        raise InputError("inputs: no cases")

    problems = []
    for grade, info in grades.items():
        where = f"grades.{grade}"
        if need(info, "routed_crossings_pass", where) is not True:
            problems.append(f"grade {grade}: routed crossings not shown within their bounds, "
                            f"so a synchronizer may take a cycle more than counted")
        if number(info, "routed_word_mhz_min", where, 0) < number(data, "word_mhz", "inputs"):
            problems.append(f"grade {grade}: a routed word clock is below "
                            f"{data['word_mhz']:.0f} MHz")

    for name, path in paths.items():
        cycles = number(path, "core_cycles", f"paths.{name}", 0)
        slope = slope_cycles(need(path, "measured", f"paths.{name}"), grades)
        if slope is not None and cycles < math.floor(slope):
            raise InputError(f"paths.{name}: core_cycles {cycles:.0f} is below the "
                             f"{slope:.1f} cycles that the two core clocks imply")

    rows = []
    for case in cases:
        where = f"case '{case.get('name', '?')}'"
        path = need(paths, need(case, "path", where), where)
        required = case.get("required", True)
        words = allowance_words(need(case, "ahead", where), link)
        cycles = number(path, "core_cycles", where, 0)
        stall = number(case, "extra_core_cycles", where, 0) if "extra_core_cycles" in case else 0.0
        for grade, info in sorted(grades.items(), key=lambda item: -float(item[0])):
            measured = need(need(path, "measured", where), grade, where)
            core_ns = 1000.0 / number(info, "core_mhz", f"grades.{grade}", 1)
            routed_ns = max(core_ns, 1000.0 / number(info, "routed_core_mhz", f"grades.{grade}", 1))
            base = number(measured, "min", where, 0)
            phases = core_ns + word_ns
            ahead = words * word_ns + stall * core_ns
            at_pll = base + phases + alignment + ahead
            at_routed = at_pll + (cycles + 1 + stall) * (routed_ns - core_ns)
            seen = case.get("worst_seen", {}).get(grade)
            row = dict(case=case["name"], grade=grade, required=required,
                       core_mhz=info["core_mhz"], base=base, phases=phases, alignment=alignment,
                       ahead_words=words, stall=stall, ahead=ahead, at_pll=at_pll,
                       routed_mhz=1000.0 / routed_ns, at_routed=at_routed,
                       seen=seen[0] if seen else None,
                       margin=bound - max(at_pll, at_routed))
            rows.append(row)
            if required and row["margin"] < 0:
                problems.append(f"{case['name']}, grade {grade}: {max(at_pll, at_routed):.1f} ns, "
                                f"{-row['margin']:.1f} ns over {bound:.0f} ns")
    return rows, problems


def cell(value, digits=1):
    return "" if value is None else f"{value:,.{digits}f}"


def table_text(rows):
    lines = [
        ".. Generated by scripts/latency_bound.py from latency_inputs.json. Do not edit by hand.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    head = ["Case", "Grade", "Measured minimum", "Phases and alignment", "Ahead (words, core cycles)",
            "Bound at PLL clock", "Routed core (MHz)", "Bound at routed clock",
            "Worst seen", "Margin"]
    rows_out = [head]
    for row in rows:
        margin = cell(row["margin"]) if row["required"] else "no requirement"
        rows_out.append([row["case"], row["grade"], cell(row["base"]),
                         cell(row["phases"] + row["alignment"]),
                         f"{row['ahead_words']:.0f}, {row['stall']:.0f}", cell(row["at_pll"]),
                         cell(row["routed_mhz"], 2), cell(row["at_routed"]),
                         cell(row["seen"]), margin])
    for out in rows_out:
        lines.append(f"   * - {out[0]}")
        lines += [f"     - {value}" for value in out[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("inputs", nargs="?", default=str(INPUTS))
    parser.add_argument("--write", metavar="RST", help="write the table to this file")
    parser.add_argument("--check", metavar="RST",
                        help="fail if this committed table differs from the inputs")
    args = parser.parse_args()

    try:
        data = json.loads(Path(args.inputs).read_text())
        rows, problems = evaluate(data)
    except (OSError, ValueError, InputError, KeyError, TypeError) as error:
        print(f"latency_bound: cannot run: {error}", file=sys.stderr)
        return 2

    for row in rows:
        print(f"{row['case']:<58} grade {row['grade']}: {row['at_pll']:6.1f} ns at "
              f"{row['core_mhz']:.0f} MHz, {row['at_routed']:6.1f} ns at "
              f"{row['routed_mhz']:.2f} MHz routed")
    text = table_text(rows)
    status = 0
    if args.write:
        Path(args.write).write_text(text)
        print(f"wrote {args.write}")
    if args.check:
        path = Path(args.check)
        if not path.exists() or path.read_text() != text:
            print(f"latency_bound: {path} is not what the inputs give", file=sys.stderr)
            status = 1
    for problem in problems:
        print(f"latency_bound: {problem}", file=sys.stderr)
    if problems:
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
