"""Top-level testbench entry: `pytest tests/top` runs the short configuration,
VSW_LONG=1 the long one."""
import fcntl
import glob
import os
import pathlib
import sys

import pytest
import cocotb_tools.runner
from cocotb_tools.runner import get_results, get_runner

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
BUILD = os.path.join(ROOT, "build", "toptb")
LONG = os.environ.get("VSW_LONG", "0") == "1"
COVERAGE = os.environ.get("VSW_COVERAGE", "0") == "1"

for path in (HERE, os.path.join(ROOT, "refmodel")):
    if path not in sys.path:
        sys.path.insert(0, path)

# the machine is shared, so the C++ build uses two cores
cocotb_tools.runner.MAX_PARALLEL_BUILD_JOBS = 2


def sources(rtl_root):
    rtl = sorted(glob.glob(os.path.join(rtl_root, "**", "*.v"), recursive=True))
    prims = sorted(glob.glob(os.path.join(ROOT, "sim", "prims", "*.v")))
    bench = [os.path.join(HERE, "hdl", name + ".v")
             for name in ("vsw_tb_delay", "vsw_tb_far_tx", "vsw_tb_far_rx", "vsw_tb_ur_delay",
                          "tb_top")]
    return rtl + prims + bench + [os.path.join(ROOT, "tests", "models", "sdr_sdram.v")]


def run(core_mhz, tests, extra_env=None, rtl_root=None, name=None, includes=(), module="top_tests",
        extra_build_args=()):
    rtl_root = rtl_root or os.path.join(ROOT, "rtl")
    name = name or f"top_{core_mhz}"
    runner = get_runner("verilator")
    build_args = ["--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-O2"] + list(extra_build_args)
    if COVERAGE:
        name += "_cov"
        build_args.append("--coverage-line")
    build_dir = os.path.join(BUILD, name)
    os.makedirs(BUILD, exist_ok=True)
    # Test files that share a build may run side by side, so the build is
    # made under a lock, and each run keeps a folder of its own.
    with open(build_dir + ".lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        runner.build(
            sources=sources(rtl_root),
            includes=[os.path.join(rtl_root, "include")] + list(includes),
            hdl_toplevel="tb_top",
            parameters={"CORE_MHZ": core_mhz},
            build_args=build_args,
            build_dir=build_dir,
            timescale=("1ps", "1ps"),
        )
    results = os.path.join(BUILD, "results")
    os.makedirs(results, exist_ok=True)
    env = {"CORE_MHZ": str(core_mhz), "VSW_RESULTS": results, "VSW_LONG": "1" if LONG else "0"}
    env.update(extra_env or {})
    xml = os.path.join(results, name + "_" + "-".join(tests) + ".xml")
    test_dir = os.path.join(build_dir, "run_" + "-".join(tests))
    if os.path.exists(xml):
        os.remove(xml)
    try:
        runner.test(
            hdl_toplevel="tb_top",
            hdl_toplevel_lang="verilog",
            test_module=module,
            testcase=tests,
            build_dir=build_dir,
            test_dir=test_dir,
            results_xml=xml,
            extra_env=env,
        )
    except SystemExit:
        # a failing test ends the simulator with a non-zero status; the
        # results file still says which
        pass
    return get_results(pathlib.Path(xml))


# The long configuration adds the grade-7 latency and minimum-frame runs and an
# enumeration through the router, whose routing writes each wait for a
# route-map compile.
CONFIGS = [(90, ["smoke"]), (90, ["min_frames"])]
if LONG:
    CONFIGS += [(75, ["latency"]), (75, ["ur_frames_ahead"]), (75, ["min_frames"]),
                (90, ["enumerate_through_router"])]


@pytest.mark.parametrize("core_mhz,tests", CONFIGS)
def test_top(core_mhz, tests):
    total, failed = run(core_mhz, tests)
    assert total == len(tests), f"{total} of {len(tests)} tests ran"
    assert failed == 0, f"{failed} of {total} tests failed"
