"""Floorplan review case F2 at the top level."""

import cocotb
from cocotb.triggers import FallingEdge, Timer

from linkmodel.frames import CLASS_NP
from linkmodel.traffic import placed_bars
from top_tests import CORE_MHZ, LONG, ready, record
from vswref.tlp import Tlp

ROUNDS = 8 if LONG else 3
READS_PER_ROUND = 64 if LONG else 48
PEER_DWS = 64
SETTLE_US = 100
# writer state of a TLP with payload
W_PAY = 2


class WritePortProbe:
    """Watches both inputs of the downstream queue once per core cycle."""

    def __init__(self, dut):
        top = dut.dut
        queue = top.down_queue
        self.clock = top.core_clk
        self.a_valid = top.dqi_enq_valid
        self.a_ready = top.dqi_enq_ready
        self.b_state = queue.writer.wb_state
        self.own_b = queue.writer.own_b
        self.a_lanes = [top.down_queue_in_a.pc_headers, top.down_queue_in_a.np_headers]
        self.b_inbox = top.down_queue_in_b.words.stored
        self.b_head = top.down_queue_in_b.words.head_valid
        self.cycles = 0
        self.taken = 0
        self.wait = 0
        self.longest_wait = 0
        self.deepest_inbox = 0
        self.deepest_peer_words = 0
        self.peer_payloads = 0
        self.peer_overlapped = 0
        self.taken_during_peer = 0
        self.held_by_peer = 0
        self.running = True

    async def run(self):
        # Sample on the falling edge, where flops and the readies that
        # depend on them have settled for the cycle.
        in_payload = False
        overlapped = False
        while self.running:
            await FallingEdge(self.clock)
            self.cycles += 1
            valid = int(self.a_valid.value)
            ready = int(self.a_ready.value)
            payload = int(self.b_state.value) == W_PAY
            depth = sum(int(lane.stored.value) + int(lane.head_valid.value)
                        for lane in self.a_lanes)
            self.deepest_inbox = max(self.deepest_inbox, depth)
            words = int(self.b_inbox.value) + int(self.b_head.value)
            self.deepest_peer_words = max(self.deepest_peer_words, words)

            # peer-to-peer payload phases
            if payload and not in_payload:
                self.peer_payloads += 1
                overlapped = False
            if in_payload and not payload and overlapped:
                self.peer_overlapped += 1
            in_payload = payload

            # read headers at the queue input
            if valid:
                if payload:
                    overlapped = True
                if ready:
                    self.taken += 1
                    self.taken_during_peer += payload
                    self.longest_wait = max(self.longest_wait, self.wait)
                    self.wait = 0
                else:
                    self.wait += 1
                    self.held_by_peer += payload and int(self.own_b.value)

    def figures(self):
        return {'cycles': self.cycles, 'headers_taken': self.taken,
                'longest_wait_cycles': self.longest_wait, 'deepest_inbox': self.deepest_inbox,
                'deepest_peer_words': self.deepest_peer_words,
                'peer_payloads': self.peer_payloads, 'peer_overlapped': self.peer_overlapped,
                'headers_taken_during_peer_payload': self.taken_during_peer,
                'cycles_held_by_peer_payload': self.held_by_peer}


def port_plan(env):
    """One 32-bit BAR per port, so the reads are 3DW. Reads go to every
    port, and each peer write goes from one port into the next port's BAR."""
    bars = {}
    for f, bar in placed_bars(env.enumeration):
        if bar.address >> 32 == 0 and bar.size >= 4096:
            bars.setdefault(f.port, (f, bar))
    assert len(bars) >= 2, f'need two ports with a 32-bit BAR, got {sorted(bars)}'
    env.log.info("F2 ports and BARs: %s",
                 [(port, hex(bar.address), bar.size) for port, (_, bar) in sorted(bars.items())])
    return [bars[port] for port in sorted(bars)]


