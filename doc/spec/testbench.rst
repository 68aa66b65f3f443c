Top-level testbench
===================

The top-level testbench drives ``vsw_top`` only through its pins. Both far
ends of the links are models of our own: the host side plays the PCIe
controller chip and the SoC side plays the SoC with its emulated functions and
firmware. Each far end is split the way a real one is. A bit-level serializer
and deserializer in Verilog drive and sample the LVDS lanes, and a Python link
layer above them trains, frames, acknowledges and replays as the PHY and link
layer chapters require of a far end. Every TLP that leaves the router is
checked against the reference model (``vswref``), which decides routing,
Type 1 to Type 0 conversion, local completions and UR, and checks per-port
ordering.

The testbench runs in Verilator 5 with ``--timing`` under cocotb 2, with the
project's own models of the ECP5 I/O primitives (``sim/prims``). The trace
SDRAM is a checking model of its own (``tests/models/sdr_sdram.v``), written
apart from the controller's unit-test model, and any timing violation it
counts fails the trace tests.

The same bench runs the smoke test on the synthesized netlist
(``make netlist-smoke``). Yosys flattens the mapped cells into generic logic
with its own ECP5 models, and the block RAMs, PHY primitives and PLLs keep
their cells for our models in ``sim/cells`` and ``sim/prims``. Only the bench
modules are public to cocotb there, so the test may use nothing inside
``vsw_top`` but its pins.

Files
-----

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``tests/top/hdl/tb_top.v``
     - ``vsw_top``, the reference oscillator, the SDRAM model and one lane model
       per link direction
   * - ``tests/top/hdl/vsw_tb_far_tx.v``
     - Far-end serializer: 8 lanes and a forwarded clock
   * - ``tests/top/hdl/vsw_tb_far_rx.v``
     - Far-end deserializer: 8 lanes, and the two side-channel lanes on the SoC
       link
   * - ``tests/top/hdl/vsw_tb_delay.v``
     - Board trace with a delay that can change at run time
   * - ``tests/models/sdr_sdram.v``
     - Checking model of the trace SDRAM (timing, mode register, refresh),
       with its own bench in the same folder
   * - ``tests/top/hdl/tb_link_pair.v``
     - One PHY and link-layer pair with an echoing core side, for the link
       models on their own
   * - ``tests/top/linkmodel/``
     - ``frames`` (formats and CRC), ``phy`` (word exchange and training),
       ``dll`` (link layer), ``host`` and ``socside`` (the two far ends),
       ``firmware``, ``scoreboard``, ``traffic`` and ``env``
   * - ``tests/top/top_tests.py``
     - The cocotb tests of ``vsw_top``
   * - ``tests/top/trace_tests.py``, ``tracecheck.py``, ``register_tests.py``
     - Trace capture and readout, the register map and the counters at the
       top level (``test_trace_top.py``, ``make trace-long``)
   * - ``tests/top/counter_tests.py``
     - The counters of rare events provoked one by one (``test_counters.py``)
       top level (``test_trace_top.py``, ``make trace-long``, ``make trace-cap``)
   * - ``tests/top/rate_tests.py``
     - 256-byte writes both ways at once, one trace packet on the side
       lanes, and 200 one-DW completions from the SoC sent back to back once
       their reads are all held at the SoC, timed at the pins
       (``test_rates.py``, ``make rates``). An input
       stream counts as full rate when its far end kept its lanes 99 % busy,
       because under load both ways each far end also sends the other
       stream's ACK and credit DLLPs. Each output span may exceed its input
       span by 2 % plus 200 ns. The one-DW runs send 200 3DW writes of one DW,
       or 200 one-DW completions to SoC reads held at the host, back to back
       from the host (6-word frames, one every 50.0 ns) to two SoC ports in
       turn or to one. The ports grant 31 headers each and return header
       credit in batches of 8, and every write moves the data credit limit,
       so the SoC model sends a PORTFC update for each write. Over the middle
       three fifths of the run the frames must leave the SoC pins at most
       1 % further apart than they arrived at 50.0 ns, and the time through
       the router may grow by at most two frames. One port at 75 MHz is a
       strict expected failure, because a port with a backlog takes one TLP
       per four core cycles and one more for each PORTFC update of the port,
       53.3 ns for completions and 66.67 ns for writes (design review row
       Q10). ``test_one_dw_rate.py`` runs the two-port cases at 75 MHz with
       80 frames in CI.
   * - ``tests/top/link_tests.py``, ``fw_tests.py``, ``loopback_tests.py``
     - The link models against one link endpoint, firmware against the
       register and bridge configuration units, and the environment against a
       router made of the reference model alone
   * - ``tests/top/plant_fault.py``
     - The planted routing fault
   * - ``tests/top/test_top.py``, ``test_link_models.py``
     - pytest entries

