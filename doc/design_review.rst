Design review
=============

The plan was reviewed before design work against the requirements alone, and
its faults were fixed in the plan. Each row gives the failing case that was
shown, its severity, the fix in the design and the test or run that covers it.
A row stays open until its test or run has landed and passed. Rows S1 to S5
come from a second reading of the plan, in which nothing was run, and each was
checked against the design as built.

Serious and moderate findings
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - A read finds its NP queue empty and bypasses while a posted write to the same port waits for SoC credit, so it reads stale data. The same holds upstream for a completion passing a DMA write.
     - serious
     - A TLP bypasses only where it could have been selected at once. For NP and Cpl no posted TLP of the same port may be waiting.
     - ``queue_select`` Murphi model (planted bypass fault caught); queue unit tests ``cex_bypass`` and ``same_port_write_then_read``; top-level ``ordering_r1_down`` and ``ordering_r1_up``
     - passed, also at top level on 4c4a84f (``runs/toptb-integration.md``)
   * - R2
     - A peer-to-peer write from port 3 into port 7's window reaches only the host, and a peer-to-peer read has no tracker entry.
     - serious
     - The upstream engine feeds the downstream queue's peer port, and every NP to the SoC takes a tracker entry.
     - reference-model ``test_peer_write_read_and_completion_return``; route ``random_hierarchy_with_rewrites`` (peer traffic against the model) and ``peer_reads_under_partner_rules``; top-level ``peer_to_peer``
     - passed, also at top level on 4c4a84f, after the fix of the peer-read deadlock on the tracker entry (``runs/toptb-integration.md``)
   * - R3
     - Bridges at 3:00.0 and 3:01.0 below one DP cannot be enumerated without ARI.
     - serious
     - Tree of virtual switches, each DP link holds device 0 only, bus-map entries have a kind.
     - ``tests/refmodel/test_enumerate.py`` (random trees up to 512 DPs, probes of devices 1 to 31 on every link bus); route ``full_size_hierarchy``; top-level ``enumerate_through_router`` and the long smoke configuration (128 DPs, 3,498-read scan)
     - passed
   * - R4
     - The trace header's dropped count cannot match the index gap after a burst of drops or an SDRAM reset.
     - serious
     - Records carry their index, the packetizer derives the count from the records it packs, index counters live outside the SDRAM domain.
     - trace ``sdram_reset_during_capture``, ``rate_cap_overflow``, ``test_trace_ring_full``, ``capture_readout``; top-level ``resets_all`` (SDRAM PLL out of lock during capture, the next packet's dropped count equals ``DROPPED``), ``trace_tests.trace_short`` (13 drops over the cap in one packet, every record matched to the model's TLPs) and ``trace_tests.trace_long`` (three packets of 7,635 indices, 709 staging-full drops, 1,110 records lost in an SDRAM-domain reset during readout, each header's count equal to the host's gap)
     - passed, also at top level on dd2a303 (``runs/toptb-resets.md``) and on d6742ca and 9e2f58c (``runs/toptb-trace.md``)
   * - R5
     - A late completion matches a reused tracker entry.
     - serious
     - 3-bit generation, and quarantine of timed-out entries (S2).
     - tracker ``timeout_reuse_late_completion``, ``link_loss_with_completions_in_flight``; link ``host_outage``
     - passed
   * - R6
     - UR within 500 ns is impossible behind the flush and upstream traffic.
     - serious
     - Local completions take priority at host TX frame boundaries, the flush uses idle slots, the SoC frame in flight is nullified.
     - tracker ``ur_latency_flush_256`` and ``ur_latency_read_flood`` (worst 478.7 ns at grade 7, of which the receive front end comes from the budget, not from simulation); route ``soc_link_down``; top-level ``latency`` (UR 431 to 440 ns pin to pin at 75 MHz, also behind a 256-byte write); top-level ``ur_link_down`` (256 reads held at the loss, 16 behind the flush, 512-read flood, worst 456.1 ns pin to pin at 90 MHz and 482.9 ns at 75 MHz) and ``resets_short``
     - passed, also pin to pin behind the flush and under the flood at both clocks (``runs/toptb-linkloss.md``)
   * - R7
     - An RX reset in mid-frame leaves a fragment or stale data in the core's FIFO, and a TX reset loses the replay buffer.
     - serious
     - RX FIFOs reset only with the core and publish at frame end, replay state kept through a TX reset.
     - parser ``receive_reset_mid_frame``, ``core_reset_mid_traffic``; link ``host_resets``, ``soc_resets``; tracker and register ``reset_mid_traffic_and_first_cycle``; top-level ``resets_all`` (both receive and both transmit domains alone in mid-traffic, transmit through PLL loss of lock) and ``resets_short``
     - passed, also at top level on dd2a303 (``runs/toptb-resets.md``)
   * - R8
     - The 500 ns read bound holds only with the SoC transmitter idle.
     - serious
     - Bound stated pin to pin with the SoC transmitter free, loaded figure derived and measured.
     - top-level ``latency`` at both core clocks
     - passed on 4c4a84f and again on the RTL of 287f98f after the boundary work: idle read 430.4 to 439.5 ns at 90 MHz and 467.0 to 476.0 ns at 75 MHz; behind a 64-byte write 768.0 to 777.0 ns and behind a 256-byte write 1,485.8 to 1,503.2 ns at 75 MHz (``runs/latency-cycles-287f98f.md``)
   * - R9
     - INTx forwarded raw lands on the wrong wire, and one port's Deassert clears another's.
     - moderate
     - Per-DP virtual wires, swizzled per level and collapsed at the top UP.
     - reference-model ``test_intx_swizzle_and_collapse``; route ``intx_virtual_wires``
     - passed
   * - R10
     - A firmware commit undoes a host Command write.
     - moderate
     - Field-masked commit, later write in arrival order wins.
     - bridge ``commit_races_host_write``; reference-model ``test_masked_commit_keeps_host_command``
     - passed
   * - R11
     - The SoC frame was 4 bytes longer than the host frame.
     - moderate
     - 4-byte frame header on both links, length from the TLP header.
     - link ``test_minimum_size_stream_at_full_rate`` (199 frames per 1,000 word cycles against 200 on the wire); formatter ``full_rate_minimum_frames``; top-level ``min_frames`` (120 one-DW writes, 59.38 ns a frame in at the host pins and 59.59 ns a frame out at the SoC pins at 90 MHz, 48990c5)
     - passed
   * - R12
     - The route-map compile does not fit 200 us or its EBR budget.
     - moderate
     - 250 us at 75 MHz for a full table, 24 EBR for the unit.
     - route ``test_compile`` full-table tree and chain (576 functions, 2,304 boundaries, 18,077 cycles for the random tree and 17,609 for the chain against 18,750 at 059cf49)
     - passed
   * - R13
     - One 36-bit EBR per parser cannot feed the 64-bit core.
     - moderate
     - 72-bit FIFOs into the core and into each transmitter.
     - parser ``back_to_back_max_writes`` (peak backlog 31 words at grade 7 clocks); top-level ``rate_tests.max_writes`` (400 256-byte writes each way at once, every output within 221 ns of its input span at 90 and 75 MHz, 97d25ad)
     - passed, also at top level (``runs/toptb-rates.md``)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - S1
     - Host reads fill port 7's downstream NP pool, port 7 withholds NP credit, and a peer-to-peer read from port 3 to port 7 stalls the upstream engine with port 7's completions behind it, so the SoC link hangs.
     - serious
     - A per-class peer-to-peer reserve in the downstream buffer covers every SoC-link credit the router advertises. Credit for a peer-to-peer TLP returns only when it leaves the reserve.
     - queue ``peer_to_peer_credit_return`` (reserve and credit return); top-level ``s1_peer_read_hang`` (112 host reads held for a port that withholds NP credit, a peer-to-peer read into that port behind them, and SoC completions and DMA writes from a third port still reaching the host)
     - fixed, passed, also at top level on e0fb728 (``runs/toptb-review.md``)
   * - S2
     - A timed-out entry is reused eight times, the 3-bit generation wraps, and the first request's late completion matches the new one.
     - serious
     - Timed-out and flushed entries stay quarantined until their late completion arrives or the SoC link restarts clean. Firmware can release them.
     - tracker ``timeout_reuse_late_completion`` (generation wrap case), ``firmware_release``
     - fixed, passed
   * - S3
     - A completion already freed its tracker entry and is queued upstream when the SoC link is declared down, so it is dropped and the host gets neither data nor UR.
     - serious
     - Entries are freed only when the last completion has been sent completely on host TX, and a dropped last completion gets a UR.
     - tracker ``link_loss_with_completions_in_flight``
     - fixed, passed
   * - S4
     - An asynchronous domain reset lands while the expected sequence number steps from 7 to 8 and leaves it half-written.
     - serious
     - Writes to retained state are stopped synchronously (rx_freeze, tx_freeze and tx_frozen) before the domain reset is asserted.
     - link ``host_resets``, ``soc_resets`` (freeze answer time checked); PHY two-end bench (freeze before reset); top-level ``resets_all`` (transmit PLL loss in mid-traffic, resumed with nothing lost)
     - fixed, passed
   * - S5
     - A read behind a 256-byte write waits about 450 ns for the write's payload, first in a shared FIFO and then in the dispatch, so its UR misses 500 ns.
     - serious
     - Separate header and payload FIFOs, both published after the CRC check, and a header-only UR may leave the dispatch during an earlier payload move.
     - parser ``header_passes_long_write``; route ``ur_passes_payload_move`` (UR 9 cycles after the header, 40 with the old dispatch)
     - fixed, passed
   * - S6
     - The downstream NP pool is full behind a port that withholds NP credit, and the next NP header waits at the head of the queue's input FIFO, so host writes and completions for every port wait behind it (upstream the same with SoC reads behind withheld host NP credit). A function that grants NP credit only after its own read of host memory completes deadlocks its port.
     - serious
     - The queue input FIFOs of source A (``vsw_route_lanes``) hold NP requests in a lane of their own, which is offered only when the NP head is older than every waiting P and Cpl and its pool has a cell. Upstream the SoC-link NP credit of a request handed to the queue returns when the queue takes it, so the 8-entry NP lane can always take what the link's 8 NP credits let in. Downstream a request that finds the 16-entry lane full is parked in the route engine (row P9), and its host credit returns as it enters the lane.
     - top-level ``np_full_down``, ``np_full_up`` and ``np_credit_after_read`` (on ae22d9c none of the 9 or 12 TLPs reached the far pins, and the port deadlocked); top-level ``cfg_write_data_credit`` (a configuration write keeps its data DW in the header, and the first version of the lanes returned no data credit for it, so the ninth write to a SoC function never left the host); route ``test_lanes`` (``posted_and_completions_pass_full_np_pool``, ``read_waits_for_older_write``, ``np_with_data_returns_data_credit``, ``random_classes_and_pool``)
     - fixed; a completion whose pool is full still holds the posted TLPs behind it (allowed by PCIe); an NP request waiting for a tracker entry is row P9

