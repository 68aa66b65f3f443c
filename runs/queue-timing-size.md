# Ordering queues and their input FIFOs: timing, size and the four-state fix

Each queue configuration was synthesized alone with `yosys synth_ecp5
-nowidelut` from every file of `rtl/` (`chparam -set UPSTREAM 0` or `1`, the
other parameters at their defaults) and placed and routed with `nextpnr-ecp5
--85k --package CABGA554 --out-of-context --placer static` at 120 MHz (speed 8)
and 100 MHz (speed 7), as `flow/ooc_unit.sh` does, with `--report` and
`--detailed-timing-report`. The starting point is main at aabc25f, whose queue
RTL is that of 1147595. The timing work is in 7b14f34 (inbox) and ff38e03
(queue), and 1b7b21b then dropped the queue's own source B FIFO and kept the
inbox's valid inputs within two LUT levels.

## Cause

On aabc25f every critical path we read ran through the execute stage of the
record pipeline and back into the fetch stage's forwarded record. The execute
stage decided the bypass from the record and its credit fields, built the new
record under that decision, and the same-port forwarding multiplexer then fed
the new record back into `rec_in` in the same cycle:

```
upstream, speed 8, 97.77 MHz:  rec_in -> credit check -> bypass_go -> new record -> rec_in
  11 LUT levels, 2.19 ns logic, 8.03 ns routing
upstream, speed 7, 84.41 MHz:  rec_in -> x_up_fits -> bypass_go -> new record -> rec_in
downstream, speed 7, 83.99 MHz: x_need -> credit carry chain -> new record -> rec_in
  2.86 ns logic, 9.05 ns routing
```

The downstream instance did not finish placing at speed 8 with seed 1 (see
below), so its speed 8 figure is that of seed 2, 99.81 MHz, as in
`runs/queues-boundaries.md`.

## Fix

We moved the late decisions out of the wide paths one by one, reading the
routed critical path after each step. None of the changes alters a cycle of
the select loop, the bypass or the record pipeline.

1. Same-port forwarding at the execute stage's input. The result of the
   operation ahead is taken from the delayed-write register (`rec_w_wd`)
   through a registered select, so the new record ends at a register and the
   path from the execute stage back into `rec_in` is gone. The initial
   clearing became a synchronous reset of the delayed write.
2. Node write and list push by operation. An arrival writes the node RAM
   whenever its queue is not empty, which already rules out a bypass, and the
   entry of a list push is chosen by the operation alone. Neither waits for
   the bypass or the credit checks any more.
3. Readout loads by state. The header, source, size, length and credit-return
   registers load from the arrival register while the readout is idle and
   from the stored header in the header state, so the bypass reaches only the
   state and the valid strobes instead of about 200 enables.
4. Then the downstream source B admission came out on top (peer-to-peer FIFO
   head, pool compare, take, free-list pop, free-list EBR address). Two spare
   cells in registers now sit in front of the free list for both writer
   contexts, so no take reaches the free list, and an idle writer context
   copies the offered header in every cycle, so the take reaches only its
   state.
5. Then the upstream select. The class credit check of a list head is made on
   both registers that the head chooses between (held and pending), so the
   head multiplexer follows the carry chains, and the grant is one-hot with
   `sel_go` taken from the OR of the requests.
6. Then the pool room. The room flags compare the room before a returned cell
   is added and count that cell in afterwards (one carry chain instead of
   two), the source A size compare uses the room of the cycle before with its
   TLP size registered from the input, the posted count for the flush is
   updated a cycle late, and the unused pools (class 3, and source B upstream)
   are constants.

For size, the readout's four-word payload buffer moved out of the reset block
and now maps to LUT RAM (288 flip-flops and about 250 LUT4 for 18 DPR16X4).
In 1b7b21b the downstream queue lost its own source B FIFO (two headers and 15
words in 57 DPR16X4). Source B now takes its TLPs straight from the
`down_queue_in_b` inbox beside it, which already holds 16 headers and 16 words
on credits, as source A does from `down_queue_in_a`. Its readies are now
combinational toward that inbox, and the boundary check counts the inbox as
part of the queue.

The route inbox's header FIFO keeps only its top 13 bits (class, port, NH
malformed and payload flags) in the head register, which is reset and loaded
only on a take. The other 150 bits and the payload word are read from the LUT
RAM at the head's slot, which the head keeps until it is popped. That fixed the
four-state run and removed 217 LUT4 and 206 flip-flops per inbox. The FIFOs
now hold 16 entries instead of 17 and grant 16 credits. The credit round trip
takes 7 cycles with a relay each way. `make boundary` then found the inboxes'
`in_pay_valid` at 3 LUT levels, because the FIFO's count added the push and
took the pop off in two carry chains in a row, so 1b7b21b works out the count
one up and one down from the register and lets the push choose.

