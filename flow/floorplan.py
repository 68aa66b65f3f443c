"""Unit placement regions for nextpnr-ecp5.

Every logic cell, flip-flop, distributed RAM and block RAM is given to a unit by
its instance path, and every unit to a region of the die. flow/pnr.sh places
the design once without regions (VSW_FLOORPLAN=label), unplaces every cell that
landed outside its region (floorplan.py release), and places those cells
itself inside their regions, near their neighbours (VSW_FLOORPLAN=place, with
--run). VSW_FLOORPLAN=constrain only applies the regions, for a placer run
from the command line. With --run and VSW_FLOORPLAN=measure it packs the
design and prints the unit sizes.
"""
import collections
import json
import os
import sys

# Regions as unions of rectangles in tile coordinates, inclusive, with x to
# the right and y downwards. Logic rows are 2 to 93 and block RAM rows are 22,
# 46, 70 and 82. Sizes are derived in doc/spec/flow.rst.
REGIONS = {
    "North": [(2, 2, 124, 13), (32, 14, 42, 22)],
    "Compiler": [(43, 14, 95, 57), (32, 23, 42, 57)],
    "West": [(2, 14, 31, 57), (2, 58, 28, 82), (2, 83, 55, 93)],
    "Centre": [(29, 58, 91, 82)],
    "East": [(96, 14, 124, 57), (92, 58, 124, 82), (56, 83, 124, 93)],
}

# Units by instance path, longest prefix first wins.
UNITS = [
    ("host_phy_rx", "host link", "West"),
    ("host_phy_tx", "host link", "West"),
    ("host_link", "host link", "West"),
    ("host_parser", "host parser", "West"),
    ("tracker", "tracker", "West"),
    ("host_arb", "host TX arbiter", "West"),
    ("host_format", "host TX formatter", "West"),
    ("host_credit_merge", "host credit merge", "West"),
    ("up_queue", "upstream queue", "West"),

    ("soc_phy_rx", "SoC link", "East"),
    ("soc_phy_tx", "SoC link", "East"),
    ("soc_link", "SoC link", "East"),
    ("soc_parser", "SoC parser", "East"),
    ("down_queue", "downstream queue", "East"),
    ("soc_format", "SoC formatter", "East"),
    ("soc_credit_merge", "SoC credit merge", "East"),

    ("route", "route lookup", "Centre"),
    ("route_alloc", "route lookup", "Centre"),
    ("route.map", "route search tree", "Centre"),
    ("route.down", "route lookup", "Centre"),
    ("route.up", "route lookup", "Centre"),
    ("clocks", "clocks and resets", "Centre"),

    ("route.compiler", "route-map compiler", "Compiler"),
    ("bridge", "bridge configuration", "Compiler"),

    ("trace", "trace", "North"),
    ("regs", "register bus", "North"),
    ("regs_rb_merge", "register bus", "North"),
    ("trace_rb_relay", "register bus", "North"),

    # queue inputs, with the queue they feed
    ("down_queue_in_a", "downstream queue", "East"),
    ("down_queue_in_b", "downstream queue", "East"),
    ("up_queue_in_a", "upstream queue", "West"),
    ("host_cpl_window", "upstream queue", "West"),
    ("linkloss_drop_merge", "downstream queue", "East"),

    # relays, in the region that holds the middle of their path
    ("route_dq_grant_relay", "route relays", "Centre"),
    ("route_pq_relay", "route relays", "Centre"),
    ("route_pq_grant_relay", "route relays", "Centre"),
    ("route_uq_relay", "route relays", "Centre"),
    ("route_uq_grant_relay", "route relays", "Centre"),
    ("bridge_rb_relay", "North relays to the Compiler and Centre", "Compiler"),
    ("route_rb_relay", "North relays to the Compiler and Centre", "Compiler"),
    ("trace_dn_tap_relay", "North relays to the Compiler and Centre", "Compiler"),
    ("trace_up_tap_relay", "North relays to the Compiler and Centre", "Compiler"),
    ("regs_request_relay", "North relays to the SoC link", "East"),
    ("soc_link_side_relay", "North relays to the SoC link", "East"),

    # reset synchronizers, each beside the logic it resets
    ("clocks.core_reset_west", "West resets", "West"),
    ("clocks.ref_reset_left", "West resets", "West"),
    ("clocks.core_reset_east", "East resets", "East"),
    ("clocks.ref_reset_right", "East resets", "East"),
    ("clocks.core_reset_compiler", "Compiler resets", "Compiler"),
    ("clocks.core_reset_north", "North resets", "North"),
    ("clocks.ref_reset_north", "North resets", "North"),
    ("clocks.sdram_reset", "North resets", "North"),
]

