"""Register unit testbench: bus master, side channel, link status, counters, tracker block."""

import random

import cocotb
from cocotb.clock import Clock
from cocotb.triggers import FallingEdge, ReadOnly, RisingEdge, Timer

MAGIC = 0x56535752
RB_ID, RB_HOST, RB_SOC, RB_CNT, RB_TRK = 0x00, 0x01, 0x02, 0x03, 0x04
SCT_REGRSP = 0b010
SCT_TRACE = 0b001


def addr(block, offset):
    return (block << 12) | offset


class RegHarness:
    def __init__(self, dut, seed=1):
        self.dut = dut
        self.rng = random.Random(seed)
        self.cycle = 0
        self.requests = []
        self.trace_frames = []
        self.trace_index = 0
        self.frames = []
        self.current = []
        self.sc_stall = 0.0
        self.slaves = {}          # block -> (latency, data function)
        self.bus_age = 0
        self.bus_acked = False
        self.events = []
        self.stall_port = None
        self.accepted = []

    async def start(self):
        d = self.dut
        cocotb.start_soon(Clock(d.clk, 11112, unit="ps").start())
        cocotb.start_soon(Clock(d.hl_rx_clk, 8334, unit="ps").start())
        cocotb.start_soon(Clock(d.sl_rx_clk, 8000, unit="ps").start())
        cocotb.start_soon(Clock(d.hl_ref_clk, 10000, unit="ps").start())
        cocotb.start_soon(Clock(d.sl_ref_clk, 10000, unit="ps").start())
        for name in ("rr_valid", "rr_write", "rr_tag", "rr_addr", "rr_wdata", "rb_ack", "rb_rdata",
                     "ts_valid", "ts_dw", "ts_last", "ev", "stall_valid", "stall_port",
                     "trk_qrel_busy", "trk_outstanding", "trk_quarantined", "trk_flushing",
                     "trk_drop_soc", "trk_soc_down", "host_cpl_short"):
            getattr(d, name).value = 0
        d.sc_ready.value = 1
        self.set_link("hl", 0)
        self.set_link("sl", 0)
        d.rst.value = 1
        for name in ("hl_rx_rst", "sl_rx_rst", "hl_ref_rst", "sl_ref_rst"):
            getattr(d, name).value = 1
        await Timer(60, unit="ns")
        for name in ("hl_rx_rst", "sl_rx_rst", "hl_ref_rst", "sl_ref_rst"):
            getattr(d, name).value = 0
        await FallingEdge(d.clk)
        d.rst.value = 0
        cocotb.start_soon(self._run())

    def set_link(self, prefix, seed):
        d = self.dut
        values = {
            "state": (seed + 3) & 0x7, "up": seed & 1, "retrain_clock": 0x100 + seed,
            "retrain_framing": 0x200 + seed, "retrain_training": 0x300 + seed,
        }
        for key, value in values.items():
            getattr(d, f"{prefix}_{key}").value = value
        centre = 0
        width = 0
        for lane in range(8):
            centre |= ((seed * 7 + lane * 9) & 0x7F) << (7 * lane)
            width |= ((seed * 3 + lane * 17 + 1) & 0xFF) << (8 * lane)
        getattr(d, f"{prefix}_win_centre").value = centre
        getattr(d, f"{prefix}_win_width").value = width
        values["centre"] = [((seed * 7 + lane * 9) & 0x7F) for lane in range(8)]
        values["width"] = [((seed * 3 + lane * 17 + 1) & 0xFF) for lane in range(8)]
        return values

    def request(self, write, address, data=0, tag=None):
        record = {"write": write, "addr": address, "data": data,
                  "tag": self.rng.randrange(128) if tag is None else tag}
        self.requests.append(record)
        return record

    async def read(self, address):
        record = self.request(0, address)
        await self.wait_for(lambda: "response" in record, what=f"read {address:#x}")
        return record

    async def write(self, address, data):
        record = self.request(1, address, data)
        await self.wait_for(lambda: "response" in record, what=f"write {address:#x}")
        return record

    def trace(self, length):
        words = [(SCT_TRACE << 29) | length] + [0x7000_0000 + k for k in range(length)] + [0xC0C0]
        self.trace_frames.append(words)

    async def wait_for(self, predicate, limit=20000, what="condition"):
        for _ in range(limit):
            if predicate():
                return
            await RisingEdge(self.dut.clk)
        raise AssertionError(f"timed out waiting for {what}")

    async def cycles(self, count):
        for _ in range(count):
            await RisingEdge(self.dut.clk)

    async def _run(self):
        d = self.dut
        while True:
            await FallingEdge(d.clk)
            self.cycle += 1

            req = self.requests[0] if self.requests else None
            d.rr_valid.value = 1 if req else 0
            d.rr_write.value = req["write"] if req else 0
            d.rr_tag.value = req["tag"] if req else 0
            d.rr_addr.value = req["addr"] if req else 0
            d.rr_wdata.value = req["data"] if req else 0

            frame = self.trace_frames[0] if self.trace_frames else None
            d.ts_valid.value = 1 if frame else 0
            d.ts_dw.value = frame[self.trace_index] if frame else 0
            d.ts_last.value = 1 if frame and self.trace_index == len(frame) - 1 else 0

            sc_ready = 0 if self.sc_stall and self.rng.random() < self.sc_stall else 1
            d.sc_ready.value = sc_ready

            # external blocks on the register bus
            ack = 0
            rdata = 0
            if int(d.rb_valid.value):
                block = (int(d.rb_addr.value) >> 12) & 0xFF
                if block in self.slaves and not self.bus_acked:
                    latency, data = self.slaves[block]
                    if self.bus_age + 1 >= latency:
                        ack = 1
                        rdata = 0 if int(d.rb_write.value) else data(int(d.rb_addr.value))
                        self.bus_acked = True
                self.bus_age += 1
            else:
                self.bus_age = 0
                self.bus_acked = False
            d.rb_ack.value = ack
            d.rb_rdata.value = rdata

            d.ev.value = self.events.pop(0) if self.events else 0
            d.stall_valid.value = 1 if self.stall_port is not None else 0
            d.stall_port.value = self.stall_port or 0
            self.stall_port = None

            await ReadOnly()

            if req and int(d.rr_ready.value):
                req["accept"] = self.cycle
                self.accepted.append(req)
                self.requests.pop(0)
            if frame and int(d.ts_ready.value):
                self.trace_index += 1
                if self.trace_index == len(frame):
                    self.trace_frames.pop(0)
                    self.trace_index = 0
            if int(d.sc_valid.value) and sc_ready:
                self.current.append(int(d.sc_dw.value))
                if int(d.sc_last.value):
                    self._frame_done(self.current)
                    self.current = []

    def _frame_done(self, words):
        self.frames.append((self.cycle, words))
        if words[0] >> 29 == SCT_REGRSP:
            assert words[0] == (SCT_REGRSP << 29) | 2, f"bad response header {words[0]:#x}"
            assert len(words) == 3
            tag = words[1] >> 25
            record = next(r for r in self.accepted if "response" not in r)
            assert record["tag"] == tag, "responses out of order"
            record["response"] = self.cycle
            record["error"] = (words[1] >> 24) & 1
            record["rdata"] = words[2]
            assert words[1] & 0xFFFFFF == 0


