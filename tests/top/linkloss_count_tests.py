"""Accounting of TLPs dropped at SoC link loss: the downstream queue, its
receiving FIFO and the dispatch on the way to the SoC, and the upstream
receiving FIFO on the way to the host."""

import os

import cocotb
from cocotb.triggers import Timer

from linkdown_tests import declare_soc_down, restore_checks, soc_back
from linkmodel.frames import CLASS_NP, CLASS_P
from linkmodel.traffic import placed_bars
from register_tests import Registers
from reset_tests import wait_all
from top_tests import mixed_traffic, ready, record
from vswref.tlp import CPL_UR, Tlp

CORE_MHZ = int(os.environ.get('CORE_MHZ', '90'))
# counters
SOC_DROPPED, QUEUE_POSTED, AHEAD_DROPPED = 8, 9, 18
SOC_WINDOW = 8
INBOX_SLOTS = 16
# writes and reads sent once the link is declared down
AFTER_WRITES, AFTER_READS = 10, 12
# SoC reads held behind withheld host NP credit: the host's window of 32, the
# upstream queue's 128-cell NP pool, its receiving FIFO and part of the SoC RX
# FIFO
HOST_NP_WINDOW = 32
# NP requests wait in a lane of their own in the receiving FIFO, and their SoC
# credit comes back only when the queue takes them, so the SoC sends no more
# than the host window, the NP pool and that lane.
NP_LANE_SLOTS = 8
SOC_READS = HOST_NP_WINDOW + 128 + NP_LANE_SLOTS


def held_headers(fifo):
    """Headers in a receiving FIFO, both lanes of a two-lane one."""
    lanes = [fifo.pc_headers, fifo.np_headers] if hasattr(fifo, 'pc_headers') else [fifo.headers]
    return sum(int(lane.stored.value) + int(lane.head_valid.value) for lane in lanes)


def grant(host, cls, headers):
    """Raise the host's advertised limit of a class by ``headers``."""
    hdr, data = host.advertised[cls]
    got_hdr, got_data = host.received[cls]
    host.window[cls] = ((hdr + headers - got_hdr) % 256, (data - got_data) % 4096)
    host._advertise(cls)


async def finish(env, regs, problems):
    restore_checks(env)
    env.host.on_arrival = lambda tlp, now: env.board.host_receives(tlp)
    await mixed_traffic(env, 20)
    env.board.finish()
    problems = [p for p in problems if p] + regs.errors
    assert not problems, f'{len(problems)} problems, first: {problems[0]}'


def quiet(env):
    """Leave the scoreboard out of a test that sends TLPs of its own."""
    env.host.on_completion = None
    env.host.on_arrival = None
    env.soc.on_arrival = None
    env.soc.on_answer = None


def check_ur_delay(dut, checks):
    """The testbench's count of dispatch URs against the RX FIFO to local
    queue figure. A test that saw none has checked nothing."""
    bench = dut.ur_delay
    checked, errors = int(bench.checked.value), int(bench.errors.value)
    figures = {'checked': checked, 'errors': errors, 'expected': int(bench.expected.value),
               'shortest': int(bench.shortest.value), 'longest': int(bench.longest.value)}
    dut._log.info("RX FIFO to local queue at %d MHz: %s", CORE_MHZ, figures)
    checks.append(None if checked and not errors else
                  f'dispatch UR delay: {errors} of {checked} not {figures["expected"]} cycles')
    return figures


