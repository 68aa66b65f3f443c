Queue select pipeline
=====================

Each direction of the ordering queues picks the next TLP with one select loop.
A queue whose head TLP can leave at once (it has credit and, for NP and Cpl, no
earlier posted TLP of its port is waiting) sits on the list of its class. The
select stage takes the first port from one of the three class lists. The grant
then goes through a three-stage pipeline on the port record (issue, fetch,
execute), and in the execute stage the TLP is popped, its credit is charged and
the queue goes back to the tail of its list if its new head can leave as well.
Service in list order is the round robin over ports within a class, and a queue
that is off its list between grant and charge is what masks it.

The ``queue_select`` Murphi model checks this pipeline cycle by cycle (see the
protocol models chapter). The RTL implements the same next-state function, with
the exceptions listed at the end of this chapter.

State
-----

.. list-table::
   :header-rows: 1

   * - State
     - Size per direction
     - Meaning
   * - ready bit
     - 1 per queue (1,536)
     - The queue is on its class list or is granted and not yet charged
   * - class list
     - 3 FIFOs of up to 512 entries
     - Ports whose queue of that class is ready, in the order they became ready.
       Each entry holds the port and the head TLP's buffer pointer and size.
   * - fetch and execute stages
     - 1 operation each
     - The operation whose record is being read, and the one being applied
   * - eligibility latch
     - 1 per NP and Cpl queue
     - The head TLP has no earlier posted TLP of its port waiting
   * - posted counters
     - ``penq`` and ``pdeq`` per port, ``TAG_W`` bits
     - Posted TLPs enqueued and sent for the port, both modulo 2\ :sup:`TAG_W`
   * - credits
     - per port and class (downstream P, NP) or per class (upstream)
     - Advertised limit and consumed count, header and data, as in PCIe
   * - NP guard
     - ``np_run`` (0 to ``GUARD``) and ``pc_turn``
     - NP grants in a row while P or Cpl was ready, and which of P and Cpl
       goes next
   * - check flags
     - one set, beside the execute stage's input
     - Credit, window and last-entry results for the operation entering the
       execute stage (see Check flags)
   * - class credit flags (upstream)
     - 2 per class
     - The class credit covers the list's held head, and its pushed head,
       for the next select

Cycle by cycle
--------------

One operation enters the record pipeline per cycle. It is issued in cycle *t*
(the record address goes to the block RAM), the record is read into a fabric
register in *t*\ +1 (fetch), and the operation is applied in *t*\ +2 (execute),
where the record is written back and any list push is registered. Every
register below changes at the end of the cycle in which its stage runs.

Select (cycle *t*). The stage runs when fewer than two grants are in the fetch
or execute stage or waiting for the readout. It looks only at whether each class
list has a head. NP is taken if its list is not empty and either P and Cpl both
have empty lists or ``np_run`` is below ``GUARD``. Otherwise ``pc_turn`` chooses
between P and Cpl, falling back to whichever of the two is not empty. The first
entry of the chosen list is popped and issued as a charge, unless the issue hold
below stops it. After an NP grant
``np_run`` counts up, saturating at ``GUARD``, if P or Cpl had a ready queue,
and is cleared if not. After a P or Cpl grant ``np_run`` is cleared and
``pc_turn`` points at the other of the two classes. The popped queue keeps its
ready bit.

Issue. One operation per cycle is issued, in this priority:

1. **First or late arrival** from the arrival register, in its first cycle
   there or once it has waited four cycles (see Issue hold).
2. **Charge** of the grant made by the select stage in the same cycle.
3. **Direct arrival** of a header-only TLP from source A in the cycle its
   header is taken, with the port from the input.
4. **Credit update**, a new limit from the link. It is taken from the link's
   FIFO in the fetch stage, and the next one is not issued in that cycle.
5. **Arrival** of one TLP from the arrival register, where every other TLP
   waits after its last word is written, and a header-only TLP that found
   the slot taken.

An operation of the same port as the one in the fetch stage is held back,
except an arrival behind a credit update (see Issue hold).

