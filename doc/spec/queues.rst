Ordering queues
===============

Each direction has one ``vsw_order_queue``. The downstream instance takes TLPs
from the downstream route engine (source A) and peer-to-peer TLPs from the
upstream route engine (source B), and sends to the SoC under per-port credits.
The upstream instance takes the SoC's TLPs from the upstream route engine and
sends to the host under the host link's class credits. The select loop is
described in the queue select chapter.

The queue is three modules under a top that only connects them, each of which
can be simulated and timed alone:

.. list-table::
   :header-rows: 1

   * - Module
     - Contains
   * - ``vsw_queue_writer``
     - Both writer contexts, admission and pool quotas, the free list and its
       spare cells, the arrival register, and the clearing after reset and
       flush
   * - ``vsw_queue_records``
     - Class lists, select, record pipeline (record and node RAMs, check
       flags), class credits upstream, the credit-limit FIFO and the events.
       Its execute stage is ``vsw_queue_execute`` and its flag picks are
       ``vsw_queue_pick``, both kept whole through synthesis (queue select
       chapter, Check flags).
   * - ``vsw_queue_readout``
     - Buffer and link RAMs, descriptor slots, header and payload readout,
       and the credit return

The writer drives the buffer's write port and offers arrivals, the record
pipeline takes them and hands each charge or bypass to the readout, and the
readout returns freed cells to the writer's free list.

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
source A TLP never uses the source B reserve. The upstream engine's UR
completions on source B have a quota of their own. A TLP is accepted only when
its whole size fits its quota, and it is written before it joins its queue.

The writer keeps the free room of each quota and takes an accepted TLP's cells
from it one cycle late (two for a source A TLP with payload, whose size is
worked out from its stored header). This is safe because every header takes
the write port for two cycles and a TLP with payload a third, so a source's
next header never meets a stale room.

A source A header is accepted at once if it is header-only and every source A
pool has a cell, or if its pool has room for the largest TLP (129 cells). Any
other source A header is registered, compared against its pool's room in the
next cycle and accepted in the cycle after. A source B header is accepted at
once if its pool has room for the largest TLP, or two cells and the TLP
carries at most 6 DWs, and otherwise a cycle after it reaches the head of its
FIFO. These compares assume that a header is held while valid is high and
ready low. Both compare against the room of the cycle before, which can only
be smaller than the present room unless an accept has landed in that pool
since, and a compare is not trusted in that case.

The flags that these decisions read (room for 129 cells, room for two, and a
cell in every source A pool) are registered. They are compared on the room
before a returned cell is added, and the returned cell is counted in
afterwards (for example, room for 129 cells is a room of at least 129, or of
128 with a cell coming back), so each flag follows one carry chain. Pools that
cannot be used (class 3 of source A, and source B upstream) are constants, and
so is the room-for-129 flag of a pool smaller than 129 cells.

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
     - 288
     - 80
     - 384
   * - UR completion (pool 7, ``RES_UR``)
     - 0
     - 16
     - 0

The reserve must hold every TLP that the SoC may send under the SoC-link class
credits, because any of them may turn out to be peer to peer. A TLP with *D*
data credits takes 1 + floor(*D*/2) cells, so *H* headers and *D* data credits
need at most *H* + *D*/2 cells. With the link's advertised 12 P headers and 124
data credits that is 74 of the 80 P cells, 8 NP headers and 8 data credits need
12 of 16, and the Cpl figures match P. The queue exports what its reserve covers
on ``res_hdr`` and ``res_data`` (12, 8 and 12 headers, 136, 16 and 136 data
credits), and the link must not advertise more. Credit for a source B TLP from
the SoC link is returned on ``cr_*`` when its last cell leaves the buffer.

The upstream engine's UR completions also reach the SoC through source B, but
the SoC spent no credit on them. Their requests' NP credit goes back at the
dispatch, so nothing on the link bounds how many can wait in the queue. Such a
completion has ``from_soc`` (stored header bit 140) clear, while every TLP from
the SoC link has it set. The writer charges it to pool 7 instead of the Cpl
reserve, and the readout returns its cell to pool 7 and sends no credit on
``cr_*``. The 16 cells of pool 7 come out of the source A Cpl pool, so the
quotas still add up to the buffer's 1,024 cells. For example, with 16 URs waiting for a
stalled formatter the Cpl reserve still takes the SoC's whole Cpl window of 12
headers and 124 data credits (74 cells), and further URs are taken only as
URs leave the buffer (``peer_urs_outside_reserve``).

