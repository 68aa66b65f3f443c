"""Event counters provoked at the top level and read as firmware reads them."""

import json
import os

import cocotb
from cocotb.triggers import Timer
from cocotb.utils import get_sim_time

from linkmodel.env import COUNTERS, TRACKER, TopEnv
from linkmodel.frames import CLASS_CPL, CLASS_NP, CLASS_P
from linkmodel.traffic import placed_bars
from register_tests import COUNTER_NAMES, Registers
from top_tests import SEED, mixed_traffic
from vswref.tlp import CPL_SC, CPL_UR, Tlp

CORE_MHZ = int(os.environ.get('CORE_MHZ', '90'))
RESULTS = os.environ.get('VSW_RESULTS', 'results')
LAST_STALL_PORT = COUNTERS + 0x104

T_TIMEOUT, T_CPLID, T_OUTSTANDING, T_QUARANTINED, T_QRELEASE = 0x000, 0x008, 0x00C, 0x010, 0x014
UR_CPLID = 0x0A10

# host credit windows, as the host partner grants them
HOST_WINDOW = {CLASS_P: 32, CLASS_NP: 32, CLASS_CPL: 64}
SOC_WINDOW = 8

# Cpl headers the host arbiter keeps reserved for the router's own
# completions (LOCAL_CREDIT), which SoC completions never get
LOCAL_CPL = 4
SOC_CPL_WINDOW = HOST_WINDOW[CLASS_CPL] - LOCAL_CPL


def led(dut, bit):
    return (int(dut.led.value) >> bit) & 1


class CounterBench:
    def __init__(self, dut):
        self.dut = dut
        self.log = dut._log
        self.env = None
        self.regs = None
        self.errors = []
        self.figures = {'core_mhz': CORE_MHZ}
        self.last = None

    def fail(self, text):
        self.errors.append(text)
        self.log.error("counters: %s", text)

    def check(self, condition, text):
        if not condition:
            self.fail(text)
        return condition

    async def start(self):
        env = TopEnv(self.dut, seed=SEED, n_dps=6)
        await env.bring_up()
        await env.program()
        self.env = env
        self.regs = Registers(env.soc, self.log)
        await self.regs.write(COUNTERS + 0x100, 1)
        self.last = await self.regs.counters()
        self.check(not any(self.last), f'counters after CLEAR_ALL: {self.last}')

    async def phase(self, name, want, quiet=()):
        """Read every counter, compare the change since the last read with
        ``want`` and require no change on the ``quiet`` counters."""
        now = await self.regs.counters()
        delta = [(a - b) & 0xFFFFFFFF for a, b in zip(now, self.last)]
        self.last = now
        for n, value in want.items():
            self.check(delta[n] == value, f'{name}: counter {n} ({COUNTER_NAMES[n]}) moved by '
                                          f'{delta[n]}, expected {value}')
        for n in quiet:
            self.check(delta[n] == 0, f'{name}: counter {n} ({COUNTER_NAMES[n]}) moved by '
                                      f'{delta[n]}, nothing provoked it')
        self.figures[name] = {n: v for n, v in enumerate(delta) if v}
        self.log.info("%s: counter changes %s", name, self.figures[name])
        return delta

    def soc_bars(self):
        """(function, bar) pairs on distinct ports, below 4 GB first."""
        seen = {}
        for f, bar in sorted(placed_bars(self.env.enumeration), key=lambda fb: fb[1].is64):
            seen.setdefault(f.port, (f, bar))
        return list(seen.values())

    def finish(self):
        self.figures['sim_us'] = get_sim_time('ns') / 1000
        os.makedirs(RESULTS, exist_ok=True)
        with open(os.path.join(RESULTS, f'counters_{CORE_MHZ}.json'), 'w') as handle:
            json.dump(self.figures, handle, indent=1, sort_keys=True, default=str)
        self.log.info("counter figures: %s", self.figures)
        errors = self.errors + self.regs.errors
        assert not errors, f'{len(errors)} errors, first: {errors[0]}'


# malformed TLPs

def crossing_write(address, req_id):
    """A three-DW write whose last DW lies past a 4 KB boundary. The link
    frames it by its Length, and only the parser's checks find it malformed."""
    base = (address | 0xFFF) - 7
    return Tlp.mwr(base, [0x4D41_4C00, 0x4D41_4C01, 0x4D41_4C02], req_id).to_dwords()


