"""The IOLOGIC pin-register check passes registers in the IOLOGIC and fails fabric ones."""
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_io_registers.py")
CASE = os.path.join(ROOT, "tests", "cases", "io_registers.v")
LPF = os.path.join(ROOT, "tests", "cases", "io_registers.lpf")


def pack(tmp_path, iologic):
    env = dict(os.environ, TMPDIR="/tmp")
    synth = tmp_path / "synth.json"
    packed = tmp_path / "packed.json"
    subprocess.run(["yosys", "-q", "-p",
                    f"read_verilog {CASE}; chparam -set IOLOGIC {iologic} top; "
                    f"synth_ecp5 -top top -json {synth}"], check=True, env=env)
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8",
                    "--json", str(synth), "--lpf", LPF, "--pack-only", "--write", str(packed),
                    "--log", str(tmp_path / "pack.log")],
                   check=True, env=env, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    return packed


def check(packed):
    return subprocess.run([sys.executable, CHECK, str(packed)], capture_output=True, text=True)


def test_iologic_registers_pass(tmp_path):
    result = check(pack(tmp_path, 1))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "7 output pads, 2 DQ pads, 0 problems" in result.stdout


def test_fabric_registers_fail(tmp_path):
    result = check(pack(tmp_path, 0))
    assert result.returncode == 1, result.stdout + result.stderr
    for line in ("sdram_cs_n[0]: output not taken from the IOLOGIC",
                 "sdram_dq[1]: output enable not taken from the IOLOGIC",
                 "sdram_dq[0]: pad input read by"):
        assert line in result.stdout, result.stdout


@pytest.mark.parametrize("broken", ["missing", "empty"])
def test_unreadable_netlist_fails(tmp_path, broken):
    path = tmp_path / "packed.json"
    if broken == "empty":
        path.write_text('{"modules": {}}')
    result = check(path)
    assert result.returncode != 0
