"""The latency bound script against its committed inputs and planted faults."""
import copy
import importlib.util
import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "latency_bound.py")
INPUTS = os.path.join(ROOT, "doc", "spec", "latency_inputs.json")
TABLE = os.path.join(ROOT, "doc", "spec", "latency_table.rst")


def load_script():
    spec = importlib.util.spec_from_file_location("latency_bound", SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def committed():
    with open(INPUTS) as f:
        return json.load(f)


def run(tmp_path, data):
    path = tmp_path / "inputs.json"
    path.write_text(json.dumps(data))
    return subprocess.run([sys.executable, SCRIPT, str(path)], capture_output=True, text=True)


def idle_read_only(data):
    data = copy.deepcopy(data)
    data["cases"] = [case for case in data["cases"]
                     if case["path"] == "read" and case["ahead"] == "none"]
    data["grades"] = {"8": data["grades"]["8"]}
    for path in data["paths"].values():
        path["measured"] = {"8": path["measured"]["8"]}
    return data


def test_committed_table_is_current():
    module = load_script()
    rows, _ = module.evaluate(committed())
    with open(TABLE) as f:
        assert f.read() == module.table_text(rows)


def test_committed_bounds_within_500_ns(tmp_path):
    result = run(tmp_path, committed())
    assert result.returncode == 0, result.stderr


def test_within_bound_passes(tmp_path):
    result = run(tmp_path, idle_read_only(committed()))
    assert result.returncode == 0, result.stderr


def test_bound_over_500_ns_fails(tmp_path):
    data = idle_read_only(committed())
    data["paths"]["read"]["measured"]["8"]["min"] += 100.0
    result = run(tmp_path, data)
    assert result.returncode == 1
    assert "over 500 ns" in result.stderr


def test_failed_crossing_check_fails(tmp_path):
    data = idle_read_only(committed())
    data["grades"]["8"]["routed_crossings_pass"] = False
    result = run(tmp_path, data)
    assert result.returncode == 1
    assert "routed crossings" in result.stderr


def test_core_cycles_below_slope_cannot_run(tmp_path):
    data = committed()
    data["paths"]["read"]["core_cycles"] = 10
    result = run(tmp_path, data)
    assert result.returncode == 2
    assert "core clocks imply" in result.stderr


def test_missing_field_cannot_run(tmp_path):
    data = committed()
    del data["grades"]["7"]["routed_core_mhz"]
    result = run(tmp_path, data)
    assert result.returncode == 2
    assert "routed_core_mhz" in result.stderr


def test_flood_allowance_follows_the_transmit_order():
    module = load_script()
    link = committed()["link"]
    # the frame on the wire and the ACKs that reach their limit over the burst
    assert module.flood_words(link) == 6
    # with no ACK wait every UR could have a short frame ahead of it
    no_wait = dict(link, ack_wait_limit=0)
    assert module.flood_words(no_wait) == 2 * link["np_header_credits"]


def test_flood_without_ack_wait_is_over_500_ns(tmp_path):
    data = committed()
    data["link"]["ack_wait_limit"] = 0
    result = run(tmp_path, data)
    assert result.returncode == 1
    assert "UR in the 512-read flood" in result.stderr


def test_missing_short_frame_count_cannot_run(tmp_path):
    data = committed()
    del data["link"]["short_frames_on_wire"]
    result = run(tmp_path, data)
    assert result.returncode == 2
    assert "short_frames_on_wire" in result.stderr