async def malformed(bench):
    env = bench.env
    f, bar = bench.soc_bars()[0]
    rid = env.model.requester_id(f.port, f.fn)
    for n in range(3):
        env.host.link.send_tlp(crossing_write(bar.address + 0x1000 * n, env.host.requester_id))
    for n in range(2):
        env.soc.link.send_tlp(crossing_write(0x1000_0000 + 0x1000 * n, rid), port=f.port)
    await Timer(3, unit='us')
    # traffic behind them still goes through, checked by the scoreboard
    await env.host_request(Tlp.mrd(bar.address, 1, env.host.requester_id, env.host.next_tag()))
    await bench.phase('malformed', {22: 3, 23: 2},
                      quiet=(2, 3) + tuple(range(5, 22)) + tuple(range(24, 32)))


# credit stalls

async def downstream_stall(bench, cls, port_bar):
    """The SoC holds one port's credit of a class. The writes or reads beyond
    its window wait in the downstream queue, whose head is found without
    credit once, and go when the credit comes."""
    env = bench.env
    f, bar = port_bar
    port = f.port
    env.soc.withhold.add((port, cls))
    await Timer(2, unit='us')
    arrived = len(env.soc.arrivals)
    count = SOC_WINDOW + 3
    host = env.host
    for n in range(count):
        if cls == CLASS_P:
            env.host_send(Tlp.mwr(bar.address + 4 * n, [0x5A000000 | n], host.requester_id))
        else:
            env.host_send(Tlp.mrd(bar.address + 4 * n, 1, host.requester_id, host.next_tag()))
    await Timer(6, unit='us')
    held = len(env.soc.arrivals) - arrived
    bench.check(held == SOC_WINDOW, f'port {port} class {cls}: {held} of {count} TLPs reached '
                                    f'the SoC with its credit held, expected {SOC_WINDOW}')
    env.soc.release(port, cls)
    await env.settle()
    return port


async def upstream_stall(bench, cls):
    """The host holds its credit of a class for about 10 us while four TLPs
    more than its window head its way (SoC writes or reads, or the SoC's
    completions of host reads). The stall counter counts the cycles that the
    class waited, which the gap in the host's arrivals gives."""
    env = bench.env
    host = env.host
    window = SOC_CPL_WINDOW if cls == CLASS_CPL else HOST_WINDOW[cls]
    count = window + 4
    host.withhold.add(cls)
    await Timer(2, unit='us')
    if cls == CLASS_CPL:
        seen = lambda: sum(len(r.completions) for r in records)
        stamps = []
        records = []
        original = host.on_completion

        def stamp(tlp):
            stamps.append(get_sim_time('ns'))
            if original is not None:
                original(tlp)
        host.on_completion = stamp
        f, bar = bench.soc_bars()[0]
        for n in range(count):
            _, record = env.host_send(Tlp.mrd(bar.address + 4 * (n % 64), 1,
                                              host.requester_id, host.next_tag()))
            records.append(record)
            await Timer(40, unit='ns')
    else:
        start = len(host.arrivals)
        seen = lambda: len(host.arrivals) - start
        functions = [f for f in env.enumeration.functions if f.port is not None]
        f = functions[0]
        rid = env.model.requester_id(f.port, f.fn)
        for n in range(count):
            if cls == CLASS_P:
                env.soc_send(Tlp.mwr(0x1000_0000 + 4 * n, [n], rid), f.port)
            else:
                env.soc_send(Tlp.mrd(0x1000_4000 + 4 * n, 1, rid, 0x40 + n), f.port)
    waited = 0
    while seen() < window and waited < 100:
        await Timer(1, unit='us')
        waited += 1
    await Timer(10, unit='us')
    got = seen()
    bench.check(got == window, f'class {cls}: {got} of {count} TLPs reached the host with its '
                               f'credit held, expected {window}')
    host.release(cls)
    await env.settle()
    if cls == CLASS_CPL:
        host.on_completion = original
        times = stamps
    else:
        times = [t for t, _ in host.arrivals[start:]]
    gap_ns = times[window] - times[window - 1]
    return gap_ns


