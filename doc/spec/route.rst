Route engines and route-map compiler
====================================

The route unit (``vsw_route``) decides where every TLP goes. A compiler turns
the bridge table into a flat route map, and two engines look TLPs up in it: the
downstream engine takes host TLPs and the upstream engine takes SoC TLPs. Both
engines share one map, which has two banks. The compiler builds the inactive
bank while lookups use the active one, and the banks swap between two lookups,
so no lookup ever sees half a map. The rules that the map encodes are the ones
in the hierarchy chapter, and the reference model decides every outcome in the
unit tests.

Route map
---------

The memory decode of the whole hierarchy is flattened into disjoint intervals
of address bits 63:20 (the key). Each interval starts at a boundary and carries
a label:

.. list-table:: Labels (11 bits)
   :header-rows: 1
   :widths: 20 20 60

   * - Type [10:9]
     - Index [8:0]
     - Meaning
   * - 0 outside
     - 0
     - Neither window of UP 0 holds the key. Downstream this is UR, upstream the
       request goes to the host.
   * - 1 port
     - DP
     - The walk from UP 0 ends at this DP, whose link holds SoC functions and
       is up
   * - 2 UR
     - 0
     - Inside UP 0's windows, but the walk ends without a port (UP 0's MSE
       clear, no DP claims, a child UP does not forward, a link that is empty
       or down)

Neighbouring intervals with the same label are merged, so the map holds the
same intervals as the model's ``route_intervals``. With 576 functions and two
windows each there are at most 2,304 window edges, hence at most 2,305
intervals. After a reset every lookup gives UR until the first map is live.

The map also holds three side tables, written by the same compile and read
through the same bank select:

.. list-table:: Side tables
   :header-rows: 1
   :widths: 18 18 64

   * - Table
     - Size
     - Contents
   * - bus map
     - 256 x 40
     - Empty, internal bus of UP *u* with the 32-bit mask of devices that hold
       a DP, or link bus of DP *d* with the link kind, link up, path live (every
       DP link above is up), child UP and function mask
   * - device table
     - 64 x 32 x 9
     - DP index at each device of each UP's internal bus, valid where the bus
       map's device mask is set
   * - port table
     - 512 x 129
     - Per DP: live SoC port (present, endpoint, path live), BME along the
       path, INTx swizzle, its UP's secondary bus and its device (the DP's ID),
       and both of its windows for the own-window check

Search tree
-----------

The boundaries sit in a four-level search tree. Each level compares the key
against all keys of one node at once and picks the child, and a lookup enters
the pipeline every cycle.

.. list-table:: Tree levels
   :header-rows: 1
   :widths: 12 26 14 16 32

   * - Level
     - Storage
     - Nodes
     - Keys per node
     - Timing (edges after the header is taken)
   * - root
     - registers (live copy)
     - 1
     - 14
     - compared as the header is taken, child registered at edge 1
   * - L1
     - block RAM, one copy per pipeline
     - 15
     - 7
     - addressed by a code of the root compares at edge 1, node registered at
       edge 2, L2 address at edge 3
   * - L2
     - block RAM
     - 120
     - 3
     - node registered at edge 4, leaf address at edge 5
   * - leaf
     - block RAM
     - 480
     - 5 (key and label)
     - node registered at edge 6, label at edge 7

The capacity is 15 x 8 x 4 x 5 = 2,400 entries. Root key *r* (1 to 14) is the
first key of leaf node 32 *r*, L1 node *q* holds the first keys of leaf nodes
32 *q* + 4, + 8 and so on up to + 28, and L2 node *m* those of leaf nodes
4 *m* + 1 to 4 *m* + 3. Unused entries are filled with the all-ones key and
the last label, so a search never needs a count, and an address whose key is
all ones still finds the right label. A leaf's first key is never compared,
because the levels above only send a key to a leaf whose first key lies at or
below it, so the leaf RAM holds four keys and five labels (231 bits).

The split between the root and L1 sets the size of the pipelines. Every root
key is a 44-bit compare on a carry chain in each pipeline, while an L1 key
costs a compare and 44 bits of block RAM width. With 14 root keys and 7 L1
keys each pipeline has 14 + 7 + 3 + 4 = 28 compares, against 28 + 3 + 3 + 4 =
38 with 28 root keys and 3 L1 keys, and each L1 copy takes 9 block RAMs
(308 bits) instead of 4.

