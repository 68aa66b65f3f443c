TLP trace
=========

The trace unit (``vsw_trace``) records the normalized header of every routed TLP
that passes its filter, keeps the records in a ring in the board's SDR SDRAM and
sends them to the SoC on the side channel in fixed 65,536-byte packets. Each
route engine's dispatch presents every decided TLP once on a tap, and the trace
unit never pushes back. Whatever it cannot keep is dropped and counted, and the
record numbering makes every drop visible to the host as a gap.

We split the unit into three parts that talk through FIFOs:

* Capture, in the core clock, filters and numbers the records, stamps them,
  applies the rate cap, stages them and cuts the record stream into packets.
* The ring, in the SDRAM clock, holds the SDRAM controller and the block
  scheduler that writes records into 64 KB slots and streams full slots back.
* Readout, in the core clock, turns each slot into one packet and puts the
  live counters into its header.

The layout of the side-channel frames, the registers and the ports are in the
interface document. This chapter gives the design, the formats and the numbers
behind them.

Records
-------

Every TLP that passes the filter takes the next value of a 64-bit record index,
starting from 0 at the start of a session. That holds whether the record is kept
or dropped, so the host sees every drop as a jump in the index. A record is 32
bytes, sent as eight DWs in this order:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - DW
     - Contents
   * - 0
     - record index, bits 31:0
   * - 1
     - flags: [31] filler, [30] direction (0 host to SoC), [29:27] routing
       decision (``VSW_RD_*``: SOC 0, HOST 1, PEER 2, LOCAL 3, UR 4, DROP 5),
       [26:18] port, [17:0] zero
   * - 2, 3
     - timestamp, bits 63:32 then 31:0
   * - 4 to 7
     - NH[127:96], NH[95:64], NH[63:32], NH[31:0]

A filler record pads a packet. Its DW0 holds the low 32 bits of the packet's end
index (see below), DW1 is 0x80000000 and the rest is zero.

A record describes one TLP that a route engine received and dispatched. A
forwarded TLP is recorded as it leaves the router, and a TLP that the router
answers or drops is recorded as it arrived. The router's own completions are
never recorded. The trace user therefore finds the outcome of a request in
the request's own record, together with its address, which the answer would
not carry. For example, when the SoC function behind port 5 reads an address
inside its own DP's window, the record has direction 1, decision UR and port
5, and DW4 to DW7 hold the memory read. The UR completion that goes back to
port 5 takes its requester ID, tag and byte count from that read and is not
recorded. The same holds for a host request that gets UR (direction 0), for
configuration requests served locally (decision LOCAL) and for the UR that the
tracker sends after a timeout or a flush, whose request was recorded with
decision SOC when it left. The port and header of each decision are listed
with the tap ports in the trace unit's interface.

The timestamp counts 10 ns ticks of ``ref_clk`` on both speed grades. A 4-bit
gray counter runs on ``ref_clk``, crosses into the core clock through
``vsw_sync2``, and the core adds the difference between successive samples to a
64-bit count. A record is stamped when its tap is registered, so records from
one tap carry non-decreasing timestamps, and the stamp is late by the
synchronizer's two to three core cycles, the same for every record.

The route engines sit in the middle of the die and the trace unit on its top
edge, so each tap reaches the unit through ``TAP_DELAY`` relay registers (two
in the top level). The filters take the timestamp through the same number of
registers, which keeps each stamp at the cycle the engine dispatched the TLP.
Both taps have the same delay, so their relative order is kept as well.

Capture
-------

Each tap has its own filter with two register stages. A record passes when its
direction is enabled, its kind is enabled in the type mask, its port lies in
the port range (if that check is on) and, for memory requests only, its address
lies in the address range (if that check is on). Both ranges are inclusive. The
kinds are the eight bits of the type mask:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Kind (from NH[127:120])
   * - 0
     - memory read, including locked reads
   * - 1
     - memory write
   * - 2
     - I/O request
   * - 3, 4
     - configuration Type 0, Type 1
   * - 5, 6
     - completion without and with data
   * - 7
     - messages and anything else

