Completion tracker and host TX arbitration
==========================================

Every non-posted request that the router sends to the SoC, from the host or peer
to peer, takes one of 512 tracker entries. The entry index and a 3-bit
generation go to the SoC in the frame header, and the SoC echoes both in its
completions, so a completion finds its entry without a search. The tracker
counts the bytes still owed, hands each completion back to the upstream route
engine with the stored requester ID and tag, and frees the entry only when the
last completion has left on host TX. Requests that the SoC never answers, and
every host request behind a SoC link that has been declared down, get an
Unsupported Request (UR) completion from the tracker instead.

A peer-to-peer request is granted through the upstream engine, and its entry
also keeps the requester's SoC port. Its completions go back to the SoC
through the downstream queue, which makes no release report, so its last
completion frees the entry at the match. Its timeout UR goes to the
requester's port through the upstream engine's peer output, never to the
host. A flush moves it straight to QUAR without a UR, because its requester
is behind the lost link.

The host TX arbiter sits between the upstream ordering queue and the host
formatter. It adds the local completion queue (configuration completions and
URs decided by the downstream dispatch) and the tracker's URs, and it drains
SoC-sourced frames while ``drop_soc`` is asserted.

The tracker sits in the West region with the host TX path, while the route
engines that allocate entries sit in the Centre. A small allocation port
(``vsw_alloc_port``, instance ``route_alloc``) is placed beside the route
engines and keeps a few free entries ready, so no handshake runs between the
two regions.

Entry life cycle
----------------

An entry holds the requester ID, tag, TC and attributes of its request, whether
it was a memory read, whether it is peer to peer with the requester's port, the bytes still owed, the lower address of the next byte,
its generation and a 10-bit allocation time stamp.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - State
     - Meaning and exits
   * - FREE
     - On the free list, with its next generation. Allocation makes it BUSY.
   * - BUSY
     - Waiting for completions. Each matching completion reduces the owed
       count. The last one (see host TX arbitration) makes it LAST, or frees a
       peer-to-peer entry. A timeout or a flush makes it QUAR_PEND, except
       that a flush makes a peer-to-peer entry QUAR.
   * - LAST
     - The last completion is on its way to host TX with the release flag. A
       release report of ``sent`` frees the entry. A report of ``dropped`` makes
       it UR_PEND.
   * - UR_PEND
     - A UR is owed and the entry is freed once the UR has been sent. The
       sweep issues the UR and moves it to UR_OUT, or frees a peer-to-peer
       entry as its UR is issued.
   * - UR_OUT
     - The UR carries the release flag. Its ``sent`` report frees the entry.
   * - QUAR_PEND
     - Timed out or flushed, UR not yet issued. The sweep issues it and moves
       the entry to QUAR.
   * - QUAR
     - Quarantined. It leaves only when its late last completion arrives (the
       completion is dropped and counted as stale, and the entry is freed),
       when the SoC link restarts clean after being declared down, or by a
       firmware release that names its index and generation.

The generation advances each time an entry is freed. A completion whose
generation differs from the entry's, or that finds the entry in any state but
BUSY, is stale. It is dropped by the upstream engine and counted. Late
completions for a quarantined entry still reduce its owed count, so the one
that ends the request frees the entry.

Quarantine is what makes the 3-bit generation safe. Without it, read A times
out at entry 17 generation 2, and the eighth request to reuse entry 17 gets
generation 2 again, so A's late completion would be delivered as its data. With quarantine, entry 17 is not reused until A's last completion has
come back. A firmware release skips that protection, so firmware must release
an entry only after the SoC has confirmed that it will never answer the request
(the cancel handshake).

A firmware release names the generation as well as the index, as the SoC saw
them in the request's frame header, and it acts only on an entry in QUAR or
QUAR_PEND whose generation matches. This matters when the release comes late.
For example, read A times out on entry 17 with generation 2, A's late
completion frees the entry, and read B takes entry 17 with generation 3 and
times out too. A release written for A finds generation 3 and does nothing,
so B keeps its quarantine until its own late completion or a release of
generation 3 (top-level test ``late_release``). A release of index alone
would have freed B, and B's late completion could then have matched the next
request on entry 17.

