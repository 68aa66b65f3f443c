Bridge configuration unit
=========================

``vsw_bridge_cfg`` holds the 576 Type 1 functions (DPs 0 to 511 at function
index 0 to 511, UPs 0 to 63 at 512 to 575). It answers the host's configuration
requests to the bridges, lets firmware stage and commit topology and register
fields, and gives the route-map compiler a read port on the table. The register
rules it serves are those of ``doc/spec/hierarchy.rst``, and the reference model
decides every value in the tests.

Table and ports
---------------

Each function is one 252-bit row of a block RAM, 1024 rows deep. Bits 177:0 are
the bridge record of ``doc/spec/formats.rst``, so the compiler reads a row as it
is stored. The bits above hold what only the host sees: the Command bits other
than MSE and BME, Cache Line Size, Interrupt Line, Bridge Control, Device
Control, Link Control, Vendor ID and Device ID. Rows 576 to 591 hold the undo
log of an open batch. In the 1024 x 18 mode a row takes 14 block RAMs, and we
use them as true dual-port memories.

Port A belongs to the compiler. Its address is registered in the unit and the
record comes from the RAM output two cycles after ``br_rd_en``. Port B is the
read-modify-write port of a sequential engine that serves host requests and
firmware commands one at a time, in the order in which they arrive. A whole
row is written in one cycle, so every read on port A returns a row either
before or after a write, never a mix. If port B would write the row that port A
reads in the same cycle, the write waits a cycle, because the RAM does not
define that collision.

The compiler must sample ``cfg_write_gen`` when it starts reading, report that
value with ``map_live`` when its map is live, and read only while
``cfg_route_dirty`` is asserted, or for its first compile after a reset, once
``table_ready`` is high. It must not read one row on every cycle for long, or a
write to that row waits.

Host requests
-------------

A request arrives from the downstream dispatch as an NH and a function index.
The engine reads the row, builds the register DW, merges a write under the byte
enables and the register's writable mask, and writes the row back. Write data
is in wire byte order in Q[31:0] and the completion's data DW goes out the same
way. A read returns a CplD with one DW, a write a Cpl, both with status SC,
byte count 4, lower address 0, the completer ID taken from the request's bus,
device and function, and the request's requester ID, tag, TC and attributes.
A request first waits a cycle in the request FIFO and then takes 8 cycles in
the engine when nothing else is waiting.

The dispatch sends each request in one cycle without a handshake, because it
must never wait for the engine (route chapter). The request FIFO holds 16
requests in LUT RAM, and only the fields that the engine reads (107 bits with
the function index). Every request keeps its host NP credit until the host TX
arbiter sends its completion, so the host's NP window of 10 headers bounds the
requests in the unit, from the FIFO to the arbiter's input buffer, and the FIFO
never fills. A request that finds it full would overwrite the oldest one, which
only a host that overruns its credit can cause, and the ``VSW_ASSERT`` build
reports it (``request_fifo_overrun_reported``).

A write that changes any bit of the bridge record (MSE, BME, bus numbers,
windows, or topology for a commit) advances ``cfg_write_gen`` and is a routing
write. Its completion waits in an 8-entry hold FIFO until ``map_live_gen``
reaches the write's generation, compared as a signed 16-bit difference. Any
other write, and a routing register write that leaves the value as it was,
completes at once. Requests behind a held completion are served meanwhile.
When the hold FIFO is full, the next routing write waits in the engine and the
requests behind it wait in the request FIFO. Held completions leave ahead of
immediate ones.

For example, the host writes DP 0's bus numbers while the map is live at
generation 6. The write becomes generation 7, ``cfg_route_dirty`` rises, and
a read of DP 0 that follows returns the new value at once. The write's Cpl
leaves only after the compiler has reported 7 live
(``completion_held_until_map_live``).

Firmware staging and commits
----------------------------

Firmware writes field values into staging registers, names the fields in a
mask, gives the function index, and writes COMMIT. The engine merges the named
fields into the row and leaves the others alone, so a commit never undoes a
host write to a field that it does not name. A commit to a function that is not
present creates it from reset values first, and a commit that clears
``present`` returns the row to reset values. Fields that do not belong to the
function's kind (``parent_dp`` on a DP, DP topology on a UP) refuse the commit.
The register map and the staging protocol are in ``doc/interface/config.rst``.

Commits that touch topology (``present``, ``up``, ``device``, ``link``,
``child_up``, ``func_mask``, ``parent_dp``, or any commit that creates a
function) are checked against the whole table. A lone commit is a batch of one.
Firmware that needs several functions to change together, such as a child
switch's UP and the DP that holds it, brackets the commits with BEGIN and END.
The engine saves the old row of each commit in the undo log (16 slots) and
applies the commit at once. At END, or after a lone topology commit, a check
reads all 576 rows on port A, UPs first, and applies every rule of the model's
``Topology.validate``:

* UP 0 is present and has no parent, and every other present UP has a parent,
* every present DP sits on a present UP, with a device number unused by the
  other DPs of that UP, and with an index above that UP's parent DP,
* the link kind is none, up or ep, the function mask has bit 0 set on an ep link
  and is zero otherwise, and ``child_up`` is zero unless the link holds a UP,
* a DP whose link holds a UP names a present UP other than 0, that UP names the
  DP as its parent, and no other DP names it,
* every present UP other than 0 is held by a DP.

Reachability from UP 0 follows from these, because every parent DP has a lower
index than the DPs below it. If the check fails, the engine restores the saved
rows newest first and reports the rule and the function in STATUS. A restore
puts back only the fields that the commit named, unless the commit created or
removed the function, in which case the whole old row returns. The check takes
about 600 cycles. Power-on leaves the table empty, so the first commit must
create UP 0 (``illegal_topology_refused``).

