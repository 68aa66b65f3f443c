# Review case F2 at the top level

Review case F2 is a read lost at the downstream queue's main input while a
256-byte peer-to-peer write holds the buffer's write port. The queue unit test
covers the relay and skid arithmetic with a sender that emits a read in every
cycle. This run puts the same case through `vsw_top`, with both link models,
firmware, the reference model and the scoreboard, and watches the queue's two
inputs to show that the write and the reads really met there
(`tests/top/review_f2_tests.py`, entry `tests/top/test_review_f2.py`).

## The test

Both links come up, firmware builds the 6-DP table of seed 1 from the model's
enumeration, and the host scan is skipped. The SoC grants the widest PORTFC
window (31 headers, 496 data credits per port and class), so its credit returns
do not pace the reads. The test takes one 32-bit BAR per port, which on seed 1
gives ports 1 and 3. Each round then queues its reads at the host at once,
3DW memory reads of one DW spread over both ports, and the SoC sends two
256-byte writes from a function behind one port into the other port's BAR,
the second 900 ns after the first. A round ends when everything has settled.

| Configuration | Rounds | Reads per round | Peer writes | Core clock |
|---|---|---|---|---|
| CI (`pytest tests/top/test_review_f2.py`) | 3 | 48 | 6 | 90 MHz |
| long (`VSW_LONG=1`) | 8 | 64 | 16 | 75 MHz, and the checks below at 90 MHz |

A TLP counts as accounted for when all of these hold:

- the scoreboard, which asks the reference model for every decision, saw no
  error, and every read's completion reached the host and matched the model;
- on every port the reads reached the SoC pins exactly once and in the order
  they were sent;
- every peer write reached its target port once, with header and payload
  equal to what was sent;
- the queue took exactly one header per read.

A probe samples the downstream queue on every falling edge of the core clock:
the main input's `dqi_enq_valid` and `dqi_enq_ready`, the source B writer
state (`wb_state`, payload phase) and the port owner `own_b`, and the fill of
both receiving FIFOs. Every peer write must show a payload phase, and a read
header must be offered at the queue input during each one. The host side is
sampled every 20 ns to see whether a queued read waits for the router's NP
credit.

## Results

Verilator 5.046, cocotb 2.1, seed 1.

We ran the test first on d56fc6f, whose RTL is that of 33de391, and again
after merging main (4b82668, RTL of 7d3410b). Between the two the queue lost
its own source B FIFO, so on the merged tree the peer-to-peer receiving FIFO
(`down_queue_in_b`) is the FIFO in front of the write port.

| Tree | Clock | Reads | Peer writes met by reads | Reads taken during a peer payload | Longest wait of a read header | Deepest main FIFO | Deepest peer FIFO | Host ns per read | Longest read, pin to pin | Result | Wall time |
|---|---|---|---|---|---|---|---|---|---|---|---|
| d56fc6f | 90 MHz | 144 | 6 of 6 | 39 | 1 cycle | 1 header | 14 words (both FIFOs) | 83.4 | 1,080.7 ns | passed | 2:20 |
| d56fc6f | 75 MHz | 512 | 16 of 16 | 128 | 1 cycle | 1 header | 19 words (both FIFOs) | 88.0 | 979.9 ns | passed | 2:50 |
| 4b82668 | 90 MHz | 144 | 6 of 6 | 36 | 2 cycles | 1 header | 13 words | 83.4 | 1,081.7 ns | passed | 2:28 |
| 4b82668 | 75 MHz | 512 | 16 of 16 | 128 | 1 cycle | 1 header | 14 words | 88.2 | 1,021.6 ns | passed | 3:08 |

The wall times include the bring-up (about 330 us simulated) and not the
Verilator build, which takes about three minutes on two cores. The CI entry
gave the same figures again on 7e0be11 (2:24), where `smoke` at 90 MHz
(`test_top[90-tests0]`) also passed.

