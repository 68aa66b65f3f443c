"""Arcs of a placed design with nextpnr's predicted delays, for scripts/placed_paths.py.

Run inside nextpnr-ecp5 with --run on a placed design; writes VSW_ARCS_OUT.
"""
import json
import os

PARAMS = ("MODE", "REGMODE_A", "REGMODE_B")


def param(cell, key):
    try:
        return str(cell.params[key])
    except (KeyError, IndexError):
        return None


cells = {}
for name, cell in ctx.cells:  # noqa: F821
    loc = ctx.getBelLocation(cell.bel) if cell.bel is not None else None  # noqa: F821
    params = {key: param(cell, key) for key in PARAMS if param(cell, key) is not None}
    ports = {}
    for port, info in cell.ports:
        if info.net is not None:
            ports[port] = [info.net.name, int(info.type)]
    cells[name] = {"type": cell.type, "loc": [loc.x, loc.y] if loc else None,
                   "params": params, "ports": ports}

# an unrouted arc's delay is the placer's prediction
nets = {}
for name, net in ctx.nets:  # noqa: F821
    if net.driver.cell is None:
        continue
    users = []
    for user in net.users:
        delay = ctx.getNetinfoRouteDelay(net, user)  # noqa: F821
        users.append([user.cell.name, user.port, ctx.getDelayNS(delay)])  # noqa: F821
    nets[name] = {"driver": [net.driver.cell.name, net.driver.port], "users": users}

with open(os.environ["VSW_ARCS_OUT"], "w") as out:
    json.dump({"cells": cells, "nets": nets}, out)
