Latency bounds
==============

The requirements set two bounds of 500 ns on both grades. A header-only memory
read must go from the first bit at the host-link pins to the last bit of its
frame at the SoC-link pins within 500 ns. Once the SoC link is declared down,
a non-posted request behind it must get its UR completion on the host link
within 500 ns of its arrival. We show each bound from the testbench's figures
and the routed clock periods. The pipeline has a fixed number of cycles in each
clock, which the testbench measures, and a few terms that change from one
request or one training to the next, which we bound from the RTL. The sum is
the worst case.

``scripts/latency_bound.py`` computes the table at the end of this chapter from
``doc/spec/latency_inputs.json``, which holds the measured figures, the routed
clocks and the link parameters, each with the run it came from. It exits with
1 when any required bound is over 500 ns or when the routed run does not
support the phase terms below, and with 2 when an input is missing or
inconsistent. The table is regenerated with
``python3 scripts/latency_bound.py --write doc/spec/latency_table.rst``, and
``tests/test_latency_bound.py`` checks that the committed table matches its
inputs.

Cycles of the read path
-----------------------

The read passes two asynchronous crossings, from ``host_rx_clk`` into
``core_clk`` at the parser's header FIFO and from ``core_clk`` into
``tx_clk_right`` at the SoC TX FIFO. Everything between them runs on the core
clock, and everything outside them on a 120 MHz word clock, so the latency is a
fixed word-clock part, a number of core cycles, and the phase at each crossing.

The testbench logs the valid at each unit boundary on the read path every core
cycle (``VSW_WATCH`` in the top-level latency test), and the receive, parser
and transmit signals on their own word clocks (``VSW_WATCH_CLOCKS``). The table
follows the first idle read of the run on 62600a7 at 90 MHz
(``runs/latency-cycles-62600a7.md``). Every idle read at both core clocks
gave the same core-cycle counts.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Step
     - Cycles
     - Source
   * - Host pins to the deskew register, for the frame header word: its last
       bit, the IDDRX2F and the deskew register
     - 3 word
     - testbench (25.0 ns)
   * - The other five words of the 64-bit read's frame
     - 5 word
     - frame length
   * - CRC word to the published header pointer: link input register, CRC
       compare, verdict, publish
     - 4 word
     - testbench
   * - Header FIFO write pointer through ``vsw_sync2``, then the parser's
       header register (``host_rxh_valid``)
     - 2 core, and the phase
     - RTL (``vsw_afifo``, ``vsw_parser``)
   * - Route unit to the NP lane of the downstream queue's input FIFO
       (``dq_enq_valid``)
     - 8 core
     - testbench
   * - NP lane head register (``np_valid``), then the registered lane offer
       (``offer_np``) to the queue (``dqi_enq_valid``)
     - 2 core
     - testbench
   * - Queue to the SoC formatter (``dq_out_hvalid``)
     - 3 core
     - testbench
   * - Formatter's first write (``soc_txf_wr_en``), then the edge that
       publishes its pointer
     - 2 core
     - testbench
   * - TX FIFO write pointer through ``vsw_sync2`` to the first take
     - 1 word, and the phase
     - RTL (``vsw_afifo``)
   * - Take, two read cycles, start decision once the second word is in,
       frame header on ``tx_word``
     - 5 word
     - testbench (4 in some reads)
   * - The other five words of the frame
     - 5 word
     - frame length
   * - PHY transmitter to the last bit at the SoC pins
     - 3 word
     - testbench (25.0 ns)

That is 17 core cycles and 26 word cycles (216.7 ns) besides the two phases
(8.2 and 0.0 ns), 413.7 ns for that read. The NP lane takes two cycles
because the read is written into the lane's head register first and the lane
that is offered to the queue is chosen by a register of its own
(``vsw_route_lanes``).

A header-only frame starts with two words in hand (link layer chapter,
transmit and replay), so the start decision waits for the first word to land
or for the second word, written one core cycle later, to be taken, whichever
comes last. Worked through over every position of the two writes against the
word clock, the decision comes 3.3 to 4.3 word cycles after the edge that
publishes the first word at 90 MHz, and 3.6 to 4.6 at 75 MHz. The spread is
one word period in both cases, which the TX crossing's phase term below
covers. In the traced read the decision came 4.0 word cycles after that edge,
and the take found the FIFO empty for one word cycle before the second word,
so the step from the take to the frame header took 5 word cycles. In some
other reads of the run it took 4. Over the 24 reads of each run the decision came
3.3 to 4.0 word cycles after that edge at 90 MHz and 3.6 to 4.4 at 75 MHz.

