# Sign-off run of 10b5618: the eight pin-level faults mended

`make release` ran in a clean clone of 10b5618 from 02:47 UTC, with every
stage's output in `build/release/`. 10b5618 holds every RTL, constraint and
flow change for the eight faults seen at the device pins (review rows P2 to
P8, S6 and Q11): the NP lanes of the queue inputs, the credit class from the
Type field, UR completions without SoC credit, the transmitter's pick after a
resume, the event toggles on one reset, the first compile after the reset
sweep, one-DW TLPs every three cycles, and the SDRAM pin registers in the I/O
cells. Other simulations and three grade-7 routing trials shared the machine
for the first two hours.

```
synth_g8 exit 0, 5 min
synth_g7 exit 0, 5 min
model exit 0, 7 min
fourstate exit 0, 7 min
phy_models exit 0, 11 min
model_planted exit 2, 15 min
netlist_smoke exit 2, 15 min
ooc exit 0, 23 min
trace_long exit 2, 35 min
resets exit 2, 50 min
coverage exit 2, 59 min
full_90 exit 1, 67 min
full_75 exit 1, 70 min
rates exit 0, 65 min
trace_cap exit 0, 36 min
```

## Place and route

`make seeds` for each grade, eight nextpnr runs side by side (`--placer
static`, router1). Targets are 90 MHz (grade 8) or 75 MHz (grade 7) for the
core, 120 MHz for the word clocks and 100 MHz for the SDRAM clock. No run
reported a hold violation, and in every finished run every crossing was
within its routed bound (`scripts/cdc_report.py`).

| Grade | Seed | Core | Host RX | SoC RX | Host TX | SoC TX | SDRAM | Bitstream | Seconds |
|---|---|---|---|---|---|---|---|---|---|
| 8 | 1 | 90.27 | 164.88 | 142.33 | 165.13 | 148.85 | 162.31 | packed | 8243 |
| 8 | 2 | 90.83 | 168.80 | 152.07 | 155.33 | 155.40 | 159.08 | packed | 7812 |
| 8 | 3 | 93.36 | 168.07 | 145.92 | 163.83 | 154.25 | 163.29 | packed | 6878 |
| 8 | 4 | 95.10 | 158.15 | 144.22 | 172.92 | 148.06 | 158.45 | packed | 7440 |
| 7 | 1 | 82.73 | 153.66 | 123.09 | 134.21 | 127.98 | 136.74 | packed | 7534 |
| 7 | 2 | 83.91 | 144.03 | 128.75 | 133.96 | 122.58 | 136.35 | packed | 9485 |
| 7 | 3 | 79.23 | 147.82 | 123.03 | 137.68 | 134.54 | 136.07 | packed | 9516 |
| 7 | 4 | 83.89 | 139.47 | **118.58** | 134.16 | 121.79 | 136.52 | packed | 8087 |

Grade 8 is met on all four seeds, and grade 7 on seeds 1 to 3 (`make seeds
GRADE=7` exits 2 for seed 4). Its worst core path on the committed seed
is in the route compiler, `step_match` into `step_up` (11.08 ns, 9.06 ns of it
routing), as on 5e0d3ec. The SDRAM domain keeps the figures of 5e0d3ec (154.04 to 163.83 MHz at
grade 8) with its pin registers in the I/O cells; nextpnr does not time the
pads themselves. Seed 4 at grade 7 misses the SoC receive word clock on one path:

```
clk-to-q  0.46  0.46 Source soc_phy_rx.rx_freeze_LUT4_Z_D_TRELLIS_FF_Q.Q
 routing  2.23  3.46 Net soc_rx_freeze (113,55) -> (92,44)
 routing  2.73  6.40 Net soc_parser.is_tlp_..._Z[1] (92,44) -> (114,63)
   setup  0.00  8.43 Source soc_link.receiver.poisoned_TRELLIS_FF_Q.DI
```

The PHY's freeze flag passes one LUT into the link's receive FIFO write,
which the placer put 21 columns away, and comes back through the restart
logic, five LUT levels with 6.9 ns of routing. A register on `rx_freeze` at
the link's input would cut it.

