# Queue record loop cut, timed alone

On the release commit the core clock missed at both grades, and on every
seed the worst path was the downstream queue's execute stage: the class
register `x_oc`, the class-selected check flags, the bypass, the class P
credit fields and the forwarding multiplexer into `rec_in`, twelve LUT levels
(`runs/release-1.0.md`). The cause was the one-cycle loop from the execute
stage's new record back into its own input register and into the fetch
stage's flags. This work removes the loop with the issue hold (queue select
chapter, Issue hold: nothing issues behind an operation of its port in the
fetch stage), registers the flags already picked by class and source, splits
the queue into writer, record pipeline and readout, and fixes review rows Q1
and Q5. The final RTL is b85c2b7.

Each tree ran `flow/ooc_unit.sh vsw_order_queue 120 100 UPSTREAM=0|1 EBR=1`
from an export of the commit (static placer, 120 MHz at speed 8, 100 MHz at
speed 7), seeds 1 and 2 side by side, four nextpnr at a time. `EBR=1` is new
(`flow/ooc_ebr.py`): it locks the unit's block RAMs beside one tile, memories
of fewer blocks nearest, as the full flow anchors each unit's block RAMs. The
release tree was run the same way as the baseline.

## Results

Fmax in MHz, seed 1 / seed 2, LUT-sized cells after packing.

| Tree | Downstream speed 8 | speed 7 | cells | Upstream speed 8 | speed 7 | cells |
|---|---|---|---|---|---|---|
| release (6c5c649), free placement, seed 1 only | 109.1 | 97.5 | 7,420 | no report (placement limit) | 98.3 | 5,625 |
| ccd5597 (release RTL), `EBR=1` | 108.41 / 110.38 | 94.86 / 92.68 | 7,422 | 108.70 / 108.20 | 93.67 / 92.58 | 5,696 |
| 61e040f, issue hold, flags picked per class and source | 102.10 / 103.20 | 88.85 / 88.04 | 5,727 | 96.94 / 89.78 | 80.12 / 81.54 | 4,790 |
| 6c73da3, execute from its input alone, grant port last at the address | 101.95 / 96.42 | 87.47 / 91.12 | 5,758 | 109.17 / 109.91 | 92.93 / 91.06 | 4,918 |
| 45d9a6b, bypass kept, one incrementer per counter | 105.31 / 105.92 | 91.15 / 90.56 | 5,739 | 102.17 / 109.55 | 95.22 / 94.22 | 4,913 |
| 0ce28f8, tag compare ANDed by a carry chain | 110.30 / 104.74 | 92.13 / 91.61 | 5,745 | 110.53 / 111.10 | 96.05 / 95.23 | 4,874 |
| e158568, flag picks as kept modules | 104.26 / 107.00 | 91.05 / 90.47 | 5,763 | 108.91 / 110.88 | 94.65 / 93.42 | 4,882 |
| 8fa3f4e, execute stage its own kept module, borrows into the picks | 114.14 / 110.42 | 94.36 / 96.72 | 5,857 | 114.94 / 115.82 | 96.23 / 96.22 | 5,320 |
| 1241007, upstream dead logic cut, every sum a kept net | 113.38 / 112.83 | 98.45 / 97.81 | 5,862 | 111.10 / 112.85 | 97.13 / 96.55 | 5,166 |
| 8d4e19e, readout idle flag registered | 104.50 / 107.99 | 97.58 / 96.49 | 5,858 | 111.79 / 113.82 | 98.76 / 97.81 | 5,189 |
| b85c2b7, posted counters beside the queues in the record | 113.02 / 110.14 | 94.12 / 96.61 | 5,853 | 115.62 / 115.57 | 97.88 / 97.87 | 5,167 |
| 8a5abb6, `out_hready` at the idle flag's last LUT | 110.64 / 108.41 | 94.87 / 97.72 | 5,869 | 113.16 / 113.93 | 96.75 / 98.78 | 5,172 |

