#!/usr/bin/env python3
"""Check that every SDRAM pin register sits in the pin's IOLOGIC, on a netlist
packed by nextpnr-ecp5 (--pack-only --write)."""
import argparse
import json
import re
import sys

PAD = "TRELLIS_IO"
IOLOGIC = ("IOLOGIC", "SIOLOGIC")
LOCATE = re.compile(r'^\s*LOCATE\s+COMP\s+"([^"]+)"\s+SITE', re.IGNORECASE)


def lpf_ports(paths, prefix):
    ports = []
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = LOCATE.match(line)
                if match and match.group(1).startswith(prefix):
                    ports.append(match.group(1))
    return ports


class Packed:
    def __init__(self, path):
        with open(path) as handle:
            design = json.load(handle)
        modules = design.get("modules", {})
        if len(modules) != 1:
            raise ValueError(f"expected one module in {path}, found {len(modules)}")
        self.module = next(iter(modules.values()))
        self.cells = self.module.get("cells", {})

        # every port bit by name, as the LPF spells it
        self.port_of_bit = {}
        self.direction = {}
        for name, port in self.module.get("ports", {}).items():
            bits = port["bits"]
            for index, bit in enumerate(bits):
                label = f"{name}[{index}]" if len(bits) > 1 else name
                self.port_of_bit[bit] = label
                self.direction[label] = port["direction"]

        # drivers and loads of every net, from the cells' port directions
        self.drivers, self.loads = {}, {}
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell.get("connections", {}).items():
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    side = self.drivers if directions.get(pin) == "output" else self.loads
                    side.setdefault(bit, []).append((cell_name, pin))

    def pads(self):
        found = {}
        for name, cell in self.cells.items():
            if cell["type"] != PAD:
                continue
            for bit in cell["connections"].get("B", []):
                if bit in self.port_of_bit:
                    found[self.port_of_bit[bit]] = name
        return found

    def pin(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin, [])
        return bits[0] if bits else None

    def is_constant(self, bit):
        if isinstance(bit, str):
            return True
        return all(cell.startswith("$PACKER_") or self.cells[cell]["type"] in ("VCC", "GND")
                   for cell, _ in self.drivers.get(bit, []))

    def cell_text(self, cell, pin):
        return f"{cell} ({self.cells[cell]['type']}.{pin})"


def is_iologic(packed, cell):
    return packed.cells[cell]["type"] in IOLOGIC


def check_output(packed, pad, pin, iol_pin, mode_key):
    """The pad's data or enable either comes from an IOLOGIC register or is a
    constant. Returns a finding or None."""
    bit = packed.pin(pad, pin)
    if bit is not None and not packed.is_constant(bit):
        drivers = [packed.cell_text(c, p) for c, p in packed.drivers.get(bit, [])]
        return f"{pin} routed through the fabric from {', '.join(drivers) or 'nothing'}"
    bit = packed.pin(pad, iol_pin)
    if bit is None:
        return None
    for cell, _ in packed.drivers.get(bit, []):
        if not is_iologic(packed, cell):
            return f"{iol_pin} driven by {packed.cell_text(cell, iol_pin)}"
        params = packed.cells[cell].get("parameters", {})
        if params.get(mode_key) != "FF" and "ODDR" not in params.get("MODE", ""):
            return f"{iol_pin} from {cell} without its register ({mode_key} " \
                   f"{params.get(mode_key)!r}, MODE {params.get('MODE')!r})"
    return None


def check_input(packed, pad):
    """Whatever reads the pad is the input register of an IOLOGIC."""
    bit = packed.pin(pad, "O")
    if bit is None:
        return None
    findings = []
    for cell, pin in packed.loads.get(bit, []):
        params = packed.cells[cell].get("parameters", {})
        if not is_iologic(packed, cell):
            findings.append(f"O read in the fabric by {packed.cell_text(cell, pin)}")
        elif params.get("FF.INREGMODE") != "FF" or not packed.cells[cell]["connections"].get("INFF"):
            findings.append(f"O read by {cell} without its input register")
    return "; ".join(findings) or None


def check(packed, ports):
    pads = packed.pads()
    findings, passed = [], 0
    for port in ports:
        pad = pads.get(port)
        if pad is None:
            findings.append(f"{port}: no {PAD} cell on this port")
            continue
        direction = packed.direction[port]
        problems = []
        if direction in ("output", "inout"):
            problems.append(check_output(packed, pad, "I", "IOLDO", "OUTREG.OUTREGMODE"))
            if packed.pin(pad, "I") is None and packed.pin(pad, "IOLDO") is None:
                problems.append("no output data")
        if direction == "inout":
            problems.append(check_output(packed, pad, "T", "IOLTO", "TSREG.OUTREGMODE"))
        if direction in ("input", "inout"):
            problems.append(check_input(packed, pad))
        problems = [p for p in problems if p]
        if problems:
            findings.append(f"{port}: " + "; ".join(problems))
        else:
            passed += 1
    return findings, passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("packed", help="JSON written by nextpnr-ecp5 --pack-only --write")
    parser.add_argument("--lpf", required=True, action="append",
                        help="constraints that place the SDRAM pins, may be repeated")
    parser.add_argument("--prefix", default="sdram_", help="port name prefix of the SDRAM pins")
    args = parser.parse_args()

    try:
        ports = lpf_ports(args.lpf, args.prefix)
    except OSError as error:
        sys.exit(f"iologic_check: cannot read the constraints: {error}")
    if not ports:
        sys.exit(f"iologic_check: no port starting with {args.prefix!r} in {', '.join(args.lpf)}")
    try:
        packed = Packed(args.packed)
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"iologic_check: cannot read {args.packed}: {error}")
    if not any(cell["type"] == PAD for cell in packed.cells.values()):
        sys.exit(f"iologic_check: no {PAD} cell in {args.packed}, is it a packed netlist?")

    findings, passed = check(packed, ports)
    for line in findings:
        print(line)
    print(f"{passed} of {len(ports)} {args.prefix}* pins have every register in IOLOGIC, "
          f"{len(findings)} findings")
    sys.exit(1 if findings else 0)


if __name__ == "__main__":
    main()
