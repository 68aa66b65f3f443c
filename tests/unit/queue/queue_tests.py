"""Ordering queue tests: model counterexamples, rates, credits and random traffic."""
import os
import random

import cocotb
import yaml
from cocotb.clock import Clock
from cocotb.triggers import FallingEdge, ReadOnly, RisingEdge, SimTimeoutError, Timer, with_timeout

CP, CNP, CC = 0, 1, 2
CLASS_NAMES = {"P": CP, "NP": CNP, "Cpl": CC}
CONFIG = os.environ.get("QUEUE_CONFIG", "down")
BYPASS_CYCLES = 2
CASES = os.environ.get("CASES", "")


def make_nh(cls, dws, ident, port):
    """Normalized header for a test TLP, with the test id in Q."""
    if cls == CP:
        fmttype, payload = 0x60, 1
    elif cls == CNP:
        fmttype, payload, dws = 0x20, 0, max(dws, 1)
    else:
        fmttype, payload = (0x4A, 1) if dws else (0x0A, 0)
    length = dws & 0x3FF
    dw0 = (fmttype << 24) | length
    nh = (dw0 << 96) | (ident & 0xFFFFFFFFFFFFFFFF)
    nh |= (port & 0x1FF) << 128
    nh |= payload << 150
    return nh


def data_credits(cls, dws):
    if cls == CNP:
        return 0
    return (dws + 3) // 4


class Tlp:
    """A queue entry. A source B TLP came from the SoC link and is credited
    there, unless it is the router's own UR completion (ur)."""

    def __init__(self, name, port, cls, dws, src=0, ur=False):
        self.name = name
        self.port = port
        self.cls = cls
        self.dws = dws if cls != CNP else 0
        self.src = src
        self.ur = ur
        self.ident = None
        self.enq_seq = None
        self.out_seq = None


class Harness:
    def __init__(self, dut):
        self.dut = dut
        self.upstream = int(dut.UPSTREAM.value)
        self.tlps = {}
        self.by_ident = {}
        self.enq_count = 0
        self.out_order = []
        self.out_times = []
        self.limits = {}
        self.consumed = {}
        self.cycle = 0
        self.errors = []
        self.hready = True
        self.pready = True
        self.grants_log = []
        self.cr_returns = []
        self.dropped = 0
        self.stalls = []
        self.next_ident = 1

    async def start(self, clock=True):
        dut = self.dut
        if clock:
            cocotb.start_soon(Clock(dut.clk, 10, unit="ns").start())
        for sig in ("a_enq_valid", "a_pay_valid", "b_enq_valid", "b_pay_valid", "fc_valid",
                    "fc_per_port", "flush", "ext_cpl_valid", "ext_cpl_data", "ret_valid",
                    "ret_class", "ret_data"):
            getattr(dut, sig).value = 0
        for sig in ("a_enq_nh", "a_enq_port", "a_enq_class", "a_pay_word", "b_enq_nh",
                    "b_enq_port", "b_enq_class", "b_pay_word", "fc_port", "fc_class",
                    "fc_hdr", "fc_data"):
            getattr(dut, sig).value = 0
        dut.out_hready.value = 1
        dut.out_pready.value = 1
        dut.rst.value = 1
        for _ in range(3):
            await RisingEdge(dut.clk)
        dut.rst.value = 0
        self.monitor_task = cocotb.start_soon(self.monitor())
        await self.wait_idle_init()

    def stop(self):
        self.monitor_task.cancel()

    async def wait_idle_init(self):
        while True:
            await RisingEdge(self.dut.clk)
            await ReadOnly()
            if not int(self.dut.busy.value):
                break
        await RisingEdge(self.dut.clk)

    async def monitor(self):
        dut = self.dut
        expect_words = []
        while True:
            await RisingEdge(dut.clk)
            self.cycle += 1
            await Timer(1, unit="ns")
            # Consumer rules of the formatter: a header with payload is taken
            # only once its first payload word is offered, and payload words
            # are taken only for headers already taken.
            waiting = int(dut.out_hvalid.value) and (int(dut.out_nh.value) >> 150) & 1
            first_word = int(dut.out_pvalid.value)
            take_header = self.hready and (not waiting or (first_word and not expect_words))
            dut.out_hready.value = 1 if take_header else 0
            dut.out_pready.value = 1 if self.pready and expect_words else 0
            await ReadOnly()
            if int(dut.out_hvalid.value) and int(dut.out_hready.value):
                nh = int(dut.out_nh.value)
                ident = nh & 0xFFFFFFFFFFFFFFFF
                tlp = self.by_ident.get(ident)
                if tlp is None:
                    self.errors.append(f"unknown TLP {ident:#x} out")
                else:
                    if tlp.out_seq is not None:
                        self.errors.append(f"{tlp.name} left twice")
                    if (nh >> 128) & 0x1FF != tlp.port:
                        self.errors.append(f"{tlp.name} port {(nh >> 128) & 0x1FF} != {tlp.port}")
                    tlp.out_seq = len(self.out_order)
                    self.out_order.append(tlp.name)
                    self.out_times.append(self.cycle)
                    self.check_order(tlp)
                    self.charge(tlp)
                    if tlp.cls != CNP and tlp.dws:
                        words = (tlp.dws + 1) // 2
                        expect_words.extend((ident, i, i == words - 1) for i in range(words))
            if int(dut.out_pvalid.value) and int(dut.out_pready.value):
                word = int(dut.out_pword.value)
                if not expect_words:
                    self.errors.append("payload word with no TLP")
                else:
                    ident, index, last = expect_words.pop(0)
                    if word & 0xFFFFFFFFFFFFFFFF != ((ident << 16) | index) & 0xFFFFFFFFFFFFFFFF:
                        self.errors.append(f"payload {index} of {ident:#x} wrong")
                    if bool(word >> 71) != last:
                        self.errors.append(f"last flag wrong on {ident:#x}")
            if int(dut.cr_valid.value):
                self.cr_returns.append((int(dut.cr_class.value), int(dut.cr_hdr.value),
                                        int(dut.cr_data.value)))
            if int(dut.ev_posted_dropped.value):
                self.dropped += 1
            if int(dut.stall_valid.value):
                self.stalls.append(int(dut.stall_port.value))

    def check_order(self, tlp):
        # Order is kept per source. The two sources are different ingress
        # links, so their TLPs of one port may pass each other.
        for other in self.tlps.values():
            if other is tlp or other.port != tlp.port or other.src != tlp.src or other.enq_seq is None:
                continue
            if other.enq_seq < tlp.enq_seq and other.out_seq is None:
                if other.cls == CP:
                    self.errors.append(f"{tlp.name} passed posted {other.name}")
                elif other.cls == tlp.cls:
                    self.errors.append(f"{tlp.name} passed {other.name} in its own queue")

    def charge(self, tlp):
        if self.upstream:
            key = ("class", tlp.cls)
            hmod, dmod = 256, 4096
        else:
            if tlp.cls == CC:
                return
            key = (tlp.port, tlp.cls)
            hmod, dmod = 64, 1024
        hc, dc = self.consumed.get(key, (0, 0))
        hc += 1
        dc += data_credits(tlp.cls, tlp.dws)
        self.consumed[key] = (hc, dc)
        hl, dl = self.limits.get(key, (0, 0))
        if (hl - hc) % hmod >= hmod // 2 or (dl - dc) % dmod >= dmod // 2:
            self.errors.append(f"{tlp.name} overdrew credit of {key}: limit {hl}/{dl}, "
                               f"consumed {hc}/{dc}")

    async def enqueue(self, tlp):
        dut = self.dut
        ident = self.next_ident
        self.next_ident += 1
        tlp.ident = ident
        self.tlps[tlp.name] = tlp
        self.by_ident[ident] = tlp
        pre = "b_" if tlp.src else "a_"
        from_soc = int(bool(tlp.src) and not tlp.ur)
        getattr(dut, pre + "enq_nh").value = make_nh(tlp.cls, tlp.dws, ident, tlp.port) | (from_soc << 149)
        getattr(dut, pre + "enq_port").value = tlp.port
        getattr(dut, pre + "enq_class").value = tlp.cls
        getattr(dut, pre + "enq_valid").value = 1
        await self.handshake(getattr(dut, pre + "enq_ready"))
        tlp.enq_seq = self.enq_count
        self.enq_count += 1
        getattr(dut, pre + "enq_valid").value = 0
        words = (tlp.dws + 1) // 2 if tlp.cls != CNP and tlp.dws else 0
        for i in range(words):
            last = 1 if i == words - 1 else 0
            single = 1 if last and tlp.dws % 2 else 0
            getattr(dut, pre + "pay_word").value = (last << 71) | (single << 70) | ((ident << 16) | i)
            getattr(dut, pre + "pay_valid").value = 1
            await self.handshake(getattr(dut, pre + "pay_ready"))
        getattr(dut, pre + "pay_valid").value = 0

    async def handshake(self, ready):
        # ready is sampled in the cycle where valid is high, the transfer is at the edge
        while True:
            await ReadOnly()
            taken = int(ready.value)
            await RisingEdge(self.dut.clk)
            await self._after_edge()
            if taken:
                return

    async def _after_edge(self):
        # leave the read-only phase so that inputs can change for the next cycle
        await Timer(1, unit="ns")

    async def credit(self, port, cls, hdr, data, per_port=None):
        dut = self.dut
        if per_port is None:
            per_port = 0 if self.upstream else 1
        key = ("class", cls) if self.upstream else (port, cls)
        dut.fc_per_port.value = per_port
        dut.fc_port.value = port
        dut.fc_class.value = cls
        dut.fc_hdr.value = hdr
        dut.fc_data.value = data
        dut.fc_valid.value = 1
        await self.handshake(dut.fc_ready)
        self.limits[key] = (hdr, data)
        dut.fc_valid.value = 0

    async def idle(self, cycles):
        for _ in range(cycles):
            await RisingEdge(self.dut.clk)
        await self._after_edge()

    def finish(self):
        assert not self.errors, "\n".join(self.errors[:20])


