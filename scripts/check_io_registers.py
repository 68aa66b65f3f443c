#!/usr/bin/env python3
"""Fail unless every SDRAM pin register sits in its pad's IOLOGIC after packing.

Reads the JSON that nextpnr-ecp5 writes with --pack-only --write. Each command,
address and mask pad must take its output from an IOLOGIC output register,
each DQ pad its output, its output enable and its capture as well, and the pin
clock must leave through an IOLOGIC on the same clock net.
"""
import argparse
import json
import sys

OUTPUTS = ["sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n", "sdram_ba", "sdram_a",
           "sdram_dqm"]
BIDIRS = ["sdram_dq"]
CLOCK = "sdram_clk"
IOLOGIC_TYPES = ("IOLOGIC", "SIOLOGIC")


def param(cell, name):
    return str(cell.get("parameters", {}).get(name, "")).strip()


def one_net(cell, port):
    bits = cell["connections"].get(port, [])
    return bits[0] if len(bits) == 1 and isinstance(bits[0], int) else None


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.drivers = {}
        self.users = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.drivers.setdefault(bit, []).append((name, port))
                    else:
                        self.users.setdefault(bit, []).append((name, port))
        self.pads = {}
        for name, cell in self.cells.items():
            if cell["type"] == "TRELLIS_IO":
                net = one_net(cell, "B")
                if net is not None:
                    self.pads[net] = name

    def port_bits(self, port):
        if port not in self.module["ports"]:
            raise KeyError(f"top-level port {port} not in the packed netlist")
        return self.module["ports"][port]["bits"]

    def iologic_on(self, net, port):
        """The IOLOGIC whose port drives or reads net, or None."""
        found = [(cell, p) for cell, p in self.drivers.get(net, []) + self.users.get(net, [])
                 if self.cells[cell]["type"] in IOLOGIC_TYPES and p == port]
        return found[0][0] if len(found) == 1 else None


def check_output(netlist, pad_name, pad, problems, clocks):
    if param(pad, "DATAMUX_OREG") != "IOLDO":
        problems.append(f"{pad_name}: output not taken from the IOLOGIC (DATAMUX_OREG)")
        return None
    iologic = netlist.iologic_on(one_net(pad, "IOLDO"), "IOLDO")
    if iologic is None:
        problems.append(f"{pad_name}: no IOLOGIC drives IOLDO")
        return None
    cell = netlist.cells[iologic]
    if param(cell, "OUTREG.OUTREGMODE") != "FF":
        problems.append(f"{pad_name}: IOLOGIC {iologic} has no output register")
    clocks.add(one_net(cell, "CLK"))
    return iologic


def check_bidir(netlist, pad_name, pad, problems, clocks):
    iologic = check_output(netlist, pad_name, pad, problems, clocks)
    if param(pad, "TRIMUX_TSREG") != "IOLTO":
        problems.append(f"{pad_name}: output enable not taken from the IOLOGIC (TRIMUX_TSREG)")
    elif netlist.iologic_on(one_net(pad, "IOLTO"), "IOLTO") != iologic or iologic is None:
        problems.append(f"{pad_name}: output enable not from the pad's own IOLOGIC")
    elif param(netlist.cells[iologic], "TSREG.OUTREGMODE") != "FF":
        problems.append(f"{pad_name}: IOLOGIC {iologic} has no tristate register")
    pad_in = one_net(pad, "O")
    readers = netlist.users.get(pad_in, []) if pad_in is not None else []
    if [(iologic, "PADDI")] != readers:
        problems.append(f"{pad_name}: pad input read by {readers or 'nothing'}, "
                        "not by the IOLOGIC alone")
    elif param(netlist.cells[iologic], "FF.INREGMODE") != "FF":
        problems.append(f"{pad_name}: IOLOGIC {iologic} has no input register")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("packed", help="JSON written by nextpnr-ecp5 --pack-only --write")
    args = parser.parse_args()

    with open(args.packed) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        sys.exit(f"check_io_registers: {len(modules)} modules in {args.packed}, expected 1")
    netlist = Netlist(next(iter(modules.values())))

    problems = []
    clocks = set()
    counts = {"output": 0, "bidir": 0}
    try:
        for kind, ports in (("output", OUTPUTS), ("bidir", BIDIRS)):
            for port in ports:
                for index, net in enumerate(netlist.port_bits(port)):
                    pad_name = f"{port}[{index}]"
                    if net not in netlist.pads:
                        problems.append(f"{pad_name}: no TRELLIS_IO on the port")
                        continue
                    pad = netlist.cells[netlist.pads[net]]
                    counts[kind] += 1
                    if kind == "output":
                        check_output(netlist, pad_name, pad, problems, clocks)
                    else:
                        check_bidir(netlist, pad_name, pad, problems, clocks)
        clock_bits = netlist.port_bits(CLOCK)
    except KeyError as error:
        sys.exit(f"check_io_registers: {error.args[0]}")

    pin_clock = None
    clock_net = clock_bits[0] if len(clock_bits) == 1 else None
    if clock_net not in netlist.pads:
        problems.append(f"{CLOCK}: no TRELLIS_IO on the port")
    else:
        pad = netlist.cells[netlist.pads[clock_net]]
        iologic = netlist.iologic_on(one_net(pad, "IOLDO"), "IOLDO")
        if iologic is None:
            problems.append(f"{CLOCK}: not driven from an IOLOGIC")
        else:
            pin_clock = one_net(netlist.cells[iologic], "CLK")
    if len(clocks) > 1:
        problems.append(f"pin registers on {len(clocks)} different clock nets")
    elif pin_clock is not None and clocks and pin_clock not in clocks:
        problems.append(f"{CLOCK} IOLOGIC clocked apart from the pin registers")

    for line in problems:
        print(line)
    print(f"io registers: {counts['output']} output pads, {counts['bidir']} DQ pads, "
          f"{len(problems)} problems")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
