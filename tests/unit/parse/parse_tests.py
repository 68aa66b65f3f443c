"""Parser testbench: frames in the receive clock, NH and payload out of the core side."""

import os
import random

import cocotb
from cocotb.clock import Clock
from cocotb.triggers import ClockCycles, FallingEdge, RisingEdge, Timer

from vswref.tlp import Tlp, make_id

RX_PS = 8334                                   # 120 MHz word clock
CORE_PS = int(os.environ.get("CORE_PS", "13334"))  # 75 MHz is grade 7
FROM_SOC = int(os.environ.get("FROM_SOC", "1"))

NH_PAYLOAD = 150
NH_MALFORMED = 151
CLASS = {"P": 0, "NP": 1, "Cpl": 2}


def frame_header(port=0, idx=0, gen=0, kind=1):
    return (kind << 29) | ((port & 0x1FF) << 12) | ((idx & 0x1FF) << 3) | (gen & 7)


def payload_words(tlp):
    """Expected payload FIFO words for a TLP that uses the FIFO."""
    if not tlp.has_data or tlp.is_config:
        return []
    data = tlp.to_dwords()[4 if tlp.four_dw else 3:]
    words = []
    for i in range(0, len(data), 2):
        last = i + 2 >= len(data)
        single = last and len(data) % 2 == 1
        hi = data[i]
        lo = 0 if single else data[i + 1]
        words.append((int(last) << 71) | (int(single) << 70) | (hi << 32) | lo)
    return words


class Sent:
    def __init__(self, tlp, dws, port, idx, gen, good, malformed=False):
        self.tlp = tlp
        self.dws = dws
        self.port, self.idx, self.gen = port, idx, gen
        self.good = good
        self.malformed = malformed

    def expected_nh(self):
        if FROM_SOC:
            return self.tlp.normalize(port=self.port, trk_idx=self.idx, trk_gen=self.gen,
                                      from_soc=True)
        return self.tlp.normalize()