The fastest reads differ by 35.7 ns between the two core clocks, which is
16.1 cycles of the 2.22 ns period difference, fewer than the 17 traced,
because the fastest read at 90 MHz waited the extra word cycle for its second
word and the fastest at 75 MHz did not. The count that scales with the core
period is the 17 traced cycles and the one core cycle between the first and
the second word, so we take 18. A larger count can only make the bound at a
slower routed clock larger, and the script refuses a count below the one the
two clocks imply.

The UR path has the same receive part. The route unit hands the UR to the
tracker 8 core cycles after the parser's header register (``du_valid``), and
the host formatter's first write (``host_txf_wr_en``) comes 11 cycles after
the header register, at both clocks. With the receive crossing and the publishing edge that is
14 core cycles, and the completion's second word adds one, so we take 15. The
two clocks imply 14.8.

Terms that vary
---------------

Four things can make one request slower than the fastest one measured.

#. The phase at each crossing. A gray-coded pointer is sampled on the next
   destination edge, so it waits up to one destination period. This holds
   only when the pointer arrives within one destination period, which is what
   the routed crossing check shows (clocks and crossings chapter, routed
   bounds), and the script fails if the routed run does not pass that check.
   The read and the UR each cross once into the core clock and once into a
   transmit word clock, so they get :math:`T_{core} + T_{word}`, 19.4 ns at
   90 MHz and 21.7 ns at 75 MHz.
#. The receive word alignment. Each training slips every host lane until the
   far end's words land on the receive word clock, and the number of slips
   decides how late a word is complete. A later training can therefore add up
   to three bit times, 6.25 ns, to every request that the measured run saw.
   On 805c243 the UR behind the flush in the reset runs (389.2 ns at 90 MHz)
   came in 5.4 ns under the fastest UR of the latency test, which is a
   difference of this kind.
#. Frames that the transmitter sends first. A waiting TLP frame goes ahead of
   every FC update and of an ACK until they have waited their limits (64 and
   128 cycles), and a word that lands in the cycle of the frame choice counts
   as waiting (link layer chapter, short frames and their order). The only
   short frame ahead of a waiting TLP is then the one already on the wire,
   and the link chapter bounds the delay at one word cycle more than on an
   idle transmitter. The bound takes the whole short frame, 2 words or
   16.7 ns. A NAK or a replay after a link error is outside the bound.
#. Earlier requests of the same burst, which matter only for the UR flood
   below.

The bound at the core clock of the grade is then the measured minimum plus
the two phases, the alignment and the frames ahead:

.. math::

   L = L_{min} + T_{core} + T_{word} + 3\,t_{bit} + n_{ahead}\,T_{word}

At a routed core clock below the grade's clock, every core cycle of the path
and the core-clock phase grow by the difference of the periods, so the script
adds :math:`(N + 1)(T_{routed} - T_{core})` with the cycle counts above. The
word clocks are fixed at 120 MHz by the links, so a routed word clock below
120 MHz makes the script fail instead.

UR completions
--------------

A UR follows the read path up to the downstream dispatch, then goes through
the local completion queue, the host TX arbiter and the host formatter into
the host TX FIFO. The local queue comes first at every frame boundary of the
arbiter (tracker chapter, host TX arbitration), so a UR never waits behind
upstream queue frames that have not started. The same path serves a UR for an
absent target while the SoC link is up, and one for a request behind a down
SoC link.

Behind a flush, no flush UR or configuration completion starts within 24 core
cycles of a host request header reaching the head of the host RX FIFO
(``RX_QUIET``). The request's own UR reaches the arbiter at least 10 core cycles
after that, so a flush UR that started just before has had 111 ns at 90 MHz
to cross the formatter and FIFO (about 50 ns) and leave (41.7 ns). With the
short frame of item 3 ahead of the flush UR too it would be 108 ns, and the
new UR needs the same 50 ns to reach the framer, at 161 ns. The flush UR is
therefore gone before the new UR reaches the framer, and only the short frame
of item 3 can be ahead of it. The top-level runs on 62600a7 agree: at 75 MHz
the UR took at most 405.2 ns behind the flush and 404.9 ns with a flush UR
counted ahead, against 411.5 ns for the UR alone
(``runs/latency-cycles-62600a7.md``).

