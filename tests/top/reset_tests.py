"""Domain resets, link loss and the link-down UR bound on vsw_top."""

import json
import os

import cocotb
from cocotb.triggers import FallingEdge, Timer
from cocotb.utils import get_sim_time

from vswref import HostEnumerator, Switch, send_through_model
from vswref.tlp import CPL_SC, CPL_UR, Tlp

from linkmodel.env import COUNTERS, HOSTLINK, ID_MAGIC, SOCLINK, TopEnv
from linkmodel.firmware import LIVE_GEN, VENDOR_ID, model_identities
from linkmodel.scoreboard import Scoreboard
from linkmodel.traffic import placed_bars
from top_tests import framing_burst, mixed_traffic, upstream_traffic

LONG = os.environ.get('VSW_LONG', '0') == '1'
SEED = int(os.environ.get('VSW_SEED', '1'))
CORE_MHZ = int(os.environ.get('CORE_MHZ', '90'))
RESULTS = os.environ.get('VSW_RESULTS', 'results')
DPS = 12 if LONG else 6

TRACE = 0x08000
TRACE_CONTROL = TRACE + 0x00C
TRACE_STATUS = TRACE + 0x010
TRACE_SESSION = TRACE + 0x014
TRACE_ACCEPTED = TRACE + 0x048
TRACE_DROPPED = TRACE + 0x04C
TRACE_DROPPED_LOST = TRACE + 0x058

COUNT_FLUSHED = COUNTERS + 0x01C
COUNT_LINK_DOWN = COUNTERS + 0x030
COUNT_LOCAL_UR = COUNTERS + 0x038
COUNT_TRACKER_UR = COUNTERS + 0x03C

# the PLL model raises LOCK once its steady-cycle count reaches this
PLL_LOCK_COUNT = 128
UNLOCK_NS = 3000
UR_BOUND_NS = 500.0
LINK_DOWN_NS = int((1 << 15) * 1000 / CORE_MHZ)


def record(name, values):
    os.makedirs(RESULTS, exist_ok=True)
    with open(os.path.join(RESULTS, f'{name}_{CORE_MHZ}.json'), 'w') as handle:
        json.dump(values, handle, indent=1, sort_keys=True)


def led(dut, bit):
    return (int(dut.led.value) >> bit) & 1


async def pll_unlock(pll, ns=UNLOCK_NS):
    """Loss of lock through the PLL model: LOCK falls and the model counts
    steady reference cycles again until it rises ``ns`` later. The outputs
    keep running, as the real part's do before lock."""
    pll.LOCK.value = 0
    pll.steady_cycles.value = PLL_LOCK_COUNT - ns // 10
    await Timer(ns + 100, unit='ns')
    assert int(pll.LOCK.value) == 1, 'PLL model did not lock again'


async def ready(dut, n_dps=DPS):
    env = TopEnv(dut, seed=SEED, n_dps=n_dps)
    await env.bring_up()
    await env.program()
    return env


async def wait_session(partner, sessions, limit_us=600):
    start = get_sim_time('ns')
    while partner.link.sessions == sessions:
        await Timer(2, unit='us')
        assert get_sim_time('ns') - start < limit_us * 1000, \
            f'{partner.phy.name} link did not come back within {limit_us} us'


async def first_access_at(env, reset_net, log):
    """Wait for a domain reset to end and send a host read from the pins at
    that moment. The read goes to a SoC BAR, so it and its completion cross
    both links and the core."""
    await FallingEdge(reset_net)
    f, bar = placed_bars(env.enumeration)[0]
    read = Tlp.mrd(bar.address, 1, env.host.requester_id, env.host.next_tag())
    log['release_us'] = round(get_sim_time('ns') / 1000, 2)
    log['decision'], log['record'] = env.host_send(read)


async def retrain_counts(env):
    counts = {}
    for name, base in (('host', HOSTLINK), ('soc', SOCLINK)):
        counts[name + '_clock'] = (await env.soc.read(base + 0x004)) & 0xFFFF
        counts[name + '_framing'] = (await env.soc.read(base + 0x008)) & 0xFFFF
        counts[name + '_training'] = (await env.soc.read(base + 0x00C)) & 0xFFFF
    return counts


