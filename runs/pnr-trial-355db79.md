# Full-device trial with the queue's loop cut (355db79)

A first place and route of the whole design after the issue hold replaced
the queue's same-port forwarding, two seeds at each grade, to find the next
limits before the remaining changes were merged. The netlist is 355db79: the
issue hold and the split queue, the link transmit order, the tracker and
register changes, without the route unit's timing work (merged in 9ae90d6)
and without the shorter receive path (68aeb5f). `make synth` for each grade,
then `make pnr GRADE=8|7 SEED=1|2`, four nextpnr runs side by side
(`--placer static`, router1), with other simulations on the machine.

| Grade | Seed | Core | Host RX | SoC RX | Host TX | SoC TX | SDRAM | Hold | Bitstream | Seconds |
|---|---|---|---|---|---|---|---|---|---|---|
| 8 | 1 | 92.08 | 149.70 | 153.02 | 160.80 | 161.21 | 163.61 | 0 violations | packed | 2965 |
| 8 | 2 | 95.31 | 157.46 | 155.06 | 164.07 | 156.91 | 159.54 | 0 violations | packed | 2623 |
| 7 | 1 | 81.90 | 140.04 | 131.22 | 137.78 | 145.67 | 134.08 | 0 violations | packed | 4299 |
| 7 | 2 | 79.22 | **115.05** | 137.10 | 140.49 | 136.37 | 133.33 | 0 violations | packed | 2477 |

Targets are 90 MHz (grade 8) or 75 MHz (grade 7) for the core, 120 MHz for
the word clocks and 100 MHz for the SDRAM clock. On the release commit
6c5c649 the core reached 82.47 to 84.09 MHz at grade 8 and 72.56 to 73.66 MHz
at grade 7 (`runs/release-1.0.md`), so cutting the loop gained about 10 MHz
at grade 8 and 7 MHz at grade 7, and three of the four runs meet every clock
and hold. The downstream queue is no longer among the worst paths.

The routed crossing check did not run: `scripts/cdc_report.py` stopped on
the queue's kept pick and execute modules, which the netlist still held as
hierarchy (`cdc: cannot run: cell down_queue.records.below_pick of type
$paramod\vsw_queue_pick... is not mapped`). The synthesis step now flattens
the mapped netlist before writing it, and the crossing check passes on the
flattened grade-8 netlist of aaf0589.

## Worst paths

Grade 8, seed 1, core (10.86 ns of 11.11):

```
clk-to-q  0.40  0.40 Source up_queue.records.g_valid_TRELLIS_FF_Q.Q
   logic  0.18  4.49 Source up_queue.records.np_first_LUT4_Z.F
   logic  0.18  5.48 Source up_queue.records.take_LUT4_Z_C_LUT4_C.F
   logic  0.18  7.05 Source up_queue.records.sel_go_LUT4_Z.F
 routing  2.61 10.69 Net up_queue.records.next_port[5] (8,41) -> (22,70)
   setup  0.17 10.86 Source up_queue.records.record.0.5.ADB10
```

The upstream queue's select runs through the hold's compare of the picked
list head with the fetch stage's port into `sel_go` and the record address.
The compare is now made a cycle ahead and registered (1952659).

Grade 7, seed 1, core: the route compiler's record register into a slot-map
LUT RAM write (12.21 ns, 10.50 ns of it routing), one of the compiler paths
the route unit's timing work rebuilt (`runs/route-ooc-120.md`).

Grade 7, seed 2, host RX word clock (8.69 ns of 8.33): from the PHY's word
detection registers through the training state machine into a counter, seven
LUT levels with 6.57 ns of routing over 18 columns near the left edge. The
same path met 140.04 MHz on seed 1, and the release reached 135.5 to
137.9 MHz on every seed. The training decisions are being taken from
registered flags before the next full run.

![placement, grade 8, seed 1](pnr-trial-355db79-g8-s1-placement.png)