Lane models
-----------

The far-end serializer runs from its own oscillator. Python sets its bit time
in femtoseconds, so a ppm offset from ``ref_clk`` is exact and can be changed
while the link runs. It sends the forwarded clock high for the first bit of each
pair, edge-aligned with the data, as our own transmitter does. Each data lane
goes through its own delay (``skew_ps``), which is what the router's receiver
trains against. Python writes one 32-bit word per word clock, or sets
``pattern`` and lets the serializer repeat ``TW0`` to ``TW3`` by itself, so
the long training phase costs no Python calls. A bit error is an XOR mask on
one word, which flips the chosen bits on their lanes. ``enable`` low stops the
forwarded clock and holds every lane low.

The deserializer samples every lane half a bit after each forwarded-clock edge,
with no skew of its own. It finds the word boundary from the router's training
pattern: four ``TW0`` words 16 bits apart lock the phase, wherever they appear,
so a router that retrains is followed at once. It reports only words that carry
something. Idle words (zero on the main and side lanes) are counted and passed
with the next reported word, and training words are suppressed apart from the
first of a run. Each reported word carries the time at which its last bit was
sampled, which the latency figures use.

Far-end link layer
------------------

Training follows the rules for the far end in the PHY chapter. The far end
sends the pattern for 16,000 words after the router's pattern first arrives,
and on while the router's pattern runs, then handshake blocks, with ``ack`` once it has seen four router blocks. It
sends SDS once the router has acknowledged four blocks, it has sent eight of
its own with ``ack`` set and the router's SDS has arrived, and then two idle
words. Waiting for the router's SDS is stricter than rule 3 requires. The
early case, in which the far end sends SDS as soon as rule 3 allows, is run
against the link endpoint alone (``link_tests.training_early_start``). A word
with an undefined frame type while up makes the far end retrain (rule 5).

Above training the model keeps its own sequence numbers and a replay list. A
NAK or 20 us without acknowledgement progress resends every unacknowledged
frame after an idle word. The receiver checks CRC and sequence numbers, answers
a bad frame with one NAK and hunts for an idle word, acknowledges duplicates,
drops nullified frames silently and ACKs after four frames or 200 ns. On the
host link the partner obeys the router's class credits and grants its own class
credits with FC frames. On the SoC link the partner obeys the router's class
credits, grants PORTFC credits (8 headers and 128 data credits per port and
class) and returns them as TLPs arrive. Either can withhold a class, or one
port's class, for the ordering tests. The SoC partner receives the side
channel, checks its CRC and sequence numbers and answers with SIDE_ACK and
SIDE_NAK.

Each far end sends its frames in queue order unless a test sets ``passing``.
Then a posted request, a completion or a register request may go ahead of
non-posted requests that wait for the router's NP credit, as PCIe ordering
allows a real controller to do. With ``registers_pass`` a register request
may also go ahead of TLPs that wait for credit of any class, as a SoC that
queues its register requests apart would send it. Every FC update that a far
end receives is kept in ``fc_log`` with its time, class and limits, so a test
can see in which class the router returned a credit.

Faults are injected per frame: a bit error in a chosen DW, a nullified copy
sent ahead of the frame, or a short frame (the header and DW0 followed by idle
words, so the router reads the following words as body and fails the CRC).
The receive side can corrupt a DW of the next frame from the router, which
plays a bit error on the router's transmit lanes. A stall stops new frames for
a while. A burst corrupts every frame sent for a set time, replays too, and
puts two idle words after each, so the router's hunt ends and every bad frame
counts toward framing loss.

Far ends and the scoreboard
---------------------------

