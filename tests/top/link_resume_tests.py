"""Framing loss on one link in mid-traffic: what the far end sees first after
the resume, and the link counters across the retrain."""

import os

import cocotb
from cocotb.triggers import Timer
from cocotb.utils import get_sim_time

from linkmodel.env import HOSTLINK, SOCLINK
from linkmodel.frames import FT_DLLP, FT_TLP, split_header
from linkmodel.traffic import placed_bars
from linkloss_count_tests import quiet
from register_tests import Registers
from top_tests import ready, record
from vswref.tlp import Tlp

CORE_MHZ = int(os.environ.get('CORE_MHZ', '90'))
# link block registers from RETRAIN_CLOCK to FRAMING_LOST
LINK_REGS = ['retrain_clock', 'retrain_framing', 'retrain_training', 'crc_errors',
             'naks_received', 'replays', 'framing_lost']
# counter block index of each link's CRC error, NAK, replay and framing-lost counters
LINK_COUNTERS = {'host': 24, 'soc': 28}
BAD_FRAMES = 8
UNACKED = 3
SCRATCH = 0x00014
DMA_BASE = 0x1000_0000


class Sides:
    """The partner whose frames go bad and a way to make traffic in each
    direction of its link."""

    def __init__(self, env, link):
        self.env = env
        self.link = link
        self.partner = env.host if link == 'host' else env.soc
        functions = [f for f in env.enumeration.functions if f.port is not None]
        self.function = functions[0]
        self.requester = env.model.requester_id(self.function.port, self.function.fn)
        self.bar = placed_bars(env.enumeration)[0]
        self.count = 0
        self.records = []

    def toward_partner(self):
        """A write that the router sends to the partner."""
        self.count += 1
        if self.link == 'host':
            tlp = Tlp.mwr(DMA_BASE + 4 * self.count, [0xA0000000 | self.count], self.requester)
            self.env.soc.send(tlp, self.function.port)
        else:
            f, bar = self.bar
            tlp = Tlp.mwr(bar.address + 4 * (self.count % 64), [0xB0000000 | self.count],
                          self.env.host.requester_id)
            self.env.host.send(tlp)

    async def from_partner(self):
        """A frame from the partner to the router: a TLP on the host link, a
        register write on the SoC link. Returns its frame."""
        self.count += 1
        if self.link == 'host':
            f, bar = self.bar
            self.env.host.send(Tlp.mwr(bar.address + 4 * (self.count % 64),
                                       [0xC0000000 | self.count], self.env.host.requester_id))
        else:
            self.records.append(await self.env.soc._issue(True, SCRATCH, self.count))
        return self.partner.link.last_frame


async def lose_framing(sides, log):
    """Bad-CRC frames from the partner, one at a time with its replay in
    between, until the router retrains. Returns how many went out bad."""
    link = sides.partner.link
    sessions = link.sessions
    sent = 0
    while link.up and sent < 2 * BAD_FRAMES:
        frame = await sides.from_partner()
        frame.error_at, frame.error_mask = 1, 0x00010000
        start = get_sim_time('ns')
        while frame.error_at is not None:
            await Timer(50, unit='ns')
            assert get_sim_time('ns') - start < 20000, 'a bad frame was never sent'
        sent += 1
        # the eighth should end the session, so the router gets longer to act
        wait_ns = 10000 if sent >= BAD_FRAMES else 800
        start = get_sim_time('ns')
        while link.up and get_sim_time('ns') - start < wait_ns:
            await Timer(100, unit='ns')
    log.info("%s link: %d bad frames sent, router retraining: %s", sides.link, sent, not link.up)
    assert not link.up, f'{sent} bad frames and the router did not retrain the {sides.link} link'
    start = get_sim_time('ns')
    while link.sessions == sessions:
        await Timer(5, unit='us')
        assert get_sim_time('ns') - start < 600000, f'{sides.link} link did not come back'
    return sent


