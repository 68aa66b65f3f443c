"""Bridge configuration unit testbench, checked against the reference model."""

import os
import random

import cocotb
from cocotb.clock import Clock
from cocotb.triggers import ClockCycles, FallingEdge, Timer

from vswref.switch import Switch
from vswref.tlp import Tlp, bswap32, make_id
from vswref.topology import DpSpec, Topology, UpSpec, random_topology

CORE_PS = int(os.environ.get("CORE_PS", "13334"))
BLOCK = 0x05000

# staging registers and commit field bits
REG_INDEX, REG_MASK, REG_CONTROL, REG_STATUS = 0x000, 0x004, 0x008, 0x00C
REG_WRITE_GEN, REG_LIVE_GEN, REG_COMMIT_GEN = 0x010, 0x014, 0x018
CMD_COMMIT, CMD_BEGIN, CMD_END, CMD_ABORT, CMD_LOAD = 1, 2, 4, 8, 16
FIELDS = ["present", "vendor_id", "device_id", "command", "cache_line", "primary_bus",
          "secondary_bus", "subordinate_bus", "mem_base", "mem_limit", "pref_base",
          "pref_limit", "interrupt_line", "bridge_control", "device_control", "link_control",
          "up", "device", "link", "child_up", "func_mask", "link_up", "parent_dp"]
LINK = {"none": 0, "up": 1, "ep": 2}


def func_index(kind, index):
    return index + 512 if kind == "up" else index


def stage_writes(fields):
    """Register writes that put the given fields into the staging registers."""
    f = dict(fields)
    out = []
    if "vendor_id" in f or "device_id" in f:
        out.append((0x020, (f.get("device_id", 0) << 16) | f.get("vendor_id", 0)))
    if "command" in f:
        out.append((0x024, f["command"]))
    if {"primary_bus", "secondary_bus", "subordinate_bus"} & f.keys():
        out.append((0x028, f.get("primary_bus", 0) | f.get("secondary_bus", 0) << 8 |
                    f.get("subordinate_bus", 0) << 16))
    if "mem_base" in f or "mem_limit" in f:
        out.append((0x02C, f.get("mem_base", 0) | f.get("mem_limit", 0) << 16))
    if "pref_base" in f:
        out += [(0x030, f["pref_base"] & 0xFFFFFFFF), (0x034, f["pref_base"] >> 32)]
    if "pref_limit" in f:
        out += [(0x038, f["pref_limit"] & 0xFFFFFFFF), (0x03C, f["pref_limit"] >> 32)]
    if "cache_line" in f or "interrupt_line" in f:
        out.append((0x040, f.get("cache_line", 0) | f.get("interrupt_line", 0) << 8))
    if "bridge_control" in f:
        out.append((0x044, f["bridge_control"]))
    if "device_control" in f:
        out.append((0x048, f["device_control"]))
    if "link_control" in f:
        out.append((0x04C, f["link_control"]))
    if {"up", "device", "link", "child_up"} & f.keys():
        out.append((0x050, f.get("up", 0) | f.get("device", 0) << 8 |
                    LINK[f.get("link", "none")] << 16 | (f.get("child_up") or 0) << 24))
    if "func_mask" in f or "link_up" in f:
        out.append((0x054, f.get("func_mask", 0) | int(f.get("link_up", True)) << 8))
    if "parent_dp" in f:
        parent = f["parent_dp"]
        out.append((0x058, 0 if parent is None else (parent | 1 << 16)))
    if "present" in f:
        out.append((0x05C, int(bool(f["present"]))))
    return out


def topology_commits(topo):
    """Firmware steps that build topo from an empty table: UP 0 alone, then each DP in
    index order, together with the UP that sits on its link."""
    steps = [[("up", 0, {"parent_dp": None}, {"parent_dp"})]]
    for index in sorted(topo.dps):
        dp = topo.dps[index]
        fields = {"up": dp.up, "device": dp.device, "link": dp.link, "child_up": dp.child_up,
                  "func_mask": dp.func_mask, "link_up": dp.link_up}
        step = [("dp", index, fields, set(fields))]
        if dp.link == "up":
            step.append(("up", dp.child_up, {"parent_dp": index}, {"parent_dp"}))
        steps.append(step)
    return steps


