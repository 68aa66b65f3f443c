"""Far-end data-link layer: framing, CRC, sequence numbers, ACK/NAK,
go-back-N replay, nullify, class credits and the side-channel receiver."""

import collections
import os

import cocotb
from cocotb.triggers import Timer
from cocotb.utils import get_sim_time

from .frames import (CLASS_CPL, CLASS_NP, CLASS_P, DL_ACK, DL_FC, DL_NAK,
                     DL_SIDE_ACK, DL_SIDE_NAK, FT_DLLP, FT_REGREQ, FT_TLP, dllp, fc_body,
                     frame_header, link_crc, split_header, tlp_class, tlp_data_credits,
                     tlp_dws)

DEBUG = bool(int(os.environ.get('LINK_DEBUG', '0')))


class OutFrame:
    def __init__(self, kind, header_fields, body, cls=None):
        self.kind = kind
        self.fields = header_fields
        self.body = body
        self.cls = cls
        self.seq = None
        self.words = None
        self.nullify_once = False
        self.error_at = None
        self.error_mask = 0
        self.truncate_at = None
        self.sent_ns = None
        self.first_sent_ns = None
        self.tag = None

    def build(self, seq):
        self.seq = seq
        ftype = FT_TLP if self.kind == 'tlp' else FT_REGREQ
        header = frame_header(ftype, seq, **self.fields)
        words = [header] + list(self.body)
        self.words = words + [link_crc(words)]


