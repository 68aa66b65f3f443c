# Sign-off run of dca9d4e: peer-to-peer tracker entries and bridge requests that never wait

`make release` ran in a clean clone of dca9d4e from 23:11 UTC on
2026-12-24, with every stage's output in `build/release/`. dca9d4e holds
every RTL, constraint and flow change of this tree: the host parser's header
FIFO in LUT RAM (5885dbc), peer-to-peer tracker entries that end at the
requester's SoC port with a relay on the peer UR valid (review row P11), and
bridge configuration requests that go into a 16-entry request FIFO without a
ready and keep their host NP credit until their completion leaves (row P12).
The commits after dca9d4e change tests, documents, run records and nothing
else (`git diff dca9d4e -- rtl constraints flow scripts Makefile` is empty).

Every stage passed except `model_planted` (below). The simulations ran side
by side with the eight routing runs, and for the first 90 minutes also beside two routing runs of
5885dbc (`runs/pnr-5885dbc-header-lutram.md`):

```
synth_g8 exit 0, 5 min
synth_g7 exit 0, 5 min
model exit 0, 8 min
fourstate exit 0, 12 min
phy_models exit 0, 16 min
model_planted exit 2, 18 min
ooc exit 0, 31 min
trace_long exit 0, 62 min
resets exit 0, 82 min
rates exit 0, 84 min
coverage exit 0, 91 min
full_90 exit 0, 101 min
full_75 exit 0, 105 min
trace_cap exit 0, 41 min
netlist_smoke exit 0, 118 min
seeds_g7 exit 0, 236 min
seeds_g8 exit 0, 275 min
latency_bound exit 0, 0 min
```

## Place and route

`make seeds GRADE=8` and `GRADE=7` ran in the release from 23:22 UTC, eight
nextpnr runs side by side (`--placer static`, router1, block RAMs and reset
synchronizers locked in their regions). Word clocks against 120 MHz, SDRAM
against 100 MHz, core against 90 MHz at grade 8 and 75 MHz at grade 7.

| Grade | Seed | Core | Host RX | SoC RX | Host TX | SoC TX | SDRAM | Hold violations | Crossings | Bitstream | Seconds |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 8 | 1 | **96.11** | 155.01 | 143.88 | 154.68 | 158.20 | 155.98 | 0 | pass | packed | 16,477 |
| 8 | 2 | **95.82** | 175.28 | 136.91 | 165.89 | 151.65 | 157.53 | 0 | pass | packed | 10,689 |
| 8 | 3 | **97.52** | 163.83 | 138.41 | 170.24 | 150.88 | 157.48 | 0 | pass | packed | 8,612 |
| 8 | 4 | **93.36** | 158.53 | 136.18 | 155.62 | 137.93 | 157.75 | 0 | pass | packed | 15,669 |
| 7 | 1 | **82.45** | 137.99 | 129.99 | 143.37 | 131.73 | 139.80 | 0 | pass | packed | 14,141 |
| 7 | 2 | **85.25** | 134.59 | 132.22 | 136.78 | 142.57 | 139.06 | 0 | pass | packed | 10,045 |
| 7 | 3 | **85.63** | 145.54 | 129.79 | 132.38 | 137.08 | 134.86 | 0 | pass | packed | 13,267 |
| 7 | 4 | **82.82** | 135.43 | 120.66 | 140.67 | 146.01 | 135.85 | 0 | pass | packed | 10,912 |

Every run meets every clock, reports no hold violation,
passes `scripts/cdc_report.py` on its routed delays and packed its bitstream.
Placed with the same flow, 173 DP16KD, 68,254 LUT-sized cells (82 %), 1,643
LUT RAM cells and 41,801 flip-flops on grade 8 seed 3. The placer estimated
the core at 77.29, 72.99, 73.32 and 65.84 MHz at grade 8 (seeds 1 to 4) and
65.45, 64.63, 68.33 and 67.10 MHz at grade 7, against 61.56 to 68.50 and
48.04 to 57.91 MHz on 0bcbd3f.