async def kept_state(env):
    """What must survive a domain reset other than the core's: the live route
    map generation, the LED that says a map went live, and a bridge's own
    configuration read through the router (checked by the scoreboard)."""
    live = await env.soc.read(LIVE_GEN)
    bridge = env.enumeration.bridges[0]
    host = env.host
    await env.host_request(Tlp.cfgrd(bridge.bus != 0, bridge.bus, bridge.dev, bridge.fn, 0x18,
                                     host.requester_id, host.next_tag()))
    return live, led(env.dut, 3)


async def alone_in_traffic(env, name, action, reset_net):
    """Run host and DMA traffic, reset one domain in the middle of it, and
    send an access when the reset ends. Traffic must then settle with every
    TLP delivered once, the link must resume, and the table must be kept."""
    live_before, _ = await kept_state(env)
    host_sessions, soc_sessions = env.host.link.sessions, env.soc.link.sessions
    host_restarts, soc_restarts = env.host.link.restarts, env.soc.link.restarts
    first = {}
    watcher = cocotb.start_soon(first_access_at(env, reset_net, first))
    down = cocotb.start_soon(mixed_traffic(env, 80 if LONG else 30))
    up = cocotb.start_soon(upstream_traffic(env, 30 if LONG else 10))
    await Timer(4, unit='us')
    started = get_sim_time('ns')
    await action()
    await watcher
    await down
    await up
    await env.settle()
    assert first['record'].done.is_set(), f'{name}: the access at the reset release never completed'
    live_after, map_led = await kept_state(env)
    assert live_after == live_before and map_led == 1, \
        f'{name}: bridge table not kept (LIVE_GEN {live_before} then {live_after}, LED {map_led})'
    assert env.host.link.restarts == host_restarts and env.soc.link.restarts == soc_restarts, \
        f'{name}: a link restarted instead of resuming'
    return {'release_us': first['release_us'],
            'host_sessions': env.host.link.sessions - host_sessions,
            'soc_sessions': env.soc.link.sessions - soc_sessions,
            'outage_us': round((get_sim_time('ns') - started) / 1000, 1),
            'live_gen': live_after}


def clock_loss(partner, ns=2000):
    async def action():
        sessions = partner.link.sessions
        partner.phy.stop_clock()
        await Timer(ns, unit='ns')
        partner.phy.start_clock()
        await wait_session(partner, sessions)
    return action


def pll_loss(pll, partner):
    async def action():
        sessions = partner.link.sessions
        await pll_unlock(pll)
        await wait_session(partner, sessions)
    return action


def rebuild_model(env):
    """A fresh reference model and scoreboard for a router whose table was
    reset. Enumeration on the model gives the same addresses as before."""
    env.switch = Switch(env.topo)
    model_identities(env.switch, env.topo)
    env.enumeration = HostEnumerator(send_through_model(env.switch, env.model)).enumerate()
    env.board = Scoreboard(env.switch, env.model, env.log)
    env.host.on_completion = env.board.host_completion
    env.host.on_arrival = lambda tlp, now: env.board.host_receives(tlp)
    env.host.on_answer = env.board.host_answers
    env.soc.on_arrival = lambda port, tlp, fields, now: env.board.soc_receives(port, tlp, fields)
    env.soc.on_completion = lambda port, tlp, now: env.board.soc_receives(port, tlp, None)
    env.soc.on_answer = env.board.soc_answers


def forget_traffic(env):
    """A restarted link has lost whatever was in flight. The far ends drop
    their own queues as a real controller does on link down."""
    for partner in (env.host, env.soc):
        partner.link.pending.clear()
    env.host.pending.clear()
    env.host.free_tags.clear()
    env.host.free_tags.extend(range(256))


