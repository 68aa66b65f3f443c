# Word clocks at speed 7: link, parser and PHY

## Link layer with EBR output registers (aabc25f to bd45b0a)

Run: `flow/ooc_unit.sh vsw_link 160 160 SOC=0|1`, the two link lines of
`make ooc`, seed 1, speed 8 and 7. Before is main at aabc25f. The fixes went
in over fbbfe7f, 6b1a67b and bd45b0a. To read the paths we also built the same
RTL with yosys's `autoname` step left out (`synth_ecp5 -run begin:check`),
which keeps the register names in the reports. Those builds place
differently, so their figures were used for diagnosis only.

### Cause

On aabc25f the SoC transmit clock started at the TX FIFO's block RAM, whose
unregistered clock-to-out alone is most of a 160 MHz cycle:

    clk-to-q  4.85  4.85 Source tx_fifo.storage.0.0.DOA14
    5.06 ns logic, 1.80 ns routing        (tx_clk, 145.79 MHz)

The replay rings and the side channel's source FIFO had the same start. Every
other failing path was control logic of five to seven LUT levels with three
quarters of its delay in routing. As each one was fixed, the next showed:

- host transmit: the ACK pipeline and the ring pointers into
  `ack_ptr == commit_ptr`, then into the replay timer and the replay start
- framer CRC: the prefetch head through three CRC trees (high DW, low DW,
  zero pad) and a four-way select on state and `head_valid`, and the header
  CRC of head bits and `next_seq` into the same select
- side channel: its copy engine's CRC with the state select inside the tree,
  and its replay timer behind two ten-bit compares and the ACK pipeline
- receive: the CRC halves through a two-LUT bad verdict into the CRC preset
  and load; the verdict into the frame state, which yosys kept binary because
  one branch assigned it from a register (six LUTs); and `live` through the
  retained write, the register-request push and the sequence step into the
  retained enables

### Fix

The FIFOs and rings now read through the EBR's own output register.
`vsw_link_ram` instantiates DP16KD with REGMODE OUTREG under synthesis, since
yosys does not infer that register, and is a plain two-stage RAM in
simulation. The trellis timing database gives 0.81 ns clock-to-out at speed 7
with the register against 5.02 ns without. The rings already read in two
stages (the EBR latch and a fabric register), so they keep their cycle count.

The TX FIFO data now comes two cycles after a take, and the prefetch counts
words on their way as in hand. On fbbfe7f that still cost a cycle on a
two-word frame whose second word followed the first by one cycle, because
the start decision waited for the first word to land. The 75 MHz UR figures
rose by about 8 ns while the read path did not move (table below). From
6b1a67b the start and discard decisions look at the word landing in an empty
prefetch, and the short-frame test is made as each word is written and kept
in bit 64 of the FIFO word, which the core-to-TX word leaves free. Words
already read still land after a freeze stops the retained writes, so
`tx_frozen` rises one cycle later (at most 74 cycles after `tx_freeze`).

The control paths were cut as follows:

| Path | Change |
|---|---|
| framer CRC | the body DW is picked before one CRC tree, the prefetch holds an invalid head at zero so the pad needs no select, and `head_valid` is a flop; the header CRC's head share is registered a cycle early, from a tree for each source; the CRC register takes the header CRC on every idle cycle, so its select is one state flop |
| ring empty | `ring_empty` is kept as a flop beside the pointers |
| side channel | each DW is folded into the CRC a cycle later from a register, with one extra cycle per frame, and the timer and send tests use compares and an ACK flag a cycle old |
| receive CRC | the CRC word is compared whole into two flops, so each verdict is one LUT, and the CRC load no longer waits for the verdict |
| receive state | every state assignment is a constant, so yosys recodes it one-hot |
| retained enables | the step strobes test `freeze` alone, because they are clear in the cycle after `rst` |

