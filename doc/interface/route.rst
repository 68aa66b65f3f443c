Route engines
=============

The route unit is one module, ``vsw_route``, in the core clock. It holds the
route-map compiler, the double-buffered route map and the downstream and
upstream engines, which share that map. Every port below is active high and
synchronous to ``clk``. A valid/ready pair transfers when both are high in the
same cycle, and a valid, once raised, stays up with its data held until it
transfers.

Ports
-----

.. list-table:: Clock, reset and compile handshake
   :header-rows: 1
   :widths: 24 8 68

   * - Signal
     - Dir
     - Meaning
   * - ``clk``, ``rst``
     - in
     - Core clock and its reset. While ``rst`` is high neither RX header port
       is ready and no output is valid.
   * - ``br_rd_en``, ``br_rd_index[9:0]``
     - out
     - Bridge record read (DP 0-511, UP 512-575)
   * - ``br_rd_data[191:0]``
     - in
     - Bridge record (``VSW_BR_*``), valid exactly two cycles after the read
   * - ``cfg_route_dirty``
     - in
     - Routing state has changed since the live map was compiled
   * - ``cfg_write_gen[15:0]``
     - in
     - Count of routing writes so far
   * - ``map_live``
     - out
     - One-cycle pulse when a new map becomes live
   * - ``map_live_gen[15:0]``
     - out
     - Write generation that the live map contains, sampled when its compile
       started. Routing writes with a generation at or below it are complete.
   * - ``soc_down``
     - in
     - SoC link declared down, already in the core clock (the tracker's
       ``soc_down``)

.. list-table:: Downstream engine (host TLPs)
   :header-rows: 1
   :widths: 30 8 62

   * - Signal
     - Dir
     - Meaning
   * - ``host_rxh_valid/nh[151:0]/ready``
     - in/in/out
     - Host RX header FIFO, first word fall through
   * - ``host_rxp_valid/word[71:0]/ready``
     - in/in/out
     - Host RX payload FIFO
   * - ``host_cr_valid/class[1:0]/hdr[7:0]/data[11:0]``
     - out
     - Credit return to the host link, one event per TLP once it has left both
       RX FIFOs. Not given for an NP that got UR because the SoC link is down,
       whose credit the local UR queue returns (``du_credit``).
   * - ``dq_enq_valid/nh/port[8:0]/class[1:0]/ready``
     - out/out/out/out/in
     - Downstream queue enqueue. The NH carries the target port in its port
       field and, for NP, the tracker index and generation.
   * - ``dq_pay_valid/word[71:0]/ready``
     - out/out/in
     - Payload of the TLP just enqueued, ending with ``VSW_PW_LAST``
   * - ``cfg_req_valid/nh/func[9:0]/ready``
     - out/out/out/in
     - Configuration request served by the bridge configuration unit for
       function ``func`` (DP index, or 512 + UP index)
   * - ``du_valid/nh[127:0]/cplid[15:0]/credit/ready``
     - out/out/out/out/in
     - UR for a host NP request, to the local completion queue. ``nh`` is the
       request header as received, ``cplid`` the completer ID to use.
   * - ``dn_alloc_valid/nh[127:0]/ready``
     - out/out/in
     - Tracker entry for an NP sent to the SoC. Index and generation come on
       ``alloc_index[8:0]`` and ``alloc_gen[2:0]`` in the same cycle.
   * - ``dn_tr_valid/dir/nh/port/decision``
     - out
     - Trace tap, one pulse per dispatched TLP, ``dir`` = 0
   * - ``dn_event[7:0]``
     - out
     - Counter pulses, see below

