Link layer
==========

The link layer sits between the PHY's word interface and the core, once per
link. On receive it finds frames in the word stream, checks their CRC and
sequence number and passes good TLPs to the parser as a DW stream. On transmit
it takes whole frames from the core FIFO, gives each a sequence number and a
CRC, sends it and keeps a copy until the far end acknowledges it. Short frames
(ACK, NAK and credit updates) go out between frames, behind a waiting TLP
until they have waited their limit. The SoC flavour adds
register requests on receive and the side channel on transmit.

The module is ``vsw_link`` with the submodules ``vsw_link_rx`` (receive,
``rx_clk``), ``vsw_link_tx`` (transmit, ``tx_clk``), ``vsw_link_credit`` (the
credits we advertise) and ``vsw_link_side`` (side channel). Field layouts are
in the data formats chapter. Ports and parameters are in the interface page.

Frames on the wire
------------------

A frame starts with its header DW and ends with its CRC DW. The receiver needs
no length field, because the frame type fixes the length of everything except
a TLP, and a TLP's length follows from its DW0.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Frame
     - Words
     - Length
   * - TLP
     - header, TLP DW0 to DWn, CRC
     - 2 + header DWs (3 or 4) + data DWs + 1 if TD is set
   * - Register request
     - header, ``{write, tag, 4'b0, address}``, data, CRC
     - 4
   * - Short frame
     - ``{3'b010, subtype, body}``, CRC
     - 2
   * - Idle
     - ``32'h0``
     - 1

For example, a 64-bit memory read is header ``2040_0000`` (sequence 2), DW0
``2000_0001`` (Fmt 001, 4DW), three more header DWs and the CRC, which is six
words or 24 bytes. A data length of zero in DW0 means 1,024 DWs, but anything
above ``MAX_PAYLOAD_DW`` (64 DWs, 256 bytes) is a framing error, as is Fmt
bit 2 (a TLP prefix), an undefined frame type or a non-zero word whose type is
idle. The frame header goes out with the sequence number filled in. On the host
link bits 20:0 of the header are always zero. On the SoC link they carry the
port and tracker fields written by the core.

A nullified frame is a whole frame whose last word is the complement of its
good CRC. We send one only when the core runs the TX FIFO dry inside a frame
(padded with zero DWs) or when ``drop_soc`` catches a SoC-sourced frame in
flight on the host link.

Receive
-------

The receiver registers each word and runs one state machine over it: hunt,
header, DW0, body and CRC. Every DW of a frame passes through the CRC update.
The CRC word is compared whole with the running CRC and with its inverse into
two flops, and the verdict is taken from them in the next cycle:

* good, when the word equals the inverted CRC,
* nullified, when it equals the CRC itself,
* bad, otherwise.

The running CRC is set to its initial value wherever a header can follow
(while hunting, on the CRC word and after a bad verdict), so a header takes
the same CRC step as every other DW. After a bad verdict the word that
followed the CRC word is treated as a hunted word.

A TLP whose sequence number is the one we expect is passed to the parser while
it arrives. Its frame header DW comes with ``rxs_sop``, the last TLP DW with
``rxs_eop``, and the verdict two cycles after ``rxs_eop``, as ``rxs_good`` or
``rxs_bad``. The parser answers ``rxs_good`` with ``rxs_accept`` in the same
cycle. With ``rxs_accept`` high the frame is published at that edge and our
expected sequence number steps. Only then can it be acknowledged, because our
transmitter reads the expected number, not the verdicts. Out-of-sequence TLPs
and all other frame types are checked but never reach the parser.

A good TLP or register request steps the expected sequence number two cycles
after its CRC word, once the parser or the register request FIFO has taken it.
The next header can arrive one or two cycles after that CRC word, before the
step. We compare such a header as if the step will happen. If the parser or
the FIFO then refuses, the frame that has started is poisoned: it ends with
``rxs_bad`` and is treated like a frame ahead of the sequence. For example,
TLP 5 ends with its CRC word in cycle c and the header of TLP 6 arrives in
cycle c+1. TLP 6 matches, although the expected number only becomes 6 at the
publish in cycle c+2. If the parser refuses TLP 5 in that cycle, TLP 6 is
poisoned and the NAK asks for both again.

NAK requests are collected in one cycle and acted on in the next, so a NAK
leaves the receiver three cycles after the CRC word that caused it. Received
ACK, NAK and FC frames reach their FIFOs two cycles after their CRC word.

.. list-table:: Received frame outcomes
   :header-rows: 1
   :widths: 30 70

   * - Frame
     - Action
   * - good, expected sequence
     - Clear the NAK flag, publish (TLP to the parser, register request to
       its FIFO) and step the expected sequence
   * - good, already received
     - Discard, send an ACK even if nothing new arrived
   * - good, ahead of the sequence
     - Discard, NAK unless one is already outstanding
   * - good, expected sequence, refused (parser or full register request
       FIFO)
     - Treated as lost. Its arrival has cleared the NAK flag, so it gets a
       NAK of its own
   * - nullified
     - Discard silently. Framing is intact and the sequence does not change.
   * - bad CRC or broken header
     - Discard, NAK unless one is outstanding, then hunt
   * - short frame, good
     - ACK and NAK to our transmitter, SIDE_ACK and SIDE_NAK to the side
       channel (SoC link), FC and PORTFC to the core's credit FIFO
   * - short frame, bad
     - Discard and hunt, no NAK

"Already received" means that the frame's sequence number lies in the 128
numbers before the expected one, and "ahead" covers the other 127.

After a bad frame the length of whatever follows cannot be trusted, so the
receiver hunts: it drops words until it sees an idle word and takes the next
non-zero word as a header. Our transmitter always sends idle words before a
replay and after the link comes up, so a hunt ends at the latest when the
replay that our NAK asked for begins.

Framing is declared lost, and ``rx_framing_lost`` raised until the PHY drops
``rx_link_up``, when either of these happens:

* 8 bad frames (CRC or header) within one window of 4,096 received words
* 4,096 words of hunting without an idle word.

The first rule is one bad frame per 512 received words, which at full rate
is about one in 100 minimum-size frames (5 words) or one in 7 of the longest
(71 words), far above what a working lane produces. The second covers a
stream that never gives us a place to resynchronize.

Transmit and replay
-------------------

The core writes whole frames into the TX FIFO (512 words of 72 bits, two EBR)
after checking ``txf_free``. A three-word prefetch in registers sits between
the FIFO and the framer, so no logic follows the block RAM output. The FIFO is
read through the EBR's own output register, because the unregistered
clock-to-out of an EBR (5.05 ns at speed 7) leaves almost nothing of a 160 MHz
cycle. A word therefore reaches the prefetch two cycles after it is taken, and
the prefetch counts the words on their way as in hand. The empty test compares
the synchronized write pointer directly, with no decode register behind the
synchronizer, so a word can be taken in the first cycle in which its pointer
has passed both synchronizer flops. The framer starts a
frame once three of its words are in hand, or the whole frame if it is
shorter, and then sends one DW per cycle. The start and discard decisions look
at the word that lands in an empty prefetch (the early head), and the
short-frame test is made as each word is written and kept in bit 64, which
the core-to-TX word leaves free. With both, a frame starts in the same cycle
as with a one-cycle read. For example, a two-word completion whose second word
is seen in the FIFO one cycle after its first still starts two cycles after
that. The core clock writes one word every 11.1 or 13.3 ns, while the framer
needs one every 16.7 ns, so a frame that started with three words in hand
cannot run dry. If the core breaks the whole-frame rule anyway, the framer
pads the frame with zero DWs, nullifies it and counts ``ev_underrun``, and
the RTL prints an error under ``VSW_ASSERT``.

A TLP without data (Fmt bit 1 of DW0 clear, bit 30 of the first word) starts
with two words in hand. Its words come from the formatter's header states,
which write on consecutive core cycles, so for a 4DW read the third word is
written two core cycles after the first. The framer sends that word five
cycles after its start decision, so the word must be seen in the FIFO by the
second cycle after the decision. The decision comes two cycles after the
first word is seen if the second word was seen one cycle after the first,
and at least three cycles after it otherwise. At 75 MHz the third word follows the
first by 26.7 ns, 3.2 word cycles, and is seen three or four cycles after
the first: three when the second was seen one cycle after the first, which
leaves one cycle to spare in every case. At 90 MHz (22.2 ns) it is seen two
or three cycles after the first, again with at least one cycle to spare.
The spare cycle covers a pointer that is sampled a cycle late. A frame with
payload keeps the three-word rule, because its words wait for the queue's
payload port. The link testbench shows the error when its core writer
pauses for four cycles after a header-only frame's second word.

Every DW of a sequenced frame (TLP or register request), and its CRC, is
written to the replay ring as it is sent. The ring is one EBR of 512 entries,
each a DW and an end-of-frame flag. A frame is committed at its CRC word, and
only then does the transmit sequence number step. A nullified frame is rolled
back out of the ring, so its sequence number is used again by the next frame.
A 128-entry table in distributed RAM holds the ring address at which each
sequence number's frame starts.

An ACK or NAK carrying sequence number ``s`` is accepted only if
(``s`` - last acknowledged) mod 256 <= (last sent - last acknowledged) mod 256,
where the right side is the ``outstanding`` register. It frees the ring up to
the start of frame ``s + 1``. An ACK that repeats the last acknowledged number
is accepted and frees nothing. The frame-order testbench checks the range
across the wrap (``ack_wrap``). A NAK also requests a replay, as do
the replay timer (2,048 cycles without progress while frames are
unacknowledged) and a resume. At the next frame boundary the framer sends
three idle words while its two-stage ring read (the EBR latch and output
register) fills, and then the ring from the oldest unacknowledged frame up to
the last committed one. Short frames may go out between replayed frames, each
followed by three more idle words. A NAK that arrives during a replay restarts
it from the new oldest frame at the next boundary. ACK and NAK frames are
applied in a three-cycle pipeline, one at a time, which is far faster than
they can arrive.

A new frame is started only with 73 free ring entries, enough for the longest
frame (71 DWs with a 64-DW payload and a digest) with a margin for a count that
is a cycle old, and only while the unacknowledged count is below 124. That
count is a register that can miss the frame of the last cycle, so a frame can
start with 124 frames unacknowledged and at most 125 are ever outstanding,
which keeps the sequence window below half of the 256 numbers. The ACK fit
test uses the same register,
which is safe because no ACK can name a frame that ended a cycle ago.

Ring size and the ACK limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring must hold everything sent during one acknowledgement round trip. We
count that from the CRC word of a frame leaving our framer to its ACK being
applied, in word-clock cycles, each of which sends one DW. The far end holds
its ACK behind its own TLPs for up to the ACK limit of 128 cycles (see the
next section), and a late ACK then still waits for the frame on its wire, or
for a short frame and one TLP:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Our framer register, PHY gearing and far receive alignment and deskew
     - 5
   * - Far receiver: input register, CRC verdict, publish
     - 3
   * - Expected sequence number into the far transmit clock
     - 3
   * - ACK limit at the far transmitter
     - 128
   * - Limit flag and the choice a cycle ahead
     - 2
   * - A short frame and the far frame in flight, longest frame
     - 73
   * - ACK frame, PHY gearing and our alignment and deskew
     - 7
   * - Our receiver, ACK FIFO into ``tx_clk``, three-cycle ring update
     - 11
   * - Total
     - 232

The ACK covers every frame received before it starts, so one ACK per round
trip is enough. With the 71 DWs of the oldest frame itself the ring holds at
most 303 DWs when both directions carry the longest frames back to back. The
smallest block RAM gives 512, and after the 73 entries kept free for the next
frame 439 remain, so the transmitter never waits for ring room without a
link error, with 136 cycles to spare. The replay timer restarts on every ACK
that frees frames, and the longest time without one under load is the same
303 cycles, against 2,048. An ACK limit of up to 264 cycles would still fit
the ring. It must be at least 75 cycles (the longest frame and a short frame,
73 words, and the two cycles of the limit flag and the choice), because the
ACK would otherwise be late again after every TLP and, since a late ACK goes
before a late FC update, the FC updates would never go. A
late ACK or a replay from a link error still does not stall the link at once,
since the ring covers a round trip of 439 cycles (3.7 us).

For example, with 256-byte writes back to back both ways, the far end
publishes our frame *n* and its expected number moves, but its wire is busy
with its own writes. 128 cycles later its ACK is late and goes at the end of
the write on its wire, covering *n* and the frames that arrived after it. The
testbench's full-load run (``full_load``) sends 400 such writes each way with
both wires busy in every cycle measured and sees no replay and no wait for
ring room.

Short frames and their order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A TLP goes ahead of an ACK or FC update that is due, because the short frame
loses little by waiting one frame more and the TLP is what the latency bounds
count. A short frame that has waited its limit goes first, so that the far
end still gets its ACKs and credits under full load. An ACK is due when our
expected sequence number has moved since the last ACK or a duplicate asked
for one, and its wait counts from then. The credit unit decides when an FC
update is late (see flow control below).

At every frame boundary the framer picks the first of these that applies:

#. the idle word that must follow the link coming up
#. a NAK that our receiver asked for
#. an ACK that has waited 128 cycles (``ACK_LIMIT_LOG2`` = 7)
#. the start of a replay (asked for by a NAK, the replay timer or a resume)
#. a late FC update
#. waiting work: the next frame from the core FIFO (or its discard, see
   below), or the rest of a replay that stopped for a short frame
#. an ACK
#. an FC update
#. an idle word.

Waiting work is a replay that is asked for or in progress, or a core frame
whose first word has landed in the prefetch, or lands in the next cycle, and
which can start (ring room, release FIFO not full, no freeze). A frame that
cannot start does not count, or two ends with full rings could hold each
other's ACKs. The word on its way counts because the choice is made a cycle
ahead. Without it a short frame that is not late was chosen in the cycle
before a TLP landed and started as it landed. The late ACK and
FC update (items 3 and 5) go ahead of waiting work only when the frame
started last was not a short frame. After any ACK, NAK or FC frame, the
waiting work therefore goes next unless a NAK or a replay is due.

The choice is made a cycle ahead from registered inputs, so a source that
turns up in that cycle waits for the next boundary. Queued frames are still
discarded while the transmitter is not active, but a frame is started only on
a choice made while it was active. In the first active cycle after a resume or
restart the idle word is therefore chosen, and then a resume's replay, ahead
of the frame waiting in the TX FIFO. ACK and NAK carry our
expected sequence number minus one, as seen in the transmit clock. That value
only grows, so a NAK never acknowledges less than an earlier ACK did. A
replay in progress stops between frames only for a NAK, a new replay request
or a late ACK or FC update.

Without link errors no short frame starts between the landing of a TLP's
first word and the TLP itself unless it is late, and then only one. On an idle
transmitter a TLP starts in the cycle after its first word lands, and its
header is on ``tx_word`` a cycle later. The table gives how much later than
that it can start:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - When the TLP's first word lands
     - Later start, in word cycles
   * - transmitter idle, or sending a short frame
     - 1, when a late ACK, a late FC update or a NAK was chosen in the cycle
       before. A short frame that is not late adds nothing.
   * - another TLP on the wire
     - the rest of that TLP, then 2 for one late short frame
   * - a run of TLPs back to back (the UR flood)
     - 2 for each late short frame between two of them. An ACK is late at
       most once in 128 cycles, a class late by its wait once in 64, and
       updates late on low credit come at most once in 32 cycles over all
       classes.

The frame-order testbench pushes reads at every phase of a stream of short
frames that are not late (``landing``) and sees every read start one cycle
after it lands, with no short frame in between. Before the word on its way
counted, the same run gave 2 cycles and one short frame.

A late ACK waits at most for a short frame and the longest frame, 73 cycles
past its limit. A late FC update can wait for the frame on the wire, a late
ACK and one more TLP, 146 cycles past the moment it became late. Each older
late class ahead of it adds its own FC frame, a TLP, a late ACK and a TLP, 146
cycles again, so the *k*-th of the three classes goes at most 64 + 146\ *k*
cycles after it became due: 210, 356 and 502 cycles. For example, with three
TLPs waiting, an ACK due and an FC update requested while the first is on the
wire, all three TLPs go back to back and the ACK and FC frames follow them,
unless the run lasts 64 cycles more.

A discard of SoC-sourced frames under ``drop_soc`` counts as waiting work,
one discarded frame (at most 36 core words, one a cycle) at a time. Late
short frames go between discarded frames as they do between TLPs, and the
others wait until the discards end. The TX FIFO holds at most 512 words, so a
run of discards lasts at most 512 cycles (4.3 us). We keep short frames that
are not late behind it, although the wire is idle, because the UR behind the
flush would otherwise find one of them started at the end of the run.

These rules are checked by the ``link_order`` configuration of the link
replay model and by the frame-order testbench (``tb_link_order``), see the
verification section.

Replay protocol decisions
~~~~~~~~~~~~~~~~~~~~~~~~~

The replay rules are the ones checked by the link replay model
(``model/murphi/link_replay.m``, go-back-N over two lossy, corrupting channels
with retrains). These are its decisions as built:

* One NAK per error burst. The receiver sets a flag when it sends a NAK and
  clears it when a good frame with the expected sequence number arrives, so
  a burst of bad frames costs one NAK. A lost NAK is recovered by the replay
  timer.
* The flag clears on that arrival whether the frame is then published or
  refused. PCIe clears NAK_SCHEDULED when the TLP with the expected sequence
  number is taken, and its receiver never refuses one, because flow control
  guarantees room. Our parser and register request FIFO can refuse, and the
  arrival of the expected number shows that the far end has acted on the
  last NAK, so a refused replay gets a NAK of its own at once instead of
  waiting for the 2,048-cycle replay timer. That costs at most one NAK per
  replay. The back-to-back testbench refuses every frame for 1,500 cycles
  (``refused``) and sees 22 NAKs and no expiry of the far end's replay timer.
  With the flag cleared only by a published frame the same run sends one NAK
  and the timer expires.
* A duplicate always gets an ACK, even when the expected number has not moved,
  because the far end is waiting for it.
* A NAK first acknowledges up to its sequence number and then replays from the
  oldest unacknowledged frame.
* A nullified frame does not use up a sequence number, and the receiver does
  not NAK it.
* The window is half the sequence space, so "already received" and "ahead"
  can always be told apart.
* A resume replays everything unacknowledged and clears the NAK flag. A
  restart empties the ring and starts both sequence numbers at zero.

The ``link_order`` configuration of the same file checks the frame order on
an error-free link, one tick per word, with figures scaled down from the
link's (frames of 2 and 4 words, ACK limit 8, FC limit 4). We send TLPs at
full load, and the far end's framer picks among its own TLPs, which may
arrive in any tick, its ACKs and its FC updates, which may be requested in
any tick. The model checks that our transmitter never waits for ring room and
its replay timer never expires, that no ACK or FC update waits past the bounds
above, and that a waiting TLP never has two short frames ahead of it. The
ring and timer of the model are just above the round trip of its own figures.
These are the decisions that it led to:

* A late FC update goes ahead of a non-late ACK. With the ACK first, a far
  end whose link receives a frame in every tick sent an ACK at every
  boundary and its FC updates never went.
* The ACK limit is more than the longest frame and a short frame. With a
  limit of 5 ticks and 4-tick frames the late ACK went after every TLP, ahead
  of the late FC update, which never went.
* A late short frame goes ahead of a waiting TLP only when the last frame
  started was not a short frame, so a TLP that arrives while an ACK is on the
  wire is not held behind a late FC update too.

The ``link_order_fc`` configuration gives the far end two credit classes
with an update each, sent oldest first among the late ones, and lets a
request be late at once (low credit) once 2 ticks have passed since the last
update. It checks that every update goes within the FC limit and one step of
a frame, a late ACK and a TLP for each class, as the link's bound above
states. With the youngest late class first it fails at once. The third class
is left out because it takes the model past five minutes (more than 12
million states after 290 seconds on one thread). Each older class adds the
same step, which the two-class model checks once, and the frame-order
testbench's ``classes`` run checks three classes on the RTL.

The model does not cover link errors with this order (the lossy
configuration above does, where the order between short frames and TLPs on
one wire plays no part), and the far end's own replay.

Flow control
------------

We advertise class credits (P, NP, Cpl) with PCIe CREDIT_LIMIT semantics. The
limit for a class is its base plus the credits that the core has returned on
``cr_*``. The core-side sums cross into ``tx_clk`` by a toggle handshake every
few cycles. The bases start at the ``INIT_*`` parameters, which match the
parser's FIFOs (12 P, 8 NP and 12 Cpl headers, 124, 8 and 124 data credits,
with 10 NP headers on the host link).