A UR that finds pool 7 full waits at the head of ``down_queue_in_b``, and
once that FIFO's slots are spent the upstream engine stops behind it. This
cannot deadlock. Completions toward the SoC need no port credit, so a UR waits
only for the posted TLPs of its port that are ahead of it, which already hold
cells of their own pools and need only the port's P credit. Nothing that waits
behind the UR is needed to drain pool 7.

Writer and write port
---------------------

Each source has its own writer context (state, current cell, word offset and
words left), and the two contexts share the buffer's single write port. Source
A is the route engine of this direction. Source B is the peer-to-peer input
from the other route engine. Both come straight to their contexts from the
receiving FIFOs placed beside the queue (``down_queue_in_a`` and
``down_queue_in_b``), which hold 16 headers and 16 payload words each and
serve as the peer-to-peer FIFO in front of the write port. The queue had a
FIFO of its own for source B before (two headers and 15 words in 57 LUT RAM
blocks), which only repeated what the receiving FIFO already does.

The owner of the write port is chosen one cycle ahead (``own_b``). A context
that takes a header keeps the port for the second header word. Otherwise, when
both contexts have a word to write, the port alternates between them, and when
only one has, that one gets it. Cells come from the one free list, and since
only the owner writes, at most one cell is taken per cycle. Two free cells wait
in registers in front of the free list, and both contexts take their next
header or payload cell from there, so a take never reaches into the free list.
The free list refills an empty register whenever it has a cell. The quotas
count both cells as free. The owner writes in every cycle that it could take a
word, whether or not one comes, so the write enables do not wait for the
inputs. A write without a word lands in a free cell or in the next word of the
current cell, which is written again when the word comes. An idle context
copies the offered header, port and class into its registers in every cycle,
so the take itself reaches only the context's state.

For example, with a 256-byte peer-to-peer write (2 header and 32 payload words)
in progress and reads arriving on source A, the port runs A, A, B, A, A, B and
so on. The write takes about three times its 34 cycles, and a read header
waits at most for one peer-to-peer header pair and the arrival register. In the
unit test (``f2_reads_behind_peer_write``) the longest wait of a read header
is 5 cycles. A long write on source A and reads on source B share the port in
the same way.

A TLP joins its queue through the arrival register when its last word is
written. A header-only TLP from source A can instead enter the record pipeline
in the cycle its header is taken, which keeps the bypass at two cycles. The
execute stage reads the arrival register two cycles after the arrival is
issued, so a context ends a TLP only when the register is empty and was not
taken in the cycle before. Source A still takes a header with payload while
the register is full, because that TLP cannot end before the register has
been issued. A one-DW TLP then takes three cycles on source A (header, second
header word, payload word). Waiting for the register before each header made
it four, which is short of one-DW completions at the link rate at 75 MHz
(3.75 cycles). ``header_beside_full_arrival`` checks that such takes happen.

Three cycles also need the arrival to issue in its first cycle in the
register. A TLP that ends in cycle *t* issues in *t*\ +1, the register is free
again in *t*\ +3, and the next one-DW TLP ends there. A grant in *t*\ +1 would
cost source A a cycle, and the readout's pace tends to put the grants
exactly there, so an arrival goes ahead of grants and credit updates in its
first cycle, as a late arrival does (queue select chapter, Issue hold). With
the readout below, one-DW TLPs to two ports pass the queue every three
cycles (``one_dw_two_port_rate``, upstream and downstream), and offered at
the link rate of 75 MHz each is taken within a cycle of its slot
(``one_dw_link_rate``). To one port the issue hold sets the pace instead, at
4.0 cycles upstream and 4.1 downstream with a PORTFC update per eight TLPs
(``one_dw_one_port_rate``, figures of 5638248 in ``runs/queue-one-dw-rate.md``).