@cocotb.test()
async def identity_and_scratch(dut):
    h = RegHarness(dut, 1)
    await h.start()
    r = await h.read(addr(RB_ID, 0x0))
    assert r["error"] == 0 and r["rdata"] == MAGIC
    r = await h.read(addr(RB_ID, 0x4))
    assert r["rdata"] == 0x0001_0000
    r = await h.read(addr(RB_ID, 0x8))
    assert r["rdata"] == (90 << 8) | 8
    r = await h.read(addr(RB_ID, 0xC))
    assert r["rdata"] == (64 << 16) | 512
    r = await h.read(addr(RB_ID, 0x10))
    assert r["rdata"] == (2304 << 16) | 512
    w = await h.write(addr(RB_ID, 0x14), 0xA5A5_1234)
    assert w["error"] == 0 and w["rdata"] == 0
    r = await h.read(addr(RB_ID, 0x14))
    assert r["rdata"] == 0xA5A5_1234
    r = await h.read(addr(RB_ID, 0x40))
    assert r["error"] == 0 and r["rdata"] == 0


@cocotb.test()
async def unmapped_and_other_blocks(dut):
    h = RegHarness(dut, 2)
    await h.start()
    h.slaves[0x05] = (10, lambda a: 0xB0000000 | a)
    h.slaves[0x07] = (64, lambda a: 0x7777_0000 | (a & 0xFFF))
    r = await h.read(addr(0x05, 0x124))
    assert r["error"] == 0 and r["rdata"] == 0xB0005124
    assert r["response"] - r["accept"] < 20
    r = await h.read(addr(0x07, 0x8))
    assert r["error"] == 0 and r["rdata"] == 0x7777_0008, "ack on the 64th cycle was lost"
    for a in (addr(0x09, 0x0), addr(0xFF, 0xFFC), addr(0x06, 0x10)):
        for write in (0, 1):
            record = h.request(write, a, 0x1234)
            await h.wait_for(lambda: "response" in record)
            assert record["error"] == 1 and record["rdata"] == 0
            assert 64 <= record["response"] - record["accept"] <= 72, \
                f"error after {record['response'] - record['accept']} cycles"
    r = await h.read(addr(RB_ID, 0x0))
    assert r["error"] == 0 and r["rdata"] == MAGIC


