# banihal-vsw

Virtual PCIe switch hierarchy router for a DPU card, in Verilog, on a Lattice
LFE5U-85F in the CABGA554 package. The router sits between two
source-synchronous LVDS links (host on the left edge, SoC on the right), presents
up to 512 virtual downstream bridges held in block RAM, routes TLPs both ways,
converts Type 1 configuration requests to Type 0, serves bridge configuration,
answers Unsupported Request for absent targets, keeps PCIe ordering per virtual
port, and traces TLP headers through an SDR SDRAM.

The design is described in `doc/specification.rst`, its ports and registers in
`doc/interface.rst`, and the review findings with their tests in
`doc/design_review.rst`.

## Test command

```
make test
```

This runs the reference-model tests, every unit testbench and the short
top-level tests (pytest with cocotb 2.1 on Icarus and Verilator): smoke,
minimum frames, domain resets, both region reset skew patterns, trace with the
SDRAM model, registers, the counters of rare events provoked, the S1 review
case, host Cpl credit shared with local completions, SoC link loss with reads
in the downstream receiving FIFO and local frames under a host stream with the
SoC link down, and on one shared build the late tracker release, NEXT_INDEX
across a carry, link-loss accounting (also at 75 MHz) with the upstream
receiving FIFO, the smallest host Cpl window and one below it, and the bridge
configuration's PCI Express capability and commit refusals, host credit
after a drain at link loss, posted requests and completions passing a full NP
path both ways (and a port that returns NP credit only after its own read of
host memory), the credit class of SoC URs and of malformed TLPs, the first
route map after a board reset, the frame order after a resume and the link
counters across a framing loss, one-DW TLPs to two ports at the link rate
at 75 MHz, posted requests and completions passing an NP request that waits
for a tracker entry both ways, the tracker entries of peer-to-peer reads
(four reads, a flood of 600, a timeout and a SoC link loss), and
the host's read rate at both clocks. Listed misses are kept as strict expected
failures (a backlogged port at the link rate, see the known issues). `VSW_LONG=1 make test` adds
the long top-level configuration (128 DPs, grade-7 latency and frames, UR with
frames ahead on the wire, enumeration through the router, the other reset skew
patterns, each transmit copy reset alone, and the passing, credit-class,
first-map, resume-order, framing-loss and tracker-wait cases at 75 MHz as
well) and the runs of
`make toptb-resets`, and `VSW_DPS` sets the number of DPs of the smoke
hierarchy. CI runs `bash .ci/run`, which installs what it needs and then runs
`make ci`: lint, the tests, synthesis with the unit boundary check beside
them, the clock-crossing check, packing of the whole design for the device,
the constraints check and the planted-fault check.

Other targets:

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of the whole design |
| `make synth GRADE=8` | Yosys synthesis of the full design (grade 8 or 7) |
| `make pack GRADE=8` | nextpnr packing against the pin constraints, then two independently written checks (`scripts/check_io_registers.py`, `scripts/iologic_check.py`) that every SDRAM command, address, mask, data, output-enable and capture register sits in its pin's IOLOGIC |
| `make pnr GRADE=8 SEED=1` | Full place and route, timing report and bitstream (outside CI); `FLOORPLAN=1` keeps every unit in its region |
| `make seeds GRADE=8` | The committed seed and three others side by side |
| `make model` | The Murphi models (outside CI) |
| `make ooc` | Every unit placed and routed alone at speed 8 and 7 (`flow/ooc_units.txt`) |
| `make results` | Models, per-unit timing and both grades on four seeds |
| `make release` | Every full-size result of a release from committed files: both grades on four seeds, the 512-DP runs at 90 and 75 MHz, the models and their planted faults, rates, domain resets and link loss, trace over several packets and at its cap, four-state, PHY model readings, coverage, netlist smoke, units out of context and the latency table; `build/release/summary.txt` gives each stage's exit status |
| `make mutants` | Planted faults from `tests/mutants.csv`, each of which must be caught |
| `make trace-long` | Top-level trace over several packets with forced drops and an SDRAM-domain reset (outside CI) |
| `make rates` | Maximum-size writes both ways at the same time, one trace packet on the side channel and a run of one-DW completions from the SoC to the host, at 90 and 75 MHz, measured at the pins (outside CI) |
| `make trace-cap` | Top-level capture at the 160 MB/s rate cap for five packets with readout beside it, at 90 and 75 MHz (outside CI) |
| `make phy-models` | Link training with every reading of the DELAYF and IDDRX2F models that no primitive description settles, in the PHY bench and at the SoC link endpoint (outside CI) |
| `make toptb-resets` | Every domain reset alone at the top level, link loss and drift on both links, and the UR flood with the SoC link down (outside CI) |
| `make netlist-smoke` | The top-level smoke test on the synthesized netlist, turned into generic logic by yosys with its ECP5 cell models, in Verilator (outside CI, about 35 minutes with the build); `NETLIST_PLANT` plants a fault with a yosys command |
| `make toptb-full` | The long top-level configuration with 512 DPs at 90 and 75 MHz (outside CI, about an hour each) |
| `make boundary` | The design synthesized with every unit kept, and the unit boundary check against `flow/boundary_known.txt` |
| `make coverage` | Line coverage of the RTL under the top-level tests, by file and unit folder (outside CI) |
| `make fourstate` | Icarus run from power-up through link training, failing on any unknown pin or handshake after reset, first on a planted unreset flop (outside CI) |