class Bench:
    def __init__(self, dut):
        self.dut = dut
        self.cycles = []
        self.sent = []
        self.got_nh = []
        self.got_words = []
        self.lost = 0
        self.done = 0
        self.hdr_prob = 1.0
        self.pay_prob = 1.0
        self.max_backlog = 0
        self.carry_strobe = None
        self.accepts = []
        self.malformed_events = 0
        self.size_flags = 0

    async def start(self, ready_prob=1.0):
        dut = self.dut
        self.hdr_prob = self.pay_prob = ready_prob
        cocotb.start_soon(Clock(dut.rx_clk, RX_PS, unit="ps").start())
        cocotb.start_soon(Clock(dut.core_clk, CORE_PS, unit="ps").start(start_high=False))
        for name in ("rxs_valid", "rxs_dw", "rxs_sop", "rxs_eop", "rxs_good", "rxs_bad",
                     "rxh_ready", "rxp_ready"):
            getattr(dut, name).value = 0
        dut.rx_rst.value = 1
        dut.core_rst.value = 1
        await ClockCycles(dut.core_clk, 4)
        dut.core_rst.value = 0
        await ClockCycles(dut.rx_clk, 6)
        dut.rx_rst.value = 0
        cocotb.start_soon(self.monitor())
        cocotb.start_soon(self.rx_events())

    async def rx_events(self):
        dut = self.dut
        while True:
            await RisingEdge(dut.rx_clk)
            # The size flag is worked out a cycle before the header write, from
            # the count the frame will have. A frame cut by the link may end on
            # the next header, whose count is then gone, so those are skipped.
            if dut.end_seen.value and not dut.hdr_written.value and \
                    not (dut.strobe_seen.value and not dut.strobe_good.value):
                count, end = int(dut.count.value), int(dut.data_end.value)
                self.size_flags += 1
                assert int(dut.size_bad.value) == int(count < 3 or count != end), \
                    f"size flag wrong at a header write, count {count}, end {end}"
            # accept_ready stands for these three flags in the commit
            flags = int(dut.hdr_written.value and not dut.frame_hdr_lost.value and
                        not dut.frame_lost.value)
            assert int(dut.accept_ready.value) == flags, "accept_ready differs from its flags"
            if self.dut.pub_lost.value:
                self.lost += 1
            if self.dut.pub_done.value:
                self.done += 1
            if self.dut.rxs_good.value:
                self.accepts.append(int(self.dut.rxs_accept.value))

    async def monitor(self, rng=random.Random(5)):
        dut = self.dut
        while True:
            await FallingEdge(dut.core_clk)
            hv, pv = int(dut.rxh_valid.value), int(dut.rxp_valid.value)
            self.malformed_events += int(dut.ev_malformed.value)
            hr = rng.random() < self.hdr_prob
            pr = rng.random() < self.pay_prob
            if hv and hr:
                self.got_nh.append(int(dut.rxh_nh.value))
            if pv and pr:
                self.got_words.append(int(dut.rxp_word.value))
            dut.rxh_ready.value = int(hr)
            dut.rxp_ready.value = int(pr)
            backlog = int(dut.payload_fifo.rd_count.value)
            self.max_backlog = max(self.max_backlog, backlog)

    def frame(self, tlp=None, dws=None, port=0, idx=0, gen=0, good=True, strobe_late=False,
              gap=1, malformed=False, kind=1, strobe_delay=None, cut_after=None):
        """Queue one frame. A late strobe comes one cycle after the last DW, which
        with no gap is the next frame's header cycle."""
        if dws is None:
            dws = tlp.to_dwords()
        cyc = [dict(valid=1, dw=frame_header(port, idx, gen, kind), sop=1)]
        if self.carry_strobe:
            cyc[0][self.carry_strobe] = 1
            self.carry_strobe = None
        if cut_after is not None:
            # cut by the link layer: no last DW, a bad strobe instead
            for dw in dws[:cut_after]:
                cyc.append(dict(valid=1, dw=dw))
            good = False
            if gap == 0:
                self.carry_strobe = "bad"
            else:
                cyc.append({"bad": 1})
                cyc += [dict() for _ in range(gap - 1)]
            self.cycles += cyc
            self.sent.append(Sent(tlp, dws, port, idx, gen, good, malformed))
            return
        for i, dw in enumerate(dws):
            cyc.append(dict(valid=1, dw=dw, eop=int(i == len(dws) - 1)))
        strobe = "good" if good else "bad"
        if strobe_delay:
            # the link layer's own timing: CRC word, then the strobe
            cyc += [dict() for _ in range(strobe_delay - 1)] + [{strobe: 1}]
            gap = max(0, gap - strobe_delay)
        elif not strobe_late:
            cyc[-1][strobe] = 1
        elif gap == 0:
            self.carry_strobe = strobe
        else:
            cyc.append({strobe: 1})
            gap -= 1
        cyc += [dict() for _ in range(gap)]
        self.cycles += cyc
        if kind == 1:
            self.sent.append(Sent(tlp, dws, port, idx, gen, good, malformed))

    async def play(self):
        dut = self.dut
        if self.carry_strobe:
            self.cycles.append({self.carry_strobe: 1})
            self.carry_strobe = None
        for cyc in self.cycles:
            await FallingEdge(dut.rx_clk)
            dut.rxs_valid.value = cyc.get("valid", 0)
            dut.rxs_dw.value = cyc.get("dw", 0)
            dut.rxs_sop.value = cyc.get("sop", 0)
            dut.rxs_eop.value = cyc.get("eop", 0)
            dut.rxs_good.value = cyc.get("good", 0)
            dut.rxs_bad.value = cyc.get("bad", 0)
        await FallingEdge(dut.rx_clk)
        for name in ("rxs_valid", "rxs_sop", "rxs_eop", "rxs_good", "rxs_bad"):
            getattr(dut, name).value = 0
        self.cycles = []

    async def drain(self, cycles=400):
        await ClockCycles(self.dut.core_clk, cycles)

    def check(self):
        """Published frames must come out exactly, in order, and nothing else."""
        assert self.size_flags > 0, "no header write was seen"
        good = [s for s in self.sent if s.good]
        assert len(self.got_nh) == len(good), f"{len(self.got_nh)} headers for {len(good)} good frames"
        words = list(self.got_words)
        for n, (s, nh) in enumerate(zip(good, self.got_nh)):
            if s.malformed:
                assert nh >> NH_MALFORMED & 1, f"frame {n} not flagged malformed"
                assert not nh >> NH_PAYLOAD & 1, f"malformed frame {n} claims payload"
                continue
            want = s.expected_nh()
            assert nh == want, f"frame {n} {s.tlp.kind}: NH {nh:038x} want {want:038x}"
            for w in payload_words(s.tlp):
                assert words, f"payload of frame {n} missing"
                got = words.pop(0)
                assert got == w, f"frame {n} payload {got:018x} want {w:018x}"
        assert not words, f"{len(words)} payload words left over"