@cocotb.test()
async def linkloss_accounting(dut):
    """A port withholds P credit until the downstream queue, its receiving
    FIFO and the host RX FIFO hold posted writes for it. The SoC link is then
    declared down and more writes and reads arrive. Every posted write that
    did not reach the SoC must be counted once, by the queue (counter 9) or
    ahead of it (counter 18). Each read after the declaration gets its UR,
    and the testbench checks the cycles from its header to its dispatch UR."""
    planted = os.environ.get('VSW_UR_DELAY_EXPECT')
    if planted:
        dut.ur_delay.expected.value = int(planted)
    env = await ready(dut, 6, scan=False)
    host, soc = env.host, env.soc
    regs = Registers(soc, dut._log)
    problems = []
    quiet(env)
    by_port = {}
    for f, bar in placed_bars(env.enumeration):
        by_port.setdefault(f.port, (f, bar))
    ports = sorted(by_port)
    target_f, target_bar = by_port[ports[-1]]
    other_f, other_bar = by_port[ports[0]]
    await regs.write(0x03000 + 0x100, 1)

    # posted writes for one port, until its receiving FIFO is full
    target = target_f.port
    soc.withhold.add((target, CLASS_P))
    await Timer(2, unit='us')
    inbox = dut.dut.down_queue_in_a
    writes = 0
    while held_headers(inbox) < INBOX_SLOTS and writes < 1200:
        host.send(Tlp.mwr(target_bar.address + 4 * (writes % 256), [0xD0000000 | writes],
                          host.requester_id))
        writes += 1
        if writes % 8 == 0:
            await Timer(400, unit='ns')
    for n in range(20):
        host.send(Tlp.mwr(target_bar.address + 4 * n, [0xD1000000 | n], host.requester_id))
        writes += 1

    await Timer(10, unit='us')
    down_inbox = held_headers(inbox)
    at_soc = sum(1 for a in soc.arrivals if a[1] == target)
    dut._log.info("before the loss: %d writes sent, %d at the SoC, %d headers in the receiving "
                  "FIFO", writes, at_soc, down_inbox)
    if down_inbox != INBOX_SLOTS:
        problems.append(f'receiving FIFO holds {down_inbox} headers, not {INBOX_SLOTS}')
    if at_soc != SOC_WINDOW:
        problems.append(f'{at_soc} writes at the SoC with its credit held, not {SOC_WINDOW}')

    declared = await declare_soc_down(env)
    for n in range(AFTER_WRITES):
        host.send(Tlp.mwr(other_bar.address + 4 * n, [0xD2000000 | n], host.requester_id))
        writes += 1
        await Timer(150, unit='ns')
    reads = []
    for n in range(AFTER_READS):
        reads.append(host.send(Tlp.mrd(other_bar.address + 4 * n, 1, host.requester_id,
                                       host.next_tag())))
        await Timer(100 + 50 * n, unit='ns')
    await wait_all(reads, 100)
    for r in reads:
        if len(r.completions) != 1 or r.completions[0].status != CPL_UR:
            problems.append(f'read tag {r.tlp.tag} after the declaration: {r.completions}')
    await Timer(20, unit='us')

    # register requests travel on the SoC link, so the counters are read
    # once it is back
    await soc_back(env)
    await Timer(5, unit='us')
    counters = await regs.counters()
    soc.release(target, CLASS_P)
    await Timer(10, unit='us')
    after = await regs.counters()
    late_writes = sum(1 for a in soc.arrivals if a[0] * 1000 >= declared)
    figures = {'writes': writes, 'at_soc': at_soc, 'queue_dropped': counters[QUEUE_POSTED],
               'dropped_ahead': counters[AHEAD_DROPPED], 'reads_after': len(reads),
               'writes_at_soc_after_loss': late_writes,
               'declared_us': round(declared / 1e6, 1)}
    figures['ur_delay'] = check_ur_delay(dut, problems)
    dut._log.info("link-loss accounting at %d MHz: %s", CORE_MHZ, figures)
    record('linkloss_accounting', figures)

    if counters[QUEUE_POSTED] + counters[AHEAD_DROPPED] != writes - at_soc:
        problems.append(f'{writes - at_soc} writes dropped, counted {counters[QUEUE_POSTED]} in '
                        f'the queue and {counters[AHEAD_DROPPED]} ahead of it')
    if counters[AHEAD_DROPPED] < INBOX_SLOTS + AFTER_WRITES:
        problems.append(f'only {counters[AHEAD_DROPPED]} drops counted ahead of the queue')
    if late_writes:
        problems.append(f'{late_writes} TLPs reached the SoC after the declaration')
    moved = [n for n in (QUEUE_POSTED, AHEAD_DROPPED) if after[n] != counters[n]]
    if moved:
        problems.append(f'counters {moved} moved after the link came back')

    await finish(env, regs, problems)