The L1 RAMs are addressed straight from the root compares, before the root
count is registered, so the address must be cheap to form. Instead of the
binary count *c* (0 to 14) it is a 4-bit code in which bit *b* is the XOR
of the root hits selected by mask *b* of ``L1_CODE`` in ``vsw_route_map``.
Each mask holds at most four hits, so every address bit is one LUT. Going
from *c* to *c* + 1 flips exactly one code bit, and the 15 codes are
distinct: 0, 1, 3, 2, 6, 7, 15, 11, 9, 13, 5, 4, 12, 14 and 10 for counts
0 to 14. The map writes L1 node *q* at the code of *q*. The L2 address is
{root count, Gray code of the L1 count}, because each Gray bit of a
thermometer of seven hits is an XOR of at most four of them (bit 0 is
hits 0, 2, 4 and 6). The L2 RAM has a spare address bit, so it takes a
4-bit Johnson code of the L1 count instead, {root count, Johnson code}, in
which every bit is one hit or a window of two (bit 0 is hit 0 and not hit 4,
bit 3 is hit 3). Counts 0 to 7 give 0, 1, 3, 7, 15, 14, 12 and 8. On the
upstream pipeline each address bit then shares one LUT with the compiler's
write mux on port B, where the Gray bit needed a LUT of its own. The leaf
address is {root count, Gray code, L2 count}, formed a cycle later from a
register. The map applies the same codes to the compiler's node numbers when
it writes, so L2 node 8 *q* + *c* sits under {*q*, Johnson(*c*)} and its
leaves under {*q*, *c* XOR (*c* >> 1)}.

Every node is registered before its compare, because a RAM read, a 44-bit
compare and the route to the next RAM do not fit one cycle at the target
frequency. The compares are written as subtractions so that they
map to carry chains. The downstream engine decides from the leaf pick itself,
before the label is registered, and queues its decision at edge 7. For a
request routed by address it queues only the label's port flag and port
beside everything else, and the dispatch turns them into the outcome, so the
leaf compare reaches the FIFO through the pick alone. The leaf's four hits
form a thermometer, so the label is a tree of two-way selects on them, and
the port flag has a select of its own over flags formed from the stored
labels, which come from flip-flops. The bus-map bits that a Type 1 request
needs (its device's bit of the device mask and its function's bit of the
function mask) are selected in the cycle before the pick, from the stage 5
bus-map entry and the device and function that travel with the lookup. The
dispatch
loads the TLP into the engine's output flops at edge 8, so a header-only read is
offered to the UR queue 8 cycles after its header is taken, and to the
downstream queue from its input FIFO's head register one cycle later, when
nothing is ahead of it. That is inside the budget of 9 core cycles, and it is
one cycle more than before the unit boundaries were registered (see below).
The upstream engine keeps the registered result and decides at edge 8.

Bank select
~~~~~~~~~~~

Both banks sit in the same RAMs, with the bank as the top address bit.
``active_bank`` is sampled with each header as it enters the pipeline, together
with the live root keys, and travels with the lookup. The compiler flips the
bank and loads the root from its staging copy in one edge, which is between two
lookups by construction.

The L1 copies take the compiler's writes on their own write ports. For the
other map RAMs, port A serves the downstream pipeline and port B the upstream
one, and the compiler writes the inactive bank through port B in cycles that the
upstream pipeline does not use. Port B's address is the pipeline's whenever
the pipeline's stage uses the port and the write's otherwise, so the write's
go logic stays off the lookup's address path. The device table, which only
the downstream engine reads, is addressed from stage 4 and its output is
registered, so the downstream decision starts from a flip-flop rather than
from the block RAM's slow unregistered output. While a write waits the upstream engine takes
no new header. This costs the upstream engine a few cycles per written node
during a compile and nothing otherwise. It halves the map's block RAMs,
because each bank fills less than half of a RAM's depth. A compile writes
nothing until no stage of either pipeline holds a lookup of the inactive bank,
and it flips only when every write has landed. The compiler sits about 60 rows
from the walkers, so the per-bank busy flags reach it from a register, a cycle
old. A compile starts at least two cycles after the flip, no lookup enters the
inactive bank after the flip, and so that bank's busy flag only falls: a low
registered flag means the bank is free. An RTL assertion in the route tests
checks exactly this once the bank has been inactive for a cycle.

Leaf and L2 nodes are written straight from the compiler's output registers,
which hold a node until the next write of the same level. That comes at least
five cycles later for a leaf (five entries) and twenty for an L2 node. The
compiler raises ``leaf_soon`` in the cycle before a leaf write, so the
upstream engine, whose ready follows the hold a cycle late, takes its last
header in that cycle. That lookup reads the leaf RAM three cycles after the
write is raised, and the write lands in the fourth cycle at the latest, while
the register still holds the node. For example, with ``lf_we`` in cycle *t*
and headers taken up to *t* - 1, the leaf port is busy until *t* + 3 and the
node is written at *t* + 4, before the next leaf write at *t* + 5 at the
earliest. Simulation stops on a write that finds the last one of its level
still waiting (``VSW_ASSERT``). Bus-map writes can come every cycle and keep a
queue of eight.

