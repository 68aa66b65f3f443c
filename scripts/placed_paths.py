#!/usr/bin/env python3
"""Longest paths of one clock in a placed design, from flow/arc_dump.py's arcs.

nextpnr reports paths only after routing, and a design that does not route
gives none, so this walks the placed netlist with the placer's predicted net
delays and fixed cell delays for speed 8. The figures are estimates to find
which unit a long path crosses, not timing results. flow/pnr.sh also dumps the
arcs after routing, where each net delay is the routed one; the cell delays
stay the fixed speed-8 figures, so the list ranks paths and nextpnr's report
stays the timing result.

usage: placed_paths.py ARCS_JSON CLOCK_NET [--paths N] [--by-end]

--by-end gives the worst path into each register or block RAM instead of each
pair of units, with its LUT levels, for a unit timed alone.
"""
import argparse
import collections
import json
import sys

# cell delays in ns, speed 8, rounded from the ECP5 timing database
LUT = 0.40
CARRY_IN = 0.45      # LUT input to carry or sum
CARRY_STEP = 0.06    # carry in to carry out
CARRY_SUM = 0.30     # carry in to sum
RAM_READ = 0.45      # distributed RAM read address to data
RAMW = 0.10
FF_CLK_Q = 0.45
FF_SETUP = 0.15
FF_RESET_SETUP = 0.30
EBR_CLK_Q = 3.80     # without the output register
EBR_CLK_Q_REG = 1.00
EBR_SETUP = 0.30
RAM_WRITE_SETUP = 0.20

CLOCK_PORTS = ("CLK", "CLKA", "CLKB", "WCK")


def cell_clock(cell):
    for port in CLOCK_PORTS:
        if port in cell["ports"]:
            return cell["ports"][port][0]
    return None


def inside_arcs(cell):
    kind, mode = cell["type"], cell["params"].get("MODE", "")
    ins = [p for p, (_, way) in cell["ports"].items() if way == 0]
    outs = [p for p, (_, way) in cell["ports"].items() if way == 1]
    if kind == "TRELLIS_COMB" and "CCU2" in mode:
        for i in ins:
            for o in outs:
                if i == "FCI":
                    yield i, o, CARRY_STEP if o == "FCO" else CARRY_SUM
                elif i in "ABCD":
                    yield i, o, CARRY_IN
    elif kind == "TRELLIS_COMB" and "DPRAM" in mode:
        for i in ins:
            if i in "ABCD":
                for o in outs:
                    yield i, o, RAM_READ
    elif kind == "TRELLIS_COMB":
        for i in ins:
            if i in ("A", "B", "C", "D", "M", "SEL"):
                for o in outs:
                    yield i, o, LUT
    elif kind == "TRELLIS_RAMW":
        for i in ins:
            for o in outs:
                yield i, o, RAMW


def timing_points(cells, clock):
    launch, capture = {}, {}
    for name, cell in cells.items():
        if cell_clock(cell) != clock:
            continue
        kind, ports = cell["type"], cell["ports"]
        if kind == "TRELLIS_FF":
            if "Q" in ports:
                launch[(name, "Q")] = FF_CLK_Q
            for port in ("DI", "M", "CE", "LSR"):
                if port in ports:
                    capture[(name, port)] = FF_RESET_SETUP if port == "LSR" else FF_SETUP
        elif kind == "DP16KD":
            registered = "OUTREG" in cell["params"].get("REGMODE_B", "")
            for port, (_, way) in ports.items():
                if way == 1:
                    launch[(name, port)] = EBR_CLK_Q_REG if registered else EBR_CLK_Q
                elif port.startswith(("AD", "DI", "CE", "WE", "CS", "OCE")):
                    capture[(name, port)] = EBR_SETUP
        elif kind == "TRELLIS_COMB" and "DPRAM" in cell["params"].get("MODE", ""):
            for port in ports:
                if port.startswith(("WAD", "WD", "WRE")):
                    capture[(name, port)] = RAM_WRITE_SETUP
    return launch, capture


