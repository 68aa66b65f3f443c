# Read and UR latency with cycles per unit on 5e0d3ec

5e0d3ec is the tree of the release run: the queue's issue hold and its review
fixes, the route unit's timing work, the merged transmit order of both links
with its review fixes, the shorter receive path, the host credit return, the
formatter's one-DW rate and the PHY training path. The top-level `latency`
test ran at both core clocks in a clean clone of that commit (Verilator,
`VSW_LONG=1`), through `test_top.run(90, ['latency'])` and
`test_top.run(75, ['latency'])`, with the boundary valids logged:

```
VSW_WATCH=dut.core_clk,dut.host_rxh_valid,dut.dq_enq_valid,dut.dqi_enq_valid,dut.dq_out_hvalid,dut.soc_txf_wr_en,dut.host_txf_wr_en
top_tests.latency passed (90 MHz), top_tests.latency passed (75 MHz)
```

| Figure | 90 MHz | 75 MHz | Bound | 78f5d4e (90 / 75) |
|---|---|---|---|---|
| Idle read (24) | 389.5 to 400.5 ns | 428.0 to 443.9 ns | 500 ns | 389.5 to 400.5 / 427.9 to 443.8 |
| UR, SoC link down (16) | 361.9 to 371.9 ns | 394.2 to 411.5 ns | 500 ns | 361.9 to 371.9 / 394.2 to 411.6 |
| UR right behind a 256-byte write (16) | 362.2 to 372.1 ns | 394.2 to 411.4 ns | 500 ns | |
| Read behind a 64-byte write of another port (24) | 662.5 to 677.2 ns | 730.1 to 748.1 ns | none (loaded) | |

Every idle read at both clocks crosses the unit boundaries at the same core
cycles, counted from the rising edge of the parser's header valid, and every
UR reaches the host TX FIFO 11 core cycles after it:

| Boundary (rising valid) | Core cycles |
|---|---|
| route to downstream queue input (`dq_enq_valid`) | 8 |
| queue input to queue (`dqi_enq_valid`) | 9 |
| queue output (`dq_out_hvalid`) | 12 |
| SoC TX FIFO write (`soc_txf_wr_en`) | 13 |
| UR into the host TX FIFO (`host_txf_wr_en`) | 11 |

The issue hold, the queue review fixes and the route unit's changes kept the
read path at 13 core cycles and the UR at 11, and the pin-to-pin figures
equal those of 78f5d4e to a tenth of a nanosecond. The counts come from the
watch log by pairing each rising header valid with the next rising edge of
each later valid.
