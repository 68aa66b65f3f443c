"""Tracker and host TX arbiter testbench."""

import os

import cocotb
from cocotb.handle import Force, Release
from cocotb.triggers import FallingEdge, ReadOnly, RisingEdge

from harness import (Harness, completions_for, expected_bytes, expected_laddr, payload_words,
                     read_request, NH_TRK_IDX, NH_TRK_GEN)
from vswref.tlp import Tlp, CPL_SC

CORE_MHZ = float(os.environ.get("CORE_MHZ", "90"))
PERIOD_NS = 1000.0 / CORE_MHZ


def check_ur(frame, request, cplid, delivered=0):
    """A UR carries the bytes still owed and the lower address where they start."""
    tlp = frame.tlp
    assert tlp.kind == "Cpl" and tlp.status == 1, f"not a UR: {tlp}"
    assert tlp.req_id == request.req_id and tlp.tag == request.tag, \
        f"UR for {tlp.req_id:#x}/{tlp.tag} does not belong to {request.req_id:#x}/{request.tag}"
    assert tlp.completer_id == cplid
    assert tlp.tc == request.tc and tlp.attr == request.attr
    owed = expected_bytes(request) - delivered
    assert tlp.byte_count % 4096 == owed % 4096, f"byte count {tlp.byte_count}, owed {owed}"
    assert tlp.lower_addr == (expected_laddr(request) + delivered) & 0x7F


def io_write(req_id, tag):
    return Tlp.iowr(0x1000 + 4 * tag, 0x12345678, req_id, tag)


async def complete_and_send(h, records):
    """Answer each request with one completion, matched and sent to the host."""
    matches = []
    for record in records:
        cpl = Tlp.cpl(0x0300, record["tlp"].req_id, record["tlp"].tag, CPL_SC, 4, 0)
        nh = cpl.normalize(port=2, trk_idx=record["index"], trk_gen=record["gen"], from_soc=True)
        matches.append((h.match(nh), nh))
    await h.wait_for(lambda: all("hit" in m for m, _ in matches), what="matches")
    for match, nh in matches:
        assert match["hit"] == 1 and match["last"] == 1
        h.upstream(nh, 1)
    return matches


@cocotb.test()
async def alloc_match_release(dut):
    """Reads from both dispatch ports, split completions, release on host TX."""
    h = Harness(dut, PERIOD_NS, seed=11)
    await h.start()

    requests = []
    for k in range(48):
        tlp = read_request(h.rng, 0x0010 + k, k, four_dw=bool(k % 3))
        tlp.tc = k % 8
        tlp.attr = k % 4
        requests.append(h.alloc(tlp, "dn" if k % 2 == 0 else "up"))
    await h.wait_for(lambda: all("index" in r for r in requests), what="grants")
    assert len({r["index"] for r in requests}) == 48
    cycles = sorted(r["cycle"] for r in requests)
    assert cycles[-1] - cycles[0] == 47, "allocation did not sustain one grant per cycle"
    # a granted request reaches the table two cycles after its grant
    await h.cycles(6)
    assert int(dut.stat_outstanding.value) == 48

    # completions in random order across requests, in order within each
    streams = []
    for r in requests:
        streams.append([(r, nh, length, last)
                        for nh, length, last in completions_for(r["tlp"], r["index"], r["gen"])])
    sent = []
    while any(streams):
        stream = h.rng.choice([s for s in streams if s])
        r, nh, length, last = stream.pop(0)
        match = h.match(nh)
        sent.append((r, nh, length, last, match))
    await h.wait_for(lambda: all("hit" in m for *_, m in sent), what="match results")
    for r, nh, length, last, match in sent:
        assert match["hit"] == 1, "completion for a live entry was not matched"
        assert match["last"] == int(last), f"last flag wrong for {r['tlp']}"
        assert match["reqid"] == r["tlp"].req_id and match["tag"] == r["tlp"].tag
        # the arbiter finds the last completion from its header
        h.upstream(nh, 0, payload_words(length))

    await h.wait_for(lambda: int(dut.stat_outstanding.value) == 0, what="all entries free")
    released = [f for f in h.frames if f.release]
    assert len(released) == 48 and all(f.fate == "sent" for f in released)
    assert len(h.frames) > 48, "no request was split into several completions"
    assert h.ur_frames() == [], "a UR appeared in normal operation"
    assert h.events[1] == 0, "stale completion in normal operation"


MATCH_RATE_CPLS = 64