async def full_reset(env, name, action):
    """Board reset or core PLL loss in mid-traffic. Every domain resets, the
    links restart, the table returns to its reset state, and the first host
    read after the restart gets UR. Firmware then builds the table again and
    checked traffic runs."""
    host_restarts, soc_restarts = env.host.link.restarts, env.soc.link.restarts
    env.board.strict = False
    traffic = cocotb.start_soon(mixed_traffic(env, 200))
    await Timer(4, unit='us')
    released = {}

    async def at_release():
        await FallingEdge(env.dut.dut.core_rst_centre)
        released['us'] = round(get_sim_time('ns') / 1000, 2)
        env.host.on_completion = None
        env.soc.on_arrival = None
        env.soc.on_completion = None

    watcher = cocotb.start_soon(at_release())
    await action()
    await watcher
    traffic.cancel()
    forget_traffic(env)
    start = get_sim_time('ns')
    while env.host.link.restarts == host_restarts or env.soc.link.restarts == soc_restarts:
        await Timer(5, unit='us')
        assert get_sim_time('ns') - start < 900_000, \
            f'{name}: links did not restart (host {env.host.phy.state}, soc {env.soc.phy.state})'
    await env.wait_links()
    magic = await env.soc.read(ID_MAGIC)
    live = await env.soc.read(LIVE_GEN)
    session = await env.soc.read(TRACE_SESSION)
    map_led = led(env.dut, 3)
    assert magic == 0x56535752 and live == 0 and map_led == 0 and session == 1, \
        f'{name}: after reset MAGIC 0x{magic:08x}, LIVE_GEN {live}, LED {map_led}, trace session {session}'

    f, bar = placed_bars(env.enumeration)[0]
    host = env.host
    cpl = await host.request(Tlp.mrd(bar.address, 1, host.requester_id, host.next_tag()))
    assert cpl.status == CPL_UR, f'{name}: read with an empty table completed with status {cpl.status}'

    rebuild_model(env)
    await env.firmware.program(env.topo, env.switch)
    await mixed_traffic(env, 40)
    return {'release_us': released['us'], 'live_gen_after_reset': live,
            'trace_session': session, 'first_read_status': cpl.status}


