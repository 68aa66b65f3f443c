# Read and UR latency with cycles per unit on c76f74f

The top-level `latency` test ran on the RTL of c76f74f (the size and timing
work of the route unit, queues and links, the registered register-bus read
and the host arbiter's hold flags) at both core clocks, Verilator, with
`VSW_LONG=1` and `VSW_WATCH` logging the valid at each unit boundary on the
read path every core cycle:

```
VSW_WATCH=dut.core_clk,dut.host_rxh_valid,dut.dq_enq_valid,dut.dqi_enq_valid,dut.dq_out_hvalid,dut.soc_txf_wr_en
```

At 75 MHz this is `test_top[75-tests2]`. At 90 MHz the same `latency` test
was started through `test_top.run(90, ['latency'])`, since the 90 MHz
configurations of `test_top.py` run the smoke test, whose latency part has 6
reads and no UR. The smoke test at 90 MHz passed as well (428.9 to 437.0 ns
for its 6 idle reads).

## Pin-to-pin figures

| Figure | 90 MHz | 75 MHz | Bound |
|---|---|---|---|
| Idle read (24 reads) | 425.1 to 439.8 ns | 467.0 to 484.9 ns | 500 ns |
| UR, SoC link down (16) | 395.3 to 405.0 ns | 427.8 to 438.9 ns | 500 ns |
| UR right behind a 256-byte write (16) | 394.6 to 405.7 ns | 427.7 to 439.0 ns | 500 ns |
| Read behind a 64-byte write of another port | 660.9 to 710.8 ns | 763.8 to 781.9 ns | none (loaded) |
| Read behind a 256-byte write of another port | 1,363.2 to 1,389.4 ns | 1,484.4 to 1,503.1 ns | none (loaded) |

Against 287f98f (`runs/latency-cycles-287f98f.md`, 6 reads at each clock,
430.4 to 439.5 ns and 467.0 to 476.0 ns) the cycle counts below did not
change. The wider spread comes from 24 reads instead of 6 meeting more phases
of the word-clock crossings. The UR at 75 MHz gained no cycle (425.2 to
442.1 ns before). The F1 case with frames ahead on the wire passed at 75 MHz
on cf60d61 (`ur_frames_ahead`), with the host arbiter's hold flags already
registered.

## Cycles per unit of an idle read

Every idle read at both clocks gave the same count, from the parser's header
valid into the route unit:

| Boundary (rising valid) | Core cycles after the parser's header valid |
|---|---|
| route unit output to the downstream queue's inbox (`dq_enq_valid`) | 8 |
| inbox output to the queue (`dqi_enq_valid`) | 9 |
| queue output to the SoC formatter (`dq_out_hvalid`) | 12 |
| formatter write into the SoC TX FIFO (`soc_txf_wr_en`) | 13 |

The core part is 13 cycles, 144.4 ns at 90 MHz and 173.3 ns at 75 MHz. The
rest, 281 to 296 ns at 90 MHz and 294 to 312 ns at 75 MHz over these reads,
is the host link and parser in the 120 MHz word clock, the two FIFO crossings
and the SoC framer and serializer. With a routed core period T the idle read
is about 312 ns + 13 T at worst, which stays within 500 ns for T up to about
14.5 ns (69 MHz), and the routed core periods of `runs/pnr-c76f74f.md` are
well inside that. This is an estimate from two simulated clocks, and the
crossing cycles also depend on the routed word-clock periods.
