"""Queue input FIFO with an NP lane (vsw_route_lanes) against a model of the
queue's source A: P and Cpl pass NP requests whose pool is full, an NP request
never passes an older P or Cpl, order within each lane is kept, and an NP
request's credit comes back only when the queue takes it."""

import random

import cocotb
from cocotb.clock import Clock
from cocotb.triggers import FallingEdge, RisingEdge, ReadOnly

import runner

P, NP, CPL = 0, 1, 2
LANES_RTL = ['rtl/route/vsw_route_head_fifo.v', 'rtl/route/vsw_route_lanes.v',
             'rtl/common/vsw_credit_return.v']


class Bench:
    """Sender on credits and a queue that takes an NP request only while its
    pool has a cell, as the queue writer does."""

    def __init__(self, dut, seed):
        self.dut = dut
        self.rng = random.Random(seed)
        self.pending = []           # (seq, class, words) still to send
        self.words_out = []         # payload words still to send
        self.credit = {'hdr': 0, 'pay': 0, 'np_hdr': 0, 'np_pay': 0}
        self.pushed = []            # (seq, class, words) in push order
        self.taken = []             # seq in take order
        self.taken_cycle = {}
        self.owed = []              # words the queue waits for
        self.np_cells = 0
        self.np_room = 0
        self.ready_rate = 1.0
        self.refuse = set()
        self.np_back = 0
        self.np_back_data = 0
        self.cycle = 0

    async def start(self):
        dut = self.dut
        cocotb.start_soon(Clock(dut.clk, 10, unit='ns').start())
        for name in ('drop', 'in_hdr_valid', 'in_hdr', 'in_pay_valid', 'in_pay', 'enq_ready',
                     'pay_ready', 'np_room'):
            getattr(dut, name).value = 0
        dut.rst.value = 1
        for _ in range(3):
            await RisingEdge(dut.clk)
        await FallingEdge(dut.clk)
        dut.rst.value = 0
        for _ in range(20):
            await self.step()

    def send(self, cls, words=0):
        seq = len(self.pushed) + len(self.pending)
        self.pending.append((seq, cls, words))
        return seq

    def header(self, seq, cls, words):
        nh = (int(words > 0) << 150) | (words << 96) | seq
        return (cls << 161) | (7 << 152) | nh

    async def step(self):
        dut = self.dut
        # drive at the falling edge
        send_hdr = False
        if self.pending and not self.words_out:
            seq, cls, words = self.pending[0]
            key = 'np_hdr' if cls == NP else 'hdr'
            if self.credit[key] > 0:
                send_hdr = True
        send_word = not send_hdr and bool(self.words_out)
        if send_word:
            lane, word = self.words_out[0]
            send_word = self.credit['np_pay' if lane else 'pay'] > 0
        dut.in_hdr_valid.value = int(send_hdr)
        dut.in_pay_valid.value = int(send_word)
        if send_hdr:
            seq, cls, words = self.pending.pop(0)
            dut.in_hdr.value = self.header(seq, cls, words)
            self.credit['np_hdr' if cls == NP else 'hdr'] -= 1
            self.pushed.append((seq, cls, words))
            self.words_out += [(cls == NP, (int(n == words - 1) << 71) | (seq << 16) | n)
                               for n in range(words)]
        if send_word:
            lane, word = self.words_out.pop(0)
            dut.in_pay.value = word
            self.credit['np_pay' if lane else 'pay'] -= 1
        dut.np_room.value = self.np_room
        offered = int(dut.enq_valid.value)
        cls = (int(dut.enq_hdr.value) >> 161) & 3 if offered else None
        ready = (not self.owed and self.rng.random() < self.ready_rate and cls not in self.refuse
                 and (cls != NP or self.np_cells > 0))
        dut.enq_ready.value = int(ready)
        dut.pay_ready.value = int(self.rng.random() < 0.8)

        # sample before the rising edge
        await ReadOnly()
        for key, name in (('hdr', 'hdr_grant'), ('pay', 'pay_grant'),
                          ('np_hdr', 'np_hdr_grant'), ('np_pay', 'np_pay_grant')):
            self.credit[key] += int(getattr(dut, name).value)
        self.np_back += int(dut.np_back_hdr.value) + int(dut.np_back_word.value)
        self.np_back_data += int(dut.np_back_word.value) + int(dut.np_back_data.value)
        if int(dut.pay_valid.value) and int(dut.pay_ready.value):
            word = int(dut.pay_word.value)
            assert self.owed, f'word 0x{word:x} with nothing owed'
            assert word == self.owed.pop(0), f'word 0x{word:x} out of place'
        if int(dut.enq_valid.value) and int(dut.enq_ready.value):
            nh = int(dut.enq_hdr.value)
            seq, cls, words = nh & 0xFFFF, (nh >> 161) & 3, (nh >> 96) & 0x3FF
            self.check_take(seq, cls)
            self.taken.append(seq)
            self.taken_cycle[seq] = self.cycle
            self.owed = [(int(n == words - 1) << 71) | (seq << 16) | n for n in range(words)]
            if cls == NP:
                self.np_cells -= 1
        await RisingEdge(dut.clk)
        await FallingEdge(dut.clk)
        self.np_room = int(self.np_cells > 0)
        self.cycle += 1

    def check_take(self, seq, cls):
        done = set(self.taken)
        for s, c, _ in self.pushed:
            if s == seq:
                break
            if s in done:
                continue
            if cls == NP:
                assert c == NP, f'NP {seq} taken ahead of older {"P" if c == P else "Cpl"} {s}'
                assert False, f'NP {seq} taken ahead of older NP {s}'
            assert c == NP, f'{seq} taken ahead of older P or Cpl {s}'

    async def drain(self, limit=4000):
        for _ in range(limit):
            if not self.pending and not self.words_out and not self.owed and \
                    len(self.taken) == len(self.pushed):
                break
            await self.step()
        for _ in range(10):
            await self.step()