def load_case(name):
    with open(os.path.join(CASES, name + ".yaml")) as handle:
        return yaml.safe_load(handle)


def case_cycles(value, shift):
    return shift if value == "sweep" else value


async def run_step(h, step, shift):
    if "after" in step:
        await h.idle(case_cycles(step["after"], shift))
    if "parallel" in step:
        tasks = [cocotb.start_soon(run_step(h, inner, shift)) for inner in step["parallel"]]
        for task in tasks:
            await task
    elif "enqueue" in step:
        await h.enqueue(Tlp(step["enqueue"], step["port"], CLASS_NAMES[step["class"]],
                            step.get("dwords", 0)))
    elif "credit" in step:
        c = step["credit"]
        await h.credit(c["port"], CLASS_NAMES[c["class"]], c["hdr"], c["data"])
    elif "idle" in step:
        await h.idle(case_cycles(step["idle"], shift))
    elif "stall" in step:
        h.hready = False
        await h.idle(step["stall"])
        h.hready = True


async def replay(h, case, shift=0):
    for c in case.get("credits", []):
        await h.credit(c["port"], CLASS_NAMES[c["class"]], c["hdr"], c["data"])
    for step in case["steps"]:
        await run_step(h, step, shift)
    await h.idle(40)


async def run_case(dut, name):
    """Replays one of the model's counterexample cases."""
    case = load_case(name)
    h = Harness(dut)
    await h.start()
    await replay(h, case)
    return h, case


async def run_sweep(dut, name):
    """Replays a case from reset once for every value of its sweep, which
    shifts one step against the others by that many cycles, so that the
    collision the model found is met whatever the exact pipeline offsets."""
    case = load_case(name)
    rounds = []
    for number, shift in enumerate(case["sweep"]):
        h = Harness(dut)
        await h.start(clock=number == 0)
        await replay(h, case, shift)
        h.stop()
        rounds.append((shift, h))
    return rounds, case


def check_expected_order(h, case):
    order = case["expect"].get("order")
    if order is None:
        return
    seen = [n for n in h.out_order if n in order]
    alternative = case["expect"].get("alternative_order")
    assert seen == order or (alternative and seen == alternative), \
        f"order {seen}, expected {order}"


def check_sweep(rounds, case):
    """Every round must leave exactly the expected TLPs, in order, with no
    credit exceeded and no ordering fault."""
    order = case["expect"]["order"]
    misses = []
    for shift, h in rounds:
        if h.out_order != order:
            misses.append(f"shift {shift}: order {h.out_order}, expected {order}")
        misses.extend(f"shift {shift}: {error}" for error in h.errors)
    assert not misses, "\n".join(misses[:20])


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def cex_bypass(dut):
    h, case = await run_case(dut, "queue_cex_bypass")
    check_expected_order(h, case)
    h.finish()


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def cex_relist(dut):
    h, case = await run_case(dut, "queue_cex_relist")
    check_expected_order(h, case)
    assert len(h.out_order) == 2
    h.finish()


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def cex_wrap(dut):
    h, case = await run_case(dut, "queue_cex_wrap")
    check_expected_order(h, case)
    h.finish()


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def cex_latch(dut):
    h, case = await run_case(dut, "queue_cex_latch")
    check_expected_order(h, case)
    assert "W5" not in h.out_order and "W6" not in h.out_order
    h.finish()


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def cex_guard(dut):
    h, case = await run_case(dut, "queue_cex_guard")
    guard = int(dut.GUARD.value)
    order = h.out_order
    assert "C1" in order, "C1 never left"
    np_before = sum(1 for n in order[:order.index("C1")] if n.startswith("R"))
    assert np_before <= guard, f"{np_before} NP grants before C1, guard {guard}"
    reads = [n for n in order if n.startswith("R")]
    assert reads == sorted(reads), f"NP order {reads}"
    h.finish()


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def cex_charge_forward(dut):
    rounds, case = await run_sweep(dut, "queue_cex_charge_forward")
    check_sweep(rounds, case)


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def cex_charge_behind(dut):
    rounds, case = await run_sweep(dut, "queue_cex_charge_behind")
    check_sweep(rounds, case)


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def cex_credit_behind(dut):
    rounds, case = await run_sweep(dut, "queue_cex_credit_behind")
    check_sweep(rounds, case)


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def cex_posted_bit(dut):
    rounds, case = await run_sweep(dut, "queue_cex_posted_bit")
    check_sweep(rounds, case)


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def cex_select_flag(dut):
    h, case = await run_case(dut, "queue_cex_select_flag")
    check_expected_order(h, case)
    assert len(h.out_order) == len(case["expect"]["order"]), h.out_order
    h.finish()


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def cex_bypass_grant(dut):
    rounds, case = await run_sweep(dut, "queue_cex_bypass_grant")
    check_sweep(rounds, case)


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def window_wrap(dut):
    """With 2-bit posted counters, a read reaches the head of its queue after
    another read leaves, while the counters have wrapped and a write is still
    pending. The read's tag lies in the wrapped window, so it waits."""
    h = Harness(dut)
    await h.start()
    await h.credit(1, CP, 3, 3)
    for i in range(3):
        await h.enqueue(Tlp(f"W{i}", 1, CP, 1))
    await h.idle(20)
    await h.enqueue(Tlp("R1", 1, CNP, 0))
    await h.enqueue(Tlp("WA", 1, CP, 1))
    await h.enqueue(Tlp("R2", 1, CNP, 0))
    await h.idle(20)
    assert h.out_order == ["W0", "W1", "W2"], h.out_order
    await h.credit(1, CNP, 2, 0)
    await h.idle(20)
    assert h.out_order == ["W0", "W1", "W2", "R1"], h.out_order
    await h.credit(1, CP, 4, 4)
    await h.idle(20)
    assert h.out_order == ["W0", "W1", "W2", "R1", "WA", "R2"], h.out_order
    h.finish()


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def single_queue_rate(dut):
    """A loaded queue issues a header-only TLP every third cycle."""
    h = Harness(dut)
    await h.start()
    for i in range(12):
        await h.enqueue(Tlp(f"R{i}", 5, CNP, 0))
    await h.idle(10)
    assert not h.out_order
    await h.credit(5, CNP, 12, 12)
    await h.idle(60)
    assert len(h.out_order) == 12, h.out_order
    gaps = [b - a for a, b in zip(h.out_times, h.out_times[1:])]
    assert max(gaps) <= 3, f"gaps {gaps}"
    h.finish()


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def two_queue_rate(dut):
    """Two loaded queues interleave, so headers leave every second cycle."""
    h = Harness(dut)
    await h.start()
    for i in range(8):
        await h.enqueue(Tlp(f"R{i}", 5, CNP, 0))
        await h.enqueue(Tlp(f"S{i}", 6, CNP, 0))
    await h.credit(5, CNP, 8, 8)
    await h.credit(6, CNP, 8, 8)
    await h.idle(60)
    assert len(h.out_order) == 16, h.out_order
    gaps = [b - a for a, b in zip(h.out_times, h.out_times[1:])]
    assert max(gaps[2:]) <= 2, f"gaps {gaps}"
    h.finish()


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def same_port_queue_rate(dut):
    """Loaded NP and Cpl queues of one port take turns. Each grant waits a
    cycle for the other queue's charge to leave the fetch stage, and headers
    still leave every second cycle."""
    h = Harness(dut)
    await h.start()
    h.hready = False
    for i in range(8):
        await h.enqueue(Tlp(f"R{i}", 5, CNP, 0))
        await h.enqueue(Tlp(f"C{i}", 5, CC, 0))
    await h.credit(5, CNP, 8, 8)
    await h.idle(10)
    h.out_order.clear()
    h.out_times.clear()
    h.hready = True
    await h.idle(60)
    assert len(h.out_order) == 16, h.out_order
    gaps = [b - a for a, b in zip(h.out_times, h.out_times[1:])]
    dut._log.info("one port, two queues: order %s, gaps %s", h.out_order, gaps)
    # once one queue has drained the other goes alone, every third cycle
    turns = [gap for gap, a, b in zip(gaps, h.out_order, h.out_order[1:]) if a[0] != b[0]]
    assert max(turns) <= 2, f"gaps {gaps}"
    h.finish()


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def same_port_backlog_rate(dut):
    """Reads stream into one port whose queue has a backlog. Every read
    needs an arrival and a charge, which the issue hold keeps two cycles
    apart, so the port takes one read per four cycles."""
    h = Harness(dut)
    await h.start()
    h.hready = False
    for i in range(6):
        await h.enqueue(Tlp(f"Q{i}", 5, CNP, 0))
    await h.credit(5, CNP, 30, 0)
    await h.idle(4)
    h.out_order.clear()
    h.out_times.clear()
    h.hready = True
    feeder = cocotb.start_soon(stream_reads(h, 5, 24))
    await feeder
    await h.idle(60)
    assert len(h.out_order) == 30, h.out_order
    gaps = [b - a for a, b in zip(h.out_times, h.out_times[1:])]
    spacing = (h.out_times[-1] - h.out_times[0]) / (len(h.out_times) - 1)
    dut._log.info("one port with a backlog: %.2f cycles per read, gaps %s", spacing, gaps)
    assert spacing <= 4.5, f"{spacing:.2f} cycles per read"
    h.finish()