@cocotb.test()
async def counters(dut):
    h = RegHarness(dut, 3)
    await h.start()
    expected = [0] * 32
    for _ in range(300):
        pattern = h.rng.getrandbits(32)
        h.events.append(pattern)
        for n in range(32):
            expected[n] += (pattern >> n) & 1
    await h.wait_for(lambda: not h.events)
    await h.cycles(3)
    for n in range(32):
        r = await h.read(addr(RB_CNT, 4 * n))
        assert r["rdata"] == expected[n], f"counter {n}: {r['rdata']} != {expected[n]}"

    # each link block shows its own error counters
    for block, first in ((RB_HOST, 24), (RB_SOC, 28)):
        for k in range(4):
            r = await h.read(addr(block, 0x10 + 4 * k))
            assert r["rdata"] == expected[first + k], f"link alias {block}/{k}"

    await h.write(addr(RB_CNT, 4 * 5), 0)
    r = await h.read(addr(RB_CNT, 4 * 5))
    assert r["rdata"] == 0
    r = await h.read(addr(RB_CNT, 4 * 6))
    assert r["rdata"] == expected[6]

    await h.write(addr(RB_CNT, 0x100), 0)
    for n in (0, 11, 31):
        r = await h.read(addr(RB_CNT, 4 * n))
        assert r["rdata"] == 0

    # saturation
    await h.cycles(40)
    for _ in range(3):
        await FallingEdge(dut.clk)
        dut.counters.storage[7].value = 0xFFFF_FFFE
    h.events.extend([1 << 7] * 4)
    await h.wait_for(lambda: not h.events)
    await h.cycles(2)
    r = await h.read(addr(RB_CNT, 4 * 7))
    assert r["rdata"] == 0xFFFF_FFFF, f"counter did not saturate: {r['rdata']:#x}"

    r = await h.read(addr(RB_CNT, 0x104))
    assert r["rdata"] == 0
    h.stall_port = 0x1A3
    await h.cycles(2)
    h.stall_port = 0x005
    await h.cycles(2)
    r = await h.read(addr(RB_CNT, 0x104))
    assert r["rdata"] == (1 << 31) | 0x005


@cocotb.test()
async def link_status(dut):
    h = RegHarness(dut, 4)
    await h.start()

    async def check(prefix, block, values):
        r = await h.read(addr(block, 0x0))
        assert r["rdata"] == (values["up"] << 8) | values["state"], f"{prefix} status {r['rdata']:#x}"
        for offset, key in ((0x4, "retrain_clock"), (0x8, "retrain_framing"),
                            (0xC, "retrain_training")):
            r = await h.read(addr(block, offset))
            assert r["rdata"] == values[key], f"{prefix} {key}"
        for lane in range(8):
            r = await h.read(addr(block, 0x40 + 4 * lane))
            assert r["rdata"] == (values["width"][lane] << 16) | values["centre"][lane], \
                f"{prefix} lane {lane}"

    host = h.set_link("hl", 5)
    soc = h.set_link("sl", 9)
    await h.cycles(20)
    await check("host", RB_HOST, host)
    await check("soc", RB_SOC, soc)
    host = h.set_link("hl", 12)
    await h.cycles(20)
    await check("host", RB_HOST, host)

    # the SoC receive domain alone in reset, mid-traffic: training status
    # freezes and goes stale, retrain counts in the reference clock go on
    dut.sl_rx_rst.value = 1
    soc_during = h.set_link("sl", 21)
    r = await h.read(addr(RB_SOC, 0x0))
    assert r["rdata"] == (soc["up"] << 8) | soc["state"], "status changed while its domain was in reset"
    r = await h.read(addr(RB_SOC, 0x40))
    assert r["rdata"] == (soc["width"][0] << 16) | soc["centre"][0]
    await h.cycles(1100)
    r = await h.read(addr(RB_SOC, 0x0))
    assert r["rdata"] >> 30 == 0b10, f"stale flags {r['rdata'] >> 30:#b}"
    r = await h.read(addr(RB_SOC, 0x4))
    assert r["rdata"] == soc_during["retrain_clock"], "retrain count stopped with the receive clock"
    dut.sl_rx_rst.value = 0
    await h.cycles(20)
    await check("soc", RB_SOC, soc_during)
    await check("host", RB_HOST, host)

    # the host reference domain alone in reset
    dut.hl_ref_rst.value = 1
    h.set_link("hl", 30)
    await h.cycles(1100)
    r = await h.read(addr(RB_HOST, 0x0))
    assert r["rdata"] >> 30 == 0b01, f"stale flags {r['rdata'] >> 30:#b}"
    r = await h.read(addr(RB_HOST, 0x4))
    assert r["rdata"] == host["retrain_clock"]
    dut.hl_ref_rst.value = 0
    await h.cycles(20)