async def setup(dut, seed=1):
    tb = Bench(dut, seed)
    await tb.start()
    return tb


@cocotb.test()
async def posted_and_completions_pass_full_np_pool(dut):
    """With the NP pool full, 8 reads wait in the NP lane, the 4 writes and 4
    completions sent after them are all taken, and no NP credit comes back.
    Once the pool has cells the reads follow in order, each returning its
    credit then."""
    tb = await setup(dut)
    tb.np_cells = 0
    reads = [tb.send(NP) for _ in range(8)]
    later = [tb.send(P, 2) for _ in range(4)] + [tb.send(CPL, 1) for _ in range(4)]
    for _ in range(200):
        await tb.step()
    assert sorted(tb.taken) == sorted(later), f'taken {tb.taken}'
    assert tb.np_back == 0, f'{tb.np_back} NP credits back while no read was taken'
    assert not int(dut.enq_valid.value), 'a read offered while its pool is full'
    tb.np_cells = 8
    await tb.drain()
    assert tb.taken[len(later):] == reads, f'reads taken as {tb.taken[len(later):]}'
    assert tb.np_back == 8 and tb.np_back_data == 0, (tb.np_back, tb.np_back_data)
    first_read = min(tb.taken_cycle[s] for s in reads)
    dut._log.info('8 P and Cpl passed 8 held reads, the reads followed from cycle %d', first_read)


@cocotb.test()
async def read_waits_for_older_write(dut):
    """A read behind a write that the queue refuses is never offered ahead of
    it, with room in the NP pool, and a write behind the read passes neither."""
    tb = await setup(dut)
    tb.np_cells = 64
    tb.refuse = {P}
    write = tb.send(P, 4)
    read = tb.send(NP)
    for _ in range(100):
        await tb.step()
        if int(dut.enq_valid.value):
            assert int(dut.offer_np.value) == 0, 'read offered ahead of the older write'
    assert tb.taken == [], tb.taken
    tb.refuse = set()
    await tb.drain()
    assert tb.taken == [write, read], tb.taken


@cocotb.test()
async def np_with_data_returns_data_credit(dut):
    """Configuration writes (one data word) behind a held posted stream take
    their words from the NP lane, and each returns one header and one data
    credit when the queue has its word."""
    tb = await setup(dut)
    tb.np_cells = 0
    writes = [tb.send(NP, 1) for _ in range(4)]
    posted = [tb.send(P, 3) for _ in range(6)]
    for _ in range(150):
        await tb.step()
    assert sorted(tb.taken) == sorted(posted) and tb.np_back == 0
    tb.np_cells = 4
    await tb.drain()
    assert tb.taken[len(posted):] == writes, tb.taken
    assert tb.np_back == 4 and tb.np_back_data == 4, (tb.np_back, tb.np_back_data)


@cocotb.test()
async def random_classes_and_pool(dut):
    """2,000 TLPs of random class and size while the NP pool fills and drains
    and the queue stalls at random. Every TLP is taken once, in order within
    its lane, no NP ahead of an older P or Cpl, and every NP credit comes back
    exactly once."""
    tb = await setup(dut, seed=7)
    rng = tb.rng
    count = 2000
    sent_np = sent_np_data = 0
    tb.ready_rate = 0.7
    for n in range(count):
        cls = rng.choice([P, P, NP, NP, CPL])
        words = rng.choice([0, 1]) if cls == NP else rng.choice([0, 1, 2, 5, 16]) if cls == CPL \
            else rng.choice([1, 1, 2, 8, 32])
        tb.send(cls, words)
        sent_np += cls == NP
        sent_np_data += cls == NP and words > 0
    while tb.pending or tb.words_out:
        # the pool stays full for 200 cycles out of every 300
        if tb.cycle % 300 >= 200 and rng.random() < 0.2:
            tb.np_cells += 1
        await tb.step()
    tb.np_cells += count
    await tb.drain(20000)
    assert sorted(tb.taken) == list(range(count)), 'not every TLP taken exactly once'
    assert tb.np_back == sent_np and tb.np_back_data == sent_np_data, \
        (tb.np_back, sent_np, tb.np_back_data, sent_np_data)
    passed = sum(1 for n, s in enumerate(tb.taken) if n and s < max(tb.taken[:n]))
    dut._log.info('%d TLPs, %d taken after a younger one', count, passed)
    assert passed > 0, 'no TLP passed another, so the test did not reach the NP lane'


def test_lanes():
    runner.run('vsw_route_lanes', 'test_lanes', sources=LANES_RTL)
