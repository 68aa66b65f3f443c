"""NP requests that wait for a tracker entry, and the host's read rate
against the router's NP credit, on a fixed two-port hierarchy."""

import math

import cocotb
from cocotb.triggers import Timer
from cocotb.utils import get_sim_time

from linkmodel.env import TRACKER, TopEnv
from linkmodel.frames import CLASS_NP
from passing_tests import PASS_BOUND_NS, Stamps, key
from top_tests import CORE_MHZ, SEED, record
from vswref import DpSpec, Topology, UpSpec
from vswref.soc import SocBar
from vswref.tlp import Tlp

OUTSTANDING = TRACKER + 0x00C
ENTRIES = 512
COMMAND = 0x0006

UP_WINDOW = (0x8000_0000, 0x8FFF_FFFF)
PORT_WINDOW = {0: (0x8000_0000, 0x80FF_FFFF), 1: (0x8100_0000, 0x81FF_FFFF)}
PORT_BUS = {0: 3, 1: 4}
HOST_MEMORY = 0x1000_0000

# Host reads outnumber one requester's 256 tags, so they take requester IDs
# 0x0001 upwards on the root's bus. The host model's own ID 0x0000 stays free.
FIRST_READ_ID = 0x0001

# The TLPs that may pass a waiting read are held to the bound of the passing
# cases (PASS_BOUND_NS), from the first bit at the sender's pins to the last
# bit at the far pins. The burst here puts at most four six-word frames and
# the waiting read ahead of any of them, well inside it.
DOWN_WATCH_NS = 30_000
UP_WATCH_NS = 100_000

PEER_READS = 4

RATE_READS = 300
RATE_WINDOW = (50, 250)
RATE_FLOOR = 18.8


def two_port_topology():
    return Topology({0: UpSpec(0)}, {port: DpSpec(port, 0, port, 'ep', None, 1)
                                     for port in PORT_WINDOW})


def routing(primary, secondary, subordinate, window):
    # prefetchable window closed as enumeration leaves it (0x0000FFF0)
    return {'command': COMMAND, 'primary_bus': primary, 'secondary_bus': secondary,
            'subordinate_bus': subordinate, 'mem_base': window[0] >> 20,
            'mem_limit': window[1] >> 20, 'pref_base': 0xFFF, 'pref_limit': 0}


async def two_port_env(dut):
    """UP 0 on bus 1 with DP 0 and DP 1 on bus 2, each with one SoC function
    whose 16 MB BAR fills the DP's window. The SoC grants its widest PORTFC
    window on both ports and answers nothing until a test says so."""
    env = TopEnv(dut, seed=SEED, topo=two_port_topology())
    commits = [('up', 0, routing(1, 2, 10, UP_WINDOW))]
    commits += [('dp', port, routing(2, PORT_BUS[port], PORT_BUS[port], PORT_WINDOW[port]))
                for port in PORT_WINDOW]
    for kind, index, fields in commits:
        env.switch.firmware_commit(kind, index, fields, set(fields))
    for port, (base, limit) in PORT_WINDOW.items():
        function = env.model.functions[(port, 0)]
        function.bars = [SocBar(0, limit - base + 1, False, False, base)]
        function.command = COMMAND
        function.bus = PORT_BUS[port]

    await env.bring_up()
    await env.firmware.program(env.topo, env.switch)
    env.soc.window = (31, 496)
    env.soc.answer = False
    env.soc.link.registers_pass = True
    await Timer(2, unit='us')
    return env


