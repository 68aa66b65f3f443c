Ordering queues
===============

Each direction has one ``vsw_order_queue``. The downstream instance takes TLPs
from the downstream route engine (source A) and peer-to-peer TLPs from the
upstream route engine (source B), and sends to the SoC under per-port credits.
The upstream instance takes the SoC's TLPs from the upstream route engine and
sends to the host under the host link's class credits. The select loop is
described in the queue select chapter.

Buffer
------

TLPs are stored in 32-byte cells (four 72-bit words) of a 4,096-word buffer,
which is 32 KB of data. The first cell of a TLP holds the normalized header in
two words, without the port (which travels with the queue) and without the
malformed bit (never queued), and with a bit that tells which source it came
from. Payload words follow, and further cells are chained through a link RAM.
A header-only TLP therefore takes one cell, and a 256-byte write nine.

Free cells sit in one list. The cells are shared, but each class and source has
its own quota, so a full NP or Cpl pool never blocks posted traffic, and a
source A TLP never uses the source B reserve. A TLP is accepted only when its
whole size fits its quota, and it is written before it joins its queue.

The writer keeps the free room of each quota and takes an accepted TLP's cells
from it one cycle late, which is safe because it needs two cycles before it
accepts again. A header is accepted at once if its pool has room for the
largest TLP (129 cells), or two cells and the TLP carries at most 6 DWs. Any
other header is compared against the room in a register first and accepted a
cycle after it is offered. That compare assumes that a source holds its header
while valid is high and ready low.

.. list-table:: Cell quotas (parameters ``POOL_*`` and ``RES_*``)
   :header-rows: 1

   * - Class
     - Downstream, source A
     - Downstream, source B reserve
     - Upstream
   * - P
     - 448
     - 80
     - 512
   * - NP
     - 96
     - 16
     - 128
   * - Cpl
     - 304
     - 80
     - 384

The reserve must hold every TLP that the SoC may send under the SoC-link class
credits, because any of them may turn out to be peer to peer. A TLP with *D*
data credits takes 1 + floor(*D*/2) cells, so *H* headers and *D* data credits
need at most *H* + *D*/2 cells. With the link's advertised 12 P headers and 124
data credits that is 74 of the 80 P cells, 8 NP headers and 8 data credits need
12 of 16, and the Cpl figures match P. The queue exports what its reserve covers
on ``res_hdr`` and ``res_data`` (12, 8 and 12 headers, 136, 16 and 136 data
credits), and the link must not advertise more. Credit for a source B TLP is
returned on ``cr_*`` when its last cell leaves the buffer.

Queues and records
------------------

Each port has one record in block RAM with its three queues (count, head and
tail cell, size and tag of the head TLP, eligibility latch and ready bit), its
P and NP credits (downstream) and its posted counters. A credited class keeps
its available credit (limit less consumed) and its consumed count, both for
headers and data. A charge lowers the first and raises the second, and a new
limit sets the available credit to the limit less the consumed count. The
check of a head is then one subtraction from the available credit. A node RAM, indexed by a
TLP's first cell, holds the next TLP of the same queue with its size and tag,
written when that TLP is appended. A list entry carries the head cell, so the
grant reads the node RAM at once and the charge knows the new head without a
second read.

Each operation of the record pipeline presents its address in the issue cycle,
copies the block RAM output into a fabric register in the fetch cycle and
writes the record back at the end of the execute cycle, so no path starts at
the EBR output. When the operation in the fetch stage has the port of the one
in execute, it takes the execute stage's write data, and when its read met a
write at the same edge it takes a copy of that write. The node read for a
charge is forwarded in the same way.

The class lists and the free list are FIFOs in block RAM (one DP16KD each). A
push is registered first and is visible at the list head in the next cycle. The
head is a fabric register, loaded from the push register when nothing older
waits and from the RAM read register otherwise. Because the RAM read register
is written only from the RAM, yosys maps it onto the EBR read port. Each list
also gives a flag, read straight from registers, that is set while it holds an
entry and for one cycle after its RAM part empties. The bypass uses that flag.

Readout
-------

The readout starts a TLP in its charge cycle, or from one of two descriptor
slots that hold charged TLPs it could not start yet. It reads the two header
words and presents the normalized header on ``out_*`` with the port restored.
Payload words follow through a four-word buffer, and a payload word is offered
only after the formatter has taken its TLP's header. A cell goes back to the
free list after its last word is read. Header-only TLPs leave every second
cycle when the formatter takes them at once.

A bypassed TLP finds the readout idle. Its header is loaded into ``out_nh``
from the arrival register in the execute cycle, without reading the buffer,
and its payload, if any, is read from the buffer as usual. The link pointer of
a payload cell is copied out of the EBR read register before it is used, which
leaves at least two cycles between moving to a cell and needing its link.

Flush and reset
---------------

