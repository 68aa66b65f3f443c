"""Cycle harness for the tracker and host TX arbiter, with a model of the host
formatter, TX FIFO and framer behind them."""

import math
import os
import random
import sys

import cocotb
from cocotb.clock import Clock
from cocotb.triggers import FallingEdge, ReadOnly, RisingEdge

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "refmodel"))
from vswref.tlp import Tlp, byte_count, first_byte_offset, CPL_SC  # noqa: E402

NH_TRK_IDX = 137
NH_TRK_GEN = 146
NH_FROM_SOC = 149
NH_PAYLOAD = 150

WORD_NS = 1000.0 / 120.0          # one link word on the wire
FORMATTER_CYCLES = 2              # core cycles from header accept to the TX FIFO
FIFO_CROSS_WORDS = 3              # TX FIFO pointer crossing, in word clocks
FRAMER_WORDS = 4                  # framer and ODDRX2F pipeline, in word clocks
TX_DEPTH = 512


class Frame:
    def __init__(self, nh, release, cycle):
        self.nh = nh
        self.release = release
        self.accept_cycle = cycle
        self.payload = []
        self.done = False
        self.tx_words = 0
        self.wire_words = 0
        self.start_ns = None
        self.end_ns = None
        self.fate = None           # "sent" or "dropped"
        self.note = None

    @property
    def soc_sourced(self):
        return bool((self.nh >> NH_FROM_SOC) & 1)

    @property
    def tlp(self):
        return Tlp.from_normalized(self.nh)