When both taps pass a record in the same cycle, the downstream tap gets the
lower index. Each record then needs a token from a bucket that fills by one
token every 20 ticks (200 ns), which is 5 M records or 160 MB/s. The bucket
holds ``BUCKET_DEPTH`` tokens (16 after reset). A record without a token is
dropped as over the cap. A record with a token goes into its tap's 16-entry
staging queue, or is dropped as buffer full when that queue is full. Both
drops keep the record's index.

A serializer takes the two queue heads in index order and writes each record as
four 64-bit words into the record FIFO towards the SDRAM. It loads a record
every six core cycles at most, so it carries 12.5 M records a second at 75 MHz,
two and a half times the cap. The staging queues absorb bursts while the bucket still
has tokens, and the record FIFO (512 words, 128 records) absorbs the ring's
block writes.

Packets and slots
-----------------

The serializer also cuts the record stream into packets. The 2,046th record of
a packet closes its slot, and a stop closes the partial slot. A close sends a
slot descriptor through its own small FIFO. It holds the first record's 64-bit
index, the number of records in the slot and the end index. The end index is
the last record's index plus one for a full slot, and the next index to be
numbered for a slot closed by a stop.

A stop closes a slot even when it holds no records, if indices were used up
after the last close. Its packet is then all filler and carries those drops.

The 256 Mbit SDRAM is divided into 512 slots of 64 KB, and each slot is laid out
like the packet it becomes. Records go from byte 64 on, 32 bytes each, and the
descriptor is written into the slot's first 32 bytes when the slot closes. The
ring reads a slot back only after its descriptor is written. It reads the whole
64 KB, and the readout discards whatever lies past the last record.

The readout builds the packet header from the descriptor and from live
counters. The dropped count in the header is

``dropped = end index - end index of the previous packet - records in this packet``

(modulo 2^32), with 0 as the previous end index at the start of a session. This
is exactly the index gap that the host sees, because it counts from the indices
of the records in the packet and not from any counter. A full packet's end is
its last record plus one, so drops after that record fall into the next
packet. A packet that ends in filler carries its end index in the filler
records, so drops at the end of a session are counted in the last packet.

The host checks a packet as follows. Let E be the previous packet's end index.
It extends each record's 32-bit index to 64 bits upwards from E, and takes as
this packet's end the fillers' index if there are fillers, or the last record's
index plus one. The header's dropped count must equal the end minus E minus
the number of real records. For example, if packet 4 ended at 10,000 and
packet 5 holds records 10,000 to 10,999 and 11,500 to 12,545 (2,046 records),
its end is 12,546 and its dropped count 500.

Packet header
~~~~~~~~~~~~~

The header follows the layout of "XC7A35T DDR-free XDMA C2H capture link",
section 8.2: sixteen DWs, sent DW0 first, each read by the host as a
little-endian 32-bit word.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - DW
     - Byte
     - Contents
   * - 0
     - 0
     - magic 0x31525456 ("VTR1" in memory order)
   * - 1
     - 4
     - version 0x0001 in bits 31:16, header size 0x0040 in bits 15:0
   * - 2
     - 8
     - session ID
   * - 3
     - 12
     - packet sequence number, from 0 in each session
   * - 4, 5
     - 16
     - index of the first record, bits 31:0 then 63:32 (for an all-filler
       packet, its end index)
   * - 6
     - 24
     - records per packet, 2,046
   * - 7
     - 28
     - payload bytes, 65,472
   * - 8
     - 32
     - snapshot: records numbered so far (``NEXT_INDEX`` bits 31:0)
   * - 9
     - 36
     - snapshot: records accepted into the staging queues
   * - 10
     - 40
     - dropped records of this packet, from the indices as above
   * - 11
     - 44
     - snapshot: all records dropped so far (``DROPPED``)
   * - 12
     - 48
     - snapshot: ring high watermark in slots in bits 25:16, ``STATUS`` in
       bits 15:0
   * - 13
     - 52
     - build ID (a parameter of the unit)
   * - 14
     - 56
     - mirror of DW4
   * - 15
     - 60
     - mirror of DW3

