"""Ordering queue tests of the issue hold: model counterexamples and what the hold costs."""
import random

import cocotb
from cocotb.triggers import ReadOnly, RisingEdge, Timer

from queue_tests import CLASS_NAMES, CC, CNP, CP, Harness, Tlp, case_cycles, load_case

OP_CHARGE, OP_CREDIT, OP_ARRIVE = 1, 2, 3
BYPASS_CYCLES = 2
LATE_CYCLES = 5


async def execute_probe(dut, h, log):
    """Logs (cycle, operation, port) for every cycle with an operation in the
    execute stage."""
    while True:
        await RisingEdge(dut.clk)
        await ReadOnly()
        op = int(dut.op.value)
        if op:
            log.append((h.cycle, op, int(dut.op_port.value)))


def shared_ports(log):
    """Operations of one port in consecutive execute cycles, which means they
    were in the fetch and execute stages together. Only an arrival right
    behind a credit update may do that."""
    return [(a, b) for a, b in zip(log, log[1:]) if b[0] == a[0] + 1 and b[2] == a[2] and
            (a[1], b[1]) != (OP_CREDIT, OP_ARRIVE)]


def first_execute(log, op, port, after=0):
    for cycle, o, p in log:
        if o == op and p == port and cycle >= after:
            return cycle
    return None


# Case replay with a source per TLP
async def run_step(h, step, shift):
    if "after" in step:
        await h.idle(case_cycles(step["after"], shift))
    if "parallel" in step:
        tasks = [cocotb.start_soon(run_step(h, inner, shift)) for inner in step["parallel"]]
        for task in tasks:
            await task
    elif "enqueue" in step:
        source = 1 if step.get("source") == "B" else 0
        await h.enqueue(Tlp(step["enqueue"], step["port"], CLASS_NAMES[step["class"]],
                            step.get("dwords", 0), source))
    elif "credit" in step:
        c = step["credit"]
        await h.credit(c["port"], CLASS_NAMES[c["class"]], c["hdr"], c["data"])
    elif "idle" in step:
        await h.idle(case_cycles(step["idle"], shift))
    elif "stall" in step:
        h.hready = False
        await h.idle(step["stall"])
        h.hready = True


async def sweep_case(dut, name):
    """Replays a case from reset once per sweep value and checks every round
    for the expected order and the testbench's credit and order checks. Some
    round must bring two operations of port 3 within two cycles of each
    other, one right behind the other or held one cycle apart."""
    case = load_case(name)
    orders = [case["expect"]["order"], case["expect"].get("alternative_order")]
    misses = []
    closest = None
    for number, shift in enumerate(case["sweep"]):
        h = Harness(dut)
        await h.start(clock=number == 0)
        log = []
        probe = cocotb.start_soon(execute_probe(dut, h, log))
        for c in case.get("credits", []):
            await h.credit(c["port"], CLASS_NAMES[c["class"]], c["hdr"], c["data"])
        await h.idle(8)
        start = h.cycle
        for step in case["steps"]:
            await run_step(h, step, shift)
        await h.idle(40)
        probe.cancel()
        h.stop()
        if h.out_order not in orders:
            misses.append(f"shift {shift}: order {h.out_order}, expected {orders[0]}")
        misses.extend(f"shift {shift}: {error}" for error in h.errors)
        port3 = [(c, o) for c, o, p in log if p == 3 and c > start]
        gaps = [b[0] - a[0] for a, b in zip(port3, port3[1:])]
        if gaps and (closest is None or min(gaps) < closest):
            closest = min(gaps)
        dut._log.info("shift %d: port 3 executes %s, %d pairs of one port in consecutive cycles", shift,
                      port3, len(shared_ports(log)))
    assert closest is not None and closest <= 2, f"no round brought two operations of port 3 close, {closest}"
    assert not misses, "\n".join(misses[:20])


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def cex_hold_bypass(dut):
    await sweep_case(dut, "queue_cex_hold_bypass")


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def cex_hold_charge(dut):
    await sweep_case(dut, "queue_cex_hold_charge")


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def cex_hold_grant(dut):
    await sweep_case(dut, "queue_cex_hold_grant")


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def cex_hold_credit(dut):
    await sweep_case(dut, "queue_cex_hold_credit")


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def cex_hold_posted(dut):
    await sweep_case(dut, "queue_cex_hold_posted")