The host partner sends requests with requester ID 0 and matches completions by
tag. Requests that reach it from the SoC are served from a host memory model.
The SoC partner answers every request with ``vswref.SocModel``, echoing the
tracker index and generation of the frame header, and can send requests from
any emulated function. Its firmware builds the bridge table through the BRIDGE
register block by the staging and commit protocol of the configuration
interface, in batches of at most 16 commits. A DP that holds a child switch
goes into one batch with that UP, and firmware waits until ``LIVE_GEN``
reaches ``COMMIT_GEN``.

Enumeration through the router is slow in simulation, because every write of
a bus number, window or Command completes only when its route map is live, and
a compile takes about 14,650 core cycles even for a small table (the record
pass and three sort passes run over the whole table). The host's enumeration
of a tree of N bridges makes about 7N such writes, so a 7-bridge tree costs
about 8 ms of simulated time, over half an hour of Verilator time. The short
configuration therefore runs ``vswref.HostEnumerator`` on the reference model,
and firmware writes the bus numbers, windows and Command that it leaves into
the bridge table with the topology, one compile per batch. The host then reads
back every bridge and endpoint register that enumeration touched, through the
router, and probes devices 1 to 31 and absent functions on every link bus. The
long configuration also enumerates a one-switch tree of three DPs through the
router with the reference enumerator, and the result must equal the
enumeration on the model alone.

The scoreboard asks ``vswref.Switch`` for the decision of every TLP as it is
sent, so configuration writes take effect in the model before the next TLP, as
the RTL guarantees once their completion has left. TLPs for the SoC are
checked by an ``OrderingChecker`` per direction (host to SoC, SoC to SoC and
SoC to host), which also catches loss, duplication and any TLP that arrives on
the wrong port. Completions are compared field by field with the model's
completion, including the ones that the SoC model returns through the router.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Test
     - What it drives and checks
   * - ``smoke``
     - Bring-up of both links with per-lane skew and opposite ppm offsets. The
       lane windows read through the HOSTLINK and SOCLINK registers must match
       the skews (centre within one tap, width within two). Firmware builds a
       random hierarchy and the host scan reads it back. Then memory reads and
       writes (32-bit and 64-bit) to random BARs, probes of absent devices,
       configuration reads and writes of bridges and emulated functions, the
       same again with bit errors both ways, short and nullified frames,
       stalls and both far-end oscillators wandering by up to 200 ppm, DMA
       writes and reads from the SoC, a peer-to-peer write and read, both R1
       cases, the idle and loaded read latency and a window rewrite during
       traffic. The long run adds the receive-domain resets and the UR
       latency with the SoC link declared down.
   * - ``latency``
     - Idle and loaded read latency and UR latency with the SoC link declared
       down, at the build's core clock (long run, at 75 MHz)
   * - ``enumerate_through_router``
     - The host enumerates a one-switch tree of three DPs through the router
       (long run)
   * - ``routing``
     - The routing part of ``smoke`` alone (scan, mixed traffic, DMA and
       peer-to-peer), for the planted-fault run

The receive-domain resets stop each far end's forwarded clock for 2 us in
mid-traffic and, on the host link, corrupt every frame for 3 us until the
router declares framing lost. Each link must resume rather than restart,
nothing may be lost or duplicated, and a read queued during the outage must be
the first frame afterwards. The retrain counters are read back through the
registers.

R1 is checked in both directions. Downstream, the SoC withholds the posted
credit of one port, the host writes more than the port's window and then reads
the address it wrote. The read must not reach the SoC while the writes wait.
Upstream, the host withholds its posted credit while a function sends DMA
writes, and the completion of a host read from that function's port must not
arrive while the writes wait.

The window rewrite turns one DP's memory window off through its own
configuration space while traffic runs to the other ports, and reads the old
address, which must now give UR. The long run turns the window on again and
reads it once more.

Latency
-------

Read latency runs from the first bit of a header-only 64-bit memory read at the
host-link pins to the last bit of its forwarded frame at the SoC-link pins, in
simulated time. The first bit is taken from the serializer's word start on the
lane with no skew, and the last bit ends half a bit after the deserializer's
sample. The loaded figures put a 64-byte or a 256-byte posted write to another
port ahead of the read, so it is on the SoC transmitter when the read arrives.
UR latency runs from the first bit of a read at the host pins to the last bit
of its UR completion at the host pins, once the SoC partner has stopped its
forwarded clock for longer than the link-down timeout (2^15 core cycles). It is
measured alone and right behind a 256-byte write. The figures are written to
``build/toptb/results/latency_<MHz>.json``.

