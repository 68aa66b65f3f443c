Link PHY
========

Each direction of a link is a source-synchronous bus of eight data lanes and a
forwarded clock, 480 Mb/s per lane. The transmitter drives the lanes from
ODDRX2F cells on a 240 MHz edge clock and forwards that clock as a data lane
carrying ``1010``, so clock and data leave edge-aligned. The receiver takes the
forwarded clock through ECLKSYNCB as its edge clock (``rx_eclk``) and divides it
by two in CLKDIVF for its word clock (``rx_clk``, 120 MHz). Each data lane goes
through a DELAYF and an IDDRX2F, which hands four bits per ``rx_clk`` cycle to
the fabric. Training then finds a good tap for every lane, fixes the bit and
word boundaries, lines the lanes up and agrees with the far end that the link
is usable. From then on the link layer sees one aligned 32-bit word per cycle.

Both ends of a link follow the rules below. The far ends (the PCIe controller
chip and the SoC) are ours too, and the testbench link model is written from
this page, so every value here is exact.

Bit order
---------

Word bit ``4l+3`` to ``4l`` travels on lane ``l``, the most significant bit
first in time. For example, word ``32'h9C9C95D2`` puts ``2`` (``0010``) on lane
0 and ``9`` (``1001``) on lane 7. The forwarded clock is high for the first and
third bit of every word, so its rising edges mark every second bit boundary.
The receiver does not rely on which edge starts a word. Alignment finds that.

The SoC transmitter has two more lanes for the side channel. Side lane ``s``
(pins ``soc_tx_side[s]``) carries ``tx_side_word[4s+3:4s]``, again most
significant bit first, in the same bit slots as the main lanes.

Training sequence
-----------------

A receiver trains after its domain reset and after every retrain. It steps
through these states, which ``link_state`` reports.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - ``link_state``
     - State
     - What happens
   * - 0
     - reset
     - The receive domain is in reset (no forwarded clock yet, or a retrain).
   * - 1
     - wait
     - 256 words with every DELAYF loaded to tap 0, so a far end that retrains
       because of us has time to start its pattern.
   * - 2
     - sweep
     - For each tap 0 to 127: settle 8 words, then compare ``SWEEP_WORDS``
       words (32 by default), then search 16 rotations. A tap passes on a lane
       when every nibble equals the one four words earlier and the last 16
       bits, rotated by some bit count, equal the lane's pattern.
   * - 3
     - align
     - Every lane is parked at the centre of its longest passing run of taps
       (``start + width/2``, the first run wins a tie). A lane narrower than 8
       taps restarts training, and so does a sweep in which the delay did not
       move (below). ALIGNWD then slips each lane one bit at a time,
       at most 8 times, until the rotation is a multiple of four. The word
       phase of each lane sets its deskew delay (0 to 3 words), and 16
       assembled words must run ``TW0, TW1, TW2, TW3`` in order.
   * - 4
     - handshake
     - The transmitter keeps sending the pattern for ``HOLD_WORDS`` more
       words, then sends handshake blocks.
   * - 5
     - start
     - Our conditions are met and our transmitter has sent SDS. We wait for the
       far end's SDS.
   * - 6
     - up
     - ``rx_link_up`` is 1, every word is valid.
   * - 7
     - freeze
     - Framing was lost. Retained link-layer state is frozen for 4 cycles, then
       the receive domain is reset.

Any failure in states 3 to 5 (narrow window, a delay that did not move, no
alignment, no deskew, a check word out of order, or 65,536 words in states 4
and 5 without completing) returns to state 1 and counts in
``retrain_training_count``.

The 128 taps span more than a bit, so every lane of a working sweep passes at
some taps and fails at others. When every lane is 0 or 128 taps wide, the
taps never moved, which is what a DELAYF whose ``DIRECTION`` sense is the
opposite of ours would do: it stays at tap 0 while we ask for more delay. The
receiver then inverts ``DIRECTION`` and trains again. The inverted sense
follows the board reset only, so later retrains keep it, and such a part
costs one extra wait, sweep and centre (8,064 words) at power-up and one count
in ``retrain_training_count``.

Training pattern
----------------

During training every lane repeats its own 16-bit pattern, sent as four
nibbles, one per word, bit 15 first. All 16 rotations of each pattern differ,
and no rotation of one lane's pattern equals another's, so a swapped lane
fails. Each pattern has 8 ones, runs of at most 2 and 10 to 14 transitions.

