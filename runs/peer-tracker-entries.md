# Peer-to-peer tracker entries: flood, timeout UR and flush, before and after the mend

The top-level cases of `tests/top/peer_tracker_tests.py` and `peer_read_entry`
(`np_wait_tests.py`) on the two-port hierarchy of the testbench chapter, with
`VSW_LONG=1` so that each runs at 90 and 75 MHz. Before the mend they ran on
the RTL of 5885dbc, after it on 7d60fa5 (flood, flush, `peer_read_entry`, the
NP wait cases) and on 602ed94, which adds the relay on the peer UR valid
(timeout).

## Cause

The tracker freed an entry only on a `sent` release report from the host TX
arbiter, and sent every UR to that arbiter. A peer-to-peer read's completion
leaves through the downstream queue, which makes no release report, so its
entry stayed LAST for good, and its timeout or flush UR went to the host,
which never made the request.

## Fix

The allocation port marks a grant to the upstream side as peer to peer, with
the request's source port, and the tracker keeps both in the entry's static
word (41 bits, was 31). The last completion of a peer entry frees it at the
match. Its timeout UR leaves the UR buffer on a second output (`pu_*`), which
the upstream engine sends through its peer output to the requester's port
with class Cpl, in a cycle that it claims like the park does. A flush moves a
peer entry to QUAR without a UR, and the release-all sweep frees it when the
link is back.

## Results

| Case | 5885dbc, 90 / 75 MHz | After the mend, 90 / 75 MHz |
|---|---|---|
| `peer_read_entry`, OUTSTANDING after 4 peer reads | 4 / 4 (strict xfail) | 0 / 0 (passed, 7d60fa5 in its own build) |
| `peer_read_flood`, 600 reads forwarded and completed | 508 / 508, OUTSTANDING 512, host read not forwarded | 600 / 600 in 90.8 / 98.6 us, OUTSTANDING 0, host read completed |
| `peer_read_timeout`, UR for 0x0300 tag 0x66 | at the host after 49.1 / 68.9 us, none at port 0 | at port 0 after 49.2 / 69.1 us (completer 0xBEEF, byte count 4, lower address 0x40), none at the host |
| `peer_read_flush`, completions for the flushed read | a UR at the host 4.8 / 3.0 us after the declaration | none at the host or the SoC; OUTSTANDING and QUARANTINED 0 after the restart, host read completed |

The tracker unit test `peer_entries_end_at_the_soc` checks the same three
endings at the tracker's ports. The route unit bench ties the peer UR input
low, so the engine's claim of its peer output is exercised only at the top
level. `np_wait_down` and `np_wait_up` passed at 90 MHz on the mended tree
before the relay. Out of context at speed 8 and 7 (seed 1, aims 120 and 100
MHz), before the configuration request change was merged: `vsw_tracker`
125.16 / 105.93 MHz and `vsw_route` 124.01 / 105.64 MHz.
