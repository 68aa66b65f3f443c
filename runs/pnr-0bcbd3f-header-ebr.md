# Place and route of 0bcbd3f: the four runs that ended miss the core clock, the host header FIFO in block RAM

`make seeds GRADE=8` and `make seeds GRADE=7` in a clean clone of 0bcbd3f
(the sign-off run, `runs/signoff-0bcbd3f.md`), eight nextpnr runs side by
side from 14:40 UTC (`--placer static`, router1), nothing else on the machine
for the first four hours. Targets: core 90 MHz (grade 8) or 75 MHz
(grade 7), word clocks 120 MHz, SDRAM 100 MHz.

## The runs that ended

| Grade | Seed | Core | Host RX | SoC RX | Host TX | SoC TX | SDRAM | Bitstream | Seconds |
|---|---|---|---|---|---|---|---|---|---|
| 8 | 2 | **75.97** | 169.00 | 126.37 | 164.26 | 149.25 | 159.54 | packed | 13686 |
| 8 | 3 | **76.38** | 164.45 | 141.80 | 159.80 | 167.67 | 162.07 | packed | 16527 |
| 8 | 4 | **74.55** | 178.64 | 141.20 | 164.69 | 161.71 | 158.28 | packed | 18903 |
| 7 | 4 | **64.96** | 129.43 | 122.10 | 134.68 | 131.91 | 136.33 | packed | 17545 |

The placer estimated the core clock at 68.50, 62.04, 66.98 and 57.91 MHz. On seed 2 the
worst core path in nextpnr's report (13.16 ns, 7.71 ns of it logic) is:

```
clk-to-q  4.26  4.26 Source host_parser.header_fifo.plain_ram.storage.0.0.DOB2
 routing  2.21  6.47 Net host_rxh_nh[20] (8,70) -> (30,83)
   logic  ...        route.map.up_level1.raddr  (carry chain, vsw_route_walk.v:64)
 routing  1.79 12.99 Net route.map.dn_l1_addr[3] (51,79) -> (69,70)
   setup  0.17 13.16 Source route.map.down_level1.mem.0.8.ADB8
```

Seed 3's worst is the same path, 13.09 ns, from the same block RAM
(8,70) to `route.map.down_level1` (69,70), and seed 4's too (13.41 ns;
13 flop-to-flop paths over 11.11 ns, the worst 12.98 ns in
`down_queue_in_b`). At grade 7 seed 4 it is the
same path again, 15.39 ns, with 5.05 ns from clock to the block RAM's
output and 3.29 ns on the net to the lookup (8,70) -> (48,81); five
flop-to-flop paths there exceed 13.33 ns, the worst in the route unit
(14.15 ns, 11.15 ns in nets), then the host TX arbiter 13.90, the tracker
13.61, the upstream queue 13.58 and the bridge 13.47 ns.

Routed flop-to-flop paths of the core clock over 11.11 ns on seed 2
(`scripts/placed_paths.py` on the routed arcs; it starts at flops, so the
path above is not in it):

```
12.54 ns  8.59 ns in nets  up_queue -> up_queue, 8 LUT levels
12.35 ns  7.69 ns in nets  host_arb -> host_arb, 8 LUT levels, 3 carry cells
12.31 ns  9.31 ns in nets  route -> route, 6 LUT levels
12.28 ns  7.44 ns in nets  down_queue_in_b -> down_queue_in_b, 8 LUT levels
12.09 ns  7.89 ns in nets  down_queue -> down_queue, 9 LUT levels
12.05 ns  7.85 ns in nets  bridge_rb_relay -> trace, 9 LUT levels
11.91 ns  8.11 ns in nets  regs -> regs, 8 LUT levels
11.91 ns  7.31 ns in nets  up_queue -> up_queue_in_a, 10 LUT levels
11.80 ns  4.87 ns in nets  bridge -> bridge, 6 LUT levels, 55 carry cells
11.55 ns  7.30 ns in nets  down_queue_in_b -> down_queue, 9 LUT levels
11.53 ns  7.58 ns in nets  host_arb -> host_format, 8 LUT levels
```