The snapshots are taken when the packet's header is built, which is when the
slot comes back from the SDRAM. At 160 MB/s the ring can hold 0.2 s of backlog,
so a snapshot can be far ahead of the records in its packet. Only DW10 is
meant to be compared with the records.

A packet travels as 64 side-channel frames of 256 DWs (1 KB). The trace unit
starts a frame only when all of its words are in the readout FIFO, so a frame
is never held up by the SDRAM, and register responses can be sent between
frames.

Start, stop and clear
---------------------

The control protocol follows "XC7A35T DDR-free XDMA C2H capture link", section
7.1. Firmware writes ``CONTROL``:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Write
     - Effect
   * - 1 (start)
     - Capture runs. Refused while a clear is pending: nothing changes except
       that ``STATUS`` bit 10 is set and ``REFUSED_STARTS`` counts up.
   * - 0 (stop)
     - Capture stops numbering new TLPs. Records already numbered finish their
       way, the partial slot is closed, and the ring keeps draining to the
       side channel, so the last packet is padded with filler and sent.
   * - 2 (stop and clear)
     - As a stop, and a clear is requested (``STATUS`` bit 6).

A clear completes only when the session is fully drained: nothing in the
capture pipeline, the last slot closed, every slot read out and the last packet
handed to the side channel. It then zeroes the index, the counters, the
packet sequence and the sticky flags, and advances the session ID. While the
SDRAM domain is in reset the ring is lost anyway, and the clear goes ahead as
soon as the readout is idle. As in the reference document, the clear can finish
between two polls, so firmware should poll for bit 6 low and then check that
the counters read zero, rather than expect to see bit 6 high.

The sticky flags (``STATUS`` bits 2, 7, 8, 9) are set by a drop or a loss and stay set
through stop and start until a clear.

A stop followed by a start without a clear continues the session. The index
carries on and the next packet starts a new slot.

SDRAM domain reset
~~~~~~~~~~~~~~~~~~

An SDRAM-domain reset loses the ring, the record and descriptor FIFOs and the
readout FIFO. The core sees it through a synchronized level (``down``).

* It adds every record that was past the staging queues and not yet sent to
  ``DROPPED_LOST``, and sets the lost flag.
* It abandons a packet whose header has not yet been sent.
* It completes a packet that has started with filler records, without reading
  anything more from the SDRAM.

The fillers of such a cut packet carry the end index
``previous end + records already sent + header's dropped count``, which is what
makes the host's gap equal the dropped count that the header already
announced. The next packet then counts from that end, so it includes the lost
records. Capture keeps running meanwhile. Records wait in the staging queues,
and when those fill they are dropped as buffer full. After the reset the
controller initializes the SDRAM again and the ring restarts at slot 0.

A stop after such a reset always closes a slot, even an empty one, so the lost
records are carried by a packet even if nothing was captured afterwards.

SDRAM controller
----------------

The part is a 256 Mbit SDR SDRAM organized 8M x 32: 4 banks of 4,096 rows of
512 columns, so a row is 2 KB and the address bus is 12 bits. The controller
uses burst length 8, sequential, CAS latency 3. The timing below is what the
controller guarantees and what the behavioural model checks. The datasheet
values are assumed for a 100 MHz part and are marked as such.

