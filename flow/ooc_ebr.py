"""Block RAM anchor of an out-of-context run (nextpnr-ecp5 --pre-place).

The unit's block RAMs are locked to the free sites nearest one tile, as the
full flow locks each unit's block RAMs beside its anchor (flow/floorplan.py).
The static placer otherwise spreads a unit with many block RAMs over the die
and, on the queues, stops converging with the block RAM overlap stuck above a
quarter. Memories of fewer block RAMs go nearest and a memory's blocks stay
together, so a wide buffer does not push the small pipeline memories out.
"""
import collections

# between the block RAM rows 22 and 46, as the queues sit in the full flow
ANCHOR = (64, 34)


def main(ctx):
    x, y = ANCHOR
    # a memory's blocks share the name before their ".column.row" suffix
    memories = collections.defaultdict(list)
    for name, cell in ctx.cells:
        if cell.type == "DP16KD":
            memories[name.rsplit(".", 2)[0]].append(name)
    rams = []
    for memory in sorted(memories, key=lambda m: (len(memories[m]), m)):
        rams.extend(sorted(memories[memory]))
    sites = []
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "DP16KD" and ctx.checkBelAvail(bel):
            sites.append(bel)
    if len(rams) > len(sites):
        raise RuntimeError(f"ooc_ebr: {len(rams)} block RAMs, {len(sites)} sites")

    # block RAM rows are 12 to 24 tiles apart, so a row counts half
    def distance(bel):
        loc = ctx.getBelLocation(bel)
        return 2 * abs(loc.x - x) + abs(loc.y - y), loc.y, loc.x
    sites.sort(key=distance)
    for name, bel in zip(rams, sites):
        ctx.bindBel(bel, ctx.cells[name], STRENGTH_LOCKED)  # noqa: F821
    print(f"ooc_ebr: {len(rams)} block RAMs locked beside tile {x}, {y}")


main(ctx)  # noqa: F821
