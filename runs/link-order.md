# Link frame order: TLPs ahead of short frames, late ACK and FC limits

The link transmitter sent a due ACK (after 16 cycles) and every FC update
ahead of a waiting TLP, so an idle read could find an FC, an ACK and an FC
ahead of it and the UR flood lost up to five short frames within a burst
(`runs/toptb-flood-frames-f880471.md`). Since c53b3eb a waiting TLP goes ahead
of an ACK until the ACK has waited 128 cycles and ahead of an FC update until
it has waited 64, and a late short frame never follows another short frame
while a TLP waits. The credit unit requests an FC update as soon as a class's
header limit moves, instead of 32 cycles after any change. The rules and the
arithmetic for the limits are in the link layer chapter (short frames and
their order, ring size and the ACK limit, flow control). ddeb328 writes the
credit unit's header test as an inequality (the same function as the
subtract and compare of c53b3eb, without its two carry chains). The rates and
flood runs below were made on the RTL of c53b3eb, the timing runs on ddeb328.

## Model

`make -C model model` (rumur v2025.02.02-1, two threads, machine shared with
other runs) on e2f474c, and the `link_order` configuration on its own:

```
link_replay: PASS in 38s, 2853064 states, 30028186 rules fired in 38s.
link_order: PASS in 0s, 44483 states, 177932 rules fired in 0s.
queue_select: PASS in 190s, 1442509 states, 10254037 rules fired in 190s.
queue_select_up: PASS in 69s, 372028 states, 3102973 rules fired in 69s.
```

`make -C model planted` caught all 18 faults in 6 min 30 s, the three new
ones at once:

```
link_order_ack_hold: caught in 0s: Assertion failed: ... ACK held past its bound
link_order_turn: caught in 0s: Assertion failed: ... more than one short frame ahead of a waiting TLP
link_order_ack_limit: caught in 0s: Assertion failed: ... FC update held past its bound
```