While a batch is open or being checked, ``cfg_route_dirty`` is held low, so no
compile ever reads a half-built topology. BEGIN, and a lone topology commit,
first wait until the last routing change is live, which guarantees that no
compile is running when the batch opens, and port A is then free for the check.
Host requests are still served during a batch. A host routing write made then
is held until the batch has closed and its map is live.

Races on one bridge
~~~~~~~~~~~~~~~~~~~

The engine takes one job at a time, so every pair of requests on one bridge has
an order, and the later one in that order wins on any field that both write.
The order is the cycle in which the request leaves the request FIFO or the
COMMIT write is decoded from the registered bus. When both happen in one cycle
the host request comes first and the commit wins (``commit_races_host_write``). The interface document lists
every case.

Virtual link state
------------------

Firmware sets each DP's virtual link state with the ``link_up`` field. It is
part of the bridge record, so a change is a routing change: it advances the
generation and reaches the route engines through the next compile, and the DP's
Link Status reads 0x2011 or 0x0001 at once (``link_state_through_compile``).

Reset
-----

A core reset clears the generations, the hold FIFO and the staging state, and
the engine then writes reset values into all 576 rows, one per cycle. During
those 576 cycles requests collect in the request FIFO, and STATUS shows busy,
while the register block answers at once. After the sweep every function reads as absent,
``cfg_route_dirty`` is low and ``cfg_write_gen`` is 0
(``reset_mid_traffic_and_first_cycle``).

The block RAM keeps its rows through a reset, so until the sweep has passed a
row it still holds the table that firmware built before, or random bits after
power-up. ``table_ready`` is low from the reset and rises with the write of row
575, and nothing reads a row before it. Host requests wait for the engine's
idle state, a firmware command during the sweep is ignored and sets the
overrun flag, the topology check runs only inside a batch, and the compiler
holds its first compile for ``table_ready``. The first map is
then that of the empty table, with one boundary, no bus claimed and a primary
bus of 0 for UP 0, which URs carry as completer ID 0x0000
(``test_first_compile``, with a built table and then random rows left in the
RAM across a reset).

Choices not fixed by the hierarchy rules
----------------------------------------

These were decided here, and the reference model agrees with all of them except
where stated.

* A new DP starts with its virtual link up, as the model's ``DpSpec`` does.
* ``child_up`` zero stands for "no child" and ``has_parent`` clear for "no
  parent", because UP 0 can never be a child.
* The model checks a list of commits as one step. The hardware does the same
  with BEGIN and END and also offers ABORT, which restores the open batch.
* Host reads of Link Capabilities and Link Status during an open batch show the
  topology as committed so far. The model has no open batches.
* A request that reaches a function that is not present is served from reset
  values. The model raises an error instead, and the route engines do not send
  such requests once the map is live.

Size and timing
---------------

.. list-table:: Out-of-context results, seed 1 (runs/config-ooc.md)
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Unit
     - LUT4
     - FF
     - EBR
     - speed 8
     - speed 7
   * - vsw_bridge_cfg
     - 4485
     - 2323
     - 14
     - 128.7 MHz
     - 113.7 MHz

The targets are 120 MHz at speed 8 and 100 MHz at speed 7. The estimate for the
unit is 4,500 LUTs and 24 block RAMs, including the compiler and its sort
buffers, which the route unit builds. The table takes 14 block RAMs (252 bits in
the 1024 x 18 mode). The LUT count alone already reaches the unit's estimate,
most of it in the 252-bit row registers and their merges.

Verification
------------

``tests/unit/config/test_config.py`` runs the cocotb testbench in Icarus at
75 MHz and 90 MHz core clocks. A model of the compiler reads all 576 records
whenever ``cfg_route_dirty`` is asserted and reports the generation live after
a random delay. ``tests/unit/config/run_full_size.py`` builds a random tree of
512 DPs the same way. It takes about four minutes and is run outside CI
(runs/config-tests.md).

At the top level, ``pcie_capability_dwords`` reads and writes the PCI Express
capability of every bridge through the router, and ``topology_commit_refusals``
drives each refusal of the register block, a failed END check with rows to put
back, ABORT and a full undo log through the SoC link's register requests
(``tests/top/bridge_cfg_tests.py``, testbench chapter).

.. list-table:: Bridge unit tests
   :header-rows: 1
   :widths: 34 66

   * - Test
     - What it checks
   * - reset_values_and_reads
     - empty table after reset, then every register of a small tree
   * - random_writes_with_byte_enables
     - 150 random writes, then every register and record against the model
   * - completion_held_until_map_live
     - held and immediate completions, requests served meanwhile
   * - commit_races_host_write
     - masked commit and host Command write in both orders and in one cycle
   * - illegal_topology_refused
     - every topology rule refuses and changes nothing, legal batch, ABORT
   * - link_state_through_compile
     - virtual link state in the record and in Link Status
   * - random_tree_with_traffic
     - a random tree built by firmware during host window writes
   * - reset_mid_traffic_and_first_cycle
     - reset in mid-traffic, register and host access in the first cycle after
   * - hold_fifo_full_stops_requests
     - a ninth held write waits in the engine and a read behind it in the
       request FIFO, with the host's NP window full, until the map is live
   * - request_fifo_overrun_reported
     - sixteen requests during the reset sweep fill the request FIFO, and a
       seventeenth raises the assertion once
   * - undo_log_full_refuses_commit
     - the 17th commit of a batch is refused and the batch stays open