def random_tlp(rng):
    choice = rng.randrange(9)
    req = make_id(rng.randrange(256), rng.randrange(32), rng.randrange(8))
    tag = rng.randrange(256)
    if choice == 0:
        addr = rng.choice([rng.randrange(0, 1 << 32, 4), rng.randrange(1 << 32, 1 << 64, 4)])
        n = rng.randrange(1, 33)
        addr &= ~0xFFF if (addr & 0xFFF) + 4 * n > 0x1000 else ~0
        return Tlp.mrd(addr, n, req, tag)
    if choice in (1, 2):
        addr = rng.choice([rng.randrange(0, 1 << 32, 4), rng.randrange(1 << 32, 1 << 64, 4)])
        n = rng.randrange(1, 65)
        addr &= ~0xFFF if (addr & 0xFFF) + 4 * n > 0x1000 else ~0
        return Tlp.mwr(addr, [rng.getrandbits(32) for _ in range(n)], req)
    if choice == 3:
        return Tlp.cfgrd(rng.randrange(2), rng.randrange(256), rng.randrange(32), rng.randrange(8),
                         rng.randrange(0, 4096, 4), req, tag)
    if choice == 4:
        return Tlp.cfgwr(rng.randrange(2), rng.randrange(256), rng.randrange(32), rng.randrange(8),
                         rng.randrange(0, 4096, 4), rng.getrandbits(32), req, tag,
                         be=rng.randrange(1, 16))
    if choice == 5:
        n = rng.randrange(1, 65)
        return Tlp.cpl(rng.randrange(1 << 16), req, tag, 0, 4 * n, rng.randrange(128),
                       [rng.getrandbits(32) for _ in range(n)])
    if choice == 6:
        return Tlp.cpl(rng.randrange(1 << 16), req, tag, 1, 4, 0)
    if choice == 7:
        if rng.randrange(2):
            return Tlp.iord(rng.randrange(0, 1 << 32, 4), req, tag)
        return Tlp.iowr(rng.randrange(0, 1 << 32, 4), rng.getrandbits(32), req, tag)
    data = [rng.getrandbits(32) for _ in range(rng.randrange(1, 4))] if rng.randrange(2) else None
    return Tlp.msg(rng.randrange(256), rng.choice([0, 2, 3, 4]), req, target_id=rng.randrange(1 << 16),
                   data=data)


def side(rng):
    return dict(port=rng.randrange(512), idx=rng.randrange(512), gen=rng.randrange(8))


@cocotb.test()
async def random_traffic_with_bad_crc(dut):
    """Random TLPs of every kind, about one in six with a bad CRC, core stalling."""
    rng = random.Random(21)
    bench = Bench(dut)
    await bench.start(ready_prob=0.6)
    for _ in range(300):
        bench.frame(random_tlp(rng), good=rng.random() > 0.17,
                    strobe_late=rng.random() < 0.5, gap=rng.randrange(0, 3), **side(rng))
    await bench.play()
    await bench.drain(3000)
    bench.check()
    assert bench.lost == 0


