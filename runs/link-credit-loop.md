# Link FC order: credit loops under load, class order, landing, NAK flag

The frame order of c53b3eb left three faults and several wrong statements in
the link chapter (design review rows L1 to L7). An FC update lost to waiting
TLPs until it had waited 64 cycles, so a credit loop with the opposite wire
busy lost 533 ns before the update even waited for the frame on the wire. The
credit unit always offered the lowest class that was due, so one busy class
starved the others. And the frame choice, made a cycle ahead, did not see a
TLP whose first word landed in the choice cycle, so a short frame that was
not late could start as the TLP landed.

7dd15b4 and 4f139fb change the credit unit and the framer's choice. An update
is now late once its class has waited 64 cycles or when the far end can see
no more than half of the headers that we advertise, at most once in 32 cycles,
and the oldest late class goes first. The far end's visible headers are the
limit last sent less the headers our receiver took since, whose count crosses
into `tx_clk` by a toggle handshake. The framer counts a word on its way into
the prefetch as waiting work. The NAK flag needed no change: the RTL already
clears it when a good frame with the expected sequence number arrives,
refused or not, and the chapter said otherwise.

## Credit loop rate

New case `credit_loop` of the back-to-back bench: B sends one-DW completions
only within the Cpl limit that A advertises (12 headers), A returns each
header 150 ns after its parser takes it, core clock 90 MHz, A's wire idle or
busy with writes back to back. Rates over the middle 600 of 1,000 completions.
"Before" is the RTL of 9ae90d6 with this bench.

| A's wire | Before (M/s) | After (M/s) | Loop mean / worst after (ns) |
|---|---|---|---|
| idle | 18.43 | 18.40 | 645.4 / 722.3 |
| 16-DW writes (21 words) | 9.17 | 12.43 | 846.9 / 1,577.9 |
| 64-DW writes (71 words) | 7.34 | 9.39 | 1,032.4 / 2,966.9 |

```
credit_loop: load 16 DWs, 12.43 M/s over 600 completions, 1952 core cycles without credit, loop mean 846.9 ns worst 1577.9 ns, A wire busy 1000/1000, replays 0 0
credit_loop: load 64 DWs, 9.39 M/s over 600 completions, 3348 core cycles without credit, loop mean 1032.4 ns worst 2966.9 ns, A wire busy 1000/1000, replays 0 0
```

The idle case is 0.03 M/s lower, and its loop mean is the same. Behind 64-DW writes the gain is smaller than behind 16-DW writes,
because updates can start only at frame boundaries and a late ACK takes every
second one, so a returned header can wait 146 cycles whatever the rule. At
75 MHz with the same return time the bench gave 5.09 and 9.07 M/s behind
64-DW writes and 8.68 and 11.32 M/s behind 21-DW writes (before and after, on
7dd15b4), where the B writer itself stops at 18.75 M/s. The chapter derives
the headers each loop needs; with the advertised 12 Cpl and 8 NP headers no
loop reaches the link rate behind long TLPs.

## Frame-order bench

| Case | Result |
|---|---|
| `classes` | 300 writes of 64 DWs, all three classes returning a header every core cycle: 55, 55 and 54 updates, longest wait 424 cycles in each class (bound 508) |
| `urgent` | Cpl only, far end with no visible Cpl headers, 16-DW writes: 140 updates in 300 writes, mean wait 40 cycles, longest 86 (a refresh made P and NP due as well) |
| `landing` | 24 single reads at every phase of a stream of short frames that are not late: each starts one cycle after it lands, no short frame in between |
| `ack_wrap` | ACKs across the wrap of the sequence numbers: 3 (beyond the last sent) and 240 (behind the last ACK) refused, 253, 1 and 2 taken |
| `order`, `ack_limit`, `turn`, `nak` | unchanged: ACK worst 192 and FC worst 192 cycles under `ack_limit`, at most one short frame between TLPs |

The earlier cases drive the FC request from the bench, with a 64-cycle late
flag of its own in place of the credit unit's.

## Refused replays

New case `refused`: A's parser refuses every frame for 1,500 cycles.

```
refused: NAKs from A 22, replays at B 22, B replay timer expiries 0
```

## Checks seen to fail

Each new check was run on a planted copy under `build/`:

| Planted fault | Failing check |
|---|---|
| class age never updated (fixed order P, NP, Cpl) | `classes`: Cpl 1 update and 21,074 cycles, NP 12 updates and 7,734 cycles |
| low-credit lateness off | `urgent`: mean wait 82 cycles, 70 updates; `credit_loop`: 9.50 M/s (16 DWs) and 5.14 M/s (64 DWs) under their floors |
| word on its way not counted as waiting | `landing`: 2 cycles from landing to start, one short frame in between |
| ACK range one wider | `ack_wrap`: ACK 3 taken beyond the last frame sent |
| NAK flag cleared only by a published frame | `refused`: one NAK, one expiry of B's replay timer |

## Model

`make -C model model` on 4f139fb, two threads, machine shared:

```
link_replay: PASS in 41s, 2853064 states, 30028186 rules fired in 41s.
link_order: PASS in 0s, 44483 states, 177932 rules fired in 0s.
link_order_fc: PASS in 11s, 1174267 states, 9394136 rules fired in 11s.
queue_select: PASS in 210s, 1666533 states, 11707087 rules fired in 210s.
queue_select_up: PASS in 61s, 392505 states, 3311932 rules fired in 61s.
```

