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

At 75 MHz the five cycles saved are 67 ns. The top-level latency test was not
rerun, so the idle read figure of 524 ns at 75 MHz has not been remeasured.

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
| window compare without the wrapped case | not caught at first; `window_wrap` was added and catches it |

## Not checked

The top-level testbench was not run with the new queue. The upstream build has
no test of a bypass declined because a class credit charge was in flight.
