"""Every register of the interface document read at the top level, the
writable ones written and read back, and the event counters against what
the testbench sent and injected."""

import collections

from cocotb.triggers import Timer

from linkmodel.env import COUNTERS, HOSTLINK, ID_MAGIC, SOCLINK, TRACKER
from linkmodel.socside import RegisterError
from linkmodel.traffic import absent_probe, placed_bars
from tracecheck import (MAGIC, TRACE, T_ADDR_HIGH, T_ADDR_HIGH_HI, T_ADDR_LOW, T_ADDR_LOW_HI,
                        T_BUCKET_DEPTH, T_FILTER, T_PORT_RANGE)
from vswref.tlp import Tlp

BRIDGE = 0x05000
ROUTE = 0x06000
QUEUE = 0x07000
UNMAPPED = 0x09000

# bridge staging registers: offset, name, mask of the field widths, and the
# mask of the bits the table keeps where the document gives one
STAGING = [(0x000, 'INDEX', 0x3FF, None), (0x004, 'MASK', 0x7FFFFF, None),
           (0x020, 'ID', 0xFFFFFFFF, None), (0x024, 'COMMAND', 0xFFFF, 0x0546),
           (0x028, 'BUS', 0xFFFFFF, None), (0x02C, 'MEM', 0x0FFF0FFF, None),
           (0x030, 'PREF_BASE', 0xFFFFFFFF, None), (0x034, 'PREF_BASE_HI', 0xFFF, None),
           (0x038, 'PREF_LIMIT', 0xFFFFFFFF, None), (0x03C, 'PREF_LIMIT_HI', 0xFFF, None),
           (0x040, 'MISC', 0xFFFF, None), (0x044, 'BRIDGE_CONTROL', 0xFFFF, 0x0043),
           (0x048, 'DEVICE_CONTROL', 0xFFFF, 0x79FF), (0x04C, 'LINK_CONTROL', 0xFFFF, 0x00C3),
           (0x050, 'DP_TOPOLOGY', 0x3F031F3F, None), (0x054, 'DP_FUNCTIONS', 0x1FF, None),
           (0x058, 'UP_PARENT', 0x101FF, None), (0x05C, 'PRESENT', 0x1, None)]

COUNTER_NAMES = ['host TLP routed', 'SoC TLP routed', 'UR for host request', 'UR to SoC',
                 'tracker alloc', 'stale completion', 'timeout', 'flushed', 'SoC TLP dropped',
                 'posted to SoC dropped', 'release drop', 'quarantine release', 'SoC link down',
                 'config completion', 'dispatch UR sent', 'tracker UR sent',
                 'stall to SoC P', 'stall to SoC NP', 'dropped ahead of the queue at link loss',
                 'stall to host P', 'stall to host NP', 'stall to host Cpl',
                 'malformed from host', 'malformed from SoC',
                 'host CRC error', 'host NAK received', 'host replay', 'host framing lost',
                 'SoC CRC error', 'SoC NAK received', 'SoC replay', 'SoC framing lost']


class Registers:
    """Register access with up to eight requests in flight, and a record of
    which addresses were read and written."""

    def __init__(self, soc, log):
        self.soc = soc
        self.log = log
        self.read_at = set()
        self.written_at = set()
        self.errors = []

    def fail(self, text):
        self.errors.append(text)
        self.log.error("registers: %s", text)

    async def read_many(self, addrs):
        records = []
        for addr in addrs:
            records.append(await self.soc._issue(False, addr, 0))
            self.read_at.add(addr)
        return [await self.soc._wait(r) for r in records]

    async def read(self, addr):
        return (await self.read_many([addr]))[0]

    async def write(self, addr, value):
        self.written_at.add(addr)
        await self.soc.write(addr, value)

    async def expect(self, addr, want, mask=0xFFFFFFFF, what=''):
        value = await self.read(addr)
        if value & mask != want & mask:
            self.fail(f'0x{addr:05x} {what}: read 0x{value:08x}, expected 0x{want & mask:08x} '
                      f'under mask 0x{mask:08x}')
        return value

    async def readback(self, addr, value, mask, what, alt_mask=None):
        await self.write(addr, value)
        got = await self.read(addr)
        masks = [mask] if alt_mask is None else [mask, alt_mask]
        if got not in [value & m for m in masks]:
            self.fail(f'0x{addr:05x} {what}: wrote 0x{value:08x}, read 0x{got:08x}')
        return got

    async def counters(self):
        return await self.read_many([COUNTERS + 4 * n for n in range(32)])


