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
configuration's PCI Express capability and commit refusals, and host credit
after a drain at link loss. Listed misses are kept as strict expected
failures (the committed latency bounds, see the known issues). `VSW_LONG=1 make test` adds
the long top-level configuration (128 DPs, grade-7 latency and frames, UR with
frames ahead on the wire, enumeration through the router, the other reset skew
patterns and each transmit copy reset alone) and the runs of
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
| `make pack GRADE=8` | nextpnr packing against the pin constraints |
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

Release 1.0 is commit 6c5c649 (its RTL, constraints and flow settings; later commits change documents, tests, run records, the release script and the boundary known list only). Its full-size results come from one
`make release` in a clean clone of that commit (`runs/release-1.0.md`), unless
a row names another commit. Every other figure names the commit and the run
record it comes from.

### Met

| Item | Figure | Record |
|---|---|---|
| Whole function at full size | 512 DPs and 64 UPs in the bridge table, 2,304-boundary route map, 512 x 3 queues per direction, 512 tracker entries | `doc/specification.rst` |
| Top-level testbench against the reference model | in CI: smoke (6 DPs), minimum frames, `resets_short`, both reset skew patterns, `trace_short`, registers, `counters_provoked`, the S1 case, `cpl_credit_shared`, `cpl_credit_last`, `inbox_flush` and `quiet_stream_bound`; CI dry run of e658f1f in a clean clone with an empty HOME: unit, model and script tests 362 passed with 2 listed misses, top-level 36 passed with 22 skipped (long runs outside CI), 23 min 47 s with five test workers while eight place-and-route runs shared the machine; the boundary check then failed on one finding not yet listed, which the next commit lists, after which the boundary, crossing, packing, constraint and planted-fault steps passed on the same clone | `runs/release-1.0.md`, `runs/toptb-counters-faults.md`, `runs/toptb-linkdown-credit.md` |
| Full-size configuration, 512 DPs | passes at 90 and 75 MHz: idle reads 429.0 to 441.4 ns and 467.1 to 480.8 ns, UR 380.1 to 395.2 ns and 420.5 to 435.0 ns (6c5c649); the 510.5 ns idle read of 625d2ad came from credit updates taking the read's issue slot in the downstream queue, fixed in f413318 | `runs/release-1.0.md`, `runs/toptb-full-idle-read.md` |
| Idle read pin to pin in the latency test, at most 500 ns | 389.5 to 400.5 ns at 90 MHz, 427.9 to 443.8 ns at 75 MHz over 24 reads each, 13 core cycles from parser to SoC TX FIFO, 16 core and 25 word cycles pin to pin (78f5d4e; 425.1 to 439.8 and 467.0 to 484.9 ns on c972ca6) | `runs/latency-cycles-78f5d4e.md` |
| UR pin to pin, at most 500 ns, in simulation | SoC link down: 361.9 to 371.9 ns at 90 MHz, 394.2 to 411.6 ns at 75 MHz, and 392.1 to 418.4 ns at 75 MHz with a local frame ahead (78f5d4e); on 805c243 395.3 to 405.0 and 427.8 to 438.9 ns, behind a flush UR at most 438.5 ns, behind a configuration completion 444.2 ns, over the configuration sweep 451.3 ns (F1, 805c243); 512-read flood at most 443.4 ns at 90 MHz and 482.1 ns at 75 MHz (6c5c649; 451.7 and 499.5 on 805c243); under a host stream with the SoC link down at most 487.3 / 461.4 ns at 90 / 75 MHz (2075036) | `runs/latency-cycles-78f5d4e.md`, `runs/latency-cycles-805c243.md`, `runs/release-1.0.md`, `runs/toptb-linkdown-credit.md` |
| Each domain's reset alone in mid-traffic, link loss and drift | `make toptb-resets` passes on 6c5c649: every domain reset alone with the reset table's outcome, clock and framing loss and 300 to 350 ppm drift on both links, and the UR case with 256 reads held, 16 behind the flush and a 512-read flood | `runs/release-1.0.md`, `runs/toptb-resets.md`, `runs/toptb-linkloss.md` |
| SoC link loss with reads in the downstream receiving FIFO | 120 reads to a port withholding NP credit, 16 in the receiving FIFO at the declaration: 112 URs counted and none of the reads at the SoC after the retrain (2075036; 16 reached it on f880471) | `runs/toptb-linkdown-credit.md` |
| Local frames under a host stream with the SoC link down | a posted write or read every 100 ns through the outage: last of 32 flush URs 12.1 / 9.6 us after the declaration, configuration completions within 1,087.6 / 1,314.3 ns at 90 / 75 MHz (2075036; f880471 held the flush URs for the whole stream) | `runs/toptb-linkdown-credit.md` |
| Host Cpl window shared with local completions | 24-header window withheld: 24 of 48 requests completed, none beyond the limit; window raised one header at a time: one completion per step, a reservation and a queue grant on the same last header in 12 of 24 steps, none beyond the limit (2075036) | `runs/toptb-linkdown-credit.md` |
| INTx wires recounted after a compile | `intx_path_down` passes: the host gets a Deassert when a port's path goes down (d359fda) | `runs/route-match-rate-intx.md` |
| 3.84 Gb/s per direction with 256-byte writes both ways, side channel at 120 MB/s | 400 writes each way at 3.626 Gb/s of TLP frames in and out at 90 and 75 MHz (inputs 100 % busy, the rest the other stream's DLLPs), side channel 120.00 MB/s with 119.07 MB/s of trace data (6c5c649) | `runs/release-1.0.md`, `runs/toptb-rates.md` |
| Minimum-size completions, SoC to host, at the link rate | 200 one-DW completions at 19.67 / 19.64 M/s out for 19.73 M/s in at 90 / 75 MHz, SoC lanes busy and no credit wait (53165b9, `min_completions` in `make rates`) | `runs/one-dw-completions.md` |
| Minimum frames through the whole path | 59.59 ns a frame out at the SoC pins for 59.38 ns in at the host pins at 90 MHz (48990c5), 62.39 for 62.04 ns at 75 MHz (c563d2e) | `runs/toptb-integration.md` |
| Completion dispatch at one header per two cycles | the upstream engine takes 56 DMA reads and 56 completions in 110 cycles once full, and 64 tracker matches are answered in 93 cycles (d359fda; a planted single outstanding match takes 378 and fails) | `runs/route-match-rate-intx.md` |
| Counters of rare events at the top level | malformed TLPs, credit stalls both ways, timeouts, stale completions, quarantine releases, link loss and flushes provoked and each counter read against the injected count, planted counter swap caught (517a3ce, f62e5f5) | `runs/toptb-counters-faults.md` |
| Trace at the top level | one packet in CI at 90 and 75 MHz; three packets with forced drops and an SDRAM-domain reset in `make trace-long`; requests that get UR recorded as they arrived on both taps (6465e43); `make trace-long` passes again on 6c5c649 | `runs/toptb-trace.md`, `runs/toptb-counters-faults.md`, `runs/release-1.0.md` |
| Trace capture at the 160 MB/s cap beside readout | 10,230 records at 160.00 MB/s with readout at 118.78 MB/s beside it, none dropped, every header checked, no SDRAM timing violation, at 90 and 75 MHz (6c5c649); the ring lasts 0.2095 s at the cap with readout stalled, derived from its 512 slots; 11 % over the cap the test fails on 804 drops (d56d039) | `runs/toptb-trace-cap.md`, `runs/release-1.0.md` |
| Smoke test on the synthesized netlist | passes on the grade-8 netlist turned into generic logic by yosys, idle reads 430.6 to 438.7 ns, 61 minutes with the build (6c5c649); one inverted LUT planted in the netlist fails it (2cd7e9e) | `runs/netlist-smoke.md`, `runs/release-1.0.md` |
| Four-state run after reset | no unknown pin or handshake from reset through link-up (175 us), planted unreset flop caught (6c5c649) | `runs/fourstate.md`, `runs/release-1.0.md` |
| PHY model readings | the link trains and reports its windows with every one of the eight readings of the DELAYF step edge, DIRECTION sense and ALIGNWD slip, 16 of 16 (6c5c649) | `runs/phy-model-alternatives.md`, `runs/release-1.0.md` |
| Line coverage under the top-level tests, aim 90 % | 95.1 % of 5,284 lines on 6c5c649, lowest the bridge configuration at 81.1 % (its PCI Express capability dwords and the topology commit's refusal path), every other unit folder at 94.6 % or more; unreached lines by unit in the run record. The bridge configuration reaches 97.3 % under `smoke` and the two bridge tests of 947be2b alone (the full suite not rerun) | `runs/release-1.0.md`, `runs/toptb-coverage.md`, `runs/toptb-tracker-linkloss-window.md` |
| Murphi models | link replay, queue select with the check flags (five TLPs) and its upstream build with class credits (four TLPs) pass, 15 planted faults caught when run again with the machine less loaded (in the release run one of them hit the 300 s limit at a load of about 30); the link's frame order (`link_order`, 44,483 states) passes and its three planted faults are caught, with all 18 caught on e2f474c | `runs/models-queue-precompute.md`, `runs/release-1.0.md`, `runs/link-order.md` |
| Design review of the queue's check flags | six findings (Q1 to Q6), each with its failing case and test, all fixed (Q1 and Q5 with the issue hold) | `doc/design_review.rst`, `runs/queue-precompute-review.md`, `runs/queue-loop-cut-ooc.md` |
| Unit testbenches and reference model | every unit's tests pass against the reference model or its own checker; 204 reference-model tests pass | `runs/*-tests.md`, `runs/refmodel-tests.md` |
| Route-map compile of a full table | 18,158 cycles against 18,750 (5de555c; 18,156 on 0a18f86 and 805c243) | `runs/route-ooc-120.md`, `runs/route-size-timing.md` |
| SDRAM efficiency with refresh | 93.7 % against 80 % | `runs/trace-sdram-efficiency.md` |
| Pin plan and hand-off | 100 port bits with ball, bank, VCCIO, standard and termination from iodb.json; clock and reset plan, floorplan, interface timing budgets and routed crossing bounds in `doc/handoff.rst` | `runs/handoff-tables-f880471.md` |
| Clock crossings | every crossing synchronized or on the allow list; in every routed run of 6c5c649 at both grades every crossing is within its routed bound | `runs/release-1.0.md`, `runs/pnr-f880471.md` |
| Unit boundary rule | 359 findings on 72 ports (2075036), none new in CI | `doc/spec/boundaries.rst`, `runs/toptb-linkdown-credit.md` |
| Planted faults in CI | 5 of 5 caught | `tests/mutants.csv` |

### Open

| Item | Figure | Record |
|---|---|---|
| Grade 8 timing closure | not met on 6c5c649: core 82.47, 82.64, 83.35 and 84.09 MHz on seeds 1 to 4 against 90, every other clock met with 20 MHz or more to spare, no hold violation, every crossing within its routed bound, every bitstream packed. 625d2ad reached 84.84 to 87.41 MHz and 60ef671 met 92.09 MHz on seed 1 only. The limit is the downstream queue's execute stage (known issues) | `runs/release-1.0.md` |
| Grade 7 timing closure | not met on 6c5c649: the core reaches 73.56, 73.66, 73.36 and 72.56 MHz on seeds 1 to 4 against 75, with every other clock and hold met except the SoC receive word clock of seed 4 at 119.46 MHz against 120 (parser and link receive chain, six LUT levels, cut to three on dabf5cb and not yet routed, `runs/soc-rx-ooc-dabf5cb.md`), every crossing within its routed bound, every bitstream packed. With the PHY training control shortened, seed 3 of 91d5afd met every clock and hold (core 76.83 MHz), and 6fd6f4f met every clock on seeds 1, 2 and 4 | `runs/release-1.0.md`, `runs/phy-train-timing.md` |
| Latency bounds derived for the worst case | on the figures of 78f5d4e every required case is within 500 ns at 90 and 75 MHz and at the routed clocks of 625d2ad, with a transmit order in which a waiting TLP goes ahead of FC updates and of an ACK below its wait limit: idle read 415.2 / 455.8 ns with the transmitter free and 431.9 / 472.5 ns behind a short frame, UR in the flood 437.6 / 472.0 ns (480.7 and 478.9 ns at 72.64 MHz routed). That order is not in this RTL (known issues) | `doc/spec/latency.rst`, `runs/latency-cycles-78f5d4e.md` |
| Units timed alone at 120 / 100 MHz | route unit 124.13 / 104.74 MHz (seed 1) and 124.13 / 109.76 (seed 2) on 5de555c, both aims met; downstream queue 110.1 to 113.0 / 94.1 to 96.6 MHz and upstream queue 115.6 / 97.9 MHz on b85c2b7 (seeds 1 and 2, block RAMs anchored, `EBR=1`) and 115.4 / 97.2 MHz with the drained-TLP credit return (75454a7, seed 1), 108.2 to 110.4 / 92.6 to 94.9 MHz for the release RTL in the same flow; in the release run's `make ooc` (6c5c649, seed 1) the route unit reaches 111.6 / 96.6 MHz, the downstream queue 109.1 / 97.5 and the upstream queue 98.3 MHz at speed 7, its speed-8 placement stopped by the time limit; the SoC link transmit clock reaches 155.3 and the parser 159.0 MHz at speed 7 against 160 | `runs/route-ooc-120.md`, `runs/queue-loop-cut-ooc.md`, `runs/release-1.0.md` |
| Size against the estimates | queue pair 11,020 LUT-sized cells against 10,000 and 59 EBR against 40 (b85c2b7, 13,045 on fccfb28), route unit 17,109 cells and 75 EBR against 14,000 and 56 (0a18f86), trace unit 5,916 LUT4 against 4,500 | `runs/queue-loop-cut-ooc.md`, `runs/route-size-timing.md` |
| Floorplanned placement | no placement with every unit inside its region has routed | `runs/pnr-anchors.md`, `runs/floorplan-c73f2ef-g8.md` |
| Request-rate policing | not started | |

## Known issues

Each item is open, with its reason. Figures name their run record.

Timing and size:
- Neither grade closes on the release commit. At grade 8 the core reaches
  82.47 to 84.09 MHz on four seeds, at grade 7 72.56 to 73.66 MHz, with the
  SoC receive word clock at 119.46 MHz on seed 4 (`runs/release-1.0.md`). On every
  seed the worst path starts at the execute stage's class register, picks
  the operation's check flags by class, decides the bypass and the queue's
  non-zero bit, and passes the multiplexers of the class P credit fields
  into the forwarding multiplexer of `rec_in`: twelve LUT levels, no carry
  chain, four fifths routing. The check flags took the carry chains out of
  the execute stage, but the class selection, the decision and the record
  multiplexers are still one cycle spread around the queue's block RAMs.
  Registering each flag already selected by class in the fetch stage and a
  small placement region for the stage are the next steps, not built. The
  grade-7 SoC receive miss is a routing spread on the parser's payload FIFO
  write pointer, behind the link receiver's framing flag.
- The queue's record loop is cut on b85c2b7 (issue hold, flags picked per
  class and source in the fetch stage, execute stage as its own module): the
  worst path into the execute stage's result is six LUT levels alone, against
  nine for the release RTL alone and twelve in the release's full-device runs.
  Alone the downstream queue reaches 110.1 to 113.0 / 94.1 to 96.6 MHz and
  the upstream queue 115.6 / 97.9 MHz against 120 / 100, limited by the hop
  from the record and node block RAMs to their carry chains in the fetch
  stage. No full-device run has been made with it
  (`runs/queue-loop-cut-ooc.md`).
- Out of context the route unit meets 120 / 100 MHz on 5de555c with seeds 1
  and 2 (124.13 / 104.74 and 124.13 / 109.76 MHz), but with about 3 % to
  spare at speed 8; on cba96ed, one commit before, seed 2 missed by 0.6 % and
  0.25 %. Seeds 3 and 4 and the whole design were not routed with these
  changes (`runs/route-ooc-120.md`).
- The link word clocks out of context meet 160 MHz at speed 7 on seed 2 but
  not on seed 1, where SoC transmit reaches 155.3 MHz (bd45b0a), from the
  replay ring's output register through the output word select
  (`runs/link-word-clocks-g7.md`). The receive training control now meets
  160.8 to 184.6 MHz at speed 7 on four seeds (621c646), with 0.8 MHz to
  spare on seed 4 (`runs/phy-train-timing.md`).
- Routing uses router1, which took 39 to 89 minutes per seed with eight runs
  and the long simulations sharing the machine, and longer in the release run
  (`runs/release-1.0.md`). router2 stalled at a few thousand overused wires on
  every placement of this design (`runs/pnr-anchors.md`).
- No floorplanned placement has routed. The default flow locks the block RAMs
  and reset synchronizers in their regions and leaves the logic free.
  `make pnr FLOORPLAN=1` moves every cell into its region after a free
  placement, but the settled placement is not refined and has 2.1 times the
  free wirelength (`runs/floorplan-c73f2ef-g8.md`).
- The latency bounds rest on the transmit order of c53b3eb (a waiting TLP
  frame ahead of FC updates and of an ACK below its wait limit, so that only
  a short frame already on the wire is ahead of it) and on the shorter fixed
  path of 78f5d4e; the two were first combined on the merge of both, whose
  latency test and full-size runs are recorded in the release record
  (`doc/spec/latency.rst`, `runs/latency-cycles-78f5d4e.md`).
- The read path took its one allowed core cycle (route to downstream queue).
  With the figures of 78f5d4e the grade-7 idle read behind a short frame has
  27.5 ns to spare, two core cycles, and 19.3 ns at the routed 72.64 MHz.
- Several units are over their estimates: the queue pair (13,045 LUT-sized
  cells against 10,000 and 59 EBR against 40 on fccfb28), the route unit
  (17,109 cells and 75 EBR against 14,000 and 56 on 0a18f86) and the trace
  unit (5,916 LUT4 against 4,500). The queues cannot give up EBR without a
  cut, so the 6 EBR for the request-rate policing must come from the regions
  beside them.
- `make ooc` gives each placement a time limit (`OOC_LIMIT`, 2,400 s). The
  static placer stopped making progress on the queues (block RAM overlap
  fixed at 26.7 to 27.6 %) on most runs since a2af91e. The queue lines now
  lock their block RAMs beside one tile (`EBR=1`, `flow/ooc_ebr.py`), and all
  96 such runs placed in one to three minutes; other units with block RAMs
  still place freely (`runs/queue-loop-cut-ooc.md`). A full `make ooc` was
  not run. Single runs of near-identical logic have moved by up to 15 %.
- Hold is what nextpnr-ecp5 reports; it prints a count of hold violations
  only when there are any.
- The boundary check lists 360 findings on 72 ports at 75454a7
  (`flow/boundary_known.txt`), most on the word-clock chain from the PHY to
  the parser inside one region and on the formatters' and route unit's input
  headers, which are decoded within the cycle because the read and UR paths
  have no cycle to spare. The host arbiter has 6 LUT levels behind the
  formatter's registered header ready (7 at 2075036), since the frame
  selection also weighs the reserved Cpl credit and the window after
  non-posted headers (`runs/toptb-linkdown-credit.md`).

Function and verification:
- A port whose queue has a backlog while minimum-size TLPs keep arriving for
  it takes one TLP per four core cycles (3.83 measured in
  `same_port_backlog_rate`, 3.00 before the issue hold), 5 % short of the
  link rate at 90 MHz and 22 % at 75 MHz. The issue hold keeps the port's
  arrival and charge two cycles apart so that no record goes back from the
  execute stage into the fetch stage. TLPs for two or more ports interleave at
  the full rate (`runs/queue-loop-cut-ooc.md`).
- The issue hold and the late arrival (queue select chapter) change the
  record pipeline's architecture and have not had a design review of their
  own, and the queue-select model checks them (`runs/models-issue-hold.md`).
- A one-DW completion that finds the host formatter idle takes four core
  cycles there, because the arbiter loads its payload register a cycle after
  its header register. Completions that queue behind one another take three,
  so the link rate is met (`runs/one-dw-completions.md`).
- A single queue issues every third core cycle, which covers the shortest
  TLPs at grade 7 with about 4 % to spare (`doc/spec/budgets.rst`). The
  queue-select model runs five TLPs downstream and four upstream, not six:
  six downstream ran past five minutes with 0.8 million states still queued,
  and five upstream took 329 s (`runs/models-queue-precompute.md`). The model
  issues a credit update ahead of an arrival, where the RTL issues a direct
  header-only arrival first.
- Local completions spend host Cpl credit that the host arbiter reserves
  ahead (four headers and four data credits), and the reservation cannot be
  handed back, so the smallest host Cpl window the design supports is 5
  headers and 20 data credits. A smaller first limit after reset only sets
  tracker `STATUS` bit 3, and SoC completions can then wait for good
  (`cpl_window_below`, `runs/toptb-tracker-linkloss-window.md`).
- While the SoC link is down, a configuration completion or tracker UR waits
  at most 48 core cycles under the hold that keeps it out of the way of new
  URs. A flood whose non-posted headers come closer than 10 cycles apart still
  holds these frames back until it pauses. The window rests on the 8 cycles
  from RX FIFO to local queue, which a testbench check (`vsw_tb_ur_delay`)
  holds every dispatch UR of `linkloss_accounting` to at 90 and 75 MHz, 12
  URs per clock; floods and the other tests do not read the check
  (`runs/toptb-tracker-linkloss-window.md`).
- SoC frames that the host TX arbiter had passed on whole before `drop_soc`
  reached it, and that the host framer then discards from the host TX FIFO or
  nullifies on the wire, stay charged against the host's credit in the
  upstream queue, so each SoC link loss under upstream traffic can shrink the
  queue's view of the host window by up to the frames in flight. Frames the
  arbiter drains or cuts short give their credit back, and
  `upstream_credit_after_drain` passes (32 of 32 SoC writes after the link
  came back, `runs/queue-credit-return.md`). The framer's discards are found
  by reading the RTL and have no test.
- Completions for the SoC dropped by the downstream queue's own flush reach
  no counter (counter 9 counts posted TLPs only). Counter 18 counts the
  posted TLPs and completions dropped ahead of the queue.
- SoC TLPs that wait in the upstream queue for host credit through a whole SoC
  link outage are sent to the host once it returns credit after the link is
  back, although they come from before the SoC's restart
  (`runs/toptb-counters-faults.md`).
- A QRELEASE carries the entry's 3-bit generation, so a release written
  after the entry has been freed and taken eight more times can meet the same
  generation, and it then frees that newer request if it is quarantined too.
  The counters test runs at 90 MHz with one hierarchy only.
- Each route-map compile takes about 14,650 core cycles even for a small
  table, so enumerating a large tree through the router takes about 0.6 s and
  is simulated only for 3 DPs. The upstream engine pauses up to five cycles
  per node the compiler writes, and after every map flip it takes no SoC
  header until the INTx wires are counted again (about a dozen cycles, about
  530 while a wire is asserted). Rescan messages use queue port 0 and are
  neither traced nor counted.
- The floorplan review's F2 case reaches full-rate pressure only in the queue
  unit test. At the top level the host sends reads every 83 to 88 ns instead
  of 41.7 ns, because it waits for the router's 8 NP header credits
  (`runs/toptb-f2.md`).
- TLPs of one port from the two downstream sources are queued in the order
  their last words are written, so a short read from the host can pass a
  longer peer-to-peer write whose header came first. PCIe sets no order
  between different ingress links.
- The core domain cannot be reset alone from the pins, because a core PLL out
  of lock resets every domain as the board reset does. The route unit has one
  reset port, so its compiler takes the Centre region's core reset.
- The PHY simulation models are not checked against "ECP5 and ECP5-5G
  High-Speed I/O Interface": the stored copies hold its section 5.13 and the
  7:1 alignment module, not the DELAYF and IDDRX2F descriptions. The three
  readings that matter to training can each be turned around by a define, and
  `make phy-models` trains with all eight combinations. With DIRECTION read
  the other way the receiver needs a second sweep at power-up, which relies on
  far-end rule 1 holding the pattern while ours runs. ODDRX2F, ECLKSYNCB,
  CLKDIVF and the DELAYF CFLAG output keep their unchecked behaviour
  (`runs/phy-model-alternatives.md`).
- The QUEUE register block (0x07000) answers every access with an error
  response, as an unmapped block does (`runs/toptb-regs.md`).
- The top-level SDRAM model is zero-delay, and its tRRD of 2 clocks is
  assumed because the specification gives no figure.
- A planted fault in the parser's frame-lost term is caught only by the
  parser unit test `late_strobe_refuses_lost_frame`, which strobes later than
  our link layer ever does. It has no row in `tests/mutants.csv`, because no
  operator of the fixed list removes a term (`runs/toptb-counters-faults.md`).
- Capture at the 160 MB/s cap passes at the top level over five packets, but
  the 0.2 s depth of the ring is derived from its size and the measured
  rates, not simulated. In the run 11 % over the cap every drop fell on the
  host-to-SoC tap, which was not looked into (`runs/toptb-trace-cap.md`).
- The smoke test on the synthesized netlist simulates the netlist before
  nextpnr, so neither routed timing nor the placed I/O cells are in it, only
  the grade-8 netlist runs, and its block RAMs run on our own DP16KD model
  written from yosys's RAM mapping rules (`runs/netlist-smoke.md`).
- The clock-crossing check recognizes gray codes by name and qualifies
  handshakes structurally.
- CI takes longer than its twenty-minute aim: the dry run of e658f1f spent
  23 min 47 s up to the boundary step with five test workers while eight
  place-and-route runs shared the machine (21 min 15 s on 625d2ad). The new
  top-level files (counters, the three link-down and credit cases, the
  Centre-late reset skew) add about 5 to 8 minutes each on their own workers,
  and no run on an idle machine was made.
- Not done: the request-rate policing of the later change.