async def peer_write(env, plan, number, delay_ns, writes):
    if delay_ns:
        await Timer(delay_ns, unit='ns')
    source_f, _ = plan[number % len(plan)]
    target_f, target_bar = plan[(number + 1) % len(plan)]
    rid = env.model.requester_id(source_f.port, source_f.fn)
    addr = target_bar.address + 0x800 + 0x100 * (number % 8)
    data = [0xF2000000 | (number << 8) | i for i in range(PEER_DWS)]
    tlp = Tlp.mwr(addr, data, rid)
    decision, _ = env.soc_send(tlp, source_f.port)
    assert decision.action == 'peer' and decision.port == target_f.port, \
        f'model routes the peer write to {decision}'
    writes.append((target_f.port, decision.tlp))


async def read_round(env, plan, number, sent, writes, peers=True):
    """A round of header-only reads, all queued at the host at once, so the
    host sends them as fast as the router's NP credit allows. Two 256-byte
    peer-to-peer writes from the SoC arrive while they run."""
    host = env.host
    for k in range(2 if peers else 0):
        cocotb.start_soon(peer_write(env, plan, 2 * number + k, 900 * k, writes))
    for n in range(READS_PER_ROUND):
        f, bar = plan[n % len(plan)]
        tlp = Tlp.mrd(bar.address + 4 * ((number * READS_PER_ROUND + n) % 512), 1,
                      host.requester_id, host.next_tag())
        decision, _ = env.host_send(tlp)
        assert decision.action == 'soc' and decision.port == f.port, \
            f'model routes the read to {decision}'
        sent.append((f.port, decision.tlp, host.last_frame))
    await Timer(2, unit='us')
    await env.settle(SETTLE_US)


def soc_arrivals(env, first):
    by_port = {}
    for _, port, tlp, fields in env.soc.arrivals[first:]:
        by_port.setdefault(port, []).append((tlp, fields))
    return by_port


def check_accounts(arrived, sent, writes):
    """Every read reaches its port exactly once and in the order sent, every
    peer write reaches its target port once with its payload intact."""
    for port in sorted({port for port, _, _ in sent}):
        want = [tlp for p, tlp, _ in sent if p == port]
        got = [tlp for tlp, _ in arrived.get(port, []) if tlp.kind == 'MRd']
        assert len(got) == len(want), f'port {port}: {len(got)} of {len(want)} reads reached the SoC'
        for n, (a, b) in enumerate(zip(want, got)):
            assert a == b, f'port {port}: read {n} out of order or changed ({b} for {a})'
    for port, write in writes:
        got = [tlp for tlp, _ in arrived.get(port, []) if tlp == write]
        assert len(got) == 1, f'peer write to port {port} arrived {len(got)} times intact'


def read_figures(arrived, sent):
    # read addresses are unique within a run
    ends = {}
    for port, items in arrived.items():
        for tlp, fields in items:
            if tlp.kind == 'MRd':
                ends[(port, tlp.addr)] = fields['end_ps']
    latency = [(ends[(port, tlp.addr)] - frame.first_bit_ps) / 1000.0
               for port, tlp, frame in sent if (port, tlp.addr) in ends]
    rounds = [sent[n:n + READS_PER_ROUND] for n in range(0, len(sent), READS_PER_ROUND)]
    spacing = [(chunk[-1][2].first_bit_ps - chunk[0][2].first_bit_ps) / 1000.0 / (len(chunk) - 1)
               for chunk in rounds]
    return {'reads': len(sent), 'longest_pin_to_pin_ns': round(max(latency), 1),
            'shortest_pin_to_pin_ns': round(min(latency), 1),
            'host_ns_per_read': round(sum(spacing) / len(spacing), 2),
            'host_ns_per_read_slowest_round': round(max(spacing), 2)}


async def watch_host_credit(link, probe, waits, every_ns=20):
    """Samples whether the host holds a read back for want of the router's
    NP credit."""
    while probe.running:
        await Timer(every_ns, unit='ns')
        if link.pending:
            waits['pending_ns'] += every_ns
            frame = link.pending[0]
            if frame.kind == 'tlp' and frame.cls == CLASS_NP and not link.credits_ok(frame):
                waits['np_credit_ns'] += every_ns