After reset, and after a rising edge of ``flush`` (the tracker's ``soc_down``
downstream, ``drop_soc`` upstream), the queue clears all 512 records and fills
the free list, which takes 1,024 cycles. ``busy`` is high meanwhile, and no
input takes a transfer. A flush first stops new TLPs, lets the TLP in the
writer, the arrival register and the readout finish, and then drops everything
queued. Each dropped posted TLP pulses ``ev_posted_dropped``. The tracker
answers the dropped NP requests.

While ``flush`` stays high after the clearing, no TLP is accepted, but credit
updates are taken and kept. This matters at link-up, because the SoC link
receives the SoC's first PORTFC updates before it is declared up, so they reach
the queue while ``soc_down`` is still high. A queue that flushed again for as
long as ``flush`` was high lost those limits, and the port never got credit
(test ``top_wiring_portfc``). Credit updates wait while a flush drains, and no
record operation is issued in the cycle before a clearing, so the record
pipeline is empty when the clearing starts and cannot overwrite a cleared
record. A
rising edge during the clearing after reset is ignored, since the queue is
empty at its end anyway.

Events
------

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``ev_credit_stall[2:0]``
     - Downstream: a P, NP or Cpl head was found without credit. Upstream: a
       cycle in which a class list waited for host credit.
   * - ``stall_valid``, ``stall_port``
     - A posted head of that port was found without credit (downstream)
   * - ``ev_posted_dropped``
     - One posted TLP dropped by a flush

Verification
------------

``tests/unit/queue`` runs the queue in Icarus with cocotb (``pytest
tests/unit/queue``) in three builds: downstream, downstream with 2-bit posted
counters and a 3-cell posted pool, and upstream. Throughout it checks per-port
ordering, credit limits, payload contents and that every TLP leaves exactly
once.

.. list-table::
   :header-rows: 1

   * - Test
     - What it does
   * - ``cex_bypass``, ``cex_relist``, ``cex_wrap``, ``cex_guard``, ``cex_latch``
     - Replay the five counterexamples of the queue-select model
   * - ``single_queue_rate``
     - A loaded queue issues a header-only TLP at least every third cycle
   * - ``two_queue_rate``
     - Two loaded queues issue header-only TLPs every second cycle
   * - ``back_to_back_charges``
     - NP and Cpl queues of one port and an NP queue of another are charged in
       consecutive cycles while credit updates for the same records come in
   * - ``append_behind_grant``
     - Reads reach one queue back to back while the formatter stalls, so a
       queue is charged while its next entry is being appended
   * - ``bypass_latency``
     - An idle read is offered three cycles after the cycle its header is taken
   * - ``window_wrap``
     - With 2-bit counters, a read reaches the head while the posted window has
       wrapped and must wait
   * - ``same_port_write_then_read``
     - The design review's R1 case
   * - ``peer_to_peer_credit_return``
     - Source B TLPs use the reserve and return their credit on leaving
   * - ``read_behind_other_port_write``
     - A read to one port right behind a 64-byte write to another
   * - ``random_traffic``
     - 300 random TLPs over four ports with random credits and formatter stalls
   * - ``flush_counts_posted``, ``reset_mid_traffic_and_first_cycle``
     - A flush, and a reset in mid-traffic with the first transfer after it
   * - ``top_wiring_portfc``
     - The queue as ``vsw_top`` drives it (below)
   * - ``class_credit_gate``, ``local_completions_charged``
     - Upstream class credits, including the router's own completions

``top_wiring_portfc`` holds ``flush`` high for 2,500 cycles from reset, feeds
PORTFC limits zero-extended from 6 and 10 bits from a 16-entry FIFO that drops
when full, takes limits while ``flush`` is high, then sends reads to three
ports and goes through a second loss and recovery.

Figures
-------

From the out-of-context runs in ``runs/queues-ooc.md`` (seed 1, 120 MHz
requested):

.. list-table::
   :header-rows: 1

   * - Instance
     - LUT4 after packing
     - FF
     - EBR
     - Fmax speed 8
     - Fmax speed 7
   * - downstream (``UPSTREAM`` 0)
     - 5,258
     - 3,202
     - 30
     - 101.65 MHz
     - 85.33 MHz
   * - upstream (``UPSTREAM`` 1)
     - 4,724
     - 3,273
     - 30
     - 96.20 MHz
     - 84.17 MHz

No LUT RAM and no multiplier is used. The pair takes 9,982 LUTs against the
specification's 10,000 and 60 EBR against its 40. Both instances pass the core
clock (90 and 75 MHz) out of context on two seeds, but miss 120 and 100 MHz,
the margin a full placement is expected to take back.

Not built
---------

- Timing margin. Alone the queues reach 93 to 102 MHz at speed 8 and 81 to
  86 MHz at speed 7. The worst paths are single stages that are mostly routing
  (execute into the forwarded fetch register, select into the record address,
  bypass into the readout). The full design was not placed with this queue.
- Block RAM. The lists are in EBR, so the pair uses 60 EBR against 40.
- The writer takes one TLP at a time for both sources, at most one word per
  cycle. A header-only TLP that enters the pipeline at once lets the next
  header in two cycles later, otherwise the next waits for the arrival register
  to empty.
- Request-rate policing per port is not started.