@cocotb.test()
async def malformed_tlps(dut):
    """Length against the frame, reserved types, 4 KB crossing, oversized payload."""
    rng = random.Random(8)
    bench = Bench(dut)
    await bench.start(ready_prob=0.8)
    good_read = Tlp.mrd(0x8000_0100, 4, 0x0100, 1)
    cases = []
    # truncated and over-long frames
    wr = Tlp.mwr(0x9000_0000, list(range(8)), 0x0100)
    cases.append(("short", wr.to_dwords()[:-1]))
    cases.append(("long", wr.to_dwords() + [0x12345678]))
    cases.append(("read with data", good_read.to_dwords() + [1]))
    cases.append(("two DWs", good_read.to_dwords()[:2]))
    # reserved Fmt/Type: MRdLk, CplLk, 3DW message, prefix, atomic
    for ft in (0x01, 0x0B, 0x10, 0x80, 0x4C, 0x9F):
        dws = good_read.to_dwords()
        dws[0] = (dws[0] & 0x00FFFFFF) | (ft << 24)
        cases.append((f"type {ft:02x}", dws))
    # 4 KB crossing for reads and writes, 3DW and 4DW
    cases.append(("read crosses 4 KB", Tlp.mrd(0x8000_0FF0, 8, 0x0100, 2).to_dwords()))
    cases.append(("read 4 KB at offset 4", Tlp.mrd(0x8000_0004, 1024, 0x0100, 2).to_dwords()))
    cases.append(("write crosses 4 KB", Tlp.mwr(0x1_0000_0FFC, [1, 2], 0x0100).to_dwords()))
    # payload above 256 bytes
    cases.append(("write of 65 DWs", Tlp.mwr(0x8000_0000, [0] * 65, 0x0100).to_dwords()))
    # configuration and I/O need length 1
    cfg = Tlp.cfgwr(True, 1, 0, 0, 0x10, 5, 0x0100, 3).to_dwords()
    cfg[0] = (cfg[0] & ~0x3FF) | 2
    cases.append(("config length 2", cfg + [6]))
    for name, dws in cases:
        bench.frame(good_read, **side(rng))
        bench.frame(None, dws=dws, malformed=True, **side(rng))
    # legal corner cases stay legal
    legal = [Tlp.mrd(0x8000_0000, 1024, 0x0100, 4),              # 4 KB read at a page start
             Tlp.mwr(0x8000_0F00, [7] * 64, 0x0100),             # write ends at the page end
             Tlp.mrd(0x8000_0000, 1, 0x0100, 5)]
    low4dw = Tlp.mrd(0x8000_0000, 2, 0x0100, 6)
    low4dw.ft = 0x20                                           # 4DW form below 4 GB
    legal.append(low4dw)
    for tlp in legal:
        bench.frame(tlp, **side(rng))
    await bench.play()
    await bench.drain(1500)
    bench.check()
    flagged = sum(1 for nh in bench.got_nh if nh >> NH_MALFORMED & 1)
    assert flagged == len(cases), f"{flagged} flagged of {len(cases)} malformed"
    assert bench.malformed_events == len(cases), f"{bench.malformed_events} malformed events"


@cocotb.test()
async def reserved_types_credited_by_type(dut):
    """Malformed locked completions and 3DW messages count in the class of their
    Type field, as the link layer counts them: Cpl and P, never NP."""
    rng = random.Random(14)
    bench = Bench(dut)
    await bench.start(ready_prob=0.9)
    cases = [
        ("CplLk", [0x0B000000, 0x01000004, 0x02000000], "Cpl", 0),
        ("CplDLk", [0x4B000002, 0x01000008, 0x02000000, 0x11111111, 0x22222222], "Cpl", 1),
        ("3DW Msg", [0x10000000, 0x0100007F, 0x00000000], "P", 0),
        ("3DW MsgD", [0x50000001, 0x0100007F, 0x00000000, 0xAABBCCDD], "P", 1),
        ("MRdLk", [0x01000001, 0x010000FF, 0x80000000], "NP", 0),
    ]
    want_hdr = {0: 0, 1: 0, 2: 0}
    want_data = {0: 0, 1: 0, 2: 0}
    for name, dws, cls, data in cases:
        bench.frame(None, dws=dws, malformed=True, **side(rng))
        want_hdr[CLASS[cls]] += 1
        want_data[CLASS[cls]] += data
    await bench.play()
    await bench.drain(800)
    bench.check()
    assert bench.malformed_events == len(cases), f"{bench.malformed_events} malformed events"
    hdr = int(dut.cr_rcvd_hdr.value)
    data = int(dut.cr_rcvd_data.value)
    got_hdr = {c: (hdr >> (8 * c)) & 0xFF for c in range(3)}
    got_data = {c: (data >> (12 * c)) & 0xFFF for c in range(3)}
    assert got_hdr == want_hdr and got_data == want_data, \
        f"header credits {got_hdr}, data credits {got_data}, want {want_hdr} and {want_data}"


