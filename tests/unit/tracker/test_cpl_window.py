"""Runs the host Cpl window check in Icarus."""
import os
import sys

from cocotb_tools.runner import get_results, get_runner

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "tracker_cpl_window")

if HERE not in sys.path:
    sys.path.insert(0, HERE)


def test_cpl_window():
    runner = get_runner("icarus")
    runner.build(
        sources=[os.path.join(ROOT, "rtl", "tracker", "vsw_cpl_window.v")],
        includes=[os.path.join(ROOT, "rtl", "include")],
        hdl_toplevel="vsw_cpl_window",
        build_dir=os.path.join(BUILD, "sim"),
        timescale=("1ps", "1ps"),
    )
    xml = runner.test(
        hdl_toplevel="vsw_cpl_window",
        test_module="cpl_window_tests",
        build_dir=os.path.join(BUILD, "sim"),
        test_dir=os.path.join(BUILD, "run"),
        results_xml=os.path.join(BUILD, "results.xml"),
    )
    total, failed = get_results(xml)
    assert total >= 1, "no test ran"
    assert failed == 0, f"{failed} of {total} tests failed"
