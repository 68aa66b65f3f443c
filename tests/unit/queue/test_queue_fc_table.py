"""Runs the latest-limit table test in Icarus."""
import os
import sys

from cocotb_tools.runner import get_runner

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "queue_fc_table")

if HERE not in sys.path:
    sys.path.insert(0, HERE)


def test_queue_fc_table():
    runner = get_runner("icarus")
    runner.build(
        sources=[os.path.join(ROOT, "rtl", "queue", "vsw_queue_fc_table.v")],
        hdl_toplevel="vsw_queue_fc_table",
        build_dir=BUILD,
        timescale=("1ns", "1ps"),
        always=True,
    )
    runner.test(
        hdl_toplevel="vsw_queue_fc_table",
        test_module="fc_table_tests",
        build_dir=BUILD,
        test_dir=BUILD,
    )
