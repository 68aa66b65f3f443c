# Placement anchors and router settings on aabc25f

None of the six placements of 287f98f routed (`runs/pnr-287f98f.md`), and
nextpnr names no path before routing, so this series first made the
placements readable and then compared placers, anchors and router settings
on one netlist: the grade-8 synthesis of aabc25f (65,460 LUT-sized cells,
78 %, 159 EBR), placed with `--no-route` and read with `flow/arc_dump.py` and
`scripts/placed_paths.py`. The machine was shared with three unit runs and
their simulations, so the times are long.

## What the free placement did

On seed 1 without constraints the core estimate was 38.4 MHz. The worst
estimated path (`placed_paths.py`, 27.98 ns of which 24.18 ns in nets) stayed
inside the downstream queue but crossed the die three times:

```
## 27.98 ns (35.7 MHz), 24.18 ns in nets, down_queue -> down_queue
   start  0.00   0.45  [91, 64]   down_queue.init_TRELLIS_FF_Q.Q
   net    5.70   7.98  [22, 45]   down_queue.stall_cls_LUT4_Z_B_...
   net    4.59  13.77  [60, 65]   down_queue.class_list[2].fifo.fetch_...
   net    5.70  19.87  [24, 25]   down_queue.rec_wd_LUT4_Z_1_D_LUT4_Z.D
   net    6.76  27.03  [83, 59]   down_queue.rec_wa_...
```

The queue's 29 EBR had been spread over the die and its control logic
followed them. The five core reset synchronizers sat near the bottom right
corner whatever region they reset: the West reset at x 82 drove 1,987 cells
between x 2 and 30 over 8.8 ns of net, the Centre reset 6,190 cells from
x 84.

## Placements compared

Grade 8, aabc25f netlist, `--no-route`. Wirelength is the annealer's last
figure.

| Placement | Core estimate (MHz) | Wirelength | Time |
|---|---|---|---|
| static, seed 1, free | 38.4 | 489,105 | 18 min |
| static, seed 2, free | 49.8 | 522,812 | 21 min |
| HeAP, seed 1, free | 64.6 | 521,822 | 25 min |
| HeAP, seed 1, block RAM anchors | 58.5 | 513,188 | 13 min |
| static, seed 1, block RAM anchors | 60.0 | 484,944 | 15 min |

`--placer-heap-beta 0.7` gave the same figures as the default 0.9 for the
first 14 iterations and was stopped. With the anchors the static placer's
wirelength after legalisation fell from 632,106 to 560,911, and the worst
estimated path of seed 1 went from 27.98 to 18.70 ns. The static placer
stays, with the anchors (`flow/floorplan.py`, `VSW_FLOORPLAN=anchor`), and
the reset synchronizers were anchored as well after this table.

Worst estimated paths of the anchored static placement, by unit pair:

| Path | Estimate (ns) | In nets (ns) |
|---|---|---|
| downstream queue, inside | 18.70 | 13.27 |
| upstream queue into the host arbiter's header buffer | 18.17 | 12.77 |
| route unit, inside (upstream decision FIFO) | 17.76 | 15.56 |
| upstream queue, inside | 17.43 | 12.15 |
| register unit read decode into the bus merge | 16.97 | 12.77 |
| host parser flag into the host arbiter's header load | 14.83 | 10.48 |
| SoC parser header into the upstream L1 address | 14.52 | 10.04 |
| compiler into the bridge through the map's walk valid | 14.32 | 11.72 |
| host link reset into the host arbiter (West reset at x 82) | 13.39 | 11.84 |

## Routing

router2 with the committed settings (8-tile margin, history weight 2),
overused wires by iteration:

| Placement | 1 | 5 | 10 | lowest | then |
|---|---|---|---|---|---|
| static free, seed 1 | 94,911 | | | about 10,000 (12) | stopped |
| HeAP free, seed 1 | 95,641 | 17,710 | 10,005 | 9,797 (12) | 10,184 (13), stopped |
| static anchored, seed 1 | 96,497 | 16,722 | 9,096 | 9,096 (10) | 10,134 (15), stopped |