async def bring_up(dut):
    env = await ready(dut, 6, scan=False)
    # the widest PORTFC window, so SoC credit returns do not pace the reads
    env.soc.window = (31, 496)
    await Timer(3, unit='us')
    return env


async def reads_behind_peer_writes(env, hold_peer_writes=False):
    plan = port_plan(env)
    first = len(env.soc.arrivals)
    completions = env.board.counts['host_cpl_cpl']
    probe = WritePortProbe(env.dut)
    watch = cocotb.start_soon(probe.run())
    waits = {'pending_ns': 0, 'np_credit_ns': 0}
    cocotb.start_soon(watch_host_credit(env.host.link, probe, waits))
    sent, writes = [], []
    for number in range(ROUNDS):
        if hold_peer_writes:
            await read_round(env, plan, number, sent, writes, peers=False)
            await peer_write(env, plan, number, 0, writes)
            await env.settle(SETTLE_US)
        else:
            await read_round(env, plan, number, sent, writes)
    probe.running = False
    await watch
    env.board.finish()

    arrived = soc_arrivals(env, first)
    figures = {'core_mhz': CORE_MHZ, 'peer_writes': len(writes),
               'completions_at_host': env.board.counts['host_cpl_cpl'] - completions,
               'host_reads_pending_ns': waits['pending_ns'],
               'host_waiting_np_credit_ns': waits['np_credit_ns']}
    figures.update(read_figures(arrived, sent))
    figures.update(probe.figures())
    env.log.info("F2 at %d MHz: %s", CORE_MHZ, figures)

    assert not env.board.errors, f'scoreboard: {env.board.errors[0]}'
    check_accounts(arrived, sent, writes)
    assert figures['completions_at_host'] == len(sent), 'a read completion did not return'
    assert probe.peer_payloads == len(writes), \
        f'{probe.peer_payloads} peer-to-peer payload phases seen for {len(writes)} writes'
    assert probe.peer_overlapped == len(writes) and probe.taken_during_peer > 0, \
        f'only {probe.peer_overlapped} of {len(writes)} peer writes met the read stream ' \
        f'at the queue input'
    assert probe.taken == len(sent), f'{probe.taken} headers taken at the queue for {len(sent)} reads'
    return figures


@cocotb.test()
async def f2_reads_behind_peer_write(dut):
    """Header-only reads as fast as the host link takes them, into the
    downstream queue while 256-byte peer-to-peer writes hold its write port."""
    env = await bring_up(dut)
    figures = await reads_behind_peer_writes(env)
    record('review_f2', figures)


@cocotb.test()
async def f2_checks_fail_on_bad_input(dut):
    """The rounds of the F2 test, twice on one bring-up. First the peer
    writes go only after each round of reads has settled, so the overlap
    check must fail. Then one read that reached the SoC pins is kept from the checkers,
    which must report it lost."""
    env = await bring_up(dut)
    try:
        await reads_behind_peer_writes(env, hold_peer_writes=True)
    except AssertionError as error:
        dut._log.info("F2 check without overlap failed as it must: %s", error)
        assert 'met the read stream' in str(error), f'failed for another reason: {error}'
    else:
        raise AssertionError('the overlap check passed with no overlap')

    # withhold one read from the scoreboard and the arrival list
    env.board.strict = False
    deliver = env.soc.on_arrival
    reads = [0]

    def arrival(port, tlp, fields, now):
        if tlp.kind == 'MRd':
            reads[0] += 1
            if reads[0] == (ROUNDS - 1) * READS_PER_ROUND + 7:
                env.soc.arrivals.pop()
                return
        deliver(port, tlp, fields, now)

    env.soc.on_arrival = arrival
    try:
        await reads_behind_peer_writes(env)
    except AssertionError as error:
        dut._log.info("F2 check with a lost read failed as it must: %s", error)
    else:
        raise AssertionError('a lost read went unnoticed')
