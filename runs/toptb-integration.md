# Top-level testbench on vsw_top

Run: `python3 -m pytest -q tests/top/test_top.py` (Verilator 5.046 with
`--timing`, cocotb 2.1, CORE_MHZ 90), and the same tests on a copy of the
design whose ordering queues were replaced by plain FIFOs (no credits, no
ordering) while the queue unit was not yet in the tree. That copy lives only
under `build/toptb` and is not committed.

## Simulation speed

| Phase | Simulated | Wall time |
|---|---|---|
| Training, both links (lanes toggling) | 50 us | 33 to 44 s |
| Traffic and register access (mostly idle lanes) | 50 us | 10 to 14 s |
| Verilator build, two make jobs | | about 2 min |

Training dominates a short run: 135 us of simulated time, because the router
sweeps 128 taps and holds its pattern for another sweep, and the far end holds
its own pattern for 16,000 words. With another six jobs on the machine one 50 us
step of training once took 550 s.

## Route-map compile cost

The first runs wrote the table with one commit per function and had the host
enumerate through the router. Firmware stalled at about 0.5 register requests
per microsecond, because every lone commit waits for the route-map compile of
the one before it, and a compile takes about 14,650 core cycles (163 us at
90 MHz) even for six DPs. We moved firmware to checked batches of up to 16
commits, which need one compile per batch. Enumeration through the router
makes about seven routing writes per bridge, each waiting for its compile, so
it went to the long run, and the smoke test takes the enumeration result from
the model and has firmware write it (see the testbench chapter).

| Build of a 6-DP table | Commits | Compiles | Table live after link-up |
|---|---|---|---|
| one commit at a time | 7 | 7 | did not finish in 1 ms |
| batches of 16 | 7 | 1 | 200 us |

## With FIFO stand-ins for the queues

    firmware: route map generation 7 live
    host scan through the router: 165 configuration reads
    lane windows (block, lane, centre, width): [('0x1000', 0, 42, 68), ... ('0x2000', 7, 94, 67)]

All 16 lane windows matched the skews. The 165 configuration reads (bridges,
emulated functions, absent devices and functions) all matched the model. Mixed
traffic with bit errors both ways, short and nullified frames and stalls (3
NAKs and 43 replays on the host link), DMA from the SoC and peer-to-peer
passed. `ordering_r1_down` then failed as it must on FIFOs without credits:

    AssertionError: the read passed posted writes that were waiting for credit

The `routing` test passed on this copy in 154 s (370 us simulated).

## With the committed top level and the queue unit

The first run on `vsw_top` as committed with the ordering queues failed in the
host scan:

    scoreboard: host got tag 77 (status 1) before the SoC saw the request

All 77 local configuration reads completed. The first eight requests to SoC
ports never reached the SoC, and about 700 us later the tracker's timeout
answered them with UR. Probes showed the route engine enqueue each one to
the right port and class (`dq_enq_port` 5, 3 and 0, class NP, DW0 converted to
Type 0), and the downstream queue had taken 16 PORTFC updates of 8 headers and
128 data credits for every endpoint port, yet `dq_out_hvalid` never rose. The
queue unit was still being edited at the time, so this run is recorded as the
state of the tree at commit `11c5b97`, not as a settled finding.

## Planted routing fault

`python3 tests/top/plant_fault.py build/toptb/standin/rtl build/toptb/standin`
copied the tree with the FIFO stand-ins, changed the downstream route engine
to send a memory request that hits port p to port p ^ 1, and ran `routing`.
The scan passed (it sends no memory requests) and the first memory read of the
traffic phase failed:

    scoreboard: host to SoC: port 0: unexpected MRd Tlp(ft=32, length=4, ... tag=168 ...)
    planted fault in route/vsw_route_down.v: 1 of 1 tests failed

The same run without the fault passed (above). The fault was planted in a copy
under `build/toptb/planted`, never in the repository.

## Upstream completions stall after 65 local completions

After the queue unit was updated, a rerun of `smoke` on the tree at 12:11 got
further: the eight
requests of the scan now reach the SoC and are answered, but their completions
never reach the host, and the run waited until it was stopped at 9.25 ms:

    soc data {... 'tlp_received': 8 ...}, {'down_local': 77, 'host_cpl_local': 77, 'down_soc': 8, 'soc_received': 8, 'cpl_up_host': 8}

