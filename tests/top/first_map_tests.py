"""The first route map after a board reset, before firmware builds a table."""

import cocotb
from cocotb.triggers import Timer
from cocotb.utils import get_sim_time

from linkmodel.env import TopEnv
from reset_tests import forget_traffic
from top_tests import CORE_MHZ, SEED, mixed_traffic, record
from vswref import HostEnumerator, send_through_model
from vswref.tlp import CPL_UR, Tlp

ROUTE = 0x06000
MAP_STATUS = ROUTE + 0x000
COMPILE_COUNT = ROUTE + 0x004
MAP_ENTRIES = ROUTE + 0x00C
MAP_LIVE = 1 << 31
RESET_NS = 2000
# the compile of the empty table ends well inside this after the release
LIVE_LIMIT_US = 600


async def build_with_top_up_on(env, bus):
    """Firmware builds the table that the host's enumeration leaves, with UP 0
    moved to another primary bus."""
    env.enumeration = HostEnumerator(send_through_model(env.switch, env.model)).enumerate()
    env.switch.firmware_commit('up', 0, {'primary_bus': bus}, {'primary_bus'})
    await env.firmware.program(env.topo, env.switch)


async def read_ur(env, address):
    """A host memory read that must get UR; returns its completer ID."""
    host = env.host
    cpl = await host.request(Tlp.mrd(address, 1, host.requester_id, host.next_tag()), 100)
    assert cpl.status == CPL_UR, f'read of 0x{address:x} completed with status {cpl.status}'
    return cpl.completer_id


@cocotb.test()
async def first_map_board_reset(dut):
    """A table with UP 0 on primary bus 1, then a board reset in mid-traffic.
    The first map afterwards must be that of the empty table (one boundary),
    and host reads must get UR with completer ID 0x0000."""
    env = TopEnv(dut, seed=SEED, n_dps=4)
    await env.bring_up()
    await build_with_top_up_on(env, 1)
    host = env.host
    bar = next(b for f in env.enumeration.functions for b in f.bars if b.address is not None)
    addresses = [bar.address, 0x1000_0000]
    # the host checks completer IDs itself from here on
    env.board.strict = False
    host.on_completion = None
    before = [await read_ur(env, 0x1000_0000)]
    assert before == [0x0100], f'UR completer 0x{before[0]:04x} with UP 0 on primary bus 1'

    restarts = host.link.restarts, env.soc.link.restarts
    traffic = cocotb.start_soon(mixed_traffic(env, 200))
    await Timer(4, unit='us')
    dut.board_rst_n.value = 0
    await Timer(RESET_NS, unit='ns')
    dut.board_rst_n.value = 1
    released = get_sim_time('ns')
    traffic.cancel()
    forget_traffic(env)
    while (host.link.restarts, env.soc.link.restarts) == restarts or \
            not (host.link.up and env.soc.link.up):
        await Timer(5, unit='us')
        assert get_sim_time('ns') - released < 900_000, \
            f'links did not restart (host {host.phy.state}, soc {env.soc.phy.state})'
    await Timer(2, unit='us')
    links_us = (get_sim_time('ns') - released) / 1000

    status = await env.soc.read(MAP_STATUS)
    while not status & MAP_LIVE:
        assert get_sim_time('ns') - released < LIVE_LIMIT_US * 1000, \
            f'no route map live {LIVE_LIMIT_US} us after the board reset, MAP_STATUS 0x{status:08x}'
        await Timer(2, unit='us')
        status = await env.soc.read(MAP_STATUS)
    live_us = (get_sim_time('ns') - released) / 1000
    entries = await env.soc.read(MAP_ENTRIES)
    compiles = await env.soc.read(COMPILE_COUNT)
    completers = [await read_ur(env, address) for address in addresses]
    figures = {'core_mhz': CORE_MHZ, 'links_up_us': round(links_us, 1),
               'map_live_by_us': round(live_us, 1), 'map_entries': entries,
               'compiles': compiles, 'completer_ids': [hex(c) for c in completers]}
    env.log.info("first map after the board reset: %s", figures)
    record('first_map_board_reset', figures)
    assert entries == 1 and completers == [0, 0], \
        f'first map after the board reset has MAP_ENTRIES {entries} (expected 1), and reads ' \
        f'with an empty table got UR with completer IDs {[hex(c) for c in completers]} ' \
        f'(expected 0x0)'