The margin is used only when the engine took a header in each of the four
cycles before the write, which needs an engine that was empty and a gap of
six cycles or more since the previous leaf write. The route test
``leaf_hold_under_full_intake`` sends header-only TLPs from the SoC in bursts
of six during four compiles and requires that some leaf write waited the full
four cycles. Without ``leaf_soon`` the engine also takes a header in cycle *t*,
the write lands at *t* + 5, and a copy of the RTL without it stops the test on
the assertion.

Compile handshake
~~~~~~~~~~~~~~~~~

A compile starts when no map is live yet, or when ``cfg_route_dirty`` is high
and ``cfg_write_gen`` differs from the live generation. That request is
registered, so a compile starts a cycle after it, and never in the first idle
cycle after a flip, because the flip moves the live generation as the
compiler returns to idle and the request of that cycle is stale. The
generation is
sampled at the start, and at the flip ``map_live`` pulses with that generation
on ``map_live_gen``. Writes that arrive during a compile may or may not be in
it, and the next compile picks them up, so a routing write completes within
two compiles.

Compile algorithm
-----------------

Record pass
~~~~~~~~~~~

The compiler reads UP 0 to 63 and then DP 0 to 511, one record every four
cycles. A UP's parent DP has a lower index than any DP of that UP, so every
UP's state is known when its DPs arrive. Each record gives four sort entries,
written one per cycle, which sets the four-cycle pace. The window compares are
registered once and the merged intervals once more, so a record's entries are
written in the four cycles after its compares. For a DP the record pass also:

- takes the next child slot of its UP, so the slots of a UP are in index order;
- writes its child-info entry {forwards to an endpoint, DP index} at
  {UP, slot};
- writes its port-table entry and, if the device is not yet taken on that UP,
  its device-table entry (so the lower index wins, as in the model), and sets
  its device in its UP's device row a cycle after reading the row;
- passes down to its child UP the path state: link up all the way, BME all the
  way and the INTx swizzle (sum of device numbers mod 4).

Bus map
~~~~~~~

Every bus has an owner and a flag that says the bus is its owner's own
secondary bus. A claim by a bridge takes every bus in its range (secondary to
subordinate, secondary not zero) that its parent owns and that is not the
parent's own secondary bus. UP 0 claims first, each DP claims from its UP, and
a DP whose link holds a child UP that is up passes the claim on to that UP.
Siblings arrive in index order, so the lowest index wins, and a deeper bridge
can only take what its parent holds, which is the walk of the hierarchy
chapter.

The record pass only lists the claims, in arrival order, in a block RAM of
{parent, claimant, secondary, subordinate, link fields} (at most 576 claims).
A claim is registered before its range test and listed a cycle later.
The painter then takes the buses 32 at a time. For each group it clears 32
owner registers and replays the whole list, one claim per cycle, so every
claim is tested against 32 owners instead of 256. A DP's link entry is written
when its claim takes its own secondary bus, and after the list a loop over the
32 buses writes the internal-bus entries and empties the rest. A group costs
the number of claims plus about 40 cycles, so the full table takes about
4,900 cycles, all while the sort runs. For example, bus 37 is in group 1
(buses 32 to 63), and its final owner is the last claim in the list that
covered it while its parent still owned it.

Window events
~~~~~~~~~~~~~

A function's two windows are merged when they overlap or touch, which leaves
one or two disjoint intervals. Each interval gives a start event at its base
and an end event at its limit. The sort key is {key, end}, which orders an end
at *l* just before a start at *l* + 1 and after a start at *l*. The event takes
effect at key + end (45 bits), so a limit of all ones gives an effect at 2^44,
which is dropped. Events are written for a UP when it is present and its MSE is
set, except UP 0, whose events are always written, because the outside and UR
labels differ by UP 0's windows alone. A DP needs MSE and a child slot.

Sort
~~~~

Each record's four entries form a sorted run (missing events are null entries,
which sort last). A merge tree of seven two-way mergers merges eight runs at
a time at one entry per cycle, fed by a fetch arbiter that reads one entry per
cycle into the leaf FIFOs. The arbiter takes the lowest open leaf after its
last pick, else the lowest open leaf, by isolating the lowest set bit of both
masks side by side on a carry chain. The pick stays one-hot, and the mask of
the leaves after it comes from a second chain beside the first, so no encoder
follows either. The arbiter's pick and the fetch address
are registered, and the buffer data is registered behind the block RAM bank select
and again behind the buffer select, so a fetch is five cycles in flight. A leaf
is open for a new fetch while it holds fewer than five entries, which a flag
registered with the leaf's count tells the arbiter. Each leaf FIFO
is a head register in front of 15 entries of distributed RAM, and each merger
keeps two registers, so every merger compare starts from flip-flops. The
bounds of a group's runs are registered too, so a group opens no sooner than
the second cycle after the previous one ends. Runs grow 4, 32, 256 and
2,048 over passes 0 to 2, which ping-pong between two 2,304-entry buffers.
Pass 3 merges the last two runs straight into the sweep.