async def stream_reads(h, port, count):
    """Offers header-only reads on source A in every cycle that it is ready."""
    for i in range(count):
        await h.enqueue(Tlp(f"S{i}", port, CNP, 0))


async def one_dw_stream(dut, ports, count=120, spacing=None):
    """One-DW TLPs on source A, offered in every cycle the queue is ready,
    round robin over ``ports``: posted writes downstream under per-port
    credit that moves with what has left, completions upstream. Returns the
    mean cycles per TLP taken at the input and offered at the output, both
    after the first 16."""
    h = Harness(dut)
    await h.start()
    cls = CC if h.upstream else CP
    takes = []
    done = {"now": False}

    async def watch():
        while not done["now"]:
            await FallingEdge(dut.clk)
            await ReadOnly()
            if int(dut.a_enq_valid.value) and int(dut.a_enq_ready.value):
                takes.append(h.cycle)

    # a new limit per port whenever eight more have left, as a far end
    # returns credit in batches
    async def credit_loop():
        sent = {port: 0 for port in ports}
        while not done["now"]:
            for port in ports:
                consumed = h.consumed.get((port, CP), (0, 0))
                if consumed[0] >= sent[port] + 8:
                    sent[port] = consumed[0]
                    await h.credit(port, CP, (consumed[0] + 24) % 64, (consumed[1] + 24) % 1024)
            await h.idle(1)

    if h.upstream:
        await h.credit(0, CC, 127, 2047)
    else:
        for port in ports:
            await h.credit(port, CP, 24, 24)
        cocotb.start_soon(credit_loop())
    await h.idle(4)
    cocotb.start_soon(watch())
    first = h.cycle
    late = 0
    for i in range(count):
        if spacing:
            due = first + int(i * spacing)
            while h.cycle < due:
                await h.idle(1)
            late = max(late, h.cycle - due)
        await h.enqueue(Tlp(f"W{i}", ports[i % len(ports)], cls, 1))
    dut._log.info("offered up to %d cycles behind the slots", late)
    assert late <= 1, f"a TLP was offered {late} cycles behind its slot"
    await h.idle(100)
    done["now"] = True
    await h.idle(20)
    assert h.out_order == [f"W{i}" for i in range(count)], h.out_order
    h.finish()
    steady_in = takes[16:]
    steady_out = h.out_times[16:]
    per_in = (steady_in[-1] - steady_in[0]) / (len(steady_in) - 1)
    per_out = (steady_out[-1] - steady_out[0]) / (len(steady_out) - 1)
    gaps = [b - a for a, b in zip(h.out_times, h.out_times[1:])]
    dut._log.info("one-DW TLPs to ports %s: %.2f cycles per TLP in, %.2f out, output gaps %s",
                  ports, per_in, per_out, gaps)
    return per_in, per_out


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def one_dw_two_port_rate(dut):
    """One-DW TLPs to two ports, back to back. The link brings one every 3.75
    cycles at 75 MHz, so source A must take one and the readout offer one
    every three cycles."""
    per_in, per_out = await one_dw_stream(dut, [5, 6])
    assert per_in <= 3.0 and per_out <= 3.0, \
        f"{per_in:.2f} cycles per TLP in, {per_out:.2f} out, against 3"


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def one_dw_link_rate(dut):
    """One-DW TLPs to two ports offered at the link rate at 75 MHz, one per
    3.75 cycles, must each be taken within a cycle of its slot."""
    await one_dw_stream(dut, [5, 6], spacing=3.75)


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def one_dw_one_port_rate(dut):
    """One-DW TLPs to one port, back to back. The port builds a backlog, and
    the issue hold then sets the rate at one TLP per four cycles, with one
    cycle more for each of the port's credit updates downstream (one per
    eight TLPs). That is short of the link at 75 MHz, as the strict
    expected failure budget_backlog_port_link_rate records."""
    per_in, per_out = await one_dw_stream(dut, [5])
    assert per_in <= 4.2 and per_out <= 4.2, \
        f"{per_in:.2f} cycles per TLP in, {per_out:.2f} out, against 4.2"


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def back_to_back_charges(dut):
    """Charges of one port's NP and Cpl queues and of a second port follow
    each other in consecutive cycles while credit updates for the same
    records come in between. Each operation must see the record that the one
    before it wrote."""
    h = Harness(dut)
    await h.start()
    reads4 = [f"R{i}" for i in range(10)]
    reads6 = [f"S{i}" for i in range(10)]
    cpls4 = [f"C{i}" for i in range(6)]
    for i in range(10):
        await h.enqueue(Tlp(reads4[i], 4, CNP, 0))
        await h.enqueue(Tlp(reads6[i], 6, CNP, 0))
        if i < 6:
            await h.enqueue(Tlp(cpls4[i], 4, CC, 0))
    await h.idle(10)
    assert h.out_order == cpls4, h.out_order

    # credit comes in while the queues issue
    h.out_order.clear()
    h.out_times.clear()
    await h.credit(4, CNP, 2, 0)
    await h.credit(6, CNP, 3, 0)
    await h.credit(4, CNP, 4, 0)
    await h.credit(6, CNP, 5, 0)
    await h.credit(4, CNP, 6, 0)
    await h.idle(40)
    left4 = [n for n in h.out_order if n.startswith("R")]
    left6 = [n for n in h.out_order if n.startswith("S")]
    assert left4 == reads4[:6], f"port 4 {left4}"
    assert left6 == reads6[:5], f"port 6 {left6}"

    await h.credit(4, CNP, 10, 0)
    await h.credit(6, CNP, 10, 0)
    await h.idle(60)
    assert [n for n in h.out_order if n.startswith("R")] == reads4, h.out_order
    assert [n for n in h.out_order if n.startswith("S")] == reads6, h.out_order
    h.finish()


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def append_behind_grant(dut):
    """Reads arrive back to back at one queue while the formatter stalls, so
    the queue is granted with one entry while the next is being appended. The
    charge must see the new head that the append wrote."""
    h = Harness(dut)
    await h.start()
    await h.credit(2, CNP, 8, 8)
    await h.credit(4, CNP, 8, 8)
    h.hready = False
    await h.enqueue(Tlp("X0", 2, CNP, 0))
    names = [f"R{i}" for i in range(6)]
    for name in names:
        await h.enqueue(Tlp(name, 4, CNP, 0))
    await h.idle(20)
    assert h.out_order == [], h.out_order
    h.hready = True
    await h.idle(40)
    assert h.out_order == ["X0"] + names, h.out_order
    h.finish()


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def bypass_latency(dut):
    """An idle read takes the bypass. Count the cycles from the edge that takes
    its header to the first cycle its header is offered to the formatter."""
    h = Harness(dut)
    await h.start()
    await h.credit(2, CNP, 4, 4)
    await h.idle(5)
    await h.enqueue(Tlp("R0", 2, CNP, 0))
    taken = h.cycle
    await h.idle(20)
    assert h.out_order == ["R0"], h.out_order
    latency = h.out_times[0] - taken
    dut._log.info("bypass latency %d cycles", latency)
    assert latency <= BYPASS_CYCLES, f"bypass took {latency} cycles"
    h.finish()


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def bypass_latency_under_credit_run(dut):
    """Idle reads offered while a long run of PORTFC updates streams in, as at
    full size, must still take the bypass in its two cycles. Each read is
    offered at a different phase of the run. In the later phases the run ends
    with one or two updates of the read's own port, the first of them the
    NP limit that gives the read its only header credit, and the read is
    offered from zero to nine cycles after they enter."""
    h = Harness(dut)
    await h.start()
    await h.credit(2, CNP, 6, 16)
    log = []
    probe = cocotb.start_soon(operation_probe(dut, h, log))
    fifo = LinkCreditFifo(h)
    feeder = cocotb.start_soon(fifo.run())
    latencies = []
    for n in range(6):
        for port in range(40 + 8 * n, 48 + 8 * n):
            fifo.push(port, CP, 8, 64)
        await h.idle(3 + n)
        await h.enqueue(Tlp(f"R{n}", 2, CNP, 0))
        taken = h.cycle
        await h.idle(12)
        assert h.out_order[-1] == f"R{n}", h.out_order
        latencies.append(h.out_times[-1] - taken)
        while fifo.entries:
            await h.idle(1)
        await h.idle(8)

    own_latencies = {1: [], 2: []}
    behind = {1: set(), 2: set()}
    misses = []
    reads = 6
    for own in (1, 2):
        for delay in range(10):
            start = h.cycle
            for port in range(100 + 4 * delay, 102 + 4 * delay):
                fifo.push(port, CP, 8, 64)
            fifo.push(2, CNP, reads + 1, 16)
            if own == 2:
                fifo.push(2, CP, 8 + delay, 64)
            while len([e for e in fifo.entries if e[0] == 2]):
                await h.idle(1)
            await h.idle(delay)
            name = f"R{reads}"
            reads += 1
            await h.enqueue(Tlp(name, 2, CNP, 0))
            taken = h.cycle
            await h.idle(16)
            updates = [c for c, op, port in log if c >= start and op == OP_CREDIT_CODE and port == 2]
            arrival = [c for c, op, port in log if c >= start and op == OP_ARRIVE_CODE and port == 2]
            if name not in h.out_order or len(updates) != own or len(arrival) != 1:
                misses.append(f"{own} own updates, delay {delay}: order {h.out_order[-3:]}, "
                              f"updates {updates}, arrival {arrival}")
                continue
            if arrival[0] < updates[0]:
                continue
            latency = h.out_times[h.out_order.index(name)] - taken
            own_latencies[own].append(latency)
            for index, cycle in enumerate(updates):
                if arrival[0] == cycle + 1:
                    behind[own].add(index)
            if latency > BYPASS_CYCLES:
                misses.append(f"{own} own updates, delay {delay}: bypass took {latency} cycles")
            while fifo.entries:
                await h.idle(1)
            await h.idle(8)
    feeder.kill()
    probe.kill()
    dut._log.info("bypass latencies under a credit run: %s, behind one own update %s, behind two %s",
                  latencies, own_latencies[1], own_latencies[2])
    assert max(latencies) <= BYPASS_CYCLES, f"bypass took {latencies} cycles"
    assert not misses, "\n".join(misses)
    assert behind[1] == {0}, f"no read issued right behind its port's update ({behind[1]})"
    assert behind[2] == {0, 1}, f"reads issued right behind update {behind[2]} of two"
    h.finish()


