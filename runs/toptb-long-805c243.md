# Long top-level runs on 805c243

Every long top-level target ran on a clean export of 805c243 (RTL of 60ef671),
Verilator 5.046 for the top-level bench and Icarus for the four-state run,
beside the place-and-route runs of `runs/pnr-60ef671.md`.

| Run | Result | Figures |
|---|---|---|
| `make toptb-resets` (every domain reset alone, link loss and drift, UR with the SoC link down at 90 and 75 MHz) | 4 passed, 28 min 55 s | UR flood worst 451.7 ns at 90 MHz and 499.5 ns at 75 MHz over 512 reads, 389.2 and 437.4 ns behind the flush, every UR counted (528 local, 256 tracker) |
| `make rates` | 4 passed, 15 min 25 s | 400 maximum-size writes each way at 3.626 and 3.645 Gb/s in and out at 90 and 75 MHz; side channel 120.0 MB/s (119.07 MB/s of trace data), no SDRAM violation |
| `make trace-long` | passed, 14 min 17 s | drops and the SDRAM-domain reset as in `runs/toptb-trace.md` |
| `make fourstate` | passed | planted unreset LED flop caught (13,006 unknown samples); the real design 0 unknown samples from reset through link-up at 139.0 us |
| `VSW_LONG=1` `test_top`: `latency` 90 and 75 MHz, `ur_frames_ahead` 75, `min_frames` 90 and 75, `enumerate_through_router` 90 | passed | `runs/latency-cycles-805c243.md`; minimum frames 59.08 ns in and 59.23 ns out at 90 MHz |
| `VSW_LONG=1` `test_top`: `smoke` 90 MHz (128 DPs) | **failed** | one configuration read for port 95 never reached the SoC |
| `make toptb-full`, 512 DPs at 90 MHz | **failed** | 12 host requests without a completion for 600 us |
| `make toptb-full`, 512 DPs at 75 MHz | **failed** | idle read latency 520.3 ns in one of 24 reads (468.2 ns mean 478.0), every other bound met |

## Long smoke failure

The long smoke configuration at 90 MHz ends with one configuration read
(`CfgRd`, bus 108, function 3, tag 23) that never reaches the SoC. Traffic goes
quiet at about 2.68 ms and the scoreboard gives up at 3.08 ms. The run is
deterministic and fails the same way on c76f74f, so it is not caused by the
changes of this round. Running the same configuration on older commits:

| Commit | Long smoke, 90 MHz |
|---|---|
| c73f2ef | passed |
| 17ab9f8 (merge of the West boundary work) | passed |
| 47d5178 (main before that merge) | passed |
| d40f7b0 (merge of the queue boundary work) | failed, 12 host requests without a completion |
| 47f5475, aabc25f | failed, 12 host requests without a completion |
| 41f85ff, c76f74f, 805c243 | failed, one configuration read never arrived |

So it came in with the queue boundary work. The cause is the queue's small
input FIFO (`vsw_queue_fifo`), used with three entries as the downstream
queue's credit-limit buffer. Its ready is worked out from the count with this
cycle's push, which had the count's width: with three entries stored that
count wrapped from 4 to 0, ready rose, and the next credit-limit update
overwrote the head. A lost limit update leaves a port's NP credit short, and
the configuration read waits behind it for good. 625d2ad widens that count by
one bit; a new unit test (`tests/unit/queue/test_queue_fifo.py`, depths 2 to
4, the sink stalled for long stretches) fails on the old FIFO at depth 3
("4 entries taken into 3") and passes on the fixed one. With the fix on 805c243 the long smoke
configuration at 90 MHz passes (5,092.7 us simulated, idle reads 425.6 to
438.8 ns). The FIFO fills only in the long configurations, because each 50 us
credit refresh of the SoC model sends one update per port in a burst, and the
short CI configuration has too few ports for that.

The probes showed the mechanism directly: at 2,668,289 ns a credit update for
port 95 NP wrote a header limit of 3 against 30 consumed, because the update
was read after the FIFO head had been overwritten by port 121's entry, and
each later refresh again took another port's values. The configuration read
entered the queue at 2,677,767 ns, was marked stalled for credit and never
left. The three-entry buffer came with the queue boundary work; at two
entries the count cannot wrap.

The full-size run at 90 MHz fails with the same symptom as d40f7b0. On 625d2ad, with the FIFO fix, `tests/top/run_full.py` passes at
90 MHz (12,088 us simulated, 44 min): idle reads 426.5 to 467.0 ns, UR 380.1
to 406.7 ns. At 75 MHz it again fails only on the idle-read bound, one read
of 24 at 510.5 ns (467.8 minimum, 477.5 mean); UR 418.1 to 435.3 ns and
everything else passes. At 75 MHz
the full-size run got past it and missed the idle-read bound in one read of
24, at 520.3 ns. The 128-DP latency test meets it on the same RTL (at most
484.9 ns), and the full-size run at 90 MHz also shows one slow idle read
(467.0 ns against at most 439.8 in the latency test). What puts 30 to 40 ns on
one read in the full-size configuration was not found; a frame already on
the SoC transmit lanes when the read arrived would do it, but the runs kept
no trace of the SoC transmitter to show it.

## Line coverage

`make coverage` (three workers instead of four) on the same tree: 94.5 % of
5,496 lines (aim 90 %). The lowest units are the bridge configuration (81.1 %,
443 of 546 lines) and the tracker (91.2 %). The whole table is printed by
`scripts/coverage_report.py`; per folder:

| Folder | Lines | Hit | % |
|---|---|---|---|
| common | 77 | 77 | 100.0 |
| config | 546 | 443 | 81.1 |
| link | 1,251 | 1,187 | 94.9 |
| parse | 283 | 276 | 97.5 |
| queue | 530 | 524 | 98.9 |
| regs | 262 | 260 | 99.2 |
| route | 1,177 | 1,136 | 96.5 |
| top | 35 | 35 | 100.0 |
| trace | 734 | 707 | 96.3 |
| tracker | 601 | 548 | 91.2 |
| all | 5,496 | 5,193 | 94.5 |

## Not run

The netlist smoke test (see the README's known issues).