The sort starts with the record pass. Pass 0 opens a group of eight runs only
when the record pass has written all 32 of its entries, and since a group
takes longer to merge than to load, pass 0 trails the record pass closely and
the record pass costs no time of its own.

Sweep
~~~~~

The sweep applies the events of one effective key (a group) one per cycle and
then finds the label of the interval that starts there. It keeps:

- an active bit per UP and a 32-bit active-slot row per UP, with the lowest
  active slot of each row;
- the chain: the UPs that the walk passes, by level, from UP 0 down.

An event dirties the chain at the level of the UP that it touches, if that UP
is on the chain (a DP event touches its parent UP, and a UP event touches the
UP above it when the DP holding it is that UP's lowest active slot). At the end
of a group the walk restarts at the shallowest dirty level. A step takes two
cycles. The first reads the UP's lowest active slot and matches it against the
link of every child UP that is active and whose link is up, and the second
continues into the UP that matched, if any. A child UP sits on exactly one DP,
so the match is one-hot and the next UP is an OR of the matching indices.
When the walk stops, the label is outside (UP 0 inactive), UR (UP 0's MSE
clear, or no active slot), or the slot's child-info entry, which gives the port
or UR. A group that dirties nothing costs no step.

The tables are arranged so that every read in the event cycle starts from a
register. Each event carries its UP's link (parent UP, slot, link up), read
from a distributed-RAM copy as it enters the event slots. The lowest-slot
table is kept twice, one copy for the walk and one for UP events, and each UP
keeps an on-chain flag beside its level. A UP's level is its depth in the tree,
so when a walk puts a UP at a level it clears the flag of the UP that it
displaces, in its next read cycle. The lowest active slot after a DP event is
found by a tree over the row's eight nibbles, which picks the first non-empty
nibble and its lowest bit together, so no carry chain or encoder lies between
the row and the tables.

Two values of the event cycle are ready a cycle early, for the event that will
sit in the first slot: its UP's active row and its UP's chain position. Which
event that is depends on the pop, which settles late, so both are prepared for
all three candidates (the second slot, the entry waiting behind the slots and
the present first slot), and only the choice among them waits for the pop.

The rows travel with the events. Each event reads its UP's row from the
single row table as it enters the output register, and every held event
(output register, second slot, first slot) replaces its copy whenever the
table is written at its UP, in the same cycle as the write. A DP event
therefore finds its row current in a register, also right after an event of
the same UP. For example, two events of UP 5 in a row: the first writes its new
row at the edge, and the second, waiting in the output register, takes the
same value at that edge. Whether a held event has the applied event's UP is
kept in three flags (output register and second slot against the first slot,
and against each other), which follow the moves of the entries, so no UP
compare lies between the write and a copy. The copies are held at zero until
the sweep runs, since the table is all zero by then, and while it runs they
follow the applied event rather than the pop, which also carries the drain.

The chain position is kept three times and read for the three candidates.
Only the walk writes it, and no event is applied while the walk runs. Its
writes are registered and land a cycle late, so the step's pick (a 63-way OR
of the one-hot matches) ends at a register instead of the distributed-RAM
write address, and each of the three reads forwards the write that waits in
that register. The walk's last write waits there in the cycle that the walk
ends at the latest, which is the cycle of the read for the next event. The
walk reads the lowest slot of ``step_up``, a register that every dirtying event
and every step loads, so the walk's read also starts from a flip-flop. The
step registers load in every cycle, since they are read only in the cycle
after a read, and a step that continues is written into ``chain_up`` and
checked for a displaced UP a cycle later, from ``step_up`` and
``cur_level``. The next read of ``chain_up`` comes two cycles after the
step.

Labels then pass through the child-info read (registered twice), and a writer
keeps one boundary back so that equal labels merge. The merge takes its
labels from one more register, and both of its compares (the 44-bit key and
the label) are made as a label moves into that register, against the
boundary that the merge of the label ahead leaves, so the merge decides from
flip-flops. The writer is flushed a cycle after a registered end of the
sweep. One register separates that merge from the node writer. It fills leaf
nodes of five and writes the separators to L2, L1 and the root staging
registers, then pads the tree to
2,400 entries. The bank flips when the tree is complete and the sort has
drained.

Compile time
~~~~~~~~~~~~