def host_read(env, address, number):
    """Queue a one-DW host read; the scoreboard follows it by wire image."""
    tlp = Tlp.mrd(address, 1, FIRST_READ_ID + number // 256, number % 256)
    decision = env.switch.route_down(tlp)
    assert decision.action == 'soc', f'read of 0x{address:x} routed to {decision.action}'
    env.board.counts['down_soc'] += 1
    env.board.down.on_send(decision.port, decision.tlp, env.board._next())
    return tlp, env.host.link.send_tlp(tlp.to_dwords())


def read_completions(env):
    return [tlp for _, tlp in env.host.arrivals if tlp.kind in ('Cpl', 'CplD') and
            tlp.req_id >= FIRST_READ_ID]


async def hold_reads(env, count, limit_us=200):
    """``count`` host reads to DP 0's window, every one taken and held by the
    SoC. Returns the reads' frames and the SoC's arrivals."""
    soc = env.soc
    first = len(soc.arrivals)
    frames = [host_read(env, PORT_WINDOW[0][0] + 4 * (n % 4096), n)[1] for n in range(count)]
    start = get_sim_time('ns')
    while len(soc.arrivals) - first < count:
        await Timer(1, unit='us')
        assert get_sim_time('ns') - start < limit_us * 1000, \
            f'{len(soc.arrivals) - first} of {count} host reads reached the SoC in {limit_us} us'
    held = soc.arrivals[first:first + count]
    assert all(port == 0 and tlp.kind == 'MRd' for _, port, tlp, _ in held)
    return frames, held


def answer(env, held):
    """The SoC answers held reads in the order they arrived."""
    soc = env.soc
    sent = []
    for _, port, tlp, fields in held:
        cpl = soc.model.handle(tlp, port)
        env.board.soc_answers(port, cpl)
        soc.send_completion(cpl, port, fields)
        sent.append(cpl)
    return sent


async def outstanding(env, limit_us=20):
    """OUTSTANDING through a register read, or None without an answer."""
    task = cocotb.start_soon(env.soc.read(OUTSTANDING))
    start = get_sim_time('ns')
    while not task.done():
        if get_sim_time('ns') - start > limit_us * 1000:
            task.cancel()
            return None
        await Timer(200, unit='ns')
    return task.result() & 0x3FF


async def full_tracker(env):
    frames, held = await hold_reads(env, ENTRIES)
    entries = await outstanding(env)
    env.log.info("%d host reads held at the SoC, OUTSTANDING %s", len(held), entries)
    assert entries == ENTRIES, f'OUTSTANDING reads {entries} with {ENTRIES} reads held'
    return frames, held


async def settled_outstanding(env, limit_us=10):
    """OUTSTANDING once it reads 0, or its last value after ``limit_us``."""
    start = get_sim_time('ns')
    entries = await outstanding(env)
    while entries != 0 and get_sim_time('ns') - start < limit_us * 1000:
        await Timer(1, unit='us')
        entries = await outstanding(env)
    return entries


def ns_after(ps, start_ns):
    return None if ps is None else round(ps / 1000 - start_ns, 1)


@cocotb.test()
async def np_wait_down(dut):
    """Every tracker entry is taken by a host read that the SoC holds, and one
    more host read waits for an entry. Four host writes to port 1 and the
    completion of port 1's read of host memory must still reach the SoC."""
    env = await two_port_env(dut)
    host, soc = env.host, env.soc
    stamps = Stamps(host.link, soc.link)
    _, held = await full_tracker(env)
    soc.answer = True

    waiting, _ = host_read(env, PORT_WINDOW[0][0] + 0x800, ENTRIES)
    await Timer(2, unit='us')

    rid = env.model.requester_id(1)
    env.soc_send(Tlp.mrd(HOST_MEMORY, 1, rid, 0x21), 1)
    names, keys = [], []
    for n in range(4):
        tlp = Tlp.mwr(PORT_WINDOW[1][0] + 0x100 + 4 * n, [0x0D550000 | n], host.requester_id)
        env.host_send(tlp)
        names.append(f'MWr {n} to port 1')
        keys.append(key(tlp.to_dwords()))
    keys.append(await stamps.completion(rid, 0x21))
    names.append('CplD to port 1')

    start = get_sim_time('ns')
    while get_sim_time('ns') - start < DOWN_WATCH_NS and \
            not all(k in stamps.arrived for k in keys):
        await Timer(200, unit='ns')
    latencies = [stamps.latency_ns(k) for k in keys]

    # the held reads answered, after which the waiting read takes a freed entry
    released = get_sim_time('ns')
    answer(env, held)
    await env.settle()
    env.board.finish()
    completed = read_completions(env)
    reached = [(when, port) for when, port, tlp, _ in soc.arrivals if tlp == waiting]
    entries = await settled_outstanding(env)

    figures = {
        'core_mhz': CORE_MHZ, 'bound_ns': PASS_BOUND_NS,
        'latency_ns': list(zip(names, latencies)),
        'after_answers_began_ns': list(zip(names, [ns_after(stamps.arrived[k][-1], released)
                                                   for k in keys])),
        'waiting_read_at_soc_after_answers_ns': round(reached[0][0] - released, 1)
        if reached else None,
        'read_completions': len(completed), 'outstanding_at_end': entries,
        'sim_us': round(get_sim_time('ns') / 1000, 1)}
    env.log.info("NP read waiting for a tracker entry, downstream: %s", figures)
    record('np_wait_down', figures)

    late = [(name, ns) for name, ns in zip(names, latencies) if ns is None or ns > PASS_BOUND_NS]
    assert not late, \
        f'{len(late)} of {len(names)} TLPs behind a read that waits for a tracker entry not at ' \
        f'the SoC pins within {PASS_BOUND_NS} ns (None: not there after ' \
        f'{DOWN_WATCH_NS // 1000} us): {late}'
    assert [port for _, port in reached] == [0], f'the waiting read reached the SoC as {reached}'
    assert len(completed) == ENTRIES + 1, \
        f'{len(completed)} of {ENTRIES + 1} host reads completed'
    assert entries == 0, f'OUTSTANDING reads {entries} once every read has completed'


@cocotb.test()
async def np_wait_up(dut):
    """Every tracker entry is taken by a host read that the SoC holds. Port 0
    sends a peer-to-peer read to port 1, which waits for an entry, and then
    the completions of the held reads. The completions must pass the read and
    reach the host, and the read must then take a freed entry."""
    env = await two_port_env(dut)
    host, soc = env.host, env.soc
    stamps = Stamps(soc.link, host.link)
    _, held = await full_tracker(env)
    soc.answer = True

    rid = env.model.requester_id(0)
    peer = Tlp.mrd(PORT_WINDOW[1][0] + 0x40, 1, rid, 0x31)
    decision, _ = env.soc_send(peer, 0)
    assert decision.action == 'peer' and decision.port == 1, f'peer read: {decision}'
    sent = answer(env, held)
    keys = [key(cpl.to_dwords()) for cpl in sent]
    first_ns = get_sim_time('ns')

    while get_sim_time('ns') - first_ns < UP_WATCH_NS and \
            not all(k in stamps.arrived for k in keys):
        await Timer(500, unit='ns')
    latencies = [stamps.latency_ns(k) for k in keys]
    arrived = [ns for ns in latencies if ns is not None]
    reached = [(when, port) for when, port, tlp, _ in soc.arrivals if tlp == peer]
    entries = await outstanding(env)
    queued = sum(1 for frame in soc.link.pending if frame.kind == 'tlp')
    head = next((frame for frame in soc.link.pending if frame.kind == 'tlp'), None)

    figures = {
        'core_mhz': CORE_MHZ, 'bound_ns': PASS_BOUND_NS, 'watch_us': UP_WATCH_NS // 1000,
        'completions_at_host': len(arrived),
        'first_latency_ns': latencies[0], 'worst_latency_ns': max(arrived, default=None),
        'last_at_host_after_first_sent_ns': ns_after(max((stamps.arrived[k][-1] for k in keys
                                                          if k in stamps.arrived), default=None),
                                                     first_ns),
        'peer_read_at_port_1_after_first_sent_ns': round(reached[0][0] - first_ns, 1)
        if reached else None,
        'outstanding': entries, 'tlps_waiting_at_soc': queued,
        'soc_head_without_credit': head is not None and not soc.link.credits_ok(head),
        'sim_us': round(get_sim_time('ns') / 1000, 1)}
    env.log.info("NP read waiting for a tracker entry, upstream: %s", figures)
    record('np_wait_up', figures)

    assert latencies[0] is not None and latencies[0] <= PASS_BOUND_NS, \
        f'the first completion behind a peer read that waits for a tracker entry did not ' \
        f'reach the host pins within {PASS_BOUND_NS} ns: {figures}'
    assert len(arrived) == ENTRIES, \
        f'{len(arrived)} of {ENTRIES} completions at the host pins after ' \
        f'{UP_WATCH_NS // 1000} us: {figures}'
    assert entries is not None and entries <= 1, \
        f'OUTSTANDING reads {entries} with the completions of the held reads at the host'
    assert [port for _, port in reached] == [1], f'the peer read reached the SoC as {reached}'

    await env.settle()
    env.board.finish()
    back = soc.completions.get((rid, 0x31), [])
    assert [port for port, _, _ in back] == [0], \
        f'completion of the peer read at ports {[port for port, _, _ in back]}'


@cocotb.test()
async def peer_read_entry(dut):
    """Host reads and then peer-to-peer reads from port 0 to port 1, each
    answered at once. Once their completions are in, every tracker entry must
    be free again."""
    env = await two_port_env(dut)
    soc = env.soc
    soc.answer = True
    for n in range(PEER_READS):
        host_read(env, PORT_WINDOW[0][0] + 4 * n, n)
    await env.settle()
    after_host = await settled_outstanding(env)

    rid = env.model.requester_id(0)
    for n in range(PEER_READS):
        decision, _ = env.soc_send(Tlp.mrd(PORT_WINDOW[1][0] + 4 * n, 1, rid, n), 0)
        assert decision.action == 'peer' and decision.port == 1, f'peer read: {decision}'
    await env.settle()
    env.board.finish()
    ports = [[port for port, _, _ in soc.completions.get((rid, n), [])] for n in range(PEER_READS)]
    assert ports == [[0]] * PEER_READS, f'peer read completions at ports {ports}'
    after_peer = await settled_outstanding(env)

    figures = {'core_mhz': CORE_MHZ, 'reads': PEER_READS, 'outstanding_after_host_reads':
               after_host, 'outstanding_after_peer_reads': after_peer}
    env.log.info("tracker entries of completed reads: %s", figures)
    record('peer_read_entry', figures)
    assert after_host == 0, f'OUTSTANDING reads {after_host} after {PEER_READS} host reads completed'
    assert after_peer == 0, \
        f'OUTSTANDING reads {after_peer} after {PEER_READS} peer-to-peer reads completed at port 0'


@cocotb.test()
async def host_read_rate(dut):
    """Host reads back to back to one port on an idle link, paced only by the
    NP credit that the router returns. The SoC holds them, so nothing flows
    toward the host until the end."""
    env = await two_port_env(dut)
    host, soc = env.host, env.soc
    init = next(((hdr, data) for _, cls, hdr, data in host.link.fc_log if cls == CLASS_NP), None)
    assert init is not None, 'no NP flow control update reached the host'
    assert host.link.consumed[CLASS_NP] == [0, 0], 'the host sent an NP request before the test'

    frames, held = await hold_reads(env, RATE_READS)
    first, last = RATE_WINDOW
    spacing = (frames[last].first_bit_ps - frames[first].first_bit_ps) / 1000 / (last - first)
    rate = 1000 / spacing
    loop_ns = init[0] * spacing
    updates = sum(1 for ns, cls, _, _ in host.link.fc_log if cls == CLASS_NP and
                  frames[first].first_bit_ps <= ns * 1000 <= frames[last].first_bit_ps)

    figures = {'core_mhz': CORE_MHZ, 'reads': RATE_READS, 'window': list(RATE_WINDOW),
               'np_header_credits': init[0], 'np_data_credits': init[1],
               'spacing_ns': round(spacing, 2), 'rate_m_per_s': round(rate, 2),
               'floor_m_per_s': RATE_FLOOR, 'np_updates_in_window': updates,
               'credit_loop_ns': round(loop_ns, 1),
               'headers_for_floor': math.ceil(loop_ns * RATE_FLOOR / 1000)}
    env.log.info("host read rate: %s", figures)
    record('host_read_rate', figures)

    answer(env, held)
    await env.settle()
    env.board.finish()
    assert len(read_completions(env)) == RATE_READS, 'a held read never completed'
    assert rate >= RATE_FLOOR, \
        f'host reads every {spacing:.1f} ns ({rate:.2f} M/s) at {CORE_MHZ} MHz with ' \
        f'{init[0]} NP headers advertised, against {RATE_FLOOR} M/s: {figures}'
