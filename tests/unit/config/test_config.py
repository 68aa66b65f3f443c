"""Runs the bridge configuration testbench in Icarus at grade 7 and grade 8 core clocks."""
import os

import pytest
from cocotb_tools.runner import get_results, get_runner

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "config")

ALL_TESTS = [
    "reset_values_and_reads",
    "random_writes_with_byte_enables",
    "completion_held_until_map_live",
    "commit_races_host_write",
    "illegal_topology_refused",
    "link_state_through_compile",
    "random_tree_with_traffic",
    "reset_mid_traffic_and_first_cycle",
    "hold_fifo_full_stops_requests",
    "request_fifo_overrun_reported",
    "undo_log_full_refuses_commit",
]

RUNS = [("g7", 13334, ALL_TESTS, {}),
        ("g8", 11112, ["random_writes_with_byte_enables", "random_tree_with_traffic"],
         {"TREE_SEED": "11"})]


def run_config(name, core_ps, tests, env):
    runner = get_runner("icarus")
    # one build per run, so parallel runs never write the same image
    build_dir = os.path.join(BUILD, "sim_" + name)
    runner.build(
        sources=[os.path.join(ROOT, "rtl/config/vsw_bridge_cfg.v")],
        includes=[os.path.join(ROOT, "rtl", "include")],
        defines={"VSW_ASSERT": 1},
        hdl_toplevel="vsw_bridge_cfg",
        build_dir=build_dir,
        timescale=("1ps", "1ps"),
    )
    results_dir = os.path.join(BUILD, "results")
    os.makedirs(results_dir, exist_ok=True)
    xml = runner.test(
        hdl_toplevel="vsw_bridge_cfg",
        test_module="config_tests",
        testcase=tests,
        build_dir=build_dir,
        test_dir=os.path.join(BUILD, "run_" + name),
        results_xml=os.path.join(results_dir, f"config_{name}.xml"),
        extra_env=dict(env, CORE_PS=str(core_ps),
                       PYTHONPATH=HERE + os.pathsep + os.path.join(ROOT, "refmodel") +
                       os.pathsep + os.environ.get("PYTHONPATH", "")),
    )
    return get_results(xml)


@pytest.mark.parametrize("name,core_ps,tests,env", RUNS, ids=[r[0] for r in RUNS])
def test_bridge_cfg(name, core_ps, tests, env):
    total, failed = run_config(name, core_ps, tests, env)
    assert total == len(tests), f"{total} of {len(tests)} tests ran"
    assert failed == 0, f"{failed} of {total} tests failed"