Two variants were tried and dropped. Deciding the bypass on both record
sources before the forwarding select (86 more LUT4) gave 109.64 and 95.66 MHz
on the downstream instance against 113.37 and 99.64 MHz without it. Working
out the upstream record address for all eight outcomes of the class credit
checks (119 more LUT4) gave 99.50 MHz at speed 8, and the routed path still
had five LUT levels after the checks. An AND-OR form of the record address
gave 95.73 MHz upstream against 102.24 MHz before it.

A third variant was measured on 1b7b21b. Making an arrival's own credit check
on both records that the execute stage may take, with `x_same` choosing after
the carry chains (61 LUT4 and 32 CCU2C more), moved the downstream worst path
off `x_same` and gave stopped / 108.73 / 105.78 MHz at speed 8 and 96.15 /
92.27 / 92.46 MHz at speed 7 on seeds 1 to 3, against 103.98 / 102.93 / 106.86
and 90.99 / 89.37 / 94.87 MHz without it. That is 1.6 % on the median at speed
7, and it took the queue pair to 10,047 cells after packing, over the
specification's 10,000, so we left it out.

## Results

Fmax in MHz after routing, seeds of the static placer as listed. "stopped"
marks a placement whose RAM overlap stayed at 26.7 % for over 1,200
iterations and was stopped.

| Instance | Speed | aabc25f, seeds 1 / 2 / 3 | ff38e03, seeds 1 / 2 / 3 |
|---|---|---|---|
| downstream (`UPSTREAM` 0) | 8 | stopped / 99.81 / stopped | 108.74 / 98.55 / 108.57 |
| downstream | 7 | 83.99 / 86.14 / 84.20 | stopped / 91.97 / 88.68 |
| downstream, 1b7b21b | 8 | | 103.98 / 102.93 / 106.86 |
| downstream, 1b7b21b | 7 | | 90.99 / 89.37 / 94.87 |
| upstream (`UPSTREAM` 1) | 8 | 97.77 / 105.16 / 92.95 | 109.24 / 100.10 / 100.95 |
| upstream | 7 | 84.41 / 88.83 / 85.87 | 91.52 / 80.29 / 85.19 |

The downstream instance gained 5 to 7 % at speed 7 on the two seeds that placed
both times, and reached 108.6 to 108.7 MHz at speed 8 on two of three seeds
(seed 2 gave 98.55 against 99.81 MHz). Without its source B FIFO (1b7b21b) it
placed on all six runs and gained 4 to 13 % at speed 7 on every seed against
aabc25f, and 3 % at speed 8 on the one seed where aabc25f placed. The
upstream instance, the same logic in ff38e03 and 1b7b21b, gained at speed 8
on seeds 1 and 3 and lost on seed 2, and at speed 7
it is no better, with a median of 85.2 against 85.9 MHz. Single runs of nearly
the same logic moved by up to 15 % while we worked (upstream speed 8, seed 1:
110.79 MHz with the pool room change, 96.00 MHz after the source A size
compare moved to the room of the cycle before, which the upstream instance
never uses), so only the downstream speed 7 gain is clear of that noise.

The worst paths of ff38e03:

```
downstream, speed 7, seed 2, 91.97 MHz: x_same -> forwarded record -> credit check -> new record -> rec_w_wd
  2.33 ns logic, 8.54 ns routing
upstream, speed 7, seed 2, 80.29 MHz: list head -> class credit carry chain -> sel_go -> next_port -> record.0.1.ADB8
  3.04 ns logic, 9.41 ns routing
```

The downstream execute stage is still about eight LUT levels from the
forwarded record to the new record, and its routing dominates. Upstream, the
class credit check of a list head is part of the select, which must finish
with the record address in the same cycle. A registered check would need the
class masked for a second cycle after each grant and a re-listed queue to wait
a cycle, so one upstream queue would issue every fourth cycle instead of every
third, below the rate of the shortest TLPs at grade 7. We did not make that
change.

Cells after synthesis of each module alone (`stat` of `synth_ecp5
-nowidelut`), and LUT-equivalents as LUT4 + 2 CCU2C + 2 DPR16X4:

| Module | Figure | aabc25f | ff38e03 / 7b14f34 |
|---|---|---|---|
| downstream queue | LUT4 | 4,402 | 4,132, then 4,117 (1b7b21b) |
| | CCU2C | 439 | 425, then 419 |
| | DPR16X4 | 65 | 83, then 26 |
| | FF | 2,819 | 2,556, then 2,533 |
| | DP16KD | 30 | 30 |
| | LUT-equivalents | 5,410 | 5,148, then 5,007 |
| | cells after packing | 6,020 | 5,822, then 5,445 |
| upstream queue | LUT4 | 3,477 | 3,287 |
| | CCU2C | 352 | 365 |
| | DPR16X4 | 7 | 25 |
| | FF | 2,492 | 2,251 |
| | DP16KD | 29 | 29 |
| | LUT-equivalents | 4,195 | 4,067 |
| | cells after packing | 4,493 | 4,445 |
| one inbox | LUT4 | 293 | 79, then 76 (1b7b21b) |
| | CCU2C | 12 | 12, then 18 |
| | DPR16X4 | 59 | 60 |
| | FF | 277 | 71 |
| | LUT-equivalents | 435 | 223, then 232 |

At 1b7b21b the two queues and three inboxes take 9,770 LUT-equivalents against
10,910 on aabc25f (10 % less), with 1,145 fewer flip-flops and 18 fewer
DPR16X4. After packing, the queue pair takes 9,890 cells (5,445 and 4,445)
against 10,513 before and the specification's 10,000. Some of what the timing
work saved in one place it spent in another (spare cells, upstream checks on
both head registers).

The inbox figures are for one instance of `vsw_route_inbox` with its default
parameters (163-bit header, 72-bit word, 16 entries each), and the design has
three.

## Latency and tests

The queue's own cycles on the read path did not change. The unit test
`bypass_latency` still sees the idle read offered two cycles after the cycle
its header is taken, so three from the inbox to the formatter, and
`f2_reads_behind_peer_write` still sees a longest wait of 5 cycles for a read
header (`f2_relay1`). The review cases R1 (`same_port_write_then_read`,
`cex_bypass`) and F2 (`f2_relay1`, `f2_relay2`, and `f2_one_entry`, which must
fail) pass with the rest of `tests/unit/queue` (6 builds). The route unit test
passes with the inbox change, with `reads_behind_held_queue` now expecting 16
headers. The top-level smoke test (`test_top[90-tests0]`) passed in 339 s on
the tree of ff38e03 and in 290 s on 1b7b21b, and `make lint` is clean. `make
boundary` on 1b7b21b finds nothing outside `flow/boundary_known.txt` (356
findings on 69 ports), and the queue's reset line left the list. `make
fourstate` passes on both trees and still fails on its planted fault
(`runs/fourstate.md`). On 1b7b21b we also ran
`test_top[90-tests1]` (minimum frames), `test_review.py` (the peer-to-peer
read of S1), `test_resets.py` and `test_reset_plan.py`, which pass, and
`test_review_credit.py` and `test_review_intx.py`, which fail as their strict
expected-failure marks require. The planted fault M1 in the queue's readout is
still caught (`scripts/mutate.py run --ids M1`). Note that `pytest
tests/top/test_top.py -k smoke` selects no test, because the test ids are
`test_top[90-tests0]` and `test_top[90-tests1]`.

## Not met and not checked

- The aim of 120 MHz at speed 8 and 100 MHz at speed 7 is met by neither
  instance on any seed.
- The static placer stopped making progress on the downstream netlist (RAM
  overlap fixed at 26.7 %) on 2 of 6 runs of aabc25f, 1 of 6 of ff38e03, none
  of 6 of 1b7b21b and five runs of the steps between, and we stopped those runs
  after 1,200 or more iterations. `flow/ooc_unit.sh` uses seed 1 with a
  2,400 s limit, so `make ooc` can miss the downstream line at either speed.
- The model was not rerun, because no cycle of the select loop changed. The
  spare cells, the room flags and the delayed posted count lie below its
  level, and the unit tests cover them.
- The whole design was not placed, and `make ooc` was not run as a whole.
  Input paths are not timed out of context, and the inbox's header bits now
  reach the queue from LUT RAM instead of a register, which only a full
  placement can judge.
- Source B's path from the `down_queue_in_b` inbox into the queue's
  admission, and back to the inbox's pop, now lies within the unit like
  source A's. Out of context it is not timed, because it starts at an input.
