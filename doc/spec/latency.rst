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
follows the first idle read of the run on 78f5d4e at 90 MHz
(``runs/latency-cycles-78f5d4e.md``). Every idle read at both core clocks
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
   * - Route unit to the downstream queue's inbox (``dq_enq_valid``)
     - 8 core
     - testbench
   * - Inbox to the queue (``dqi_enq_valid``)
     - 1 core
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
   * - Take, two read cycles, start decision, frame header on ``tx_word``
     - 4 word
     - testbench
   * - The other five words of the frame
     - 5 word
     - frame length
   * - PHY transmitter to the last bit at the SoC pins
     - 3 word
     - testbench (25.0 ns)

That is 16 core cycles and 25 word cycles (208.3 ns) besides the two phases,
397.1 ns for that read. A header-only frame starts with two words in hand
(link layer chapter, transmit and replay), so the start decision waits for
the first word to land or for the second word, written one core cycle later,
to be taken, whichever comes last. Worked through over every position of the
two writes against the word clock, the decision comes 3.3 to 4.3 word cycles
after the edge that publishes the first word at 90 MHz, and 3.6 to 4.6 at
75 MHz. The spread is one word period in both cases, which the TX crossing's
phase term below covers, and the traced read was at the fast end. The
fastest reads differ by 38.4 ns between the two core clocks, which is 17.3
cycles of the 2.22 ns period difference, so the phases at the two crossings
account for about 1.3 cycles. We take 18 cycles, because a larger count can only make the bound at
a slower routed clock larger. The UR path has the same receive part, 11 core
cycles from the parser's header register to the host formatter's first write
(``host_txf_wr_en``) at both clocks, and the two-word completion, which gives
14 core cycles. Its two clocks imply 14.5 cycles, so we take 15. The script
refuses a cycle count below the one the two clocks imply.

Counted the same way, the read took 16 core cycles and 29 word cycles on
c972ca6 (``runs/latency-cycles-c972ca6.md``), and at 75 MHz the framer also
waited for the third word, written two core cycles after the first. Since
then the PHY receiver's nibble, checked-word and output registers have gone
(3 word cycles), the TX FIFO's empty test has lost its decode register
(1 word cycle), and a header-only frame starts with two words in hand. The
wait for the third word was most of the two cycles that the two clocks
implied beyond the count of that time.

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
of item 3 can be ahead of it. The top-level runs on 805c243 agree: 437.4 ns
behind the flush and 438.5 ns with a flush UR counted ahead at 75 MHz, against
439.0 ns for the UR alone (``runs/toptb-long-805c243.md``,
``runs/latency-cycles-805c243.md``).

Under the flood of minimum-size reads the host can send as many reads back to
back as it holds NP header credits, which is 8. The NP credit comes back when
each UR leaves the arbiter, and the FC update that returns it waits behind the
URs until it is late, either after 64 cycles or at once when the host can see
half or fewer of the 8 headers, with at most one such update every 32 cycles.
A 3DW read and its UR are both 5 words, so the URs leave exactly as fast as
the reads came. Every short frame that the framer puts ahead of a waiting UR
during the burst delays every later UR of that burst by its 2 words, and
nothing gives the time back before the burst ends. The frames ahead are the
one on the wire when the first UR is ready and the FC updates and ACKs that
become late. The last UR of a burst of 8 starts at most :math:`35 + n` words
after the first one was ready, where :math:`n` is the number of words of
short frames in that span, so with one update per 32 cycles and no ACK late
within 128 cycles :math:`n = 2 + 2\,(1 + \lfloor(35+n)/32\rfloor)`, which
settles at 6 words (50.0 ns), three frames for eight URs. No UR has more
than one short frame started ahead of it, and the script caps the count at
one frame per UR. The count assumes that the URs reach the framer at exactly
the reads' spacing. The phases at the two crossings can make one UR arrive a
cycle late, and a late frame may then start in that cycle.

Results
-------

.. include:: latency_table.rst

The measured minimum and worst seen of each case name their run in the input
file. At grade 8 the routed core clock is that of the committed seed of the
release run of 5e0d3ec, 90.48 MHz, which is above the grade's clock, so the
bound at the routed clock equals the bound at 90 MHz. The grade-7 routing of
that run did not finish, so grade 7 keeps the slowest routed figure on
record, 72.64 MHz on the RTL of 625d2ad (``runs/pnr-f880471.md``). Both runs
passed the routed crossing check. The latency test on 5e0d3ec gave the same
pin-to-pin figures and core cycles as the measured minima here
(``runs/latency-cycles-5e0d3ec.md``).

Every required case is within 500 ns on both grades at the grades' clocks and
at those routed clocks. The slowest are the idle read behind a short frame on
the wire, 472.5 ns at grade 7 (27.5 ns to spare, 19.3 ns at 72.64 MHz), and
the UR in the flood, 472.0 ns at grade 7 (21.1 ns to spare at 72.64 MHz). At
grade 8 the idle read behind a short frame is 431.9 ns and the flood UR
437.6 ns. The idle read with the SoC transmitter free, which is how the rates
and budgets chapter defines it, is 415.2 and 455.8 ns. The simulated flood on
5e0d3ec reached at most 377.4 ns at 90 MHz and 417.8 ns at 75 MHz
(``runs/release-1.1.md``).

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
it. Three more core cycles would put the grade-7 idle read behind a short
frame at 512.5 ns, over the bound.

A UR for an absent target while the SoC link is up waits for the upstream frame
already on the host TX wire, up to 69 words for a completion with 256 bytes of
data. The requirements set no bound for it.
