# Read and UR latency with cycles per unit on 62600a7

Since 5e0d3ec an NP request for the SoC goes through the NP lane of the
downstream queue's input FIFO (`vsw_route_lanes` as `down_queue_in_a`), the
host link advertises 10 NP headers instead of 8 (`INIT_NP_HDR` of `host_link`,
`CREDIT_HDR` of `host_parser`), and the route engines park NP requests that
wait for a tracker entry or lane credit. The latency inputs still held the
figures of 78f5d4e, and the sign-off run of 10b5618 had shown the idle read
about one core cycle slower. We ran the top-level `latency` test again at both
core clocks with the unit boundaries watched, and `ur_frames_ahead` at 75 MHz,
to find the extra cycle and take the latency table from this RTL.

## What ran

Verilator, `VSW_LONG=1`, from the repository root with the project venv, each
through `test_top.run` (`python3 -c "import sys; sys.path.insert(0,
'tests/top'); import test_top; print(test_top.run(90, ['latency']))"`, and
the same with `75, ['latency']` and `75, ['ur_frames_ahead']`). The watch list
is that of 78f5d4e with the route unit's UR output (`du_valid`) and the NP
lane's head valid, offer register, gap flag and the queue's NP room added.
`ur_frames_ahead` ran without a watch, as on 78f5d4e.

```
VSW_WATCH=dut.core_clk,dut.host_rxh_valid,dut.du_valid,dut.dq_enq_valid,dut.down_queue_in_a.np_valid,dut.down_queue_in_a.offer_np,dut.down_queue_in_a.closed,dut.dqi_np_room,dut.dqi_enq_valid,dut.dq_out_hvalid,dut.soc_txf_wr_en,dut.host_txf_wr_en
VSW_WATCH_CLOCKS=dut.host_rxc=dut.host_rx_link_up,dut.host_rx_word,dut.host_rxs_eop,dut.host_rxs_good,dut.host_parser.header_fifo.pub_gray;dut.soc_txc=dut.soc_tx_ready,dut.soc_link.tx_fifo.rd_empty,dut.soc_link.transmitter.head_held,dut.soc_link.transmitter.state,dut.soc_tx_word;dut.host_txc=dut.host_tx_ready,dut.host_link.tx_fifo.rd_empty,dut.host_link.transmitter.head_held,dut.host_link.transmitter.state,dut.host_tx_word
```

```
** top_tests.latency              PASS     1029504.40         401.48       2564.25  **   (90 MHz)
** top_tests.latency              PASS     1161122.40         412.54       2814.57  **   (75 MHz)
** top_tests.ur_frames_ahead      PASS      976653.69         313.34       3116.87  **   (75 MHz)
latency figures at 90 MHz: {'idle': {'count': 24, 'min_ns': 406.2, 'max_ns': 416.6, ...}, 'ur_link_down': {'count': 16, 'min_ns': 362.0, 'max_ns': 372.0, ...}, 'ur_behind_256B_write': {'count': 16, 'min_ns': 361.3, 'max_ns': 372.0, ...}}
latency figures at 75 MHz: {'idle': {'count': 24, 'min_ns': 441.9, 'max_ns': 459.3, ...}, 'ur_link_down': {'count': 16, 'min_ns': 394.2, 'max_ns': 411.5, ...}, 'ur_behind_256B_write': {'count': 16, 'min_ns': 394.2, 'max_ns': 411.4, ...}}
```

The first attempts at the two 75 MHz runs stopped at once with
`ModuleNotFoundError: No module named 'pytest'` while the 90 MHz run imported
it from the same venv. Started again, both ran.

## Pin-to-pin figures

| Figure | 5e0d3ec, 90 MHz | 62600a7, 90 MHz | 5e0d3ec, 75 MHz | 62600a7, 75 MHz | Bound |
|---|---|---|---|---|---|
| Idle read (24) | 389.5 to 400.5 ns | 406.2 to 416.6 ns | 428.0 to 443.9 ns | 441.9 to 459.3 ns | 500 ns |
| UR, SoC link down (16) | 361.9 to 371.9 ns | 362.0 to 372.0 ns | 394.2 to 411.5 ns | 394.2 to 411.5 ns | 500 ns |
| UR right behind a 256-byte write (16) | 362.2 to 372.1 ns | 361.3 to 372.0 ns | 394.2 to 411.4 ns | 394.2 to 411.4 ns | 500 ns |
| Read behind a 64-byte write of another port (24) | 662.5 to 677.2 ns | 619.3 to 677.3 ns | 730.1 to 748.1 ns | 730.1 to 748.1 ns | none (loaded) |
| Read behind a 256-byte write of another port (24) | | 1,331.4 to 1,341.9 ns | | 1,450.6 to 1,468.8 ns | none (loaded) |