The router2 heat map of the anchored placement at iteration 4 shows the
overuse spread over the middle of the die, most of it on 2-tile vertical and
horizontal wires (V02 5,214, H02 2,374, H06 2,588 overused), with 57 to 60 %
of those wires in use. It is a design that fills the general routing, not
one congested patch. The route-map compiler alone has 18.5 % of the
placement's wirelength (89,485 of 484,944, 21,855 nets), the whole route unit
31 %.

## Reset anchors and the register read decode

The flow of 0e66fd4 (block RAM and reset synchronizer anchors) on the RTL of
905405f (register bus address decoded into flops), both seeds placed and
routed with the committed settings through `flow/pnr.sh`:

| Seed | Core estimate (MHz) | Overuse at 5 | at 10 | lowest | then |
|---|---|---|---|---|---|
| 1 | 64.26 | 16,824 | 7,504 | 5,908 (14) | 6,056 (15), stopped |
| 2 | 64.52 | 16,350 | 7,418 | 6,138 (14) | 6,610 (17), stopped |

The reset synchronizers now sit in their regions, and the lowest overuse fell
from 9,096 to about 6,000, but routing still diverged. The worst estimated
path of seed 2 was the register unit's read word multiplexer (16.50 ns over
10 LUT levels between x 33 and x 80), which 7a28e7e registers once more.

## Router settings tried

On the anchored placement of aabc25f, seed 1, with only
`router2/currCongWeightMult` changed from its default of 2.0, because the
divergence set in when the present-congestion weight had doubled 13 times
and outweighed the history cost by two orders:

| Setting | Overuse at 10 | lowest | then |
|---|---|---|---|
| 2.0 (committed) | 9,096 | 9,096 (10) | 10,134 (15) |
| 1.4 | 9,325 | 7,995 (13) | 7,996 (16), stopped |
| 1.2 | | | 12,121 at 8, stopped |

A slower weight only moved the plateau down by about a tenth, so the
committed settings stay. The placement has to carry fewer wires.

## The size work merged, and router1

A trial merge of main 30c3be3 with the route unit at 4ea5282, the queues at
ee604dd (RTL of ff38e03) and the links at fbbfe7f came to 61,019 LUT-sized
cells (72 %), 40,111 flip-flops, 1,375 distributed RAMs and 169 EBR at
grade 8. Its anchored placements estimated the core at 70.56 MHz (seed 1) and
69.37 MHz (seed 2). router2 with the committed settings again stalled: seed 1
reached 4,847 overused wires at iteration 15 and rose to 5,097, seed 2
reached 4,262 at iteration 15 and rose to 5,422 by iteration 20.

The placed design of seed 1 was then routed with `router1` and its defaults,
from the same file. It routed in 2,564 s and met every clock:

```
Info:     585178 |   148908     429006 |   41   126 |         0|       2.54    2564.32|
Info: Routing complete.
Info: Max frequency for clock              '$glbnet$core_clk': 90.49 MHz (PASS at 90.00 MHz)
```

| Clock | Achieved (MHz) | Target (MHz) |
|---|---|---|
| core_clk | 90.49 | 90 |
| host_rxc | 151.98 | 120 |
| soc_rxc | 132.29 | 120 |
| host_txc | 164.31 | 120 |
| soc_txc | 150.08 | 120 |
| sdram_domain_clk | 161.94 | 100 |
| ref_clk | 223.31 | 100 |

nextpnr reported no hold violation. The worst core path was the downstream
queue's select (11.05 ns, 9.22 ns of it routing, 23 and 35 tiles on its two
longest nets). The routed crossing check (`scripts/cdc_report.py` on the
routed report) passed, with the trace FIFO's reset into its SDRAM-side
synchronizer at 1.16 ns against 9.50 ns and both transmit PLL lock inputs
listed as asynchronous status into a synchronizer. This tree is not a commit
of main, so the flow switched to router1 (c76f74f) and the seeds were run
again on the merged main (`runs/pnr-c76f74f.md`).

The placement estimate was 22 % below the routed figure on this run, so the
estimates in this record only rank placements.