A UR carries the bytes still owed and the lower address where they start, or a
byte count of 4 and a lower address of 0 for requests other than memory reads.
When a last completion is dropped, the owed count is the one before that
completion, because the host never saw it.

Pipeline
--------

Every operation on the table runs through one read-modify-write pipeline, one
operation per cycle. Stage 0 picks the operation and reads the two RAMs (a
36-bit dynamic word and a 31-bit static word per entry). Stage 1 holds the RAM
output. Stage 2 computes the new word, and stage 3 writes it back, pushes freed
entries onto the free list, pushes UR descriptors and returns the match result.
A word written in the three cycles before a read is forwarded into stage 2, so
consecutive completions for one entry see each other's updates. The byte
arithmetic is done on each forwarding candidate in parallel and selected
afterwards, which keeps the forwarding mux off the carry chains.

The operations, in priority order:

#. storing a granted request from the allocation port, which is never refused;
#. the sweep, forced once it has waited seven cycles;
#. a release report from host TX;
#. a completion match;
#. a single-entry firmware release;
#. the sweep, in any otherwise idle cycle.

A match result leaves the tracker exactly three cycles after the match entered
stage 0. The free list holds ``{index, next generation}`` pairs in a 512-deep
block RAM FIFO with two output registers. After a reset, entries are handed out
in index order from a counter before any recycled entry. Because they pass
through one queue in the allocation port, they are also stored in index order,
and an entry at or above the count of entries stored since the reset is read
as FREE. We rely on this because the RAMs are not cleared at reset.

Allocation port
---------------

The allocation port holds up to eight prepared entries, each an index with its
next generation, in a shift register whose head drives ``alloc_index`` and
``alloc_gen``. The tracker sends one entry per cycle while it holds a credit for
a free slot. The port grants its eight slots after its own reset and returns
one credit for every entry it hands out. The loop from a grant back to a
refilled slot takes five cycles, so eight slots sustain one grant per cycle.

The route engines see the same interface as before. ``dn_alloc_ready`` and
``up_alloc_ready`` are flops, computed from the slot count of the next cycle,
the tracker's ``alloc_open`` and the turn. The turn goes to the upstream side
for one cycle after it asked (``up_alloc_valid`` or ``up_alloc_want``) and was
not granted, and rests on the downstream side. Neither ready depends on a valid
of the same cycle. That matters for peer-to-peer reads, because the upstream
engine raises ``up_alloc_valid`` only with the peer queue's ready, and the queue
waits for the engine's header, which waits for the grant. The engine asks with
``up_alloc_want`` instead, which waits for nothing. The route test
``peer_reads_under_partner_rules`` covers the hang this avoids against a model
of the tracker, and the tracker test ``peer_reads_wait_for_turn`` against the
allocation port itself.

A grant is sent to the tracker registered, with the request's NH[127:0], and
the tracker registers it again before stage 0. The entry is therefore stored
two cycles after its grant. Nothing can reach the entry in between, because
its first completion needs the request to reach the SoC and come back, which
takes hundreds of nanoseconds. The tracker testbench checks this with an
assertion (``VSW_ASSERT``): no completion may name an entry whose grant has not
yet been stored.

Completion matches cross the same way, up to four at a time (``MATCHES``).
The port counts the matches that it has taken and whose results have not yet
come back, and its registered ``cm_ready`` stays high while fewer than four
will be outstanding after the cycle. Each match is sent to the tracker
registered, waits there in a head register, which stage 0 reads, with a
backlog of three behind it, and its result is registered on the way back.
A result reaches the upstream engine six cycles after the port took the
match when stage 0 takes it at once, so four outstanding matches carry two
results in three cycles. Allocation, a forced sweep step and release reports
go ahead of matches in stage 0, and the backlog absorbs them. The tracker
testbench assertion reports a match that finds the backlog full.

The upstream engine sends each completion's match as soon as it has decoded
the completion, several cycles before the completion reaches its dispatch
(see the route chapter), so the round trip is hidden and minimum-size
completions leave the engine every second cycle, which the rates chapter
asks of every stage. The tracker test ``match_rate`` offers 64 matches back
to back and the route test ``upstream_header_rate`` streams completions
against a tracker model with this latency and limit.

