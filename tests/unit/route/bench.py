"""Cycle loop around tb_route: drives both RX paths, plays every sink and the
tracker, and checks each TLP's outcome against the reference model."""

import collections
import copy
import random

from cocotb.clock import Clock
from cocotb.triggers import FallingEdge, ReadOnly, ReadWrite

from vswref import Tlp
from vswref.switch import KEY_MAX
from vswref.tlp import ROUTE_BROADCAST, ROUTE_BY_ADDR, ROUTE_BY_ID, ROUTE_LOCAL, ROUTE_TO_RC

import routeref

CLASS = {'P': 0, 'NP': 1, 'Cpl': 2}
DECISION = {'soc': 0, 'host': 1, 'peer': 2, 'local': 3, 'ur': 4, 'drop': 5}
MASK128 = (1 << 128) - 1


def departure_order(expects, traces, parkable, leaves_as):
    """Expectations in the order in which their trace records left. An NP
    request that waits for a tracker entry is parked, and may leave after
    later TLPs but never ahead of an older parked one, so each record is
    either the oldest parked expectation or the next one in arrival order,
    and while one is parked every later parkable one is parked too. Every
    output of an engine leaves in trace order."""
    order = []
    parked = collections.deque()
    ahead = list(enumerate(expects))
    i = 0
    for trace in traces:
        if parked and leaves_as(parked[0][1], trace):
            order.append(parked.popleft())
            continue
        while i < len(ahead) and parkable(ahead[i][1]) and (parked or not leaves_as(ahead[i][1], trace)):
            parked.append(ahead[i])
            i += 1
        if i == len(ahead):
            break
        order.append(ahead[i])
        i += 1
    return order + list(parked) + ahead[i:]


def payload_words(tlp):
    """72-bit payload FIFO words of a TLP, the earlier DW in bits 63:32."""
    if not tlp.has_data or tlp.kind.startswith('CfgWr'):
        return []
    dws = tlp.to_dwords()[len(tlp.header_dwords()):]
    words = []
    for i in range(0, len(dws), 2):
        pair = dws[i:i + 2]
        word = pair[0] << 32 | (pair[1] if len(pair) > 1 else 0)
        if i + 2 >= len(dws):
            word |= 1 << 71
            if len(pair) == 1:
                word |= 1 << 70
        words.append(word)
    return words


class Sink:
    def __init__(self, rng, ready_rate):
        self.rng = rng
        self.ready_rate = ready_rate
        self.headers = []
        self.cycles = []
        self.words = []
        # The queue writer takes a header only once the last one's payload
        # words are in, so the sinks of the two-lane input FIFOs take no
        # header while words are owed.
        self.owed = False

    def ready(self):
        return int(self.rng.random() < self.ready_rate)


