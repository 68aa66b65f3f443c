TLP parser and formatter
========================

Each link has one parser, ``vsw_parser``, which runs in the link's receive word
clock and turns the link layer's stream of good TLPs into normalized headers
(NH) and payload words for the core. On the way back, one formatter per link,
``vsw_tlp_format``, turns NH and payload words into core-to-TX words for the
link's transmit FIFO. The two sit on opposite sides of the core but share one
view of the TLP header, so they are described together.

Parser
------

The link layer hands over every frame that passed its sequence check as a DW
stream: the frame header with ``rxs_sop``, the TLP DWs, ``rxs_eop`` on the last
TLP DW, and a good or bad strobe once the CRC word is in. The parser decodes DW0
as it arrives, keeps DW1 to DW3, and packs payload DWs two to a 72-bit word
(earlier DW in bits 63:32) while the frame is still coming in. One cycle after
the last DW it writes the NH into the header FIFO. Both FIFOs publish when the
strobe says good and roll back to the last published frame otherwise, so the
core never sees part of a frame and never sees a frame that failed its CRC.

The link layer can also cut a frame short, when it freezes or the link drops,
and then sends ``rxs_bad`` before the last DW. The parser closes such a frame
as a bad one and rolls it back (``frames_cut_by_the_link``).

A commit reaches the FIFOs in the cycle of the verdict, because the header
FIFO's published pointer is on the read path. A rollback reaches them a cycle
later, from a flop, so the verdict stays out of the write pointers. That is
safe because the next frame writes at the earliest three cycles after a
verdict: a frame cut on the next frame's header cycle is judged two cycles
later, and a 3DW read behind it writes its header one cycle after that. A
rollback three cycles late fails ``frames_cut_by_the_link``, and one four
cycles late also fails ``bad_frames_back_to_back``, which sends the smallest
bad frames with good ones right behind them at every strobe timing.

We keep headers and payload in separate FIFOs so that a read queued behind a
long write is routed without waiting for the write's payload. The test
``header_passes_long_write`` holds the payload port and shows both headers
arriving.

The NH follows ``doc/spec/formats.rst``. From the SoC link the frame header's
port, tracker index and generation go into the sideband and ``from_soc`` is
set. On the host link those fields are zero. Memory and I/O addresses have bits
1:0 cleared, as the reference model's normalize does. A configuration write
keeps its data DW in Q[31:0] and puts nothing into the payload FIFO.

Malformed TLPs
~~~~~~~~~~~~~~

A malformed TLP is published with the malformed flag set and the payload flag
clear, and its payload words are rolled back, so the dispatch can drop it
without draining anything. The parser pulses ``ev_malformed`` when the core
takes such a header, for the register unit's counter. A TLP is malformed when any of these hold:

* the frame carries more or fewer DWs than the header and Length field call
  for (fewer than 3 DWs counts too),
* Fmt/Type is not one that the reference model knows: MRd, MWr, IORd, IOWr,
  CfgRd0/1, CfgWr0/1, Cpl, CplD, Msg and MsgD. Locked requests and completions,
  AtomicOps, TLP prefixes and 3DW messages are therefore malformed,
* a memory request's address and length cross a 4 KB boundary,
* a configuration or I/O request has a Length other than 1,
* a TLP with data carries more than 256 bytes (the Max Payload Size that the
  bridges advertise).

A 4DW header with an address below 4 GB is legal and is passed on unchanged.
TLP digests are not supported: the link carries no ECRC, so a frame with a
digest DW fails the length check. The Length field of a read is not checked
against a request size.

Credits and FIFO sizes
~~~~~~~~~~~~~~~~~~~~~~

The header FIFO holds 64 NHs on the host link and 32 on the SoC link, both
in LUT RAM (152 and 76 DPR16X4), so its read register is a fabric flop. A
64-deep header store left to the synthesis default goes into five block RAMs,
whose read register is the block RAM's own, 4.26 ns from clock to output at
speed 8 against about 0.4 ns for a flop; the route unit's lookup starts from
that output within the cycle (``runs/pnr-0bcbd3f-header-ebr.md``). The
payload FIFO holds 512 words in two block RAMs. The link layer advertises class credits, so the split of both
FIFOs among P, NP and Cpl is fixed here and given to the link on
``cr_adv_hdr`` and ``cr_adv_data``.