`ur_frames_ahead` at 75 MHz gave 395.1 to 405.2 ns behind a running flush
(42 URs), 395.1 to 404.9 ns with a flush UR counted ahead (27), and 392.1 to
410.9 ns over the configuration sweep (60), of which 393.5 to 410.9 ns with a
configuration completion counted ahead (11). On 78f5d4e the sweep reached
418.4 ns.

## Cycles per unit

Counted from the rising edge of the parser's header valid to the next rising
edge of each later valid. All 24 idle reads at both clocks gave the same
counts, and so did all 32 URs:

| Boundary (rising valid) | 5e0d3ec | 62600a7 |
|---|---|---|
| route to downstream queue input (`dq_enq_valid`) | 8 | 8 |
| NP lane head (`down_queue_in_a.np_valid`) | | 9 |
| NP lane offer (`down_queue_in_a.offer_np`) | | 10 |
| queue input to queue (`dqi_enq_valid`) | 9 | 10 |
| queue output (`dq_out_hvalid`) | 12 | 13 |
| SoC TX FIFO write (`soc_txf_wr_en`) | 13 | 14 |
| UR from the route unit (`du_valid`) | not logged | 8 |
| UR into the host TX FIFO (`host_txf_wr_en`) | 11 | 11 |

The extra cycle is in the NP lane. A read pushed into an empty lane reaches
the lane's head register a cycle later (`vsw_route_head_fifo`), and the lane
that is offered to the queue is a register set from the lane heads
(`offer_np`), so `dqi_enq_valid` rises two cycles after `dq_enq_valid`
instead of one through the old inbox. Everything after it moves by that
cycle. The route engine's 8 cycles did not change, so the park adds nothing
to an idle read, and the UR path does not pass the lanes.

The first idle read at 90 MHz, times from the frame header word at the host
PHY's deskew register (328,039.59 ns):

```
    0.00 host_rxc host_rx_word=20000000            frame header
   41.67 host_rxc host_rx_word=149d4a75            CRC word
   66.67 host_rxc host_rxs_good=1
   75.00 host_rxc pub_gray=1                       header published
  105.41 core     host_rxh_valid=1
  194.30 core     dq_enq_valid=1                   8 core cycles
  205.41 core     np_valid=1                       9
  216.52 core     offer_np=1, dqi_enq_valid=1      10
  249.85 core     dq_out_hvalid=1                  13
  260.97 core     soc_txf_wr_en=1                  14
  280.41 soc_txc  rd_empty=0                       first take
  288.74 soc_txc  rd_empty=1, head_held=1          second word not yet in
  297.08 soc_txc  rd_empty=0
  305.41 soc_txc  head_held=2                      start decision
  322.08 soc_txc  soc_tx_word=20005000             frame header on tx_word
  363.74 soc_txc  soc_tx_word=e53eeb3d             CRC word
```

With the 25.0 ns from the host pins to the deskew register and the 25.0 ns
from `tx_word` to the last bit at the SoC pins, that read took 413.7 ns:
17 core cycles, 26 word cycles and the two phases (8.2 and 0.0 ns). The same
sum over every read of both runs gives the measured minimum and maximum to
the tenth of a nanosecond (459.4 against 459.3 ns at 75 MHz).

| Step of the traced read | 78f5d4e | 62600a7 |
|---|---|---|
| host pins to the header pointer published | 12 word | 12 word |
| receive crossing and parser register | 2 core, phase 8.2 ns | 2 core, phase 8.2 ns |
| route unit | 8 core | 8 core |
| queue input (inbox, now NP lane) | 1 core | 2 core |
| queue | 3 core | 3 core |
| formatter write and publishing edge | 2 core | 2 core |
| TX crossing to the first take | 1 word, phase 2.8 ns | 1 word, phase 0.0 ns |
| take to frame header on `tx_word` | 4 word | 5 word |
| rest of the frame and the PHY | 8 word | 8 word |
| total | 16 core, 25 word, 397.1 ns | 17 core, 26 word, 413.7 ns |

The word cycle more from the take to the frame header is not from the RTL.
The start decision waits for the second word, written one core cycle after
the first, and in this read the take found the FIFO empty for one word cycle
before it. Over the 24 reads the decision came 3.3 to 4.0 word cycles after
the edge that publishes the first word at 90 MHz and 3.6 to 4.4 at 75 MHz,
within the 3.3 to 4.3 and 3.6 to 4.6 that the latency chapter works out, so
the step took 4 word cycles in some reads and 5 in others. The fastest read
at 90 MHz (406.2 ns) took 5 and the fastest at 75 MHz (441.9 ns) took 4,
which is why the minima rose by 16.7 ns at 90 MHz and 14.0 ns at 75 MHz
against one core cycle of 11.1 and 13.3 ns, and why the two clocks imply
only 16.1 cycles ((441.9 - 406.2) / 2.22).

