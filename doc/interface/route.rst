Route engines
=============

The route unit is one module, ``vsw_route``, in the core clock. It holds the
route-map compiler, the double-buffered route map and the downstream and
upstream engines, which share that map. Every port below is active high and
synchronous to ``clk``. A valid/ready pair transfers when both are high in the
same cycle, and a valid, once raised, stays up with its data held until it
transfers. Every output comes from a flip-flop except the tracker allocation
ports, and every ready that the unit gives back is a flip-flop.

TLPs for the two queues go out on credits instead of a ready. Each queue input
has its own input FIFO (``vsw_route_inbox``), instantiated at the top level
beside its queue as ``down_queue_in_a``, ``down_queue_in_b`` and
``up_queue_in_a``. The engine sends a header or a payload word only while it
holds a credit for it, and the FIFO takes everything that arrives and returns
one credit for every entry that the queue takes. The queue sees the FIFO's head
with its own valid/ready ports unchanged.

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
     - Core clock and its reset. While ``rst`` is high neither RX port is
       ready, no output is valid and every credit count is zero.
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
     - Count of routing writes so far. Both this and ``cfg_route_dirty`` are
       registered before the compiler sees them.
   * - ``cfg_table_ready``
     - in
     - The bridge table's reset sweep has ended. Registered before the
       compiler sees it, and the first compile after a reset waits for it.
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
       RX FIFOs, and for a parked NP request once it leaves the park. Not
       given for an NP that got UR because the SoC link is down, whose credit
       the local UR queue returns (``du_credit``).
   * - ``dq_enq_valid/nh/port[8:0]/class[1:0]``
     - out
     - Header into the downstream queue's input FIFO, one cycle per header.
       The NH carries the target port in its port field and, for NP, the
       tracker index and generation.
   * - ``dq_hdr_grant``
     - in
     - One header credit per cycle that it is high
   * - ``dq_pay_valid/word[71:0]``
     - out
     - Payload of the TLP whose header went last, ending with ``VSW_PW_LAST``
   * - ``dq_pay_grant``
     - in
     - One payload-word credit per cycle that it is high
   * - ``cfg_req_valid/nh/func[9:0]``
     - out
     - Configuration request served by the bridge configuration unit for
       function ``func`` (DP index, or 512 + UP index), one in each cycle that
       ``cfg_req_valid`` is high, with no ready. Its host credit is not
       returned on ``host_cr_*``, because the host TX arbiter returns it with
       the completion
   * - ``du_valid/nh[127:0]/cplid[15:0]/credit/ready``
     - out/out/out/out/in
     - UR for a host NP request, to the local completion queue. ``nh`` is the
       request header as received, ``cplid`` the completer ID to use.
   * - ``dn_alloc_valid/nh[127:0]/ready``
     - out/out/in
     - Tracker entry for an NP sent to the SoC, from the head of the dispatch
       or from the park. Index and generation come on ``alloc_index[8:0]``
       and ``alloc_gen[2:0]`` in the same cycle.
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
   * - ``uq_enq_*``, ``uq_pay_*``, ``uq_hdr_grant``, ``uq_pay_grant``
     - out/in
     - Upstream queue (to the host), same form as ``dq_*``. ``uq_enq_port`` is
       the source port.
   * - ``pq_enq_*``, ``pq_pay_*``, ``pq_hdr_grant``, ``pq_pay_grant``
     - out/in
     - Downstream queue, peer-to-peer port. Carries peer TLPs (port = target)
       and UR completions for the SoC (port = source, class Cpl, no payload),
       the tracker's timeout URs of peer-to-peer requests among them.
   * - ``up_alloc_valid/nh/src/ready``
     - out/out/out/in
     - Tracker entry for a peer-to-peer NP, valid only while a peer header
       credit is held, so that the entry and the header leave in one cycle.
       ``up_alloc_src`` is the request's source port.
   * - ``pu_valid/nh[151:0]``, ``pu_taken``
     - in, out
     - Tracker timeout UR of a peer-to-peer request, addressed by its NH port
       field, with the valid through a relay register. The engine claims its
       peer output for a cycle when the park does not, sends the UR in that
       cycle if a peer header credit is held, and registers ``pu_taken`` from
       the send. No claim starts within two cycles of a send.
   * - ``up_alloc_want``
     - out
     - A peer-to-peer NP is at the head or parked, asking the tracker for its
       turn
   * - ``cm_valid/nh[151:0]/ready``
     - out/out/in
     - Completion match request, sent as the completion is decoded. Several
       can be outstanding, and the answers must come back in order.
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
     - Acknowledge two cycles after the request, because the request is
       registered first, data with it, zero otherwise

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
     - Boundaries in the live map (at most 2,305). A map of the empty table
       has one boundary.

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