Source A's receiving FIFO (``vsw_route_lanes``) keeps NP requests in a lane of
their own (16 headers and 16 words downstream, 8 and 8 upstream) beside the
lane of posted requests and completions (16 headers and 16 words), so an NP
header whose pool is full
never holds up the TLPs behind it. Each entry of the P and Cpl lane carries the
number of NP headers pushed before it, and the NP head is offered only when it
is older than the head of the other lane and the writer's registered
``a_np_room`` says that the NP pool has a cell. Otherwise the other lane's head
is offered. The lane offered is a register, and the offer is withdrawn for one
cycle after every header that leaves and before any other change of lane,
because the writer may take a held header on a room compare made for the
header offered a cycle or two before. After a take the writer is busy with the
second header word in that cycle, so this gap costs no cycle. A P or Cpl header
therefore passes a waiting NP request, and an NP request never passes an older
P or Cpl. A completion whose pool is full still holds the posted TLPs behind it
in its lane, which PCIe allows.

The route engine sends into each lane against that lane's credits. Upstream,
the SoC-link credit of an NP request for the host is returned when the queue
takes it (``np_back_hdr``, with ``np_back_data`` for a configuration or I/O
write whose data DW travels in the header, or ``np_back_word`` for a request
with its data word), through a relay into the link's credit merge, and not
when it leaves the RX FIFOs. Every such request between the link and the
queue then holds a link NP credit, and the SoC link advertises 8 NP headers,
so at most 8 can be in the RX FIFO, the engine (intake limit 8) and the NP
lane together, and the lane (8 entries) has room whenever the engine has one
to send. Downstream the engine parks an NP request that finds the lane's
credits spent, as it parks one that finds no tracker entry (route chapter,
Parked NP requests), so the host's NP credit comes back at the dispatch into
the lane (16 entries), and the lane's ``np_back_*`` outputs are not used.

The two sources are different ingress links, so PCIe sets no order between
them. Order is kept within each source, and TLPs of one port from the two
sources are queued in the order their last words are written. A short read on
source A can therefore be queued ahead of a peer-to-peer write to the same port
whose header came first.

Queues and records
------------------

