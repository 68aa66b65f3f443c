import random

import cocotb
from cocotb.triggers import FallingEdge

from vswref import Switch, random_topology

import routeref
import runner
import test_map


async def compile_and_check(dut, sw, rng, label):
    await test_map.start(dut)
    await test_map.load(dut, sw)
    await FallingEdge(dut.clk)
    dut.rst.value = 0
    await test_map.wait_flip(dut)
    cycles = int(dut.last_cycles.value)
    dut._log.info('%s: %d window boundaries, %d map entries, compile %d cycles (%.1f us at 75 MHz)',
                  label, routeref.boundary_count(sw), int(dut.entries_used.value), cycles,
                  cycles / 75.0)
    await test_map.check_map(dut, sw, rng)
    return cycles


@cocotb.test()
async def full_table_tree(dut):
    rng = random.Random(1)
    sw = Switch(random_topology(rng, 512, n_ups=64))
    routeref.nest_windows(sw)
    assert routeref.boundary_count(sw) == 2304
    cycles = await compile_and_check(dut, sw, rng, 'random tree of 64 UPs')
    assert cycles <= 18750, f'compile took {cycles} cycles'


@cocotb.test()
async def full_table_chain(dut):
    rng = random.Random(1)
    sw = Switch(routeref.chain_topology())
    routeref.nest_windows(sw)
    cycles = await compile_and_check(dut, sw, rng, 'chain of 64 UPs')
    assert cycles <= 18750, f'compile took {cycles} cycles'


def test_compile():
    # its own build directory, because test_map builds the same top beside it
    runner.run('tb_route_map', 'test_compile', sources=test_map.MAP_RTL,
               build_name='tb_route_map_compile_icarus')
