# Route unit out of context at 120 and 100 MHz

The route unit (`vsw_route`) is the device's next limit once the ordering
queue closes. Its line in `flow/ooc_units.txt` aims at 120 MHz at speed 8 and
100 MHz at speed 7. On the release RTL (`ccd5597`, route RTL as on 6c5c649) it
reached 111.63 / 108.89 MHz at speed 8 and 96.57 / 99.20 MHz at speed 7 on
seeds 1 / 2. This record follows the worst paths from there.

Every run synthesized the tree once with the commands of `flow/ooc_unit.sh`
(`yosys synth_ecp5 -nowidelut -top vsw_route`) and ran nextpnr on both speeds
and both seeds side by side, four at once (`--out-of-context --placer static
--seed 1|2`, `--freq 120` and `100`). The same nextpnr runs dumped the routed
arcs after routing (`--post-route`, as `flow/arc_dump.py` does, with net
names), and the longest paths by endpoint were ranked from them with the cell
delays of nextpnr's own report, so that the next few paths behind the worst
were known as well. The figures in the tables are nextpnr's.

## Runs

| RTL | Seed | Speed 8 (MHz) | Speed 7 (MHz) | Worst path (speed 8 / speed 7) |
|---|---|---|---|---|
| `ccd5597` | 1 | 111.63 | 96.57 | upstream decision into its FIFO / walk step into `chain_up` |
| `ccd5597` | 2 | 108.89 | 99.20 | walk step into the sweep state / walk read flag into `step_match` |
| `d1d4a82` | 1 | 108.17 | 99.48 | sweep row copies into the lowest-slot table / upstream INTx step |
| `d1d4a82` | 2 | 115.90 | 100.98 | upstream INTx step / lowest-slot write |
| `8d1bc2c` with the row flags of `0bed046` | 1 | 114.17 | 99.61 | UP event's lowest-slot read into `step_up` / wire rescan into the host credit |
| `8d1bc2c` with the row flags of `0bed046` | 2 | 112.21 | 92.44 | wire rescan into the host credit, at both |
| `2b033e8` | 1 | 117.19 | 101.24 | lowest-slot write / downstream dispatch into its FIFO count |
| `2b033e8` | 2 | 97.35 | 85.05 | row copy select / lowest-slot write, placement spread over 70 columns |
| `1b02123` with the row select of `66d303f` | 1 | 108.61 | 96.45 | tree writer merge / a sweep event into `step_up` |
| `1b02123` with the row select of `66d303f` | 2 | 108.41 | 96.66 | downstream leaf compare into its FIFO / walk step into the position write |
| `d6794c0` with the label compare one cycle early (trial) | 1 | 96.09 | 91.27 | child-info RAM output into the early label compare, at both |
| `d6794c0` with the label compare one cycle early (trial) | 2 | 101.65 | 92.14 | the same |
| `d6794c0` | 1 | 115.74 | 102.54 | lowest-slot write / sorter merger into the leaf room flag |
| `d6794c0` | 2 | 114.61 | 99.51 | lowest-slot write, at both |
| `b4b1b48` | 1 | 122.03 | 104.71 | upstream root compares into the L1 address / UP event's lowest-slot read |
| `b4b1b48` | 2 | 121.23 | 101.46 | INTx wire read / sorter merger into the leaf room flag |
| `b4b1b48` with the leaf count ready both ways (trial) | 1 | 117.44 | 105.49 | UP event's lowest-slot read, at both |
| `b4b1b48` with the leaf count ready both ways (trial) | 2 | 120.48 | 100.52 | walk step into the position write / tree writer merge |
| `cba96ed` | 1 | 121.76 | 106.02 | sorter output into the row fetch / into the event register |
| `cba96ed` | 2 | 119.29 | 99.75 | downstream dispatch into the credit return / tree writer merge |
| `5de555c` | 1 | 124.13 | 104.74 | row copy select / upstream root compares into the L1 address |
| `5de555c` | 2 | 124.13 | 109.76 | sorter fetch address into the buffer RAM / sorter output into the row fetch |

## Causes and fixes

On `ccd5597` three of the four runs stopped in the compiler's walk step. The
step's 63 match flags fed a 63-way OR (three LUT levels) into `step_cont`,
which drove the `chain_up` write enable of a distributed RAM and the read
flag, and the read flag in turn was the enable of the 63 match flags and the
other step registers, so one late signal fanned out across the sweep.

```
ccd5597, speed 7, seed 1   clk-to-q  0.46   0.46 compiler.step_match_TRELLIS_FF_Q_25.Q
                           logic     0.21   4.89 compiler.reading_LUT4_Z_C_LUT4_C_1_D_LUT4_Z.F
                           routing   1.52   6.41 (68,26)
                           setup     0.33  10.35 compiler.chain_up.0.4$DPRAM_COMB3.WRE
                           10 LUT levels, 72 % routing
```

`d1d4a82` loads the step registers in every cycle (they are read only in the
cycle after a read) and applies a continuing step to `chain_up` and the
displaced-UP check a cycle later from `step_up` and `cur_level`. The walk
step left the worst paths of every later run.