# Block RAM anchors: each unit's block RAMs are locked to the free block RAM
# sites of its region nearest this tile, units taken in this order, so its
# logic gathers around them instead of following RAMs spread over the die.
# Units next to the link pins go first and sit at the pin edge.
EBR_ANCHORS = [
    ("host link", (2, 82)),
    ("host parser", (8, 70)),
    ("tracker", (14, 58)),
    ("upstream queue", (18, 34)),
    ("SoC link", (124, 82)),
    ("SoC parser", (118, 70)),
    ("downstream queue", (108, 34)),
    ("route search tree", (60, 76)),
    ("route lookup", (60, 76)),
    ("route-map compiler", (60, 34)),
    ("bridge configuration", (88, 34)),
    ("trace", (37, 22)),
    ("register bus", (37, 22)),
]

# Reset synchronizers, by the net that their last flip-flop drives, are locked
# beside the middle of the logic they reset, because the placers leave a
# high-fanout driver wherever its few other nets pull it.
RESET_ANCHORS = [
    ("core_rst_west", "clocks.core_reset_west.", (14, 56)),
    ("core_rst_east", "clocks.core_reset_east.", (112, 56)),
    ("core_rst_centre", "clocks.core_reset_centre.", (60, 72)),
    ("core_rst_compiler", "clocks.core_reset_compiler.", (66, 36)),
    ("core_rst_north", "clocks.core_reset_north.", (60, 10)),
    ("ref_rst_left", "clocks.ref_reset_left.", (6, 70)),
    ("ref_rst_right", "clocks.ref_reset_right.", (120, 70)),
    ("ref_rst_north", "clocks.ref_reset_north.", (60, 10)),
    ("sdram_rst", "clocks.sdram_reset.", (60, 4)),
]

# Cells that yosys named after a top-level net, by the start of the name
TOP_LEVEL = [
    ("sdram_", "trace"),
    ("map_ever_live", "route lookup"),
]

# The packer's constant drivers feed every unit and stay free.
FREE_CELLS = ("$PACKER_GND", "$PACKER_VCC")

# Cell types that are kept in a region. IO, PLL, clock buffers and dividers
# are placed by the pins and the clock tree and stay free.
REGION_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")

# A net with more users than this carries no vote on which unit a cell is in.
VOTE_FANOUT = 32

# Passes that move settled cells towards their neighbours
SWEEPS = 6

# nextpnr's STRENGTH_WEAK, as written in a placed design
WEAK = 1

# Ports that tie a packed cell to its carry chain or distributed RAM partners
CLUSTER_PORTS = ("FCI", "FCO", "WAD", "WADO", "WD", "WDO")


def unit_of(path):
    """Unit and region of a cell or net name, or None."""
    for stem, unit in TOP_LEVEL:
        if path.startswith(stem):
            return unit, region_of_unit(unit)
    best = None
    for prefix, unit, region in UNITS:
        if path == prefix or path.startswith(prefix + "."):
            if best is None or len(prefix) > len(best[0]):
                best = (prefix, unit, region)
    return best[1:] if best else None


def region_of_unit(unit):
    for _, name, region in UNITS:
        if name == unit:
            return region
    return None


def cell_ports(cell):
    for name, port in cell.ports:
        if port.net is not None:
            yield name, port.net