An FC update for a class is due as soon as its header limit has moved, and
32 cycles after its data limit alone has moved. It takes the limit of the
cycle it starts in, so under load the returns of a burst still cost one
frame, while on an idle link the far end sees each header come back at once.
All three classes are sent again every 4,096 cycles (34 us), after a resume
and after a restart, which repairs any lost update. Each update carries one
class, and the credit unit offers the framer one class at a time:

* the oldest late class, if any class is late, otherwise the oldest due one
* a class is late once it has been due for 64 cycles (``FC_LIMIT_LOG2`` = 6),
  or when the far end can see no more than half of the headers that we
  advertise for it and no update has started for 32 cycles
  (``URGENT_GAP_LOG2`` = 5)
* a class that becomes due is younger than every class already due.

The headers that the far end can see are the header limit we last sent less
the headers our receiver has taken since. The receiver's consumed header
counts reach ``tx_clk`` by a toggle handshake like the returns, so they are up
to about ten cycles old, and TLPs still on the wire are not in them. The
threshold is half of the ``INIT_*`` header window: 6 P, 4 NP and 6 Cpl
headers on the SoC link, and 6 P, 5 NP and 6 Cpl headers on the host link.
Data credits are left out. The 124 data credits of P and Cpl cover
seven 256-byte TLPs, 4.1 us of wire time and far more than any loop, so the
TLPs that run short at the link rate are the small ones, and they run short of
headers. NP has as many data credits as headers on the SoC link (8), and 8
data credits for 10 headers on the host link, where a run of NP requests
that carry data runs short of data credits before headers. A class that is low on
headers is also due at once for a data-only change. The 32 cycles keep a run
of short TLPs from getting an update ahead of each of them. In a burst of
URs of 5 words with their short frames, 10 on the host link (about 56
cycles) or 8 on the SoC link (about 46 cycles), at most two go ahead of URs,
and one late ACK, which is the 6 words counted before this rule.