Domain resets and link loss
---------------------------

``reset_tests.py`` resets each clock domain alone in mid-traffic, with host
requests and DMA from the SoC running, and checks the outcome that the link,
parse and trace chapters give for that reset. The receive domains are reset
by stopping a far end's forwarded clock for 2 us. The transmit and SDRAM
domains are reset through the PLL model, whose ``LOCK`` the test drops for
3 us while the outputs keep running (the model counts steady reference cycles
again before it raises ``LOCK``). When the domain's reset net falls, the host
sends a read to a SoC BAR at once. That is the first access after the reset
as far as the pins can place it, and it must complete like any other.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Checked outcome
   * - host or SoC receive
     - The link retrains and resumes, every TLP arrives exactly once, the
       access at the release completes, ``LIVE_GEN`` and LED 3 are unchanged
       and a bridge register reads back through the router
   * - host or SoC transmit
     - The same. The far end sees the router train again and the router
       replays its ring after the resume
   * - SDRAM
     - As above for the TLPs. With trace capture running, trace ``STATUS``
       bit 3 is set during the reset, and afterwards bit 9 is set and
       ``DROPPED_LOST`` is above 0 and at most the records accepted. The long
       run then stops capture and waits for the packet that the stop closes,
       whose header DW10 must equal ``DROPPED``
   * - core PLL, board reset
     - Both reset every domain (PHY chapter), so the core cannot be reset
       alone from the pins. Both links restart, ``LIVE_GEN`` reads 0, LED 3 is
       off, the trace session is 1 and a host read gets UR. Firmware then
       builds the table again and checked traffic runs

The link-loss test stops each far end's clock, corrupts every frame from each
far end for 9 us until the router declares framing lost, and moves both far-end
oscillators 300 to 350 ppm apart in both directions before losing both links
again. After every step the retrain counters must have moved, nothing may be
lost, both links must have resumed, and the centre and width of all 16 lane
windows must match the skews at the far end's present bit time.

The UR test holds reads at a SoC that does not answer, stops the SoC's clock,
and watches LED 2 (SoC link declared down). At the moment it rises, more reads
go out behind the flush of the held entries, and then a flood of one-DW reads
is sent in batches of 128 as fast as the router's NP credit allows. Every read
must end in exactly one UR completion, and the reads sent after the
declaration must each complete within 500 ns of their first bit at the host
pins. A bridge register must still read back while the SoC is away. When the
SoC's clock returns, the link restarts, the UR counters (14 and 15) must have
grown by the number of reads, ``LIVE_GEN`` must be unchanged and checked
traffic runs again.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Test
     - What it runs
   * - ``resets_short`` (CI)
     - Host transmit PLL loss, SoC framing loss with the windows read back,
       and the UR case with 32 reads held, 8 behind the flush and a flood of
       32, the SoC link left down
   * - ``resets_all``
     - Every reset of the table above, one after another on one bring-up
   * - ``link_loss``
     - Clock and framing loss on each link, then drift of 350 ppm both ways
       with both links lost by clock and by framing, and 300 ppm reversed
   * - ``ur_link_down``
     - 256 reads held, 16 behind the flush, 512 in the flood, and the SoC
       link brought back

``make toptb-resets`` runs the last three at 90 MHz and ``ur_link_down`` again
at 75 MHz (``VSW_LONG=1 pytest tests/top/test_resets.py``), and ``pytest
tests/top`` runs ``resets_short``.

