Data path and unit boundaries
=============================

Receive path
------------

The link layer checks the CRC and the sequence number of every frame and hands
good TLPs to the parser as a stream of DWs in the link's receive clock. The
parser decodes the header while the frame arrives and writes the normalized
header into a header FIFO and the payload into a separate payload FIFO. Both
FIFOs publish their write pointers at frame end, once the CRC has passed, and
roll back to the last published frame otherwise, so the core never sees a
fragment. The link layer acknowledges a frame only after it is published.

We keep headers and payload apart so that a header-only read behind a long
write reaches the route lookup and UR generation without waiting for the write's
payload to drain. With one shared FIFO a read behind a 256-byte write on grade 7
leaves the FIFO about 450 ns after the write was published, which alone breaks
the 500 ns UR bound.

The RX FIFOs are reset only with the core. A receive-domain reset in mid-frame
therefore rolls the write side back to the last published frame, and replay
recovers the rest.

Core
----

The downstream route engine takes host headers. Its dispatch stage sends each
decided TLP to exactly one place:

- the downstream ordering queue, with the payload moved from the payload FIFO
  into the queue buffer and a tracker entry allocated for every non-posted
  request to the SoC (Type 1 requests for an emulated function are converted to
  Type 0 on the way);
- the bridge configuration unit, for configuration of a bridge;
- the local completion queue, for UR completions.

The upstream route engine takes SoC headers and sends each to the upstream
queue (to the host), to the downstream queue's peer-to-peer port, to the tracker
(completions, matched by index and generation and then routed by the requester
ID's bus), or back to the SoC as a UR completion.

Router-generated completions to the host (configuration, UR, timeout and flush)
go through the local completion queue, which has priority over the upstream
queue at every host TX frame boundary. This is allowed because these
completions have no earlier TLP on their path. A formatter per link turns the
normalized header and payload words back into wire DWs, using the 3DW form for
memory addresses below 4 GB as PCIe requires. The formatter checks that the TX
FIFO has room for the whole frame and then writes it on consecutive core cycles,
so the framer can cut through.

Flow control
------------

On the host link all three classes use class credits in both directions. Toward
the SoC, the SoC grants credits per virtual port for P and NP in PORTFC frames,
and completions have infinite credit as at an endpoint. From the SoC, the router
grants class credits. Credits are checked by the ordering queues' select loop
in the core, never by a framer.

Each link has a credit-return port in the core clock. On the host link the
downstream dispatch returns credit when a TLP has left the RX FIFOs, and for
an NP request that waited for a tracker entry or lane credit when it leaves
the engine's park (route chapter). The credit of a configuration request that
the bridges serve comes back when the host TX arbiter sends its completion
(tracker chapter). On the SoC link the upstream dispatch
returns credit for every TLP that is not peer to peer, except for an NP
request to the upstream queue, whose credit the queue's input FIFO returns
when the queue takes it (queues chapter), and the downstream
queue returns it for a peer-to-peer TLP only when that
TLP leaves the downstream buffer. The downstream buffer keeps a per-class
reserve for peer-to-peer TLPs equal to the SoC-link credits that the router
advertises, so a TLP from the SoC never waits for downstream space. The UR
completions that the upstream engine sends back to the SoC through the same
queue input cost the SoC no credit, so they return none and take a small pool
of their own instead of the reserve (queues chapter, Buffer). Every credit goes
back in the class that the TLP's Type field names, as PCIe flow control counts
it, whether or not the router knows the type.

Without this reserve the SoC link can hang. Host reads for port 7 fill the
downstream NP pool while port 7 withholds NP credit until its own completions
drain. A peer-to-peer read from port 3 to port 7 then stalls the upstream
engine, port 7's completions stay behind it in the SoC RX FIFO, and port 7 never
grants credit.

Credit updates from the far end reach the core as events ``{port, class,
header limit, data limit}`` through a small asynchronous FIFO in the link layer
(port 0 for class credits).

Completion tracker release
--------------------------

A tracker entry is freed only when the last completion for it has been sent
completely on host TX. The formatter copies the completion's tracker index and
generation into the host frame header and sets the release flag, and the host
framer reports each such frame as sent or dropped. A dropped or nullified last
completion gets a UR from the tracker instead.

Freeing the entry when the completion arrives from the SoC would lose it at
link loss: the completion may still be queued upstream when the SoC link is
declared down, the queued SoC TLPs are dropped, and the flush would not know
that the host still waits.

At SoC link loss the core first asserts ``drop_soc`` toward the host framer,
waits until every SoC-sourced frame has been reported as sent or dropped, and
only then flushes the entries that remain.

A timed-out or flushed entry is quarantined. It is not reused until its late
completion has arrived (that completion is dropped and counted as stale) or the
SoC link has been declared down, because the 3-bit generation wraps after
eight reuses and a late completion could otherwise match a new request. Firmware
can release quarantined entries through a register once the SoC has confirmed
that it will never answer them.

Retained link state
-------------------

Sequence numbers, replay buffers and the published RX FIFO pointer survive a
receive- or transmit-domain reset. While the domain clock still runs, writes to
all retained state are first disabled synchronously, and the domain reset is
asserted afterwards. The gearing and the clock divider restart only after that.
An asynchronous reset that landed while the expected sequence number stepped
could otherwise leave some bits updated and others not.

Register bus
------------

SoC firmware reaches every register through register request frames on the SoC
link, and the router answers on the side channel. Inside the core the register
unit is the bus master.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - rb_valid
     - 1
     - Request, held until acknowledged
   * - rb_write
     - 1
     - Write when set
   * - rb_addr
     - 20
     - Byte address, DW aligned. Bits 19:12 select a 4 KB block.
   * - rb_wdata
     - 32
     - Write data
   * - rb_ack
     - 1
     - One cycle, from the selected block, within 64 cycles
   * - rb_rdata
     - 32
     - Read data with the acknowledge, zero otherwise, so the master ORs them

An address that no block claims is acknowledged by the master with an error
response after 64 cycles. Between the register unit and the other units the
bus passes through relay registers and a request register beside each unit,
so each unit sees the signals above and the master sees its acknowledge a few
cycles later (register unit chapter).

Trace tap
---------

Each route engine's dispatch presents every decided TLP once on a tap (valid,
direction, normalized header, port, decision). The tap is never back-pressured.
The trace unit drops and counts whatever it cannot take.
