# One-DW TLPs from the host to the SoC at the link rate

`rate_tests.one_dw_writes_*` and `one_dw_completions_*` send 200 one-DW
TLPs from the host back to back, 6-word frames every 50.0 ns, to two SoC
ports in turn or to one. The writes are 3DW memory writes into SoC BARs with
the ports granting 31 headers and returning header credit in batches of 8.
The data credit is not batched, and every one-DW write moves its limit, so
the SoC model sends a PORTFC update for each write.
The completions answer one-DW SoC reads that the host holds until all 200
are there. Spacing is measured over frames 40 to 159, from the first bit at
the host pins to the last bit at the SoC pins.

On ae22d9c (`VSW_RATES=1 pytest tests/top/test_rates.py -k one_dw -n 3`),
every case at 75 MHz falls behind, and every case at 90 MHz keeps the rate:

| Case | Core | In (ns) | Out (ns) | Growth of the time through (ns) | Result |
|---|---|---|---|---|---|
| writes, two ports | 90 MHz | 50.0 | 50.0 | 0.4 | pass |
| writes, one port | 90 MHz | 50.0 | 50.0 | 0.4 | pass |
| completions, two ports | 90 MHz | 50.0 | 50.14 | 17.0 | pass |
| completions, one port | 90 MHz | 50.0 | 50.14 | 17.0 | pass |
| writes, two ports | 75 MHz | 50.0 | 54.55 | 542.0 | fail |
| writes, one port | 75 MHz | 60.36 (host held by credit) | 66.67 | 750.4 | fail, strict xfail |
| completions, two ports | 75 MHz | 50.0 | 53.36 | 400.4 | fail |
| completions, one port | 75 MHz | 50.0 | 53.36 | 400.4 | fail, strict xfail |

The one-port completions leave exactly one per four core cycles at 75 MHz
(53.3 ns), which is what design review row Q10 gives a port with a backlog
under the queue's issue hold. One port at 75 MHz therefore cannot reach
50.0 ns until Q10 is resolved, and both one-port cases at 75 MHz are strict
expected failures with that reason. The two-port completions left at the
same four-cycle spacing, although two ports interleave and Q10 does not
apply to them, so the two-port cases must reach 50.0 ns.

The one-port writes left every five core cycles at 75 MHz (66.67 ns). Besides
the arrival and charge, the PORTFC update of each write takes an issue slot
of the port's queue, one cycle, which completions with their infinite credit
do not need.

The CI version (`tests/top/test_one_dw_rate.py`, two ports at 75 MHz, 80
frames, spacing over frames 16 to 63) failed on ae22d9c with 54.43 ns out
for the writes and 53.19 ns for the completions. Each run took 120 to 140 s
after the build.
