"""SoC link loss with TLPs in the downstream receiving FIFO, local frames under
a steady host stream, and host Cpl credit shared with local completions."""

import os

import cocotb
from cocotb.triggers import RisingEdge, Timer
from cocotb.utils import get_sim_time

from linkmodel.frames import CLASS_CPL, CLASS_NP
from linkmodel.traffic import placed_bars
from review_tests import NP_POOL_CELLS, watch_cpl_credit
from reset_tests import (COUNT_LOCAL_UR, COUNT_TRACKER_UR, LINK_DOWN_NS, led, wait_all,
                         wait_session)
from top_tests import mixed_traffic, ready
from vswref.tlp import CPL_SC, CPL_UR, Tlp

CORE_MHZ = int(os.environ.get('CORE_MHZ', '90'))
UR_BOUND_NS = 500.0
# NP requests wait in a lane of their own in the receiving FIFO, and once it
# is full the route engine parks the host's NP window
NP_LANE_SLOTS = 16
HOST_NP_WINDOW = 10
# the hold on local frames lapses after this many core cycles
HOLD_LIMIT = 48


async def declare_soc_down(env, just_before=None):
    """Stop the SoC's forwarded clock and wait for the router to declare its
    link down (LED 2). ``just_before`` is started 20 us ahead of the
    declaration. Returns the time of the declaration in ps."""
    lost_at = get_sim_time('ns')
    env.soc.phy.stop_clock()
    await Timer(LINK_DOWN_NS - 20_000, unit='ns')
    if just_before is not None:
        cocotb.start_soon(just_before)
    while not led(env.dut, 2):
        await Timer(20, unit='ns')
        assert get_sim_time('ns') - lost_at < LINK_DOWN_NS + 100_000, 'SoC link never declared down'
    return get_sim_time('ps')


async def soc_back(env):
    """Restart the SoC link and wait for its new session."""
    sessions = env.soc.link.sessions
    env.soc.phy.start_clock(retrain=True)
    await wait_session(env.soc, sessions)
    return get_sim_time('ps')


def restore_checks(env):
    env.host.on_completion = env.board.host_completion
    env.soc.on_arrival = lambda port, tlp, fields, now: env.board.soc_receives(port, tlp, fields)
    env.soc.on_answer = env.board.soc_answers


def inbox_count(dut):
    """Headers waiting in the downstream receiving FIFO of host TLPs."""
    fifo = dut.dut.down_queue_in_a
    return sum(int(lane.stored.value) + int(lane.head_valid.value)
               for lane in (fifo.pc_headers, fifo.np_headers))


@cocotb.test()
async def inbox_flush(dut):
    """Reads to one port fill its NP pool in the downstream queue, the
    receiving FIFO in front of it and the route engine's park while the port
    withholds NP credit. The
    SoC link is then declared down. Every read that the SoC had not taken
    must get exactly one counted UR, and none may reach the SoC once its link
    has retrained."""
    env = await ready(dut, 6, scan=False)
    host, soc = env.host, env.soc
    by_port = {}
    for f, bar in placed_bars(env.enumeration):
        by_port.setdefault(f.port, (f, bar))
    target_f, target_bar = by_port[sorted(by_port)[-1]]
    target = target_f.port
    before = [await soc.read(a) for a in (COUNT_LOCAL_UR, COUNT_TRACKER_UR)]

    host.on_completion = None
    soc.on_arrival = None
    soc.on_answer = None
    soc.withhold.add((target, CLASS_NP))
    reads = []
    for n in range(NP_POOL_CELLS + NP_LANE_SLOTS + HOST_NP_WINDOW + 12):
        reads.append(host.send(Tlp.mrd(target_bar.address + 4 * (n % 64), 1, host.requester_id,
                                       host.next_tag())))
    await Timer(15, unit='us')
    waiting = inbox_count(dut)
    parked = int(dut.dut.route.down.parked.value)
    dut._log.info("before the loss: %d reads sent, %d at the SoC, %d headers in the receiving "
                  "FIFO, %d parked", len(reads), sum(1 for a in soc.arrivals if a[1] == target),
                  waiting, parked)
    assert waiting == NP_LANE_SLOTS, \
        f'{waiting} headers in the receiving FIFO, not {NP_LANE_SLOTS}'
    assert parked == HOST_NP_WINDOW, f'{parked} reads parked, not {HOST_NP_WINDOW}'

    # the reads that the port's last NP window let through are answered
    soc.answer = False
    answered = [r for r in reads if any(tlp == r.tlp for (_, _, tlp, _) in soc.arrivals)]
    held = [r for r in reads if r not in answered]
    declared = await declare_soc_down(env)
    await wait_all(reads, 300)
    bad = [(r.tlp.tag, [c.status for c in r.completions]) for r in held
           if len(r.completions) != 1 or r.completions[0].status != CPL_UR]
    assert not bad, f'{len(bad)} reads without exactly one UR, first {bad[:4]}'
    assert all(len(r.completions) == 1 and r.completions[0].status == CPL_SC for r in answered)
    last_ur_us = (max(r.end_ps for r in held) - declared) / 1e6

    soc.answer = True
    retrained = await soc_back(env)
    soc.release(target, CLASS_NP)
    await Timer(20, unit='us')
    after = [await soc.read(a) for a in (COUNT_LOCAL_UR, COUNT_TRACKER_UR)]
    local_ur, tracker_ur = [(a - b) & 0xFFFFFFFF for a, b in zip(after, before)]
    late = [tlp for (now, port, tlp, _) in soc.arrivals
            if now * 1000 >= declared and any(tlp == r.tlp for r in held)]
    dut._log.info("inbox flush: %d reads answered before the loss, %d URs (%d local, %d tracker), "
                  "last %.1f us after the declaration, link back %.1f us after it, %d reads "
                  "reached the SoC after the loss", len(answered),
                  local_ur + tracker_ur, local_ur, tracker_ur, last_ur_us,
                  (retrained - declared) / 1e6, len(late))
    assert not late, f'{len(late)} reads reached the SoC after its link was declared down'
    assert local_ur + tracker_ur == len(held), \
        f'{len(held)} reads held, {local_ur} local and {tracker_ur} tracker URs counted'

    restore_checks(env)
    await mixed_traffic(env, 30)
    env.board.finish()


