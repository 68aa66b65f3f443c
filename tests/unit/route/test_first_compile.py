"""The first compile after a reset maps the swept, empty table, whatever the RAM held."""

import random

import cocotb
from cocotb.clock import Clock
from cocotb.triggers import FallingEdge, RisingEdge

import routeref
import runner

SOURCES = ['rtl/config/vsw_bridge_cfg.v', 'rtl/common/vsw_skid.v', 'rtl/route/vsw_route_sort.v',
           'rtl/route/vsw_route_compiler.v', 'tests/unit/route/tb_first_compile.v']


async def reset_and_wait_flip(dut, rows, limit=60000):
    """Leave rows in the RAM under reset, release it and follow the first compile."""
    dut.rst.value = 1
    dut.tb_we.value = 0
    await FallingEdge(dut.clk)
    for index, value in rows.items():
        dut.tb_we.value = 1
        dut.tb_index.value = index
        dut.tb_data.value = value
        await FallingEdge(dut.clk)
    dut.tb_we.value = 0
    await FallingEdge(dut.clk)
    dut.rst.value = 0
    buses = {}
    for _ in range(limit):
        await RisingEdge(dut.clk)
        await FallingEdge(dut.clk)
        if int(dut.compiler.bm_we.value):
            buses[int(dut.compiler.bm_addr.value)] = int(dut.compiler.bm_data.value)
        if int(dut.flip.value):
            return buses
    raise AssertionError('no flip')


def check_empty_map(dut, buses, label):
    reads = int(dut.sweep_reads.value)
    entries = int(dut.entries_used.value)
    top_pri = int(dut.top_pri.value)
    dut._log.info('%s: %d rows read during the sweep, %d map entries, UP 0 primary bus %d',
                  label, reads, entries, top_pri)
    assert reads == 0, f'{label}: {reads} rows read while the reset sweep ran'
    assert entries == 1, f'{label}: {entries} map entries, the empty table has 1'
    assert top_pri == 0, f'{label}: completer bus {top_pri}, the empty table gives 0'
    assert sorted(buses) == list(range(256)), f'{label}: bus map not written in full'
    claimed = [bus for bus, data in buses.items() if data & 3]
    assert not claimed, f'{label}: buses {claimed[:8]} claimed in the empty table'


@cocotb.test()
async def first_compile_after_reset(dut):
    cocotb.start_soon(Clock(dut.clk, 10, unit='ns').start())
    rng = random.Random(5)

    # a table that firmware built, UP 0 on primary bus 1, then a reset
    sw = routeref.random_switch(rng, 60)
    built = routeref.table(sw)
    built[512] = (built[512] & ~(0xFF << 42)) | (1 << 42)
    buses = await reset_and_wait_flip(dut, built)
    check_empty_map(dut, buses, 'reset of a built table')

    # power-up: the rows hold arbitrary bits
    junk = {index: rng.getrandbits(178) | 1 for index in range(576)}
    buses = await reset_and_wait_flip(dut, junk)
    check_empty_map(dut, buses, 'power-up with random rows')


def test_first_compile():
    runner.run('tb_first_compile', 'test_first_compile', sources=SOURCES)
