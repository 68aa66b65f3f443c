"""The class in which the router returns link credit, seen in its FC updates
at the pins."""

import cocotb
from cocotb.triggers import Timer
from cocotb.utils import get_sim_time

from linkmodel.env import TopEnv
from linkmodel.frames import CLASS_CPL, CLASS_NAMES, CLASS_NP, CLASS_P
from passing_tests import two_ports
from register_tests import Registers
from top_tests import CORE_MHZ, SEED, ready, record
from vswref.tlp import CPL_SC, Tlp

# INIT_* of the link chapter, flow control
INIT_HEADERS = {CLASS_P: 12, CLASS_NP: 8, CLASS_CPL: 12}
UR_REQUESTS = 150
MALFORMED_FROM = {'host': 22, 'soc': 23}
CLASS_OF = {number: name for name, number in CLASS_NAMES.items()}


def moved(before, after):
    """Header and data credits returned per class between two limit sets."""
    return {CLASS_OF[cls]: ((after[cls][0] - before[cls][0]) % 256,
                            (after[cls][1] - before[cls][1]) % 4096)
            for cls in (CLASS_P, CLASS_NP, CLASS_CPL)}


@cocotb.test()
async def ur_cpl_credit_soc(dut):
    """Port A sends memory reads inside its own DP's window and Type 0
    configuration reads, all answered with UR, and no completion. The SoC
    link's Cpl limit must stay where it started, and every NP credit must
    come back."""
    env = await ready(dut, 4, scan=False)
    (f, bar), _ = two_ports(env)
    soc = env.soc
    link = soc.link
    await Timer(3, unit='us')
    initial = dict(link.limit)
    assert initial[CLASS_CPL][0] == INIT_HEADERS[CLASS_CPL], \
        f'SoC link Cpl header limit {initial[CLASS_CPL][0]} before any completion'
    start = get_sim_time('ns')
    first = len(link.fc_log)

    rid = env.model.requester_id(f.port, f.fn)
    for n in range(UR_REQUESTS):
        if n % 2:
            tlp = Tlp.cfgrd(False, 0, 0, 0, 0x00, rid, n)
        else:
            tlp = Tlp.mrd(bar.address + 4 * n, 1, rid, n)
        decision, _ = env.soc_send(tlp, f.port)
        assert decision.action == 'ur', f'model routes {tlp.kind} from port {f.port} to {decision}'
    while env.board.soc_cpl:
        await Timer(1, unit='us')
        assert get_sim_time('ns') - start < 200_000, \
            f'{len(env.board.soc_cpl)} of {UR_REQUESTS} URs not back at the SoC'
    await Timer(3, unit='us')

    cpl_limits = sorted({hdr for _, cls, hdr, _ in link.fc_log[first:] if cls == CLASS_CPL})
    returned = moved(initial, link.limit)
    figures = {'core_mhz': CORE_MHZ, 'requests': UR_REQUESTS, 'cpl_header_limits': cpl_limits,
               'returned': returned, 'soc_cpl': env.board.counts['soc_cpl']}
    env.log.info("UR to the SoC: %s", figures)
    record('ur_cpl_credit_soc', figures)
    env.board.finish()
    assert link.limit[CLASS_CPL] == initial[CLASS_CPL] and \
        set(cpl_limits) <= {initial[CLASS_CPL][0]}, \
        f'SoC link Cpl limit went from {initial[CLASS_CPL]} to {link.limit[CLASS_CPL]} over ' \
        f'{UR_REQUESTS} URs and no SoC completion (header limits seen {cpl_limits[:3]} to ' \
        f'{cpl_limits[-3:]})'
    assert returned['NP'] == (UR_REQUESTS % 256, 0) and returned['P'] == (0, 0), \
        f'credits returned for {UR_REQUESTS} header-only NP requests: {returned}'