async def identity_and_status(regs, core_mhz, n_live_expected=True):
    """Read-only registers with documented values, and the status words of
    every block, once each."""
    grade = 7 if core_mhz == 75 else 8
    ident = await regs.read_many([ID_MAGIC + 4 * n for n in range(7)])
    want = [0x56535752, 0x00010000, None, 512 | (64 << 16), 512 | (2304 << 16), None, 0]
    for n, (got, value) in enumerate(zip(ident, want)):
        if value is not None and got != value:
            regs.fail(f'ID 0x{4 * n:03x}: 0x{got:08x}, expected 0x{value:08x}')
    if ident[2] & 0xF != grade or (ident[2] >> 8) & 0xFF != core_mhz:
        regs.fail(f'BUILD 0x{ident[2]:08x}: expected grade {grade} and {core_mhz} MHz')

    for base in (HOSTLINK, SOCLINK):
        values = await regs.read_many([base + 4 * n for n in range(8)] +
                                      [base + 0x40 + 4 * lane for lane in range(8)])
        status = values[0]
        if not status & (1 << 8) or status & (3 << 30):
            regs.fail(f'link block 0x{base:05x} STATUS 0x{status:08x}: not up or stale')
        for n in (1, 2, 3):
            if values[n] >> 16:
                regs.fail(f'link block 0x{base:05x} retrain count 0x{values[n]:08x} over 16 bits')

    tracker = await regs.read_many([TRACKER + 4 * n for n in range(7)])
    if tracker[1] != 12:
        regs.fail(f'TRACKER TICK {tracker[1]}, expected 12')
    if tracker[3] & 0x3FF or tracker[4] & 0x3FF or tracker[5] & 1 or tracker[6] & 7:
        regs.fail(f'TRACKER idle state {[hex(v) for v in tracker]}')

    route = await regs.read_many([ROUTE + 4 * n for n in range(4)])
    bridge = await regs.read_many([BRIDGE + off for off in (0x008, 0x00C, 0x010, 0x014, 0x018)])
    if not route[0] >> 31 or (route[0] >> 30) & 1:
        regs.fail(f'ROUTE MAP_STATUS 0x{route[0]:08x}: no live map or a compile running')
    if route[0] & 0xFFFF != bridge[3] & 0xFFFF:
        regs.fail(f'ROUTE live generation {route[0] & 0xFFFF} differs from BRIDGE LIVE_GEN '
                  f'{bridge[3] & 0xFFFF}')
    if route[1] < 1 or not 0 < route[2] <= 18750 or not 0 < route[3] <= 2305:
        regs.fail(f'ROUTE COMPILE_COUNT, COMPILE_CYCLES, MAP_ENTRIES {route[1:]}')
    if bridge[0] != 0 or bridge[1] & 0xF:
        regs.fail(f'BRIDGE CONTROL reads 0x{bridge[0]:08x}, STATUS 0x{bridge[1]:08x}')
    if (bridge[3] - bridge[4]) & 0xFFFF >= 0x8000:
        regs.fail(f'BRIDGE LIVE_GEN {bridge[3]} behind COMMIT_GEN {bridge[4]}')

    trace = await regs.read_many([TRACE + 4 * n for n in range(30)] + [TRACE + 0x078])
    if trace[0] != MAGIC or trace[1] != 0x00010000 or trace[2] != 0:
        regs.fail(f'TRACE identity {[hex(v) for v in trace[:3]]}')
    if trace[30] != 0:
        regs.fail(f'TRACE offset 0x078 reads 0x{trace[30]:08x}, not 0')

    counters = await regs.counters()
    extra = await regs.read_many([COUNTERS + 0x100, COUNTERS + 0x104])
    return {'ident': ident, 'tracker': tracker, 'route': route, 'bridge': bridge,
            'trace': trace, 'counters': counters, 'stall': extra[1]}