Three more cases around the SoC link and the host's Cpl credit run in CI, each
with its own build (``tests/top/linkdown_tests.py``, at 90 MHz), and
``VSW_LONG=1`` runs ``quiet_stream_bound`` at 75 MHz as well.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Test
     - What it runs
   * - ``inbox_flush``
     - One port withholds NP credit while 120 host reads go to it, which fills
       its 96-cell NP pool and the 16 headers of the receiving FIFO. The SoC
       link is then declared down. Every read that the SoC had not taken must
       get exactly one UR, counters 14 and 15 must count them, and none may
       reach the SoC after its link has trained again.
   * - ``quiet_stream_bound``
     - 32 reads held at a silent SoC are flushed while the host sends a
       posted write or a read to a SoC BAR every 100 ns, with a bridge
       configuration read in every tenth slot, from 20 us before the
       declaration to 60 us after the flush. Each new read's UR must arrive
       within 500 ns, each configuration completion within 1,000 ns plus
       ``HOLD_LIMIT`` core cycles of its request, and the last flush UR within
       20 us of the declaration.
   * - ``cpl_credit_last``
     - The host stops refreshing a 16-header Cpl window with 32 SoC reads and
       16 bridge configuration reads outstanding, then raises the limit one
       header at a time over 24 steps. No completion may arrive beyond the
       host's limit, both kinds must get through, and the router's own Cpl
       view must fall to -1 at least once, which shows a reservation and a
       queue grant counting on the same last header.

Further cases share one build at 90 MHz (``misc_90``), and
``linkloss_accounting`` runs at 75 MHz as well. ``tests/top/test_top.py`` makes
a shared build under a file lock, so the files can run side by side.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Test
     - What it runs
   * - ``late_release`` (``release_tests``)
     - Read A times out (``TIMEOUT`` 1) and its late completion frees its
       entry. Reads answered at once follow until read B takes that entry
       again (512 reads after reset), and B is left to time out. A
       ``QRELEASE`` with A's index and generation must leave B quarantined
       and count nothing, one with B's generation frees it (counter 11 by 1),
       and B's late completion is stale (counter 5 by 1).
   * - ``next_index_halves`` (``release_tests``)
     - Capture runs with the trace unit's record count set through the
       simulator to six below a carry out of its low half. ``NEXT_INDEX`` low
       is read, traced writes carry the count over, and the high half must
       still read 0. A second pair must read the count after the carry.
   * - ``linkloss_accounting`` (``linkloss_count_tests``)
     - One port withholds P credit while host writes fill its posted pool in
       the downstream queue, its receiving FIFO (16 headers) and the host RX
       FIFO. The SoC link is declared down, 10 writes and 12 reads follow.
       Every write that did not reach the SoC must be counted once, in
       counter 9 or 18, counter 18 by at least 26, nothing may reach the SoC
       after the declaration, and each read gets one UR. The testbench module
       ``vsw_tb_ur_delay`` checks every dispatch UR against 8 cycles from its
       header leaving the host RX FIFO, and the test fails if it checked none
       or any differed.
   * - ``upstream_inbox_at_loss`` (``linkloss_count_tests``)
     - 180 SoC reads with host NP credit withheld: 32 reach the host, the
       upstream queue's NP pool and its receiving FIFO fill. The SoC link is
       declared down and the host raises its NP limit in steps of 50. Every
       held read must be counted in counter 8 and none may reach the host.
   * - ``upstream_credit_after_drain`` (``linkloss_count_tests``)
     - 72 SoC writes against a 32-header host P window with the credit
       withheld (32 reach the host), the SoC link declared down and the
       credit returned, the link back, then 32 new SoC writes, which must all
       reach the host. The 32 writes drained at the loss were charged and
       never sent, and the arbiter's credit return puts them back in the
       queue's view of the window (without it none of the new writes
       arrived).
   * - ``cpl_window_smallest`` (``cpl_window_tests``)
     - The host advertises 5 Cpl headers and 20 data credits. Tracker
       ``STATUS`` bit 3 must stay clear, and 24 256-byte SoC reads and 24
       bridge configuration reads, six of each outstanding at a time, must
       all complete without a completion beyond the host's limit.
   * - ``cpl_window_below`` (``cpl_window_tests``)
     - The host advertises 4 Cpl headers. Bit 3 must be set, a configuration
       read is answered, and a SoC read must still be waiting after 40 us.
   * - ``pcie_capability_dwords`` (``bridge_cfg_tests``)
     - Every bridge's PCI Express capability (0x40 to 0x50) read against the
       hierarchy chapter's values, Device Control and Link Control written
       with all byte enables and with one, the read-only dwords written, each
       read back, all completions also checked by the scoreboard.
   * - ``topology_commit_refusals`` (``bridge_cfg_tests``)
     - Firmware commands that must be refused: a command while busy
       (overrun), INDEX 600 (reason 2), ``parent_dp`` on a DP (1), a batch
       whose END check finds a device number given twice (8) while a host
       Interrupt Line write lands in the open batch, ABORT (13), a 17th
       commit (3) and a lone commit of a DP on an absent UP (6). LOAD of every
       row must match the rows before, the host's write must stay, and mixed
       traffic afterwards is checked against the model.

