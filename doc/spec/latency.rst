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
cycle (``VSW_WATCH`` in the top-level latency test). On 805c243 every idle read
at both core clocks gave the same counts (``runs/latency-cycles-805c243.md``).

.. list-table::
   :header-rows: 1
   :widths: 46 16 38

   * - Step
     - Core cycles
     - Source
   * - Header FIFO write pointer through ``vsw_sync2``, then the parser's
       header register (``host_rxh_valid``)
     - 2, and the phase
     - RTL (``vsw_afifo``, ``vsw_parser``)
   * - Route unit to the downstream queue's inbox (``dq_enq_valid``)
     - 8
     - testbench
   * - Inbox to the queue (``dqi_enq_valid``)
     - 1
     - testbench
   * - Queue to the SoC formatter (``dq_out_hvalid``)
     - 3
     - testbench
   * - Formatter's first write into the SoC TX FIFO (``soc_txf_wr_en``)
     - 1
     - testbench
   * - The frame's other two words, because the framer starts a three-word
       frame only with all of it in hand
     - 2
     - RTL (``vsw_tlp_format``, ``vsw_link_tx``)

That is 17 core cycles from the first core edge that samples the write pointer
to the write of the frame's last word. The same path measured at both core
clocks implies more. The fastest reads differ by 41.9 ns between 90 and
75 MHz, which is 18.9 cycles of the 2.22 ns period difference, and the slowest
differ by 45.1 ns, which is 19.3 cycles once the core-clock phase is taken
out. The difference of about two cycles was not traced. We take 20 cycles,
because a larger count can only make the bound at a slower routed clock
larger. The UR path was measured only from pin to pin, and its two clocks imply
14.9 cycles, so we take 16. The script refuses a cycle count below the one the
two clocks imply.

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
   The UR behind the flush in the reset runs (389.2 ns at 90 MHz) came in
   5.4 ns under the fastest UR of the latency test, which is a difference of
   this kind.
#. Frames that the transmitter sends first. At every frame boundary the framer
   prefers a NAK, an ACK that has waited its 16 cycles, a replay and an FC
   update to the next TLP frame (link layer chapter, short frames and their
   order). After an FC frame the request flag is low for one cycle, so a
   waiting TLP frame goes next unless an ACK is due. The most that can go
   ahead of one waiting frame without link errors is therefore an FC, an ACK
   and an FC, 6 words or 50.0 ns. Two FC frames are due at once when two
   classes have changed, and always at the refresh that resends all three
   classes every 4,096 cycles (34 us). With a single class due, as for the NP
   credits on the host link while the SoC link is down, the most is an ACK and
   an FC, 4 words.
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
short frames of item 3 ahead of the flush UR too it would be 142 ns, but the new
UR needs the same 50 ns to reach the framer, at 161 ns. The flush UR is
therefore gone before the new UR reaches the framer, and only the short frames
of item 3 can be ahead of it. The top-level runs agree: 437.4 ns behind the
flush and 438.5 ns with a flush UR counted ahead at 75 MHz, against 439.0 ns
for the UR alone (``runs/toptb-long-805c243.md``,
``runs/latency-cycles-805c243.md``).

Under the flood of minimum-size reads the host can send as many reads back to
back as it holds NP header credits, which is 8. The NP credit comes back when
each UR leaves the arbiter, but it reaches the host only in an FC frame that
waits 32 word cycles, so a new read can follow at the earliest about 700 ns
after the first UR of a burst, and a burst is at most 8 reads. A 3DW read and
its UR are both 5 words, so the URs leave exactly as fast as the reads came.
Every short frame that the framer puts ahead of a waiting UR during the burst
delays every later UR of that burst by its 2 words, and nothing gives the time
back before the burst ends. The last UR of a burst of 8 starts at most
:math:`35 + n` words after the first one was ready, where :math:`n` is the
number of words of short frames in that span. It can hold one ACK per 18 words
and one more at the start, one NP update per 34 words and one more at the
start, and the two other classes of a refresh, so
:math:`n = 2\,(1 + \lfloor(35+n)/18\rfloor) + 2\,(1 + \lfloor(35+n)/34\rfloor) + 4`,
which settles at 14 words (116.7 ns). The count assumes that the URs reach the
framer at exactly the reads' spacing. The phases at the two crossings can make
one UR arrive a cycle late, and if the TX FIFO is empty in that cycle any due
ACK goes at once, so 14 words is not a strict upper limit. Without those
extra ACKs the flood is already over 500 ns, so they do not change the
conclusion.