def record_after_loss(partner):
    """Main-lane words that the far end receives once its link goes down,
    idle words included."""
    words = []
    state = {'armed': False, 'expected': None}
    sink, on_down = partner.phy.sink, partner.phy.on_down

    def down(reason):
        state['armed'] = True
        # the router's oldest unacknowledged frame, as the far end left it
        state['expected'] = (partner.link.acked_out + 1) & 0xFF
        on_down(reason)

    def tap(word, idles):
        if state['armed'] and len(words) < 400:
            words.extend([0] * idles + [word])
        sink(word, idles)

    partner.phy.sink, partner.phy.on_down = tap, down
    return words, state


def first_frames(words, count=4):
    """Idle words ahead of the first frame, and the first frames as
    (type, sequence number)."""
    leading = 0
    while leading < len(words) and words[leading] == 0:
        leading += 1
    frames = []
    at = leading
    while at < len(words) and len(frames) < count:
        word = words[at]
        if word == 0:
            at += 1
            continue
        fields = split_header(word)
        frames.append(('tlp' if fields['type'] == FT_TLP else
                       'dllp' if fields['type'] == FT_DLLP else fields['type'], fields['seq']))
        if fields['type'] != FT_TLP or at + 1 >= len(words):
            at += 2
            continue
        # frame header, the TLP and the CRC
        dw0 = words[at + 1]
        length = (dw0 & 0x3FF) or 1024
        header = 4 if dw0 & 0x20000000 else 3
        at += 2 + header + (length if dw0 & 0x40000000 else 0)
    return leading, frames


async def replay_first_after_resume(dut, link):
    """Frames from the router sit unacknowledged at the far end and a new TLP
    waits in the router's TX FIFO when 8 bad-CRC frames from the far end make
    the router lose framing. Both ends keep their state, so the link resumes.
    The far end must then see an idle word and the replay from the oldest
    unacknowledged frame, with no new frame ahead of it."""
    env = await ready(dut, 6, scan=False)
    quiet(env)
    sides = Sides(env, link)
    partner = sides.partner
    words, state = record_after_loss(partner)
    await Timer(3, unit='us')

    # frames toward the partner, left unacknowledged
    partner.link.hold_acks = True
    first = partner.link.next_rcv
    for _ in range(UNACKED):
        sides.toward_partner()
        await Timer(200, unit='ns')
    await Timer(2, unit='us')
    unacked = (partner.link.next_rcv - first) & 0xFF
    assert unacked == UNACKED, f'{unacked} of {UNACKED} frames reached the far end'

    restarts = partner.link.restarts
    retrain = cocotb.start_soon(lose_framing(sides, dut._log))
    while partner.link.up:
        await Timer(100, unit='ns')
    # a new TLP for the partner while the link trains
    await Timer(10, unit='us')
    sides.toward_partner()
    bad = await retrain
    assert partner.link.restarts == restarts, f'{link} link restarted instead of resuming'
    await Timer(3, unit='us')
    partner.link.hold_acks = False
    await Timer(10, unit='us')

    leading, frames = first_frames(words, 12)
    tlps = [seq for kind, seq in frames if kind == 'tlp']
    expected = state['expected']
    figures = {'link': link, 'bad_frames': bad, 'unacked': unacked,
               'oldest_unacked': expected, 'idle_words_first': leading,
               'first_frames': frames, 'first_words': [f'{w:08x}' for w in words[:12]],
               'partner': dict(partner.link.stats)}
    dut._log.info("first frames after the resume of the %s link at %d MHz: %s", link, CORE_MHZ,
                  figures)
    record(f'replay_first_{link}', figures)
    assert leading >= 1, f'{link} link: no idle word ahead of the first frame after the resume, ' \
        f'words {figures["first_words"]}'
    assert tlps and tlps[0] == expected, \
        f'{link} link: first TLP frame after the resume has sequence {tlps[:1]}, expected the ' \
        f'replay from {expected}; first frames {frames}'
    # the replay carries every unacknowledged frame and then the new one
    assert tlps[:UNACKED + 1] == [(expected + n) & 0xFF for n in range(UNACKED + 1)], \
        f'{link} link: frames after the resume {frames}, expected {expected} onwards'
    for item in sides.records:
        await env.soc._wait(item)


