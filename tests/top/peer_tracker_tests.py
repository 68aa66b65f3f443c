"""Tracker entries of peer-to-peer reads: a flood of them, a timeout and a
SoC link loss, on the two-port hierarchy of np_wait_tests."""

import collections

import cocotb
from cocotb.triggers import Timer
from cocotb.utils import get_sim_time

from linkdown_tests import declare_soc_down, soc_back
from linkmodel.env import TRACKER
from np_wait_tests import (PORT_WINDOW, host_read, outstanding, settled_outstanding,
                           two_port_env)
from top_tests import CORE_MHZ, record
from vswref.tlp import CPL_UR, Tlp

TIMEOUT = TRACKER + 0x000
CPLID = TRACKER + 0x008
QUARANTINED = TRACKER + 0x010
TICK_CYCLES = 4096
TICK_US = TICK_CYCLES / CORE_MHZ

FIRST_READS = 4
FLOOD_READS = 600
FLOOD_WATCH_US = 300
HOST_WATCH_US = 50
TAGS = 256

PEER_ADDRESS = PORT_WINDOW[1][0] + 0x40
PEER_TAG = 0x66
SHORT_TIMEOUT = 2
UR_CPLID = 0xBEEF
# the timeout check is coarse by one tick and one sweep of up to one tick
UR_WATCH_TICKS = SHORT_TIMEOUT + 3


def cpl_kind(tlp):
    return tlp.kind in ('Cpl', 'CplD')


def describe(tlp):
    return f'{tlp.kind} status {tlp.status} completer 0x{tlp.completer_id:04x} requester ' \
           f'0x{tlp.req_id:04x} tag 0x{tlp.tag:02x} byte count {tlp.byte_count} lower ' \
           f'address 0x{tlp.lower_addr:02x}'


def send_peer_read(env, address, tag):
    rid = env.model.requester_id(0)
    tlp = Tlp.mrd(address, 1, rid, tag)
    decision, _ = env.soc_send(tlp, 0)
    assert decision.action == 'peer' and decision.port == 1, f'peer read: {decision}'
    return tlp


def watch_soc_completions(env, checked=True):
    """Completions for port 0's requester, wherever they reach the SoC. With
    ``checked`` they go on to the scoreboard as well."""
    rid = env.model.requester_id(0)
    seen = []
    board = env.soc.on_completion

    def arrived(port, tlp, now):
        if tlp.req_id == rid:
            seen.append((now, port, tlp))
            if not checked:
                return
        board(port, tlp, now)

    env.soc.on_completion = arrived
    return seen


def watch_host_completions(env):
    """Completions for port 0's requester that reach the host. They are kept
    from the scoreboard, which would stop the test at the first."""
    rid = env.model.requester_id(0)
    seen = []
    board = env.host.on_arrival

    def arrived(tlp, now):
        if cpl_kind(tlp) and tlp.req_id == rid:
            seen.append((now, tlp))
            return
        if board is not None:
            board(tlp, now)

    env.host.on_arrival = arrived
    return seen


async def reach_port(env, tlp, port, limit_us=20):
    """Time in ns at which ``tlp`` reached the SoC at ``port``, or None."""
    start = get_sim_time('ns')
    while get_sim_time('ns') - start < limit_us * 1000:
        for now, at, arrival, _ in env.soc.arrivals:
            if at == port and arrival == tlp:
                return now
        await Timer(200, unit='ns')
    return None


async def host_read_answered(env, address, number, limit_us=HOST_WATCH_US):
    """A one-DW host read, whether it reached port 0 and whether its
    completion reached the host within ``limit_us``."""
    tlp, _ = host_read(env, address, number)
    start = get_sim_time('ns')
    forwarded = answered = False
    while get_sim_time('ns') - start < limit_us * 1000 and not answered:
        await Timer(500, unit='ns')
        forwarded = any(port == 0 and arrival == tlp for _, port, arrival, _ in env.soc.arrivals)
        answered = any(cpl_kind(cpl) and cpl.req_id == tlp.req_id and cpl.tag == tlp.tag
                       for _, cpl in env.host.arrivals)
    return forwarded, answered


def host_read_problems(forwarded, answered, when):
    if forwarded and answered:
        return []
    return [f'host read {when}: forwarded {forwarded}, completed {answered} within '
            f'{HOST_WATCH_US} us']


def idle_tracker_problems(entries, quarantined, when):
    if entries == 0 and quarantined == 0:
        return []
    return [f'OUTSTANDING {entries} and QUARANTINED {quarantined} {when}']


