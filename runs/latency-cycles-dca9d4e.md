# Read and UR latency with cycles per unit on dca9d4e

The final tree changes the tracker's handling of peer-to-peer entries, adds
a relay on the peer UR valid, and sends bridge configuration requests into a
request FIFO without a ready. None of these is on the path of a host read to
the SoC or of a dispatch UR, and this run shows it: the top-level `latency`
test at both core clocks, with the watch list of 62600a7
(`runs/latency-cycles-62600a7.md`), `VSW_LONG=1`, Verilator, each through
`test_top.run` from the repository root.

```
(1, 0)    latency at 90 MHz, passed
(1, 0)    latency at 75 MHz, passed
```

## Pin-to-pin figures

| Figure | dca9d4e, 90 MHz | dca9d4e, 75 MHz | Bound |
|---|---|---|---|
| Idle read (24) | 406.2 to 416.6 ns | 441.9 to 459.3 ns | 500 ns |
| UR, SoC link down (16) | 362.0 to 372.0 ns | 394.2 to 411.5 ns | 500 ns |
| UR right behind a 256-byte write (16) | 361.3 to 372.0 ns | 394.2 to 411.4 ns | 500 ns |
| Read behind a 64-byte write of another port (24) | 619.3 to 677.3 ns | 730.1 to 748.1 ns | none (loaded) |
| Read behind a 256-byte write of another port (24) | 1,331.4 to 1,341.9 ns | 1,450.6 to 1,468.8 ns | none (loaded) |

Every figure equals that of 62600a7.

## Cycles per unit

From the rising edge of the parser's header valid to the next rising edge of
each later valid, read from the watch lines of the two logs. The idle reads
(24 at each clock) and the URs (32) give the counts of 62600a7:

| Boundary (rising valid) | Idle read, 90 and 75 MHz | UR, 90 and 75 MHz |
|---|---|---|
| route to downstream queue input (`dq_enq_valid`) | 8 | |
| NP lane head (`down_queue_in_a.np_valid`) | 9 | |
| NP lane offer (`down_queue_in_a.offer_np`) | 10 | |
| queue input to queue (`dqi_enq_valid`) | 10 | |
| queue output (`dq_out_hvalid`) | 13 | |
| SoC TX FIFO write (`soc_txf_wr_en`) | 14 | |
| UR from the route unit (`du_valid`) | | 8 |
| UR into the host TX FIFO (`host_txf_wr_en`) | | 11 |

The latency table's core cycles (18 for the read and 15 for the UR) and its
measured figures therefore stand for this RTL. Its routed clock periods come
from the release's place and route (`runs/signoff-dca9d4e.md`).
