# Route unit size and out-of-context timing

The route unit was the largest unit of the design and missed its
out-of-context aims (120 MHz at speed 8, 100 MHz at speed 7). This record
gives the size and timing steps taken on it, all measured on `vsw_route`
alone:

```
yosys: read_verilog -Irtl/include rtl/**/*.v; synth_ecp5 -nowidelut -top vsw_route; stat
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 120 --placer static --seed 1 --detailed-timing-report
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100 --placer static --seed 1 --detailed-timing-report
```

These are the commands of `flow/ooc_unit.sh` for the `vsw_route` line, run
by hand so that both speeds ran side by side. Only seed 1 was run. The size baseline is `aabc25f`. The timing baseline is `f0fc521`
from `runs/route-boundary.md`, whose route RTL differs from `aabc25f` only by
the registered compile handshake and intake counts of `985cc7a` and `9126bc6`.

## Size

Most of the unit's LUT positions went into wide data that was stored more
than once and into compares that a different tree shape does not need:

- Each engine kept the whole NH (152 bits) in its context FIFO, its decision
  register and its decision FIFO (217 and 205 bits wide with the decision).
- Each lookup pipeline compared 28 root keys of 44 bits on carry chains,
  plus 3 at L1, 3 at L2 and 4 in the leaf.
- The sweep kept its 64 x 32 active-row table three times for the read ahead.
- The map queued leaf and L2 writes in 4-deep FIFOs of 240 and 139 bits.

The fixes, in order:

| Commit | Change |
|---|---|
| `2cb9a76` | the NH waits in one FIFO per engine from intake to dispatch; the context and decision FIFOs carry only what the decision reads (36 and 67 bits downstream, 78 and 63 upstream) |
| `7ccce09` | 14 root keys over L1 nodes of 7 keys (2,400 entries, 28 compares per pipeline instead of 38); leaf RAM without the first key; one active-row table, with each held event carrying its row |
| `19e5b06` | leaf and L2 writes taken from the compiler's output registers, with a one-cycle early hold of the upstream engine, instead of queues |
| `41f85ff`, `889afbc`, `c57e30e`, `0a18f86` | timing work below, which moved a few hundred LUT4 either way |
| `4ea5282`, `c6e66f5` | UP table address registered (in a block RAM on `4ea5282`, back in distributed RAM on `c6e66f5`); NH store without a count |

Synthesized cells, and LUT-sized cells (`TRELLIS_COMB`) after packing:

| RTL | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | LUT4 + 2 CCU2C + 2 DPR16X4 | LUT-sized cells |
|---|---|---|---|---|---|---|---|
| `aabc25f` | 9,243 | 2,690 | 696 | 13,734 | 66 | 16,015 | 19,617 |
| `7ccce09` | 8,951 | 2,223 | 585 | 12,589 | 75 | 14,567 | 17,645 |
| `41f85ff` | 9,076 | 2,223 | 490 | 12,578 | 75 | 14,502 | 17,200 |
| `889afbc` | 9,056 | 2,223 | 490 | 12,623 | 75 | 14,482 | 17,180 |
| `c57e30e` | 8,967 | 2,229 | 490 | 12,644 | 75 | 14,405 | 17,107 |
| `4ea5282` | 8,899 | 2,232 | 462 | 12,679 | 76 | 14,287 | 16,881 |
| `c6e66f5` | 9,111 | 2,232 | 490 | 12,642 | 75 | 14,555 | 17,261 |
| `0a18f86` | 8,959 | 2,232 | 490 | 12,642 | 75 | 14,403 | 17,109 |

From `aabc25f` to `0a18f86`, the RTL at the end, the carry cells fell by 458
(the root compares), the distributed-RAM blocks by 206, the flip-flops by
1,092 and the LUT4 by 284. Counted as LUT4 + 2 CCU2C + 2 DPR16X4 that is
1,612 fewer, short of the 2,000 we aimed for. Counted as packed LUT-sized
cells it is 2,508 fewer, and counting six LUT positions for each DPR16X4 it
is 2,436 fewer (18,799 to 16,363). The unit takes 9 more block RAMs in all
(66 to 75). The L1 copies grow from 4 to 9 each (308 bits), and the leaf RAM
is 13 on `c6e66f5` (`synth_ecp5 -noflatten`). Dropping the first leaf key from the leaf RAM
gained nothing in the flat synthesis, because yosys had already trimmed
those unread bits, but it narrowed the write path. By the hierarchical
synthesis (`-noflatten`) of `aabc25f` and `c6e66f5`, the distributed RAM went
from 183 to 138 blocks in the engines' FIFOs, from 118 to 12 in the map's
write queues and from 216 to 152 in the compiler.

## Timing