.. list-table:: Upstream engine (SoC TLPs)
   :header-rows: 1
   :widths: 30 8 62

   * - Signal
     - Dir
     - Meaning
   * - ``soc_rxh_*``, ``soc_rxp_*``
     - in/out
     - SoC RX header and payload FIFOs. The NH port field is the source port.
       During a compile ``soc_rxh_ready`` also drops for up to five cycles for
       each node that the compiler writes into the map.
   * - ``soc_cr_valid/class/hdr/data``
     - out
     - Credit return to the SoC link for every TLP that is not peer to peer.
       The downstream queue returns the credit of a peer-to-peer TLP.
   * - ``uq_enq_*``, ``uq_pay_*``
     - out/in
     - Upstream queue (to the host), same form as ``dq_*``. ``uq_enq_port`` is
       the source port.
   * - ``pq_enq_*``, ``pq_pay_*``
     - out/in
     - Downstream queue, peer-to-peer port. Carries peer TLPs (port = target)
       and UR completions for the SoC (port = source, class Cpl, no payload).
   * - ``up_alloc_valid/nh/ready``
     - out/out/in
     - Tracker entry for a peer-to-peer NP, valid only with ``pq_enq_ready``
       so that the entry and the enqueue happen in one cycle
   * - ``up_alloc_want``
     - out
     - A peer-to-peer NP is at the head, asking the tracker for its turn
   * - ``cm_valid/nh[151:0]/ready``
     - out/out/in
     - Completion match request. One is outstanding at a time.
   * - ``cm_rsp_valid/hit``
     - in
     - Match answer. A miss drops the completion (stale).
   * - ``up_tr_*``, ``up_event[7:0]``
     - out
     - Trace tap (``dir`` = 1) and counter pulses

.. list-table:: Register bus
   :header-rows: 1
   :widths: 30 8 62

   * - Signal
     - Dir
     - Meaning
   * - ``rb_valid/write/addr[19:0]/wdata[31:0]``
     - in
     - Request, held until acknowledged. The unit decodes block ``VSW_RB_ROUTE``.
   * - ``rb_ack``, ``rb_rdata[31:0]``
     - out
     - Acknowledge one cycle after the request, data with it, zero otherwise

Registers
---------

Block ``VSW_RB_ROUTE`` (0x06). Every register is read only, and writes are
acknowledged and ignored. Other offsets in the block read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Offset
     - Name
     - Bits
   * - 0x000
     - MAP_STATUS
     - [31] a map is live, [30] a compile is running, [15:0] generation of the
       live map
   * - 0x004
     - COMPILE_COUNT
     - Compiles completed since reset
   * - 0x008
     - COMPILE_CYCLES
     - Core cycles of the last compile, from its start to the flip
   * - 0x00C
     - MAP_ENTRIES
     - Boundaries in the live map (at most 2,305)

Counter pulses
--------------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Bit
     - ``dn_event``
     - ``up_event``
   * - 0
     - TLP dispatched
     - TLP dispatched
   * - 1
     - sent to the SoC
     - sent to the host
   * - 2
     - served locally
     - sent peer to peer
   * - 3
     - UR
     - UR
   * - 4
     - dropped
     - dropped
   * - 5
     - malformed
     - malformed
   * - 6
     - NP given UR because the SoC link is down
     - stale completion
   * - 7
     - posted or completion dropped because the SoC link is down
     - INTx message sent to the host

Latency
-------

A header-only request reaches ``dq_enq``, ``du`` or ``cfg_req`` 8 cycles after
its header is taken, when nothing is ahead of it in the engine and the
destination is ready (``test_route.soc_link_down`` measured 8 as the least).
An upstream TLP takes one cycle more, and an INTx message two more again.

Ordering and races
------------------

Each engine dispatches its TLPs in arrival order, one at a time. The
downstream engine makes one exception: while an earlier TLP's payload is still
being moved or discarded, a header-only TLP that does not go to the downstream
queue (a UR, a configuration request served locally or a drop) may leave. A
read that gets UR behind a 256-byte write therefore does not wait for the
34-cycle payload move (``test_route.ur_passes_payload_move``). Every TLP for the
downstream queue, and every TLP with a payload, still leaves in arrival order. A lookup uses the map that was
live in the cycle its header was taken. A routing write is therefore visible
to every TLP taken after ``map_live`` with a generation at or above the write's,
and to no TLP taken before the flip. Writes that land during a compile go into
the next one, because the compiler samples ``cfg_write_gen`` when it starts and
compiles again while ``cfg_route_dirty`` is high and the generation differs
from the live one. The host's completion timeout must be longer than two
compiles (1 ms covers it).

An INTx message and the topology can race. The virtual wires keep the state
that their messages set, and a compile that moves a port's swizzle or takes
its path down does not rescan them (see the specification's known issues).
