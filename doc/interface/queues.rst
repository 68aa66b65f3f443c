Ordering queues
---------------

``vsw_order_queue`` (``rtl/queue/``) is instanced twice, with ``UPSTREAM`` 0
toward the SoC and 1 toward the host. All signals are in the core clock.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``a_enq_valid``, ``a_enq_nh``, ``a_enq_port``, ``a_enq_class``, ``a_enq_ready``
     - in, in, in, in, out
     - 1, 152, 9, 2, 1
     - Header of a TLP from the route engine of this direction
   * - ``a_pay_valid``, ``a_pay_word``, ``a_pay_ready``
     - in, in, out
     - 1, 72, 1
     - Its payload words, right after the header
   * - ``b_*``
     - as ``a_*``
     -
     - Peer-to-peer TLPs and the upstream engine's UR completions
       (downstream only, tie off upstream). ``b_enq_nh[149]`` (``from_soc``)
       is set for a TLP from the SoC link and clear for a UR completion.
   * - ``fc_valid``, ``fc_per_port``, ``fc_port``, ``fc_class``, ``fc_hdr``, ``fc_data``, ``fc_ready``
     - in, out
     - 1, 1, 9, 2, 8, 12, 1
     - Credit limits from the link's FIFO. Downstream uses PORTFC (P and NP),
       upstream uses class FC. Others are taken and ignored.
   * - ``out_hvalid``, ``out_nh``, ``out_hready``
     - out, out, in
     - 1, 152, 1
     - Header to the formatter
   * - ``out_pvalid``, ``out_pword``, ``out_pready``
     - out, out, in
     - 1, 72, 1
     - Payload words in order. They can be offered while their header still
       waits on ``out_*``.
   * - ``cr_valid``, ``cr_class``, ``cr_hdr``, ``cr_data``
     - out
     - 1, 2, 8, 12
     - SoC-link credit returned as a source B TLP with ``from_soc`` set
       leaves the buffer, in its class. A UR completion returns none.
   * - ``res_hdr``, ``res_data``
     - out
     - 24, 36
     - Header and data credits per class {Cpl, NP, P} that the reserve covers
   * - ``ext_cpl_valid``, ``ext_cpl_data``
     - in
     - 1, 12
     - Upstream: host Cpl credit reserved by the host arbiter (one header and
       ``ext_cpl_data`` data credits), charged a cycle later. Tie low
       downstream.
   * - ``cpl_hdr_left``, ``cpl_data_left``
     - out
     - 8, 12
     - Upstream: Cpl class credit left (limit less consumed, negative when
       the top bit is set), from registers. A charge on ``ext_cpl_*`` shows
       here two cycles after it arrives.
   * - ``flush``
     - in
     - 1
     - A rising edge drops everything queued (SoC link declared down). While
       high, no TLP is taken, and credit updates are taken and kept. Tied
       low on the upstream queue in the top level
   * - ``busy``
     - out
     - 1
     - Clearing after reset or flush, no transfer taken
   * - ``ev_credit_stall``, ``ev_posted_dropped``, ``stall_valid``, ``stall_port``
     - out
     - 3, 1, 1, 9
     - Counter events and the last port that stalled posted traffic

Handshakes. A header transfers on ``a_enq_*`` or ``b_enq_*`` in a cycle where
valid and ready are both high, and the source must hold the header and class
unchanged while valid is high and ready low, because the queue may compare the
TLP's size against its pool first and accept it up to two cycles later. Payload
words follow in order on ``*_pay_*``. A credit update is taken when
``fc_valid`` and ``fc_ready`` are both high.

Every output is a register. ``fc_ready`` is a register as well, low while the
credit buffer behind it, which holds two updates, has fewer than two free
entries. The readies of both sources are combinational and are meant for a
receiving FIFO placed beside the queue. ``a_pay_ready`` depends on the queue's
registers only, and ``a_enq_ready`` also on the offered header's class and
payload bit. ``b_enq_ready`` depends on ``b_enq_valid`` and on the offered
header's class, payload bit and length, and ``b_pay_ready`` on
``b_pay_valid``.

Timing. A header-only TLP whose queue is empty and idle, with credit, is offered
on ``out_*`` three cycles after the cycle in which its header was taken (the
bypass). One queue issues at most one TLP every third cycle. Two or more
loaded queues issue header-only TLPs every second cycle, also when they belong
to one port. A port whose queue has a backlog while its TLPs keep arriving
takes one TLP per four cycles, and up to one cycle more for each credit update of
that port on ``fc_*``.

Ordering. Within a port and source, a posted TLP may pass NP and Cpl TLPs, and
no TLP passes an earlier posted TLP. Each class queue is in order for each
source. The two sources are different ingress links with no order between
them, and their TLPs of one port are queued in the order their last words are
written, so a short TLP on one source can be queued ahead of a long one whose
header came first on the other. Between ports
the order is free, and within a class ports are served in the order their queues
became ready. Between P and Cpl, after ``GUARD`` (4) NP grants in a row while a
P or Cpl queue waits, one P or Cpl TLP goes next.

Credits. A TLP leaves only if, for its header credit and its data credits
(payload DWs over four, rounded up), ``(limit - consumed - need) mod 2^n`` is
below ``2^(n-1)``, with ``n`` 6 and 10 for PORTFC and 8 and 12 for class FC.
Completions toward the SoC have infinite credit. Limits start at zero after
reset and after a flush, so nothing is sent before the first update. An update
that arrives while ``flush`` is still high, for example a PORTFC received
before ``soc_down`` falls, is kept.