.. list-table::
   :header-rows: 1
   :widths: 18 22 20 40

   * - Parameter
     - Assumed part value
     - Controller
     - Checked by the model
   * - tRCD
     - 20 ns (assumed)
     - 2 cycles
     - yes
   * - tRP
     - 20 ns (assumed)
     - 2 cycles
     - yes
   * - tRAS
     - 42 ns (assumed)
     - at least 10 cycles
     - yes (5 cycles)
   * - tRC
     - 63 ns (assumed)
     - at least 13 cycles
     - yes (7 cycles)
   * - tRFC
     - 70 ns (assumed)
     - 7 cycles
     - yes
   * - tWR
     - 2 cycles (assumed)
     - 2 cycles
     - yes
   * - tMRD
     - 2 cycles (assumed)
     - 2 cycles
     - yes
   * - tREFI
     - 64 ms / 4,096 rows = 15.625 us
     - one refresh every 1,400 cycles, never more than about 1,540 apart
     - yes (1,562 cycles)
   * - CAS latency
     - 3 at 100 MHz
     - 3, set in the mode register
     - yes (2 or 3, from the mode register)

The model also flags commands during the power-up wait, an ACTIVATE before the
mode register and two refreshes, access to a closed bank, ACTIVATE to an open
bank, a refresh with a bank open, tRRD, a write while read data is on the bus,
and rows beyond the modelled size.

Initialization waits 20,000 cycles (200 us) with CKE high and NOPs, precharges
all banks, gives eight refreshes and loads the mode register.

Every access is one block: ACTIVATE, tRCD, 1 to 16 seamless bursts of 8 beats
in the open row, then PRECHARGE. A block never crosses a 512-byte boundary, so
it stays inside its 2 KB row. The ring writes a block only when the record FIFO
holds all of its words, reads a block only when the readout FIFO has room for
it, and alternates between writes and reads when both are ready. Refresh is
issued between blocks, and since every block closes its row, no precharge is
needed before it.

Efficiency
~~~~~~~~~~

A full write block of 16 bursts (128 beats) takes ACTIVATE, one cycle of
tRCD, 128 data cycles, tWR, PRECHARGE and tRP: 133 cycles. A read block
precharges right after its last command and then waits for its data (CAS
latency plus one cycle for the pin round trip) before the next block: 137
cycles. The ring needs one more cycle per block to hand over the next request.
With equal write and read traffic:

``256 beats / (134 + 138) cycles = 94.1 %``

Refresh costs 7 cycles in every 1,400 (0.5 %), which gives 93.6 %. The
requirement is 80 %, and the need is 280 MB/s of 400 MB/s (70 %). The
saturated testbench measures 93.7 % (see Verification). The first block of a
slot is shorter (14 records, because the descriptor takes the first 64 bytes),
and each slot adds a one-burst descriptor write, which costs about 0.1 % more.

SDRAM pin timing
~~~~~~~~~~~~~~~~

Every SDRAM pin register is a flop of its pad's IOLOGIC. Commands, address,
masks and write data leave from OFS1P3BX or OFS1P3DX output registers, each DQ
pad has its own OFS1P3BX output-enable register (a tristate register drives
only its own pad), and read data is captured in IFS1P3DX input registers. The
pin clock ``sdram_ck`` leaves through an ODDRX1F in its own pad's IOLOGIC with
D0=0 and D1=1, so it rises at the falling edge of ``sdram_clk``. All of them
are clocked by ``sdram_clk`` at the I/O cells, so the outputs and the pin clock
take the same kind of path to their pads, and the SDRAM samples half a cycle
after the outputs change. ``make pack`` fails unless every one of these
registers has been packed into the IOLOGIC (``scripts/check_io_registers.py``,
``runs/pack-io-registers.md``).

Read timing is counted from the pins. A READ that leaves its pin register at
``sdram_clk`` edge m has the first beat of its burst captured at edge
m + CL + 1, which is m + 4 at CAS latency 3. The sequencer sets the command an
edge before m, which is why ``read_pipe`` is CL + 2 stages long.