## Bounds

The inputs take the read's figures from the two `latency` runs (24 reads
each), the UR's from both UR cases of the same runs (32 each), the worst seen
of the free idle read and UR from them, and the grade-7 worst seen of the UR
behind a short frame or a flush from `ur_frames_ahead` (410.9 ns). The read
stays at 18 core cycles, now the 17 traced and the cycle between the first
and second word that the start decision can wait for, and the UR at 15
(14 traced, 14.8 implied). `np_header_credits` is 10. The routed clocks are
unchanged (90.27 MHz of 10b5618, 72.64 MHz of f880471), both from earlier
RTL.

`flood_words` gives 6 words for 10 headers, as for 8, and would give 8 for 11.
`python3 scripts/latency_bound.py --write doc/spec/latency_table.rst` exits 0:

| Case | Grade | 78f5d4e inputs: PLL / routed | 62600a7: PLL / routed | Margin |
|---|---|---|---|---|
| Idle read, SoC transmitter free | 8 | 415.2 / 415.2 ns | 431.9 / 431.9 ns | 68.1 ns |
| Idle read, SoC transmitter free | 7 | 455.8 / 464.0 ns | 469.8 / 478.0 ns | 22.0 ns |
| Idle read behind a short frame | 8 | 431.9 / 431.9 ns | 448.6 / 448.6 ns | 51.4 ns |
| Idle read behind a short frame | 7 | 472.5 / 480.7 ns | 486.5 / 494.7 ns | 5.3 ns |
| UR, host transmitter free | 8 | 387.6 / 387.6 ns | 387.0 / 387.0 ns | 113.0 ns |
| UR, host transmitter free | 7 | 422.0 / 428.9 ns | 422.1 / 429.0 ns | 71.0 ns |
| UR behind a short frame or a flush | 8 | 404.3 / 404.3 ns | 403.7 / 403.7 ns | 96.3 ns |
| UR behind a short frame or a flush | 7 | 438.7 / 445.6 ns | 438.8 / 445.7 ns | 54.3 ns |
| UR in the flood | 8 | 437.6 / 437.6 ns | 437.0 / 437.0 ns | 63.0 ns |
| UR in the flood | 7 | 472.0 / 478.9 ns | 472.1 / 479.0 ns | 21.0 ns |

The grade-7 idle read behind a short frame is the closest, 5.3 ns under the
bound at 72.64 MHz. One more core cycle on the read would put it at 508.5 ns.
`python3 -m pytest -q tests/test_latency_bound.py tests/test_docs.py` gives
14 passed. The committed table of 62600a7 checked against the new inputs
(`--check`) exits 1 with "is not what the inputs give".

## Not run or not shown

The UR flood with the 10-header window was not simulated. The last flood run
is that of 5e0d3ec with 8 headers (`runs/release-1.1.md`). The full-size idle
reads, the reset runs, `make test` and `ur_frames_ahead` at 90 MHz were not
run on this RTL, and 62600a7 has not been placed and routed, so the routed
clocks in the table are those of earlier RTL. The loaded-read figures were
not analysed. During the UR part of the 90 MHz run the host partner counted
one replay timeout (`replay_timeouts: 1, replayed: 1` by 1,000 us). Its
replay timer counts from the last ACK, so the first frame after a long quiet
can trip it before its own ACK arrives. We did not confirm which frame it
was. The test passed, and the UR figures equal those of 5e0d3ec.

## The same runs on 0bcbd3f

0bcbd3f changes the route engines' park (the claim, the staged request and
the host NP credit at the dispatch) but not the path of an idle read, which is
never parked. `latency` ran again at 90 and 75 MHz with the same watch lists
and `VSW_LONG=1`, each on a build of its own. Both passed with the same
simulated time as on 62600a7 (1,029,504.40 ns and 1,161,122.40 ns) and the
same pin-to-pin figures to the tenth of a nanosecond: idle reads 406.2 to
416.6 ns and 441.9 to 459.3 ns, UR with the SoC link down 362.0 to 372.0 ns
and 394.2 to 411.5 ns. The cycle counts were not counted again from these
logs; identical pin figures and run lengths at both clocks are taken to mean
identical counts, so the latency table holds for 0bcbd3f. `ur_frames_ahead`
was not run again.