async def sdram_reset(env):
    """Trace capture runs while the SDRAM PLL loses lock. The ring's records
    are counted as lost, TLP traffic is untouched, and the packet that the
    stop closes afterwards carries the drops in its header."""
    dut = env.dut
    await env.soc.write(TRACE_CONTROL, 1)
    env.soc.trace_bodies = []
    await mixed_traffic(env, 40)
    accepted = await env.soc.read(TRACE_ACCEPTED)
    in_reset = {}

    async def during():
        await Timer(UNLOCK_NS // 2, unit='ns')
        in_reset['status'] = await env.soc.read(TRACE_STATUS)

    async def action():
        probe = cocotb.start_soon(during())
        await pll_unlock(dut.dut.clocks.sdram_pll)
        await probe

    # the SDRAM model may see its refresh lapse only while the domain is down
    violations_before = int(dut.sdram.violations.value)
    dut.sdram_lapse_allowed.value = 1
    figures = await alone_in_traffic(env, 'sdram', action, dut.dut.sdram_rst)
    start = get_sim_time('ns')
    while await env.soc.read(TRACE_STATUS) & (1 << 3):
        assert get_sim_time('ns') - start < 400_000, 'SDRAM not initialized again after 400 us'
        await Timer(5, unit='us')
    dut.sdram_lapse_allowed.value = 0
    violations = int(dut.sdram.violations.value) - violations_before
    assert violations == 0, f'SDRAM model: {violations} violations around the SDRAM reset'
    figures['sdram_violations'] = violations
    status = await env.soc.read(TRACE_STATUS)
    lost = await env.soc.read(TRACE_DROPPED_LOST)
    assert in_reset['status'] & (1 << 3), f'trace STATUS 0x{in_reset["status"]:x} during the SDRAM reset'
    assert status & (1 << 9) and 0 < lost <= await env.soc.read(TRACE_ACCEPTED), \
        f'trace STATUS 0x{status:x}, DROPPED_LOST {lost} after {accepted} records accepted'
    figures.update({'accepted_before': accepted, 'dropped_lost': lost, 'status_after': status})
    if LONG:
        # a stop closes the slot, and after the SDRAM's own initialization its
        # packet must reach the SoC with the lost records in its dropped count
        await Timer(200, unit='us')
        await env.soc.write(TRACE_CONTROL, 0)
        start = get_sim_time('ns')
        while len(env.soc.trace_bodies) < 64:
            await Timer(20, unit='us')
            assert get_sim_time('ns') - start < 2_000_000, \
                f'{len(env.soc.trace_bodies)} of 64 trace frames after the stop'
        header = env.soc.trace_bodies[0][:16]
        dropped = await env.soc.read(TRACE_DROPPED)
        assert header[0] == 0x31525456, f'trace packet header starts 0x{header[0]:08x}'
        assert header[10] == dropped and dropped >= lost, \
            f'packet dropped count {header[10]}, DROPPED {dropped}, DROPPED_LOST {lost}'
        figures.update({'packet_dropped': header[10], 'dropped': dropped})
    env.soc.trace_bodies = None
    return figures


async def one_domain(env, name):
    dut = env.dut
    clocks = dut.dut.clocks
    cases = {
        'host_rx': lambda: alone_in_traffic(env, 'host_rx', clock_loss(env.host), dut.dut.host_rx_rst),
        'soc_rx': lambda: alone_in_traffic(env, 'soc_rx', clock_loss(env.soc), dut.dut.soc_rx_rst),
        'host_tx': lambda: alone_in_traffic(env, 'host_tx', pll_loss(clocks.tx_edge[0].tx_pll, env.host),
                                            dut.dut.host_tx_rst),
        'soc_tx': lambda: alone_in_traffic(env, 'soc_tx', pll_loss(clocks.tx_edge[1].tx_pll, env.soc),
                                           dut.dut.soc_tx_rst),
        'sdram': lambda: sdram_reset(env),
        'core': lambda: full_reset(env, 'core', lambda: pll_unlock(clocks.core_pll)),
        'board': lambda: full_reset(env, 'board', board_pulse(dut)),
    }
    before = await retrain_counts(env)
    dut._log.info("reset alone: %s", name)
    result = await cases[name]()
    after = await retrain_counts(env)
    # a reset of the whole router clears the counts
    result['retrains'] = {k: after[k] - before[k] if after[k] >= before[k] else 'cleared'
                          for k in after if after[k] != before[k]}
    dut._log.info("reset alone: %s %s", name, result)
    return result


def board_pulse(dut):
    async def action():
        dut.board_rst_n.value = 0
        await Timer(1, unit='us')
        dut.board_rst_n.value = 1
    return action


@cocotb.test()
async def resets_short(dut):
    """The CI cut on one bring-up: a transmit PLL loss on the host edge in
    mid-traffic, a framing loss on the SoC link with the lane windows read
    back, and the UR bound with the SoC link declared down behind 32
    outstanding reads and under a short flood."""
    env = await ready(dut)
    results = {'host_tx': await one_domain(env, 'host_tx')}
    results['soc_framing'] = await loss_step(env, 'soc_framing', None)
    results['ur'] = await ur_while_down(env, outstanding=32, behind=8, flood=32, come_back=False)
    env.board.finish()
    results['sim_us'] = get_sim_time('ns') / 1000
    dut._log.info("short resets: %s", results)
    record('resets_short', results)
    assert results['ur']['worst_ns'] <= UR_BOUND_NS, f"UR after {results['ur']['worst_ns']} ns"


@cocotb.test()
async def resets_all(dut):
    """Every domain's reset alone in mid-traffic, then the core PLL and the
    board reset, which reset everything."""
    env = await ready(dut)
    results = {}
    for name in ('host_rx', 'soc_rx', 'host_tx', 'soc_tx', 'sdram', 'core', 'board'):
        results[name] = await one_domain(env, name)
    env.board.finish()
    results['sim_us'] = get_sim_time('ns') / 1000
    record('resets_all', results)


# ----------------------------------------------------------------------
# link loss, drift and retraining

async def windows(env):
    """Every lane's window centre and width from the registers, checked
    against the board skews at the far end's present bit time."""
    return [(hex(b), lane, c, w) for b, lane, c, w, _, _ in await env.check_windows()]


async def bad_frames(env, partner):
    """Every frame from one far end corrupted for 9 us while it sends posted
    writes 300 ns apart. The router hunts for an idle word after each bad
    frame, so the writes are spaced for each to be judged on its own, and 8
    bad frames in 4,096 words declare framing lost."""
    burst = cocotb.start_soon(framing_burst(env, partner, burst_ns=9000))
    f, bar = placed_bars(env.enumeration)[0]
    rid = env.model.requester_id(f.port, f.fn)
    for n in range(30):
        if partner is env.host:
            env.host_send(Tlp.mwr(bar.address + 64 * (n % 16), [n, n + 1], env.host.requester_id))
        else:
            env.soc_send(Tlp.mwr(0x1000_0000 + 64 * n, [n, n + 1], rid), f.port)
        await Timer(300, unit='ns')
    return await burst


async def loss_step(env, name, ppm):
    """One loss in mid-traffic: ``host_clock``, ``soc_framing`` and so on, or
    with ``ppm`` both far-end oscillators moved first and both links hit."""
    before = await retrain_counts(env)
    restarts = (env.host.link.restarts, env.soc.link.restarts)
    if ppm is not None:
        env.host.phy.set_ppm(ppm[0])
        env.soc.phy.set_ppm(ppm[1])
        await mixed_traffic(env, 20)
    link, kind = name.split('_')
    partners = (env.host, env.soc) if link == 'drift' else (getattr(env, link),)
    traffic = cocotb.start_soon(mixed_traffic(env, 60 if LONG else 30))
    dma = cocotb.start_soon(upstream_traffic(env, 20 if LONG else 10))
    await Timer(3, unit='us')
    for partner in partners:
        if kind == 'clock':
            await clock_loss(partner)()
        else:
            assert await bad_frames(env, partner), f'{name}: no retrain after a burst of bad frames'
    await traffic
    await dma
    await env.settle()
    after = await retrain_counts(env)
    delta = {k: (after[k] - before[k]) & 0xFFFF for k in after if after[k] != before[k]}
    for partner in partners:
        assert delta.get(f'{partner.phy.name}_{kind}', 0) >= 1, f'{name}: retrain counts {delta}'
    assert (env.host.link.restarts, env.soc.link.restarts) == restarts, \
        f'{name}: a link restarted instead of resuming'
    result = {'retrains': delta, 'windows': await windows(env), 'ppm': ppm}
    env.log.info("link loss %s: %s", name, result)
    return result


@cocotb.test()
async def link_loss(dut):
    """Clock loss and framing loss on each link, and far-end oscillators a few
    hundred ppm off both ways. Each link retrains by itself, resumes with
    nothing lost, and reports lane windows that match the skews."""
    env = await ready(dut)
    results = {'windows_at_bring_up': await windows(env)}
    steps = [('host_clock', None), ('soc_clock', None), ('host_framing', None), ('soc_framing', None),
             ('drift_clock', (350, -350)), ('drift_framing', (-350, 350)), ('drift_clock', (-300, 300))]
    for n, (name, ppm) in enumerate(steps):
        results[f'{n}_{name}'] = await loss_step(env, name, ppm)
    env.board.finish()
    results['sim_us'] = get_sim_time('ns') / 1000
    record('link_loss', results)


# ----------------------------------------------------------------------
# link-down UR bound

def soc_reads(env, count, length=1):
    bars = [(f, b) for f, b in placed_bars(env.enumeration) if not b.is64] or \
        placed_bars(env.enumeration)
    return [Tlp.mrd(bars[n % len(bars)][1].address + 4 * (n % 256), length, env.host.requester_id,
                    env.host.next_tag()) for n in range(count)]


def ur_ns(record, frame):
    return (record.end_ps - frame.first_bit_ps) / 1000.0


async def wait_all(records, limit_us):
    start = get_sim_time('ns')
    while not all(r.done.is_set() for r in records):
        await Timer(1, unit='us')
        assert get_sim_time('ns') - start < limit_us * 1000, \
            f'{sum(not r.done.is_set() for r in records)} of {len(records)} reads without a completion'


def summary(values):
    return {'count': len(values), 'min_ns': round(min(values), 1), 'max_ns': round(max(values), 1)}


async def ur_while_down(env, outstanding, behind, flood, come_back=True):
    """Reads outstanding at the SoC when its link is lost, reads sent right as
    the link is declared down (behind the flush of those entries), and a
    flood of minimum-size reads while it stays down. Every read gets a
    counted UR, each later one within 500 ns of its first bit at the host
    pins, and the bridge table survives. With ``come_back`` the SoC link
    returns and checked traffic runs again."""
    dut = env.dut
    host, soc = env.host, env.soc
    counters = [COUNT_FLUSHED, COUNT_LINK_DOWN, COUNT_LOCAL_UR, COUNT_TRACKER_UR]
    before = [await soc.read(a) for a in counters]
    live_before = await soc.read(LIVE_GEN)

    # The SoC takes the reads and never answers. The scoreboard stands aside,
    # because every one of them ends in UR.
    host.on_completion = None
    soc.on_arrival = None
    soc.answer = False
    arrived = len(soc.arrivals)
    held = [host.send(tlp) for tlp in soc_reads(env, outstanding)]
    start = get_sim_time('ns')
    while len(soc.arrivals) - arrived < outstanding:
        await Timer(2, unit='us')
        assert get_sim_time('ns') - start < 400_000, \
            f'{len(soc.arrivals) - arrived} of {outstanding} reads reached the SoC'

    soc.phy.stop_clock()
    lost_at = get_sim_time('ns')
    await Timer(LINK_DOWN_NS - 20_000, unit='ns')
    while not led(dut, 2):
        await Timer(20, unit='ns')
        assert get_sim_time('ns') - lost_at < LINK_DOWN_NS + 100_000, 'SoC link never declared down'
    declared = get_sim_time('ps')

    # With all 256 tags held, each later read goes out as soon as a flushed
    # entry's UR frees a tag, so it lands among the URs still draining.
    late = []
    for n in range(behind):
        while not host.free_tags:
            await Timer(10, unit='ns')
        late.append((host.send(soc_reads(env, 1)[0]), host.last_frame))
    await wait_all(held + [r for r, _ in late], 200)
    for r in held + [r for r, _ in late]:
        assert len(r.completions) == 1 and r.completions[0].status == CPL_UR, \
            f'read tag {r.tlp.tag}: completions {r.completions}'
    flushed_after = [(r.end_ps - declared) / 1000.0 for r in held]
    behind_ns = [ur_ns(r, f) for r, f in late]

    # minimum-size reads back to back, as fast as the router's NP credit allows
    sent = []
    for chunk in range(0, flood, 128):
        batch = [(host.send(tlp), host.last_frame) for tlp in soc_reads(env, min(128, flood - chunk))]
        await wait_all([r for r, _ in batch], 200)
        sent += batch
    for r, _ in sent:
        assert len(r.completions) == 1 and r.completions[0].status == CPL_UR, \
            f'flood read tag {r.tlp.tag}: completions {r.completions}'
    flood_ns = [ur_ns(r, f) for r, f in sent]
    spacing = [(b.first_bit_ps - a.first_bit_ps) / 1000.0 for (_, a), (_, b) in zip(sent, sent[1:])]

    # the table still answers through the router while the SoC is away
    bridge = env.enumeration.bridges[0]
    cpl = await host.request(Tlp.cfgrd(bridge.bus != 0, bridge.bus, bridge.dev, bridge.fn, 0x00,
                                       host.requester_id, host.next_tag()))
    assert cpl.status == CPL_SC and cpl.data[0] & 0xFFFF == VENDOR_ID and led(dut, 3), \
        f'bridge read while the SoC link is down: {cpl}'
    figures = {'outstanding_at_loss': outstanding,
               'flushed_ur_after_declaration': summary(flushed_after),
               'behind_flush': summary(behind_ns), 'flood': summary(flood_ns),
               'flood_spacing_ns': summary(spacing),
               'worst_ns': round(max(behind_ns + flood_ns), 1)}
    env.log.info("UR with the SoC link down: %s", figures)
    if not come_back:
        return figures

    # the SoC comes back: the link restarts, the counters are read through it
    # and traffic is checked again
    soc.answer = True
    sessions = soc.link.sessions
    soc.phy.start_clock(retrain=True)
    await wait_session(soc, sessions)
    await Timer(3, unit='us')
    after = [await soc.read(a) for a in counters]
    live_after = await soc.read(LIVE_GEN)
    delta = dict(zip(('flushed', 'link_down', 'local_ur', 'tracker_ur'),
                     [(a - b) & 0xFFFFFFFF for a, b in zip(after, before)]))
    urs = outstanding + behind + flood
    assert delta['local_ur'] + delta['tracker_ur'] == urs and delta['link_down'] == 1, \
        f'{urs} URs seen at the host, counters {delta}'
    assert live_after == live_before, f'LIVE_GEN {live_before} before the loss, {live_after} after'
    host.on_completion = env.board.host_completion
    soc.on_arrival = lambda port, tlp, fields, now: env.board.soc_receives(port, tlp, fields)
    await mixed_traffic(env, 40)
    figures['counters'] = delta
    return figures


@cocotb.test()
async def ur_link_down(dut):
    """The UR bound at full size: 256 reads outstanding at the loss, 16 right
    behind the flush, a flood of 512 minimum-size reads, and the link back."""
    env = await ready(dut)
    figures = {'core_mhz': CORE_MHZ}
    figures.update(await ur_while_down(env, outstanding=256, behind=16, flood=512))
    env.board.finish()
    figures['sim_us'] = get_sim_time('ns') / 1000
    record('ur_link_down', figures)
    assert figures['worst_ns'] <= UR_BOUND_NS, f"UR after {figures['worst_ns']} ns, over 500 ns"