Four `VSW_ASSERT` checks cover the new invariants in `tb_link.v`: the
registered header CRC against a direct one at every frame start,
`ring_empty` against the pointers, a zero head while it is not valid, and no
step strobe before `live`. `tests/unit/link/test_link.py` now fails on any
of them, and a new run (`soc_resets_ebr`) simulates the DP16KD branch through
TX domain resets on our own model of the primitive.

### Results

MHz after routing, seed 1.

| Unit | Clock | s8 before | s8 after | s7 before | s7 after | Aim s7 |
|---|---|---|---|---|---|---|
| vsw_link host | `rx_clk` | 184.8 | 225.1 | 154.4 | 177.9 | 160 |
| vsw_link host | `tx_clk` | 169.6 | 188.6 | 147.6 | 167.2 | 160 |
| vsw_link host | `core_clk` | 198.6 | 218.8 | 179.8 | 197.7 | 100 |
| vsw_link SoC | `rx_clk` | 176.3 | 212.6 | 149.6 | 186.1 | 160 |
| vsw_link SoC | `tx_clk` | 170.1 | 178.4 | 145.8 | 155.3 (miss) | 160 |
| vsw_link SoC | `core_clk` | 210.0 | 213.0 | 173.2 | 185.1 | 100 |

After is bd45b0a. The speed-7 figures of the three commits show how far
placement alone moves these paths:

| Speed 7 | host tx | host rx | SoC tx | SoC rx |
|---|---|---|---|---|
| fbbfe7f, seed 1 | 166.6 | 175.6 | 173.6 | 186.0 |
| 6b1a67b, seed 1 | 158.1 | 177.6 | 169.4 | 167.1 |
| bd45b0a, seed 1 | 167.2 | 177.9 | 155.3 | 186.1 |
| fbbfe7f, seed 2 | 170.0 | 182.7 | 158.5 | 181.9 |
| bd45b0a, seed 2 | 169.3 | 189.0 | 162.6 | 180.1 |

| Unit | LUT4 before | after | FF before | after | EBR |
|---|---|---|---|---|---|
| vsw_link host | 2,764 | 2,368 | 2,064 | 2,053 | 3 |
| vsw_link SoC | 3,677 | 3,336 | 2,675 | 2,687 | 6 |

These are yosys cell counts (CCU2C 292 and 387 and LUT RAM 39 and 74, both
unchanged). The worst paths left at speed 7 are five LUT levels with 4.1 to
4.8 ns of routing.

### Latency

`VSW_LONG=1` latency test at 75 MHz (`top_tests.latency`, Verilator), on a
clean export of aabc25f and on the commits, in ns:

| Figure | aabc25f | fbbfe7f | 6b1a67b |
|---|---|---|---|
| Idle read (24) | 467.0 to 484.9 | 467.0 to 484.9 | 467.0 to 484.9 |
| Read behind a 64-byte write (24) | 763.8 to 781.9 | 763.8 to 781.9 | 763.8 to 781.9 |
| UR, SoC link down (16) | 427.8 to 438.9 | 435.6 to 446.5 | 427.8 to 438.9 |
| UR behind a 256-byte write (16) | 427.7 to 439.0 | 430.5 to 446.6 | 427.7 to 439.0 |

So the read and UR paths keep their cycle counts from 6b1a67b on. bd45b0a
changes only which cycle loads the CRC register between frames, and its
latency run was not repeated.

### Tests

- `tests/unit/link/test_link.py`, 11 passed on bd45b0a, with every
  `VSW_ASSERT` check of the link RTL now failing the test.
- `tests/unit/link/test_afifo.py`, 18 passed on bd45b0a. Three
  configurations are new: RD_OUTREG on the behavioral RAM, and on the
  DP16KD model at 512 and 1,024 entries. Three faults planted in copies of
  the RAM wrapper were each caught (a byte lane never written, the
  1,024-entry mode reading port A, and the behavioral output register
  skipped).
- `tests/unit/phy`, 15 passed. The PHY RTL did not change.
- The other users of `vsw_afifo`: `tests/unit/parse`, `tests/cdc` and
  `tests/unit/trace`, 30 passed on bd45b0a.