class RouteBench:
    def __init__(self, dut, sw, seed, ready_rate=0.8):
        self.dut = dut
        self.rng = random.Random(seed)
        self.sw = sw
        self.snapshots = {}
        self.gen = 0
        self.ready_rate = ready_rate
        self.host_in = collections.deque()
        self.host_words = collections.deque()
        self.soc_in = collections.deque()
        self.soc_words = collections.deque()
        self.dq = Sink(self.rng, ready_rate)
        self.uq = Sink(self.rng, ready_rate)
        self.pq = Sink(self.rng, ready_rate)
        self.cfg = Sink(self.rng, ready_rate)
        self.du = Sink(self.rng, ready_rate)
        self.host_credits = []
        self.soc_credits = []
        self.dn_trace = []
        self.up_trace = []
        self.dn_expect = []
        self.up_expect = []
        self.alloc_next = 0
        self.alloc_log = []
        self.cm_pending = collections.deque()
        self.cm_miss = lambda nh: False
        # tracker match model: ready rate, cycles from the take to the answer
        # and, where set, the most matches outstanding
        self.cm_ready_rate = 0.7
        self.cm_latency = 2
        self.cm_limit = None
        self.cycle = 0
        self.flips = 0
        self.live_gen = 0
        self.map_valid = 0
        self.soc_down = 0
        self.dn_accept_cycle = {}
        self.up_accept_cycles = []
        self.du_cycles = []
        self.drives = {}
        self.table_writes = collections.deque()
        self.later = {}
        # partner rules as in the top level: the tracker turns to the
        # upstream side a cycle after it asked, and a queue is ready only
        # while a header is offered
        self.partner_rules = False
        self.prefer_up = 0
        # the queues' NP pools have a cell unless a test says otherwise
        self.np_room = {'dq': 1, 'uq': 1}
        # tracker sides ('dn', 'up') whose grants a test withholds
        self.grants_withheld = set()
        # counter pulses by bit
        self.events = {'dn': [0] * 8, 'up': [0] * 8}

    # setup

    async def start(self):
        dut = self.dut
        from cocotb import start_soon
        start_soon(Clock(dut.clk, 10, unit='ns').start())
        for name in ('rst', 'tb_we', 'cfg_route_dirty', 'soc_down', 'host_rxh_valid',
                     'host_rxp_valid', 'soc_rxh_valid', 'soc_rxp_valid', 'rb_valid', 'rb_write'):
            getattr(dut, name).value = 0
        dut.dq_np_room.value = 1
        dut.uq_np_room.value = 1
        dut.rst.value = 1
        dut.cfg_write_gen.value = 0
        for name in ('host_rxh_nh', 'host_rxp_word', 'soc_rxh_nh', 'soc_rxp_word',
                     'rb_addr', 'rb_wdata', 'alloc_index', 'alloc_gen', 'tb_index', 'tb_data'):
            getattr(dut, name).value = 0
        await self.load_table()
        self.snapshots[0] = copy.deepcopy(self.sw)

    async def load_table(self):
        """Bridge records into the table, one a cycle, with traffic running."""
        self.table_writes.extend(routeref.table(self.sw).items())
        while self.table_writes:
            await self.step()

    def set(self, name, value):
        """Input change applied at the next falling edge."""
        self.later[name] = value

    def release_reset(self):
        self.set('rst', 0)

    # traffic

    def send_host(self, tlp):
        self.host_in.append(tlp)
        self.host_words.extend(payload_words(tlp))

    def send_soc(self, tlp, port):
        self.soc_in.append((tlp, port))
        self.soc_words.extend(payload_words(tlp))

    def idle(self):
        return (not self.host_in and not self.soc_in and not self.host_words
                and not self.soc_words and not self.cm_pending)

    # one cycle: drive at the falling edge, sample the handshakes before the rising edge

    def drive(self):
        dut = self.dut
        d = self.drives
        d['host_rxh_valid'] = int(bool(self.host_in))
        if self.host_in:
            dut.host_rxh_nh.value = self.host_in[0].normalize()
        d['host_rxp_valid'] = int(bool(self.host_words))
        if self.host_words:
            dut.host_rxp_word.value = self.host_words[0]
        d['soc_rxh_valid'] = int(bool(self.soc_in))
        if self.soc_in:
            tlp, port = self.soc_in[0]
            dut.soc_rxh_nh.value = tlp.normalize(port=port, trk_idx=tlp.extra.get('trk_idx', 0),
                                                 trk_gen=tlp.extra.get('trk_gen', 0), from_soc=True)
        d['soc_rxp_valid'] = int(bool(self.soc_words))
        if self.soc_words:
            dut.soc_rxp_word.value = self.soc_words[0]
        for name, sink in (('dq_enq_ready', self.dq), ('dq_pay_ready', self.dq),
                           ('uq_enq_ready', self.uq), ('uq_pay_ready', self.uq),
                           ('pq_enq_ready', self.pq), ('pq_pay_ready', self.pq),
                           ('du_ready', self.du)):
            d[name] = sink.ready()
        for prefix, sink in (('dq', self.dq), ('uq', self.uq)):
            if sink.owed:
                d[f'{prefix}_enq_ready'] = 0
        d['dq_np_room'] = self.np_room['dq']
        d['uq_np_room'] = self.np_room['uq']
        # the tracker grants one side at a time
        side = self.rng.random()
        if self.partner_rules:
            d['dn_alloc_ready'] = int(side < 0.9 and not self.prefer_up)
            d['up_alloc_ready'] = int(side < 0.9 and self.prefer_up)
        else:
            d['dn_alloc_ready'] = int(side < 0.45)
            d['up_alloc_ready'] = int(0.45 <= side < 0.9)
        for held in self.grants_withheld:
            d[f'{held}_alloc_ready'] = 0
        dut.alloc_index.value = self.alloc_next & 0x1FF
        dut.alloc_gen.value = (self.alloc_next >> 9) & 7
        d['cm_ready'] = int(self.rng.random() < self.cm_ready_rate and
                            (self.cm_limit is None or len(self.cm_pending) < self.cm_limit))
        d['cm_rsp_valid'] = 0
        d['cm_rsp_hit'] = 0
        if self.cm_pending and self.cm_pending[0][0] <= self.cycle:
            _, hit = self.cm_pending.popleft()
            d['cm_rsp_valid'] = 1
            d['cm_rsp_hit'] = int(hit)
        for name, value in self.later.items():
            getattr(dut, name).value = value
        self.later = {}
        d['tb_we'] = 0
        if self.table_writes:
            index, value = self.table_writes.popleft()
            d['tb_we'] = 1
            dut.tb_index.value = index
            dut.tb_data.value = value
        for name, value in d.items():
            getattr(dut, name).value = value

    def sample(self):
        dut = self.dut
        d = self.drives
        # map state seen by a lookup entering at the coming edge
        gen_now = int(dut.map_live_gen.value)
        valid_now = int(dut.dut.map_valid.value)

        if d['host_rxh_valid'] and int(dut.host_rxh_ready.value):
            tlp = self.host_in.popleft()
            self.dn_expect.append(self.expect_down(tlp, gen_now, valid_now))
            self.dn_accept_cycle[len(self.dn_expect) - 1] = self.cycle
        if d['host_rxp_valid'] and int(dut.host_rxp_ready.value):
            self.host_words.popleft()
        if d['soc_rxh_valid'] and int(dut.soc_rxh_ready.value):
            tlp, port = self.soc_in.popleft()
            self.up_expect.append(self.expect_up(tlp, port, gen_now, valid_now))
            self.up_accept_cycles.append(self.cycle)
        if d['soc_rxp_valid'] and int(dut.soc_rxp_ready.value):
            self.soc_words.popleft()

        for prefix, sink in (('dq', self.dq), ('uq', self.uq), ('pq', self.pq)):
            if int(getattr(dut, f'{prefix}_enq_valid').value) and d[f'{prefix}_enq_ready']:
                sink.headers.append((int(getattr(dut, f'{prefix}_enq_nh').value),
                                     int(getattr(dut, f'{prefix}_enq_port').value),
                                     int(getattr(dut, f'{prefix}_enq_class').value)))
                sink.cycles.append(self.cycle)
                if (sink.headers[-1][0] >> 150) & 1:
                    sink.owed = True
            if int(getattr(dut, f'{prefix}_pay_valid').value) and d[f'{prefix}_pay_ready']:
                sink.words.append(int(getattr(dut, f'{prefix}_pay_word').value))
                if (sink.words[-1] >> 71) & 1:
                    sink.owed = False
        # the bridge's request FIFO takes every request
        if int(dut.cfg_req_valid.value):
            self.cfg.headers.append((int(dut.cfg_req_nh.value), int(dut.cfg_req_func.value)))
            self.cfg.cycles.append(self.cycle)
        if int(dut.du_valid.value) and d['du_ready']:
            self.du.headers.append((int(dut.du_nh.value), int(dut.du_cplid.value),
                                    int(dut.du_credit.value)))
            self.du_cycles.append(self.cycle)
        for side in ('dn', 'up'):
            if int(getattr(dut, f'{side}_alloc_valid').value) and d[f'{side}_alloc_ready']:
                self.alloc_log.append((side, self.alloc_next & 0x1FF, (self.alloc_next >> 9) & 7))
                self.alloc_next += 1
        up_asked = int(dut.up_alloc_valid.value) or int(dut.up_alloc_want.value)
        up_granted = int(dut.up_alloc_valid.value) and d['up_alloc_ready']
        self.prefer_up = int(up_asked and not up_granted)
        if int(dut.cm_valid.value) and d['cm_ready']:
            nh = int(dut.cm_nh.value)
            self.cm_pending.append((self.cycle + self.cm_latency, not self.cm_miss(nh)))
        if int(dut.host_cr_valid.value):
            self.host_credits.append((int(dut.host_cr_class.value), int(dut.host_cr_data.value)))
        if int(dut.soc_cr_valid.value):
            self.soc_credits.append((int(dut.soc_cr_class.value), int(dut.soc_cr_data.value)))
        # SoC NP requests that the upstream queue took return their credit from
        # its input FIFO, and host NP requests theirs at the dispatch
        for prefix, credits in (('uq', self.soc_credits),):
            if int(getattr(dut, f'{prefix}_np_back_hdr').value):
                credits.append((CLASS['NP'], int(getattr(dut, f'{prefix}_np_back_data').value)))
            if int(getattr(dut, f'{prefix}_np_back_word').value):
                credits.append((CLASS['NP'], 1))
        if int(dut.dn_tr_valid.value):
            self.dn_trace.append((int(dut.dn_tr_decision.value), int(dut.dn_tr_port.value),
                                  int(dut.dn_tr_nh.value) & MASK128))
        if int(dut.up_tr_valid.value):
            self.up_trace.append((int(dut.up_tr_decision.value), int(dut.up_tr_port.value),
                                  int(dut.up_tr_nh.value) & MASK128))
        for side in ('dn', 'up'):
            pulses = int(getattr(dut, f'{side}_event').value)
            for bit in range(8):
                self.events[side][bit] += pulses >> bit & 1
        if int(dut.map_live.value):
            self.flips += 1
        self.cycle += 1

    async def step(self, cycles=1):
        for _ in range(cycles):
            await FallingEdge(self.dut.clk)
            self.drive()
            if self.partner_rules:
                await ReadWrite()
                for prefix in ('dq', 'uq', 'pq'):
                    name = f'{prefix}_enq_ready'
                    self.drives[name] &= int(getattr(self.dut, f'{prefix}_enq_valid').value)
                    getattr(self.dut, name).value = self.drives[name]
            await ReadOnly()
            self.sample()

    async def drain(self, limit=20000):
        for _ in range(limit):
            await self.step()
            if self.idle() and self.quiet():
                await self.step(20)
                return
        core = self.dut.dut
        state = {'host_in': len(self.host_in), 'host_words': len(self.host_words),
                 'soc_in': len(self.soc_in), 'soc_words': len(self.soc_words),
                 'cm_pending': len(self.cm_pending)}
        for side in ('down', 'up'):
            engine = getattr(core, side)
            state[side] = {name: int(getattr(engine, name).value) for name in
                           ('pending', 'q_empty', 'in_payload')}
        state['up_wait'] = int(core.up.head_wait.value)
        state['down_action'] = int(core.down.h_action.value)
        for lanes in ('down_queue_in_a', 'up_queue_in_a'):
            fifo = getattr(self.dut, lanes)
            state[lanes] = {name: int(getattr(fifo, name).value) for name in
                            ('pc_valid', 'np_valid', 'pcw_valid', 'npw_valid', 'offer_np',
                             'closed', 'owed', 'owed_np', 'np_room')}
        state['owed'] = {'dq': self.dq.owed, 'uq': self.uq.owed}
        raise AssertionError(f'traffic did not drain: {state}')

    def quiet(self):
        core = self.dut.dut
        return (int(core.down.pending.value) == 0 and int(core.up.pending.value) == 0 and
                int(core.down.parked.value) == 0 and int(core.down.stage_valid.value) == 0 and
                int(core.up.parked.value) == 0)

    async def wait_flip(self, limit=60000):
        start = self.flips
        for _ in range(limit):
            await self.step()
            if self.flips > start:
                return
        raise AssertionError('no map flip')

    async def compile(self):
        """Load the table, raise the generation and wait for its map to go live.
        It only watches, so the traffic loop must be stepping meanwhile."""
        dut = self.dut
        while int(dut.dut.compile_busy.value) or self.table_writes:
            await FallingEdge(dut.clk)
        self.table_writes.extend(routeref.table(self.sw).items())
        while self.table_writes:
            await FallingEdge(dut.clk)
        self.gen += 1
        self.snapshots[self.gen] = copy.deepcopy(self.sw)
        self.set('cfg_write_gen', self.gen)
        self.set('cfg_route_dirty', 1)
        start = self.flips
        while self.flips == start:
            await FallingEdge(dut.clk)
        self.set('cfg_route_dirty', 0)

    # expected outcomes

    def model(self, gen):
        return self.snapshots[gen]

    def expect_down(self, tlp, gen, valid):
        if not valid:
            action = 'ur' if tlp.is_request and not tlp.malformed else 'drop'
            return {'tlp': tlp, 'action': action, 'port': None, 'cpl': None, 'invalid': True,
                    'soc_down': self.soc_down}
        sw = self.model(gen)
        probe = copy.deepcopy(sw) if tlp.kind.startswith('CfgWr') else sw
        decision = probe.route_down(tlp)
        return {'tlp': tlp, 'action': decision.action, 'port': decision.port,
                'cpl': decision.tlp, 'reason': decision.reason, 'invalid': False,
                'soc_down': self.soc_down}

    def expect_up(self, tlp, port, gen, valid):
        if not valid:
            action = 'ur' if tlp.kind in ('MRd', 'MWr', 'IORd', 'IOWr') or tlp.is_config else 'drop'
            return {'tlp': tlp, 'src': port, 'action': action, 'port': None, 'out': None,
                    'invalid': True}
        decision = self.model(gen).route_up(tlp, port)
        return {'tlp': tlp, 'src': port, 'action': decision.action, 'port': decision.port,
                'out': decision.tlp, 'reason': decision.reason, 'invalid': False}

    # checks

    def check_down(self):
        dq = iter(self.dq.headers)
        cfg = iter(self.cfg.headers)
        du = iter(self.du.headers)
        words = iter(self.dq.words)
        allocs = iter([a for a in self.alloc_log if a[0] == 'dn'])
        credits = 0
        traces = iter(self.dn_trace)

        def parkable(exp):
            return exp['action'] == 'soc' and exp['tlp'].cls == 'NP'

        def leaves_as(exp, trace):
            if exp.get('soc_down'):
                return trace[0] == DECISION['ur'] and trace[2] == exp['tlp'].normalize() & MASK128
            want = exp['cpl'] if exp['cpl'] is not None else exp['tlp']
            return trace[0] == DECISION['soc'] and trace[2] & MASK128 == want.normalize() & MASK128

        for n, exp in departure_order(self.dn_expect, self.dn_trace, parkable, leaves_as):
            tlp, action = exp['tlp'], exp['action']
            what = f'host TLP {n} {tlp.kind} {exp.get("reason", "")}'
            converted = action == 'soc' and exp['soc_down']
            if converted:
                action = 'ur' if tlp.cls == 'NP' else 'drop'
            trace = next(traces)
            assert trace[0] == DECISION[action], f'{what}: trace decision {trace[0]}, model {action}'
            if action == 'ur':
                # the request as received, port 0 unless it was bound for the SoC
                want_port = exp['port'] if converted else 0
                assert trace[2] == tlp.normalize() & MASK128, f'{what}: UR traced with another header'
                assert trace[1] == want_port, f'{what}: UR traced on port {trace[1]}'
            elif action == 'soc':
                assert trace[1] == exp['port'], f'{what}: traced on port {trace[1]}'
            elif action == 'local':
                assert trace[1] == 0, f'{what}: traced on port {trace[1]}'
            if action == 'soc':
                nh, port, cls = next(dq)
                assert port == exp['port'], f'{what}: port {port}, model {exp["port"]}'
                assert cls == CLASS[tlp.cls], f'{what}: class {cls}'
                want = exp['cpl'] if exp['cpl'] is not None else tlp
                assert nh & MASK128 == want.normalize() & MASK128, f'{what}: header differs'
                assert (nh >> 128) & 0x1FF == port
                if tlp.cls == 'NP':
                    _, index, gen = next(allocs)
                    assert (nh >> 137) & 0x1FF == index and (nh >> 146) & 7 == gen, \
                        f'{what}: tracker fields'
                for word in payload_words(tlp):
                    assert next(words) == word, f'{what}: payload'
            elif action == 'local':
                nh, func = next(cfg)
                kind, index = exp['reason'].split()
                want = int(index) + (512 if kind == 'up' else 0)
                assert func == want, f'{what}: function {func}, model {want}'
                assert nh & MASK128 == tlp.normalize() & MASK128
            elif action == 'ur' and tlp.cls == 'NP':
                nh, cplid, credit = next(du)
                assert nh == tlp.normalize() & MASK128, f'{what}: UR request header'
                if not exp['invalid'] and not converted:
                    assert cplid == exp['cpl'].completer_id, \
                        f'{what}: completer 0x{cplid:x}, model 0x{exp["cpl"].completer_id:x}'
                assert credit == int(converted), f'{what}: credit flag'
            # a bridge configuration request's credit comes back with its
            # completion, from the host TX arbiter
            if not (converted and tlp.cls == 'NP') and action != 'local':
                credits += 1
        assert next(dq, None) is None, 'extra downstream queue entries'
        assert next(cfg, None) is None, 'extra configuration requests'
        assert next(du, None) is None, 'extra UR requests'
        assert next(words, None) is None, 'extra payload words'
        assert len(self.host_credits) == credits, \
            f'{len(self.host_credits)} host credit returns, {credits} expected'

    def check_up(self):
        uq = iter(self.uq.headers)
        pq = iter(self.pq.headers)
        uwords = iter(self.uq.words)
        pwords = iter(self.pq.words)
        allocs = iter([a for a in self.alloc_log if a[0] == 'up'])
        traces = iter(self.up_trace)
        credits = 0

        def parkable(exp):
            return exp['action'] == 'peer' and exp['tlp'].cls == 'NP' and not exp.get('stale')

        def leaves_as(exp, trace):
            return trace[0] == DECISION['peer'] and trace[2] & MASK128 == exp['tlp'].normalize() & MASK128

        for n, exp in departure_order(self.up_expect, self.up_trace, parkable, leaves_as):
            tlp, action, src = exp['tlp'], exp['action'], exp['src']
            what = f'SoC TLP {n} {tlp.kind} from port {src} {exp.get("reason", "")}'
            if exp.get('stale'):
                action = 'drop'
            trace = next(traces)
            assert trace[0] == DECISION[action], f'{what}: trace decision {trace[0]}, model {action}'
            if action == 'ur':
                assert trace[2] == tlp.normalize() & MASK128, f'{what}: UR traced with another header'
            if action == 'peer':
                assert trace[1] == exp['port'], f'{what}: traced on port {trace[1]}'
            else:
                assert trace[1] == src, f'{what}: traced on port {trace[1]}'
            if action == 'host':
                nh, port, cls = next(uq)
                want = exp['out']
                assert nh & MASK128 == want.normalize() & MASK128, f'{what}: header differs'
                assert cls == CLASS[want.cls], f'{what}: class'
                for word in payload_words(want):
                    assert next(uwords) == word, f'{what}: payload'
            elif action == 'peer':
                nh, port, cls = next(pq)
                assert port == exp['port'], f'{what}: port {port}, model {exp["port"]}'
                assert nh & MASK128 == tlp.normalize() & MASK128, f'{what}: header differs'
                if tlp.cls == 'NP':
                    _, index, gen = next(allocs)
                    assert (nh >> 137) & 0x1FF == index and (nh >> 146) & 7 == gen
                for word in payload_words(tlp):
                    assert next(pwords) == word, f'{what}: payload'
            elif action == 'ur' and exp['out'] is not None:
                nh, port, cls = next(pq)
                assert port == src and cls == CLASS['Cpl'], f'{what}: UR port {port} class {cls}'
                got = Tlp.from_normalized(nh)
                want = exp['out']
                for field in ('completer_id', 'status', 'byte_count', 'lower_addr', 'req_id',
                              'tag', 'tc', 'attr', 'ft'):
                    assert getattr(got, field) == getattr(want, field), \
                        f'{what}: UR {field} {getattr(got, field)}, model {getattr(want, field)}'
            elif action == 'ur' and exp['invalid'] and tlp.cls == 'NP':
                nh, port, cls = next(pq)
            if action != 'peer':
                credits += 1
        assert next(uq, None) is None, 'extra upstream queue entries'
        assert next(pq, None) is None, 'extra peer entries'
        assert next(uwords, None) is None and next(pwords, None) is None, 'extra payload'
        assert len(self.soc_credits) == credits, \
            f'{len(self.soc_credits)} SoC credit returns, {credits} expected'