async def credit_stalls(bench):
    env = bench.env
    bars = bench.soc_bars()
    quiet = (5, 6, 7, 8, 9, 10, 11, 12, 15, 22, 23) + tuple(range(24, 32))
    stall_down = (16, 17, 18)
    stall_up = (19, 20, 21)

    posted_port = await downstream_stall(bench, CLASS_P, bars[0])
    await bench.phase('stall_down_posted', {16: 1, 17: 0, 18: 0}, quiet=quiet + stall_up)
    last = await bench.regs.read(LAST_STALL_PORT)
    bench.figures['last_stall_port'] = hex(last)
    bench.check(last == (1 << 31) | posted_port,
                f'LAST_STALL_PORT 0x{last:08x}, expected port {posted_port} with bit 31')

    np_port = await downstream_stall(bench, CLASS_NP, bars[-1])
    await bench.phase('stall_down_np', {16: 0, 17: 1, 18: 0}, quiet=quiet + stall_up)
    last = await bench.regs.read(LAST_STALL_PORT)
    bench.check(last == (1 << 31) | posted_port,
                f'LAST_STALL_PORT 0x{last:08x} after an NP stall on port {np_port}, expected '
                f'port {posted_port} still')

    period_ns = 1000.0 / CORE_MHZ
    gaps = {}
    for cls, counter, name in ((CLASS_P, 19, 'P'), (CLASS_NP, 20, 'NP'), (CLASS_CPL, 21, 'Cpl')):
        gap_ns = await upstream_stall(bench, cls)
        others = [c for c in stall_up if c != counter]
        # the host's reads for the Cpl case also wait for the SoC's NP credit
        delta = await bench.phase(f'stall_up_{name}', {c: 0 for c in others},
                                  quiet=quiet + (() if cls == CLASS_CPL else stall_down))
        # the stall runs from the first TLP that found no credit to the
        # credit update; both ends of the gap cross the same transmit path
        cycles = delta[counter]
        expected = gap_ns / period_ns
        gaps[name] = {'gap_ns': round(gap_ns, 1), 'cycles': cycles,
                      'cycles_in_gap': round(expected, 1)}
        bench.check(abs(cycles - expected) <= 0.5 * 1000 / period_ns,
                    f'host {name} stall: {cycles} cycles counted, the host saw a gap of '
                    f'{gap_ns:.0f} ns ({expected:.0f} cycles)')
        bench.check(gap_ns > 9000, f'host {name} stall: gap of only {gap_ns:.0f} ns')
    bench.figures['upstream_stalls'] = gaps


# tracker: timeouts, stale completions, firmware release

def check_ur(bench, record, what):
    tlp = record.tlp
    cpls = record.completions
    if not bench.check(len(cpls) == 1, f'{what}: {len(cpls)} completions'):
        return
    cpl = cpls[0]
    bench.check(cpl.status == CPL_UR and cpl.completer_id == UR_CPLID and
                cpl.req_id == tlp.req_id and cpl.tag == tlp.tag and
                cpl.byte_count == tlp.total_bytes() and cpl.lower_addr == tlp.addr & 0x7F,
                f'{what}: UR {cpl}')


async def wait_done(records, limit_us):
    waited = 0
    while not all(r.done.is_set() for r in records) and waited < limit_us:
        await Timer(2, unit='us')
        waited += 2


async def arrivals_of(env, records, start, limit_us=50):
    """The SoC's arrival (port, tlp, fields) of each host read."""
    found = {}
    waited = 0
    while len(found) < len(records) and waited < limit_us:
        for _, port, tlp, fields in env.soc.arrivals[start:]:
            for r in records:
                if tlp == r.tlp:
                    found[r.tlp.tag] = (port, tlp, fields)
        await Timer(1, unit='us')
        waited += 1
    return [found.get(r.tlp.tag) for r in records]


