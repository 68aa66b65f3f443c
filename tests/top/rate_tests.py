"""Full-rate streams through the router, measured at the link pins."""

import json
import os

import cocotb
from cocotb.triggers import Timer
from cocotb.utils import get_sim_time

from linkmodel.frames import CLASS_NP, CLASS_P, FT_TLP, SCT_TRACE
from linkmodel.traffic import placed_bars
from top_tests import ready, summary
from trace_tests import PACKET_US, TraceBench
from tracecheck import FRAMES_PER_PACKET, T_SESSION, Filter
from vswref.tlp import CPL_SC, Tlp

CORE_MHZ = int(os.environ.get('CORE_MHZ', '90'))
RESULTS = os.environ.get('VSW_RESULTS', 'results')
WRITES = int(os.environ.get('VSW_RATE_WRITES', '400'))
LINK_GBPS = 3.84
PAYLOAD_DW = 64
HOST_MARK = 0xD0000000
SOC_MARK = 0xE0000000
DMA_BASE = 0x1000_0000
# Under load both ways each far end also sends the ACK and credit DLLPs of the
# other stream, so the input is judged by how busy its lanes were, not by
# frame bits alone. Idle words mean it waited for the router's credits.
INPUT_BUSY = 0.99

# side channel: one byte per 120 MHz word clock, frames of 256 body DWs with a
# header and a CRC DW
SIDE_MBPS = 120.0
SIDE_FLOOR = 0.98
FRAME_BODY_DW = 256
SIDE_RECORDS = 300

# one-DW reads held at the SoC and then answered back to back
CPL_READS = 200


def record(name, values):
    os.makedirs(RESULTS, exist_ok=True)
    with open(os.path.join(RESULTS, f'{name}_{CORE_MHZ}.json'), 'w') as handle:
        json.dump(values, handle, indent=1, sort_keys=True)


def frame_bits(tlp):
    # frame header, TLP and link CRC
    return 32 * (len(tlp.to_dwords()) + 2)


def count_words(link):
    """Log every frame and DLLP that a far end puts on its lanes, with the
    time it was taken and its length in words."""
    log = []
    source = link.phy.source

    def counted():
        words = source()
        if words:
            kind = 'tlp' if words[0] >> 29 == FT_TLP else 'other'
            log.append((get_sim_time('ps'), len(words), kind))
        elif link.pending:
            log.append((get_sim_time('ps'), 0, 'wait'))
        return words

    link.phy.source = counted
    return log


def lane_use(log, first_ps, last_ps, word_ps):
    """Words a far end sent between two times, split by kind, and the
    fraction of that time its lanes were busy."""
    inside = [(length, kind) for when, length, kind in log if first_ps <= when < last_ps]
    tlp = sum(length for length, kind in inside if kind == 'tlp')
    other = sum(length for length, kind in inside if kind == 'other')
    waits = sum(1 for _, kind in inside if kind == 'wait')
    return {'tlp_words': tlp, 'dllp_words': other, 'credit_waits': waits,
            'busy': round((tlp + other) * word_ps / (last_ps - first_ps), 4)}


def stream_figures(sent, starts_ps, ends_ps):
    """Spans and rates of one direction: input from the first bit of each
    frame at the sender's pins, output from the last bit at the receiver's."""
    count = len(sent)
    in_ns = (max(starts_ps) - min(starts_ps)) / 1000.0
    out_ns = (max(ends_ps) - min(ends_ps)) / 1000.0
    # 3DW and 4DW headers mix when some BARs lie above 4 GB
    bits = sum(frame_bits(tlp) for tlp in sent) / count
    payload = 32 * len(sent[0].data)
    return {
        'writes': count,
        'frame_bits': round(bits, 1),
        'in_span_ns': round(in_ns, 1),
        'out_span_ns': round(out_ns, 1),
        'in_link_gbps': round((count - 1) * bits / in_ns, 3),
        'out_link_gbps': round((count - 1) * bits / out_ns, 3),
        'out_payload_gbps': round((count - 1) * payload / out_ns, 3),
    }