async def stream(env, log):
    """Posted writes and reads to SoC BARs in turn, 100 ns apart, with a
    bridge configuration read in every tenth slot, until ``log['stop']``."""
    host = env.host
    bars = [(f, b) for f, b in placed_bars(env.enumeration) if not b.is64] or \
        placed_bars(env.enumeration)
    bridge = env.enumeration.bridges[0]
    n = 0
    while not log['stop']:
        f, bar = bars[n % len(bars)]
        if n % 10 == 9:
            if host.free_tags:
                record = host.send(Tlp.cfgrd(bridge.bus != 0, bridge.bus, bridge.dev, bridge.fn,
                                             0x00, host.requester_id, host.next_tag()))
                log['config'].append((record, host.last_frame))
        elif n % 2:
            if host.free_tags:
                record = host.send(Tlp.mrd(bar.address + 4 * (n % 64), 1, host.requester_id,
                                           host.next_tag()))
                log['reads'].append((record, host.last_frame))
        else:
            host.send(Tlp.mwr(bar.address + 4 * (n % 64), [0x5EED0000 | n], host.requester_id))
        n += 1
        await Timer(100, unit='ns')


def pin_ns(record, frame):
    return (record.end_ps - frame.first_bit_ps) / 1000.0


@cocotb.test()
async def quiet_stream_bound(dut):
    """Reads outstanding at the SoC are flushed while the host keeps up a
    steady stream of posted writes, reads and bridge configuration reads
    through the whole outage. The flush URs and the configuration
    completions must not wait for the stream to end, and each new read's UR
    stays within 500 ns of the read at the host pins."""
    env = await ready(dut, 6, scan=False)
    host, soc = env.host, env.soc
    host.on_completion = None
    soc.on_arrival = None
    soc.answer = False
    bars = [b for f, b in placed_bars(env.enumeration) if not b.is64]
    held = [host.send(Tlp.mrd(bars[n % len(bars)].address + 0x100 + 4 * n, 1, host.requester_id,
                              host.next_tag())) for n in range(32)]
    await Timer(10, unit='us')

    # the stream starts before the declaration and runs well past the flush
    log = {'config': [], 'reads': [], 'stop': False}
    declared = await declare_soc_down(env, stream(env, log))
    await wait_all(held, 200)
    flush_us = [(r.end_ps - declared) / 1e6 for r in held]
    await Timer(60, unit='us')
    log['stop'] = True
    stream_end = get_sim_time('ps')
    await wait_all([r for r, _ in log['config'] + log['reads']], 100)

    after = [(r, f) for r, f in log['config'] if f.first_bit_ps > declared]
    config_ns = [pin_ns(r, f) for r, f in after]
    reads = [(r, f) for r, f in log['reads'] if f.first_bit_ps > declared]
    read_ns = [pin_ns(r, f) for r, f in reads]
    for r, _ in after:
        assert r.completions[-1].status == CPL_SC, f'configuration read status {r.completions[-1].status}'
    for r, _ in reads:
        assert len(r.completions) == 1 and r.completions[0].status == CPL_UR, \
            f'read tag {r.tlp.tag}: completions {r.completions}'
    figures = {'flush_urs': len(held), 'last_flush_ur_us': round(max(flush_us), 2),
               'first_flush_ur_us': round(min(flush_us), 2),
               'stream_after_declaration_us': round((stream_end - declared) / 1e6, 1),
               'config_reads': len(config_ns), 'config_worst_ns': round(max(config_ns), 1),
               'config_best_ns': round(min(config_ns), 1),
               'reads': len(read_ns), 'read_ur_worst_ns': round(max(read_ns), 1)}
    dut._log.info("local frames under a host stream at %d MHz: %s", CORE_MHZ, figures)

    # The hold may add HOLD_LIMIT cycles to a frame's wait. On top of that a
    # configuration completion waits for an idle host TX, at most a few frames
    # here, and the flush URs share the idle slots with the stream's URs.
    config_bound = 1000.0 + HOLD_LIMIT * 1000.0 / CORE_MHZ
    assert max(config_ns) <= config_bound, \
        f'configuration completion after {max(config_ns):.1f} ns, bound {config_bound:.1f} ns'
    assert max(flush_us) <= 20.0, f'last flush UR {max(flush_us):.1f} us after the declaration'
    assert max(read_ns) <= UR_BOUND_NS, f'UR after {max(read_ns):.1f} ns'

    soc.answer = True
    await soc_back(env)
    await Timer(3, unit='us')
    restore_checks(env)
    await mixed_traffic(env, 30)
    env.board.finish()


