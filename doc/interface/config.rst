Bridge configuration, parser and formatter interfaces
=====================================================

A valid/ready pair transfers when both are high in the same cycle. No ready
output of these modules depends combinationally on its own valid input. Every
module's reset is active high, asserted asynchronously and released
synchronously.

vsw_bridge_cfg
--------------

Core clock, reset with the core.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - Port
     - Dir
     - Width
     - Meaning
   * - cfg_req_valid, cfg_req_nh, cfg_req_func
     - in, in, in
     - 1, 152, 10
     - Configuration request from the downstream dispatch, one request in each
       cycle that ``cfg_req_valid`` is high, with no ready. ``cfg_req_func``
       is the function index (DP 0 to 511, UP 512 to 575). Only CfgRd and
       CfgWr of either type are sent here. The request FIFO holds 16, and the
       sender must keep to that (the host's NP window does). The dispatch
       leaves the core reset at most a cycle apart from this unit and sends
       its first request at least 8 cycles later, so no request arrives while
       the FIFO is in reset.
   * - cfg_cpl_valid, cfg_cpl_nh, cfg_cpl_data, cfg_cpl_ready
     - out, out, out, in
     - 1, 152, 32, 1
     - Completion to the local completion queue. The NH payload flag is set for
       a CplD. ``cfg_cpl_data`` is the data DW in wire byte order, zero for a
       Cpl. The output register takes a completion only when empty, so at most
       one leaves every two cycles.
   * - br_rd_en, br_rd_index, br_rd_data
     - in, in, out
     - 1, 10, 192
     - Compiler read. ``br_rd_data`` is the bridge record of ``br_rd_index``
       exactly two cycles after ``br_rd_en``, straight from the RAM output, so
       the reader should register it. Bits 191:178 are zero.
   * - cfg_route_dirty, cfg_write_gen
     - out
     - 1, 16
     - A routing change is not live yet. Held low while a firmware batch is
       open or being checked. Both come from registers, and the flag follows
       the generations a cycle late.
   * - table_ready
     - out
     - 1
     - Low from a reset until the reset sweep has written the last row, then
       high. A register.
   * - map_live, map_live_gen
     - in
     - 1, 16
     - One-cycle pulse when the map compiled from generation ``map_live_gen``
       is live
   * - rb_valid, rb_write, rb_addr, rb_wdata, rb_ack, rb_rdata
     - in, in, in, in, out, out
     - 1, 1, 20, 32, 1, 32
     - Register bus, block ``VSW_RB_BRIDGE`` (0x05). The request is registered
       first, so every access is acknowledged two cycles after it starts.
   * - ev_cfg_read, ev_cfg_write, ev_commit, ev_refused
     - out
     - 1 each
     - Event pulses: a host read or write served, a commit or batch applied,
       a commit or batch refused

Register block VSW_RB_BRIDGE
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Offsets are from the block base 0x05000. Staging registers read back what was
written, masked to the field widths. COMMAND, BRIDGE_CONTROL, DEVICE_CONTROL
and LINK_CONTROL read back only the bits listed as kept, and their other bits
read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - INDEX
     - RW
     - [9:0] function index of the next command
   * - 0x004
     - MASK
     - RW
     - [22:0] fields that COMMIT writes, one bit each, table below
   * - 0x008
     - CONTROL
     - W
     - [0] COMMIT, [1] BEGIN, [2] END, [3] ABORT, [4] LOAD. The lowest set bit
       is the command. Reads 0.
   * - 0x00C
     - STATUS
     - R
     - [0] busy, [1] batch open, [2] last command refused, [3] overrun (a
       command arrived while busy and was ignored), [4] a routing change is not
       live, [11:8] refusal reason, [21:12] function that caused it
   * - 0x010
     - WRITE_GEN
     - R
     - [15:0] ``cfg_write_gen``
   * - 0x014
     - LIVE_GEN
     - R
     - [15:0] last ``map_live_gen`` received
   * - 0x018
     - COMMIT_GEN
     - R
     - [15:0] generation that makes the last applied commit live
   * - 0x020
     - ID
     - RW
     - [15:0] vendor_id, [31:16] device_id
   * - 0x024
     - COMMAND
     - RW
     - [15:0] command, bits 1, 2, 6, 8 and 10 kept
   * - 0x028
     - BUS
     - RW
     - [7:0] primary_bus, [15:8] secondary_bus, [23:16] subordinate_bus
   * - 0x02C
     - MEM
     - RW
     - [11:0] mem_base, [27:16] mem_limit, in 1 MB units
   * - 0x030, 0x034
     - PREF_BASE
     - RW
     - pref_base[31:0], then pref_base[43:32] in [11:0], 1 MB units
   * - 0x038, 0x03C
     - PREF_LIMIT
     - RW
     - pref_limit, the same way
   * - 0x040
     - MISC
     - RW
     - [7:0] cache_line, [15:8] interrupt_line
   * - 0x044
     - BRIDGE_CONTROL
     - RW
     - [15:0], bits 0, 1 and 6 kept
   * - 0x048
     - DEVICE_CONTROL
     - RW
     - [15:0], writable bits 0x79FF kept
   * - 0x04C
     - LINK_CONTROL
     - RW
     - [15:0], bits 0, 1, 6 and 7 kept
   * - 0x050
     - DP_TOPOLOGY
     - RW
     - [5:0] up, [12:8] device, [17:16] link (0 none, 1 up, 2 ep), [29:24]
       child_up (0 for none)
   * - 0x054
     - DP_FUNCTIONS
     - RW
     - [7:0] func_mask, [8] link_up
   * - 0x058
     - UP_PARENT
     - RW
     - [8:0] parent_dp, [16] has a parent
   * - 0x05C
     - PRESENT
     - RW
     - [0] present

.. list-table:: MASK bits
   :header-rows: 1
   :widths: 12 88

   * - Bit
     - Field
   * - 0
     - present
   * - 1, 2
     - vendor_id, device_id
   * - 3, 4
     - command, cache_line
   * - 5, 6, 7
     - primary_bus, secondary_bus, subordinate_bus
   * - 8, 9, 10, 11
     - mem_base, mem_limit, pref_base, pref_limit
   * - 12, 13, 14, 15
     - interrupt_line, bridge_control, device_control, link_control
   * - 16 to 21
     - DP only: up, device, link, child_up, func_mask, link_up
   * - 22
     - UP only: parent_dp

.. list-table:: Refusal reasons
   :header-rows: 1
   :widths: 10 90

   * - Code
     - Reason
   * - 1
     - a masked field does not belong to the function's kind
   * - 2
     - INDEX above 575
   * - 3
     - undo log full (16 commits in one batch)
   * - 4
     - UP 0 missing or given a parent
   * - 5
     - a UP other than 0 has no parent
   * - 6
     - a DP sits on a UP that is not present
   * - 7
     - a DP's index is not above its UP's parent DP
   * - 8
     - two DPs of one UP share a device number
   * - 9
     - reserved link kind
   * - 10
     - function mask does not fit the link kind
   * - 11
     - child UP missing, 0, held twice, not naming this DP as parent, or set
       on a link that does not hold a UP
   * - 12
     - a present UP is held by no DP (the function field then gives the UP)
   * - 13
     - ABORT

Staging and commit protocol
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every command is taken only while STATUS.busy is clear, and firmware must
wait for busy to clear before it writes staging registers again, because a
running command reads them. After a core reset busy stays set for about 600
cycles while the table is cleared.

1. Write INDEX, MASK and the staging registers of the named fields.
2. Write CONTROL with COMMIT and poll STATUS until busy clears.
3. Read STATUS.refused. A commit that is not refused is in the table. It is
   live for routing once LIVE_GEN has reached COMMIT_GEN.

A topology change that spans several functions is written as BEGIN, one COMMIT
per function (steps 1 and 2), and END. Each commit is applied at once and the
whole batch is checked at END, then kept or rolled back as a whole. ABORT rolls
an open batch back. LOAD copies the row of INDEX into the staging registers.
To add a child switch below DP 5, for example, firmware commits DP 5 with
``link = up`` and ``child_up = 3`` and UP 3 with ``parent_dp = 5`` in one
batch, then commits each DP of UP 3, in index order, as lone commits or in
further batches.

Outcome of requests that meet on one bridge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Requests are served one at a time in arrival order. A host request arrives when
the engine takes it from the request FIFO, at the earliest one cycle after
``cfg_req_valid``, and a firmware command when its CONTROL write is
acknowledged. In one cycle the host request is first.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - host write, then commit naming another field
     - both values stay
   * - host write, then commit naming the same field
     - the commit's value stays
   * - commit, then host write to the same field
     - the host's value stays
   * - host write and COMMIT in the same cycle, same field
     - the commit's value stays
   * - host read and commit
     - the read returns the value before or after the commit, by arrival order
   * - host write during an open batch
     - applied at once. If the batch is refused, only the fields that the batch
       named are restored, so the host's field stays, unless the batch created
       or removed the function.
   * - host routing write during an open batch
     - its completion waits until the batch is closed and the map is live
   * - compiler read and host or firmware write of the same row in one cycle
     - the read returns the old row and the write happens a cycle later
   * - two routing writes before one compile
     - both complete when the first map that includes the second is live

The host's completion timeout must exceed 1 ms, because a routing write's
completion can wait for two compiles of up to 250 us each, plus any open batch.

vsw_parser
----------

Two clocks. The receive side runs on the link's receive word clock and
``rx_rst``, the core side on ``core_clk`` and ``core_rst``. Parameters:
``FROM_SOC`` (1 for the SoC link), FIFO depths (header 32, payload 512) and
the credit split.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - Port
     - Dir
     - Width
     - Meaning
   * - rxs_valid, rxs_dw, rxs_sop, rxs_eop
     - in
     - 1, 32, 1, 1
     - Frame DWs from the link layer: frame header with ``rxs_sop``, TLP DWs,
       ``rxs_eop`` on the last TLP DW. The CRC DW is not passed on.
   * - rxs_good, rxs_bad
     - in
     - 1, 1
     - One strobe per frame, from the ``rxs_eop`` cycle up to the next
       ``rxs_sop`` cycle. A frame with no strobe by then is dropped.
       ``rxs_bad`` before ``rxs_eop`` ends a frame that the link layer cut,
       and may share a cycle with the next ``rxs_sop``.
   * - rxs_accept
     - out
     - 1
     - The frame whose strobe is in this cycle will be published. Valid from
       the second cycle after ``rxs_eop``, which is when the link layer's
       strobe comes.
   * - pub_done, pub_lost
     - out
     - 1, 1
     - A frame was published, or a good frame was dropped for lack of room
   * - cr_adv_hdr, cr_adv_data
     - out
     - 24, 36
     - Credits to advertise, ``{Cpl, NP, P}``: 12, 8, 12 headers and 124, 8,
       124 data credits
   * - cr_rcvd_hdr, cr_rcvd_data
     - out
     - 24, 36
     - Credits consumed by published frames, ``{Cpl, NP, P}``, mod 256 and
       mod 4096. They restart at ``rx_rst``, so they are for observation only.
       The link layer keeps its own retained counts.
   * - rxh_valid, rxh_nh, rxh_ready
     - out, out, in
     - 1, 152, 1
     - Header port, core clock, first word fall-through. ``rxh_valid`` and
       ``rxh_nh`` come from flops, and ``rxh_ready`` passes two LUT levels
       before a flop.
   * - rxp_valid, rxp_word, rxp_ready
     - out, out, in
     - 1, 72, 1
     - Payload port, core clock, first word fall-through. Words of one TLP end
       with bit 71 set, and bit 70 marks a last word holding one DW. The word
       comes from a fabric register behind the FIFO's block RAM, which holds
       the next word, so one word per cycle still passes.
   * - ev_lost
     - out
     - 1
     - ``pub_lost`` as a core-clock pulse, from a flop
   * - ev_malformed
     - out
     - 1
     - Core-clock pulse when the core takes a header with the malformed flag

vsw_tlp_format
--------------

Core clock. Parameters: ``HOST`` (1 for the host link) and ``FREE_W``, the
width of ``tx_free`` (10 for a 512-word TX FIFO).

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - Port
     - Dir
     - Width
     - Meaning
   * - in_valid, in_nh, in_release, in_ready
     - in, in, in, out
     - 1, 152, 1, 1
     - TLP header. ``in_release`` (host link) marks a completion whose sending
       frees its tracker entry. ``in_ready`` is a flop, high whenever the
       formatter is idle. A header that does not fit the TX FIFO yet waits
       inside the formatter.
   * - pw_valid, pw_word, pw_ready
     - in, in, out
     - 1, 72, 1
     - Payload words of the TLP whose header was taken last, presented without
       gaps. ``pw_ready`` is a flop, high while the payload is being written.
   * - tx_wr_en, tx_wr_data, tx_free
     - out, out, in
     - 1, 72, FREE_W
     - Core-to-TX words. ``tx_free`` is the FIFO's free count including every
       write up to the previous cycle (``wr_free`` of ``vsw_afifo``).
   * - ev_gap
     - out
     - 1
     - A payload word was missing in the middle of a frame