The limit is 250 us at 75 MHz, 18,750 core cycles, for a full table.

.. list-table:: Compile cycles
   :header-rows: 1
   :widths: 46 54

   * - Step
     - Cycles
   * - table clear and drain wait
     - 64 + up to 6
   * - record pass, with sort pass 0 trailing it
     - 576 x 4 + 3 = 2,307 for the records
   * - sort passes 0 to 2
     - end about 9,900 cycles after the start: 3 x 2,304 entries plus the
       opening and emptying of the 83 groups
   * - bus map painter, under the sort
     - 8 x (claims + about 40), at most about 4,950
   * - sweep clear
     - 64
   * - pass 3 and sweep
     - 2,304 events plus two cycles per walk step, at least 2,400 for the
       tree writer
   * - flip
     - 1

.. list-table:: Measured compiles (cycles on ``5de555c``, ``runs/route-ooc-120.md``; walk steps from ``runs/route-compiler-timing.md``)
   :header-rows: 1
   :widths: 46 14 14 13 13

   * - Table
     - Boundaries
     - Map entries
     - Walk steps
     - Cycles
   * - random tree, 512 DPs and 64 UPs, every window nested and distinct
     - 2,304
     - 1,377
     - 2,430
     - 18,158
   * - chain of 64 UPs (eight DPs each), nested windows
     - 2,304
     - 1,801
     - 2,430
     - 17,690

Everything but the walk steps is fixed at about 13,300 cycles for a full
table, which leaves about 5,450 cycles, or 2,720 walk steps at two cycles
each. The tree of 2,400 entries costs about 80 cycles more than the earlier
one of 2,320 (79 on the random tree), because the writer pads it after the
sweep, and the merge's extra register and the flush a cycle after a
registered end of the sweep add two more (18,156 and 17,688 cycles on
``ccd5597``). The random tree took 2,430 steps. A table built to restart a
deep walk
at almost every boundary can exceed the limit, because a group can cost as
many steps as the chain is deep. No bound for such tables is derived, and none
was measured.

Engines
-------

