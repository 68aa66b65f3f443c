import collections
import os
import random

import cocotb
from cocotb.triggers import FallingEdge, ReadOnly

from vswref import Tlp

import bench
import routeref
import runner

ROUTE_TB = runner.ROUTE_RTL + ['tests/unit/route/tb_route.v']
HOST_TLPS = int(os.environ.get('ROUTE_TLPS', '1200'))


async def traffic(tb, count, rounds=0, rewrites=12, intx=False):
    """Mixed traffic both ways. With rounds, the windows are rewritten and
    recompiled that many times, one compile after the other, while the traffic
    keeps going."""
    rng = tb.rng
    sent = 0
    task = None
    done_rounds = 0
    while sent < count or done_rounds < rounds or (task is not None and not task.done()):
        if len(tb.host_in) < 4:
            tb.send_host(bench.host_tlp(tb.sw, rng))
            sent += 1
        if len(tb.soc_in) < 4:
            tlp, port = bench.intx_tlp(tb.sw, rng) if intx and rng.random() < 0.5 else \
                bench.soc_tlp(tb.sw, rng)
            tb.send_soc(tlp, port)
        if done_rounds < rounds and (task is None or task.done()):
            done_rounds += 1
            routeref.rewrite_windows(tb.sw, rng, rewrites)
            task = cocotb.start_soon(tb.compile())
        await tb.step()
    await tb.drain()


async def setup(dut, n_dps, seed=None, **kwargs):
    seed = int(cocotb.RANDOM_SEED) if seed is None else seed
    rng = random.Random(seed)
    sw = routeref.random_switch(rng, n_dps, **kwargs)
    tb = bench.RouteBench(dut, sw, seed)
    await tb.start()
    tb.release_reset()
    await tb.wait_flip()
    return tb


@cocotb.test()
async def random_hierarchy_with_rewrites(dut):
    """Random tree of 120 DPs, both directions, windows rewritten during traffic."""
    tb = await setup(dut, 120)
    await traffic(tb, HOST_TLPS, rounds=3)
    tb.check_down()
    tb.check_up()
    dut._log.info('%d host and %d SoC TLPs checked over %d map flips',
                  len(tb.dn_expect), len(tb.up_expect), tb.flips)


@cocotb.test()
async def peer_reads_under_partner_rules(dut):
    """Mixed traffic with the partners' handshake rules of the top level:
    the tracker turns to the upstream side only after it asked, and a queue
    is ready only while a header is offered. Peer-to-peer reads must still
    get their tracker entries."""
    tb = await setup(dut, 40)
    tb.partner_rules = True
    await traffic(tb, 300)
    tb.check_down()
    tb.check_up()
    peer_allocs = sum(1 for side, _, _ in tb.alloc_log if side == 'up')
    dut._log.info('%d peer-to-peer reads allocated', peer_allocs)
    assert peer_allocs > 0, 'no peer-to-peer read was allocated'