`build/` is scratch space (a link to a cache folder on the development
machines). Every stage reruns only when the content of its inputs changes.

## Status

The RTL of this commit is that of dca9d4e. On top of 0bcbd3f (the NP park,
review rows P9 and P10) it keeps the host parser's header FIFO in LUT RAM,
ends peer-to-peer tracker entries at the requester's SoC port (row P11), and
sends bridge configuration requests into a request FIFO without a ready, so
the dispatch never waits for the bridges and the URs behind them keep their
8 cycles with the SoC link down (row P12). `make release` ran in a clean
clone of dca9d4e (`runs/signoff-dca9d4e.md`): every simulation stage passed
(the one planted-fault model that hit its time limit beside the routing runs
was caught when run again alone), and all eight place-and-route runs meet
every clock with no hold violation and every crossing within its routed
bound: grade 8 at 96.11 MHz on the committed seed 1 and 95.82, 97.52 and
93.36 MHz on seeds 2 to 4 against 90, grade 7 at 82.45 MHz on the committed
seed and 85.25, 85.63 and 82.82 MHz against 75. Release candidate 1.1
is 5e0d3ec (`runs/release-1.1.md`) and release 1.0 is 6c5c649
(`runs/release-1.0.md`). Every figure names the commit and the run record it
comes from.

### Met