Oldest first matters under load. With a fixed order the class that came
first in it took every turn while its returns kept coming, and in the
frame-order testbench's ``classes`` run (256-byte writes back to back, all
three classes returning a header every core cycle) the Cpl class got one
update in 300 writes and waited 21,074 cycles. In age order each class got 54
or 55 updates and waited at most 424 cycles, inside the 502 of the bound
above (``runs/link-credit-loop.md``).

Credit loops under load
~~~~~~~~~~~~~~~~~~~~~~~

A credit loop runs from the far end sending a TLP to the credit of that TLP
being visible to it again. Let *L* be the loop with the update sent at once,
*I* the longest time that a returned credit can wait for the next update to
start, and *t* the far end's time per TLP. The far end never waits for credit
if its window *W* covers the loop, *W* >= (*L* + *I*) / *t*, and otherwise it
gets at least *W* / (*L* + *I*) TLPs a second.

On an idle link *I* is a few cycles. With the opposite direction fully
loaded by frames of *T* words, an update can start only at a frame boundary,
once per *T* + 2 cycles. When the far end is short of credit every update is
late, but the next one must wait 32 cycles, and a late ACK (once per 128
cycles) takes the boundary before it. For the longest frames (71 words) the
ACK is late at every second boundary, so *I* = 146 cycles (1,217 ns). For
64-byte writes (21 words) the updates take every second boundary and an ACK
sometimes one more, so *I* = 69 cycles (575 ns). These are cycles of the
120 MHz word clock, so *I* is the same on both grades.