def assign(ctx):
    """Unit of every region-type cell: by name, then by its neighbours.

    Packing renames carry chains ($nextpnr_CCU2C...), and yosys names some
    cells after the top-level net they drive, so those cells are given the unit
    that most of their nets and neighbouring cells belong to. A carry chain
    votes as one group because its inner cells touch nothing but the chain.
    """
    units, how = {}, {}
    open_cells = []
    for name, cell in ctx.cells:
        if cell.type not in REGION_TYPES or name in FREE_CELLS:
            continue
        found = unit_of(name)
        if found:
            units[name] = found[0]
            how[name] = "name"
        else:
            open_cells.append(name)

    # carry chains and other packer-made groups
    group = {name: name for name in open_cells}

    def root(name):
        while group[name] != name:
            group[name] = group[group[name]]
            name = group[name]
        return name

    for name in open_cells:
        for _, net in cell_ports(ctx.cells[name]):
            if not net.name.startswith("$nextpnr_CCU2C"):
                continue
            for other in net_cells(net):
                if other in group:
                    group[root(other)] = root(name)
    members = collections.defaultdict(list)
    for name in open_cells:
        members[root(name)].append(name)

    for _ in range(6):
        changed = False
        for key, names in members.items():
            if names[0] in units:
                continue
            votes = collections.Counter()
            for name in names:
                for _, net in cell_ports(ctx.cells[name]):
                    if net.name.startswith("$PACKER") or net.name.startswith("$glbnet"):
                        continue
                    found = unit_of(net.name)
                    if found:
                        votes[found[0]] += 1
                    cells = net_cells(net, VOTE_FANOUT)
                    if cells is None:
                        continue
                    for other in cells:
                        if other in units and other not in names:
                            votes[units[other]] += 1
            if votes:
                unit = votes.most_common(1)[0][0]
                for name in names:
                    units[name] = unit
                    how[name] = "neighbours"
                changed = True
        if not changed:
            break
    # A carry chain cannot be split over two regions, so all of it follows the
    # unit that most of its named cells belong to.
    chain = {}

    def top(name):
        while chain.get(name, name) != name:
            name = chain[name]
        return name

    for name, cell in ctx.cells:
        if cell.type != "TRELLIS_COMB":
            continue
        for port, net in cell_ports(cell):
            if port == "FCI" and net.driver.cell is not None:
                chain[top(net.driver.cell.name)] = top(name)
    members = collections.defaultdict(list)
    for name in chain:
        members[top(name)].append(name)
    for key, names in members.items():
        names = set(names) | {key}
        named = collections.Counter(units[n] for n in names if how.get(n) == "name")
        if named:
            unit = named.most_common(1)[0][0]
            for name in names:
                if name in units and units[name] != unit:
                    units[name] = unit
                    how[name] = "chain"

    missing = [name for name in open_cells if name not in units]
    return units, how, missing


def net_cells(net, limit=None):
    """Cells on a net, or None once there are more than limit of them."""
    cells = []
    if net.driver.cell is not None:
        cells.append(net.driver.cell.name)
    for user in net.users:
        if user.cell is not None:
            cells.append(user.cell.name)
            if limit is not None and len(cells) > limit:
                return None
    return cells


def region_at(x, y):
    for region, rects in REGIONS.items():
        for x0, y0, x1, y1 in rects:
            if x0 <= x <= x1 and y0 <= y <= y1:
                return region
    return None


def check_regions():
    """Rectangles must not overlap, or a bel would belong to two regions."""
    owner = {}
    for region, rects in REGIONS.items():
        for x0, y0, x1, y1 in rects:
            for x in range(x0, x1 + 1):
                for y in range(y0, y1 + 1):
                    if (x, y) in owner:
                        raise RuntimeError(f"floorplan: tile X{x}/Y{y} is in both "
                                           f"{owner[(x, y)]} and {region}")
                    owner[(x, y)] = region


def capacity(ctx):
    """Bels of each region-type inside each region."""
    sizes = {region: collections.Counter() for region in REGIONS}
    bels = {region: [] for region in REGIONS}
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind not in REGION_TYPES:
            continue
        loc = ctx.getBelLocation(bel)
        region = region_at(loc.x, loc.y)
        if region:
            sizes[region][kind] += 1
            bels[region].append(bel)
    return sizes, bels


def pins(ctx):
    """Extent of each interface's pins, from their LPF locations."""
    extent = {}
    for name, cell in ctx.cells:
        if cell.type != "TRELLIS_IO":
            continue
        if cell.bel is not None:
            loc = ctx.getBelLocation(cell.bel)
            x, y = loc.x, loc.y
        else:
            site = str(cell.attrs["BEL"]).split("/")
            x, y = int(site[0][1:]), int(site[1][1:])
        interface = name.split("_")[0].split("[")[0]
        x0, y0, x1, y1 = extent.get(interface, (x, y, x, y))
        extent[interface] = (min(x0, x), min(y0, y), max(x1, x), max(y1, y))
    return extent


