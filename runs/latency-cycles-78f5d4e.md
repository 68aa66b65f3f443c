# Read and UR latency with cycles per unit on 78f5d4e

78f5d4e shortens the fixed part of the read and UR paths outside the core.
The PHY receiver hands its deskew register straight to the link layer's input
register (b51d957, three word cycles), the core-to-TX FIFO tests empty on the
synchronized pointer without a decode register (bc06046, one word cycle), and
a TLP without data starts on the wire with two of its words in hand (f43b1f1,
the wait for a 4DW read's third word at 75 MHz). The parser changes of
d160688, e5920f7 and dabf5cb move its rollback and length check into flops
and add no cycle. The core is untouched.

The top-level `latency` test ran at both core clocks (Verilator, `VSW_LONG=1`)
through `test_top.run(90, ['latency'])` and `test_top.run(75, ['latency'])`,
with the core boundaries and, new in 78f5d4e, the word-clock signals logged on
their own clocks:

```
VSW_WATCH=dut.core_clk,dut.host_rxh_valid,dut.dq_enq_valid,dut.dqi_enq_valid,dut.dq_out_hvalid,dut.soc_txf_wr_en,dut.host_txf_wr_en
VSW_WATCH_CLOCKS=dut.host_rxc=dut.host_rx_link_up,dut.host_rx_word,dut.host_rxs_eop,dut.host_rxs_good,dut.host_parser.header_fifo.pub_gray;dut.soc_txc=dut.soc_tx_ready,dut.soc_link.tx_fifo.rd_empty,dut.soc_link.transmitter.head_held,dut.soc_link.transmitter.state,dut.soc_tx_word;dut.host_txc=dut.host_tx_ready,dut.host_link.tx_fifo.rd_empty,dut.host_link.transmitter.head_held,dut.host_link.transmitter.state,dut.host_tx_word
latency 90: 1 test, 0 failed
latency 75: 1 test, 0 failed
```

The same two runs on a9d3476, whose PHY again takes `rx_word_valid` from
`rx_link_up` (d3575d4) and so drops the idle word right after SDS, gave every
figure below to the tenth of a nanosecond and the same cycle counts.
`make test` passed on a9d3476 with three workers (366 passed and 1 listed
miss, top level 36 passed and 22 long runs skipped).

`ur_frames_ahead` ran at 75 MHz the same way (`test_top.run(75,
['ur_frames_ahead'])`, no watch) and passed.

## Pin-to-pin figures

| Figure | c972ca6, 90 MHz | 78f5d4e, 90 MHz | c972ca6, 75 MHz | 78f5d4e, 75 MHz | Bound |
|---|---|---|---|---|---|
| Idle read (24 reads) | 425.1 to 439.8 ns | 389.5 to 400.5 ns | 467.0 to 484.9 ns | 427.9 to 443.8 ns | 500 ns |
| UR, SoC link down (16) | 395.3 to 405.0 ns | 361.9 to 371.9 ns | 427.8 to 438.9 ns | 394.2 to 411.6 ns | 500 ns |
| UR right behind a 256-byte write (16) | 394.6 to 405.7 ns | 362.2 to 372.1 ns | 427.7 to 439.0 ns | 394.1 to 405.3 ns | 500 ns |
| Read behind a 64-byte write of another port | 660.9 to 710.8 ns | 662.5 to 677.2 ns | 763.8 to 781.9 ns | 730.1 to 748.0 ns | none (loaded) |
| UR with a local frame ahead, configuration sweep (60) | | | 451.3 ns worst (805c243) | 392.1 to 418.4 ns | 500 ns |

The fastest idle read came down by 35.6 ns at 90 MHz and 39.1 ns at 75 MHz,
the fastest UR by 32.7 and 33.6 ns. Four word cycles are 33.3 ns, and the
rest is the third-word wait at 75 MHz and where the crossings' phases fell.
`ur_frames_ahead` gave 395.1 to 405.2 ns behind a running flush, 395.1 to
404.9 ns with a flush UR counted ahead, and 393.6 to 418.4 ns with a
configuration completion counted ahead.

## Cycles per unit

All 24 idle reads at both clocks crossed the core boundaries at the same
counts, from the parser's header valid, and all 32 URs reached the host
formatter's first write 11 core cycles after it:

| Boundary (rising valid) | c972ca6 | 78f5d4e |
|---|---|---|
| route to downstream queue input (`dq_enq_valid`) | 8 | 8 |
| queue input to queue (`dqi_enq_valid`) | 9 | 9 |
| queue output (`dq_out_hvalid`) | 12 | 12 |
| SoC TX FIFO write (`soc_txf_wr_en`) | 13 | 13 |
| host TX FIFO write of the UR (`host_txf_wr_en`) | not logged | 11 |

The first idle read at 90 MHz, times from the frame header word at the host
PHY's deskew register:

```
    0.00 host_rxc host_rx_word=20000000            frame header
   41.66 host_rxc host_rx_word=149d4a75            CRC word
   66.66 host_rxc host_rxs_good=1
   74.99 host_rxc pub_gray=1                       header published
  105.40 core     host_rxh_valid=1
  249.84 core     soc_txf_wr_en=1                  13 core cycles later
  272.07 soc_txc  rd_empty=0                       first take
  288.73 soc_txc  head_held=2                      start decision, third word not yet seen
  305.40 soc_txc  soc_tx_word=20005000             frame header on tx_word
  347.07 soc_txc  soc_tx_word=e53eeb3d             CRC word
```

With the 25.0 ns from the host pins to the deskew register and the 25.0 ns
from `tx_word` to the last bit at the SoC pins (both read from the pin
timestamps of a UR in a probe run on bc06046, whose PHYs are the same), that
read took 397.1 ns: 25 word cycles, 16 core
cycles and the two phases (8.2 and 2.8 ns). On c972ca6 the same count gave 29
word cycles and 16 core cycles, and at 75 MHz the framer waited for the third
word as well.

## Bounds

`python3 scripts/latency_bound.py` on these figures, with the transmit order
in which a waiting TLP goes ahead of FC updates and of an ACK below its wait
limit, exits 0. The grade-7 idle read behind a short frame on the wire is
472.5 ns at 75 MHz and 480.7 ns at the 72.64 MHz routed clock of 625d2ad, and
the grade-7 flood UR 472.0 and 478.9 ns. The read path is taken as 18 core
cycles (16 traced, 17.3 implied by the two clocks) and the UR as 15 (14 traced,
14.5 implied).

## Not run or not shown

The framer of this RTL still sends FC updates and ACKs that have waited their
16 cycles ahead of a waiting TLP, so the table's short-frame rows hold only
once the transmit order above is built. The UR flood, the full-size idle reads
and the reset runs were not run on this RTL, and this RTL has not been placed
and routed.