def check_stream(name, figures):
    assert figures['input_lanes']['busy'] >= INPUT_BUSY, \
        f'{name}: input lanes idle, so the stream was not at full rate: {figures}'
    assert figures['out_span_ns'] <= figures['in_span_ns'] * 1.02 + 200, \
        f'{name}: output fell behind its input: {figures}'


def delivered_once(name, marks, mark):
    seen = {}
    for value in marks:
        if value & 0xF0000000 == mark:
            seen[value & 0xFFFF] = seen.get(value & 0xFFFF, 0) + 1
    missing = [n for n in range(WRITES) if n not in seen]
    repeated = [n for n, times in seen.items() if times != 1]
    assert not missing and not repeated, \
        f'{name}: {len(missing)} writes missing (first {missing[:4]}), ' \
        f'{len(repeated)} delivered more than once (first {repeated[:4]})'


@cocotb.test()
async def max_writes(dut):
    """Back-to-back 256-byte writes from the host into SoC BARs and, at the
    same time, 256-byte DMA writes from the SoC to host memory. Each link's
    output must keep up with its input."""
    env = await ready(dut, 6, scan=False)
    host, soc = env.host, env.soc

    # widest PORTFC window, so SoC credit returns never pace the stream
    soc.window = (31, 496)

    # host pins see frames out of the router through this tap
    host_ends = []
    deliver = host.link.on_tlp

    def host_tap(fields, dws):
        host_ends.append((fields['end_ps'], dws))
        deliver(fields, dws)

    host.link.on_tlp = host_tap
    host_words = count_words(host.link)
    soc_words = count_words(soc.link)
    await Timer(3, unit='us')

    bars = sorted(((f, bar) for f, bar in placed_bars(env.enumeration) if bar.size >= 4096),
                  key=lambda fb: fb[1].address)
    assert bars, 'no BAR of 4 KB or more to write into'
    functions = [f for f in env.enumeration.functions if f.port is not None]

    # both streams queued at once
    down, down_frames, up, up_frames = [], [], [], []
    for n in range(WRITES):
        f, bar = bars[n % len(bars)]
        data = [HOST_MARK | n] + [(n << 8 | i) & 0xFFFFFFFF for i in range(1, PAYLOAD_DW)]
        tlp = Tlp.mwr(bar.address + 256 * (n % 16), data, host.requester_id)
        env.host_send(tlp)
        down.append(tlp)
        down_frames.append(host.last_frame)

        source = functions[n % len(functions)]
        rid = env.model.requester_id(source.port, source.fn)
        data = [SOC_MARK | n] + [(n << 12 | i) & 0xFFFFFFFF for i in range(1, PAYLOAD_DW)]
        tlp = Tlp.mwr(DMA_BASE + 256 * n, data, rid)
        decision, frame = env.soc_send(tlp, source.port)
        assert decision.action == 'host', f'DMA write routed to {decision.action}'
        up.append(tlp)
        up_frames.append(frame)

    await env.settle()
    env.board.finish()

    # downstream, host pins to SoC pins
    arrivals = [(fields['end_ps'], tlp) for (_, _, tlp, fields) in soc.arrivals
                if tlp.kind == 'MWr' and tlp.data and tlp.data[0] & 0xF0000000 == HOST_MARK]
    delivered_once('host to SoC', [tlp.data[0] for _, tlp in arrivals], HOST_MARK)
    starts = [frame.first_bit_ps for frame in down_frames]
    down_figures = stream_figures(down, starts, [end for end, _ in arrivals])
    down_figures['input_lanes'] = lane_use(host_words, min(starts), max(starts),
                                           4 * host.phy.bit_ps)

    # upstream, SoC pins to host pins
    returns = [(end, dws) for end, dws in host_ends
               if len(dws) > 4 and Tlp.from_dwords(dws).kind == 'MWr']
    returns = [(end, Tlp.from_dwords(dws)) for end, dws in returns]
    returns = [(end, tlp) for end, tlp in returns if tlp.data[0] & 0xF0000000 == SOC_MARK]
    delivered_once('SoC to host', [tlp.data[0] for _, tlp in returns], SOC_MARK)
    starts = [frame.first_bit_ps for frame in up_frames]
    up_figures = stream_figures(up, starts, [end for end, _ in returns])
    up_figures['input_lanes'] = lane_use(soc_words, min(starts), max(starts),
                                         4 * soc.phy.bit_ps)

    figures = {'core_mhz': CORE_MHZ, 'lane_gbps': LINK_GBPS,
               'host_to_soc': down_figures, 'soc_to_host': up_figures,
               'host_link': dict(host.link.stats), 'soc_link': dict(soc.link.stats),
               'board': dict(env.board.counts), 'sim_us': get_sim_time('ns') / 1000}
    dut._log.info("maximum-size writes at %d MHz: %s", CORE_MHZ, figures)
    record('max_writes', figures)
    check_stream('host to SoC', down_figures)
    check_stream('SoC to host', up_figures)
    assert int(dut.sdram.violations.value) == 0, \
        f'SDRAM model: {int(dut.sdram.violations.value)} timing violations'


