# One-DW completions at the link rate at 75 MHz

`rate_tests.min_completions` sends 200 one-DW completions from the SoC back
to back. On 68aeb5f at 75 MHz the SoC input ran at 19.73 M/s with its lanes
busy and no credit wait, and the host pins took them at 18.69 M/s (span
10,650.0 ns against 10,084.2 ns in), one every four core cycles. The 90 MHz
run passed.

## Cause

Two stages each took four core cycles for a one-DW completion. We watched
the host formatter, the host arbiter, the upstream queue's writer and its
input FIFO at the core clock (`VSW_WATCH`, one line per cycle).

The host formatter alternated between a frame that found its payload word
present (states IDLE, WORD1, PASS, three cycles) and one whose header was
taken a cycle before its payload word (IDLE, HOLD, HOLD, WORD1, PASS, five
cycles). The arbiter loads its payload register a cycle after its header
register, and a held frame waited for `held_fits`, which was registered from
the HOLD state and so came a cycle after the word. The formatter now loads
`held_fits` from the room flag in the cycle it takes the header, so a frame
that fits its flag starts in the cycle its payload word arrives.

With only that change the same run gave 18.70 M/s. The formatter then took
four cycles a frame (IDLE, HOLD, WORD1, PASS) because the upstream queue fed
it one completion per four cycles. The queue's input FIFO had a header
waiting in every cycle, and the writer's context A went IDLE (arrival
register full), IDLE (take), HDR1, PAY: a header was not taken while the
previous TLP waited in the arrival register. The writer now takes a header
with payload in that case, because its TLP waits for the register at its own
end anyway. Header-only TLPs still wait, since they end in HDR1.

The formatter's readies are now decoded per state from the payload word's
valid and last flags rather than from the next state. Without that, yosys
mapped `pw_word[71]` of both formatters one LUT level deeper than on 68aeb5f
(5 against 4), which `make boundary` reported as new.

## Results

`VSW_RATES=1 pytest tests/top/test_rates.py -k min_completions`:

| RTL | Core | SoC input (M/s) | Host output (M/s) | Output span (ns) | Result |
|---|---|---|---|---|---|
| 68aeb5f | 75 MHz | 19.73 | 18.69 | 10,650.0 | expected failure |
| 68aeb5f and the formatter's hold (not committed alone) | 75 MHz | 19.73 | 18.70 | 10,641.7 | expected failure |
| 7909c46 and the writer change | 90 MHz | 19.73 | 19.67 | 10,116.7 | pass |
| 7909c46 and the writer change | 75 MHz | 19.73 | 19.64 | 10,133.3 | pass (strict xfail reported XPASS) |
| 53165b9 | 90 MHz | 19.73 | 19.67 | 10,116.7 | pass |
| 53165b9 | 75 MHz | 19.73 | 19.64 | 10,133.3 | pass |

Unit tests that fail before each change and pass after it:

| Test | Before | After |
|---|---|---|
| `format_tests.one_dw_completions_at_link_pace` (both formatters) | 68aeb5f: a completion started 5 cycles after the previous one | widest gap 4 cycles, 3.739 cycles a completion for arrivals at 3.749, 3.000 back to back |
| `queue_tests.header_beside_full_arrival` (upstream) | 68aeb5f's writer: 0 of 80 headers taken beside a full arrival register | 72 of 80 |

`make boundary` against `flow/boundary_known.txt`, formatter ports only
(68aeb5f then 53165b9):

| Port | 68aeb5f | 53165b9 |
|---|---|---|
| `host_format.in_nh` | 4 (4 bits), 5 (30), 6 (16) | 4 (10), 5 (34), 6 (6) |
| `host_format.pw_valid` | 5 | 4 |
| `host_format.pw_word` | 3 (1), 4 (13) | 3 (2), 4 (13) |
| `soc_format.in_nh` | 3 (3), 4 (36), 5 (6), 6 (5) | 3 (3), 4 (43), 5 (4) |
| `soc_format.pw_valid` | 6 | 4 |
| `soc_format.pw_word` | 3 (4), 4 (7) | 3 (12), 4 (1) |

No formatter input is deeper than before, and no finding enters or leaves
either queue on either commit. `make boundary` still fails on both commits. The two formatter
`pw_valid` lines are reported as new only because their depth fell, and four
link-layer findings (`host_link.rx_freeze`, `rx_link_up` and `rx_word` at
5 levels, `soc_link.tx_ready` at 5) were already new on 68aeb5f.
`flow/boundary_known.txt` was left as it is.

The whole `make rates` on 53165b9, with the expected failure removed, gave
6 passed in 22 min 6 s. `max_writes` moved 3.624 / 3.626 Gb/s host to SoC and
3.646 / 3.647 Gb/s SoC to host at 90 / 75 MHz with both inputs 100 % busy
and no credit wait, and `side_channel` gave 120.00 MB/s with 119.07 MB/s of
trace at both clocks.

The UR path keeps its cycle count. `top_tests.latency` at 75 MHz
(`VSW_LONG=1`, the core boundaries watched as in
`runs/latency-cycles-78f5d4e.md`) passed, and all 32 URs reached the host
formatter's first write 11 core cycles after `host_rxh_valid` rose. The pin
figures equal those of 78f5d4e: idle read 427.9 to 443.8 ns, UR with the SoC
link down 394.2 to 411.6 ns, UR behind a 256-byte write 394.1 to 405.3 ns.

`pytest -n 3 tests/unit/parse` (5 passed), `pytest -n 2 tests/unit/queue`
(10 passed and the listed `same_port_backlog_rate` miss) and
`pytest -n 3 --dist loadfile tests/top/test_top.py` (2 passed) ran on
53165b9.

## Not run or not checked

- `top_tests.latency` at 90 MHz, `make model` and `make ooc` were not run.
  The formatter and queue figures of `make ooc` predate these changes.
- In the queue testbench the paced stream of `header_beside_full_arrival`
  still falls up to 70 cycles behind its 3.75-cycle slots over 80 TLPs,
  because the arrival register is often held two or three cycles before it
  is issued there. The top-level run does not show this, since its
  completions pass the queue by the bypass. The cause was not looked into.
- A one-DW completion that finds the host formatter idle still takes four
  cycles, since the arbiter's payload register loads a cycle after its header
  register. The arbiter was not changed.
