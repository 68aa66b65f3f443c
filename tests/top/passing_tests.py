"""Posted requests and completions passing non-posted requests that wait for
credit, in both directions."""

import cocotb
from cocotb.triggers import Timer
from cocotb.utils import get_sim_time

from linkmodel.frames import CLASS_NP
from linkmodel.traffic import placed_bars
from top_tests import CORE_MHZ, ready, record
from vswref import OrderingChecker
from vswref.tlp import Tlp

# Header-only reads that the NP path holds: downstream the port's PORTFC
# window (8), the NP pool (96), the receiving FIFO (16) and the host RX FIFO
# (8), upstream the host's NP window (32), the NP pool (128), the receiving
# FIFO (16) and the SoC RX FIFO (8).
DOWN_PATH_READS = 8 + 96 + 16 + 8
UP_PATH_READS = 32 + 128 + 16 + 8
# Reads are queued until at least that many have gone and the sender has held
# one back for want of NP credit for BLOCKED_NS. At 75 MHz the router can
# return no NP credit for 3 us with the path not yet full.
BLOCKED_NS = 3000
STUCK_NS = 30_000
DOWN_READ_CAP = 240
UP_READ_CAP = 320

# A TLP that may pass the waiting reads must reach the far pins within the
# requirements' 500 ns latency bound, plus twelve six-word frames ahead of it
# at the far link (600 ns), plus 400 ns for the eight reads that the router's
# RX FIFO holds ahead of it. A TLP held behind the reads waits until the NP
# credit comes back, which the test withholds for far longer than WATCH_NS.
PASS_BOUND_NS = 1500
WATCH_NS = 10_000


def two_ports(env):
    """Port A and port B, each with a BAR, 32-bit ones first."""
    bars = {}
    for f, bar in sorted(placed_bars(env.enumeration), key=lambda fb: fb[1].is64):
        bars.setdefault(f.port, (f, bar))
    assert len(bars) >= 2, f'need two ports with placed BARs, got {sorted(bars)}'
    ports = sorted(bars, key=lambda p: bars[p][1].is64)
    return bars[ports[0]], bars[ports[1]]


def key(dws):
    return OrderingChecker.key(Tlp.from_dwords(dws))


class Stamps:
    """First bit of each TLP at the sender's pins and last bit at the
    receiver's pins, matched by wire image."""

    def __init__(self, sender, receiver):
        self.sent = {}
        self.tlps = {}
        self.arrived = {}
        send = sender.send_tlp
        deliver = receiver.on_tlp

        def send_tlp(dws, *args, **kwargs):
            frame = send(dws, *args, **kwargs)
            self.sent.setdefault(key(dws), []).append(frame)
            self.tlps[key(dws)] = Tlp.from_dwords(dws)
            return frame

        def on_tlp(fields, dws):
            self.arrived.setdefault(key(dws), []).append(fields['end_ps'])
            deliver(fields, dws)

        sender.send_tlp = send_tlp
        receiver.on_tlp = on_tlp

    async def completion(self, req_id, tag, limit_ns=WATCH_NS):
        """Wait for the sender to send the completion of a request."""
        start = get_sim_time('ns')
        while get_sim_time('ns') - start < limit_ns:
            for tlp_key, tlp in self.tlps.items():
                if tlp.kind in ('Cpl', 'CplD') and tlp.req_id == req_id and tlp.tag == tag:
                    return tlp_key
            await Timer(100, unit='ns')
        raise AssertionError(f'no completion for requester 0x{req_id:04x} tag {tag} was sent')

    def latency_ns(self, tlp_key):
        frame = self.sent[tlp_key][-1]
        if frame.first_sent_ns is None or tlp_key not in self.arrived:
            return None
        return round((self.arrived[tlp_key][-1] - frame.first_bit_ps) / 1000, 1)


def waiting_for_np(link):
    frame = next((f for f in link.pending if f.kind == 'tlp' and f.cls == CLASS_NP), None)
    return frame is not None and not link.credits_ok(frame)