@cocotb.test()
async def upstream_inbox_at_loss(dut):
    """The host withholds NP credit while SoC reads fill its window, the
    upstream queue's NP pool and the queue's receiving FIFO. The SoC link is
    declared down, and the host then grants room for all of them. The FIFO
    keeps its reads, so every read that had not reached the host must leave
    through the host TX arbiter's drain, counted in counter 8, and none may
    reach the host, before or after the link comes back."""
    env = await ready(dut, 6, scan=False)
    host, soc = env.host, env.soc
    regs = Registers(soc, dut._log)
    problems = []
    quiet(env)
    functions = [f for f in env.enumeration.functions if f.port is not None]
    f = functions[0]
    rid = env.model.requester_id(f.port, f.fn)
    await regs.write(0x03000 + 0x100, 1)

    host.withhold.add(CLASS_NP)
    await Timer(2, unit='us')
    first = len(host.arrivals)
    for n in range(SOC_READS):
        soc.send(Tlp.mrd(0x1000_4000 + 4 * n, 1, rid, n), f.port)
    await Timer(20, unit='us')
    up_inbox = held_headers(dut.dut.up_queue_in_a)
    at_host = len(host.arrivals) - first
    dut._log.info("before the loss: %d SoC reads, %d at the host, %d headers in the upstream "
                  "receiving FIFO", SOC_READS, at_host, up_inbox)
    if up_inbox != NP_LANE_SLOTS:
        problems.append(f'upstream receiving FIFO holds {up_inbox} headers, not {NP_LANE_SLOTS}')
    if at_host != HOST_NP_WINDOW:
        problems.append(f'{at_host} SoC reads at the host with its NP credit held')

    # The drained reads never reach the host, so its limit does not move on
    # by itself. It is raised in steps smaller than half the credit field.
    declared = await declare_soc_down(env)
    host.release(CLASS_NP)
    for _ in range(4):
        await Timer(5, unit='us')
        grant(host, CLASS_NP, 50)
    await Timer(10, unit='us')
    after_loss = sum(1 for now, _ in host.arrivals[first:] if now * 1000 >= declared)
    await soc_back(env)
    await Timer(5, unit='us')
    counters = await regs.counters()
    late = sum(1 for now, _ in host.arrivals[first:] if now * 1000 >= declared)
    figures = {'soc_reads': SOC_READS, 'at_host_before': at_host, 'upstream_fifo': up_inbox,
               'soc_dropped': counters[SOC_DROPPED], 'at_host_after_loss': late}
    dut._log.info("upstream receiving FIFO at the loss, %d MHz: %s", CORE_MHZ, figures)
    record('upstream_inbox_at_loss', figures)
    if counters[SOC_DROPPED] != SOC_READS - at_host:
        problems.append(f'{counters[SOC_DROPPED]} SoC TLPs counted as dropped, '
                        f'{SOC_READS - at_host} held')
    if after_loss or late:
        problems.append(f'{late} SoC reads from before the loss reached the host')
    await finish(env, regs, problems)


@cocotb.test()
async def upstream_credit_after_drain(dut):
    """A window and 8 more of SoC writes wait in the upstream queue behind
    withheld host P credit when the SoC link is declared down, and the host
    returns its credit. The queue charges each write that it grants, and the
    arbiter drains them unsent, so the host never counts them. Once the link
    is back, a window's worth of new SoC writes must all reach the host."""
    env = await ready(dut, 6, scan=False)
    host, soc = env.host, env.soc
    regs = Registers(soc, dut._log)
    quiet(env)
    functions = [f for f in env.enumeration.functions if f.port is not None]
    f = functions[0]
    rid = env.model.requester_id(f.port, f.fn)
    window = host.window[CLASS_P][0]

    host.withhold.add(CLASS_P)
    await Timer(2, unit='us')
    first = len(host.arrivals)
    for n in range(2 * window + 8):
        soc.send(Tlp.mwr(0x1000_8000 + 4 * n, [n], rid), f.port)
    await Timer(10, unit='us')
    before = len(host.arrivals) - first
    await declare_soc_down(env)
    host.release(CLASS_P)
    await Timer(20, unit='us')
    await soc_back(env)
    await Timer(5, unit='us')

    start = len(host.arrivals)
    for n in range(window):
        soc.send(Tlp.mwr(0x1000_9000 + 4 * n, [0x100 + n], rid), f.port)
    await Timer(30, unit='us')
    got = len(host.arrivals) - start
    dut._log.info("host P window %d: %d writes before the loss, %d of %d new writes at the host "
                  "after it", window, before, got, window)
    record('upstream_credit_after_drain', {'window': window, 'before_loss': before,
                                           'after_restart': got})
    assert got == window, f'{got} of {window} SoC writes reached the host after the link came back'
    await finish(env, regs, [])