Floorplan revision
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - F2
     - The downstream queue drops ready while a 256-byte peer-to-peer write holds its write port. Behind a relayed ready, the read emitted in the next cycle finds the only skid entry full and is lost.
     - serious
     - A receiving buffer of 1 + 2\ *r* entries for *r* relays each way in front of the main input, and a peer-to-peer FIFO in front of the write port, which the two sources then share word by word.
     - queue ``f2_reads_behind_peer_write`` with one and two relays (every TLP leaves, longest wait of a read header 5 cycles); the one-entry build loses 42 of 64 reads and is checked to fail. Top-level ``f2_reads_behind_peer_write`` on 4b82668: 144 reads at 90 MHz (CI) and 512 at 75 MHz (long configuration), with 6 and 16 peer-to-peer writes, every TLP accounted for and every write seen at the queue input while reads arrived, longest wait of a read header 2 cycles. It fails on two planted faults (write-port owner ignored, peer FIFO smaller than its credits) and on a read kept from the checkers (``runs/toptb-f2.md``). The host link's 8 NP credits let the host send a read only every 83 ns, half the link rate, so the top-level reads do not reach full rate.
     - passed at unit and top level; reads at full host-link rate not reached at top level
   * - F1
     - With the SoC link down a new UR finds a flush UR or a bridge configuration completion already on the host TX wire. One added forward cycle and the configuration completion put it at about 512 to 521 ns at grade 7.
     - serious
     - The UR path keeps its cycle count. Link-down URs enter the host TX formatter directly, and no local frame starts while a request is between the host RX FIFO and the local queue. That hold lasts at most 48 cycles for any frame; after it, a local frame still does not start 3 to 9 cycles after a non-posted header, where it would meet that request's UR on the wire.
     - top-level ``ur_frames_ahead`` at 75 MHz (long configuration): at most 438.5 ns with a flush UR ahead and 444.2 ns with a configuration completion ahead on 1c6944c; with the hold removed and one cycle added it fails at 521.6 ns (``runs/west-boundaries.md``); on 805c243 at most 438.5, 444.2 and 451.3 ns over the flush, configuration-completion and sweep cases (``runs/latency-cycles-805c243.md``), the same on 6f890b6; ``quiet_stream_bound`` (a host stream through the outage) at most 487.3 ns at 90 MHz and 461.4 ns at 75 MHz on 2075036, and 504.1 ns at 75 MHz with the bounded hold but without the window (``runs/toptb-linkdown-credit.md``)
     - passed
   * - F4
     - The two transmit word clock copies are 123 columns apart, and one reset released at both edges needs 7 to 9 ns of routing against 8.33 ns.
     - moderate
     - One reset per transmit copy from its own PLL lock, reset nets never relayed, a core reset synchronizer per region, boundaries that tolerate a one-cycle skew in release.
     - top-level ``reset_skew_late_sides`` (CI), ``reset_skew_late_centre``, ``reset_skew_late_north`` and ``transmit_copy_resets`` (long configuration), with region synchronizers released a cycle apart both ways and each transmit copy reset alone (``runs/link-resets-boundary.md``); the skew tests have not been seen to fail on a planted fault
     - passed
   * - F3
     - The main path needs 159 of the 208 EBR and the three lower EBR rows hold 156, so regions cut as thirds of the die leave the other units fewer EBR than they use and they scatter into the main regions.
     - moderate
     - Regions sized from the measured cells and EBR (at most about 80 % of LUTs, EBR as close to 85 % as the totals allow), the compiler with the bridge and the trace with the register bus kept in regions too, 3 EBR kept free beside each queue for the later policing.
     - ``scripts/region_report.py`` on every ``FLOORPLAN=1`` placement (fails on a cell outside its region, seen failing on planted cases) and the placement picture by unit; regions at 77 to 79 % of their LUTs for the merged netlist (``runs/floorplan-c73f2ef-g8.md``, ``doc/spec/flow.rst``). In the default flow every block RAM is locked inside its region and the report (``--anchored``) gives each region's use and the share of each unit's logic placed inside it, for every ``make pnr`` run (``runs/pnr-anchors.md``, ``runs/pnr-c76f74f.md``, ``runs/pnr-60ef671.md``)
     - passed for block RAM on every run, EBR kept free beside both queues; the logic is placed freely, because no placement with every cell in its region has routed (``runs/floorplan-c73f2ef-g8.md``)
   * - F5
     - The compile was listed as a path without a bound, but a full table must compile in 18,750 core cycles and its sort loop cannot take a relay without halving its rate.
     - moderate
     - The compiler and its sort buffers stay in one region, and only the writes into the map take relays.
     - route compile tests ``full_table_tree`` and ``full_table_chain`` on the changed tree: 18,077 and 17,609 cycles on f0fc521 (``runs/route-boundary.md``), 18,156 and 17,688 cycles on 0a18f86 after the search tree went to 14 root keys (``runs/route-size-timing.md``), and the same 18,156 and 17,688 cycles on 805c243, where the walkers' bank-busy flags reach the compiler through a register (``runs/pnr-60ef671.md``)
     - passed