async def tracker_counters(bench):
    """Reads A and B time out and get URs, C is answered. A firmware release
    of C while it is outstanding does nothing. A's late completion is stale
    and frees its entry, firmware releases B, and a second completion for C
    is stale."""
    env = bench.env
    host, soc, regs = env.host, env.soc, bench.regs
    await regs.write(TRACKER + T_TIMEOUT, 1)
    await regs.write(TRACKER + T_CPLID, UR_CPLID)
    host.on_completion = None
    soc.on_arrival = None
    soc.answer = False
    f, bar = bench.soc_bars()[0]
    start = len(soc.arrivals)
    records = [host.send(Tlp.mrd(bar.address + 0x100 + 8 * n, 2, host.requester_id,
                                 host.next_tag())) for n in range(3)]
    a, b, c = await arrivals_of(env, records, start)
    if not bench.check(a and b and c, 'the three reads did not all reach the SoC'):
        return
    index = {name: item[2]['trk_idx'] for name, item in zip('ABC', (a, b, c))}
    bench.figures['tracker_entries'] = index

    # a release of a busy entry is ignored
    await regs.write(TRACKER + T_QRELEASE, index['C'])
    await Timer(2, unit='us')
    cpl_c = env.model.handle(c[1], c[0])
    soc.send_completion(cpl_c, c[0], c[2])
    await wait_done(records[2:], 20)
    got = records[2].completions
    bench.check(len(got) == 1 and got[0].status == CPL_SC and got[0] == cpl_c,
                f'read C: {got}, expected {cpl_c}')

    await wait_done(records[:2], 300)
    for record, name in zip(records[:2], 'AB'):
        check_ur(bench, record, f'timed-out read {name}')
    quarantined = await regs.read(TRACKER + T_QUARANTINED)
    bench.check(quarantined & 0x3FF == 2, f'QUARANTINED {quarantined} after two timeouts')
    await bench.phase('timeouts', {6: 2, 15: 2, 11: 0, 5: 0, 4: 3},
                      quiet=(7, 8, 9, 10, 12, 14, 22, 23))

    # the late completion of A ends its quarantine as stale
    late = env.model.handle(a[1], a[0])
    soc.send_completion(late, a[0], a[2])
    await Timer(3, unit='us')
    quarantined = await regs.read(TRACKER + T_QUARANTINED)
    bench.check(quarantined & 0x3FF == 1, f'QUARANTINED {quarantined} after the late completion')

    # firmware releases B and polls until the release is done
    await regs.write(TRACKER + T_QRELEASE, index['B'])
    for _ in range(20):
        if not await regs.read(TRACKER + T_QRELEASE) & 1:
            break
    state = await regs.read_many([TRACKER + T_OUTSTANDING, TRACKER + T_QUARANTINED])
    bench.check(state[0] & 0x3FF == 0 and state[1] & 0x3FF == 0,
                f'OUTSTANDING {state[0]}, QUARANTINED {state[1]} after the release')

    # a second completion for C finds its entry freed
    soc.send_completion(cpl_c, c[0], c[2])
    await Timer(3, unit='us')
    bench.check(not host.unexpected, f'host got completions nothing expects: {host.unexpected}')
    await bench.phase('stale_and_release', {5: 2, 11: 1, 6: 0, 15: 0},
                      quiet=(2, 3, 7, 8, 9, 10, 12, 13, 14, 22, 23))
    await regs.write(TRACKER + T_TIMEOUT, 16)


# SoC link loss

async def lose_soc_link(bench):
    """Stop the SoC clock until LED 2 says the link is declared down."""
    soc, dut = bench.env.soc, bench.dut
    soc.phy.stop_clock()
    lost_at = get_sim_time('ns')
    while not led(dut, 2):
        await Timer(2, unit='us')
        if get_sim_time('ns') - lost_at > 500_000:
            bench.fail('SoC link never declared down')
            return


async def restore_soc_link(bench):
    soc = bench.env.soc
    sessions = soc.link.sessions
    soc.phy.start_clock(retrain=True)
    waited = 0
    while soc.link.sessions == sessions and waited < 600:
        await Timer(5, unit='us')
        waited += 5
    bench.check(soc.link.sessions != sessions, 'SoC link did not come back')
    await Timer(3, unit='us')