.. list-table::
   :header-rows: 1
   :widths: 30 6 14 10 16 24

   * - Loop, opposite direction
     - *W*
     - *L* at 90 / 75 MHz (ns)
     - *I* (ns)
     - At least at 90 / 75 MHz (M/s)
     - *W* needed for the link rate at 90 / 75 MHz
   * - SoC link Cpl, one-DW completions (*t* = 50 ns), idle
     - 12
     - 463 / 523
     - 25
     - 20.0 / 20.0 (link)
     - 10 / 11
   * - the same, 64-byte writes to the SoC
     - 12
     - 463 / 523
     - 575
     - 11.6 / 10.9
     - 21 / 22
   * - the same, 256-byte writes to the SoC
     - 12
     - 463 / 523
     - 1,217
     - 7.1 / 6.9
     - 34 / 35
   * - host link NP, 3DW reads (*t* = 41.7 ns), idle
     - 10
     - 411 / 451
     - 25
     - 22.9 / 21.0
     - 11 / 12
   * - the same, 256-byte completions to the host (69 words)
     - 10
     - 411 / 451
     - 1,183
     - 6.3 / 6.1
     - 39 / 40

The SoC link's Cpl *L* is a top-level loop measured with the earlier 32-cycle
FC wait, less that wait (267 ns): 730 ns at 90 MHz and 790 ns at 75 MHz
(``runs/route-match-rate-intx.md``, ``min_completions`` on d359fda). The
wait is in word-clock cycles and the rest of the loop partly in core cycles.
The two clocks put 27 core cycles into it, and a core cycle is 2.22 ns longer
at 75 MHz (60 ns in all). On ae22d9c ``min_completions`` (200 one-DW
completions from the SoC back to back, ``VSW_RATES=1``) took 19.73 M/s at the
SoC pins with no credit wait at both clocks, as the idle Cpl row says. For
the longest frames *I* is 142 cycles for 69-word completions.

