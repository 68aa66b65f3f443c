Register unit
=============

SoC firmware reads and writes every register through register request frames on
the SoC link. The link layer checks, orders and replays them like TLPs and hands
each one to the register unit as ``{write, tag, address, data}`` in the core
clock. The register unit is the master of the register bus. It serves one
request at a time and sends the answer back as a register-response frame on the
side channel, where responses go ahead of trace data at frame boundaries. It
also holds four register blocks of its own: identity, the two link status
blocks, the event counters and the tracker controls. The register map is in
the interface document.

Bus cycle
---------

A request is taken in the cycle that ``rr_valid`` and ``rr_ready`` are both high
and put on the bus in the next cycle. ``rb_valid``, ``rb_write``, ``rb_addr`` and
``rb_wdata`` then stay constant until an acknowledge. The blocks in the register
unit acknowledge one cycle after ``rb_valid`` rises, and counter reads about
eight cycles after. Any other block must pulse ``rb_ack`` within 64 cycles,
with its read data on ``rb_rdata`` in the same cycle and zero at all other
times. The master ORs the acknowledges and read data of all blocks. If no acknowledge has
come in the 64th cycle, the master ends the access itself with the error bit
set and read data zero. An acknowledge in that 64th cycle still counts.

For example, a read of 0x05124 (bridge block) that the bridge unit acknowledges
after 10 cycles comes back on the side channel about 15 core cycles after it was
taken, and a read of 0x09000 (unmapped) comes back with the error bit after
about 68 cycles. In the top level the relays add to these figures (see below).

``rr_ready`` is a flop that is high exactly while the master is idle, and low
during reset, so the link layer holds the next request in its FIFO.

Paths to distant units
----------------------

The register unit sits with the trace unit on the top edge of the die, and
every other unit is further away than a core cycle of routing allows. Each path
between them therefore passes through relay registers, two per path in the top
level (``NORTH_STAGES``). None of these paths has a latency bound, and the
delays below are all that changes.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Path
     - Part
     - Effect of S relay stages
   * - register bus to the bridge and route units
     - ``vsw_rb_relay``, ``vsw_rb_merge``
     - acknowledge seen 2S + 3 cycles after ``rb_valid`` rises
   * - register bus to the trace unit
     - ``vsw_rb_relay``, S = 1
     - acknowledge seen 5 cycles after ``rb_valid`` rises
   * - register requests from the SoC link
     - ``vsw_stream_relay``
     - S cycles later, input buffer of 2 + 2S entries
   * - side channel to the SoC link
     - ``vsw_stream_relay``
     - S cycles later, input buffer of 2 + 2S entries
   * - event pulses and the stall port
     - ``vsw_relay`` (``EVENT_STAGES``)
     - counted S cycles later
   * - tracker settings and status
     - ``vsw_relay`` (``TRACKER_STAGES``)
     - settings applied and status seen S cycles later
   * - PHY training and retrain status
     - ``vsw_relay`` in the source clock (``STATUS_STAGES``)
     - snapshot S source cycles older

The bus keeps its protocol through the relays. The master holds its request
until it sees an acknowledge, which is now 2S + 2 cycles after the unit gave
it, so the relayed request stays up at the unit for that long. A request
register beside each unit (``vsw_rb_relay``) passes the request on, drops it in
the cycle after the unit acknowledges and keeps it down until the relayed
request falls. Every unit therefore sees each access once, as it did with the
bus wired straight through. The acknowledges and read data of the three units
come back through their own relays and are ORed into one register in front of
the master (``vsw_rb_merge``). With S = 2 the bridge and route units answer a
register access 7 cycles after ``rb_valid`` rises, well inside the 64-cycle
limit. Each relay and request register is named after its unit in the top
level (``bridge_rb_relay``), so the boundary check counts it as that unit's
input stage, and the merge register is named after the register unit.

For example, a read of 0x05124 is on the bus 4 cycles after the SoC link
offers it, reaches the bridge unit 3 cycles later, and its acknowledge is back
at the master 7 cycles after the read went on the bus.

A QRELEASE write is reported busy from its write until the tracker's own busy
flag can have come back, 2S + 1 cycles, so a read of QRELEASE never shows the
release as done before the tracker has started it.

The streams use ``vsw_stream_relay``. The sender's valid meets the relayed
ready and the pair is the transfer, which travels forward through the relays
into an input buffer with a registered ready. The buffer keeps its ready low
while fewer than 2S + 1 entries are free, so nothing sent on an old ready is
lost. Both ends keep the ordinary valid/ready meaning. Inside the register
unit the trace frames and the side-channel words pass through two-entry
buffers (``vsw_skid_out``) on either side of the arbiter, so neither
``ts_ready`` nor ``sc_ready`` runs through the arbiter's logic. The buffer
keeps its data in an output register and a spare, so valid, data and ready
all leave it from flops.

Side channel
------------