@cocotb.test()
async def bad_crc_rolls_back_mid_frame(dut):
    """A long write whose CRC fails, with a read behind it, leaves only the read."""
    rng = random.Random(3)
    bench = Bench(dut)
    await bench.start(ready_prob=1.0)
    bench.frame(Tlp.mwr(0x8000_0000, [rng.getrandbits(32) for _ in range(64)], 0x0100),
                good=False, **side(rng))
    bench.frame(Tlp.mrd(0x8000_0040, 1, 0x0100, 9), **side(rng))
    bench.frame(Tlp.mwr(0x1_8000_0000, [rng.getrandbits(32) for _ in range(63)], 0x0100),
                good=False, strobe_late=True, gap=0, **side(rng))
    bench.frame(Tlp.mwr(0x8000_0100, [1, 2, 3], 0x0100), **side(rng))
    await bench.play()
    await bench.drain(600)
    bench.check()
    assert bench.done == 2


@cocotb.test()
async def header_passes_long_write(dut):
    """A read behind a 256-byte write reaches the core while the write's payload is
    still waiting in the payload FIFO."""
    rng = random.Random(4)
    bench = Bench(dut)
    await bench.start(ready_prob=1.0)
    bench.pay_prob = 0.0
    bench.frame(Tlp.mwr(0x8000_0000, [rng.getrandbits(32) for _ in range(64)], 0x0100), **side(rng))
    bench.frame(Tlp.mrd(0x8000_0100, 1, 0x0100, 9), **side(rng))
    await bench.play()
    await bench.drain(100)
    assert len(bench.got_nh) == 2, f"{len(bench.got_nh)} headers while payload is held"
    assert not bench.got_words
    bench.pay_prob = 1.0
    await bench.drain(200)
    bench.check()


@cocotb.test()
async def receive_reset_mid_frame(dut):
    """rx_rst in the middle of a frame rolls back, and a frame in the first cycle after
    the reset ends is received."""
    rng = random.Random(6)
    bench = Bench(dut)
    await bench.start(ready_prob=0.7)
    bench.frame(Tlp.mrd(0x8000_0000, 1, 0x0100, 1), **side(rng))
    await bench.play()
    # a long write cut by the reset after 20 of its DWs
    cut = Tlp.mwr(0x8000_1000, [rng.getrandbits(32) for _ in range(64)], 0x0100)
    bench.frame(cut, **side(rng))
    bench.sent.pop()
    bench.cycles = bench.cycles[:21]
    await bench.play()
    await FallingEdge(dut.rx_clk)
    dut.rx_rst.value = 1
    await ClockCycles(dut.rx_clk, 3)
    await FallingEdge(dut.rx_clk)
    dut.rx_rst.value = 0
    bench.frame(Tlp.mwr(0x8000_2000, [rng.getrandbits(32) for _ in range(5)], 0x0100), gap=0,
                **side(rng))
    bench.frame(Tlp.mrd(0x8000_3000, 2, 0x0100, 2), **side(rng))
    # play starts on the next falling edge, the first cycle out of reset
    await bench.play()
    await bench.drain(600)
    bench.check()


@cocotb.test()
async def core_reset_mid_traffic(dut):
    """A core reset empties both FIFOs. Traffic in the first cycle after it arrives whole."""
    rng = random.Random(9)
    bench = Bench(dut)
    await bench.start(ready_prob=0.0)
    for _ in range(6):
        bench.frame(Tlp.mwr(0x8000_0000, [rng.getrandbits(32) for _ in range(16)], 0x0100),
                    **side(rng))
    await bench.play()
    await ClockCycles(dut.core_clk, 20)
    await FallingEdge(dut.core_clk)
    dut.core_rst.value = 1
    await ClockCycles(dut.core_clk, 3)
    await FallingEdge(dut.core_clk)
    dut.core_rst.value = 0
    # the write side stays in reset a few receive cycles longer, frames then are lost
    bench.sent = []
    bench.got_nh, bench.got_words = [], []
    bench.hdr_prob = bench.pay_prob = 0.8
    await ClockCycles(dut.rx_clk, 6)
    for _ in range(10):
        bench.frame(Tlp.mwr(0x8000_0000, [rng.getrandbits(32) for _ in range(9)], 0x0100),
                    **side(rng))
        bench.frame(Tlp.mrd(0x8000_0000, 1, 0x0100, 3), **side(rng))
    await bench.play()
    await bench.drain(800)
    bench.check()


