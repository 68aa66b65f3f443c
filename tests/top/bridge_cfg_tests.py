"""Bridge configuration through the router: the PCI Express capability dwords
as the host reads and writes them, and the topology commit's refusals, failed
checks and undo as firmware drives them."""

import os

import cocotb
from cocotb.triggers import Timer

from linkmodel.firmware import (BRIDGE, CMD_BEGIN, CMD_COMMIT, CMD_END, CONTROL, DP_FUNCTIONS,
                                DP_TOPOLOGY, F_DP_FIELDS, F_PARENT_DP, F_PRESENT, INDEX,
                                LINK_CODES, MASK, PRESENT, STATUS)
from top_tests import mixed_traffic, ready, record
from vswref.tlp import CPL_SC, Tlp

CORE_MHZ = int(os.environ.get('CORE_MHZ', '90'))
CMD_ABORT, CMD_LOAD = 8, 16
DEVICE_CONTROL = BRIDGE + 0x048
LINK_CONTROL = BRIDGE + 0x04C
# staging registers that LOAD fills, 0x020 to 0x05C
STAGING = [BRIDGE + off for off in range(0x020, 0x060, 4)]
F_CACHE_LINE, F_INTERRUPT_LINE, F_DEVICE_CONTROL, F_LINK_CONTROL = 4, 12, 14, 15
F_DEVICE, F_FUNC_MASK = F_DP_FIELDS[1], F_DP_FIELDS[4]
S_BUSY, S_REFUSED, S_OVERRUN = 1, 1 << 2, 1 << 3
# refusal reasons
R_KIND, R_INDEX, R_UNDO_FULL, R_UP_ABSENT, R_DEVICE_TWICE, R_ABORT = 1, 2, 3, 6, 8, 13
DEVCTL_WRITABLE, LNKCTL_WRITABLE = 0x79FF, 0x00C3
BATCH_COMMITS = 16


class Checks:
    def __init__(self, log):
        self.log = log
        self.errors = []

    def check(self, condition, text):
        if not condition:
            self.errors.append(text)
            self.log.error("%s", text)
        return condition

    def finish(self):
        assert not self.errors, f'{len(self.errors)} errors, first: {self.errors[0]}'


async def cfg_read(env, b, reg, checked=True):
    """A host configuration read, checked by the scoreboard unless the model
    cannot know the answer (a firmware batch that is still open)."""
    host = env.host
    tlp = Tlp.cfgrd(b.bus != 0, b.bus, b.dev, b.fn, reg, host.requester_id, host.next_tag())
    if checked:
        cpl = await env.host_request(tlp)
    else:
        saved, host.on_completion = host.on_completion, None
        try:
            cpl = await host.request(tlp)
        finally:
            host.on_completion = saved
    assert cpl.status == CPL_SC, f'configuration read of 0x{reg:02x}: status {cpl.status}'
    return cpl.data[0]


async def cfg_write(env, b, reg, value, be=0xF):
    host = env.host
    cpl = await env.host_request(Tlp.cfgwr(b.bus != 0, b.bus, b.dev, b.fn, reg, value,
                                           host.requester_id, host.next_tag(), be=be))
    assert cpl.status == CPL_SC, f'configuration write of 0x{reg:02x}: status {cpl.status}'