The figures below are taken from the ``sdram_clk`` edge at the I/O cells, so
the clock's insertion delay is common to every path and drops out.

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Figure
     - Value
     - Source
   * - IOLOGIC output register or ODDRX1F to pad, LVCMOS33
     - 3.0 to 4.5 ns
     - assumed
   * - difference between any two of those outputs
     - at most 0.5 ns
     - assumed
   * - pad to IOLOGIC input register
     - 1.0 to 2.0 ns
     - assumed
   * - input register setup / hold
     - 0.2 / 0.2 ns
     - assumed
   * - board trace, each way, equal lengths
     - 0.5 ns
     - assumed
   * - SDRAM tIS / tIH
     - 1.5 / 0.8 ns
     - assumed
   * - SDRAM tAC (CL 3) / tOH
     - 5.4 / 2.5 ns
     - assumed

The I/O cell figures must be confirmed for both speed grades against the "ECP5
and ECP5-5G Family Data Sheet", section External Switching Characteristics,
and the SDRAM figures against the chosen part's data sheet.

Outputs: a command or data change and the pin clock's next rising edge leave
half a cycle apart through the same kind of path, so at the SDRAM the change
leads the edge by at least 5.0 - 0.5 = 4.5 ns and the next change follows it by
at least 4.5 ns. That leaves 3.0 ns of margin against tIS and 3.7 ns against
tIH, whatever the common pad delay is.

Inputs: for a READ launched at 0 ns (edge m), the SDRAM's clock edge is at
5.0 + 3.0 + 0.5 = 8.5 ns to 5.0 + 4.5 + 0.5 = 10.0 ns, and its later edges
follow 10 ns apart. The first beat is driven from 10.0 + 20 + 5.4 = 35.4 ns at
the latest and held until 8.5 + 30 + 2.5 = 41.0 ns at the earliest. With 0.5 ns
of board and 1.0 to 2.0 ns to the register, it is valid at the register from
37.9 ns to 42.5 ns, and the register samples at 40 ns (edge m + 4): 1.9 ns of
setup margin and 2.3 ns of hold margin after the register's own 0.2 ns. Edge
m + 3 comes before the data and edge m + 5 after it has gone, so the figures
leave one capture edge. The testbenches use 4.0 ns on every output and 0.5 ns
on the way back, with the same tAC and tOH, so they check this capture edge.
nextpnr does not time the pads, so no routed report covers these paths. The
IOLOGIC keeps them fixed, which is what the budget needs.

Clocks, crossings and resets
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 36 18 46

   * - Crossing
     - Direction
     - Method
   * - record FIFO (64 bits, 512 words)
     - core to SDRAM
     - ``vsw_afifo``
   * - slot descriptor FIFO (139 bits, 4 entries)
     - core to SDRAM
     - ``vsw_afifo``
   * - readout FIFO (64 bits, 512 words)
     - SDRAM to core
     - ``vsw_afifo``
   * - ring reset (``down``)
     - SDRAM to core
     - ``vsw_sync2``
   * - controller ready
     - SDRAM to core
     - ``vsw_sync2``
   * - core reset into the ring
     - core to SDRAM
     - ``vsw_reset_sync``
   * - tick counter (4-bit gray) and ``ref_rst``
     - ref to core
     - ``vsw_sync2``

The three FIFOs decode the writer's gray pointer in a register on the read
side (``RD_DECODE_REG=1``), so a reader sees new words one cycle later than
the default. The gray counter's bits must reach their first flops within one
``ref_clk`` period of each other.

Records of a new slot are loaded only after the SDRAM side has taken every
descriptor sent before, so the ring never sees a slot's successors before the
descriptor that ends it, whatever the two FIFOs' crossing delays.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset alone
     - Effect
   * - ``core_rst``
     - Everything returns to its reset value, the session ID to 1. The ring's
       SDRAM side and the FIFOs are reset with it, because FIFO pointers on
       both sides must restart together. The SDRAM controller keeps its
       initialization and refresh. A packet on the side channel is cut short,
       as is everything else on the core clock.
   * - ``sdram_rst``
     - The ring is lost, as described above. The controller initializes the
       SDRAM again (200 us). No refresh is issued during the reset, which does
       not matter because the contents are discarded.
   * - ``ref_rst``
     - The timestamp and the bucket stop counting during the reset, so
       timestamps afterwards are behind real time by the reset's length, and
       no tokens arrive. Samples around the reset are ignored, so the
       timestamp never jumps forward by more than 3 ticks.

