# Full place and route of 625d2ad

625d2ad is 60ef671 with the queue input FIFO fix (one bit more on a count in
the downstream queue's three-entry credit-limit buffer) and a unit test. It is
the final RTL of this round. `make seeds GRADE=8` ran from a clean export
beside the trial of `runs/pnr-queue-copies-trial.md` and the full-size
simulations; grade 7 was not run on it.

| Seed | Core (90) | Host RX | SoC RX | Host TX | SoC TX | SDRAM | Hold | Router and all | Bitstream | Routed crossings |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 86.60 FAIL | 149.90 | 144.32 | 168.83 | 156.25 | 143.97 | 0 | 2,993 s | packed | pass |
| 2 | 84.84 FAIL | 154.18 | 157.23 | 147.19 | 143.02 | 138.81 | 0 | 2,624 s | packed | pass |
| 3 | 87.41 FAIL | 148.57 | 136.76 | 156.54 | 142.51 | 137.44 | 0 | 4,362 s | packed | pass |
| 4 | 85.66 FAIL | 146.97 | 141.00 | 154.56 | 155.47 | 161.37 | 0 | 3,984 s | packed | pass |

61,113 LUT-sized cells, 40,196 flip-flops, 168 EBR.

The committed seed, which met every clock on 60ef671 at 92.09 MHz, misses the
core clock here by 3.8 %. The FIFO fix changes a few cells, and the placement
of the whole design moves with them, so this is the seed-to-seed spread of
`runs/pnr-60ef671.md` again rather than a cost of the fix. Seed 1's worst path
is the downstream queue's peer-input admission: from the input FIFO's head
slot through its RAM read of the length field to the credit-fit register
(11.55 ns, the path that the trial's head register removed). Seed 2's is the
downstream queue's execute stage from its size register (11.79 ns, 2.20 ns
over 33 tiles in the first hop).

| Seed | 60ef671 | 625d2ad |
|---|---|---|
| 1 | 92.09 | 86.60 |
| 2 | 80.52 | 84.84 |
| 3 | 86.45 | 87.41 |
| 4 | 86.24 | 85.66 |

The placement picture of seed 1 is `runs/pnr-625d2ad-g8-s1-placement.png`.
