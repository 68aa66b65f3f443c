# Release 1.1: `make release` on 5e0d3ec

`make release` ran in a clean clone of 5e0d3ec from 06:56 UTC, with every
stage's output in `build/release/`. A second clone of the same commit ran the
top-level latency test with the boundary valids watched and the UR flood with
the host transmitter watched (`runs/latency-cycles-5e0d3ec.md`). The
commits after 5e0d3ec change no RTL, constraint or flow setting: they fix
three tests that the merge of the session's branches had broken (the
tracker-release test's timeout, the F2 probe's path into the split queue, the
random-traffic credit loop) and the netlist smoke's include path and block
RAM model, and they add documents and records. Other simulations and the
two netlist smoke reruns shared the machine, so the minutes are long.

```
synth_g8 exit 0, 5 min
synth_g7 exit 0, 6 min
model exit 0, 8 min
fourstate exit 0, 7 min
phy_models exit 0, 11 min
model_planted exit 2, 14 min
netlist_smoke exit 2, 14 min
ooc exit 0, 18 min
rates exit 0, 32 min
trace_long exit 0, 35 min
coverage exit 2, 37 min
resets exit 0, 46 min
full_90 exit 0, 59 min
full_75 exit 0, 61 min
trace_cap exit 0, 24 min
seeds_g8: all four seeds routed and packed (make pnr exit 0 each)
seeds_g7: routing stopped by hand after about 1 h 50 min, see below
```

## Place and route

`make seeds GRADE=8` and `make seeds GRADE=7`, committed seed 1 for both
grades, eight nextpnr runs side by side (`--placer static`, router1). The
crossing column is `scripts/cdc_report.py` against the routed report, the
bitstream column `ecppack`.

| Grade | Seed | Core | Host RX | SoC RX | Host TX | SoC TX | SDRAM | Hold | Crossings | Bitstream | Seconds |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 8 | 1 | 90.48 | 155.09 | 137.12 | 162.00 | 160.54 | 157.95 | 0 | pass | packed | 5707 |
| 8 | 2 | 95.57 | 174.22 | 145.20 | 157.23 | 157.98 | 163.83 | 0 | pass | packed | 5686 |
| 8 | 3 | 97.47 | 165.23 | 135.50 | 162.63 | 160.38 | 154.04 | 0 | pass | packed | 5443 |
| 8 | 4 | 94.13 | 166.42 | 150.38 | 171.64 | 153.80 | 159.97 | 0 | pass | packed | 4620 |
| 7 | 1 to 4 | routing not finished (below) | | | | | | | | | |

Grade 8 is met on all four seeds: the core reaches 90.48 MHz on the
committed seed 1 and 95.57, 97.47 and 94.13 MHz on seeds 2 to 4 against 90,
every word clock 135.50 MHz or more against 120, the SDRAM clock 154.04 MHz or
more against 100, no hold violation, every crossing within its routed bound
and every bitstream packed. On the release commit 6c5c649 the core reached
82.47 to 84.09 MHz (`runs/release-1.0.md`). Seed 1's worst path, with
0.06 ns to spare:

```
clk-to-q  0.40  0.40 Source route.compiler.rec_TRELLIS_FF_Q_126.Q
   setup  0.00 11.05 Source route.compiler.dt_data_TRELLIS_FF_Q_3.CE
1.65 ns logic, 9.40 ns routing
```

Seeds 3 and 4 end in the same compiler registers (`bm_data`), seed 2 in the
downstream queue's record address from its list push flag (10.46 ns). The
queue's execute stage, the limit of every release-1.0 seed, is no longer
among them.

Grade 7 did not finish. The four placements estimated the core at 63.96 to
69.05 MHz (the trial of 355db79 estimated 61.76 to 63.14 and routed 79.22 and
81.90), but router1 stalled: during routing the overused wires
stood at 62,783, 40,492, 25,398 and 30,026 on seeds 1 to 4 when they were stopped after 5,941 to 6,177 s of routing, nearly flat for the last 30 minutes while the time
per thousand arcs grew from 9 s to over 60 s. The runs were stopped by hand
before the end of the session, so no grade-7 figure of 5e0d3ec exists. The
trial of 355db79, which had the queue's loop cut but not the later merges,
met every clock and hold at grade 7 on seed 1 (core 81.90 MHz) and missed
only the host receive word clock on seed 2 (115.05 MHz, since shortened in
the PHY training path) (`runs/pnr-trial-355db79.md`).