Each response is three DWs: the side-channel header (type 010, body length 2),
``{tag, error, 24'b0}`` and the read data. The side-channel arbiter owns one
frame at a time. When both a response and a trace frame are waiting at a
boundary, the response goes first. A response therefore waits for at most the
trace frame already on its way. The trace unit keeps its frames short enough
for that wait to be acceptable (the header's 11-bit length allows up to 2,047
body DWs, about 68 us at 120 MB/s).

Link status
-----------

The PHY reports its training state, link-up flag and the centre and width of
the training window of each of its eight receive lanes in its receive clock,
and its three retrain counts in the reference clock. The register unit carries
each set into the core clock with its own request and acknowledge handshake.
The core side toggles a request, the source side copies its status into a
holding register when it sees the toggle and returns the acknowledge, and the
core side copies the holding register when the acknowledge arrives and asks
again. The holding register never changes while the core may be sampling it, so
every field of one set belongs to one moment. A round takes about six core
cycles and six source cycles.

When a source clock stops or its domain is held in reset, the core keeps that
set's last values, and its stale bit rises after 1,023 core cycles without a
refresh. The next round after the domain comes back refreshes everything. The
receive clock stops whenever the forwarded clock is lost, so the retrain counts
come from the reference clock and stay readable then. One case is not covered:
a source reset that lasts only a few cycles and lands just as the core samples
can tear that one snapshot. The next round corrects it.

The CRC error, NAK, replay and framing-lost counts come from the link layer as
core-clock event pulses. They are counters 24 to 31 in the counter block and
are also shown in each link block.

Counters
--------

Thirty-two event inputs, each a single-cycle pulse in the core clock, feed 32
saturating 32-bit counters. The counter words live in a 32-word RAM (synthesis
places it in distributed RAM). Each input first increments an 8-bit pending
count, and a fold engine visits one counter per cycle and adds its pending
count into the RAM word with saturation. A counter read stops the engine for at
most seven cycles, and the master needs at least six cycles between two
counter reads, so a full round of 32 visits takes at most about 75 cycles and
a pending count never comes near its limit of 255. A read waits for the fold
pipeline to empty, reads the RAM word and adds the pending count, so the value
read includes every event up to about four cycles before the acknowledge. A
clear zeroes the pending count at once and marks the RAM word as zero until its
next visit. The RAM is not cleared at reset. Every word starts marked as zero
instead.

We fold into RAM rather than keep 32 counters in flip-flops because the
flip-flop version took 4,165 LUTs against 2,191 for this one
(``runs/regs-ooc.md``).

The last virtual port that stalled posted traffic toward the SoC is kept in a
register beside the counters.

Counter 18 counts posted TLPs and completions for the SoC that are dropped at
a SoC link loss before they reach the downstream queue. Three sources feed it:
the two receiving FIFOs of the downstream queue, which discard what the queue
has not taken while ``soc_down`` is high, and the downstream dispatch, which
drops such TLPs while the link is down. They can fire in one cycle, so a small
merge in the top level (``vsw_event_merge``) keeps a pending count and passes
one pulse per cycle. The FIFOs hold 16 headers each and the dispatch drops at
most one TLP a cycle, so the pending count stays below about 40 against its
limit of 255. Together with
counter 9 (the queue's own flush) every posted TLP for the SoC that a loss
drops is counted once. The counter used to count Cpl credit stalls toward the
SoC, which cannot happen because the SoC link carries no Cpl credit.

A QRELEASE write carries the entry's generation beside its index, and the
tracker releases the entry only if it is quarantined with that generation.
Firmware takes both from the request's frame header, as the SoC received it.

Reset
-----

The register unit is reset with the core. During the reset ``rr_ready``,
``rb_valid``, ``sc_valid`` and ``ts_ready`` are low. A request that is already
waiting is taken in the first cycle after the reset ends. A core reset during a
bus access drops that access without a response, and the SoC firmware must
time it out. The link status sides are reset with their own link domains and
only stop the refresh while they are held.

The relay registers have no reset. Every source behind them is held low in
reset, so a core reset of at least S cycles (two in the top level) empties
them before any receiver leaves reset, and no request, transfer or ready from
before the reset survives it. The core reset leaves a three-stage
synchronizer, so it always lasts at least three cycles.

Tests
-----

``tests/unit/regs`` runs the register unit in Icarus with the core clock at
90 MHz, receive clocks at 120 and 125 MHz and reference clocks at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Test
     - What it checks
   * - identity_and_scratch
     - Identity words, scratch write and read back, an empty offset reads zero
       without an error
   * - unmapped_and_other_blocks
     - Another block acknowledging after 10 and after 64 cycles, and reads and
       writes of three unmapped blocks answered with an error after 64 to 72
       cycles
   * - counters
     - 300 cycles of random events on all 32 inputs, the link block aliases,
       clear of one counter, clear of all, saturation, last stall port
   * - link_status
     - Both links' status through the handshakes, an update, the SoC receive
       domain held in reset in mid-traffic (training status kept and marked
       stale, retrain counts still refreshed, refresh after the reset), and the
       host reference domain held in reset
   * - tracker_block
     - Timeout and completer ID registers, both forms of the release request
       with the index and generation passed on, the status inputs including
       the host Cpl window flag
   * - response_priority_over_trace
     - Responses wait only for the trace frame in flight, frames never
       interleave, with a stalling side channel
   * - reset_and_first_cycle_access
     - A core reset during a bus access, no port ready during it, and a
       request waiting through the reset answered correctly from the first
       cycle after it
   * - rb_relay: each_access_once
     - 300 random reads and writes through three ``vsw_rb_relay`` and a
       ``vsw_rb_merge``, wired as in the top level, to three model
       units that answer like the bridge, route and trace units: one
       acknowledge and one applied write per access, read data right
   * - rb_relay: unmapped_times_out
     - An access nobody answers times out and the next one is served
   * - rb_relay: latency_per_unit
     - The acknowledge is back 2S + 3 cycles after the request

``test_regs`` runs its tests twice, with no relays and with two stages on the
event, tracker and link status paths as in the top level. The ``rb_relay``
tests run with 2, 2 and 1 stages to the bridge, route and trace units, as in
the top level, and with 1, 3 and 0. A request register that lets a held
request through twice fails all three of them.