No FIFO side accepts a write or shows data while either side is in reset.

Reset nets
~~~~~~~~~~

The SDRAM controller sits beside the pins on the die edge, while the domain
reset comes from the clock unit. We keep that reset off the pin side. It sets
a two-flop chain in the controller (``vsw_reset_sync``), which resets the
controller's state, and the pin registers (commands, address, masks, DQ and
its output enable) take no reset at all. They copy the command registers one
cycle later, and while the controller is held in reset those give a deselect,
set masks and a released DQ. Their register type, set (OFS1P3BX) or clear
(OFS1P3DX), gives the same state from configuration. The data registers of the write and read paths need no reset
either, because each has a valid flag that does. The copy costs one cycle
between the sequencer and the pins, so the read capture waits one cycle more.
Commands and write data move together, so the SDRAM sees the same sequence and
timing.

A reset flop replicated near each pin group would have served as well, but
yosys merges identical flops. On a two-flop example ``synth_ecp5`` merged them
with ``keep`` on the register declarations and kept them apart with ``keep``
on their always blocks. With no reset on the pin side there is nothing to
replicate. The 32 DQ output-enable registers are instantiated IOLOGIC cells,
which yosys keeps apart although they share their input.

The three FIFOs take their core-side reset from ``down_fifo`` alone. It is set
by ``core_rst`` and follows ``down`` a cycle later, so an OR with ``core_rst``
in front of it adds nothing but a gate and the long ``core_rst`` route on the
way into each FIFO's SDRAM-side synchronizer. The record and descriptor FIFOs
sample the same reset with the same clock, so synthesis merges their two
synchronizers into one. Its crossing is then one flop into one synchronizer.

Sizes
-----

The ring holds 512 packets of 2,046 records, 1,047,552 records (32 MB). At the
160 MB/s cap it fills in 0.21 s when the side channel is stalled, and at the
40 MB/s difference between the cap and the side channel's 120 MB/s it fills in
0.84 s of continuous capture at the cap.

At the top level (``make trace-cap``, run record ``runs/toptb-trace-cap.md``,
d56d039) five packets were captured with the last four at the cap. The stamps
gave 160.00 MB/s, the side channel read out 118.78 MB/s of packet bytes, and
nothing was dropped. With these rates the ring lasts 0.2095 s with the side
channel stalled and 0.81 s with readout running.

The record FIFO and the readout FIFO hold 4 KB each, eight 512-byte blocks. The
readout FIFO needs at least one frame (1 KB) plus one block, and the record FIFO
at least one block plus what arrives during a read block (137 cycles at 100 MHz
is 1.4 us, seven records at the cap).

Resources and timing
--------------------

