# Route-map compiler timing

Each step below was synthesized alone with `yosys synth_ecp5 -nowidelut -top
vsw_route_compiler` (Yosys 0.69, sorter included) and placed and routed out of
context:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 120 --placer static --seed 1
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100 --placer static --seed 1
```

One seed per run. Compile cycles come from `tests/unit/route/test_compile.py`
(full random tree of 512 DPs and 64 UPs, 2,304 boundaries) on the same RTL.

## Starting point

The compiler as it stood placed at an estimated 31.25 MHz at speed 8
(`--no-route`). Its routing had never finished, so there was no critical path
to read. We took the bus painter out first because it was most of the size,
and that design routed in about 20 minutes at 36.17 MHz. Its critical path
was the sweep, not the painter:

```
clk-to-q  0.40   0.40 ev_push_..._TRELLIS_FF_CE
logic     0.18   6.15 link_slot[0]_LUT4_D_Z_..._LUT4_Z
logic     0.18   9.16 min_slot.0.5$DPRAM_COMB0
logic     0.18  14.03 step_next_LUT4_Z_1_D_LUT4_Z_D_LUT4_Z_...
logic     0.18  27.02 step_next_LUT4_Z_1_D_LUT4_D_1
setup     0.00  27.65 level_of.0.7$DPRAM_COMB3
```

A UP event chose its link from 64 registers, read the lowest-slot table,
matched 63 child links and picked the child through a priority loop that
yosys built as a chain about 20 LUTs deep, all in one cycle.

## Fixes, in order

| Step | Cause | Fix |
|---|---|---|
| painter | 256 owner compares and range tests per claim, 2,560 owner flip-flops | claims listed in a block RAM during the record pass and replayed over 32 buses at a time under the sort |
| sort overlap | (cycles) the record pass and sort pass 0 ran one after the other | pass 0 starts with the record pass and opens a group once its 32 entries are in, which pays for the slower walk |
| walk step | lowest-slot read, 63 link compares and a priority chain in one cycle | two cycles per step, parent half of the compare registered with the slot read, child index as an OR of one-hot matches |
| event tables | UP link from a 64-way select, three tables behind one address select, a 32-deep priority chain for the lowest slot | link carried in the event slot from a distributed-RAM copy, one table copy per reader, lowest set bit isolated on a carry chain |
| record events | 45-bit compares, the entry select and the sort buffer write in one cycle | compares and merged intervals in two registered stages |
| tree writer | child-info EBR output (4.26 ns) into the label merge and 1,232 root-key enables | second register on the EBR read, one register between the merge and the node writer |
| chain test | two chained distributed-RAM reads (level, then the UP at that level) | one read of an on-chain flag kept beside each UP's level |
| record pass | UP flag from a compare on the record number, second-cycle writes behind the UP table read | UP flag registered, second-cycle writes use the latched slot |
| sorter fetch | arbiter, fetch address and buffer read in one cycle, then the EBR output into the leaf FIFO | fetch address and read data each registered, eight-deep leaf FIFOs |
| device table | slot row read, 32-way bit select and the table write enable in one cycle | row registered, the device entry written a cycle later |
| walk decide | slot compare, 63-input OR and the chain write in the second cycle | whole child match registered in the first cycle |
| claim list | UP table read, range test and claim counter in one cycle | claim registered before its range test |

## Figures

| RTL | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | Speed 8 | Speed 7 | Compile cycles |
|---|---|---|---|---|---|---|---|---|
| start (`0dabe34`) | 13,310 | 585 | 204 | 8,498 | 20 | 31.25 MHz placed, not routed | not run | 17,219 |
| painter (`98cefff`) | 7,187 | 773 | 204 | 6,391 | 23 | 36.17 MHz | not run | 17,219 |
| walk step (`d6e5819`) | 7,134 | 787 | 204 | 6,487 | 23 | 63.88 MHz | not run | 17,377 |
| event tables (`9a8831a`) | 6,694 | 803 | 256 | 6,511 | 23 | 72.53 MHz | 60.35 MHz | 17,377 |
| tree writer (`0b12bdf`) | 6,763 | 776 | 256 | 6,971 | 23 | 83.51 MHz | 72.36 MHz | 17,381 |
| record pass (`9e071be`) | 6,961 | 776 | 256 | 7,015 | 23 | 88.02 MHz | 77.23 MHz | 17,563 |
| sorter read and device table (`e5c36e2`) | 6,737 | 776 | 256 | 7,110 | 23 | 89.65 MHz | 80.30 MHz | 17,663 |
| final, whole match in the read half and claims registered (`94aa156`) | 6,768 | 776 | 256 | 7,165 | 23 | 95.65 MHz | 85.12 MHz | 17,663 |

The walk step commit also carries the sort overlap (17,219 to 14,947 cycles
before the walk took its second cycle). The chain of 64 UPs compiles in
17,036 cycles on the final RTL.

After routing, the compiler fills 10,298 LUT-sized cells (`TRELLIS_COMB`)
and 7,165 flip-flops, against 16,031 and 8,489 in `runs/route-ooc.md`. The
three added block RAMs hold the claim list.

The final paths are about ten LUT levels long. At speed 8 it runs from the
walk's step registers through the lowest-slot read into the child match, and
at speed 7 through the apply cycle of a DP event (active row read, new row,
carry-chain isolate of the lowest slot, table write):

```
speed 8  clk-to-q  0.40   0.40 pre_go_..._TRELLIS_FF_CE
         setup     0.00  10.46 step_match_TRELLIS_FF_Q_39_DI_...
