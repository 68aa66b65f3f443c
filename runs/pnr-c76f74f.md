# Full place and route of c76f74f

c76f74f holds the size and timing work of the route unit, the queues and the
links, the registered register-bus read, the host arbiter's hold flags, the
block RAM and reset anchors and routing with router1. Synthesis and place and
route ran from a clean export of c76f74f with `make seeds GRADE=8` (seeds 1
to 4 side by side) and `make pnr GRADE=7` for seeds 1 to 4, the grade-7
seeds 3 and 4 started about 50 minutes after the others. The machine also ran
the CI dry run and `make ooc` beside them.

## Size

| | 287f98f | c76f74f |
|---|---|---|
| LUT-sized cells (TRELLIS_COMB) | 65,460 (78 %) | 61,118 (73 %) |
| Flip-flops | 42,171 | 40,170 |
| Distributed RAM write ports (TRELLIS_RAMW) | 1,579 | 1,346 |
| EBR | 158 (76 %) | 168 (81 %) |

Region use of the labelled cells (`regions.md`, the same for every seed):

| Region | LUT cells | EBR |
|---|---|---|
| North | 8,935 / 11,528 (78 %) | 4 / 5 |
| Compiler | 15,656 / 20,288 (77 %) | 37 / 49 |
| West | 14,536 / 19,344 (75 %) | 37 / 50 |
| Centre | 6,422 / 11,088 (58 %) | 52 / 54 |
| East | 15,567 / 21,392 (73 %) | 38 / 50 |

Every EBR is inside its region. West and East keep 13 and 12 EBR free, more
than the 6 for the later policing. The logic is placed freely, and the share
of each unit's LUT cells inside its region runs from 0 % (register bus, which
sits in the middle of the die between the units whose counters it keeps) to
100 %.

## Placement estimates

| Run | Core estimate (MHz) | Worst estimated path (`placed_paths.txt`) |
|---|---|---|
| grade 8, seed 1 | 66.73 | upstream queue, 17.19 ns |
| grade 8, seed 2 | 69.67 | upstream queue, 16.54 ns |
| grade 8, seed 3 | 67.34 | route unit, 17.03 ns |
| grade 8, seed 4 | 67.06 | upstream queue, 17.10 ns |
| grade 7, seed 1 | 56.55 | route unit, 18.98 ns |
| grade 7, seed 2 | 53.51 | route unit, 19.90 ns |

## Routed results

Grade 8, committed router settings (router1), no allow-fail or
allow-unconstrained option:

| Seed | Core (90) | Host RX word (120) | SoC RX word (120) | Host TX word | SoC TX word | SDRAM (100) | Hold | Router | Bitstream | Routed crossings |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 85.0 FAIL | 141.8 | 144.4 | 156.2 | 166.5 | 156.5 | none | 5,153 s | packed | pass |
| 2 | see below | | | | | | | | | |
| 3 | 88.2 FAIL | 147.6 | 152.5 | 157.7 | 157.3 | 156.7 | none | 4,131 s | packed | pass |
| 4 | 85.1 FAIL | 142.6 | 129.8 | 161.9 | 148.9 | 157.1 | none | 3,054 s | packed | pass |

Figures in MHz from nextpnr's "Max frequency" lines, aims in brackets; the
transmit word clocks are constrained from their PLL outputs. Every clock but
the core is met on the three routed seeds. Seed 2 had 27,658 overused arcs
left when the machine running it was shut down, so it has no routed figure
from this run; it was started again from the same commit on a new machine.

Grade 7:

The four grade-7 seeds were still routing when the machine was shut down:
seeds 1 and 2 had 25,634 and 20,266 overused arcs left, seeds 3 and 4 (started
later) 46,516 and 41,747. They were started again from the same commit on a
new machine.

## Worst core paths

Seed 3 (88.2 MHz), inside the upstream engine's dispatch:

```
## posedge $glbnet$core_clk -> posedge $glbnet$core_clk: 11.33 ns, 9.32 ns routing (82 %)
  clk-to-q    0.40  route -> route   0 tiles  route.up.q_pop_TRELLIS_FF_Q.Q
  routing     1.63  route -> route  32 tiles  route.up.decision_fifo.head_free_LUT4_Z.C
  routing     1.38  route -> route  21 tiles  route.up.payload_in.filled_LUT4_B_D_LUT4_B.D
  routing     1.49  route -> route  24 tiles  route.up.fire_LUT4_Z.D
  routing     1.83  route -> route  37 tiles  route.up.h_pay_LUT4_C.D
  routing     0.60  route -> route   3 tiles  route.up.cr_data_TRELLIS_FF_Q_6.CE
```

Seed 4 (85.1 MHz), inside the upstream queue's execute stage:

```
## posedge $glbnet$core_clk -> posedge $glbnet$core_clk: 11.75 ns, 9.56 ns routing (81 %)
  clk-to-q    0.40  up_queue -> up_queue   0 tiles  up_queue.same_port_TRELLIS_FF_DI.Q
  routing     2.62  up_queue -> up_queue  48 tiles  up_queue.rec_store_LUT4_Z_156_B_LUT4_Z_3.D
  routing     1.36  up_queue -> up_queue  21 tiles  up_queue.rec_store_LUT4_Z_124_D_...
  routing     1.28  up_queue -> up_queue  15 tiles  up_queue.rec_store_LUT4_Z_124_D_..._LUT4_D.D
  routing     1.19  up_queue -> up_queue  12 tiles  up_queue.rec_store_LUT4_Z_124_D_..._LU
  routing     0.12  up_queue -> up_queue   0 tiles  up_queue.rec_w_wd_TRELLIS_FF_Q_180.DI
```

Both are nine LUT levels inside one unit with about four fifths of the delay
in routing, over nets of up to 37 and 48 tiles: the logic of each unit is
spread around its anchored block RAMs rather than packed, and both units are
among the misses of `runs/ooc-c76f74f.md` (route unit 110.2 MHz, upstream
queue 109.2 MHz at speed 8 alone). The upstream dispatch has no latency bound
and can take a register stage. The upstream queue's execute stage is inside
the select loop's cycle budget (`runs/queue-timing-size.md`).

The placement picture of seed 1 is `runs/pnr-c76f74f-g8-s1-placement.png`.
Each tile has the colour of the unit with most cells in it (colours in
`doc/spec/flow.rst`), the black outlines are the regions.
