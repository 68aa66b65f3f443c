# Release 1.0: `make release` on 6c5c649

`make release` ran in a clean clone of 6c5c649 from 23:14 UTC, with every
stage's output in `build/release/`. The stages after the models were started
side by side by hand with the commands of `flow/release.sh`, because in that
commit they ran one after another and would not have finished in the
session. cd5eda4 and the commit after it make `flow/release.sh` run them side
by side, and the two trace runs one after the other, since they share a
simulator build: run side by side, `trace_long` failed to compile when
`trace_cap` rebuilt the same model (precompiled header gone), and it passed
when run again after it. The commits after 6c5c649 change no RTL, constraints
or flow settings (`git diff 6c5c649 HEAD -- rtl sim constraints` is empty),
so every figure here holds for the release commit named in README. The other
other simulations and a CI dry run shared the machine, so the minutes are
long.

```
synth_g8 exit 0, 5 min
synth_g7 exit 0, 4 min
model exit 0, 7 min
fourstate exit 0, 6 min
phy_models exit 0, 10 min
model_planted exit 2, 12 min
trace_long exit 2, 14 min
coverage exit 2, 27 min
rates exit 0, 31 min
trace_cap exit 0, 37 min
full_90 exit 0, 57 min
resets exit 0, 47 min
full_75 exit 0, 59 min
trace_long_rerun exit 0, 21 min (after trace_cap, same build)
netlist_smoke exit 0, 61 min
model_planted_rerun exit 0, 8 min (machine less loaded)
seeds_g8 exit 2, 83 min
seeds_g7 exit 2, 112 min
ooc exit 2, 41 min
```

## Place and route

`make seeds GRADE=8` and `make seeds GRADE=7`, committed seed 1 for both
grades, eight nextpnr runs side by side (`--placer static`, router1).

| Grade | Seed | Core (90 / 75) | Host RX | SoC RX | Host TX | SoC TX (120) | SDRAM (100) | Hold violations | Crossings | Bitstream | Seconds |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 8 | 1 | **82.47** | 159.41 | 147.86 | 161.08 | 162.10 | 161.58 | 0 | pass | packed | 4097 |
| 8 | 2 | **82.64** | 163.75 | 140.37 | 160.90 | 163.69 | 160.90 | 0 | pass | packed | 3479 |
| 8 | 3 | **83.35** | 157.23 | 142.63 | 165.78 | 172.77 | 159.24 | 0 | pass | packed | 4949 |
| 8 | 4 | **84.09** | 161.76 | 140.71 | 163.48 | 164.02 | 159.34 | 0 | pass | packed | 4268 |
| 7 | 1 | **73.56** | 137.87 | 133.12 | 137.91 | 137.23 | 137.59 | 0 | pass | packed | 6691 |
| 7 | 2 | **73.66** | 137.48 | 125.52 | 135.94 | 151.93 | 133.71 | 0 | pass | packed | 5724 |
| 7 | 3 | **73.36** | 135.50 | 123.98 | 145.94 | 134.57 | 136.24 | 0 | pass | packed | 6198 |
| 7 | 4 | **72.56** | 137.80 | **119.46** | 136.99 | 146.26 | 137.17 | 0 | pass | packed | 4655 |

Grade 8 is not met on any seed: the core clock reaches 82.47 to 84.09 MHz
against 90, every other clock meets with at least 20 MHz to spare, no hold
violation is reported, every crossing is within its routed bound and every
bitstream packs. That is slower than 625d2ad (84.84 to 87.41 MHz,
`runs/pnr-625d2ad.md`). Grade 7 is not met on any seed: seeds 1 to 4 reach 73.56,
73.66, 73.36 and 72.56 MHz against 75, and seed 4 also misses the
SoC receive word clock at 119.46 MHz against 120, every other clock and hold
met. The SoC receive miss runs from the parser's frame flags through the link
receiver's framing flag into the parser's payload FIFO write pointer, six LUT
levels with 6.66 of 8.37 ns in routing; it is not the training control that
91d5afd shortened.