@cocotb.test()
async def peer_read_flood(dut):
    """Port 0 sends four peer-to-peer reads to port 1 and then 600 more, each
    answered at once by port 1. Every read must be forwarded and completed at
    port 0, ``OUTSTANDING`` must read 0 after each group, and a host read to
    port 0 must then be forwarded and completed."""
    env = await two_port_env(dut)
    soc = env.soc
    soc.answer = True
    rid = env.model.requester_id(0)
    free_tags = collections.deque(range(TAGS))
    completions = watch_soc_completions(env)
    board_completion = soc.on_completion

    def tag_back(port, tlp, now):
        board_completion(port, tlp, now)
        if tlp.req_id == rid:
            free_tags.append(tlp.tag)

    soc.on_completion = tag_back

    # first group
    for n in range(FIRST_READS):
        send_peer_read(env, PORT_WINDOW[1][0] + 4 * n, free_tags.popleft())
    await env.settle()
    first_ports = [port for _, port, _ in completions]
    after_first = await settled_outstanding(env)

    # flood, a tag reused once its completion is back
    first_arrival = len(soc.arrivals)
    first_completion = len(completions)
    start = get_sim_time('ns')
    sent = 0
    while sent < FLOOD_READS and get_sim_time('ns') - start < FLOOD_WATCH_US * 1000:
        while free_tags and sent < FLOOD_READS:
            send_peer_read(env, PORT_WINDOW[1][0] + 4 * (sent % 4096), free_tags.popleft())
            sent += 1
        await Timer(200, unit='ns')
    while len(completions) - first_completion < FLOOD_READS and \
            get_sim_time('ns') - start < FLOOD_WATCH_US * 1000:
        await Timer(1, unit='us')
    flood_us = (get_sim_time('ns') - start) / 1000
    forwarded = sum(1 for _, port, tlp, _ in soc.arrivals[first_arrival:]
                    if port == 1 and tlp.req_id == rid)
    flood_completions = completions[first_completion:]
    answered = sum(1 for _, port, _ in flood_completions if port == 0)
    after_flood = await settled_outstanding(env)

    host_forwarded, host_answered = await host_read_answered(env, PORT_WINDOW[0][0] + 0x100, 0)

    figures = {'core_mhz': CORE_MHZ, 'first_reads': FIRST_READS,
               'first_completion_ports': first_ports, 'outstanding_after_first': after_first,
               'flood_reads': FLOOD_READS, 'flood_sent': sent, 'flood_forwarded': forwarded,
               'flood_completed_at_port_0': answered,
               'flood_completed_elsewhere': len(flood_completions) - answered,
               'flood_us': round(flood_us, 1), 'outstanding_after_flood': after_flood,
               'host_read_forwarded': host_forwarded, 'host_read_completed': host_answered,
               'sim_us': round(get_sim_time('ns') / 1000, 1)}
    env.log.info("flood of peer-to-peer reads: %s", figures)
    record('peer_read_flood', figures)

    problems = []
    if first_ports != [0] * FIRST_READS:
        problems.append(f'first peer read completions at ports {first_ports}')
    if after_first != 0:
        problems.append(f'OUTSTANDING reads {after_first} after {FIRST_READS} peer-to-peer reads '
                        f'completed')
    if forwarded != FLOOD_READS or answered != FLOOD_READS:
        problems.append(f'{forwarded} of {FLOOD_READS} peer-to-peer reads forwarded to port 1 '
                        f'and {answered} completed at port 0 within {FLOOD_WATCH_US} us')
    if after_flood != 0:
        problems.append(f'OUTSTANDING reads {after_flood} after {FLOOD_READS} more peer-to-peer '
                        f'reads')
    problems += host_read_problems(host_forwarded, host_answered, 'after the flood')
    assert not problems, f'failed checks: {problems}'

    await env.settle()
    env.board.finish()


