Unit boundaries
===============

The first routed run of the whole design reached 43 MHz on the core clock at
grade 8, and three quarters of its worst path was routing. That path was a
ready/valid chain through four units (host TX formatter, host TX arbiter,
tracker UR FIFO, upstream queue select), each placed wherever the placer liked.
We therefore treat the core as a placed pipeline and hold every unit boundary to
two rules:

* every signal that leaves a unit leaves a flip-flop;
* at the receiving unit it passes at most two LUT levels before the next
  flip-flop.

So no ready, valid or credit signal runs combinationally through more than one
unit, and a path between units costs one routed net plus two LUTs, whatever
the distance.

Handshakes
----------

Three kinds of boundary are used.

.. list-table::
   :header-rows: 1

   * - Kind
     - Sender
     - Receiver
     - Where
   * - Registered ready
     - valid and data from flops, holds them until ready
     - ``vsw_skid``: an input buffer whose ready is a flop computed from its
       next state, so it means "can take a transfer this cycle"
     - senders that can stop within a cycle
   * - Credit
     - ``vsw_credit_count``: slots granted by the receiver, its available flag
       stands in for the receiver's ready
     - a FIFO sized for the round trip, ``vsw_credit_return`` grants its slots
       after the receiver's own reset and one per slot freed
     - pipelines that cannot stop within a cycle (the route lookup)
   * - Registered level
     - a flop
     - a flop or two LUT levels before one
     - status, events, counters, configuration

With r relay registers each way on a registered-ready boundary, up to 2r
transfers can still arrive after ready falls. ``vsw_skid`` therefore drops ready
while fewer than 2r + 1 entries are free and holds 2 + 2r entries, so it still
takes one transfer every cycle. With two entries and no relay this is the
usual skid buffer.

The buffer can hand a transfer to its output in the cycle it arrives
(``BYPASS``), which keeps the cycle count of the latency-bound paths. We use
it only where the receiving logic registers that output within two LUT levels.

A data or handshake signal that travels more than about 60 tiles gets a relay
register (``vsw_relay``) with no logic beside it, unless an existing pipeline
stage can be placed at its midpoint. Reset nets are not relayed. Each region
has its own core reset synchronizer, so a boundary sees its two sides leave
reset up to a cycle apart. Ready flops reset low, and a credit receiver grants
its slots only after its own reset has ended, so no transfer reaches a unit
still in reset.

Boundaries of the core
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Boundary
     - Kind
     - How
   * - parsers to route engines (``host_rxh``, ``soc_rxh``, payload)
     - registered ready
     - the route unit's readies are flops; the header is decoded in the
       cycle it arrives, because the read and UR paths have no cycle for an
       input register
   * - route engines to the queues (``dq``, ``pq``, ``uq`` headers and
       payload)
     - credit
     - receiving FIFOs placed with each queue (``down_queue_in_a``,
       ``down_queue_in_b``, ``up_queue_in_a``), their grants back through a
       relay, counts inside the route unit checked when the lookup admits a
       TLP
   * - route engines to the tracker (allocation)
     - credit
     - ``route_alloc`` holds eight prepared entries (index and generation) on
       the route side, the request with its NH crosses to the tracker in
       registers
   * - route engines to tracker (completion match) and host arbiter (UR
       completions)
     - registered ready
     - input buffers at the tracker and arbiter, responses from flops
   * - downstream engine to bridge (configuration requests)
     - host NP credit
     - a valid and data from flops with no ready, into the bridge's request
       FIFO, which the NP credit that each request keeps until its completion
       is sent bounds (configuration chapter)
   * - upstream queue, bridge and tracker to the host TX arbiter
     - registered ready
     - one ``vsw_input_buffer`` per source inside the arbiter
   * - host arbiter to host formatter, downstream queue to SoC formatter
     - registered ready
     - the formatters' ``in_ready`` and ``pw_ready`` are flops, the room check
       uses registered flags
   * - formatters to the transmit FIFOs, links to the queues (flow control)
       and to the arbiter (release reports)
     - registered level, registered ready
     - write strobes and free counts from flops, ``vsw_queue_fifo`` and
       input buffers at the receivers
   * - every unit to North (trace taps, events, status, register bus, side
       channel)
     - relays
     - two relay stages each way, a request register beside each unit on the
       register bus, ``vsw_stream_relay`` for the register requests and the
       side-channel words

Checking the rule
-----------------

``make boundary`` synthesizes the design with every unit kept as a module and
runs ``scripts/boundary_check.py`` on the result. For each unit it finds the
outputs that are not driven by a flop (with the inputs that reach them through
logic) and the inputs that pass more than two LUT levels before a flop, and
reports every pair of units that such a path joins. Logic left in
``vsw_top`` between units is reported as well. Instances of ``vsw_top`` whose
names start with a unit's name and an underscore (``down_queue_in_a``) are
counted as part of that unit, which is how a receiving buffer is placed with
its receiver. Carry chains count one level where they are entered. Clock and
reset pins of flops and block RAM are not data inputs.

The check is structural and says nothing about distance. Routed delays between
regions are found by place and route.