async def loaded_run(dut, queues, credits):
    """Loads header-only TLPs while the formatter stalls, then lets them go
    and returns the cycles in which headers left, with the execute log."""
    h = Harness(dut)
    await h.start()
    log = []
    probe = cocotb.start_soon(execute_probe(dut, h, log))
    for port, cls, hdr in credits:
        await h.credit(port, cls, hdr, 0)
    h.hready = False
    for i in range(max(len(names) for _, _, names in queues)):
        for port, cls, names in queues:
            if i < len(names):
                await h.enqueue(Tlp(names[i], port, cls, 0))
    await h.idle(10)
    h.out_order.clear()
    h.out_times.clear()
    h.hready = True
    await h.idle(80)
    probe.cancel()
    h.finish()
    return h, log


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def hold_single_queue_rate(dut):
    """One loaded queue still issues every third cycle, and its charges
    never meet the hold."""
    names = [f"R{i}" for i in range(12)]
    h, log = await loaded_run(dut, [(5, CNP, names)], [(5, CNP, 12)])
    gaps = [b - a for a, b in zip(h.out_times, h.out_times[1:])]
    dut._log.info("one queue, gaps %s", gaps)
    assert h.out_order[-12:] == names, h.out_order
    assert max(gaps[1:]) <= 3, f"gaps {gaps}"
    assert not shared_ports(log), shared_ports(log)


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def hold_two_port_rate(dut):
    """Two loaded queues on two ports issue every second cycle."""
    first = [f"R{i}" for i in range(8)]
    second = [f"S{i}" for i in range(8)]
    h, log = await loaded_run(dut, [(5, CNP, first), (6, CNP, second)], [(5, CNP, 8), (6, CNP, 8)])
    gaps = [b - a for a, b in zip(h.out_times, h.out_times[1:])]
    dut._log.info("two ports, gaps %s", gaps)
    assert len(h.out_order) == 16, h.out_order
    assert max(gaps[2:]) <= 2, f"gaps {gaps}"
    assert not shared_ports(log), shared_ports(log)


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def hold_one_port_two_queues_rate(dut):
    """The NP and Cpl queues of one port take turns every second cycle,
    although each grant waits for the other queue's charge to leave the
    fetch stage."""
    reads = [f"R{i}" for i in range(8)]
    cpls = [f"C{i}" for i in range(8)]
    h, log = await loaded_run(dut, [(5, CNP, reads), (5, CC, cpls)], [(5, CNP, 8)])
    gaps = [b - a for a, b in zip(h.out_times, h.out_times[1:])]
    dut._log.info("one port, two queues, gaps %s", gaps)
    assert sorted(h.out_order) == sorted(reads + cpls), h.out_order
    assert max(gaps[2:]) <= 2, f"gaps {gaps}"
    assert not shared_ports(log), shared_ports(log)