OP_CREDIT_CODE, OP_ARRIVE_CODE = 2, 3


async def operation_probe(dut, h, log):
    """Logs (cycle, operation, port) of the execute stage."""
    while True:
        await RisingEdge(dut.clk)
        await ReadOnly()
        op = int(dut.op.value)
        if op:
            log.append((h.cycle, op, int(dut.op_port.value)))


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def same_port_write_then_read(dut):
    """Design review R1: a read waits behind a posted write of its port."""
    h = Harness(dut)
    await h.start()
    await h.credit(9, CNP, 4, 4)
    await h.credit(7, CNP, 4, 4)
    await h.enqueue(Tlp("W", 9, CP, 16))
    await h.enqueue(Tlp("R", 9, CNP, 0))
    await h.enqueue(Tlp("R7", 7, CNP, 0))
    await h.idle(30)
    assert h.out_order == ["R7"], h.out_order
    assert 9 in h.stalls, "port 9 not reported as stalled"
    await h.credit(9, CP, 1, 4)
    await h.idle(30)
    assert h.out_order == ["R7", "W", "R"], h.out_order
    h.finish()


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def peer_to_peer_credit_return(dut):
    """Source B TLPs use the reserve and return their SoC-link credit on leaving."""
    h = Harness(dut)
    await h.start()
    await h.credit(3, CP, 0, 0)
    # fill the host part of the posted pool for port 3, then peer to peer still enters
    names = []
    for i in range(8):
        await h.enqueue(Tlp(f"B{i}", 3, CP, 32, src=1))
        names.append(f"B{i}")
    await h.idle(10)
    assert not h.cr_returns
    await h.credit(3, CP, 8, 64)
    await h.idle(200)
    assert h.out_order == names, h.out_order
    assert len(h.cr_returns) == 8 and all(r == (CP, 1, 8) for r in h.cr_returns), h.cr_returns
    h.finish()


@cocotb.test()
async def peer_urs_outside_reserve(dut):
    """UR completions on source B return no SoC-link credit and take their own
    16-cell pool, so with 16 URs held the Cpl reserve still takes the SoC's
    whole Cpl window (12 headers, 124 data credits). A 17th UR waits for a UR
    to leave, and a run of URs behind a stalled formatter drains once it
    takes headers again."""
    h = Harness(dut)
    await h.start()
    h.hready = False
    await h.idle(2)
    names = []
    for i in range(16):
        await h.enqueue(Tlp(f"U{i}", 3, CC, 0, src=1, ur=True))
        names.append(f"U{i}")
    window = [Tlp(f"C{i}", 3, CC, 40, src=1) for i in range(11)] + [Tlp("C11", 3, CC, 56, src=1)]
    for tlp in window:
        try:
            await with_timeout(h.enqueue(tlp), 2000, "ns")
        except SimTimeoutError:
            raise AssertionError(f"{tlp.name} of the SoC's Cpl window was refused behind 16 URs")
        names.append(tlp.name)
    await h.idle(20)
    h.hready = True
    await h.idle(600)
    assert h.out_order == names, h.out_order
    want = [(CC, 1, 10)] * 11 + [(CC, 1, 14)]
    assert h.cr_returns == want, h.cr_returns

    # source B full of URs behind a stalled formatter
    h.hready = False
    await h.idle(2)
    urs = [Tlp(f"V{i}", 5, CC, 0, src=1, ur=True) for i in range(40)]

    async def offer():
        for tlp in urs:
            await h.enqueue(tlp)

    task = cocotb.start_soon(offer())
    await h.idle(300)
    taken = sum(1 for tlp in urs if tlp.enq_seq is not None)
    # one UR's cell comes back as its header is loaded for the formatter
    assert taken == 17, f"{taken} URs taken into a 16-cell pool"
    h.hready = True
    await with_timeout(task, 20000, "ns")
    await h.idle(300)
    assert h.out_order[len(names):] == [tlp.name for tlp in urs], h.out_order[len(names):]
    assert len(h.cr_returns) == len(want), h.cr_returns
    h.finish()


async def random_run(dut, seed, count, ports):
    h = Harness(dut)
    await h.start()
    rng = random.Random(seed)
    hlim = {}

    # A limit never runs more than half the counter range ahead of what has
    # been consumed, as a PCIe receiver advertises, or the modular compare
    # reads it as no credit.
    def raised(limit, step, consumed, mod):
        ahead = (limit - consumed) % mod
        room = mod // 2 - 1 - ahead if ahead < mod // 2 else 0
        return (limit + min(step, max(room, 0))) % mod

    async def credit_loop():
        while True:
            await h.idle(rng.randint(5, 40))
            if h.upstream:
                cls = rng.choice([CP, CNP, CC])
                key = ("class", cls)
                hl, dl = h.limits.get(key, (0, 0))
                hc, dc = h.consumed.get(key, (0, 0))
                await h.credit(0, cls, raised(hl, rng.randint(0, 6), hc, 256),
                               raised(dl, rng.randint(0, 30), dc, 4096))
            else:
                port = rng.choice(ports)
                cls = rng.choice([CP, CNP])
                key = (port, cls)
                hl, dl = h.limits.get(key, (0, 0))
                hc, dc = h.consumed.get(key, (0, 0))
                await h.credit(port, cls, raised(hl, rng.randint(0, 4), hc, 64),
                               raised(dl, rng.randint(0, 24), dc, 1024))

    async def stall_loop():
        while True:
            await h.idle(rng.randint(1, 20))
            h.hready = rng.random() > 0.3
            h.pready = rng.random() > 0.3

    credits = cocotb.start_soon(credit_loop())
    stalls = cocotb.start_soon(stall_loop())
    for i in range(count):
        cls = rng.choice([CP, CP, CNP, CC])
        dws = rng.choice([0, 1, 2, 4, 8, 16, 64]) if cls != CNP else 0
        if cls == CP and dws == 0:
            dws = 1
        src = 1 if (not h.upstream and rng.random() < 0.2) else 0
        await h.enqueue(Tlp(f"T{i}", rng.choice(ports), cls, dws, src))
        if rng.random() < 0.3:
            await h.idle(rng.randint(1, 5))
    await h.idle(200)
    credits.kill()
    stalls.kill()
    h.hready = True
    h.pready = True
    # Open every credit so that everything drains. One update covers at most
    # 31 headers, so a port with a longer backlog gets several rounds.
    for _ in range(4):
        for port in ports:
            for cls in (CP, CNP):
                if not h.upstream:
                    hc, dc = h.consumed.get((port, cls), (0, 0))
                    await h.credit(port, cls, (hc + 30) % 64, (dc + 500) % 1024)
        if h.upstream:
            for cls in (CP, CNP, CC):
                hc, dc = h.consumed.get(("class", cls), (0, 0))
                await h.credit(0, cls, (hc + 120) % 256, (dc + 2000) % 4096)
        await h.idle(1000)
    missing = [t.name for t in h.tlps.values() if t.out_seq is None]
    assert not missing, f"{len(missing)} TLPs never left: {missing[:10]}"
    h.finish()
    return h


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def random_traffic(dut):
    await random_run(dut, 7, 300, [0, 1, 2, 511])


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def class_credit_gate(dut):
    """Upstream: the host link's class credits gate every port."""
    h = Harness(dut)
    await h.start()
    await h.enqueue(Tlp("W1", 4, CP, 8))
    await h.enqueue(Tlp("W2", 6, CP, 8))
    await h.enqueue(Tlp("C1", 6, CC, 4))
    await h.idle(20)
    assert not h.out_order
    await h.credit(0, CC, 8, 64)
    await h.idle(20)
    assert h.out_order == [], "completion passed an earlier posted TLP of its port"
    await h.credit(0, CP, 1, 2)
    await h.idle(20)
    assert h.out_order == ["W1"], h.out_order
    await h.credit(0, CP, 2, 4)
    await h.idle(20)
    assert h.out_order == ["W1", "W2", "C1"], h.out_order
    h.finish()


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def read_behind_other_port_write(dut):
    """A read to one port right behind a 64-byte write to another, both with
    credit, as in the top-level smoke traffic: both must come out."""
    h = Harness(dut)
    await h.start()
    for port in (3, 5):
        await h.credit(port, CP, 8, 128)
        await h.credit(port, CNP, 8, 128)
    for n in range(6):
        await h.enqueue(Tlp(f"W{n}", 3, CP, 16))
        await h.enqueue(Tlp(f"R{n}", 5, CNP, 0))
    await h.idle(200)
    assert sorted(h.out_order) == sorted([f"W{n}" for n in range(6)] + [f"R{n}" for n in range(6)]), \
        h.out_order
    h.finish()


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def local_completions_charged(dut):
    """Upstream: completions that the local completion queue sends on the host
    link use host Cpl credit too. The host returns credit for every completion
    it receives, so after 70 local completions its limit is 70 + 64 headers,
    and a completion from the queue must still go."""
    h = Harness(dut)
    await h.start()
    await h.credit(0, CC, 64, 512)
    for _ in range(70):
        dut.ext_cpl_valid.value = 1
        dut.ext_cpl_data.value = 1
        await RisingEdge(dut.clk)
    dut.ext_cpl_valid.value = 0
    await h._after_edge()
    await h.credit(0, CC, 64 + 70, 512 + 70)
    h.consumed[("class", CC)] = (70, 70)
    await h.enqueue(Tlp("C1", 9, CC, 4))
    await h.idle(30)
    assert h.out_order == ["C1"], h.out_order
    h.finish()


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def flush_counts_posted(dut):
    h = Harness(dut)
    await h.start()
    for i in range(5):
        await h.enqueue(Tlp(f"W{i}", 2, CP, 4))
    await h.enqueue(Tlp("R", 2, CNP, 0))
    await h.idle(10)
    dut.flush.value = 1
    await h.idle(1)
    dut.flush.value = 0
    await h.idle(10)
    await h.wait_idle_init()
    assert h.dropped == 5, f"{h.dropped} posted drops counted"
    await h.credit(2, CP, 2, 2)
    h.tlps.clear()
    await h.enqueue(Tlp("W9", 2, CP, 4))
    await h.idle(20)
    assert h.out_order == ["W9"], h.out_order
    h.finish()