| Item | Figure | Record |
|---|---|---|
| Whole function at full size | 512 DPs and 64 UPs in the bridge table, 2,304-boundary route map, 512 x 3 queues per direction, 512 tracker entries | `doc/specification.rst` |
| Top-level testbench against the reference model | in CI: smoke (6 DPs), minimum frames, `resets_short`, both reset skew patterns, `trace_short`, registers, `counters_provoked`, the S1 case, `cpl_credit_shared`, `cpl_credit_last`, `inbox_flush`, `quiet_stream_bound`, the late tracker release, NEXT_INDEX across a carry, link-loss accounting at both clocks, the upstream receiving FIFO at a SoC link loss, the smallest host Cpl window and one below it, the bridge configuration's capability dwords and commit refusals, host credit after a drain, the passing cases (`np_full_down`, `np_full_up`, `np_credit_after_read`), the credit class of SoC URs, malformed TLPs and configuration writes, the first map after a board reset, the frame order after a resume, the link counters across a framing loss and one-DW TLPs to two ports at 75 MHz, NP requests waiting for a tracker entry both ways (`np_wait_down`, `np_wait_up`), the host's read rate at both clocks (`host_read_rate`), the tracker entries of peer-to-peer reads (`peer_read_entry`, `peer_read_flood`, `peer_read_timeout`, `peer_read_flush`) and URs behind bridge configuration reads with the SoC link down (`cfg_reads_linkdown`); `make test` on the RTL of dca9d4e with 6 workers beside the routing runs: 399 unit, model and script tests passed with 1 listed miss, 68 top-level passed with 30 long runs skipped, 59 minutes for the top-level half; in CI on 5885dbc the whole of CI passed in 1,618 s | `runs/signoff-dca9d4e.md` |
| Idle read pin to pin in the latency test, at most 500 ns | 406.2 to 416.6 ns at 90 MHz, 441.9 to 459.3 ns at 75 MHz over 24 reads each, 14 core cycles from parser to SoC TX FIFO, two of them in the NP lane (dca9d4e, the figures and counts of 62600a7) | `runs/latency-cycles-dca9d4e.md` |
| UR pin to pin, at most 500 ns, in simulation | SoC link down 362.0 to 372.0 ns at 90 MHz and 394.2 to 411.5 ns at 75 MHz, 11 core cycles to the host TX FIFO (dca9d4e, as on 62600a7), and at most 410.9 ns at 75 MHz with a local frame ahead (62600a7); behind pairs of bridge configuration reads at most 385.9 / 402.1 ns over 120 reads each (`cfg_reads_linkdown` on 9935bd6); 512-read flood at most 377.4 / 417.8 ns and behind the flush at most 380.8 / 395.7 ns at 90 / 75 MHz (5e0d3ec, 8 NP headers; not run with 10) | `runs/latency-cycles-dca9d4e.md`, `runs/latency-cycles-62600a7.md`, `runs/config-request-fifo.md`, `runs/release-1.1.md` |
| Latency bounds derived for the worst case | every required row of the latency table within 500 ns at 90 and 75 MHz and at the routed clocks (96.11 MHz at grade 8 on dca9d4e's committed seed, and 72.64 MHz at grade 7 on f880471, the slowest on record, below dca9d4e's 82.45 to 85.63 MHz), with the cycle counts of dca9d4e: idle read 431.9 / 469.8 ns with the transmitter free and 448.6 / 486.5 ns behind a short frame (494.7 ns at 72.64 MHz), UR in the flood 437.0 / 472.1 ns with 10 NP headers; `test_committed_bounds_within_500_ns` passes | `doc/spec/latency.rst`, `runs/latency-cycles-dca9d4e.md`, `runs/signoff-dca9d4e.md` |
| Full-size configuration, 512 DPs | passes at 90 and 75 MHz on dca9d4e, with the figures of 0bcbd3f: idle reads 400.1 to 415.6 ns and 442.2 to 459.8 ns, UR with the SoC link down 351.9 to 364.8 ns and 386.1 to 402.4 ns, UR behind a 256-byte write at most 365.0 / 397.9 ns; the bench's dispatch UR check reported 7 late URs there with the SoC link up, as on 0bcbd3f, see the known issues | `runs/signoff-dca9d4e.md` |
| Each domain's reset alone in mid-traffic, link loss and drift | `make toptb-resets` passes on dca9d4e (4 of 4) | `runs/signoff-dca9d4e.md` |
| 3.84 Gb/s per direction with 256-byte writes both ways, side channel at 120 MB/s | 400 writes each way at 3.624 / 3.626 Gb/s in and out host to SoC and 3.646 Gb/s SoC to host at 90 / 75 MHz (inputs 100 % busy, the rest the other stream's DLLPs), side channel 120.00 MB/s with 119.07 MB/s of trace data (dca9d4e, the same figures as on 0bcbd3f and 10b5618) | `runs/signoff-dca9d4e.md` |
| Minimum-size completions, SoC to host, at the link rate | 200 one-DW completions at 19.73 M/s in and 19.67 / 19.64 M/s out at 90 / 75 MHz, SoC lanes busy and no credit wait (dca9d4e, `min_completions` in `make rates`; 19.90 M/s out at 75 MHz on 10b5618) | `runs/signoff-dca9d4e.md`, `runs/one-dw-completions.md` |
| One-DW TLPs through the whole path at the link rate | 200 one-DW writes and 200 one-DW completions from the host, alternately to two SoC ports, leave the SoC pins every 50.0 ns for 50.0 ns in at 90 and 75 MHz (dca9d4e, `make rates`); to one port at 75 MHz see Open | `runs/signoff-dca9d4e.md`, `runs/queue-one-dw-rate.md` |
| Link loss: tracker release, counts and host credit | a QRELEASE carries the entry's generation (a late release leaves the request that took the entry again quarantined), NEXT_INDEX reads as one value, posted TLPs and completions dropped ahead of the downstream queue at a SoC link loss are counted (counter 18), and the host credit of every drained SoC frame is returned (32 of 32 writes after the link came back, 0 before) | `runs/toptb-tracker-linkloss-window.md`, `runs/queue-credit-return.md` |
| Trace at the top level | `make trace-cap` (capture at the 160 MB/s cap with readout beside it) and `make trace-long` (several packets, forced drops, an SDRAM-domain reset) pass at 90 and 75 MHz on dca9d4e; capture 160.00 MB/s and readout 118.78 MB/s at 90 MHz on 10b5618 | `runs/signoff-dca9d4e.md`, `runs/toptb-trace-cap.md` |
| Four-state run after reset | no unknown pin or handshake from reset through link-up (139 us), planted unreset flop caught (dca9d4e) | `runs/signoff-dca9d4e.md`, `runs/fourstate.md` |
| PHY model readings | the link trains with every one of the eight readings of the DELAYF step edge, DIRECTION sense and ALIGNWD slip, 16 of 16 (dca9d4e) | `runs/signoff-dca9d4e.md`, `runs/phy-model-alternatives.md` |
| Line coverage under the top-level tests, aim 90 % | 95.9 % of 3,972 lines on dca9d4e, lowest the queue folder at 91.3 % | `runs/signoff-dca9d4e.md` |
| Murphi models | link replay, its timed frame order with two FC classes, queue select with the issue hold and the arrival's first-cycle priority (five TLPs) and its upstream build (four TLPs) pass on dca9d4e; 24 planted faults caught (23 in the sign-off run, where `queue_select_equality` hit the 300 s limit beside the routing runs, all 24 with it run again alone in 179 s) | `runs/signoff-dca9d4e.md`, `runs/models-issue-hold.md` |
| Design reviews | the queue's check flags and issue hold (Q1 to Q10), one-DW TLPs at the link rate (Q11), the link's frame order, ACK rule and FC timing (L1 to L7), and the faults seen at the device pins (P2 to P6, P8 to P12, and S6 for the NP path), each with its failing case and test; all fixed except Q10 (per-port rate under the hold, known issues), which also leaves Q11's one-port case open | `doc/design_review.rst` |
| Smoke test on the synthesized netlist | passes on dca9d4e (`make netlist-smoke`, 0 of 1 failed) | `runs/signoff-dca9d4e.md`, `runs/netlist-smoke.md` |
| Unit testbenches and reference model | every unit's tests pass against the reference model or its own checker | `runs/*-tests.md`, `runs/refmodel-tests.md` |
| Route-map compile of a full table | 18,158 cycles against 18,750 (5de555c) | `runs/route-ooc-120.md` |
| SDRAM efficiency with refresh | 93.7 % against 80 % | `runs/trace-sdram-efficiency.md` |
| Pin plan and hand-off | 100 port bits with ball, bank, VCCIO, standard and termination from iodb.json; clock and reset plan, floorplan, interface timing budgets and routed crossing bounds in `doc/handoff.rst` | `runs/handoff-tables-f880471.md` |
| Clock crossings | every crossing synchronized or on the allow list (`scripts/cdc_report.py` on this commit's synthesis); in all eight routed runs of dca9d4e every crossing is within its routed bound | `runs/signoff-dca9d4e.md` |
| Grade 8 timing closure | met on dca9d4e on all four seeds: core 96.11 MHz on the committed seed 1 and 95.82, 97.52 and 93.36 MHz on seeds 2 to 4 against 90, every word clock 136.18 MHz or more, SDRAM 155.98 MHz or more, no hold violation, every crossing within its routed bound, every bitstream packed | `runs/signoff-dca9d4e.md` |
| Grade 7 timing closure | met on dca9d4e on all four seeds: core 82.45 MHz on the committed seed 1 and 85.25, 85.63 and 82.82 MHz on seeds 2 to 4 against 75, every word clock 120.66 MHz or more, SDRAM 134.86 MHz or more, no hold violation, every crossing within its routed bound, every bitstream packed | `runs/signoff-dca9d4e.md` |
| Unit boundary rule | 381 findings on 84 ports listed (this commit's RTL), none new | `doc/spec/boundaries.rst`, `flow/boundary_known.txt` |
| Planted faults in CI | 5 of 5 caught | `tests/mutants.csv` |

### Open

| Item | Figure | Record |
|---|---|---|
| Units timed alone at 120 / 100 MHz | in the sign-off run's `make ooc` (dca9d4e, seed 1, the figures of 0bcbd3f) the downstream queue reaches 108.7 / 93.0 MHz, the upstream queue 107.4 / 94.2, the queue records part 113.9 / 96.9 and 115.0 / 100.0 (writer 122.9 / 107.9 and readout 136.9 / 118.7 meet), the trace unit's core clock 130.8 / 115.0 against 133, and the SoC link's transmit word clock 158.9 MHz at speed 7 against 160; the route unit meets (122.7 / 105.8), as do the tracker (125.2 / 105.9), the bridge configuration unit (133.6 / 113.1) and the host TX arbiter (146.0 / 116.8), and every other unit meets | `runs/signoff-dca9d4e.md`, `runs/route-park-ooc.md`, `runs/queue-loop-cut-ooc.md` |
| A backlogged port at the link rate | one port with a backlog takes a TLP per four core cycles under the issue hold, and each credit update of the port takes one more, so one-DW completions to one SoC port leave every 53.36 ns at 75 MHz and one-DW writes, with a PORTFC update from the SoC for each, every 66.67 ns (five core cycles) with the host held back by credit (0bcbd3f, `make rates`, strict expected failures, as on 10b5618), 50.0 ns at 90 MHz; with one update per eight writes 300 writes left every 55.07 ns (4.13 core cycles) on 0bcbd3f (review rows Q10 and Q11, `budget_backlog_port_link_rate`, `one_dw_one_port_rate`) | `runs/signoff-0bcbd3f.md`, `runs/one-dw-downstream-rate.md`, `runs/one-port-portfc-batch.md` |
| Credit loops with the opposite direction loaded | one-DW completions in the link bench at 12.14 / 12.41 M/s behind 16-DW writes and 9.45 / 9.07 M/s behind 64-DW writes at 90 / 75 MHz (ae22d9c), against 20 M/s; the Cpl loop needs 21 headers behind 64-byte writes and 34 behind 256-byte writes, more than the queue reserve lets the link advertise; on an idle link host reads reach 22.95 / 21.0 M/s with 10 NP headers advertised (`host_read_rate` on 0bcbd3f, above the 18.8 M/s that the link chapter gave with 8), and 3DW reads at the full link rate of 24.0 M/s would need 11 and 12 | `doc/spec/link.rst`, `runs/link-credit-loop.md`, `runs/signoff-0bcbd3f.md` |
| Size against the estimates | queue pair 12,082 LUT-sized cells and 63 EBR against 10,000 and 40, route unit 19,310 cells and 75 EBR against 14,000 and 56 (17,749 on 10b5618, before the NP park), trace unit 6,355 cells against 4,500, all out of context on 0bcbd3f | `runs/signoff-0bcbd3f.md` |
| Floorplanned placement | no placement with every unit inside its region has routed | `runs/pnr-anchors.md`, `runs/floorplan-c73f2ef-g8.md` |
| Request-rate policing | not started; the fetch stage has room for one more per-port check flag (queue select chapter) | `doc/spec/queue_select.rst` |

## Known issues

Each item is open, with its reason. Figures name their run record.

Timing and size:
- The grade-7 SoC receive word clock has 0.66 MHz to spare on seed 4 of
  dca9d4e (120.66 MHz against 120), as on 5885dbc grade 7 seed 2
  (`runs/signoff-dca9d4e.md`).
- With the header FIFO in LUT RAM the parser's write side decodes the frame
  start into the LUT RAM write enables: `rxs_sop` into `host_parser` takes
  5 LUT levels (4 on 0bcbd3f) on the host word clock, which routed at
  134.59 to 175.28 MHz on the routed runs of dca9d4e, against 120
  (boundary list, `runs/signoff-dca9d4e.md`).
- On 10b5618 grade 7 seed 4 missed the SoC receive word clock by 0.12 ns on
  a path from the PHY's freeze flag into the link's restart logic (5 LUT
  levels, 6.9 ns of routing), and grade 8 had 0.03 ns to spare on the
  committed seed (90.27 MHz), on a route compiler path with 82 % of its
  delay in routing. Neither path has been changed since.
- Out of context the queues do not reach their 120 / 100 MHz aims: in the
  sign-off run (0bcbd3f, seed 1) the downstream queue reaches 108.7 / 93.0 MHz
  and the upstream queue 107.4 / 94.2, limited by the block RAM
  clock-to-output and the hop to the fetch stage's carry chains
  (`runs/queue-one-dw-rate.md`, `runs/queue-loop-cut-ooc.md`). The trace
  unit's core clock reaches 115.0 MHz at speed 7 against its 133 MHz aim.
  The route unit with the NP park reaches 121.1 / 106.7 MHz on seed 1, but
  101.04 MHz at speed 7 on seed 2 (`runs/route-park-ooc.md`).
- The timing gains of the queue and the PHY receiver rest on `keep_hierarchy`
  for the queue's pick and execute modules and for `vsw_phy_rx`, flattened
  after mapping. Another synthesis option or yosys version could undo them.
  The PHY training state machine is still 5 LUT levels deep in the whole
  design (`runs/phy-train-levels-g7.md`).
- Routing uses router1, which took 8,612 to 16,477 s per run on dca9d4e
  (the committed grade-8 seed the longest), with eight runs and the release's simulations sharing
  the machine (85 to 130 minutes per seed at grade 8 on 10b5618). router2
  diverged on every placement of this design tried (`runs/pnr-anchors.md`,
  `runs/pnr-g7-routing-ae22d9c.md`).
- No floorplanned placement has routed. The default flow locks the block RAMs
  and reset synchronizers in their regions and leaves the logic free
  (`runs/floorplan-c73f2ef-g8.md`).
- Several units are over their estimates: the queue pair (12,082 LUT-sized
  cells and 63 EBR against 10,000 and 40, of which 4 EBR are the latest-limit
  table of Q9), the route unit (19,310 cells and 75 EBR against 14,000 and
  56, of which about 1,560 cells came with the NP park) and the trace unit
  (6,355 cells against 4,500), all out of context on 0bcbd3f. The EBR for the request-rate policing must come from the regions
  beside the queues.
- The boundary check lists 381 findings on 84 ports with the header FIFO in
  LUT RAM (`flow/boundary_known.txt`): against 0bcbd3f the parser's
  `rxs_dw` takes 3 LUT levels from the host link, `rxs_good` 3 (was 4) and
  `rxs_sop` 5 (was 4). Between e5433c9 and 0bcbd3f six ports moved: the
  drop from `soc_down` into `down_queue_in_a` takes 3 LUT levels (was 5), the
  host link's `link_restart` and `rxs_accept` 4 (were 3), the parser's
  `rxs_sop` 4 (was 5), the route unit's `host_rxh_valid` 3 (was 4), and the
  SoC link's word input is now found at the parser's `rxs_dw` (3) rather
  than at the link's `rx_word` (5). New since 5e0d3ec are the two-lane receiving
  FIFOs' inputs (the class decode that picks the lane reaches 4 LUT levels,
  and the drop from `soc_down` 5), a few more word-clock inputs of the link
  and parser that the resume and toggle changes moved by a level, and one
  more depth of the downstream queue's credit inputs, which reach up to 6 LUT
  levels through the latest-limit table (the queue's rule is 2). The rest are
  the word-clock chain from the PHY to the parser inside one region and the
  formatters' and route unit's input headers, decoded within the cycle
  because the read and UR paths have no cycle to spare.
- Hold is what nextpnr-ecp5 reports; it prints a count of hold violations
  only when there are any.
- The grade-7 idle read behind a short frame has 13.5 ns to spare at 75 MHz,
  about one core cycle, and 5.3 ns at 72.64 MHz (`doc/spec/latency.rst`).

Function and verification:
- CI is over its 20-minute aim: on the RTL of 0bcbd3f it reached the end of
  `make test` and the boundary check after 1,467 s on the CI machine, and
  the clock-crossing check, packing and the planted faults follow (not
  timed there).
- In the 512-DP runs of dca9d4e, as on 0bcbd3f, the testbench's dispatch UR
  check (`vsw_tb_ur_delay`) reported one UR reaching the local completion
  queue 9 cycles after its header at 90 MHz and six 10 to 12 cycles after at
  75 MHz, against 8, in the traffic phase after the host scan with no SoC
  link loss logged before them. The check fails a test only in
  `linkloss_accounting` and `cfg_reads_linkdown`, so these runs passed. With
  the SoC link up a UR can still wait behind a TLP for the SoC that waits for
  queue space, or for the previous UR to be taken (`vsw_route_down.v`,
  `fire`); the host TX arbiter's hold and its window after non-posted
  headers, which rely on the 8 cycles, are off then. The late URs were not
  traced, so their cause is read from the RTL only, and the URs of parked
  requests just after a SoC link loss, which share the UR output, were not
  measured against a new read's UR (`runs/signoff-dca9d4e.md`, tracker
  chapter).
- An NP request parked for a tracker entry leaves downstream as UR once the
  SoC link is declared down, but upstream it stays parked until the tracker
  hands out entries again. A sender that overruns its NP credit can fill a
  park, and the next such request then waits at the head of the dispatch as
  before (reported by the `VSW_ASSERT` build only). Parking for want of NP
  lane credit, a parked request waiting while a payload moves, and a full
  park are not reached by a test.
- A host that overruns its NP credit with configuration requests can fill
  the bridge's 16-entry request FIFO, because the dispatch sends them
  without a handshake and the host's NP window of 10 headers is what bounds
  it. A request that finds the FIFO full overwrites the oldest entry; only
  the `VSW_ASSERT` build reports it (config unit test
  `request_fifo_overrun_reported`).
- Configuration completions are still held back by the host TX arbiter
  while the SoC link is down, and now wait without holding up the reads
  behind them: in `cfg_reads_linkdown` on 9935bd6 they took up to 1,110.3 ns
  at 90 MHz and 1,384.5 ns at 75 MHz from the request's first bit
  (`runs/config-request-fifo.md`). No bound for them is stated in the
  requirements.
- The peer UR path of the upstream route engine (the claim of its peer
  output for a tracker UR) is exercised only at the top level
  (`peer_read_timeout`); the route unit bench ties it low.
- A port whose queue has a backlog while minimum-size TLPs keep arriving for
  it takes one TLP per four core cycles under the issue hold (3.83 measured in
  `same_port_backlog_rate`, 3.00 before), 22 % short of the minimum-frame link
  rate at 75 MHz and 6 % at 90 MHz; review row Q10, strict expected failure
  `budget_backlog_port_link_rate`. Credit updates for the port take issue
  slots as well, so one-DW writes to one port take up to five core cycles each
  (66.67 ns at 75 MHz on 10b5618, `runs/signoff-10b5618.md`) with a PORTFC
  update per TLP and about 4.1 with one per eight (55.07 ns at the pins on
  0bcbd3f, `runs/one-port-portfc-batch.md`), and one-DW completions four
  (53.36 ns). Two or
  more ports interleave at the full rate. A merged charge-and-append operation
  would bring it back.
- With the opposite direction loaded by long TLPs no credit loop reaches the
  link rate with the advertised headers: one-DW completions reach 12.14 M/s
  behind 16-DW writes and 9.45 M/s behind 64-DW writes at 90 MHz on ae22d9c
  (the Cpl loop needs 21 and 34 headers). On an idle link host reads reach
  22.95 / 21.0 M/s with the 10 NP headers advertised (`host_read_rate` on
  0bcbd3f), short of the 24.0 M/s of 3DW reads at the link rate, which
  needs 11 and 12. The queue reserve caps the Cpl window, and the latency
  chapter's UR flood caps the host NP window at 10 (`doc/spec/link.rst`,
  `runs/link-credit-loop.md`).
- The link-order model checks two FC classes, not three (three ran past five
  minutes with over 12 million states); the three-class order is checked by
  the RTL test only, and the model does not combine link errors with the
  frame order. Non-late short frames wait behind a run of discards at a SoC
  link loss, at most 512 cycles with the wire idle (link review row L6).
- The queue-select model does not model the direct read behind a credit
  update of its port (Q7), the latest-limit table (Q9), the host credit return
  or the writer's take beside a full arrival register. `queue_select` took
  282 s of its 300 s limit in the release run, and one planted fault hit the
  limit under load (`runs/release-1.1.md`).
- The writer's take of a header with payload beside a full arrival register
  (53165b9) and the arbiter-to-queue credit return (75454a7) have had no
  design review of their own.
- SoC frames that the host TX arbiter had passed on whole before `drop_soc`
  reached it, and that the host framer then discards or nullifies, stay
  charged against the host's credit in the upstream queue; frames the arbiter
  drains or cuts short give their credit back (`runs/queue-credit-return.md`).
  The framer's discards are found by reading the RTL and have no test.
- A one-DW completion that finds the host formatter idle takes four core
  cycles there, because the arbiter loads its payload register a cycle after
  its header register; completions that queue behind one another take three,
  so the link rate is met (`runs/one-dw-completions.md`).
- The smallest host Cpl window the design supports is 5 headers and 20 data
  credits; a smaller first limit after reset only sets tracker `STATUS`
  bit 3, and SoC completions can then wait for good. Only the first limit
  after reset is checked (`runs/toptb-tracker-linkloss-window.md`).
- While the SoC link is down, a configuration completion or tracker UR waits
  at most 48 core cycles under the hold that keeps it out of the way of new
  URs. The window rests on 8 cycles from RX FIFO to local queue, which
  `vsw_tb_ur_delay` checks for the dispatch URs of `linkloss_accounting` at
  90 and 75 MHz; floods and the other tests do not read the check.
- A QRELEASE carries the entry's 3-bit generation, so a release written after
  the entry has been freed and taken eight more times can meet the same
  generation and free that newer request if it is quarantined too.
- Completions for the SoC dropped by the downstream queue's own flush reach
  no counter (counter 9 counts posted TLPs only); counter 18 counts the posted
  TLPs and completions dropped ahead of the queue.
- The latest-limit table clears for 1,024 cycles after a reset, in which only
  the link's 16-entry credit FIFO holds PORTFC updates (19 before Q9). Its NP
  data-credit part of the Q7 patch is not reached by the queue testbench,
  which sends no NP TLP with data.
- The `vsw_route_inbox` assertion on a header with payload taken before the
  previous one's words still fires a few times in `test_route` as an `$error`
  that does not fail the tests, because the bench's peer-to-peer sink takes a
  header while words are owed, which the queue writer never does. The sinks
  of the two-lane inputs hold their headers until the words are in.
- The NP lane of each source A input FIFO lets posted requests and
  completions pass an NP request whose pool is full, but a completion whose
  pool is full still holds the posted TLPs behind it in their shared lane
  (PCIe allows it). The idle read takes one more core cycle in the lane's
  offer register than before the lanes (`runs/latency-cycles-62600a7.md`).
- UR completions that the upstream engine returns to the SoC take a 16-cell
  pool of their own in the downstream queue; when it is full the next UR
  waits at the head of `down_queue_in_b` and the upstream engine stops behind
  it until the SoC drains completions.
- The link transmitter's pick can still race at a restart while a session is
  open, which the link never does today (a restart always follows training
  with the link down); the framer's `VSW_ASSERT` check would report it. The
  toggle-synchronizer check in the back-to-back link runs catches extra
  events only, since closely spaced events may merge.
- The SDRAM pad timing rests on assumed I/O cell figures (marked in the trace
  chapter's budget); nextpnr does not time the pads.
- SoC TLPs that wait in the upstream queue for host credit through a whole SoC
  link outage are sent to the host once it returns credit after the link is
  back, although they come from before the SoC's restart.
- Each route-map compile takes about 14,650 core cycles even for a small
  table, so enumerating a large tree through the router is simulated only for
  3 DPs. The upstream engine pauses up to five cycles per node the compiler
  writes, and after every map flip it takes no SoC header until the INTx wires
  are counted again. Rescan messages use queue port 0 and are neither traced
  nor counted.
- TLPs of one port from the two downstream sources are queued in the order
  their last words are written, so a short read from the host can pass a
  longer peer-to-peer write whose header came first. PCIe sets no order
  between different ingress links.
- The core domain cannot be reset alone from the pins, because a core PLL out
  of lock resets every domain as the board reset does.
- The PHY simulation models are not checked against "ECP5 and ECP5-5G
  High-Speed I/O Interface" (the stored copies hold its section 5.13 and the
  7:1 alignment module, not the DELAYF and IDDRX2F descriptions); `make
  phy-models` trains with all eight readings that matter
  (`runs/phy-model-alternatives.md`).
- The QUEUE register block (0x07000) answers every access with an error
  response, as an unmapped block does.
- The top-level SDRAM model is zero-delay, and its tRRD of 2 clocks is
  assumed because the specification gives no figure.
- The smoke test on the synthesized netlist simulates the netlist before
  nextpnr, only at grade 8, with our own DP16KD model; the model's 1-, 2- and
  4-bit widths (added for the latest-limit table) apply no INITVAL.
- The clock-crossing check recognizes gray codes by name and qualifies
  handshakes structurally.
- Two top-level test builds that share a folder can collide when pytest runs
  them without `--dist loadfile` (compiler crashes seen); `make test` uses it.
- Not done: the request-rate policing of the later change.