@cocotb.test()
async def back_to_back_max_writes(dut):
    """Back-to-back 256-byte 4DW writes at the full link rate, no idle between frames.
    The core reads one payload word per core cycle."""
    rng = random.Random(10)
    bench = Bench(dut)
    await bench.start(ready_prob=1.0)
    frames = 200
    for _ in range(frames):
        tlp = Tlp.mwr(0x1_0000_0000 + rng.randrange(0, 1 << 20, 256),
                      [rng.getrandbits(32) for _ in range(64)], 0x0100)
        bench.frame(tlp, strobe_late=True, gap=0, **side(rng))
    await bench.play()
    await bench.drain(500)
    bench.check()
    assert bench.lost == 0
    assert bench.done == frames
    dut._log.info(f"payload FIFO backlog at most {bench.max_backlog} words")
    assert bench.max_backlog < 64, f"backlog {bench.max_backlog} words"
    # consumed credits, mod 256 and 4096
    hdr = int(dut.cr_rcvd_hdr.value)
    data = int(dut.cr_rcvd_data.value)
    assert hdr & 0xFF == frames % 256
    assert data & 0xFFF == (frames * 16) % 4096
    os.makedirs(os.environ.get("RESULT_DIR", "."), exist_ok=True)
    with open(os.path.join(os.environ.get("RESULT_DIR", "."),
                           f"throughput_{CORE_PS}.txt"), "w") as f:
        f.write(f"frames {frames} lost {bench.lost} max_backlog_words {bench.max_backlog}\n")


@cocotb.test()
async def credits_by_class(dut):
    """Consumed header and data credits per class follow the reference model's counts."""
    rng = random.Random(12)
    bench = Bench(dut)
    await bench.start(ready_prob=0.9)
    want_hdr = {0: 0, 1: 0, 2: 0}
    want_data = {0: 0, 1: 0, 2: 0}
    for _ in range(120):
        tlp = random_tlp(rng)
        good = rng.random() > 0.2
        bench.frame(tlp, good=good, **side(rng))
        if good:
            cls, h, d = tlp.credits()
            want_hdr[CLASS[cls]] += h
            want_data[CLASS[cls]] += d
    await bench.play()
    await bench.drain(1500)
    bench.check()
    hdr = int(dut.cr_rcvd_hdr.value)
    data = int(dut.cr_rcvd_data.value)
    for c in range(3):
        assert (hdr >> (8 * c)) & 0xFF == want_hdr[c] % 256, f"class {c} header credits"
        assert (data >> (12 * c)) & 0xFFF == want_data[c] % 4096, f"class {c} data credits"
    assert int(dut.cr_adv_hdr.value) == (12 << 16) | (8 << 8) | 12
    assert int(dut.cr_adv_data.value) == (124 << 24) | (8 << 12) | 124


@cocotb.test()
async def non_tlp_frames_ignored(dut):
    """Frames of other types between TLPs leave no trace in the FIFOs."""
    rng = random.Random(13)
    bench = Bench(dut)
    await bench.start(ready_prob=1.0)
    bench.frame(Tlp.mrd(0x8000_0000, 1, 0x0100, 1), **side(rng))
    bench.frame(None, dws=[0x11111111, 0x22222222, 0x33333333], kind=3)
    bench.frame(Tlp.mwr(0x8000_0000, [5, 6], 0x0100), **side(rng))
    await bench.play()
    await bench.drain(300)
    bench.check()


@cocotb.test()
async def full_fifo_refuses_frame(dut):
    """With the core stalled the header FIFO fills. Frames that find it full are not
    accepted, leave nothing behind, and go through when the link replays them."""
    rng = random.Random(14)
    bench = Bench(dut)
    await bench.start(ready_prob=0.0)
    reads = [Tlp.mrd(0x8000_0000 + 64 * n, 1, 0x0100, n) for n in range(40)]
    sides = [side(rng) for _ in reads]
    for tlp, sd in zip(reads, sides):
        bench.frame(tlp, strobe_delay=2, gap=2, **sd)
    await bench.play()
    await ClockCycles(dut.rx_clk, 20)
    assert len(bench.accepts) == 40
    refused = [n for n, a in enumerate(bench.accepts) if not a]
    assert refused, "the header FIFO never filled"
    assert refused == list(range(refused[0], 40)), f"refused frames {refused}"
    assert bench.lost == len(refused) and bench.done == refused[0]
    for n in refused:
        bench.sent[n].good = False
    bench.hdr_prob = bench.pay_prob = 1.0
    await bench.drain(100)
    for n in refused:
        bench.frame(reads[n], strobe_delay=2, gap=2, **sides[n])
    await bench.play()
    await bench.drain(300)
    bench.check()
    assert all(bench.accepts[40:])