The host link's NP *L* + *I* is measured on an idle link by
``host_read_rate``: the host sends 300 one-DW reads back to back to one port,
the SoC holds them, and reads 50 to 250 leave the host every 43.58 ns at
90 MHz and every 47.62 ns at 75 MHz on 0bcbd3f, so ten reads take 435.8 and
476.2 ns. A host NP request returns its credit as it goes into the NP lane of
the downstream queue's input FIFO (queues chapter), and the link advertises
10 NP headers, the most that leaves the UR flood allowance of the latency
chapter at 6 words.

So with the opposite direction fully loaded no loop reaches the link rate for
minimum-size TLPs with the headers that we advertise. At 90 MHz the Cpl loop
needs 21 headers behind 64-byte writes and 34 behind 256-byte writes, and the
host NP loop needs 11 on an idle link and 39 behind 256-byte completions. At
75 MHz they need 22, 35, 12 and 40. On an idle link the host NP loop gets
22.9 and 21.0 M/s, above the 18.8 M/s that the test requires and below the
24.0 M/s of 3DW reads at the link rate. The Cpl window cannot grow without
growing the parser FIFOs that it matches and the queue reserve that must hold
it (``res_hdr`` and ``res_data`` in the ordering queues chapter), and the
host NP window cannot grow without lengthening the UR flood, so this is a
limit of the design.