Credit updates issue at most every second cycle, and none while a flush
drains or the records are cleared, while the SoC link can deliver a PORTFC
frame every two words (60 M/s). The link cannot hold such a frame, and its
16-entry credit FIFO drops an update when full. The downstream queue therefore
takes every update into a latest-limit table (``vsw_queue_fc_table``) in the
cycle it is offered. A limit replaces the older one of its port and class,
because a limit is absolute, and each changed entry is sent once to the credit
FIFO in front of the record pipeline, one per cycle at most. The link's FIFO
then never fills, except in the 1,024 cycles after a reset in which the table
clears. The table keeps only per-port P and NP limits, the only ones that the
downstream queue uses. Test ``portfc_run_back_to_back`` sends 64 updates at
four per five cycles and requires every limit to take effect.

The direct arrival goes ahead of a credit update because PORTFC updates come
in long runs (after link-up and whenever the SoC returns credit for many ports
at once), and a read that met one went through the arrival register and
reached the formatter three cycles later. That was the 510.5 ns idle read of
the full-size run at 75 MHz (``runs/toptb-full-idle-read.md``). A direct take
needs an idle writer context, which is busy for the second header word, so it
wins at most every second cycle and the updates keep flowing. The unit test
``bypass_latency_under_credit_run`` offers reads at six phases of such a run,
and then behind one and two updates of the read's own port, and requires the
two-cycle bypass for each.

Execute (cycle *t*\ +2), by operation:

- **Charge.** Pop the head TLP and hand it to the readout. Add its header and
  data credits to the consumed counts. For a posted TLP increment ``pdeq``.
  Clear the queue's eligibility latch and ready bit, then evaluate the new
  head: latch its eligibility and, if it is ready, push the queue back onto
  its list and set the ready bit. After a posted TLP, also evaluate the NP and
  Cpl heads of the same port in the same way, pushing any that became ready
  and are not ready already.
- **Credit update.** Store the limit. If the queue is not ready and its head
  now has credit, push it.
- **Arrival.** The TLP takes the bypass if no class list has an entry, no grant
  is in the fetch stage, the readout is idle, its queue is empty and not ready,
  its credit covers it, and for NP and Cpl the port's posted queue is empty. A
  bypassed TLP is charged in this same step, as a grant would have been, and
  its header goes to the formatter from the arrival register. Otherwise it is
  appended, and if it is the new head it is evaluated as in the charge step. An
  NP or Cpl TLP records ``penq`` as its tag, and a posted TLP increments
  ``penq`` after that.

Every operation sees the record as all earlier operations left it. Because
two operations of one port are never in the fetch and execute stages together,
the fetch stage takes its record from the delayed write register when the
operation two cycles ahead had its port, from a copy of the write that landed
at the edge of its read when the one three cycles ahead had it, and from the
block RAM otherwise. The node read for a charge takes a copy of the node write
that landed at its edge when an arrival two cycles ahead appended to the
queue being charged, which then has exactly one entry.

A single queue can issue every third cycle:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Select and issue
     - Fetch
     - Execute
   * - *t*
     - pops port 7 from the P list
     -
     -
   * - *t*\ +1
     - (port 7 is off the list, and nothing of port 7 issues)
     - port 7
     -
   * - *t*\ +2
     - free for another queue, a credit update or an arrival (one of port 7
       holds the grant of *t*\ +3 for a cycle)
     -
     - charges port 7, pushes it back because its next head has credit
   * - *t*\ +3
     - pops port 7 again
     -
     -

The push at the end of *t*\ +2 must reach the list head for the select in
*t*\ +3. Each list registers a push and shows that register as its head when
nothing older is waiting, so a push is visible in the next cycle whether the
list was empty or not. Other queues fill the free slots. With two loaded queues
the readout, which needs two cycles for a header-only TLP, sets the rate.

Check flags
-----------