``link_resume_tests`` runs in its own build at each core clock
(``test_link_resume.py``, ``test_framing_loss.py``). One far end sends
single frames with a bad CRC, each after the replay of the one before, until
the router loses framing and retrains, and the link resumes.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Test
     - What it runs
   * - ``replay_first_host``, ``replay_first_soc``
     - The far end holds its ACKs while 3 frames from the router reach it,
       and a new TLP for it enters the router while the link trains. After
       the resume the far end must see idle words, then the replay from the
       oldest unacknowledged frame and the new TLP right behind it, short
       frames aside.
   * - ``framing_loss_counts``
     - The host link with bad TLP frames, then the SoC link with bad register
       requests, then the host link a second time. On the failing link ``RETRAIN_FRAMING`` and ``FRAMING_LOST``
       (and counter 27 or 31) must move by exactly 1, ``CRC_ERRORS`` by the
       number of bad frames sent, ``NAKS_RECEIVED`` by the NAKs the far end
       sent, ``REPLAYS`` by one more than that (the resume's replay), the
       other retrain counts not at all, and no counter of the other link may
       move.

``VSW_UR_DELAY_EXPECT=7`` plants a wrong figure in the UR delay check, and
``linkloss_accounting`` must then fail.

The ordering and credit-class cases below run in CI on the shared
``top_90`` and ``top_75`` builds, each file on its own worker.
``np_full_down`` runs at both grades, and ``VSW_LONG=1`` runs the others at
75 MHz as well. A case that fills an NP path sends one-DW reads until at
least the path's depth has left the far end (128 reads downstream and 184
upstream, from the PORTFC or host NP window, the NP pool, the receiving FIFO
and the RX FIFO) and the far end has then held one back for want of NP credit
for 3 us. A TLP that may pass
the reads must then reach the far pins within 1,500 ns of its first bit,
which is the 500 ns read bound plus twelve frames ahead of it at the far
link and the eight reads that the RX FIFO holds.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Test
     - What it runs
   * - ``np_full_down`` (``passing_tests``)
     - Port A withholds NP credit and host reads to it fill the downstream
       NP path. Four writes to port A, four to port B and the completion of
       port B's read of host memory must pass.
   * - ``np_full_up`` (``passing_tests``)
     - The host withholds NP credit and port A's reads of host memory fill
       the upstream NP path. The completions of four host reads and eight
       writes to host memory must pass.
   * - ``np_credit_after_read`` (``passing_tests``)
     - As ``np_full_down``, but port A returns NP credit only when its own
       read of host memory has completed. That completion must pass, and
       every read must then complete.
   * - ``ur_cpl_credit_soc`` (``credit_class_tests``)
     - Port A sends 150 requests that get UR (memory reads inside its own
       DP's window and Type 0 configuration reads) and no completion. The
       SoC link's Cpl limit must stay at 12 headers in every FC update, and
       150 NP headers must come back.
   * - ``malformed_credit_host``, ``malformed_credit_soc``
       (``credit_class_tests``)
     - A CplLk, a CplDLk and a message with a 3DW header, one at a time.
       Each must return its credit as Cpl, Cpl (with one data credit) and P,
       with nothing in another class, and counter 22 or 23 must move by 3.
   * - ``first_map_board_reset`` (``first_map_tests``)
     - Firmware builds the table with UP 0 on primary bus 1, and
       ``board_rst_n`` is held low for 2 us in mixed traffic. The first map
       that goes live afterwards must hold one boundary (``MAP_ENTRIES`` 1),
       and host memory reads must get UR with completer ID 0x0000.

The cases of ``np_wait_tests`` hold every tracker entry, so an NP request
waits inside a route engine for an entry rather than for credit, and they
measure the host's read rate against the router's NP credit. They run on a
fixed hierarchy. UP 0 is on primary bus 1 with secondary bus 2, subordinate
bus 10 and the memory window 0x8000_0000 to 0x8FFF_FFFF. DP 0 and DP 1 are
devices 0 and 1 on bus 2, with secondary buses 3 and 4 and the windows
0x8000_0000 to 0x80FF_FFFF and 0x8100_0000 to 0x81FF_FFFF, and the SoC
function on each link bus (requester 0x0300 or 0x0400) has a 16 MB BAR that
fills its DP's window. Memory Space and Bus Master Enable are set everywhere,
``TIMEOUT`` keeps its reset value and the SoC grants 31 PORTFC headers on
both ports. The host's reads use requester IDs 0x0001 upwards with 256 tags
each, so that 512 of them can be outstanding, and the scoreboard follows them
by wire image. The SoC partner sets ``registers_pass``, so ``OUTSTANDING``
can be read while its completions wait for credit. A TLP that may pass the waiting request must reach the far
pins within the 1,500 ns above. ``host_read_rate`` runs at both clocks in CI,
and the others at 90 MHz, with 75 MHz added by ``VSW_LONG=1``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Test
     - What it runs
   * - ``np_wait_down``
     - The SoC takes 512 one-DW host reads to DP 0 and holds them, and
       ``OUTSTANDING`` must read 512. A 513th read follows, then port 1 reads
       host memory and the host sends four one-DW writes to DP 1. The writes
       and the host's completion must reach port 1 within the bound (watched
       for 30 us). The held reads are then answered, the 513th must reach
       port 0 and all 513 must complete, with ``OUTSTANDING`` back at 0.
   * - ``np_wait_up``
     - The same 512 reads are held. Port 0 sends a read to DP 1's window,
       which needs an entry, and then the 512 completions. The first
       completion must reach the host within the bound and all of them within
       100 us, ``OUTSTANDING`` must then read at most 1, and the peer read
       must reach port 1 and its completion port 0.
   * - ``peer_read_entry``
     - Four host reads and then four peer-to-peer reads from port 0 to
       port 1, each answered at once. ``OUTSTANDING`` must read 0 within
       10 us after each group has completed.
   * - ``host_read_rate``
     - 300 one-DW reads with 3DW headers to DP 0, queued at once at the host
       and held by the SoC until the end. The spacing of reads 50 to 250 at
       the host pins must give at least 18.8 million reads a second. The NP
       header count comes from the first NP FC update that the host receives
       and is reported with the loop time it implies.