speed 7  logic     0.21   3.45 act_row.0.3_DO_LUT4_B_Z_LUT4_Z
         logic     0.40   6.76 ms_wdata_..._CCU2C_S0_...
```

Going further needs an apply step over two cycles. Every group of the random
tree ends in a walk, so a second apply cycle costs about 2,300 cycles, and the
compile would then need cycles back from the sort (for example a 16-way merge
with one buffered pass fewer).

## Whole unit

`synth_ecp5 -nowidelut -top vsw_route`, flattened:

| RTL | LUT4 | CCU2C | DPR16X4 | FF | DP16KD |
|---|---|---|---|---|---|
| start (`runs/route-synth.md`) | 16,568 | 2,452 | 789 | 13,725 | 69 |
| record pass (`9e071be`) | 10,205 | 2,643 | 841 | 12,242 | 72 |
| final (`94aa156`) | 10,326 | 2,643 | 841 | 12,392 | 72 |

The final unit was placed and routed alone on seed 1. It fills 21,444
LUT-sized cells, 12,392 flip-flops, 841 distributed-RAM slices and 72 block
RAMs, against about 27,000 cells and 70 block RAMs before.

| Speed | Placed estimate | Routed | Target |
|---|---|---|---|
| 8 | 86.26 MHz | 99.38 MHz | 120 MHz |
| 7 | 70.76 MHz | 85.22 MHz | 100 MHz |

At speed 8 the worst path is in the downstream engine's decision (context
FIFO read, bus-map decode, decision FIFO write), which this work did not
touch. At speed 7 it is the sorter's last merger and the effective-key add
on the way into the sweep's event slots:

```
speed 8  clk-to-q  0.40   0.40 down.context_fifo.rd_ptr_TRELLIS_FF_Q_2
         setup     0.00  10.06 down.decision_fifo.mem.0.47$DPRAM_COMB1
speed 7  clk-to-q  0.46   0.46 compiler.sorter.leaf_rd[6]_TRELLIS_FF_Q_1
         setup     0.00  11.73 compiler.so_end_..._CCU2C_...
