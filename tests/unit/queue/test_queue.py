"""Runs the ordering queue testbench in Icarus."""
import os
import sys

import pytest
from cocotb_tools.runner import get_results, get_runner

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "queue")

if HERE not in sys.path:
    sys.path.insert(0, HERE)

SOURCES = ["rtl/queue/vsw_queue_list.v", "rtl/queue/vsw_order_queue.v"]

DOWN_TESTS = [
    "read_behind_other_port_write",
    "cex_bypass",
    "cex_relist",
    "cex_wrap",
    "cex_guard",
    "single_queue_rate",
    "two_queue_rate",
    "back_to_back_charges",
    "append_behind_grant",
    "bypass_latency",
    "same_port_write_then_read",
    "peer_to_peer_credit_return",
    "random_traffic",
    "flush_counts_posted",
    "reset_mid_traffic_and_first_cycle",
    "top_wiring_portfc",
]
LATCH_TESTS = ["cex_latch", "window_wrap"]
UP_TESTS = ["class_credit_gate", "random_traffic", "local_completions_charged"]

CONFIGS = {
    # name: (parameters, tests)
    "down": ({"UPSTREAM": 0}, DOWN_TESTS),
    "down_tag2": ({"UPSTREAM": 0, "TAG_W": 2, "POOL_P": 3}, LATCH_TESTS),
    "up": ({"UPSTREAM": 1, "POOL_P": 512, "POOL_NP": 128, "POOL_CPL": 384,
            "RES_P": 0, "RES_NP": 0, "RES_CPL": 0}, UP_TESTS),
}


@pytest.mark.parametrize("config", list(CONFIGS))
def test_queue(config):
    params, tests = CONFIGS[config]
    runner = get_runner("icarus")
    build_dir = os.path.join(BUILD, "sim_" + config)
    runner.build(
        sources=[os.path.join(ROOT, s) for s in SOURCES],
        includes=[os.path.join(ROOT, "rtl", "include")],
        hdl_toplevel="vsw_order_queue",
        parameters=params,
        build_dir=build_dir,
        timescale=("1ps", "1ps"),
        always=True,
    )
    results_dir = os.path.join(BUILD, "results")
    os.makedirs(results_dir, exist_ok=True)
    xml = runner.test(
        hdl_toplevel="vsw_order_queue",
        test_module="queue_tests",
        testcase=tests,
        build_dir=build_dir,
        test_dir=os.path.join(BUILD, "run_" + config),
        results_xml=os.path.join(results_dir, f"queue_{config}.xml"),
        extra_env={"QUEUE_CONFIG": config, "CASES": os.path.join(ROOT, "tests", "cases")},
    )
    total, failed = get_results(xml)
    assert total == len(tests), f"{total} of {len(tests)} tests ran"
    assert failed == 0, f"{failed} of {total} tests failed"