The back-to-back testbench measures the loop of its own endpoints
(``credit_loop``, one-DW completions from B against A's 12 Cpl headers, A
returning each header 150 ns after its parser takes it). On ae22d9c
``test_credit_loop_rate`` gave the 90 MHz column, and its cases run with
``+core_ps=13333`` the 75 MHz column:

.. list-table::
   :header-rows: 1

   * - A's wire
     - 90 MHz (M/s)
     - 75 MHz (M/s)
   * - idle
     - 18.40
     - 17.26
   * - 16-DW writes back to back (21 words)
     - 12.14
     - 12.41
   * - 64-DW writes back to back (71 words)
     - 9.45
     - 9.07

On an idle link the loop was 645 ns at 90 MHz and 676 ns at 75 MHz, where B's
writer itself stops at 18.75 M/s (``runs/link-credit-loop.md``). Under load
*I* sets the rate, so it hardly changes with the core clock. The rule of a single FC wait of 64 cycles and a
fixed class order gave 9.17 and 7.34 M/s under the two loads at 90 MHz
(``runs/link-credit-loop.md``, RTL of 9ae90d6). The test runs at 90 MHz with
floors of 18.0, 11.6 and 8.9 M/s.

A clean restart is where credits need care. The far end starts its consumed
counters from zero, but TLPs it sent before the restart may still sit in our
RX FIFOs, and their credits come back later. The receiver therefore counts
the credits of every TLP it publishes, and at a restart the transmitter lowers
each base by that count. For example, with 12 P header credits, 40 returned and
47 consumed, the limit is 52 and 7 headers are still in the FIFO. After the
restart the base becomes 12 - 47 = -35 and the limit -35 + 40 = 5 (mod 256),
which is the free space. When the 7 headers have come back the limit is 12.

Credit limits received from the far end (FC on both links, PORTFC from the
SoC) go to the core through a 16-entry FIFO as ``{port, class, header limit,
data limit}``. A full FIFO drops the update and counts it, and the next refresh
repairs it. The framer never checks credits.

Register requests
-----------------

On the SoC link a good, in-sequence register request frame is written as one
60-bit entry into a 16-entry FIFO towards the core at its CRC verdict. A full
FIFO refuses the frame, which is then NAKed and replayed like a TLP.

Side channel
------------