class Harness:
    def __init__(self, dut, period_ns=1000.0 / 90.0, seed=1):
        self.dut = dut
        self.period_ns = period_ns
        self.rng = random.Random(seed)
        self.cycle = 0
        self.alloc_queue = {"dn": [], "up": []}
        self.match_queue = []
        self.match_pending = []
        self.uq_queue = []
        self.uq_word_index = 0
        self.uq_header_taken = False
        self.uq_stall = 0.0
        self.du_queue = []
        self.cc_queue = []
        self.rel_queue = []
        self.qrel = None
        self.frames = []
        self.assembling = []
        self.tx_fifo = []
        self.wire_credit = 0.0
        self.wire_frame = None
        self.drop_history = [0] * 8
        self.events = [0] * 11
        self.credits = []
        self.grants = []
        self.fh_stall = 0.0
        self.link_down = 0
        self.timeout = 0
        self.cplid = 0x0100
        self.expect_assert_errors = False
        self.up_partner_rules = False
        self.assert_errors = 0

    # setup

    async def start(self, reset_cycles=5):
        period_ps = 2 * round(self.period_ns * 500)
        self.period_ns = period_ps / 1000.0
        clock = Clock(self.dut.clk, period_ps, unit="ps")
        cocotb.start_soon(clock.start())
        self._drive_idle()
        self.dut.rst.value = 1
        for _ in range(reset_cycles):
            await RisingEdge(self.dut.clk)
        await FallingEdge(self.dut.clk)
        self.dut.rst.value = 0
        cocotb.start_soon(self._run())

    def _drive_idle(self):
        d = self.dut
        for name in ("dn_alloc_valid", "up_alloc_valid", "up_alloc_want", "cm_valid",
                     "uq_hvalid", "uq_release", "host_rx_valid", "host_rx_ready",
                     "uq_pvalid", "cc_valid", "du_valid", "du_credit", "lk_rel_valid",
                     "lk_rel_sent", "soc_link_down", "qrel_valid", "qrel_all"):
            getattr(d, name).value = 0
        for name in ("dn_alloc_nh", "up_alloc_nh", "cm_nh", "uq_nh", "uq_pword", "cc_nh",
                     "cc_data", "du_nh", "du_cplid", "lk_rel_index", "lk_rel_gen", "qrel_index",
                     "qrel_gen", "up_alloc_src"):
            getattr(d, name).value = 0
        d.fh_ready.value = 1
        d.fp_ready.value = 1
        d.pu_ready.value = 1
        d.host_tx_free.value = TX_DEPTH
        d.cfg_timeout.value = 0
        d.cfg_cplid.value = 0x0100

    # requests from the scenario

    def alloc(self, tlp, port="dn"):
        record = {"tlp": tlp, "nh": tlp.normalize() & ((1 << 128) - 1), "port": port}
        self.alloc_queue[port].append(record)
        return record

    def match(self, nh):
        record = {"nh": nh}
        self.match_queue.append(record)
        return record

    def upstream(self, nh, release, payload_words=(), note=None):
        record = {"nh": nh, "release": release, "words": list(payload_words), "note": note}
        self.uq_queue.append(record)
        return record

    def local_ur(self, tlp, cplid=0x0200, credit=True):
        record = {"tlp": tlp, "nh": tlp.normalize() & ((1 << 128) - 1), "cplid": cplid,
                  "credit": credit, "arrive": self.cycle}
        self.du_queue.append(record)
        return record

    def config_cpl(self, nh, data):
        record = {"nh": nh, "data": data}
        self.cc_queue.append(record)
        return record

    def release_entries(self, index=0, all_entries=False, gen=0):
        self.qrel = (index, all_entries, gen)

    async def cycles(self, count):
        for _ in range(count):
            await RisingEdge(self.dut.clk)

    async def wait_for(self, predicate, limit=200000, what="condition"):
        for _ in range(limit):
            if predicate():
                return
            await RisingEdge(self.dut.clk)
        raise AssertionError(f"timed out waiting for {what}")

    def now_ns(self):
        return self.cycle * self.period_ns

    # the cycle loop

    async def _run(self):
        d = self.dut
        while True:
            await FallingEdge(d.clk)
            self.cycle += 1

            # drive
            for port in ("dn", "up"):
                queue = self.alloc_queue[port]
                getattr(d, port + "_alloc_valid").value = 1 if queue else 0
                getattr(d, port + "_alloc_nh").value = queue[0]["nh"] if queue else 0
            # The upstream engine's rule at the top level: it asks with
            # alloc_want, and its valid waits for the peer queue, which is
            # ready only while the engine offers a header, which it does only
            # once the entry is granted.
            up_waiting = bool(self.alloc_queue["up"])
            d.up_alloc_want.value = int(up_waiting and self.up_partner_rules)
            if self.up_partner_rules:
                d.up_alloc_valid.value = int(up_waiting and int(d.up_alloc_ready.value))
            d.cm_valid.value = 1 if self.match_queue else 0
            d.cm_nh.value = self.match_queue[0]["nh"] if self.match_queue else 0

            uq = self.uq_queue[0] if self.uq_queue else None
            d.uq_hvalid.value = 1 if uq and not self.uq_header_taken else 0
            d.uq_nh.value = uq["nh"] if uq else 0
            d.uq_release.value = uq["release"] if uq else 0
            word_ready = uq and self.uq_header_taken and self.uq_word_index < len(uq["words"])
            stalled = self.uq_stall and self.rng.random() < self.uq_stall
            d.uq_pvalid.value = 1 if word_ready and not stalled else 0
            d.uq_pword.value = uq["words"][self.uq_word_index] if word_ready else 0

            du = self.du_queue[0] if self.du_queue else None
            d.du_valid.value = 1 if du else 0
            d.du_nh.value = du["nh"] if du else 0
            d.du_cplid.value = du["cplid"] if du else 0
            d.du_credit.value = int(du["credit"]) if du else 0

            cc = self.cc_queue[0] if self.cc_queue else None
            d.cc_valid.value = 1 if cc else 0
            d.cc_nh.value = cc["nh"] if cc else 0
            d.cc_data.value = cc["data"] if cc else 0

            rel = self.rel_queue[0] if self.rel_queue else None
            d.lk_rel_valid.value = 1 if rel else 0
            d.lk_rel_index.value = rel[0] if rel else 0
            d.lk_rel_gen.value = rel[1] if rel else 0
            d.lk_rel_sent.value = rel[2] if rel else 0

            if self.qrel is not None:
                d.qrel_valid.value = 1
                d.qrel_index.value = self.qrel[0]
                d.qrel_all.value = int(self.qrel[1])
                d.qrel_gen.value = self.qrel[2]
                self.qrel = None
            else:
                d.qrel_valid.value = 0

            d.soc_link_down.value = self.link_down
            d.cfg_timeout.value = self.timeout
            d.cfg_cplid.value = self.cplid
            # the formatter starts a frame only when the TX FIFO has room for the largest one
            room = self._fifo_words() + sum(34 for f in self.assembling) <= TX_DEPTH - 34
            stalled_header = self.fh_stall and self.rng.random() < self.fh_stall
            fh_ready = 1 if room and not stalled_header else 0
            d.fh_ready.value = fh_ready
            payload_open = any(not f.done for f in self.assembling)
            d.fp_ready.value = 1 if payload_open else 0
            d.host_tx_free.value = TX_DEPTH - min(TX_DEPTH, self._fifo_words())

            await ReadOnly()

            # sample transfers that happen at the next rising edge
            for port in ("dn", "up"):
                queue = self.alloc_queue[port]
                if queue and int(getattr(d, port + "_alloc_valid").value) and \
                        int(getattr(d, port + "_alloc_ready").value):
                    record = queue.pop(0)
                    record["index"] = int(d.alloc_index.value)
                    record["gen"] = int(d.alloc_gen.value)
                    record["cycle"] = self.cycle
                    self.grants.append((record["index"], record["gen"]))

            if self.match_queue and int(d.cm_ready.value):
                self.match_pending.append(self.match_queue.pop(0))
            if int(d.cm_rsp_valid.value):
                record = self.match_pending.pop(0)
                record["hit"] = int(d.cm_rsp_hit.value)
                record["last"] = int(d.cm_rsp_last.value)
                record["reqid"] = int(d.cm_rsp_reqid.value)
                record["tag"] = int(d.cm_rsp_tag.value)
                record["cycle"] = self.cycle

            if uq:
                if not self.uq_header_taken and int(d.uq_hready.value):
                    self.uq_header_taken = True
                    self.uq_word_index = 0
                    uq["taken"] = self.cycle
                elif word_ready and not stalled and int(d.uq_pready.value):
                    self.uq_word_index += 1
                if self.uq_header_taken and self.uq_word_index >= len(uq["words"]):
                    self.uq_queue.pop(0)
                    self.uq_header_taken = False

            if du and int(d.du_ready.value):
                du["accept"] = self.cycle
                self.du_queue.pop(0)
            if cc and int(d.cc_ready.value):
                self.cc_queue.pop(0)
            if rel and int(d.lk_rel_ready.value):
                self.rel_queue.pop(0)

            if int(d.fh_valid.value) and fh_ready:
                frame = Frame(int(d.fh_nh.value), int(d.fh_release.value), self.cycle)
                frame.done = not ((frame.nh >> NH_PAYLOAD) & 1)
                self.frames.append(frame)
                self.assembling.append(frame)
            if int(d.fp_valid.value) and payload_open:
                word = int(d.fp_word.value)
                frame = next(f for f in self.assembling if not f.done)
                frame.payload.append(word)
                if (word >> 71) & 1:
                    frame.done = True

            events = int(d.events.value)
            for bit in range(11):
                if (events >> bit) & 1:
                    self.events[bit] += 1
            if int(d.crd_valid.value):
                self.credits.append(int(d.crd_data.value))

            errors = int(d.tracker.assert_errors.value)
            if errors and not self.expect_assert_errors:
                raise AssertionError(f"tracker reported {errors} assertion errors")
            self.assert_errors = errors

            self.drop_history = [int(d.drop_soc.value)] + self.drop_history[:-1]
            self._advance_tx()

    # host TX model

    def _fifo_words(self):
        return sum(f.tx_words for f in self.tx_fifo)

    def _advance_tx(self):
        # finished frames enter the TX FIFO after the formatter's delay
        while self.assembling and self.assembling[0].done and \
                self.cycle - self.assembling[0].accept_cycle >= FORMATTER_CYCLES:
            frame = self.assembling.pop(0)
            header_dws = 4 if (frame.nh >> 125) & 1 else 3
            payload_dws = sum(1 if (w >> 70) & 1 else 2 for w in frame.payload)
            frame.wire_words = 1 + header_dws + payload_dws + 1
            frame.tx_words = math.ceil((1 + header_dws + payload_dws) / 2)
            frame.fifo_ns = self.now_ns()
            self.tx_fifo.append(frame)

        # drop_soc reaches the framer through a two-flop synchronizer
        framer_drop = self.drop_history[3]
        self.wire_credit += self.period_ns / WORD_NS
        while True:
            if self.wire_frame is None:
                if not self.tx_fifo:
                    self.wire_credit = min(self.wire_credit, 1.0)
                    return
                head = self.tx_fifo[0]
                ready_ns = head.fifo_ns + (FIFO_CROSS_WORDS + FRAMER_WORDS) * WORD_NS
                if self.now_ns() < ready_ns:
                    self.wire_credit = min(self.wire_credit, 1.0)
                    return
                self.tx_fifo.pop(0)
                if framer_drop and head.soc_sourced:
                    self._finish(head, "dropped", 0.0)
                    continue
                head.start_ns = self.now_ns()
                head.left = head.wire_words
                self.wire_frame = head
            frame = self.wire_frame
            if framer_drop and frame.soc_sourced:
                self._finish(frame, "dropped", 0.0)
                self.wire_frame = None
                continue
            if self.wire_credit < 1.0:
                return
            take = min(frame.left, int(self.wire_credit))
            frame.left -= take
            self.wire_credit -= take
            if frame.left == 0:
                self._finish(frame, "sent", self.wire_credit)
                self.wire_frame = None

    def _finish(self, frame, fate, spare_words):
        frame.fate = fate
        frame.end_ns = self.now_ns() - spare_words * WORD_NS
        if frame.release:
            index = (frame.nh >> NH_TRK_IDX) & 0x1FF
            gen = (frame.nh >> NH_TRK_GEN) & 7
            self.rel_queue.append((index, gen, 1 if fate == "sent" else 0))

    # helpers for scenarios

    def ur_frames(self):
        out = []
        for frame in self.frames:
            tlp = frame.tlp
            if tlp.kind == "Cpl" and tlp.status == 1:
                out.append(frame)
        return out


