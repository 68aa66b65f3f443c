banihal-vsw interface
=====================

This document gives what is seen at the device's ports and registers, and at
the boundary of every unit inside it. The pin and bank plan with every ball and
I/O standard is in the pins chapter of the specification, and
``constraints/vsw_pins.lpf`` is generated from it.

Device ports
------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - Port
     - Dir
     - Standard
     - Function
   * - ``ref_clk``
     - in
     - LVCMOS33
     - 100 MHz board oscillator, reference of every PLL and of the clock
       monitors
   * - ``board_rst_n``
     - in
     - LVCMOS33
     - Board reset, low active. Resets every domain and the bridge table.
   * - ``led[3:0]``
     - out
     - LVCMOS33
     - LED 0 and LED 1 are lit while the host and the SoC link layer have a
       session both ways. LED 2 is lit while the SoC link is declared down,
       and LED 3 once a route map has gone live since reset. LED 1 may light
       shortly after LED 2 goes out, and after a restart it can be lit during
       the 2^10 core cycles for which LED 2 is held.
   * - ``host_rx_clk``, ``host_rx_d[7:0]``
     - in
     - LVDS
     - Host link, inbound: forwarded 240 MHz clock and eight lanes at
       480 Mb/s
   * - ``host_tx_clk``, ``host_tx_d[7:0]``
     - out
     - LVDS
     - Host link, outbound
   * - ``soc_rx_clk``, ``soc_rx_d[7:0]``
     - in
     - LVDS
     - SoC link, inbound
   * - ``soc_tx_clk``, ``soc_tx_d[7:0]``, ``soc_tx_side[1:0]``
     - out
     - LVDS
     - SoC link, outbound, with the two side-channel lanes
   * - ``sdram_clk``, ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``,
       ``sdram_cas_n``, ``sdram_we_n``, ``sdram_ba[1:0]``, ``sdram_a[11:0]``,
       ``sdram_dqm[3:0]``
     - out
     - LVCMOS33
     - Trace SDRAM, 100 MHz, x32
   * - ``sdram_dq[31:0]``
     - inout
     - LVCMOS33
     - Trace SDRAM data

Assumptions about the host
--------------------------

A routing write (bus numbers, windows, Command, topology) completes only once
the route map that contains it is live, which takes at most two compiles of
250 us each at 75 MHz. The host's completion timeout must therefore be longer
than 1 ms. This is an assumption about the host, not something the router can
check.

Where requests meet
-------------------

Wherever two requests can reach one address or resource, the outcome is given
below, or the order is said to be free, which means that either order can
happen and the design is correct in both. A request arrives in the cycle in
which its unit takes it, which the unit pages give. The unit pages repeat the
cases that concern them alone.

Bridge table and route map
~~~~~~~~~~~~~~~~~~~~~~~~~~

The bridge table changes when a request is served, and routing changes only
when a route map compiled from the table goes live. The map flips in one
cycle, so a lookup sees all of one map and never part of two.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - Host configuration write to a bridge and a lookup of a TLP that the
       bridge routes
     - The TLP is routed by the map that was live in the cycle its header was
       taken. A TLP taken before the map with the write goes live is routed
       by the old fields, and one taken after by the new. The write's
       completion is held until that map is live, at most two compiles of
       250 us each at 75 MHz plus any open firmware batch. A write that changes
       no routing state (another field, or the same value) completes at once.
   * - Two host writes to routing fields of one bridge, for example a window's
       base and then its limit
     - Each goes live with the first map compiled after it. A TLP between the
       two maps sees the new base with the old limit. If the second write
       arrives before the first map is live, both can go live together.
   * - Host configuration read after a routing write to the same bridge
     - The read returns the written value, and its completion can leave before
       the held completion of the write. PCIe lets completions of different
       requests pass each other.
   * - Host configuration write and firmware COMMIT naming the same field
     - The later in arrival order wins. In one cycle the host request is
       served first, so the commit wins. A commit changes only the fields its
       mask names.
   * - Firmware COMMIT and a lookup
     - As for a host write. The commit is live for routing once ``LIVE_GEN``
       has reached ``COMMIT_GEN``.
   * - Compiler read and a write of the same row in one cycle
     - The read returns the old row, the write lands a cycle later, and the
       next compile includes it because the write generation has moved.
   * - Type 1 configuration request and a write to the target bridge's bus
       numbers
     - Routed and converted to Type 0 by the map live when its header was
       taken, as any other TLP.