async def clearing_probe(dut, h, trace):
    """Logs per cycle whether an operation issued (it is in the fetch stage
    in the next cycle), executed or pushed a list entry, and whether the
    clearing ran."""
    while True:
        await RisingEdge(dut.clk)
        await ReadOnly()
        trace.append((h.cycle, int(dut.records.fop.value) != 0, int(dut.op.value) != 0,
                      int(dut.records.list_push.value) != 0, int(dut.init.value)))


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def flush_behind_last_operation(dut):
    """A flush rises while a write of port 0 or 1 (the first records that the
    clearing writes) is still being taken, behind a posted write queued
    without credit, so the last record operation is the write's arrival from
    the arrival register, issued while the flush drains. The rising edge is
    swept over the write's payload. No operation may still be in the fetch or
    execute stage when the clearing starts, its record write must land before
    the first cleared record, and after the clearing the port must carry
    new TLPs with nothing left of the old ones."""
    misses = []
    gaps = []
    for number, (port, shift) in enumerate([(p, s) for p in (0, 1) for s in range(3, 13)]):
        h = Harness(dut)
        await h.start(clock=number == 0)
        trace = []
        probe = cocotb.start_soon(clearing_probe(dut, h, trace))
        await h.enqueue(Tlp("W0", port, CP, 4))
        writer = cocotb.start_soon(h.enqueue(Tlp("W1", port, CP, 16)))
        await h.idle(shift)
        if h.tlps["W1"].enq_seq is None:
            misses.append(f"port {port}, shift {shift}: the write's header was not taken before the flush")
        dut.flush.value = 1
        await h.idle(1)
        dut.flush.value = 0
        await writer
        await h.idle(4)
        await h.wait_idle_init()
        probe.cancel()
        start = next(i for i, (_, _, _, _, init) in enumerate(trace) if init)
        issued = [i - 1 for i, (_, fetch, _, _, _) in enumerate(trace[:start]) if fetch]
        executed = [i for i, (_, _, execute, _, init) in enumerate(trace) if execute and (init or i == start - 1)]
        gap = start - issued[-1]
        gaps.append(gap)
        # the clearing's first record write lands at the end of its second cycle
        if issued[-1] + 3 > start + 1:
            misses.append(f"port {port}, shift {shift}: last record write lands after the first cleared record")
        if executed:
            misses.append(f"port {port}, shift {shift}: operation in the execute stage at the clearing")
        if any(push and (init or i == start - 1) for i, (_, _, _, push, init) in enumerate(trace)):
            misses.append(f"port {port}, shift {shift}: list push at the clearing")
        if h.dropped != 2:
            misses.append(f"port {port}, shift {shift}: {h.dropped} posted drops counted")
        h.tlps.clear()
        h.limits.clear()
        h.consumed.clear()
        h.out_order.clear()
        await h.credit(port, CP, 2, 8)
        await h.credit(port, CNP, 1, 0)
        await h.enqueue(Tlp("W2", port, CP, 4))
        await h.enqueue(Tlp("R2", port, CNP, 0))
        await h.idle(30)
        h.stop()
        if h.out_order != ["W2", "R2"]:
            misses.append(f"port {port}, shift {shift}: after the clearing {h.out_order}")
        misses.extend(f"port {port}, shift {shift}: {error}" for error in h.errors)
    dut._log.info("cycles from the last record operation's issue to the clearing: %s", gaps)
    assert not misses, "\n".join(misses[:20])
    assert min(gaps) == 4, f"no round put the last operation right before the clearing: {gaps}"


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def reset_mid_traffic_and_first_cycle(dut):
    h = Harness(dut)
    await h.start()
    await h.credit(1, CP, 10, 100)
    writer = cocotb.start_soon(h.enqueue(Tlp("W0", 1, CP, 64)))
    await h.idle(5)
    writer.cancel()
    dut.rst.value = 1
    await h.idle(2)
    dut.rst.value = 0
    dut.a_enq_valid.value = 0
    dut.a_pay_valid.value = 0
    # no port takes a transfer while the queue initializes
    for _ in range(50):
        await RisingEdge(dut.clk)
        await ReadOnly()
        assert not int(dut.a_enq_ready.value) and not int(dut.out_hvalid.value)
    await h.wait_idle_init()
    h.tlps.clear()
    h.limits.clear()
    h.consumed.clear()
    h.out_order.clear()
    await h.credit(1, CP, 1, 1)
    await h.enqueue(Tlp("W1", 1, CP, 4))
    await h.idle(20)
    assert h.out_order == ["W1"], h.out_order
    h.finish()


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def portfc_run_back_to_back(dut):
    """The SoC link delivers PORTFC frames every two words at 120 MHz, four
    updates per five core cycles at 75 MHz, into the link's 16-entry credit
    FIFO, which drops an update when full. A run of 64 updates, one NP header
    credit for each of 64 ports, must lose none, and a read to each port must
    then leave."""
    h = Harness(dut)
    await h.start()
    fifo = LinkCreditFifo(h)
    feeder = cocotb.start_soon(fifo.run())
    ports = list(range(64, 128))
    for number, port in enumerate(ports):
        fifo.push(port, CNP, 1, 0)
        await h.idle(2 if number % 4 == 3 else 1)
    while fifo.entries:
        await h.idle(1)
    await h.idle(20)
    for port in ports:
        await h.enqueue(Tlp(f"R{port}", port, CNP, 0))
    await h.idle(100)
    feeder.kill()
    missing = [t.name for t in h.tlps.values() if t.out_seq is None]
    dut._log.info("%d of %d updates dropped at the link's credit FIFO, %d reads never left", fifo.dropped,
                  len(ports), len(missing))
    assert not fifo.dropped, f"{fifo.dropped} PORTFC updates dropped"
    assert not missing, f"{len(missing)} reads never left: {missing[:10]}"
    h.finish()


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def portfc_latest_limit(dut):
    """Bursts of PORTFC updates on a few ports, one every cycle, P and NP
    mixed so that one entry changes again while it is being sent. The second
    burst arrives while a flush clears the records. After each burst every
    port must have exactly its last NP limit: that many reads leave and one
    more waits."""
    h = Harness(dut)
    await h.start()
    rng = random.Random(5)
    ports = list(range(64, 70))
    misses = []
    for burst in range(2):
        if burst:
            dut.flush.value = 1
            await h.idle(1)
            dut.flush.value = 0
            await h.idle(3)
        limits = {(port, cls): (0, 0) for port in ports for cls in (CP, CNP)}
        dut.fc_per_port.value = 1
        for _ in range(300):
            port, cls = rng.choice(ports), rng.choice((CP, CNP))
            hdr, data = limits[(port, cls)]
            if rng.random() < 0.5 and hdr < 6:
                hdr += 1
            data = min(data + rng.randint(0, 3), 100)
            limits[(port, cls)] = (hdr, data)
            dut.fc_port.value = port
            dut.fc_class.value = cls
            dut.fc_hdr.value = hdr
            dut.fc_data.value = data
            dut.fc_valid.value = 1
            await ReadOnly()
            if not int(dut.fc_ready.value):
                misses.append(f"burst {burst}: update not taken")
            await RisingEdge(dut.clk)
            await h._after_edge()
        dut.fc_valid.value = 0
        await h.wait_idle_init()
        for key, value in limits.items():
            h.limits[key] = value
        await h.idle(40)
        for port in ports:
            for number in range(limits[(port, CNP)][0] + 1):
                await h.enqueue(Tlp(f"R{burst}_{port}_{number}", port, CNP, 0))
        await h.idle(120)
        for port in ports:
            left = [n for n in h.out_order if n.startswith(f"R{burst}_{port}_")]
            if len(left) != limits[(port, CNP)][0]:
                misses.append(f"burst {burst}, port {port}: {len(left)} reads left, limit "
                              f"{limits[(port, CNP)][0]}")
        h.tlps.clear()
        h.consumed.clear()
        h.out_order.clear()
    misses.extend(h.errors)
    assert not misses, "\n".join(misses[:20])