def read_request(rng, req_id, tag, four_dw=True):
    length = rng.choice([1, 1, 2, 4, 16, 32, 64])
    first_be = rng.choice([0xF, 0xE, 0xC, 0x8, 0x1, 0x3, 0x6]) if length > 1 else \
        rng.choice([0xF, 0x1, 0x2, 0x4, 0x8, 0x3, 0x6, 0xC, 0x9, 0x0])
    last_be = rng.choice([0xF, 0x7, 0x3, 0x1]) if length > 1 else 0
    base = 0x1_0000_0000 if four_dw else 0x8000_0000
    addr = base + rng.randrange(0, 1 << 20) * 4
    return Tlp.mrd(addr, length, req_id, tag, first_be=first_be, last_be=last_be)


def expected_bytes(tlp):
    if tlp.kind == "MRd":
        return byte_count(tlp.length, tlp.first_be, tlp.last_be)
    return 4


def expected_laddr(tlp):
    if tlp.kind == "MRd":
        return (tlp.addr & 0x7C) | first_byte_offset(tlp.first_be)
    return 0


def completions_for(tlp, index, gen, completer=0x0300, rcb=64):
    """SoC completions for one request, split at RCB boundaries."""
    total = expected_bytes(tlp)
    addr = expected_laddr(tlp) if tlp.kind == "MRd" else 0
    out = []
    remaining = total
    while remaining > 0:
        room = rcb - (addr % rcb)
        chunk = min(remaining, room)
        length = (addr % 4 + chunk + 3) // 4
        data = [0x11111111 * ((len(out) % 15) + 1)] * length
        cpl = Tlp.cpl(completer, tlp.req_id, tlp.tag, CPL_SC, remaining, addr & 0x7F, data=data)
        nh = cpl.normalize(port=5, trk_idx=index, trk_gen=gen, from_soc=True)
        out.append((nh, length, chunk == remaining))
        remaining -= chunk
        addr += chunk
    return out


def payload_words(dw_count, fill=0x5A5A5A5A):
    words = []
    for k in range(0, dw_count, 2):
        last = k + 2 >= dw_count
        single = last and dw_count % 2 == 1
        data = (fill << 32) | (0 if single else fill)
        words.append((int(last) << 71) | (int(single) << 70) | data)
    return words