@cocotb.test()
async def min_completions(dut):
    """One-DW completions from the SoC to the host, back to back. The host's
    reads are held at the SoC until all of them are there, and their
    completions then go out in one run, so the SoC lanes are busy for the
    whole run and the host pins must take the completions at the same rate."""
    env = await ready(dut, 6, scan=False)
    host, soc = env.host, env.soc
    soc.window = (31, 496)
    soc_words = count_words(soc.link)

    held = []
    arrive = soc.on_arrival

    def hold(port, tlp, fields, now):
        arrive(port, tlp, fields, now)
        if tlp.kind == 'MRd':
            held.append((port, tlp, fields))

    soc.answer = False
    soc.on_arrival = hold
    await Timer(3, unit='us')

    bars = placed_bars(env.enumeration)
    assert bars, 'no BAR to read'
    reads = []
    for n in range(CPL_READS):
        f, bar = bars[n % len(bars)]
        tlp = Tlp.mrd(bar.address + 4 * (n % 64), 1, host.requester_id, host.next_tag())
        decision, read = env.host_send(tlp)
        assert decision.action == 'soc', f'read routed to {decision.action}'
        reads.append(read)
    start = get_sim_time('ns')
    while len(held) < CPL_READS:
        await Timer(1, unit='us')
        assert get_sim_time('ns') - start < 400000, f'{len(held)} of {CPL_READS} reads reached the SoC'
    await Timer(2, unit='us')

    sent, frames = [], []
    for port, tlp, fields in held:
        cpl = soc.model.handle(tlp, port)
        assert cpl is not None and cpl.kind == 'CplD' and len(cpl.data) == 1, f'{cpl}'
        env.board.soc_answers(port, cpl)
        frames.append(soc.link.send_tlp(cpl.to_dwords(), port=port, trk_idx=fields['trk_idx'],
                                        trk_gen=fields['trk_gen']))
        sent.append(cpl)
    await env.settle()
    env.board.finish()

    assert all(r.done.is_set() for r in reads), 'a read got no completion'
    starts = [frame.first_bit_ps for frame in frames]
    ends = [r.end_ps for r in reads]
    figures = stream_figures(sent, starts, ends)
    figures['input_lanes'] = lane_use(soc_words, min(starts), max(starts), 4 * soc.phy.bit_ps)
    figures['in_mcpl_per_s'] = round((CPL_READS - 1) / figures['in_span_ns'] * 1000, 2)
    figures['out_mcpl_per_s'] = round((CPL_READS - 1) / figures['out_span_ns'] * 1000, 2)
    figures = {'core_mhz': CORE_MHZ, 'lane_gbps': LINK_GBPS, 'soc_to_host': figures,
               'board': dict(env.board.counts), 'sim_us': get_sim_time('ns') / 1000}
    dut._log.info("minimum-size completions at %d MHz: %s", CORE_MHZ, figures)
    record('min_completions', figures)
    check_stream('SoC to host', figures['soc_to_host'])


