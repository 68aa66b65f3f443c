"""Runs the parser testbench in Icarus, on the SoC link at grade 7 clocks and on
the host link at grade 8 clocks."""
import os

import pytest
from cocotb_tools.runner import get_results, get_runner

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.path.join(os.environ.get("VSW_BUILD", os.path.join(ROOT, "build")), "parse")

SOURCES = [
    "rtl/common/vsw_sync2.v",
    "rtl/common/vsw_pulse_sync.v",
    "rtl/common/vsw_reset_sync.v",
    "rtl/common/vsw_afifo.v",
    "rtl/parse/vsw_parser.v",
]

ALL_TESTS = [
    "random_traffic_with_bad_crc",
    "malformed_tlps",
    "reserved_types_credited_by_type",
    "bad_crc_rolls_back_mid_frame",
    "header_passes_long_write",
    "receive_reset_mid_frame",
    "core_reset_mid_traffic",
    "back_to_back_max_writes",
    "credits_by_class",
    "non_tlp_frames_ignored",
    "full_fifo_refuses_frame",
    "full_payload_fifo_refuses_frame",
    "late_strobe_refuses_lost_frame",
    "receive_reset_adds_no_lost_event",
    "frames_cut_by_the_link",
    "bad_frames_back_to_back",
]

# (link, FROM_SOC, core clock period in ps, tests)
RUNS = [
    ("soc_g7", 1, 13334, ALL_TESTS),
    ("host_g8", 0, 11112, ["random_traffic_with_bad_crc", "malformed_tlps",
                           "reserved_types_credited_by_type", "back_to_back_max_writes",
                           "bad_frames_back_to_back"]),
    ("host_g7", 0, 13334, ["back_to_back_max_writes"]),
]


def run_parser(name, from_soc, core_ps, tests):
    runner = get_runner("icarus")
    # one build per run, because two runs of one flavour may build side by side
    build_dir = os.path.join(BUILD, f"sim_{name}")
    runner.build(
        sources=[os.path.join(ROOT, s) for s in SOURCES],
        includes=[os.path.join(ROOT, "rtl", "include")],
        hdl_toplevel="vsw_parser",
        parameters={"FROM_SOC": from_soc},
        build_dir=build_dir,
        timescale=("1ps", "1ps"),
    )
    results_dir = os.path.join(BUILD, "results")
    os.makedirs(results_dir, exist_ok=True)
    xml = runner.test(
        hdl_toplevel="vsw_parser",
        test_module="parse_tests",
        testcase=tests,
        build_dir=build_dir,
        test_dir=os.path.join(BUILD, "run_" + name),
        results_xml=os.path.join(results_dir, f"parse_{name}.xml"),
        extra_env={"CORE_PS": str(core_ps), "FROM_SOC": str(from_soc), "RESULT_DIR": results_dir,
                   "PYTHONPATH": HERE + os.pathsep + os.path.join(ROOT, "refmodel") +
                   os.pathsep + os.environ.get("PYTHONPATH", "")},
    )
    return get_results(xml)


@pytest.mark.parametrize("name,from_soc,core_ps,tests", RUNS, ids=[r[0] for r in RUNS])
def test_parser(name, from_soc, core_ps, tests):
    total, failed = run_parser(name, from_soc, core_ps, tests)
    assert total == len(tests), f"{total} of {len(tests)} tests ran"
    assert failed == 0, f"{failed} of {total} tests failed"


FORMAT_TESTS = ["random_frames", "four_dw_below_4g_goes_out_3dw", "full_rate_minimum_frames",
                "slow_drain_short_frames", "reset_mid_frame_and_first_cycle",
                "one_dw_completions_at_link_pace"]


@pytest.mark.parametrize("host", [0, 1], ids=["soc_link", "host_link"])
def test_formatter(host):
    runner = get_runner("icarus")
    build_dir = os.path.join(BUILD, f"sim_format{host}")
    runner.build(
        sources=[os.path.join(ROOT, "rtl/parse/vsw_tlp_format.v")],
        includes=[os.path.join(ROOT, "rtl", "include")],
        hdl_toplevel="vsw_tlp_format",
        parameters={"HOST": host},
        build_dir=build_dir,
        timescale=("1ps", "1ps"),
    )
    results_dir = os.path.join(BUILD, "results")
    os.makedirs(results_dir, exist_ok=True)
    xml = runner.test(
        hdl_toplevel="vsw_tlp_format",
        test_module="format_tests",
        testcase=FORMAT_TESTS,
        build_dir=build_dir,
        test_dir=os.path.join(BUILD, f"run_format{host}"),
        results_xml=os.path.join(results_dir, f"format_{host}.xml"),
        extra_env={"HOST": str(host),
                   "PYTHONPATH": HERE + os.pathsep + os.path.join(ROOT, "refmodel") +
                   os.pathsep + os.environ.get("PYTHONPATH", "")},
    )
    total, failed = get_results(xml)
    assert total == len(FORMAT_TESTS), f"{total} of {len(FORMAT_TESTS)} tests ran"
    assert failed == 0, f"{failed} of {total} tests failed"
