# Route unit out of context with parked NP requests

The route engines now park an NP request that waits for a tracker entry
(route chapter, Parked NP requests). Each version of the park was timed alone
with `flow/ooc_unit.sh vsw_route 120 100` (nextpnr `--out-of-context`,
`--placer static`), three seeds side by side, against the unit's aims of
120 MHz at speed 8 and 100 MHz at speed 7. The sign-off run of 10b5618 gave
121.0 / 99.1 MHz on seed 1.

| Version | Seed 1 (s8 / s7) | Seed 2 | Seed 3 |
|---|---|---|---|
| first version, not committed: park FIFO with a 178-bit head register, park turn in the head's dispatch | 110.14 / 101.43 | 120.28 / 107.30 | not run |
| 62600a7: park FIFO head read from LUT RAM (`HEAD_W(0)`) | 120.00 / stopped | 111.71 / stopped | 121.36 / stopped |
| park claims the dispatch from a flop, SoC fire terms from flops, host credit from the park decision | 121.39 / 101.72 | 98.16 / 91.89 | 117.52 / 105.16 |
| 0bcbd3f: request to park staged in a register, FIFO pops a cycle after a send, host credit from flop terms | 121.05 / 106.67 | 115.26 / 101.04 | 124.50 / 105.97 |

"Stopped" runs were ended once the next version was written; their speed-7
figures were placement estimates only.

## Causes and fixes

In the first version the worst path ran from the link-down flop through `park_send`
and the park turn into the head's dispatch, the park FIFO's push and its
178-bit head register enable (9.08 ns, 7.42 ns of it routing). Reading the
head from LUT RAM removed the wide enable. The next worst paths went from the
decision FIFO head through `park_in` into the decision FIFO's pop and take
(seed 2, 9.68 ns), so the park's claim became a register and the fire's SoC
terms were formed from flops only.

With the claim, seed 2 still ran from the allocation port's ready through
`park_send` into the park FIFO's pop and its stored count (10.19 ns at speed
8), and at speed 7 from `soc_down` through `park_in` into the host credit
output's enable (10.88 ns), because the credit at fire was taken from
`park_in`. The final version registers the request to park (a 178-bit copy
loaded every cycle, written into the FIFO a cycle later), pops the FIFO a
cycle after a send, and takes the credit at fire from `np_now`, which is made
of flops. Seed 2 is then limited by the decision FIFO's pop again, as before
the park (115.26 MHz at speed 8).

## Not checked

Only the route unit was timed alone. The other units did not change; `make
ooc` in the release run times them all.
