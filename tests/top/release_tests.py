"""Firmware release of a tracker entry that a new request has taken, and the
two halves of the trace unit's NEXT_INDEX read across a carry."""

import os

import cocotb
from cocotb.triggers import Timer

from counter_tests import (T_CPLID, T_QUARANTINED, T_QRELEASE, T_TIMEOUT, UR_CPLID,
                           arrivals_of, check_ur, wait_done)
from linkmodel.env import COUNTERS, TRACKER
from linkmodel.traffic import placed_bars
from register_tests import Registers
from top_tests import mixed_traffic, ready, record
from tracecheck import T_CONTROL, T_NEXT_INDEX, T_NEXT_INDEX_HI, TRACE
from vswref.tlp import CPL_SC, CPL_UR, Tlp

CORE_MHZ = int(os.environ.get('CORE_MHZ', '90'))
ENTRIES = 512
# counters read here
STALE, QUAR_RELEASE = 5, 11


class Checks:
    def __init__(self, log):
        self.log = log
        self.errors = []

    def check(self, condition, text):
        if not condition:
            self.errors.append(text)
            self.log.error("%s", text)
        return condition

    def finish(self, regs):
        errors = self.errors + regs.errors
        assert not errors, f'{len(errors)} errors, first: {errors[0]}'


def qrelease(index, gen):
    return (gen & 7) << 12 | (index & 0x1FF)


async def release_and_wait(regs, value):
    await regs.write(TRACKER + T_QRELEASE, value)
    for _ in range(20):
        if not await regs.read(TRACKER + T_QRELEASE) & 1:
            return True
    return False


@cocotb.test()
async def late_release(dut):
    """Read A times out and its late completion frees its entry. Reads then
    run until a new read B takes the same entry, and B is left to time out
    as well. Firmware's release of A, written now with A's index and
    generation, must leave B quarantined; a release with B's generation then
    frees it, and B's late completion is stale."""
    env = await ready(dut, 6, scan=False)
    host, soc = env.host, env.soc
    regs = Registers(soc, dut._log)
    checks = Checks(dut._log)
    # The timeout is coarse by one tick, so at 1 a read taken just before a
    # tick could time out before its answer came; 2 keeps every answered read
    # clear of it while A and B still time out within about 140 us.
    await regs.write(TRACKER + T_TIMEOUT, 2)
    await regs.write(TRACKER + T_CPLID, UR_CPLID)
    host.on_completion = None
    soc.on_arrival = None
    soc.answer = False
    f, bar = placed_bars(env.enumeration)[0]

    start = len(soc.arrivals)
    read_a = host.send(Tlp.mrd(bar.address + 0x100, 1, host.requester_id, host.next_tag()))
    (a,) = await arrivals_of(env, [read_a], start)
    assert a is not None, 'read A did not reach the SoC'
    entry, gen_a = a[2]['trk_idx'], a[2]['trk_gen']
    await wait_done([read_a], 300)
    check_ur(checks, read_a, 'read A')
    soc.send_completion(env.model.handle(a[1], a[0]), a[0], a[2])
    await Timer(3, unit='us')
    checks.check((await regs.read(TRACKER + T_QUARANTINED)) & 0x3FF == 0,
                 'entry of A still quarantined after its late completion')

    # answer every read at once except the one that lands on A's entry
    held = {}

    def arrival(port, tlp, fields, now):
        if fields['trk_idx'] == entry and not held:
            held['b'] = (port, tlp, fields)
            held['record'] = host.pending[tlp.tag]
            return
        cpl = env.model.handle(tlp, port)
        if cpl is not None:
            soc.send_completion(cpl, port, fields)

    soc.on_arrival = arrival
    reads = []
    while not held and len(reads) < 2 * ENTRIES + 64:
        batch = [host.send(Tlp.mrd(bar.address + 4 * (n % 64), 1, host.requester_id,
                                   host.next_tag())) for n in range(32)]
        reads += batch
        for _ in range(100):
            if all(r.done.is_set() or r is held.get('record') for r in batch):
                break
            await Timer(1, unit='us')
    soc.on_arrival = None
    assert held, f'no read took entry {entry} again in {len(reads)} reads'
    port_b, tlp_b, fields_b = held['b']
    record_b = held['record']
    gen_b = fields_b['trk_gen']
    dut._log.info("entry %d: A had generation %d, B took it with %d after %d reads",
                  entry, gen_a, gen_b, len(reads))
    record('late_release', {'entry': entry, 'gen_a': gen_a, 'gen_b': gen_b, 'reads': len(reads)})
    checks.check(gen_b != gen_a, f'B has the generation of A ({gen_a})')
    answered = [r for r in reads if r is not record_b]
    wrong = [(n, [c.status for c in r.completions]) for n, r in enumerate(reads)
             if r is not record_b and not (len(r.completions) == 1 and r.completions[0].status == CPL_SC)]
    checks.check(not wrong, f'{len(wrong)} reads other than B not answered once with SC, '
                            f'first (index, statuses): {wrong[:4]}')

    await wait_done([record_b], 300)
    check_ur(checks, record_b, 'read B')
    before = await regs.counters()
    checks.check((await regs.read(TRACKER + T_QUARANTINED)) & 0x3FF == 1,
                 'B is not quarantined after its timeout')

    # the late release of A
    checks.check(await release_and_wait(regs, qrelease(entry, gen_a)), 'release of A stays busy')
    checks.check((await regs.read(TRACKER + T_QUARANTINED)) & 0x3FF == 1,
                 "release of A's generation freed B")
    now = await regs.counters()
    checks.check(now[QUAR_RELEASE] == before[QUAR_RELEASE],
                 f"release of A counted {now[QUAR_RELEASE] - before[QUAR_RELEASE]} releases")

    # B's own release, then its late completion
    checks.check(await release_and_wait(regs, qrelease(entry, gen_b)), 'release of B stays busy')
    checks.check((await regs.read(TRACKER + T_QUARANTINED)) & 0x3FF == 0,
                 "release of B's generation left it quarantined")
    soc.send_completion(env.model.handle(tlp_b, port_b), port_b, fields_b)
    await Timer(3, unit='us')
    after = await regs.counters()
    checks.check(after[QUAR_RELEASE] - now[QUAR_RELEASE] == 1,
                 f'{after[QUAR_RELEASE] - now[QUAR_RELEASE]} releases counted for B')
    checks.check(after[STALE] - now[STALE] == 1,
                 f"B's late completion counted {after[STALE] - now[STALE]} times as stale")
    checks.check(len(record_b.completions) == 1 and record_b.completions[0].status == CPL_UR,
                 f'read B: {record_b.completions}')
    checks.check(not host.unexpected, f'host got completions nothing expects: {host.unexpected}')

    await regs.write(TRACKER + T_TIMEOUT, 16)
    soc.answer = True
    env.host.on_completion = env.board.host_completion
    env.soc.on_arrival = lambda port, tlp, fields, now: env.board.soc_receives(port, tlp, fields)
    await mixed_traffic(env, 20)
    env.board.finish()
    checks.finish(regs)


