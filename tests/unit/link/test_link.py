import os
import re

import pytest

import linksim

TB = "tests/unit/link/tb_link.v"

# name: (defines, plusargs). Each run takes well under a minute in Icarus.
RUNS = {
    # errors on both channels, parser refusals, retrains that resume
    "host_lossy": ([], ["+frames=500", "+corrupt_ppm=2000", "+drop_ppm=1000", "+retrain_every=9000",
                        "+accept_ppm=5000", "+cycles=60000", "+seed=3"]),
    "soc_lossy": (["SOC_DUT"], ["+frames=500", "+corrupt_ppm=2000", "+drop_ppm=1000", "+retrain_every=9000",
                                "+accept_ppm=5000", "+cycles=60000", "+seed=7"]),
    # TX, core and RX domain resets of A alone in mid-traffic, core at 90 MHz
    "host_resets": ([], ["+frames=900", "+corrupt_ppm=500", "+drop_ppm=300", "+reset_every=7000",
                         "+accept_ppm=2000", "+cycles=60000", "+seed=5", "+core_ps=11111"]),
    "soc_resets": (["SOC_DUT"], ["+frames=900", "+corrupt_ppm=500", "+drop_ppm=300", "+reset_every=7000",
                                 "+accept_ppm=2000", "+cycles=60000", "+seed=9"]),
    # both ends declare the link down and restart clean, credits re-based
    "host_outage": ([], ["+frames=600", "+corrupt_ppm=200", "+drop_ppm=100", "+outage_at=8000",
                         "+cycles=70000", "+seed=11"]),
    # the synthesis branch of vsw_link_ram (DP16KD with its output register) on the
    # TX FIFOs and both rings, with TX domain resets in mid-traffic
    "soc_resets_ebr": (["SOC_DUT", "SYNTHESIS"], ["+frames=900", "+corrupt_ppm=500", "+drop_ppm=300",
                                                  "+reset_every=7000", "+accept_ppm=2000", "+cycles=60000",
                                                  "+seed=13"]),
}


def run(name, defines, plusargs):
    workdir = os.path.join(linksim.BUILD, "pytest", name)
    sources = [TB] + linksim.LINK_RTL
    if "SYNTHESIS" in defines:
        sources.append("tests/unit/link/dp16kd_model.v")
    out = linksim.run_iverilog("tb_link", sources, "tb_link", workdir,
                               list(defines) + ["VSW_ASSERT"], plusargs)
    summary = [line for line in out.splitlines() if line.startswith("SUMMARY")]
    assert summary, out[-3000:]
    # checks inside the RTL, under VSW_ASSERT
    rtl_errors = [line for line in out.splitlines() if line.startswith("ERROR vsw_link")]
    assert not rtl_errors, "\n".join(rtl_errors[:5])
    return out


@pytest.mark.parametrize("name", sorted(RUNS))
def test_back_to_back(name):
    defines, plusargs = RUNS[name]
    out = run(name, defines, plusargs)
    errors = [line for line in out.splitlines() if line.startswith("ERROR")]
    assert "PASS" in out.splitlines(), "\n".join(errors[:20]) or out[-2000:]


def test_minimum_size_stream_at_full_rate():
    out = run("rate", [], ["+rate", "+frames=1000", "+corrupt_ppm=0", "+drop_ppm=0", "+retrain_every=0",
                           "+accept_ppm=0", "+idle_gap=0", "+cycles=100000"])
    assert "PASS" in out.splitlines(), out[-2000:]
    match = re.search(r"RATE frames=(\d+) cycles=(\d+) per_1000=(\d+)", out)
    assert match, out[-2000:]
    # a 3DW read is a 5-word frame, so the wire limit is 200 frames per 1000 cycles
    assert int(match.group(3)) >= 195


ORDER_TB = "tests/unit/link/tb_link_order.v"
ORDER_RTL = ["rtl/common/vsw_sync2.v", "rtl/link/vsw_crc32_d32.v", "rtl/link/vsw_link_prefetch.v",
             "rtl/link/vsw_link_ram.v", "rtl/link/vsw_link_tx.v", "rtl/link/vsw_link_credit.v"]


def run_order(case):
    workdir = os.path.join(linksim.BUILD, "pytest", "order_" + case)
    out = linksim.run_iverilog("tb_link_order", [ORDER_TB] + ORDER_RTL, "tb_link_order", workdir,
                               ["VSW_ASSERT"], ["+case=" + case])
    assert [line for line in out.splitlines() if line.startswith("SUMMARY")], out[-3000:]
    return out


