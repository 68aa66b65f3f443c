Register map
============

SoC firmware reaches every register with register request frames on the SoC
link and gets one register-response frame on the side channel for each request.
Addresses are byte addresses, DW aligned. Bits 19:12 select a 4 KB block, and
each block is decoded by the unit that owns it.

.. list-table:: Block bases
   :header-rows: 1

   * - Base
     - Block
     - Owner
   * - 0x00000
     - ID
     - register unit
   * - 0x01000
     - HOSTLINK
     - register unit (host link PHY status)
   * - 0x02000
     - SOCLINK
     - register unit (SoC link PHY status)
   * - 0x03000
     - COUNTERS
     - register unit
   * - 0x04000
     - TRACKER
     - register unit (completion tracker)
   * - 0x05000
     - BRIDGE
     - bridge configuration
   * - 0x06000
     - ROUTE
     - route engines
   * - 0x07000
     - QUEUE
     - ordering queues
   * - 0x08000
     - TRACE
     - trace

Any other block is unmapped. A read or write there gets an error response after
64 core cycles and has no effect. Inside the register unit's own blocks an
offset that holds no register reads as zero and ignores writes, without an
error. Writes to read-only registers are ignored.

Response frame
--------------

The response is a side-channel frame of type 010 with a body of two DWs. The
side channel adds its own sequence number and CRC.

.. list-table::
   :header-rows: 1

   * - DW
     - Contents
   * - header
     - ``{3'b010, 8'd0, 10'd0, 11'd2}`` (the sequence number is filled in by the
       side channel)
   * - body 0
     - [31:25] tag of the request, [24] error, [23:0] zero
   * - body 1
     - read data, zero for writes and errors

Requests are answered one at a time and in order. A response waits at most for
the trace frame already on the side channel.

ID block (0x00000)
------------------

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - MAGIC
     - RO
     - 0x56535752 ("VSWR")
   * - 0x004
     - VERSION
     - RO
     - 0x00010000 (major 1, minor 0)
   * - 0x008
     - BUILD
     - RO
     - [3:0] speed grade (7 or 8), [15:8] core clock in MHz (75 or 90)
   * - 0x00C
     - SIZES
     - RO
     - [15:0] downstream ports (512), [31:16] upstream ports (64)
   * - 0x010
     - SIZES2
     - RO
     - [15:0] tracker entries (512), [31:16] route map boundaries (2304)
   * - 0x014
     - SCRATCH
     - RW
     - Any value, 0 after reset

Link blocks (0x01000 host, 0x02000 SoC)
---------------------------------------

The PHY's training results (state, link up, lane windows) come from the
link's receive clock and its retrain counts from the reference clock, each set
through its own request and acknowledge handshake that refreshes it every few
core cycles. The fields of one set always belong together. If a source clock
stops or its domain is held in reset, that set keeps its last values and its
stale flag is set once no refresh has arrived for 1,023 core cycles. A stopped
receive clock therefore leaves the retrain counts readable.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 62

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - STATUS
     - RO
     - [2:0] training state (``link_state``), [8] link up, [30] retrain counts
       stale, [31] training status stale
   * - 0x004
     - RETRAIN_CLOCK
     - RO
     - [15:0] retrains after loss of the forwarded clock
   * - 0x008
     - RETRAIN_FRAMING
     - RO
     - [15:0] retrains after loss of framing
   * - 0x00C
     - RETRAIN_TRAINING
     - RO
     - [15:0] retrains after a failed training
   * - 0x010
     - CRC_ERRORS
     - RO
     - The link's CRC error counter (counter 24 or 28)
   * - 0x014
     - NAKS_RECEIVED
     - RO
     - The link's NAK counter (counter 25 or 29)
   * - 0x018
     - REPLAYS
     - RO
     - The link's replay counter (counter 26 or 30)
   * - 0x01C
     - FRAMING_LOST
     - RO
     - The link's framing-lost counter (counter 27 or 31)
   * - 0x040 + 4l
     - LANE_WINDOW[l]
     - RO
     - Receive lane l (0 to 7): [6:0] DELAYF tap at the window centre, [23:16]
       window width in taps

The retrain counts wrap at 16 bits in the PHY. The counters at 0x010 to 0x01C
are the same registers as in the counter block. A write to them here is
ignored, and they clear only through the counter block.

Counter block (0x03000)
-----------------------

Each counter is 32 bits, counts single-cycle event pulses in the core clock and
saturates at 0xFFFFFFFF. A write of any value to a counter clears it, and an
event in the same cycle as the clear counts as 1.