With the ACK bound check taken out of a copy, the held ACK is caught by
"replay timer expired on an error-free link" instead. The first version of
the model failed twice, and each failure became a rule. With the ACK ahead
of every FC update, a far end that receives a frame in every tick sent an ACK
at every idle boundary and its FC update waited for ever, so a late FC update
now goes ahead of an ACK that is not late. With an ACK limit of 4 ticks and
4-tick frames, the ACK was late again after every TLP and the late FC update
never got a turn, so the limit must exceed the longest frame and a short
frame (it passes from 6 ticks, and the link's 128 cycles exceed 73).
Lowering any of the model's bounds (ACK wait, FC wait, ring, replay timer)
by one tick still passes, so they are not tight.

## Unit tests

`python3 -m pytest -q -n 3 tests/unit/link` on c53b3eb: 39 passed (32 before),
and again on ddeb328 (39 passed). The new frame-order bench
(`tb_link_order.v`) and the back-to-back run `full_load`:

| Case | Result |
|---|---|
| `order` | 8 reads go back to back with an ACK and an FC due; with both due as 4 reads arrive, one short frame goes ahead |
| `ack_limit` | 400 writes of 64 DWs back to back, ACK due every 20 cycles: 181 late ACKs between writes, longest ACK wait 192 cycles (bound 205), longest FC wait 192 (bound 212) |
| `turn` | 300 such writes, ACK and FC due in every cycle: never two short frames between writes, ACK and FC waits at most 140 cycles, 147 ACKs and 149 FC updates |
| `nak` | our receiver's NAK goes ahead of waiting writes; a far-end NAK starts the replay before any new TLP |
| `full_load` | 400 writes of 64 DWs each way, both wires busy in every measured cycle, no replay and no wait for ring room at either end |

Each new check was seen to fail on a planted copy of `vsw_link_tx.v` under
`build/`:

| Planted fault | Failing check |
|---|---|
| late ACK never chosen (ACK held without limit) | `ack_limit`: no ACK ahead of a waiting TLP, ACK past its bound; `full_load`: 457 and 1,267 cycles of waiting for ring room |
| no turn after a short frame | `turn`: two short frames between TLPs |
| FC update ahead of waiting TLPs (the old order) | `order`: a short frame between the waiting reads |
| ACK ahead of waiting TLPs | `order`: a short frame between the reads, two ahead of the first |
| NAK below a waiting TLP | `nak`: a waiting TLP ahead of the NAK |
| new TLP ahead of the replay | `nak`: the RTL's one-start assertion and a broken word on the wire |
| ACK limit 64 cycles (below 73) | `turn`: FC updates waited 20,942 cycles |

The three `link_order` counterexamples are `tests/cases/replay_cex_ack_hold`,
`_turn` and `_ack_limit`, run as `full_load`, `turn` and `turn`.

## One-DW completions

`make rates` on c53b3eb (tests of ddeb328, 17 min 40 s): 5 passed and
`min_completions` at 75 MHz as its strict expected failure. The SoC input now
runs at the full link rate with no wait for credit at both clocks:

| RTL | Core | SoC input (M/s) | Host output (M/s) | SoC lanes busy | Credit waits |
|---|---|---|---|---|---|
| d359fda | 90 MHz | 16.51 | 16.47 | 0.83 | 64 |
| d359fda | 75 MHz | 15.17 | 15.11 | 0.76 | 96 |
| c53b3eb | 90 MHz | 19.73 | 19.65 | 1.00 | 0 |
| c53b3eb | 75 MHz | 19.73 | 18.66 | 1.00 | 0 |

At 75 MHz the host output is the next limit: its span is 10,666.7 ns against
10,084.2 ns in, over the test's 2 % and 200 ns. The completions leave exactly
53.3 ns apart, four core cycles. A run with the host formatter watched
(`VSW_WATCH` on `host_format.state`, `host_fh_valid`, `host_fh_ready`,
`host_fp_valid`) shows the arbiter offering a header in every cycle and the
formatter's ready high one cycle in four, with the payload valid low in the
cycle that the header is taken, so each completion goes through the
formatter's hold state. That is in the formatter and the host arbiter, not
in the link, and the test stays a strict expected failure at 75 MHz with
that reason. The watch samples at the core clock and logged the state only
once per completion, so the exact cycle sequence was not seen.

`max_writes` passes at both clocks with both inputs busy and no credit wait
(3.624 / 3.626 Gb/s host to SoC and 3.646 / 3.648 Gb/s SoC to host out, at
90 / 75 MHz, 1,652 / 1,640 and 1,458 / 1,450 DLLP words on the far ends'
lanes), and `side_channel` gives 120.00 MB/s with 119.07 MB/s of trace at
both clocks.

## UR flood

`ur_link_down` at both clocks with the host transmitter watched, as in the
earlier record (`VSW_LONG=1`, `VSW_WATCH` on `soc_down`, the host
transmitter's `next_seq`, `last_ack_sent` and `dllp_crc`, and
`host_rxh_valid`), 5 min 52 s each:

```
90 MHz: 'behind_flush': {'count': 16, 'min_ns': 389.1, 'max_ns': 397.5},
        'flood': {'count': 512, 'min_ns': 383.6, 'max_ns': 400.8}, 'worst_ns': 400.8
75 MHz: 'behind_flush': {'count': 16, 'min_ns': 420.6, 'max_ns': 437.4},
        'flood': {'count': 512, 'min_ns': 416.8, 'max_ns': 435.1}, 'worst_ns': 437.4
```

| RTL | Flood worst, 90 MHz | Flood worst, 75 MHz | Largest extra over the fastest UR |
|---|---|---|---|
| 805c243 | 451.7 ns | 499.5 ns | 80.0 ns at 75 MHz (f880471 watch) |
| 6c5c649 (release) | 443.4 ns | 482.1 ns | |
| c53b3eb | 400.8 ns | 435.1 ns | 22.2 ns at 90 MHz, 13.3 ns at 75 MHz |

Both logs held 785 TLP frames and 529 header valids. The last pair is the
configuration completion after the flood, so the 512 flood reads pair with
the 512 frames before it. For each UR we took the time from its read's header
valid to its frame, less the smallest, and counted the short frames started
after the first UR of its burst:

| Short frames since the burst's first UR | URs, 90 MHz | Largest extra (ns) | URs, 75 MHz | Largest extra (ns) |
|---|---|---|---|---|
| 0 | 143 | 22.2 | 238 | 13.3 |
| 1 | 270 | 11.1 | 207 | 13.3 |
| 2 | 90 | 11.1 | 61 | 13.3 |
| 3 | 4 | 11.1 | 6 | 13.3 |
| 4 | 5 | 11.1 | | |

Bursts of 8 reads occurred 63 times at 90 MHz and 60 times at 75 MHz. Short
frames still start inside a burst, up to two between two URs, but the extra
time no longer grows with them: it stays within one or two core cycles, the
steps in which the log samples, where five short frames cost 80 ns before.
These frames went while the next UR had not yet reached the framer. The log
cannot show when a UR's first word landed in the prefetch, so the count of
short frames ahead of each UR in the framer's own sense was not measured
here. The frame-order bench checks that count.

## Words ahead of a waiting TLP

Without link errors, from the link chapter's order rules, for the latency
derivation:

| Case | Words ahead | Before |
|---|---|---|
| idle read on the SoC transmitter, UR alone or behind a flush on the host transmitter | one short frame, 2 words | FC, ACK and FC, 6 words (one class due: ACK and FC, 4) |
| a TLP behind another TLP on the wire | the rest of that TLP, then one late short frame, 2 words | every due short frame |
| the last UR of a flood burst of 8 (about 46 words) | one short frame ahead of the first UR, and at most one late ACK (limit 128) and one late FC update (limit 64) within the burst, 6 words | 14 words |

## Timing out of context

`sh flow/ooc_unit.sh vsw_link 160 160 SOC=0` and `SOC=1` with `OOC_SEED` 1 to
3 on ddeb328, and on ccd5597 (before the change) for comparison, Fmax in MHz
at speed 7 (speed 8 in parentheses):

| Flavour | Seed | Clock | ccd5597 | ddeb328 |
|---|---|---|---|---|
| host | 1 | `tx_clk` | 167.2 (188.6) | 172.2 (200.7) |
| host | 1 | `rx_clk` | 177.9 (225.1) | 176.6 (212.1) |
| host | 2 | `tx_clk` | 169.3 (196.3) | 165.0 (206.3) |
| host | 2 | `rx_clk` | 189.0 (207.8) | 165.9 (213.6) |
| host | 3 | `tx_clk` | **157.4** (187.4) | 165.0 (195.4) |
| host | 3 | `rx_clk` | 181.4 (193.5) | 183.3 (217.6) |
| SoC | 1 | `tx_clk` | **155.3** (178.4) | 169.8 (183.6) |
| SoC | 1 | `rx_clk` | 186.1 (212.6) | 178.1 (200.9) |
| SoC | 2 | `tx_clk` | 162.6 (182.3) | 164.6 (194.6) |
| SoC | 2 | `rx_clk` | 180.1 (194.7) | **152.6** (191.3) |
| SoC | 3 | `tx_clk` | **153.6** (195.5) | 161.3 (196.1) |
| SoC | 3 | `rx_clk` | 177.8 (197.9) | 189.4 (209.8) |

The core clock is above 185 MHz everywhere. The host flavour meets 160 MHz
at speed 7 on all three seeds and the SoC flavour on seeds 1 and 3. On seed 2 the SoC flavour's receive clock misses at
152.6 MHz on the receiver's CRC-word path (`at_crc` into the DW0 check
enables, 1.29 ns of logic and 5.26 ns of routing), which this change does not
touch. Before the change the transmit clock missed on three of six runs.
c53b3eb's subtract-and-compare header test gave the host transmit clock
150.4 MHz at speed 7 on seed 1, through two carry chains into the FC request,
which is why ddeb328 replaced it. Cells after packing (ddeb328 against
ccd5597): host 3,489 against 3,448 LUT-sized cells and 2,068 against 2,053
flops, SoC 4,930 against 4,892 and 2,702 against 2,687, EBR unchanged (3 and
6).

## Top-level tests

`python3 -m pytest -q -n 3 tests/top/test_top.py tests/top/test_link_models.py`
on ddeb328 first failed one test: two workers built the same 90 MHz Verilator
folder at once and the C++ compiler crashed (internal compiler error,
segmentation fault). Run again with the build in place, 5 passed in 3 min
42 s.

## Not run or not checked

- `min_completions` misses at 75 MHz on the host formatter, see above.
- The latency derivation (`scripts/latency_bound.py` and its inputs) was not
  redone with the words-ahead figures above.
- `make rates` and the flood ran on c53b3eb, not on ddeb328, whose RTL
  differs only in the form of the header test.
- No whole-device place and route was made. The model does not combine link
  errors with the new order. The flood log cannot see when a UR reached the
  framer.