The fourth run of `ccd5597`, and the runs of `d1d4a82`, stopped in the
upstream engine. The decision ran from the registered context through the
ID-route compare, the priority chain of dispatch kinds and their one-hot
flags into the decision FIFO (ten LUT levels), and the INTx step read its
wire fields from the NH store's distributed RAM. `8d1bc2c` forms the
outcome terms as the decision registers load, leaving only the own-window
hit to combine, and registers the INTx fields, which the message has two
cycles at the head to use.

```
ccd5597, speed 8, seed 1   clk-to-q  0.40   0.40 up.dec_ctx_TRELLIS_FF_Q_4.Q
                           setup     0.00   8.96 up.decision_fifo.mem.0.15$DPRAM_COMB3.WD
                           10 LUT levels, 75 % routing
```

The sweep's row copies were next. Each copy compared its UP with the write
address and took the clear as a write, so the phase decode, the clear
counter and three 6-bit compares stood between the applied event and the
next row. `0bed046` holds the copies at zero until the sweep runs (the table
is all zero by then) and keeps whether a held entry has the applied event's
UP in three flags that follow the entries' moves, with an assertion that
checks them against the entries. `66d303f` selects the copies on the applied
event instead of the pop, which also carried the drain's phase terms. The
same commits split the record pass's device-row update over two cycles and
register the compile request, and `7238c25` and `597d6cc` take the encoder
out of the sorter's fetch arbiter and the 32-way device select out of the
downstream decision.

With these, the upstream wire rescan led at both speeds of seed 2 on
`8d1bc2c`: the 10-bit compares of old and new host counts ran into the send
decision and on into the host header credit. `1b02123` registers the level
compares, and `ac7d2a0` lets the credit count's take pick between two ready
counts. `66d303f` also makes the tree writer's key compare a cycle early and
flushes it a cycle after a registered end of the sweep.

A trial made the label compare early too, from the child-info read. That
read is the block RAM's own output register, with 3.8 ns of clock to output,
so it routed at 96.09 / 101.65 MHz at speed 8 and was taken back to the key
compare alone before `66d303f`.

On `d6794c0` three of the four runs stopped on the lowest-slot write: the new
row, a 32-bit carry chain to isolate its lowest set bit, and a 32-to-5
encoder into the two lowest-slot tables.

```
d6794c0, speed 8, seed 1   clk-to-q  0.40   0.40 compiler.act_wdata_LUT4_Z_18_D_LUT4_Z_A_TRELLIS_FF_Q.Q
                           setup     0.00   8.64 compiler.min_walk.0.4$DPRAM_COMB3.WD
                           6 LUT levels and 29 carry steps, 68 % routing
```

`b4b1b48` finds the lowest slot by a tree over the row's eight nibbles,
which builds the index while it chooses the first non-empty nibble, with no
carry chain and no encoder. The tree was compared with a reference loop on
200,000 rows (every single bit, the empty row and random rows) in an Icarus
testbench written for the purpose and not kept; the route tests ran on the
commit as well.

`b4b1b48` met both aims on both seeds, but its head FIFO still had the form
of `2b033e8`, which worked out the next count for both values of the pop and
kept both as nets. Alone, that FIFO's pop reaches every flop within two LUT
levels, as the earlier one's does, so the form shortened nothing, and it
took the queue input FIFOs' push valids to three LUT levels, which
`make boundary` reported as six new findings. `cba96ed` restores the earlier
FIFO (the boundary check then has no new finding and none gone), and seed 2
missed by 0.6 % at speed 8 and 0.25 % at speed 7. Its speed 7 limit was the
tree writer's label compare, which `5de555c` takes out of the merge with one
more label register: both compares against the held boundary are made as a
label moves into it, and an assertion checks them.

```
cba96ed, speed 7, seed 2   clk-to-q  0.46   0.46 compiler.mid_slot_ref_TRELLIS_FF_DI (a translation register)
                           setup     0.00  10.02 compiler.do_emit_TRELLIS_FF_DI.DI
                           8 LUT levels, 79 % routing
5de555c, speed 7, seed 2   clk-to-q  0.46   0.46 compiler.sorter.pop_TRELLIS_FF_CE_6.Q
                           setup     0.00   9.11 compiler.row_pre_TRELLIS_FF_Q_30.DI
                           6 LUT levels, 81 % routing
```

The trial on `b4b1b48` gave each sorter leaf its next count for both values
of the merger's pop. It shortened the leaf room path of seed 2 at speed 7 but
routed seed 1 at speed 8 at 117.44 MHz, so it was not committed.