class LinkCreditFifo:
    """Credit events as the link layer delivers them: a 16-deep FIFO that drops when full."""

    def __init__(self, h, depth=16):
        self.h = h
        self.depth = depth
        self.entries = []
        self.dropped = 0
        self.taken = []

    def push(self, port, cls, hdr, data):
        if len(self.entries) >= self.depth:
            self.dropped += 1
        else:
            self.entries.append((port, cls, hdr, data))

    async def run(self):
        dut = self.h.dut
        while True:
            if self.entries:
                port, cls, hdr, data = self.entries[0]
                # PORTFC fields arrive zero-extended from 6 and 10 bits
                dut.fc_per_port.value = 1
                dut.fc_port.value = port
                dut.fc_class.value = cls
                dut.fc_hdr.value = hdr & 0x3F
                dut.fc_data.value = data & 0x3FF
                dut.fc_valid.value = 1
                await ReadOnly()
                taken = int(dut.fc_ready.value)
                await RisingEdge(dut.clk)
                await Timer(1, unit="ns")
                if taken:
                    self.entries.pop(0)
                    self.taken.append((port, cls))
                    self.h.limits[(port, cls)] = (hdr & 0x3F, data & 0x3FF)
            else:
                dut.fc_valid.value = 0
                await RisingEdge(dut.clk)
                await Timer(1, unit="ns")


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def top_wiring_portfc(dut):
    """Top-level wiring: flush is held while the SoC link is down, PORTFC can land before it falls."""
    h = Harness(dut)
    await h.start()
    link = LinkCreditFifo(h)
    cocotb.start_soon(link.run())
    ports = [5, 3, 0]

    # soc_down is a level, high from reset until the link is declared up
    dut.flush.value = 1
    await h.idle(2500)
    for port in ports:
        for cls in (CP, CNP):
            link.push(port, cls, 8, 128)
    # the link is up and sends its first PORTFC well before soc_down falls
    await h.idle(2500)
    dut.flush.value = 0

    for index, port in enumerate(ports):
        await h.enqueue(Tlp(f"R{index}", port, CNP, 0))
    await h.enqueue(Tlp("W0", 3, CP, 8))
    await h.idle(400)
    assert link.dropped == 0, f"{link.dropped} credit events dropped"
    assert len(link.taken) == 2 * len(ports), f"credits taken {link.taken}"
    assert sorted(h.out_order) == ["R0", "R1", "R2", "W0"], f"out {h.out_order}"

    # a second loss and recovery: credits re-advertised while still flushing
    dut.flush.value = 1
    await h.idle(1200)
    for port in ports:
        link.push(port, CNP, 4, 0)
    await h.idle(1500)
    dut.flush.value = 0
    h.consumed.clear()
    await h.enqueue(Tlp("R9", 0, CNP, 0))
    await h.idle(100)
    assert "R9" in h.out_order, f"out {h.out_order}"
    h.finish()


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def f2_reads_behind_peer_write(dut):
    """Floorplan review F2. Minimum-size reads arrive on the main input as fast
    as the sender sees ready, across RELAYS registers each way, while 256-byte
    peer-to-peer writes share the buffer's write port. After the buffer's ready
    falls, reads still arrive for 2 * RELAYS cycles, so with the one that made
    it fall 1 + 2 * RELAYS must find room. Every TLP must leave exactly once,
    and the main input must keep being served during the writes."""
    h = Harness(dut)
    await h.start()
    read_ports = [1, 2, 3, 4]
    reads_per_port = 16
    for port in read_ports:
        await h.credit(port, CNP, 30, 0)
    await h.credit(7, CP, 8, 400)

    taken = []
    waits = [0]

    async def watch_main_input():
        streak = 0
        while True:
            await RisingEdge(dut.clk)
            await ReadOnly()
            if int(dut.skid_valid.value) and int(dut.queue_ready.value):
                taken.append(h.cycle)
                streak = 0
            elif int(dut.skid_valid.value):
                streak += 1
                waits.append(streak)

    async def send_reads():
        reads = [Tlp(f"R{port}_{i}", port, CNP, 0)
                 for i in range(reads_per_port) for port in read_ports]
        while reads:
            await RisingEdge(dut.clk)
            await Timer(1, unit="ns")
            if int(dut.a_enq_ready.value):
                tlp = reads.pop(0)
                tlp.ident = h.next_ident
                h.next_ident += 1
                h.tlps[tlp.name] = tlp
                h.by_ident[tlp.ident] = tlp
                tlp.enq_seq = h.enq_count
                h.enq_count += 1
                dut.a_enq_nh.value = make_nh(CNP, 0, tlp.ident, tlp.port)
                dut.a_enq_port.value = tlp.port
                dut.a_enq_class.value = CNP
                dut.a_enq_valid.value = 1
            else:
                dut.a_enq_valid.value = 0
        await RisingEdge(dut.clk)
        await Timer(1, unit="ns")
        dut.a_enq_valid.value = 0

    async def send_writes():
        for i in range(4):
            await h.enqueue(Tlp(f"W{i}", 7, CP, 64, src=1))

    watcher = cocotb.start_soon(watch_main_input())
    writes = cocotb.start_soon(send_writes())
    await send_reads()
    await writes
    await h.idle(400)
    watcher.cancel()

    missing = [t.name for t in h.tlps.values() if t.out_seq is None]
    dut._log.info("lost at the buffer %d, never left %d, headers taken %d",
                  int(dut.lost.value), len(missing), len(taken))
    assert not missing, f"{len(missing)} TLPs never left: {missing[:10]}"
    assert int(dut.lost.value) == 0, f"{int(dut.lost.value)} reads reached a full buffer"
    assert len(h.out_order) == len(h.tlps), f"{len(h.out_order)} left of {len(h.tlps)}"
    # A header can wait for the arrival register and then for a peer-to-peer
    # header pair, far less than the 34 write cycles of the peer-to-peer TLP.
    dut._log.info("longest wait of a main-input header %d cycles", max(waits))
    assert max(waits) <= 8, f"a main-input header waited {max(waits)} cycles"
    h.finish()


# Record layout of the execute stage's input, for the pairing probe
Q_W = 55
Q_CNT_W = 11
OP_NAMES = {1: "charge", 2: "credit", 3: "arrival"}


async def pair_probe(dut, seen):
    """Counts the same-port pairs of an operation in the fetch stage and the
    one that was in the execute stage in the cycle before, whose result is
    then in the delayed write register: operations, classes, whether the
    earlier arrival bypassed, and the count of the fetch stage's queue before
    the earlier operation (0, 1 or 2 and more). The issue hold keeps two
    operations of one port out of the fetch and execute stages together,
    except an arrival right behind a credit update, which is counted apart."""
    ahead = None
    while True:
        await RisingEdge(dut.clk)
        await ReadOnly()
        op = int(dut.op.value)
        fop = int(dut.records.fop.value)
        if op and fop and int(dut.op_port.value) == int(dut.records.fop_port.value):
            key = ("arrival behind credit",) if (op, fop) == (2, 3) else ("hold broken",)
            seen[key] = seen.get(key, 0) + 1
        if fop and ahead and ahead[0] == int(dut.records.fop_port.value):
            _, x_op, x_class, record, bypass = ahead
            f_class = int(dut.records.fetch_class.value)
            count = (record >> (f_class * Q_W)) & ((1 << Q_CNT_W) - 1)
            key = (OP_NAMES[x_op], x_class, OP_NAMES[fop], f_class, min(count, 2), bypass)
            seen[key] = seen.get(key, 0) + 1
        ahead = None
        if op:
            bits = str(dut.records.rec_in.value).lower().replace("x", "0").replace("z", "0")
            bypass = str(dut.records.bypass.value) == "1" if op == 3 else None
            ahead = (int(dut.op_port.value), op, int(dut.records.x_oc.value), int(bits, 2), bypass)