def table(ctx, units):
    use = {region: collections.Counter() for region in REGIONS}
    per_unit = collections.defaultdict(collections.Counter)
    for name, unit in units.items():
        kind = ctx.cells[name].type
        use[region_of_unit(unit)][kind] += 1
        per_unit[unit][kind] += 1
    return use, per_unit


def log_tables(use, per_unit, sizes, how, extent):
    print("floorplan: unit sizes after packing")
    print(f"  {'unit':24} {'region':9} {'LUT cells':>9} {'FF':>7} {'DPR':>5} {'EBR':>4}")
    for unit in sorted(per_unit, key=lambda u: (region_of_unit(u), u)):
        n = per_unit[unit]
        print(f"  {unit:24} {region_of_unit(unit):9} {n['TRELLIS_COMB']:9} "
              f"{n['TRELLIS_FF']:7} {n['TRELLIS_RAMW']:5} {n['DP16KD']:4}")
    print("floorplan: region use against capacity")
    for region in REGIONS:
        n, cap = use[region], sizes[region]
        share = [f"{kind} {n[kind]}/{cap[kind]} ({100 * n[kind] / max(cap[kind], 1):.0f} %)"
                 for kind in REGION_TYPES]
        print(f"  {region:9} " + ", ".join(share))
    by_neighbours = collections.Counter(kind for kind in how.values())
    print(f"floorplan: cells assigned by name {by_neighbours['name']}, "
          f"by neighbours {by_neighbours['neighbours']}, "
          f"moved to their carry chain's unit {by_neighbours['chain']}")
    for interface, box in sorted(extent.items()):
        print(f"floorplan: {interface} pins span x {box[0]}..{box[2]}, y {box[1]}..{box[3]}")


def write_record(path, units, sizes):
    record = {
        "regions": {region: [list(rect) for rect in rects] for region, rects in REGIONS.items()},
        "capacity": {region: dict(sizes[region]) for region in REGIONS},
        "units": {unit: region for _, unit, region in UNITS},
        "cells": len(units),
    }
    with open(path, "w") as out:
        json.dump(record, out, indent=1)


def constrain(ctx, units, bels):
    for region, rects in REGIONS.items():
        ctx.createRectangularRegion(region, *rects[0])
        for bel in bels[region]:
            loc = ctx.getBelLocation(bel)
            if not any(x0 <= loc.x <= x1 and y0 <= loc.y <= y1 for x0, y0, x1, y1 in rects[:1]):
                ctx.addBelToRegion(region, bel)
    for name, unit in units.items():
        region = region_of_unit(unit)
        ctx.constrainCellToRegion(name, region)
        cell = ctx.cells[name]
        cell.setAttr("VSW_UNIT", unit)
        cell.setAttr("VSW_REGION", region)


def label(ctx, units):
    for name, unit in units.items():
        cell = ctx.cells[name]
        cell.setAttr("VSW_UNIT", unit)
        cell.setAttr("VSW_REGION", region_of_unit(unit))


def anchor_ebr(ctx, units, bels):
    """Lock every unit's block RAMs to its region's sites nearest its anchor."""
    order = [unit for unit, _ in EBR_ANCHORS]
    rams = collections.defaultdict(list)
    for name, unit in units.items():
        if ctx.cells[name].type == "DP16KD":
            if unit not in order:
                raise RuntimeError(f"floorplan: block RAM {name} of {unit} has no anchor")
            rams[unit].append(name)
    sites = {region: [bel for bel in bels[region] if ctx.getBelType(bel) == "DP16KD"
                      and ctx.checkBelAvail(bel)] for region in REGIONS}
    locked = 0
    for unit, (x, y) in EBR_ANCHORS:
        region = region_of_unit(unit)
        free = sites[region]
        if len(rams[unit]) > len(free):
            raise RuntimeError(f"floorplan: {unit} needs {len(rams[unit])} block RAMs, "
                               f"{region} has {len(free)} left")

        # block RAM rows are 12 to 24 tiles apart, so a row counts half
        def distance(bel):
            loc = ctx.getBelLocation(bel)
            return 2 * abs(loc.x - x) + abs(loc.y - y), loc.y, loc.x
        free.sort(key=distance)
        for name in sorted(rams[unit]):
            bel = free.pop(0)
            ctx.bindBel(bel, ctx.cells[name], STRENGTH_LOCKED)  # noqa: F821
            locked += 1
    print(f"floorplan: {locked} block RAMs locked beside their anchors")


