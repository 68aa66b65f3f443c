Trace unit ports and registers
==============================

``vsw_trace`` runs in three clocks. The taps, the register bus and the trace
frame port are in the core clock, the SDRAM pins in ``sdram_clk`` and the
timestamp's tick counter in ``ref_clk``. A valid/ready pair transfers when both
are high in the same cycle.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 30 6 8 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - core_clk, core_rst
     - in
     - 1, 1
     - Core clock and its reset
   * - sdram_clk, sdram_rst
     - in
     - 1, 1
     - 100 MHz SDRAM clock and its reset
   * - ref_clk, ref_rst
     - in
     - 1, 1
     - 100 MHz reference clock and its reset, the timestamp's timebase
   * - dn_tr_valid, dn_tr_dir, dn_tr_nh, dn_tr_port, dn_tr_decision
     - in
     - 1, 1, 152, 9, 3
     - Tap of the downstream route engine's dispatch. Never back-pressured.
   * - up_tr_valid, up_tr_dir, up_tr_nh, up_tr_port, up_tr_decision
     - in
     - 1, 1, 152, 9, 3
     - Tap of the upstream route engine's dispatch. Never back-pressured.
   * - rb_valid, rb_write, rb_addr, rb_wdata
     - in
     - 1, 1, 20, 32
     - Register bus request, held until acknowledged
   * - rb_ack, rb_rdata
     - out
     - 1, 32
     - One-cycle acknowledge, one cycle after the request is seen, for
       addresses in block ``VSW_RB_TRACE``. ``rb_rdata`` is zero except with
       the acknowledge of a read.
   * - ts_valid, ts_dw, ts_last, ts_ready
     - out, out, out, in
     - 1, 32, 1, 1
     - Trace frames for the register unit's side-channel arbiter (its
       ``ts_*`` port)
   * - sdram_ck
     - out
     - 1
     - SDRAM clock pin, ``sdram_clk`` inverted through an ODDRX1F
   * - sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n
     - out
     - 1 each
     - SDRAM control pins
   * - sdram_ba, sdram_a
     - out
     - 2, 12
     - Bank and address pins
   * - sdram_dq
     - inout
     - 32
     - Data pins
   * - sdram_dqm
     - out
     - 4
     - Byte masks, high until the SDRAM is initialized and low afterwards

The parameters are ``BUILD_ID`` (header DW13 and the ``BUILD_ID`` register),
``TAP_DELAY`` (the relay registers in front of the tap inputs, 0 by default
and 2 in the top level, see below), and, for unit tests and out-of-context
timing only, ``SLOTS_LOG2`` (ring slots,
9 by default, at most 9), ``INIT_CYCLES`` (power-up wait, 20,000 by default)
and ``PINS`` (1 by default, 0 removes the ODDRX1F and the DQ tristate).