def unit_of(name):
    name = name.lstrip("\\$")
    return name.split(".")[0] if "." in name else name.split("_")[0]


def register_of(name):
    """A flip-flop or block RAM by the register or memory that yosys named it after."""
    for mark in ("_TRELLIS_FF", "_DP16KD", "_TRELLIS_RAMW", "_TRELLIS_COMB"):
        if mark in name:
            return name.split(mark)[0]
    return name.rsplit(".", 2)[0] if name.count(".") >= 2 else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arcs")
    parser.add_argument("clock")
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--by-end", action="store_true",
                        help="worst path into each register or block RAM, with its LUT levels")
    args = parser.parse_args()

    design = json.load(open(args.arcs))
    cells, nets = design["cells"], design["nets"]
    launch, capture = timing_points(cells, args.clock)
    if not launch or not capture:
        sys.exit(f"placed_paths: no flip-flop or block RAM on clock {args.clock}")

    after = collections.defaultdict(list)
    waiting = collections.Counter()
    points = set()
    for name, net in nets.items():
        if name.startswith("$glbnet"):
            continue
        driver = tuple(net["driver"])
        points.add(driver)
        for cell, port, delay in net["users"]:
            after[driver].append(((cell, port), delay, "net"))
            waiting[(cell, port)] += 1
            points.add((cell, port))
    for name, cell in cells.items():
        for i, o, delay in inside_arcs(cell):
            after[(name, i)].append(((name, o), delay, "cell"))
            waiting[(name, o)] += 1
            points.update(((name, i), (name, o)))

    # arrival times in topological order
    arrival, came_from = dict(launch), {}
    ready = collections.deque(p for p in points if waiting[p] == 0)
    while ready:
        point = ready.popleft()
        for nxt, delay, kind in after.get(point, ()):
            if point in arrival and arrival[point] + delay > arrival.get(nxt, -1.0):
                arrival[nxt] = arrival[point] + delay
                came_from[nxt] = (point, delay, kind)
            waiting[nxt] -= 1
            if waiting[nxt] == 0:
                ready.append(nxt)
    looped = sum(1 for p in points if waiting[p] > 0)
    if looped:
        sys.exit(f"placed_paths: {looped} pins on combinational loops")

    # worst path for each pair of start and end units
    ends = sorted(((arrival[p] + setup, p) for p, setup in capture.items() if p in arrival),
                  reverse=True)
    shown, pairs = 0, set()
    for total, end in ends:
        if shown == args.paths:
            break
        path = [end]
        while path[-1] in came_from:
            path.append(came_from[path[-1]][0])
        path.reverse()
        pair = (unit_of(path[0][0]), unit_of(end[0]))
        if args.by_end:
            pair = (register_of(path[0][0]), register_of(end[0]))
        if pair in pairs:
            continue
        pairs.add(pair)
        shown += 1
        wire = sum(came_from[p][1] for p in path[1:] if came_from[p][2] == "net")
        levels = sum(1 for p in path[1:] if came_from[p][2] == "cell" and cells[p[0]]["type"] == "TRELLIS_COMB"
                     and "CCU2" not in cells[p[0]]["params"].get("MODE", "") and p[1] in ("F", "OFX"))
        chains = len({p[0] for p in path if cells[p[0]]["type"] == "TRELLIS_COMB"
                      and "CCU2" in cells[p[0]]["params"].get("MODE", "")})
        print(f"## {total:.2f} ns ({1000 / total:.1f} MHz), {wire:.2f} ns in nets, "
              f"{pair[0]} -> {pair[1]}, {levels} LUT levels, {chains} carry cells")
        for point in path:
            step = came_from.get(point)
            kind, delay = (step[2], step[1]) if step else ("start", 0.0)
            loc = cells[point[0]]["loc"]
            print(f"   {kind:5} {delay:5.2f} {arrival[point]:6.2f}  {str(loc):10} "
                  f"{point[0][:96]}.{point[1]}")


if __name__ == "__main__":
    main()