def anchor_resets(ctx):
    """Lock each reset synchronizer's flip-flops at its anchor."""
    tiles = collections.defaultdict(list)
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "TRELLIS_FF" and ctx.checkBelAvail(bel):
            loc = ctx.getBelLocation(bel)
            tiles[(loc.x, loc.y)].append(bel)
    locked = 0
    for out_net, chain, (x, y) in RESET_ANCHORS:
        names = []
        for name, cell in ctx.cells:
            if cell.type != "TRELLIS_FF":
                continue
            for port, net in cell_ports(cell):
                if port == "Q" and (net.name == out_net or net.name.startswith(chain)):
                    names.append(name)
        if len(names) < 2:
            raise RuntimeError(f"floorplan: reset synchronizer of {out_net} not found")
        for name in sorted(names):
            cell = ctx.cells[name]
            bel = take_bel(ctx, tiles, cell, x, y)
            ctx.unbindBel(bel)
            ctx.bindBel(bel, cell, STRENGTH_LOCKED)  # noqa: F821
            locked += 1
    print(f"floorplan: {locked} reset synchronizer flip-flops locked at their anchors")


def bel_xy(bel):
    x, y = bel.split("/")[:2]
    return int(x[1:]), int(y[1:])


def in_cluster(cell):
    """Carry chains and distributed RAM are left to the placer's legaliser."""
    if cell.type == "TRELLIS_RAMW":
        return True
    for port, net in cell_ports(cell):
        if port.rstrip("0123456789") in CLUSTER_PORTS:
            return True
    return False


def nearest_in(region, x, y):
    best = None
    for x0, y0, x1, y1 in REGIONS[region]:
        cx, cy = min(max(x, x0), x1), min(max(y, y0), y1)
        distance = abs(cx - x) + abs(cy - y)
        if best is None or distance < best[0]:
            best = (distance, cx, cy)
    return best[1:]


def take_bel(ctx, tiles, cell, x, y):
    """Bind the cell to the nearest free bel around (x, y) that is legal."""
    for radius in range(0, 130):
        ring = [(x + dx, y + dy) for dx in range(-radius, radius + 1)
                for dy in (-radius, radius)]
        ring += [(x + dx, y + dy) for dx in (-radius, radius)
                 for dy in range(-radius + 1, radius)]
        for tile in ring:
            bels = tiles.get(tile)
            if not bels:
                continue
            for bel in list(bels):
                if not ctx.checkBelAvail(bel):
                    bels.remove(bel)
                    continue
                ctx.bindBel(bel, cell, STRENGTH_WEAK)  # noqa: F821
                if ctx.isBelLocationValid(bel, False):
                    bels.remove(bel)
                    return bel
                ctx.unbindBel(bel)
            if not bels:
                del tiles[tile]
    raise RuntimeError(f"floorplan: no legal bel left for {cell.name}")


def take_near(ctx, tiles, cell, x, y, reach):
    """Bind the cell to a legal free bel within reach of (x, y), or None."""
    for radius in range(0, min(reach, 5) + 1):
        ring = [(x + dx, y + dy) for dx in range(-radius, radius + 1)
                for dy in (-radius, radius)]
        ring += [(x + dx, y + dy) for dx in (-radius, radius)
                 for dy in range(-radius + 1, radius)]
        for tile in ring:
            for bel in list(tiles.get(tile, ())):
                if not ctx.checkBelAvail(bel):
                    tiles[tile].remove(bel)
                    continue
                ctx.bindBel(bel, cell, STRENGTH_WEAK)  # noqa: F821
                if ctx.isBelLocationValid(bel, False):
                    tiles[tile].remove(bel)
                    return bel
                ctx.unbindBel(bel)
    return None


