"""Bridge configuration reads mixed with SoC reads after the SoC link is declared down."""

import cocotb
from cocotb.triggers import Timer
from cocotb.utils import get_sim_time

from linkdown_tests import declare_soc_down, soc_back
from linkloss_count_tests import check_ur_delay, quiet
from linkmodel.env import TopEnv
from np_wait_tests import COMMAND, routing
from reset_tests import COUNT_LOCAL_UR, COUNT_TRACKER_UR, wait_all
from top_tests import CORE_MHZ, SEED, record
from vswref import DpSpec, Topology, UpSpec
from vswref.soc import SocBar
from vswref.tlp import CPL_UR, Tlp

UR_BOUND_NS = 500.0
GROUPS = 40
SHORT_GAP_NS, LONG_GAP_NS = 200, 1000

UP_WINDOW = (0x8000_0000, 0x8FFF_FFFF)
PORT_WINDOW = {0: (0x8000_0000, 0x80FF_FFFF), 1: (0x8100_0000, 0x81FF_FFFF),
               2: (0x8200_0000, 0x82FF_FFFF)}
PORT_BUS = {0: 3, 1: 4, 2: 5}
PORT_DEVICE = {0: 0, 1: 1, 2: 2}
UP_BUSES = (1, 2, 10)


def three_port_topology():
    return Topology({0: UpSpec(0)}, {port: DpSpec(port, 0, PORT_DEVICE[port], 'ep', None, 1)
                                     for port in PORT_WINDOW})