Each port has one record in block RAM with its three queues (count, head and
tail cell, size and tag of the head TLP, eligibility latch, ready bit and a
non-zero bit that always equals "count is not zero"), its P and NP credits
(downstream only, 251 bits in 7 EBR) and its posted counters (upstream 187 bits
in 6 EBR, because the host link's class credits live in registers). The
execute stage tests the non-zero bit instead of comparing the 11-bit count,
which takes two LUT levels off its longest path; the bit is set by every append
and cleared by the charge that takes the last entry, and an RTL assertion
checks it against the count in the queue's tests. A credited class keeps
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
computes the new record in the execute cycle. The record is written a cycle
later from a register, so neither the EBR output nor its write data ends a long
path. The operation in the fetch stage takes the newest pending record of its
port: the delayed write, else the write that landed at the edge of its own
read, else the block RAM output. Which case applies is found at issue, by
comparing the issued port with the ports of the stages ahead, and registered.
No operation is issued while the fetch stage holds one of its port (queue
select chapter, Issue hold), so the execute stage's new record goes only into
the delayed write and never back into its own input register. The fetch stage
also works out the credit, window and last-entry checks of the operation as
registered flags, so the execute stage decides from flags and stored bits
only (see the queue select chapter, Check flags). The node read for a charge
takes a copy of the node write that landed at its edge. Because every such
collision is taken from a register copy, and the
buffer, link and list RAMs never read an address in the cycle it is written,
all of them carry the ``no_rw_check`` attribute. Without it yosys builds
read-first logic behind each EBR, which cost about 550 LUTs and 1,000 flip-flops
in the downstream instance.

The class lists and the free list are FIFOs in block RAM (one DP16KD each). A
push is registered first and is visible at the list head in the next cycle.
The entry that a list push carries (port, head cell and size) is chosen by the
operation alone, and an arrival writes the node RAM whenever its queue is not
empty, which also rules out a bypass. Neither waits for the credit checks. The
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
A TLP with payload has its first payload word read between its two header
words, so a one-DW TLP leaves the buffer in three cycles, and its payload
word is offered with its header, which is when the formatter can start the
frame. The charge tells the readout which TLPs to read that way
(``x_payload``, data credits outside the NP class, since a configuration
write keeps its data in the header). The payload bit of the stored header,
read with the first word, tells whether a word is left after the header.
A header is loaded only into an empty output register, so ``out_hready``
reaches nothing but ``out_hvalid`` and the readout's idle flag. That flag
tells the record pipeline that a bypass can start, and it is registered from
the readout's next state, so the bypass decision starts at flops. Payload words follow through a four-word
buffer, the output register and a spare register behind it. A word leaves the
buffer whenever the spare is empty, so ``out_pready`` reaches only those two
registers, and a word still streams every cycle. A cell goes back
to the free list after its last word is read. Header-only TLPs leave every
second cycle and one-DW TLPs every third when the formatter takes them at once.

A bypassed TLP finds the readout idle. Its header is loaded into ``out_nh``
from the arrival register in the execute cycle, without reading the buffer,
and its payload, if any, is read from the buffer as usual. The readout's data
registers load by state alone, from the arrival register while the readout is
idle and from the stored header in the header state, whenever the output
register is empty. The bypass decision, which comes late in the execute cycle,
therefore reaches only the state, the valid flags and the freed-cell and
credit-return strobes. The posted count for the flush is updated a cycle
later for the same reason. The link pointer of
a payload cell is copied out of the EBR read register before it is used, which
leaves at least two cycles between moving to a cell and needing its link.

Unit boundaries
---------------

Every output of the queue comes from a flip-flop, and the readies it gives back
are flip-flops except on sources A and B. Every input except those of the two
sources passes at most two LUT levels before a flip-flop. The route engines'
headers and payload reach both sources through receiving FIFOs placed beside
the queue, so a combinational ready toward such a FIFO stays local. The FIFO holds the header's class, port
and flag bits in a reset register and gives the other header bits and the
payload word straight from its LUT RAM (``vsw_route_inbox``). The peer input
(``down_queue_in_b``, parameter ``LEN_HEAD``) holds the length field in that
register too, because source B's admission compares the TLP's size with its
pool's room as soon as the header is offered. Source A's logic
is arranged so that its inputs meet registers or multiplexers early (the
record address takes the input port at its last multiplexer, the write port's
enables do not wait for valid, and two spare free cells keep the free list out
of the take), but the admission still selects its pool's flags by class.

.. list-table::
   :header-rows: 1

   * - Port
     - At the boundary
   * - ``out_hvalid``, ``out_nh``, ``out_pvalid``, ``out_pword``
     - Registers. ``out_hready`` reaches only ``out_hvalid`` and the
       readout's idle flag, each through one LUT.
   * - ``cr_*``, ``ev_*``, ``stall_*``, ``busy``
     - Registers (``busy`` one cycle behind the clearing)
   * - ``res_hdr``, ``res_data``
     - Constants
   * - ``fc_ready``
     - Register. Downstream it is low only while the latest-limit table
       clears after reset, upstream it is the credit-limit FIFO's
       (``vsw_queue_fifo``)
   * - ``a_enq_ready``, ``a_pay_ready``
     - Combinational toward the local receiving FIFO. ``a_pay_ready`` depends
       on registers only, ``a_enq_ready`` also on the header's class and
       payload bit.
   * - ``b_enq_ready``, ``b_pay_ready``
     - Combinational toward the local receiving FIFO. ``b_enq_ready`` depends
       on ``b_enq_valid`` and the header's class, payload bit and length,
       ``b_pay_ready`` on ``b_pay_valid`` and registers.
   * - ``ext_cpl_valid``, ``ext_cpl_data``, ``ret_valid``, ``ret_class``,
       ``ret_data``
     - Registered on entry (upstream)
   * - ``cpl_hdr_left``, ``cpl_data_left``
     - Registers (upstream Cpl credit left)

The route engines' outputs reach source A through receiving FIFOs placed
beside each queue (instances ``down_queue_in_a``, ``down_queue_in_b`` and
``up_queue_in_a`` of ``vsw_top``), which the boundary check counts as part of
the queue. With them the check lists nothing on the queue's side, and source
A's paths from the FIFO heads (up to 7 LUT levels for the header's class, and
up to 5 back to the FIFOs' pop) stay inside the unit. The figures are in the
queue's run record.

Host Cpl credit
---------------

Upstream, the Cpl class credit is shared with the router's own completions,
which the host arbiter sends beside the queue. The arbiter reserves credit for
them ahead on ``ext_cpl_valid`` and ``ext_cpl_data`` (one header and 0 or 1
data credit a cycle), and the queue adds each reservation to its consumed
count a cycle after it arrives. The Cpl class is not selected in that cycle,
and a bypass that meets it is refused. The queue exports its Cpl credit left
(limit less consumed, ``cpl_hdr_left`` and ``cpl_data_left``) from the
registers that its own checks use, and the arbiter decides from that view
whether a reservation is covered (tracker chapter, local completion credit).
The downstream instance leaves these ports unused.

Credit of drained TLPs
----------------------

Every TLP that the upstream queue grants or bypasses is charged against the
host's class credit at once. While ``drop_soc`` is asserted the host TX
arbiter drains the queue's frames and never sends them, and it cuts short the
frame it was passing, which the host framer nullifies. The host counts none of
these, so the arbiter gives their credit back on ``ret_valid``, ``ret_class``
and ``ret_data`` (one header and the TLP's data credits, at most one TLP a
cycle), and the queue takes it off its consumed count again. Without the
return the queue's view of the host window shrank by every drained TLP for
good, and after a window's worth the class stopped (``upstream_credit_after_drain``
in ``runs/queue-credit-return.md``).

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``ret_valid``
     - 1
     - One drained TLP's credit comes back
   * - ``ret_class``
     - 2
     - Its class (P, NP or Cpl)
   * - ``ret_data``
     - 12
     - Its data credits (0 for a TLP without data), with one header credit