| Worst path into the execute stage's result | LUT levels |
|---|---|
| release, full device, every seed (`runs/release-1.0.md`) | 12 |
| ccd5597 alone, seed 1: `x_oc` to `rec_in` | 9 |
| b85c2b7 alone, seed 1: list flag, lists empty, bypass, record multiplexer to `rec_w_wd` | 6 (4 from the stage's own flag registers) |

The aims of 120 and 100 MHz are not met. Against the same flow on the
release RTL the downstream queue moves by -0.2 and +4.6 MHz at speed 8 and
-0.7 and +3.9 MHz at speed 7 (seeds 2 and 1), the upstream queue gains 7 MHz
at speed 8 and 4 to 5 MHz at speed 7, and the pair shrinks from 13,118 to
11,020 cells. Runs of one netlist on two seeds differ by up to 4 MHz
(b85c2b7 downstream at speed 8) and some steps above moved within that.

The parts alone (`flow/ooc_units.txt`), b85c2b7, seed 1:

| Part | Speed 8 | Speed 7 | LUT-sized cells / FF / EBR |
|---|---|---|---|
| `vsw_queue_writer` | 125.80 | 109.73 | 1,833 / 865 / 1 |
| `vsw_queue_records`, `UPSTREAM` 0 | 115.22 | 95.40 | 3,318 / 1,219 / 12 |
| `vsw_queue_records`, `UPSTREAM` 1 | 115.34 | 96.92 | 3,553 / 1,241 / 11 |
| `vsw_queue_readout` | 138.16 | 118.25 | 728 / 510 / 17 |

A part alone is timed between its own registers only, since out of context
its ports carry no constraint.

## Cause and fix

With the loop gone the limit moved to three places in turn, each read from
the routed report with `scripts/critical_paths.py` and, for the worst path
into each register, `scripts/placed_paths.py --by-end` on the routed arcs that
`flow/ooc_unit.sh` now dumps.

First the issue logic: the hold compares made `sel_go` late, and it selected
the record address through two more multiplexers (8 to 9 levels, 44 tiles to
the record EBR). The grant's port now enters at the last multiplexer and the
arrival take no longer waits for the credit FIFO's compare.

Then the fetch stage's picks. Yosys folded the register versions and selects
in behind the block RAM carry chains (two LUTs after the chain), merged the
sums that a multiplexer chooses into adders with chosen operands (the bypass
went into a carry chain), and, since it knows nothing of the EBR's late
output, mapped the execute stage to the nine-level depth of the select. The
picks are now four-input modules kept through synthesis (`vsw_queue_pick`),
fed the borrows straight from the chains, and the execute stage is a kept
module of its own (`vsw_queue_execute`) with every sum a kept net:

```
## posedge clk -> posedge clk: 8.76 ns      (8fa3f4e, downstream, speed 8, seed 1)
  clk-to-q  4.26  records.record.0.0.DOB16
  logic     0.33  records.q_lim_d_n_CCU2C_S0$CCU2_COMB0.F
  routing   0.35  records.class_pick[0].limit_pick.flag_LUT4_Z.C
  logic     0.18  records.class_pick[0].limit_pick.flag_LUT4_Z.F
  routing   0.12  records.x_limit_TRELLIS_FF_Q.DI
```

What is left is the hop from a block RAM output to its carry chain, 1.9 to
2.8 ns over 22 to 40 tiles, after 4.26 ns (speed 8) or 5.05 ns (speed 7) of
clock-to-output:

```
## posedge clk -> posedge clk: 10.22 ns     (b85c2b7, upstream, speed 7, seed 1)
  clk-to-q  4.85  records.record.0.5.DOA5
  routing   2.79  (39 tiles) records.q_tag_match[2]_LUT4_Z_6.D
  logic     0.21  records.q_tag_match[2]_LUT4_Z_6.F
  ...       carry chain, pick LUT
  routing   0.12  records.x_tag_next_TRELLIS_FF_Q_1.DI
```

The posted counters now sit beside the queues in the record so that the tag
compare reads one or two neighbouring block RAMs (b85c2b7), which did not
shorten that hop on these seeds. Placing the compare logic next to its block
RAMs, or an output register on the record and node EBRs with the pipeline a
stage longer, are what remains; neither was tried.

## Placement stall

With `EBR=1` every one of the 96 queue runs above (twelve trees, two
instances, two seeds, two speeds) and the 16 runs of the parts (on 1241007
and b85c2b7) placed and routed, the
upstream queue at speed 8 too, where the release run had stopped at the
2,400 s limit with the block RAM overlap stuck at 27.6 % (the log of that run
shows 68,000 iterations at the same overlap). Runs took one to three minutes
each.

## Tests and checks

On b85c2b7 `pytest -n 3 tests/unit/queue` passes (9 builds, 31 downstream
tests with `VSW_ASSERT`), with `review_credit_stream_arrivals` no longer an
expected failure: the read waits 4 cycles in the arrival register (37 before).
`make lint` passes, and the top-level smoke and `min_frames`
(`tests/top/test_top.py`) pass on b85c2b7. `make boundary GRADE=8` on
b85c2b7 found the upstream queue's `out_hready` passing 3 LUT levels into
the readout's new idle flag. 8a5abb6 brings it in at the flag's last LUT, and
there `make boundary GRADE=8` reports 0 findings not in
`flow/boundary_known.txt` (360 on 73 ports, as before). The unit tests pass
on 8a5abb6 as well.

Faults planted in copies of the tree, each caught by the downstream build and
removed: the own-credit pick taking the other class (`$fatal` own credit flag
of class 0), the grant hold left out (`$fatal` port 3 in the fetch and
execute stages), the late arrival left out (`review_credit_stream_arrivals`:
33 cycles in the arrival register) and the bypass left out of the readout's
registered idle flag (`$fatal` registered idle flag 1, readout state says 0).

Rates against the queue select chapter, from the unit tests: one loaded queue
every third cycle, two loaded queues every second, two queues of one port
every second (`same_port_queue_rate`), the bypass in two cycles, also during
a credit run (`bypass_latency`, `bypass_latency_under_credit_run`). One port
with a backlog takes a read every 3.83 cycles (`same_port_backlog_rate`; the
release RTL, run with the same test, 3.00).

Not run: full-device place and route, the long top-level runs, the latency
test at both clocks, `make boundary`, and the queue-select model, which does
not yet model the issue hold.
