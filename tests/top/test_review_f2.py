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


QUEUE = os.path.join("queue", "vsw_queue_writer.v")
INBOX = os.path.join("route", "vsw_route_inbox.v")
TOP = os.path.join("top", "vsw_top.v")

# The queue takes a main-input header while source B owns the write port.
OWNER = [(QUEUE, "wire a_open   = !own_b && wa_state == W_IDLE", "wire a_open   = wa_state == W_IDLE")]

# The peer-to-peer receiving FIFO holds 4 payload words and still grants 16.
PEER_INBOX = [
    (INBOX, "    parameter PAY_LOG2   = 4\n",
     "    parameter PAY_LOG2   = 4,\n    parameter HELD_LOG2  = PAY_LOG2\n"),
    (INBOX, ".DEPTH_LOG2(PAY_LOG2), .HEAD_W(0)) words (", ".DEPTH_LOG2(HELD_LOG2), .HEAD_W(0)) words ("),
    (TOP, "vsw_route_inbox #(.LEN_HEAD(1)) down_queue_in_b (",
     "vsw_route_inbox #(.LEN_HEAD(1), .HELD_LOG2(2)) down_queue_in_b ("),
]


def planted(name, edits):
    """The F2 test on a copy of the RTL with a planted fault must fail."""
    rtl = os.path.join(top.BUILD, f"f2_{name}", "rtl")
    shutil.rmtree(rtl, ignore_errors=True)
    shutil.copytree(os.path.join(top.ROOT, "rtl"), rtl)
    for path, old, new in edits:
        plant(os.path.join(rtl, path), old, new)
    total, failed = run(90, "f2_reads_behind_peer_write", rtl_root=rtl,
                        name=f"review_f2_{name}_90")
    assert total == 1, f"the {name} build did not run"
    assert failed == 1, f"the F2 test passed with the {name} fault planted"


if top.LONG:
    @pytest.mark.parametrize("name", ["owner", "peer_inbox"])
    def test_review_f2_planted(name):
        planted(name, {"owner": OWNER, "peer_inbox": PEER_INBOX}[name])
