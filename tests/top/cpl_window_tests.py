"""Host Cpl windows at the smallest size the local reservation allows, and
one header below it."""

import os

import cocotb
from cocotb.triggers import Timer

from linkmodel.env import TRACKER, TopEnv
from linkmodel.frames import CLASS_CPL
from linkmodel.traffic import placed_bars
from register_tests import Registers
from review_tests import watch_cpl_credit
from top_tests import SEED
from vswref.tlp import CPL_SC, Tlp

CORE_MHZ = int(os.environ.get('CORE_MHZ', '90'))
T_STATUS = 0x018
WINDOW_SHORT = 1 << 3
# four Cpl headers and data credits reserved for local completions, and the
# data credits of a 256-byte completion
SMALLEST = (5, 20)
MAX_READ_DW = 64


async def start(dut, window):
    env = TopEnv(dut, seed=SEED, n_dps=6)
    env.host.window[CLASS_CPL] = window
    await env.bring_up()
    await env.program()
    regs = Registers(env.soc, dut._log)
    status = await regs.read(TRACKER + T_STATUS)
    dut._log.info("host Cpl window %s: tracker STATUS 0x%x", window, status)
    return env, regs, status


def large_bars(env):
    return [(f, b) for f, b in placed_bars(env.enumeration) if b.size >= 4 * MAX_READ_DW]


@cocotb.test()
async def cpl_window_smallest(dut):
    """With 5 Cpl headers and 20 data credits the router reports nothing, and
    256-byte SoC completions and configuration completions, several of each
    outstanding, all reach the host within its window."""
    env, regs, status = await start(dut, SMALLEST)
    assert not status & WINDOW_SHORT, f'window {SMALLEST} reported as too small (0x{status:x})'
    host = env.host
    overruns = watch_cpl_credit(host)
    bars = large_bars(env)
    assert bars, 'no BAR of 256 bytes or more'
    bridges = env.enumeration.bridges
    records = []
    for n in range(24):
        f, bar = bars[n % len(bars)]
        offset = (n * 4 * MAX_READ_DW) % bar.size
        records.append(env.host_send(Tlp.mrd(bar.address + offset, MAX_READ_DW, host.requester_id,
                                             host.next_tag()))[1])
        b = bridges[n % len(bridges)]
        records.append(env.host_send(Tlp.cfgrd(b.bus != 0, b.bus, b.dev, b.fn, 0x00,
                                               host.requester_id, host.next_tag()))[1])
        if n % 6 == 5:
            await env.settle()
    await env.settle()
    assert all(r.done.is_set() and r.completions[-1].status == CPL_SC for r in records), \
        f'{sum(not r.done.is_set() for r in records)} of {len(records)} reads unanswered'
    assert not overruns, f'{len(overruns)} completions beyond the host Cpl limit'
    status = await regs.read(TRACKER + T_STATUS)
    assert not status & WINDOW_SHORT, f'window reported as too small later (0x{status:x})'
    env.board.finish()
    assert not regs.errors, regs.errors[0]


@cocotb.test()
async def cpl_window_below(dut):
    """With 4 Cpl headers the four that the host arbiter reserves leave the
    upstream queue nothing. The router reports the window at link-up, a
    configuration read is still answered, and a SoC read waits for good."""
    env, regs, status = await start(dut, (SMALLEST[0] - 1, 1024))
    assert status & WINDOW_SHORT, f'window below {SMALLEST} not reported (0x{status:x})'
    host = env.host
    host.on_completion = None
    env.soc.on_arrival = None
    env.soc.on_answer = None
    b = env.enumeration.bridges[0]
    config = host.send(Tlp.cfgrd(b.bus != 0, b.bus, b.dev, b.fn, 0x00, host.requester_id,
                                 host.next_tag()))
    await Timer(10, unit='us')
    assert config.done.is_set(), 'configuration read unanswered with a 4-header window'
    f, bar = placed_bars(env.enumeration)[0]
    soc_read = host.send(Tlp.mrd(bar.address, 1, host.requester_id, host.next_tag()))
    await Timer(40, unit='us')
    answered = soc_read.done.is_set()
    dut._log.info("4-header window: SoC read %s after 40 us", 'answered' if answered else 'waiting')
    assert not answered, 'SoC read answered although the reservation holds the whole window'
    assert not regs.errors, regs.errors[0]