The execute stage makes no arithmetic comparison of its own. Every decision
term that needs a carry chain is worked out in the fetch stage and registered
beside the execute stage's input register, already picked by the operation's
class where one decision reads it and by its source, so the execute stage
reads one flag (or its header and data parts) per use. The fetch stage also
registers the stored bits that the shared decisions read (non-zero of the
operation's class, and "empty" for the bypass: not non-zero, not ready and,
for NP and Cpl, no posted TLP queued) and one-hot decodes of operation and
class. Each operation's effect on a class is worked out from the input
register alone and picked by the decodes, and the bypass picks between the
appended and the bypassed record at the last multiplexer.

.. list-table::
   :header-rows: 1

   * - Flag
     - Used by
     - Meaning, for the record the operation will see
   * - empty (picked by class)
     - arrival
     - The queue is empty and not ready, and for NP and Cpl the posted queue
       of its port is empty
   * - own credit (picked by class, header and data parts)
     - arrival
     - Available credit covers one header and the TLP's data credits (always
       set for Cpl)
   * - next-head credit, per credited class (header and data parts)
     - charge
     - Credit left after this TLP covers one more header and the new head's
       data credits (the new head comes from the node read)
   * - limit, per credited class
     - credit update
     - The new limit covers the consumed count plus the head TLP
   * - NP head credit
     - posted charge
     - Available NP credit covers the NP head
   * - tag is next, for NP and Cpl
     - posted charge
     - The head's tag equals ``pdeq`` + 1
   * - next head outside the window (three parts)
     - charge
     - The new head's tag is not in (``pdeq``, ``penq``]
   * - no posted pending
     - arrival
     - ``penq`` equals ``pdeq``
   * - last entry, per class
     - charge
     - The queue's count is 1

The fetch stage works each flag out from the block RAM read and from a
register copy of the record, and registers the one that applies. The choice,
like the record copy itself, is made at issue from the ports of the stages
ahead and registered:

1. The delayed write has the port: the delayed write.
2. Else the write that landed at the edge of the read: its copy.
3. Else the block RAM read.

The node read for a charge has two sources: the node block RAM read and the
node write that landed at the read's edge. The second occurs only together
with the first record source (the arrival that wrote the node is the one two
cycles ahead, on the same port), so a flag that reads the new head comes in
three versions: record and node from block RAM, record from a register and
node from block RAM, and both from registers.

From a block RAM output a flag passes at most one carry-save step and one
carry chain, or a LUT tree of two levels for an equality, and then one LUT
that picks it by class and source. That LUT has four inputs: the one or two
block RAM versions and two selects worked out from flops and from the
register version, which arrive long before the block RAM data. When the first
select is set the second is the flag, otherwise the second picks one of the
two block RAM versions. For example, the own data credit of an arrival is
picked from the P and NP block RAM versions with the selects (0, class is NP)
when the record comes from the block RAM, and with (1, the register version)
otherwise. The block RAM versions and the selects are kept as nets in the
RTL, because synthesis otherwise folds the selects in behind the carry chain
and adds a level there.

The execute stage is a module of its own (``vsw_queue_execute``) that
synthesis keeps whole. Yosys maps logic for the depth of the deepest path it
sees and lets every other path grow to that depth, and it does not know that
a block RAM output arrives late, so inside the record module the execute
stage grew to the depth of the select and issue logic (nine LUT levels). On
its own it has four from its flag registers. Every sum of the new record is
a kept net for the same reason, because synthesis otherwise merges sums that
a multiplexer chooses between into one adder with chosen operands, which put
the bypass in front of a carry chain.

Where a flag needs a header and a data compare, the two are registered apart
and ANDed in the execute stage. The window compare is registered as its three
compares (tag above ``pdeq``, tag at most ``penq``, ``pdeq`` at most ``penq``),
each the borrow of a subtraction, and no posted pending as ``pdeq`` at most
``penq`` and ``penq`` at most ``pdeq``. Three- and four-operand credit checks
use a carry-save step in front of one carry chain. A compare of a tag with
``pdeq`` + 1 is made without a carry chain, from ``a`` xor ``b`` and the run
of ones in ``b``, one LUT per bit and a two-level AND.