def chains_and_rams(ctx, names):
    """Carry chains in carry order, and distributed RAMs by slot, among names."""
    chains, rams = [], []
    names = set(names)
    follows = {}
    for name in names:
        cell = ctx.cells[name]
        if cell.type == "TRELLIS_RAMW":
            slots = {"RAMW": name}
            for port, net in cell_ports(cell):
                if port == "WADO0":
                    for other in net_cells(net):
                        if other != name:
                            slots[other.rsplit("$DPRAM_COMB", 1)[-1]] = other
            rams.append(slots)
            continue
        for port, net in cell_ports(cell):
            if port == "FCI" and net.driver.cell is not None:
                before = net.driver.cell.name
                if before in names and dict(cell_ports(ctx.cells[before])).get("FCO") is not None \
                        and dict(cell_ports(ctx.cells[before]))["FCO"].name == net.name:
                    follows[before] = name
    heads = {name for name in follows} - set(follows.values())
    for head in sorted(heads):
        chain = [head]
        while chain[-1] in follows:
            chain.append(follows[chain[-1]])
        chains.append(chain)
    return chains, rams


SLICES = "ABCD"
RAM_SLOTS = {"0": "SLICEA.K0", "1": "SLICEA.K1", "2": "SLICEB.K0", "3": "SLICEB.K1",
             "RAMW": "SLICEC.RAMW"}


def cluster_bels(kind, members, x, y):
    """Bel names for a chain starting at slice A of tile (x, y), or a RAM there."""
    if kind == "chain":
        return [f"X{x + (i // 2) // 4}/Y{y}/SLICE{SLICES[(i // 2) % 4]}.K{i % 2}"
                for i in range(len(members))]
    return [f"X{x}/Y{y}/{RAM_SLOTS[slot]}" for slot in members]


def take_cluster(ctx, region, kind, members, cells, x, y):
    for radius in range(0, 130):
        ring = [(x + dx, y + dy) for dx in range(-radius, radius + 1)
                for dy in (-radius, radius)]
        ring += [(x + dx, y + dy) for dx in (-radius, radius)
                 for dy in range(-radius + 1, radius)]
        for tx, ty in ring:
            bels = cluster_bels(kind, members, tx, ty)
            places = [bel_xy(bel) for bel in bels]
            if any(region_at(*place) != region for place in places):
                continue
            try:
                if not all(ctx.checkBelAvail(bel) for bel in bels):
                    continue
            except Exception:
                continue
            for bel, cell in zip(bels, cells):
                ctx.bindBel(bel, cell, STRENGTH_WEAK)  # noqa: F821
            if all(ctx.isBelLocationValid(bel, False) for bel in bels):
                return bels
            for bel in bels:
                ctx.unbindBel(bel)
    raise RuntimeError(f"floorplan: no room for the {kind} of {cells[0].name}")


def free_positions(ctx, units):
    """Each released cell's place in the free placement, stretched into its region.

    Ranks are kept along each axis, so a unit keeps its own shape and its
    order against the other units of the region.
    """
    found = collections.defaultdict(list)
    for name, cell in ctx.cells:
        if name not in units or cell.bel is not None:
            continue
        try:
            x, y = (int(v) for v in str(cell.attrs["VSW_FREE_XY"]).split(","))
        except Exception:
            continue
        found[region_of_unit(units[name])].append((name, x, y))
    mapped = {}
    for region, cells in found.items():
        rects = REGIONS[region]
        x0, y0 = min(r[0] for r in rects), min(r[1] for r in rects)
        x1, y1 = max(r[2] for r in rects), max(r[3] for r in rects)
        by_x = sorted(cells, key=lambda c: c[1])
        by_y = sorted(cells, key=lambda c: c[2])
        count = len(cells)
        rank_x = {c[0]: i for i, c in enumerate(by_x)}
        rank_y = {c[0]: i for i, c in enumerate(by_y)}
        for name, _, _ in cells:
            x = x0 + (x1 - x0) * rank_x[name] // max(count - 1, 1)
            y = y0 + (y1 - y0) * rank_y[name] // max(count - 1, 1)
            mapped[name] = nearest_in(region, x, y)
    return mapped