```

An earlier run of the unit at `9e071be` routed at 80.75 MHz at speed 8,
limited by the claim path that `94aa156` registers.

## Tests

`python3 -m pytest -q tests/unit/route` on `94aa156` (Icarus 13, cocotb 2.1):
4 pytest files and 12 cocotb tests, all passed in 363 s.

```
random tree of 64 UPs: 2304 window boundaries, 1377 map entries, compile 17663 cycles (235.5 us at 75 MHz)
chain of 64 UPs: 2304 window boundaries, 1801 map entries, compile 17036 cycles (227.1 us at 75 MHz)
4 passed in 363.40s (0:06:03)
```

`test_map` now also compares all 256 bus-map entries with the model after
every compile, and `test_sort` sorts twice with pass 0 following a loader that
pauses at random.

## Planted faults

Each fault was put into a copy of the RTL, the named test was run and failed,
and the committed RTL was left as it is.

| Fault | Test | Failure |
|---|---|---|
| sorter gate not cleared on start | `test_sort` | second sort out of order (`assert keys == sorted(keys)`) |
| painter range test drops the subordinate bus (`<` for `<=`) | `test_map` | `bus 4: entry (0, None), model (2, 2)` |
| displaced UP keeps its on-chain flag | `test_map` | `leaf entries differ from the model intervals` on the third compile |

`test_compile` passes with the third fault in, because its nested windows
never move a UP off the chain.

The sort overlap first left the sorter's group gate set from the previous
sort, so a second compile opened pass 0 before its entries were loaded.
`test_map` caught it on one random seed (`leaf entries differ from the model
intervals` on its second compile), and the gate is now cleared on start.

## Second round

The second round started from `da48235`, where the compiler routed at
85.12 MHz at speed 7 and the whole unit at 94.15 MHz at speed 8, and aimed
at 120 and 100 MHz for the whole unit. Each step below was timed on the
compiler alone at speed 7 with the commands above. The whole unit was run
with the same options and `-top vsw_route`.

| Step | Path that limited the step before | Fix | Speed 7 | Compile cycles |
|---|---|---|---|---|
| start (`da48235`) | | | 85.12 MHz | 17,663 |
| row read ahead, `step_up` register | DP event: active-row read, new row, lowest-bit isolate, min-table write | row of the next first-slot event read a cycle early with forwarding, walk reads from `step_up` | 58.13 MHz | 17,663 |
| slot bit from compares (`0947b27`) | yosys shared one shifter between the record pass's device decode and the event's slot decode, so the phase select sat in front of the event path | slot bit decoded with 32 compares, act-row write data split from the slot-map data | 89.39 MHz | 17,663 |
| sorter heads and registered pick | merger compare from the leaf FIFO's distributed-RAM read, pop, leaf counter | head register per leaf FIFO, merger FIFOs as register pairs, arbiter pick registered before the leaf pointer is read | 79.21 MHz | 17,964 |
| registered group bounds (`ed44d6f`) | group bounds (shift, add, clip) and end compare into the leaf pointers | bounds, empty and end flags registered, a group opens a cycle later | 93.73 MHz | 18,047 |
| chain position read ahead | chain-position read, on-chain and dirty-level compares, `step_up` | position of the next first-slot event read a cycle early | 89.17 MHz | 18,047 |
| sorter output register | two chained distributed-RAM reads (link copy, then chain position) | effective key, link and touched UP registered before the event slots | 86.73 MHz | 18,048 |
| child links a cycle later | UP-table read into the 64-way write decode of the child link tables | link tables written in the third cycle of the record from registered flags | 88.20 MHz | 18,048 |
| merger compare as a subtraction (`b3f6478`) | 46-bit merger compare built as a six-deep LUT tree | compare written as a subtraction, which maps to a carry chain | 87.39 MHz | 18,048 |
| child count written back later (`8d8ee16`) | UP-table read, child-count increment and write in one cycle | count written back in the third cycle of the record from registers | 95.07 MHz | 18,048 |
| buffer bank register (`af222db`) | sort buffer block RAM output (5.05 ns) through the bank select into `read_q` | bank-select output registered, leaf FIFOs 16 deep so the open threshold stays at five | not run alone (the whole unit stopped at the map at 90.32 MHz) | 18,077 |

The figures move by several MHz from placement alone, so a step that fixed
its path did not always raise the total. For example, the sorter head step
removed the merger path, and the run then stopped at the group-bound path,
which had been hidden before.

The first attempt at the row read ahead came out at 58 MHz. The critical path
ran from the event-slot count through the phase select into the isolate
chain, because yosys shares `$shl` cells whose uses never overlap. The fix
writes the event's slot decode as compares.

```
start        clk-to-q 0.46  0.46 pre_go_..._TRELLIS_FF_Q
             logic    0.21  3.44 act_row.0.3_DO_LUT4_B_Z_LUT4_Z.F
             setup    0.00 11.75 min_walk.0.2$DPRAM_COMB3.WD
