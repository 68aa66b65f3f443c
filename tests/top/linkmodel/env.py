"""The top-level test environment: both far ends, firmware, reference model
and scoreboard around one vsw_top."""

import copy
import os
import random
import time

import cocotb
from cocotb.task import bridge, resume
from cocotb.triggers import RisingEdge, Timer
from cocotb.utils import get_sim_time

from vswref import HostEnumerator, SocModel, Switch, random_topology, send_through_model
from vswref.tlp import Tlp

from .firmware import Firmware, model_identities
from .host import HostPartner
from .scoreboard import Scoreboard
from .socside import SocPartner

HOST_SKEW_PS = [0, 350, 900, 1450, 220, 1200, 640, 80]
SOC_SKEW_PS = [500, 0, 1700, 260, 980, 1320, 60, 760]
HOST_PPM = 60
SOC_PPM = -85

ID_MAGIC = 0x00000
HOSTLINK = 0x01000
SOCLINK = 0x02000
COUNTERS = 0x03000
TRACKER = 0x04000

TAP_PS = 25
SETUP_PS = 200
HOLD_PS = 200


def expected_window(skew_ps, ui_ps):
    """Centre and width of the passing taps, as the IDDRX2F model samples."""
    run = best = start = best_start = 0
    for tap in range(128):
        phase = (skew_ps + tap * TAP_PS) % ui_ps
        if SETUP_PS <= phase <= ui_ps - HOLD_PS:
            if run == 0:
                start = tap
            run += 1
            if run > best:
                best, best_start = run, start
        else:
            run = 0
    return best_start + best // 2, best


