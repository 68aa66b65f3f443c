#!/usr/bin/env python3
"""Constraints and flow settings against the specification's pins and clocks."""
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = ROOT / "rtl/top/vsw_top.v"
LPF = ROOT / "constraints/vsw_pins.lpf"

# clock table of the specification (MHz)
PORT_CLOCKS = {"ref_clk": 100.0, "host_rx_clk": 240.0, "soc_rx_clk": 240.0}
CORE_MHZ = {"8": 90, "7": 75}


def top_ports():
    text = TOP.read_text()
    header = re.search(r"module\s+vsw_top\b.*?\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit("check_constraints: no vsw_top header")
    ports = {}
    for decl in re.finditer(r"(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[(\d+):(\d+)\]\s*)?(\w+)",
                            header.group(1)):
        if decl.group(2):
            high, low = int(decl.group(3)), int(decl.group(4))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{decl.group(5)}[{bit}]"] = decl.group(1)
        else:
            ports[decl.group(5)] = decl.group(1)
    return ports


def lpf_entries():
    locate, iotype, freq = {}, {}, {}
    for number, line in enumerate(LPF.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if m := re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([A-Z]+\d+)";', line):
            locate[m.group(1)] = m.group(2)
        elif m := re.fullmatch(r'IOBUF PORT "([^"]+)" IO_TYPE=(\w+)(?: .*)?;', line):
            iotype[m.group(1)] = m.group(2)
        elif m := re.fullmatch(r'FREQUENCY PORT "([^"]+)" ([\d.]+) MHZ;', line):
            freq[m.group(1)] = float(m.group(2))
        else:
            raise SystemExit(f"check_constraints: {LPF.name}:{number}: line not understood: {line}")
    return locate, iotype, freq


def main():
    errors = []

    plan = subprocess.run([sys.executable, str(ROOT / "scripts/pinplan.py"), "--check"],
                          capture_output=True, text=True)
    if plan.returncode != 0:
        errors.append("pin plan check failed: " + plan.stderr.strip())

    ports = top_ports()
    locate, iotype, freq = lpf_entries()
    for port in ports:
        if port not in locate:
            errors.append(f"{port} has no LOCATE")
        if port not in iotype:
            errors.append(f"{port} has no IO_TYPE")
    for port in locate:
        if port not in ports:
            errors.append(f"{port} is constrained but not a port of vsw_top")
    for port, kind in iotype.items():
        link = port.startswith(("host_", "soc_"))
        if link and kind != "LVDS":
            errors.append(f"{port} is {kind}, the links are LVDS")
        if port.startswith("sdram_") and kind != "LVCMOS33":
            errors.append(f"{port} is {kind}, the SDRAM is LVCMOS33")

    for port, mhz in PORT_CLOCKS.items():
        if freq.get(port) != mhz:
            errors.append(f"FREQUENCY of {port} is {freq.get(port)}, the clock plan says {mhz}")

    makefile = (ROOT / "Makefile").read_text()
    m = re.search(r"CORE_MHZ\s*:=\s*\$\(if \$\(filter 8,\$\(GRADE\)\),(\d+),(\d+)\)", makefile)
    if not m or (int(m.group(1)), int(m.group(2))) != (CORE_MHZ["8"], CORE_MHZ["7"]):
        errors.append("Makefile core clock per grade differs from 90 MHz (grade 8) and 75 MHz (grade 7)")

    pnr = (ROOT / "flow/pnr.sh").read_text()
    runs = [line for line in pnr.splitlines() if line.strip().startswith("nextpnr-ecp5")]
    if not runs or any('--speed "$grade"' not in line for line in runs):
        errors.append("flow/pnr.sh does not place and route at the requested speed grade")
    for option in ("--timing-allow-fail", "--lpf-allow-unconstrained"):
        if option in pnr:
            errors.append(f"flow/pnr.sh uses {option}")
    if "--placer static" not in pnr:
        errors.append("flow/pnr.sh does not use the static placer")

    for error in errors:
        print(f"check_constraints: {error}", file=sys.stderr)
    print(f"{len(ports)} ports, {len(locate)} located, {len(freq)} port clocks, {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
