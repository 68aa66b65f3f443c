Rates and budgets
=================

Link and core rates
-------------------

Each link has eight data lanes at 480 Mb/s, DDR on a 240 MHz edge clock with
4:1 gearing to a 120 MHz word clock, so it moves one 32-bit word per word-clock
cycle, 3.84 Gb/s or 480 MB/s per direction. The core path is 64 bits wide, which
gives 4.8 Gb/s at 75 MHz (grade 7) and 5.76 Gb/s at 90 MHz (grade 8), 1.25 and
1.5 times the link rate.

Frame sizes are the same on both links because the frame header is 4 bytes on
both. The smallest frames set the packet rates.

.. list-table::
   :header-rows: 1

   * - Frame
     - Bytes
     - Words
     - Link time (ns)
     - Core cycles at 75 MHz
     - Core cycles at 90 MHz
   * - 3DW read
     - 20
     - 5
     - 41.7
     - 3.1
     - 3.8
   * - 4DW read
     - 24
     - 6
     - 50.0
     - 3.8
     - 4.5
   * - Completion without data (UR)
     - 20
     - 5
     - 41.7
     - 3.1
     - 3.8
   * - Completion with one DW
     - 24
     - 6
     - 50.0
     - 3.8
     - 4.5
   * - 64-byte posted write, 3DW
     - 84
     - 21
     - 175
     - 13.1
     - 15.8
   * - 256-byte posted write, 3DW
     - 276
     - 69
     - 575
     - 43.1
     - 51.8

A single queue can issue every third core cycle (the three-stage record loop
of the queue select chapter), which covers the shortest TLPs at 3.1 cycles at
75 MHz with about 4 % to spare. Two or more loaded queues issue header-only
TLPs every second cycle, and every other stage of the core must accept one
header per two cycles at the least. A port whose queue has a backlog while its
TLPs keep arriving takes one TLP per four cycles, because its arrival and
charge are held two cycles apart (queue select chapter, Issue hold), which is
short of the shortest TLPs of one port at the full link rate at both clocks.
Credit updates for that port take issue slots too, one cycle each, so one-DW
writes to one port take up to five cycles each (66.67 ns at 75 MHz) when the
SoC sends a PORTFC update per TLP, and about 4.1 (55.07 ns) with one per
eight TLPs (queue select chapter, What the rate covers).
A one-DW write or completion takes three cycles in either queue's writer and
readout, in the SoC formatter, and in the host formatter when it follows
another, within the 3.75 cycles of its frame at 75 MHz. Short frames (ACK, NAK, credit updates) are two words. One
PORTFC frame per TLP would take 8 of every 28 bytes on the SoC inbound lanes at
minimum-size rates and an issue slot of the port's queue, so the SoC batches
its per-port credit updates.

Pin-to-pin latency
------------------

The bound is measured from the first bit of a header-only 64-bit memory read at
the host-link pins to the last bit of the forwarded 24-byte frame at the
SoC-link pins, with no earlier TLP for the same port queued and the SoC
transmitter free. The planned stages are these, and the testbench measures the
whole path from simulated time at both core clocks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Clock
     - Cycles
     - Grade 7 (ns)
     - Grade 8 (ns)
   * - RX serialization of 24 bytes
     - 120 MHz
     - 6
     - 50
     - 50
   * - IDDRX2F, alignment, deskew
     - 120 MHz
     - 4
     - 33
     - 33
   * - CRC check, streaming parse, FIFO publish
     - 120 MHz
     - 2
     - 17
     - 17
   * - FIFO synchronization into the core
     - core
     - 3
     - 40
     - 33
   * - Route lookup, tracker allocation alongside
     - core
     - 9
     - 120
     - 100
   * - Queue select or bypass
     - core
     - 2
     - 27
     - 22
   * - FIFO into tx_clk
     - 120 MHz
     - 3
     - 25
     - 25
   * - Framer, ODDRX2F
     - 120 MHz
     - 4
     - 33
     - 33
   * - TX serialization of 24 bytes
     - 120 MHz
     - 6
     - 50
     - 50
   * - Synchronizer phase uncertainty
     -
     -
     - 22
     - 22
   * - Total
     -
     -
     - 417
     - 385

That leaves 83 ns at grade 7. Under load a read also waits for the SoC frame
already in flight, because NP has priority in the queue select but a frame is
never cut. A 64-byte posted write ahead of the read adds up to 175 ns (592 ns in
all at grade 7) and a 256-byte one up to 575 ns (992 ns). These loaded figures
are outside the bound by its definition, and the testbench reports them beside
the idle figure. A read behind posted TLPs of its own port waits for them by the
ordering rules. The plan above is superseded by the measured path in the
latency bounds chapter, which also counts the short frame that the link may
already be sending when the read is ready.

UR latency after the SoC link is declared down
----------------------------------------------

The UR bound is measured from the first bit of the request at the host RX pins
to the last bit of the UR completion at the host TX pins. The path has the same
stages as above, up to the lookup, then the local completion queue, the host TX
FIFO and framer, and a 20-byte completion frame. That is about 409 ns at grade 7
with host TX idle.

At the declaration the SoC-sourced frame in flight on host TX is nullified, so
only short router-generated frames can be ahead of a new UR. New URs go ahead of
the flush, which takes only idle host TX slots. Under a flood of minimum-size
reads the host sends a new read only when it holds NP credit, and the router
returns NP credit only as each UR leaves. The UR backlog is therefore at most
the NP header credits advertised to the host, and each queued UR adds 41.7 ns of
host TX time. The latency bounds chapter gives the worst case with the host
link's own short frames counted.

Trace and SDRAM
---------------

The SDRAM moves 400 MB/s at 100 MHz by 32 bits. Capture is capped at 160 MB/s
(5 M records of 32 bytes a second) and readout runs at up to the side channel's
120 MB/s (two lanes at 480 Mb/s), so the controller must sustain 280 MB/s, which
is exactly 70 % efficiency. It is required to reach 80 % with refresh included.
The 256 Mbit ring holds 1,048,576 records, 0.2 s of capture at the cap.

Route-map compile
-----------------

A compile of a full table (576 functions, up to 2,304 window boundaries) must
finish in 250 us at 75 MHz, 18,750 core cycles. A routing write waits at most two
compiles for its completion (500 us), so the host's completion timeout must be
longer than 1 ms. That is an assumption about the host, stated in the interface
document.

Size
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - LUT estimate
     - EBR estimate
   * - Link endpoint
     - 2
     - 6,000
     - 12
   * - Parser and normalizer
     - 2
     - 3,000
     - 4
   * - Route engine with compiler buffers
     - 2
     - 14,000
     - 56
   * - Bridge configuration
     - 1
     - 4,500
     - 24
   * - Ordering queues and credits
     - 2
     - 10,000
     - 40
   * - Completion tracker
     - 1
     - 3,000
     - 4
   * - Trace
     - 1
     - 4,500
     - 6
   * - Register unit
     - 1
     - 2,500
     - 1
   * - Total
     -
     - 47,500
     - 147

The device has 83,640 LUTs and 208 EBR, so the estimate uses 57 % and 71 %.
The customer's estimate of 129 EBR leaves out the route-map compiler's sort
buffers, the 72-bit core FIFOs and the larger route map. Measured figures per
unit and for the whole device are in the run records.