Ordering queues
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - Host TLPs from the route engine and peer-to-peer TLPs from the upstream
       engine for one downstream port
     - Both write through the downstream queue's one buffer write port, taking
       turns word by word while both have words. A TLP joins its port's class
       queue when its last word is written, and no two last words are written
       in one cycle, so the two sources are merged in the order of their last
       words. A host read can thus be queued ahead of a longer peer write
       whose header came first. PCIe sets no order between ingress links, so
       the order between the sources is free. Within one source and port,
       posted TLPs keep their order and no TLP passes an earlier posted TLP.
   * - A credit update and an arriving TLP for the queue's record pipeline
     - The update goes first. A stream of per-port updates takes every other
       cycle, and the arrival waits for a free one. In the full-size run at
       75 MHz a read lost 3 cycles this way (``runs/toptb-full-idle-f880471.md``);
       no limit on the wait has been shown.
   * - TLPs of different ports
     - The order is free. Within a class the ports are served in the order
       their queues became ready, NP first, and after 4 NP grants in a row
       while a P or Cpl queue waits, one P or Cpl TLP goes next.
   * - Upstream, the credit return of a drained TLP, a grant and a local
       completion reservation of one class in one cycle
     - Each is counted exactly once. The grant and the reservation are
       charged as usual, and the return waits until its class has no grant
       in the fetch stage, so it is taken off the consumed count a cycle or
       more later. Until then the class may look a TLP short of credit,
       never over it.

Registers and counters
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - Two register requests, to one register or to different ones
     - Served one at a time in arrival order, so two writes to one register
       take effect in the order they were sent.
   * - A counter's clear (a write to it in the counter block, or CLEAR_ALL)
       and an event of that counter in the same cycle
     - The counter reads 1 afterwards.
   * - A counter read and events of that counter
     - The read returns every event up to the cycle in which the counter unit
       samples its pending count, two to five cycles after the access starts.
       Later events appear in the next read.
   * - A write to a link block's counter mirror (0x010 to 0x01C)
     - Ignored. The mirrors are read-only and clear only through the counter
       block.
   * - Reads of the two halves of the trace unit's ``TIMESTAMP``
     - Reading the low half latches the high half, so low then high gives one
       consistent value.
   * - Reads of the two halves of ``NEXT_INDEX`` while capture runs
     - Reading the low half latches the high half, as for ``TIMESTAMP``, so
       low then high gives one value of the count even when the low half
       carries between the two reads. A high half read without a low half
       read before it returns the half latched by the last low read.

Trace control
~~~~~~~~~~~~~

``CONTROL`` writes are decoded one at a time in arrival order. A clear is
pending from the write that asks for it until the cycle in which it takes
effect, which is the first cycle with capture stopped, the ring drained, the
readout idle and no packet in progress, or at once while the SDRAM side is in
reset.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - Start (1) while a clear is pending
     - Refused. Capture stays stopped, ``STATUS`` bit 10 is set and the
       refused-start count grows by one.
   * - Start and clear in one write (3)
     - Bit 1 wins: capture stops and a clear is pending.
   * - Clear (2) while capture runs
     - Capture stops in that cycle. Records already accepted are written to
       the ring and sent. The clear then zeroes the counters and sticky flags,
       advances ``SESSION`` and lowers ``STATUS`` bit 6.
   * - Stop (0) while a clear is pending
     - Capture stays stopped and the clear stays pending.
   * - Start after a stop, with no clear between
     - Capture resumes in the same session, and record indices continue.
   * - Start written in the cycle in which the clear takes effect
     - Refused, because the clear is still pending in that cycle. Firmware
       that polls bit 6 until it is low before starting never meets this.
   * - Clear written in the cycle in which a clear takes effect
     - A second clear is pending, and the session advances twice.
   * - SDRAM-domain reset while a clear is pending
     - The clear takes effect without waiting for the drain, because the ring
       is lost.