@cocotb.test()
async def pcie_capability_dwords(dut):
    """Every bridge's PCI Express capability (0x40 to 0x50) read as the
    hierarchy rules give it, then Device Control and Link Control written
    with all and with single byte enables, and the read-only dwords written,
    each read back. The scoreboard checks every completion against the
    reference model as well."""
    env = await ready(dut, 6, scan=False)
    checks = Checks(dut._log)
    bridges = env.enumeration.bridges
    kinds = {}
    for b in bridges:
        words = {reg: await cfg_read(env, b, reg) for reg in (0x40, 0x44, 0x48, 0x4C, 0x50)}
        up = b.port_type == 5
        kinds['up' if up else 'dp'] = kinds.get('up' if up else 'dp', 0) + 1
        name = f'{"UP" if up else "DP"} at {b.bus}:{b.dev}.{b.fn}'
        checks.check(words[0x40] == (0x00520010 if up else 0x00620010),
                     f'{name}: capability header 0x{words[0x40]:08x}')
        checks.check(words[0x44] == 0x00008001, f'{name}: Device Capabilities 0x{words[0x44]:08x}')
        checks.check(words[0x48] == 0x00002810, f'{name}: Device Control and Status '
                                                f'0x{words[0x48]:08x} after reset')
        link_caps = 0x00000011 if up else 0x00100011 | (b.dev << 24)
        checks.check(words[0x4C] == link_caps, f'{name}: Link Capabilities 0x{words[0x4C]:08x}, '
                                               f'expected 0x{link_caps:08x}')
        status = words[0x50] >> 16
        checks.check(words[0x50] & 0xFFFF == 0 and
                     (status == 0x0011 if up else status in (0x2011, 0x0001)),
                     f'{name}: Link Status and Control 0x{words[0x50]:08x}')

        # writable bits only, and the status halves stay as they were
        await cfg_write(env, b, 0x48, 0xFFFFFFFF)
        got = await cfg_read(env, b, 0x48)
        checks.check(got == DEVCTL_WRITABLE, f'{name}: Device Control after all ones 0x{got:08x}')
        await cfg_write(env, b, 0x48, 0x00000000, be=0x2)
        got = await cfg_read(env, b, 0x48)
        checks.check(got == DEVCTL_WRITABLE & 0x00FF,
                     f'{name}: Device Control after a byte 1 write 0x{got:08x}')
        await cfg_write(env, b, 0x50, 0xFFFFFFFF)
        got = await cfg_read(env, b, 0x50)
        checks.check(got == (words[0x50] & 0xFFFF0000) | LNKCTL_WRITABLE,
                     f'{name}: Link Control after all ones 0x{got:08x}')
        await cfg_write(env, b, 0x50, 0x00000040, be=0x1)
        got = await cfg_read(env, b, 0x50)
        checks.check(got == (words[0x50] & 0xFFFF0000) | 0x0040,
                     f'{name}: Link Control after a byte 0 write 0x{got:08x}')
        for reg in (0x40, 0x44, 0x4C):
            await cfg_write(env, b, reg, 0xFFFFFFFF)
            got = await cfg_read(env, b, reg)
            checks.check(got == words[reg], f'{name}: read-only 0x{reg:02x} changed to 0x{got:08x}')
        await cfg_write(env, b, 0x48, 0x00002810)
        await cfg_write(env, b, 0x50, 0x00000000)
    dut._log.info("PCI Express capability of %d bridges: %s", len(bridges), kinds)
    checks.check('up' in kinds and 'dp' in kinds, f'bridges of one kind only: {kinds}')
    await mixed_traffic(env, 20)
    env.board.finish()
    checks.finish()


class Staging:
    """Firmware's side of the BRIDGE block, with refusals returned instead
    of raised."""

    def __init__(self, soc):
        self.soc = soc

    async def wait(self):
        for _ in range(400):
            status = await self.soc.read(STATUS)
            if not status & S_BUSY:
                return status
        raise AssertionError(f'bridge configuration stays busy, STATUS 0x{status:08x}')

    async def command(self, code):
        await self.soc.write(CONTROL, code)
        status = await self.wait()
        refused = (status >> 8) & 0xF if status & S_REFUSED else 0
        return status, refused, (status >> 12) & 0x3FF

    async def stage(self, index, mask, writes):
        await self.soc.write(INDEX, index)
        await self.soc.write(MASK, mask)
        for addr, value in writes:
            await self.soc.write(addr, value)

    async def load(self, index):
        await self.soc.write(INDEX, index)
        await self.command(CMD_LOAD)
        return [await self.soc.read(addr) for addr in STAGING]