The cases of ``peer_tracker_tests`` run on the same hierarchy, with port 1
answering every read at once unless stated. They follow the tracker entries
of one-DW peer-to-peer reads that the SoC function on port 0 (requester
0x0300) sends to DP 1's window. A completion for such a read must reach port 0
and never the host. Each case runs at 90 MHz, with 75 MHz added by
``VSW_LONG=1``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Test
     - What it runs
   * - ``peer_read_flood``
     - Four reads must complete at port 0 and leave ``OUTSTANDING`` at 0.
       600 more follow back to back, a tag being reused once its completion
       is back. All 600 must be forwarded to port 1 and completed at port 0
       within 300 us, ``OUTSTANDING`` must read 0 again, and a host read to
       DP 0 must then complete within 50 us.
   * - ``peer_read_timeout``
     - ``TIMEOUT`` 2 and ``CPLID`` 0xBEEF. A read of 0x8100_0040 with tag
       0x66 is taken by port 1 and never answered. Exactly one UR must reach
       the SoC, at port 0, with completer 0xBEEF, requester 0x0300, tag 0x66,
       byte count 4 and lower address 0x40, and no completion may reach the
       host. The watch ends 20 us after the first completion, and at most
       five ticks and 20 us after the read reached port 1.
   * - ``peer_read_flush``
     - The same read with ``TIMEOUT`` at its reset value, left unanswered,
       and the SoC link declared down and restored. No completion for the
       read may reach the host. Once the link is back, ``OUTSTANDING`` and
       ``QUARANTINED`` must read 0 and a host read to DP 0 must complete
       within 50 us.

Counters
--------