Results
-------

.. include:: latency_table.rst

The measured minimum and worst seen of each case name their run in the input
file. The routed core clock is that of the committed seed on the RTL of
625d2ad, 86.60 MHz at grade 8 and 72.64 MHz at grade 7
(``runs/pnr-625d2ad.md``, ``runs/pnr-f880471.md``). Both runs passed the
routed crossing check. These figures are refreshed by the release run.

The idle read with the SoC transmitter free, which is how the rates and
budgets chapter defines it, and with no credit updates entering the
downstream queue, is within 500 ns on both grades at the grades' clocks, with
49.2 ns to spare at grade 8 and 5.1 ns at grade 7. At the routed
clock of the committed grade-7 seed (72.64 MHz) it is 504.0 ns, 4.0 ns over,
so at grade 7 the bound holds only on a placement that meets 75 MHz, such as
seed 2 of 60ef671 (``runs/pnr-60ef671.md``).

The bounds that count the link's own short frames or the queue's credit
updates are not within 500 ns. The figures below are at the grades' clocks,
and the table's margin column takes the larger bound at the committed seeds'
routed clocks:

- An idle read behind an FC, an ACK and an FC on the SoC transmitter can take
  544.9 ns at grade 7 and 500.8 ns at grade 8, 44.9 and 0.8 ns over. The
  requirement does not exempt these frames.
- An idle read that reached the downstream queue while the SoC's per-port
  credit updates streamed into it lost three cycles before f413318, because a
  credit update had priority over the read's direct arrival and the read went
  through the arrival register. In the full-size run at 75 MHz two of 24 reads
  spent 16 core cycles in the core instead of 13, and one of them was the
  510.5 ns read (``runs/toptb-full-idle-f880471.md``,
  ``runs/toptb-full-idle-read.md``). Since f413318 the direct arrival goes
  ahead of a credit update, and ``bypass_latency_under_credit_run`` checks
  the two-cycle bypass at six phases of a credit run. A read that finds the
  issue slot taken by a grant, or the fetch stage holding an operation of its
  port, waits in the arrival register, where credit updates go first for at
  most four cycles (queue select chapter, Issue hold), so a loaded queue can
  still delay it by up to five cycles there.
- A UR with the SoC link down, alone or behind a flush, can take 505.6 ns at
  grade 7 when the 34 us refresh of the host link's credits meets an ACK, and
  488.9 ns when only the NP update and an ACK are due. At grade 8 it is within
  500 ns with 29.7 ns to spare.
- A UR in the flood can take 572.3 ns at grade 7 and 537.0 ns at grade 8,
  72.3 and 37.0 ns over. The simulated flood reached 499.5 ns at 75 MHz and
  451.7 ns at 90 MHz. The cause is the burst of 8 reads that the NP credits
  allow, which meets the short frames of the host link's own ACK and credit
  traffic with no idle time to absorb them. A run of the flood with the host
  transmitter watched shows it: the slowest UR answered the 7th read of a
  burst, had five short frames started ahead of it since the burst's first
  UR, and came 80 ns after the fastest (``runs/toptb-flood-frames-f880471.md``). The UR latency section of the
  tracker chapter counts only TLP frames ahead of a UR, so its argument that
  URs never queue behind each other misses this.

A UR for an absent target while the SoC link is up waits for the upstream frame
already on the host TX wire, up to 69 words for a completion with 256 bytes of
data. The requirements set no bound for it.

What would bring these cases within 500 ns, none of it done: letting a waiting
TLP frame go ahead of an FC update, which already waits 32 cycles and loses
nothing by waiting one frame more, and ahead of an ACK that has not yet waited
a fixed limit. Without FC frames ahead the idle read at grade 7 would be
511.6 ns with an ACK, still over, so the ACK rule has to change as well.