Out of context, with ``PINS=0`` and nextpnr-ecp5 at ``--freq 133``, static
placer and seed 1, at 628dcb6 (run record ``runs/trace-ooc.md``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Measured
     - Target
   * - LUT4 (of which carry, RAM)
     - 6,026 (1,436, 1,026)
     - 4,500 (estimate)
   * - flip-flops
     - 4,334
     -
   * - EBR
     - 4
     - 6 (estimate)
   * - core clock, speed 8
     - 132.0 MHz
     - about 120 MHz
   * - core clock, speed 7
     - 118.7 MHz
     - about 100 MHz
   * - SDRAM clock, speed 8
     - 159.1 MHz
     - about 133 MHz
   * - SDRAM clock, speed 7
     - 138.4 MHz
     - about 133 MHz

The LUT count is above the estimate. The carry chains of the 64-bit index,
timestamp and address compares and the 32-bit counters take about 1,450 LUTs,
and the two staging queues about 1,000 in distributed RAM.

Verification
------------

The tests are cocotb tests in ``tests/unit/trace`` under pytest, run by
``python3 -m pytest -q tests/unit/trace``, and they are part of ``make test``.
Each test runs in Icarus with the SDRAM model in ``sim/sdram``, a 4 ns delay on
every SDRAM output and 0.5 ns on the way back, a core clock of 75 MHz, the
SDRAM clock at 100 MHz and a reference clock 0.02 % slower. The unit tests use
a ring of 4 slots (2 for the ring-full test) and a 200-cycle power-up wait. A
host model in ``tracehost.py`` checks every packet as described above: frames,
header fields, mirrors, sequence, fillers and the dropped count against the
index gap, then each record against what the test tapped, and the timestamps
against the tap times (within 30 ns).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Test
     - What it shows
   * - test_sdram_efficiency
     - 512-byte write and read blocks back to back, every word read checked,
       no model violation, 93.7 % efficiency over 20,000 cycles with refresh
   * - test_sdram_model_flags_violation[trcd], [trefi]
     - The model reports a planted tRCD fault and a planted refresh interval
       fault
   * - test_trace_unit[capture_readout]
     - Traffic just above the cap on both taps (3,959 numbered, 563 over
       the cap), one full packet and one padded with 696 fillers, every
       record and header checked, totals agree with the registers
   * - test_trace_unit[filter_settings]
     - Direction, type, port and address filters against the Python copy,
       then a change of filter in mid-session
   * - test_trace_unit[rate_cap_overflow]
     - Both taps on every cycle for 80 us: 431 of 12,000 records kept
       (5 M a second plus the 32-record bucket allows 432), gaps match every
       header, flags stay set through a restart and go only with a clear
   * - test_trace_ring_full
     - A stalled side channel fills a 2-slot ring, then drains: buffer-full
       drops, and the dropped count matches the gap in every packet
   * - test_trace_unit[sdram_reset_during_capture]
     - SDRAM-domain reset with a packet 600 records in: the packet is
       completed with 1,446 fillers, 1,924 lost records are counted, and every
       header's dropped count matches the host's gap
   * - test_trace_unit[stop_clear_start_race]
     - Stop and clear with the ring full of packets: a start is refused, the
       counters stay until the last packet is out, then read zero, and the
       next session starts at sequence 0 and index 0
   * - test_trace_unit[domain_resets]
     - Reference-domain reset in mid-traffic (timestamp stays monotonic,
       totals still agree), core reset in mid-traffic with a register read in
       the first cycle after it, then a clean session
   * - test_trace_tap_relays
     - capture_readout with two relay stages in front of both taps and
       ``TAP_DELAY`` of 2, as in the top level

The counts in the table are from the tests' logs with the default traffic
seed (``TRACE_SEED=5``), and all eleven tests pass at 628dcb6. The sum of the headers'
dropped counts equals ``DROPPED`` in every test, and
``DELIVERED`` plus ``DROPPED`` equals ``NEXT_INDEX`` once the unit has
drained. The faults planted to check the checks are recorded in
``runs/trace-planted-faults.md``.

Not covered: the full 512-slot ring and the 200 us power-up wait (the tests use
the small parameters), a tap that is valid while ``CONTROL`` changes (the
tests leave a few idle cycles around each write, so that the Python copy of the
filter knows which records were numbered), the real SDRAM's datasheet timing
and the routed pin timing.

Known limits
------------

* The unit uses 6,026 LUT4s against an estimate of 4,500.
* A wrong ``TAP_DELAY`` would shift every timestamp by the same few cycles,
  and the tests compare timestamps with tap times only relative to the first
  record, so they would not see it.
* The SDRAM pin timing rests on the assumed figures above. nextpnr does not
  time the pads, so no routed report bounds them.
* A partial slot is closed only by a stop. At a low capture rate a packet is
  sent only once 2,046 records have arrived.
* Records carry 32 bits of the index, so a jump of 2^32 or more between two
  kept records (24 s of drops at the highest tap rate) cannot be seen by the
  host, and the header's dropped count is modulo 2^32.
* During a ``ref_clk`` reset the timestamp stops and no tokens arrive.