The return is registered on entry and then waits, negated, in a register of
its class (``back_hdr`` and ``back_data``). In the first cycle in which its
class has no grant in the fetch stage, it takes the grant's place as the
operand of the consumed sum, so the sum keeps the same operands as before
(count, grant or return, bypass, and for Cpl the local completion). Returns
that come while a grant holds the slot add up in the register. The consumed
count therefore moves by every grant, bypass, local completion and return
exactly once, and a return lands two or more cycles after it arrives.

That delay needs nothing more in the select or the bypass. Both check their
class credit from registers, so they see a return at the edge where it lands
a cycle late, in the same way as a new limit. A return can only raise the
available credit, so a late view may hold a grant back for a cycle but never
lets one overdraw. The arbiter's view of the Cpl credit (``cpl_hdr_left``)
grows by the return as well, which only backs a waiting reservation sooner.
The downstream instance ties the return inputs low.

Flush and reset
---------------

After reset, and after a rising edge of ``flush`` (the tracker's ``soc_down``
on the downstream queue, tied low on the upstream queue, whose frames the
host TX arbiter drains instead), the queue clears all 512 records and fills
the free list, which takes 1,024 cycles. ``busy`` is high meanwhile, and the buffer
takes no TLP. Upstream the credit FIFO takes transfers from the end of reset
and holds them until the clearing is over. Downstream the latest-limit table
takes none while it clears after reset, and from then on every one, which it
keeps through a flush's clearing, and the receiving FIFOs hold the TLPs that
arrive meanwhile. A flush first stops new TLPs, lets the TLP in the
writer, the arrival register and the readout finish, and then drops everything
queued. Each dropped posted TLP pulses ``ev_posted_dropped``. The tracker
answers the dropped NP requests.

While ``flush`` stays high after the clearing, no TLP is accepted, but credit
updates are taken and kept. This matters at link-up, because the SoC link
receives the SoC's first PORTFC updates before it is declared up, so they reach
the queue while ``soc_down`` is still high. A queue that flushed again for as
long as ``flush`` was high lost those limits, and the port never got credit
(test ``top_wiring_portfc``). Credit updates and grants wait while a flush
drains, and the clearing starts only in the cycle after the fetch and execute
stages were both empty (``flush_start``). The last record operation was
therefore issued at least four cycles before the clearing, and its record
write lands two cycles before the first cleared record, whose write enters
the same delayed write register (test ``flush_behind_last_operation``). A
rising edge during the clearing after reset is ignored, since the queue is
empty at its end anyway.

The downstream queue's receiving FIFOs (``vsw_route_inbox``) take part in the
flush. Their ``drop`` input is ``soc_down``, registered in the FIFO. While it
is high, every header that the queue has not taken is discarded with its
payload words, and its credit goes back to the route engine as if the queue
had taken it. A TLP whose header the queue took before the drop keeps its
payload words, because the writer finishes it. Its words come first in the
word FIFO, then those of the discarded TLPs, and the FIFO offers no new header
until the discarded words are gone, so the queue never receives a word that
is not its own. Without the drop, TLPs caught in the FIFO at the declaration
(up to 16 per source, for example host reads behind a port that withholds NP
credit) entered the queue after its flush and left when the link had trained
again, although the tracker had already answered each NP request with a UR.
The top-level test ``inbox_flush`` fills the NP pool and the FIFO of one port
and checks that all of them get exactly one UR and none reaches the SoC.