Tracker entries
~~~~~~~~~~~~~~~

Operations on one entry take effect one per cycle, in the order they enter
the tracker's pipeline.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - QRELEASE and the late completion of the same quarantined entry
     - Whichever enters first frees the entry, once. A completion that ends
       the request frees a quarantined entry whose UR has gone, or sends the
       owed UR and then frees it. A QRELEASE does the same. The other request
       then finds the entry free, or reused with a new generation: a
       completion is dropped as stale, and a QRELEASE does nothing and is not
       counted. Either way the late completion is counted as stale and never
       reaches the host, and the host gets one UR for the request.
   * - A late completion that does not end its quarantined request
     - Dropped and counted as stale. The entry stays quarantined and its
       owed bytes shrink.
   * - QRELEASE and a new request that took the same entry
     - QRELEASE names the entry by index and generation, the two fields that
       the request's frame header carried to the SoC. Once the entry has been
       freed its generation has moved on, so a release written for the old
       request finds no match and does nothing, whatever state the new
       request is in. Only a release written after the entry has been freed
       and taken eight more times can meet the same generation, and it then
       releases the newer request only if that one is quarantined too. A
       BUSY entry is never touched.
   * - A store, a release report and a completion match in one cycle
     - The store goes first, then the release report, then the match.
   * - Both allocation ports in one cycle
     - One is granted, alternating.
   * - A dispatch UR and a configuration completion at one host TX frame
       boundary
     - Round robin between the two. Either goes ahead of a waiting upstream
       frame, and both go ahead of a tracker UR.

Link transmitters and the side channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - Link frames and a TLP frame at one frame boundary of either link
     - The framer sends, in this order, a NAK, an ACK that has waited 16
       cycles (or any due ACK when no TLP frame is ready), a replay, an FC
       update, and then the TLP frame. After an FC frame a waiting TLP frame
       goes next unless an ACK is due, so at most an FC, an ACK and an FC
       (6 words, 50 ns) go ahead of one TLP frame without link errors. The
       latency bounds chapter of the specification gives what that does to
       the 500 ns bounds.
   * - Local completion, upstream queue frame and tracker UR at one host TX
       frame boundary
     - Local completions first (round robin between dispatch URs and
       configuration completions), then the upstream queue unless ``drop_soc``
       is asserted, then a tracker UR, and that only into an empty host TX
       FIFO.
   * - Local completions and the host's Cpl credit
     - Each local completion spends a Cpl header (and a data credit for a
       CplD) that the host TX arbiter reserved ahead from the host's window.
       A reservation and an upstream completion can count on the same last
       credit, and the reservation then waits for the host's next update, so
       no completion leaves beyond the host's limit. The reservation keeps up
       to four headers and four data credits, so the host must advertise at
       least 5 Cpl headers and 20 data credits (the four, and one 256-byte
       completion). A smaller first Cpl limit after reset sets tracker
       ``STATUS`` bit 3, and SoC completions can then wait for good.
   * - Register response and trace frame on the side channel
     - Responses go one at a time, in request order, and each waits at most
       for the trace frame already on the side lanes.

SoC link declared down
~~~~~~~~~~~~~~~~~~~~~~

