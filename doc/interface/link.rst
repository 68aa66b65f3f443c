Link layer ports
================

``vsw_link`` is instantiated once per link. ``SOC=0`` builds the host link and
``SOC=1`` the SoC link. Each port belongs to one clock, given in the table. A
valid/ready pair transfers when both are high in the same cycle, and no port
accepts a transfer while the logic behind it is in reset (FIFO write sides
report full, read sides report empty). Every core-clock output comes from a
flop except ``txf_full``, which is one LUT from flops and unused in the device.
Every core-clock input passes at most two LUT levels before a flop.

Parameters
----------

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Parameter
     - Default
     - Meaning
   * - SOC
     - 0
     - 1 for the SoC link: port and tracker fields on the wire, register
       requests, PORTFC and the side channel
   * - MAX_PAYLOAD_DW
     - 64
     - Largest TLP payload accepted (256 bytes). A longer length field is a
       framing error.
   * - INIT_P_HDR, INIT_P_DATA
     - 12, 124
     - Posted credits granted at power-on, which must match the parser's
       FIFOs
   * - INIT_NP_HDR, INIT_NP_DATA
     - 8, 8
     - Non-posted credits granted at power-on
   * - INIT_CPL_HDR, INIT_CPL_DATA
     - 12, 124
     - Completion credits granted at power-on
   * - DOWN_TIMEOUT_LOG2
     - 15
     - The link is declared down after 2^15 core cycles without ``rx_link_up``
   * - DOWN_HOLD_LOG2
     - 10
     - ``link_down`` stays high for at least 2^10 core cycles

PHY side
--------

.. list-table::
   :header-rows: 1
   :widths: 26 6 10 58

   * - Port
     - Dir
     - Clock
     - Meaning
   * - rx_clk, rx_rst, rx_freeze
     - in
     - rx_clk
     - Receive word clock and its domain reset. While ``rx_freeze`` is high no
       retained receive state is written.
   * - rx_word[31:0], rx_word_valid, rx_link_up
     - in
     - rx_clk
     - Aligned words from the PHY
   * - link_resume, link_restart
     - in
     - rx_clk
     - One-cycle events when the link comes up
   * - rx_framing_lost
     - out
     - rx_clk
     - High from the loss of framing until ``rx_link_up`` falls
   * - dl_state_kept
     - out
     - rx_clk
     - Our data-link state is valid for a resume
   * - tx_clk, tx_rst
     - in
     - tx_clk
     - Transmit word clock and its domain reset
   * - tx_freeze, tx_frozen
     - in, out
     - tx_clk
     - Freeze request and its answer. ``tx_frozen`` rises at most 74 cycles
       after ``tx_freeze``, once the framer is between frames, and from then on
       no retained transmit state is written. ``tx_rst`` may be asserted after
       ``tx_frozen``.
   * - tx_ready
     - in
     - tx_clk
     - The PHY takes ``tx_word`` in every cycle with ``tx_ready`` high
   * - tx_word[31:0], tx_side_word[7:0]
     - out
     - tx_clk
     - Main-lane word and side-lane byte (SoC link only, zero otherwise)

Receive stream to the parser
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 6 10 58

   * - Port
     - Dir
     - Clock
     - Meaning
   * - rxs_valid, rxs_dw[31:0]
     - out
     - rx_clk
     - One DW of an in-sequence TLP frame. Gaps can occur when the PHY drops
       ``rx_word_valid``.
   * - rxs_sop, rxs_eop
     - out
     - rx_clk
     - With the frame header DW, and with the last TLP DW. The CRC DW is not
       passed on.
   * - rxs_good, rxs_bad
     - out
     - rx_clk
     - Exactly one per frame. ``rxs_good`` comes two cycles after
       ``rxs_eop``. ``rxs_bad`` ends a frame whose CRC failed, that was
       nullified, refused earlier in the sequence, or cut by ``rx_freeze`` or
       a link drop. It can come before ``rxs_eop``, and it can share a cycle
       with the next frame's ``rxs_sop``.
   * - rxs_accept
     - in
     - rx_clk
     - Sampled with ``rxs_good``. High means the parser publishes the frame at
       this edge. Low makes us NAK the frame so that it is replayed.

Core side
---------

