"""The SDRAM IOLOGIC check passes a packed netlist with every pin register in
IOLOGIC and flags fabric registers."""
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "iologic_check.py")
CASES = os.path.join(ROOT, "tests", "cases")
PINS = os.path.join(CASES, "iologic_pins.lpf")


def check(netlist, lpf=PINS):
    return subprocess.run([sys.executable, CHECK, netlist, "--lpf", lpf],
                          capture_output=True, text=True)


def test_registers_in_iologic_pass():
    result = check(os.path.join(CASES, "iologic_pass.json"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "4 of 4 sdram_* pins" in result.stdout


def test_fabric_registers_are_flagged():
    result = check(os.path.join(CASES, "iologic_fail.json"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "sdram_a[0]: I routed through the fabric from pin_a_TRELLIS_FF_Q" in result.stdout
    assert "T routed through the fabric from sdram_dq$tr_io$invert_T" in result.stdout
    assert "O read in the fabric by dq_captured_TRELLIS_FF_Q" in result.stdout
    assert "2 of 4 sdram_* pins" in result.stdout


def test_missing_pin_fails(tmp_path):
    lpf = tmp_path / "pins.lpf"
    lpf.write_text(open(PINS).read() + 'LOCATE COMP "sdram_we_n" SITE "C5";\n')
    result = check(os.path.join(CASES, "iologic_pass.json"), str(lpf))
    assert result.returncode == 1
    assert "sdram_we_n: no TRELLIS_IO cell" in result.stdout


def test_unpacked_or_missing_netlist_fails(tmp_path):
    synthesized = tmp_path / "synth.json"
    synthesized.write_text('{"modules": {"top": {"ports": {}, "cells": {}}}}')
    result = check(str(synthesized))
    assert result.returncode != 0 and "no TRELLIS_IO cell" in result.stderr
    result = check(str(tmp_path / "absent.json"))
    assert result.returncode != 0 and "cannot read" in result.stderr