Both ports towards the route unit leave from flops. The payload word passes a
fabric register behind the block RAM, whose own output holds the next word, so
the pair still passes one word per cycle. A read has no payload, so this
register adds nothing to the read path, and the first word of a write is in it
long before its header has been looked up.

.. list-table:: Advertised credits
   :header-rows: 1
   :widths: 20 20 20 40

   * - Class
     - Header credits
     - Data credits
     - Payload words at most
   * - P
     - 12
     - 124
     - 248
   * - NP
     - 10 host, 8 SoC
     - 8
     - 16
   * - Cpl
     - 12
     - 124
     - 248
   * - Total
     - 34 host, 32 SoC
     - 256
     - 512

A data credit is 16 bytes, four DWs. A TLP of ``n`` DWs takes ``ceil(n/4)``
credits and ``ceil(n/2)`` words, which is never more than two words per credit,
so the 256 data credits fit the 512 words whatever the sizes. Each header takes
one header FIFO entry, and the header credits never exceed the entries. A
sender that keeps to these credits can never find a FIFO full. NP gets few
credits on purpose. Reads carry no data, and a small NP allowance keeps the
backlog of reads behind a dead SoC link short. The host gets 10 NP headers
because its read credit loop, which runs through the downstream queue's NP
lane, needs them for 18.8 million reads a second at 75 MHz (link chapter,
credit loops), and 10 is the most that leaves the UR flood of the latency
chapter at 6 words. The 124 P data credits are
almost eight 256-byte writes, which covers a credit round trip of about 4 us at
the full link rate.

The parser also counts the credits consumed per class as each frame is
published (``cr_rcvd_hdr`` mod 256 and ``cr_rcvd_data`` mod 4096, in PCIe
CREDITS_RECEIVED form). Configuration writes count one NP data credit although
their data travels in the NH. The class comes from the Type field alone, as in
the link layer and in PCIe flow control, so a malformed TLP counts in the class
its sender spent: Cpl for CplLk and CplDLk, P for a message with a 3DW header,
and NP for MRdLk or an AtomicOp.