A header-only request is offered on ``dq_enq``, ``du`` or ``cfg_req`` 8 cycles
after its header is taken, when nothing is ahead of it in the engine, a credit
is held or the output is empty (``test_route.soc_link_down`` measured 8 as the
least). The downstream queue sees a header on the head register of its input
FIFO one cycle later. An upstream TLP takes one cycle more, and an INTx message
two more again.

The UR output takes a new request only when it is empty, so it passes at most
one request every two cycles. The configuration output passes one request a
cycle and never waits, so a configuration request never holds up the TLPs
behind it (``test_route.reads_behind_bridge_requests``). The credit outputs pass one
header or payload word a cycle. The input FIFOs hold 16 headers and 16 payload
words, the head included (16 credits each), which covers the credit round
trip with a relay each way. A run of 256-byte writes leaves the engine at
0.973 payload words a cycle (``test_route.full_rate_through_credits``).

Queue input FIFO
----------------

.. list-table:: ``vsw_route_inbox``
   :header-rows: 1
   :widths: 30 8 62

   * - Signal
     - Dir
     - Meaning
   * - ``in_hdr_valid``, ``in_hdr[162:0]``
     - in
     - Header from the engine, {class, port, NH}. Taken whenever valid.
   * - ``in_pay_valid``, ``in_pay[71:0]``
     - in
     - Payload word from the engine. Taken whenever valid.
   * - ``hdr_grant``, ``pay_grant``
     - out
     - One credit per cycle high. After its reset the FIFO grants 16 of each,
       one a cycle, then one for every entry that the queue takes.
   * - ``drop``
     - in
     - Registered on entry. While high, every header that the queue has not
       taken is discarded with its payload words, and its credits are granted
       back. ``soc_down`` for the downstream queue's FIFOs, low upstream.
   * - ``enq_valid/hdr/ready``
     - out/out/in
     - Head of the header FIFO, to the queue's ``a_enq`` or ``b_enq`` port.
       ``enq_valid`` is the head's valid, masked while dropping, from
       registers. The top 13 bits of ``enq_hdr`` (class, port, NH malformed
       and payload bits) are registers, reset to zero. The other 150 bits are
       read from the FIFO's LUT RAM.
   * - ``pay_valid/word/ready``
     - out/out/in
     - Head of the payload FIFO, to the queue's ``a_pay`` or ``b_pay`` port,
       from registers, held back while words of discarded TLPs are ahead.
       ``pay_word`` is read from the LUT RAM.
   * - ``ev_dropped``
     - out
     - One-cycle pulse from a flop for every discarded header of class P or
       Cpl, a cycle after its discard. Toward counter 18 in the top level.

The grants reach the engine through one relay register (``vsw_relay``). The
peer and upstream paths also relay the header and payload on their way out.
The host TLPs into the downstream queue have no forward relay, because the read
path has room for one added cycle only, and the engine's output flops take
it.

Ordering and races
------------------

Each engine dispatches its TLPs in arrival order, one at a time, with two
exceptions. An NP request that needs a tracker entry and finds none (and
downstream one that finds the NP lane's credits spent) is parked, and later
TLPs leave ahead of it. Parked requests leave in their own order, and no later
request of the same kind passes a parked one. The downstream engine also lets
a header-only TLP that does not go to the downstream queue (a UR, a
configuration request served locally or a drop) leave while an earlier TLP's
payload is still being moved or discarded. A read that gets UR behind a
256-byte write therefore does not wait for the 34-cycle payload move
(``test_route.ur_passes_payload_move``). Every other TLP for the downstream
queue, and every TLP with a payload, leaves in arrival order. A lookup uses the map that was
live in the cycle its header was taken. A routing write is therefore visible
to every TLP taken after ``map_live`` with a generation at or above the write's,
and to no TLP taken before the flip. Writes that land during a compile go into
the next one, because the compiler samples ``cfg_write_gen`` when it starts and
compiles again while ``cfg_route_dirty`` is high and the generation differs
from the live one. The host's completion timeout must be longer than two
compiles (1 ms covers it).

An INTx message and the topology can race. After every flip the engine
counts the virtual wires again against the new port table, clears the wires
of ports that are no longer live SoC ports, and sends an Assert or Deassert
for each host wire whose level moved, lowest wire first. INTx messages taken
before the flip are dispatched first. The SoC intake stops from the flip
until the count is done, about 530 cycles while any wire is asserted and
about a dozen otherwise.