The worst core paths in nextpnr's critical path reports: grade 8 seed 1
10.40 ns in the bridge unit (staged mask to the write data register's enable,
8.21 ns of routing), seed 2
10.44 ns from the downstream queue's port limit table (block RAM output
4.26 ns) into its check flags, seed 3 10.25 ns inside the route compiler
(sorter pop to pre-entry, 6.99 ns of routing), seed 4 10.71 ns from the
downstream queue records into its readout (9.06 ns of routing); grade 7 seed 2 11.73 ns in
the host TX arbiter (configuration completion buffer's valid to the frame
header register's reset, 9.04 ns of routing), seed 4 12.07 ns in the
downstream queue records (fetch to bypass room, 9.95 ns of routing), seed 3
11.68 ns in the same unit (fetch to a record block RAM's address, 9.36 ns of
routing), and the committed seed 1 12.13 ns in the upstream queue records
(bypass class to a node block RAM's address, 9.61 ns of routing). Grade 7
therefore meets every clock on all four seeds. The
SoC receive word clock at grade 7 seed 4 has 0.66 MHz to spare.

![placement, grade 8, seed 3](signoff-dca9d4e-g8-s3-placement.png)

## What failed, and what followed

- `model_planted` caught 23 of 24 planted faults; `queue_select_equality`
  ran into the 300 s limit beside the routing runs and the simulations, as
  in the sign-off run of 0bcbd3f. Run again alone on the same clone with the
  same limit it was caught in 179 s ("liveness property every queue drains
  violated"), so 24 of 24.
- The 512-DP runs pass, and the testbench's dispatch UR check
  (`vsw_tb_ur_delay`) again logged one UR 9 cycles after its header at
  90 MHz and six 10 to 12 cycles after at 75 MHz, against 8, as on 0bcbd3f.
  They come in the traffic phase after the host scan, with host link errors
  injected and no SoC link loss logged before them. The configuration
  request change therefore did not remove them. With the SoC link up the
  host TX arbiter's hold and its window after non-posted headers are off,
  and a UR can wait behind a TLP for the SoC that waits for queue space
  (tracker chapter, Host TX arbitration). The late URs were not traced.

## Other figures

- Full size, 512 DPs (`make toptb-full`): at 90 / 75 MHz idle reads 400.1 to
  415.6 ns / 442.2 to 459.8 ns pin to pin over 24 reads each, UR with the
  SoC link down 351.9 to 364.8 ns / 386.1 to 402.4 ns, UR behind a 256-byte
  write 353.9 to 365.0 ns / 385.5 to 397.9 ns, the figures of 0bcbd3f.
- Rates (`make rates`, 12 passed, 2 strict expected failures): 256-byte
  writes both ways at 3.624 / 3.626 Gb/s in and out host to SoC and 3.646 Gb/s
  SoC to host at 90 / 75 MHz; one-DW completions from the SoC at 19.73 M/s in
  and 19.67 / 19.64 M/s out; one-DW writes and completions alternately to two
  ports leave every 50.0 ns for 50.0 ns in at both clocks; to one port at
  75 MHz completions leave every 53.36 ns and writes every 66.67 ns (the two
  strict expected failures, review rows Q10 and Q11); side channel
  120.00 MB/s with 119.07 MB/s of trace data. Every figure equals 0bcbd3f's.
- `make toptb-resets`: 4 passed (every domain reset alone in mid-traffic,
  link loss and drift on both links, the UR flood with the SoC link down).
- `make trace-long` (2 passed) and `make trace-cap` (2 passed) at both
  clocks.
- `make netlist-smoke`: the smoke test passed on the synthesized netlist
  (0 of 1 failed).
- `make fourstate`: no unknown pin or handshake after reset, the planted
  unreset flop caught; `make phy-models`: 16 of 16.
- Line coverage under the top-level tests: 95.9 % of 3,972 lines (68 passed,
  30 long runs skipped), lowest the queue folder at 91.3 %.
- Units out of context, seed 1, speed 8 / 7 against 120 / 100 MHz: route
  unit 122.7 / 105.8, tracker 125.2 / 105.9, bridge configuration
  133.6 / 113.1, host TX arbiter 146.0 / 116.8; downstream queue
  108.7 / 93.0, upstream queue 107.4 / 94.2, queue records 113.9 / 96.9 and
  115.0 / 100.0, trace core clock 130.8 / 115.0 against 133, and the SoC
  link's transmit word clock 158.9 MHz at speed 7 against 160 miss their
  aims as on 0bcbd3f; every other unit meets.
- `make test` in the working checkout on the RTL of dca9d4e, with 6 workers beside the
  routing runs: 399 unit, model and script tests passed with 1 listed miss,
  68 top-level passed with 30 long runs skipped.
- Latency: the top-level `latency` test on dca9d4e gives every pin-to-pin
  figure and cycle count of 62600a7 (`runs/latency-cycles-dca9d4e.md`).

## Latency table

The release's last stage (`scripts/latency_bound.py --check`) passed on the
inputs of dca9d4e. It was run again by hand after the routed grade-8 figure
of the committed seed (96.11 MHz) was entered; grade 7 keeps 72.64 MHz, the
slowest on record, below this RTL's 82.45 to 85.63 MHz.
Every required row is within 500 ns, the slowest the idle read behind a short
frame, 486.5 ns at 75 MHz and 494.7 ns at 72.64 MHz.