Sweep and timeout
-----------------

The sweep visits every entry in turn, at least once every 4,096 cycles. It
issues owed URs while the 16-entry UR output buffer has room, and it applies
the timeout. An entry times out when it has been BUSY for at least
``TIMEOUT`` ticks of 4,096 core cycles (45.5 us at 90 MHz, 54.6 us at 75 MHz).
The check is coarse by one tick and one sweep, and ``TIMEOUT`` must stay at or
below 1,022 so that the 10-bit age cannot wrap between two visits. Zero turns
the timeout off. The reset value of 16 ticks gives 0.73 ms at 90 MHz and
0.87 ms at 75 MHz, below the 1 ms that the host's completion timeout is assumed
to exceed.

A flush sweep and a release-all sweep start at entry 0, so each covers the
whole table once.

SoC link loss
-------------

``soc_link_down`` is synchronized into the core clock and published as
``soc_down``. The downstream dispatch sends each new non-posted request for the
SoC to the local completion queue as a UR while ``soc_down`` is high. One cycle
after ``soc_down`` rises, ``alloc_open`` falls, and the allocation port stops
granting one cycle later. The tracker then works through these steps:

#. It asserts ``drop_soc``. The host framer nullifies a SoC-sourced frame in
   flight and discards queued ones, and the arbiter drains the upstream queue
   itself (see below). Each dropped frame with the release flag comes back as a
   ``dropped`` report, so its entry gets a UR.
#. It waits until no entry is in LAST, which means that host TX has reported
   every released completion, and at least 16 cycles in any case. The wait is
   capped at 4,096 cycles so that a stuck upstream queue cannot hold the flush
   back. An entry still in LAST after the cap is resolved by its own release
   report later. The 16 cycles cover a request granted just before the port
   saw ``alloc_open`` fall, which is stored at most three cycles after
   ``soc_down`` rose, so the sweep never passes an entry that is about to
   become BUSY. The testbench assertion reports any store during the flush
   sweep.
#. It runs one flush sweep, which moves every BUSY entry to QUAR_PEND, or a
   peer-to-peer one to QUAR.
   Allocation stays stopped until this sweep has finished, even if the link
   has come back in the meantime, because the sweep would otherwise flush the
   new requests too.
#. When ``soc_down`` falls, ``drop_soc`` is deasserted and one release-all
   sweep frees the quarantined entries (the SoC has restarted clean, so no
   late completion can come).

A request that the dispatch sent toward the SoC before ``soc_down`` rose can
still sit in the downstream queue's receiving FIFO (``down_queue_in_a`` for
host requests, ``down_queue_in_b`` for peer-to-peer ones), for example behind
a port that withholds NP credit. Its entry was granted before allocation
stopped, so the flush sweep gives it a UR like any other. The FIFO drops such
a TLP itself while ``soc_down`` is high (see the ordering queues chapter), so
it never reaches the SoC after the link has trained again, and the SoC never
sees a request for which the host already has its UR. Posted TLPs and
completions that the FIFO drops, and those that the downstream dispatch drops
while ``soc_down`` is high, are counted in counter 18. The upstream queue's
receiving FIFO (``up_queue_in_a``) keeps its SoC TLPs, which pass into the
upstream queue and are drained by the arbiter like the rest of it (see below).

A loss that starts while an earlier one is still being handled (for example a
40-cycle outage during the release-all sweep) is remembered, and the steps run
again for it once the first pass ends. Allocation is stopped from that loss
until its own flush sweep has finished.

Flush URs use only idle host TX slots, and the NP credit for them was returned
to the host when the downstream queue took the request. A link that retrains and
resumes never raises ``soc_link_down``, so the tracker does not see it.

Host TX arbitration
-------------------

At each frame boundary the arbiter takes the first of these that is ready:

#. the local completion queue (dispatch URs, 32 deep) and the configuration
   completion port, round robin between the two;
#. the upstream ordering queue, unless ``drop_soc`` is asserted;
#. a tracker UR, only when the header register is empty and the host TX FIFO
   is empty (``host_tx_free`` equals its depth).