The SoC link sends side-channel frames on its two extra lanes, one byte per
word-clock cycle, most significant byte of each DW first. The core writes each
frame (header, body, with its length in the header) into a 512-entry FIFO that
publishes whole frames only and is read, like the TX FIFO, through the EBR
output register. A copy engine moves frames at one DW per cycle into a
1,024-entry ring, writing the side-channel sequence number into the header and
appending the CRC. It folds each DW into the CRC a cycle after copying it, so
every frame takes one cycle more than its length. A serializer sends the ring.
The ring is also the replay buffer, with the same rules as the main link:
SIDE_ACK frees it up to a frame, SIDE_NAK and a 4,096-cycle timer send the
serializer back to the oldest unacknowledged frame, and an idle DW always goes
ahead of a replay. A frame body may not exceed 256 DWs, and the copy engine
starts a frame only with 262 free entries (258 for the frame and a margin for
a count that is three cycles old). The ring holds three such frames, so a
trace frame can start while the one before waits for its acknowledgement. With
512 entries only one fitted, and the side lanes carried 93.8 MB/s instead of
120 MB/s (``runs/toptb-rates.md``).

The side lanes carry zero bytes when idle. A receiver at the SoC finds a frame
as the first non-zero byte after at least four zero bytes. That byte is the
top of the header, which is never zero because the type is not 000. Frames
follow each other with no idle bytes and bodies contain runs of zero bytes, so
the receiver takes that byte as a header only if the DW it starts reads as
type 001 with length 256 or type 010 with length 2, with the ten bits between
sequence number and length zero, and otherwise goes on hunting. It then
checks the CRC. After a bad frame it must hunt for four zero bytes again.

Host link: tracker release and drop_soc
---------------------------------------

On the host link the framer reports every frame that carries
``VSW_TW_RELEASE``: ``rel_dropped`` = 0 once its CRC word has been sent on its
first transmission, 1 if it was nullified or discarded. The report uses the
tracker fields of the frame header, which then go out as zeros. A report for a
frame that is later replayed is not repeated. While ``drop_soc`` is high (two
flops into ``tx_clk``), a SoC-sourced frame in flight is nullified at its CRC
word, and SoC-sourced frames reaching the head of the FIFO are read out and
discarded at one word per cycle. Replays are never nullified, because their
release reports went out already.

Link down
---------

The PHY raises ``link_resume`` when both ends reported ``dl_state_kept`` in
the training handshake, and ``link_restart`` otherwise. ``dl_state_kept`` is
0 after a core reset, 1 after the first restart, and 0 again when the link has
been declared down by the timeout.

* Resume: both ends keep their sequence numbers and rings, and the transmitters
  replay what was not acknowledged. The core notices nothing.
* Restart: rings empty, both sequence numbers start at zero, credit bases are
  lowered as above and all FC limits are sent again. ``link_down`` rises.

``link_down`` (core clock) is high from reset until the first restart, at
every later restart, and when ``rx_link_up`` has been low for 2^15 core cycles
(364 us at 90 MHz, 437 us at 75 MHz). Typical training takes 132 us, so the
limit allows for two or three attempts. ``link_down`` falls once the link is up
after a restart and at least 2^10 core cycles after it rose, so the core always
sees it. From a restart, and while ``link_down`` is high, the framer discards
frames from the TX FIFO as they reach the head (with dropped release reports),
so nothing queued before the loss reaches the restarted far end. The transmitter sends no frames until the
PHY is up in both directions and a resume or restart has been seen. An ACK that
is still in flight when a restart empties the replay ring (main link or side
channel) is dropped rather than checked against the emptied ring's numbers.
No directed test covers this case.

The timing figures of the link layer are in runs/link-ooc.md and, after the
receive and transmit work on the shared FIFO and the framer, in
runs/link-timing-fix.md. Its last section has the figures against the present
aims of 200 MHz (speed 8) and 170 MHz (speed 7) for both word clocks. The SoC
flavour on dabf5cb, alone and with its parser, is in runs/soc-rx-ooc-dabf5cb.md.

Resets and retained state
-------------------------

The retained state is the expected and transmit sequence numbers, the rings and
their pointers, the sequence start tables, the credit bases and returned sums
in ``tx_clk``, the consumed counts, and the read sides of the core-to-TX FIFOs.
It is reset only by ``core_rst`` (synchronized into each link clock). Every
FIFO of the link layer is also reset with the core only, and each is written
only with whole entries, so a domain reset never leaves a fragment. The same
holds for both sides of every event toggle (the counter events and the NAK,
forced-ACK and resume requests into ``tx_clk``), because a toggle cleared on
one side alone reads as one more event on the other. A domain reset therefore
neither adds nor loses an event, and an event still in flight when
``core_rst`` is asserted is lost together with the counters.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rx_rst`` alone
     - The PHY raises ``rx_freeze`` first, and we stop every retained write at
       once. A frame in progress ends with ``rxs_bad``. The receiver restarts
       in hunt with a clear NAK flag. The link then retrains and resumes, and
       the far end replays what we had not acknowledged. The core sees
       nothing.
   * - ``tx_rst`` alone
     - ``tx_freeze`` must be raised first and ``tx_rst`` asserted only after
       ``tx_frozen``, which rises once the framer is between frames and the
       words already read from the TX FIFOs have landed in their prefetches
       (at most 71 cycles, plus three). The side-channel copy keeps all of its state in
       retained registers and simply stops where it is. The DLLP scheduling,
       timers and serializer restart, the FC limits are all sent again, and
       after the resume the rings are replayed. Our receiver stays up, and
       the far end may take the few handshake words it sees as one bad frame
       without retraining, so no resume would arrive. The first cycle with
       ``tx_ready`` after the reset, with ``rx_link_up`` still high, therefore
       counts as a resume. If the far end does retrain, the usual resume
       follows, and the far end drops the repeated frames as duplicates. The
       core sees nothing.
   * - ``core_rst``
     - Clears everything, including the retained state, so the next training
       is a restart and ``link_down`` is high until it has happened.