def topology_word(dp, device=None):
    return ((dp.up & 0x3F) | (((dp.device if device is None else device) & 0x1F) << 8) |
            (LINK_CODES[dp.link] << 16) | (((dp.child_up or 0) & 0x3F) << 24))


@cocotb.test()
async def topology_commit_refusals(dut):
    """Commands that the BRIDGE block must refuse, one by one: a command
    while busy (overrun), INDEX above 575, a UP field named on a DP, a batch
    whose check fails at END with saved rows to put back, ABORT, a 17th
    commit in a batch, and a lone commit that creates a DP on an absent UP.
    Every refused change must leave the rows as LOAD read them before, a
    host write made during the failed batch must stay, and traffic
    afterwards must still route by the old table."""
    env = await ready(dut, 6, scan=False)
    checks = Checks(dut._log)
    soc = env.soc
    fw = Staging(soc)
    topo = env.topo
    await fw.wait()
    dps = [topo.dps[i] for i in sorted(topo.dps)]
    # two DPs of one UP, for a device number given twice
    by_up = {}
    for dp in dps:
        by_up.setdefault(dp.up, []).append(dp)
    pair = next(group for group in by_up.values() if len(group) >= 2)
    first, second = pair[0], pair[1]
    rows = {dp.index: await fw.load(dp.index) for dp in dps}
    seen = {}

    # a command while the last one is busy is ignored and flagged
    await fw.stage(first.index, 1 << F_FUNC_MASK, [(DP_FUNCTIONS, (first.func_mask & 0xFF) |
                                                    (int(first.link_up) << 8))])
    await soc.write(CONTROL, CMD_COMMIT, wait=False)
    await soc.write(CONTROL, CMD_COMMIT, wait=False)
    status = await fw.wait()
    seen['overrun'] = hex(status)
    checks.check(status & S_OVERRUN, f'second command while busy: STATUS 0x{status:08x}')
    checks.check(not status & S_REFUSED, f'the first commit was refused: STATUS 0x{status:08x}')

    # INDEX above 575
    await fw.stage(600, 1 << F_PRESENT, [(PRESENT, 1)])
    _, refused, _ = await fw.command(CMD_COMMIT)
    seen['index'] = refused
    checks.check(refused == R_INDEX, f'INDEX 600: refusal {refused}')

    # a UP field named on a DP
    await fw.stage(first.index, 1 << F_PARENT_DP, [(BRIDGE + 0x058, 1 << 16)])
    _, refused, where = await fw.command(CMD_COMMIT)
    seen['kind'] = (refused, where)
    checks.check(refused == R_KIND and where == first.index,
                 f'parent_dp on DP {first.index}: refusal {refused} at {where}')

    # A batch whose check fails at END: the second DP takes the first one's
    # device number, and the first DP's Device Control and cache line are
    # staged beside a legal topology field. The host writes Interrupt Line of
    # the first DP while the batch is open, which the batch does not name.
    internal = env.switch.reg('up', first.up).secondary_bus
    bridge = next(b for b in env.enumeration.bridges
                  if b.port_type == 6 and b.bus == internal and b.dev == first.device)
    await soc.write(CONTROL, CMD_BEGIN)
    await fw.wait()
    await fw.stage(first.index, (1 << F_DEVICE_CONTROL) | (1 << F_CACHE_LINE) | (1 << F_FUNC_MASK),
                   [(DEVICE_CONTROL, 0x0F0F), (BRIDGE + 0x040, 0x20),
                    (DP_FUNCTIONS, (first.func_mask & 0xFF) | (int(first.link_up) << 8))])
    _, refused, _ = await fw.command(CMD_COMMIT)
    checks.check(refused == 0, f'legal commit in the batch refused ({refused})')
    await fw.stage(second.index, 1 << F_DEVICE, [(DP_TOPOLOGY, topology_word(second, first.device))])
    _, refused, _ = await fw.command(CMD_COMMIT)
    checks.check(refused == 0, f'commit in the batch refused before END ({refused})')
    during = await cfg_read(env, bridge, 0x48, checked=False)
    checks.check(during & 0xFFFF == 0x0F0F & 0x79FF,
                 f'Device Control during the open batch 0x{during:08x}')
    await cfg_write(env, bridge, 0x3C, 0x5A, be=0x1)
    _, refused, where = await fw.command(CMD_END)
    seen['check'] = (refused, where)
    checks.check(refused == R_DEVICE_TWICE, f'device number given twice: refusal {refused} at '
                                            f'{where}')
    after = await cfg_read(env, bridge, 0x48)
    checks.check(after == 0x00002810, f'Device Control 0x{after:08x} after the batch was undone')
    line = await cfg_read(env, bridge, 0x3C)
    checks.check(line & 0xFF == 0x5A, f'host Interrupt Line 0x{line:08x} after the undo')
    await cfg_write(env, bridge, 0x3C, rows[first.index][8] >> 8 & 0xFF, be=0x1)

    # ABORT puts back an open batch
    await soc.write(CONTROL, CMD_BEGIN)
    await fw.wait()
    await fw.stage(second.index, (1 << F_LINK_CONTROL) | (1 << F_INTERRUPT_LINE),
                   [(LINK_CONTROL, 0x00C3), (BRIDGE + 0x040, 0x7700)])
    await fw.command(CMD_COMMIT)
    _, refused, _ = await fw.command(CMD_ABORT)
    seen['abort'] = refused
    checks.check(refused == R_ABORT, f'ABORT: refusal {refused}')

    # the 17th commit of a batch is refused and the batch stays open
    await soc.write(CONTROL, CMD_BEGIN)
    await fw.wait()
    refusals = []
    for n in range(BATCH_COMMITS + 1):
        dp = dps[n % len(dps)]
        await fw.stage(dp.index, 1 << F_DEVICE_CONTROL, [(DEVICE_CONTROL, 0x0100 + n)])
        status, refused, _ = await fw.command(CMD_COMMIT)
        refusals.append(refused)
    seen['undo_full'] = refusals[-1]
    checks.check(refusals[:-1] == [0] * BATCH_COMMITS and refusals[-1] == R_UNDO_FULL,
                 f'refusals in a batch of 17: {refusals}')
    checks.check(status & 2, f'batch closed by the refused commit: STATUS 0x{status:08x}')
    _, refused, _ = await fw.command(CMD_ABORT)
    checks.check(refused == R_ABORT, f'ABORT of the full batch: refusal {refused}')

    # a lone commit that creates a DP on a UP that is not present
    free = next(i for i in range(511, 0, -1) if i not in topo.dps)
    absent_up = next(u for u in range(63, 0, -1) if u not in topo.ups)
    before_free = await fw.load(free)
    await fw.stage(free, (1 << F_PRESENT) | sum(1 << bit for bit in F_DP_FIELDS),
                   [(PRESENT, 1), (DP_TOPOLOGY, absent_up | (1 << 8) | (LINK_CODES['ep'] << 16)),
                    (DP_FUNCTIONS, 1 | (1 << 8))])
    _, refused, where = await fw.command(CMD_COMMIT)
    seen['lone'] = (refused, where)
    checks.check(refused == R_UP_ABSENT, f'DP {free} on absent UP {absent_up}: refusal {refused}')
    checks.check(await fw.load(free) == before_free, f'DP {free} left changed by a refused commit')

    # every row as it was
    for dp in dps:
        row = await fw.load(dp.index)
        checks.check(row == rows[dp.index], f'DP {dp.index} row changed: {row} for '
                                            f'{rows[dp.index]}')
    dut._log.info("refusals seen: %s", seen)
    record('topology_commit_refusals', {k: str(v) for k, v in seen.items()})
    await mixed_traffic(env, 30)
    env.board.finish()
    checks.finish()
