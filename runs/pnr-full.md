# Full place and route, grade 8 and grade 7

## First attempt, db99271

Netlist: the whole design at commit db99271, synthesized by `make synth`
(yosys `synth_ecp5 -nowidelut`, CORE_MHZ 90 for grade 8 and 75 for grade 7),
from a clean export of that commit. Place and route with `flow/pnr.sh` (nextpnr
0.11, `--placer static`, seed 1). Neither run finished routing within the
session, so there is no routed timing, no hold figure and no bitstream. What
follows is what the runs reached.

### Utilization after packing

| Resource | Grade 8 | Grade 7 | Available |
|---|---|---|---|
| TRELLIS_COMB (LUT-sized cells) | 61,505 (73 %) | 61,465 (73 %) | 83,640 |
| TRELLIS_FF | 35,236 (42 %) | 35,236 (42 %) | 83,640 |
| TRELLIS_RAMW | 1,425 (13 %) | 1,425 (13 %) | 10,455 |
| DP16KD | 165 (79 %) | 165 (79 %) | 208 |
| EHXPLLL | 4 (100 %) | 4 (100 %) | 4 |
| TRELLIS_IO | 100 | 100 | 365 |
| MULT18X18D, ALU54B | 0 | 0 | |

### Timing estimated after placement

These are the placer's estimates, not routed figures.

| Clock | Target (MHz) | Grade 8 (MHz) | Grade 7 (MHz) |
|---|---|---|---|
| core_clk | 90 / 75 | 35.76 | 26.94 |
| host_rxc (host RX word clock) | 120 | 96.02 | 89.20 |
| soc_rxc (SoC RX word clock) | 120 | 81.51 | 83.74 |
| host_txc (left TX word clock) | 120 | 137.87 | 130.34 |
| soc_txc (right TX word clock) | 120 | 110.71 | 119.30 |
| sdram_domain_clk | 100 | 117.47 | 99.03 |
| ref_clk | 100 | 98.95 | 87.21 |

Static placement plus annealing refinement took 751 s at grade 8 and 504 s at
grade 7 (`SA placement time`).

### Routing

The first grade-8 attempt used nextpnr's default router:

    Info: Routing 282103 arcs.
    Info:      21000 |     7236      13763 |  524   476 |    276177|     165.22     763.69|

After 764 s it had routed about 6,000 of 282,103 arcs with every batch still
ripping up, so it was stopped and `flow/pnr.sh` moved to `--router router2`
(commit bd78bc3). router2 then ran for more than 20 minutes at each grade:

    grade 8: iter=1 overused=79848 ... iter=4 overused=24181 ... iter=8 overused=14449
    grade 7: iter=13 overused=10661  iter=14 overused=11482  iter=15 overused=11878

At grade 8 the overuse was still falling slowly, and at grade 7 it had turned
upward. Both runs were still routing when the session had to end.

### Cause and what follows

The core clock estimate (36 MHz against 90 MHz) agrees with the out-of-context
figure of the ordering queue (53.6 MHz at speed 8, `runs/queues-ooc.md`), whose
port-record loop reads block RAM and decides in one cycle, plus the die-wide
routes from the route map and queues. The receive word clocks (82 to 96 MHz
against 120 MHz) miss by more than their out-of-context figures
(`runs/link-timing-fix.md`), so placement across the die costs them more than
the third of margin. The congestion that stops router2 converging is not yet
located; a router2 heatmap (`--router2-heatmap`) is the next run to make.

The fixes that follow, before the next full run: the queue's two-cycle record
loop (with the queue-select model and plan changed to match), the receive
paths' remaining logic depth, and a congestion heatmap of the grade-8 run.

