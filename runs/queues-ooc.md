# Ordering queue: synthesis and out-of-context timing

Each configuration is synthesized alone with
`yosys synth_ecp5 -nowidelut -top vsw_order_queue` (`chparam -set UPSTREAM 0`
or `1`) and placed and routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8|7 --out-of-context --freq 120 --seed 1`.
LUT4 is the count after packing that nextpnr reports, which includes LUT RAM.
Fmax is the routed figure.

## First run

The first synthesis selected the class's fields of the port record with a
variable multiply (`oc*Q_W`), which became a MULT18X18D. Selecting them by
`case` removed it and 2,500 LUTs. The downstream instance then needed 12,930
LUT4 and reached 48.8 MHz at speed 8, against 6,000 LUT-equivalents and
120 MHz. The critical path ran in one cycle from the record RAM output through
the credit compare, the ready decision and the push into a class list to the
list RAM's write enable.

```
Info: Max frequency for clock 'clk': 48.84 MHz (FAIL at 120.00 MHz)
Info:                          Sink class_list[0].fifo.storage.0.76$DPRAM_COMB3.WRE
Info: 8.33 ns logic, 12.15 ns routing
```

## Changes

The class lists and the free list were in LUT RAM (960 DPR16X4) because their
head register was written both from the RAM and directly by a push, so yosys
could not fold it into a block RAM read port. The list now registers the push
first and keeps a RAM read register that is written from the RAM only, with a
bypass register for a push into an empty list (commit `8b17dd1`). A push still
reaches the head output in the next cycle, so the select loop is unchanged.
Each list became one DP16KD, and the push path now ends at a plain register.

The arrival that may bypass decided the next operation and its record address
through the credit check. The slot after such an arrival is now kept for the
bypass charge whether or not it happens, so the record address no longer
depends on the check (`056d2c3`). Credit updates and arrivals may wait one more
cycle there.

Each credit check subtracted the consumed count and the need from the limit.
The record now keeps the available credit (limit less consumed) beside the
consumed count, so a check is one subtraction after the record read
(`577d54e`).

## Results

Downstream (`UPSTREAM=0`):

| Figure | Before (`7a34872`) | Lists in EBR (`8b17dd1`) | Slot kept (`056d2c3`) | Available credit, first netlist | Final source |
|---|---|---|---|---|---|
| LUT4 after synthesis | 6,572 | 3,791 | 3,723 | 3,781 | 3,775 |
| TRELLIS_DPR16X4 | 960 | 0 | 0 | 0 | 0 |
| CCU2C | 299 | 278 | 278 | 286 | 286 |
| FF | 2,212 | 2,521 | 2,521 | 2,521 | 2,521 |
| DP16KD | 26 | 30 | 30 | 30 | 30 |
| LUT4 after packing | 12,930 | 4,347 | 4,279 | 4,353 | 4,347 |
| Fmax speed 8 | 48.84 MHz | 53.08 MHz | 53.37 MHz | 59.83 MHz | 53.56 MHz |
| Fmax speed 7 | 42.87 MHz | | 49.25 MHz | 50.19 MHz | 46.69 MHz |

Upstream (`UPSTREAM=1`):

| Figure | Before (`7a34872`) | Slot kept (`056d2c3`) | Final (`577d54e`) |
|---|---|---|---|
| LUT4 after synthesis | 6,137 | 3,402 | 3,506 |
| TRELLIS_DPR16X4 | 960 | 0 | 0 |
| CCU2C | 275 | 254 | 262 |
| FF | 2,176 | 2,485 | 2,593 |
| DP16KD | 25 | 29 | 30 |
| LUT4 after packing | 12,447 | 3,910 | 4,030 |
| Fmax speed 8 | 50.63 MHz | 60.23 MHz | 61.49 MHz |
| Fmax speed 7 | | 50.46 MHz | 52.10 MHz |

The column "Available credit, first netlist" was synthesized from the source
of `577d54e` before a lint-only rewrite of the head-ready function, and "Final
source" from the committed file. The logic is the same, yet speed 8 moved from
59.83 to 53.56 MHz, so a difference of about 6 MHz between single runs is
placement noise, and the available-credit change cannot be said to have gained
anything at speed 8 on this evidence. The figures in the messages of `577d54e`
and `056d2c3` (46.4 MHz for upstream at speed 7 is the estimate after
placement, the routed figure is 50.46 MHz) should be read with that in mind.

Both instances together now take 8,377 LUT4 and 60 EBR, against 10,000 LUTs and
40 EBR budgeted. The LUT budget is met and the per-instance aim of 6,000 is
met. The EBR budget is missed by 20, because the four lists that were in LUT
RAM now take four EBR per instance. Timing is missed by half at both grades.

The final netlists were also placed with other settings, to see the spread:

| Run of the final netlist | Downstream | Upstream |
|---|---|---|
| speed 8, seed 1 | 53.56 MHz | 61.49 MHz |
| speed 8, seed 2 | 52.29 MHz | |
| speed 8, seed 1, `--placer static` (as in `flow/ooc.sh`) | 58.30 MHz | 62.12 MHz |
| speed 7, seed 1 | 46.69 MHz | 52.10 MHz |
| speed 7, seed 1, `--placer static` | 50.80 MHz | |

## What limited timing in the one-cycle loop

The update slot reads a port record from block RAM in one cycle and writes it
back at the end of the next, and the charge, the ready decision and the push
all happen in that cycle. The EBR output alone takes half of the 8.33 ns period:

```
Info:   clk-to-q  4.10  4.10 Source record.0.5.DOA14
Info:                          Sink stall_port_TRELLIS_FF_Q_8.CE
Info: 7.89 ns logic, 10.78 ns routing
Warning: Max frequency for clock 'clk': 53.56 MHz (FAIL at 120.00 MHz)
```

At speed 7 the same clock-to-output is 5.05 ns. That leaves about 4 ns at
120 MHz and 5 ns at 100 MHz for the forwarding mux, the credit and eligibility
arithmetic (two or three carry chains in a row after a posted charge) and the
push. We do not see a way to fit that into one cycle. Closing needs a record
output register and so a two-cycle record loop, and then a single queue could
only issue every third cycle, which the queue-select model does not allow
(see the queue-select chapter). The split of the record into three narrow RAMs
per class was not tried.

## Not checked in the first runs

The column "Lists in EBR" has no speed 7 run. Seeds 3 and 4 were not run. The full
design was not placed with the new queues, and the model was not rerun because
its rules did not change.

## Three-stage record loop

Reading the routed paths of the committed queue (`89dce0b`) first confirmed
the one-cycle loop as the limit: 58.23 MHz at speed 8 downstream, with the
path starting at the record EBR output (4.10 ns clock-to-output) and running
through the forwarding mux, the credit carry chains and the ready decision into
a list push.

We then split the loop into issue, fetch and execute stages. The record is
copied into a fabric register in the fetch stage, and a record still being
written by the execute stage is forwarded into that register. A single queue now
issues every third cycle. On its own that gave 70.12 MHz downstream and
56.72 MHz upstream at speed 8. Each following step moved the worst path
elsewhere:

1. The writer's admission (pool use plus cells compared against the quota,
   then the use update) came out on top. The pool now keeps free room, and an
   accepted TLP is taken from it a cycle late.
2. The execute stage computed every class through a class-select mux and ran
   two carry chains in series for each credit check. It now works on every
   class side by side, merges the second subtraction into a carry-save step,
   tests the eligibility window with three side-by-side compares, and keeps the
   upstream class credits as available counts (82.91 and 91.37 MHz).
3. The list head came from the EBR read register, and the bypass waited for the
   list pointer compare. The head is now a fabric register, and the bypass
   reads a registered occupancy flag (95.37 and 96.97 MHz).
4. The readout fed the link EBR output straight into the buffer address, and
   the forwarding hits were compared in the cycle they were used. The link
   pointer is now copied out first, and the hits are registered a cycle ahead
   (100.88 MHz downstream).
5. The arrival now enters the pipeline in the cycle its header is taken, which
   brings the bypass to the budget's two cycles. The exact admission compare
   and the upstream bypass credit check each moved a cycle earlier.

Figures of the committed source before and after, seed 1, 120 MHz requested:

| Figure | Down before | Down after | Up before | Up after |
|---|---|---|---|---|
| LUT4 after synthesis | 3,689 | 4,372 | 3,463 | 3,960 |
| CCU2C | 280 | 443 | 276 | 382 |
| FF | 2,500 | 3,202 | 2,572 | 3,273 |
| DP16KD | 30 | 30 | 30 | 30 |
| LUT4 after packing | 4,249 | 5,258 | 4,015 | 4,724 |
| Fmax speed 8 | 58.23 MHz | 101.65 MHz | 59.74 MHz | 96.20 MHz |
| Fmax speed 7 | 49.14 MHz | 85.33 MHz | 50.04 MHz | 84.17 MHz |

Second seed of the final source:

| Run | Downstream | Upstream |
|---|---|---|
| speed 8, seed 2 | 100.55 MHz | 92.97 MHz |
| speed 7, seed 2 | 85.38 MHz | 80.58 MHz |
| speed 8, seed 1, `--placer static` | 101.52 MHz | 102.12 MHz |
| speed 7, seed 1, `--placer static` | 84.26 MHz | 86.25 MHz |

```
Warning: Max frequency for clock 'clk': 101.65 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source rec_in_TRELLIS_FF_Q_120.Q
Info: 2.02 ns logic, 7.82 ns routing
```

Both instances now pass the core clock (90 and 75 MHz) alone on every run,
downstream with 12 % to 14 % to spare, upstream with 3 % to 15 %, but they miss
the aim of 120 and 100 MHz. The remaining
worst paths are all inside one stage and about four fifths routing: the
execute stage through its write data into the forwarded fetch register, the
select through the issue mux into the record EBR address, and the bypass
decision into the readout's enables. The spread between seeds is large. At
speed 7 a variant that issues the arrival one cycle later (three-cycle bypass)
gave 91.66 and 92.16 MHz on two seeds and another gave 79.14 and 94.53 MHz, so
the two-cycle bypass cannot be said to cost speed on this evidence.

The pair takes 9,982 LUT4 against the specification's 10,000 and 60 EBR
against 40. Per instance that is within the 6,000 LUT-equivalents and 30 EBR.

## Not checked in the record-loop runs

Seeds 3 and 4 were not run. The whole design was not placed with the new queues. Paths that start at
the queue's inputs are not timed out of context, and the new direct issue puts
`a_enq_port` and the admission decision in front of the record EBR address,
which only a full placement can judge.