`5de555c` was then run with the unit's own command, `OOC_SEED=1` and `2 sh
flow/ooc_unit.sh vsw_route 120 100`, each seed in its own export of the
commit so that the outputs did not collide. Both gave the figures above
exactly, and `scripts/ooc_summary.py` reads:

```
| vsw_route | 8 | 17596 | 12719 | 75 | clk | 124.1 | 120 |    (seed 1)
| vsw_route | 7 | 17596 | 12719 | 75 | clk | 104.7 | 100 |    (seed 1)
| vsw_route | 8 | 17596 | 12719 | 75 | clk | 124.1 | 120 |    (seed 2)
| vsw_route | 7 | 17596 | 12719 | 75 | clk | 109.8 | 100 |    (seed 2)
```

## Before and after

| RTL | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | LUT-sized cells | Speed 8, seeds 1 / 2 (MHz) | Speed 7, seeds 1 / 2 (MHz) |
|---|---|---|---|---|---|---|---|---|
| `ccd5597` | 9,184 | 2,262 | 511 | 12,662 | 75 | 17,544 | 111.63 / 108.89 | 96.57 / 99.20 |
| `5de555c` | 9,212 | 2,264 | 511 | 12,719 | 75 | 17,596 | 124.13 / 124.13 | 104.74 / 109.76 |

The worst path of `5de555c` at speed 8 is 8.06 ns against 8.33 on both
seeds, so the margin is about 3 %, and the next paths (sweep row copies,
sorter output, the UP event's lowest-slot read, the upstream root compares)
follow within a few tenths of a nanosecond. Over this work the limit moved
with nearly every netlist, as it did before, and a change that shortened one
path often routed slower elsewhere (the trials above, and `2b033e8` at
97.35 / 85.05 MHz on seed 2).

## Behaviour, latency and rates

The route tests (`python3 -m pytest -q -n 3 tests/unit/route`, four test
files, run with two workers) passed on the RTL of every run in the table
from `8d1bc2c` on. `d1d4a82` was tested only together with the first form of
the upstream decision, and `ccd5597` was not tested here. `test_route` and
`test_compile` were also run with their logs, on `ccd5597`, `b4b1b48` and
`5de555c`:

| Check | `ccd5597` | `b4b1b48` | `5de555c` |
|---|---|---|---|
| UR issue after the header's accept, `soc_link_down` | 8 to 22 cycles over 96 requests | 8 to 19 over 101 | 8 to 19 over 96 |
| UR issue behind a 256-byte write, `ur_passes_payload_move` | 9, 10, 8, 8 | 8, 8, 8, 8 | 8, 8, 8, 8 |
| 64 header-only TLPs from the SoC, `upstream_header_rate` | MRd 126 / 110, Cpl 130 / 110 cycles | the same | the same |
| payload words, `full_rate_through_credits` | 256 in 263 cycles | the same | the same |
| full-table compile, random tree / chain of 64 UPs | 18,156 / 17,688 cycles | 18,157 / 17,689 | 18,158 / 17,690 |

The bench sends as the engines take, so the same seed does not give the same
requests on both trees, and the UR spreads differ for that reason. The best
case stays at 8 cycles, the read path's decision still enters its FIFO at
edge 7 and leaves at edge 8, and the upstream rate is one header every second
cycle as before. The compile grows by one cycle on `b4b1b48` (the writer's
flush) and by one more on `5de555c` (the merge's label register), against
the limit of 18,750. The wire rescan sends its messages a cycle later than
before, and a compile starts a cycle after its request.

On `d1a1d8b` the route tests with three workers failed twice, in `test_map`
and `test_compile`, with hundreds of "unresolved functor reference" lines
from Icarus: both build the same top into one build directory, and with
three workers they ran at once. The commit after gives `test_compile` a
directory of its own, and all four files then passed with three workers.

The top-level test (`python3 -m pytest -q -n 3 --dist loadfile
tests/top/test_top.py`, smoke and minimum frames at 90 MHz) passed on
`e670463`, whose RTL is that of `5de555c` with one comment changed. The
smoke's six idle reads took 430.6 to 438.7 ns pin to pin at 90 MHz
(429.6 to 437.7 ns on `c6e66f5`, `runs/route-size-timing.md`). Without
`--dist loadfile` the two 90 MHz configurations run on two workers and share
one Verilator build directory: one run lost its compiler to a kill signal
while the other rebuilt, and a second failed with "Text file busy" on the
simulator binary, each time with the other configuration passing.

`make boundary` on `5de555c` ends with "0 findings not in
flow/boundary_known.txt, 0 listed findings gone", so the route unit's
boundary findings are unchanged and the known list was not regenerated.

## Not done or not checked

- Seeds other than 1 and 2 were not run, and the whole design was not placed
  and routed with these changes.
- The other units that share `vsw_credit_count` (proved equal to its previous
  form) were not timed again out of context.
- The lowest-slot tree was checked in a throwaway testbench, not a committed
  one; the route tests cover it only through the compiles they run.
- The long top-level runs (`VSW_LONG=1`) were not run.
- The queue input FIFO's assertion ("header with payload taken before the
  last one's words", `vsw_route_inbox`) reports errors in `test_route` on
  `ccd5597` as on the new RTL (646, 627 and 631 times in the three logs,
  most in `random_hierarchy_with_rewrites`). It uses `$error`, so the tests
  pass regardless. Whether the bench or the FIFO is at fault was not looked
  into.
