"""Runs the credit return tests of the upstream ordering queue in Icarus."""
import os
import pathlib
import sys

from cocotb_tools.runner import get_results, get_runner

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "queue_credit_return")

if HERE not in sys.path:
    sys.path.insert(0, HERE)

from test_queue import CONFIGS, SOURCES  # noqa: E402

RETURN_TESTS = ["return_meets_grant_and_reservation", "return_meets_grant"]


def test_queue_credit_return():
    runner = get_runner("icarus")
    build_dir = os.path.join(BUILD, "sim_up")
    runner.build(
        sources=[os.path.join(ROOT, s) for s in SOURCES],
        includes=[os.path.join(ROOT, "rtl", "include")],
        hdl_toplevel="vsw_order_queue",
        parameters=CONFIGS["up"][1],
        defines={"VSW_ASSERT": 1},
        build_dir=build_dir,
        timescale=("1ps", "1ps"),
        always=True,
    )
    results_dir = os.path.join(BUILD, "results")
    os.makedirs(results_dir, exist_ok=True)
    xml = os.path.join(results_dir, "queue_credit_return.xml")
    if os.path.exists(xml):
        os.remove(xml)
    try:
        runner.test(
            hdl_toplevel="vsw_order_queue",
            test_module="credit_return_tests",
            testcase=RETURN_TESTS,
            build_dir=build_dir,
            test_dir=os.path.join(BUILD, "run_up"),
            results_xml=xml,
            extra_env={"QUEUE_CONFIG": "up"},
        )
    except SystemExit:
        # failing tests end the simulator with a non-zero status, and the
        # results file still says which
        pass
    total, failed = get_results(pathlib.Path(xml))
    assert total == len(RETURN_TESTS), f"{total} of {len(RETURN_TESTS)} tests ran"
    assert failed == 0, f"{failed} of {total} tests failed"
