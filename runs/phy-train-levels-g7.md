# PHY receive training control, LUT levels at grade 7 (aaf0589 to e699b62)

## Cause

A whole-device trial of 355db79 at grade 7, seed 2, met every clock except
the host receive word clock, 115.05 MHz against 120. The routed path:

    clk-to-q  0.46  0.46 Source host_phy_rx.train_kept_..._LUT4_Z_1_C_TRELLIS_FF_Q.Q
    routing   1.32  3.81 Net host_phy_rx.train_kept_TRELLIS_FF_Q_CE_LUT4_Z_D[2] (12,74) -> (19,76)
    routing   1.20  7.32 Net host_phy_rx...LUT4_D_Z_LUT4_D_Z[3] (22,76) -> (26,80)
    setup     0.00  8.69 Source host_phy_rx..._CCU2C_S0_B1_TRELLIS_FF_Q_2.DI
    2.12 ns logic, 6.57 ns routing

The names are yosys `autoname` names, so we traced the cells of the
synthesized netlist of that run back to the RTL. The start flop is
`word_train[0]`, the TW0 compare of the word detection (we evaluated the
LUTs of its input cone on each training and handshake word, and only
`TRAIN_WORD0` sets it). The first two LUTs are the 4:1 mux
`word_train[check_phase]` over `word_train[0]` to `word_train[3]`. The next
LUT is the S_CHECK failure term, and four more are the OR of every
`restart_count` call in the state machine, which fans out to the 15 upper
bits of `count`. The last LUT is `sum & !clear` behind the CCU2C of
`count + 1`. That is eight LUT levels from a word compare to `count`.

The same module comes out shallower when it is synthesized alone.
`flow/ooc_unit.sh phy_pin_top` on aaf0589 has no path deeper than five LUT
levels into the state machine, and the trial netlist has eight in both the
host and the SoC receiver. LUT mapping (ABC9 inside `synth_ecp5`) treats the
flat design as one netlist, and inside it the receiver's cones were mapped
deeper than when the module is mapped by itself.

## Fix

- `word_in_order` is a flop of the word detection, set when the word is the
  successor of the one before it, where a word that is no training word
  counts as TW0. It is exactly the old `word_train[check_phase]` test for
  every check word from count 4 on, so `check_phase` is gone from the RTL.
  The assertion build keeps the old phase tracker and checks the flag
  against it on every check word.
- `count_restart` is one flat sum of flop terms, one per state, and `count`
  and its decoded flops are written once from it. The case statement no
  longer restarts `count`.
- `vsw_phy_rx` carries `keep_hierarchy`, so it is mapped as its own module
  and then flattened with the rest, as the queue's pick and execute stages
  already are (`doc/spec/flow.rst`).

No training decision moved by a cycle, so the training timing figures of
`doc/spec/phy.rst` (wait 256, sweep 7,552, deskew check 21 words and so on)
still hold unchanged. A lockstep bench (not committed) ran aaf0589's
receiver beside that of b226a37 (the RTL of e699b62 for simulation) on the
same pins in `tb_phy_link` and compared
every output on each receive word-clock edge: no difference in 35,343 (A)
and 35,601 (B) cycles through training, a clock-loss retrain and a
framing-loss retrain. With a planted fault (TW0 accepted after TW2 instead
of TW3) the same bench showed differing cycles from 44.6 us on, 43 lines of
`ERROR vsw_phy_rx: check word order flag disagrees` before we stopped it,
and failed "both ends train from reset".

## LUT levels

Worst LUT levels from a flop into the training state machine (the main
always block and the recoded state flops) in the synthesized netlist, grade
7, counted by a netlist walk that was not committed. Word detection is the
`word_*` and `*_history` flops.