async def backlog_stream(dut, count=48, backlog=20):
    """One port with a backlog of reads while more reads for it come in as
    fast as the input takes them. Returns the mean and the median of the
    cycles between headers that leave while at least two more TLPs of the
    port wait, after the first eight, and the operations of one port in
    consecutive execute cycles."""
    h = Harness(dut)
    await h.start()
    log = []
    probe = cocotb.start_soon(execute_probe(dut, h, log))

    # header credit 24 ahead of what has left, as the modular check allows
    async def credit_loop():
        while True:
            consumed, _ = h.consumed.get((5, CNP), (0, 0))
            await h.credit(5, CNP, (consumed + 24) % 64, 0)
            await h.idle(8)

    credits = cocotb.start_soon(credit_loop())
    await h.idle(4)
    h.hready = False
    taken = []
    for i in range(backlog):
        await h.enqueue(Tlp(f"Q{i}", 5, CNP, 0))
        taken.append(h.cycle)
    await h.idle(10)
    h.out_order.clear()
    h.out_times.clear()
    h.hready = True
    for i in range(count):
        await h.enqueue(Tlp(f"R{i}", 5, CNP, 0))
        taken.append(h.cycle)
    await h.idle(200)
    credits.cancel()
    probe.cancel()
    h.finish()
    assert len(h.out_order) == count + backlog, h.out_order
    times = h.out_times
    gaps = []
    for i in range(1, len(times)):
        waiting = sum(1 for cycle in taken if cycle <= times[i - 1]) - (i - 1)
        if waiting >= 3:
            gaps.append(times[i] - times[i - 1])
    dut._log.info("one port with a backlog, %d gaps while loaded %s", len(gaps), gaps)
    # the first headers were granted while the formatter stalled
    steady = gaps[8:]
    assert len(steady) >= 20, f"the port kept its backlog for {len(gaps)} headers only"
    mean = sum(steady) / len(steady)
    median = sorted(steady)[len(steady) // 2]
    dut._log.info("one port with a backlog, %.2f cycles per TLP, median %d", mean, median)
    return mean, median, shared_ports(log)


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def hold_backlog_port_rate(dut):
    """A port with a backlog takes one TLP per four cycles, since its arrival
    and charge are at least two cycles apart."""
    _, median, pairs = await backlog_stream(dut)
    assert median <= 4, f"{median} cycles per TLP"
    assert not pairs, pairs


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def budget_backlog_port_link_rate(dut):
    """The rates chapter's single queue covers minimum-size TLPs at the full
    link rate, 3.1 core cycles each at 75 MHz, also for a port with a
    backlog."""
    mean, _, _ = await backlog_stream(dut)
    assert mean <= 3.1, f"{mean:.2f} cycles per TLP, the link brings one per 3.1"


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def hold_bypass_latency(dut):
    """An idle read still takes the bypass in two cycles, also right behind
    an operation of another port."""
    latencies = []
    for number, shift in enumerate(range(6)):
        h = Harness(dut)
        await h.start(clock=number == 0)
        await h.credit(2, CNP, 8, 0)
        await h.idle(4)
        update = cocotb.start_soon(h.credit(6, CP, 4, 4))
        await h.idle(shift)
        await h.enqueue(Tlp("R0", 2, CNP, 0))
        taken = h.cycle
        await update
        await h.idle(20)
        h.stop()
        h.finish()
        assert h.out_order == ["R0"], h.out_order
        latencies.append(h.out_times[0] - taken)
    dut._log.info("bypass latencies %s", latencies)
    assert max(latencies) <= BYPASS_CYCLES, f"bypass took {latencies} cycles"


async def pair_rounds(dut, first, second, shifts, other_port):
    """Runs two operations, the second started a number of cycles after the
    first (before it for a negative shift), once with both on port 3 and once
    with the first on another port. first and second are coroutine factories
    taking (h, port). Returns per shift the execute logs of the two runs."""
    rounds = []
    started = False
    for shift in shifts:
        cycles = {}
        for label, port in (("same", 3), ("apart", other_port)):
            h = Harness(dut)
            await h.start(clock=not started)
            started = True
            log = []
            probe = cocotb.start_soon(execute_probe(dut, h, log))
            await h.credit(3, CNP, 8, 0)
            await h.credit(other_port, CNP, 8, 0)
            await h.credit(3, CP, 8, 64)
            await h.idle(12)
            start = h.cycle

            async def later(action, port, cycles):
                await h.idle(cycles)
                await action(h, port)

            tasks = [cocotb.start_soon(later(first, port, max(0, -shift))),
                     cocotb.start_soon(later(second, 3, max(0, shift)))]
            for task in tasks:
                await task
            await h.idle(30)
            probe.cancel()
            h.stop()
            h.finish()
            cycles[label] = (log, start)
        rounds.append((shift, cycles))
    return rounds


def delays(rounds, first_op, second_op, other_port=4):
    """For each shift: the second operation's execute cycle with both on one
    port less that with the first on another port, and whether in the run
    apart the second executed right behind the first."""
    result = []
    for shift, cycles in rounds:
        same_log, same_start = cycles["same"]
        apart_log, apart_start = cycles["apart"]
        first_apart = first_execute(apart_log, first_op, other_port, apart_start)
        second_same = first_execute(same_log, second_op, 3, same_start)
        second_apart = first_execute(apart_log, second_op, 3, apart_start)
        behind = first_apart is not None and second_apart == first_apart + 1
        result.append((shift, second_same - same_start - (second_apart - apart_start), behind,
                       shared_ports(same_log)))
    return result


async def read_of(h, port):
    await h.enqueue(Tlp(f"R{port}", port, CNP, 0))


async def write_of(h, port):
    await h.enqueue(Tlp(f"W{port}", port, CP, 4))


async def credit_of(h, port):
    await h.credit(port, CP if port == 3 else CNP, 12, 96)


def check_delays(found, expected, what):
    misses = [f"shift {s}: {what} delayed {d} cycles" + (" right behind" if b else "")
              for s, d, b, _ in found if d != (expected if b else 0)]
    misses.extend(f"shift {s}: port shared {pairs}" for s, _, _, pairs in found if pairs)
    assert any(b for _, _, b, _ in found), f"no shift put the {what} right behind the other operation"
    assert not misses, "\n".join(misses)


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def hold_credit_behind_op(dut):
    """A credit update right behind an operation of its port waits exactly
    one cycle, and is not delayed otherwise."""
    rounds = await pair_rounds(dut, write_of, credit_of, range(-4, 6), 4)
    found = delays(rounds, OP_ARRIVE, OP_CREDIT)
    dut._log.info("credit update behind a write: %s", [(s, d, b) for s, d, b, _ in found])
    check_delays(found, 1, "credit update")


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def hold_arrival_behind_op(dut):
    """A write from the arrival register right behind a credit update of its
    port is not held."""
    rounds = await pair_rounds(dut, credit_of, write_of, range(-4, 6), 4)
    found = delays(rounds, OP_CREDIT, OP_ARRIVE)
    dut._log.info("write behind a credit update: %s", [(s, d, b) for s, d, b, _ in found])
    check_delays(found, 0, "write")


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def hold_direct_arrival_behind_op(dut):
    """A header-only read taken straight from the input right behind a credit
    update of its port is issued at once, so it keeps the bypass."""
    rounds = await pair_rounds(dut, credit_of, read_of, range(-4, 6), 4)
    found = delays(rounds, OP_CREDIT, OP_ARRIVE)
    dut._log.info("read behind a credit update: %s", [(s, d, b) for s, d, b, _ in found])
    check_delays(found, 0, "read")


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def hold_grant_behind_op(dut):
    """A grant whose list head has the port of the fetch stage's operation is
    made one cycle later."""
    misses = []
    met = 0
    for number, shift in enumerate(range(8)):
        runs = {}
        for label, port in (("same", 3), ("apart", 4)):
            h = Harness(dut)
            await h.start(clock=number == 0 and label == "same")
            log = []
            probe = cocotb.start_soon(execute_probe(dut, h, log))
            await h.enqueue(Tlp("R1", 3, CNP, 0))
            await h.idle(6)
            start = h.cycle
            await h.credit(3, CNP, 1, 0)
            await h.idle(shift)
            await h.credit(port, CP, 12, 96)
            await h.idle(30)
            probe.cancel()
            h.stop()
            h.finish()
            runs[label] = (log, start)
        same_log, same_start = runs["same"]
        apart_log, apart_start = runs["apart"]
        grant_same = first_execute(same_log, OP_CHARGE, 3, same_start) - same_start
        grant_apart = first_execute(apart_log, OP_CHARGE, 3, apart_start) - apart_start
        update_apart = first_execute(apart_log, OP_CREDIT, 4, apart_start)
        behind = update_apart is not None and update_apart - apart_start == grant_apart - 1
        met += behind
        expected = 1 if behind else 0
        dut._log.info("shift %d: grant delayed %d cycles%s", shift, grant_same - grant_apart,
                      " right behind" if behind else "")
        if grant_same - grant_apart != expected:
            misses.append(f"shift {shift}: grant delayed {grant_same - grant_apart} cycles, expected {expected}")
        misses.extend(f"shift {shift}: port shared {pair}" for pair in shared_ports(same_log))
    assert met, "no shift put the grant right behind the credit update"
    assert not misses, "\n".join(misses)


async def register_watch(dut, port, waits):
    """Counts the cycles in which a TLP of the port is in the arrival
    register and not taken."""
    while True:
        await RisingEdge(dut.clk)
        await ReadOnly()
        if int(dut.arr_valid.value) and int(dut.arr_port.value) == port and not int(dut.arr_take.value):
            waits[-1] += 1


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def late_arrival_bound(dut):
    """Two loaded queues are charged every second cycle while a credit update
    is offered in every cycle, and a write enters the arrival register. It
    goes first in its first cycle and again from the fifth, so it issues
    within five cycles of the first cycle it could issue. The write's port
    is also that of a loaded queue, so that some round meets the hold in the
    first cycle and the write waits for the fifth."""
    misses = []
    waited = []
    for number, (shift, port) in enumerate([(s, p) for p in (7, 5) for s in range(4)]):
        h = Harness(dut)
        await h.start(clock=number == 0)
        h.hready = False
        for i in range(12):
            await h.enqueue(Tlp(f"R{i}", 5, CNP, 0))
            await h.enqueue(Tlp(f"S{i}", 6, CNP, 0))
        await h.credit(5, CNP, 12, 0)
        await h.credit(6, CNP, 12, 0)
        await h.credit(port, CP, 4, 32)
        stop = {"now": False}

        async def updates():
            # a new port in every cycle, since the latest-limit table merges
            # repeated updates of one port and class
            dut.fc_per_port.value = 1
            dut.fc_class.value = CP
            dut.fc_hdr.value = 0
            dut.fc_data.value = 0
            port = 0
            while not stop["now"]:
                dut.fc_port.value = 9 + port
                port = (port + 1) % 64
                dut.fc_valid.value = 1
                await RisingEdge(dut.clk)
                await Timer(1, unit="ns")
            dut.fc_valid.value = 0

        stream = cocotb.start_soon(updates())
        await h.idle(4)
        h.hready = True
        await h.idle(2 + shift)
        waits = [0]
        watcher = cocotb.start_soon(register_watch(dut, port, waits))
        await h.enqueue(Tlp("W", port, CP, 8))
        await h.idle(30)
        stop["now"] = True
        await stream
        await h.idle(60)
        watcher.cancel()
        h.stop()
        dut._log.info("shift %d, port %d: the write waited %d cycles in the arrival register", shift, port,
                      waits[0])
        waited.append(waits[0])
        if waits[0] > LATE_CYCLES:
            misses.append(f"shift {shift}, port {port}: the write waited {waits[0]} cycles")
        if "W" not in h.out_order:
            misses.append(f"shift {shift}, port {port}: the write never left")
        misses.extend(f"shift {shift}, port {port}: {error}" for error in h.errors)
    if not any(waited):
        misses.append("the write never waited in the arrival register")
    assert not misses, "\n".join(misses[:20])


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def hold_ports_apart(dut):
    """Random traffic on two ports with credit that moves a little at a time:
    no two operations of one port are ever in the fetch and execute stages
    together, and every TLP leaves in order within its credit."""
    h = Harness(dut)
    await h.start()
    log = []
    probe = cocotb.start_soon(execute_probe(dut, h, log))
    rng = random.Random(31)
    ports = [3, 5]
    sent = {}

    async def credit_loop():
        while True:
            await h.idle(rng.randint(0, 6))
            port = rng.choice(ports)
            cls = rng.choice([CP, CNP])
            hl, dl = sent.get((port, cls), (0, 0))
            hc, dc = h.consumed.get((port, cls), (0, 0))
            hc_abs = hl - ((hl - hc) % 64)
            dc_abs = dl - ((dl - dc) % 1024)
            hl = max(hl, min(hl + rng.randint(0, 2), hc_abs + 28))
            dl = max(dl, min(dl + rng.randint(0, 8), dc_abs + 400))
            sent[(port, cls)] = (hl, dl)
            await h.credit(port, cls, hl % 64, dl % 1024)

    async def stall_loop():
        while True:
            await h.idle(rng.randint(1, 12))
            h.hready = rng.random() > 0.4

    async def source(src, number):
        i = 0
        while i < number:
            port = rng.choice(ports)
            for _ in range(rng.randint(1, 3)):
                cls = rng.choice([CP, CP, CNP, CNP, CC])
                dws = rng.choice([0, 1, 2, 4, 8]) if cls != CNP else 0
                if cls == CP and dws == 0:
                    dws = 1
                await h.enqueue(Tlp(f"{'AB'[src]}{i}", port, cls, dws, src))
                i += 1
            if rng.random() < 0.3:
                await h.idle(rng.randint(1, 4))

    tasks = [cocotb.start_soon(credit_loop()), cocotb.start_soon(stall_loop())]
    side = cocotb.start_soon(source(1, 120))
    await source(0, 600)
    await side
    await h.idle(100)
    for task in tasks:
        task.cancel()
    h.hready = True
    for _ in range(6):
        for port in ports:
            for cls in (CP, CNP):
                hl, dl = sent.get((port, cls), (0, 0))
                hc, dc = h.consumed.get((port, cls), (0, 0))
                hc_abs = hl - ((hl - hc) % 64)
                dc_abs = dl - ((dl - dc) % 1024)
                sent[(port, cls)] = (max(hl, hc_abs + 28), max(dl, dc_abs + 400))
                await h.credit(port, cls, sent[(port, cls)][0] % 64, sent[(port, cls)][1] % 1024)
        await h.idle(600)
    probe.cancel()
    h.stop()
    pairs = shared_ports(log)
    dut._log.info("%d operations executed, %d pairs of one port in consecutive cycles", len(log), len(pairs))
    missing = [t.name for t in h.tlps.values() if t.out_seq is None]
    assert not missing, f"{len(missing)} TLPs never left: {missing[:10]}"
    assert not pairs, f"{len(pairs)} pairs of one port in the fetch and execute stages, first {pairs[:3]}"
    h.finish()


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def arrival_behind_credit_push(dut):
    """A credit update gives a waiting read its credit and pushes its queue,
    and a second read of that queue issues right behind the update. Six
    loaded reads of another port keep the queue waiting on its list while a
    further update of the same class follows. The second read must keep the
    ready bit that the update set, or the further update pushes the queue a
    second time and the first read leaves twice."""
    misses = []
    met = 0
    for number, shift in enumerate(range(-2, 6)):
        h = Harness(dut)
        await h.start(clock=number == 0)
        log = []
        probe = cocotb.start_soon(execute_probe(dut, h, log))
        h.hready = False
        await h.credit(4, CNP, 6, 0)
        for i in range(6):
            await h.enqueue(Tlp(f"X{i}", 4, CNP, 0))
        await h.enqueue(Tlp("R1", 3, CNP, 0))
        await h.idle(8)
        start = h.cycle

        async def later(action, cycles):
            await h.idle(cycles)
            await action

        tasks = [cocotb.start_soon(later(h.credit(3, CNP, 1, 0), max(0, -shift))),
                 cocotb.start_soon(later(h.enqueue(Tlp("R2", 3, CNP, 0)), max(0, shift)))]
        for task in tasks:
            await task
        await h.idle(4)
        await h.credit(3, CNP, 2, 0)
        await h.idle(4)
        h.hready = True
        await h.idle(40)
        probe.cancel()
        h.stop()
        update = first_execute(log, OP_CREDIT, 3, start)
        arrival = first_execute(log, OP_ARRIVE, 3, start)
        behind = update is not None and arrival == update + 1
        met += behind
        dut._log.info("shift %d: order %s%s", shift, h.out_order, ", read right behind the update" if behind else "")
        if sorted(h.out_order) != ["R1", "R2"] + [f"X{i}" for i in range(6)]:
            misses.append(f"shift {shift}: order {h.out_order}")
        charges = sum(1 for cycle, op, port in log if op == OP_CHARGE and port == 3)
        if charges != 2:
            misses.append(f"shift {shift}: port 3 charged {charges} times")
        misses.extend(f"shift {shift}: {error}" for error in h.errors)
    assert met, "no shift put the read right behind the update"
    assert not misses, "\n".join(misses[:20])


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def arrival_behind_credit_limit(dut):
    """A posted write waits for credit, and a credit update gives exactly
    enough for it and one more. A second write of that port issues right
    behind the update and is appended. It must keep the update's limit in the
    record it writes back, or the second write waits for credit that no later
    update brings."""
    misses = []
    met = 0
    for number, shift in enumerate(range(-2, 8)):
        h = Harness(dut)
        await h.start(clock=number == 0)
        log = []
        probe = cocotb.start_soon(execute_probe(dut, h, log))
        await h.enqueue(Tlp("W1", 3, CP, 4))
        await h.idle(8)
        start = h.cycle

        async def later(action, cycles):
            await h.idle(cycles)
            await action

        tasks = [cocotb.start_soon(later(h.credit(3, CP, 2, 2), max(0, -shift))),
                 cocotb.start_soon(later(h.enqueue(Tlp("W2", 3, CP, 4)), max(0, shift)))]
        for task in tasks:
            await task
        await h.idle(40)
        probe.cancel()
        h.stop()
        update = first_execute(log, OP_CREDIT, 3, start)
        arrival = first_execute(log, OP_ARRIVE, 3, start)
        behind = update is not None and arrival == update + 1
        met += behind
        dut._log.info("shift %d: order %s%s", shift, h.out_order, ", write right behind the update" if behind else "")
        if h.out_order != ["W1", "W2"]:
            misses.append(f"shift {shift}: order {h.out_order}")
        misses.extend(f"shift {shift}: {error}" for error in h.errors)
    assert met, "no shift put the write right behind the update"
    assert not misses, "\n".join(misses[:20])