Posted TLPs discarded by the receiving FIFO do not pulse
``ev_posted_dropped``, which counts only what the queue itself drops. The FIFO
pulses its own ``ev_dropped`` for every posted TLP or completion that it
discards, and counter 18 counts these together with what the downstream
dispatch drops while the link is down (register unit chapter).

The upstream queue's receiving FIFO (``up_queue_in_a``) does not drop, and the
upstream queue is not flushed. SoC TLPs that it holds at the declaration pass
into the queue as the queue takes them, and the host TX arbiter drains and
counts every frame that the queue offers while ``drop_soc`` is asserted
(counter 8), with a ``dropped`` report for a completion that ends its request
(tracker chapter), and gives each frame's host credit back to the queue
(Credit of drained TLPs). A frame that waits for host credit past the end of
``drop_soc`` goes to the host instead. The top-level test
``linkloss_accounting`` holds 150 SoC reads behind withheld host NP credit, the
upstream queue's 128-cell NP pool full and 16 headers in its receiving FIFO,
declares the SoC link down, returns the host's credit and requires all 150 to be
counted in counter 8 and none to reach the host.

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
tests/unit/queue``), with ``VSW_ASSERT`` set, in three builds of the queue alone: downstream, downstream
with 2-bit posted counters and a 3-cell posted pool, and upstream. Three more
builds place the downstream queue behind relayed source A headers
(``tests/unit/queue/hdl/tb_queue_f2.v``), one more downstream build runs
the tests of the issue hold (``test_queue_hold.py``), and one more upstream
build the tests of the credit return (``test_queue_credit_return.py``). Throughout it checks
per-port, per-source ordering, credit limits, payload contents and that every
TLP leaves exactly once. The issue hold tests also log every operation in the
execute stage, and two operations of one port in consecutive cycles mean that
the two were in the fetch and execute stages together.

