# Read and UR latency with cycles per unit on 805c243

805c243 carries the dispatch, queue and arbiter changes of 6fd6f4f, 9b882b3
and 60ef671 (stored decision flags, the queue's input forwarding and non-zero
bit, the host arbiter's emptiness flop) and the registered bank-busy flags of
the route map. None of them was meant to add a cycle on the read or UR path,
and this run checks that. The top-level `latency` test ran at both core
clocks (Verilator, `VSW_LONG=1`), at 90 MHz through
`test_top.run(90, ['latency'])` and at 75 MHz as `test_top[75-tests2]`, with
the valid at each unit boundary of the read path logged every core cycle:

```
VSW_WATCH=dut.core_clk,dut.host_rxh_valid,dut.dq_enq_valid,dut.dqi_enq_valid,dut.dq_out_hvalid,dut.soc_txf_wr_en
```

## Pin-to-pin figures

| Figure | 90 MHz | 75 MHz | Bound |
|---|---|---|---|
| Idle read (24 reads) | 425.1 to 439.8 ns | 467.0 to 484.9 ns | 500 ns |
| UR, SoC link down (16) | 395.3 to 405.0 ns | 427.8 to 438.9 ns | 500 ns |
| UR right behind a 256-byte write (16) | 394.6 to 405.7 ns | 427.7 to 439.0 ns | 500 ns |
| Read behind a 64-byte write of another port | 660.9 to 710.8 ns | 763.8 to 781.9 ns | none (loaded) |
| Read behind a 256-byte write of another port | 1,363.2 to 1,389.4 ns | 1,484.4 to 1,503.1 ns | none (loaded) |

Every figure is the same as on c76f74f (`runs/latency-cycles-c76f74f.md`).
The UR-with-frames-ahead case of review row F1 (`ur_frames_ahead`, 75 MHz)
passed on the same tree with at most 438.5 ns behind a flush UR, 444.2 ns
behind a configuration completion and 451.3 ns over the configuration sweep.

## Core cycles of the read

The watch output of the first idle read at 90 MHz (11.11 ns a cycle), taking
the parser's header valid as cycle 0:

| Boundary (rising valid) | Time | Core cycles |
|---|---|---|
| parser header valid (`host_rxh_valid`) | 328,167.22 ns | 0 |
| route to downstream queue input (`dq_enq_valid`) | 328,256.11 ns | 8 |
| queue input to queue (`dqi_enq_valid`) | 328,267.22 ns | 9 |
| queue output (`dq_out_hvalid`) | 328,300.56 ns | 12 |
| SoC TX FIFO write (`soc_txf_wr_en`) | 328,311.67 ns | 13 |

The first idle read at 75 MHz (13.33 ns a cycle) shows the same counts, from
380,218.33 ns to 380,391.67 ns. The core part is 13 cycles as before: 144.4 ns
at 90 MHz and 173.3 ns at 75 MHz. The rest of the pin-to-pin time is in the
two links and their clock crossings.