@cocotb.test()
async def side_channel(dut):
    """A trace packet read out over the two side lanes. Readout starts a
    frame only once all of it is in the readout FIFO, so a 64-frame packet
    must leave as one back-to-back run at the side channel's rate."""
    bench = TraceBench(dut)
    soc = bench.env.soc
    await bench.bring_up()

    # arrival time of every trace frame at the SoC pins
    frame_ps = []
    deliver = soc.link.on_side

    def side_tap(ftype, body):
        if ftype == SCT_TRACE:
            frame_ps.append(get_sim_time('ps'))
        deliver(ftype, body)

    soc.link.on_side = side_tap

    # a few hundred records, then a stop closes the slot as one padded packet
    session = await bench.trace(T_SESSION)
    bench.reader.expect_session(session)
    await Filter().program(soc)
    await bench.control(1)
    _, bar = bench.bars_by_port()[0]
    await bench.burst(SIDE_RECORDS, 'rate', bar)
    await bench.control(0)

    start = get_sim_time('ns')
    while not bench.reader.packets:
        await Timer(10, unit='us')
        assert get_sim_time('ns') - start < 2 * PACKET_US * 1000, 'no trace packet went out'
    times = frame_ps[-FRAMES_PER_PACKET:]
    assert len(times) == FRAMES_PER_PACKET, f'{len(frame_ps)} trace frames seen'
    span_ns = (times[-1] - times[0]) / 1000.0
    frames = FRAMES_PER_PACKET - 1
    body = 4 * FRAME_BODY_DW
    wire = 4 * (FRAME_BODY_DW + 2)
    figures = {'core_mhz': CORE_MHZ, 'frames': FRAMES_PER_PACKET,
               'span_ns': round(span_ns, 1),
               'frame_gap_ns': summary([(b - a) / 1000.0 for a, b in zip(times, times[1:])]),
               'side_link_mbps': round(frames * wire / span_ns * 1000, 2),
               'trace_mbps': round(frames * body / span_ns * 1000, 2),
               'side_rate_mbps': SIDE_MBPS}
    check = figures['side_link_mbps'] >= SIDE_FLOOR * SIDE_MBPS
    bench.check(check, f'side channel idle between trace frames: {figures}')
    bench.finish('side_channel', figures)


# One-DW TLPs back to back: 6-word frames, one every 50.0 ns at the pins. The
# SoC ports grant 31 headers each and return PORTFC credit in batches of 8.
ONE_DW_FRAMES = int(os.environ.get('VSW_ONE_DW_FRAMES', '200'))
FRAME_NS = 6 * 1000.0 / 120.0
PORT_HEADERS = 31
PORTFC_BATCH = 8
# VSW_PORTFC_DATA_BATCH=1 holds the data credit to whole batches as well, so
# a port sends one PORTFC update per eight one-DW TLPs instead of one per TLP
DATA_BATCH = os.environ.get('VSW_PORTFC_DATA_BATCH', '0') == '1'
# the steady window leaves out the first and the last fifth of the run
RATE_SLACK = 1.01
BACKLOG_NS = 2 * FRAME_NS


def batched_credit(soc):
    """Return PORTFC header credit only in whole batches, each sent as soon
    as it is complete."""
    soc.window = (PORT_HEADERS, 496)

    def limit(port, cls):
        hdr, data = soc.received[(port, cls)]
        hdr -= hdr % PORTFC_BATCH
        if DATA_BATCH:
            data -= data % PORTFC_BATCH
        return (hdr + PORT_HEADERS) % 64, (data + 496) % 1024

    soc.limit = limit
    deliver = soc.link.on_tlp

    def returned(fields, dws):
        deliver(fields, dws)
        port = fields['port']
        for cls in (CLASS_P, CLASS_NP):
            if (port, cls) in soc.advertised and soc.advertised[(port, cls)] != limit(port, cls):
                soc._advertise(port, cls)

    soc.link.on_tlp = returned