async def three_port_env(dut):
    """UP 0 on bus 1 with DPs 0 to 2 on bus 2, each with one SoC function
    whose BAR fills the DP's memory window."""
    env = TopEnv(dut, seed=SEED, topo=three_port_topology())
    commits = [('up', 0, routing(*UP_BUSES, UP_WINDOW))]
    commits += [('dp', port, routing(UP_BUSES[1], PORT_BUS[port], PORT_BUS[port],
                                     PORT_WINDOW[port]))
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
    await Timer(2, unit='us')
    return env


def group_gaps(rng, count):
    """Gaps between group starts: runs of two to six short gaps between one
    or two long ones."""
    gaps = []
    while len(gaps) < count:
        gaps += [SHORT_GAP_NS] * rng.randint(2, 6) + [LONG_GAP_NS] * rng.randint(1, 2)
    return gaps[:count]


def longest_run(gaps, value):
    best = run = 0
    for gap in gaps:
        run = run + 1 if gap == value else 0
        best = max(best, run)
    return best


def link_down_ur(switch, tlp):
    """The UR that a memory read behind a down SoC link must get: the top
    UP's ID as completer, the read's byte count and lower address."""
    return Tlp.cpl(switch.up_id(), tlp.req_id, tlp.tag, CPL_UR, tlp.total_bytes(),
                   tlp.addr & 0x7F, tc=tlp.tc, attr=tlp.attr)


def extreme(pick, values):
    return round(pick(values), 1) if values else None


def pin_ns(record):
    return (record.end_ps - record.frame.first_bit_ps) / 1000.0


def check_reads(reads, switch, problems):
    """Each read ends in exactly its UR. Returns the group, DP and
    pin-to-pin time of each."""
    times = []
    for group, port, record in reads:
        want = link_down_ur(switch, record.tlp)
        if record.completions != [want]:
            problems.append(f'read tag {record.tlp.tag} to DP {port}: expected {want}, got '
                            f'{record.completions}')
            continue
        times.append((group, port, pin_ns(record)))
    return times


def check_configs(configs, problems):
    """Each configuration read ends in exactly the model's completion."""
    times = []
    for want, record in configs:
        if record.completions != [want]:
            problems.append(f'configuration read tag {record.tlp.tag} of bus {record.tlp.bus} '
                            f'device {record.tlp.dev} register 0x{record.tlp.reg:02x}: expected '
                            f'{want}, got {record.completions}')
            continue
        times.append(pin_ns(record))
    return times


@cocotb.test()
async def cfg_reads_linkdown(dut):
    """After the SoC link is declared down, the host sends 40 groups, 0.2 or
    1.0 us apart, of two configuration reads of the DP bridges and one
    one-DW read to each DP's window. Every read must get its UR within 500 ns
    of its first bit at the host pins and be counted, every configuration
    read the model's completion, and the testbench must see each dispatch UR
    reach the local completion queue 8 cycles after its header."""
    env = await three_port_env(dut)
    host, soc = env.host, env.soc
    rng = env.rng

    # each window reaches its port while the link is up
    for port, (base, _) in PORT_WINDOW.items():
        await env.host_request(Tlp.mrd(base + 0x40, 1, host.requester_id, host.next_tag()))
    await env.settle()
    env.board.finish()
    before = [await soc.read(a) for a in (COUNT_LOCAL_UR, COUNT_TRACKER_UR)]

    quiet(env)
    declared = await declare_soc_down(env)

    gaps = group_gaps(rng, GROUPS - 1) + [0]
    reads, configs = [], []
    for group, gap in enumerate(gaps):
        for _ in range(2):
            port = rng.choice(sorted(PORT_WINDOW))
            tlp = Tlp.cfgrd(True, UP_BUSES[1], PORT_DEVICE[port], 0, 4 * rng.randrange(16),
                            host.requester_id, host.next_tag())
            decision = env.switch.route_down(tlp)
            assert decision.action == 'local', f'model decision for {tlp}: {decision}'
            configs.append((decision.tlp, host.send(tlp)))
        for port, (base, _) in sorted(PORT_WINDOW.items()):
            tlp = Tlp.mrd(base + 4 * rng.randrange(1024), 1, host.requester_id, host.next_tag())
            reads.append((group, port, host.send(tlp)))
        if gap:
            await Timer(gap, unit='ns')
    await wait_all([r for _, _, r in reads] + [r for _, r in configs], 100)
    last_us = (get_sim_time('ps') - declared) / 1e6

    problems = {'reads': [], 'configs': [], 'late_ur': [], 'ur_delay': [], 'unchecked': [],
                'counted': []}
    read_times = check_reads(reads, env.switch, problems['reads'])
    config_times = check_configs(configs, problems['configs'])
    late = [(group, port, round(ns, 1)) for group, port, ns in read_times if ns > UR_BOUND_NS]
    if late:
        problems['late_ur'].append(f'{len(late)} of {len(reads)} URs later than '
                                   f'{UR_BOUND_NS:.0f} ns, worst '
                                   f'{max(ns for _, _, ns in late):.1f} ns')
    bench = check_ur_delay(dut, problems['ur_delay'])
    problems['ur_delay'] = [text for text in problems['ur_delay'] if text]
    if bench['checked'] != len(reads):
        problems['unchecked'].append(f'the testbench checked {bench["checked"]} dispatch '
                                     f'URs, {len(reads)} reads were sent')

    # register requests travel on the SoC link
    await soc_back(env)
    await Timer(5, unit='us')
    after = [await soc.read(a) for a in (COUNT_LOCAL_UR, COUNT_TRACKER_UR)]
    local_ur, tracker_ur = [(a - b) & 0xFFFFFFFF for a, b in zip(after, before)]
    if local_ur + tracker_ur != len(reads):
        problems['counted'].append(f'{len(reads)} URs sent, counted {local_ur} local and '
                                   f'{tracker_ur} tracker URs')

    by_port = {port: [ns for _, slot, ns in read_times if slot == port] for port in PORT_WINDOW}
    figures = {
        'core_mhz': CORE_MHZ, 'groups': GROUPS,
        'gaps': ''.join('s' if gap == SHORT_GAP_NS else 'L' for gap in gaps[:-1]),
        'short_gaps': gaps.count(SHORT_GAP_NS),
        'longest_short_run': longest_run(gaps, SHORT_GAP_NS),
        'reads': len(reads), 'ur_worst_ns': extreme(max, [ns for _, _, ns in read_times]),
        'ur_best_ns': extreme(min, [ns for _, _, ns in read_times]),
        'ur_over_bound': len(late), 'late_group_dp_ns': late,
        'ur_worst_by_dp_ns': {port: extreme(max, v) for port, v in by_port.items()},
        'config_reads': len(configs), 'config_worst_ns': extreme(max, config_times),
        'config_best_ns': extreme(min, config_times),
        'last_completion_after_declaration_us': round(last_us, 2),
        'local_ur_counted': local_ur, 'tracker_ur_counted': tracker_ur,
        'ur_delay': bench, 'problems': problems,
        'sim_us': round(get_sim_time('ns') / 1000, 1)}
    dut._log.info("configuration and SoC reads with the SoC link down at %d MHz: %s",
                  CORE_MHZ, figures)
    record('cfg_reads_linkdown', figures)
    found = [text for texts in problems.values() for text in texts]
    for text in found:
        dut._log.error("%s", text)
    assert not found, f'{len(found)} problems, first: {found[0]}'
