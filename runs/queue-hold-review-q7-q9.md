# Queue issue hold: review rows Q7 to Q9 and the select path, timed alone

Three faults were worked through the issue hold of 355db79 (design review
Q7 to Q9). A header-only read right behind a PORTFC update of its own port
was held, went through the arrival register and reached `out_*` two cycles
late, three with a second update of that port behind the first (Q7). The
chapter's rule for the start of a clearing was too weak as written, although
the RTL already waits for empty fetch and execute stages (Q8). PORTFC updates
could be dropped at the SoC link's 16-entry credit FIFO, because the queue
takes one per two cycles and none while it clears (Q9). Separately, the
full-device placement showed the upstream queue's select path through the
hold's port compare of the picked list head.

## Cause and fix

Q7. An arrival may now issue right behind a credit update of its port. The
update registers its class's new available credit in its fetch stage
(`x_new_hav`, `x_new_dav`), the arrival's own-credit flag is taken from those
flops, and its execute input takes them and the update's ready bits. A first
version chose the limit operands in front of the own data carry chain, which
put two LUTs between the record EBR and the chain and cost 5 MHz (below).

Q8. `flush_start` needs the fetch and execute stages empty, so the last
operation issues at least four cycles before the clearing and its record
write lands two cycles before the first cleared one. Only the chapter was
changed. The new test fails when the fetch stage is left out of the idle
test (last issue three cycles ahead, one posted drop not counted).

Q9. The downstream queue's credit input is a latest-limit table
(`vsw_queue_fc_table`): every update is taken in its cycle, a limit replaces
the unsent one of its port and class, and changed entries are sent one per
cycle into a four-entry FIFO. The changed state is the XOR of a set bit that
the input writes and a sent bit that the output side writes, with forwarding
for writes that meet reads at one edge. Five planted faults (three of the
forwarding terms, the set forwarding, the output room) each failed the
table's model test.

Select path. The hold's compare of each list head with `fop_port` is now
registered a cycle ahead, from the list's next head in fabric flops against
every port that may issue, and picked by the late select. A head from the
list's RAM read register (the EBR output) is held a cycle without a compare,
because the first version, which compared it, started an 8-level path at
the EBR (99.1 and 88.0 MHz upstream).

## Runs

`flow/ooc_unit.sh vsw_order_queue 120 100 UPSTREAM=0|1 EBR=1` from an export
of each commit, seed 1, static placer. Fmax in MHz, then the worst path into
the record EBR from `scripts/placed_paths.py --by-end` at speed 8.

| Tree | Downstream speed 8 | speed 7 | Upstream speed 8 | speed 7 | Upstream into `record` |
|---|---|---|---|---|---|
| 355db79 (8a5abb6 figures in `runs/queue-loop-cut-ooc.md` for downstream) | 110.64 | 94.87 | 113.16 | 96.75 | 8 LUT levels, list flag, class credit flag, pick, hold, `sel_go`, `next_port` |
| af8fd8b, Q7 with operand multiplexer, Q9 table | 105.26 | 92.62 | 109.93 | 96.97 | |
| 2096a05, Q7 from registered new credit | 109.45 | 94.07 | | | |
| b4383a3, registered hold comparing the RAM read register | 97.97 | 82.86 | 99.06 | 88.02 | 8 from the list's EBR into `held_next` |
| 1952659, registered hold without the RAM read register | 106.06 | 94.22 | 112.44 | 97.80 | 7 from `init`, 8 from `g_class`, no port compare |

```
## 10.26 ns (97.5 MHz), 6.31 ns in nets, records.class_list[1].fifo.fetch_LUT4_Z_D_LUT4_D_Z -> records.record, 8 LUT levels   (355db79, upstream, speed 8)
## 10.31 ns (97.0 MHz), 6.51 ns in nets, records.fop_port -> records.class_list[0].fifo.rd_ptr, 8 LUT levels             (355db79)
## 10.37 ns (96.4 MHz), 6.82 ns in nets, writer.init -> records.record, 7 LUT levels                                      (1952659)
## 10.01 ns (99.9 MHz), 5.81 ns in nets, records.g_class -> records.held_next, 9 LUT levels                               (1952659)
```

Out of context the registered hold takes `fop_port` off the select paths but
gives no Fmax: the upstream queue moves by -0.7 and +1.1 MHz, within the
4 MHz that two seeds of one netlist differ by. The path from the class credit
flags through the pick to `sel_go` is still 8 levels, and the registered hold
itself is 9 levels from `g_class` (the class credit gate, the pick and the
final select). Downstream the last tree lost 3.4 MHz at speed 8 against
2096a05, with the worst path now in the writer (`wa_left` to `wa_issued`, 8
LUT levels, which takes the direct arrival's issue back from the record
pipeline). One seed cannot tell that from placement spread, and it was not
run on a second seed. The 9-level path of the full-device run was not rerun.

Resources (yosys, downstream): 30 to 34 DP16KD (the table's value, key FIFO,
set and sent memories), 4,173 to 4,585 LUT4 and 2,593 to 2,726 flip-flops.
Upstream 5,172 to 5,340 LUT-sized cells after packing (the compares of the
registered hold), 29 EBR as before. The pair was already over the
specification's 40 EBR (59), and is now at 63. Putting the two one-bit
memories in LUT RAM took 135 DPR16X4 and was not kept.

## Tests and checks

On 2e77ee7 `pytest -n 3 tests/unit/queue` passes (12 builds, 34 downstream
and 18 hold tests with `VSW_ASSERT`, one strict xfail as before),
`tests/test_docs.py` passes and `make lint` is clean. `tests/top/test_top.py`
passes on 1952659 (2 tests, 324 s). Before the fix `bypass_latency_under_credit_run` measured 4 and 5
cycles behind one and two own-port updates, and `portfc_run_back_to_back`
dropped 8 of 64 updates. Only seed 1 was run, and no full-device run was
made.
