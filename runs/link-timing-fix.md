# Link and parser word-clock timing

Run: yosys `synth_ecp5 -nowidelut -top vsw_link` with `chparam -set SOC 0`
(host) or `1` (SoC), and `-top vsw_parser`, then `nextpnr-ecp5 --85k --package
CABGA554 --speed 8|7 --out-of-context --freq 160 --placer static --seed 1`.
Figures are MHz after routing. The "before" rows are the RTL of commit 0dabe34
put through the same commands. The earlier records (`link-ooc.md`,
`parse-ooc.md`) used the default placer, so their figures differ a little from
these. The aim is 160 MHz for `rx_clk` and `tx_clk` on both grades, and 120 and
100 MHz for `core_clk`.

## Cause

Every flavour failed first in `vsw_afifo`. A take did the empty test, the
take itself, a ten-bit increment and the gray encode in one cycle, and a write
did the full test and then drove the write enable of the LUT RAM cells. In the
parser the header FIFO's 76 LUT RAM cells hung on that full test, and on the
core side the payload FIFO's `rd_ptr_next` carry chain sat between `rxp_ready`
and `rd_ptr_gray`:

    parser s7 core_clk: payload_fifo.rd_ptr -> rxp_ready logic -> rd_en -> rd_ptr_next (CCU2 x5) -> rd_ptr_gray   7.53 ns
    parser s7 rx_clk:   count (CCU2 chain) -> next_index + 1 == data_end -> last_data                         7.88 ns

Once the FIFO was fixed, the link paths were these, in order of appearance:

    rx: in_word -> DW0 length compare (dw0_data_dws > MAX_PAYLOAD_DW) -> S_DW0 branch -> fin_bad, rxs_eop CE
    rx: in_word -> crc_good -> DLLP decode -> fc_data CE (32 bits)
    tx: ack_seq_s1 - acked_seq, next_seq - acked_seq - 1, compare (three carry chains) -> ack_ok -> CE
    tx: wr_ptr - ack_ptr, RING - used, >= 73 (three carry chains) -> room_q
    tx: block RAM ring -> read-during-write bypass LUT -> ring_q (both rings)
    tx: go_new, settle, rel_room_q, discard_q, head_ready_q -> start_frame -> AND-OR select -> tx_word
    tx: ack_seq_s1 + 1 (carry chain) -> frame_start LUT RAM read -> ack_start_s2

## Fix

`vsw_afifo` now keeps each pointer beside its successor and the gray codes of
both, so a write or a take only selects between registers. Full is tested in
gray code against the synchronized read pointer and registered a cycle ahead,
and empty is tested in gray code as well, registered when `RD_DECODE_REG=1`.
Both flags change on the same edges as before. A testbench running the old and
new FIFO side by side on random traffic with commits, rollbacks, domain resets
and drifting clocks saw no difference on any output in twelve configurations
(depth 2 to 512, both `COMMIT` and `RD_DECODE_REG` settings, 10,000 write
cycles each). That comparison was a one-off run and is not committed. The
committed check is `tests/unit/link/test_afifo.py` (see below).

The parser keeps `count + 1` and `count + 2` in registers beside `count`, so
the last-data and data-region compares start from registers.

In `vsw_link_rx` the DW0 length, the TLP class and credits and the frame-header
type are decoded from the PHY's word and registered beside `in_word`. The step
taken in the compare cycle is folded into the sequence match before its
register, so only the pending step picks between two registered results. The
data of ACK, NAK and FC frames and the class of the last TLP load every cycle,
and only the push and strobe flags wait for the CRC verdict.