class LinkLayer:
    """One far end's data-link layer above a ``FarPhy``.

    Upper layers queue TLPs with ``send_tlp`` and register requests with
    ``send_regreq``, and receive TLPs through ``on_tlp(fields, dws)`` and
    side-channel frames through ``on_side(ftype, body)``."""

    def __init__(self, phy, name, log, soc=False):
        self.phy = phy
        self.name = name
        self.log = log
        self.soc = soc
        phy.source = self._source
        phy.sink = self._rx_word
        phy.side_sink = self._rx_side if soc else None
        phy.on_up = self._link_up
        phy.on_down = self._link_down
        self.on_tlp = None
        self.on_side = None
        self.on_restart = None
        self.up = False
        self.sessions = 0
        self.restarts = 0

        # transmit state, kept through a resume
        self.pending = collections.deque()
        self.unacked = collections.deque()
        self.resend = collections.deque()
        self.short = collections.deque()
        self.next_seq = 0
        self.acked_seq = 0xFF
        self.gap_words = 0
        self.nak_due = False
        self.ack_due = False
        self.frames_since_ack = 0
        self.last_ack_ns = 0
        # ACKs held back leave the router's frames unacknowledged
        self.hold_acks = False
        self.acked_out = 0xFF
        self.last_frame = None
        self.stall_until_ns = 0
        self.corrupt_until_ns = 0
        self.limit = {CLASS_P: None, CLASS_NP: None, CLASS_CPL: None}
        self.consumed = {c: [0, 0] for c in (CLASS_P, CLASS_NP, CLASS_CPL)}
        self.ignore_credits = False
        # with passing on, a posted request or completion may go ahead of
        # non-posted requests that wait for credit, as PCIe ordering allows
        self.passing = False
        # with registers_pass on, a register request may go ahead of TLPs
        # that wait for credit, as a SoC that keeps them in a queue of their
        # own would send it
        self.registers_pass = False
        # every FC update received: (ns, class, header limit, data limit)
        self.fc_log = []
        self.replay_timeout_ns = 20000
        self.last_progress_ns = 0

        # receive state
        self.next_rcv = 0
        self.nak_scheduled = False
        self.rx_state = 'hunt'
        self.rx_words = []
        self.rx_remaining = 0
        self.rx_kind = None
        self.corrupt_next_rx = 0
        self.corrupt_next_side = 0

        # side channel receive
        self.side_next = 0
        self.side_state = 'hunt'
        self.side_zero_run = 0
        self.side_bytes = []
        self.side_words = []
        self.side_need = 0
        self.side_nak_scheduled = False
        self.side_ack_due = False

        self.stats = collections.Counter()
        cocotb.start_soon(self._timers())

    # ------------------------------------------------------------------
    # upper-layer interface

    def send_tlp(self, dws, port=0, trk_idx=0, trk_gen=0):
        frame = OutFrame('tlp', {'port': port, 'trk_idx': trk_idx, 'trk_gen': trk_gen},
                         dws, tlp_class(dws[0]))
        self.pending.append(frame)
        self.last_frame = frame
        self.phy.kick()
        return frame

    def send_regreq(self, write, tag, addr, data):
        body = [((1 if write else 0) << 31) | ((tag & 0x7F) << 24) | (addr & 0xFFFFF),
                data & 0xFFFFFFFF]
        frame = OutFrame('rr', {}, body)
        frame.tag = tag
        self.pending.append(frame)
        self.last_frame = frame
        self.phy.kick()
        return frame

    def send_short(self, subtype, body):
        self.short.append(dllp(subtype, body))
        self.phy.kick()

    def stall(self, ns):
        self.stall_until_ns = get_sim_time('ns') + ns

    def credits_ok(self, frame):
        if frame.kind != 'tlp' or self.ignore_credits:
            return True
        limit = self.limit[frame.cls]
        if limit is None:
            return False
        hdr, data = self.consumed[frame.cls]
        need = tlp_data_credits(frame.body[0])
        if (limit[0] - hdr - 1) % 256 >= 128:
            return False
        if need and (limit[1] - data - need) % 4096 >= 2048:
            return False
        return True

    def outstanding(self):
        return len(self.unacked)

    # ------------------------------------------------------------------
    # transmit scheduling, called by the PHY at every frame boundary

    def _source(self):
        if not self.up:
            return None
        now = get_sim_time('ns')
        if self.gap_words:
            self.gap_words -= 1
            return [0]
        if self.nak_due:
            self.nak_due = False
            self.ack_due = False
            self.frames_since_ack = 0
            self.stats['nak_sent'] += 1
            self.acked_out = (self.next_rcv - 1) & 0xFF
            return dllp(DL_NAK, self.acked_out)
        if self.ack_due and not self.hold_acks and (self.frames_since_ack >= 4 or now - self.last_ack_ns > 200 or
                             not (self.resend or self.pending)):
            self.ack_due = False
            self.frames_since_ack = 0
            self.last_ack_ns = now
            self.stats['ack_sent'] += 1
            self.acked_out = (self.next_rcv - 1) & 0xFF
            return dllp(DL_ACK, self.acked_out)
        if self.side_ack_due:
            self.side_ack_due = False
            return dllp(DL_SIDE_ACK, (self.side_next - 1) & 0xFF)
        if self.short:
            return self.short.popleft()
        if now < self.stall_until_ns:
            return None
        if self.resend:
            frame = self.resend.popleft()
            frame.sent_ns = now
            self.stats['replayed'] += 1
            words = list(frame.words)
            if now < self.corrupt_until_ns:
                words[1] = (words[1], 0x00010000)
                self.stats['errors_sent'] += 1
                self.gap_words = max(self.gap_words, 2)
            return words
        index = self._next_ready() if len(self.unacked) < 100 else None
        if index is not None:
            frame = self.pending[index]
            del self.pending[index]
            frame.build(self.next_seq)
            words = list(frame.words)
            if frame.truncate_at is not None:
                # a short frame: part of the TLP, then idles; the frame itself
                # is sent again in full from the replay buffer
                frame.truncate_at, cut = None, frame.truncate_at
                self.stats['short_sent'] += 1
                self.pending.insert(index, frame)
                return words[:cut] + [0, 0]
            if frame.nullify_once:
                frame.nullify_once = False
                words[-1] ^= 0xFFFFFFFF
                self.stats['nullified_sent'] += 1
                self.pending.insert(index, frame)
                return words + [0]
            self.next_seq = (self.next_seq + 1) & 0xFF
            if frame.kind == 'tlp':
                hdr, data = self.consumed[frame.cls]
                self.consumed[frame.cls] = [(hdr + 1) % 256,
                                            (data + tlp_data_credits(frame.body[0])) % 4096]
            frame.sent_ns = now
            frame.first_sent_ns = now
            # the first word goes out at the next bit 0, two bits from now
            frame.first_bit_ps = get_sim_time('ps') + 2 * self.phy.bit_ps
            self.unacked.append(frame)
            if not self.last_progress_ns:
                self.last_progress_ns = now
            self.stats['frames_sent'] += 1
            if DEBUG:
                self.log.info("%s: send seq %d (%d words) hdr %08x", self.name, frame.seq, len(words), words[0])
            if now < self.corrupt_until_ns and frame.error_at is None:
                # idle words after each bad frame end the router's hunt, so
                # the next frame is judged on its own
                frame.error_at, frame.error_mask = 1, 0x00010000
                self.gap_words = max(self.gap_words, 2)
            if frame.error_at is not None:
                index, mask = frame.error_at, frame.error_mask
                frame.error_at = None
                words[index] = (words[index], mask)
                self.stats['errors_sent'] += 1
            return words
        return None

    def _next_ready(self):
        """Index of the waiting frame to send next, or None."""
        held = False
        for index, frame in enumerate(self.pending):
            if held:
                if frame.kind == 'rr':
                    return index
                continue
            if self.credits_ok(frame):
                return index
            if self.passing and frame.cls == CLASS_NP:
                continue
            if not self.registers_pass:
                return None
            held = True
        return None

    # ------------------------------------------------------------------
    # link up and down

    def _link_up(self, resume):
        self.up = True
        self.sessions += 1
        self.gap_words = 2
        self.rx_state = 'hunt'
        self.side_state = 'hunt'
        self.side_zero_run = 0
        self.nak_scheduled = False
        self.side_nak_scheduled = False
        if resume:
            self.resend.clear()
            self.resend.extend(self.unacked)
        else:
            self.restarts += 1
            # a clean restart: sequence numbers, replay buffer and credits start over
            self.next_seq = 0
            self.acked_seq = 0xFF
            self.next_rcv = 0
            self.acked_out = 0xFF
            self.side_next = 0
            self.unacked.clear()
            self.resend.clear()
            self.limit = {CLASS_P: None, CLASS_NP: None, CLASS_CPL: None}
            self.consumed = {c: [0, 0] for c in (CLASS_P, CLASS_NP, CLASS_CPL)}
            if self.on_restart is not None:
                self.on_restart()
        self.last_progress_ns = get_sim_time('ns')
        # from here on a retraining resumes, as the router's own state is kept too
        self.phy.kept = True
        self.phy.kick()

    def _link_down(self, reason):
        self.up = False
        self.stats['link_down'] += 1

    # ------------------------------------------------------------------
    # replay timer

    async def _timers(self):
        while True:
            await Timer(2, unit='us')
            now = get_sim_time('ns')
            if self.up and self.unacked and not self.resend and \
                    now - self.last_progress_ns > self.replay_timeout_ns:
                self.stats['replay_timeouts'] += 1
                self._replay_all()
                self.last_progress_ns = now
            if self.up and (self.ack_due or self.side_ack_due):
                self.phy.kick()

    def _replay_all(self):
        self.resend.clear()
        self.resend.extend(self.unacked)
        self.gap_words = max(self.gap_words, 1)
        self.phy.kick()

    def _acknowledge(self, seq, nak):
        if DEBUG:
            self.log.info("%s: %s %d", self.name, 'NAK' if nak else 'ACK', seq)
        span = (seq - self.acked_seq) & 0xFF
        if span <= len(self.unacked):
            for _ in range(span):
                frame = self.unacked.popleft()
                if frame in self.resend:
                    self.resend.remove(frame)
            self.acked_seq = seq
            if span:
                self.last_progress_ns = get_sim_time('ns')
        else:
            self.stats['ack_out_of_range'] += 1
            self.log.warning("%s: ACK %d outside %d..%d", self.name, seq, self.acked_seq,
                             (self.acked_seq + len(self.unacked)) & 0xFF)
        if nak:
            self.stats['nak_received'] += 1
            self._replay_all()
        elif span:
            self.phy.kick()

    # ------------------------------------------------------------------
    # main-lane receiver

    def _rx_word(self, word, idles):
        for _ in range(idles):
            if self.rx_state in ('hunt', 'head'):
                self.rx_state = 'head'
                break
            self._rx_one(0)
        self._rx_one(word)

    def _rx_one(self, word):
        if self.corrupt_next_rx and self.rx_state == 'body':
            word ^= self.corrupt_next_rx
            self.corrupt_next_rx = 0
            self.stats['rx_corrupted'] += 1
        state = self.rx_state
        if state == 'hunt':
            if word == 0:
                self.rx_state = 'head'
            return
        if state == 'head':
            if word == 0:
                return
            ftype = word >> 29
            self.rx_words = [word]
            if ftype == FT_TLP:
                self.rx_kind = 'tlp'
                self.rx_state = 'dw0'
            elif ftype == FT_DLLP:
                self.rx_kind = 'dllp'
                self.rx_state = 'crc'
            else:
                self.stats['framing_error'] += 1
                self.rx_state = 'hunt'
                self.phy.retrain('frame type %d' % ftype)
            return
        if state == 'dw0':
            self.rx_words.append(word)
            count = tlp_dws(word)
            if word >> 31 or count - ((word >> 15) & 1) > 4 + 64:
                self.stats['framing_error'] += 1
                self._schedule_nak()
                self.rx_state = 'hunt'
                return
            self.rx_remaining = count - 1
            self.rx_state = 'body' if self.rx_remaining else 'crc'
            return
        if state == 'body':
            self.rx_words.append(word)
            self.rx_remaining -= 1
            if not self.rx_remaining:
                self.rx_state = 'crc'
            return
        # CRC word
        self.rx_state = 'head'
        words = self.rx_words
        good = link_crc(words)
        if word == good:
            if self.rx_kind == 'dllp':
                self._rx_dllp(words[0])
            else:
                self._rx_tlp(words)
        elif word == good ^ 0xFFFFFFFF:
            self.stats['rx_nullified'] += 1
        else:
            self.stats['crc_error'] += 1
            self.rx_state = 'hunt'
            if self.rx_kind != 'dllp':
                self._schedule_nak()

    def _schedule_nak(self):
        if not self.nak_scheduled:
            self.nak_scheduled = True
            self.nak_due = True
            self.phy.kick()

    def _rx_tlp(self, words):
        fields = split_header(words[0])
        seq = fields['seq']
        if seq == self.next_rcv:
            self.next_rcv = (self.next_rcv + 1) & 0xFF
            self.nak_scheduled = False
            self.ack_due = True
            self.frames_since_ack += 1
            self.stats['tlp_received'] += 1
            fields['end_ps'] = self.phy.word_end_ps
            if self.on_tlp is not None:
                self.on_tlp(fields, words[1:])
        elif ((self.next_rcv - seq - 1) & 0xFF) < 128:
            self.stats['duplicate'] += 1
            self.ack_due = True
        else:
            self.stats['out_of_sequence'] += 1
            self._schedule_nak()
        self.phy.kick()

    def _rx_dllp(self, word):
        subtype = (word >> 26) & 7
        body = word & 0x3FFFFFF
        if subtype in (DL_ACK, DL_NAK):
            self._acknowledge(body & 0xFF, subtype == DL_NAK)
        elif subtype == DL_FC:
            cls = (body >> 24) & 3
            if cls in self.limit:
                self.limit[cls] = ((body >> 16) & 0xFF, body & 0xFFF)
                self.fc_log.append((get_sim_time('ns'), cls) + self.limit[cls])
                self.stats['fc_received'] += 1
                self.phy.kick()
        else:
            self.stats['unexpected_dllp'] += 1

    # ------------------------------------------------------------------
    # side-channel receiver, one byte per word

    def _rx_side(self, byte, idles):
        if self.corrupt_next_side and byte and self.side_state == 'frame':
            byte ^= self.corrupt_next_side
            self.corrupt_next_side = 0
            self.stats['side_corrupted'] += 1
        if DEBUG and byte:
            self.log.info("%s: side %02x after %d idles (%s)", self.name, byte, idles, self.side_state)
        if idles:
            if self.side_state in ('hunt', 'head'):
                self.side_zero_run += 4 * idles
                if self.side_state == 'hunt' and self.side_zero_run >= 4:
                    self.side_state = 'head'
            else:
                for _ in range(idles):
                    self._side_byte(0)
                    if self.side_state in ('hunt', 'head'):
                        break
        self._side_byte(byte)

    def _side_byte(self, byte):
        state = self.side_state
        if state == 'hunt':
            self.side_zero_run = self.side_zero_run + 1 if byte == 0 else 0
            if self.side_zero_run >= 4:
                self.side_state = 'head'
            return
        if state == 'head':
            if byte == 0:
                return
            self.side_state = 'frame'
            self.side_bytes = []
            self.side_words = []
            self.side_need = None
        self.side_bytes.append(byte)
        if len(self.side_bytes) < 4:
            return
        b = self.side_bytes
        word = (b[0] << 24) | (b[1] << 16) | (b[2] << 8) | b[3]
        self.side_bytes = []
        self.side_words.append(word)
        if self.side_need is None:
            self.side_need = (word & 0x7FF) + 2
            if word >> 29 == 0 or self.side_need > 2 + 512:
                self._side_fail()
            return
        if len(self.side_words) < self.side_need:
            return
        words = self.side_words
        self.side_state = 'head'
        self.side_zero_run = 0
        if words[-1] != link_crc(words[:-1]):
            self._side_fail()
            return
        seq = (words[0] >> 21) & 0xFF
        if seq == self.side_next:
            self.side_next = (self.side_next + 1) & 0xFF
            self.side_nak_scheduled = False
            self.side_ack_due = True
            self.stats['side_frames'] += 1
            if self.on_side is not None:
                self.on_side(words[0] >> 29, words[1:-1])
        else:
            self.stats['side_out_of_sequence'] += 1
            self.side_ack_due = True
            if ((self.side_next - seq - 1) & 0xFF) >= 128:
                self._side_nak()
        self.phy.kick()

    def _side_fail(self):
        self.stats['side_crc_error'] += 1
        self.side_state = 'hunt'
        self.side_zero_run = 0
        self._side_nak()

    def _side_nak(self):
        if not self.side_nak_scheduled:
            self.side_nak_scheduled = True
            self.send_short(DL_SIDE_NAK, (self.side_next - 1) & 0xFF)


def advertise(link, cls, hdr, data):
    """Send one class credit limit."""
    link.send_short(DL_FC, fc_body(cls, hdr, data))