Each engine takes a header from its RX header FIFO into the lookup pipeline,
at most eight in flight. The whole NH waits in an NH FIFO until the
dispatch, and only the fields that the decision reads (type, length, flags,
requester or configuration ID, and upstream the address key and source port)
go into a context FIFO. The context FIFO has a registered head that is loaded
long before the lookup returns, and the header's type, credit and accept flags
are decoded as that head is loaded. Lookup results come back in order six
cycles later, and a decision is formed and queued without the NH. The dispatch
reads the NH from the NH FIFO, which pops with the decision, and a Type 1
request for an endpoint on the SoC has its type bit cleared there. Each
decision is queued with its outcome as separate bits (downstream: to the SoC,
UR with a completion, local configuration and the NP class; upstream: one bit
per kind of dispatch and the completion's ID route), and the upstream engine
keeps a completion's answered route and an INTx message's worked-out change in
flip-flops cleared as the head leaves. The dispatch therefore finds its
destination one LUT from flip-flops and the label flags, not through a
decoded action. Both engines form these bits as flags straight from the
context head's flags and the lookup result, with no action code in between.
The upstream engine compares the source port's own windows as the result
returns and registers everything once more before its decode, and it works
out its outcome terms as those registers load, so only the own-window hit is
left to combine and each dispatch kind is one LUT after them. The dispatch handles
one TLP at a time. The upstream engine's FIFOs pop a cycle after its dispatch,
and the old head is not live in that cycle, so header-only TLPs from the SoC
leave at most every second cycle (37.5 million a second at 75 MHz, against
24 million 20-byte frames a second on the link). The route test
``upstream_header_rate`` measures this with the SoC offering headers back to
back: after eight TLPs that fill the pipelines, DMA reads for the host and
completions both leave exactly every second cycle.

Completions are matched in the tracker while they wait. The context FIFO
carries a completion's tracker fields, and as its head is loaded the match
goes into an eight-entry match FIFO, which feeds ``cm_valid``. A match goes
out exactly for the completions whose decision will be a match (well formed,
looked up in a live map), because the engine samples ``map_valid`` with the
header as the lookup does. The tracker keeps up to four matches outstanding
through the allocation port, and the answers come back in order into an
answer FIFO whose head belongs to the first completion in the decision FIFO.
The decision queues a completion's ID route only for completions, so the
dispatch finds its destination from that flag and the answer's hit bit, one
LUT from flip-flops. A match is sent before the completions ahead of it have
left, which the tracker allows because its matches for one entry are applied
in order. The entry can then be LAST while its completion still waits in the
engine, as it already could while waiting for queue credit. It presents the header to its
destination, then moves the payload words (or discards them) up to
``VSW_PW_LAST``, and
returns the link credit when the TLP has left both RX FIFOs. Two kinds of NP
request are the exception. A SoC request for the host gets its credit back
from the upstream queue's input FIFO when the queue takes it, so that the NP
lane of that FIFO never fills (queues chapter), and a parked request (below)
gets it back when it leaves the park. The credit goes
back in the class that the sender spent, which is decoded from the Type field
alone as the context head is loaded, as the link layer counts it: Cpl, CplD,
CplLk and CplDLk are Cpl, MWr and every message with a 3DW or 4DW header are
P, and the rest are NP. A malformed TLP or one of a type that the engine does
not route therefore returns the right credit as it is dropped
(``test_route.malformed_types_credit_class``). The trace tap and
the counter pulses fire when a TLP is dispatched, with the decision that was
carried out.

Parked NP requests
~~~~~~~~~~~~~~~~~~

A posted request or a completion must be able to pass a non-posted request,
so an NP request must never wait at the head of a dispatch with other TLPs
behind it. The NP requests that need something that may not come soon are
those that take a tracker entry: downstream every NP request for the SoC
(memory reads and Type 1 configuration requests turned into Type 0), upstream
every peer-to-peer NP request. When such a request finds no tracker entry, or
downstream no NP lane credit, it leaves the decision FIFO into a park FIFO
beside the dispatch, and the TLPs behind it go on. While anything is parked,
every later request of the same kind is parked too, so NP requests keep their
order among themselves. A parked request carries what its dispatch needs (the
NH, the port, and downstream the completer ID and the Type 0 flag), none of
these requests has payload words, and it does not return its link credit
when it is parked.

The parked head leaves in a cycle of its own. When it looked ready in one
cycle (an entry on offer and the queue credit, or downstream the SoC link
down and the UR output free), the park claims the next cycle from a flop, the
dispatch of the decision FIFO's head waits for that cycle, and the parked
request leaves if it is still ready. The queue input, the tracker grant, the
trace tap and the counter pulses therefore each take one TLP at a time, and a
parked request leaves at most every second cycle (downstream every third). A parked request is traced and counted
when it leaves, not when it is parked. Downstream it also waits while a
payload is being moved. While ``soc_down`` is high the parked requests leave
downstream as UR through the local UR queue, with ``du_credit`` set, exactly
as a request for the SoC at the head does, and are traced as they arrived.
Upstream they stay parked until the tracker hands out entries again.

The link credit bounds the park. A parked request's credit comes back only
once it has left the park (downstream as it goes into the NP lane, upstream
when it leaves the downstream queue), so at most the sender's NP window can
be parked: 10 host headers downstream, in a 16-entry park FIFO, and 8 SoC
headers upstream, in an 8-entry one. Downstream the lane's own credits stop
the dispatch when the lane is full, and the request that they stop is
parked, so the host's reads never wait for the queue's take to get their
credit back, and a full NP pool fills the lane and then the park without
holding up anything else. A request that finds the park full
would wait at the head as before, which only a sender that overruns its
credit can cause, and the VSW_ASSERT build reports it. The park FIFOs are
LUT RAM with a registered slot pointer, so a parked head's fields come from
the RAM and the take only loads the pointer. Downstream the request to park
is copied into a register in every cycle and written into the FIFO a cycle
later, and the FIFO pops a cycle after a request leaves, so that neither the
decision to park nor the send reaches the FIFO's own logic. One place of the
16 is kept for the staged request, and a staged request counts as parked for
the NP order.

Unit boundaries
~~~~~~~~~~~~~~~

The route unit sits in the middle of the die, and the queues, the tracker and
the local UR queue are 60 tiles or more away, so nothing leaves the unit
through logic and no handshake runs through it. Every output is a flip-flop,
every ready that it gives back is a flip-flop, and every input is registered
or passes at most two LUT levels before a flip-flop, except those listed
under the known issues.

The lookup cannot stop once a header is in it, so the outputs into the queues
work on credits. Each engine keeps a header count and a payload-word count per
queue input (``vsw_credit_count``), starting at zero, and sends only while the
count is above zero. The queue's input FIFO (``vsw_route_inbox``, or
``vsw_route_lanes`` with its NP lane, placed beside the queue) grants its
slots after its own reset, takes everything that arrives and grants a slot
back for every entry that the queue takes. A posted request or completion that
waits for a credit waits at the head of the decision FIFO (an NP request for
the SoC is parked), and the engine stops taking headers when eight are in
flight, so a queue that stops taking TLPs stops the host RX FIFO and loses
nothing.