def ports_with_bars(env, count):
    """One BAR below 4 GB on each of ``count`` ports, so every write has a
    3DW header."""
    by_port = {}
    for f, bar in placed_bars(env.enumeration):
        if bar.address + bar.size <= 1 << 32:
            by_port.setdefault(f.port, (f, bar))
    assert len(by_port) >= count, f'{len(by_port)} ports with a BAR below 4 GB'
    return [by_port[port] for port in sorted(by_port)[:count]]


def steady_rate(name, starts_ps, ends_ps):
    """Mean spacing of frames in and out over the steady window, and how much
    the time through the router grew across it."""
    count = len(starts_ps)
    first, last = count // 5, count - count // 5 - 1
    span = last - first
    figures = {
        'frames': count, 'window': [first, last],
        'in_ns': round((starts_ps[last] - starts_ps[first]) / 1000.0 / span, 2),
        'out_ns': round((ends_ps[last] - ends_ps[first]) / 1000.0 / span, 2),
        'backlog_growth_ns': round(((ends_ps[last] - starts_ps[last]) -
                                    (ends_ps[first] - starts_ps[first])) / 1000.0, 1),
        'through_ns': round((ends_ps[first] - starts_ps[first]) / 1000.0, 1),
    }
    return figures


def check_steady(name, figures):
    assert figures['out_ns'] <= FRAME_NS * RATE_SLACK, \
        f'{name}: frames left the SoC pins every {figures["out_ns"]} ns and arrived every ' \
        f'{figures["in_ns"]} ns: {figures}'
    assert figures['in_ns'] <= FRAME_NS * RATE_SLACK, \
        f'{name}: the host sent a frame only every {figures["in_ns"]} ns: {figures}'
    assert figures['backlog_growth_ns'] <= BACKLOG_NS, \
        f'{name}: the backlog grew by {figures["backlog_growth_ns"]} ns: {figures}'


async def one_dw_writes(dut, port_count):
    """3DW writes of one DW from the host back to back, to ``port_count``
    SoC ports in turn. They must leave the SoC pins as fast as they arrive."""
    env = await ready(dut, 6, scan=False)
    host, soc = env.host, env.soc
    batched_credit(soc)
    host_words = count_words(host.link)
    targets = ports_with_bars(env, port_count)
    await Timer(3, unit='us')

    frames = []
    for n in range(ONE_DW_FRAMES):
        f, bar = targets[n % port_count]
        env.host_send(Tlp.mwr(bar.address + 4 * (n % 256), [HOST_MARK | n], host.requester_id))
        frames.append(host.last_frame)
    await env.settle()
    env.board.finish()

    ends = {}
    for _, port, tlp, fields in soc.arrivals:
        if tlp.kind == 'MWr' and tlp.data and tlp.data[0] & 0xF0000000 == HOST_MARK:
            ends.setdefault(tlp.data[0] & 0xFFFF, []).append(fields['end_ps'])
    bad = [n for n in range(ONE_DW_FRAMES) if len(ends.get(n, [])) != 1]
    assert not bad, f'{len(bad)} writes not delivered once, first {bad[:4]}'
    starts = [frame.first_bit_ps for frame in frames]
    name = f'one-DW writes to {port_count} port(s) at {CORE_MHZ} MHz'
    figures = steady_rate(name, starts, [ends[n][0] for n in range(ONE_DW_FRAMES)])
    figures['input_lanes'] = lane_use(host_words, min(starts), max(starts), 4 * host.phy.bit_ps)
    figures.update({'core_mhz': CORE_MHZ, 'ports': port_count, 'soc_link': dict(soc.link.stats),
                    'sim_us': get_sim_time('ns') / 1000})
    dut._log.info("%s: %s", name, figures)
    record(f'one_dw_writes_{port_count}', figures)
    check_steady(name, figures)