@cocotb.test()
async def match_rate(dut):
    """Completion matches offered back to back, as the upstream engine sends
    them for minimum-size completions, must come back through the allocation
    port at one every second cycle or faster, all of them hits."""
    h = Harness(dut, PERIOD_NS, seed=5)
    await h.start()
    requests = [h.alloc(io_write(0x0020, k)) for k in range(MATCH_RATE_CPLS)]
    await h.wait_for(lambda: all("index" in r for r in requests), what="grants")
    await h.cycles(6)
    matches = []
    for r in requests:
        cpl = Tlp.cpl(0x0300, r["tlp"].req_id, r["tlp"].tag, CPL_SC, 4, 0)
        nh = cpl.normalize(port=2, trk_idx=r["index"], trk_gen=r["gen"], from_soc=True)
        matches.append((h.match(nh), nh))
    await h.wait_for(lambda: all("hit" in m for m, _ in matches), what="match results")
    cycles = [m["cycle"] for m, _ in matches]
    span = cycles[-1] - cycles[0]
    dut._log.info("%d matches answered in %d cycles (one every second cycle is %d)",
                  MATCH_RATE_CPLS, span, 2 * (MATCH_RATE_CPLS - 1))
    assert all(m["hit"] == 1 and m["last"] == 1 for m, _ in matches), "a match missed"
    assert span <= 2 * (MATCH_RATE_CPLS - 1), f"{span} cycles for {MATCH_RATE_CPLS} matches"
    for _, nh in matches:
        h.upstream(nh, 1)
    await h.wait_for(lambda: int(dut.stat_outstanding.value) == 0, what="all entries free")


@cocotb.test()
async def timeout_reuse_late_completion(dut):
    """Read A times out, the pool is reused eight times over, A's late completion is stale."""
    h = Harness(dut, PERIOD_NS, seed=12)
    await h.start()
    h.timeout = 2

    request_a = read_request(h.rng, 0x00A0, 0x5A)
    a = h.alloc(request_a)
    await h.wait_for(lambda: "index" in a)
    await h.wait_for(lambda: len(h.ur_frames()) == 1, what="timeout UR")
    check_ur(h.ur_frames()[0], request_a, h.cplid)
    await h.cycles(4)
    assert int(dut.stat_quarantined.value) == 1
    assert h.events[2] == 1
    h.timeout = 0

    # every other entry goes round at least eight times
    tag = 0
    for batch in range(16):
        batch_records = []
        for _ in range(256):
            batch_records.append(h.alloc(io_write(0x0200, tag & 0xFF)))
            tag += 1
        await h.wait_for(lambda: all("index" in r for r in batch_records), what="batch grants")
        cycles = sorted(r["cycle"] for r in batch_records)
        assert cycles[-1] - cycles[0] == 255, f"batch {batch}: grants not one per cycle"
        await complete_and_send(h, batch_records)
        await h.wait_for(lambda: int(dut.stat_outstanding.value) == 1, what="batch release")

    later = h.grants[1:]
    uses = {}
    for index, gen in later:
        uses[index] = uses.get(index, 0) + 1
    assert a["index"] not in uses, "quarantined entry was reused"
    assert min(uses.values()) >= 8 and len(uses) == 511
    generations = {}
    for index, gen in later:
        generations.setdefault(index, set()).add(gen)
    assert all(len(g) == 8 for g in generations.values()), "generations did not wrap"

    # the late completion for A
    late = completions_for(request_a, a["index"], a["gen"])
    results = [h.match(nh) for nh, _, _ in late]
    await h.wait_for(lambda: all("hit" in m for m in results))
    assert all(m["hit"] == 0 for m in results), "late completion matched"
    await h.cycles(6)
    assert h.events[1] == len(late)
    assert int(dut.stat_quarantined.value) == 0
    assert int(dut.stat_outstanding.value) == 0

    # A's entry comes back with the next generation
    records = [h.alloc(io_write(0x0300, k)) for k in range(512)]
    await h.wait_for(lambda: all("index" in r for r in records))
    back = [r for r in records if r["index"] == a["index"]]
    assert back and back[0]["gen"] == (a["gen"] + 1) % 8
    assert len(h.ur_frames()) == 1