If a frame does find a FIFO full, ``rxs_accept`` is low at its strobe. The link
layer then does not step its expected sequence number, so the frame is
replayed, and ``pub_lost`` and ``ev_lost`` are pulsed. ``rxs_accept`` is one
LUT from flops (``accept_ready``, which holds the next value of the header
written, header lost and frame lost flags, and the payload FIFO's full flag),
because it enters the link layer's sequence logic in the same cycle. The test
``full_fifo_refuses_frame`` stalls the core until the header FIFO fills and
checks that the refused frames come through when they are sent again.
``full_payload_fifo_refuses_frame`` does the same for the payload FIFO.

Our link layer always strobes two cycles after the last DW, which is the first
cycle in which the header is written, so there ``accept_ready`` was loaded by
the branch that tests the frame before its header is written. The parser must
still refuse a lost frame when the strobe comes later, and the test
``late_strobe_refuses_lost_frame`` strobes three to six cycles after the last
DW while the payload FIFO fills. It checks that every frame is taken exactly
when it is published, so it catches a frame-lost term missing from the
header-written branch, which no test with the link's own timing can see.

Throughput
~~~~~~~~~~

The worst case for the payload FIFO is a stream of 256-byte 4DW writes with no
idle word between frames. Each frame is 70 words on the link (header, 4 header
DWs, 64 data DWs, CRC) and 32 payload words, so the payload FIFO fills at
120 MHz x 32 / 70 = 54.9 M words/s. The core reads one word per core cycle, 75 M
words/s at grade 7. A frame is published only when its CRC has passed, so the
backlog peaks at one frame. ``back_to_back_max_writes`` sends 200 such frames at
grade 7 clocks and reads a peak backlog of 31 words, with no frame lost.

Resets
~~~~~~

The parser's own state follows ``rx_rst``. Both FIFOs' write sides follow the
core reset only, through a reset synchronizer into the receive clock, and so
does the receive side of the ``ev_lost`` toggle, whose core side is reset with
the core. A receive
reset in mid-frame leaves the write pointers wherever the frame stopped, so the
parser rolls them back on every clock edge during the reset and on the first
edge after it. A core reset empties both FIFOs, and frames that arrive while the
write side is still held in reset are refused and replayed.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rx_rst``
     - The frame in progress is dropped and rolled back. Published frames stay
       in the FIFOs. The first frame after the reset is received whole
       (``receive_reset_mid_frame``), and a frame lost before the reset is
       counted once (``receive_reset_adds_no_lost_event``).
   * - ``core_rst``
     - Both FIFOs are emptied and the core side shows nothing valid. The write
       side reports full until its reset has passed, and the link replays what
       it refused (``core_reset_mid_traffic``).

Formatter
---------

The formatter takes one NH at a time with its release flag and then the
payload words that belong to it. It works out the frame length from the
header, waits until ``tx_free`` covers the whole frame, and then writes every
word of the frame on consecutive core cycles, so the framer can start sending
before the frame is complete. ``tx_free`` is taken to count every write up to
the previous cycle, as the ``wr_free`` output of ``vsw_afifo`` does, and the
write made in the current cycle is subtracted.

Both readies are flops. ``in_ready`` is high in every cycle in which the
formatter will be idle, whatever header is offered, and ``pw_ready`` is high
exactly while a frame's payload is being written. Each is decoded from the
current state and the payload word's valid and last flags, not from the next
state, which keeps ``pw_valid`` within four LUT levels of the flops. A header
therefore never waits in its sender for the room check. The room check itself uses two flags
registered from the previous cycle's free count, each with one word to spare,
because the formatter writes at most one word a cycle:

.. list-table:: Room flags
   :header-rows: 1
   :widths: 30 30 40

   * - Frame
     - Largest size
     - Starts when the previous cycle had
   * - header only (also a configuration write)
     - 3 words
     - at least 4 free words
   * - payload of 1 to 64 DW
     - 35 words
     - at least 36 free words

A frame that fits its flag starts in the cycle its header is taken when it
has no payload or its first payload word is already there, so idle latency is
unchanged. A frame that fits its flag but still waits for its first payload
word is held in the formatter and starts in the cycle that word arrives, since
the TX FIFO can only have drained in the meantime. Any other frame is held
until a registered exact check of its own length passes, which costs two
extra cycles. The parser rejects payloads above 64 DW as malformed, so only a
nearly full TX FIFO delays a frame that way.

The host arbiter loads its payload register a cycle after its header
register. A one-DW completion that finds the formatter idle is therefore taken
a cycle before its payload word and takes four cycles, and completions that
queue behind one another take three, one per word. At 75 MHz the link has
3.75 cycles for each such frame. Until the held frame started as soon as its
word came, the wait cost two cycles, and completions left the host link every
four cycles on average (runs/one-dw-completions.md).

The first word is ``{frame header, DW0}``. A memory request whose address is
below 4 GB goes out in the 3DW form, as PCIe requires, whatever form it
arrived in. A 4DW header puts the payload one DW later than the queue words
hold it, so those words are shifted through a carry register, and a frame
with an even payload count gets one extra word at the end. A configuration
write takes its data DW from Q[31:0].

.. list-table:: Frame header and flags
   :header-rows: 1
   :widths: 24 38 38

   * - Field
     - SoC link (``HOST = 0``)
     - Host link (``HOST = 1``)
   * - port
     - NH port
     - 0
   * - tracker index, generation
     - NH sideband
     - NH sideband when ``in_release`` is set, otherwise 0
   * - release (bit 68)
     - 0
     - ``in_release``, on the first word
   * - soc_sourced (bit 67)
     - 0
     - NH ``from_soc``, on every word
   * - class (66:65)
     - P, NP or Cpl, on every word
     - the same

The source decides which completions release a tracker entry, because it
already knows whether a completion is the last one. The sequence number field
is left zero for the framer.

The payload source must present every word of a TLP once its header has been
taken, without gaps. If ``pw_valid`` drops in the middle of a frame the
formatter waits and pulses ``ev_gap``, which would leave a hole in a frame that
the framer may already be sending. The testbench counts such gaps and requires
none.

Size and timing
---------------

.. list-table:: Out-of-context results
   :header-rows: 1
   :widths: 20 12 12 10 23 23

   * - Unit
     - LUT4
     - FF
     - EBR
     - speed 8
     - speed 7
   * - vsw_parser
     - 922
     - 1,031
     - 2
     - 223.1 MHz receive, 191.4 MHz core
     - 193.7 MHz receive, 161.0 MHz core
   * - vsw_tlp_format
     - 341
     - 177
     - 0
     - 171.8 MHz
     - 151.8 MHz

The parser figures are from commit dabf5cb, seed 1, as ``make ooc`` runs it
(runs/soc-rx-ooc-dabf5cb.md, which also has seed 2 and the parser timed
together with the SoC link). The receive side aims at 160 MHz on both
speeds. Each header DW has its own flag beside the count (``at_dw``), so the
DW captures and the 4 KB test start from one flop rather than from a count
compare. The length check is made a cycle before the header write, from the
count that the frame will have (``size_bad``), so the malformed flag in the
header word is one LUT of four flops. The commit takes ``accept_ready`` in
place of the header written, header lost and frame lost flags, whose
conjunction it holds, so the commit is two LUTs from flops on its way into
the published pointers. The testbench checks ``size_bad`` against the final
count at every header write, and ``accept_ready`` against the three flags in
every cycle. The core side is limited by the payload FIFO's block RAM
clock-to-out into the payload register, far above the core aims. The
formatter meets its 120 and 100 MHz targets. Its figures predate the held
frame's early start (7909c46) and the per-state readies (f51aea7), which
were not timed alone.

Verification
------------

Both testbenches are cocotb in Icarus and check against the reference model's
``Tlp`` encoding and ``normalize``. ``tests/unit/parse/test_parse.py`` runs the
parser with the SoC flavour at grade 7 clocks (120 MHz receive, 75 MHz core),
the host flavour at grade 8 clocks, and the formatter for both links.

.. list-table:: Parser and formatter tests
   :header-rows: 1
   :widths: 34 66

   * - Test
     - What it checks
   * - random_traffic_with_bad_crc
     - 300 TLPs of every kind, one in six with a bad CRC, strobes early and
       late, frames back to back, core stalling at random
   * - malformed_tlps
     - every rule above, each between good reads, and legal corner cases
       (4 KB read at a page start, write ending at a page end, 4DW below 4 GB)
   * - bad_crc_rolls_back_mid_frame
     - a 256-byte write with a bad CRC and a read behind it
   * - header_passes_long_write
     - a read header overtakes a held 256-byte payload
   * - receive_reset_mid_frame, core_reset_mid_traffic
     - each reset alone in mid-traffic, and a frame in the first cycle after it
   * - back_to_back_max_writes
     - 200 back-to-back 256-byte writes at grade 7 clocks, no loss
   * - credits_by_class
     - consumed credits per class against the model's ``credits()``
   * - reserved_types_credited_by_type
     - malformed CplLk, CplDLk, 3DW Msg and MsgD and MRdLk count as Cpl, Cpl,
       P, P and NP with their data credits
   * - non_tlp_frames_ignored, full_fifo_refuses_frame
     - other frame types leave no trace, refused frames are replayed
   * - full_payload_fifo_refuses_frame
     - 256-byte writes with only the payload side stalled, so the payload FIFO
       fills first, and the refused frames come through when replayed
   * - receive_reset_adds_no_lost_event
     - the same writes lose one frame, which ``ev_lost`` counts once, and a
       receive reset alone after it adds no count
   * - frames_cut_by_the_link
     - frames ended by ``rxs_bad`` before their last DW, also on the next
       frame's header cycle
   * - bad_frames_back_to_back
     - 150 header-only and one- or two-DW frames, most with a bad CRC, at gaps
       of zero to two cycles: only the good ones come out, whole, and only
       they count credits
   * - random_frames, four_dw_below_4g_goes_out_3dw, full_rate_minimum_frames
     - formatter words against the model's wire form with a 40-word TX FIFO
       that drains at random, the 3DW rule, and one 3DW read every two cycles
   * - slow_drain_short_frames
     - header-only frames into a TX FIFO that drains one word in ten cycles,
       with no overflow
   * - reset_mid_frame_and_first_cycle
     - formatter takes and writes nothing in reset, and a header in the first
       cycle after it goes out whole
   * - one_dw_completions_at_link_pace
     - 200 one-DW completions through a model of the host arbiter's hand-over,
       arriving one per 3.75 cycles: no frame starts more than 4 cycles after
       the previous one and they leave at the arrival rate. 200 more arriving
       at once leave one every 3 cycles
