"""Small input FIFO against a list: random pushes and pops, the sink often
stalled, so the FIFO sits full for many cycles."""
import random

import cocotb
from cocotb.clock import Clock
from cocotb.triggers import ClockCycles, FallingEdge, RisingEdge


@cocotb.test()
async def random_push_pop(dut):
    depth = int(dut.DEPTH.value)
    rng = random.Random(depth)
    cocotb.start_soon(Clock(dut.clk, 10, unit="ns").start())
    dut.rst.value = 1
    dut.in_valid.value = 0
    dut.in_data.value = 0
    dut.out_ready.value = 0
    await ClockCycles(dut.clk, 3)
    dut.rst.value = 0

    expected = []
    sent = received = 0
    most = 0
    for cycle in range(20000):
        await FallingEdge(dut.clk)
        valid = rng.random() < 0.7
        ready = rng.random() < (0.1 if (cycle // 500) % 2 else 0.8)
        dut.in_valid.value = int(valid)
        dut.in_data.value = sent & 0xFFFFFFFF
        dut.out_ready.value = int(ready)
        await RisingEdge(dut.clk)
        if valid and int(dut.in_ready.value):
            expected.append(sent & 0xFFFFFFFF)
            sent += 1
        if ready and int(dut.out_valid.value):
            assert expected, f"cycle {cycle}: valid output with nothing stored"
            word = int(dut.out_data.value)
            assert word == expected[0], f"cycle {cycle}: read {word}, expected {expected[0]}"
            expected.pop(0)
            received += 1
        assert len(expected) <= depth, f"cycle {cycle}: {len(expected)} entries taken into {depth}"
        most = max(most, len(expected))
    dut._log.info("depth %d: %d words through, at most %d held", depth, received, most)
    assert received > 5000
