# Full place and route of 6fd6f4f

6fd6f4f changes three paths that limited c76f74f (`runs/pnr-c76f74f.md`): the
upstream engine's dispatch takes its destination from one-hot kind bits and
answered-route flops, the order queue forwards a same-port result into the
execute stage's input register instead of selecting it behind a wide-fanout
flop, and the host arbiter's local queue keeps its emptiness in a flop. It is
also the first run whose routing step lists the twenty worst routed core paths
(`routed_paths.txt`). Synthesis and place and route ran from a clean export of
6fd6f4f with `make seeds GRADE=8` and `make seeds GRADE=7` side by side on a
15-core machine, with the unit tests and `make test` beside them. Router
settings are the committed ones (router1), no allow-fail or
allow-unconstrained option.

## Size

61,141 LUT-sized cells, 40,173 flip-flops, 1,347 distributed RAM write ports
and 168 EBR, against 61,118 / 40,170 / 1,346 / 168 on c76f74f. Region use is
as on c76f74f: West 75 %, East 73 %, Centre 58 %, Compiler 77 %, North 78 % of
their LUTs, every block RAM inside its region.

## Routed results

Grade 8 (core 90 MHz, word clocks 120 MHz, SDRAM 100 MHz):

| Seed | Core | Host RX | SoC RX | Host TX | SoC TX | SDRAM | Hold | Router and all | Bitstream | Routed crossings |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 86.63 FAIL | 158.08 | 151.70 | 145.94 | 147.08 | 157.55 | 0 | 2,596 s | packed | pass |
| 2 | 82.76 FAIL | 152.04 | 144.07 | 152.11 | 149.88 | 159.57 | 0 | 4,116 s | packed | pass |
| 3 | 82.45 FAIL | 145.35 | 143.18 | 174.25 | 141.64 | 156.62 | 0 | 2,992 s | packed | pass |
| 4 | 86.13 FAIL | 141.88 | 145.20 | 157.98 | 149.05 | 161.52 | 0 | 2,517 s | packed | pass |

Grade 7 (core 75 MHz, the other aims as at grade 8):

| Seed | Core | Host RX | SoC RX | Host TX | SoC TX | SDRAM | Hold | Router and all | Bitstream | Routed crossings |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 77.56 | 127.57 | 121.74 | 149.37 | 146.67 | 140.15 | 0 | 2,331 s | packed | pass |
| 2 | 77.80 | 126.47 | 122.35 | 141.20 | 142.94 | 138.48 | 0 | 4,844 s | packed | pass |
| 3 | 76.89 | 128.63 | 112.93 FAIL | 147.17 | 128.17 | 135.61 | 0 | 3,381 s | packed | pass |
| 4 | 77.37 | 128.42 | 120.66 | 146.99 | 151.03 | 133.10 | 0 | 3,575 s | packed | pass |

Grade 7 meets every clock and hold on seeds 1, 2 and 4, the committed seed
among them. Seed 3 misses the SoC receive word clock: its worst path is the SoC
PHY's training control (8.86 ns, eight LUT levels from the nibble history to
the load enable of `train_send_pattern`, three quarters routing), the same
cause as the PHY's out-of-context miss at speed 7 (`runs/ooc-c76f74f.md`).

Before and after, grade 8 core clock:

| Seed | c76f74f | 6fd6f4f |
|---|---|---|
| 1 | 85.0 | 86.63 |
| 2 | not finished | 82.76 |
| 3 | 88.2 | 82.45 |
| 4 | 85.1 | 86.13 |

## Worst core paths

nextpnr's worst core path on seed 1, inside the upstream queue's execute
stage (11 LUT levels, 79 % routing):

```
## posedge $glbnet$core_clk -> posedge $glbnet$core_clk: 11.54 ns, 9.17 ns routing (79 %)
  clk-to-q    0.40  up_queue -> up_queue   0 tiles  up_queue.rec_in_TRELLIS_FF_Q_64.Q
  routing     1.90  up_queue -> up_queue  33 tiles  up_queue.node_we_LUT4_Z_D_LUT4_Z_1_D_LUT4_Z_D_LUT4_D.D
  routing     1.07  up_queue -> up_queue  12 tiles  up_queue.rec_w_wd_TRELLIS_FF_Q_174_DI_LUT4_Z_D_LUT4_Z_D_LUT4_Z.D
  routing     1.93  up_queue -> up_queue  30 tiles  up_queue.rec_w_wd_TRELLIS_FF_Q_174_DI_LUT4_Z_D_LUT4_Z.D
  routing     0.12  up_queue -> up_queue   0 tiles  up_queue.rec_in_TRELLIS_FF_Q_182.DI
```

The routed path lists (`routed_paths.txt`, routed net delays with the fixed
speed-8 cell delays of `scripts/placed_paths.py`, so larger than nextpnr's
figures) rank the paths the same way on every seed:

| Seed | 1st | 2nd | 3rd |
|---|---|---|---|
| 1 | upstream queue execute, 14.17 | route: downstream dispatch to decision FIFO, 13.33 | downstream queue peer input to admission, 12.95 |
| 2 | upstream queue execute, 14.49 | downstream queue execute, 13.25 | route: walkers to compiler, 12.93 |
| 3 | upstream queue execute, 14.11 | route: walkers to compiler, 12.93 | downstream queue execute, 12.91 |
| 4 | upstream queue execute, 14.20 | downstream queue execute, 13.25 | route, 13.11 |

The upstream queue's execute stage starts from the count of one class and
runs through the count compares, the bypass decision and the new record back
into the execute input register; the route unit's downstream dispatch runs
from the label flags through the decoded action into the decision FIFO's
count; the walkers' bank-busy terms reach the compiler 60 rows away. Each
of these was changed for the next run (`runs/pnr-60ef671.md`).

The placement picture of grade 8 seed 1 is
`runs/pnr-6fd6f4f-g8-s1-placement.png`.