@cocotb.test()
async def link_loss_with_completions_in_flight(dut):
    """Completions queued upstream at the loss get UR, and so does every outstanding read."""
    h = Harness(dut, PERIOD_NS, seed=13)
    await h.start()

    tlps = [read_request(h.rng, 0x0400 + k, k) for k in range(8)]
    tlps[2] = Tlp.mrd(0x2_0000_0000, 64, 0x0402, 2)
    tlps[3] = Tlp.mrd(0x2_0000_1000, 64, 0x0403, 3)
    requests = [h.alloc(t) for t in tlps]
    await h.wait_for(lambda: all("index" in r for r in requests))

    # 0 and 1 complete and wait upstream, 2 is half answered, 3 sends a long
    # completion that is on its way when the link goes down, 4-7 see nothing
    held = []
    for r in requests[:2]:
        nh, length, _ = completions_for(r["tlp"], r["index"], r["gen"], rcb=4096)[0]
        m = h.match(nh)
        held.append((r, nh, length, m))
    partial = completions_for(requests[2]["tlp"], requests[2]["index"], requests[2]["gen"])
    assert len(partial) > 1
    h.match(partial[0][0])
    r3 = requests[3]
    nh3, length3, last3 = completions_for(r3["tlp"], r3["index"], r3["gen"], rcb=4096)[0]
    m3 = h.match(nh3)
    await h.wait_for(lambda: all("hit" in m for *_, m in held) and "hit" in m3)
    assert all(m["last"] for *_, m in held) and m3["last"] and last3

    # credit that the arbiter gives back to the upstream queue
    returns = []

    async def watch_returns():
        while True:
            await RisingEdge(dut.clk)
            await ReadOnly()
            if int(dut.uq_ret_valid.value):
                returns.append((int(dut.uq_ret_class.value), int(dut.uq_ret_data.value)))

    watcher = cocotb.start_soon(watch_returns())

    # the long frame is already flowing, slowly
    h.uq_stall = 0.7
    h.upstream(nh3, 1, payload_words(length3), note="long")
    await h.wait_for(lambda: h.uq_queue and h.uq_header_taken, what="long frame start")
    await h.cycles(3)

    h.link_down = 1
    await h.cycles(4)
    for r, nh, length, m in held:
        h.upstream(nh, 0, payload_words(length))
    await h.wait_for(lambda: int(dut.drop_soc.value) == 1)
    await h.wait_for(lambda: len(h.ur_frames()) == 8, what="eight URs", limit=50000)
    await h.cycles(200)

    urs = h.ur_frames()
    assert len(urs) == 8, f"{len(urs)} URs for 8 requests"
    for r in requests:
        mine = [f for f in urs if f.tlp.req_id == r["tlp"].req_id and f.tlp.tag == r["tlp"].tag]
        assert len(mine) == 1
        check_ur(mine[0], r["tlp"], h.cplid, delivered=64 if r is requests[2] else 0)
    soc_frames = [f for f in h.frames if f.soc_sourced]
    assert all(f.fate == "dropped" for f in soc_frames if f.fate), "SoC frame sent after the loss"
    long_frame = next(f for f in h.frames if f.soc_sourced and f.release and
                      (f.nh >> NH_TRK_IDX) & 0x1FF == r3["index"])
    assert len(long_frame.payload) < length3 // 2, "in-flight frame was not cut short"
    assert h.events[10] == 2, "queued completions were not dropped here"
    assert h.events[4] == 3, "dropped completions were not reported"
    assert h.events[3] == 5, "flush count"
    # the cut-short frame and the two drained ones, as Cpl with their data credits
    watcher.kill()
    drained = sorted([(2, (length3 + 3) // 4)] + [(2, (length + 3) // 4) for _, _, length, _ in held])
    assert sorted(returns) == drained, f"credit returned {returns}, drained {drained}"

    # restart: drop_soc clears once the flush is done, quarantined entries come back after one sweep
    h.link_down = 0
    await h.wait_for(lambda: int(dut.drop_soc.value) == 0, what="drop_soc release")
    await h.wait_for(lambda: int(dut.stat_flushing.value) == 0, what="restart sweep")
    await h.cycles(8)
    assert int(dut.stat_outstanding.value) == 0
    assert int(dut.stat_quarantined.value) == 0


async def ur_latency_run(dut, flood):
    h = Harness(dut, PERIOD_NS, seed=14 + int(flood))
    await h.start()

    outstanding = [h.alloc(read_request(h.rng, 0x0800, k & 0xFF)) for k in range(256)]
    await h.wait_for(lambda: all("index" in r for r in outstanding))
    await h.cycles(10)

    h.link_down = 1
    declared = h.cycle
    await h.wait_for(lambda: int(dut.soc_down.value) == 1)

    # new reads behind the dead link: a flood at the host link's rate of
    # minimum-size reads, or scattered arrivals
    arrivals = []
    if flood:
        spacing = 5 * (1000.0 / 120.0) / PERIOD_NS
        t = float(h.cycle)
        for k in range(400):
            arrivals.append(int(t))
            t += spacing
    else:
        arrivals = [h.cycle + d for d in (0, 1, 3, 7, 15, 40, 90, 160, 300, 600, 1200, 2400)]
    records = []
    for k, when in enumerate(arrivals):
        while h.cycle < when:
            await RisingEdge(dut.clk)
        tlp = Tlp.mrd(0x8000_0000 + 64 * k, 1, 0x0900, k & 0xFF) if flood else \
            read_request(h.rng, 0x0900, k & 0xFF, four_dw=False)
        records.append((h.local_ur(tlp, cplid=0x0208), tlp))

    await h.wait_for(lambda: len(h.ur_frames()) >= 256 + len(records) and
                     all(f.end_ns is not None for f in h.ur_frames()),
                     what="all URs sent", limit=100000)

    worst = 0.0
    for record, tlp in records:
        frame = next(f for f in h.frames
                     if f.tlp.completer_id == 0x0208 and f.tlp.tag == tlp.tag and
                     f.accept_cycle >= record["arrive"])
        latency = frame.end_ns - record["arrive"] * h.period_ns
        worst = max(worst, latency)
        check_ur(frame, tlp, 0x0208)
    assert len(h.credits) == len(records)
    flush_urs = [f for f in h.ur_frames() if f.tlp.completer_id == h.cplid]
    assert len(flush_urs) == 256
    dut._log.info("UR latency, dispatch to last word on the host link: worst %.1f ns "
                  "(%s, core %.0f MHz, %d new reads, declared at cycle %d)",
                  worst, "read flood" if flood else "scattered", CORE_MHZ, len(records), declared)
    with open(os.path.join(os.environ.get("RESULT_DIR", "."),
                           f"ur_latency_{'flood' if flood else 'scattered'}_{int(CORE_MHZ)}.txt"),
              "w") as out:
        out.write(f"{worst:.1f}\n")
    bound = 8 * PERIOD_NS + 2 * 5 * (1000.0 / 120.0) + (3 + 4) * (1000.0 / 120.0)
    assert worst <= bound, f"worst UR latency {worst:.1f} ns exceeds {bound:.1f} ns"


@cocotb.test()
async def ur_latency_flush_256(dut):
    """URs for new reads while 256 outstanding reads are flushed."""
    await ur_latency_run(dut, flood=False)


@cocotb.test()
async def ur_latency_read_flood(dut):
    """URs under a flood of minimum-size reads with 256 flushed."""
    await ur_latency_run(dut, flood=True)


@cocotb.test()
async def local_priority_and_credit(dut):
    """Local completions go ahead of queued upstream frames at the next boundary."""
    h = Harness(dut, PERIOD_NS, seed=15)
    await h.start()

    for k in range(6):
        nh = Tlp.cpl(0x300, 0x0500, k, CPL_SC, 256, 0, data=[k] * 64).normalize(
            port=1, from_soc=True)
        h.upstream(nh, 0, payload_words(64))
    await h.wait_for(lambda: len(h.frames) >= 1)
    cfg = Tlp.cpl(0x0008, 0x0001, 0x21, CPL_SC, 4, 0, data=[0xCAFEF00D])
    h.config_cpl(cfg.normalize(), 0xCAFEF00D)
    request = Tlp.cfgwr(False, 3, 0, 0, 0x10, 0xFFFFFFFF, 0x0001, 0x22)
    h.local_ur(request, cplid=0x0010, credit=True)
    await h.wait_for(lambda: len(h.frames) >= 8 and all(f.done for f in h.frames))

    kinds = [f.tlp.kind for f in h.frames]
    first_local = min(k for k, f in enumerate(h.frames) if not f.soc_sourced)
    assert first_local <= 2, f"local completion waited: {kinds}"
    cfg_frame = next(f for f in h.frames if f.tlp.kind == "CplD" and not f.soc_sourced)
    assert (cfg_frame.payload[0] >> 32) & 0xFFFFFFFF == 0xCAFEF00D
    assert cfg_frame.payload[0] >> 70 == 0b11
    ur = next(f for f in h.frames if f.tlp.kind == "Cpl")
    check_ur(ur, request, 0x0010)
    await h.cycles(4)
    # the configuration read's CplD returns a header credit, the written
    # request's UR a header and a data credit
    assert sorted(h.credits) == [0, 1], f"credit returned {h.credits}"


@cocotb.test()
async def config_completion_returns_credit(dut):
    """A configuration completion returns its request's NP credit as its header
    leaves: one header for a CplD, which answers a read, and one header and
    one data credit for a Cpl, which answers a write. While the SoC link is
    down and host headers keep arriving, the completions wait under the hold
    and no credit comes back before them."""
    h = Harness(dut, PERIOD_NS, seed=19)
    await h.start()
    h.link_down = 1
    await h.wait_for(lambda: int(dut.drop_soc.value) == 1, what="drop_soc")
    read_cpl = Tlp.cpl(0x0008, 0x0001, 0x41, CPL_SC, 4, 0, data=[0x1234])
    write_cpl = Tlp.cpl(0x0008, 0x0001, 0x42, CPL_SC, 4, 0)
    h.config_cpl(read_cpl.normalize(), 0x1234)
    h.config_cpl(write_cpl.normalize(), 0)
    credits_before_frames = None
    for n in range(300):
        # a header leaves the host RX FIFO every 12 cycles for a while
        await FallingEdge(dut.clk)
        handshake = n < 120 and n % 12 == 0
        dut.host_rx_valid.value = int(handshake)
        dut.host_rx_ready.value = int(handshake)
        await ReadOnly()
        local = [f for f in h.frames if not f.soc_sourced]
        if not local and h.credits:
            credits_before_frames = list(h.credits)
    kinds = [f.tlp.kind for f in h.frames if not f.soc_sourced]
    assert kinds == ["CplD", "Cpl"], kinds
    assert credits_before_frames is None, f"credit {credits_before_frames} before any completion left"
    assert h.credits == [0, 1], f"credit returned {h.credits}"


@cocotb.test()
async def firmware_release(dut):
    """Quarantined entries are released one at a time and all together."""
    h = Harness(dut, PERIOD_NS, seed=16)
    await h.start()
    h.timeout = 1
    records = [h.alloc(read_request(h.rng, 0x0600, k)) for k in range(5)]
    await h.wait_for(lambda: all("index" in r for r in records))
    await h.wait_for(lambda: len(h.ur_frames()) == 5, what="timeouts")
    h.timeout = 0
    await h.cycles(4)
    assert int(dut.stat_quarantined.value) == 5

    # a release names the generation as well, and another one does nothing
    target = records[2]
    h.release_entries(target["index"], gen=(target["gen"] + 1) % 8)
    await h.cycles(2)
    await h.wait_for(lambda: int(dut.qrel_busy.value) == 0)
    await h.cycles(4)
    assert int(dut.stat_quarantined.value) == 5, "release with another generation took effect"

    h.release_entries(target["index"], gen=target["gen"])
    await h.cycles(2)
    await h.wait_for(lambda: int(dut.qrel_busy.value) == 0)
    await h.cycles(4)
    assert int(dut.stat_quarantined.value) == 4

    h.release_entries(all_entries=True)
    await h.cycles(2)
    await h.wait_for(lambda: int(dut.qrel_busy.value) == 0, what="release sweep")
    await h.cycles(4)
    assert int(dut.stat_quarantined.value) == 0
    assert int(dut.stat_outstanding.value) == 0
    assert h.events[5] == 5

    # the released entries are reused, and the old completions must not match
    fresh = [h.alloc(read_request(h.rng, 0x0610, k)) for k in range(512)]
    await h.wait_for(lambda: all("index" in r for r in fresh))
    reused = {r["index"]: r for r in fresh if r["index"] in {o["index"] for o in records}}
    assert len(reused) == 5
    old = [h.match(completions_for(o["tlp"], o["index"], o["gen"], rcb=4096)[0][0])
           for o in records]
    await h.wait_for(lambda: all("hit" in m for m in old))
    assert all(m["hit"] == 0 for m in old), "completion with an old generation matched"
    new = [h.match(completions_for(r["tlp"], r["index"], r["gen"], rcb=4096)[0][0])
           for r in reused.values()]
    await h.wait_for(lambda: all("hit" in m for m in new))
    assert all(m["hit"] == 1 and m["last"] == 1 for m in new)


def header_ends(tlp):
    """The end-of-request rule for a completion."""
    if tlp.status != CPL_SC or not tlp.has_data:
        return True
    return tlp.byte_count <= tlp.length * 4 - (tlp.lower_addr & 3)


@cocotb.test()
async def random_stress_one_answer(dut):
    """Random host reads with prompt, slow, late and missing answers, and link
    flaps. Every request must end with exactly one answer on host TX: its last
    completion sent, or one UR and no SoC data after it. A request answered
    promptly with no outage around it must get its data."""
    h = Harness(dut, PERIOD_NS, seed=int(os.environ.get("STRESS_SEED", "21")))
    await h.start()
    h.timeout = 3
    rng = h.rng
    requests = {}
    schedule = []               # (cycle, key, completion NH)
    pending_alloc = []
    matches = []
    outage_starts = []
    outages = 0
    count = 0
    down_until = None

    def clean(request, frames):
        # A completion can wait in the 512-word host TX FIFO for up to about
        # 8.5 us (800 cycles) before it leaves, and an outage then drops it.
        if not request.get("prompt") or "answered" not in request:
            return False
        start = request["record"]["cycle"] - 10
        end = max([request["answered"]] + [f.accept_cycle for f in frames if f.soc_sourced]) + 800
        return not any(start <= cycle <= end for cycle in outage_starts)

    def forward(matches):
        for match in matches:
            if "hit" in match and not match.get("done"):
                match["done"] = True
                if match["hit"]:
                    tlp = Tlp.from_normalized(match["cnh"])
                    h.upstream(match["cnh"], 0, payload_words(tlp.length))

    def deliver():
        # completions due now go to the tracker, matched ones on to the host
        due = [item for item in schedule if item[0] <= h.cycle]
        for item in due:
            schedule.remove(item)
            match = h.match(item[2])
            match["key"] = item[1]
            match["cnh"] = item[2]
            matches.append(match)
        forward(matches)

    def dispatch(key, tlp):
        if int(dut.soc_down.value):
            h.local_ur(tlp, cplid=0x0777)
            requests[key]["via"] = "local"
        else:
            requests[key]["record"] = h.alloc(tlp, "dn")
            pending_alloc.append(key)

    for step in range(12000):
        await RisingEdge(dut.clk)

        # new requests
        if count < 1200 and rng.random() < 0.05 and len(pending_alloc) < 8:
            key = (0x2000 + (count >> 8), count & 0xFF)
            tlp = read_request(rng, key[0], key[1])
            requests[key] = {"tlp": tlp, "via": "tracker"}
            count += 1
            dispatch(key, tlp)

        # a dispatch re-decides requests still waiting when the link drops
        if int(dut.soc_down.value):
            for key in list(pending_alloc):
                record = requests[key]["record"]
                if "index" not in record:
                    for port in ("dn", "up"):
                        if record in h.alloc_queue[port]:
                            h.alloc_queue[port].remove(record)
                    pending_alloc.remove(key)
                    h.local_ur(requests[key]["tlp"], cplid=0x0777)
                    requests[key]["via"] = "local"

        # the SoC answers granted requests
        for key in list(pending_alloc):
            record = requests[key]["record"]
            if "index" in record:
                pending_alloc.remove(key)
                fate = rng.random()
                if fate < 0.75:
                    delay = rng.randrange(5, 80)
                elif fate < 0.85:
                    delay = rng.randrange(100, 900)
                elif fate < 0.95:
                    delay = rng.randrange(1200, 3000)
                else:
                    delay = None
                requests[key]["prompt"] = fate < 0.75
                if delay is not None:
                    at = h.cycle + delay
                    for nh, _, _ in completions_for(record["tlp"], record["index"], record["gen"]):
                        schedule.append((at, key, nh))
                        at += rng.randrange(1, 6)
                    requests[key]["answered"] = at

        # link flaps: the SoC restarts clean and forgets what it owed
        if down_until is None and outages < 3 and (rng.random() < 0.0004 or
                                                   (step == 5000 and outages == 0)):
            h.link_down = 1
            outage_starts.append(h.cycle)
            down_until = h.cycle + rng.choice([40, 300, 900])
            outages += 1
            schedule.clear()
        if down_until is not None and h.cycle >= down_until:
            h.link_down = 0
            down_until = None

        deliver()

    # answers still owed by the SoC arrive after the last request
    h.link_down = 0
    while schedule or any("hit" not in m for m in matches):
        await RisingEdge(dut.clk)
        deliver()
    await RisingEdge(dut.clk)
    forward(matches)
    try:
        await h.wait_for(lambda: not h.du_queue and not h.uq_queue and not h.match_queue and
                         int(dut.drop_soc.value) == 0 and not h.rel_queue, limit=20000,
                         what="stress drain")
    except AssertionError:
        dut._log.info("du %d uq %d match %d rel %d drop %s down %s state %s fifo %d assembling %d "
                      "uq_taken %s fh_valid %s", len(h.du_queue), len(h.uq_queue),
                      len(h.match_queue), len(h.rel_queue), dut.drop_soc.value,
                      dut.soc_down.value, dut.tracker.flush_state.value, h._fifo_words(),
                      len(h.assembling), h.uq_header_taken, dut.fh_valid.value)
        raise
    await h.cycles(3000)
    h.release_entries(all_entries=True)
    await h.cycles(3000)

    # one answer per request
    answers = {key: [] for key in requests}
    for frame in h.frames:
        tlp = frame.tlp
        key = (tlp.req_id, tlp.tag)
        if key in answers and tlp.kind in ("Cpl", "CplD"):
            answers[key].append((frame, tlp))
    problems = []
    for key, seen in answers.items():
        urs = [f for f, t in seen if t.status == 1]
        data_sent = [(f, t) for f, t in seen if f.soc_sourced and f.fate == "sent"]
        finished = [t for f, t in data_sent if header_ends(t)]
        if len(urs) + len(finished) != 1:
            problems.append(f"{key}: {len(urs)} UR, {len(finished)} final completions")
        elif urs and any(f.accept_cycle > urs[0].accept_cycle for f, _ in data_sent):
            problems.append(f"{key}: data after the UR")
        elif urs and clean(requests[key], [f for f, _ in seen]):
            problems.append(f"{key}: UR for a request answered promptly away from any outage")
    for text in problems[:5]:
        key = tuple(int(v) for v in text.split(":")[0].strip("()").split(","))
        record = requests[key].get("record", {})
        dut._log.info("%s via %s, entry %s gen %s, granted %s, answered %s, outages %s, "
                      "frames %s", text, requests[key]["via"], record.get("index"),
                      record.get("gen"), record.get("cycle"), requests[key].get("answered"),
                      outage_starts, [(f.accept_cycle, t.kind, t.status, t.completer_id, f.fate)
                                      for f, t in answers[key]])
    assert not problems, f"{len(problems)} requests broke the rule, first: {problems[:5]}"
    assert int(dut.stat_outstanding.value) == 0, "entries left outstanding"
    assert outages > 0, "the run saw no link loss"
    dut._log.info("stress: %d requests, %d outages, %d URs from the tracker, %d local URs, "
                  "%d stale completions", len(requests), outages, h.events[9], h.events[8],
                  h.events[1])


# credit grant, offer and slot registers after the allocation port leaves reset
RESET_REFILL_CYCLES = 6


@cocotb.test()
async def reset_mid_traffic_and_first_cycle(dut):
    """Core reset in mid-traffic, then an allocation in the first cycle after it."""
    h = Harness(dut, PERIOD_NS, seed=17)
    await h.start()
    records = [h.alloc(read_request(h.rng, 0x0700, k)) for k in range(20)]
    await h.wait_for(lambda: all("index" in r for r in records))
    for r in records[:10]:
        h.match(completions_for(r["tlp"], r["index"], r["gen"])[0][0])
    await h.cycles(2)

    # reset with a request already waiting on both dispatch ports
    await FallingEdge(dut.clk)
    dut.rst.value = 1
    h.match_queue.clear()
    h.match_pending.clear()
    first = h.alloc(read_request(h.rng, 0x0701, 1), "dn")
    second = h.alloc(read_request(h.rng, 0x0702, 2), "up")
    cfg = Tlp.cpl(0x0008, 0x0001, 0x31, CPL_SC, 4, 0, data=[0x600D])
    h.config_cpl(cfg.normalize(), 0x600D)
    h.upstream(Tlp.cpl(0x300, 0x0500, 9, CPL_SC, 8, 0, data=[1, 2]).normalize(from_soc=True),
               0, payload_words(2))
    h.local_ur(Tlp.mrd(0x1000, 1, 0x0703, 3))
    h.rel_queue.append((5, 0, 1))
    h.match(completions_for(records[0]["tlp"], records[0]["index"], records[0]["gen"])[0][0])
    for _ in range(3):
        await RisingEdge(dut.clk)
        await ReadOnly()
        for port in ("dn_alloc_ready", "up_alloc_ready", "cm_ready", "du_ready", "cc_ready",
                     "uq_hready", "uq_pready", "lk_rel_ready", "fh_valid", "fp_valid",
                     "cm_rsp_valid", "crd_valid"):
            assert int(getattr(dut, port).value) == 0, f"{port} high during reset"
    h.rel_queue.clear()
    h.match_queue.clear()
    await FallingEdge(dut.clk)
    dut.rst.value = 0
    reset_end = h.cycle
    await h.wait_for(lambda: "index" in first and "index" in second)
    # The requests wait from the first cycle after reset until the tracker has
    # refilled the allocation port, which takes RESET_REFILL_CYCLES.
    assert first["cycle"] <= reset_end + RESET_REFILL_CYCLES, \
        f"first grant {first['cycle'] - reset_end} cycles after reset"
    assert {first["index"], second["index"]} == {0, 1}
    assert first["gen"] == 0 and second["gen"] == 0
    await h.cycles(6)
    assert int(dut.stat_outstanding.value) == 2
    m = h.match(completions_for(first["tlp"], first["index"], first["gen"], rcb=4096)[0][0])
    await h.wait_for(lambda: "hit" in m)
    assert m["hit"] == 1 and m["last"] == 1


@cocotb.test()
async def peer_reads_wait_for_turn(dut):
    """Peer-to-peer reads under the upstream engine's handshake rule get their
    entries while the downstream side asks in every cycle."""
    h = Harness(dut, PERIOD_NS, seed=19)
    h.up_partner_rules = True
    await h.start()
    down = [h.alloc(read_request(h.rng, 0x0900, k), "dn") for k in range(60)]
    peer = [h.alloc(read_request(h.rng, 0x0A00, k), "up") for k in range(20)]
    await h.wait_for(lambda: all("index" in r for r in down + peer), limit=2000,
                     what="grants on both sides")
    assert len({r["index"] for r in down + peer}) == 80
    last_peer = max(r["cycle"] for r in peer)
    first_down = min(r["cycle"] for r in down)
    assert last_peer - first_down < 100, "peer reads waited behind the downstream side"


@cocotb.test()
async def peer_entries_end_at_the_soc(dut):
    """Peer-to-peer reads, granted through the upstream side, end without host
    TX. The last completion frees the entry at its match, a timeout UR leaves
    on the peer UR output with the requester's port, and a read flushed at a
    link loss gives no UR at all and is freed by the release sweep after the
    link returns."""
    h = Harness(dut, PERIOD_NS, seed=23)
    await h.start()
    taken = []

    async def watch_peer_urs():
        while True:
            await RisingEdge(dut.clk)
            if int(dut.pu_valid.value) and int(dut.pu_ready.value):
                taken.append(int(dut.pu_nh.value))

    cocotb.start_soon(watch_peer_urs())
    dut.up_alloc_src.value = 5

    # answered read
    request_a = read_request(h.rng, 0x0300, 0x11)
    a = h.alloc(request_a, "up")
    await h.wait_for(lambda: "index" in a, what="grant")
    answers = [h.match(nh) for nh, _, _ in completions_for(request_a, a["index"], a["gen"])]
    await h.wait_for(lambda: all("hit" in m for m in answers), what="match results")
    assert all(m["hit"] for m in answers), "completion of a peer read did not match"
    await h.cycles(8)
    assert int(dut.stat_outstanding.value) == 0, "completed peer read kept its entry"
    assert not h.frames, "a peer read put a frame on host TX"

    # read that times out
    h.timeout = 2
    request_b = Tlp.mrd(0x8100_0040, 1, 0x0300, 0x66)
    b = h.alloc(request_b, "up")
    await h.wait_for(lambda: len(taken) == 1, what="peer UR")
    h.timeout = 0
    ur = Tlp.from_normalized(taken[0])
    assert ur.kind == "Cpl" and ur.status == 1, f"not a UR: {ur}"
    assert (ur.req_id, ur.tag, ur.completer_id) == (0x0300, 0x66, h.cplid), f"UR fields: {ur}"
    assert (taken[0] >> 128) & 0x1FF == 5, "peer UR not addressed to the requester's port"
    assert (taken[0] >> 149) & 1 == 0, "peer UR marked as a SoC TLP"
    await h.cycles(8)
    assert not h.frames, "the timeout UR of a peer read went to host TX"
    assert int(dut.stat_quarantined.value) == 1

    # read flushed at a link loss
    c = h.alloc(read_request(h.rng, 0x0300, 0x12), "up")
    await h.wait_for(lambda: "index" in c, what="grant")
    h.link_down = 1
    await h.wait_for(lambda: int(dut.tracker.flush_state.value) == 3, what="flush sweep")
    await h.cycles(40)
    assert len(taken) == 1 and not h.frames, "a flushed peer read was answered"
    assert int(dut.stat_quarantined.value) == 2
    h.link_down = 0
    await h.wait_for(lambda: int(dut.tracker.flush_state.value) == 0, what="release sweep")
    await h.cycles(8)
    assert int(dut.stat_outstanding.value) == 0 and int(dut.stat_quarantined.value) == 0, \
        "peer entries left after the link returned"
    assert b["index"] != c["index"]


@cocotb.test()
async def unstored_entry_check_fires(dut):
    """The checks on the allocation boundary must fire on bad input. We hold
    the allocation port's store strobe low, grant one read and send its
    completion, and then force a store while the flush sweep runs."""
    h = Harness(dut, PERIOD_NS, seed=18)
    h.expect_assert_errors = True
    await h.start()
    await h.cycles(20)
    dut.route_alloc.store_valid.value = Force(0)
    record = h.alloc(read_request(h.rng, 0x0800, 5))
    await h.wait_for(lambda: "index" in record, what="grant")
    match = h.match(completions_for(record["tlp"], record["index"], record["gen"], rcb=4096)[0][0])
    await h.wait_for(lambda: "hit" in match, what="match result")
    await h.cycles(4)
    dut.route_alloc.store_valid.value = Release()
    assert h.assert_errors >= 1, "completion before the store was not reported"
    assert match["hit"] == 0, "completion matched an entry that was never stored"

    # a store that arrives while the flush sweep runs
    before = h.assert_errors
    h.link_down = 1
    await h.wait_for(lambda: int(dut.tracker.flush_state.value) == 2, what="flush sweep")
    await FallingEdge(dut.clk)
    dut.route_alloc.store_valid.value = Force(1)
    await FallingEdge(dut.clk)
    dut.route_alloc.store_valid.value = Release()
    await h.cycles(4)
    assert h.assert_errors > before, "store during the flush sweep was not reported"