class TopEnv:
    def __init__(self, dut, seed=1, n_dps=12, n_ups=None, lanes=None, topo=None):
        self.dut = dut
        self.log = dut._log
        self.seed = seed
        self.rng = random.Random(seed)
        if lanes is None:
            lanes = (dut.host_far_tx, dut.host_far_rx, dut.soc_far_tx, dut.soc_far_rx)
        self.host = HostPartner(lanes[0], lanes[1], self.log)
        self.soc = SocPartner(lanes[2], lanes[3], self.log)
        self.firmware = Firmware(self.soc, self.log)
        self.topo = topo if topo is not None else random_topology(self.rng, n_dps, n_ups)
        self.switch = Switch(self.topo)
        model_identities(self.switch, self.topo)
        self.model = SocModel(self.topo, random.Random(seed + 1))
        self.soc.model = self.model
        self.board = Scoreboard(self.switch, self.model, self.log)
        self.enumeration = None

        self.host.on_completion = self.board.host_completion
        self.host.on_arrival = lambda tlp, now: self.board.host_receives(tlp)
        self.host.on_answer = self.board.host_answers
        self.soc.on_arrival = lambda port, tlp, fields, now: self.board.soc_receives(port, tlp, fields)
        self.soc.on_completion = lambda port, tlp, now: self.board.soc_receives(port, tlp, None)
        self.soc.on_answer = self.board.soc_answers
        self.soc.grant([i for i, dp in self.topo.dps.items() if dp.link == 'ep'])
        cocotb.start_soon(self._heartbeat())
        if os.environ.get('VSW_WATCH'):
            cocotb.start_soon(self._watch(os.environ['VSW_WATCH'].split(',')))
        # VSW_WATCH_CLOCKS adds groups sampled on other clocks, as
        # clock=qualifier,signal,... with the groups separated by semicolons
        for group in filter(None, os.environ.get('VSW_WATCH_CLOCKS', '').split(';')):
            clock, names = group.split('=', 1)
            cocotb.start_soon(self._watch(names.split(','), clock))

    def _probe(self, path):
        handle = self.dut
        for name in path.split('.'):
            handle = getattr(handle, name)
        return int(handle.value)

    async def _watch(self, paths, clock_path='dut.core_clk'):
        # VSW_WATCH names internal signals to log on every change, sampled at
        # the core clock; the first name is a qualifier that must read 1
        clock = self.dut
        for name in clock_path.split('.'):
            clock = getattr(clock, name)
        tag = '' if clock_path == 'dut.core_clk' else ' ' + clock_path.split('.')[-1]
        last = None
        while True:
            await RisingEdge(clock)
            if not self._probe(paths[0]):
                continue
            values = tuple(self._probe(p) for p in paths[1:])
            if values != last:
                self.log.info("watch%s %s", tag, {p: hex(v) for p, v in zip(paths[1:], values)})
                last = values

    async def _heartbeat(self, every_us=50):
        # VSW_PROBES names internal signals to print with each beat
        probes = [p for p in os.environ.get('VSW_PROBES', '').split(',') if p]
        wall = time.time()
        while True:
            await Timer(every_us, unit='us')
            if probes:
                self.log.info("probes %s", {p: hex(self._probe(p)) for p in probes})
            now = time.time()
            self.log.info("%.0f us simulated (%.1f s for the last %d us): host %s %s, soc %s %s, "
                          "%d register requests, %s", get_sim_time('ns') / 1000, now - wall,
                          every_us, self.host.phy.state, dict(self.host.link.stats),
                          self.soc.phy.state, dict(self.soc.link.stats), self.soc.reg_count,
                          dict(self.board.counts))
            wall = now

    # bring-up

    async def bring_up(self, limit_us=900):
        self.host.phy.set_skew(HOST_SKEW_PS)
        self.soc.phy.set_skew(SOC_SKEW_PS)
        self.host.phy.set_ppm(HOST_PPM)
        self.soc.phy.set_ppm(SOC_PPM)
        self.host.start()
        self.soc.start()
        self.dut.board_rst_n.value = 0
        await Timer(1, unit='us')
        self.dut.board_rst_n.value = 1
        await self.wait_links(limit_us)
        magic = await self.soc.read(ID_MAGIC)
        assert magic == 0x56535752, f'ID MAGIC reads 0x{magic:08x}'

    async def wait_links(self, limit_us=900):
        start = get_sim_time('ns')
        while not (self.host.link.up and self.soc.link.up):
            await Timer(5, unit='us')
            assert get_sim_time('ns') - start < limit_us * 1000, \
                f'links not up after {limit_us} us: host {self.host.phy.state}, soc {self.soc.phy.state}'
        # the router opens its session a little after the far end
        await Timer(2, unit='us')

    async def check_windows(self):
        """Lane windows read through the registers against the board skews."""
        results = []
        for base, skews, phy in ((HOSTLINK, HOST_SKEW_PS, self.host.phy),
                                 (SOCLINK, SOC_SKEW_PS, self.soc.phy)):
            for lane in range(8):
                value = await self.soc.read(base + 0x40 + 4 * lane)
                centre, width = value & 0x7F, (value >> 16) & 0xFF
                want_centre, want_width = expected_window(skews[lane], phy.bit_ps)
                results.append((base, lane, centre, width, want_centre, want_width))
                assert abs(centre - want_centre) <= 1 and abs(width - want_width) <= 2, \
                    f'block 0x{base:05x} lane {lane}: centre {centre} width {width}, ' \
                    f'expected {want_centre} and {want_width}'
        return results

    async def program(self, with_routing=True):
        """Firmware builds the table. With ``with_routing`` the host's
        enumeration is first run on the reference model, and firmware then
        writes the bus numbers, windows and Command that it leaves, so the
        router starts from the state that enumeration through it would give."""
        if with_routing:
            self.enumeration = HostEnumerator(send_through_model(self.switch, self.model)).enumerate()
            await self.firmware.program(self.topo, self.switch)
        else:
            await self.firmware.program(self.topo)

    async def scan(self):
        """The host reads back every bridge and endpoint register that
        enumeration touched, and probes the devices that cannot exist, all
        through the router and checked against the model."""
        host = self.host
        reads = []
        for bridge in self.enumeration.bridges:
            for reg in (0x00, 0x04, 0x08, 0x0C, 0x18, 0x20, 0x24, 0x28, 0x2C, 0x34, 0x3C):
                reads.append((bridge.bus, bridge.dev, bridge.fn, reg))
        for f in self.enumeration.functions:
            for reg in (0x00, 0x04, 0x08, 0x0C, 0x10, 0x14, 0x18, 0x1C, 0x3C):
                reads.append((f.bus, f.dev, f.fn, reg))
            reads.append((f.bus, 1 + self.rng.randrange(31), 0, 0x00))
            reads.append((f.bus, 0, (f.fn + 1 + self.rng.randrange(7)) % 8, 0x00))
        for bus, dev, fn, reg in reads:
            await self.room(8)
            self.host_send(Tlp.cfgrd(bus != 0, bus, dev, fn, reg, host.requester_id, host.next_tag()))
        await self.settle()
        return len(reads)

    # host traffic through the scoreboard

    def host_send(self, tlp):
        decision = self.board.host_sends(tlp)
        record = self.host.send(tlp)
        return decision, record

    async def host_request(self, tlp, timeout_us=300):
        self.board.host_sends(tlp)
        return await self.host.request(tlp, timeout_us)

    def soc_send(self, tlp, port):
        decision = self.board.soc_sends(tlp, port)
        frame = self.soc.send(tlp, port)
        return decision, frame

    async def enumerate(self):
        """The host enumerates through the router, and the same enumeration
        through the reference model alone must give the same result."""
        switch_copy = copy.deepcopy(self.switch)
        model_copy = copy.deepcopy(self.model)
        expected = HostEnumerator(send_through_model(switch_copy, model_copy)).enumerate()

        @resume
        async def send(tlp):
            return await self.host_request(tlp)

        result = await bridge(HostEnumerator(send).enumerate)()

        def summary(res):
            return sorted((f.bus, f.dev, f.fn, f.port,
                           tuple((b.index, b.address, b.size) for b in f.bars)) for f in res.functions)

        assert summary(result) == summary(expected), 'enumeration differs from the model'
        self.enumeration = result
        return result

    async def room(self, limit, timeout_us=600):
        """Wait until fewer than ``limit`` host requests are outstanding."""
        start = get_sim_time('ns')
        while len(self.host.pending) >= limit:
            await Timer(200, unit='ns')
            if get_sim_time('ns') - start > timeout_us * 1000:
                raise AssertionError(f'{len(self.host.pending)} host requests without a completion '
                                     f'for {timeout_us} us, tags {sorted(self.host.pending)[:8]}')

    async def settle(self, limit_us=400):
        """Wait for every outstanding request and queued frame."""
        start = get_sim_time('ns')
        while self.host.pending or self.board.host_cpl or self.board.soc_cpl or \
                self.host.link.pending or self.soc.link.pending or \
                self.board.down.outstanding() or self.board.up.outstanding() or \
                self.board.peer.outstanding():
            await Timer(2, unit='us')
            if get_sim_time('ns') - start > limit_us * 1000:
                self.board.finish()
                raise AssertionError('traffic did not settle')