async def fill_np(link, send_read, least, cap, what):
    """Send one-DW reads, a few waiting at a time, until at least ``least``
    have gone and the sender has held one back for want of NP credit for
    BLOCKED_NS."""
    sent = 0
    since = None
    while True:
        now = get_sim_time('ns')
        if waiting_for_np(link):
            since = now if since is None else since
            if now - since >= (BLOCKED_NS if sent - 4 >= least else STUCK_NS):
                return sent
        else:
            since = None
        waiting = sum(1 for f in link.pending if f.kind == 'tlp' and f.cls == CLASS_NP)
        if waiting < 4 and sent < cap:
            send_read(sent)
            sent += 1
            continue
        if sent == cap and not waiting:
            raise AssertionError(f'{what}: all {cap} reads sent and the router still '
                                 f'grants NP credit')
        await Timer(100, unit='ns')


async def watch(stamps, keys, limit_ns=WATCH_NS):
    start = get_sim_time('ns')
    while get_sim_time('ns') - start < limit_ns:
        if all(k in stamps.arrived for k in keys):
            break
        await Timer(200, unit='ns')
    return [stamps.latency_ns(k) for k in keys]


def check_passed(names, latencies, what):
    late = [(name, ns) for name, ns in zip(names, latencies) if ns is None or ns > PASS_BOUND_NS]
    assert not late, \
        f'{what}: {len(late)} of {len(names)} TLPs not at the far pins within {PASS_BOUND_NS} ns ' \
        f'(latency in ns, None for not there after {WATCH_NS // 1000} us): {late}'


async def fill_down(env, port_a):
    """Port A withholds NP credit and the host reads port A until the NP path
    is full and the host holds reads back."""
    f, bar = port_a
    host = env.host
    host.link.passing = True
    env.soc.withhold.add((f.port, CLASS_NP))
    await Timer(2, unit='us')
    records = []

    def send_read(n):
        records.append(env.host_send(Tlp.mrd(bar.address + 4 * (n % 256), 1, host.requester_id,
                                             host.next_tag()))[1])

    reads = await fill_np(host.link, send_read, DOWN_PATH_READS, DOWN_READ_CAP,
                        'downstream fill')
    env.log.info("downstream: %d reads to port %d, %d reached the SoC, the host holds %d",
                 reads, f.port, sum(1 for _, p, t, _ in env.soc.arrivals if p == f.port and
                                    t.kind == 'MRd'), len(host.link.pending))
    return records


async def drain_down(env, port_a, records):
    env.soc.window = (31, 496)
    env.soc.release(port_a[0].port, CLASS_NP)
    await env.settle()
    assert all(r.done.is_set() for r in records), 'a read to port A never completed'
    env.board.finish()


@cocotb.test()
async def np_full_down(dut):
    """With the downstream NP path full of host reads to port A, which grants
    no NP credit, posted writes to ports A and B and a completion for port B
    must still reach the SoC."""
    env = await ready(dut, 4, scan=False)
    port_a, port_b = two_ports(env)
    stamps = Stamps(env.host.link, env.soc.link)
    records = await fill_down(env, port_a)

    # port B's read of host memory, whose completion comes down behind the reads
    rid_b = env.model.requester_id(port_b[0].port, port_b[0].fn)
    read = Tlp.mrd(0x1000_0000, 1, rid_b, 0x3C)
    env.soc_send(read, port_b[0].port)
    names, keys = [], []
    host = env.host
    for n in range(8):
        f, bar = port_a if n < 4 else port_b
        tlp = Tlp.mwr(bar.address + 0x800 + 4 * n, [0x0A550000 | n], host.requester_id)
        env.host_send(tlp)
        names.append(f'MWr to port {f.port}')
        keys.append(OrderingChecker.key(tlp))
    keys.append(await stamps.completion(rid_b, 0x3C))
    names.append(f'CplD to port {port_b[0].port}')
    latencies = await watch(stamps, keys)
    figures = {'core_mhz': CORE_MHZ, 'latency_ns': list(zip(names, latencies))}
    env.log.info("downstream passing: %s", figures)
    record('np_full_down', figures)
    check_passed(names, latencies, f'port {port_a[0].port} withholding NP credit')
    await drain_down(env, port_a, records)