.. list-table::
   :header-rows: 1
   :widths: 10 8 52 30

   * - Offset
     - Index
     - Event
     - Source
   * - 0x000
     - 0
     - TLP taken by the downstream dispatch, whatever its outcome
       (forwarded, served, UR, dropped or malformed)
     - downstream dispatch
   * - 0x004
     - 1
     - TLP taken by the upstream dispatch, whatever its outcome (forwarded,
       UR, dropped or malformed)
     - upstream dispatch
   * - 0x008
     - 2
     - UR decided for a host request
     - downstream dispatch
   * - 0x00C
     - 3
     - UR decided for a SoC request
     - upstream dispatch
   * - 0x010
     - 4
     - Tracker entry allocated
     - tracker ``ev_alloc``
   * - 0x014
     - 5
     - Stale completion dropped
     - tracker ``ev_stale``
   * - 0x018
     - 6
     - Request timed out
     - tracker ``ev_timeout``
   * - 0x01C
     - 7
     - Request flushed at SoC link loss
     - tracker ``ev_flushed``
   * - 0x020
     - 8
     - SoC-sourced TLP dropped at link loss
     - host TX arbiter ``ev_soc_dropped``
   * - 0x024
     - 9
     - Posted TLP to the SoC dropped at link loss by the downstream queue's
       flush
     - downstream queue
   * - 0x028
     - 10
     - Released completion dropped, UR sent instead
     - tracker ``ev_release_drop``
   * - 0x02C
     - 11
     - Quarantined entry released (firmware or link restart)
     - tracker ``ev_quar_release``
   * - 0x030
     - 12
     - SoC link declared down, counted at each rise of ``soc_down``. The
       rise at reset counts too, so the counter reads 1 after a reset.
     - tracker ``ev_link_down``
   * - 0x034
     - 13
     - Configuration completion sent to the host
     - host TX arbiter ``ev_cfg_cpl``
   * - 0x038
     - 14
     - Dispatch UR sent to the host
     - host TX arbiter ``ev_local_ur``
   * - 0x03C
     - 15
     - Tracker UR (timeout or flush) sent to the host
     - host TX arbiter ``ev_tracker_ur``
   * - 0x040, 0x044
     - 16, 17
     - Credit stall toward the SoC, P, NP
     - downstream queue
   * - 0x048
     - 18
     - Posted TLP or completion to the SoC dropped at link loss ahead of the
       downstream queue, by its receiving FIFOs or by the downstream dispatch
     - ``down_queue_in_a``, ``down_queue_in_b``, downstream dispatch
   * - 0x04C to 0x054
     - 19 to 21
     - Credit stall toward the host, P, NP, Cpl
     - upstream queue
   * - 0x058
     - 22
     - Malformed TLP from the host
     - host parser
   * - 0x05C
     - 23
     - Malformed TLP from the SoC
     - SoC parser
   * - 0x060 to 0x06C
     - 24 to 27
     - Host link CRC error, NAK received, replay, framing lost
     - host link layer
   * - 0x070 to 0x07C
     - 28 to 31
     - SoC link CRC error, NAK received, replay, framing lost
     - SoC link layer

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 62

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x100
     - CLEAR_ALL
     - WO
     - A write clears every counter
   * - 0x104
     - LAST_STALL_PORT
     - RO
     - [8:0] the last virtual port that stalled posted traffic toward the SoC,
       [31] set once any port has stalled

Tracker block (0x04000)
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - TIMEOUT
     - RW
     - [9:0] completion timeout in ticks, 0 turns it off, at most 1,022.
       Reset value 16.
   * - 0x004
     - TICK
     - RO
     - log2 of the tick in core cycles (12)
   * - 0x008
     - CPLID
     - RW
     - [15:0] completer ID of timeout and flush URs. Reset value 0.
   * - 0x00C
     - OUTSTANDING
     - RO
     - [9:0] entries that are not free
   * - 0x010
     - QUARANTINED
     - RO
     - [9:0] entries timed out or flushed and not yet released
   * - 0x014
     - QRELEASE
     - RW
     - Write [8:0] index and [14:12] generation to release that entry if it
       is quarantined with that generation, or [31] = 1 to release every
       quarantined entry. Read [0] busy. A write while busy is ignored.
   * - 0x018
     - STATUS
     - RO
     - [0] SoC link down (synchronized), [1] ``drop_soc``, [2] link-loss
       handling in progress, [3] the host's first Cpl limit after reset was
       below 5 headers or 20 data credits, the smallest window that the
       local completion reservation supports

The cancel handshake for a request that the SoC will never answer is:
firmware has the SoC confirm that the request is abandoned, writes QRELEASE with
the entry index and generation that the request's frame header carried, and
polls QRELEASE until busy reads 0. A released entry whose UR was not yet sent
still gets its UR before it is freed. A release whose entry has since been
freed (by the late completion, for example) and taken by a new request does
nothing, because the new request has the next generation. Releasing an entry
whose late completion can still arrive is not safe, because once its generation
wraps the late completion would match a new request.

Where requests meet
-------------------

Register requests are served strictly in arrival order, one at a time, so two
writes to the same register take effect in the order they were sent. A clear
of a counter and an event for it in the same cycle leave the counter at 1. A
QRELEASE write and a late completion for the same entry can meet. The entry is
freed once, by whichever the tracker takes first, and the completion is
dropped as stale in both orders. A QRELEASE names the entry's generation as
well as its index, so a release that arrives after the entry was freed and
taken by a new request finds another generation and leaves the new request
alone (device-level cases in the interface document).