A port in the core clock behaves as the interface page says during each of
these, because each FIFO side reports full or empty while either side is in
reset. No word-clock enable is gated by a reset net. The receiver stops its
retained writes through a flop that ``rx_rst`` clears, and each FIFO side
takes its own reset through the other-side flag that the reset presets.

Clock crossings
---------------

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Signal
     - From, to
     - Method
   * - core-to-TX words
     - core, tx
     - ``vsw_afifo``, 512 x 72
   * - side-channel frames
     - core, tx
     - ``vsw_afifo``, 512 x 33, whole-frame commit
   * - far-end ACK and NAK
     - rx, tx
     - ``vsw_afifo``, 8 x 10
   * - register requests
     - rx, core
     - ``vsw_afifo``, 16 x 60
   * - received credit limits
     - rx, core
     - ``vsw_afifo``, 16 x 32
   * - release reports
     - tx, core
     - ``vsw_afifo``, 16 x 13
   * - expected sequence number
     - rx, tx
     - gray code through ``vsw_sync2``, steps by one
   * - NAK and forced-ACK requests, resume
     - rx, tx
     - ``vsw_pulse_sync``
   * - restart toggle with consumed credits
     - rx, tx and core
     - toggle through ``vsw_sync2``. The 60-bit count is steady from one
       restart to the next and is read as data.
   * - returned credit sums
     - core, tx
     - toggle handshake. The 60-bit copy is steady while the request is open.
   * - consumed header counts
     - rx, tx
     - toggle handshake. The 24-bit copy is steady while the request is open.
   * - ``rx_link_up``
     - rx, tx and core
     - ``vsw_sync2``
   * - ``link_down``, down timeout, ``drop_soc``
     - core, tx and rx
     - ``vsw_sync2``
   * - transmitter session
     - tx, core
     - ``vsw_sync2`` (status only)
   * - counter events
     - rx or tx, core
     - ``vsw_pulse_sync``

Verification
------------

The testbench in ``tests/unit/link`` connects two ``vsw_link`` instances back
to back at word level. Endpoint A is the flavour under test and B a host-link
far end. Their transmit clocks differ by about 500 ppm, and both channels
delay words by six cycles, flip single bits and drop words at rates set per
run. The PHY model retrains both directions on framing loss or on request and
raises resume or restart according to both ``dl_state_kept`` outputs. A
parser model refuses frames at random, and the core models stall the FIFO read
ports. On the SoC link a side-channel receiver written from the rules above
answers with SIDE_ACK and SIDE_NAK, and PORTFC frames are put into idle runs
on the B-to-A lanes.

Every frame's contents follow from its id, so each checker compares whole
frames and checks that ids arrive in order without duplicates. Gaps are
allowed only across a restart, and on the host link for SoC-sourced frames
while ``drop_soc`` was high. At the end the checkers compare the credit limits
seen by B with the returned and consumed totals, the last PORTFC, and every
release report against what B received. Each counterexample of the replay
model (``tests/cases/replay_*``) is also a directed run. The commands and
results are in ``runs/link-tb.md``.

The frame-order testbench (``tests/unit/link/tb_link_order.v``) drives one
``vsw_link_tx`` with a FIFO model that has the block RAM's two read cycles,
the ACK and FC requests and the far end's ACK and NAK. It checks that reads
queued behind a frame go back to back ahead of a due ACK and FC update, that
at most one short frame goes ahead of a read arriving as they become due,
that under continuous 256-byte writes late ACKs go between the writes within
their bound, that two short frames never go between two writes with ACKs and
FC updates due in every cycle, and that a NAK of our receiver and a NAK from
the far end go ahead of waiting TLPs. With ``vsw_link_credit`` in the loop it
checks the class order under load (``classes``) and updates that are late on
low credit (``urgent``), and it checks the start of a read at every landing
phase (``landing``) and the ACK range at the wrap (``ack_wrap``). The
back-to-back bench adds the credit loop rates (``credit_loop``) and refused
replays (``refused``). Its ``resume_order`` run resumes the link with three
frames unacknowledged and a TLP waiting, and checks that the idle word goes
first and the replay ahead of the TLP. Its ``event_resets`` run loses framing
once with a receive reset in the retrain and then resets the transmit domain
alone, and checks that framing loss counts once. Every back-to-back run checks
that no toggle synchronizer of A gives more events than entered it, and under
``VSW_ASSERT`` the framer reports a frame started ahead of the idle word. The
back-to-back bench adds a run with
400 longest TLPs each way at full load (``full_load``), which must see no
replay and no wait for ring room. The results are in ``runs/link-order.md``.