8d8ee16      clk-to-q 5.05  5.05 sorter.buffer_b.0.3.DOB7
             setup    0.00 10.52 sorter.read_q_TRELLIS_FF_Q_12.DI
```

## Engines and map, second round

| Module | Before | After |
|---|---|---|
| `vsw_route_up`, speed 8 | 111.32 MHz | 122.91 MHz |
| `vsw_route_up`, speed 7 | not run | 109.18 MHz |
| `vsw_route_down`, speed 8 | not run | 131.04 MHz |
| `vsw_route_down`, speed 7 | not run | 114.74 MHz |
| `vsw_route_map`, speed 7 | 108.04 MHz (`runs/route-ooc.md`) | 103.86 MHz |

The upstream engine's own-window compare (four 44-bit compares on the
registered header) sat in front of the decision FIFO write. The compare now
runs in the cycle the lookup returns, from the registered context head and
the registered port-table read, and only its result is registered with the
decision inputs. Both engines decode the header type as it is taken and keep
a registered context head, which the lookup reaches at least five cycles
later.

The map lost 5 % at speed 7 when L1 moved into block RAM, because the root
count now drives the RAM's address pins directly:

```
clk-to-q 0.46  0.46 up_level1.raddr_..._CCU2C ...
routing  2.27  9.44 up_l1_addr[0]
setup    0.19  9.63 up_level1.mem.0.3.ADB5
```

## Whole unit, second round

`synth_ecp5 -nowidelut -top vsw_route`, placed and routed alone on seed 1
at both speeds where a column has a figure:

| RTL | Speed 8 | Speed 7 | LUT-sized cells | Limiting path |
|---|---|---|---|---|
| start (`da48235`) | 94.15 MHz | not run | 21,207 | sorter leaf FIFO read, merger compare, fetch arbiter |
| chain position read ahead (between `ed44d6f` and `b3f6478`) | 99.65 MHz | not run | 19,603 | link-copy and chain-position reads in series |
| `b3f6478` | 97.46 MHz | not run | | root compares to the L1 block RAM address |
| `8d8ee16` | 102.32 MHz | not run | 19,390 | root compares to the L1 block RAM address |
| `8d8ee16` with L1 back in distributed RAM (not committed) | 99.84 MHz | not run | 21,880 | painter claim hit to the bus-map write |
| `af222db` | 105.02 MHz | 90.32 MHz | 19,450 | root compares to the L1 block RAM address |
| `059cf49`, L1 address code | 106.18 MHz | 90.03 MHz | 19,433 | DP event: new row, lowest-bit isolate, min-table write |
| `059cf49` with a one-hot slot bit in the event slots (not committed) | 102.97 MHz | 89.23 MHz | | row read ahead (speed 8), upstream dispatch into the wire-table write (speed 7) |

Moving L1 back into distributed RAM did not help, because the painter then
limited the unit. `895ddde` registers the painter's hit, and `059cf49`
replaces the binary root count on the L1 address with a code whose bits are
each one LUT, which took that path off the top at both speeds. The unit is
now limited by the compiler's DP event again, whose slot-bit decode still
costs two LUT levels in front of the isolate chain. Carrying the slot bit
one-hot in the event slots took that path off the top too, but the unit
came out slower at both speeds (the read-ahead select of the row at speed 8,
the upstream dispatch at speed 7), so it was not committed. All route tests
passed on it, and an off-by-one slot decode planted in it failed `test_map`.

```
af222db, speed 8   clk-to-q 0.40  0.40 map.up_level1.raddr_..._CCU2C ...
                   logic    0.18  6.43 map.up_level1.raddr_LUT4_Z_2.F
                   routing  2.91  9.35 map.up_l1_addr[0]
                   setup    0.17  9.52 map.up_level1.mem.0.3.ADB5