@cocotb.test()
async def full_payload_fifo_refuses_frame(dut):
    """With only the payload side stalled, 256-byte writes fill the payload FIFO. The
    core starts reading while the first frame to find it full is still arriving, so
    that frame is refused although its last words fit, and it goes through when the
    link replays it."""
    rng = random.Random(16)
    bench = Bench(dut)
    await bench.start(ready_prob=1.0)
    bench.pay_prob = 0.0
    writes = [Tlp.mwr(0x8000_0000 + 0x100 * n, [rng.getrandbits(32) for _ in range(64)], 0x0100)
              for n in range(20)]
    sides = [side(rng) for _ in writes]
    for tlp, sd in zip(writes, sides):
        bench.frame(tlp, strobe_delay=2, gap=2, **sd)

    async def open_payload_late():
        while not int(dut.pay_full.value):
            await RisingEdge(dut.rx_clk)
        await ClockCycles(dut.rx_clk, 8)
        bench.pay_prob = 1.0

    cocotb.start_soon(open_payload_late())
    await bench.play()
    await ClockCycles(dut.rx_clk, 20)
    assert len(bench.accepts) == 20
    refused = [n for n, a in enumerate(bench.accepts) if not a]
    assert refused == [16], f"refused frames {refused}"
    assert bench.lost == 1 and bench.done == 19
    bench.sent[16].good = False
    await bench.drain(800)
    bench.frame(writes[16], strobe_delay=2, gap=2, **sides[16])
    await bench.play()
    await bench.drain(800)
    bench.check()
    assert bench.accepts[20]


@cocotb.test()
async def receive_reset_adds_no_lost_event(dut):
    """A frame lost to the full payload FIFO counts once in the core clock, and a
    receive reset alone after it adds no second count."""
    rng = random.Random(16)
    bench = Bench(dut)
    await bench.start(ready_prob=1.0)
    events = []

    async def count_lost_events():
        while True:
            await RisingEdge(dut.core_clk)
            if int(dut.ev_lost.value):
                events.append(1)

    cocotb.start_soon(count_lost_events())
    bench.pay_prob = 0.0
    writes = [Tlp.mwr(0x8000_0000 + 0x100 * n, [rng.getrandbits(32) for _ in range(64)], 0x0100)
              for n in range(20)]
    for tlp in writes:
        bench.frame(tlp, strobe_delay=2, gap=2, **side(rng))

    async def open_payload_late():
        while not int(dut.pay_full.value):
            await RisingEdge(dut.rx_clk)
        await ClockCycles(dut.rx_clk, 8)
        bench.pay_prob = 1.0

    cocotb.start_soon(open_payload_late())
    await bench.play()
    await bench.drain(800)
    assert bench.lost == 1, f"{bench.lost} frames lost"
    assert len(events) == 1, f"{len(events)} lost-frame events before the reset"

    await FallingEdge(dut.rx_clk)
    dut.rx_rst.value = 1
    await ClockCycles(dut.rx_clk, 3)
    await FallingEdge(dut.rx_clk)
    dut.rx_rst.value = 0
    await bench.drain(100)
    assert len(events) == 1, f"{len(events)} lost-frame events for one lost frame"