.. list-table::
   :header-rows: 1

   * - Lane
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - side 0
     - side 1
   * - Pattern
     - ``2AD3``
     - ``D6A4``
     - ``54AD``
     - ``94B5``
     - ``CCD2``
     - ``9656``
     - ``CB4C``
     - ``9AA9``
     - ``2D2B``
     - ``6555``

Assembled into words (the side-lane byte is ``{side 1, side 0}``):

.. list-table::
   :header-rows: 1

   * - Word slot
     - Main lanes
     - Side lanes
   * - ``TW0``
     - ``9C9C95D2``
     - ``62``
   * - ``TW1``
     - ``AB6C446A``
     - ``5D``
   * - ``TW2``
     - ``A45DBAAD``
     - ``52``
   * - ``TW3``
     - ``9C625D43``
     - ``5B``

Handshake block
---------------

A handshake block is four words. Bits 31:29 are ``111`` in all of them, which
is the training frame type, so a link layer never mistakes one for a frame.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Slot
     - Word
     - Contents
   * - 0
     - ``H0``
     - ``32'hE4B17C2D``
   * - 1
     - ``H1``
     - ``{24'hE65AC3, 5'b00000, ack, kept, 1'b1}``
   * - 2
     - ``H2``
     - ``{3'b111, ~H1[28:0]}``
   * - 3
     - ``H3``
     - ``32'hF29D0E63``
   * - any
     - ``SDS``
     - ``32'hE817D4A9``, sent once in slot 0 in place of ``H0``. The next
       word is the first link-layer word.

``kept`` is 1 when the sender's link layer kept its data-link state
(``dl_state_kept``, sampled once as the handshake starts). ``ack`` is 1 once
the sender has received 4 consecutive valid blocks. A receiver counts a valid
block when ``H0``, ``H1``, ``H2`` and ``H3`` arrive in consecutive words with
``H2`` the complement of ``H1`` in bits 28:0. Blocks are consecutive when each
ends exactly four words after the last.

Transmitter rules
-----------------

The transmitter numbers its words 0, 1, 2, 3 (``slot``) from the release of its
domain reset and never resynchronizes. Requests from the receiver of the same
link cross into ``tx_clk`` through two-flop synchronizers.

1. While the pattern is requested, slot ``c`` carries ``TW[c]``. A new request
   takes effect on the next word, whatever the slot.
2. When the request drops, ``TW[c]`` continues to the next slot 0, and from
   there the transmitter sends handshake blocks. ``ack`` and ``kept`` are
   sampled at slot 0 for the whole block.
3. Once data is requested, the next slot 0 carries ``SDS`` and the following
   words carry ``tx_word``. ``tx_word`` is taken at every rising edge of
   ``tx_clk`` at which ``tx_ready`` is 1.
4. Blocks sent with ``ack`` set are counted at slot 3. ``train_acks_sent``
   rises after 8 and clears when the pattern is requested again.

Side lanes carry their pattern byte for slot ``c`` in every word that is not a
link-layer word, including handshake words and SDS, and ``tx_side_word``
alongside ``tx_word``.

Receiver rules
--------------

The receiver asks its own transmitter for the pattern in states 1 to 3 and for
``HOLD_WORDS`` words after entering state 4. ``HOLD_WORDS`` is one sweep,
``128 * (SWEEP_WORDS + 27)`` words (7,552 by default), so a far end that began
training up to one sweep after us still finishes its sweep on our pattern.
``HOLD_WORDS`` is why the far end must follow rule 1 below.

In state 4 the receiver sets ``ack`` after 4 consecutive valid blocks. It marks
the far end as acknowledged after 4 consecutive blocks with ``ack`` set, and it
keeps that mark when blocks stop. When the far end is acknowledged,
``train_acks_sent`` is seen and the hold is over, it requests data. If the far
end's SDS has already arrived (after the acknowledgement), it goes straight to
state 6, otherwise to state 5 and then to state 6 on SDS. Entering state 6
raises ``rx_link_up`` and gives one cycle of ``link_resume`` when both ends sent
``kept`` set, or of ``link_restart`` otherwise. When the far end's SDS came
first, that cycle reaches ``tx_clk`` before our own SDS has left, so the link
layer holds the event until ``tx_ready`` rises and opens its session then
(``link_tests.training_early_start``).

Rules for the far end
---------------------

A far end, and the testbench's link model, must follow the transmitter rules
and these:

1. Send the pattern for at least 16,000 words after it first receives our
   pattern, until its own receiver is aligned, and for as long as our pattern
   continues (a receiver that has to invert ``DIRECTION`` sweeps twice).
2. Send ``ack`` set only after 4 consecutive valid blocks from us.
3. Send SDS only after 4 consecutive blocks from us with ``ack`` set and after
   at least 8 of its own blocks with ``ack`` set.
4. After SDS, send idle words (zero) until its own receiver has seen our SDS.
   Our receiver may miss the first of these words.
5. Treat any word that is not a valid frame while up as framing loss and
   retrain, which restarts the pattern at once.

Our own link layer obeys rule 4 through ``rx_link_up``: it sends idle words
from ``tx_ready`` until ``rx_link_up`` rises.

Retraining and resets
---------------------

A receiver retrains on three events, each with its own 16-bit counter in
``ref_clk``. The counters wrap and clear only on ``ref_rst``.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Event
     - Detection
     - Counter
   * - Clock loss
     - A 3-bit counter on ``rx_clk`` is watched from ``ref_clk``. Its top bit
       not changing for 32 ``ref_clk`` cycles (320 ns) is a loss.
     - ``retrain_clock_count``
   * - Framing loss
     - ``rx_framing_lost`` from the link layer while in state 6.
     - ``retrain_framing_count``
   * - Training failure
     - Any failure in states 3 to 5, as above.
     - ``retrain_training_count``

The receive domain reset ``rx_rst`` is asserted asynchronously and released
through a three-stage synchronizer on ``rx_clk``. It is held while the
reference side has no running clock and for the gearing start-up, which stops
the edge clock (ECLKSYNCB ``STOP``), resets CLKDIVF and the IDDRX2F cells,
releases them and restarts the edge clock, four ``ref_clk`` cycles per step. A
lost clock must show activity for 64 ``ref_clk`` cycles before the start-up
runs again.

A framing loss arrives while the forwarded clock still runs, so an
asynchronous reset could land in the middle of a link-layer update. We
therefore raise ``rx_freeze`` first, hold it for 4 cycles with ``rx_link_up``
and ``rx_word_valid`` low, and only then request the domain reset. ``rx_freeze``
stays high for as long as ``rx_rst`` and one cycle after it, because the reset
reaches it through a flop that the reset presets rather than as a net, which
keeps the reset tree out of the link layer's enables. The link layer must not
write retained receive state (sequence numbers, ACK state, the FIFO's write
side) while ``rx_freeze`` is 1, and those registers must not be reset by
``rx_rst``. On a clock loss the reset is asserted at once, which is safe
because nothing is clocked.

The transmit domain reset ``tx_rst`` comes from the edge's reference reset and
its own transmit PLL's lock. A training retrain never resets the transmitter, it only changes what the
transmitter sends.

Timing figures
--------------

All counts are in word-clock cycles (8.33 ns) with ``SWEEP_WORDS`` at 32.

.. list-table::
   :header-rows: 1

   * - Step
     - Words
   * - Wait
     - 256
   * - Sweep, 128 taps of 59 words
     - 7,552
   * - Centre, reload and up to 127 moves of 2 words
     - 256
   * - Alignment, up to 8 slips of 25 words
     - 200
   * - Deskew check
     - 21
   * - Hold
     - 7,552
   * - Handshake, typically
     - 60
   * - Total, typically
     - 15,900 (132 us)
   * - Extra at power-up with the other ``DIRECTION`` sense
     - 8,064

The word path has a fixed latency once trained. A word taken from ``tx_word``
at a ``tx_clk`` edge is loaded into the ODDRX2F cells at the next edge, and its
first bit leaves then. At the far end, ``rx_word`` is the deskew register,
which loads the latest lane straight from the IDDRX2F outputs and the others
from one to three nibble registers behind them. The link layer's input
register is the next stage, so the word compares of the training run beside
the data rather than in front of it. ``rx_word_valid`` is ``rx_link_up``, which
rises at the earliest two cycles after SDS has reached the deskew register, so
the stream starts with the second word after SDS at the earliest. Our transmitter still sends idle words
there, and the link layer hunts for an idle word before its first frame in
any case.

The tap is about 25 ps (ECP5 and ECP5-5G High-Speed I/O Interface, section on
input and output delay), so 128 taps span 3.2 ns, more than one 2,083 ps bit.
Every sweep therefore contains at least one whole eye. The eye in our
simulation models is the bit time less a 200 ps setup and a 200 ps hold window
around each edge, 1,683 ps or about 67 taps. The deskew handles lanes whose
word phase differs by at most one word, so the board skew between any two data
lanes of a link, plus up to 3.2 ns of tap difference, must stay under one word
(8.33 ns). That leaves 5.1 ns for the board.

Primitive models
----------------

The simulation models in ``sim/prims`` stand in for the ECP5 I/O cells. Three
of their readings are not taken from a primitive description: the edge of
``MOVE`` on which DELAYF steps, the sense of DIRECTION and the way ALIGNWD
slips IDDRX2F. The copies of "ECP5 and ECP5-5G High-Speed I/O Interface" that
we could search hold its timing-constraint sections (section 5.13, receive and
transmit interfaces) and the 7:1 video alignment module (BW_ALIGN), where each
ALIGNWD pulse rotates the IDDRX71 word by two bits, but not the port
descriptions of DELAYF or IDDRX2F. So each reading can be turned the other way
with a define, and training must work with every combination.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Define
     - Model default
     - Alternative
     - Training
   * - ``VSW_DELAYF_MOVE_FALL``
     - step on the rising edge of ``MOVE``
     - step on the falling edge
     - unchanged, the step lands one cycle later inside the settle time
   * - ``VSW_DELAYF_DIRECTION_ONE_ADDS``
     - ``DIRECTION`` 0 adds delay
     - ``DIRECTION`` 1 adds delay
     - first sweep flat, ``DIRECTION`` inverted, one more sweep
   * - ``VSW_IDDR_SLIP_FORWARD``
     - each ALIGNWD takes the word one bit back in the stream
     - one bit forward
     - unchanged, at most 3 slips either way

``make phy-models`` (``tests/top/test_phy_models.py``) runs all eight
combinations, each through the PHY unit bench (two receivers trained against
each other, windows checked against the lane skews, a clock-loss and a
framing-loss retrain) and through the SoC link endpoint against the far-end
models (windows, then echo with faults). It takes four minutes on three
workers once its Verilator models are built and about twelve with the
builds, so it is not part of CI, which runs the model defaults only.

Clocking
--------

``vsw_clocks`` builds every PLL clock from the 100 MHz board reference. The
ODDRX2F cells of an edge take their edge clock only through dedicated routing,
and the run that fed both edges from one PLL failed (``Unable to route edge
clock source 'tx_eclk' ... using dedicated routing``), so each edge has its own
240 MHz PLL. The core clock cannot share a PLL with the SDRAM clock on grade 8
(90 MHz and 100 MHz need a 900 MHz VCO), nor with an edge clock on grade 7
(75 MHz and 240 MHz need 1,200 MHz), while the VCO must stay within 400 to
800 MHz. We give the core and the SDRAM one PLL each, which uses all four PLLs
of the device, and the grade choice then changes the core PLL alone.

.. list-table::
   :header-rows: 1

   * - PLL
     - Output
     - CLKI_DIV
     - CLKFB_DIV
     - CLKOP_DIV
     - VCO (MHz)
   * - left and right edge
     - 240 MHz
     - 5
     - 12
     - 2
     - 480
   * - core, ``CORE_MHZ`` 90
     - 90 MHz
     - 10
     - 9
     - 7
     - 630
   * - core, ``CORE_MHZ`` 75
     - 75 MHz
     - 4
     - 3
     - 8
     - 600
   * - SDRAM
     - 100 MHz
     - 1
     - 1
     - 6
     - 600

All four use CLKOP feedback, so the output is ``100 * CLKFB_DIV / CLKI_DIV``
MHz. The dividers are the ones the Trellis ``ecppll`` utility gives for these
frequencies. The transmit word clocks come from one CLKDIVF per edge, so the
host and SoC ``tx_clk`` are separate clocks of the same frequency. Each receive
link has its own ECLKSYNCB and CLKDIVF, which makes all four CLKDIVF of the
device busy.

Reset distribution
~~~~~~~~~~~~~~~~~~

Every reset is asserted asynchronously while ``board_rst_n`` is low or the core
PLL is out of lock, and is released through a three-stage synchronizer on its
own clock. A PLL's outputs run before its lock rises, so each synchronizer has
seen its clock with the reset asserted before it releases.

The die is 123 columns wide, and a reset net from one synchronizer to both
edges needs 7 to 9 ns of routing against the 8.33 ns word clock (10.7 ns was
seen on ``sdram_rst`` in the routed c563d2e run). So each region and each edge
has its own synchronizer, placed beside the logic it resets, and no reset net
goes through a relay register. Synthesis would merge synchronizers with the
same input and clock, so ``vsw_reset_sync`` keeps its flops.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Reset
     - Clock
     - Resets
   * - ``core_rst_west``
     - ``core_clk``
     - host link and parser (core sides), tracker, host TX arbiter and
       formatter, upstream queue, host credit merge
   * - ``core_rst_east``
     - ``core_clk``
     - SoC link and parser (core sides), downstream queue, SoC formatter, SoC
       credit merge
   * - ``core_rst_centre``
     - ``core_clk``
     - route unit (search tree, both lookup pipelines and, while it has one
       reset port, its route-map compiler)
   * - ``core_rst_compiler``
     - ``core_clk``
     - bridge configuration
   * - ``core_rst_north``
     - ``core_clk``
     - trace, register unit and counters, status LEDs
   * - ``ref_rst_left``, ``ref_rst_right``
     - ``ref_clk``
     - PHY start-up and clock monitors of the host and SoC links
   * - ``ref_rst_north``
     - ``ref_clk``
     - trace timebase, register unit's retrain-count snapshots
   * - ``sdram_rst``
     - ``sdram_clk``
     - SDRAM controller, also on SDRAM PLL loss of lock
   * - ``tx_rst`` (one per edge)
     - ``tx_clk`` of its edge
     - PHY transmitter, from the edge's own PLL lock in ``vsw_phy_tx``

The region synchronizers see the same input, but their releases can land a
cycle apart, because each flop sees the falling input at a different time.
Every boundary between regions therefore tolerates a one-cycle skew in release.
Ready and valid flops reset low, a FIFO reports full and empty until the other
side's reset has been seen released through two flops, and a credit receiver
grants only after its own reset has ended. The top-level test
``tests/top/test_reset_plan.py`` (with ``reset_plan_tests.py``) holds some regions in reset for one cycle more
than the others at power-up, in both directions, and then runs traffic. CI
runs two patterns, West, East and Compiler late, and Centre late. A receiver
that grants credit while it is still in reset is caught only when it leaves
reset after its sender, as the allocation port in Centre does after the
tracker in West.

The two transmit word clock copies are reset separately. Each ``vsw_phy_tx``
watches the lock of its own PLL through a two-flop synchronizer on
``ref_clk``. On loss of lock it asks its link layer to freeze at a frame
boundary, then holds its own ``tx_rst`` and restarts the gearing when the
lock returns. The other copy is not touched. The same test drops the lock of
each transmit PLL in turn in mid-traffic and checks that the link resumes with
nothing lost while the other link keeps its session.

The PLL lock has no launching clock, so nextpnr reports no arrival for it and
no routed bound applies. ``scripts/cdc_report.py`` lists it as an asynchronous
status input, checks that it enters a two-flop synchronizer and nothing else,
and prints the synchronizer's first stage under its own heading.

SDRAM clock phase
~~~~~~~~~~~~~~~~~

The SDRAM pin clock leaves through an ODDRX1F clocked by ``sdram_clk`` with
``D0 = 0`` and ``D1 = 1``, so it is ``sdram_clk`` inverted (180 degrees). The
commands, address, masks and write data leave through their pads' IOLOGIC
output registers on the same clock, so the clock and the data take the same
kind of path to the pads and its delay cancels. The SDRAM then sees each
command or data change at least 4.5 ns before its rising edge and holds it at
least 4.5 ns after, against the part's 1.5 ns setup and 0.8 ns hold (assumed
figures, derived in the trace chapter, SDRAM pin timing). A PLL phase shift
instead would leave the margin to the difference between the PLL offset and
the pad delay, which is not known until the board exists.

Read data is captured in the IOLOGIC input registers at the ``sdram_clk`` edge
CAS latency plus one after the edge at which the READ leaves its pin register.
The trace chapter gives the budget for that edge.

Clock crossings
---------------

Every signal that leaves its clock inside the PHY is listed here. The
receiver's requests to its transmitter are independent levels. If
``train_send_pattern`` and ``train_send_data`` arrive a cycle apart, the pattern
wins, and ``ack`` and ``kept`` are sampled once per block, so no combination of
the four is ever acted on half-updated.

.. list-table::
   :header-rows: 1
   :widths: 16 16 38 30

   * - From
     - To
     - Signal
     - Synchronizer
   * - ``rx_clk``
     - ``tx_clk``
     - ``train_send_pattern``, ``train_send_data``, ``train_ack``,
       ``train_kept``
     - ``vsw_sync2``, four levels
   * - ``tx_clk``
     - ``rx_clk``
     - ``train_acks_sent``
     - ``vsw_sync2``
   * - ``rx_clk``
     - ``ref_clk``
     - top bit of the 3-bit alive divider
     - ``vsw_sync2``
   * - ``rx_clk``
     - ``ref_clk``
     - framing and training retrain events
     - ``vsw_pulse_sync``
   * - ``ref_clk``
     - ``rx_clk``, ``tx_clk``
     - domain hold from the start-up sequence
     - ``vsw_reset_sync``
   * - ``ref_clk``
     - edge clocks
     - ECLKSYNCB ``STOP``, CLKDIVF and IDDRX2F or ODDRX2F ``RST``
     - none, because the word domain is held in reset while they change
   * - PLL lock
     - ``ref_clk``
     - ``tx_pll_locked``
     - ``vsw_sync2``

Ports
-----

``vsw_phy_rx``
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 8 12 55

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``ref_clk``, ``ref_rst``
     - in
     -
     - 100 MHz reference and its reset (board reset or PLL unlock)
   * - ``pin_clk``, ``pin_data[7:0]``
     - in
     -
     - LVDS inputs, P side only
   * - ``rx_clk``
     - out
     -
     - 120 MHz receive word clock
   * - ``rx_rst``
     - out
     - ``rx_clk``
     - receive domain reset
   * - ``rx_freeze``
     - out
     - ``rx_clk``
     - no writes to retained receive state while 1
   * - ``rx_word[31:0]``, ``rx_word_valid``
     - out
     - ``rx_clk``
     - aligned words, valid in state 6 from the second word after SDS
   * - ``rx_link_up``
     - out
     - ``rx_clk``
     - state 6
   * - ``link_resume``, ``link_restart``
     - out
     - ``rx_clk``
     - one-cycle events on entering state 6
   * - ``rx_framing_lost``
     - in
     - ``rx_clk``
     - pulse from the link layer, retrains when up
   * - ``dl_state_kept``
     - in
     - ``rx_clk``
     - level from the link layer, sent as ``kept``
   * - ``train_send_pattern``, ``train_send_data``, ``train_ack``,
       ``train_kept``
     - out
     - ``rx_clk``
     - requests to the transmitter of the same link
   * - ``train_acks_sent``
     - in
     - ``tx_clk``
     - from the transmitter, synchronized inside
   * - ``train_done``
     - out
     - ``rx_clk``
     - ``tap_centre`` and ``window_width`` hold this training's results
   * - ``link_state[2:0]``
     - out
     - ``rx_clk``
     - as in the table above
   * - ``tap_centre[55:0]``, ``window_width[63:0]``
     - out
     - ``rx_clk``
     - lane ``l`` at ``[7l+6:7l]`` and ``[8l+7:8l]``
   * - ``retrain_*_count[15:0]``
     - out
     - ``ref_clk``
     - retrain counters

``vsw_phy_tx``
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 8 12 55

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``SIDE_LANES``
     - param
     -
     - 2 for the SoC link (default), 0 for the host link
   * - ``ref_clk``, ``ref_rst``
     - in
     -
     - reference and its reset
   * - ``tx_eclk_in``, ``tx_pll_locked``
     - in
     -
     - 240 MHz from the transmit PLL and its lock
   * - ``tx_clk``, ``tx_rst``
     - out
     -
     - 120 MHz transmit word clock of this edge and its reset
   * - ``tx_word[31:0]``, ``tx_side_word[7:0]``
     - in
     - ``tx_clk``
     - taken at each edge where ``tx_ready`` is 1
   * - ``tx_ready``
     - out
     - ``tx_clk``
     - link-layer words are being sent
   * - ``train_*``
     - in / out
     - as above
     - connect to ``vsw_phy_rx`` of the same link
   * - ``pin_clk``, ``pin_data[7:0]``, ``pin_side[1:0]``
     - out
     -
     - LVDS outputs, P side only. ``pin_side`` is 0 when ``SIDE_LANES`` is 0.