The worst routed path is the same on every seed. nextpnr's report for seed 1
at grade 8:

```
Info:   clk-to-q  0.40  0.40 Source down_queue.x_oc_TRELLIS_FF_Q.Q
Info:      logic  0.18  1.07 Source down_queue.xq_last_LUT4_C_1_Z_LUT4_Z_1.F
Info:      logic  0.18  2.56 Source down_queue.x_own_LUT4_C.F
Info:    routing  1.41  5.07 Net down_queue.x_own_LUT4_B_Z[3] (107,64) -> (107,41)
Info:      logic  0.18  5.77 Source down_queue.rec_w_wd_TRELLIS_FF_Q_54_DI_LUT4_Z_1_D_LUT4_Z.F
Info:    routing  2.57  8.35 Net down_queue.rec_w_wd_TRELLIS_FF_Q_54_DI_LUT4_Z_1_C[2] (107,41) -> (93,76)
Info:      logic  0.18 12.01 Source down_queue.rec_w_wd_TRELLIS_FF_Q_2_DI_LUT4_D_Z_LUT4_Z_50.F
Info:      setup  0.00 12.13 Source down_queue.rec_in_TRELLIS_FF_Q_190.DI
Info: 2.38 ns logic, 9.75 ns routing
```

It starts at the execute stage's class register `x_oc`, picks the
operation's check flags (last entry, own credit) by class, decides the
bypass and the queue's non-zero bit, and then goes through the multiplexers
of the class P credit fields (record bits 165 to 180) into the forwarding
multiplexer of `rec_in`: twelve LUT levels with no carry chain on the path,
and four fifths of the delay in routing, with hops of 1.4 and 2.6 ns between
tiles 35 rows apart. So the check flags did take the carry chains out of the
execute stage, as intended, but the class selection of the flags, the
decision and the record multiplexers are still one cycle, and the logic is
spread around the queue's block RAMs. The evident next steps are to
register each flag already selected by the operation's class in the fetch
stage (the class is known there), which removes two to three levels, and to
keep the execute stage's logic in one small placement region. Neither was
built in this release.

## Simulation

