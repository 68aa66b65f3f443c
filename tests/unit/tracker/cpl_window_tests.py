"""The host Cpl window check: only the first class FC for Cpl after reset
counts, against 5 headers and 20 data credits."""

import cocotb
from cocotb.clock import Clock
from cocotb.triggers import RisingEdge

CLASS_P, CLASS_NP, CLASS_CPL = 0, 1, 2


async def reset(dut):
    dut.rst.value = 1
    for name in ("fc_valid", "fc_ready", "fc_per_port", "fc_class", "fc_hdr", "fc_data"):
        getattr(dut, name).value = 0
    for _ in range(3):
        await RisingEdge(dut.clk)
    dut.rst.value = 0
    await RisingEdge(dut.clk)


async def fc(dut, cls, hdr, data, per_port=0):
    dut.fc_valid.value = 1
    dut.fc_ready.value = 1
    dut.fc_per_port.value = per_port
    dut.fc_class.value = cls
    dut.fc_hdr.value = hdr
    dut.fc_data.value = data
    await RisingEdge(dut.clk)
    dut.fc_valid.value = 0
    for _ in range(3):
        await RisingEdge(dut.clk)


@cocotb.test()
async def first_cpl_limit_decides(dut):
    cocotb.start_soon(Clock(dut.clk, 11112, unit="ps").start())
    # a limit offered but not taken does not count
    await reset(dut)
    dut.fc_valid.value = 1
    dut.fc_class.value = CLASS_CPL
    dut.fc_hdr.value = 1
    for _ in range(4):
        await RisingEdge(dut.clk)
    dut.fc_valid.value = 0
    await fc(dut, CLASS_CPL, 64, 1024)
    assert int(dut.short.value) == 0, "a limit that was not taken counted"
    cases = [((5, 20), 0), ((4, 1024), 1), ((5, 19), 1), ((64, 1024), 0), ((0, 0), 1)]
    for (hdr, data), want in cases:
        await reset(dut)
        # other classes and per-port limits come first and do not count
        await fc(dut, CLASS_P, 1, 1)
        await fc(dut, CLASS_NP, 1, 1)
        await fc(dut, CLASS_CPL, 1, 1, per_port=1)
        assert int(dut.short.value) == 0, "a limit other than the class Cpl one counted"
        await fc(dut, CLASS_CPL, hdr, data)
        assert int(dut.short.value) == want, f"window ({hdr}, {data}): short {int(dut.short.value)}"
        # later limits, such as a restart's free space, change nothing
        await fc(dut, CLASS_CPL, 1 if not want else 64, 1 if not want else 1024)
        assert int(dut.short.value) == want, f"window ({hdr}, {data}) changed by a later limit"