Every local frame (the first and the last kind) also needs a reserved host Cpl
header, and a configuration completion with data a reserved data credit (see
below). A local frame without one does not hold back the upstream queue,
whose frames were charged when the queue granted them. Otherwise a
configuration completion that waits for credit could keep a charged SoC
completion from the host, and a host that returns credit only for what it has
received would never send the update that both wait for.

Local completions may pass the upstream queue because nothing earlier lies on
their path. The last rule keeps the flush out of the way of new URs, which
then wait for at most the one frame already on the wire.

While ``drop_soc`` is asserted, a configuration completion or tracker UR does
not start within 24 cycles (``RX_QUIET``) of a header leaving the host RX FIFO,
or of a header appearing at its head. The UR that such a request becomes
reaches the local queue within that time (at most nine cycles of lookup and
then the dispatch), so it goes straight into the formatter behind at most the
frame that was already on the wire when the request arrived. A route engine
that stops taking headers ends the hold after 24 cycles, which keeps the
configuration path from waiting on a request that waits for it.

A steady stream of host requests would renew the hold without end, so the hold
is bounded. Once a configuration completion or tracker UR has waited 48 cycles
(``HOLD_LIMIT``) under it, the hold is set aside until neither kind has been
waiting for 48 cycles. The tracker issues flush URs with short gaps, so the
hold must not return in the first cycle without one, or every flush UR would
wait the 48 cycles again. Meanwhile a configuration completion or tracker UR
starts only when the local queue and the header register are empty, the host
TX FIFO holds at most four entries (``tx_light``, one short frame), and no
non-posted header left the host RX FIFO between 3 and 9 cycles before
(``NP_NEAR``, ``NP_FAR``).

