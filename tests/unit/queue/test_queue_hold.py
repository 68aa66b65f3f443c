"""Runs the issue hold tests of the ordering queue in Icarus."""
import os
import pathlib
import sys

import pytest
from cocotb_tools.runner import get_results, get_runner

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "queue_hold")

if HERE not in sys.path:
    sys.path.insert(0, HERE)

from test_queue import SOURCES  # noqa: E402

HOLD_TESTS = [
    "cex_hold_bypass",
    "cex_hold_charge",
    "cex_hold_grant",
    "cex_hold_credit",
    "cex_hold_posted",
    "hold_single_queue_rate",
    "hold_two_port_rate",
    "hold_one_port_two_queues_rate",
    "hold_backlog_port_rate",
    "hold_bypass_latency",
    "hold_credit_behind_op",
    "hold_arrival_behind_op",
    "hold_direct_arrival_behind_op",
    "hold_grant_behind_op",
    "late_arrival_bound",
    "hold_ports_apart",
    "arrival_behind_credit_push",
    "arrival_behind_credit_limit",
]


def test_queue_hold():
    run_build("hold", HOLD_TESTS)


# With the issue hold an arrival and a charge of one port are two cycles
# apart, so a port with a backlog takes one TLP per four cycles.
@pytest.mark.xfail(strict=True, reason="a port with a backlog takes one TLP per four cycles under the issue "
                   "hold, and the link brings a minimum-size TLP every 3.1 cycles at 75 MHz")
def test_queue_hold_link_rate():
    run_build("hold_link_rate", ["budget_backlog_port_link_rate"])


def run_build(config, tests):
    runner = get_runner("icarus")
    build_dir = os.path.join(BUILD, "sim_" + config)
    runner.build(
        sources=[os.path.join(ROOT, s) for s in SOURCES],
        includes=[os.path.join(ROOT, "rtl", "include")],
        hdl_toplevel="vsw_order_queue",
        parameters={"UPSTREAM": 0},
        defines={"VSW_ASSERT": 1},
        build_dir=build_dir,
        timescale=("1ps", "1ps"),
        always=True,
    )
    results_dir = os.path.join(BUILD, "results")
    os.makedirs(results_dir, exist_ok=True)
    xml = os.path.join(results_dir, f"queue_{config}.xml")
    if os.path.exists(xml):
        os.remove(xml)
    try:
        runner.test(
            hdl_toplevel="vsw_order_queue",
            test_module="hold_tests",
            testcase=tests,
            build_dir=build_dir,
            test_dir=os.path.join(BUILD, "run_" + config),
            results_xml=xml,
            extra_env={"QUEUE_CONFIG": config, "CASES": os.path.join(ROOT, "tests", "cases")},
        )
    except SystemExit:
        # failing tests end the simulator with a non-zero status, and the
        # results file still says which
        pass
    total, failed = get_results(pathlib.Path(xml))
    assert total == len(tests), f"{total} of {len(tests)} tests ran"
    assert failed == 0, f"{failed} of {total} tests failed"