@cocotb.test()
async def peer_read_timeout(dut):
    """A peer-to-peer read from port 0 that port 1 never answers times out
    with ``TIMEOUT`` at 2 ticks. Its UR must reach port 0 with the completer
    ID from ``CPLID``, and no completion may reach the host."""
    env = await two_port_env(dut)
    soc, host = env.soc, env.host
    await soc.write(TIMEOUT, SHORT_TIMEOUT)
    await soc.write(CPLID, UR_CPLID)
    at_soc = watch_soc_completions(env, checked=False)
    host.on_arrival = None

    rid = env.model.requester_id(0)
    read = send_peer_read(env, PEER_ADDRESS, PEER_TAG)
    taken = await reach_port(env, read, 1)
    assert taken is not None, 'the peer read did not reach port 1'
    expected = Tlp.cpl(UR_CPLID, rid, PEER_TAG, CPL_UR, read.total_bytes(), read.addr)

    def host_completions():
        return [tlp for _, tlp in host.arrivals if cpl_kind(tlp)] + list(host.unexpected)

    deadline = taken + UR_WATCH_TICKS * TICK_US * 1000
    while get_sim_time('ns') < deadline and not at_soc and not host_completions():
        await Timer(1, unit='us')
    await Timer(20, unit='us')
    entries = await outstanding(env)
    quarantined = (await soc.read(QUARANTINED)) & 0x3FF
    first_ur = min([now for now, _, _ in at_soc] +
                   [now for now, tlp in host.arrivals if cpl_kind(tlp)], default=None)
    at_host = host_completions()

    figures = {'core_mhz': CORE_MHZ, 'timeout_ticks': SHORT_TIMEOUT, 'tick_us': round(TICK_US, 2),
               'watch_us': round((deadline - taken) / 1000, 1),
               'completions_at_soc': [(port, describe(tlp)) for _, port, tlp in at_soc],
               'completions_at_host': [describe(tlp) for tlp in at_host],
               'first_completion_after_read_us': None if first_ur is None
               else round((first_ur - taken) / 1000, 1),
               'outstanding': entries, 'quarantined': quarantined,
               'sim_us': round(get_sim_time('ns') / 1000, 1)}
    env.log.info("timeout of a peer-to-peer read: %s", figures)
    record('peer_read_timeout', figures)

    problems = []
    if at_host:
        problems.append(f'completions at the host: {figures["completions_at_host"]}')
    if [(port, tlp) for _, port, tlp in at_soc] != [(0, expected)]:
        problems.append(f'completions at the SoC {figures["completions_at_soc"]}, expected '
                        f'one at port 0: {describe(expected)}')
    assert not problems, f'failed checks: {problems}'


@cocotb.test()
async def peer_read_flush(dut):
    """A peer-to-peer read from port 0 that port 1 never answers is flushed
    when the SoC link is declared down. No completion for it may reach the
    host, and once the link is back every entry must be free and a host read
    to port 0 must complete."""
    env = await two_port_env(dut)
    soc = env.soc
    at_soc = watch_soc_completions(env, checked=False)
    at_host = watch_host_completions(env)

    read = send_peer_read(env, PEER_ADDRESS, PEER_TAG)
    taken = await reach_port(env, read, 1)
    assert taken is not None, 'the peer read did not reach port 1'
    await Timer(5, unit='us')
    before = await outstanding(env)

    declared = await declare_soc_down(env)
    await Timer(20, unit='us')
    soc.answer = True
    back = await soc_back(env)
    await Timer(10, unit='us')
    entries = await settled_outstanding(env)
    quarantined = (await soc.read(QUARANTINED)) & 0x3FF

    host_forwarded, host_answered = await host_read_answered(env, PORT_WINDOW[0][0] + 0x200, 0)
    await Timer(10, unit='us')

    figures = {'core_mhz': CORE_MHZ, 'outstanding_before_loss': before,
               'declared_after_read_us': round((declared / 1000 - taken) / 1000, 1),
               'back_after_declared_us': round((back - declared) / 1e6, 1),
               'completions_at_host_after_declared_us':
               [(round(now / 1000 - declared / 1e6, 1), describe(tlp)) for now, tlp in at_host],
               'completions_at_soc_after_declared_us':
               [(round(now / 1000 - declared / 1e6, 1), port, describe(tlp))
                for now, port, tlp in at_soc],
               'outstanding_after_restart': entries, 'quarantined_after_restart': quarantined,
               'host_read_forwarded': host_forwarded, 'host_read_completed': host_answered,
               'sim_us': round(get_sim_time('ns') / 1000, 1)}
    env.log.info("flush of a peer-to-peer read: %s", figures)
    record('peer_read_flush', figures)

    problems = []
    if at_host:
        problems.append('completions of the peer read at the host: '
                        f'{figures["completions_at_host_after_declared_us"]}')
    problems += idle_tracker_problems(entries, quarantined, 'after the link came back')
    problems += host_read_problems(host_forwarded, host_answered, 'after the restart')
    assert not problems, f'failed checks: {problems}'

    env.board.soc_cpl.pop((read.req_id, read.tag), None)
    await env.settle()
    env.board.finish()