@cocotb.test()
async def tracker_block(dut):
    h = RegHarness(dut, 5)
    await h.start()
    r = await h.read(addr(RB_TRK, 0x0))
    assert r["rdata"] == 16
    r = await h.read(addr(RB_TRK, 0x4))
    assert r["rdata"] == 12
    await h.write(addr(RB_TRK, 0x0), 0x3FF)
    assert int(dut.trk_timeout.value) == 0x3FF
    await h.write(addr(RB_TRK, 0x8), 0x0108)
    assert int(dut.trk_cplid.value) == 0x0108

    seen = []

    async def watch():
        while True:
            await RisingEdge(dut.clk)
            await ReadOnly()
            if int(dut.trk_qrel_valid.value):
                seen.append((int(dut.trk_qrel_all.value), int(dut.trk_qrel_index.value),
                             int(dut.trk_qrel_gen.value)))

    watcher = cocotb.start_soon(watch())
    await h.write(addr(RB_TRK, 0x14), 0x0000_51F3)
    await h.write(addr(RB_TRK, 0x14), 0x8000_0000)
    await h.cycles(2)
    watcher.cancel()
    assert seen == [(0, 0x1F3, 5), (1, 0, 0)], f"release requests {seen}"

    dut.trk_outstanding.value = 300
    dut.trk_quarantined.value = 7
    dut.trk_qrel_busy.value = 1
    dut.trk_flushing.value = 1
    dut.trk_soc_down.value = 1
    dut.host_cpl_short.value = 1
    # tracker status reaches the registers through up to two relay stages
    await h.cycles(4)
    r = await h.read(addr(RB_TRK, 0xC))
    assert r["rdata"] == 300
    r = await h.read(addr(RB_TRK, 0x10))
    assert r["rdata"] == 7
    r = await h.read(addr(RB_TRK, 0x14))
    assert r["rdata"] == 1
    r = await h.read(addr(RB_TRK, 0x18))
    assert r["rdata"] == 0b1101


@cocotb.test()
async def response_priority_over_trace(dut):
    h = RegHarness(dut, 6)
    await h.start()
    h.sc_stall = 0.3
    for _ in range(4):
        h.trace(200)
    await h.cycles(30)
    reads = [h.request(0, addr(RB_ID, 0x0)) for _ in range(3)]
    await h.wait_for(lambda: all("response" in r for r in reads) and not h.trace_frames,
                     limit=40000)
    await h.cycles(10)
    kinds = [words[0] >> 29 for _, words in h.frames]
    for _, words in h.frames:
        if words[0] >> 29 == SCT_TRACE:
            assert len(words) == 202 and words[1:201] == [0x7000_0000 + k for k in range(200)]
    assert kinds.count(SCT_TRACE) == 4 and kinds.count(SCT_REGRSP) == 3
    # each response waits at most for the trace frame in flight
    assert kinds.index(SCT_REGRSP) == 1, f"response order {kinds}"


@cocotb.test()
async def reset_and_first_cycle_access(dut):
    h = RegHarness(dut, 7)
    await h.start()
    h.slaves[0x05] = (40, lambda a: 0x5555)
    h.request(0, addr(0x05, 0x0))
    await h.wait_for(lambda: int(dut.rb_valid.value) == 1)
    await h.cycles(5)

    # core reset in the middle of a bus access, with the next request waiting
    await FallingEdge(dut.clk)
    dut.rst.value = 1
    h.accepted.clear()
    h.current = []
    waiting = h.request(0, addr(RB_ID, 0x0), tag=0x55)
    for _ in range(4):
        await RisingEdge(dut.clk)
        await ReadOnly()
        assert int(dut.rr_ready.value) == 0 and int(dut.rb_valid.value) == 0
        assert int(dut.sc_valid.value) == 0 and int(dut.ts_ready.value) == 0
    await FallingEdge(dut.clk)
    dut.rst.value = 0
    released = h.cycle
    await h.wait_for(lambda: "response" in waiting)
    assert waiting["accept"] <= released + 1, "request not taken in the first cycle after reset"
    assert waiting["error"] == 0 and waiting["rdata"] == MAGIC
    r = await h.read(addr(RB_TRK, 0x0))
    assert r["rdata"] == 16