async def writable(regs, core_mhz):
    """Each writable register written and read back, then restored; writes to
    read-only registers ignored; the unmapped block answers with an error."""
    for value in (0xA5A55A5A, 0x12345678, 0):
        await regs.readback(ID_MAGIC + 0x14, value, 0xFFFFFFFF, 'SCRATCH')
    await regs.write(ID_MAGIC, 0)
    await regs.expect(ID_MAGIC, 0x56535752, what='MAGIC after a write')
    await regs.write(ID_MAGIC + 0x18, 0xFFFFFFFF)
    await regs.expect(ID_MAGIC + 0x18, 0, what='ID block hole')

    await regs.readback(TRACKER + 0x000, 0x155, 0x3FF, 'TIMEOUT')
    await regs.readback(TRACKER + 0x000, 16, 0x3FF, 'TIMEOUT')
    await regs.readback(TRACKER + 0x008, 0xFFFFBEEF, 0xFFFF, 'CPLID')
    await regs.readback(TRACKER + 0x008, 0, 0xFFFF, 'CPLID')
    await regs.write(TRACKER + 0x014, 5)
    await regs.expect(TRACKER + 0x014, 0, mask=1, what='QRELEASE busy')
    await regs.write(TRACKER + 0x004, 0)
    await regs.expect(TRACKER + 0x004, 12, what='TICK after a write')

    kept = {}
    for offset, name, mask, keep in STAGING:
        got = await regs.readback(BRIDGE + offset, 0xFFFFFFFF, mask, name, keep)
        if keep is not None:
            kept[name] = 'field width' if got == mask else 'kept bits'
        await regs.readback(BRIDGE + offset, 0, mask, name)
    await regs.write(BRIDGE + 0x008, 0)
    await regs.expect(BRIDGE + 0x008, 0, what='BRIDGE CONTROL')
    for offset in (0x00C, 0x010, 0x014, 0x018):
        before = await regs.read(BRIDGE + offset)
        await regs.write(BRIDGE + offset, 0xFFFF)
        await regs.expect(BRIDGE + offset, before, what='read-only bridge register after a write')

    route = await regs.read_many([ROUTE + 4 * n for n in range(4)])
    for n in range(4):
        await regs.write(ROUTE + 4 * n, 0xFFFFFFFF)
    again = await regs.read_many([ROUTE + 4 * n for n in range(4)])
    if again != route:
        regs.fail(f'ROUTE registers changed by writes: {route} then {again}')

    await regs.readback(TRACE + T_FILTER, 0xFFFFFFFF, 0xFF0F, 'FILTER')
    await regs.readback(TRACE + T_FILTER, 0x0000FF03, 0xFF0F, 'FILTER')
    await regs.readback(TRACE + T_PORT_RANGE, 0xFFFFFFFF, 0x01FF01FF, 'PORT_RANGE')
    await regs.readback(TRACE + T_PORT_RANGE, 0x01FF0000, 0x01FF01FF, 'PORT_RANGE')
    for offset, rest in ((T_ADDR_LOW, 0), (T_ADDR_LOW_HI, 0), (T_ADDR_HIGH, 0xFFFFFFFF),
                         (T_ADDR_HIGH_HI, 0xFFFFFFFF)):
        await regs.readback(TRACE + offset, 0x5A5AA5A5, 0xFFFFFFFF, 'ADDR')
        await regs.readback(TRACE + offset, rest, 0xFFFFFFFF, 'ADDR')
    await regs.readback(TRACE + T_BUCKET_DEPTH, 0xFFFFFFFF, 0x3FF, 'BUCKET_DEPTH')
    await regs.readback(TRACE + T_BUCKET_DEPTH, 16, 0x3FF, 'BUCKET_DEPTH')
    trace_ro = [0x00, 0x04, 0x08, 0x14, 0x40, 0x44, 0x48, 0x4C, 0x50, 0x54, 0x58, 0x5C, 0x60,
                0x64, 0x68, 0x6C]
    before = await regs.read_many([TRACE + off for off in trace_ro])
    for off in trace_ro:
        await regs.write(TRACE + off, 0xFFFFFFFF)
    after = await regs.read_many([TRACE + off for off in trace_ro])
    changed = [hex(off) for off, b, a in zip(trace_ro, before, after) if b != a]
    if changed:
        regs.fail(f'read-only trace registers changed by a write: {changed}')

    outcome = {}
    for addr, name in ((QUEUE, 'QUEUE block'), (UNMAPPED, 'unmapped block')):
        try:
            value = await regs.read(addr)
            outcome[name] = f'read 0x{value:08x}'
        except RegisterError as error:
            outcome[name] = f'error response ({error})'
    if not outcome['unmapped block'].startswith('error'):
        regs.fail(f"the unmapped block answered without an error: {outcome['unmapped block']}")
    return {'bridge_kept': kept, 'blocks': outcome}