@cocotb.test()
async def late_strobe_refuses_lost_frame(dut):
    """The strobe may come several cycles after the header is written. With the payload
    side stalled, frames that lose a word to the full payload FIFO must still be refused
    at such a strobe, and each frame is taken exactly when it is published."""
    rng = random.Random(17)
    bench = Bench(dut)
    await bench.start(ready_prob=1.0)
    bench.pay_prob = 0.0
    writes = [Tlp.mwr(0x8000_0000 + 0x100 * n, [rng.getrandbits(32) for _ in range(64)], 0x0100)
              for n in range(20)]
    sides = [side(rng) for _ in writes]
    for tlp, sd in zip(writes, sides):
        delay = rng.randrange(3, 7)
        bench.frame(tlp, strobe_delay=delay, gap=delay + 1, **sd)

    # the answer at each strobe and the publish result of the cycle after it
    answers = []

    async def watch_strobes():
        while True:
            await RisingEdge(dut.rx_clk)
            if int(dut.rxs_good.value):
                accept = int(dut.rxs_accept.value)
                await RisingEdge(dut.rx_clk)
                answers.append((accept, int(dut.pub_done.value), int(dut.pub_lost.value)))

    watcher = cocotb.start_soon(watch_strobes())
    await bench.play()
    await ClockCycles(dut.rx_clk, 20)
    watcher.cancel()
    assert len(answers) == 20, f"{len(answers)} strobes for 20 frames"
    lost = [n for n, (_, done, gone) in enumerate(answers) if gone]
    assert lost, "no frame found the payload FIFO full"
    wrong = [n for n, (accept, done, _) in enumerate(answers) if accept != done]
    assert not wrong, f"frames taken or refused against their publish result: {wrong} {answers}"

    bench.pay_prob = 1.0
    for n in lost:
        bench.sent[n].good = False
    await bench.drain(800)
    for n in lost:
        bench.frame(writes[n], strobe_delay=4, gap=5, **sides[n])
    await bench.play()
    await bench.drain(800)
    bench.check()


@cocotb.test()
async def frames_cut_by_the_link(dut):
    """A frame that the link layer ends with rxs_bad before its last DW is rolled back,
    also when the bad strobe shares a cycle with the next frame header."""
    rng = random.Random(15)
    bench = Bench(dut)
    await bench.start(ready_prob=0.7)
    for n in range(12):
        write = Tlp.mwr(0x8000_0000 + 0x100 * n, [rng.getrandbits(32) for _ in range(40)], 0x0100)
        bench.frame(write, cut_after=rng.randrange(1, 40), gap=rng.randrange(0, 3), **side(rng))
        bench.frame(Tlp.mrd(0x8000_0000 + 4 * n, 1, 0x0100, n), strobe_delay=2, gap=2, **side(rng))
        bench.frame(Tlp.mwr(0x9000_0000, [n, n + 1, n + 2], 0x0100), strobe_delay=2, gap=2,
                    **side(rng))
    await bench.play()
    await bench.drain(800)
    bench.check()
    assert bench.lost == 0


@cocotb.test()
async def bad_frames_back_to_back(dut):
    """Bad frames of the smallest kinds with good ones right behind them, with the
    strobe on the last DW, a cycle later and at the link layer's own timing. No bad
    frame may come out, leave payload behind or count credits, and every good
    frame behind one must come out whole."""
    rng = random.Random(31)
    bench = Bench(dut)
    await bench.start(ready_prob=0.9)
    kinds = [lambda n: Tlp.mwr(0x8000_0000 + 0x40 * n, [rng.getrandbits(32)], 0x0100),
             lambda n: Tlp.mwr(0x1_8000_0000 + 0x40 * n, [rng.getrandbits(32) for _ in range(2)],
                               0x0100),
             lambda n: Tlp.mrd(0x8000_0000 + 4 * n, 1, 0x0100, n & 0xFF),
             lambda n: Tlp.mrd(0x1_8000_0000 + 4 * n, 1, 0x0100, n & 0xFF),
             lambda n: Tlp.cpl(0x0200, 0x0100, n & 0xFF, 1, 4, 0)]
    want_hdr = {0: 0, 1: 0, 2: 0}
    good_count = 0
    for n in range(150):
        tlp = kinds[rng.randrange(len(kinds))](n)
        good = n % 3 == 2 or rng.random() < 0.3
        timing = rng.randrange(3)
        options = ({}, {"strobe_late": True}, {"strobe_delay": 2})[timing]
        bench.frame(tlp, good=good, gap=rng.randrange(0, 2) if timing < 2 else 2, **options,
                    **side(rng))
        if good:
            good_count += 1
            want_hdr[CLASS[tlp.credits()[0]]] += 1
    await bench.play()
    await bench.drain(1500)
    bench.check()
    assert bench.done == good_count, f"{bench.done} published for {good_count} good frames"
    assert bench.lost == 0
    hdr = int(dut.cr_rcvd_hdr.value)
    for c in range(3):
        assert (hdr >> (8 * c)) & 0xFF == want_hdr[c] % 256, f"class {c} header credits"
