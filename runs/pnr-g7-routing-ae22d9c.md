# Grade-7 routing of ae22d9c: placer and router variants

The grade-7 routing of the release candidate 5e0d3ec was stopped on all four
seeds after about 6,000 s with 25,000 to 63,000 arcs still queued
(`runs/release-1.1.md`). To find whether the placement or the router was at
fault, we took the grade-7 synthesis of ae22d9c (its RTL is that of 5e0d3ec)
and ran three variants of seed 1 side by side, with a grade-8 run of the
committed flow on the same commit as the reference. The machine also ran the
unit and top-level simulations of other work, so the times are long. The
variant script lived outside the repository; each step was the committed
`flow/pnr.sh` with one setting changed.

| Run | Placement | Router | Placer's core estimate | Outcome |
|---|---|---|---|---|
| reference | grade 8, committed flow | router1, grade 8 | not read | routed in 5,205 s of router time (5,944 s in all), core 91.00 MHz against 90 |
| e2 | grade 7, `--no-tmdriv` | router1, grade 7 | 51.93 MHz | 17,375 arcs queued after 6,512 s, stopped |
| e3 | grade 8 delays, committed flow | router1, grade 7 | 70.75 MHz at grade-8 delays | routed in 12,908 s of router time (13,814 s in all), core 83.01 MHz against 75, every clock met, no hold violation reported |
| e4 | grade 7, committed flow | router2, grade 7 | 66.69 MHz | overused wires rose from 16,514 at iteration 10 to 24,805 at iteration 16, stopped |

The reference's other clocks: host RX 155.09, SoC RX 137.14, host TX 161.58,
SoC TX 156.64, SDRAM 157.95 MHz, the same as seed 1 of the release run. The
clocks of e3 at grade 7: host RX 137.89, SoC RX 121.24, host TX 135.54,
SoC TX 141.98, SDRAM 137.21 MHz, against 120 and 100.

router2 diverges on this design, as it did at grade 8 (`runs/pnr-anchors.md`),
so router1 stays. Timing-blind placement (e2) routes no faster and its
estimate is far below 75 MHz. The queue of router1 drains at grade 7 as it
does at grade 8, only more slowly: the reference had 22,048 arcs queued after
4,328 s and finished 880 s later, e2 had 17,375 after 6,512 s, and e3 17,424
after 9,479 s. The time per thousand arcs rose and fell between 2 and 60 s in
every run, the grade-8 one included, so the flat stretches that led to the
release runs being stopped are not a stall of their own. e3 shows that the
netlist of 5e0d3ec closes grade 7 on seed 1 with 8 MHz to spare once the
router is given the time. The grade-7 seeds of the next release are
therefore left to finish, and the placement timed with grade-8 delays is
kept in reserve as a second way to grade 7 (the routed timing, which is the
sign-off, is always at grade 7).

## Not run

- No grade-7 run of the committed flow was repeated on ae22d9c; e4 differs
  from it in the router only.
- The variants were not tried on other seeds.

![placement of e3](pnr-g7-routing-ae22d9c-e3-placement.png)