Under the flood of minimum-size reads the host can send as many reads back to
back as it holds NP header credits, which is 10 (``INIT_NP_HDR`` of the host
link). The NP credit comes back when each UR leaves the arbiter, and the FC
update that returns it waits behind the URs until it is late, either after 64
cycles or at once when the host can see half or fewer of the 10 headers, with
at most one such update every 32 cycles. A 3DW read and its UR are both 5
words, so the URs leave exactly as fast as the reads came. Every short frame
that the framer puts ahead of a waiting UR during the burst delays every later
UR of that burst by its 2 words, and nothing gives the time back before the
burst ends. The frames ahead are the one on the wire when the first UR is
ready and the FC updates and ACKs that become late. The last UR of a burst of
10 starts at most :math:`45 + n` words after the first one was ready, where
:math:`n` is the number of words of short frames in that span.

``scripts/latency_bound.py`` computes :math:`n` from the link inputs. It counts
the frame on the wire and one late frame every 18 words (a wait limit of 16
words and the 2-word frame), which is more often than the 32 cycles between
late FC updates and the 128 cycles of the ACK limit allow, and it caps the
count at one frame per UR. For 10 headers :math:`n` settles at 6 words
(50.0 ns), three frames for ten URs, as it did for 8. A window of 11 headers
would make it 8 words. The count assumes that the URs reach the framer at
exactly the reads' spacing. The phases at the two crossings can make one UR
arrive a cycle late, and a late frame may then start in that cycle.

Results
-------

.. include:: latency_table.rst

The measured minima come from the top-level ``latency`` test on 62600a7 at
both core clocks, 24 idle reads and 32 URs each, and the worst seen from the
same runs and from ``ur_frames_ahead`` at 75 MHz
(``runs/latency-cycles-62600a7.md``, and again on dca9d4e in
``runs/latency-cycles-dca9d4e.md``). The input file names the run of each
figure.

At grade 8 the routed core clock is that of the committed seed of the
sign-off run of dca9d4e, 96.11 MHz (``runs/signoff-dca9d4e.md``), which is above the grade's clock, so
the bound at the routed clock equals the bound at 90 MHz. Grade 7 keeps the
slowest routed figure on record, 72.64 MHz on the RTL of 625d2ad
(``runs/pnr-f880471.md``), below the 82.45 to 85.63 MHz of dca9d4e's
grade-7 runs. Every one of these runs passed the routed crossing
check. The core cycle counts are those of dca9d4e, which the latency run
showed equal to 62600a7's (``runs/latency-cycles-dca9d4e.md``).

Every required case is within 500 ns on both grades at the grades' clocks and
at those routed clocks. The slowest is the idle read behind a short frame on
the wire, 486.5 ns at grade 7 (13.5 ns to spare) and 494.7 ns at 72.64 MHz
(5.3 ns to spare). Next come the UR in the flood, 472.1 ns at grade 7 and
479.0 ns at 72.64 MHz (21.0 ns to spare), and the idle read with the SoC
transmitter free, which is how the rates and budgets chapter defines it,
469.8 ns at grade 7 and 478.0 ns at 72.64 MHz (22.0 ns to spare). At grade 8
the idle read is 431.9 ns with the transmitter free and 448.6 ns behind a
short frame, and the flood UR 437.0 ns. The measured reads reached at most
416.6 ns at 90 MHz and 459.3 ns at 75 MHz. The flood was last simulated on
5e0d3ec, with 8 NP headers, and reached at most 377.4 ns at 90 MHz and
417.8 ns at 75 MHz (``runs/release-1.1.md``).

An idle read that reached the downstream queue while the SoC's per-port
credit updates streamed into it lost three cycles before f413318, because a
credit update had priority over the read's direct arrival and the read went
through the arrival register (``runs/toptb-full-idle-f880471.md``,
``runs/toptb-full-idle-read.md``). Since f413318 the direct arrival goes
ahead of a credit update, and ``bypass_latency_under_credit_run`` checks the
two-cycle bypass at six phases of a credit run. A read that finds the issue
slot taken by a grant, or the fetch stage holding an operation of its port,
waits in the arrival register, where credit updates go first for at most four
cycles (queue select chapter, Issue hold), so a loaded queue can still delay
it. One more core cycle on the idle read would leave the grade-7 read behind a
short frame 0.2 ns under the bound at 75 MHz (499.8 ns) and put it 8.5 ns over
at 72.64 MHz (508.5 ns).

A UR for an absent target while the SoC link is up waits for the upstream frame
already on the host TX wire, up to 69 words for a completion with 256 bytes of
data. The requirements set no bound for it.