The placement picture of the grade-8 run is `pnr-full-g8-placement.png`
(placed-cell density per tile, made by `scripts/placement_png.py` from
nextpnr's placement drawing).

Not run: seeds 2 to 4, the routed clock-crossing bound of the whole design,
hold analysis, and the bitstream.

## Routing settings

A router2 heatmap (`--router2-heatmap`) of a grade-8 run of the same netlist
with a fresh placement put almost half of the overuse on nets of the route
unit (map walks and leaf, compiler sorter and painter) in one patch near the
middle of the die, spread over every kind of general wire (x1, x2, x6), with
no single resource type at fault. A HeAP placement with a density limit of
0.8 (`--placer-heap-beta 0.8`) moved the patch (bridge configuration, compiler
and trace capture) but stalled the same way, at about 4,100 overused wires.

Router2 keeps each net inside its bounding box plus three tiles, so a net in
the middle of the patch had nowhere to go. We placed the 89dce0b netlist once
(static placer, seed 1, `--no-route --write`) and routed that placement three
times side by side with settings written into the placed design:

| Settings | After | Overused wires |
|---|---|---|
| default | 28 iterations, 47 min | 1,092, falling slowly |
| bounding box + 8 tiles | 113 iterations | 57 to 205, oscillating |
| bounding box + 8 tiles, history cost 2.0 | 79 iterations, 1,027 s | 0, routing complete |

`flow/pnr.sh` now places, writes the placed design, sets the last row's
settings in it with `scripts/route_settings.py`, and routes it with
`--no-pack --no-place`. Loading a placed design skips packing, where nextpnr
derives the PLL and divider clock constraints, so the same script writes an
LPF that constrains each global clock net from the placement log. A timing
failure makes nextpnr exit non-zero after it wrote the configuration, so the
script packs the bitstream whenever routing completed.

## First routed run, 89dce0b netlist, grade 8

The placement above, routed again with the clock constraints (the run before
had none, so its router saw every clock at 12 MHz). Router2 took 1,203 s, the
whole routing step 21 min. nextpnr printed no hold or min-delay violation; it
prints that count only when it is not zero.

| Clock | Target (MHz) | Routed (MHz) | Worst path (logic + routing, ns) |
|---|---|---|---|
| core_clk | 90 | 37.16 | 5.45 + 20.79, route engine to tracker to queue input to route engine to queue admission |
| host_rxc | 120 | 103.06 | 1.98 + 7.33, PHY block flag to link receiver NAK decision |
| soc_rxc | 120 | 98.86 | 1.44 + 8.28, receiver word to NAK decision through the CRC check |
| host_txc | 120 | 133.39 | |
| soc_txc | 120 | 127.21 | |
| sdram_domain_clk | 100 | 123.27 | |
| ref_clk | 100 | 143.39 | |

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 61,269 (73 %) | 83,640 |
| TRELLIS_FF | 35,250 (42 %) | 83,640 |
| TRELLIS_RAMW | 1,425 | 10,455 |
| DP16KD | 165 (79 %) | 208 |
| EHXPLLL | 4 | 4 |
| TRELLIS_IO | 100 | 365 |
| MULT18X18D, ALU54B | 0 | |

The bitstream packed (`ecppack --compress`, 1.7 MB). This run was made by hand
with the commands that `flow/pnr.sh` now runs, not through `make pnr`, and only
seed 1 at grade 8.

The core path crossed four units in one cycle: the tracker's allocation ready,
the downstream engine's valid, the queue's choice between its two inputs, the
upstream engine's fire and the queue's admission compare. Routing was four
fifths of it. The queue now picks its input a cycle ahead (48990c5), so neither
enqueue ready depends on a valid, and its admission compare is registered.
The receive paths run from the PHY and the receiver's word register through the
CRC check into the NAK decision.

A second placement of the netlist of 4c4a84f (which adds the three-stage queue
loop) routed more slowly: after 13 iterations at grade 8 and 19 at grade 7 it
still had 7,338 and 6,595 overused wires, and we stopped it for the next
netlist.

## Routed run, c563d2e, grade 8

`make seeds GRADE=8` on a clean export of c563d2e (queue input chosen a cycle
ahead, the word-clock work and the route unit's timing work), with the flow of
the settings section. The four seeds ran side by side, with three grade-7 runs
beside them. Seed 4 routed. Router2 took 486 s, placement and routing 1,582 s
in all. nextpnr printed no hold or min-delay violation, and the bitstream
packed.

| Seed | Static placement (SA refinement) | Router2 |
|---|---|---|
| 1 | 680 s | stopped at iteration 16, 2,747 overused wires |
| 2 | 642 s | stopped at iteration 11, 5,370 overused wires |
| 3 | 626 s | stopped at iteration 35, 974 overused wires, rising |
| 4 | 612 s | routed at iteration 49 |

| Clock | Target (MHz) | 89dce0b, seed 1 | c563d2e, seed 4 | Worst path on c563d2e (logic + routing, ns) |
|---|---|---|---|---|
| core_clk | 90 | 37.16 | 43.08 | 5.49 + 17.16, host TX formatter to host arbiter to tracker UR FIFO to upstream queue select and buffer address |
| host_rxc | 120 | 103.06 | 116.92 | 2.11 + 6.05, PHY training state |
| soc_rxc | 120 | 98.86 | 109.31 | 0.90 + 7.85, SoC parser header decode |
| host_txc | 120 | 133.39 | 123.37 | 1.26 + 6.45, transmitter word select |
| soc_txc | 120 | 127.21 | 123.69 | 1.08 + 6.61, transmitter word select |
| sdram_domain_clk | 100 | 123.27 | 93.64 | 0 + 10.0, SDRAM-domain reset to the trace controller's DQ output flops (recovery) |
| ref_clk | 100 | 143.39 | 121.82 | |

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 61,191 (73 %) | 83,640 |
| TRELLIS_FF | 37,926 (45 %) | 83,640 |
| TRELLIS_RAMW | 1,171 | 10,455 |
| DP16KD | 173 (83 %) | 208 |
| EHXPLLL | 4 | 4 |
| TRELLIS_IO | 100 | 365 |
| MULT18X18D, ALU54B | 0 | |

From the routing log of seed 4:

    Info:     iter=49 wires=1231494 overused=0 overuse=0 archfail=0
    Info: Router2 time 485.50s
    Info: Routing complete.
    Info: Max frequency for clock               '$glbnet$soc_txc': 123.69 MHz (PASS at 120.00 MHz)
    Info: Max frequency for clock '$glbnet$ref_clk$TRELLIS_IO_IN': 121.82 MHz (PASS at 100.00 MHz)
    ERROR: Max frequency for clock      '$glbnet$sdram_domain_clk': 93.64 MHz (FAIL at 100.00 MHz)
    ERROR: Max frequency for clock               '$glbnet$soc_rxc': 109.31 MHz (FAIL at 120.00 MHz)
    Info: Max frequency for clock              '$glbnet$host_txc': 123.37 MHz (PASS at 120.00 MHz)
    ERROR: Max frequency for clock              '$glbnet$host_rxc': 116.92 MHz (FAIL at 120.00 MHz)
    ERROR: Max frequency for clock              '$glbnet$core_clk': 43.08 MHz (FAIL at 90.00 MHz)

The core path no longer runs through the queue's input choice. It now runs
from the host formatter's ready through the host arbiter and the tracker's UR
FIFO into the upstream queue's select and buffer address, again across units
and mostly routing. The receive word clocks gained 10 to 14 MHz but still miss
120 MHz. The SDRAM clock fails on the recovery of its domain reset at the
trace controller's DQ output flops beside the pins, a path of routing alone.

The routed crossing check (`scripts/cdc_report.py` with this report) found
every crossing synchronized or allowed, and three problems:

    unmatched routed net: tx_locked_left -> host_phy_tx.lock_sync.meta_TRELLIS_FF_Q
    unmatched routed net: tx_locked_right -> soc_phy_tx.lock_sync.meta_TRELLIS_FF_Q
    over bound core_clk -> sdram_clk [logic from several registers into a synchronizer]: trace.close_fifo.sync_wr_rst.meta 12.63 ns > 9.50 ns

The PLL lock outputs have no launching clock, so nextpnr's report has no
arrival for them and the check cannot bound them. The trace FIFO's core-side
reset (core_rst or down_fifo) reaches the SDRAM-side synchronizer in 12.63 ns
against a bound of 9.50 ns.

The placement picture of this run is `pnr-c563d2e-g8-placement.png`.

## Grade 7, c563d2e

Six seeds of the grade-7 netlist of c563d2e (`make pnr GRADE=7 SEED=1` to 6,
three beside the grade-8 seeds and three after them), with the same flow. None
routed within the session, and each was stopped:

| Seed | Static placement (SA refinement) | Router2 when stopped |
|---|---|---|
| 1 | 728 s | iteration 103, 1,061 overused wires (106 at its best, iteration 64, then rising) |
| 2 | 647 s | iteration 24, 4,139 |
| 3 | 609 s | iteration 12, 5,271 |
| 4 | 674 s | iteration 18, 7,605, rising |
| 5 | 567 s | iteration 27, 7,015, rising |
| 6 | 532 s | iteration 16, 7,379, rising |

Seed 1 came closest: it stayed between 106 and 170 overused wires from
iteration 60 to 80 and then diverged, as the present-congestion cost doubles
every iteration and pushes nets into ever longer detours. There is therefore
no routed grade-7 figure. The grade-7 netlist differs from grade 8 in
`CORE_MHZ` (75), which sets the core PLL and the timers, and the placer sees
the slower delays of speed 7, so its placements differ from those of grade 8.