The SoC link is declared down after 2^15 core cycles without a trained link.
The declaration reaches the core as ``soc_down``. What happens to a TLP
depends on where it is in that cycle.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - TLP at the declaration
     - Outcome
   * - Host non-posted request for the SoC not yet dispatched
     - UR from the local completion queue, counted as a UR decided for a
       host request (counter 2) and as a dispatch UR sent (counter 14).
   * - Host posted request or completion for the SoC not yet dispatched
     - Dropped by the downstream dispatch and counted (counter 18).
   * - Host non-posted request already given a tracker entry
     - Its entry is flushed (counter 7) and answered with a UR in idle host TX
       slots (counter 15). Allocation stops one cycle after ``soc_down``
       rises and stays stopped until the flush sweep has finished.
   * - Peer-to-peer non-posted request already given a tracker entry
     - Its entry is flushed (counter 7) and quarantined without a UR, because
       its requester is behind the lost link. The release-all sweep frees it
       when the link is back.
   * - TLP in the downstream queue
     - Dropped when the queue flushes. Posted TLPs are counted (counter 9),
       and non-posted ones are answered by the tracker's flush.
   * - TLP in the downstream queue's receiving FIFOs
     - Discarded while ``soc_down`` is high, and its credit goes back to the
       route engine. Posted TLPs and completions are counted (counter 18).
       A non-posted request was given a tracker entry, which the flush
       answers with a UR, so it never reaches the SoC after the retrain.
   * - Frame in the SoC TX FIFO or replay ring
     - Discarded. A retrain that ends in a restart empties the ring.
   * - SoC-sourced frame on the host TX wire or in the upstream queue
     - The frame on the wire is nullified, one being written is cut short
       and nullified, and queued ones are drained and counted (counter 8).
       A dropped completion that would have ended its request makes the
       tracker send that request's UR (counter 10). A frame that waits for
       host credit is drained when the credit comes, if ``drop_soc`` is
       still asserted then, and is otherwise sent to the host. Every frame
       drained or cut short gives its host credit back to the upstream
       queue. Frames already passed whole to the host TX FIFO and discarded
       or nullified by the framer keep their charge (README, known issues).
   * - SoC TLP in the upstream queue's receiving FIFO (``up_queue_in_a``)
     - Kept, because the FIFO does not drop. It enters the upstream queue
       as usual and then leaves as a frame of that queue (row above).
   * - Bridge configuration request
     - Served as usual. Its completion waits until no host request has left
       the host RX FIFO for 24 cycles, so that a UR is never queued behind it,
       and its host NP credit comes back when the completion leaves. The
       requests behind it are dispatched meanwhile.

When the SoC link comes back, ``soc_down`` falls, one sweep releases every
quarantined entry (counter 11), and the queues' credit limits start at zero
until the SoC's first credit updates arrive.

Resets at the device ports
--------------------------

Each clock domain can be reset alone, except the core, whose PLL resets every
domain as the board reset does. No port accepts a transfer while the logic
behind it is in reset. The first request after each reset ends is served
normally, and the top-level reset test sends a read at the moment each
domain's reset falls (``runs/toptb-resets.md``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reset
     - Seen at the ports and registers
   * - Host or SoC receive domain (forwarded clock lost, framing lost,
       training failed)
     - The link retrains and resumes. The far end replays what was not
       acknowledged, nothing is lost or duplicated, and the link's retrain
       count grows by one. The core sees nothing. A SoC link that stays
       untrained for 2^15 core cycles is declared down, as above.
   * - Host or SoC transmit domain (that edge's PLL out of lock)
     - The link layer stops at a frame boundary and keeps its state, the
       transmitter restarts when the lock returns, the far end trains again
       and the unacknowledged frames are replayed. Nothing is lost or
       duplicated.
   * - SDRAM domain (SDRAM PLL out of lock)
     - TLP traffic is untouched. The trace ring is lost and its records are
       counted in ``DROPPED_LOST``, ``STATUS`` bit 3 is set during the reset
       and bit 9 after it, a trace packet on the side channel is cut short,
       and the SDRAM is initialized again (200 us) before capture resumes.
   * - Reference-clock domain
     - Only with the board reset. The retrain counts clear, and the trace
       timestamp stops for the reset's length.
   * - Core PLL out of lock, or ``board_rst_n`` low
     - Every domain is reset. Both links restart, the bridge table is empty
       until firmware builds it again, the trace session is 1, and every
       request in flight is lost. The first compile, of the empty table, goes
       live by itself at generation 0 (``LIVE_GEN`` 0) and lights LED 3. A
       host read sent at the release gets UR until the table has been built.

.. include:: interface/regs.rst

.. include:: interface/phy.rst

.. include:: interface/link.rst

.. include:: interface/config.rst

.. include:: interface/route.rst

.. include:: interface/queues.rst

.. include:: interface/tracker.rst

.. include:: interface/trace.rst
