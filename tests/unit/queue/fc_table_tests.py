"""Latest-limit table against a model: bursts of random updates on few keys,
the output often stalled, so that entries change again while they are sent,
and after every burst a quiet spell in which each key's last limit must come
out."""
import random

import cocotb
from cocotb.clock import Clock
from cocotb.triggers import ClockCycles, FallingEdge, ReadOnly, RisingEdge


async def reset(dut):
    cocotb.start_soon(Clock(dut.clk, 10, unit="ns").start())
    dut.rst.value = 1
    for sig in ("in_valid", "in_per_port", "in_port", "in_class", "in_hdr", "in_data", "out_ready"):
        getattr(dut, sig).value = 0
    await ClockCycles(dut.clk, 3)
    dut.rst.value = 0
    await RisingEdge(dut.clk)
    await ReadOnly()
    assert not int(dut.in_ready.value), "the table takes an update while it clears"
    await ClockCycles(dut.clk, 1030)


@cocotb.test()
async def random_updates(dut):
    await reset(dut)
    rng = random.Random(3)
    latest = {}
    sent = {}
    counter = 0
    misses = []
    outputs = 0
    keys = [(port, cls) for port in (0, 1, 511) for cls in (0, 1)]
    checks = 0
    for cycle in range(60000):
        await FallingEdge(dut.clk)
        phase = (cycle // 400) % 3
        quiet = cycle % 400 >= 340
        if cycle % 400 == 0 and cycle:
            checks += 1
            misses.extend(f"cycle {cycle}: {key} last sent {sent.get(key)}, last written {values[-1]}"
                          for key, values in latest.items() if sent.get(key) != values[-1])
        valid = not quiet and rng.random() < (0.9, 0.6, 0.3)[phase]
        ready = quiet or rng.random() < (0.1, 0.5, 0.9)[phase]
        port, cls = rng.choice(keys)
        counter += 1
        value = counter & 0xFFFF
        dut.in_valid.value = int(valid)
        dut.in_per_port.value = 1
        dut.in_port.value = port
        dut.in_class.value = cls
        dut.in_hdr.value = value >> 10
        dut.in_data.value = value & 0x3FF
        dut.out_ready.value = int(ready)
        await ReadOnly()
        # each key waits in the key FIFO at most once, which bounds it at 1,024
        if int(dut.key_count.value) > len(keys):
            misses.append(f"cycle {cycle}: {int(dut.key_count.value)} keys waiting, of {len(keys)}")
        if valid and not int(dut.in_ready.value):
            misses.append(f"cycle {cycle}: update not taken")
        if ready and int(dut.out_valid.value):
            key = (int(dut.out_port.value), int(dut.out_class.value))
            got = ((int(dut.out_hdr.value) & 0x3F) << 10) | (int(dut.out_data.value) & 0x3FF)
            outputs += 1
            # an output is a value written for that key, never older than the last one sent
            if key not in latest or got not in latest[key]:
                misses.append(f"cycle {cycle}: {key} sent {got}, never written")
            elif key in sent and latest[key].index(got) < latest[key].index(sent[key]):
                misses.append(f"cycle {cycle}: {key} sent {got} after the newer {sent[key]}")
            else:
                sent[key] = got
        await RisingEdge(dut.clk)
        if valid:
            latest.setdefault((port, cls), []).append(value)
    dut._log.info("%d outputs, %d keys, %d quiet checks", outputs, len(latest), checks)
    assert not misses, "\n".join(misses[:20])
    assert outputs > 2000