Eight reads to SoC functions sent alone complete, each completion passing the
tracker match, the upstream queue and the host formatter. The difference is
the 77 configuration completions that the scan's bridge reads produced first.
The host partner advertises Cpl credits as a PCIe receiver does, limit = Cpl
TLPs received + 64 headers, counting every completion it received. The
upstream queue charges only its own grants, and the router-generated
completions of the local completion queue are charged nowhere. After L local
completions the queue computes limit - consumed - 1 = L + 63 headers, which
from L = 65 on lies in the upper half of the 8-bit space and reads as no
credit, so every SoC-sourced completion waits for ever. Two runs of the same
bench pinned the threshold:

| Local completions first | Host Cpl window | SoC read |
|---|---|---|
| 50 | 64 headers | completed |
| 70 | 64 headers | stuck |

The tree at 12:58 behaves the same way: `smoke` failed there after 230 s
(930 us simulated) with the bounded wait that replaced the endless one:

    AssertionError: 8 host requests without a completion for 600 us, tags [77, 78, 79, 80, 81, 82, 83, 84]

Any host whose completion window plus the router's own completions passes 128
headers hits this, and an enumeration alone makes several hundred local
completions. `smoke` therefore fails on the tree as it stands and stays in the
suite as a listed miss. The fix belongs in the credit accounting of the
upstream path: charge the local completions against the same Cpl consumed
count that the upstream queue checks.

## Latency

`top_tests.latency` (no host scan before it, so the local-completion stall
above cannot interfere), six reads per figure, four UR reads per figure. Read
latency runs from the first bit of a header-only 64-bit read at the host pins
to the last bit of its frame at the SoC pins, UR latency from the first bit of
the read to the last bit of its UR completion at the host pins, after the SoC
partner stopped its clock for 2^15 core cycles plus 60 us. The figures are in
`build/toptb/results/latency_90.json` and `latency_75.json`.

| Figure (ns) | 90 MHz, tree at 12:11 | 90 MHz, tree at 12:58 | 75 MHz, tree at 12:58 |
|---|---|---|---|
| idle read, min to max | 471.2 to 482.4 | 480.1 to 480.9 | 523.5 to 524.3 |
| read behind a 64-byte write | 713.6 to 721.4 | never arrived | never arrived |
| read behind a 256-byte write | 1,380.5 to 1,388.3 | not reached | not reached |
| UR, SoC link down | 400.1 to 400.8 | 399.4 to 407.9 | 430.5 to 439.7 |
| UR right behind a 256-byte write | 392.1 to 400.9 | 399.5 to 400.1 | 430.7 to 439.5 |

At 75 MHz the idle read misses the specification's 500 ns by 24 ns, so the
test fails there. The budget estimated 417 ns at 75 MHz, so about 100 ns went
somewhere that the estimate does not show; we have not split the figure into
stages. At 90 MHz the margin is 19 ns. Both UR figures meet 500 ns at both
clocks. With the tree at 12:58 a read to one port sent right behind a 64-byte
posted write to another port never reaches the SoC (20 us limit) at either
clock, where the tree at 12:11 delivered it in about 715 ns, so the loaded
figures are only from the earlier tree. The loaded figures of the earlier tree
exceed the architecture's estimate (about 600 ns and 1,000 ns) by about 100 and
380 ns.

Not run on the committed top: the ordering cases, the window rewrite, the
receive-domain resets (run only against the link endpoint alone, see
`runs/toptb-link-models.md`), the 75 MHz run of the long configuration and the
enumeration through the router. The smoke test does not pass on the committed
tree, because of the local-completion stall above.

## Formatter and queue waiting for each other

