"""Upstream queue tests of the credit that the host TX arbiter returns for
TLPs it drains unsent."""
import cocotb
from cocotb.triggers import ReadOnly, RisingEdge

from queue_tests import CC, CNP, CP, Harness, Tlp, data_credits

PORTS = (1, 2, 6)
WAITING = 12
DWORDS = {CP: 8, CNP: 0, CC: 8}
NAMES = {CP: "P", CNP: "NP", CC: "Cpl"}


async def pulse(h, cls, data, local, local_after):
    """A return and, for Cpl, a local completion reservation ``local_after``
    cycles later (0 or 1)."""
    dut = h.dut
    dut.ret_valid.value = 1
    dut.ret_class.value = cls
    dut.ret_data.value = data
    for cycle in range(2):
        if local and cycle == local_after:
            dut.ext_cpl_valid.value = 1
            dut.ext_cpl_data.value = 1
        await RisingEdge(dut.clk)
        await h._after_edge()
        dut.ret_valid.value = 0
        dut.ext_cpl_valid.value = 0


async def watch(dut, cls, local, marks, cycle):
    """Marks every cycle in which a return of the class waits to be counted
    while a grant of the class is in the fetch stage and, for Cpl, a local
    completion is charged, so that all three would change the consumed
    count at one edge."""
    while True:
        await RisingEdge(dut.clk)
        await ReadOnly()
        cycle[0] += 1
        grant = (int(dut.records.g_hot.value) >> cls) & 1
        waiting = (int(dut.records.back_hdr.value) >> (8 * cls)) & 0xFF
        charged = int(dut.records.ext_q.value) if local else 1
        if grant and waiting and charged:
            marks.append(cycle[0])


async def return_round(dut, h, cls, shift, local, local_after):
    """One TLP of the class is charged and then returned as drained, while
    WAITING more of the class stand behind a limit that covers all but one of
    them once the return is counted. The new limit and the return (with a local reservation for Cpl) come
    ``shift`` cycles apart. With the return counted once, exactly WAITING - 1
    leave; without it one fewer, counted twice one more."""
    dws = DWORDS[cls]
    need = data_credits(cls, dws)
    await h.credit(0, cls, 1, need)
    await h.enqueue(Tlp("D0", PORTS[0], cls, dws))
    await h.idle(20)
    assert h.out_order == ["D0"], h.out_order
    for n in range(WAITING):
        await h.enqueue(Tlp(f"T{n}", PORTS[n % len(PORTS)], cls, dws))
    await h.idle(10)
    assert h.out_order == ["D0"], f"listed TLPs left without credit: {h.out_order}"

    # The host never counted D0, so its new limit covers WAITING - 1 of the
    # others and, for Cpl, the local completion (one header and one data
    # credit). D0 comes back.
    local_hdr, local_data = (1, 1) if local else (0, 0)
    limit_hdr = WAITING - 1 + local_hdr
    limit_data = (WAITING - 1) * need + local_data
    hc, dc = h.consumed[("class", cls)]
    h.consumed[("class", cls)] = (hc - 1, dc - need)
    update = cocotb.start_soon(h.credit(0, cls, limit_hdr, limit_data))
    await h.idle(shift)
    await pulse(h, cls, need, local, local_after)
    await update
    await h.idle(150)

    misses = []
    out = len(h.out_order) - 1
    if out != WAITING - 1:
        misses.append(f"{out} of {WAITING} waiting TLPs left, {WAITING - 1} expected")
    if cls == CC:
        left = (int(dut.cpl_hdr_left.value), int(dut.cpl_data_left.value))
        if left != (0, 0):
            misses.append(f"Cpl credit left {left[0]}/{left[1]}, none expected")
    return misses + h.errors


async def return_sweep(dut, cls, shifts, local):
    misses = []
    met = []
    rounds = [(shift, after) for shift in shifts for after in ((0, 1) if local else (0,))]
    for number, (shift, after) in enumerate(rounds):
        h = Harness(dut)
        await h.start(clock=number == 0)
        marks = []
        watcher = cocotb.start_soon(watch(dut, cls, local, marks, [0]))
        found = await return_round(dut, h, cls, shift, local, after)
        misses.extend(f"shift {shift}, local after {after}: {m}" for m in found)
        watcher.kill()
        h.stop()
        if marks:
            met.append((shift, after) if local else shift)
    dut._log.info("%s return waited beside a grant%s in one cycle at shifts %s", NAMES[cls],
                  " and a local completion charge" if local else "", met)
    if not met:
        misses.append("no shift brought the return and a grant of its class into one cycle")
    assert not misses, "\n".join(misses[:20])


@cocotb.test(timeout_time=6000, timeout_unit="us")
async def return_meets_grant_and_reservation(dut):
    """A Cpl return and a local completion reservation, in one cycle and a
    cycle apart, swept across a run of Cpl grants, so that some round has the
    waiting return, the grant and the reservation meet the Cpl consumed count
    at one edge."""
    await return_sweep(dut, CC, range(0, 36), local=True)


@cocotb.test(timeout_time=6000, timeout_unit="us")
async def return_meets_grant(dut):
    """P and NP returns swept across a run of grants of their class."""
    await return_sweep(dut, CP, range(0, 30), local=False)
    await return_sweep(dut, CNP, range(0, 30), local=False)