| RTL | Speed 8 | Speed 7 | Limiting path |
|---|---|---|---|
| `f0fc521` (`runs/route-boundary.md`) | 107.1 MHz | 94.4 MHz | upstream dispatch into the decision FIFO's head (8), walk step into the chain-position write address (7) |
| `7ccce09` | 97.6 MHz | 90.8 MHz | upstream dispatch into the decision FIFO's take and count, at both |
| `41f85ff` | 105.5 MHz | 92.6 MHz | the walk's read cycle into the group encode, at both |
| `889afbc` | 112.3 MHz | 94.7 MHz | sweep row update into the lowest-slot write (8), sorter `group_in` (7) |
| `c57e30e` | 115.9 MHz | 99.7 MHz | record pass UP table read and write (8), upstream L1 compare into the L2 RAM address (7) |
| `4ea5282` | 108.0 MHz | 95.5 MHz | downstream dispatch's pop into the NH FIFO pointer (8), walk step decision into the step registers (7) |
| `c6e66f5` | 112.4 MHz | 96.1 MHz | sorter merger compare into a leaf FIFO refill, at both |
| `0a18f86` | 120.8 MHz, meets the aim | 96.7 MHz | sweep row copies into the next row register, at both |
| `043c5d3` (reverted by `437f9e1`) | 104.7 MHz | 93.3 MHz | not read |

The first run after the size work was slower. With the narrow decision FIFO
the upstream dispatch still decided the pop from the completion-match state
and the credits, and the pop then ran through the FIFO's take into its count:

```
7ccce09, speed 7  clk-to-q  0.46   0.46 cm_rsp_valid_..._TRELLIS_FF_Q.Q
                  logic     0.21   7.14 up.decision_fifo.pop_LUT4_Z.F
                  logic     0.21   7.76 up.decision_fifo.head_free_LUT4_Z.F
                  setup     0.00  11.01 up.decision_fifo.take_..._TRELLIS_FF_Q_2.DI
```

`41f85ff` registers the upstream pop, so the FIFO heads move a cycle after
the dispatch and the old head is not live in that cycle. Header-only TLPs
from the SoC then leave at most every second cycle, which is 37.5 million a
second at 75 MHz against 20 million 24-byte frames a second on the link. Both
engines also load their queue and trace data registers in every cycle, since
those are read only with their valids.

The walk step had been encoded in groups of eight as it was registered
(`7ccce09`), to take the 63-way encode out of the chain-position write
address. That only moved the problem into the read cycle:

```
41f85ff, speed 7  clk-to-q  0.46   0.46 compiler.step_up_TRELLIS_FF_Q_3.Q
                  logic     0.21   1.69 compiler.min_walk.0.0$DPRAM_COMB0.F
                  logic     0.21   6.15 compiler.match_now_..._LUT4_Z.F
                  setup     0.36  10.80 compiler.group_index_TRELLIS_FF_Q_2.LSR
```

`889afbc` registers the one-hot matches as before and registers the
chain-position write instead, so it lands a cycle after the pick. The three
read-ahead reads forward the waiting write, and the walk's last write waits
in the register in the cycle that the walk ends at the latest, which is the
read for the next event.

`c57e30e` gives each held event its DP slot half decoded (two one-hot
groups), so a new row bit is one LUT after the row register, and checks a
pass 0 sort group's load against its base plus 32 instead of a shifted and
cut end (pass 0 groups of 32 divide the 2,304-entry buffer).

`4ea5282` registers the UP table address of the record pass a cycle ahead,
from the next record and phase, and addresses L2 by the Gray code of the L1
count, each bit of which is one XOR of the L1 hits:

```
c57e30e, speed 7  clk-to-q  0.46   0.46 map.up_walk.s2_key_TRELLIS_FF_Q_2.Q
                  logic     0.38   4.22 map.up_l2_addr_..._CCU2C_S0$CCU2_COMB0.F
                  logic     0.21   5.75 map.up_l2_addr_LUT4_Z_1.F
                  logic     0.21   7.64 map.level2.b_addr_LUT4_Z_3.F
                  setup     0.23  10.03 map.level2.mem.0.5.ADA4
```

On `4ea5282` the unit was slower again. The limits moved to the downstream
dispatch's pop into the NH FIFO's pointer and to the walk step's decision,
both with single routing hops of 1.7 to 2.5 ns:

```
4ea5282, speed 8  clk-to-q  0.40   0.40 down.decision_fifo.head_TRELLIS_FF_Q_59.Q
                  logic     0.18   6.36 down.decision_fifo.pop_LUT4_Z.F
                  logic     0.18   8.20 down.nh_fifo.rd_ptr_TRELLIS_FF_Q_CE_LUT4_Z.F
                  setup     0.00   9.26 down.nh_fifo.rd_ptr_..._TRELLIS_FF_Q.CE
```

`c6e66f5` drops the NH FIFO's count, which the pop ran through, and keeps
the UP table in distributed RAM. Both speeds then stop at the sorter's merger
compare, which runs through a leaf FIFO's refill into its head enable, with
5.75 ns of its 10.40 ns in routing:

```
c6e66f5, speed 7  clk-to-q  0.46   0.46 compiler.sorter.leaves[3].head_TRELLIS_FF_Q_12.Q
                  logic     0.38   3.82 compiler.sorter.mergers[5].left_end_..._CCU2C_S0$CCU2_COMB0.F
                  logic     0.21   7.27 compiler.sorter.leaves[2].refill_LUT4_Z.F
                  setup     0.00  10.40 compiler.sorter.leaves[2].head_TRELLIS_FF_Q_14.CE
```

`0a18f86` forms a leaf FIFO's next head (the FIFO entry when entries wait
behind it, else the pushed word) and its load conditions with and without a
pop from registers, so the merger's pop only chooses between two enables.
That run meets the speed 8 aim at 120.8 MHz. At speed 7 it reaches 96.7 MHz,
limited by the sweep's row copies, where the applied event's table write and
the pop, both late, come before two levels of muxes into the next row
register:

```
0a18f86, speed 7  clk-to-q  0.46   0.46 compiler.reading_..._TRELLIS_FF_Q.Q
                  logic     0.21   6.49 compiler.sweep_waddr_LUT4_Z_2_B_LUT4_A_Z_LUT4_Z.F
                  logic     0.21   8.75 compiler.act_row.0.3_DO_2_LUT4_D_Z_LUT4_C_Z_LUT4_Z.F
                  setup     0.00  10.34 compiler.row_read_TRELLIS_FF_Q_14.DI
```

`043c5d3` worked each copy out from registers for a clear and for an applied
event, with only applying choosing. It routed slower at both speeds (104.7 and
93.3 MHz) with 142 more LUT4, and `437f9e1` takes it out again, so the RTL at
the end is that of `0a18f86`.

The speed 7 aim is not met: `0a18f86` is 3.3 % short, and the best speed 7
run, `c57e30e`, was 0.3 % short. Over the last runs about six paths (sweep
row copies, sorter mergers, walk decision, record pass, upstream L2 address,
downstream pop) each led the report once, all within about half a nanosecond
of one another at speed 7 and mostly routing, so a change to one mainly hands
the lead to another.

## Other figures

The full-table compile takes 18,156 cycles against 18,750 (random tree of
64 UPs), 79 more than before because the writer pads the tree to 2,400
entries instead of 2,320, and 17,688 for the chain of 64 UPs
(`tests/unit/route/test_compile.py`, every commit from `7ccce09` on).

None of the changes moves a cycle on the downstream read or UR paths. The
downstream decision still enters its FIFO at edge 7 and leaves at edge 8,
and the dispatch reads the NH from the NH FIFO in that same cycle.

| Check on `c6e66f5` | Result | Before |
|---|---|---|
| UR issue after the header's accept, `test_route.soc_link_down` | 8 cycles at best in two of three runs (the third, with seed 1, saw 9 at best over 90 requests; the bench sends as the engines take, so one seed does not give the same requests on both trees) | 8 at best on `aabc25f`, seed 1 |
| UR issue behind a 256-byte write, `test_route.ur_passes_payload_move` | [8, 8, 8, 8] cycles, seed 1 | [8, 8, 8, 8] on `aabc25f`, seed 1 |
| idle read pin to pin at 90 MHz, `tests/top` smoke (Verilator), 6 reads | 429.6 to 437.7 ns | 430.7 to 438.8 ns on `f0fc521` (`runs/route-boundary.md`) |

The upstream engine's registered pop spaces header-only TLPs from the SoC two
cycles apart. That path has no latency bound, and the rate was only worked
out against the link (above), not measured.

The write hold of the map was checked once on a bad input. A copy of
`c6e66f5` whose leaf write flag never clears stopped `test_map` at once:

```
FATAL: .../rtl/route/vsw_route_map.v:163: vsw_route_map: tree write before the last one of its level
```

## Not done or not checked

- Seeds other than 1 were not run, and the whole design was not placed with
  these changes. The latency checks and `test_route` above ran on
  `c6e66f5`; the later commits change only the compiler and its sorter, and
  `tests/unit/route` was run again in full on `437f9e1`.
- The size of `2cb9a76` alone was not synthesized; its figures are inside
  those of `7ccce09`.
- A copy without the early hold (`leaf_soon`) passed the first four tests of
  `test_route` before it was stopped, so the tests do not reach the corner
  that the early hold covers (a leaf write five cycles after the last, with
  the upstream pipeline full). The five-cycle margin rests on the reasoning
  in `doc/spec/route.rst` and on the assertion.
- A copy with no hold at all failed `test_route.random_hierarchy_with_rewrites`
  on an unknown trace port, most likely from the bus-map queue overflowing,
  not from the new assertion.
- The long top-level runs (`VSW_LONG=1`, latency at 75 MHz) were not run.
  `python3 -m pytest tests/top/test_top.py -k smoke` selects no test, because
  the test names are `test_top[90-tests0]` and so on, so the smoke test was
  run by its name.
- The tree writer pads to 2,400 entries, so every compile takes about 80 cycles more.
