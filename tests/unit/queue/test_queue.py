"""Runs the ordering queue testbench in Icarus."""
import os
import pathlib
import sys

import pytest
from cocotb_tools.runner import get_results, get_runner

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "queue")

if HERE not in sys.path:
    sys.path.insert(0, HERE)

SOURCES = ["rtl/queue/vsw_queue_fifo.v", "rtl/queue/vsw_queue_fc_table.v", "rtl/queue/vsw_queue_list.v", "rtl/queue/vsw_queue_pick.v",
           "rtl/queue/vsw_queue_execute.v",
           "rtl/queue/vsw_queue_writer.v",
           "rtl/queue/vsw_queue_records.v", "rtl/queue/vsw_queue_readout.v", "rtl/queue/vsw_order_queue.v"]
F2_SOURCES = ["rtl/common/vsw_relay.v", "rtl/common/vsw_skid.v", "tests/unit/queue/hdl/tb_queue_f2.v"]

DOWN_TESTS = [
    "read_behind_other_port_write",
    "cex_bypass",
    "cex_relist",
    "cex_wrap",
    "cex_guard",
    "cex_charge_forward",
    "cex_charge_behind",
    "cex_credit_behind",
    "cex_posted_bit",
    "single_queue_rate",
    "two_queue_rate",
    "same_port_queue_rate",
    "same_port_backlog_rate",
    "one_dw_two_port_rate",
    "one_dw_link_rate",
    "one_dw_one_port_rate",
    "back_to_back_charges",
    "append_behind_grant",
    "bypass_latency",
    "bypass_latency_under_credit_run",
    "same_port_write_then_read",
    "peer_to_peer_credit_return",
    "peer_urs_outside_reserve",
    "random_traffic",
    "flush_counts_posted",
    "flush_behind_last_operation",
    "reset_mid_traffic_and_first_cycle",
    "top_wiring_portfc",
    "portfc_run_back_to_back",
    "portfc_latest_limit",
    "review_same_port_pairs",
    "review_charge_data",
    "review_charge_limit",
    "review_tag_behind",
    "review_window_behind",
    "review_flush_credit_stall",
    "review_bypass_then_arrival",
    "review_credit_stream_arrivals",
]
LATCH_TESTS = ["cex_latch", "window_wrap"]
UP_TESTS = ["class_credit_gate", "random_traffic", "local_completions_charged", "cex_select_flag",
            "cex_bypass_grant", "review_class_credit_edges", "review_local_completion_edge", "review_up_rates",
            "header_beside_full_arrival", "one_dw_two_port_rate", "one_dw_link_rate",
            "one_dw_one_port_rate"]

F2_TESTS = ["f2_reads_behind_peer_write"]

CONFIGS = {
    # name: (top level, parameters, tests, failure message that every test must give)
    "down": ("vsw_order_queue", {"UPSTREAM": 0}, DOWN_TESTS, None),
    "down_tag2": ("vsw_order_queue", {"UPSTREAM": 0, "TAG_W": 2, "POOL_P": 3}, LATCH_TESTS, None),
    "up": ("vsw_order_queue", {"UPSTREAM": 1, "POOL_P": 512, "POOL_NP": 128, "POOL_CPL": 384,
                               "RES_P": 0, "RES_NP": 0, "RES_CPL": 0, "RES_UR": 0}, UP_TESTS, None),
    "f2_relay1": ("tb_queue_f2", {"RELAYS": 1}, F2_TESTS, None),
    "f2_relay2": ("tb_queue_f2", {"RELAYS": 2}, F2_TESTS, None),
    # the review's failing case: one entry whose ready knows nothing of the
    # relays, which must fail because reads go missing
    "f2_one_entry": ("tb_queue_f2", {"RELAYS": 1, "SKID_RELAYS": 0, "SKID_DEPTH": 1}, F2_TESTS,
                     "TLPs never left"),
}


@pytest.mark.parametrize("config", list(CONFIGS))
def test_queue(config):
    toplevel, params, tests, failure = CONFIGS[config]
    run_build(config, toplevel, params, tests, failure)


def run_build(config, toplevel, params, tests, failure):
    runner = get_runner("icarus")
    build_dir = os.path.join(BUILD, "sim_" + config)
    sources = SOURCES + (F2_SOURCES if toplevel == "tb_queue_f2" else [])
    runner.build(
        sources=[os.path.join(ROOT, s) for s in sources],
        includes=[os.path.join(ROOT, "rtl", "include")],
        hdl_toplevel=toplevel,
        parameters=params,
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
            hdl_toplevel=toplevel,
            test_module="queue_tests",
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
    if failure:
        assert failed == total, f"{total - failed} of {total} tests passed on the failing case"
        with open(xml) as handle:
            assert failure in handle.read(), f"the failing case did not fail with '{failure}'"
    else:
        assert failed == 0, f"{failed} of {total} tests failed"