async def same_port_stress(dut, seed, count, ports, dws_choices, ample=False, clock=True):
    """Random traffic on few ports with credit that moves a little at a
    time, so that charges, arrivals and credit updates of one port meet in
    the fetch and execute stages in every combination. The VSW_ASSERT
    recompute stops the run on a wrong check flag."""
    h = Harness(dut)
    await h.start(clock=clock)
    seen = {}
    probe = cocotb.start_soon(pair_probe(dut, seen))
    rng = random.Random(seed)
    sent = {}

    async def credit_loop():
        while True:
            await h.idle(rng.randint(0, 6))
            port = rng.choice(ports)
            cls = rng.choice([CP, CNP])
            hl, dl = sent.get((port, cls), (0, 0))
            hc, dc = h.consumed.get((port, cls), (0, 0))
            # unwrapped counts: stay within 28 headers and 400 data credits of
            # what has left, so the modular window never wraps
            hc_abs = hl - ((hl - hc) % 64)
            dc_abs = dl - ((dl - dc) % 1024)
            step = 8 if ample else 2
            hl = max(hl, min(hl + rng.randint(0, step), hc_abs + 28))
            dl = max(dl, min(dl + rng.randint(0, 4 * step), dc_abs + 400))
            sent[(port, cls)] = (hl, dl)
            await h.credit(port, cls, hl % 64, dl % 1024)

    async def stall_loop():
        while True:
            await h.idle(rng.randint(1, 12))
            h.hready = rng.random() > 0.4
            h.pready = rng.random() > 0.2

    async def source(src, number):
        # bursts of one to three TLPs to one port, so that a queue is often
        # charged while the next TLP of its port arrives
        i = 0
        while i < number:
            port = rng.choice(ports)
            for _ in range(rng.randint(1, 3)):
                cls = rng.choice([CP, CP, CNP, CNP, CC])
                dws = rng.choice(dws_choices) if cls != CNP else 0
                if cls == CP and dws == 0:
                    dws = 1
                await h.enqueue(Tlp(f"{'AB'[src]}{i}", port, cls, dws, src))
                i += 1
            if rng.random() < (0.8 if ample else 0.3):
                await h.idle(rng.randint(1, 8 if ample else 4))

    credits = cocotb.start_soon(credit_loop())
    stalls = cocotb.start_soon(stall_loop())
    side = cocotb.start_soon(source(1, count // 5))
    await source(0, count)
    await side
    await h.idle(100)
    credits.kill()
    stalls.kill()
    h.hready = True
    h.pready = True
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
    probe.kill()
    for key in sorted(seen, key=str):
        dut._log.info("pair %s: %d", key, seen[key])
    h.stop()
    missing = [t.name for t in h.tlps.values() if t.out_seq is None]
    assert not missing, f"{len(missing)} TLPs never left: {missing[:10]}"
    h.finish()
    return seen


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def review_same_port_pairs(dut):
    seen = await same_port_stress(dut, 11, 1500, [3, 5], [0, 1, 2, 4, 8])
    more = await same_port_stress(dut, 12, 1500, [3, 5], [0, 1, 2, 4, 8], ample=True, clock=False)
    for key, number in more.items():
        seen[key] = seen.get(key, 0) + number
    for key in sorted(seen, key=str):
        dut._log.info("pairs total %s: %d", key, seen[key])
    assert ("hold broken",) not in seen, "an operation issued behind one of its port in the fetch stage"
    assert seen.get(("arrival behind credit",), 0), "no arrival issued right behind a credit update of its port"


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def review_charge_data(dut):
    rounds, case = await run_sweep(dut, "queue_review_charge_data")
    check_sweep(rounds, case)


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def review_charge_limit(dut):
    rounds, case = await run_sweep(dut, "queue_review_charge_limit")
    check_sweep(rounds, case)


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def review_tag_behind(dut):
    rounds, case = await run_sweep(dut, "queue_review_tag_behind")
    check_sweep(rounds, case)


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def review_window_behind(dut):
    rounds, case = await run_sweep(dut, "queue_review_window_behind")
    misses = []
    for shift, h in rounds:
        if h.out_order not in (case["expect"]["order"], case["expect"]["alternative_order"]):
            misses.append(f"shift {shift}: order {h.out_order}")
        misses.extend(f"shift {shift}: {error}" for error in h.errors)
    assert not misses, "\n".join(misses[:20])


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def review_class_credit_edges(dut):
    """Upstream: class credit that moves a little at a time, local
    completions and bypasses, so that a grant in the fetch stage, a bypass
    charge, a local completion and a new limit land at the same edge as the
    select flag is registered. A local completion is reported only while
    the Cpl credit covers it beside every queued completion, which keeps out
    the known race of a local completion and a Cpl grant in one cycle."""
    h = Harness(dut)
    await h.start()
    rng = random.Random(21)
    sent = {}
    local = {"count": 0, "data": 0}

    def cpl_headroom():
        hl, _ = sent.get(CC, (0, 0))
        queued = sum(1 for t in h.tlps.values() if t.cls == CC and t.out_seq is None)
        hc, _ = h.consumed.get(("class", CC), (0, 0))
        return hl - hc - queued

    async def credit_loop():
        while True:
            await h.idle(rng.randint(0, 5))
            cls = rng.choice([CP, CNP, CC])
            hl, dl = sent.get(cls, (0, 0))
            hc, dc = h.consumed.get(("class", cls), (0, 0))
            hc_abs = hl - ((hl - hc) % 256)
            dc_abs = dl - ((dl - dc) % 4096)
            hl = max(hl, min(hl + rng.randint(0, 2), hc_abs + 100))
            dl = max(dl, min(dl + rng.randint(0, 8), dc_abs + 1800))
            sent[cls] = (hl, dl)
            await h.credit(0, cls, hl % 256, dl % 4096)

    async def local_loop():
        while True:
            await h.idle(rng.randint(1, 6))
            if cpl_headroom() >= 2:
                data = rng.randint(0, 1)
                hc, dc = h.consumed.get(("class", CC), (0, 0))
                h.consumed[("class", CC)] = (hc + 1, dc + data)
                dut.ext_cpl_valid.value = 1
                dut.ext_cpl_data.value = data
                await RisingEdge(dut.clk)
                await h._after_edge()
                dut.ext_cpl_valid.value = 0

    async def stall_loop():
        while True:
            await h.idle(rng.randint(1, 12))
            h.hready = rng.random() > 0.3

    tasks = [cocotb.start_soon(credit_loop()), cocotb.start_soon(local_loop()),
             cocotb.start_soon(stall_loop())]
    for i in range(1200):
        cls = rng.choice([CP, CNP, CC])
        dws = rng.choice([0, 1, 2, 4, 8]) if cls != CNP else 0
        if cls == CP and dws == 0:
            dws = 1
        await h.enqueue(Tlp(f"T{i}", rng.choice([1, 2, 6]), cls, dws))
        if rng.random() < 0.5:
            await h.idle(rng.randint(1, 6))
    await h.idle(100)
    for task in tasks:
        task.kill()
    dut.ext_cpl_valid.value = 0
    h.hready = True
    for _ in range(4):
        for cls in (CP, CNP, CC):
            hl, dl = sent.get(cls, (0, 0))
            hc, dc = h.consumed.get(("class", cls), (0, 0))
            hc_abs = hl - ((hl - hc) % 256)
            dc_abs = dl - ((dl - dc) % 4096)
            sent[cls] = (max(hl, hc_abs + 100), max(dl, dc_abs + 1800))
            await h.credit(0, cls, sent[cls][0] % 256, sent[cls][1] % 4096)
        await h.idle(800)
    missing = [t.name for t in h.tlps.values() if t.out_seq is None]
    assert not missing, f"{len(missing)} TLPs never left: {missing[:10]}"
    h.finish()


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def review_local_completion_edge(dut):
    """Upstream: a completion is listed with the last Cpl header credit while
    a local completion credit reservation, made a few cycles around its
    arrival, takes that credit. A grant made by the cycle of the reservation
    cannot see it, and the two may both count on the last header (the
    arbiter then holds its local completion back). A grant in any later
    cycle must see the reservation, so the completion waits."""
    misses = []
    for number, shift in enumerate(range(6)):
        h = Harness(dut)
        await h.start(clock=number == 0)
        marks = {}

        async def watch():
            cycle = 0
            while True:
                await RisingEdge(dut.clk)
                await ReadOnly()
                cycle += 1
                if int(dut.records.sel_go.value) and int(dut.records.take.value) == CC:
                    marks.setdefault("grant", cycle)
                if int(dut.ext_cpl_valid.value):
                    marks.setdefault("local", cycle)

        watcher = cocotb.start_soon(watch())
        await h.credit(0, CP, 1, 8)
        await h.credit(0, CC, 1, 8)
        h.hready = False
        await h.enqueue(Tlp("W1", 4, CP, 4))
        await h.idle(10)
        arrival = cocotb.start_soon(h.enqueue(Tlp("C1", 2, CC, 0)))
        await h.idle(shift)
        dut.ext_cpl_valid.value = 1
        dut.ext_cpl_data.value = 0
        await RisingEdge(dut.clk)
        await h._after_edge()
        dut.ext_cpl_valid.value = 0
        await arrival
        await h.idle(20)
        h.hready = True
        await h.idle(30)
        h.stop()
        watcher.kill()
        granted_late = "grant" in marks and marks["grant"] > marks["local"]
        dut._log.info("shift %d: local reservation in cycle %s, Cpl grant in cycle %s", shift,
                      marks.get("local"), marks.get("grant"))
        if granted_late:
            misses.append(f"shift {shift}: C1 granted in cycle {marks['grant']} after the "
                          f"reservation of cycle {marks['local']} took the last header")
        misses.extend(f"shift {shift}: {error}" for error in h.errors)
    assert not misses, "\n".join(misses[:20])


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def review_flush_credit_stall(dut):
    """A formatter stall, a credit update and the rising edge of flush in one
    cycle, with operations of the same port in the record pipeline. The
    flush waits for the stalled header, drops the queued TLPs, and the
    credit update is kept across the clearing."""
    misses = []
    for number, shift in enumerate(range(5)):
        h = Harness(dut)
        await h.start(clock=number == 0)
        await h.credit(3, CNP, 1, 0)
        await h.credit(3, CP, 1, 1)
        for i in range(3):
            await h.enqueue(Tlp(f"W{i}", 3, CP, 1))
        await h.enqueue(Tlp("R0", 3, CNP, 0))
        await h.idle(shift)
        h.hready = False
        dut.flush.value = 1
        update = cocotb.start_soon(h.credit(3, CNP, 2, 0))
        await h.idle(1)
        dut.flush.value = 0
        await update
        await h.idle(30)
        h.hready = True
        await h.idle(10)
        await h.wait_idle_init()
        left = list(h.out_order)
        h.tlps = {name: t for name, t in h.tlps.items() if t.out_seq is not None}
        await h.enqueue(Tlp("R9", 3, CNP, 0))
        await h.idle(20)
        h.stop()
        dropped_posted = 3 - sum(1 for n in left if n.startswith("W"))
        if h.dropped != dropped_posted:
            misses.append(f"shift {shift}: {h.dropped} posted drops counted, {dropped_posted} dropped")
        if "R9" not in h.out_order:
            misses.append(f"shift {shift}: R9 did not leave on the kept credit, out {h.out_order}")
        misses.extend(f"shift {shift}: {error}" for error in h.errors)
        dut._log.info("shift %d: out %s, %d posted drops", shift, h.out_order, h.dropped)
    assert not misses, "\n".join(misses[:20])


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def review_up_rates(dut):
    """Upstream: one loaded queue issues a header-only completion at least
    every third cycle and two loaded queues of one class every second cycle,
    although a class is not selected while its grant is in the fetch stage."""
    h = Harness(dut)
    await h.start()
    h.hready = False
    await h.enqueue(Tlp("X", 9, CNP, 0))
    for i in range(12):
        await h.enqueue(Tlp(f"C{i}", 5, CC, 0))
    await h.idle(10)
    h.out_order.clear()
    h.out_times.clear()
    await h.credit(0, CC, 40, 0)
    h.hready = True
    await h.idle(60)
    single = [b - a for a, b in zip(h.out_times, h.out_times[1:])]
    assert h.out_order[-12:] == [f"C{i}" for i in range(12)], h.out_order

    h.hready = False
    for i in range(8):
        await h.enqueue(Tlp(f"D{i}", 5, CC, 0))
        await h.enqueue(Tlp(f"E{i}", 6, CC, 0))
    await h.idle(10)
    h.out_order.clear()
    h.out_times.clear()
    h.hready = True
    await h.idle(60)
    double = [b - a for a, b in zip(h.out_times, h.out_times[1:])]
    dut._log.info("gaps, one queue %s, two queues %s", single, double)
    assert len(h.out_order) == 16, h.out_order
    assert max(single[1:]) <= 3, f"one queue gaps {single}"
    assert max(double[2:]) <= 2, f"two queue gaps {double}"
    h.finish()


@cocotb.test()
async def header_beside_full_arrival(dut):
    """Upstream: one-DW completions for four ports offered on source A at the
    link's rate, one per 3.75 cycles (50 ns at 75 MHz). The writer must take
    a header with payload while the previous TLP still waits in the arrival
    register, because its own end waits for the register anyway, and a one-DW
    TLP then costs three cycles on source A rather than four. Every TLP leaves
    in order."""
    h = Harness(dut)
    await h.start()
    await h.credit(0, CC, 128, 128)
    count = 80
    beside = {"takes": 0}
    done = {"now": False}

    async def watch():
        while not done["now"]:
            await FallingEdge(dut.clk)
            await ReadOnly()
            if int(dut.a_enq_valid.value) and int(dut.a_enq_ready.value) and \
                    int(dut.writer.arr_valid.value):
                beside["takes"] += 1

    cocotb.start_soon(watch())
    first = h.cycle
    late = 0
    for i in range(count):
        due = first + i * 15 // 4
        while h.cycle < due:
            await h.idle(1)
        late = max(late, h.cycle - due)
        await h.enqueue(Tlp(f"K{i}", 5 + i % 4, CC, 1))
    await h.idle(100)
    done["now"] = True
    dut._log.info("%d of %d headers taken beside a full arrival register, offered up to %d "
                  "cycles behind the 3.75-cycle slots", beside["takes"], count, late)
    assert h.out_order == [f"K{i}" for i in range(count)], h.out_order
    assert beside["takes"] > 0, "no header was taken while the arrival register was full"
    h.finish()


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def review_credit_stream_arrivals(dut):
    """Two loaded queues are charged every second cycle while credit updates
    for other ports come in as fast as the queue takes them. Credit updates
    issue ahead of arrivals and fill every slot the charges leave, so a read
    that reaches the arrival register goes ahead of them in its first cycle
    or once it has waited four, and issues within five. The read is offered
    at two phases of the charges, since in one of them it is taken straight
    from the input."""
    register_waits = []
    through = []
    for phase in range(2):
        waits, passed = await credit_stream_round(dut, phase)
        register_waits.append(waits)
        through.append(passed)
    assert any(through), "read X never went through the arrival register"
    assert max(register_waits) <= 5, f"read X waited {register_waits} cycles in the arrival register"


async def credit_stream_round(dut, phase):
    h = Harness(dut)
    await h.start(clock=phase == 0)
    h.hready = False
    for i in range(12):
        await h.enqueue(Tlp(f"R{i}", 5, CNP, 0))
        await h.enqueue(Tlp(f"S{i}", 6, CNP, 0))
    await h.credit(5, CNP, 12, 0)
    await h.credit(6, CNP, 12, 0)
    await h.credit(7, CNP, 4, 0)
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
            await h._after_edge()
        dut.fc_valid.value = 0

    stream = cocotb.start_soon(updates())
    await h.idle(4)
    h.hready = True
    await h.idle(2 + phase)
    start = h.cycle
    taken = {}

    waits = {"register": 0, "through": False}

    async def watch():
        while True:
            await RisingEdge(dut.clk)
            await ReadOnly()
            if int(dut.op.value) == 3 and int(dut.op_port.value) == 7:
                taken.setdefault("cycle", h.cycle)
            if int(dut.arr_valid.value) and int(dut.arr_port.value) == 7:
                waits["through"] = True
                if not int(dut.arr_take.value):
                    waits["register"] += 1

    watcher = cocotb.start_soon(watch())
    read = cocotb.start_soon(h.enqueue(Tlp("X", 7, CNP, 0)))
    await h.idle(30)
    stopped = h.cycle
    stop["now"] = True
    await stream
    await read
    await h.idle(60)
    watcher.kill()
    before = sum(1 for n in h.out_order[:h.out_order.index("X")] if n[0] in "RS")
    waited = taken["cycle"] - start
    dut._log.info("read X offered in cycle %d, its arrival executed %d cycles later after %d cycles in the "
                  "arrival register, credit updates stopped after %d cycles, %d loaded reads left before it",
                  start, waited, waits["register"], stopped - start, before)
    h.stop()
    h.finish()
    return waits["register"], waits["through"]


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def review_bypass_then_arrival(dut):
    """A read from each source reaches one empty NP queue with one header
    credit, the source A read up to eight cycles after the source B read. The
    first takes the bypass, and where the second reaches the fetch stage as
    the bypass leaves the execute stage, its own-credit flag must count the
    bypass as charged."""
    misses = []
    met = 0
    for number, shift in enumerate(range(9)):
        h = Harness(dut)
        await h.start(clock=number == 0)
        seen = {}
        probe = cocotb.start_soon(pair_probe(dut, seen))
        await h.credit(3, CNP, 1, 0)
        await h.idle(4)
        first = cocotb.start_soon(h.enqueue(Tlp("RB", 3, CNP, 0, 1)))
        await h.idle(shift)
        await h.enqueue(Tlp("RA", 3, CNP, 0, 0))
        await first
        await h.idle(20)
        probe.kill()
        h.stop()
        met += seen.get(("arrival", CNP, "arrival", CNP, 0, True), 0)
        if len(h.out_order) != 1:
            misses.append(f"shift {shift}: order {h.out_order}")
        misses.extend(f"shift {shift}: {error}" for error in h.errors)
    dut._log.info("bypass with a same-class arrival behind it met in %d rounds", met)
    assert met, "no round met a bypass with an arrival of its class behind it"
    assert not misses, "\n".join(misses[:20])