`make -C model planted` caught all 24 faults, among them the three of the
frame order and the new one of the class order:

```
link_order_ack_hold: caught in 0s: Assertion failed: ../build/models/link_order_ack_hold.m:400.5-59: ACK held past its bound
link_order_turn: caught in 0s: Assertion failed: ../build/models/link_order_turn.m:321.5-74: more than one short frame ahead of a waiting TLP
link_order_ack_limit: caught in 0s: Assertion failed: ../build/models/link_order_ack_limit.m:405.7-68: FC update held past its bound
link_order_fc_newest_first: caught in 1s: Assertion failed: ../build/models/link_order_fc_newest_first.m:405.7-68: FC update held past its bound
```

`link_order` with one class has the same 44,483 states as before. The first
`link_order_fc` configuration had three classes and was stopped by the five
minute limit with more than 12 million states explored on one thread, so the
model has two classes.

## Timing out of context

`sh flow/ooc_unit.sh vsw_link 160 160 SOC=0` and `SOC=1`, seed 1, Fmax in
MHz at speed 7 (speed 8 in parentheses):

| RTL | Flavour | `tx_clk` | `rx_clk` | `core_clk` | Worst `tx_clk` path at speed 7 |
|---|---|---|---|---|---|
| 9ae90d6 | host | 172.2 (200.7) | 176.6 (212.1) | 202.6 (219.4) | framer CRC into the output word |
| 7dd15b4 | host | **154.5** (195.4) | 173.9 (209.3) | 194.0 (215.6) | credit unit, class choice, 6 LUTs |
| 7dd15b4 | SoC | 164.3 (183.7) | 179.3 (189.3) | 184.8 (213.2) | |
| two-stage choice | host | 170.3 (184.5) | 177.7 (209.2) | 180.8 (217.4) | |
| two-stage choice | SoC | **153.4** (185.9) | 178.8 (205.4) | 175.5 (212.8) | credit unit, late flags to the body, 6 LUTs |
| three stages, 60-bit counts | host | **152.9** (192.6) | 182.8 (213.2) | 186.6 (223.5) | framer CRC into the output word, 5 LUTs, 5.04 ns of routing |
| three stages, 60-bit counts | SoC | 171.0 (185.2) | 183.8 (206.9) | 190.2 (204.5) | |
| 4f139fb | host | 164.8 (181.1) | 188.0 (199.2) | 195.8 (226.7) | |
| 4f139fb | SoC | **157.9** (192.5) | 195.8 (203.8) | 196.3 (219.1) | framer pop through the prefetch and the TX FIFO's empty test into the header CRC, 4 LUTs, 5.04 ns of routing |

Cells after packing on 4f139fb: host 3,639 LUT-sized cells and 2,186 flops
against 3,489 and 2,068 on 9ae90d6, SoC 5,072 and 2,820, EBR unchanged. The
60-bit consumed counts (data credits too) took 85 more cells and 108 more
flops than the 24-bit header counts, and in that run the host flavour
missed on the framer's CRC path.

The class choice was two flops deep into six LUTs on 7dd15b4 and in the
two-stage version, and that was the worst path each time it missed. With
three stages it no longer appears among the worst paths. On 4f139fb the host
flavour meets 160 MHz on seed 1 and the SoC flavour misses by 2.1 MHz on a
path of the framer and the TX FIFO that this change does not touch, routed
across the unit (the prefetch at column 62, the FIFO's read side at 66, 39).
Other seeds on 4f139fb:

| Flavour | Seed | `tx_clk` at speed 7 | `rx_clk` | `core_clk` |
|---|---|---|---|---|
| SoC | 2 | 164.5 | 180.8 | 180.7 |
| SoC | 3 | 171.3 | 182.3 | 193.9 |
| host | 2 | **159.8** | 189.5 | 197.2 |
| host | 3 | 167.9 | 177.1 | 185.3 |

The host flavour's miss on seed 2 is the framer's start choice (`go_fc`
through `start_fc` into the release report), 5 LUTs and 4.76 ns of routing.
The figures of ddeb328 on three seeds (`runs/link-order.md`) ranged from 161.3
to 172.2 MHz for `tx_clk`, so the unit has lost margin, and the speed-7 aim
of 160 MHz is not met on seed 1 of the SoC flavour.

## Top-level tests

`python3 -m pytest -q -n 3 --dist loadfile tests/top/test_top.py
tests/top/test_link_models.py` on 4f139fb: 5 passed in 7 min 53 s.
`python3 -m pytest -q -n 3 tests/unit/link`: 47 passed (39 before) in
1 min 55 s.

## Not run or not checked

- The top-level rate tests (`make rates`, `min_completions`) and the UR flood
  were not run with the new rule, so the top-level Cpl loop and the flood's
  short frames were not measured again. The chapter's loop figures *L* come
  from earlier top-level records.
- The latency derivation (`scripts/latency_bound.py` and the latency chapter)
  was not changed. Its inputs should take the landing delay of one word cycle
  and the late-update spacing of the link chapter.
- The crossing check (`scripts/cdc_report.py`) was not run on a synthesized
  top with the new consumed-count handshake, which has the structure of the
  returned-credit handshake beside it.
- The model has two credit classes, not three, and no link errors with the
  frame order.