def malformed_cases(requester):
    """A CplLk, a CplDLk and a message with a 3DW header, as DWs, with the
    header and data credits each must return per class."""
    cpl = Tlp.cpl(0x0100, requester, 0x21, CPL_SC, 4, 0).to_dwords()
    cpld = Tlp.cpl(0x0100, requester, 0x22, CPL_SC, 4, 0, data=[0x4C4B0001]).to_dwords()
    message = Tlp.msg(0x7F, 4, requester).to_dwords()[:3]

    def retype(dws, ft):
        return [(dws[0] & 0x00FFFFFF) | (ft << 24)] + dws[1:]

    none = (0, 0)
    return [('CplLk', retype(cpl, 0x0B), {'P': none, 'NP': none, 'Cpl': (1, 0)}),
            ('CplDLk', retype(cpld, 0x4B), {'P': none, 'NP': none, 'Cpl': (1, 1)}),
            ('3DW Msg', retype(message, 0x14), {'P': (1, 0), 'NP': none, 'Cpl': none})]


async def malformed_credit(dut, side):
    """One malformed TLP at a time from ``side``: each must come back as
    credit of its own class and be counted as malformed."""
    # no table is needed, as the parser drops these before any routing
    env = TopEnv(dut, seed=SEED, n_dps=4)
    await env.bring_up()
    regs = Registers(env.soc, dut._log)
    before_counts = await regs.counters()
    if side == 'host':
        link, port, requester = env.host.link, 0, env.host.requester_id
    else:
        link, port, requester = env.soc.link, 1, 0x0200
    arrivals = len(env.host.arrivals), len(env.soc.arrivals)
    await Timer(3, unit='us')

    errors = []
    source = 'SoC' if side == 'soc' else side
    figures = {'core_mhz': CORE_MHZ, 'side': side}
    for name, dws, want in malformed_cases(requester):
        before = dict(link.limit)
        link.send_tlp(dws, port=port)
        await Timer(3, unit='us')
        got = moved(before, link.limit)
        figures[name] = got
        if got != want:
            errors.append(f'{name} from the {source} returned {got}, expected {want}')
    counts = await regs.counters()
    delta = [(a - b) & 0xFFFFFFFF for a, b in zip(counts, before_counts)]
    counter = MALFORMED_FROM[side]
    figures['malformed_counted'] = delta[counter]
    env.log.info("malformed TLPs: %s", figures)
    record(f'malformed_credit_{side}', figures)
    if delta[counter] != 3:
        errors.append(f'counter {counter} (malformed from {source}) moved by {delta[counter]}, '
                      f'expected 3')
    if (len(env.host.arrivals), len(env.soc.arrivals)) != arrivals:
        errors.append('a malformed TLP was forwarded')
    assert not errors, '; '.join(errors)


@cocotb.test()
async def malformed_credit_host(dut):
    await malformed_credit(dut, 'host')


@cocotb.test()
async def malformed_credit_soc(dut):
    await malformed_credit(dut, 'soc')


CFG_WRITES = 24


@cocotb.test()
async def cfg_write_data_credit(dut):
    """Type 1 configuration writes from the host to a SoC function reach the
    SoC as Type 0 through the downstream queue, their data DW in the header.
    The host's NP limit must move by one header and one data credit per
    write, more writes than the NP data credits advertised at the start."""
    env = await ready(dut, 4, scan=False)
    (f, _), _ = two_ports(env)
    host = env.host
    link = host.link
    await Timer(3, unit='us')
    before = dict(link.limit)
    for n in range(CFG_WRITES):
        cpl = await env.host_request(Tlp.cfgwr(True, f.bus, f.dev, f.fn, 0x3C, n & 0xFF,
                                               host.requester_id, host.next_tag(), be=0x1))
        assert cpl.status == CPL_SC, f'configuration write {n}: status {cpl.status}'
    await Timer(3, unit='us')
    got = moved(before, dict(link.limit))
    dut._log.info("host credit back after %d configuration writes: %s", CFG_WRITES, got)
    record('cfg_write_data_credit', {'writes': CFG_WRITES, 'moved': got})
    assert got['NP'] == (CFG_WRITES, CFG_WRITES), \
        f'host NP limit moved by {got["NP"]} over {CFG_WRITES} configuration writes'
    env.board.finish()