Each tap pulses once for every TLP that its engine dispatches, with the
decision it carried out, and the trace unit records ``dir``, ``decision``,
``port`` and NH[127:0] as they come. Completions that the router builds
itself (UR completions, configuration completions and the tracker's URs) are
not dispatched by an engine and never appear on a tap.

.. list-table:: Tap contents by decision
   :header-rows: 1
   :widths: 12 14 38 36

   * - Tap
     - Decision
     - ``nh``
     - ``port``
   * - downstream
     - SOC
     - as sent to the SoC (Type 1 converted to Type 0)
     - target DP
   * - downstream
     - LOCAL
     - the request as received
     - 0
   * - downstream
     - UR
     - the request as received, posted or not
     - 0, or the target DP when the SoC link is down
   * - downstream
     - DROP
     - the TLP as received
     - 0, or the target DP when the SoC link is down
   * - upstream
     - HOST
     - as sent to the host (an INTx change as the message the host gets)
     - source port
   * - upstream
     - PEER
     - as sent to the target port
     - target port
   * - upstream
     - UR
     - the request as received, posted or not, never the UR completion that
       answers it
     - source port
   * - upstream
     - DROP
     - the TLP as received
     - source port

The taps reach the unit through ``TAP_DELAY`` relay registers, and the
filters take a timestamp delayed by the same number of cycles, so a record's
timestamp is that of the cycle in which the route engine dispatched the TLP.
Start and stop act at the unit's inputs, on TLPs dispatched ``TAP_DELAY``
cycles earlier. ``rb_ack``, ``rb_rdata``, the ``ts_*`` outputs and every SDRAM pin come from
flops, and ``ts_ready`` enters an output buffer (``vsw_skid_out``) with a
registered ready.

Trace frames
------------

A trace frame is 257 DWs. The first is the side-channel frame header
``{3'b001, 8'd0, 10'd0, 11'd256}`` (0x20000100), whose sequence number is
filled in by the side channel. The other 256 are the body, and ``ts_last``
marks the last of them. Once the header DW is offered, ``ts_valid`` stays high
until the frame ends, except for one cycle when the SDRAM domain resets in
mid-frame. Sixty-four consecutive trace frames carry one 65,536-byte packet,
whose layout is given in the trace chapter of the specification.

Registers (block 0x08000)
-------------------------

Offsets are from 0x08000. Counters are 32 bits and wrap. Every counter except
``REFUSED_STARTS`` is zeroed by a clear.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 62

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - MAGIC
     - RO
     - 0x31525456
   * - 0x004
     - VERSION
     - RO
     - 0x00010000
   * - 0x008
     - BUILD_ID
     - RO
     - The ``BUILD_ID`` parameter
   * - 0x00C
     - CONTROL
     - RW
     - Write: bit 0 start (1) or stop (0), bit 1 stop and request a clear
       (bit 1 wins). A start is refused while a clear is pending. Read: bit 0
       is 1 while capture runs.
   * - 0x010
     - STATUS
     - RO
     - See below
   * - 0x014
     - SESSION
     - RO
     - Session ID, 1 after reset, plus one for every completed clear
   * - 0x018
     - FILTER
     - RW
     - [1:0] direction enables (bit 0 host to SoC, bit 1 SoC to host), [2]
       port range check on, [3] address range check on, [15:8] type mask.
       Reset 0x0000FF03: everything passes.
   * - 0x01C
     - PORT_RANGE
     - RW
     - [8:0] lowest port, [24:16] highest port, inclusive. Reset 0x01FF0000.
   * - 0x020, 0x024
     - ADDR_LOW
     - RW
     - Lowest address, bits 31:0 then 63:32. Reset 0.
   * - 0x028, 0x02C
     - ADDR_HIGH
     - RW
     - Highest address, inclusive, bits 31:0 then 63:32. Reset all ones.
   * - 0x030
     - BUCKET_DEPTH
     - RW
     - [9:0] token bucket depth in records, reset 16. A write refills the
       bucket. 0 stops all capture as over the cap.
   * - 0x040, 0x044
     - NEXT_INDEX
     - RO
     - Records numbered in this session (the next index), bits 31:0 then
       63:32. Reading bits 31:0 latches bits 63:32 for the next read of 0x044.
   * - 0x048
     - ACCEPTED
     - RO
     - Records that entered the staging queues
   * - 0x04C
     - DROPPED
     - RO
     - DROPPED_RATE + DROPPED_FULL + DROPPED_LOST
   * - 0x050
     - DROPPED_RATE
     - RO
     - Records over the 160 MB/s cap
   * - 0x054
     - DROPPED_FULL
     - RO
     - Records that found their staging queue full
   * - 0x058
     - DROPPED_LOST
     - RO
     - Records lost with the ring in an SDRAM-domain reset
   * - 0x05C
     - DELIVERED
     - RO
     - Real records sent on the side channel
   * - 0x060
     - PACKETS
     - RO
     - Packets sent in full
   * - 0x064
     - RING_LEVEL
     - RO
     - Closed slots not yet sent in full, up to one more than the ring's 512
       slots while the oldest is on the side channel
   * - 0x068
     - RING_HWM
     - RO
     - Highest ``RING_LEVEL`` in this session
   * - 0x06C
     - REFUSED_STARTS
     - RO
     - Starts refused while a clear was pending, since reset
   * - 0x070, 0x074
     - TIMESTAMP
     - RO
     - Current timestamp in 10 ns ticks. Reading bits 31:0 latches bits 63:32
       for the next read of 0x074.

Other offsets in the block read as zero, and writes to them are ignored.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Meaning
   * - 0
     - The ring or the open slot holds records
   * - 1
     - The ring is full or one slot short of full
   * - 2
     - Sticky: a record was dropped for any reason
   * - 3
     - The SDRAM domain is in reset or not yet initialized
   * - 4
     - A packet is being sent
   * - 5
     - Capture runs
   * - 6
     - A clear is pending
   * - 7
     - Sticky: a record was dropped over the cap
   * - 8
     - Sticky: a record found its staging queue full
   * - 9
     - Sticky: records were lost in an SDRAM-domain reset
   * - 10
     - The last start was refused (cleared by an accepted start)

Firmware sequence
-----------------

To end a session and start a new one, write 0 to ``CONTROL``, keep reading
trace packets until ``STATUS`` bits 0 and 4 are both low, write 2, poll until
bit 6 is low, and check that ``NEXT_INDEX``, ``DROPPED`` and ``PACKETS`` read
zero. Then write 1. Writing 2 at once also works, since the clear waits for the
drain, but a start written before bit 6 falls is refused.
