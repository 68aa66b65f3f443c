"""Formatter testbench: NH and payload words in, core-to-TX words out, against a
TX FIFO model that reports its free space like vsw_afifo."""

import os
import random

import cocotb
from cocotb.clock import Clock
from cocotb.triggers import ClockCycles, FallingEdge, Timer

from vswref.tlp import Tlp, make_id
from parse_tests import payload_words, random_tlp

HOST = int(os.environ.get("HOST", "0"))
FIFO_DEPTH = 40


class Item:
    def __init__(self, tlp, port, idx, gen, from_soc, release):
        self.tlp = tlp
        self.port, self.idx, self.gen = port, idx, gen
        self.from_soc, self.release = from_soc, release
        self.nh = tlp.normalize(port=port, trk_idx=idx, trk_gen=gen, from_soc=from_soc)
        self.words = payload_words(tlp)

    def expected(self):
        wire = self.tlp.copy()
        if wire.kind in ("MRd", "MWr"):
            wire.ft = (wire.ft & ~0x20) | (0x20 if wire.addr >> 32 else 0)
        dws = wire.to_dwords()
        rel = HOST and self.release
        if HOST:
            fh = (1 << 29) | ((self.idx << 3 | self.gen) if rel else 0)
        else:
            fh = (1 << 29) | (self.port << 12) | (self.idx << 3) | self.gen
        dws = [fh] + dws
        cls = {"P": 0, "NP": 1, "Cpl": 2}[self.tlp.cls]
        soc = int(bool(HOST and self.from_soc))
        out = []
        for i in range(0, len(dws), 2):
            last = i + 2 >= len(dws)
            single = last and len(dws) % 2 == 1
            hi = dws[i]
            lo = 0 if single else dws[i + 1]
            flags = (int(last) << 7) | (int(single) << 6) | (int(i == 0) << 5)
            flags |= (int(bool(rel)) << 4) if i == 0 else 0
            flags |= (soc << 3) | (cls << 1)
            out.append((flags << 64) | (hi << 32) | lo)
        return out


class Bench:
    def __init__(self, dut, rng):
        self.dut = dut
        self.rng = rng
        self.items = []
        self.expected = []
        self.got = []
        self.occupancy = 0
        self.free = 0
        self.drain_prob = 1.0
        self.gaps = 0
        self.in_frame = False
        self.errors = []
        self.cycle = 0
        self.starts = []

    async def start(self):
        dut = self.dut
        cocotb.start_soon(Clock(dut.clk, 13334, unit="ps").start())
        dut.rst.value = 1
        dut.in_valid.value = 0
        dut.in_nh.value = 0
        dut.in_release.value = 0
        dut.pw_valid.value = 0
        dut.pw_word.value = 0
        dut.tx_free.value = 0
        await ClockCycles(dut.clk, 3)
        dut.rst.value = 0
        self.free = FIFO_DEPTH
        cocotb.start_soon(self.run())

    def add(self, tlp, port=0, idx=0, gen=0, from_soc=False, release=False):
        item = Item(tlp, port, idx, gen, from_soc, release)
        self.items.append(item)
        self.expected += item.expected()

    def sink(self):
        """Transmit side, called once per cycle at the falling edge: what the
        formatter writes in this cycle lands at the next rising edge."""
        dut = self.dut
        self.cycle += 1
        if int(dut.tx_wr_en.value):
            word = int(dut.tx_wr_data.value)
            self.got.append(word)
            self.occupancy += 1
            if self.occupancy > FIFO_DEPTH:
                self.errors.append("TX FIFO overflow")
            first, last = word >> 69 & 1, word >> 71 & 1
            if first:
                self.in_frame = True
                self.starts.append(self.cycle)
            if last:
                self.in_frame = False
        elif self.in_frame:
            self.gaps += 1
        if self.occupancy and self.rng.random() < self.drain_prob:
            self.occupancy -= 1
        dut.tx_free.value = self.free
        self.free = FIFO_DEPTH - self.occupancy

    async def run(self):
        dut = self.dut
        queue_words = []
        while True:
            await FallingEdge(dut.clk)
            self.sink()

            # sources
            if self.items:
                head = self.items[0]
                dut.in_valid.value = 1
                dut.in_nh.value = head.nh
                dut.in_release.value = int(head.release)
            else:
                dut.in_valid.value = 0
            if queue_words:
                dut.pw_valid.value = 1
                dut.pw_word.value = queue_words[0]
            elif self.items and self.items[0].words:
                dut.pw_valid.value = 1
                dut.pw_word.value = self.items[0].words[0]
            else:
                dut.pw_valid.value = 0
            await Timer(1, unit="ps")
            if self.items and int(dut.in_ready.value):
                item = self.items.pop(0)
                queue_words = list(item.words)
            if int(dut.pw_valid.value) and int(dut.pw_ready.value):
                if queue_words:
                    queue_words.pop(0)
                else:
                    self.errors.append("payload taken before its header")

    async def finish(self, cycles=200):
        for _ in range(5000):
            await ClockCycles(self.dut.clk, 10)
            if not self.items and len(self.got) >= len(self.expected):
                break
        await ClockCycles(self.dut.clk, cycles)
        assert not self.errors, self.errors[:3]
        assert self.gaps == 0, f"{self.gaps} idle cycles inside frames"
        assert len(self.got) == len(self.expected), f"{len(self.got)} words, want {len(self.expected)}"
        for n, (got, want) in enumerate(zip(self.got, self.expected)):
            assert got == want, f"word {n}: {got:018x} want {want:018x}"