@cocotb.test()
async def next_index_halves(dut):
    """Capture runs while NEXT_INDEX is set just below a carry out of its low
    half. Low then high is read, traced TLPs carry the count over, and high
    is read again: each pair must be one value of the count."""
    env = await ready(dut, 6, scan=False)
    regs = Registers(env.soc, dut._log)
    checks = Checks(dut._log)
    await regs.write(TRACE + T_CONTROL, 1)
    counter = dut.dut.trace.capture.next_index
    bars = placed_bars(env.enumeration)

    async def traced(count):
        for n in range(count):
            f, bar = bars[n % len(bars)]
            env.host_send(Tlp.mwr(bar.address + 4 * n, [0x1D000000 | n], env.host.requester_id))
            await Timer(200, unit='ns')
        await env.settle()

    await traced(4)
    counter.value = (1 << 32) - 6
    await Timer(100, unit='ns')
    low = await regs.read(TRACE + T_NEXT_INDEX)
    await traced(12)
    moved = int(counter.value)
    high = await regs.read(TRACE + T_NEXT_INDEX_HI)
    dut._log.info("NEXT_INDEX low 0x%08x, then high 0x%08x with the count at 0x%x", low,
                  high, moved)
    record('next_index_halves', {'low': hex(low), 'high': high, 'count': hex(moved)})
    checks.check(low >= (1 << 32) - 6, f'low half 0x{low:08x} read below the value set')
    checks.check(moved >> 32 == 1, f'no carry out of the low half (count 0x{moved:x})')
    checks.check(high == 0, f'high half {high} read after the carry, not the one latched with '
                            f'the low half')
    pair = await regs.read_many([TRACE + T_NEXT_INDEX, TRACE + T_NEXT_INDEX_HI])
    value = pair[1] << 32 | pair[0]
    checks.check(value == int(counter.value) and pair[1] == 1,
                 f'NEXT_INDEX read 0x{value:x} with the count at 0x{int(counter.value):x}')
    await regs.write(TRACE + T_CONTROL, 0)
    env.board.finish()
    checks.finish(regs)
