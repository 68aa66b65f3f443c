# Ordering queue: record loop tests

`python3 -m pytest -q tests/unit/queue` (Icarus 13, cocotb 2.1) passes in all
three builds: 16 tests downstream, 2 with 2-bit posted counters and 3 upstream.

```
3 passed in 13.05s
```

## What the new loop changed in the tests

`single_queue_rate` asked for a gap of at most two cycles between headers of
one queue. With the three-stage loop a queue issues every third cycle, so it
failed with gaps of 3 and now asks for at most 3. `random_traffic` then failed
once the writer took headers faster: the final credit opening gave each queue
at most 30 more headers, and port 511 still held 34 posted TLPs, so 5 TLPs
never left. The test now opens credit in up to four rounds, and it still
requires every TLP to leave with no credit overdrawn.

## Bypass latency

`bypass_latency` counts the edges from the one that takes an idle read's header
to the one after which the header is offered to the formatter.

| Source | Edges | Header offered in cycle |
|---|---|---|
| `89dce0b` (one-cycle loop) | 7 | *t*+8 |
| three-stage loop, arrival issued after its second header word | 3 | *t*+4 |
| arrival issued in the cycle its header is taken | 2 | *t*+3 |

At 75 MHz the five cycles saved are 67 ns. The top-level latency test
(`top_tests.latency` at 75 MHz, Verilator, on a copy of `rtl/` from `e49a5e2`)
passes:

| Figure at 75 MHz | Before (`runs/toptb-integration.md`) | After |
|---|---|---|
| idle read, pin to pin | 523.5 to 524.3 ns | 456.8 to 465.9 ns (6 reads) |
| read behind a 64-byte write | never arrived | 741.1 to 750.3 ns |
| read behind a 256-byte write | not reached | 1,467.4 to 1,476.0 ns |
| UR after the SoC link is declared down | 430.5 to 439.7 ns | 431.9 to 432.6 ns |

```
latency figures at 75 MHz: {'core_mhz': 75, 'idle': {'count': 6, 'min_ns': 456.8, 'max_ns': 465.9, 'mean_ns': 461.4}, ...
top_tests.latency              PASS      923055.14         230.20
```

The before column comes from an older tree, and other units changed since, so
only part of the idle read's gain is the queue's. The idle read is now inside
the specification's 500 ns at grade 7 on simulated cycle counts. The routed clock periods of the full design were not
taken into this figure.

The top-level smoke test (`top_tests.smoke` at 90 MHz, same copy) passes as
well, in 829.8 us simulated.

## Faults planted in the RTL

Each fault was put into a copy of `rtl/queue/vsw_order_queue.v`, the downstream
builds were run, and the file was restored.

| Fault | Caught by |
|---|---|
| record forward from the execute stage removed | `two_queue_rate`, `back_to_back_charges`, `append_behind_grant`, `random_traffic` |
| record forward of a write at the read edge removed | 10 of 16 downstream tests, `cex_latch` and upstream `random_traffic` time out |
| node forward for an append behind a grant removed | `append_behind_grant` only |
| descriptor room check loosened (`in_flight < 3`) | `peer_to_peer_credit_return`, `random_traffic` |
| carry-save credit check off by one | `cex_bypass`, `back_to_back_charges`, `same_port_write_then_read`, `peer_to_peer_credit_return` |
| NP head after a posted charge compared with the old `pdeq` | `cex_bypass`, `same_port_write_then_read`, both `random_traffic`, `class_credit_gate` |
| window compare without the wrapped case | not caught at first, then caught by the added `window_wrap` |

## Not checked

The top-level latency test was run at 75 MHz only, and the grade-8 figure was
not remeasured. The upstream build has
no test of a bypass declined because a class credit charge was in flight.