@cocotb.test()
async def replay_first_host(dut):
    await replay_first_after_resume(dut, 'host')


@cocotb.test()
async def replay_first_soc(dut):
    await replay_first_after_resume(dut, 'soc')


async def link_registers(regs, base):
    values = await regs.read_many([base + 0x004 + 4 * n for n in range(len(LINK_REGS))])
    values = [value & 0xFFFF if n < 3 else value for n, value in enumerate(values)]
    return dict(zip(LINK_REGS, values))


async def snapshot(regs):
    counters = await regs.counters()
    state = {}
    for link, base in (('host', HOSTLINK), ('soc', SOCLINK)):
        state[link] = await link_registers(regs, base)
        first = LINK_COUNTERS[link]
        state[link]['counters'] = counters[first:first + 4]
    return state


@cocotb.test()
async def framing_loss_counts(dut):
    """8 bad-CRC frames on one link (TLPs on the host link, register requests
    on the SoC link) make the router lose framing once and retrain once. Each
    link counter that counts once per event must count that loss and each bad
    frame exactly once across the retrain, and the other link must count
    nothing. The resume starts one replay. The host link fails a second time
    last, with one loss and one replay already counted."""
    env = await ready(dut, 6, scan=False)
    quiet(env)
    regs = Registers(env.soc, dut._log)
    problems = []
    figures = {}
    for step, link in enumerate(('host', 'soc', 'host')):
        sides = Sides(env, link)
        partner = sides.partner
        other = 'soc' if link == 'host' else 'host'
        before = await snapshot(regs)
        naks = partner.link.stats['nak_sent']
        bad = await lose_framing(sides, dut._log)
        await Timer(10, unit='us')
        for item in sides.records:
            await env.soc._wait(item)
        after = await snapshot(regs)
        delta = {name: {key: ([a - b for a, b in zip(after[name][key], before[name][key])]
                              if key == 'counters' else after[name][key] - before[name][key])
                        for key in after[name]} for name in after}
        figures[step] = {'link': link, 'bad_frames': bad, 'before': before, 'deltas': delta}
        dut._log.info("framing loss %d, on the %s link at %d MHz: %s", step + 1, link, CORE_MHZ,
                      figures[step])

        # the resume starts one replay, and each NAK from the far end another
        naks = partner.link.stats['nak_sent'] - naks
        want = {'retrain_clock': 0, 'retrain_framing': 1, 'retrain_training': 0,
                'crc_errors': bad, 'naks_received': naks, 'replays': 1 + naks, 'framing_lost': 1}
        for key, value in want.items():
            if delta[link][key] != value:
                problems.append(f'loss {step + 1}: {link} link {key.upper()} moved by '
                                f'{delta[link][key]}, expected {value}')
        counted = [want[key] for key in ('crc_errors', 'naks_received', 'replays', 'framing_lost')]
        if delta[link]['counters'] != counted:
            problems.append(f'loss {step + 1}: {link} link counters {LINK_COUNTERS[link]} to '
                            f'{LINK_COUNTERS[link] + 3} moved by {delta[link]["counters"]}, '
                            f'expected {counted}')
        moved = {key: value for key, value in delta[other].items() if value not in (0, [0] * 4)}
        if moved:
            problems.append(f'loss {step + 1}: {other} link counted during the {link} link '
                            f'loss: {moved}')

    record('framing_loss_counts', figures)
    assert not problems, f'{len(problems)} problems: ' + '; '.join(problems)