| Stage | Result | Figures |
|---|---|---|
| `full_90`, 512 DPs at 90 MHz | pass | idle read 429.0 to 441.4 ns (24), UR with the SoC link down 380.1 to 395.2 ns, behind a 256-byte write 380.4 to 395.0 ns |
| `full_75`, 512 DPs at 75 MHz | pass | idle read 467.1 to 480.8 ns (24, 510.5 ns on 625d2ad before the queue's issue order changed in f413318), UR 420.5 to 431.5 ns, behind a 256-byte write 424.5 to 435.0 ns |
| `resets` (`make toptb-resets`) | pass, 4 tests | every domain reset alone, link loss and drift; UR flood of 512 reads at most 443.4 ns at 90 MHz and 482.1 ns at 75 MHz (451.7 and 499.5 on 805c243), behind the flush at most 422.5 / 437.4 ns, last flushed UR 44.5 / 54.4 us after the declaration |
| `rates` | pass, with the listed miss | 400 256-byte writes each way at 3.626 Gb/s of frames in and out at 90 and 75 MHz, side channel 120.00 MB/s (119.07 MB/s of trace); one-DW completions 16.47 / 15.11 M/s against 20 M/s (`min_completions`, strict expected failure at both clocks) |
| `trace_cap` | pass | 10,230 records at 160.00 MB/s (127.99 below the cap), readout 118.78 MB/s, none dropped, at 90 and 75 MHz |
| `trace_long` (run again) | pass | three packets with forced drops and an SDRAM-domain reset |
| `fourstate` | pass | no unknown pin or handshake from reset through link-up (175 us); the planted unreset flop fails as it should |
| `phy_models` | pass, 16 tests | link trains with all eight readings of the DELAYF and IDDRX2F models |
| `netlist_smoke` | pass | smoke on the grade-8 netlist, idle read 430.6 to 438.7 ns (6) |
| `model` | pass | link replay 2,853,064 states in 41 s, queue select 1,442,509 in 252 s, its upstream build 372,028 in 55 s |
| `model_planted` | failed | 14 of 15 planted faults caught; `queue_select_equality` ran into the 300 s limit with the machine at a load of about 30 (186 s when it was written). Run again with the machine less loaded, all 15 were caught (`model_planted_rerun`). |
| `coverage` | failed, figure taken | `counters_provoked` failed under coverage (60 of 68 SoC completions reached the host with its Cpl credit held, expected 64): the test did not know the four Cpl headers that the host arbiter keeps for local completions. e658f1f corrects the test, which then passes. The coverage data of every test was written, and `scripts/coverage_report.py` on it gives 95.1 % of 5,284 lines |

Line coverage by unit folder:

| Unit | Lines | Hit | % |
|---|---|---|---|
| common | 67 | 67 | 100.0 |
| config | 546 | 443 | 81.1 |
| link | 1,026 | 971 | 94.6 |
| parse | 257 | 251 | 97.7 |
| queue | 605 | 594 | 98.2 |
| regs | 245 | 243 | 99.2 |
| route | 1,160 | 1,125 | 97.0 |
| top | 15 | 15 | 100.0 |
| trace | 712 | 687 | 96.5 |
| tracker | 651 | 627 | 96.3 |
| all | 5,284 | 5,023 | 95.1 |

What stays unreached, by unit, from the annotated sources: the bridge
configuration (103 lines) has the PCI Express capability dwords 0x10 to 0x14
and the topology commit's refusal, check-failure and undo path, which no
top-level test exercises; the PHY receiver (33) its retraining branches
beyond the ones the tests provoke; the route compiler (17), the tracker (15),
the link receiver (12), the trace capture (11) and the order queue (11)
error and corner branches; every other file misses 8 lines or fewer.

The latency test at both clocks ran on c972ca6 beside the release run
(`runs/latency-cycles-c972ca6.md`): idle read 425.1 to 439.8 / 467.0 to
484.9 ns and 13 core cycles, the same as 805c243.

## Not run or not passed

- `ooc` was started by hand once the place-and-route runs had placed, with
  four units side by side, and failed because the upstream queue's placement
  at speed 8 ran into the 2,400 s limit (block RAM overlap stuck, as in the
  known issues). Its seed-1 figures, in MHz:

| Unit | Speed 8 (aim) | Speed 7 (aim) |
|---|---|---|
| route unit | 111.6 (120) | 96.6 (100) |
| downstream queue | 109.1 (120) | 97.5 (100) |
| upstream queue | no report (placement time limit) | 98.3 (100) |
| bridge configuration | 125.4 (120) | 106.9 (100) |
| tracker | 132.3 (120) | 111.2 (100) |
| host TX arbiter | 139.5 (120) | 126.5 (100) |
| allocation port | 261.2 (120) | 236.9 (100) |
| formatter | 170.9 (120) | 152.6 (100) |
| register unit | 153.1 (120) | 130.3 (100) |
| trace, core clock | 141.5 (133) | 118.8 (133) |
| trace, SDRAM clock | 161.0 (133) | 139.1 (133) |
| host link, worst word clock | 188.6 (160) | 167.2 (160) |
| SoC link, worst word clock | 178.4 (160) | 155.3 (160) |
| parser, worst clock | 178.4 (160) | 159.0 (160) |
| PHYs on the pins, worst word clock | 204.4 (160) | 174.3 (160) |

- `latency_bound` was not run as a stage; the same check run on c972ca6
  exits 1 by design, because the committed worst cases exceed 500 ns (known
  issues).

The placement of the committed seed at grade 8 is
`runs/release-1.0-6c5c649-g8-s1-placement.png`.