async def counter_traffic(env, regs, log_window):
    """Clear every counter, send a known mix, inject link errors, and compare
    all 32 counters with the reference model's decisions and the far ends'
    own counts. Returns the counters read and what was expected."""
    rng = env.rng
    host, soc = env.host, env.soc
    await regs.write(COUNTERS + 0x100, 1)
    cleared = await regs.counters()
    if any(cleared):
        regs.fail(f'counters after CLEAR_ALL: {cleared}')
    stats_before = (collections.Counter(host.link.stats), collections.Counter(soc.link.stats))
    first_entry = len(log_window.entries)

    bars = placed_bars(env.enumeration)
    functions = [f for f in env.enumeration.functions if f.port is not None]
    for n in range(12):
        f, bar = bars[n % len(bars)]
        env.host_send(Tlp.mwr(bar.address + 64 * n, [0x7E570000 | n], host.requester_id))
        if n in (3, 7, 10):
            # a bit of the data DW, after the three header DWs
            host.last_frame.error_at = 4
            host.last_frame.error_mask = 1 << (4 + n)
        await Timer(200, unit='ns')
    for n in range(6):
        f, bar = bars[n % len(bars)]
        env.host_send(Tlp.mrd(bar.address + 4 * n, 1, host.requester_id, host.next_tag()))
        await Timer(300, unit='ns')
    for n in range(4):
        b = env.enumeration.bridges[n % len(env.enumeration.bridges)]
        env.host_send(Tlp.cfgrd(b.bus != 0, b.bus, b.dev, b.fn, 0x00, host.requester_id,
                                host.next_tag()))
        env.host_send(absent_probe(rng, host, env.switch, env.enumeration))
        await Timer(300, unit='ns')
    host.link.corrupt_next_rx = 1 << 5
    await Timer(2, unit='us')
    host.link.corrupt_next_rx = 1 << 9
    for n in range(8):
        f = functions[n % len(functions)]
        rid = env.model.requester_id(f.port, f.fn)
        if n < 5:
            _, frame = env.soc_send(Tlp.mwr(0x1000_0000 + 64 * n, [n], rid), f.port)
            if n in (1, 3):
                frame.error_at = 4
                frame.error_mask = 1 << (8 + n)
        else:
            env.soc_send(Tlp.mrd(0x1000_1000 + 64 * n, 1, rid, 0x30 + n), f.port)
        await Timer(400, unit='ns')
    await env.settle()
    await Timer(3, unit='us')

    got = await regs.counters()
    host_stats = collections.Counter(host.link.stats) - stats_before[0]
    soc_stats = collections.Counter(soc.link.stats) - stats_before[1]
    entries = log_window.entries[first_entry:]
    down = [e for e in entries if e.direction == 0]
    up = [e for e in entries if e.direction == 1]

    def count(items, action, cls=None):
        return sum(1 for e in items if e.decision.action == action and
                   (cls is None or e.tlp.cls == cls))

    want = {0: len(down), 1: len(up), 2: count(down, 'ur'), 3: count(up, 'ur'),
            4: count(down, 'soc', 'NP') + count(up, 'peer', 'NP'),
            5: 0, 6: 0, 7: 0, 8: 0, 9: 0, 10: 0, 11: 0, 12: 0,
            13: count(down, 'local', 'NP'), 14: count(down, 'ur', 'NP'), 15: 0,
            22: 0, 23: 0,
            24: host_stats['errors_sent'], 25: host_stats['nak_sent'], 27: 0,
            28: soc_stats['errors_sent'], 29: soc_stats['nak_sent'], 31: 0}
    for n, value in want.items():
        if got[n] != value:
            regs.fail(f'counter {n} ({COUNTER_NAMES[n]}): {got[n]}, expected {value}')
    for link_replays, naks, name in ((got[26], got[25], 'host'), (got[30], got[29], 'SoC')):
        if link_replays < naks:
            regs.fail(f'{name} replays {link_replays} fewer than NAKs received {naks}')

    aliases = await regs.read_many([HOSTLINK + 0x10 + 4 * n for n in range(4)] +
                                   [SOCLINK + 0x10 + 4 * n for n in range(4)])
    if aliases != got[24:32]:
        regs.fail(f'link block counters {aliases} differ from counters 24 to 31 {got[24:32]}')

    # a write to one counter clears it alone; the link block's copies are
    # read only
    await regs.write(COUNTERS + 0x000, 0xFFFFFFFF)
    await regs.write(HOSTLINK + 0x010, 0)
    await regs.write(SOCLINK + 0x010, 0)
    after = await regs.counters()
    if after[0] != 0 or after[1] != got[1] or after[13] != got[13] or \
            after[24] != got[24] or after[28] != got[28]:
        regs.fail(f'single counter clears: counter 0 {after[0]}, 1 {after[1]} (was {got[1]}), '
                  f'13 {after[13]} (was {got[13]}), 24 {after[24]} (was {got[24]}), '
                  f'28 {after[28]} (was {got[28]})')
    for n in range(32):
        await regs.write(COUNTERS + 4 * n, 0)
    zero = await regs.counters()
    if any(zero):
        regs.fail(f'counters after a write to each: {zero}')
    return {'counters': got, 'expected': want, 'host_link': dict(host_stats),
            'soc_link': dict(soc_stats)}