Probes of the smoke run on commit 6d53775 (`VSW_PROBES` with the downstream
queue's output handshake and the SoC TX FIFO) showed the queue holding a
header with payload while the SoC TX FIFO was empty:

    probes {'dut.dq_out_hvalid': '0x1', 'dut.dq_out_hready': '0x0', 'dut.dq_out_pvalid': '0x0', 'dut.soc_txf_free': '0x200', ...}

The formatter takes a header with payload only once the first payload word is
offered, and the queue offered payload only after its header was taken. After
the queue change the same run gets through the scan and most of the mixed
traffic, then fails after an injected framing error, when the host link comes
back with a clean restart instead of a resume:

    host: link up (restart) at 561.3 us
    scoreboard: host completion tag 234: expected Tlp(ft=74, ...

| Run | Dispatched to the SoC | Reached the SoC | Completions to the host | Result |
|---|---|---|---|---|
| 6d53775 | 104 | 79 | 79 | stalled, 12 requests without completion |
| after the queue change | 156 | 151 | 117 | unexpected completion after a clean restart |

## Restart after a framing error, and peer-to-peer reads

Two more causes stood between the smoke test and a pass.

The far-end link model never set its own `kept` flag, so every retraining
ended in a clean restart whatever the router reported, and the scoreboard then
saw a completion it did not expect. The model now reports its data-link state
kept after its first link-up, as the PHY chapter asks of both ends. With that
the host link resumes after the injected framing error at 561 us and the run
goes on to the peer-to-peer case, where it stopped with

    scoreboard: SoC to SoC: 1 TLPs never arrived, first on port 5 seq 343 (NP Tlp(ft=32, ...))

A watch on the downstream queue's record writes (`VSW_WATCH`, one line per
change at the core clock) showed the peer write arriving and bypassing, and no
arrival at all for the read behind it. The read waited in the upstream engine
for its tracker entry. The engine raised `alloc_valid` only with the queue's
`pq_enq_ready`, the queue raises that ready only for an offered header, the
header is offered only with `up_alloc_ready`, and the tracker turns to the
upstream side only in the cycle after `up_alloc_valid`. No peer-to-peer read
could ever leave. The route unit tests had not seen it because their tracker
and queue stand-ins drive ready at random, independent of valid.

The upstream engine now raises `up_alloc_want` while a peer-to-peer NP is at
its head, and the tracker takes that as a request for its turn. The route test
`peer_reads_under_partner_rules` drives the tracker's turn rule and a queue
ready that waits for valid; it fails with `alloc_want` tied low (traffic did
not drain, 8 TLPs pending upstream) and passes with the fix.

| Run | Tree | Result |
|---|---|---|
| smoke, 90 MHz | 89dce0b with the far-end model fix | failed at 995 us, peer read never arrived |
| routing, 90 MHz | 89dce0b with the peer fix | passed |
| smoke, 90 MHz | 89dce0b with the peer fix | passed, 832 us simulated |
| smoke, 90 MHz | 7539b61 (adds the three-stage queue loop) | passed, 832 us simulated |
| latency, 75 MHz | 7539b61 | passed |

Latency on 7539b61, six reads per figure (`build/toptb/results/latency_*.json`):

| Figure (ns) | 90 MHz | 75 MHz |
|---|---|---|
| idle read, min to max | 431.0 to 432.0 | 465.2 to 482.6 |
| read behind a 64-byte write | 682.2 to 683.4 | 741.1 to 750.3 |
| read behind a 256-byte write | 1,293.7 to 1,343.3 | 1,467.4 to 1,476.0 |
| UR, SoC link down | not run in the smoke test | 431.9 to 432.6 |
| UR right behind a 256-byte write | not run in the smoke test | 432.0 to 432.8 |

The idle read now meets 500 ns at 75 MHz with 17 ns to spare. A watch on the
earlier tree at 75 MHz split the idle read in the core clock: 3 cycles from the
end of the frame in the receive stream to the parser's header valid, 8 cycles
through the route engine, 8 cycles from the downstream queue's input to its
output and 1 cycle in the formatter. The queue's part is what the three-stage
loop with the bypass charged at once cut (see `runs/queues-ooc.md`).

The enumeration through the router (`enumerate_through_router`, 3 DPs) was
run on 89dce0b: 4 bridges and 3 functions enumerated with 255 requests in
4.42 ms simulated, matching the reference enumerator, and the 40 checked
requests after it passed (test passed at 4.43 ms).

## Long configuration on 7539b61

`VSW_LONG=1`, smoke at 90 MHz: 128 DPs, a host scan of 3,498 configuration
reads through the router, 600 requests without and 600 with link faults, 200
DMA requests, peer to peer, both ordering cases, the window rewrite, the
receive-domain resets and the UR figures. It passed in 4,788 us simulated.

| Check | Result |
|---|---|
| TLPs to the SoC, checked in order per port | 2,897 dispatched, 2,899 received (2 peer to peer) |
| Completions to the host | 2,337 from the SoC, 1,631 local, 480 UR, all matched |
| Link faults injected on the host link | 49 bad CRCs, 26 nullified, 21 short frames, 19 corrupted words received, 4 framing losses |
| Receive clock loss, host and SoC | resumed, nothing lost |
| Framing loss on the host link | resumed, nothing lost (3 retrains counted by the router) |
| Idle read, 24 reads | 427.9 to 443.2 ns |
| Read behind a 64-byte write | 675.2 to 687.3 ns |
| Read behind a 256-byte write | 1,341.9 to 1,356.0 ns |
| UR with the SoC link down, 16 reads | 383.4 to 397.1 ns |
| UR right behind a 256-byte write | 384.1 to 400.0 ns |

## Figures on 4c4a84f

The queue's bypass is two cycles on this tree. Smoke at 90 MHz passed (830 us
simulated), latency at 75 MHz passed.