Check flags and registered class credit
---------------------------------------

The record pipeline's credit, window and last-entry checks moved into the
fetch stage as registered flags, and the upstream select reads a class credit
flag registered a cycle earlier. This change was reviewed against the queue
select and queues chapters and the RTL of 0b6c0a9, with the cases run as queue
unit tests (``runs/queue-precompute-review.md``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - Q1
     - Two ports have 24 reads loaded and are charged every second cycle while a credit update is offered in every cycle for 30 cycles. Credit updates issue ahead of arrivals and fill every slot that the charges leave, so a read to a third port is taken into the arrival register at once but its arrival executes 37 cycles later, and neither source takes a header meanwhile. The chapter promised one TLP per two cycles at the least.
     - moderate
     - A late arrival goes first: once the arrival register has waited four cycles, no grant is made and no credit update issues until it has issued, so it issues within five cycles (queue select chapter, Issue hold).
     - queue ``review_credit_stream_arrivals``: 4 cycles in the arrival register, and 33 with the late arrival planted out (``runs/queue-loop-cut-ooc.md``)
     - fixed
   * - Q2
     - Five forwarding cases of the flags were reached by no test. A fault planted in each (the own data credit of a write behind the charge of its queue's last entry without the charged size, the limit behind a charge without the charged size, the tag behind an NP charge taken from the old head, the window behind a posted charge without the step of ``pdeq``, and the own credit of a read behind a bypass of its class taken as appended) passes all 20 downstream tests of 0b6c0a9.
     - moderate
     - Five directed sweeps that meet each pair in the fetch and execute stages at a credit or tag limit.
     - queue ``review_charge_data``, ``review_charge_limit``, ``review_tag_behind``, ``review_window_behind``, ``review_bypass_then_arrival``: each planted fault stops its test with ``$fatal`` from the ``VSW_ASSERT`` recompute
     - passed
   * - Q3
     - The chapter's list of differences from the model said that the RTL computes the flags in the execute stage and checks the class credit in the select cycle. A new class limit landing at the end of cycle *c* would then allow a grant in *c* + 1, while the RTL's flag, registered in *c* from the old limit, allows it in *c* + 2. The README's known issues said the same.
     - minor
     - Chapter and README text rewritten from the RTL.
     - read against the fetch stage and the ``class_next`` block of the RTL
     - fixed
   * - Q4
     - The chapter said that ``VSW_ASSERT`` recomputes every flag the execute stage uses. The upstream bypass's class credit flag is not recomputed. With its grant term and the grant term of the bypass room removed in a copy, ``cex_bypass_grant`` fails at shift 4 only through the testbench's credit check (W1 overdrew class P credit, limit 2/2, consumed 2/3).
     - minor
     - The chapter names the recomputed flags and those that only the testbench checks.
     - ``cex_bypass_grant`` on the copy
     - fixed
   * - Q5
     - The grant term of the upstream bypass's class credit flag can never act. The flag is used only for an arrival in the fetch stage, and a grant issues as a charge ahead of any arrival, so no grant is in the fetch stage then. With the term removed in a copy, ``cex_bypass_grant`` and ``review_class_credit_edges`` pass.
     - minor
     - Term removed. Under the issue hold a grant is still made only when it issues, so a grant in the fetch stage is the fetch stage's one operation and never beside the arrival that the flag is for.
     - ``cex_bypass_grant`` and ``review_class_credit_edges`` pass without it
     - fixed
   * - Q6
     - The README said that a local completion and a Cpl grant race only in one cycle. With the last Cpl header, a grant in cycle 19 and a local reservation on ``ext_cpl_valid`` in cycle 20, 21 or 22 both count on that header, because the grant's charge reaches ``cpl_hdr_left`` two cycles after the grant and the arbiter registers it. The tracker chapter's rule (the reservation waits unbacked) covers every such case.
     - minor
     - README line reworded.
     - queue ``review_local_completion_edge`` (a grant in or before the cycle of ``ext_cpl_valid`` may share the header, a later grant must leave it to the reservation)
     - fixed
   * - Q7
     - A header-only read of port 5 is taken in cycle *t* while a PORTFC update of port 5, issued in *t*-1, is in the fetch stage. The issue hold stops the read, its second header word sends it through the arrival register, and it bypasses in *t*\ +4, so its header reaches ``out_*`` two cycles late. With a second update of port 5 next in the credit FIFO it is four cycles late. At 75 MHz that is about 497 ns and 524 ns for the idle read against 500 ns.
     - major
     - An arrival may issue right behind a credit update of its port. Its own-credit flag is worked out from the update's limit (still in ``x_fc_*``) less the consumed count, with the operands chosen ahead of one carry chain, and its execute input takes the limits and ready bits from the update's result, so the update's push is not written over. Grants and credit updates are still held.
     - queue ``bypass_latency_under_credit_run`` (phases with one and two updates of the read's own port, two cycles in each at d646c83, against 4 and 5 with the RTL of 355db79), hold ``arrival_behind_credit_push`` (fails with the ready bit left out), ``review_same_port_pairs`` (1,195 such pairs under the flag recompute at d646c83)
     - fixed
   * - Q8
     - The queues chapter said only that no record operation issues in the cycle before a clearing. An operation issued at *k*-3 writes its record at *k*, one issued at *k*-2 pushes at *k* and writes at *k*\ +1, so with a clearing from *k* a cleared record could be overwritten.
     - major (chapter)
     - The RTL already waits: the clearing starts one cycle after ``flush_start``, which needs the fetch and execute stages empty, so the last operation was issued four cycles before the clearing at the latest, and its record write lands two cycles before the first cleared record, whose write enters at the same delayed write register. The chapter now gives this rule.
     - queue ``flush_behind_last_operation`` (last issue four cycles ahead in all 20 rounds on ports 0 and 1 at aba174a; with the fetch stage left out of the idle test it is three cycles and a posted drop goes uncounted)
     - chapter corrected
   * - Q9
     - PORTFC frames can arrive every two words at 120 MHz (60 M/s). The queue takes one update per two core cycles (37.5 M/s at 75 MHz) and none during the 1,024-cycle clearing. ``fc_ready`` back-pressures only the link's 16-entry credit FIFO, which drops an update when full and counts it (``ev_fc_dropped``). A run of 64 back to back updates at 75 MHz fills 16 + 3 entries and drops about 5, and any run beyond 19 entries during a clearing is dropped in part.
     - major
     - PORTFC is an unsequenced frame, so it cannot be held at the link. The downstream queue's credit input is now a latest-limit table (``vsw_queue_fc_table``) that takes one update in every cycle, keeps the newest limit of each port and class until it is sent and sends one per cycle, so the link's FIFO drains faster than the link can fill it. It clears for 1,024 cycles after a reset, in which the link's FIFO holds 16 updates, as the credit FIFO held 19 before.
     - queue ``portfc_run_back_to_back`` (64 updates at four per five cycles: 0 dropped, 8 with the RTL of 5d5c9e9), ``portfc_latest_limit`` (bursts of 300 on six ports, one during a flush), ``test_queue_fc_table`` against a model (five planted faults caught)
     - fixed

   * - Q10
     - The issue hold keeps two record operations of one port at least two cycles apart, so a port whose queue has a backlog while minimum-size TLPs keep arriving for it takes one TLP per four core cycles (arrival and charge each hold the other). A 3DW read or UR frame takes 3.125 core cycles at 75 MHz and 3.75 at 90 MHz, so such a port runs 22 % short of the link rate at grade 7 and 6 % at grade 8, and a 4DW read or one-DW completion (3.75 cycles at 75 MHz) 6 % short at grade 7. A queue that is not empty appends every arrival, so the port stays at that rate while its stream lasts; two or more ports interleave at the full rate.
     - major
     - None in this change. A merged charge-and-append operation for a grant whose port has an arrival waiting, or per-field write enables with the count split into enqueue and dequeue counts, would bring it back to one TLP per three cycles. Listed in the known issues.
     - queue ``same_port_backlog_rate`` (3.83 cycles per TLP measured), ``budget_backlog_port_link_rate`` (strict expected failure)
     - open
   * - Q11
     - One-DW writes from the host, 6-word frames every 50.0 ns at the pins, alternately to two SoC ports at 75 MHz (3.75 core cycles a frame). The readout took four cycles for a stored TLP with payload (first header word, second header word, payload word, return to idle), and source A took one per 4.1 cycles, because the readout's pace put a grant in the first cycle of each arrival, and the next one-DW TLP cannot end before the arrival register has issued. Frames left the SoC pins every 53.9 ns and the backlog grew until host credit stopped the host. One-DW completions to SoC reads met the same.
     - major
     - The readout reads the first payload word between the two header words, chosen from ``x_payload`` of the charge, so a one-DW TLP takes three cycles and its word is offered with its header. The arrival register goes ahead of grants and credit updates in its first cycle as well as from its fifth. One port stays at the issue hold's rate (Q10).
     - top-level ``test_one_dw_rate`` at 75 MHz (54.4 ns a frame on ae22d9c, ``make rates`` runs every case at both clocks); queue ``one_dw_two_port_rate`` (3.00 cycles per TLP in and out, 4.42 and 5.00 before), ``one_dw_link_rate`` (every TLP taken within a cycle of its 3.75-cycle slot, up to 70 behind before), ``one_dw_one_port_rate`` (4.13, 5.13 before), each downstream and upstream; top-level one-DW writes to two ports 50.29 ns out for 50.0 in at 75 MHz (``runs/queue-one-dw-rate.md``)
     - fixed for two ports, one port open under Q10

Link frame order
----------------

The frame order that puts TLPs ahead of short frames below their limits
(c53b3eb) was reviewed against the link layer chapter and the RTL of 9ae90d6.
The figures below were computed again from the chapter and measured in the
link unit testbenches (``runs/link-credit-loop.md``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - L1
     - One-DW completions while the opposite wire carries writes back to back. A returned Cpl header loses to waiting TLPs until its update has waited 64 cycles (533 ns) and then waits for the frame on the wire, so the loop is about 463 + 533 + 175 ns behind 64-byte writes, against 600 ns for 12 completions. In the back-to-back testbench the completions ran at 9.17 M/s behind 16-DW writes and 7.34 M/s behind 64-DW writes.
     - major
     - An update is late at once when the far end can see no more than half of the advertised window (limit last sent less what our receiver took since), at most once in 32 cycles. The chapter derives each loop's rate under load and the headers it needs. Behind long TLPs no loop reaches the link rate with the advertised headers (Cpl needs 21 behind 64-byte writes and 34 behind 256-byte writes, host NP 38), and the parser FIFOs and the queue reserve bound what can be advertised, so that is listed as a limit.
     - link ``credit_loop`` at three loads: 12.43 and 9.39 M/s, floors 11.60 and 8.90; frame-order ``urgent`` (mean wait 40 cycles against 82 with the rule planted out)
     - fixed, rate limit under load stays
   * - L2
     - All three classes due under full load. The credit unit took the lowest class that was due, so P, returning in every cycle, took every update, and in the frame-order testbench Cpl got one update in 300 writes and waited 21,074 cycles.
     - major
     - The oldest due class goes first, late classes first. The *k*-th class goes within 64 + 146\ *k* cycles of becoming due (210, 356, 502).
     - frame-order ``classes`` (54 to 55 updates a class, longest wait 424 cycles); ``link_order_fc`` model configuration with two classes, which fails with the youngest class first
     - fixed
   * - L3
     - A refused frame is NAKed once, the replay is refused again, and since the NAK flag was said to clear only on a published frame, the far end would wait for its replay timer (2,048 cycles).
     - major with more than 16 register requests outstanding
     - None needed in the RTL, which clears the flag when a good frame with the expected number arrives, published or not, so each refused replay gets one NAK. The chapter said otherwise and now gives the rule and its reason against PCIe's NAK_SCHEDULED.
     - link ``refused`` (1,500 cycles of refusals: 22 NAKs, no replay-timer expiry; with the flag cleared only on a publish, one NAK and an expiry)
     - chapter fixed, passed
   * - L4
     - A TLP whose first word lands as a short frame that is not late starts. The choice was made a cycle ahead without the landing word, so a second short frame went ahead of the TLP that the chapter did not count.
     - minor
     - A word on its way into the prefetch counts as waiting work. A TLP now starts one cycle after it lands unless a late short frame or a NAK was chosen the cycle before, which delays it by one word cycle.
     - frame-order ``landing`` (24 reads at every phase: one cycle, no short frame between; 2 cycles and one short frame with the fix planted out)
     - fixed
   * - L5
     - Item 4 of the order list read as any replay, but a replay that stopped for a short frame resumes as waiting work (item 6).
     - minor
     - Item 4 is the start of a replay only.
     - read against ``pick_replay`` and ``pick_resume`` of the RTL
     - fixed
   * - L6
     - Short frames and discards under ``drop_soc``: the chapter did not say how long a run of discards can hold them.
     - minor
     - Not changed in the RTL. A discard counts as waiting work one frame at a time, so a late ACK or FC update goes between discarded frames, and a run lasts at most 512 cycles (the TX FIFO). Letting every short frame go during a run would put one ahead of the UR that follows a flush.
     - none
     - documented
   * - L7
     - The chapter gave the ACK range only in words, said at most 124 frames unacknowledged (125 can be, with the count a cycle old), gave the lower ACK limit as 73 (the flag and the choice add 2, so at least 75) and a frame error rate of 1 in 500 for the framing-loss rule (one bad frame in 512 words, 1 in 100 minimum-size frames).
     - minor
     - Chapter corrected. The range is (*s* - last acknowledged) mod 256 <= (last sent - last acknowledged) mod 256, which is the RTL's compare with ``outstanding``.
     - frame-order ``ack_wrap`` (ACKs beyond the last frame sent and behind the last ACK refused across the wrap; fails with the range one wider)
     - fixed

Faults seen at the device pins
------------------------------

These were found by driving ``vsw_top`` at its pins, P2 to P8 on ae22d9c and
P9 to P11 on 9b8c198 and P12 on 5885dbc. Each row names a test that fails on the commit where the
fault was found, and every fixed row's test passes with the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - P2
     - SoC port A sends 150 requests that get UR on port A (memory reads in DP A's own window and Type 0 configuration reads) while the SoC-link Cpl header limit is 12 and the SoC sends no completion. The upstream engine's UR completion entered the downstream queue's source B, where every entry counted as SoC-credited, so each returned a Cpl header credit as it left and the limit rose to 162. After about 117 URs the limit runs more than 128 ahead, so a SoC that gates by PCIe's rule sees no Cpl credit and one that counts differences overruns the 12-entry Cpl FIFO. The URs also took cells of the Cpl reserve, which is sized for the SoC's own credits.
     - serious
     - A source B entry returns credit only if ``from_soc`` is set, which every TLP from the SoC link has and the UR completion has not. UR completions take a 16-cell pool of their own (pool 7, out of the source A Cpl pool, now 288 cells), and their cells go back there.
     - top-level ``ur_cpl_credit_soc`` (Cpl limit 12 to 162 on ae22d9c); queue ``peer_urs_outside_reserve`` (on ae22d9c the last Cpl of the SoC's window is refused behind 16 URs)
     - fixed
   * - P3
     - The host link resumes with frames 63 to 65 unacknowledged and a TLP waiting in the TX FIFO. The first word after the resume is the header of a new frame 66, ahead of the idle word and the replay, so the far end drops it as ahead and NAKs, one extra replay on every resume with traffic. The frame pick was made while the link was not active (so that discards go on), and the start needed ``active`` only in its own cycle. A transmit reset's rejoin and a restart pass the same first active cycle.
     - moderate
     - Frames and discards are picked into separate flops. Discards are still picked while the link is not active, frames only while it is, so the idle word and then the replay go first. One ``tx_clk`` flop more, no logic level on the start path.
     - top-level ``replay_first_after_resume`` (a new frame first on ae22d9c); link ``resume_order`` for both flavours (failed before the fix with the new frame first); the framer's ``VSW_ASSERT`` check of a start ahead of the idle word (fired before the fix in ``resume_order`` and ``host_resets``)
     - fixed
   * - P4
     - Eight frames with a bad CRC on either link, so framing is lost once and the link retrains. RETRAIN_FRAMING reads 1 and FRAMING_LOST 2. The event toggles reset their source with the domain resets of the retrain and their destination with the core reset, so a source reset while a toggle was 1 read as one more event. The same held for every link counter event, for the NAK, forced-ACK and resume requests into the transmit clock, and for the parser's lost-frame event.
     - moderate
     - Both sides of every event toggle follow the core reset (the link's ``rx_dl_rst`` and ``tx_dl_rst``, the parser's FIFO write-side reset). A domain reset adds and loses no event, and an event in flight at a core reset is lost with the counters. The crossing check lists the same crossings as before.
     - top-level ``framing_loss_counts`` (FRAMING_LOST moved by 2 on ae22d9c); link ``event_resets`` for both flavours (FRAMING_LOST 2 before the fix) and the check in every back-to-back run that no toggle synchronizer gives more events than entered it; parser ``receive_reset_adds_no_lost_event`` (2 counts before the fix)
     - fixed
   * - P5
     - A table built by firmware (UP 0 on primary bus 1), then ``board_rst_n`` low for 2 us, then host memory reads. The compiler started its first compile as its reset ended and read the UP rows while the bridge unit's reset sweep had not reached them, so the first map held the old table (MAP_ENTRIES 5, 3 at power-up) and the URs carried completer ID 0x0100 instead of 0x0000.
     - serious
     - The bridge unit drives ``table_ready``, which rises as the sweep writes the last row, and the compiler holds its first compile for it. No other reader sees a row during the sweep: host requests wait for the engine's idle state, a firmware command during the sweep is ignored and sets the overrun flag, and the topology check runs only inside a batch.
     - top-level ``first_map_board_reset`` (MAP_ENTRIES 5 and completer 0x0100 on ae22d9c); route ``test_first_compile`` (built table, then random rows, across a reset: no row read during the sweep, one map entry, UP 0 primary bus 0; 128 rows read and 5 entries before the fix); config ``reset_mid_traffic_and_first_cycle``
     - fixed
   * - P6
     - A malformed CplLk, CplDLk or 3DW message from either link returned one NP header credit and none of Cpl or P, because both engines took the class from the known-type flags, which cover only Cpl, CplD and 4DW messages. After 12 CplLk from the host its Cpl window is gone for good, and the NP limit runs 12 ahead of the 8-entry NP FIFO.
     - serious
     - Both engines decode the credit class from the Type field alone as the context head is loaded, as the link layer does (Cpl, CplD, CplLk and CplDLk are Cpl, MWr and every message P, the rest NP). The parser's consumed counts use the same decode and now count reserved types too.
     - top-level ``malformed_credit_host`` and ``malformed_credit_soc`` (NP credit on ae22d9c); route ``malformed_types_credit_class`` (NP for every case on ae22d9c); parse ``reserved_types_credited_by_type`` (nothing counted on ae22d9c)
     - fixed
   * - P8
     - The SDRAM command, address, mask, data, output-enable and capture registers were fabric flops with free routes to and from the pads, which no constraint or report bounds, while only the pin clock left through an ODDRX1F. A route 1.5 ns longer than assumed misses tIS at the SDRAM. The trace chapter and the PHY chapter also gave two different read capture edges.
     - serious
     - Every SDRAM pin register is an instantiated IOLOGIC cell (OFS1P3BX, OFS1P3DX, IFS1P3DX, one output-enable register per DQ pad), on ``sdram_clk`` like the pin clock. The read capture edge is stated once, counted from the pins (m + CL + 1), and the budget is redone with I/O cell figures, marked assumed.
     - ``scripts/iologic_check.py``, written apart from the change (54 findings on ae22d9c); ``make pack`` runs ``scripts/check_io_registers.py`` on the packed netlist (118 pin registers outside the IOLOGIC before the fix, none after, ``runs/pack-io-registers.md``); trace unit tests and SDRAM efficiency
     - fixed, pad figures assumed
   * - P9
     - Every tracker entry is held by 512 host reads that the SoC has taken and not answered. Downstream, a 513th host read waits for an entry at the head of the route engine's dispatch, and 4 writes and a completion for another port wait behind it until the SoC answers. Upstream, a peer-to-peer read from the SoC waits for an entry at the head of the upstream dispatch, and the 512 completions that would free the entries wait behind it, so the entries only time out into quarantine and the link stays stuck.
     - serious
     - An NP request that needs a tracker entry (downstream every NP request for the SoC, upstream every peer-to-peer NP request) and finds none, or downstream no NP lane credit, is parked in a FIFO beside the dispatch, and the TLPs behind it go on. Parked requests keep their NP order and their link credit, so the sender's NP window bounds the park (10 host headers, 8 SoC headers). A parked request leaves in a cycle that the park claims, and downstream as UR while the SoC link is down.
     - top-level ``np_wait_down`` and ``np_wait_up`` (none of the 5 TLPs in 30 us downstream, no completion at the host in 100 us upstream on 9b8c198); route ``parked_reads_let_writes_pass``, ``parked_reads_get_ur_when_soc_link_down``, ``parked_peer_read_lets_host_traffic_pass``, ``parked_reads_keep_arrival_order`` (``runs/route-park-tests.md``)
     - fixed
   * - P10
     - 300 one-DW host reads back to back on an idle link, with the SoC holding them. The host sent one every 57.75 ns at 90 MHz and 66.66 ns at 75 MHz (17.32 and 15.00 M/s on 9b8c198), against 18.8 M/s, because the NP credit of a read came back only when the downstream queue took it and the host had 8 NP headers.
     - moderate
     - The host link advertises 10 NP headers (host parser header FIFO of 64 entries), the most that keeps the latency chapter's UR flood allowance at 6 words, and a host NP request's credit returns as it enters the NP lane, or as it leaves the park.
     - top-level ``host_read_rate`` at both clocks
     - fixed
   * - P11
     - Four peer-to-peer reads from SoC port 0 to DP 1's window, each answered by port 1. OUTSTANDING reads 4 afterwards. The last completion of a peer-to-peer read leaves through the SoC link, whose release reports are not connected to the tracker, so the entry stays LAST. After 512 such reads every entry is held, and every later NP request for the SoC waits in the park.
     - serious
     - The tracker marks an entry granted through the upstream side as peer to peer, with the requester's port. Its last completion frees it at the match, its timeout UR goes to the requester's SoC port through the upstream engine's peer output, and a flush quarantines it without a UR. The same cause sent a peer read's timeout UR to the host (600 peer reads leave every entry held and a host read hangs; with ``TIMEOUT`` 2 the UR for requester 0x0300 tag 0x66 reached the host).
     - top-level ``peer_read_entry``, ``peer_read_flood``, ``peer_read_timeout`` and ``peer_read_flush``, tracker unit test ``peer_entries_end_at_the_soc``
     - fixed
   * - P12
     - UP 0 with three DPs, each with a SoC function and its window, and the SoC link declared down. The host sends 40 groups of two Type 1 configuration reads of the DP bridges and three one-DW reads to the DPs' windows, 0.2 or 1.0 us apart. On 5885dbc 6 of the 120 reads at 90 MHz and 21 at 75 MHz get their UR later than 500 ns (worst 836.0 and 860.0 ns), and the bench's dispatch UR check sees URs up to 38 cycles after their headers against 8. The second configuration read of a pair waits at the head of the in-order dispatch while the bridge's completion of the first is held back by the host TX arbiter, and the reads behind it wait too.
     - serious
     - A configuration request for the bridges leaves the dispatch at once into a 16-entry request FIFO in front of the bridge, with no ready, and keeps its host NP credit until the arbiter takes its completion. The host's NP window of 10 headers bounds the FIFO, and an assertion reports a request that finds it full.
     - top-level ``cfg_reads_linkdown`` at both clocks, route unit test ``reads_behind_bridge_requests``, config unit test ``request_fifo_overrun_reported``, tracker unit test ``config_completion_returns_credit``
     - fixed

Lesser points
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Disposition
     - Test or run
   * - The posted count an NP entry waits on can wrap while it waits.
     - Eligibility is latched.
     - ``queue_select`` model (latch fault caught); queue ``cex_wrap``, ``cex_latch``, ``window_wrap``
   * - After reset the route map's EBRs still hold the old map.
     - Every lookup gives UR until the first compile is live.
     - route ``reset_in_traffic``
   * - The compiler could rewrite a bank that lookups still use.
     - It waits for lookups on the old bank to leave the pipeline.
     - route ``random_hierarchy_with_rewrites``
   * - UP windows add boundaries, and a limit of all ones overflows limit plus one.
     - 2,304 boundaries, inclusive compares.
     - route ``test_map``; reference-model ``test_limit_all_ones_is_inclusive``
   * - A 120 MHz pulse is missed by a 75 MHz two-flop synchronizer.
     - Toggle synchronizers for events.
     - clock-crossing check (``scripts/cdc_report.py``)
   * - One PORTFC frame per TLP takes about 30 % of the SoC inbound lanes.
     - Per-port credit updates are batched.
     - top-level testbench far end
   * - At grade 8 an EBR level needs its output register.
     - Lookup budget of 9 cycles.
     - route engines, 8 cycles measured
   * - Requests hitting the requester's own window, or UP 0's windows with no DP claiming them.
     - UR.
     - reference-model ``test_hit_own_window_ur``, ``test_unclaimed_inside_top_windows_ur``; route tests against the model
   * - The timestamp tick differs between grades.
     - Fixed 10 ns timebase from the reference clock.
     - trace ``capture_readout``; top-level ``trace_tests.trace_short`` at 90 and 75 MHz (records and TIMESTAMP against simulation time)
   * - A per-port cap on the posted pool.
     - Not taken: link credits are per class, so a cap cannot stop the sender. The counters show the port that stalls.
     - none