In `vsw_link_tx` and `vsw_link_side` the ACK span is taken when the ACK is
captured and the fit test is registered, so the apply stage starts from two
flags. The pipeline is still three cycles long. An ACK that is in flight while
a restart purges the ring is now dropped (`ack_void`). Before, it was checked
against the purged numbers. The DLLP CRC is chosen at the start of the short
frame and registered. The replay end test compares against a registered
`next_out + 1`, and the room tests compare `used` against `RING - 73` and
`RING - 262`. Both replay rings carry `no_rw_check`, because a replay never
reads an entry in the cycle that it is written. The block RAMs now drive the
`ring_q` flops directly. The start of a new frame or a discard is decided a
cycle ahead into `frame_go` and `discard_go`, which replace five registers that
the start decision used to combine. `frame_start` is indexed by the sequence
number itself, so neither its write nor its read address needs an adder.

## Results

| Unit | Clock | s8 before | s8 after | s7 before | s7 after |
|---|---|---|---|---|---|
| vsw_link host | rx_clk | 146.1 | 178.6 (186.7) | 128.3 | 159.6 (161.7) |
| vsw_link host | tx_clk | 155.6 | 172.9 (165.2) | 134.1 | 148.0 (147.9) |
| vsw_link host | core_clk | 166.5 | 240.8 (225.8) | 142.6 | 199.4 (188.8) |
| vsw_link SoC | rx_clk | 156.3 | 167.0 (159.3) | 130.8 | 135.8 (150.0) |
| vsw_link SoC | tx_clk | 157.6 | 162.2 (158.7) | 133.8 | 139.3 (142.2) |
| vsw_link SoC | core_clk | 166.6 | 214.5 (220.0) | 148.3 | 179.3 (188.5) |
| vsw_parser | rx_clk | 156.7 | 206.8 (212.6) | 126.9 | 181.6 (186.9) |
| vsw_parser | core_clk | 134.5 | 218.2 (234.7) | 132.8 | 196.4 (186.9) |

Seed 1, with seed 2 in parentheses. The receive logic of the SoC flavour was
the same in the last three builds, and its speed-7 figure on seed 1 went from
148.3 to 152.9 to 135.8 MHz, so placement alone moves these figures by about
10 %.

| Unit | LUT4 before | LUT4 after | FF before | FF after | CCU2C after | EBR | LUT RAM |
|---|---|---|---|---|---|---|---|
| vsw_link host | 2,801 | 2,785 | 1,963 | 1,987 | 267 | 3 | 39 |
| vsw_link SoC | 3,637 | 3,580 | 2,588 | 2,564 | 345 | 5 | 78 |
| vsw_parser | 694 | 802 | 813 | 929 | 86 | 2 | 76 |

These are yosys cell counts. nextpnr's TRELLIS_COMB counts are 3,791 (host),
5,044 (SoC) and 1,504 (parser).

## Tests

`python3 -m pytest -q tests/unit/link tests/unit/parse` gave 30 passed on the
final RTL (412 s). `python3 -m pytest -q -n 2 tests/unit/trace tests/unit/regs
tests/unit/tracker tests/unit/config tests/cdc` gave 26 passed on the new FIFO.
An earlier run of that set had two failures in `tests/cdc` with a
`StopIteration`, because another job was rewriting `build/cdc/tests` at the
same time. They passed in the rerun, and nothing was changed in between.

`test_afifo.py` runs the FIFO against a pointer model in seven configurations.
The model checks the data order through commits and rollbacks, that full and
empty are never late, that they are not early by more than the synchronizer
lag, and the bounds of `wr_free`. Five faults are planted in copies of the
FIFO, and each must make the model report errors. All five did: full a write
early, `wr_free` ignoring the write, rollback keeping a stale successor, the
registered empty one entry ahead, and a stale gray successor on the read side.
Three faults were planted by hand in copies of the changed link RTL and run
through `tb_link.v`, before the last two transmit changes (`frame_go` and the
`frame_start` index):

| Fault | Settings | Result |
|---|---|---|
| ACK fit test strict (`<` for `<=`) | `host_lossy` | 1 ERROR line, no PASS |
| FC and PORTFC data swapped | `soc_lossy` | 84 ERROR lines |
| Sequence match takes the wrong pair when a step lands in the compare cycle | `soc_lossy` | PASS, with 1 frame skipped each way |
| The same | rate run (host) | PASS line, but 910 of 1,000 frames at 143 per 1,000 cycles, which fails `test_minimum_size_stream_at_full_rate` (195 or more) |

