# Trial: copies of the queue's size register

On every failing seed of 60ef671 the worst core path starts at the downstream
queue's size register `x_need`, with a first hop of 1.9 to 2.3 ns
(`runs/pnr-60ef671.md`). A trial tree added two changes to 60ef671: four kept
copies of that register, one for the checks and one for the updates of each
credited class, and a head register down to the length field in the
downstream queue's peer input, whose admission compares the length. The
trial passed `make test` (348 and 29 tests, 4 skipped, 2 listed misses) and
ran `make seeds` at both grades beside the other runs.

| Run | Result |
|---|---|
| grade 8, seed 4 | core 86.03 MHz (86.24 on 60ef671), every other clock met |
| grade 7, seed 3 | core 74.85 MHz (72.08 on 60ef671), SoC receive word clock 108.97 MHz |
| grade 8, seeds 1 to 3; grade 7, seeds 1, 2, 4 | stopped while routing (18,000 to 47,000 arcs left) to leave the machine to the runs of 625d2ad |

Out of context the downstream queue reached 119.4 / 99.7 MHz (109.1 / 100.6
on 805c243). The routed worst path of grade 8 seed 4 still starts at the
size register, now at one of the copies:

```
## posedge $glbnet$core_clk -> posedge $glbnet$core_clk: 11.62 ns
  clk-to-q    0.40  down_queue -> down_queue   0 tiles  down_queue.x_need_upd1_TRELLIS_FF_Q_5.Q
  routing     1.82  down_queue -> down_queue  29 tiles  down_queue.rec_w_wd_..._CCU2C_S1$CCU2_COMB1.B
```

A copy per class did not bring the register near its carry chains, because
the chains of one class are themselves spread over about 30 tiles. The cause
is the spread of the execute stage's logic around the queue's block RAMs, not
the register's fanout, so the trial was not kept.