Seed 3 has 15 such paths, the worst 12.77 ns (down_queue_in_b, 8 LUT
levels, 7.93 ns in nets), then the upstream queue 12.60, the host TX arbiter
12.49, the downstream queue 12.43 and the route unit 12.38 ns (10.18 ns in
nets).

Regions on seed 2 (`regions.md`): LUT cells 75 to 84 % of each region, EBR 177 of 208
(85 %), Centre 96 %.

![placement, grade 8, seed 2](pnr-0bcbd3f-g8-s2-placement.png)

## Cause of the worst path, and the fix

62600a7 deepened the host parser's header FIFO from 32 to 64 entries. At 32
entries yosys kept it in LUT RAM (76 DPR16X4) with the read register in the
fabric; at 64 it chose five DP16KD, whose read register is the block RAM's
own, 4.26 ns from clock to output. The parser chapter's rule is that both
ports towards the route unit leave from flops, and the route lookup starts
from this output within the cycle, so the change added 3.86 ns to that path.
Synthesis of `vsw_parser` alone (host side, `synth_ecp5 -nowidelut`):

| Header FIFO | DP16KD | DPR16X4 | FF | Cells |
|---|---|---|---|---|
| 32 entries (10b5618) | 2 | 76 | 1,031 | 2,160 |
| 64 entries (0bcbd3f) | 7 | 0 | 896 | 1,807 |
| 64 entries, `LUTRAM=1` (fix) | 2 | 152 | 1,048 | 2,572 |

Whole design (`make synth GRADE=8`): 0bcbd3f has 41,530 LUT4, 1,495
DPR16X4 and 177 DP16KD; with the fix 41,989 LUT4, 1,639 DPR16X4 and 172
DP16KD, and `scripts/cdc_report.py` passes on it.

The fix gives `vsw_afifo` a `LUTRAM` parameter that puts the storage in LUT
RAM (`ram_style = "distributed"`) and sets it for the parser's header FIFO.
Behaviour is unchanged; on the fixed tree the parser and link unit tests
(56), `np_wait_down`, `np_wait_up` and `host_read_rate` at both clocks, and
the smoke and minimum-frame top-level tests passed, and then `make test`
on c0ddc47 with 7 workers beside the routing runs: 399 unit, model and script
tests passed with 1 listed miss, 63 top-level passed with 30 long runs
skipped and 1 strict expected failure. It is not laid out.

The fix does not explain the other paths over 11.11 ns (11 on seed 2, 15 on seed 3).
They lie in units whose logic is as on 10b5618, where grade 8 met on all
four seeds with the core at 90.27 to 95.10 MHz, and have 7 to 9 ns in nets.
Between the two commits the design grew by the route engines' NP park (about
1,560 LUT-sized cells in the route unit out of context) and five block RAMs,
so the placement spreads further on both seeds that ended. Without the
header FIFO path their worst listed paths (12.54 and 12.77 ns) would still
leave the core clock at about 80 and 78 MHz.

## The runs that did not end

The session's end stopped the other four runs. At 18:59 UTC, after about
14,500 s of routing, router1's queue still held these arcs:

| Grade | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 8 | 25,228 | ended | 18,288 (ended at 19:25) | 26,137 (ended at 19:50) |
| 7 | 44,344 | 73,105 | 22,774 | 18,560 (ended at 19:32) |

Placement estimates of the core clock: grade 8 61.56, 68.50, 62.04 and 66.98
MHz on seeds 1 to 4; grade 7 52.13, 48.04, 51.55 and 57.91 MHz. The
estimates of 10b5618's seeds are not in its record. In the trials on
ae22d9c (`runs/pnr-g7-routing-ae22d9c.md`) the grade-8 reference routed at
91.00 MHz from a placement whose log, read for this record, estimates
71.09 MHz, and e3, placed with grade-8 delays at 70.75 MHz, routed at
83.01 MHz at grade 7 after 12,908 s of router time. The grade-8 placements
here are estimated 2.6 to 9.5 MHz lower than that reference; the grade-7
ones were placed with grade-7 delays, so they do not compare with e3.

The sign-off run of 10b5618 took 6,878 to 9,516 s per run in all, with
simulations on the machine for its first two hours.