| Netlist | Host, from word detection | Host, from any flop | SoC, from word detection | SoC, from any flop |
|---|---|---|---|---|
| 355db79, whole device (trial) | 8 | 8 | 8 | 8 |
| aaf0589 + `keep_hierarchy` only, whole device | 6 | 6 | 6 | 6 |
| b226a37 without `keep_hierarchy`, whole device | 5 | 7 | 7 | 8 |
| b226a37 with `keep_hierarchy` (the RTL of e699b62), whole device | 5 | 5 | 5 | 5 |
| aaf0589, `phy_pin_top` alone | 5 | 5 | 5 | 5 |
| 200c114, `phy_pin_top` alone | 4 | 5 | 4 | 5 |
| e699b62, `phy_pin_top` alone | 5 | 5 | 5 | 5 |

The five levels that are left end at the one-hot flop of S_WAIT, whose
next state has about 40 inputs (every failure of states 3 to 5 returns
there), and at the decoded flags of `count`. The aim of three to four
levels from the word detection is not met: it is five in the whole device
and in the kept module, and four only in the flat out-of-context netlist
of 200c114. In the kept module even the 32-bit word compares map to
five levels, the depth of its widest cones, so the next step is to narrow
the S_WAIT and `count` cones with registered failure flags, which would add
a cycle to each failure path.

## Out of context

`OOC_SEED=N sh flow/ooc_unit.sh phy_pin_top 160 160 LPF=1`, MHz after
routing at speed 7, host / SoC link. 200c114 is the RTL of b226a37 with an
unused TW0 compare still in it, which synthesis removes.

| Seed | RX aaf0589 | RX 200c114 | RX e699b62 | TX aaf0589 | TX 200c114 | TX e699b62 |
|---|---|---|---|---|---|---|
| 1 | 181.46 / 186.99 | 193.65 / 190.69 | 174.95 / 205.00 | 216.78 / 222.47 | 208.90 / 243.90 | 225.99 / 246.12 |
| 2 | 178.99 / 182.65 | 179.60 / 190.33 | 189.21 / 181.75 | 218.87 / 232.61 | 231.43 / 227.07 | 235.07 / 225.43 |

At speed 8 the receive clocks were 204.96 / 212.36 and 216.78 / 204.08 MHz
on aaf0589 (seeds 1 and 2), 211.24 / 217.82 and 222.72 / 226.09 on
200c114, and 221.48 / 222.62 and 218.91 / 215.33 on e699b62. Every clock
meets the 160 MHz aim at speed 7 before and after. The changes between
commits are within the 10 to 20 MHz that placement alone moves a run
(`runs/phy-train-timing.md`), and out of context the module never showed
the eight-level path, so these runs show no loss rather than the gain.
The worst receive path of every speed-7 run is five LUT levels with about
60 % of its delay in routing (`scripts/placed_paths.py --by-end` on the
routed arcs). On aaf0589 it runs between training state flops, on e699b62
it is a 32-bit word compare of the word detection (`aligned_word` to
`word_mark0`), which the kept module maps to five levels as well:

    aaf0589 seed 2: ## 6.69 ns (149.5 MHz), 4.09 ns in nets, ... 5 LUT levels, 0 carry cells
    e699b62 seed 1: ## 6.82 ns (146.7 MHz), 4.22 ns in nets, aligned_word -> word_mark0, 5 LUT levels

## Tests

On e699b62: `pytest -n 3 tests/unit/phy`, 15 passed; `make phy-models`,
16 passed in 4 min 22 s; `pytest -n 3 --dist loadfile tests/top/test_top.py`,
2 passed in 7 min 11 s; `make lint` clean. The unit tests were also run on
b226a37, 15 passed. `scripts/cdc_report.py` on the whole-device grade-7
netlist with the kept module (flattened after mapping) passes: every
crossing is synchronized or allowed.

## Not checked

- The whole device was synthesized but not placed and routed. Whether the
  host receive word clock of seed 2 now meets 120 MHz is open until the next
  whole-device run.
- The out-of-context runs used seeds 1 and 2 only.
- The LUT-level counts come from a netlist walk outside the project's
  scripts. They count a CCU2C input as one level and a carry step as none.