The slots must cover the credit round trip, or the payload rate drops. A word
sent in cycle *t* is in the engine's output flop at *t* + 1 and, with *f* relays
on the way out, is written into the FIFO and offered to the queue at
*t* + 2 + *f*. The grant for its slot leaves the FIFO two cycles after the queue
takes it, crosses *b* relays, and the count's available flag follows a cycle
later, so the slot can carry a new word at *t* + 5 + *f* + *b*. One relay each
way gives 7 cycles, and the FIFO's 16 entries, the head included, also absorb
a queue that stops for a while. For example, while a queue takes nothing for
300 cycles, as when a 256-byte peer-to-peer write holds its write port, a
host that keeps to its NP window has all 10 of its reads in the NP lane, and
they all arrive once the port is free (``test_route.reads_behind_held_queue``).

The relays sit in the top level, between the route unit and each FIFO. The
grants take one relay on every path, and the peer and upstream TLPs take one on
the way out. Host TLPs into the downstream queue take none, because they are on
the read path. That path may grow by one core cycle, which the engine's output
flops use.

The UR output is a register that takes a new request only when it is empty,
so its ready only clears it. This passes at most one request every two cycles,
which is far more than that path carries. A configuration request for the
bridges leaves in one cycle without a handshake into the bridge unit's request
FIFO, and keeps its host NP credit until the host TX arbiter sends its
completion (configuration chapter), so the dispatch never waits for the
bridges. The arbiter holds configuration completions back while ``drop_soc`` is
asserted (tracker chapter), and the reads behind a configuration request still
get their URs 8 cycles after their headers were taken
(``reads_behind_bridge_requests``).
The RX payload FIFOs feed each engine through an input buffer with a registered
ready (``vsw_skid``), and the register bus is registered before it is decoded.

Downstream decisions
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - TLP
     - Decision
   * - memory request, message routed by address
     - Port label: to the SoC with that port (NP takes a tracker entry).
       Otherwise UR, with a completion for a read only.
   * - I/O request
     - UR
   * - Type 0 configuration
     - Device 0 function 0 is served locally as UP 0 (function 512), anything
       else is UR
   * - Type 1 configuration
     - Bus map. Internal bus of *u*: function 0 at a device in the mask is
       served locally as that DP. Link bus: the link must be up and the device
       0. A child UP is served locally for function 0, and SoC functions in the
       mask go to the SoC as Type 0 with the DP's port. Everything else is UR,
       with the request's own bus, device and function as completer ID.
   * - completion, message routed by ID
     - Link bus of a DP with SoC functions whose path is live: to the SoC with
       that port. Otherwise dropped.
   * - other messages, malformed
     - Dropped

A memory or I/O UR carries the top UP's ID (UP 0's primary bus, device 0,
function 0). While ``soc_down`` is high, an NP for the SoC gets UR instead
(``du_credit`` set, so the local queue returns its NP credit as the UR leaves),
and a posted TLP or a completion for the SoC is dropped. Both are counted
separately.

Upstream decisions
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - TLP from port *p*
     - Decision
   * - memory, I/O, message by address
     - UR if *p* is not a live SoC port or BME is clear on the path. Then I/O
       goes to the host. A memory key in either window of DP *p* (whatever its
       MSE) is UR. Otherwise a port label *q* goes peer to peer to *q* (NP
       with a tracker entry), the outside label goes to the host and UR stays
       UR.
   * - configuration
     - UR
   * - completion
     - Tracker match first, a miss is dropped as stale. Then the requester's
       bus: the link bus of a DP with SoC functions goes peer to peer, unless it
       is *p* or its path is down (dropped). Any other bus goes to the host.
   * - message by ID
     - As a completion, by the target's bus, without a tracker match
   * - to root complex, gathered
     - To the host
   * - Assert_INTx, Deassert_INTx
     - Virtual wires, see below
   * - broadcast, local, malformed
     - Dropped

A UR for an NP request goes back to the SoC on the peer port as a completion
built here, with DP *p*'s ID as completer, the request's requester ID, tag,
TC and attributes, the read's byte count and lower address (4 and 0 for the
rest). A posted UR is dropped. The request's own NP credit goes back at the
dispatch. The completion has ``from_soc`` clear, so the downstream queue
charges it to its UR pool rather than the peer-to-peer reserve and returns no
SoC-link credit for it (queues chapter, Buffer).

The tracker's timeout UR for a peer-to-peer request leaves on the same peer
port, in the same form with the tracker's ``CPLID`` as completer. The
tracker holds it on ``pu_*`` with the requester's port in the NH port field.
The engine claims its peer output for one cycle when the park does not, as
the park does, and sends the UR in that cycle if it holds a peer header
credit and no payload is moving (tracker chapter, Entry life cycle).

INTx virtual wires
~~~~~~~~~~~~~~~~~~

