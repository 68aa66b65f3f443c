"""Runs the tracker and host TX arbiter testbench in Icarus."""
import os
import sys

import pytest
from cocotb_tools.runner import get_results, get_runner

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "tracker")

# the simulator's Python takes its path from ours
for path in (HERE, os.path.join(ROOT, "refmodel")):
    if path not in sys.path:
        sys.path.insert(0, path)

SOURCES = [
    "rtl/common/vsw_sync2.v",
    "rtl/tracker/vsw_input_buffer.v",
    "rtl/common/vsw_credit_return.v",
    "rtl/tracker/vsw_alloc_port.v",
    "rtl/tracker/vsw_ebr_fifo.v",
    "rtl/tracker/vsw_req_bytes.v",
    "rtl/tracker/vsw_tracker.v",
    "rtl/tracker/vsw_host_tx_arb.v",
]

ALL_TESTS = [
    "alloc_match_release",
    "match_rate",
    "timeout_reuse_late_completion",
    "link_loss_with_completions_in_flight",
    "ur_latency_flush_256",
    "ur_latency_read_flood",
    "local_priority_and_credit",
    "config_completion_returns_credit",
    "firmware_release",
    "reset_mid_traffic_and_first_cycle",
    "random_stress_one_answer",
    "peer_reads_wait_for_turn",
    "peer_entries_end_at_the_soc",
    "unstored_entry_check_fires",
]


def build(name):
    runner = get_runner("icarus")
    runner.build(
        sources=[os.path.join(ROOT, s) for s in SOURCES] + [os.path.join(HERE, "tb_tracker_top.v")],
        includes=[os.path.join(ROOT, "rtl", "include")],
        hdl_toplevel="tb_tracker_top",
        parameters={"TICK_LOG2": 6},
        defines={"VSW_ASSERT": 1},
        # one build per run, so parallel runs never write the same image
        build_dir=os.path.join(BUILD, "sim_" + name),
        timescale=("1ps", "1ps"),
    )
    return runner


@pytest.mark.parametrize("core_mhz,tests", [("90", ALL_TESTS),
                                            ("75", ["ur_latency_flush_256",
                                                    "ur_latency_read_flood"])])
def test_tracker(core_mhz, tests):
    runner = build(core_mhz)
    results_dir = os.path.join(BUILD, "results")
    os.makedirs(results_dir, exist_ok=True)
    xml = runner.test(
        hdl_toplevel="tb_tracker_top",
        test_module="tracker_tests",
        testcase=tests,
        build_dir=os.path.join(BUILD, "sim_" + core_mhz),
        test_dir=os.path.join(BUILD, "run_" + core_mhz),
        results_xml=os.path.join(results_dir, f"tracker_{core_mhz}.xml"),
        extra_env={"CORE_MHZ": core_mhz, "RESULT_DIR": results_dir},
    )
    total, failed = get_results(xml)
    assert total == len(tests), f"{total} of {len(tests)} tests ran"
    assert failed == 0, f"{failed} of {total} tests failed"
