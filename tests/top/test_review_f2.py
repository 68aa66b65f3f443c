"""Floorplan review case F2: reads into the downstream queue behind
peer-to-peer writes (review_f2_tests)."""
import os
import shutil

import pytest

import test_top as top

CONFIGS = [(90, "f2_reads_behind_peer_write")]
if top.LONG:
    CONFIGS += [(75, "f2_reads_behind_peer_write"), (90, "f2_checks_fail_on_bad_input")]


def run(core_mhz, test, rtl_root=None, name=None):
    return top.run(core_mhz, [test], rtl_root=rtl_root, name=name or f"review_f2_{core_mhz}",
                   module="review_f2_tests")


@pytest.mark.parametrize("core_mhz,test", CONFIGS)
def test_review_f2(core_mhz, test):
    total, failed = run(core_mhz, test)
    assert total == 1, f"{test} did not run"
    assert failed == 0, f"{test} failed"


def plant(path, old, new):
    with open(path) as handle:
        text = handle.read()
    assert text.count(old) == 1, f"{os.path.basename(path)}: cannot plant at {old!r}"
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))


def planted_owner():
    """A copy of the RTL whose downstream queue takes a main-input header
    while a peer-to-peer TLP owns the write port must fail the F2 test."""
    rtl = os.path.join(top.BUILD, "f2_plant", "rtl")
    shutil.rmtree(rtl, ignore_errors=True)
    shutil.copytree(os.path.join(top.ROOT, "rtl"), rtl)
    plant(os.path.join(rtl, "queue", "vsw_order_queue.v"),
          "wire a_open   = !own_b && wa_state == W_IDLE",
          "wire a_open   = wa_state == W_IDLE")
    total, failed = run(90, "f2_reads_behind_peer_write", rtl_root=rtl,
                        name="review_f2_plant_90")
    assert total == 1, "the planted build did not run"
    assert failed == 1, "the F2 test passed with the write-port owner ignored"


if top.LONG:
    test_review_f2_planted_owner = planted_owner