async def retrain_counts(env, regs):
    """The host far end stops its forwarded clock for 2 us in the middle of a
    read stream. The router must count exactly one retrain after clock loss
    on the host link, and nothing else in the retrain counts may move."""
    addrs = [HOSTLINK + 4, HOSTLINK + 8, HOSTLINK + 12, SOCLINK + 4, SOCLINK + 8, SOCLINK + 12]
    before = await regs.read_many(addrs)
    host = env.host
    f, bar = placed_bars(env.enumeration)[0]
    sessions = host.link.sessions
    for n in range(6):
        env.host_send(Tlp.mrd(bar.address + 4 * n, 1, host.requester_id, host.next_tag()))
    host.phy.stop_clock()
    await Timer(2, unit='us')
    host.phy.start_clock()
    waited = 0
    while host.link.sessions == sessions:
        await Timer(5, unit='us')
        waited += 5
        if waited > 600:
            regs.fail('host link did not come back after its clock stopped')
            break
    env.host_send(Tlp.mrd(bar.address, 1, host.requester_id, host.next_tag()))
    await env.settle()
    after = await regs.read_many(addrs)
    want = [before[0] + 1] + before[1:]
    if [v & 0xFFFF for v in after] != [v & 0xFFFF for v in want]:
        regs.fail(f'retrain counts {after}, expected {want} (host clock, framing, training, '
                  f'then the same for the SoC link)')
    return {'before': before, 'after': after, 'restarts': host.link.restarts}
