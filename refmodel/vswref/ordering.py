"""Per-port ordering checker for one direction of traffic."""

from __future__ import annotations

from collections import defaultdict


class OrderingError(AssertionError):
    pass


class OrderingChecker:
    """Sent TLPs are matched to received ones by their wire image, so the
    caller sends the TLP as it will arrive (after any Type 0 conversion).
    Identical TLPs on one port are matched oldest first, which cannot hide a
    reordering because they cannot be told apart."""

    def __init__(self, name: str = ''):
        self.name = name
        self.pending = defaultdict(dict)        # port -> seq -> (key, cls, tlp)
        self.by_key = defaultdict(list)         # (port, key) -> [seq, ...]
        self.received = defaultdict(set)        # port -> {key, ...}
        self.seqs = set()
        self.last_seq = {}
        self.count_sent = 0
        self.count_received = 0

    def _fail(self, text: str):
        raise OrderingError(f'{self.name}: {text}' if self.name else text)

    @staticmethod
    def key(tlp) -> tuple:
        words = tlp.header_dwords()
        if tlp.data:
            words = words + list(tlp.data)
        return tuple(words)

    def on_send(self, port: int, tlp, seq: int) -> None:
        if seq in self.seqs:
            self._fail(f'sequence number {seq} used twice')
        last = self.last_seq.get(port)
        if last is not None and seq < last:
            self._fail(f'port {port}: seq {seq} sent after {last}')
        self.last_seq[port] = seq
        self.seqs.add(seq)
        key = self.key(tlp)
        self.pending[port][seq] = (key, tlp.cls, tlp)
        self.by_key[(port, key)].append(seq)
        self.count_sent += 1

    def on_receive(self, port: int, tlp) -> int:
        """Returns the seq of the matched send."""
        key = self.key(tlp)
        queue = self.by_key.get((port, key))
        if not queue:
            if key in self.received[port]:
                self._fail(f'port {port}: duplicated {tlp.kind} {tlp}')
            self._fail(f'port {port}: unexpected {tlp.kind} {tlp}')
        seq = queue.pop(0)
        if not queue:
            del self.by_key[(port, key)]
        _, cls, _ = self.pending[port].pop(seq)

        # No class may pass an earlier posted TLP of its port
        earlier = [s for s, (_, c, _) in self.pending[port].items() if c == 'P' and s < seq]
        if earlier:
            self._fail(f'port {port}: {cls} seq {seq} passed posted seq {min(earlier)}')

        # Completions of one request stay in order
        if cls == 'Cpl':
            ident = (tlp.req_id, tlp.tag)
            for s, (_, c, other) in self.pending[port].items():
                if c == 'Cpl' and s < seq and (other.req_id, other.tag) == ident:
                    self._fail(f'port {port}: completion seq {seq} passed seq {s} of the same request')

        self.received[port].add(key)
        self.count_received += 1
        return seq

    def outstanding(self) -> dict:
        return {port: sorted(seqs) for port, seqs in self.pending.items() if seqs}

    def finish(self) -> None:
        lost = self.outstanding()
        if lost:
            port = min(lost)
            seq = lost[port][0]
            _, cls, tlp = self.pending[port][seq]
            self._fail(f'{sum(map(len, lost.values()))} TLPs never arrived, '
                       f'first on port {port} seq {seq} ({cls} {tlp})')
