# Sign-off run of 0bcbd3f: NP requests parked for a tracker entry

`make release` ran in a clean clone of 0bcbd3f from 09:10 UTC on
2026-12-24, with every stage's output in `build/release/`. 0bcbd3f holds
every RTL, constraint and flow change for the two faults seen at the device
pins after 10b5618 and for the NP data credit fault that the sign-off run of
10b5618 found (7fecedd): the route engines park an NP request that waits for
a tracker entry (review row P9), the host link advertises 10 NP headers and
returns a request's NP credit as it enters the NP lane or leaves the park
(row P10). The commits after 0bcbd3f change tests, documents, run records
and the boundary known list only (`git diff 0bcbd3f -- rtl constraints flow
scripts Makefile` is empty except `flow/boundary_known.txt`).

All stages other than place and route ran side by side with the eight
routing runs:

```
synth_g8 exit 0, 5 min
synth_g7 exit 0, 5 min
model exit 0, 8 min
fourstate exit 0, 9 min
phy_models exit 0, 13 min
model_planted exit 2, 15 min
ooc exit 0, 22 min
trace_long exit 0, 49 min
coverage exit 0, 68 min
resets exit 0, 69 min
rates exit 0, 70 min
full_90 exit 0, 85 min
full_75 exit 0, 87 min
trace_cap exit 0, 34 min
netlist_smoke exit 0, 91 min
```

The routing runs of that release were stopped unfinished after 293 minutes,
when the machine's session ended, and gave no figures. `make seeds GRADE=8`
and `make seeds GRADE=7` were run again in the same clone from 14:40 UTC,
with nothing else on the machine (table below).

## Place and route

Four of the eight runs ended before the session did, and each misses the
core clock: grade 8 seeds 2, 3 and 4 at 75.97, 76.38 and 74.55 MHz against 90,
grade 7 seed 4 at 64.96 MHz against 75 (every other clock met, bitstreams
packed). The worst path of each starts at the host header FIFO's block RAM
output, which 0bcbd3f's deeper FIFO had moved out of LUT RAM; more paths
over the period lie in units unchanged since 10b5618. The other four runs
were stopped unfinished. The details, the fix of the header FIFO and what it
leaves are in `runs/pnr-0bcbd3f-header-ebr.md`. So 0bcbd3f is not signed
off: its timing closure is not shown at either grade.

## What failed, and what followed

- `model_planted` caught 23 of 24 planted faults; `queue_select_equality`
  ran into the 300 s limit beside the eight routing runs and the
  simulations. Run again alone on the same clone it was caught in 152 s
  (24 of 24).
- The full-size runs pass, but their log holds seven reports of the
  testbench's dispatch UR check (`vsw_tb_ur_delay`): one UR 9 cycles after
  its header at 90 MHz and six 10 to 12 cycles after at 75 MHz, against the
  8 cycles that the host TX arbiter's NP_NEAR / NP_FAR window is built on
  (tracker chapter, Host TX arbitration). They come from the traffic phase
  after the scan, while the host model injects link errors. The check fails
  a test only in `linkloss_accounting`, so these runs pass. The late URs
  were not traced in the run. From the RTL (`vsw_route_down.v`, `fire`), the
  decision FIFO is in order, so a UR also waits for a configuration request
  ahead of it while the bridge holds the previous one, for a TLP for the SoC
  waiting for queue space, or for the previous UR to be taken. A UR that reaches the local queue after the window can wait behind
  one local frame. The full runs' UR figures stay inside 500 ns (below).

## Other figures

- Full size, 512 DPs (`make toptb-full`): at 90 / 75 MHz idle reads 400.1 to
  415.6 ns / 442.2 to 459.8 ns pin to pin over 24 reads each, UR with the
  SoC link down 351.9 to 364.8 ns / 386.1 to 402.4 ns, UR behind a 256-byte
  write 353.9 to 365.0 ns / 385.5 to 397.9 ns.
- Rates (`make rates`, 12 passed, 2 strict expected failures): 256-byte
  writes both ways at 3.624 / 3.626 Gb/s in and out host to SoC and 3.646 Gb/s
  SoC to host at 90 / 75 MHz; one-DW completions from the SoC at 19.73 M/s in
  and 19.67 / 19.64 M/s out; one-DW writes and completions alternately to two
  ports leave every 50.0 ns for 50.0 ns in at both clocks; to one port at
  75 MHz completions leave every 53.36 ns and writes every 66.67 ns (the two
  strict expected failures, review rows Q10 and Q11); side channel
  120.00 MB/s with 119.07 MB/s of trace data.
- `make toptb-resets`: 4 passed (every domain reset alone in mid-traffic,
  link loss and drift on both links, the UR flood with the SoC link down).
- `make trace-long` (2 passed) and `make trace-cap` (2 passed) at both
  clocks.
- `make netlist-smoke`: the smoke test passed on the synthesized netlist
  (0 of 1 failed), the first result since 6c5c649.
- `make fourstate`: no unknown pin or handshake after reset, the planted
  unreset flop caught; `make phy-models`: 16 of 16.
- Line coverage under the top-level tests: 95.9 % of 3,950 lines (63 passed,
  30 long runs skipped, 1 strict expected failure), lowest the queue folder
  at 91.3 %.
- Units out of context, seed 1, speed 8 / 7 against 120 / 100 MHz: route
  unit 121.1 / 106.7, downstream queue 108.7 / 93.0, upstream queue
  107.4 / 94.2, queue records 113.9 / 96.9 and 115.0 / 100.0, trace core
  clock 130.8 / 115.0 against 133, SoC link transmit word clock 158.9 MHz at
  speed 7 against 160; every other unit meets its aim.

## Not run here

The latency table is checked by `scripts/latency_bound.py --check` in the
release's last stage, which did not run because the release was stopped; it
was run by hand after the routed figures were entered (below).
