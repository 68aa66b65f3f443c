# Full place and route of 60ef671

60ef671 adds three changes to 6fd6f4f, each aimed at a path that
`routed_paths.txt` ranked near the top on every seed of `runs/pnr-6fd6f4f.md`:
the route map's bank-busy flags reach the compiler from a register, with
its assertion (fb64591), the downstream dispatch takes its
outcome from stored flags (9b882b3), and each queue class keeps a non-zero
bit beside its count, so the execute stage tests a stored bit instead of an
11-bit compare (60ef671). It ran from a clean export with `make seeds GRADE=8`
and `make seeds GRADE=7` side by side, while the long top-level runs of
805c243 (the same RTL with documents) shared the machine, so the router times
are longer than on 6fd6f4f.

The full-table compile takes 18,156 and 17,688 cycles on this RTL
(`test_compile` on 805c243), as before the bank-busy register.

61,133 LUT-sized cells, 40,196 flip-flops and 168 EBR. The regions hold
77 % (North), 77 % (Compiler), 75 % (West), 58 % (Centre) and 73 % (East) of
their LUTs, every block RAM inside its region, and West and East keep 13 and
12 EBR free (`regions.md` of grade 8 seed 1).

## Routed results

Grade 8:

| Seed | Core (90) | Host RX | SoC RX | Host TX | SoC TX | SDRAM | Hold | Router and all | Bitstream | Routed crossings |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 92.09 | 154.23 | 150.90 | 176.12 | 156.91 | 156.30 | 0 | 5,098 s | packed | pass |
| 2 | 80.52 FAIL | 154.82 | 146.43 | 169.32 | 158.68 | 153.92 | 0 | 4,410 s | packed | pass |
| 3 | 86.45 FAIL | 155.09 | 152.93 | 157.53 | 159.54 | 159.24 | 0 | 4,575 s | packed | pass |
| 4 | 86.24 FAIL | 145.50 | 149.81 | 164.53 | 155.42 | 163.29 | 0 | 4,058 s | packed | pass |

Seed 1, the committed seed, meets every clock with no hold violation, the
bitstream packs and every crossing is within its routed bound. The other three
seeds meet every clock but the core.

Grade 7:

| Seed | Core (75) | Host RX | SoC RX | Host TX | SoC TX | SDRAM | Hold | Router and all | Bitstream | Routed crossings |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 73.32 FAIL | 125.38 | 123.33 | 149.52 | 144.01 | 129.18 | 0 | 3,085 s | packed | pass |
| 2 | 75.22 | 129.00 | 120.11 | 136.09 | 147.28 | 136.44 | 0 | 8,502 s | packed | pass |
| 3 | 72.08 FAIL | 120.29 | 122.20 | 147.43 | 135.57 | 132.24 | 0 | 6,473 s | packed | pass |
| 4 | 71.83 FAIL | 130.51 | 126.79 | 146.39 | 143.88 | 131.23 | 0 | 5,323 s | packed | pass |

Grade 7 meets every clock and hold on seed 2 only (core 75.22 MHz, SoC receive
word clock 120.11 MHz, both just above their aims).

Before and after, core clock (MHz):

| Seed | c76f74f, grade 8 | 6fd6f4f, grade 8 | 60ef671, grade 8 | 6fd6f4f, grade 7 | 60ef671, grade 7 |
|---|---|---|---|---|---|
| 1 | 85.0 | 86.63 | 92.09 | 77.56 | 73.32 |
| 2 | not finished | 82.76 | 80.52 | 77.80 | 75.22 |
| 3 | 88.2 | 82.45 | 86.45 | 76.89 | 72.08 |
| 4 | 85.1 | 86.13 | 86.24 | 77.37 | 71.83 |

## Worst core paths

The upstream queue's execute stage is no longer first on any seed. On every
failing seed, at both grades, the worst path is now the downstream queue's
execute stage, and it starts at the same place: the size register `x_need`,
one flop that drives the data-credit carry chains of both credited classes,
with a first hop of 1.9 to 2.3 ns over 21 to 36 tiles. Seed 4 at grade 8:

```
## posedge $glbnet$core_clk -> posedge $glbnet$core_clk: 11.59 ns
  clk-to-q    0.40  down_queue -> down_queue   0 tiles  down_queue.x_need_TRELLIS_FF_Q.Q
  routing     1.79  down_queue -> down_queue  28 tiles  down_queue.rec_w_wd_..._CCU2C_S0$CCU2_COMB0.B
  ...         (carry chain, seven LUT levels over 7 to 16 tiles each)
  routing     0.12  down_queue -> down_queue   0 tiles  down_queue.rec_w_wd_TRELLIS_FF_Q_163.DI
```

| Seed, grade 8 | 1st in `routed_paths.txt` | 2nd | 3rd |
|---|---|---|---|
| 1 | upstream queue execute, 13.26 | downstream queue execute, 13.02 | tracker, 12.61 |
| 2 | downstream queue execute, 14.70 | upstream queue execute, 12.94 | downstream peer input to admission, 12.82 |
| 3 | downstream queue execute, 13.84 | upstream queue execute, 13.41 | downstream peer input, 12.66 |
| 4 | downstream queue execute, 13.88 | upstream queue execute, 12.86 | bridge, 12.45 |

A trial with copies of the size register per credited class did not move
this path, because the consuming logic itself is spread out
(`runs/pnr-queue-copies-trial.md`). The queue FIFO fix of 625d2ad, which
followed, changes one count's width in a three-entry FIFO; its routed runs
are in `runs/pnr-625d2ad.md`.

The placement picture of grade 8 seed 1 is
`runs/pnr-60ef671-g8-s1-placement.png`.