- The top-level smoke test at 90 MHz (`test_top[90-tests0]`) passed on
  bd45b0a in 319 s.
- The crossing check on the whole design synthesized at grade 8
  (`scripts/cdc_report.py`, as in CI) passed on bd45b0a.

### Not met or not checked

- The SoC transmit clock misses 160 MHz at speed 7 on seed 1 of bd45b0a
  (155.3 MHz), and meets it on seed 2 (162.6 MHz). Its worst path on seed 1
  is the replay ring's output register through the output word select into
  `tx_word`. Every commit above missed on one of the four speed-7 clocks on
  at least one seed, each time on a different five-level path, so the
  remaining paths sit at the aim and placement decides. Only seeds 1 and 2
  were run.
- The unit boundary check (`make boundary`) on bd45b0a reports 5 findings
  not in `flow/boundary_known.txt`, and 2 listed ones are gone, so it fails.
  Two are link inputs: `soc_link.link_restart` at 3 LUT levels (not listed
  before) and `soc_link.tx_ready` at 5 (listed at 4). Three are parser
  inputs at 3 levels: `host_parser.rxs_dw` and `soc_parser.rxs_good`, below
  their listed 4, and `soc_parser.rxh_ready`, whose logic did not change
  here. The list was not rewritten.
- The PHY receive clock, the parser and the whole device were not rerun.
  Their logic did not change.
- The REGMODE setting on the A half of a pseudo dual-port EBR is taken to
  register the read data on the read clock, as nextpnr times it (the before
  path above starts at DOA14 on `tx_clk`). No board was run.
- `tests/unit/link/dp16kd_model.v` is our own model of the two EBR
  configurations, written from yosys's DP16KD mapping. yosys's cell library
  has DP16KD as a black box, so the netlist smoke test would need such a
  model as well.

## Earlier run (c563d2e to 5952b93)

Run: each unit synthesized alone (`synth_ecp5 -nowidelut`, every file of
`rtl/`) and placed and routed with `nextpnr-ecp5 --85k --package CABGA554
--speed 7|8 --out-of-context --freq 160 --placer static --seed 1`, the same
commands as `make ooc`. The PHYs cannot be placed out of context, so both PHYs
and `vsw_clocks` are placed on the real pins by `constraints/vsw_pins.lpf`
through `tests/unit/phy/phy_pin_top.v`. That top is now a line of
`flow/ooc_units.txt` (`LPF=1`), so `make ooc` times the PHY logic alone too.
Before is c563d2e (`runs/ooc-all.md`, and the PHY section of
`runs/link-timing-fix.md`), after is 5952b93.

### Cause and fix

In the routed c563d2e run, three word-clock paths missed 120 MHz or came
close, all with three quarters of their delay in routing:

    host_rxc 116.92 MHz  host_phy_rx.width -> lane_narrow compare (CCU2C) -> training state enables
    soc_rxc  109.31 MHz  soc_parser count decode -> dw0 capture, one 3.93 ns net to the wide enable
    soc_txc  123.69 MHz  transmitter state -> start pick (8 LUTs) -> next-frame flags

The PHY now registers its narrow-window test (`any_narrow`). The width is
loaded at the last sweep step and read at least 254 cycles later. The parser
keeps one flag per header DW (`at_dw`) beside its count, so each DW capture
and the 4 KB test start from one flop. The transmitter's next-frame decision is
two flags, one from the start pick and one from the FIFO head, ANDed where they
are used, and its idle-state branches form a parallel case, since at most one
start can be set. `VSW_ASSERT` in the link testbench reports two starts in one
cycle, and none was seen.

### Results

MHz after routing, seed 1, with seed 2 in parentheses where it was run (speed 7, after).