# Frame order at the transmitter: a waiting TLP ahead of a due FC update and
# an ACK below its limit, late ACKs and FC updates under continuous load, and
# a NAK or a far-end NAK meeting waiting TLPs.
@pytest.mark.parametrize("case", ["order", "ack_limit", "turn", "nak", "ack_wrap", "landing", "classes", "urgent"])
def test_frame_order(case):
    out = run_order(case)
    errors = [line for line in out.splitlines() if line.startswith("ERROR")]
    assert "PASS" in out.splitlines(), "\n".join(errors[:20]) or out[-2000:]


# Every counterexample of the link models has a directed run here, in the
# back-to-back bench unless the frame-order bench is named.
CASE_RUNS = {
    "replay_cex_handshake": "handshake",
    "replay_cex_nullified": "nullified",
    "replay_cex_window": "window",
    "replay_cex_ack_hold": "full_load",
    "replay_cex_turn": ("order", "turn"),
    "replay_cex_ack_limit": ("order", "turn"),
}


def replay_cases():
    folder = os.path.join(linksim.ROOT, "tests", "cases")
    names = []
    for entry in sorted(os.listdir(folder)):
        if entry.startswith("replay_") and entry.endswith(".yaml"):
            text = open(os.path.join(folder, entry)).read()
            match = re.search(r"^case:\s*(\S+)", text, re.MULTILINE)
            assert match, f"{entry} has no case line"
            names.append(match.group(1))
    return names


def test_every_replay_case_has_a_run():
    cases = replay_cases()
    assert cases, "no replay counterexample cases found"
    assert not [c for c in cases if c not in CASE_RUNS], "counterexample without a directed run"


@pytest.mark.parametrize("case", sorted(CASE_RUNS))
def test_replay_counterexample(case):
    target = CASE_RUNS[case]
    if isinstance(target, tuple):
        out = run_order(target[1])
    else:
        out = run("case_" + target, [], ["+case=" + target])
    errors = [line for line in out.splitlines() if line.startswith("ERROR")]
    assert "PASS" in out.splitlines(), "\n".join(errors[:20]) or out[-2000:]


# A parser that refuses every frame for 1,500 cycles: each refused replay gets
# its own NAK, so the far end never waits for its replay timer.
def test_refused_replays_get_naks():
    out = run("case_refused", [], ["+case=refused"])
    errors = [line for line in out.splitlines() if line.startswith("ERROR")]
    assert "PASS" in out.splitlines(), "\n".join(errors[:20]) or out[-2000:]


# One-DW completions from B paced by A's Cpl credit, with A's wire idle or
# carrying writes back to back. The floors are the rates of this commit less
# about 5 %, and the rule before the low-credit update gave 9.17 and 7.34 M/s
# under the two loads (runs/link-credit-loop.md).
LOOP_FLOORS = {0: 1800, 16: 1160, 64: 890}


@pytest.mark.parametrize("load", sorted(LOOP_FLOORS))
def test_credit_loop_rate(load):
    out = run(f"case_credit_loop_{load}", [], ["+case=credit_loop", f"+load_len={load}",
                                               f"+min_rate={LOOP_FLOORS[load]}", "+return_ns=150",
                                               "+core_ps=11111"])
    errors = [line for line in out.splitlines() if line.startswith("ERROR")]
    assert re.search(r"credit_loop: load \d+ DWs, [\d.]+ M/s", out), out[-2000:]
    assert "PASS" in out.splitlines(), "\n".join(errors[:20]) or out[-2000:]


# A resume with frames unacknowledged and a TLP waiting in the TX FIFO: the
# first start is the idle word and the first frame is the replay, in both
# flavours.
@pytest.mark.parametrize("flavour", ["host", "soc"])
def test_resume_sends_idle_and_replay_first(flavour):
    defines = ["SOC_DUT"] if flavour == "soc" else []
    out = run(f"case_resume_order_{flavour}", defines, ["+case=resume_order"])
    errors = [line for line in out.splitlines() if line.startswith("ERROR")]
    assert "PASS" in out.splitlines(), "\n".join(errors[:20]) or out[-2000:]


# Framing lost once with a receive-domain reset in its retrain, then a
# transmit-domain reset alone: FRAMING_LOST counts one, and no toggle
# synchronizer gives an event that did not enter it.
@pytest.mark.parametrize("flavour", ["host", "soc"])
def test_domain_resets_add_no_events(flavour):
    defines = ["SOC_DUT"] if flavour == "soc" else []
    out = run(f"case_event_resets_{flavour}", defines, ["+case=event_resets"])
    errors = [line for line in out.splitlines() if line.startswith("ERROR")]
    assert "PASS" in out.splitlines(), "\n".join(errors[:20]) or out[-2000:]