def target(name, region, placed, mapped):
    """Between the cell's stretched free place and the median of its neighbours."""
    spots = []
    if placed:
        xs = sorted(p[0] for p in placed)
        ys = sorted(p[1] for p in placed)
        spots.append((xs[len(xs) // 2], ys[len(ys) // 2]))
    if name in mapped:
        spots.append(mapped[name])
    if not spots:
        x0, y0, x1, y1 = REGIONS[region][0]
        spots.append(((x0 + x1) // 2, (y0 + y1) // 2))
    x = sum(p[0] for p in spots) // len(spots)
    y = sum(p[1] for p in spots) // len(spots)
    return nearest_in(region, x, y)


def settle(ctx, units):
    """Place released cells inside their regions, near their neighbours.

    The placers keep a cell in its region only by searching outward from where
    their own global placement put it, which did not finish in 80 minutes on
    the whole design. So the released cells are placed here, and the result is
    routed as it is. A carry chain runs from slice A to D and on into the next
    tile to the right, and a distributed RAM takes slices A and B for its LUTs
    and C for its write port, as the packer lays them out.
    """
    free = collections.defaultdict(dict)
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind not in REGION_TYPES or not ctx.checkBelAvail(bel):
            continue
        x, y = bel_xy(bel)
        region = region_at(x, y)
        if region:
            free[(region, kind)].setdefault((x, y), []).append(bel)

    position, pending, neighbours = {}, set(), {}
    clustered = []
    for name, cell in ctx.cells:
        if cell.bel is not None:
            position[name] = bel_xy(cell.bel)
        elif name in units and in_cluster(cell):
            clustered.append(name)
        elif name in units:
            pending.add(name)
    on_net = {}
    for name in pending:
        near = set()
        for _, net in cell_ports(ctx.cells[name]):
            if net.name not in on_net:
                skip = net.name.startswith("$PACKER") or net.name.startswith("$glbnet")
                on_net[net.name] = None if skip else net_cells(net, VOTE_FANOUT)
            if on_net[net.name]:
                near.update(on_net[net.name])
        near.discard(name)
        neighbours[name] = near

    mapped = free_positions(ctx, units)

    # carry chains and distributed RAM first, as they need whole slices
    chains, rams = chains_and_rams(ctx, clustered)
    groups = [("chain", chain, chain) for chain in chains]
    groups += [("ram", list(slots), [slots[slot] for slot in slots]) for slots in rams]
    covered = {name for _, _, names in groups for name in names}
    if covered != set(clustered):
        raise RuntimeError(f"floorplan: {len(set(clustered) - covered)} clustered cells "
                           f"belong to no chain or RAM")
    for kind, members, names in groups:
        region = region_of_unit(units[names[0]])
        near = []
        for name in names:
            for _, net in cell_ports(ctx.cells[name]):
                cells = net_cells(net, VOTE_FANOUT)
                if cells and not net.name.startswith("$glbnet"):
                    near += [position[n] for n in cells if n in position]
        x, y = target(names[0], region, near, mapped)
        bels = take_cluster(ctx, region, kind, members, [ctx.cells[n] for n in names], x, y)
        for name, bel in zip(names, bels):
            position[name] = bel_xy(bel)
    print(f"floorplan: {len(chains)} carry chains and {len(rams)} distributed RAMs placed")

    settled = 0
    while pending:
        ready = sorted(name for name in pending if any(n in position for n in neighbours[name]))
        if not ready:
            ready = sorted(pending)
        for name in ready:
            cell = ctx.cells[name]
            region = region_of_unit(units[name])
            placed = [position[n] for n in neighbours[name] if n in position]
            x, y = target(name, region, placed, mapped)
            bel = take_bel(ctx, free[(region, cell.type)], cell, x, y)
            position[name] = bel_xy(bel)
            settled += 1
        pending.difference_update(ready)
    print(f"floorplan: {settled} released cells placed beside their neighbours")

    # Move single cells towards the median of all their neighbours, now that
    # every neighbour has a place, onto free bels only.
    for sweep in range(SWEEPS):
        moved = 0
        for name in sorted(neighbours):
            cell = ctx.cells[name]
            region = region_of_unit(units[name])
            placed = [position[n] for n in neighbours[name] if n in position]
            if not placed:
                continue
            xs = sorted(p[0] for p in placed)
            ys = sorted(p[1] for p in placed)
            x, y = nearest_in(region, xs[len(xs) // 2], ys[len(ys) // 2])
            here = position[name]
            gain = abs(here[0] - x) + abs(here[1] - y)
            if gain <= 1:
                continue
            old = cell.bel
            ctx.unbindBel(old)
            bel = take_near(ctx, free[(region, cell.type)], cell, x, y, gain - 1)
            if bel is None:
                ctx.bindBel(old, cell, STRENGTH_WEAK)  # noqa: F821
                continue
            free[(region, cell.type)].setdefault(here, []).append(old)
            position[name] = bel_xy(bel)
            moved += 1
        print(f"floorplan: sweep {sweep + 1} moved {moved} cells towards their neighbours")


def main(ctx, mode):
    if mode not in ("measure", "label", "anchor", "place", "constrain"):
        raise RuntimeError(f"floorplan: VSW_FLOORPLAN must be measure, label, anchor, place or "
                           f"constrain, not {mode!r}")
    if mode == "measure":
        ctx.pack()
    units, how, missing = assign(ctx)
    if missing:
        for name in missing[:20]:
            print(f"floorplan: no unit for {ctx.cells[name].type} {name}")
        raise RuntimeError(f"floorplan: {len(missing)} cells match no unit rule")
    check_regions()
    sizes, bels = capacity(ctx)
    use, per_unit = table(ctx, units)
    log_tables(use, per_unit, sizes, how, pins(ctx))
    record = os.environ.get("VSW_FLOORPLAN_RECORD")
    if record:
        write_record(record, units, sizes)
    if mode == "place":
        settle(ctx, units)
        constrain(ctx, units, bels)

        # A --run script's placement reaches the written design only as attributes.
        for name, cell in ctx.cells:
            if cell.bel is not None:
                cell.setAttr("NEXTPNR_BEL", cell.bel)
        print(f"floorplan: {len(units)} cells placed in {len(REGIONS)} regions")
    elif mode == "label":
        label(ctx, units)
        print(f"floorplan: {len(units)} cells labelled with their regions")
    elif mode == "anchor":
        label(ctx, units)
        anchor_ebr(ctx, units, bels)
        anchor_resets(ctx)
        print(f"floorplan: {len(units)} cells labelled with their regions")
    elif mode == "constrain":
        constrain(ctx, units, bels)
        print(f"floorplan: {len(units)} cells constrained to {len(REGIONS)} regions")


def release(source, target):
    """Unplace every region cell outside its region, with its whole cluster."""
    design = json.load(open(source))
    tops = [m for m in design["modules"].values() if "settings" in m]
    if len(tops) != 1:
        sys.exit(f"floorplan: {source}: expected one top module, found {len(tops)}")
    cells = tops[0]["cells"]

    # clusters by shared carry and RAM-write nets
    users = collections.defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if port.rstrip("0123456789") in CLUSTER_PORTS or port in CLUSTER_PORTS:
                for bit in bits:
                    if isinstance(bit, int):
                        users[bit].append(name)
    group = {}

    def root(name):
        while group.get(name, name) != name:
            name = group[name]
        return name

    for names in users.values():
        if 1 < len(names) <= 16:
            for other in names[1:]:
                group[root(other)] = root(names[0])

    outside = set()
    labelled = 0
    for name, cell in cells.items():
        attrs = cell["attributes"]
        region = attrs.get("VSW_REGION")
        if region is None:
            continue
        labelled += 1
        bel = attrs.get("NEXTPNR_BEL", "")
        if not bel.startswith("X"):
            sys.exit(f"floorplan: {source}: {name} is not placed")
        x, y = (int(part[1:]) for part in bel.split("/")[:2])
        if region_at(x, y) != region:
            outside.add(root(name))
    if labelled == 0:
        sys.exit(f"floorplan: {source} has no labelled cells")

    # Cells that stay are bound weakly, so refinement can still move them.
    released = collections.Counter()
    for name, cell in cells.items():
        attrs = cell["attributes"]
        if "VSW_REGION" not in attrs:
            continue
        if root(name) in outside:
            x, y = bel_xy(attrs["NEXTPNR_BEL"])
            attrs["VSW_FREE_XY"] = f"{x},{y}"
            del attrs["NEXTPNR_BEL"]
            attrs.pop("BEL_STRENGTH", None)
            released[attrs["VSW_REGION"]] += 1
        else:
            attrs["BEL_STRENGTH"] = format(WEAK, "032b")
    json.dump(design, open(target, "w"))
    for region in REGIONS:
        print(f"floorplan: {region}: {released[region]} cells released to be placed again")
    print(f"floorplan: {sum(released.values())} of {labelled} cells released")


if "ctx" in globals():
    main(ctx, os.environ.get("VSW_FLOORPLAN", "constrain"))  # noqa: F821
elif __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] != "release":
        sys.exit("usage: floorplan.py release PLACED_JSON RELEASED_JSON (or inside nextpnr-ecp5)")
    release(sys.argv[2], sys.argv[3])