One more per-port check, such as the request-rate policing of a later
change, fits beside these without a level more in the execute stage. It would
be worked out in the fetch stage like the limit flag (block RAM and register
versions) and ANDed into the header part of the next-head credit before that
part is registered. Its picking LUT has three inputs (two versions and the
source), so the fourth takes the block RAM version of the new flag, and the
register versions are ANDed before it. The charge's ready term in the
execute stage then stays as it is. For arrivals and the bypass the same goes
into the header part of the own credit, once that part is registered per
class like the next-head one, because while it is picked by class its LUT
has no input to spare.

Issue hold
----------

No operation is issued while the fetch stage holds an operation of the same
port, except an arrival behind a credit update (below). The execute stage's
new record therefore goes only into registers (the delayed write
``rec_w_wd``, the list push and, behind a credit update, the execute input)
and never back into the fetch stage's flags. When the held operation issues
a cycle later, the operation ahead of it is in the execute stage, and in the
next cycle the fetch stage finds its record in the delayed write register. Every check flag is worked out from a
block RAM output or from flops.

At issue in cycle *t*, each candidate's port is compared with ``fop_port``
whenever the fetch stage holds an operation, and a candidate whose port
matches is held. For a credit update and an arrival the compares run from
registers, side by side and beside the select. For the grant the compare of
each list head is registered in *t*-1 instead, so the select does not wait
for it. In *t*-1 the head that each list will show in *t*, if it is not
popped, is known from fabric flops (the held register, the pending register
or the push of *t*-1, whose port is the execute stage's), and it is compared
with every port that may issue in *t*-1 (the three list heads and the ports
of the main input, the credit FIFO and the arrival register). The select and
grant of *t*-1 pick the result. A popped list's next head never has the
popped port, because a list holds a port at most once. A head that comes
from the RAM read register, which is the EBR output, is held for one cycle
without a compare, so that no path starts at the block RAM. That happens only
in the cycle after the held register emptied while the RAM read was still
on its way, when the list shows no head. Under ``VSW_ASSERT`` the registered
result is checked against the compare wherever a list has a head.

.. list-table::
   :header-rows: 1

   * - Candidate
     - When its port equals the fetch stage's
   * - Grant
     - No grant is made in *t*. The select picks its class as usual (NP first,
       guard, turn), and when the head of the picked list matches, that list is
       not popped, ``np_run`` and ``pc_turn`` stay as they are and the slot goes
       to the next candidate below. The select does not fall back to another
       class.
   * - Direct arrival
     - The writer still takes the header, but the TLP is not issued. It enters
       through the arrival register when its second header word is written, as
       a header-only TLP that found the slot taken does. Behind a credit
       update it is not held.
   * - Credit update
     - It stays at the head of the credit FIFO, and nothing else is issued in
       *t*.
   * - Arrival from the arrival register
     - It stays in the register, and nothing else is issued in *t*. Behind a
       credit update it is not held.

An operation that issues in place of a held grant was compared with the same
port, so it has another port, and in *t*\ +1 the grant finds the fetch stage
empty or holding another port. A grant is therefore held for one cycle at the
most, and it is made in *t*\ +1 if the select picks its class again. Charges of
one queue are at least three cycles apart (select, fetch, execute and push), so
a queue never holds back its own next grant. A grant is held when the fetch
stage has an arrival or a credit update of its port, or the charge of another
class of its port.

Arrival behind a credit update. A credit update changes only the limits of
its class and may set that queue's ready bit and push it. An arrival issued
right behind it in *t* therefore reads its record as usual (the record that
the update also read) and corrects two things. In the fetch stage its
own-credit flag of the update's class is worked out from the update's limit,
still in ``x_fc_hdr`` and ``x_fc_data``, less the consumed count, so the
header check is ``limit + ~consumed`` and the data check the three-operand
``limit - consumed - need``. The operands are chosen from flops ahead of one
carry chain. At the edge into the execute stage the arrival's input register
takes the credit fields and the ready bits from the update's result
(``rec_store``) instead of from the record. Without the ready bits the arrival
would write a ready bit of 0 over the update's push, and a later update
would push the queue a second time (test ``arrival_behind_credit_push``).
Grants and credit updates are still held behind a credit update, and two
credit updates are never issued in consecutive cycles. A header-only read of
port *p* thus keeps the two-cycle bypass behind one or two PORTFC updates of
*p*. Before this it lost two cycles behind one update and three behind two
(test ``bypass_latency_under_credit_run``).

Upstream, a held grant is simply not made, so the class credit that it would
have charged is untouched. The charge of every grant still lands in the fetch
stage one cycle after the select, which is what the select's class credit
flags and class masks assume, and they need no change. The upstream bypass's
class credit flag has no term for a grant in the fetch stage, because the
fetch stage holds one operation and a grant there is a charge, never the
arrival that the flag is for.

Late arrival. The arrival register counts the cycles that its TLP has waited
since it could first issue (``arr_wait``, saturating at four). In the first
cycle and from the fifth cycle on the arrival goes first: the select makes no
grant and no credit update is issued. If its port equals the fetch stage's in
that cycle nothing is issued. After a first cycle lost that way the arrival
takes its turn behind grants and credit updates until it is late. After a
fifth cycle lost that way the fetch stage is empty in the next cycle and the
arrival issues then. An arrival in the register therefore issues at most five
cycles after the first cycle in which it could have issued, however the grants
and credit updates fall. The first cycle is for source A, whose next one-DW
TLP ends three cycles after the last and needs the register free by then
(queues chapter, Writer and write port). ``arr_late`` is a register, worked
out a cycle ahead, because it reaches the select.

Rates. A single loaded queue still issues every third cycle, since its own
charges never meet the hold. Two loaded queues on two ports issue every second
cycle. Two loaded queues of one port take turns with one grant every second
cycle as well: each grant waits a cycle for the other queue's charge to leave
the fetch stage, which the readout's two cycles per header hide. The cost is on
one port that has a backlog. A TLP that cannot bypass needs an arrival and a
charge, and on one port these are now at least two cycles apart, so such a port
takes one TLP per four cycles instead of three (see What the rate covers).

Under ``VSW_ASSERT`` the execute stage works the flags of the record out again
from its input registers and stops with ``$fatal`` on a difference. This
covers the last-entry, non-zero, empty, own-credit, next-head credit, window,
tag, NP head credit, no-posted-pending and limit flags wherever the execute
stage uses them. It also stops when the fetch and execute stages hold one
port, which the issue hold rules out except for an arrival behind a credit
update, when a charge's node comes from the
register copy while its record comes from the block RAM, and when the
readout's registered idle flag differs from the readout's state. The upstream
bypass's class credit flag and the select's class credit flags are not worked
out again, so a wrong value there shows only as a credit overrun or a lost
grant in the testbench. The queue unit tests run with it.

What the rate covers
--------------------

The smallest TLP frame (a 3DW read or a completion without data) takes
3.1 core cycles on the link at 75 MHz and 3.8 at 90 MHz, and a 4DW read 3.8
and 4.5. A 64-byte write takes 13.1 cycles and a 256-byte write 43.1, so for
payload TLPs the readout and the link set the rate, not the select loop. The
record pipeline takes one operation per cycle, and a TLP needs two (arrival and
charge) or one (bypass). The readout takes a header-only TLP every second cycle
and a one-DW TLP every third, whose frame takes 3.75 cycles at 75 MHz and 4.5
at 90 MHz.

A port whose queue is empty takes each TLP by the bypass in one operation and
keeps up with the link. A port with a backlog needs an arrival and a charge per
TLP, which the issue hold keeps two cycles apart, so it takes one TLP per four
cycles. Against minimum-size TLPs at the full link rate, all for that one port,
that is 5 % short at 90 MHz and 22 % short at 75 MHz (3.8 and 3.1 cycles per
TLP), and the backlog then grows until the SoC link's credit stops the host.
Credit updates for the port are record operations as well, and each takes an
issue slot, one cycle more. Completions have infinite credit, so one-DW
completions to one port leave every four cycles, 53.36 ns at 75 MHz and 6 %
short. One-DW writes to one port take up to five cycles each (66.67 ns at
75 MHz, 25 % short) when the SoC sends a PORTFC update per TLP, and about 4.1
with one per eight TLPs (55.07 ns at the pins for 300 writes,
``runs/one-port-portfc-batch.md``, and 4.13 cycles in the queue unit's
``one_dw_one_port_rate``). Both keep the rate at 90 MHz. The other figures at
the pins are those of ``make rates`` on 10b5618 (``runs/signoff-10b5618.md``),
whose SoC model sends a PORTFC update for every write
(``runs/one-dw-downstream-rate.md``).
Before the issue hold the same port took one TLP per three cycles. TLPs for two
or more ports interleave, and the link rate is kept: the writer takes a
one-DW TLP every three cycles and the readout sends one every three cycles
(queues chapter).

Arrivals get the slots that charges and credit updates leave, and a late
arrival takes one ahead of them (Issue hold). For example, with 24 reads loaded
on two ports, which are charged every second cycle, and a credit update offered
in every cycle, a read to a third port issues from the arrival register within
five cycles (test ``review_credit_stream_arrivals``). Before the late arrival it
waited 37 cycles there, and neither source took a header meanwhile.

Latency
-------

A header-only TLP that takes the bypass is issued in the cycle *t* in which the
writer takes its header, is in the fetch stage in *t*\ +1 and in the execute
stage in *t*\ +2, and its header is offered on ``out_*`` from *t*\ +3. That is
two core cycles added to the path, as the latency budget allows (test
``bypass_latency``). A TLP that cannot bypass is pushed onto its list in *t*\ +2,
selected in *t*\ +3 at the earliest and offered from *t*\ +8, after the readout
has read its two header words. A TLP with payload is offered from *t*\ +9,
together with its first payload word, which the readout reads between the
header words.

Readiness
---------

A queue is ready when it is not empty, its head has credit and, for NP and Cpl,
its eligibility latch is set. Once a queue is ready it stays ready until it is
granted, because credit only falls by its own charge, limits only grow, and
eligibility is latched. The lists therefore never hold a queue that cannot go.

Credit check, downstream, for the head TLP's header credit (1) and data credit
(payload DWs divided by four, rounded up)::

    (limit - (consumed + need)) mod 2^n  <  2^(n-1)

with ``n`` = 6 for header and 10 for data credits (PORTFC fields). Completions
have infinite credit. The record keeps the available credit (limit less
consumed) beside the consumed count, so a check is one subtraction. Where the
new head of a charged queue is checked against the credit left after the
charge, the two subtractions are merged with a carry-save step.

Upstream the host link's class credits are per class, so a grant of one port
uses up credit that another listed queue counted on. There the lists ignore
credit, and the select stage takes a class only if its available class credit
covers the TLP at the head of that class list. A class credit is charged in the
fetch stage of a grant, and in the cycle after a bypass, so a class with such a
charge in flight is not selected in that cycle. The model's upstream build
(``queue_select_up``) checks this gate with a registered select flag (see the
protocol models chapter).

The select reads that check from a flag per class and per head candidate,
registered in the cycle before. A list head is either its held register or its
push register, so the flag of the held register is worked out for every value
it may load at the edge (itself, the RAM read register or the push register),
and the multiplexer comes after the carry chains. The flag of the push
register is worked out from the entry being pushed. The credit is the
registered class credit less the charge of a grant in the fetch stage, which
lands at the same edge. A bypass or a local completion charged at that edge
masks the class for one cycle instead. A new limit landing at that edge is
seen a cycle late, which is safe because a limit only grows. The credit of a
TLP that the host TX arbiter drained unsent comes back in the same way: it
lands in a cycle without a grant of its class in the fetch stage and is seen
a cycle late, which is safe because a return only raises the available credit
(queues chapter, Credit of drained TLPs). In steady state a
loaded queue with credit is granted in *t*, charged at the end of *t*\ +1,
pushed at the end of *t*\ +2 with its flag worked out from the charged credit,
and granted again in *t*\ +3, so it keeps one grant per three cycles.

Eligibility of a tag ``t`` against the port's counters::

    ahead   = (t - pdeq)    mod 2^TAG_W
    pending = (penq - pdeq) mod 2^TAG_W
    eligible = (ahead == 0) or (ahead > pending)

The window of tags that still block is the posted TLPs not yet sent, the
circular interval (``pdeq``, ``penq``]. The RTL tests membership with three
comparisons side by side (``t > pdeq``, ``t <= penq``, ``pdeq <= penq``), which
gives the same result. An entry that waited behind another NP while ``pdeq``
ran past its tag can alias into that window when it reaches the head, and then
waits for extra posted TLPs to leave, but it never passes one. ``TAG_W`` must
exceed the bit width of the largest number of posted TLPs one port can hold
(the posted pool in TLPs), so ``pending`` never wraps.

A head that is not yet eligible always has its tag inside the window, because
it was found blocked when it became the head and the window only grows at its
upper end until the next posted charge. After a posted charge such a head is
therefore eligible exactly when its tag equals the new ``pdeq``, and the RTL
uses that equality there. The model checks the premise as an invariant.

Guard
-----

``GUARD`` NP grants can go ahead while a P or Cpl queue is ready, then one P or
Cpl grant follows, alternating between P and Cpl. The RTL uses ``GUARD`` = 4.
A ready P queue with *N* ready P queues of other ports ahead of it on its list
waits for at most ``(N + 1) * 2 * (GUARD + 1) - 1`` other grants. With one other
port and a guard of 2 that is 11 grants. The model checks the run length of NP
grants, and the total bound follows from it and the list order.

Where the RTL differs from the model
------------------------------------

- Both compute the check flags in the fetch stage from the record as the
  operations ahead of it leave it. The model works each flag out once, from
  that record. The RTL works it out from the block RAM read and from the
  register copy and registers the one that applies, and it splits some flags
  into parts that the execute stage ANDs (see Check flags).
- Upstream, both select from a flag registered a cycle earlier. The model's
  flag takes the class credit after every change at that edge. The RTL's flag
  takes only the charge of the grant in the fetch stage. It masks the class
  for a cycle after a bypass or local completion charge and sees a new limit a
  cycle late (below), which only removes grants.
- The model's readout takes a grant or not in any cycle. The RTL takes a grant
  only while fewer than two are in flight or waiting (two descriptor slots), and
  a bypass only while the readout is idle and its header register is empty.
  Both are busy in the cycle after a bypass.
- The RTL tests "no class list has an entry" from a flag that stays set for one
  cycle after a list has emptied, so it may decline a bypass that the model
  would take. The TLP is then appended, which is the model's other branch.
- A bypass needs no grant in the fetch stage. Downstream this keeps the readout
  order equal to the charge order. Upstream it keeps a bypass and a grant from charging the
  same class credit, and the upstream model fails without it.
- Upstream the RTL masks a class for one cycle after a bypass or local
  completion charge, and sees a new class limit one cycle late. Both can only
  delay a grant by a cycle.
- The model issues a credit update ahead of an arrival. The RTL issues a
  header-only arrival taken straight from the input first. Both orders occur
  in the model, since either operation can be offered alone in a cycle.
- Both have the issue hold and give an arrival priority in its first cycle
  in the register and once it is late (Issue hold). The model issues every
  arrival from the register, and a header-only TLP that the RTL takes
  straight from the input is modelled as one offered a cycle later (protocol
  models chapter).
- The model has no credit return for drained TLPs. The RTL's return only
  raises a class credit, which the select sees a cycle late like a new limit,
  so it can only delay a grant.
- The model reports a local completion only in a cycle without a Cpl grant or
  bypass and with host room for it. How the RTL keeps local completions within
  the host's Cpl credit is described in the tracker chapter.
