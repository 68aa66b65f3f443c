"""Runs the small input FIFO test in Icarus at each depth the design uses."""
import os
import sys

import pytest
from cocotb_tools.runner import get_runner

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "queue_fifo")

if HERE not in sys.path:
    sys.path.insert(0, HERE)


@pytest.mark.parametrize("depth", [2, 3, 4])
def test_queue_fifo(depth):
    runner = get_runner("icarus")
    build_dir = os.path.join(BUILD, f"depth{depth}")
    runner.build(
        sources=[os.path.join(ROOT, "rtl", "queue", "vsw_queue_fifo.v")],
        hdl_toplevel="vsw_queue_fifo",
        parameters={"WIDTH": 32, "DEPTH": depth},
        build_dir=build_dir,
        timescale=("1ns", "1ps"),
        always=True,
    )
    runner.test(
        hdl_toplevel="vsw_queue_fifo",
        test_module="fifo_tests",
        build_dir=build_dir,
        test_dir=build_dir,
    )