def expected_record(sw, kind, index):
    """The bridge record the compiler should read, built from the model's state."""
    key = (kind, index)
    rec = int(kind == "up") << 1
    if key not in sw.regs:
        return rec | (0 if kind == "up" else 1 << 4)
    r = sw.regs[key]
    rec |= 1 | (int(r.mse) << 2) | (int(r.bme) << 3)
    if kind == "dp":
        dp = sw.topo.dps[index]
        rec |= int(dp.link_up) << 4 | LINK[dp.link] << 5 | dp.up << 7 | dp.device << 13
        rec |= (dp.child_up or 0) << 18 | dp.func_mask << 24
    else:
        parent = sw.topo.ups[index].parent_dp
        rec |= (parent or 0) << 32 | int(parent is not None) << 41
    rec |= r.primary_bus << 42 | r.secondary_bus << 50 | r.subordinate_bus << 58
    rec |= r.mem_base << 66 | r.mem_limit << 78 | r.pref_base << 90 | r.pref_limit << 134
    return rec


class Bench:
    def __init__(self, dut, rng):
        self.dut = dut
        self.rng = rng
        self.requests = []
        self.completions = {}
        self.cpl_cycle = {}
        self.cycle = 0
        self.cpl_ready_prob = 1.0
        self.auto_compile = True
        self.compile_delay = (20, 200)
        self.live_events = []
        self.records = {}
        self.errors = []
        self.next_tag = 0
        self.rb_busy = False
        self.sw = None
        # The host's NP window: a request keeps its credit until its
        # completion has left, so no more than this many are outstanding.
        self.window = 10
        self.in_flight = set()
        self.assert_base = 0
        self.assert_expected = 0

    async def start(self):
        dut = self.dut
        cocotb.start_soon(Clock(dut.clk, CORE_PS, unit="ps").start())
        for name in ("cfg_req_valid", "cfg_req_nh", "cfg_req_func", "cfg_cpl_ready", "br_rd_en",
                     "br_rd_index", "map_live", "map_live_gen", "rb_valid", "rb_write",
                     "rb_addr", "rb_wdata"):
            getattr(dut, name).value = 0
        dut.rst.value = 1
        self.assert_base = int(dut.assert_errors.value)
        await ClockCycles(dut.clk, 3)
        await FallingEdge(dut.clk)
        dut.rst.value = 0
        cocotb.start_soon(self.host_port())
        self.compiler_task = cocotb.start_soon(self.compiler())

    # host configuration requests

    def send(self, tlp, kind, index):
        tlp.tag = self.next_tag & 0xFF
        tlp.req_id = make_id(0, 0, 0) | ((self.next_tag >> 8) & 0xFF) << 8
        self.next_tag += 1
        key = (tlp.req_id, tlp.tag)
        self.requests.append((tlp.normalize(), func_index(kind, index), key))
        return key

    async def host_port(self):
        """Drive at the falling edge, then sample the handshakes once every driver
        has settled. A transfer happens at the next rising edge. A request is sent
        in one cycle without a handshake, as the dispatch does, and only while
        the NP window has room."""
        dut = self.dut
        while True:
            await FallingEdge(dut.clk)
            self.cycle += 1
            dut.cfg_cpl_ready.value = int(self.rng.random() < self.cpl_ready_prob)
            room = self.window is None or len(self.in_flight) < self.window
            if self.requests and room and not int(dut.rst.value):
                nh, func, key = self.requests.pop(0)
                dut.cfg_req_valid.value = 1
                dut.cfg_req_nh.value = nh
                dut.cfg_req_func.value = func
                self.in_flight.add(key)
            else:
                dut.cfg_req_valid.value = 0
            await Timer(1, unit="ps")
            if int(dut.cfg_cpl_valid.value) and int(dut.cfg_cpl_ready.value):
                nh = int(dut.cfg_cpl_nh.value)
                data = int(dut.cfg_cpl_data.value)
                key = ((nh >> 48) & 0xFFFF, (nh >> 40) & 0xFF)
                if key in self.completions:
                    self.errors.append(f"second completion for {key}")
                self.completions[key] = (nh, data)
                self.cpl_cycle[key] = self.cycle
                self.in_flight.discard(key)
            raised = int(dut.assert_errors.value) - self.assert_base
            if raised > self.assert_expected:
                self.errors.append(f"{raised} assertion errors, {self.assert_expected} expected")
                self.assert_expected = raised

    async def wait_completion(self, key, limit=200000):
        for _ in range(limit):
            if key in self.completions:
                return self.completions[key]
            await ClockCycles(self.dut.clk, 1)
        raise AssertionError(f"no completion for {key}")

    async def host_read(self, kind, index, reg):
        tlp = Tlp.cfgrd(False, 1, 0, 0, reg, 0, 0)
        key = self.send(tlp, kind, index)
        nh, data = await self.wait_completion(key)
        return tlp, nh, data

    async def host_write(self, kind, index, reg, value, be=0xF, wait=True):
        tlp = Tlp.cfgwr(False, 1, 0, 0, reg, value, 0, 0, be=be)
        key = self.send(tlp, kind, index)
        if wait:
            await self.wait_completion(key)
        return tlp, key

    # route-map compiler model

    async def compiler(self):
        dut = self.dut
        while True:
            await FallingEdge(dut.clk)
            dut.map_live.value = 0
            if not self.auto_compile or not int(dut.cfg_route_dirty.value):
                continue
            gen = int(dut.cfg_write_gen.value)
            self.records = await self.read_records()
            await ClockCycles(dut.clk, self.rng.randint(*self.compile_delay))
            await FallingEdge(dut.clk)
            dut.map_live.value = 1
            dut.map_live_gen.value = gen
            self.live_events.append((self.cycle, gen))

    async def read_records(self, indices=range(576)):
        """Read records through the compiler port, two cycles per read in flight."""
        dut = self.dut
        indices = list(indices)
        out = {}
        for k in range(len(indices) + 2):
            await FallingEdge(dut.clk)
            if k >= 2:
                out[indices[k - 2]] = int(dut.br_rd_data.value)
            dut.br_rd_en.value = int(k < len(indices))
            dut.br_rd_index.value = indices[k] if k < len(indices) else 0
        return out

    async def pulse_live(self, gen):
        await FallingEdge(self.dut.clk)
        self.dut.map_live.value = 1
        self.dut.map_live_gen.value = gen
        self.live_events.append((self.cycle, gen))
        await FallingEdge(self.dut.clk)
        self.dut.map_live.value = 0

    # register bus

    async def rb(self, addr, write=False, data=0):
        dut = self.dut
        while self.rb_busy:
            await FallingEdge(dut.clk)
        self.rb_busy = True
        await FallingEdge(dut.clk)
        dut.rb_valid.value = 1
        dut.rb_write.value = int(write)
        dut.rb_addr.value = BLOCK | addr
        dut.rb_wdata.value = data
        for wait in range(64):
            await FallingEdge(dut.clk)
            if int(dut.rb_ack.value):
                value = int(dut.rb_rdata.value)
                dut.rb_valid.value = 0
                self.rb_busy = False
                return value
        self.rb_busy = False
        raise AssertionError(f"register 0x{addr:03x} not acknowledged in 64 cycles")

    async def status(self):
        return await self.rb(REG_STATUS)

    async def wait_not_busy(self, limit=20000):
        for _ in range(limit):
            st = await self.status()
            if not st & 1:
                return st
        raise AssertionError("bridge unit stays busy")

    async def command(self, cmd):
        await self.wait_not_busy()
        await self.rb(REG_CONTROL, True, cmd)
        return await self.wait_not_busy()

    async def stage(self, kind, index, fields, mask):
        await self.wait_not_busy()
        await self.rb(REG_INDEX, True, func_index(kind, index))
        bits = sum(1 << FIELDS.index(name) for name in mask)
        await self.rb(REG_MASK, True, bits)
        for addr, value in stage_writes({k: fields[k] for k in mask}):
            await self.rb(addr, True, value)

    async def commit(self, kind, index, fields, mask):
        await self.stage(kind, index, fields, mask)
        st = await self.command(CMD_COMMIT)
        return not st & 4

    async def batch(self, commits):
        """BEGIN, the commits, END. Returns True when the batch was applied."""
        await self.command(CMD_BEGIN)
        ok = True
        for kind, index, fields, mask in commits:
            await self.stage(kind, index, fields, mask)
            st = await self.command(CMD_COMMIT)
            ok = ok and not st & 4
        st = await self.command(CMD_END)
        return ok and not st & 4

    async def build(self, topo):
        """Build topo through firmware commits and return the matching model."""
        for step in topology_commits(topo):
            ok = await (self.commit(*step[0]) if len(step) == 1 else self.batch(step))
            assert ok, f"legal step {step} refused, status {await self.status():08x}"
        self.sw = Switch(topo)
        return self.sw

    async def quiet(self, limit=100000):
        """Wait until every routing change is live."""
        for _ in range(limit // 10):
            await ClockCycles(self.dut.clk, 10)
            if not int(self.dut.cfg_route_dirty.value) and \
               int(self.dut.cfg_write_gen.value) == (self.live_events[-1][1] if self.live_events else 0):
                await ClockCycles(self.dut.clk, 4)
                return
        raise AssertionError("route state never settles")

    async def check_records(self, sw):
        await self.quiet()
        self.auto_compile = False
        records = await self.read_records()
        self.auto_compile = True
        for index in range(576):
            kind, n = ("up", index - 512) if index >= 512 else ("dp", index)
            want = expected_record(sw, kind, n)
            assert records[index] == want, \
                f"{kind} {n} record {records[index]:048x} want {want:048x}"

    async def check_space(self, sw, functions, regs):
        for kind, index in functions:
            for reg in regs:
                tlp, nh, data = await self.host_read(kind, index, reg)
                want = sw._serve(kind, index, tlp).tlp
                assert nh == want.normalize(), f"{kind} {index} 0x{reg:x} completion header"
                assert data == bswap32(want.data[0]), \
                    f"{kind} {index} 0x{reg:03x}: {bswap32(data):08x} want {want.data[0]:08x}"


def small_topology():
    ups = {0: UpSpec(0, None), 1: UpSpec(1, 1)}
    dps = {
        0: DpSpec(0, up=0, device=0, link="ep", func_mask=0b101),
        1: DpSpec(1, up=0, device=1, link="up", child_up=1),
        2: DpSpec(2, up=0, device=2, link="none"),
        3: DpSpec(3, up=1, device=0, link="ep", func_mask=0b1),
        4: DpSpec(4, up=1, device=5, link="ep", func_mask=0b1, link_up=False),
    }
    return Topology(ups, dps)


ALL_REGS = list(range(0, 0x58, 4)) + [0x100, 0x800, 0xFFC]
SOME = [("up", 0), ("up", 1), ("dp", 0), ("dp", 1), ("dp", 2), ("dp", 4)]


@cocotb.test()
async def reset_values_and_reads(dut):
    """An empty table after reset, then every register of a small tree as the model reads it."""
    rng = random.Random(1)
    bench = Bench(dut, rng)
    await bench.start()
    await bench.wait_not_busy()
    records = await bench.read_records()
    for index in range(576):
        want = (1 << 1) if index >= 512 else (1 << 4)
        assert records[index] == want, f"function {index} not empty after reset"
    sw = await bench.build(small_topology())
    await bench.check_space(sw, SOME, ALL_REGS)
    await bench.check_records(sw)
    assert not bench.errors, bench.errors


@cocotb.test()
async def random_writes_with_byte_enables(dut):
    """Random host writes to every register, then a full read-back and record check."""
    rng = random.Random(2)
    bench = Bench(dut, rng)
    bench.cpl_ready_prob = 0.7
    await bench.start()
    sw = await bench.build(small_topology())
    functions = [("up", 0), ("up", 1)] + [("dp", i) for i in range(5)]
    for _ in range(150):
        kind, index = rng.choice(functions)
        reg = rng.choice(ALL_REGS)
        value = rng.getrandbits(32)
        be = rng.randrange(16)
        await bench.host_write(kind, index, reg, value, be=be)
        sw.cfg_write(kind, index, reg, value, be)
    await bench.check_space(sw, functions, ALL_REGS)
    await bench.check_records(sw)
    assert not bench.errors, bench.errors


@cocotb.test()
async def completion_held_until_map_live(dut):
    """A routing write completes only once its generation is live, a non-routing write
    and a routing write that changes nothing complete at once, and reads are served
    while the held completion waits."""
    rng = random.Random(3)
    bench = Bench(dut, rng)
    await bench.start()
    sw = await bench.build(small_topology())
    await bench.quiet()
    bench.auto_compile = False
    gen0 = int(dut.cfg_write_gen.value)

    _, held = await bench.host_write("dp", 0, 0x18, 0x00030302, wait=False)
    sw.cfg_write("dp", 0, 0x18, 0x00030302)
    await ClockCycles(dut.clk, 30)
    assert held not in bench.completions, "routing write completed before its map was live"
    assert int(dut.cfg_route_dirty.value) == 1
    assert int(dut.cfg_write_gen.value) == gen0 + 1

    # other requests are served meanwhile
    _, quick = await bench.host_write("dp", 0, 0x0C, 0x10)
    sw.cfg_write("dp", 0, 0x0C, 0x10)
    _, same = await bench.host_write("dp", 0, 0x18, 0x00030302)
    tlp, nh, data = await bench.host_read("dp", 0, 0x18)
    assert bswap32(data) == 0x00030302
    assert held not in bench.completions
    assert int(dut.cfg_write_gen.value) == gen0 + 1

    # a second routing write queues behind the first
    _, held2 = await bench.host_write("dp", 2, 0x20, 0x80F08010, wait=False)
    sw.cfg_write("dp", 2, 0x20, 0x80F08010)
    await ClockCycles(dut.clk, 20)
    assert int(dut.cfg_write_gen.value) == gen0 + 2

    # a live map for the first generation releases only the first
    await bench.pulse_live(gen0 + 1)
    await ClockCycles(dut.clk, 10)
    assert held in bench.completions and held2 not in bench.completions
    await bench.pulse_live(gen0 + 2)
    await ClockCycles(dut.clk, 10)
    assert held2 in bench.completions
    nh, data = bench.completions[held]
    assert (nh >> 120) & 0xFF == 0x0A and (nh >> 64) & 0xFFF == 4, "held completion header"
    bench.auto_compile = True
    await bench.check_records(sw)
    assert not bench.errors, bench.errors


@cocotb.test()
async def commit_races_host_write(dut):
    """A field-masked commit and a host Command write to one bridge, in both orders and
    in the same cycle. A commit keeps the host's fields that it does not name, and on a
    field that both write the later arrival wins. In one cycle the host write is first."""
    rng = random.Random(4)
    bench = Bench(dut, rng)
    await bench.start()
    sw = await bench.build(small_topology())
    await bench.quiet()

    # commit names only the secondary bus, the host sets MSE and BME
    await bench.host_write("dp", 0, 0x04, 0x6)
    sw.cfg_write("dp", 0, 0x04, 0x6)
    assert await bench.commit("dp", 0, {"secondary_bus": 3}, {"secondary_bus"})
    sw.firmware_commit("dp", 0, {"secondary_bus": 3}, {"secondary_bus"})
    await bench.check_space(sw, [("dp", 0)], [0x04, 0x18])

    # commit of Command after the host write wins
    assert await bench.commit("dp", 0, {"command": 0x2}, {"command"})
    sw.firmware_commit("dp", 0, {"command": 0x2}, {"command"})
    await bench.check_space(sw, [("dp", 0)], [0x04])

    # host write after the commit wins
    await bench.host_write("dp", 0, 0x04, 0x4)
    sw.cfg_write("dp", 0, 0x04, 0x4)
    await bench.check_space(sw, [("dp", 0)], [0x04])

    # same cycle: stage first, then raise the command write together with the request
    await bench.stage("dp", 0, {"command": 0x0546}, {"command"})
    await bench.quiet()
    tlp = Tlp.cfgwr(False, 1, 0, 0, 0x04, 0x2, 0, 0)
    key = bench.send(tlp, "dp", 0)
    bench.rb_busy = True
    await FallingEdge(dut.clk)
    dut.rb_valid.value = 1
    dut.rb_write.value = 1
    dut.rb_addr.value = BLOCK | REG_CONTROL
    dut.rb_wdata.value = CMD_COMMIT
    for _ in range(64):
        await FallingEdge(dut.clk)
        if int(dut.rb_ack.value):
            dut.rb_valid.value = 0
            break
    bench.rb_busy = False
    await bench.wait_completion(key)
    await bench.wait_not_busy()
    sw.cfg_write("dp", 0, 0x04, 0x2)
    sw.firmware_commit("dp", 0, {"command": 0x0546}, {"command"})
    await bench.check_space(sw, [("dp", 0)], [0x04])
    await bench.check_records(sw)
    assert not bench.errors, bench.errors


@cocotb.test()
async def illegal_topology_refused(dut):
    """Every rule of the model's topology check refuses a commit as a whole and leaves
    the table as it was. Legal commits and batches go through."""
    rng = random.Random(5)
    bench = Bench(dut, rng)
    await bench.start()

    # UP 0 must come first, and only UP 0 has no parent
    assert not await bench.commit("dp", 0, {"up": 0, "device": 0}, {"up", "device"})
    assert not await bench.commit("up", 3, {"parent_dp": None}, {"parent_dp"})
    sw = await bench.build(small_topology())
    await bench.quiet()
    before = await bench.read_records()

    cases = [
        ("duplicate device", [("dp", 2, {"device": 1}, {"device"})]),
        ("child UP on two links", [("dp", 2, {"link": "up", "child_up": 1}, {"link", "child_up"})]),
        ("endpoint without function 0", [("dp", 0, {"func_mask": 0b100}, {"func_mask"})]),
        ("mask on an empty link", [("dp", 2, {"func_mask": 1}, {"func_mask"})]),
        ("child set on an endpoint link", [("dp", 0, {"child_up": 1}, {"child_up"})]),
        ("DP on a missing UP", [("dp", 9, {"up": 5, "device": 0}, {"up", "device"})]),
        ("UP without a holder", [("up", 2, {"parent_dp": 2}, {"parent_dp"})]),
        ("DP above its UP's parent", [("dp", 0, {"up": 1, "device": 9}, {"up", "device"})]),
        ("removing a UP that has DPs", [("up", 1, {"present": False}, {"present"})]),
        ("UP field on a DP", [("dp", 2, {"parent_dp": 1}, {"parent_dp"})]),
    ]
    for name, commits in cases:
        try:
            sw.firmware_commits(commits)
            model_ok = True
        except ValueError:
            model_ok = False
        assert not model_ok, f"model accepts {name}"
        if len(commits) == 1:
            ok = await bench.commit(*commits[0])
        else:
            ok = await bench.batch(commits)
        assert not ok, f"{name} accepted"
        await bench.quiet()
        after = await bench.read_records()
        assert after == before, f"{name} changed the table"

    # a batch that is illegal half way and legal at the end goes through
    commits = [("dp", 2, {"link": "up", "child_up": 2}, {"link", "child_up"}),
               ("up", 2, {"parent_dp": 2}, {"parent_dp"}),
               ("dp", 6, {"up": 2, "device": 3, "link": "ep", "func_mask": 1},
                {"up", "device", "link", "func_mask"})]
    assert await bench.batch(commits)
    sw.firmware_commits(commits)
    # abort rolls an open batch back
    await bench.command(CMD_BEGIN)
    await bench.stage("dp", 6, {"device": 7}, {"device"})
    await bench.command(CMD_COMMIT)
    st = await bench.command(CMD_ABORT)
    assert st & 4 and not st & 2
    await bench.check_records(sw)
    await bench.check_space(sw, [("dp", 2), ("up", 2), ("dp", 6)], [0x4C, 0x50])
    assert not bench.errors, bench.errors


@cocotb.test()
async def link_state_through_compile(dut):
    """A virtual link change is a routing change: it reaches the compiler's record and
    the DP's Link Status."""
    rng = random.Random(6)
    bench = Bench(dut, rng)
    await bench.start()
    sw = await bench.build(small_topology())
    await bench.quiet()
    gen = int(dut.cfg_write_gen.value)
    assert await bench.commit("dp", 3, {"link_up": False}, {"link_up"})
    sw.firmware_commit("dp", 3, {"link_up": False}, {"link_up"})
    assert int(dut.cfg_write_gen.value) == gen + 1
    await bench.check_space(sw, [("dp", 3)], [0x50])
    await bench.check_records(sw)
    assert await bench.commit("dp", 4, {"link_up": True}, {"link_up"})
    sw.firmware_commit("dp", 4, {"link_up": True}, {"link_up"})
    await bench.check_space(sw, [("dp", 4)], [0x50])
    await bench.check_records(sw)
    assert not bench.errors, bench.errors


@cocotb.test()
async def random_tree_with_traffic(dut):
    """A random tree built by firmware while the host writes windows, then every record
    and a sample of registers against the model."""
    rng = random.Random(int(os.environ.get("TREE_SEED", "7")))
    bench = Bench(dut, rng)
    bench.cpl_ready_prob = 0.8
    await bench.start()
    topo = random_topology(rng, int(os.environ.get("TREE_DPS", "48")))
    sw = await bench.build(topo)
    functions = [("up", u) for u in topo.ups] + [("dp", d) for d in topo.dps]
    pending = []
    for _ in range(120):
        kind, index = rng.choice(functions)
        reg = rng.choice([0x04, 0x18, 0x20, 0x24, 0x28, 0x2C, 0x0C, 0x3C])
        value = rng.getrandbits(32)
        _, key = await bench.host_write(kind, index, reg, value, wait=False)
        sw.cfg_write(kind, index, reg, value)
        pending.append(key)
        if rng.random() < 0.1:
            while bench.requests:
                await ClockCycles(dut.clk, 1)
            f = rng.choice(["vendor_id", "device_id", "cache_line", "interrupt_line"])
            v = rng.getrandbits(8)
            await bench.commit(kind, index, {f: v}, {f})
            sw.firmware_commit(kind, index, {f: v}, {f})
    for key in pending:
        await bench.wait_completion(key)
    await bench.check_records(sw)
    await bench.check_space(sw, rng.sample(functions, 8), ALL_REGS)
    assert not bench.errors, bench.errors


@cocotb.test()
async def reset_mid_traffic_and_first_cycle(dut):
    """A reset during traffic empties the table. A register access and a host request
    in the first cycle after the reset are both answered."""
    rng = random.Random(8)
    bench = Bench(dut, rng)
    await bench.start()
    await bench.build(small_topology())
    for n in range(6):
        await bench.host_write("dp", 0, 0x20, 0x80F08000 + (n << 4), wait=False)
    await ClockCycles(dut.clk, 7)
    await FallingEdge(dut.clk)
    dut.rst.value = 1
    await ClockCycles(dut.clk, 2)
    bench.requests.clear()
    bench.in_flight.clear()
    bench.completions.clear()
    bench.live_events.clear()
    # the compiler is reset with the core
    bench.compiler_task.cancel()
    dut.map_live.value = 0
    dut.br_rd_en.value = 0
    bench.compiler_task = cocotb.start_soon(bench.compiler())
    await FallingEdge(dut.clk)
    dut.rst.value = 0
    # first cycle after reset: a status read and a host read
    key = bench.send(Tlp.cfgrd(False, 1, 0, 0, 0x00, 0, 0), "dp", 0)
    assert not int(dut.table_ready.value), "table ready in the first cycle after reset"
    st = await bench.rb(REG_STATUS)
    assert st & 1, "busy while the table is cleared"
    assert not int(dut.table_ready.value), "table ready while the table is cleared"
    nh, data = await bench.wait_completion(key)
    assert data == 0
    await bench.wait_not_busy()
    assert int(dut.table_ready.value), "table not ready after the reset sweep"
    records = await bench.read_records()
    for index in range(576):
        want = (1 << 1) if index >= 512 else (1 << 4)
        assert records[index] == want, f"function {index} not empty after reset"
    assert int(dut.cfg_write_gen.value) == 0 and not int(dut.cfg_route_dirty.value)
    sw = await bench.build(small_topology())
    await bench.check_records(sw)
    assert not bench.errors, bench.errors


@cocotb.test()
async def hold_fifo_full_stops_requests(dut):
    """Eight held completions fill the hold FIFO. The ninth routing write then waits in
    the engine and the read behind it in the request FIFO, which fills the host's NP
    window, and everything completes once the map is live."""
    rng = random.Random(9)
    bench = Bench(dut, rng)
    await bench.start()
    sw = await bench.build(small_topology())
    await bench.quiet()
    bench.auto_compile = False
    gen0 = int(dut.cfg_write_gen.value)
    keys = []
    for n in range(9):
        value = 0x00080202 + (n << 8)
        _, key = await bench.host_write("dp", 2, 0x18, value, wait=False)
        sw.cfg_write("dp", 2, 0x18, value)
        keys.append(key)
    tlp = Tlp.cfgrd(False, 1, 0, 0, 0x00, 0, 0)
    read_key = bench.send(tlp, "up", 0)
    await ClockCycles(dut.clk, 300)
    assert not any(k in bench.completions for k in keys), "a write completed before its map"
    assert read_key not in bench.completions, "the read passed a full hold FIFO"
    assert len(bench.requests) == 0, f"{len(bench.requests)} requests still waiting"
    assert int(dut.request_count.value) == 1, \
        f"{int(dut.request_count.value)} requests in the request FIFO"
    # the ninth write has not been applied yet, so its generation is not taken
    assert int(dut.cfg_write_gen.value) == gen0 + 8
    await bench.pulse_live(gen0 + 8)
    await bench.wait_completion(read_key, limit=2000)
    assert int(dut.cfg_write_gen.value) == gen0 + 9
    await bench.pulse_live(gen0 + 9)
    for key in keys:
        await bench.wait_completion(key, limit=2000)
    bench.auto_compile = True
    await bench.check_records(sw)
    assert not bench.errors, bench.errors


@cocotb.test()
async def request_fifo_overrun_reported(dut):
    """The engine takes no request during the reset sweep, so a sender that ignores
    the NP window can fill the 16-entry request FIFO there. Sixteen requests pass, and
    the seventeenth raises the assertion exactly once."""
    rng = random.Random(11)
    bench = Bench(dut, rng)
    bench.window = None
    await bench.start()
    for n in range(16):
        bench.send(Tlp.cfgrd(False, 1, 0, 0, 0x00, 0, 0), "dp", n)
    await ClockCycles(dut.clk, 20)
    assert int(dut.request_count.value) == 16
    assert int(dut.assert_errors.value) == bench.assert_base, "raised with room left"
    bench.assert_expected = 1
    bench.send(Tlp.cfgrd(False, 1, 0, 0, 0x00, 0, 0), "dp", 16)
    await ClockCycles(dut.clk, 20)
    assert int(dut.assert_errors.value) == bench.assert_base + 1, \
        f"{int(dut.assert_errors.value) - bench.assert_base} assertion errors"
    assert not int(dut.table_ready.value), "the sweep ended during the test"
    assert not bench.errors, bench.errors


@cocotb.test()
async def undo_log_full_refuses_commit(dut):
    """A batch takes 16 commits. The 17th is refused with reason 3 and the batch stays
    open, and END then applies the first 16."""
    rng = random.Random(10)
    bench = Bench(dut, rng)
    await bench.start()
    sw = await bench.build(small_topology())
    await bench.quiet()
    await bench.command(CMD_BEGIN)
    for n in range(17):
        kind, index = ("dp", n % 5) if n < 16 else ("up", 1)
        await bench.stage(kind, index, {"vendor_id": 0x1000 + n}, {"vendor_id"})
        st = await bench.command(CMD_COMMIT)
        if n < 16:
            assert not st & 4, f"commit {n} refused"
            sw.firmware_commit(kind, index, {"vendor_id": 0x1000 + n}, {"vendor_id"})
        else:
            assert st & 4 and (st >> 8) & 0xF == 3 and st & 2, f"status {st:08x}"
    st = await bench.command(CMD_END)
    assert not st & 4 and not st & 2, f"status {st:08x}"
    await bench.check_space(sw, [("dp", i) for i in range(5)] + [("up", 1)], [0x00])
    assert not bench.errors, bench.errors