The third fault only shows through the rate bound. The checker in `tb_link.v`
accepts a gap in the delivered frames after any restart, bring-up included,
and the lost frames fell into such a gap.

## Not met or not checked

- `tx_clk` stays under 160 MHz at speed 7 in both flavours (139 to 148 MHz),
  and the SoC `rx_clk` reaches 136 to 150 MHz at speed 7. The SoC `tx_clk`
  at speed 8 is at 159 to 162 MHz. What is left is spread over several
  paths of five or six LUT levels, with about half the delay in routing:
  the start picks (`pick_*`) into the replay read pointer, the output word
  select into `tx_word`, and on the receive side the CRC verdict and the
  sequence match into `dup` and `nak_event`.
- The core FIFO's block RAM still feeds a LUT (the prefetch's load select)
  before `word0` to `word2`. It has no output register, so its clock-to-out
  is 5.05 ns at speed 7, and this path alone limits the host `tx_clk` to
  about 145 MHz on some placements. Registering it changes the prefetch's
  word count and the three-words-in-hand start rule, and that was not tried.
- `rxs_accept` comes from the parser and reaches the sequence match in the
  same cycle. Out of context that path starts at a port and is not timed. It
  is only seen in a full-device run, which was not made.
- Seeds 1 and 2 only. No full-device place and route.
- The drop of an ACK that meets a purge has no directed test.
- `tb_link.v` accepts gaps after a restart, as shown by the sequence-match
  fault above. That check was not tightened.

## Whole-device word clocks

The first routed whole-device run at grade 8 (static placement, netlist of
commit 89dce0b) missed on both receive word clocks: `host_rxc` 100.4 MHz and
`soc_rxc` 94.4 MHz against 120 MHz, with `soc_txc` at 120.1 MHz. Each path lost
about 40 % against its out-of-context figure, so the out-of-context aim for the
word clocks became 200 MHz at speed 8 and 170 MHz at speed 7. The worst routed
paths were these:

    soc_rxc  10.6 ns: receive-domain reset -> header_fifo full logic -> 5.47 ns of routing -> header_fifo.storage WRE
    host_rxc  9.96 ns: receiver.in_word -> about nine LUT levels -> receiver.seq_match -> receiver.nak_event
    soc_txc   8.33 ns: transmitter.next_seq -> eleven LUT levels -> transmitter.ack_s1

Run: as above, but `--freq 200` at speed 8 and `--freq 170` at speed 7, seeds
1 and 2. "Before" is the RTL of commit 69812c3, "after" that of the commit
that adds this section.

### Cause and fix

The reset net reached the enables in three places. `vsw_afifo` ORed each
side's own reset into `wr_full` and `rd_empty`, the PHY ORed `rx_rst` into
`rx_freeze`, and the receiver gated its retained writes with `!rst`. The own
reset already presets the other-side flag inside the FIFO, so the FIFO term
went without any change in behaviour. `rx_freeze` now takes the reset through
a flop that it presets, and the receiver gates retained writes with a flop
(`live`) that `rx_rst` clears. Both stay high one cycle after the reset.

On the receive side the CRC word is compared with the running CRC into four
flops (good and nullified, per half), and the verdict is one LUT from them in
the next cycle. The strobe to the parser keeps its timing. A header that comes
one or two cycles after a stepping frame's CRC word is compared as if the step
happens and poisoned if it does not, which now covers register requests as
well. NAK requests act a cycle late. The CRC register is reset wherever a
header can follow, so the header needs no second CRC tree. The consumed-credit
counters have one adder per class, enabled by a flop per class. The end of the
frame body, the error window and the hunt count come from flops or simpler
enables. The parser's `rxs_accept` is one LUT from flops (`accept_ready`).