@cocotb.test()
async def np_full_up(dut):
    """With the upstream NP path full of port A's reads of host memory, which
    the host grants no NP credit, the completions of host reads and posted
    writes from port A must still reach the host."""
    env = await ready(dut, 4, scan=False)
    port_a, _ = two_ports(env)
    f, bar = port_a
    port = f.port
    host, soc = env.host, env.soc
    stamps = Stamps(soc.link, host.link)
    soc.link.passing = True

    # four host reads that the SoC answers only after the fill
    soc.answer = False
    first = len(soc.arrivals)
    asked = [env.host_send(Tlp.mrd(bar.address + 0x40 * n, 1, host.requester_id,
                                   host.next_tag()))[1] for n in range(4)]
    while len(soc.arrivals) < first + 4:
        await Timer(200, unit='ns')
    held = soc.arrivals[first:first + 4]
    soc.answer = True

    host.withhold.add(CLASS_NP)
    await Timer(2, unit='us')
    rid = env.model.requester_id(port, f.fn)

    def send_read(n):
        env.soc_send(Tlp.mrd(0x1000_0000 + 4 * n, 1, rid, n & 0xFF), port)

    reads = await fill_np(soc.link, send_read, UP_PATH_READS, UP_READ_CAP, 'upstream fill')
    env.log.info("upstream: %d reads from port %d, the SoC holds %d", reads, port,
                 len(soc.link.pending))

    names, keys = [], []
    for _, arrived_port, tlp, fields in held:
        cpl = soc.model.handle(tlp, arrived_port)
        soc.on_answer(arrived_port, cpl)
        soc.send_completion(cpl, arrived_port, fields)
        names.append(f'CplD tag {cpl.tag}')
        keys.append(OrderingChecker.key(cpl))
    for n in range(8):
        tlp = Tlp.mwr(0x2000_0000 + 4 * n, [0x0B550000 | n], rid)
        env.soc_send(tlp, port)
        names.append('MWr to host memory')
        keys.append(OrderingChecker.key(tlp))
    latencies = await watch(stamps, keys)
    figures = {'core_mhz': CORE_MHZ, 'reads': reads, 'latency_ns': list(zip(names, latencies))}
    env.log.info("upstream passing: %s", figures)
    record('np_full_up', figures)
    check_passed(names, latencies, 'host withholding NP credit')

    host.release(CLASS_NP)
    await env.settle()
    assert all(r.done.is_set() for r in asked)
    env.board.finish()


@cocotb.test()
async def np_credit_after_read(dut):
    """Port A returns NP credit only once its own read of host memory has
    completed. The completion must pass the host reads that wait for that
    credit, or the port deadlocks."""
    env = await ready(dut, 4, scan=False)
    port_a, _ = two_ports(env)
    f = port_a[0]
    soc = env.soc
    stamps = Stamps(env.host.link, soc.link)
    records = await fill_down(env, port_a)

    rid = env.model.requester_id(f.port, f.fn)
    deliver = soc.on_completion
    got = {}

    def on_completion(port, tlp, now):
        if tlp.req_id == rid and tlp.tag == 0x5D and 'ns' not in got:
            got['ns'] = now
            soc.window = (31, 496)
            soc.release(f.port, CLASS_NP)
        deliver(port, tlp, now)

    soc.on_completion = on_completion
    env.soc_send(Tlp.mrd(0x1000_0000, 1, rid, 0x5D), f.port)
    cpl = await stamps.completion(rid, 0x5D)
    latency = (await watch(stamps, [cpl]))[0]
    env.log.info("port %d's read of host memory: completion %s ns from the host pins",
                 f.port, latency)
    record('np_credit_after_read', {'core_mhz': CORE_MHZ, 'latency_ns': latency})
    assert latency is not None, \
        f'port {f.port} deadlocked: the completion of its read of host memory, on which its ' \
        f'NP credit waits, did not reach the SoC in {WATCH_NS // 1000} us behind the host reads'
    check_passed(['CplD'], [latency], f'port {f.port} waiting for its own read')
    await env.settle()
    assert all(r.done.is_set() for r in records), 'a read to port A never completed'
    env.board.finish()
