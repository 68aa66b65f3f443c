# Place and route of 5885dbc: the host header FIFO back in LUT RAM closes both grades

5885dbc is 0bcbd3f with the host parser's header FIFO kept in LUT RAM
(`vsw_afifo` `LUTRAM`, `runs/pnr-0bcbd3f-header-ebr.md`). Its layout was run
to see whether that fix alone brings the core clock back, before the mends of
the final tree. `make synth` and `make pnr` for grade 8 seeds 1 to 4 and
grade 7 seeds 1 and 2 ran in a clean clone from 21:50 UTC (`--placer
static`, router1). Seeds 2 and 3 of grade 8 and seed 1 of grade 7 were
stopped after about an hour of routing, and seed 4 of grade 8 after about
90 minutes, to give their cores to the release of the final tree
(`runs/signoff-dca9d4e.md`), which ran beside the other two from 23:11.

## Placement estimates of the core clock

| Grade | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 8, 0bcbd3f | 61.56 | 68.50 | 62.04 | 66.98 |
| 8, 5885dbc | 70.50 | 67.21 | 68.64 | 72.99 |
| 7, 0bcbd3f | 52.13 | 48.04 | 51.55 | 57.91 |
| 7, 5885dbc | 64.04 | 63.96 | | |

## The two runs that ended

| Grade | Seed | Core | Host RX | SoC RX | Host TX | SoC TX | SDRAM | Hold | Seconds |
|---|---|---|---|---|---|---|---|---|---|
| 8 | 1 | **94.41** / 90 | 162.23 | 148.37 | 159.41 | 152.21 | 155.69 | 0 | 9,518 |
| 7 | 2 | **83.85** / 75 | 158.70 | 120.66 | 140.92 | 143.35 | 139.47 | 0 | 8,855 |

Word clocks against 120 MHz, SDRAM against 100 MHz. Both runs placed 172
DP16KD, 67,989 / 67,970 LUT-sized cells (81 %) and 41,652 flip-flops,
reported no hold violation, passed `scripts/cdc_report.py` on their routed
delays and packed a bitstream. The SoC RX word clock at grade 7 has 0.66 MHz
to spare.

With the header FIFO's read register back in the fabric, the path from the
block RAM output into the route lookup that limited every run of 0bcbd3f is
gone, and the placer estimates rise by up to 12 MHz. At grade 8 the worst
core path is now inside the route compiler (`rec` to `bm_data` through the
slot map), 10.59 ns in nextpnr's critical path report with 1.48 ns of logic.
The list of `scripts/placed_paths.py` on the routed arcs gives the same path
as 12.17 ns, because it adds its own cell delays (3.05 ns here).

![placement, grade 8, seed 1](pnr-5885dbc-g8-s1-placement.png)
