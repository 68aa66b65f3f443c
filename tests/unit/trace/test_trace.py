"""pytest entry points: each runs one cocotb test in Icarus."""

import os

import pytest
from cocotb_tools.runner import get_runner

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.environ.get("TRACE_BUILD", os.path.join(ROOT, "build", "trace", "sim"))

RTL = [os.path.join(ROOT, "rtl", "common", name)
       for name in ("vsw_afifo.v", "vsw_sync2.v", "vsw_reset_sync.v", "vsw_skid_out.v",
                    "vsw_relay.v")]
# TRACE_RTL points the tests at a copy of rtl/trace, for planted-fault runs.
TRACE_RTL = os.environ.get("TRACE_RTL", os.path.join(ROOT, "rtl", "trace"))
RTL += [os.path.join(TRACE_RTL, name)
        for name in ("vsw_trace.v", "vsw_trace_capture.v", "vsw_trace_filter.v",
                     "vsw_trace_timebase.v", "vsw_trace_ring.v", "vsw_trace_sdram.v",
                     "vsw_trace_readout.v")]
MODELS = [os.path.join(ROOT, "sim", "sdram", "sdram_model.v")]
MODELS += [os.path.join(ROOT, "sim", "prims", name + ".v")
           for name in ("ODDRX1F", "OFS1P3BX", "OFS1P3DX", "IFS1P3DX", "BB")]


def run(toplevel, module, testcase, parameters, build_name, seed=5):
    for path in RTL + MODELS:
        if not os.path.exists(path):
            raise FileNotFoundError(path)
    runner = get_runner("icarus")
    build_dir = os.path.join(BUILD, build_name)
    runner.build(sources=RTL + MODELS + [os.path.join(HERE, toplevel + ".v")],
                 includes=[os.path.join(ROOT, "rtl", "include")],
                 hdl_toplevel=toplevel, parameters=parameters, build_dir=build_dir,
                 timescale=("1ns", "1ps"), always=True)
    test_dir = os.path.join(build_dir, testcase)
    os.makedirs(test_dir, exist_ok=True)
    results = runner.test(hdl_toplevel=toplevel, test_module=module, testcase=testcase,
                          build_dir=build_dir, test_dir=test_dir,
                          results_xml=os.path.join(test_dir, "results.xml"),
                          extra_env={"PYTHONPATH": HERE, "TRACE_SEED": str(seed)})
    from cocotb_tools.runner import get_results
    total, failed = get_results(results)
    assert total == 1 and failed == 0, f"{testcase}: {failed} of {total} failed"


def test_sdram_efficiency():
    run("tb_sdram", "sdram_checks", "saturated_efficiency", {}, "sdram")


@pytest.mark.parametrize("fault", ["trcd", "trefi"])
def test_sdram_model_flags_violation(fault):
    parameters = {"MODEL_T_RCD": 3} if fault == "trcd" else {"REFRESH_CYCLES": 1700}
    run("tb_sdram", "sdram_checks", "model_flags_violation", parameters, "sdram_" + fault)


@pytest.mark.parametrize("testcase", ["capture_readout", "filter_settings", "rate_cap_overflow",
                                      "sdram_reset_during_capture", "stop_clear_start_race",
                                      "domain_resets"])
def test_trace_unit(testcase):
    run("tb_trace", "trace_checks", testcase, {"SLOTS_LOG2": 2}, "trace_slots4")


# the top level's two relay stages in front of the taps, with the delayed timestamp
def test_trace_tap_relays():
    run("tb_trace", "trace_checks", "capture_readout", {"SLOTS_LOG2": 2, "TAP_RELAYS": 2},
        "trace_relays")


def test_trace_ring_full():
    run("tb_trace", "trace_checks", "ring_full_overflow", {"SLOTS_LOG2": 1}, "trace_slots2")