.. list-table::
   :header-rows: 1
   :widths: 26 6 10 58

   * - Port
     - Dir
     - Clock
     - Meaning
   * - core_clk, core_rst
     - in
     - core
     - Core clock and reset. ``core_rst`` also clears the retained link state.
   * - txf_wr_en, txf_wr_data[71:0]
     - in
     - core
     - Core-to-TX words (``VSW_TW_*``). A frame is written on consecutive
       cycles once ``txf_free`` covers all of it. Bit 64 is ignored.
   * - txf_full, txf_free[9:0]
     - out
     - core
     - FIFO state, 512 words deep
   * - cr_valid, cr_class[1:0], cr_hdr[7:0], cr_data[11:0]
     - in
     - core
     - Credit returns, one event per cycle, never refused. They are registered
       on arrival, so a return reaches the sums one cycle later.
   * - fc_valid, fc_ready
     - out, in
     - core
     - Credit limits received from the far end, first word fall-through
   * - fc_per_port, fc_port[8:0], fc_class[1:0], fc_hdr[7:0], fc_data[11:0]
     - out
     - core
     - ``fc_per_port`` is 0 for a class FC (port 0) and 1 for a PORTFC, whose
       limits are zero-extended from 6 and 10 bits
   * - rr_valid, rr_ready
     - out, in
     - core
     - Register requests (SoC link), first word fall-through, 16 deep
   * - rr_write, rr_tag[6:0], rr_addr[19:0], rr_wdata[31:0]
     - out
     - core
     - Fields of the request frame
   * - sc_valid, sc_ready, sc_dw[31:0], sc_last
     - in, out, in, in
     - core
     - Side-channel frames (SoC link). The first DW is the header with its
       type and length, and the sequence field is filled in by the link. A
       frame becomes visible to the transmitter only after ``sc_last``. The
       body must not exceed 256 DWs. ``sc_ready`` is a flop that already
       counts this cycle's transfer, so it means this cycle can accept.
   * - rel_valid, rel_ready
     - out, in
     - core
     - Tracker release reports (host link), first word fall-through
   * - rel_index[8:0], rel_gen[2:0], rel_dropped
     - out
     - core
     - The frame with the release flag was sent completely
       (``rel_dropped`` = 0), or nullified or discarded (1)
   * - drop_soc
     - in
     - core
     - Host link only. Nullify and discard SoC-sourced frames while high.
   * - link_down
     - out
     - core
     - High from reset until the first clean restart, after every later clean
       restart, and after ``DOWN_TIMEOUT_LOG2`` without the link. Low again
       once the link is up after a restart and at least ``DOWN_HOLD_LOG2`` has
       passed.
   * - st_rx_up, st_active
     - out
     - core
     - ``rx_link_up`` synchronized, and our transmitter has a session

Counter events
--------------

Every event is a one-cycle pulse in the core clock, for the register unit's
counters, and leaves the link from a flop. Each crosses from its own clock
through a toggle synchronizer, so events in the same clock closer than three
core cycles can merge into one. Both sides of each toggle are reset by
``core_rst`` alone (the source side through its word clock's synchronizer),
so a receive or transmit domain reset adds no event and loses none, and a framing loss counts once however its retrain resets the
receive domain. An event in flight when ``core_rst`` is asserted is lost.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - Event
   * - ev_crc_error
     - Frame with a bad CRC (not a nullified one). A frame cut short by a
       framing loss may count as one.
   * - ev_framing_error
     - Undefined frame type or TLP length
   * - ev_framing_lost
     - ``rx_framing_lost`` rose
   * - ev_rx_nullified
     - Nullified frame received
   * - ev_duplicate
     - Good frame with a sequence number already received
   * - ev_rejected
     - Good frame refused by the parser or by a full register request FIFO
   * - ev_nak_received
     - NAK from the far end
   * - ev_replay
     - Replay started (NAK, timer or resume)
   * - ev_tx_nullified
     - Frame nullified on transmit
   * - ev_discarded
     - Queued frame discarded (``drop_soc`` or ``link_down``)
   * - ev_underrun
     - The core FIFO ran dry inside a frame, which was then nullified
   * - ev_side_replay
     - Side-channel replay started
   * - ev_fc_dropped
     - Received credit update lost to a full FIFO (the far end refreshes it)