Each DP has four wire bits (distributed RAM, cleared in the 512 cycles after
reset) and the unit keeps a count of asserted port wires per host wire. An
INTx message spends two extra cycles at the head of the dispatch, one to read
its port's wires and one to work out the change, and its wire fields are
registered from the NH store in the first, so the change starts from
flip-flops. A
message from a live SoC port sets or clears its bit. A change moves the count
of host wire (wire + swizzle) mod 4, and when that count leaves or reaches zero
an Assert or Deassert message goes to the host through the upstream queue,
with the top UP's ID and tag 0. A message that changes nothing, or that comes
from a port that is not live, is absorbed.

A compile can take a port's path down or change its swizzle, so the engine
counts the host wires again after every flip. At the flip it stops taking
headers, and once every TLP looked up in the old map has been dispatched, it
looks up each of the 512 ports' port-table entries in turn through its own
lookup pipeline, under the same hold rule as headers. Each result is
registered, the port's wires are read into a register, and the next cycle
adds them at (wire + swizzle) mod 4 into four new counts if the port is
still a live SoC port, or clears them if it is not. Whether a host wire's
level moved is registered, so the messages wait a cycle after the last result
is added. The new counts then
replace the old ones, and for each host wire whose level moved an Assert or
Deassert goes to the host, lowest wire first, as the reference model sends
them. The message carries port 0 in the queue entry, is not traced and
counts no event. With no wire asserted the lookups are skipped, so a flip
costs the SoC intake only the drain of the engine, about a dozen cycles (13 in
``upstream_header_rate``), and
otherwise about 530 cycles. The top-level test ``intx_path_down`` asserts a
wire, takes the port's link down through firmware and checks the Deassert
at the host.

Resets
------

The unit has only the core reset. While it is asserted neither RX port is
ready, nothing is presented downstream and every credit count is zero. After
it, the map is invalid and every request gets UR (completions and messages are
dropped) until the first compile is live. It starts by itself once the bridge
table's reset sweep has ended (``cfg_table_ready``), so it maps the empty table. The RX FIFOs
and the queue input FIFOs belong to the core domain and reset with it. An input
FIFO grants its slots only after its own reset has ended, so the two sides of a
credit boundary may leave reset a cycle apart.

Known issues
------------

- The unit is over its estimate of 14,000 LUTs and 56 block RAMs. On
  ``0a18f86`` it synthesizes to 8,959 LUT4, 2,232 carry cells,
  490 distributed-RAM blocks and 12,642 flip-flops, and takes 75 block
  RAMs. Packed alone it fills 17,109 LUT-sized cells, against 19,617 on
  ``aabc25f`` (``runs/route-size-timing.md``).
- Routed alone on ``5de555c`` the unit meets its aims on seeds 1 and 2
  (124.13 / 124.13 MHz at speed 8, 104.74 / 109.76 MHz at speed 7), but with
  little to spare. On ``cba96ed``, one commit before, seed 2 missed by 0.6 %
  and 0.25 %, and between netlists the limit moves among the sweep's row
  copies, the sorter's mergers, the UP event's lowest-slot read and the
  engines' dispatch, most of whose delay is routing. Seeds 3 and 4 were not
  run (``runs/route-ooc-120.md``).
- The lookup key of each engine runs from its RX header FIFO's output straight
  into the root compares and the L1 RAM address, which is more than two LUT
  levels. Registering it costs a cycle on the read and UR paths, and neither
  has one left, because the read path's one added cycle goes to the queue
  boundary and the UR path may not grow.
- The boundary check (``scripts/boundary_check.py``) on ``9126bc6`` found
  more than two LUT levels behind ``host_rxh_valid`` (3),
  ``soc_rxh_valid`` (3), both RX payload valids (3) and the bridge's
  ``cfg_req_valid`` (3). The RX payload valids run through the shared input
  buffer (``vsw_skid``), whose valid reaches its registered ready through the
  count. The bridge's ``cfg_req_valid`` now enters its request FIFO and is no
  longer found (``runs/config-request-fifo.md``).
- The tracker allocation ports keep their combinational handshake:
  ``dn_alloc_valid`` follows the decision FIFO's head and the header credit,
  and ``alloc_ready``, ``alloc_index`` and ``alloc_gen`` reach the dispatch and
  the output flops in the same cycle. The tracker registers its side.
- TLPs that sit in the downstream queue's input FIFO when the SoC link is
  declared down, and a TLP dispatched in the cycle after (the engine registers
  ``soc_down``), are discarded by the FIFO while ``soc_down`` is high (ordering
  queues chapter, flush and reset). Before that drop they reached the queue
  after its flush and left when the link had trained again, which the
  top-level test ``inbox_flush`` showed.
- No compile-time bound is derived for tables that restart a deep walk at
  most boundaries.