def grant_cpl(host, headers, data):
    """Raise the host's advertised Cpl limit by exactly ``headers`` and
    ``data`` credits while the class is withheld."""
    hdr, dat = host.advertised[CLASS_CPL]
    got_hdr, got_data = host.received[CLASS_CPL]
    host.window[CLASS_CPL] = ((hdr + headers - got_hdr) % 256, (dat + data - got_data) % 4096)
    host._advertise(CLASS_CPL)


async def watch_view(dut, seen):
    """Record the lowest value of the upstream queue's Cpl header view, read
    as a signed count, in every core cycle."""
    view = dut.dut.host_cpl_hdr_left
    clock = dut.dut.core_clk
    while True:
        await RisingEdge(clock)
        value = int(view.value)
        value = value - 256 if value >= 128 else value
        seen['min'] = min(seen['min'], value)
        if value < 0:
            seen['negative_cycles'] += 1


@cocotb.test()
async def cpl_credit_last(dut):
    """The host stops refreshing a 16-header Cpl window while configuration
    reads (local completions) and reads answered by the SoC (completions
    through the upstream queue) wait. The window is then raised one header at
    a time, so both sides count on the same last credit. No completion may
    arrive beyond the host's limit, and at least one step must show the two
    taking that credit together (the router's own Cpl view at -1)."""
    env = await ready(dut, 6, scan=False)
    host = env.host
    overruns = watch_cpl_credit(host)
    window = 16
    host.window[CLASS_CPL] = (window, 1024)
    await Timer(3, unit='us')
    host.withhold.add(CLASS_CPL)
    await Timer(1, unit='us')

    # SoC reads first, so that a configuration read waiting at the dispatch
    # never holds them back, and their completions outnumber the window
    bars = [(f, b) for f, b in placed_bars(env.enumeration) if not b.is64]
    bridge = env.enumeration.bridges[0]
    records = []
    for n in range(2 * window):
        f, bar = bars[n % len(bars)]
        records.append(env.host_send(Tlp.mrd(bar.address + 4 * n, 1, host.requester_id,
                                             host.next_tag()))[1])
    await Timer(2, unit='us')
    for n in range(window):
        records.append(env.host_send(Tlp.cfgrd(bridge.bus != 0, bridge.bus, bridge.dev, bridge.fn,
                                               0x00, host.requester_id, host.next_tag()))[1])
    await Timer(15, unit='us')
    done = sum(r.done.is_set() for r in records)
    assert not overruns, f'{len(overruns)} completions beyond the host Cpl limit before the steps'
    assert done <= window, f'{done} completions in a {window}-header window'

    seen = {'min': 127, 'negative_cycles': 0}
    watcher = cocotb.start_soon(watch_view(dut, seen))
    steps = []
    for step in range(24):
        before = [r.done.is_set() for r in records]
        grant_cpl(host, 1, 16)
        await Timer(3, unit='us')
        moved = ''.join('C' if r.tlp.kind.startswith('Cfg') else 'M'
                        for r, was in zip(records, before) if r.done.is_set() and not was)
        steps.append(moved)
        dut._log.info("step %d: %s, Cpl view %d, lowest so far %d", step, moved or '-',
                      int(dut.dut.host_cpl_hdr_left.value), seen['min'])
        assert not overruns, f'step {step}: completion beyond the host Cpl limit {overruns[0]}'
    watcher.cancel()
    kinds = {}
    for r in records:
        if r.done.is_set():
            kinds[r.tlp.kind] = kinds.get(r.tlp.kind, 0) + 1
    dut._log.info("one header a step: %s completions over %d steps (%s), Cpl view lowest %d, "
                  "%d cycles below zero", sum(len(m) for m in steps), len(steps), kinds, seen['min'],
                  seen['negative_cycles'])
    assert seen['min'] < 0, 'no step had a local reservation and a queue grant on the last credit'
    assert any(k.startswith('Cfg') for k in kinds) and 'MRd' in kinds, \
        f'completions of one kind only: {kinds}'

    host.window[CLASS_CPL] = (64, 1024)
    host.release(CLASS_CPL)
    await env.settle()
    assert all(r.done.is_set() for r in records)
    assert not overruns, f'{len(overruns)} completions beyond the host Cpl limit'
    env.board.finish()