@cocotb.test()
async def full_size_hierarchy(dut):
    """512 DPs and 64 UPs as the host enumerates them, with absent-device probes."""
    tb = await setup(dut, 512, n_ups=64)
    await traffic(tb, HOST_TLPS // 2)
    tb.check_down()
    tb.check_up()


@cocotb.test()
async def intx_virtual_wires(dut):
    """Interleaved Assert and Deassert from ports that share host wires."""
    tb = await setup(dut, 40)
    await traffic(tb, 400, intx=True)
    tb.check_down()
    tb.check_up()
    sent = sum(1 for e in tb.up_expect if e['tlp'].kind == 'Msg' and 0x20 <= e['tlp'].code <= 0x27)
    dut._log.info('%d INTx messages, host level 0x%x', sent, tb.sw.host_wires)


@cocotb.test()
async def stale_completions_dropped(dut):
    """Completions that the tracker does not match are dropped and counted."""
    tb = await setup(dut, 40)
    tb.cm_miss = lambda nh: (nh >> 146) & 7 == 5
    rng = tb.rng
    for _ in range(200):
        tlp, port = bench.soc_tlp(tb.sw, rng)
        if tlp.kind in ('Cpl', 'CplD'):
            tb.send_soc(tlp, port)
        await tb.step()
    await tb.drain()
    for exp in tb.up_expect:
        if exp['tlp'].kind in ('Cpl', 'CplD') and exp['tlp'].extra['trk_gen'] == 5:
            exp['stale'] = True
    tb.check_up()


@cocotb.test()
async def soc_link_down(dut):
    """With the SoC link down, NP for the SoC gets UR with the credit left to the
    local queue, and posted TLPs are dropped."""
    tb = await setup(dut, 60)
    tb.soc_down = 1
    tb.set('soc_down', 1)
    rng = tb.rng
    for _ in range(300):
        if len(tb.host_in) < 2:
            tb.send_host(bench.host_tlp(tb.sw, rng))
        await tb.step()
    await tb.drain()
    tb.check_down()
    latency = []
    urs = [n for n, e in enumerate(tb.dn_expect)
           if e['action'] in ('soc', 'ur') and e['tlp'].cls == 'NP']
    assert len(urs) == len(tb.du_cycles)
    for n, cycle in zip(urs, tb.du_cycles):
        latency.append(cycle - tb.dn_accept_cycle[n])
    dut._log.info('UR issue after header accept: min %d max %d cycles over %d requests',
                  min(latency), max(latency), len(latency))


@cocotb.test()
async def ur_passes_payload_move(dut):
    """With the SoC link down, a read right behind a 256-byte write gets its UR
    while the write's payload is still being discarded, not after it."""
    tb = await setup(dut, 40)
    tb.soc_down = 1
    tb.set('soc_down', 1)
    rng = tb.rng
    while True:
        addr = bench.random_address(tb.sw, rng) & ~0xFFF
        if tb.sw.route_down(Tlp.mrd(addr, 1, 0, 1)).action == 'soc':
            break
    # pairs spaced by the link time of a 256-byte write frame (70 words at
    # 120 MHz, 44 core cycles at 75 MHz)
    for _ in range(4):
        tb.send_host(Tlp.mwr(addr, [rng.randrange(1 << 32) for _ in range(64)], 0x0100))
        tb.send_host(Tlp.mrd(addr, 1, 0x0100, rng.randrange(256)))
        await tb.step(44)
    await tb.drain()
    tb.check_down()
    reads = [n for n, e in enumerate(tb.dn_expect) if e['tlp'].kind == 'MRd']
    assert len(reads) == len(tb.du_cycles) == 4
    latency = [cycle - tb.dn_accept_cycle[n] for n, cycle in zip(reads, tb.du_cycles)]
    dut._log.info('UR issue after header accept behind a 256-byte write: %s cycles', latency)
    # the lookup takes 8 cycles; the 34-word payload move must not be in the path
    assert max(latency) <= 16, latency


def bridge_reads(tb):
    """Type 1 reads that the bridges serve themselves, one per DP bridge."""
    reads = []
    for bus in range(256):
        for dev in range(32):
            tlp = Tlp.cfgrd(True, bus, dev, 0, 0, 0x0100, 0)
            decision = tb.sw.route_down(tlp)
            if decision.action == 'local' and decision.reason.startswith('dp'):
                reads.append(tlp)
    return reads


@cocotb.test()
async def reads_behind_bridge_requests(dut):
    """With the SoC link down, groups of two Type 1 reads of DP bridges and
    three reads for the SoC, the first read right behind the bridge reads and
    the others three cycles apart. The configuration requests leave at once
    and keep their host credit, so every read gets its UR 8 cycles after its
    header was taken."""
    tb = await setup(dut, 40)
    tb.du.ready_rate = 1.0
    tb.soc_down = 1
    tb.set('soc_down', 1)
    await tb.step(4)
    targets = bridge_reads(tb)
    addr = soc_address(tb)
    rng = tb.rng
    for group in range(40):
        start = tb.cycle
        for n in range(2):
            bridge = rng.choice(targets)
            tb.send_host(Tlp.cfgrd(True, bridge.bus, bridge.dev, 0, rng.choice([0, 0x18, 0x20]),
                                   0x0100, (5 * group + n) & 0xFF))
            await tb.step()
        for n in range(3):
            if n:
                await tb.step(2)
            tb.send_host(Tlp.mrd(addr + 0x40 * n, 1, 0x0100, (5 * group + 2 + n) & 0xFF))
            await tb.step()
        await tb.step(max(0, 18 - (tb.cycle - start)))
    await tb.drain()
    tb.check_down()
    assert len(tb.cfg.headers) == 80, len(tb.cfg.headers)
    reads = [n for n, e in enumerate(tb.dn_expect) if e['tlp'].kind == 'MRd']
    assert len(reads) == len(tb.du_cycles) == 120
    latency = [cycle - tb.dn_accept_cycle[n] for n, cycle in zip(reads, tb.du_cycles)]
    dut._log.info('UR issue after header accept behind bridge reads: min %d max %d cycles over '
                  '%d reads', min(latency), max(latency), len(latency))
    assert set(latency) == {8}, collections.Counter(latency)


def soc_address(tb):
    rng = tb.rng
    while True:
        addr = bench.random_address(tb.sw, rng) & ~0xFFF
        if tb.sw.route_down(Tlp.mrd(addr, 1, 0, 1)).action == 'soc':
            return addr


@cocotb.test()
async def reads_behind_held_queue(dut):
    """Minimum-size reads at full rate while the downstream queue takes
    nothing for 300 cycles, as when a 256-byte peer-to-peer write holds its
    write port. The host keeps to its NP window of 10 headers, whose credits
    come back as the reads go into the NP lane of the queue's input FIFO. The
    lane must fill to its 16 entries and the park take the next 10 reads,
    holding their credit, and every TLP must come out."""
    tb = await setup(dut, 40)
    addr = soc_address(tb)
    fifo = dut.down_queue_in_a.np_headers
    tb.dq.ready_rate = 0.0
    most = 0
    most_parked = 0
    sent = 0
    for n in range(1200):
        returned = sum(1 for c in tb.host_credits if c[0] == bench.CLASS['NP'])
        if n % 3 == 0 and sent < 80 and sent - returned < 10:
            tb.send_host(Tlp.mrd(addr + 0x40, 1, 0x0100, sent & 0xFF))
            sent += 1
        if n == 300:
            tb.dq.ready_rate = 1.0
        await tb.step()
        most = max(most, int(fifo.stored.value) + int(fifo.head_valid.value))
        most_parked = max(most_parked, int(dut.dut.down.parked.value))
    await tb.drain()
    tb.check_down()
    assert len(tb.dq.headers) == 80, len(tb.dq.headers)
    assert most == 16, f'NP lane held {most} headers, its size is 16'
    assert most_parked == 10, f'{most_parked} reads parked, the window is 10'
    dut._log.info('80 reads through a queue held for 300 cycles, at most %d in its NP lane '
                  'and %d parked', most, most_parked)


@cocotb.test()
async def full_rate_through_credits(dut):
    """Back-to-back 256-byte writes into a queue that is always ready: the
    credits must not slow the payload below one word a cycle for long."""
    tb = await setup(dut, 40)
    addr = soc_address(tb)
    rng = tb.rng
    tb.dq.ready_rate = 1.0
    for _ in range(8):
        tb.send_host(Tlp.mwr(addr, [rng.randrange(1 << 32) for _ in range(64)], 0x0100))
    start = tb.cycle
    first = last = None
    while tb.host_words or len(tb.dq.words) < 8 * 32:
        await tb.step()
        if first is None and tb.dq.words:
            first = tb.cycle
        last = tb.cycle
        assert tb.cycle - start < 2000, 'writes did not drain'
    await tb.drain()
    tb.check_down()
    words = len(tb.dq.words)
    rate = words / (last - first + 1)
    dut._log.info('%d payload words in %d cycles (%.3f a cycle)', words, last - first + 1, rate)
    # a header cycle and at most one more between two payloads
    assert rate >= 32 / 34, rate


@cocotb.test()
async def reset_in_traffic(dut):
    """Core reset in mid-traffic: nothing is taken during reset, a request in the
    first cycle after it gets UR, and routing resumes after the first compile."""
    tb = await setup(dut, 30)
    rng = tb.rng
    for _ in range(120):
        if len(tb.host_in) < 3:
            tb.send_host(bench.host_tlp(tb.sw, rng))
        if len(tb.soc_in) < 3:
            tb.send_soc(*bench.soc_tlp(tb.sw, rng))
        await tb.step()
    await tb.drain()
    tb.check_down()
    tb.check_up()

    # reset with headers waiting
    tb.send_host(Tlp.mrd(bench.random_address(tb.sw, rng), 1, 0, 1))
    await FallingEdge(dut.clk)
    dut.rst.value = 1
    for _ in range(4):
        await FallingEdge(dut.clk)
        await ReadOnly()
        assert int(dut.host_rxh_ready.value) == 0 and int(dut.soc_rxh_ready.value) == 0
        assert int(dut.dq_enq_valid.value) == 0 and int(dut.uq_enq_valid.value) == 0
    await FallingEdge(dut.clk)
    dut.rst.value = 0
    fresh = bench.RouteBench(dut, tb.sw, 1)
    fresh.snapshots = {0: tb.snapshots[0]}
    fresh.gen = 0
    fresh.send_host(tb.host_in.popleft())
    await fresh.step()
    await fresh.drain()
    assert fresh.dn_expect and fresh.dn_expect[0]['invalid'], 'first request after reset was not taken'
    fresh.check_down()
    await fresh.wait_flip()
    for _ in range(100):
        if len(fresh.host_in) < 3:
            fresh.send_host(bench.host_tlp(fresh.sw, rng))
        await fresh.step()
    await fresh.drain()
    fresh.check_down()


@cocotb.test()
async def route_registers(dut):
    tb = await setup(dut, 20)
    values = {}
    for offset in (0x0, 0x4, 0x8, 0xC, 0x10):
        await FallingEdge(dut.clk)
        dut.rb_valid.value = 1
        dut.rb_write.value = 0
        dut.rb_addr.value = 0x06000 | offset
        for wait in range(64):
            await ReadOnly()
            if int(dut.rb_ack.value):
                values[offset] = int(dut.rb_rdata.value)
                break
            await FallingEdge(dut.clk)
        else:
            raise AssertionError('no ack')
        await FallingEdge(dut.clk)
        dut.rb_valid.value = 0
    assert values[0x0] >> 31 == 1 and values[0x0] & 0xFFFF == 0
    assert values[0x4] == 1
    assert 0 < values[0x8] < 18750
    assert values[0xC] == len(tb.sw.route_intervals())
    assert values[0x10] == 0
    dut._log.info('registers %s', {hex(k): hex(v) for k, v in values.items()})


def host_bound(tb):
    """A live SoC port and an address that the model sends to the host from
    it, for header-only streams."""
    sw, rng = tb.sw, tb.rng
    ports = [p for p, d in sorted(sw.topo.dps.items()) if d.link == 'ep' and sw.path_live(p)]
    for _ in range(2000):
        port = rng.choice(ports)
        req = sw.dp_id(port) & 0xFF00
        addr = bench.random_address(sw, rng)
        if sw.route_up(Tlp.mrd(addr, 1, req, 0), port).action == 'host' and \
                sw.route_up(Tlp.cpl(req, 0x0000, 0, 0, 4, 0), port).action == 'host':
            return port, req, addr
    raise AssertionError('no host-bound address from a live port')


RATE_TLPS = 64
# TLPs that fill the pipeline before the rate is measured
FILL = 8
ROUNDS = 4


@cocotb.test()
async def upstream_header_rate(dut):
    """Header-only TLPs from the SoC, offered back to back, must leave the
    upstream engine at one every second cycle: DMA reads for the host, then
    completions whose tracker answers take six cycles with at most four
    outstanding, as through the allocation port. The first eight fill the
    lookup and the match pipeline, and the rest are measured."""
    tb = await setup(dut, 40)
    tb.uq.ready_rate = 1.0
    tb.cm_ready_rate = 1.0
    tb.cm_latency = 6
    tb.cm_limit = 4
    port, req, addr = host_bound(tb)
    # the flip's wire rescan holds the intake until the engine is empty
    await tb.step(20)
    spans = {}
    for kind in ('MRd', 'Cpl'):
        first = len(tb.uq.headers)
        for n in range(RATE_TLPS):
            if kind == 'MRd':
                tlp = Tlp.mrd(addr, 1, req, n)
            else:
                tlp = Tlp.cpl(req, 0x0000, n, 0, 4, 0)
                tlp.extra['trk_idx'] = n
                tlp.extra['trk_gen'] = 0
            tb.send_soc(tlp, port)
        for _ in range(4 * RATE_TLPS + 100):
            await tb.step()
            if len(tb.uq.headers) - first >= RATE_TLPS:
                break
        cycles = tb.uq.cycles[first:first + RATE_TLPS]
        assert len(cycles) == RATE_TLPS, f'{kind}: {len(cycles)} of {RATE_TLPS} left'
        spans[kind] = (cycles[-1] - cycles[0], cycles[-1] - cycles[FILL])
        await tb.step(20)
    await tb.drain()
    tb.check_up()
    dut._log.info('%d header-only TLPs each, cycles from the first and from the %dth to the '
                  'last: %s (one every second cycle is %d and %d)', RATE_TLPS, FILL + 1, spans,
                  2 * (RATE_TLPS - 1), 2 * (RATE_TLPS - 1 - FILL))
    for kind, (_, steady) in spans.items():
        assert steady <= 2 * (RATE_TLPS - 1 - FILL), \
            f'{kind}: {steady} cycles for the last {RATE_TLPS - FILL} TLPs'


@cocotb.test()
async def leaf_hold_under_full_intake(dut):
    """Bursts of header-only SoC TLPs while four compiles write their trees. The upstream ready falls a cycle before each leaf write
    (leaf_soon), so the lookup taken last reads the leaf RAM in the fourth
    cycle of the write's wait at the latest, and the write lands before the
    next one of its level, five cycles later. The map stops the simulation on
    a write that finds the last one still waiting. The test also requires
    that some leaf write waited those four cycles."""
    tb = await setup(dut, 40)
    tb.uq.ready_rate = 1.0
    tb.pq.ready_rate = 1.0
    await tb.step(20)
    tb.cm_ready_rate = 1.0
    port, req, addr = host_bound(tb)
    pending = dut.dut.map.lf_pending
    waits = collections.Counter()
    run = 0
    task = None
    rounds = 0
    tag = 0
    while rounds < ROUNDS or not task.done():
        # bursts of six, so that the engine is empty at the start of each and
        # takes a header in every cycle that it is ready
        if tb.cycle % 16 == 0:
            for _ in range(6):
                tb.send_soc(Tlp.mrd(addr, 1, req, tag & 0xFF), port)
                tag += 1
        if task is None or (task.done() and rounds < ROUNDS):
            rounds += 1
            routeref.rewrite_windows(tb.sw, tb.rng, 12)
            task = cocotb.start_soon(tb.compile())
        await tb.step()
        if int(pending.value):
            run += 1
        elif run:
            waits[run] += 1
            run = 0
    await tb.drain()
    tb.check_up()
    dut._log.info('%d SoC TLPs over %d compiles, leaf write waits (cycles: writes) %s',
                  len(tb.up_expect), ROUNDS, dict(sorted(waits.items())))
    assert waits.get(4, 0) > 0, f'no leaf write waited the four cycles that the hold allows: {waits}'


class RawHeader:
    """A published NH that the reference model has no kind for."""

    has_data = False

    def __init__(self, dw0, dw1):
        self.nh = (1 << 151) | (dw0 << 96) | (dw1 << 64)
        self.extra = {}

    def normalize(self, from_soc=False, **_):
        return self.nh | (int(from_soc) << 149)


# Fmt/Type, Length and the credit each returns: locked completions and 3DW
# messages are malformed, and their credit follows the Type field
RESERVED_TYPES = [(0x0B, 0, 'Cpl', 0), (0x4B, 2, 'Cpl', 1), (0x10, 0, 'P', 0),
                  (0x50, 1, 'P', 1), (0x01, 1, 'NP', 0)]


@cocotb.test()
async def malformed_types_credit_class(dut):
    """Malformed CplLk, CplDLk, 3DW messages and MRdLk from either link are
    dropped, and each returns its credit in the class of its Type field."""
    tb = await setup(dut, 20)
    tb.expect_down = lambda tlp, gen, valid: {'tlp': tlp}
    tb.expect_up = lambda tlp, port, gen, valid: {'tlp': tlp}
    rng = tb.rng
    ports = [p for p, d in sorted(tb.sw.topo.dps.items()) if d.link == 'ep']
    host_start, soc_start = len(tb.host_credits), len(tb.soc_credits)
    for ft, length, _, _ in RESERVED_TYPES:
        tb.send_host(RawHeader((ft << 24) | length, 0x0100_0000 | rng.randrange(256)))
        tb.send_soc(RawHeader((ft << 24) | length, 0x0100_0000 | rng.randrange(256)),
                    rng.choice(ports))
    await tb.drain()
    want = [(bench.CLASS[cls], data) for _, _, cls, data in RESERVED_TYPES]
    assert tb.host_credits[host_start:] == want, f'host credits {tb.host_credits[host_start:]}'
    assert tb.soc_credits[soc_start:] == want, f'SoC credits {tb.soc_credits[soc_start:]}'
    for sink in (tb.dq, tb.uq, tb.pq, tb.cfg, tb.du):
        assert not sink.headers, 'a malformed TLP left the engine'


def soc_function(sw):
    """Bus and function of an emulated SoC function that a Type 1 read
    reaches, or None."""
    for bus in range(256):
        for fn in range(8):
            if sw.route_down(Tlp.cfgrd(True, bus, 0, fn, 0, 0x0100, 0)).action == 'soc':
                return bus, fn
    return None


def soc_completion_bus(sw):
    """A requester bus whose completions the model sends to the SoC, or None."""
    for bus in range(256):
        if sw.route_down(Tlp.cpl(0x0000, bus << 8, 0, 0, 4, 0)).action == 'soc':
            return bus
    return None


def host_np_credits(tb):
    return sum(1 for cls, _ in tb.host_credits if cls == bench.CLASS['NP'])


def np_headers(sink):
    return [nh for nh, _, cls in sink.headers if cls == bench.CLASS['NP']]


async def step_until(tb, done, limit):
    for _ in range(limit):
        if done():
            return
        await tb.step()


QUEUE_OUTPUTS = ('dq_enq_valid', 'uq_enq_valid', 'pq_enq_valid', 'du_valid', 'cfg_req_valid')


async def settle(tb, limit=2000):
    """Drain once every taken header has been traced and the outputs have
    been empty for 16 cycles. The drain alone ends when no lookup is in
    flight, which a parked request is not, and a request that leaves last can
    still sit in a queue input FIFO with its credit to come."""
    empty = 0
    for _ in range(limit):
        traced = len(tb.dn_trace) == len(tb.dn_expect) and len(tb.up_trace) == len(tb.up_expect)
        busy = any(int(getattr(tb.dut, name).value) for name in QUEUE_OUTPUTS)
        empty = empty + 1 if traced and not busy else 0
        if empty == 16:
            break
        await tb.step()
    await tb.drain()


@cocotb.test()
async def parked_reads_let_writes_pass(dut):
    """With the downstream tracker grants withheld, three reads for the SoC
    park and the posted writes and the completion behind them reach the
    downstream queue. The reads are neither traced, counted nor credited
    while parked, and leave in their own order once the grants are back."""
    tb = await setup(dut, 40)
    rng = tb.rng
    tb.grants_withheld.add('dn')
    reads = [Tlp.mrd(soc_address(tb) + 0x40, 4, 0x0100, tag) for tag in range(3)]
    passing = [Tlp.mwr(soc_address(tb), [rng.getrandbits(32) for _ in range(rng.randint(1, 8))], 0x0100)
               for _ in range(4)]
    bus = soc_completion_bus(tb.sw)
    if bus is not None:
        passing.append(Tlp.cpl(0x0000, bus << 8, 0x5A, 0, 8, 0, data=[rng.getrandbits(32) for _ in range(2)]))
    for tlp in reads + passing:
        tb.send_host(tlp)

    # writes and completion pass the parked reads
    await step_until(tb, lambda: len(tb.dq.headers) >= len(passing), 600)
    await tb.step(50)
    parked_at = tb.cycle
    got = [nh & bench.MASK128 for nh, _, _ in tb.dq.headers]
    assert got == [t.normalize() & bench.MASK128 for t in passing], \
        f'{len(got)} downstream queue entries while the reads are parked, ' \
        f'{len(passing)} passing TLPs sent: {[cls for _, _, cls in tb.dq.headers]}'
    assert host_np_credits(tb) == 0, f'{host_np_credits(tb)} NP credits returned while the reads are parked'
    assert len(tb.host_credits) == len(passing), f'{len(tb.host_credits)} host credits returned'
    assert len(tb.dn_trace) == len(passing), f'{len(tb.dn_trace)} trace records, {len(passing)} TLPs left'
    assert tb.events['dn'][0] == len(passing) and tb.events['dn'][1] == len(passing), \
        f'dispatch and SoC counters {tb.events["dn"][:2]} with {len(passing)} TLPs sent on'
    assert not tb.du.headers and not tb.cfg.headers

    # grants back
    tb.grants_withheld.discard('dn')
    await settle(tb)
    left = np_headers(tb.dq)
    assert [nh & bench.MASK128 for nh in left] == [t.normalize() & bench.MASK128 for t in reads], \
        'reads left out of order'
    read_cycles = [c for (_, _, cls), c in zip(tb.dq.headers, tb.dq.cycles) if cls == bench.CLASS['NP']]
    assert min(read_cycles) > parked_at
    assert host_np_credits(tb) == len(reads), f'{host_np_credits(tb)} NP credits for {len(reads)} reads'
    assert tb.events['dn'][1] == len(passing) + len(reads)
    tb.check_down()
    dut._log.info('%d TLPs passed three parked reads (completion %s), reads into the queue at cycles %s, '
                  'held until %d', len(passing), 'included' if bus is not None else 'not in this hierarchy',
                  read_cycles, parked_at)


@cocotb.test()
async def parked_reads_get_ur_when_soc_link_down(dut):
    """Reads for the SoC, and a Type 1 configuration read for a SoC function
    where the hierarchy has one, park while the downstream tracker grants are
    withheld, and two writes pass them. Once the SoC link is declared down,
    each request leaves in order through the local UR queue with du_credit
    set and its header as it arrived, and is traced as UR. The same requests
    sent after the link went down get the same completer ID and credit flag."""
    tb = await setup(dut, 40)
    tb.grants_withheld.add('dn')
    target = soc_function(tb.sw)
    addresses = [soc_address(tb) for _ in range(3)]

    def requests(first_tag):
        batch = [Tlp.mrd(addr, 1 + n, 0x0100, first_tag + n) for n, addr in enumerate(addresses)]
        if target is not None:
            batch.insert(1, Tlp.cfgrd(True, target[0], 0, target[1], 0x10, 0x0100, first_tag + 3))
        return batch

    parked = requests(0)
    writes = [Tlp.mwr(addr, [tb.rng.getrandbits(32)], 0x0100) for addr in addresses[:2]]
    for tlp in parked + writes:
        tb.send_host(tlp)
    await tb.step(60)
    assert len(tb.dq.headers) == len(tb.dn_trace) == len(writes) and not np_headers(tb.dq), \
        'a parked request left, or the writes behind it did not'
    assert not tb.du.headers

    # link down with the requests parked
    down_at = tb.cycle
    tb.soc_down = 1
    tb.set('soc_down', 1)
    await step_until(tb, lambda: len(tb.du.headers) >= len(parked), 300)
    arrived = [t.normalize() & bench.MASK128 for t in parked]
    assert [nh for nh, _, _ in tb.du.headers] == arrived, \
        f'{len(tb.du.headers)} URs for {len(parked)} parked requests, or out of order or with another header'
    assert all(credit == 1 for _, _, credit in tb.du.headers), 'du_credit clear on a parked request'
    urs = tb.dn_trace[len(writes):]
    assert [t[0] for t in urs] == [bench.DECISION['ur']] * len(parked), 'not traced as UR'
    assert [t[2] for t in urs] == arrived, 'traced with another header'
    assert tb.events['dn'][3] == tb.events['dn'][6] == len(parked), f'counters {tb.events["dn"]}'
    assert len(tb.dq.headers) == len(writes) and host_np_credits(tb) == 0
    latency = [cycle - down_at for cycle in tb.du_cycles]

    # the same requests at the head of the dispatch
    parked_urs = list(tb.du.headers)
    fresh = requests(16)
    for tlp in fresh:
        tb.send_host(tlp)
    await step_until(tb, lambda: len(tb.du.headers) >= 2 * len(parked), 300)
    for tlp, (_, cplid, credit), (_, head_cplid, head_credit) in zip(parked, parked_urs,
                                                                     tb.du.headers[len(parked):]):
        assert (cplid, credit) == (head_cplid, head_credit), \
            f'{tlp.kind}: parked UR completer 0x{cplid:x} credit {credit}, ' \
            f'at the head 0x{head_cplid:x} credit {head_credit}'

    # grants back, nothing left for the SoC
    tb.grants_withheld.discard('dn')
    await settle(tb)
    assert len(tb.dq.headers) == len(writes) and not [a for a in tb.alloc_log if a[0] == 'dn'], \
        'a request that got UR went to the SoC or took a tracker entry'
    for exp in tb.dn_expect:
        if exp['tlp'].cls == 'NP':
            exp['soc_down'] = 1
    tb.check_down()
    dut._log.info('%d parked requests (Type 1 %s) got UR %s cycles after soc_down, completer IDs %s',
                  len(parked), 'included' if target is not None else 'not in this hierarchy', latency,
                  [f'0x{cplid:04x}' for _, cplid, _ in parked_urs])


def peer_and_host(tb):
    """A live SoC port with an address that the model sends peer to peer, one
    that it sends to the host, and completions to the host."""
    sw, rng = tb.sw, tb.rng
    ports = [p for p, d in sorted(sw.topo.dps.items()) if d.link == 'ep' and sw.path_live(p)]
    rng.shuffle(ports)
    for port in ports:
        req = sw.dp_id(port) & 0xFF00
        if sw.route_up(Tlp.cpl(req, 0x0000, 0, 0, 4, 0), port).action != 'host':
            continue
        found = {}
        for _ in range(400):
            addr = bench.random_address(sw, rng) & ~0xFFF
            found.setdefault(sw.route_up(Tlp.mrd(addr, 1, req, 0), port).action, addr)
            if 'peer' in found and 'host' in found:
                return port, req, found['peer'], found['host']
    raise AssertionError('no live SoC port with both a peer-to-peer and a host-bound address')


@cocotb.test()
async def parked_peer_read_lets_host_traffic_pass(dut):
    """With the upstream tracker grants withheld, a peer-to-peer read from a
    SoC port parks and the completions and writes for the host behind it
    reach the upstream queue. The read goes to the peer queue with its
    tracker entry once the grants are back."""
    tb = await setup(dut, 60)
    rng = tb.rng
    port, req, peer_addr, host_addr = peer_and_host(tb)
    await tb.step(20)
    tb.grants_withheld.add('up')
    read = Tlp.mrd(peer_addr + 0x80, 2, req, 0x21)
    tb.send_soc(read, port)
    passing = []
    for n in range(3):
        cpl = Tlp.cpl(req, 0x0000, n, 0, 8, 0, data=[rng.getrandbits(32) for _ in range(2)])
        cpl.extra['trk_idx'] = n
        cpl.extra['trk_gen'] = 1
        passing.append(cpl)
        passing.append(Tlp.mwr(host_addr, [rng.getrandbits(32) for _ in range(rng.randint(1, 6))], req))
    for tlp in passing:
        tb.send_soc(tlp, port)

    # host traffic passes the parked read
    await step_until(tb, lambda: len(tb.uq.headers) >= len(passing), 600)
    await tb.step(50)
    parked_at = tb.cycle
    got = [nh & bench.MASK128 for nh, _, _ in tb.uq.headers]
    assert got == [t.normalize() & bench.MASK128 for t in passing], \
        f'{len(got)} upstream queue entries while the read is parked, {len(passing)} sent'
    assert not tb.pq.headers, 'the read left without a tracker entry'
    assert [t[0] for t in tb.up_trace] == [bench.DECISION['host']] * len(passing)
    assert tb.events['up'][2] == 0, 'the parked read was counted as sent peer to peer'
    assert not any(cls == bench.CLASS['NP'] for cls, _ in tb.soc_credits), 'NP credit for the parked read'

    # grants back
    tb.grants_withheld.discard('up')
    await settle(tb)
    assert [nh & bench.MASK128 for nh, _, _ in tb.pq.headers] == [read.normalize() & bench.MASK128]
    allocs = [a for a in tb.alloc_log if a[0] == 'up']
    assert len(allocs) == 1, f'{len(allocs)} upstream tracker entries for one read'
    assert tb.events['up'][2] == 1
    assert not any(cls == bench.CLASS['NP'] for cls, _ in tb.soc_credits)
    tb.check_up()
    dut._log.info('%d TLPs from port %d passed its parked read, which left at cycle %d (held until %d)',
                  len(passing), port, tb.pq.cycles[0], parked_at)


@cocotb.test()
async def parked_reads_keep_arrival_order(dut):
    """Five NP requests for the SoC park while the downstream grants are
    withheld. Five more follow, and the grants come back while those are in
    the lookup, so they reach the dispatch with entries on offer and the park
    still holding earlier ones. Then reads and writes follow under the bench's
    random grants, with the host keeping to its NP window of 10. Every NP
    request must reach the downstream queue in arrival order."""
    tb = await setup(dut, 40)
    rng = tb.rng
    tb.grants_withheld.add('dn')
    target = soc_function(tb.sw)

    def request(tag):
        if target is not None and tag % 5 == 2:
            return Tlp.cfgrd(True, target[0], 0, target[1], 0x10, 0x0100, tag)
        return Tlp.mrd(soc_address(tb), rng.randint(1, 16), 0x0100, tag)

    requests = [request(tag) for tag in range(10)]
    for tlp in requests[:5]:
        tb.send_host(tlp)
    await tb.step(60)
    assert not tb.dq.headers and not tb.dn_trace, 'a request left without a tracker entry'

    # later requests, grants back two cycles after the first is taken
    for tlp in requests[5:]:
        tb.send_host(tlp)
    await step_until(tb, lambda: len(tb.dn_expect) > 5, 50)
    taken = tb.dn_accept_cycle[5]
    await tb.step(2)
    tb.grants_withheld.discard('dn')
    trace_cycles = []
    for _ in range(2000):
        before = len(tb.dn_trace)
        await tb.step()
        trace_cycles += [tb.cycle - 1] * (len(tb.dn_trace) - before)
        if len(tb.dn_trace) == len(requests):
            break
    await settle(tb)
    # the first later request was ready for dispatch (8 cycles after its
    # header was taken) before the last parked one had left
    assert len(trace_cycles) == len(requests)
    assert taken + 8 <= trace_cycles[4], \
        f'park empty before the later requests were looked up (taken {taken}, fifth left {trace_cycles[4]})'

    # random grants, with writes among the reads
    tag = len(requests)
    while tag < 90:
        sent = sum(1 for exp in tb.dn_expect if exp['tlp'].cls == 'NP') + \
            sum(1 for tlp in tb.host_in if tlp.cls == 'NP')
        if len(tb.host_in) < 2 and sent - host_np_credits(tb) < 10:
            if rng.random() < 0.3:
                tb.send_host(Tlp.mwr(soc_address(tb), [rng.getrandbits(32) for _ in range(2)], 0x0100, tag))
            else:
                tb.send_host(request(tag))
            tag += 1
        await tb.step()
    await settle(tb)

    sent = [exp for exp in tb.dn_expect if exp['action'] == 'soc']
    want = [exp['cpl'].normalize() & bench.MASK128 for exp in sent if exp['tlp'].cls == 'NP']
    got = [nh & bench.MASK128 for nh in np_headers(tb.dq)]
    order = [want.index(nh) if nh in want else None for nh in got]
    assert got == want, f'{len(got)} of {len(want)} NP requests left, in the order {order}'
    # writes that reached the queue ahead of an earlier read show that reads parked
    arrival = [exp['cpl'].normalize() & bench.MASK128 for exp in sent]
    left = [arrival.index(nh & bench.MASK128) for nh, _, _ in tb.dq.headers]
    passed = sum(1 for n, first in enumerate(left) if any(later < first for later in left[n + 1:]))
    assert passed > 0, 'no write passed a read under random grants'
    tb.check_down()
    dut._log.info('%d NP requests (Type 1 %s) left in arrival order; the first ten at cycles %s, the '
                  'sixth taken at %d; %d writes passed a read under random grants', len(want),
                  'included' if target is not None else 'not in this hierarchy', trace_cycles, taken, passed)


def test_route():
    runner.run('tb_route', 'test_route', sources=ROUTE_TB)