| Figure (ns) | 90 MHz | 75 MHz |
|---|---|---|
| idle read, min to max | 414.2 to 423.5 | 456.8 to 465.9 |
| read behind a 64-byte write | 682.1 to 683.3 | 741.1 to 750.3 |
| read behind a 256-byte write | 1,342.2 to 1,350.2 | 1,467.4 to 1,476.0 |
| UR, SoC link down | not run in the smoke test | 431.9 to 432.6 |
| UR right behind a 256-byte write | not run in the smoke test | 432.0 to 432.8 |

## 512 DPs on 7539b61

`VSW_LONG=1 VSW_DPS=512`, smoke at 90 MHz, the long configuration with the
largest hierarchy (512 DPs under 24 UPs). It passed in 11,496 us simulated,
about 50 minutes of wall time.

| Check | Result |
|---|---|
| Host scan through the router | 6,941 configuration reads, all matched |
| TLPs to the SoC, checked in order per port | 4,535 dispatched, 4,537 received (2 peer to peer) |
| Completions to the host | 3,961 from the SoC, 3,147 local, 779 UR, all matched |
| Receive clock loss and framing loss | resumed, nothing lost |
| Idle read, 24 reads | 426.0 to 441.6 ns |
| UR with the SoC link down, 16 reads | 380.7 to 393.1 ns |

## Minimum frames through the whole path

`top_tests.min_frames` sends 120 one-DW posted writes back to back from the
host to six ports and compares the span of their first bits at the host pins
with the span of their last bits at the SoC pins. With the SoC model's usual
PORTFC window of 8 headers, refreshed every microsecond, the queue stalled on
per-port credit (`dq_stall_valid` pulses in a `VSW_WATCH` trace) and the SoC
side took 76.96 ns a frame against 59.38 ns on the host side. The test now
opens the window to 31 headers, the most the 6-bit field allows, so it
measures the path rather than the credit returns. On 48990c5 at 90 MHz:

| Figure | Host pins | SoC pins |
|---|---|---|
| span of 120 frames | 7,066.2 ns | 7,091.7 ns |
| per frame | 59.38 ns | 59.59 ns |

## Figures on c563d2e

The tree of the last full place-and-route runs (queue input chosen a cycle
ahead, the word-clock and route-unit timing work). Smoke at 90 MHz passed
(822 us simulated), latency at 75 MHz passed, and the minimum-frame stream
passed at 75 MHz.

| Figure | 90 MHz | 75 MHz |
|---|---|---|
| idle read, min to max | 421.9 to 430.1 ns | 457.2 to 466.3 ns |
| read behind a 64-byte write | 631.8 to 682.1 ns | 741.5 to 750.7 ns |
| read behind a 256-byte write | 1,342.0 to 1,350.0 ns | 1,467.8 to 1,476.4 ns |
| UR, SoC link down | not run in the smoke test | 432.2 to 441.3 ns |
| UR right behind a 256-byte write | not run in the smoke test | 432.3 to 433.1 ns |
| minimum frames, host pins to SoC pins | | 62.04 to 62.39 ns a frame (120 writes) |

The long configuration (128 DPs) also passed on c563d2e, in 5,128 us
simulated: 2,897 TLPs dispatched to the SoC and checked in order, 2,337 SoC
completions, 1,631 local completions and 480 URs matched, receive clock and
framing loss resumed with nothing lost. Idle read 417.0 to 455.9 ns over 24
reads at 90 MHz, UR with the SoC link down 383.8 to 397.5 ns.