| Unit | Clock | s8 before | s8 after | s7 before | s7 after | Aim s7 |
|---|---|---|---|---|---|---|
| vsw_link host | `rx_clk` | 195.2 | 191.8 | 148.7 | 158.6 (148.6) | 160 |
| vsw_link host | `tx_clk` | 174.8 | 177.6 | 145.6 | 147.8 (151.2) | 160 |
| vsw_link host | `core_clk` | 203.9 | 218.8 | 192.1 | 195.5 (181.1) | 100 |
| vsw_link SoC | `rx_clk` | 183.2 | 170.7 | 158.7 | 167.9 (150.9) | 160 |
| vsw_link SoC | `tx_clk` | 175.0 | 168.8 | 150.7 | 148.7 (145.9) | 160 |
| vsw_link SoC | `core_clk` | 201.9 | 200.2 | 176.8 | 177.0 (192.1) | 100 |
| vsw_parser | `rx_clk` | 215.7 | 205.2 | 187.1 | 188.0 (177.7) | 160 |
| vsw_parser | `core_clk` | 229.4 | 193.8 | 212.3 | 162.8 (163.1) | 100 |
| PHY, host | `rx_clk` | | 182.5 | | 145.2 (160.6) | 160 |
| PHY, SoC | `rx_clk` | | 178.3 | | 156.3 (158.7) | 160 |
| PHY, host | `tx_clk` | | 266.7 | | 221.0 (229.6) | 160 |
| PHY, SoC | `tx_clk` | | 279.8 | | 224.4 (225.8) | 160 |

The PHY rows come from the new `make ooc` line (static placer, `--freq 160`).
The same netlist with the default placer and no `--freq`, as
`tests/unit/phy/pin_run.sh` runs it, gave 164.9 and 167.2 MHz receive and
223.0 and 231.6 MHz transmit at speed 7 (161.5 and 166.8, 243.7 and 230.8
before), and 194.1 and 186.4 MHz receive at speed 8. The placer alone moves the
PHY receive clock by 10 to 20 MHz.

The parser's core clock fell because the payload word now has a register
behind the block RAM (see `runs/link-resets-boundary.md`). That path is now
the RAM's clock-to-out into the register, 5.05 ns plus 1.23 ns of routing at
speed 7, and it is far above the core aims of 120 and 100 MHz.

| Unit | LUT-sized cells before | after | FF before | after | EBR |
|---|---|---|---|---|---|
| vsw_link host | 3,777 | 3,838 | 2,005 | 2,060 | 3 |
| vsw_link SoC | 4,964 | 5,188 | 2,605 | 2,661 | 5 |
| vsw_parser | 1,533 | 1,661 | 930 | 1,028 | 2 |

These are nextpnr's counts after packing. The flops added are the registered events and credit
returns, the payload register and the kept synchronizers.

### Not met

- The transmit word clock of both link flavours stays at 146 to 151 MHz at
  speed 7. Its worst path is the TX FIFO's block RAM output into the
  prefetch's load select, 5.05 ns clock-to-out, one LUT and 1.4 ns of routing:

      clk-to-q  5.05  5.05 Source tx_fifo.storage.0.0.DOB16
      routing   1.37  6.41 Net txf_rd_data[34]
      5.25 ns logic, 1.49 ns routing

  A register behind the RAM would clear it but adds a transmit cycle to the
  read and UR paths, which have no cycle to spare. Trading it against the
  registered empty test of the FIFO (`RD_DECODE_REG`), which costs one cycle
  as well, was not tried.
- The link layer's receive clock misses 160 MHz at speed 7 on at least one of
  two seeds in both flavours (148.6 to 167.9 MHz). The worst path runs from
  the registered CRC halves through the bad verdict into the header state's
  `delivering` flag, seven LUTs with 4.6 ns of routing. Registering the
  verdict would add a receive cycle to the read and UR paths.
- The PHY receive clock misses 160 MHz at speed 7 on three of four static
  placements (145.2 to 160.6 MHz). The paths are the training state machine's
  enables, six LUT levels with three quarters of the delay in routing.
- Two seeds at speed 7 and one at speed 8. No whole-device run was made on
  this tree, so the routed figures of the named paths are not known.