# random traffic

def random_address(sw, rng):
    intervals = sw.route_intervals()
    first, last, _ = rng.choice(intervals)
    if rng.random() < 0.1:
        return rng.getrandbits(64) & ~3
    key = rng.randint(first, min(last, first + 64))
    if rng.random() < 0.3:
        key = last
    return (key << 20) | (rng.getrandbits(20) & ~3)


def random_bus(sw, rng):
    entries = [b for b, e in enumerate(sw.bus_map()) if e is not None]
    if entries and rng.random() < 0.85:
        return rng.choice(entries)
    return rng.randint(0, 255)


def host_tlp(sw, rng):
    pick = rng.random()
    req = 0x0000
    tag = rng.getrandbits(8)
    if pick < 0.35:
        addr = random_address(sw, rng)
        if rng.random() < 0.5:
            return Tlp.mrd(addr, rng.randint(1, 32), req, tag,
                           first_be=rng.choice([0xF, 0xE, 0x3, 0x8]))
        return Tlp.mwr(addr, [rng.getrandbits(32) for _ in range(rng.randint(1, 9))], req, tag)
    if pick < 0.65:
        type1 = rng.random() < 0.85
        bus = random_bus(sw, rng)
        dev = 0 if rng.random() < 0.6 else rng.randint(0, 31)
        fn = 0 if rng.random() < 0.7 else rng.randint(0, 7)
        if rng.random() < 0.8:
            return Tlp.cfgrd(type1, bus, dev, fn, rng.choice([0, 4, 0x18, 0x20, 0x40]), req, tag)
        return Tlp.cfgwr(type1, bus, dev, fn, 0x3C, rng.getrandbits(32), req, tag)
    if pick < 0.72:
        if rng.random() < 0.5:
            return Tlp.iord(rng.getrandbits(32), req, tag)
        return Tlp.iowr(rng.getrandbits(32), rng.getrandbits(32), req, tag)
    if pick < 0.85:
        bus = random_bus(sw, rng)
        if rng.random() < 0.5:
            return Tlp.cpl(0x0100, bus << 8 | rng.getrandbits(8), tag, 0, 8, 0,
                           data=[rng.getrandbits(32), rng.getrandbits(32)])
        return Tlp.cpl(0x0100, bus << 8, tag, 0, 4, 0)
    if pick < 0.95:
        routing = rng.choice([ROUTE_BY_ID, ROUTE_BY_ADDR, ROUTE_BROADCAST, ROUTE_LOCAL])
        if routing == ROUTE_BY_ADDR:
            return Tlp.msg(0x7E, routing, req, addr=random_address(sw, rng))
        return Tlp.msg(0x7F, routing, req, target_id=random_bus(sw, rng) << 8)
    tlp = Tlp.mrd(random_address(sw, rng), 1, req, tag)
    tlp.malformed = True
    return tlp