.. list-table::
   :header-rows: 1

   * - Test
     - What it does
   * - ``cex_bypass``, ``cex_relist``, ``cex_wrap``, ``cex_guard``, ``cex_latch``
     - Replay the first five counterexamples of the queue-select model
   * - ``cex_charge_forward``, ``cex_charge_behind``, ``cex_credit_behind``,
       ``cex_posted_bit`` (downstream), ``cex_select_flag``,
       ``cex_bypass_grant`` (upstream)
     - Replay the counterexamples of the check flags and the upstream select
       flag, most of them once per offset of a sweep so that the two operations
       follow each other as closely as the issue hold lets them
   * - ``review_charge_data``, ``review_charge_limit``, ``review_tag_behind``,
       ``review_window_behind``, ``review_bypass_then_arrival`` (downstream)
     - Same-port pairs of operations, two cycles apart under the issue hold,
       with a credit or a tag at its limit: a write behind the charge of its
       queue's last entry,
       a limit update behind a charge, a posted charge behind an NP charge, an
       NP charge behind a posted charge and a read behind a bypass of its
       class, each over a sweep of offsets
   * - ``cex_hold_bypass``, ``cex_hold_charge``, ``cex_hold_grant``,
       ``cex_hold_credit``, ``cex_hold_posted``
     - Replay the counterexamples of the model with the issue hold left out,
       each over a sweep in which some round brings two operations of one port
       within two cycles of each other
   * - ``hold_single_queue_rate``, ``hold_two_port_rate``,
       ``hold_one_port_two_queues_rate``
     - Under the hold one loaded queue still issues every third cycle, and two
       loaded queues, on two ports or of one port, every second cycle
   * - ``hold_backlog_port_rate``, ``budget_backlog_port_link_rate``
     - One port with a backlog while reads for it come in as fast as the input
       takes them takes one TLP per four cycles. The second test requires the
       3.1 cycles of minimum-size TLPs at the link rate at 75 MHz and is a
       strict expected failure.
   * - ``hold_bypass_latency``
     - An idle read bypasses in two cycles, also right behind a credit update
       of another port
   * - ``hold_credit_behind_op``, ``hold_arrival_behind_op``,
       ``hold_direct_arrival_behind_op``, ``hold_grant_behind_op``
     - A credit update, a write from the arrival register, a read taken
       straight from the input and a grant right behind an operation of their
       port, against the same run with that operation on another port. They
       wait one, one, two and one cycles, and no cycle in any other round.
   * - ``late_arrival_bound``
     - A write in the arrival register, while two loaded queues are charged
       every second cycle and a credit update is offered in every cycle,
       issues within five cycles, also when its port is a loaded queue's and
       the hold stops it in its first cycle
   * - ``hold_ports_apart``
     - 720 random TLPs on two ports under credit that moves a little at a time,
       and no two operations of one port in consecutive execute cycles
   * - ``review_same_port_pairs``
     - 3,600 TLPs on two ports under credit that moves a little at a time, with
       a probe that counts which operations of one port follow each other two
       cycles apart (the fetch stage and the delayed write) and fails if two
       are ever in the fetch and execute stages together
   * - ``review_flush_credit_stall``
     - A formatter stall, a credit update and the rising edge of ``flush`` in one
       cycle
   * - ``review_class_credit_edges``, ``review_local_completion_edge``,
       ``review_up_rates`` (upstream)
     - Class credit that moves a little at a time with local completions and
       bypasses, a local reservation around a completion's arrival, and the
       rates of one and two loaded queues
   * - ``review_credit_stream_arrivals``
     - An arrival in the arrival register, while two loaded queues are charged
       and a credit update is offered in every cycle, issues within five
       cycles (queue select chapter, Issue hold)
   * - ``single_queue_rate``
     - A loaded queue issues a header-only TLP at least every third cycle
   * - ``two_queue_rate``
     - Two loaded queues issue header-only TLPs every second cycle
   * - ``same_port_queue_rate``
     - Loaded NP and Cpl queues of one port take turns every second cycle
   * - ``same_port_backlog_rate``
     - Reads streaming into one port with a backlog leave one per four cycles
       at most (3.83 measured, 3.00 before the issue hold)
   * - ``one_dw_two_port_rate``, ``one_dw_link_rate``,
       ``one_dw_one_port_rate`` (downstream and upstream)
     - One-DW posted writes (completions upstream) on source A: to two ports
       as fast as they are taken, three cycles per TLP in and out; to two
       ports offered every 3.75 cycles, each taken within a cycle of its slot;
       to one port, at most 4.2 cycles per TLP under the issue hold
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
   * - ``peer_urs_outside_reserve``
     - 16 UR completions on source B leave room in the Cpl reserve for the
       SoC's whole Cpl window, return no credit, and 40 more behind a stalled
       formatter are held at 17 taken and then drain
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
   * - ``return_meets_grant_and_reservation``,
       ``return_meets_grant`` (``test_queue_credit_return.py``, upstream)
     - One TLP is charged and returned as drained while 12 more of its class
       wait behind a limit that covers 11 once the return is counted. The
       new limit and the return come 0 to 35 cycles apart, and for Cpl a
       local completion is reserved in the cycle of the return or the next.
       Exactly 11 must leave, and for Cpl no credit may be left. A probe
       requires some round in which the waiting return, a grant of its
       class and (for Cpl) the local completion charge meet at one edge.
   * - ``f2_reads_behind_peer_write``
     - The floorplan review's F2 case (below)
   * - ``header_beside_full_arrival`` (upstream)
     - One-DW completions for four ports offered at one per 3.75 cycles, and
       headers taken while the arrival register is still full

The F2 test follows the floorplan review's case. A sender of minimum-size
reads sees the queue's ready through *r* relay registers, emits in every cycle
it sees ready, and its headers reach a receiving buffer through *r* more. After
the buffer's ready falls, reads keep arriving for 2\ *r* cycles, so together
with the one that made it fall 1 + 2\ *r* reads must find room. Meanwhile four
256-byte peer-to-peer writes share the write port. The test requires every TLP
to leave exactly once and no read header to wait more than 8 cycles at the
queue. It passes with ``vsw_skid`` at ``RELAYS`` 1 and 2 (``f2_relay1``,
``f2_relay2``). The build ``f2_one_entry`` keeps one relay but gives the buffer
one entry whose ready knows nothing of it, and there the test must fail with
reads that never leave. It loses 42 of 64 reads.