That window is where a frame could still be on the wire when the request's UR
reaches the formatter. The UR is written to the local queue 8 cycles after its
header left the RX FIFO, and the arbiter sees it there a cycle later. The UR of a
header that left 9 or more cycles before is then either ahead of the frame or
in the local queue, which holds the frame back. A header that left less than
3 cycles before has its UR reach the formatter at least 7 cycles after the
frame, by which time the frame, and the short frame that may be ahead of it
in the TX FIFO, have gone (a 24-byte configuration completion takes 3.75 core
cycles on the wire at 75 MHz and 4.5 at 90 MHz). Posted requests and
completions from the host never become local frames, so only non-posted
headers count (the arbiter decodes Fmt[1] and Type of the RX FIFO's head).

The 8 cycles hold when nothing ahead of the UR in the downstream dispatch
waits. While ``drop_soc`` is asserted, which is when the hold and the window
are in force, requests for the SoC are dropped or answered at the dispatch,
and a configuration request goes into the bridge's request FIFO at once.
With the SoC link down every UR took 8 cycles at the top level (293 reads at
75 MHz, ``runs/toptb-linkdown-credit.md``, and 120 reads behind pairs of
configuration reads at each clock in ``cfg_reads_linkdown`` on 9935bd6). The
URs of parked requests leave through the same output just after a loss, and
a new read's UR behind them was not measured. With the SoC link up, the hold
and the window are off, and a UR can wait behind a TLP for the SoC that waits
for queue space. The 512-DP runs of dca9d4e logged seven URs 9 to 12 cycles
after their headers in their traffic phase, with no SoC link loss logged
before them (``runs/signoff-dca9d4e.md``); they were not traced.

Two earlier versions show why both parts are needed. Without the window, the
stream's own configuration completions started just ahead of reads' URs, and
one UR took 504.1 ns at 75 MHz. With a window of 4 to 12 cycles and an empty
TX FIFO required, a stream with a read every 200 ns at 75 MHz never left a
slot, because each read's UR keeps the TX FIFO busy until the window of the
next read opens, and the flush URs waited for the whole stream again.

The hold therefore adds at most 48 cycles (533 ns at 90 MHz, 640 ns at 75 MHz)
to the wait of any configuration completion or tracker UR. After that it
waits for a slot outside the window. A stream whose non-posted headers are at
least 10 cycles apart leaves such a slot after each of them, unless host TX
still holds more than one short frame then. The hold stays in place for every
frame that waits less than 48 cycles.

A host flood of minimum-size reads can send non-posted headers closer than 10
cycles for as long as it lasts. Tracker URs and, once the hold has lapsed,
configuration completions then wait for the flood to pause, because a new
read's UR must never find a local frame ahead of it that started after the
read. The top-level test ``quiet_stream_bound`` runs a stream that leaves such
slots (one posted write or read every 100 ns, a bridge configuration read in
every tenth slot) through a whole outage, at 90 MHz in CI and at 75 MHz in the
long configuration.

Every input from another unit is registered before it reaches the selection
logic, and every ready that the arbiter gives back is a flop:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Input
     - Buffer
   * - upstream queue header and payload, configuration completion, tracker
       UR
     - two-entry buffer each (``vsw_input_buffer``), which adds one cycle.
       Its head entry is the output register, and its ready rises only when
       at most one entry will be held after the cycle's pop, so a stream
       passes at full rate while the head is taken in every cycle.
   * - dispatch UR
     - the 32-deep local queue, whose ``du_ready`` is registered from its
       pointers and needs room for two; its emptiness is a flip-flop of its
       own, so the frame selection starts from it
   * - release report from the host link
     - two-entry buffer, and the merged report to the tracker leaves from a
       register
   * - host RX FIFO handshake and head type
     - registered before they start the hold above or mark a non-posted
       header
   * - upstream queue's Cpl credit view
     - registered, see local completion credit

The formatter's ``in_ready`` and ``pw_ready`` are flops as well, so no
handshake runs through both units. The arbiter builds the
UR completion from the request header and the completer ID given by the
dispatch, and returns one NP header credit (and the request's data credits) on
``crd_*`` as each dispatch UR with ``du_credit`` set leaves for the formatter.
Every configuration completion returns its request's NP credit the same way,
one header credit for a CplD and a header and a data credit for a Cpl, because
a bridge answers a read with a CplD and a write with a Cpl.

The arbiter sets the release flag on every SoC completion that ends its
request, which it finds from the header: a status other than SC, no data, or a
Byte Count no larger than the bytes the completion carries (four times the
length, less the low two bits of the lower address). The tracker decides the
last completion by exactly this rule, so the flag does not have to travel
through the upstream queue, and ``uq_release`` only adds to it. The owed byte
count is kept for the UR and never decides anything.

While ``drop_soc`` is asserted the arbiter consumes whole frames from the
upstream queue without passing them on, counts each one and reports a
``dropped`` release for those that carry the release flag. A frame that was
already being passed on when ``drop_soc`` rose is cut short: once ``drop_soc``
has been asserted for four cycles, the next payload word goes out marked last,
and the rest of that frame is drained. The four cycles make sure that the host
framer has seen its own synchronized ``drop_soc`` before the short frame can
reach it, so the short frame is always nullified and never sent with a good
CRC. The formatter ends a frame at the payload word marked last.

The upstream queue charged every one of these frames against the host's class
credit, and the host counts none of them, so the arbiter gives each one's
credit back to the queue on ``uq_ret_valid``, ``uq_ret_class`` and
``uq_ret_data``: one header and the frame's data credits, with the class and
the data credits worked out from the header as the queue and the formatter
do (see local completion credit below). A drained header and a cut-short
frame never fall in one cycle, because the cut starts the drain of that
frame's remaining words, so one registered return a cycle is enough.

Local completion credit
-----------------------

The host link's Cpl class credit is shared by the upstream queue and the
router's own completions. The queue holds the limit and the consumed count and
checks every grant against them. A local completion cannot simply be checked
against the same count when it is picked, because the queue only learns of it
a few cycles later and could give the same last credit to one of its own
grants meanwhile.

The arbiter therefore reserves credit ahead. It keeps up to four Cpl headers
(``LOCAL_CREDIT``) and as many data credits in stock, and spends one header
on each local frame and one data credit on each configuration completion with
data. A stock below four is topped up by one header per cycle, with a data
credit while the data stock is short, as long as the queue's view shows more
credit than the reservations still on their way. A reservation is a charge on
``ext_cpl_*`` (``lc_*`` of the arbiter), which the queue adds to its consumed
count, so the queue sees less credit from then on.

A reservation made in cycle *d* leaves the arbiter in cycle *d* + 1, is charged
by the queue in cycle *d* + 2 and shows in its view (``cpl_hdr_left`` and
``cpl_data_left``, the available credit, limit less consumed) in cycle
*d* + 3. The arbiter registers the view, so it sees that cycle in *d* + 4. The
queue does not select the Cpl class in cycle *d* + 2, because a local charge is
then on its way, and a bypass whose fetch or execute stage meets the charge
is refused. Every queue grant that did not see the reservation was
therefore made by cycle *d* + 1 and is in the view of cycle *d* + 3 as well.
If that view is not negative, every reservation in it is covered by the
host's limit, and the reservation joins the stock. If it is negative, the
reservation and a queue grant both counted on the last credit. The
reservation then waits (unbacked) until the host's next credit update lifts
the view to zero or above, and the queue takes nothing while the view is
below one. No completion ever leaves beyond the host's limit.

For example, with the host's Cpl window used up and both a SoC completion and
a configuration completion waiting, an update that grants one more header
lifts the view to 1. The queue grants its completion in that cycle, and the
arbiter, which sees the view a cycle later, reserves the same header. The view
falls to -1. The SoC completion goes, and the configuration completion waits.
The next update of one header lifts the view to 0, the reservation is backed
and the configuration completion goes.

The stock is taken from the host's window, so the queue sees four headers
fewer than the host grants. The host must therefore advertise at least five
Cpl headers, and four data credits more than the largest completion the SoC
returns, which is 20 with the 256-byte Max Payload Size. A smaller window can
leave SoC completions waiting for good behind a stock that no local frame
uses. The arbiter does not hand the stock back (its credit return to the
queue carries only drained frames), so we state this as the smallest window
the design supports and report a smaller one. ``vsw_cpl_window`` looks at the first
class FC for Cpl that the host sends after reset, which is its whole window
because nothing has been consumed yet, and sets tracker ``STATUS`` bit 3 if it
is below 5 headers or 20 data credits. Later limits are not looked at, since
they move with the host's returns and a link restart lowers them to the
host's free space for a while. The top-level tests ``cpl_window_smallest``
(5 and 20, 256-byte SoC completions and configuration completions all pass,
none beyond the limit) and ``cpl_window_below`` (4 headers, the bit set, a
configuration read answered and a SoC read still waiting after 40 us) cover
both sides. The host model advertises 64 headers and 1,024 data credits
elsewhere.

A reservation costs a local frame nothing while the stock lasts. Refilling one
header takes six cycles from the frame that used it, so four headers sustain a
local frame every second cycle, more than a flood of minimum-size reads
needs (one UR per 20-byte frame, 3.1 core cycles at 75 MHz). Each
reservation also keeps the queue from selecting the Cpl class for one cycle.
The upstream queue is not flushed at a SoC link loss, so every frame in it
leaves through the arbiter and every released completion is reported. The
queue offers a class only while the host's credit allows it. A frame that
waits for host credit is therefore drained, counted and reported when the
credit comes, if ``drop_soc`` is still asserted, and is sent to the host if
the link is back by then. For example, a completion held by a host that stops
returning Cpl credit ends its read with a UR once the credit returns during
the outage, and counters 8, 10 and 15 each count it. A flush would drop it
without a report, and its read would never be answered.

Each drained frame was charged against the host's credit when the queue
granted it, and the host never receives it. The arbiter therefore returns its
credit (host TX arbitration above), and the queue takes it off its consumed
count in the first cycle without a grant of that class in its fetch stage
(queues chapter, Credit of drained TLPs). A return only raises the available
credit, so the queue's select, its bypass check and the arbiter's own Cpl view
may all see it a cycle late. Before the return, the queue's view of the host
window shrank by every drained frame, and once a window's worth had been
drained that class toward the host stopped for good. In the top-level test
``upstream_credit_after_drain`` 32 writes are drained against a 32-header P
window, and after the link is back 32 of 32 new SoC writes reach the host (0
of 32 without the return, ``runs/queue-credit-return.md``).

We drain these frames rather than send them to the host. A SoC completion
whose request the flush has answered with a UR would give the host a second
completion for one request, which PCIe makes an Unexpected Completion at the
requester, and a completion that ends its request is reported as dropped so
that its request gets exactly one UR. Posted writes could legally be sent,
but a write held in the queue through the outage would then reach the host
after the SoC had restarted and lost the state it was written from, so the
arbiter drains every class alike and only the credit had to come back.

Frames that the arbiter had already passed on whole before ``drop_soc``
reached it are not covered. The host framer discards those still in the host
TX FIFO and nullifies the one on the wire, and their credit stays charged in
the queue. At most the frames in the TX FIFO and the formatter at the
declaration are lost this way, and they are bounded by the host's window. This
follows from reading the framer and has not been measured.

UR latency at link loss
-----------------------

The bound runs from the first bit of a read at the host-link pins to the last
bit of its UR at the host-link pins, for a read that arrives after the SoC link
has been declared down. Up to the dispatch decision the path is the one in the
latency budget. From there we count the arbiter and formatter, the wait for the
frame on the wire, the UR's own 20-byte frame and the TX pipeline.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Stage
     - Cycles
     - Grade 7 (ns)
     - Grade 8 (ns)
   * - Host pins to dispatch decision (latency budget)
     -
     - 260.0
     - 233.3
   * - Local queue, arbiter, formatter
     - 5 core
     - 66.7
     - 55.6
   * - Frame already on the wire (one UR)
     - 5 word
     - 41.7
     - 41.7
   * - The UR's own frame
     - 5 word
     - 41.7
     - 41.7
   * - TX FIFO crossing and framer
     - 7 word
     - 58.3
     - 58.3
   * - Synchronizer phase uncertainty
     -
     - 22.0
     - 22.0
   * - Total
     -
     - 490.4
     - 452.6

At most one frame can be ahead of a new UR, for these reasons. A flush UR is
only issued into an empty TX FIFO. Under a flood of minimum-size reads the
requests arrive no faster than one per 20-byte frame, which is the length of
the UR that answers each of them, so URs never queue behind each other. The
NP credit that the host holds limits how many requests can be in the local
queue at once. A configuration completion ahead instead of a UR adds one word
(8.3 ns). This counts TLP frames only. A short frame that the link has
already started is ahead of a waiting UR as well, and in a burst of reads the
short frames add up, which the latency bounds chapter derives. At the declaration itself the SoC-sourced frame on the wire is
nullified at once, and the one being written is cut short within about ten
core cycles, long before a read that arrives after the declaration reaches the
arbiter.

The tracker testbench measures the part from the dispatch to the last word on
the wire, against a model of the formatter, TX FIFO and framer with the delays
in the table. The figures below come from ``ur_latency_flush_256`` (12 reads
arriving from 0 to 2,400 cycles after the declaration, with 256 outstanding
reads being flushed) and ``ur_latency_read_flood`` (400 3DW reads at the host
link's rate, with 256 flushed).

.. list-table::
   :header-rows: 1

   * - Run
     - Core clock
     - Dispatch to last word, worst (ns)
     - With front end and phase (ns)
   * - ur_latency_flush_256
     - 75 MHz
     - 196.7
     - 478.7
   * - ur_latency_read_flood
     - 75 MHz
     - 165.0
     - 447.0
   * - ur_latency_flush_256
     - 90 MHz
     - 194.5
     - 449.8
   * - ur_latency_read_flood
     - 90 MHz
     - 152.8
     - 408.1

The margin at grade 7 is small (21 ns measured, 10 ns by the table). The model's
formatter and framer delays are assumptions, so the whole path is also measured
through the pins.

The top-level test ``ur_frames_ahead`` (long configuration, 75 MHz) measures
the UR pin to pin with another local frame on the host TX wire. In the first
part, 96 reads are left unanswered at the SoC, the SoC link goes down, and new
reads arrive while their flush URs stream out. In the second part, a
configuration read of a bridge goes first and the read to the down SoC link
follows after a delay swept over 60 steps of half a core cycle. A frame counts
as ahead when it leaves the host TX pins after the read has arrived and before
the read's own UR. The bound of 500 ns applies to every UR of both parts, and
the test fails if no UR of a part had such a frame ahead.

.. list-table:: UR pin to pin at 75 MHz with a local frame ahead (85f828c)
   :header-rows: 1

   * - Case
     - URs
     - With the frame ahead
     - Worst with the frame ahead (ns)
     - Worst of all (ns)
   * - Flush UR ahead
     - 41
     - 28
     - 444.7
     - 444.7
   * - Configuration completion ahead
     - 60
     - 10
     - 442.8
     - 458.1

Without the hold on local frames (c73f2ef) the same test gave 485.6 ns with a
flush UR ahead and 496.6 ns with a configuration completion ahead, which is the
case the floorplan review raised. The worst of all configuration URs (458.1 ns)
had no local frame ahead by the rule above.

Reset
-----

The tracker, the allocation port and the arbiter are in the core domain and
have no other reset. During the core reset every ready output is low and every
valid output is low. The allocation port grants its slots to the tracker only
after its own reset has ended, and the tracker's credit count starts at zero,
so the two may leave reset a cycle apart. The first grant comes a few cycles
after the port leaves reset, and the testbench requires it within six. The
port takes its first completion match two cycles after its reset for the same
reason. A core reset loses all
outstanding entries. Generations restart at 0 and entries are handed out from
index 0 again, so completions for requests from before the reset must not reach
the tracker afterwards. That holds because the RX FIFOs are reset with the
core.

Tests
-----

``tests/unit/tracker`` runs the allocation port, tracker and arbiter together in
Icarus with ``VSW_ASSERT`` defined, with the host formatter, TX FIFO and framer
replaced by a Python model that reports releases. The arbiter's Cpl credit view
is tied to 64 headers and 1,024 data credits there, a host whose credit never
runs short, so the reservations are covered at once. An assertion stops the
run if a local frame is picked without a reserved credit. Responses are
checked against the reference model's TLP encoding and its PCIe byte-count rule. Every test
fails if the tracker's assertions count an error, except the one that plants
the errors.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Test
     - What it checks
   * - alloc_match_release
     - 48 reads from both ports with random lengths and byte enables,
       completions split at 64-byte boundaries and interleaved, requester ID,
       tag and last flag of every match, release and free on host TX
   * - match_rate
     - 64 completion matches offered back to back through the allocation
       port, every one a hit, all answered within two cycles each
   * - timeout_reuse_late_completion
     - Read A times out and gets a UR, the other 511 entries go round at least
       eight times through all eight generations, A's entry is never granted,
       A's late completion is stale and frees the entry, which then comes back
       with the next generation
   * - link_loss_with_completions_in_flight
     - Two completions queued upstream at the loss, one cut short while being
       passed on, one half answered, four unanswered: exactly one UR each, with
       the right owed count, no SoC frame sent after the loss, and one Cpl
       credit return with its data credits for each of the three drained
       completions
   * - ur_latency_flush_256, ur_latency_read_flood
     - The latency figures above, run at 90 and 75 MHz
   * - local_priority_and_credit
     - A configuration completion and a UR go ahead of queued upstream frames
       at the next boundary, and both return their NP credit
   * - config_completion_returns_credit
     - With ``drop_soc`` asserted and host headers arriving, a CplD and a Cpl
       from the bridges wait under the hold, and each returns its NP credit
       (a data credit for the Cpl) as it leaves, none before
   * - firmware_release
     - Release of one quarantined entry, first with another generation (no
       effect) and then with its own, and of all of them
   * - random_stress_one_answer
     - About 450 to 600 random reads (seeded) with prompt, slow, late and
       missing answers, three link outages of 40 to 900 cycles, and back
       pressure from a 512-word TX FIFO. Every request must end with exactly
       one answer (its last completion sent, or one UR with no SoC data after
       it), a request answered promptly with no outage around it must get its
       data, and every entry must be free at the end.
   * - reset_mid_traffic_and_first_cycle
     - No port is ready during reset, and requests waiting on both allocation
       ports from the first cycle after it are granted entries 0 and 1 within
       six cycles
   * - peer_reads_wait_for_turn
     - 60 downstream and 20 peer-to-peer reads, the peer side under the
       upstream engine's rule (``up_alloc_want`` first, valid only with the
       grant), all granted within 100 cycles
   * - unstored_entry_check_fires
     - The two boundary assertions fire on planted faults: a store held back
       while the entry's completion arrives, and a store forced during the
       flush sweep