class HandoverBench(Bench):
    """Source with the host arbiter's hand-over: one header register and one
    payload register. A header is loaded once the register is free and the
    previous frame's payload has been passed on, and its payload words follow
    from the next cycle, each once the payload register is free. Upstream,
    every header is there from its arrival cycle and its payload ``lag``
    cycles later."""

    def __init__(self, dut, rng, lag):
        super().__init__(dut, rng)
        self.lag = lag
        self.upstream = []

    def add_at(self, cycle, tlp, **fields):
        self.add(tlp, **fields)
        self.upstream.append((cycle, self.items[-1]))

    async def run(self):
        dut = self.dut
        header = payload = None
        passing, payload_from = [], 0
        taken_header = taken_payload = False
        picked = headers_taken = 0
        while True:
            await FallingEdge(dut.clk)
            self.sink()
            last = self.cycle - 1

            # registers at this edge, from the state of the last cycle
            selecting = not passing and (header is None or taken_header)
            pass_word = passing and last >= payload_from and (payload is None or taken_payload)
            if taken_header:
                header = None
            if taken_payload:
                payload = None
            if pass_word:
                payload = (passing.pop(0), picked - 1)
            if selecting and self.upstream and self.upstream[0][0] <= last:
                arrival, header = self.upstream.pop(0)
                picked += 1
                passing = list(header.words)
                payload_from = arrival + self.lag

            dut.in_valid.value = int(header is not None)
            if header is not None:
                dut.in_nh.value = header.nh
                dut.in_release.value = int(header.release)
            dut.pw_valid.value = int(payload is not None)
            if payload is not None:
                dut.pw_word.value = payload[0]
            await Timer(1, unit="ps")
            taken_header = header is not None and bool(int(dut.in_ready.value))
            taken_payload = payload is not None and bool(int(dut.pw_ready.value))
            if taken_payload and payload[1] >= headers_taken:
                self.errors.append("payload taken before its header")
            if taken_header:
                self.items.pop(0)
                headers_taken += 1


def side(rng):
    return dict(port=rng.randrange(512), idx=rng.randrange(512), gen=rng.randrange(8),
                from_soc=bool(rng.randrange(2)), release=bool(rng.randrange(2)))


@cocotb.test()
async def random_frames(dut):
    """Every TLP kind, with the TX FIFO draining at random and often full."""
    rng = random.Random(31)
    bench = Bench(dut, rng)
    await bench.start()
    bench.drain_prob = 0.45
    for _ in range(250):
        tlp = random_tlp(rng)
        if tlp.kind.startswith("Cpl") or HOST == 0:
            bench.add(tlp, **side(rng))
        else:
            s = side(rng)
            s["release"] = False
            bench.add(tlp, **s)
    await bench.finish()


@cocotb.test()
async def four_dw_below_4g_goes_out_3dw(dut):
    """A 4DW header whose address is below 4 GB leaves in the 3DW form, and one above
    keeps 4DW, with and without payload."""
    rng = random.Random(32)
    bench = Bench(dut, rng)
    await bench.start()
    for addr in (0x8000_0000, 0xFFFF_FFF0, 0x1_0000_0000, 0xFFFF_FFFF_FFFF_F000):
        for data in (None, [1], [1, 2], [1, 2, 3], list(range(64))):
            tlp = Tlp.mrd(addr, 4, 0x0100, 3) if data is None else Tlp.mwr(addr, data, 0x0100)
            tlp.ft |= 0x20
            bench.add(tlp)
    await bench.finish()