![placement, grade 7, seed 1](signoff-10b5618-g7-s1-placement.png)

## What failed, and the fix that followed

Four stages failed on one fault of the NP lanes. A configuration or I/O write
keeps its data DW in the header, so it leaves the lane as a header alone, and
the lane returned one NP header credit and no data credit for it. The host
then ran out of NP data credit after eight such writes to SoC functions, and
the reads queued behind them in the host never left:

| Stage | Failure on 10b5618 |
|---|---|
| `full_90`, `full_75` | 12 host requests without a completion for 600 us |
| `trace_long` | 8 host requests without a completion for 600 us |
| `resets` (`resets_all`, `link_loss`) | 7 and 15 host TLPs never arrived at the SoC |

A probe of the host model in `link_loss` showed its NP data limit stuck at 15
with 15 consumed and 21 TLPs waiting. 7fecedd returns the data credit with
the header (`np_back_data`) and adds the top-level test
`cfg_write_data_credit`, which fails at the ninth write on 10b5618 and passes
after the fix. `link_loss` passes after the fix and before the lanes
(a416595), and fails on 10b5618.

`coverage` failed on five tests that watched the receiving FIFO by its old
instance names or expected 16 NP headers in it (the NP lane holds 8); the
tests were changed in 348c466. `model_planted` caught 23 of 24 planted
faults; `queue_select_equality` ran into the 300 s limit with eight routing
runs on the machine. `netlist_smoke` stopped in Verilator on the SDRAM data
bus: the netlist flow's `opt_expr -mux_undef` folded the I/O buffer's
tristate into a register on the inout port. The flow now runs `tribuf` first
(see the reruns below).

## Other figures

- Units out of context, seed 1, speed 8 / 7 against 120 / 100 MHz: route
  unit 121.0 / 99.1, downstream queue 108.7 / 93.0, upstream queue
  107.4 / 94.2, queue records 113.9 / 96.9 and 115.0 / 100.0, writer
  122.9 / 107.9, readout 136.9 / 118.7, bridge configuration 125.0 / 112.4,
  tracker 125.9 / 109.0, trace core clock 130.8 / 115.0 against 133, SoC
  link transmit word clock 158.9 MHz at speed 7 against 160; every other
  unit meets its aim.
- Rates (`make rates`, 12 passed, 2 strict expected failures): 256-byte
  writes both ways at 3.624 / 3.626 Gb/s at 90 / 75 MHz, one-DW completions
  from the SoC 19.67 / 19.90 M/s out, one-DW writes and completions to two
  ports 50.0 ns a frame out for 50.0 in at both clocks; to one port at 75 MHz
  completions leave every 53.36 ns and writes every 66.67 ns with the host
  held back by credit (the two strict expected failures, review row Q10).
- Latency (coverage run): idle read 405.3 to 406.3 ns pin to pin at 90 MHz.
- Line coverage, from the coverage run's data with its five failing tests
  counted: 96.0 % of 3,949 lines, lowest the queue folder at 91.0 %.
- `trace_cap` passed at both clocks, `phy_models` 16 of 16, four-state run
  no unknown sample.

## Reruns after the fix

- `make trace-long` at 90 MHz on e5433c9 (RTL of 7fecedd): passed.
- `link_loss` (`VSW_LONG=1`, RTL of 7fecedd with a lane probe added to the
  test): passed; on 10b5618 it lost 15 host TLPs, on a416595 (before the
  lanes) it passed.
- `make model planted` beside the routing runs: 24 of 24 caught.
- `make mutants` on e5433c9: 5 of 5 caught.
- `make netlist-smoke` with `tribuf` (RTL of 348c466) got past Verilator's
  reading of the netlist, where 10b5618's run had stopped, and was still
  compiling after an hour when it was stopped, so it has no result.
- `run_full.py` at 90 and 75 MHz on e5433c9 ran for 40 minutes and was
  stopped before its end; `resets_all` was not run again.