![placement, grade 8, seed 1](release-1.1-5e0d3ec-g8-s1-placement.png)

## Simulation

| Stage | Result |
|---|---|
| `full_90`, `full_75` (512 DPs) | pass; idle reads 388.9 to 402.0 ns at 90 MHz and 428.8 to 441.8 ns at 75 MHz, UR with the SoC link down 352.7 to 365.5 and 386.0 to 401.7 ns, behind a 256-byte write 353.4 to 365.4 and 384.0 to 402.9 ns |
| `resets` | pass: every domain reset alone, link loss and drift, and the UR case: 512-read flood at most 377.4 / 417.8 ns and behind the flush at most 380.8 / 395.7 ns at 90 / 75 MHz |
| `rates` | 6 passed: 256-byte writes both ways at 3.624 / 3.626 Gb/s host to SoC and 3.646 Gb/s SoC to host, side channel 120.00 MB/s with 119.07 MB/s of trace, one-DW completions 19.67 / 19.64 M/s out for 19.73 M/s in at 90 / 75 MHz |
| `trace_long`, `trace_cap` | pass; at the cap 160.00 MB/s of capture with readout at 118.78 MB/s beside it |
| `fourstate` | pass, no unknown pin or handshake from reset through link-up (139 us); the planted unreset LED flop is caught |
| `phy_models` | 16 of 16 |
| `model` | every model passes: link replay, `link_order` 44,483 states, `link_order_fc` 1,174,267 states in 15 s, `queue_select` 1,666,533 states in 282 s, `queue_select_up` 392,505 states in 64 s |
| `model_planted` | 23 of 24 planted faults caught; `queue_select_equality` hit the 300 s limit at a load of about 25 and counts as a failure in the run. Run again in the same clone at a load of about 7, all 24 were caught, `queue_select_equality` in 196 s |
| `coverage` | 44 passed, 2 failed (`late_release`, `f2_reads_behind_peer_write`, below), so the stage failed before its report. `scripts/coverage_report.py` over the run's 24 coverage files, the two failing tests' included, gives 95.7 % of 3,947 lines (aim 90 %), the bridge configuration at 97.7 %, the queue folder lowest at 90.8 % |
| `netlist_smoke` | failed to build: the UR delay check's bench module includes `vsw_defs.vh`, which the netlist root does not hold. With the include path given (4fe1bde) the rebuild in the main checkout stopped at once on the latest-limit table's 1-bit block RAMs (`ERROR DP16KD model: widths 1 and 1 not modelled`); c4ae032 models widths 1, 2 and 4, and the rebuild with it was still compiling the netlist when the session ended, so the netlist smoke test has no result on this RTL |
| `ooc` | every unit placed and reported; aims missed are listed below |

The two coverage failures came from the merge of the session's branches, not
from the RTL. `late_release` set the tracker timeout to one tick, and since
the timeout is coarse by a tick, six reads taken just before a tick were
answered with UR on every merged commit (the branch it came from passed by
its phase). It now uses two ticks and passes (f8ac29d). The F2 probe read the
writer state from the queue's top, which the split moved into its writer
part; with the new path it passes on f8ac29d.

## Units out of context (seed 1)

| Unit | Speed 8 (aim 120) | Speed 7 (aim 100) |
|---|---|---|
| route unit | **114.5** | 111.4 |
| downstream queue (`EBR=1`) | **109.3** | **93.7** |
| upstream queue (`EBR=1`) | **112.1** | **99.5** |
| queue records, downstream / upstream | **113.7** / **116.2** | **97.9** / **97.7** |
| queue writer, readout | 122.2, 142.5 | 106.8, 122.0 |
| bridge configuration, tracker, host TX arbiter | 125.4, 125.9, 136.5 | 106.9, 109.0, 115.4 |
| trace, core clock (aim 133) | 133.7 | **111.1** |
| links and parser, word clocks (aim 160) | 172.2 or more | 161.0 or more |

`make ooc` exits 0 when every unit has a report; a miss is marked in its
summary, not counted as a failure.