``top_wiring_portfc`` holds ``flush`` high for 2,500 cycles from reset, feeds
PORTFC limits zero-extended from 6 and 10 bits from a 16-entry FIFO that drops
when full, takes limits while ``flush`` is high, then sends reads to three
ports and goes through a second loss and recovery.

Figures
-------

From the out-of-context runs of b85c2b7 in ``runs/queue-loop-cut-ooc.md``
(``flow/ooc_unit.sh`` with ``EBR=1``, ``--placer static``, 120 MHz requested
at speed 8 and 100 MHz at speed 7, figures after packing and routing, seeds 1
and 2).

.. list-table::
   :header-rows: 1

   * - Instance
     - Cells
     - FF
     - EBR
     - Fmax speed 8
     - Fmax speed 7
   * - downstream (``UPSTREAM`` 0)
     - 5,853
     - 2,594
     - 30
     - 113.02 and 110.14 MHz (seeds 1, 2)
     - 94.12 and 96.61 MHz
   * - upstream (``UPSTREAM`` 1)
     - 5,167
     - 2,329
     - 29
     - 115.62 and 115.57 MHz
     - 97.88 and 97.87 MHz

The credit FIFO and the payload buffer use LUT RAM, and no multiplier is used.
The downstream queue's latest-limit table, added since, takes 4 more EBR
(34 downstream, 63 for the pair) and about 400 LUTs, and the registered hold
of the select about 170 cells upstream (``runs/queue-hold-review-q7-q9.md``).
The pair takes 11,020 cells against the specification's 10,000 and 59 EBR
against its 40. It was 13,045 cells with the same-port forwarding of the
check flags (fccfb28), which the issue hold made unneeded. The EBR arithmetic
is in ``runs/queues-boundaries.md``. Both instances pass the core clock (90
and 75 MHz) out of context, but miss 120 and 100 MHz.

The credit return for drained TLPs (75454a7, ``runs/queue-credit-return.md``,
seed 1 in the same flow) takes the upstream instance to 5,399 cells and 2,407
flip-flops, at 115.39 MHz at speed 8 and 97.17 MHz at speed 7, against 5,172
cells and 113.16 and 96.75 MHz for the queue RTL before it (8a5abb6).

With the one-DW rate change (5638248 against ae22d9c, same flow,
``runs/queue-one-dw-rate.md``) the downstream instance reaches 109.72 and
109.84 MHz at speed 8 (seeds 1 and 2, 109.25 and 109.42 before) and 91.56 and
94.49 MHz at speed 7 (93.75 and 91.92). The upstream instance reaches 110.82,
109.36 and 113.95 MHz at speed 8 (seeds 1 to 3, 112.08, 113.33 and 111.82
before) and 95.90, 96.27 and 95.28 MHz at speed 7 (99.50, 95.37 and 97.86).
Every worst path, before and after, lies in the record pipeline's select or
fetch-stage flags, which the change leaves as they were.

Not built
---------

- Timing margin. Alone the downstream queue reaches 110.1 to 113.0 MHz at
  speed 8 and 94.1 to 96.6 MHz at speed 7, and the upstream queue 115.6 and
  97.9 MHz. The execute stage has four LUT levels from its flag registers
  and six from the lists' flags, and the limit is now the fetch stage: a flag
  from a block RAM read starts with the EBR's clock-to-output (4.26 ns at
  speed 8, 5.05 ns at speed 7) and a hop of 1.9 to 2.8 ns to its carry chain.
  The posted counters sit beside the queues in the record so that the tag
  compare reads neighbouring block RAMs, which did not shorten that hop on the
  seeds run. Placing the compare logic beside its block RAMs, or an output
  register on the record and node RAMs with a longer pipeline, is not built.
- Block RAM. The pair uses 59 EBR against 40. The buffer, record, node, link,
  list and free-list RAMs cannot shrink without cutting the buffer size, the
  port count or a field.
- Source A's logic passes up to 7 LUT levels from its receiving FIFO's head
  and up to 5 back to it, because the read path leaves no cycle for a
  register of the queue's own. The FIFO is placed with the queue, so these
  paths stay inside the unit.
- Request-rate policing per port is not started.