The register test (``trace_short``) sends plain traffic and link errors, so
the counters of rarer events stay at zero there. ``counters_provoked``
(``tests/top/counter_tests.py``, in CI through ``test_counters.py``) provokes
each of them on one bring-up at 90 MHz and reads all 32 counters through the
register requests of the SoC link after every step, as firmware would. Every
step checks the change of each counter that it provokes against the number
injected, and that the counters it cannot touch have not moved.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Step
     - What is injected
     - Expected change
   * - malformed
     - three host and two SoC memory writes that cross a 4 KB boundary, sent
       past the scoreboard, then a checked read
     - 22 by 3, 23 by 2
   * - downstream stalls
     - the SoC holds one port's posted (then NP) credit and the host sends 11
       writes (then reads) to it: 8 reach the SoC, the rest wait
     - 16 (then 17) by 1, ``LAST_STALL_PORT`` the posted port with bit 31
   * - upstream stalls
     - the host holds its P, NP or Cpl credit for 10 us while 4 TLPs more than
       its window wait
     - 19, 20 or 21 by the cycles of the gap in the host's arrivals, within
       0.5 us
   * - timeouts
     - ``TIMEOUT`` 1 and ``CPLID`` 0x0A10, the SoC answers one of three reads,
       and a ``QRELEASE`` of that busy entry is ignored
     - 6 by 2, 15 by 2, 11 unchanged; each UR carries the completer ID, tag,
       byte count and lower address of its read
   * - stale and release
     - the late completion of one timed-out read, a ``QRELEASE`` of the other
       polled until done, a second completion for the answered read
     - 5 by 2, 11 by 1, ``OUTSTANDING`` and ``QUARANTINED`` 0
   * - link loss
     - 4 reads held at the SoC, 3 writes held in the downstream queue by a
       withheld SoC credit, 4 SoC writes and 2 completions held in the
       upstream queue by withheld host credit, the SoC clock stopped until
       LED 2 rises, the host's credit returned, the link back
     - 7 by 4, 12 by 1, 9 by 3, 18 by 0, 8 by 6, 10 by 2, 15 by 6, 11 by 4
       (the release-all sweep); every held read gets one UR and no held SoC
       write reaches the host

Downstream, a stall counts once each time a head is found without credit, so
one stalled burst counts one. Upstream it counts every cycle in which a class
waits, and the gap between the last TLP before the stall and the first after
it at the host pins measures the same interval. Counter 18 must stay at zero
here, because no step drops a TLP ahead of the downstream queue.
``linkloss_accounting`` below provokes it.

Running
-------

``pytest tests/top`` runs the short configuration: the link models on their
own, the firmware path against the register and bridge configuration units,
the environment against the model router (clean, and with a planted routing
fault that must fail) and ``smoke`` at 90 MHz on ``vsw_top``. ``VSW_LONG=1``
selects the long configuration: ``smoke`` with 128 DPs and 600 TLPs per phase,
``latency`` at 75 MHz and ``enumerate_through_router``. ``VSW_SEED`` picks the
topology and traffic. ``VSW_PROBES`` takes a comma-separated list of internal
signals (``dut.<name>``) to print every 50 us, which helps when a run stalls.

``python3 tests/top/plant_fault.py`` copies ``rtl/`` (or the tree given as
its first argument) under ``build/toptb``, makes the downstream route engine
send every memory request to port p ^ 1 and runs ``routing`` on the copy. It
exits with status 0 only if the test fails.

Not covered
-----------

* The deserializer samples the router's transmit lanes ideally, without skew
  or a sampling window, so it does not check the router's output timing.
* The core domain cannot be reset alone from the pins, because a core PLL out
  of lock resets every domain.
* The SDRAM model is zero-delay. A read beat is on DQ from the edge at CAS
  latency to the next edge, so the pin timing of the trace chapter is checked
  only by the trace unit's own bench.
* A full 512-DP hierarchy is not run at the top level. The long run uses 128
  DPs, and enumeration through the router only a three-DP tree.
* INTx messages, I/O requests and messages from the SoC are not generated.
* The far end never sends a TLP digest or a payload above 64 DWs.

Known misses
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Test
     - Miss
   * - ``rate_tests.one_dw_writes_one_port`` and
       ``one_dw_completions_one_port`` at 75 MHz (strict expected failures)
     - One port with a backlog takes a TLP per four core cycles, and a
       PORTFC update of that port one more, so one-DW TLPs to one port leave
       every 53.36 to 66.67 ns against frames every 50.0 ns (review rows Q10
       and Q11).