vsw_regs ports
--------------

Everything is in the core clock except the PHY status groups, which are in the
clock given with them: the PHY's ``rx_clk`` for the training results and its
``ref_clk`` for the retrain counts, each with that domain's reset. Parameters
``SPEED_GRADE`` (8), ``CORE_MHZ`` (90) and ``TICK_LOG2`` (12) only feed the ID
and tracker blocks. ``EVENT_STAGES``, ``TRACKER_STAGES`` and ``STATUS_STAGES``
(0 by default, 2 in the top level) set the relay registers inside the unit on
the event inputs, on the tracker settings and status, and on each PHY status
group in its own clock. ``rr_ready``, ``ts_ready``, ``sc_valid`` and every
register bus output come from flops.

.. list-table::
   :header-rows: 1
   :widths: 30 6 10 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - rr_valid, rr_write, rr_tag, rr_addr, rr_wdata, rr_ready
     - in, out
     - 1, 1, 7, 20, 32, 1
     - Register requests from the SoC link layer
   * - rb_valid, rb_write, rb_addr, rb_wdata
     - out
     - 1, 1, 20, 32
     - Register bus to the other units, held until acknowledged
   * - rb_ack, rb_rdata
     - in
     - 1, 32
     - The OR of every other block's acknowledge and read data, registered in
       ``vsw_rb_merge``
   * - ts_valid, ts_dw, ts_last, ts_ready
     - in, out
     - 1, 32, 1, 1
     - Side-channel frames from the trace unit, header DW first
   * - sc_valid, sc_dw, sc_last, sc_ready
     - out, in
     - 1, 32, 1, 1
     - Side-channel frames to the SoC link layer (its ``sc_*`` port)
   * - hl_rx_clk, hl_rx_rst
     - in
     - 1, 1
     - Clock and reset of the host PHY's training status
   * - hl_state, hl_up
     - in
     - 3, 1
     - ``link_state`` and ``rx_link_up``
   * - hl_win_centre, hl_win_width
     - in
     - 56, 64
     - ``tap_centre`` (7 bits per lane) and ``window_width`` (8 bits per lane)
   * - hl_ref_clk, hl_ref_rst
     - in
     - 1, 1
     - Clock and reset of the host PHY's retrain counts
   * - hl_retrain_clock, hl_retrain_framing, hl_retrain_training
     - in
     - 16 each
     - The PHY's retrain counts
   * - sl_*
     - in
     -
     - The same for the SoC link PHY
   * - ev
     - in
     - 32
     - Event pulses, bit n feeding counter n
   * - stall_valid, stall_port
     - in
     - 1, 9
     - A port that stalled posted traffic toward the SoC
   * - trk_timeout, trk_cplid
     - out
     - 10, 16
     - To the tracker's ``cfg_*``
   * - trk_qrel_valid, trk_qrel_all, trk_qrel_index, trk_qrel_gen,
       trk_qrel_busy
     - out, in
     - 1, 1, 9, 3, 1
     - To the tracker's ``qrel_*``
   * - trk_outstanding, trk_quarantined, trk_flushing, trk_drop_soc,
       trk_soc_down
     - in
     - 10, 10, 1, 1, 1
     - From the tracker
   * - host_cpl_short
     - in
     - 1
     - From ``vsw_cpl_window``, tracker ``STATUS`` bit 3. It travels with the
       tracker status through the same relay.

Register bus relays
-------------------

In the top level the bus reaches the bridge and route units through a
``vsw_rb_relay`` with ``STAGES`` 2 each, and the trace unit through one with
``STAGES`` 1, all in the core clock. Each relay is named after its unit
(``bridge_rb_relay``), because its request register is that unit's input
stage. The three answers meet in ``vsw_rb_merge`` (``regs_rb_merge``), whose
registered OR drives the register unit's ``rb_ack`` and ``rb_rdata``. Each unit
sees an ordinary bus: a request held until the unit acknowledges it, dropped in
the next cycle, and never seen twice. An access that its unit acknowledges
reaches the master's ``rb_ack`` 2S + 3 cycles after ``rb_valid`` rises.

.. list-table:: vsw_rb_relay ports
   :header-rows: 1
   :widths: 36 8 10 46

   * - Port
     - Dir
     - Width
     - Meaning
   * - m_valid, m_write, m_addr, m_wdata
     - in
     - 1, 1, 20, 32
     - The register unit's ``rb_*`` outputs
   * - m_ack, m_rdata
     - out
     - 1, 32
     - The unit's answer after the return relays, to ``vsw_rb_merge``
   * - u_valid, u_write, u_addr, u_wdata
     - out
     - 1, 1, 20, 32
     - To the unit's ``rb_*`` inputs, from the request register
   * - u_ack, u_rdata
     - in
     - 1, 32
     - The unit's ``rb_ack`` and ``rb_rdata``