def soc_tlp(sw, rng):
    ports = sorted(sw.topo.dps)
    port = rng.choice(ports) if ports and rng.random() < 0.95 else rng.randint(0, 511)
    req = sw.dp_id(port) & 0xFF00 if port in sw.topo.dps else 0
    tag = rng.getrandbits(8)
    pick = rng.random()
    if pick < 0.45:
        if rng.random() < 0.3 and port in sw.topo.dps:
            r = sw.regs[('dp', port)]
            key = r.mem_base if r.mem_base <= r.mem_limit else rng.getrandbits(12)
            addr = key << 20
        elif rng.random() < 0.2:
            addr = rng.getrandbits(64) & ~3
        else:
            addr = random_address(sw, rng)
        if rng.random() < 0.5:
            return Tlp.mrd(addr, rng.randint(1, 16), req, tag,
                           first_be=rng.choice([0xF, 0xC, 0x1])), port
        return Tlp.mwr(addr, [rng.getrandbits(32) for _ in range(rng.randint(1, 9))], req, tag), port
    if pick < 0.5:
        return Tlp.iord(rng.getrandbits(32), req, tag), port
    if pick < 0.55:
        return Tlp.cfgrd(True, 1, 0, 0, 0, req, tag), port
    if pick < 0.8:
        bus = random_bus(sw, rng) if rng.random() < 0.6 else 0
        data = [rng.getrandbits(32) for _ in range(rng.randint(1, 5))] if rng.random() < 0.6 else None
        tlp = Tlp.cpl(req, bus << 8 | rng.getrandbits(8), tag, 0, 4 * len(data or [1]), 0, data=data)
        tlp.extra['trk_idx'] = rng.getrandbits(9)
        tlp.extra['trk_gen'] = rng.getrandbits(3)
        return tlp, port
    routing = rng.choice([ROUTE_TO_RC, ROUTE_BY_ID, ROUTE_BY_ADDR, ROUTE_BROADCAST, ROUTE_LOCAL, 5])
    if routing == ROUTE_BY_ADDR:
        return Tlp.msg(0x7E, routing, req, addr=random_address(sw, rng)), port
    return Tlp.msg(0x7F, routing, req, target_id=random_bus(sw, rng) << 8), port


def intx_tlp(sw, rng):
    ports = [p for p, d in sw.topo.dps.items() if d.link == 'ep']
    port = rng.choice(ports) if ports else 0
    code = 0x20 + rng.randint(0, 7)
    return Tlp.msg(code, ROUTE_LOCAL, sw.dp_id(port) & 0xFF00), port


def address_key_max():
    return KEY_MAX