async def one_dw_completions(dut, port_count):
    """SoC functions on ``port_count`` ports read one DW of host memory each
    in turn. The host holds the reads until all are there and then answers
    them back to back, and the completions must leave the SoC pins as fast
    as they arrive."""
    env = await ready(dut, 6, scan=False)
    host, soc = env.host, env.soc
    host.on_completion = host.on_arrival = host.on_answer = None
    soc.on_arrival = soc.on_answer = soc.on_completion = None
    host_words = count_words(host.link)
    by_port = {}
    for f in env.enumeration.functions:
        if f.port is not None:
            by_port.setdefault(f.port, f)
    assert len(by_port) >= port_count, f'{len(by_port)} ports with a function'
    sources = [by_port[port] for port in sorted(by_port)[:port_count]]

    # the host counts each read for credit and answers none of them yet
    held = []
    deliver = host.link.on_tlp

    def hold(fields, dws):
        tlp = Tlp.from_dwords(dws)
        if tlp.kind != 'MRd':
            deliver(fields, dws)
            return
        hdr, data = host.received[CLASS_NP]
        host.received[CLASS_NP] = [(hdr + 1) % 256, data]
        held.append(tlp)

    host.link.on_tlp = hold
    ends = {}
    arrive = soc.link.on_tlp

    def tap(fields, dws):
        tlp = Tlp.from_dwords(dws)
        if tlp.kind == 'CplD' and tlp.data and tlp.data[0] & 0xF0000000 == SOC_MARK:
            ends.setdefault(tlp.data[0] & 0xFFFF, []).append((fields['end_ps'], fields['port']))
        arrive(fields, dws)

    soc.link.on_tlp = tap
    await Timer(3, unit='us')

    owner = {}
    for n in range(ONE_DW_FRAMES):
        f = sources[n % port_count]
        rid = env.model.requester_id(f.port, f.fn)
        tag = n // port_count
        owner[(rid, tag)] = (n, f.port)
        soc.send(Tlp.mrd(DMA_BASE + 4 * n, 1, rid, tag), f.port)
    start = get_sim_time('ns')
    while len(held) < ONE_DW_FRAMES:
        await Timer(1, unit='us')
        assert get_sim_time('ns') - start < 400000, \
            f'{len(held)} of {ONE_DW_FRAMES} reads reached the host'
    await Timer(2, unit='us')

    frames, ports = [], []
    for read in held:
        n, port = owner[(read.req_id, read.tag)]
        cpl = Tlp.cpl(0x0000, read.req_id, read.tag, CPL_SC, 4, read.addr & 0x7F,
                      data=[SOC_MARK | n])
        frames.append((n, host.link.send_tlp(cpl.to_dwords())))
        ports.append(port)
    start = get_sim_time('ns')
    while len(ends) < ONE_DW_FRAMES:
        await Timer(2, unit='us')
        assert get_sim_time('ns') - start < 200000, \
            f'{len(ends)} of {ONE_DW_FRAMES} completions reached the SoC'
    await Timer(5, unit='us')

    wrong = [(n, ends.get(n)) for (n, _), port in zip(frames, ports)
             if [p for _, p in ends.get(n, [])] != [port]]
    assert not wrong, f'{len(wrong)} completions not delivered once to their port: {wrong[:4]}'
    starts = [frame.first_bit_ps for _, frame in frames]
    name = f'one-DW completions to {port_count} port(s) at {CORE_MHZ} MHz'
    figures = steady_rate(name, starts, [ends[n][0][0] for n, _ in frames])
    figures['input_lanes'] = lane_use(host_words, min(starts), max(starts), 4 * host.phy.bit_ps)
    figures.update({'core_mhz': CORE_MHZ, 'ports': port_count, 'soc_link': dict(soc.link.stats),
                    'sim_us': get_sim_time('ns') / 1000})
    dut._log.info("%s: %s", name, figures)
    record(f'one_dw_completions_{port_count}', figures)
    check_steady(name, figures)


@cocotb.test()
async def one_dw_writes_two_ports(dut):
    await one_dw_writes(dut, 2)


@cocotb.test()
async def one_dw_writes_one_port(dut):
    await one_dw_writes(dut, 1)


@cocotb.test()
async def one_dw_completions_two_ports(dut):
    await one_dw_completions(dut, 2)


@cocotb.test()
async def one_dw_completions_one_port(dut):
    await one_dw_completions(dut, 1)