@cocotb.test()
async def full_rate_minimum_frames(dut):
    """With the FIFO draining every cycle, 3DW reads leave one frame per two cycles."""
    rng = random.Random(33)
    bench = Bench(dut, rng)
    await bench.start()
    for n in range(100):
        bench.add(Tlp.mrd(0x8000_0000 + 64 * n, 1, make_id(1, 0, 0), n & 0xFF), **side(rng))
    start = len(bench.got)
    await ClockCycles(dut.clk, 205)
    sent = len(bench.got) - start
    assert sent >= 196, f"{sent} words in 205 cycles"
    await bench.finish()


@cocotb.test()
async def slow_drain_short_frames(dut):
    """Header-only frames into a TX FIFO that drains one word in ten cycles, so
    every frame starts against a nearly full FIFO and none may overflow it."""
    rng = random.Random(35)
    bench = Bench(dut, rng)
    await bench.start()
    bench.drain_prob = 0.1
    for n in range(120):
        if n % 3:
            tlp = Tlp.mrd(0x8000_0000 + 64 * n, 1, make_id(1, 0, 0), n & 0xFF)
        else:
            tlp = Tlp.mrd(0x2_0000_0000 + 64 * n, 2, make_id(1, 0, 0), n & 0xFF)
        bench.add(tlp, **side(rng))
    await bench.finish()


@cocotb.test()
async def reset_mid_frame_and_first_cycle(dut):
    """During a reset nothing is taken or written, even with room and a header waiting.
    A reset in mid-frame ends the frame, and a header offered in the first cycle after
    the reset goes out whole."""
    rng = random.Random(34)
    bench = Bench(dut, rng)
    await bench.start()
    bench.drain_prob = 0.0
    bench.add(Tlp.mwr(0x1_0000_0000, [rng.getrandbits(32) for _ in range(40)], 0x0100), **side(rng))
    await ClockCycles(dut.clk, 6)
    await FallingEdge(dut.clk)
    dut.rst.value = 1
    for _ in range(5):
        await FallingEdge(dut.clk)
        await Timer(1, unit="ps")
        assert not int(dut.in_ready.value), "header taken in reset"
        assert not int(dut.tx_wr_en.value), "word written in reset"
    # the TX FIFO's write side is reset with the core too
    bench.items.clear()
    bench.got.clear()
    bench.expected.clear()
    bench.occupancy = 0
    bench.in_frame = False
    bench.gaps = 0
    bench.drain_prob = 0.5
    bench.add(Tlp.mrd(0x8000_0000, 2, 0x0100, 7), **side(rng))
    bench.add(Tlp.mwr(0x8000_1000, [1, 2, 3], 0x0100), **side(rng))
    dut.rst.value = 0
    await bench.finish()


@cocotb.test()
async def one_dw_completions_at_link_pace(dut):
    """One-DW completions through the arbiter's hand-over, whose payload register
    loads a cycle after its header register, so a header that finds the
    formatter idle is taken a cycle before its payload word. Arriving at the
    link's rate, one 6-word frame per 50 ns (3.75 cycles at 75 MHz), they must
    leave at that rate with no frame more than 4 cycles behind the previous
    one, and arriving all at once they must leave one every 3 cycles."""
    rng = random.Random(36)
    bench = HandoverBench(dut, rng, lag=0)
    count = 200

    def completion(n):
        return Tlp.cpl(make_id(0, 0, 0), make_id(1, 0, 0), n & 0xFF, 0, 4, 4 * n,
                       data=[rng.getrandbits(32)])

    arrivals = [n * 15 // 4 for n in range(count)]
    for n in arrivals:
        bench.add_at(n, completion(n), **side(rng))
    await bench.start()
    await bench.finish(cycles=20)
    starts = bench.starts
    paced = (starts[-1] - starts[0]) / (count - 1)
    widest = max(b - a for a, b in zip(starts, starts[1:]))
    dut._log.info("paced: %.3f cycles a completion (arrivals %.3f), widest gap %d cycles",
                  paced, (arrivals[-1] - arrivals[0]) / (count - 1), widest)
    assert widest <= 4, f"a completion started {widest} cycles after the previous one"
    assert starts[-1] - starts[0] <= arrivals[-1] - arrivals[0] + 1, \
        f"paced: {paced:.3f} cycles a completion"

    first = len(starts)
    burst = bench.cycle + 2
    for n in range(count):
        bench.add_at(burst, completion(n), **side(rng))
    await bench.finish(cycles=20)
    starts = bench.starts[first:]
    assert len(starts) == count, f"{len(starts)} frames of {count}"
    spacing = (starts[-1] - starts[0]) / (count - 1)
    dut._log.info("back to back: %.3f cycles a completion", spacing)
    assert spacing <= 3.0, f"back to back: {spacing:.3f} cycles a completion, want 3"