Here is the summary line of the CI run on 4b82668:

    F2 at 90 MHz: {'core_mhz': 90, 'peer_writes': 6, 'completions_at_host': 144, 'host_reads_pending_ns': 11780,
     'host_waiting_np_credit_ns': 6580, 'reads': 144, 'longest_pin_to_pin_ns': 1081.7, 'shortest_pin_to_pin_ns': 405.6,
     'host_ns_per_read': 83.39, 'host_ns_per_read_slowest_round': 83.86, 'cycles': 2161, 'headers_taken': 144,
     'longest_wait_cycles': 2, 'deepest_inbox': 1, 'deepest_peer_words': 13, 'peer_payloads': 6, 'peer_overlapped': 6,
     'headers_taken_during_peer_payload': 36, 'cycles_held_by_peer_payload': 38}

Every check held in every run. A read header waited at most two core cycles at
the queue input, and on the merged tree at 90 MHz 38 of its waiting cycles fell
while the peer write owned the port. The main input's receiving FIFO never
held more than one header, and the peer write filled at most 14 of the 16 words
of its receiving FIFO on the merged tree. The longest time from host pins to
SoC pins is that of a read queued behind a 256-byte write on the SoC
transmitter (about 583 ns of wire time), a load that the 500 ns bound excludes.

## The reads do not reach full host-link rate

The review case asks for minimum-size reads at full rate. A 3DW read is a
20-byte frame, 41.7 ns on the host link, but the host sent one every 83.4 ns
at 90 MHz and 88.2 ns at 75 MHz. Reads were queued at the host for 11.78 us of
the 90 MHz run, and for 6.58 us of that time (56 %) the read at the head waited
for NP credit. At 75 MHz it was 25.82 of 44.56 us (58 %).

The router advertises 8 NP headers on the host link, which is what the
parser's FIFO holds, and sends an FC frame only after a changed limit has
waited 32 transmit cycles. Eight reads every 83 ns each means a credit round
trip of about 670 ns. Reads therefore reach the downstream queue about every
7.5 core cycles at 90 MHz (6.6 at 75 MHz), and the queue's main input never
sees the pressure that the review case describes. That pressure is reached
only in the queue unit test. We list this as a miss. Reaching full rate at the
top level would need more NP credit on the host link or a faster credit
return.

## Checks seen to fail

`f2_checks_fail_on_bad_input` (long configuration) runs the rounds twice more
on one bring-up. In the first pass the peer writes go only after each round of
reads has settled, and the overlap check must fail. In the second pass one read
that reached the SoC pins is kept from the scoreboard and from the arrival
list, and the test must fail. Both did, on d56fc6f and on 4b82668. These lines
are from 4b82668:

    F2 check without overlap failed as it must: only 0 of 8 peer writes met the read stream at the queue input
    scoreboard: host to SoC: 1 TLPs never arrived, first on port 1 seq 1949 (NP Tlp(... tag=198 ...
    F2 check with a lost read failed as it must: traffic did not settle

`test_review_f2_planted` (long configuration) copies `rtl/` under
`build/toptb`, plants one fault, builds the copy and requires the F2 test to
fail. Two faults are planted:

| Fault | Tree | Outcome |
|---|---|---|
| The queue takes a main-input header while source B owns the write port (`a_open` without `!own_b`) | d56fc6f | caught: a read with a stale header word reached port 1 |
| The same | 4b82668 | caught: a read with a stale header word reached port 3 |
| The peer-to-peer receiving FIFO holds 4 of the 16 payload words it grants | 4b82668 | caught: the SoC link saw bad frames and 40 host-to-SoC TLPs never arrived |
| The peer-to-peer receiving FIFO holds 5 of the 17 payload words it grants | d56fc6f | not caught, the test passed |

The scoreboard reported the first fault on 4b82668 as

    scoreboard: host to SoC: port 3: unexpected MRd Tlp(ft=0, length=1024, ... tag=0, first_be=15, last_be=0, addr=2155872316, ...

The undersized FIFO went unseen on d56fc6f because the queue still had its own
source B FIFO behind the receiving FIFO. That FIFO takes a word in every cycle
in which it has room, and the two together never held more than 14 words in
the 90 MHz run, so the receiving FIFO never had to hold more than its 5 words.
We did not probe the receiving FIFO alone on that tree. The planted test keeps
the fault that the merged tree shows.

## Not run

Only seed 1 was run, with two ports that have a 32-bit BAR. The test was not
run in Icarus or on the synthesized netlist, and the reads were not mixed with
other traffic. The probe names internal signals of `vsw_top` and the queue, so
a rename makes the test fail at its first sample rather than pass unseen.