059cf49, speed 8   clk-to-q 0.40  0.40 compiler.act_row..._TRELLIS_FF_Q (row read ahead)
                   setup    0.00  9.42 compiler.min_walk.0.6$DPRAM_COMB1.WD
059cf49, speed 7   setup    0.00 11.11 compiler.min_up.0.3$DPRAM_COMB0.WD
```

## Tests, second round

`python3 -m pytest -q tests/unit/route` on `059cf49` (Icarus 13, cocotb 2.1):
4 pytest files and 13 cocotb tests, all passed in 320 s, among them
`peer_reads_under_partner_rules`.

```
22300 host and 13654 SoC TLPs checked over 4 map flips
UR issue after header accept: min 8 max 16 cycles over 111 requests
random tree of 64 UPs: 2304 window boundaries, 1377 map entries, compile 18077 cycles (241.0 us at 75 MHz)
chain of 64 UPs: 2304 window boundaries, 1801 map entries, compile 17609 cycles (234.8 us at 75 MHz)
```

The lookup keeps its length. A UR is still issued 8 cycles after its header
is taken at best, as before. The sort passes 0 to 2 were not timed on their
own. The spec's figure of about 9,900 cycles for them is the 9,480 measured
before plus the 414 cycles that the whole compile grew by, which all come
from the registered fetch stages.

## Planted faults, second round

Each fault was put into a copy of the RTL (`ROUTE_RTL_ROOT` points the
runner at it), the named test was run and failed, and the committed RTL was
left as it is.

| Fault | Test | Failure |
|---|---|---|
| row prefetch never forwards the event applied in the same cycle | `test_map` | `leaf entries differ from the model intervals` |
| arbiter may pick a leaf whose registered pick takes its end token | `test_sort` | sort does not end within 20,000 cycles (`assert cycles < 20000`) |
| leaf head refilled from the entry after the right one | `test_sort` | sort does not end within 20,000 cycles (`assert cycles < 20000`) |
| upstream own-window result forced to miss | `test_route.random_hierarchy_with_rewrites` | `SoC TLP 32 MWr from port 94 own window: trace decision 2, model ur` |
| L1 read from the inactive bank | `test_map` | `key 0xb20: label 0x400, model 0x220` |
| painter's registered link hit never set | `test_map` | `bus map not written in full` |
| L1 read at the binary count instead of its code | `test_compile` | `key 0x1b0: label 0x400, model 0x34e` |

`test_map` passes with the last fault in, because its tables have fewer than
80 boundaries and every lookup stays in L1 node 0, whose code is 0.

## Not met, not run

- Neither target is met for the whole unit. It stops at 106.18 MHz at speed 8
  and 90.03 MHz at speed 7 against 120 and 100 MHz. That is about a fifth
  above the core clock at both grades (90 and 75 MHz), against the third
  that the full device needs. With one seed per run, the remaining paths
  (DP event, row read ahead, upstream dispatch) sit within about 5 % of
  each other, so further single-path fixes move the figure little.
- Only seed 1 was run, so the figures carry several MHz of placement noise.
  The compiler alone was timed at speed 7 only in the second round.
- The downstream engine's registered context head and decode-on-intake were
  checked by the route tests, but no fault was planted in them.
- The sweep's walk and the bus painter were checked only against the model's
  outcomes, never against tables built to make the walk slow.