async def link_loss(bench, reads=4, queued_down=3, queued_up=4, held_cpl=2):
    """Reads held at the SoC, posted writes held in the downstream queue by a
    withheld SoC credit, and SoC writes and completions held in the upstream
    queue by withheld host credit. Then the SoC link is lost and declared
    down, and the host returns its credit. Every read held at the SoC gets a
    flush UR, every read whose completion was held gets a UR instead, the
    queued TLPs are dropped and counted, and when the link comes back clean
    the quarantined entries are released."""
    env = bench.env
    host, soc = env.host, env.soc
    host.on_arrival = None
    soc.on_answer = None
    bars = bench.soc_bars()
    f, bar = bars[0]

    # completions queued toward the host behind held Cpl credit
    host.withhold.add(CLASS_CPL)
    await Timer(2, unit='us')
    soc.answer = True
    answered = []
    for n in range(SOC_CPL_WINDOW + held_cpl):
        answered.append(host.send(Tlp.mrd(bar.address + 0x400 + 4 * (n % 64), 1,
                                          host.requester_id, host.next_tag())))
        await Timer(40, unit='ns')
    await wait_done(answered[:SOC_CPL_WINDOW], 100)
    await Timer(5, unit='us')
    held_cpls = [r for r in answered if not r.done.is_set()]
    bench.check(len(held_cpls) == held_cpl, f'{len(held_cpls)} reads wait for host Cpl credit, '
                                            f'expected {held_cpl}')
    soc.answer = False

    # reads held at the SoC
    start = len(soc.arrivals)
    held = [host.send(Tlp.mrd(bar.address + 0x200 + 4 * n, 1, host.requester_id, host.next_tag()))
            for n in range(reads)]
    found = await arrivals_of(env, held, start)
    bench.check(all(found), 'not every held read reached the SoC')

    # posted writes queued toward the SoC behind a held credit
    g, other = bars[-1]
    soc.withhold.add((g.port, CLASS_P))
    await Timer(2, unit='us')
    for n in range(SOC_WINDOW + queued_down):
        host.send(Tlp.mwr(other.address + 4 * n, [0xD0000000 | n], host.requester_id))

    # SoC writes queued toward the host behind held P credit
    host.withhold.add(CLASS_P)
    await Timer(2, unit='us')
    arrived = len(host.arrivals)
    rid = env.model.requester_id(f.port, f.fn)
    for n in range(HOST_WINDOW[CLASS_P] + queued_up):
        soc.send(Tlp.mwr(0x1000_8000 + 4 * n, [n], rid), f.port)
    await Timer(8, unit='us')

    lost_at = get_sim_time('ns')
    await lose_soc_link(bench)
    declared_us = (get_sim_time('ns') - lost_at) / 1000
    host.release(CLASS_P)
    host.release(CLASS_CPL)
    await wait_done(held + held_cpls, 100)
    for n, record in enumerate(held + held_cpls):
        bench.check(len(record.completions) == 1 and record.completions[0].status == CPL_UR and
                    record.completions[0].completer_id == UR_CPLID,
                    f'read {n} held at the loss: completions {record.completions}')
    writes = len(host.arrivals) - arrived
    bench.check(writes == HOST_WINDOW[CLASS_P], f'{writes} SoC writes reached the host, '
                                                f'{queued_up} of them after the loss')

    await restore_soc_link(bench)
    soc.release(g.port, CLASS_P)
    await Timer(3, unit='us')
    state = await bench.regs.read_many([TRACKER + T_OUTSTANDING, TRACKER + T_QUARANTINED])
    bench.check(state[0] & 0x3FF == 0 and state[1] & 0x3FF == 0,
                f'OUTSTANDING {state[0]}, QUARANTINED {state[1]} after the link came back')
    bench.figures['declared_down_after_us'] = round(declared_us, 1)
    await bench.phase('link_loss', {7: reads, 12: 1, 11: reads, 15: reads + held_cpl,
                                    9: queued_down, 8: queued_up + held_cpl, 10: held_cpl,
                                    16: 1, 18: 0, 5: 0, 6: 0},
                      quiet=(3, 20, 22, 23))
    host.on_arrival = lambda tlp, now: env.board.host_receives(tlp)
    soc.on_answer = env.board.soc_answers


@cocotb.test()
async def counters_provoked(dut):
    """Each counter that plain traffic leaves at zero, provoked and read
    back through the register bus against the count injected."""
    bench = CounterBench(dut)
    await bench.start()
    env = bench.env
    await malformed(bench)
    await credit_stalls(bench)
    await tracker_counters(bench)
    await link_loss(bench)

    # checked traffic once more, with the scoreboard back in place
    env.soc.answer = True
    env.host.on_completion = env.board.host_completion
    env.soc.on_arrival = lambda port, tlp, fields, now: env.board.soc_receives(port, tlp, fields)
    await mixed_traffic(env, 20)
    env.board.finish()
    bench.finish()