On the transmit side the path from `next_seq` into the ACK pipeline was the
count of unacknowledged frames and the fit compare behind it, two carry chains
in one cycle. `outstanding` (frames sent and not acknowledged) is now a
register. It can miss the frame of the last cycle, so the room limits are
tested one lower and the ACK fit test can only get stricter, for an ACK that
cannot exist yet. The side channel registers both ring differences before its
pick, and its count is then three cycles old, inside the four entries of
margin.

### Results

| Unit | Clock | s8 before | s8 after | s7 before | s7 after |
|---|---|---|---|---|---|
| vsw_link host | `rx_clk` | 178.6 (186.7) | 179.7 (185.4) | 159.6 (161.7) | 158.9 (163.6) |
| vsw_link host | `tx_clk` | 172.9 (165.2) | 178.6 (172.8) | 148.0 (147.9) | 153.3 (148.1) |
| vsw_link host | `core_clk` | 240.8 (225.8) | 223.8 (208.0) | 199.4 (188.8) | 177.2 (180.5) |
| vsw_link SoC | `rx_clk` | 167.0 (159.3) | 174.8 (179.4) | 135.8 (150.0) | 156.7 (146.8) |
| vsw_link SoC | `tx_clk` | 162.2 (158.7) | 159.8 (174.7) | 139.3 (142.2) | 147.1 (149.4) |
| vsw_link SoC | `core_clk` | 214.5 (220.0) | 208.4 (229.5) | 179.3 (188.5) | 193.7 (174.1) |
| vsw_parser | `rx_clk` | 206.8 (212.6) | 187.1 (183.4) | 181.6 (186.9) | 168.2 (169.3) |
| vsw_parser | `core_clk` | 218.2 (234.7) | 207.5 (203.8) | 196.4 (186.9) | 175.8 (185.6) |

MHz after routing, seed 1 with seed 2 in parentheses. The named paths are
gone from the reports. The build before the last one differed only in a
loop index that yosys had reported with multiple drivers, and it gave, for
example, SoC `rx_clk` 192.0 MHz instead of 179.4 MHz at speed 8, seed 2, and
host `rx_clk` 154.1 instead of 158.9 MHz at speed 7, seed 1. The worst `rx_clk` paths now run inside the receive
frame state machine (six or seven LUTs, 4.2 to 4.9 ns of routing), for example
at SoC speed 7, seed 1:

    1.71 ns logic, 4.93 ns routing   (rx_clk, 150.65 MHz, the build before the last)

The worst `tx_clk` paths start at the TX FIFO's block RAM output, whose
clock-to-out alone is 4.26 ns at speed 8 and 5.05 ns at speed 7:

    clk-to-q 5.05 5.05 Source tx_fifo.storage.0.0.DOB16
    5.25 ns logic, 1.55 ns routing

The parser's own logic is unchanged apart from `accept_ready`, yet its
`rx_clk` fell by 9 to 14 % on both seeds. Its worst path is the DW capture
after `last_data`, which is not new logic, so we put this down to placement,
but two seeds do not show that.

| Unit | LUT4 before | LUT4 after | FF before | FF after | CCU2C after | EBR | LUT RAM |
|---|---|---|---|---|---|---|---|
| vsw_link host | 2,785 | 2,714 | 1,987 | 2,005 | 283 | 3 | 39 |
| vsw_link SoC | 3,580 | 3,477 | 2,564 | 2,605 | 351 | 5 | 78 |
| vsw_parser | 802 | 797 | 929 | 930 | 86 | 2 | 76 |

### Tests and planted faults

`python3 -m pytest -q tests/unit/link tests/unit/parse tests/unit/phy` gave
44 passed on the final RTL (the parser test below was added afterwards and
the parser set rerun). For the other users of `vsw_afifo`, `python3 -m pytest
-q -n 2 tests/unit/trace tests/unit/regs tests/unit/tracker tests/unit/config
tests/cdc` gave 27 passed, run in a copy of the working tree. The top-level
smoke and minimum-frame tests (`tests/top/test_top.py`, 90 MHz core) passed
on a clean export of the commit before this record was finished (378 s and
130 s). Faults were planted in copies of the tree:

| Fault | Test | Result |
|---|---|---|
| header after a good TLP compared without the pending step (`check_advance` left out of `seq_ahead_one`) | `test_minimum_size_stream_at_full_rate`, `test_back_to_back[host_lossy]` | both fail, host_lossy with "frames missing at the end: A to B 173 of 173" |
| header-lost term left out of `accept_ready` | `tests/unit/parse` | `full_fifo_refuses_frame` fails (1 of 11 cocotb tests, `soc_g7`) |
| frame-lost term left out of `accept_ready`, header-written branch | `tests/unit/parse` | 5 passed, not caught |
| frame-lost term left out of `accept_ready`, header-write branch | `tests/unit/parse` | 5 passed, not caught |
| the same, after `full_payload_fifo_refuses_frame` was added | `tests/unit/parse` | that test fails (`soc_g7`) |

The first fault that was not caught is masked by timing. The link's strobe
always comes in the first cycle of `hdr_written`, where `accept_ready` was
loaded by the other branch, which still tests `frame_lost`. The second showed
a gap: no parser test filled the payload FIFO before the header FIFO. The new
test `full_payload_fifo_refuses_frame` stalls only the payload side, opens it
while the first refused frame is still arriving, and expects exactly that
frame to be refused and replayed. It passes on the final RTL
(`python3 -m pytest -q tests/unit/parse`, 5 passed) and fails with the fault.

### PHY

The PHY cannot be placed out of context, so it was timed with
`tests/unit/phy/pin_run.sh` on the real pins (seeds 1 and 2). Its only change
is the `rx_freeze` flop.

| Clock | s8 before | s8 after, link 0 | s8 after, link 1 | s7 before | s7 after, link 0 | s7 after, link 1 |
|---|---|---|---|---|---|---|
| `rx_clk` | 198.5, 191.5 | 182.3 (184.0) | 180.3 (185.6) | 158.5, 159.2 | 161.5 (161.4) | 166.8 (159.0) |
| `tx_clk` | 248.0, 281.1 | 269.0 (279.6) | 271.7 (268.0) | 223.3, 236.9 | 243.7 (243.8) | 230.8 (224.2) |

The "before" figures are the two links of runs/phy-pins-and-timing.md, seed 1
only. The receive word clock lost about 7 % at speed 8 and gained about 2 % at
speed 7, with one flop added, which is within the spread between seeds.

### Not met or not checked

- No word clock reaches the new aims. `rx_clk` is 175 to 187 MHz at speed 8
  and 147 to 169 MHz at speed 7 across the link, parser and PHY, against 200
  and 170 MHz. The remaining receive paths are the frame state machine's
  next-state and load enables, six or seven LUTs deep with about three
  quarters of the delay in routing. We did not find a split of that logic
  that synthesis kept at four levels.
- `tx_clk` is held under 180 MHz at speed 8 and near 150 MHz at speed 7 by the
  block RAM clock-to-out of the TX FIFO and the replay rings. The EBR output
  register (`REGMODE`) is not inferred by yosys, and adding a read stage
  changes the prefetch and the transmit latency, so it was not tried.
- Seed to seed, and between netlists with the same logic, the figures move
  by up to 10 %, and two seeds cannot separate that from the effect of a
  change. No whole-device run was made on the new RTL.
- The receive path keeps its latency. The NAK leaves two cycles later than
  before, and received ACK and FC frames and register requests reach their
  FIFOs a cycle later, none of which is on the host read path.
- The link replay model (`model/murphi/link_replay.m`) was not changed or
  rerun. It treats a frame as received in one step and a NAK or ACK as sent
  at any later time, so the later NAK and the poisoning of a header compared
  ahead of a refused step (the model's lost frame) are within it.
