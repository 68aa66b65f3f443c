Completion tracker and host TX arbiter ports
============================================

Both modules run in the core clock and are reset with the core. A valid/ready
pair transfers when both are high in the same cycle. No ready output is high
during reset.

vsw_tracker
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - offer_valid, offer_index, offer_gen
     - out
     - 1, 9, 3
     - A free entry and its next generation for the allocation port, one per
       cycle at most, only against a credit
   * - offer_credit
     - in
     - 1
     - One pulse per free slot in the allocation port. The count starts at
       zero in reset.
   * - alloc_open
     - out
     - 1
     - Allocation is allowed: low from one cycle after ``soc_down`` rises until
       the flush sweep of that loss has finished
   * - store_valid, store_index, store_gen, store_nh
     - in
     - 1, 9, 3, 128
     - A granted request, with NH[127:0]. It is never refused and reaches the
       table two cycles later.
   * - store_peer, store_port
     - in
     - 1, 9
     - With ``store_valid``: the request is peer to peer, and the SoC port
       that it came from
   * - match_valid, match_nh
     - in
     - 1, 152
     - A completion from the SoC, with its tracker index and generation in the
       NH sideband fields. At most ``MATCHES`` (4) are outstanding.
   * - match_rsp_valid
     - out
     - 1
     - Match result, three cycles after the match entered the pipeline
   * - match_rsp_hit
     - out
     - 1
     - Forward the completion. When low it is stale and must be dropped (it has
       been counted).
   * - match_rsp_last
     - out
     - 1
     - The completion ends the request. The host TX arbiter finds the same
       completion from its header and sets the release flag, so this output is
       for information.
   * - match_rsp_reqid, match_rsp_tag
     - out
     - 16, 8
     - The stored requester ID and tag, for routing the completion
   * - rel_valid, rel_index, rel_gen, rel_sent, rel_ready
     - in
     - 1, 9, 3, 1, out 1
     - Release report for a frame sent with the release flag. ``rel_sent`` is
       0 when the frame was dropped or nullified. Connect to the arbiter's
       ``rel_*`` outputs. Reports enter a two-entry buffer.
   * - ur_valid, ur_nh, ur_release, ur_ready
     - out, out, out, in
     - 1, 152, 1, 1
     - Timeout and flush URs of host requests, to the arbiter's ``tu_*`` port
   * - pu_valid, pu_nh, pu_ready
     - out, out, in
     - 1, 152, 1
     - Timeout URs of peer-to-peer requests, with the requester's port in the
       NH port field, to the upstream engine. ``pu_valid`` reaches the
       engine through a relay register, and ``pu_ready`` is the engine's
       registered ``pu_taken``, which follows the transfer by a cycle. The
       header is held until then, and the engine claims again only once the
       relay shows the next UR. ``pu_valid`` is cleared while ``drop_soc`` is
       asserted and those URs are discarded.
   * - soc_link_down
     - in
     - 1
     - From the SoC link layer, asynchronous level
   * - soc_down
     - out
     - 1
     - ``soc_link_down`` synchronized. The downstream dispatch must send new
       non-posted requests for the SoC to the local UR queue while it is high.
   * - drop_soc
     - out
     - 1
     - To the host link layer and the arbiter
   * - cfg_timeout, cfg_cplid
     - in
     - 10, 16
     - From the register unit
   * - qrel_valid, qrel_all, qrel_index, qrel_gen, qrel_busy
     - in, in, in, in, out
     - 1, 1, 9, 3, 1
     - Firmware release of quarantined entries, from the register unit. A
       single-entry release acts only if the entry's generation equals
       ``qrel_gen``. ``qrel_busy`` rises in the cycle after a request and
       falls one cycle after the release has finished.
   * - stat_outstanding, stat_quarantined, stat_flushing
     - out
     - 10, 10, 1
     - To the register unit
   * - ev_alloc, ev_stale, ev_timeout, ev_flushed, ev_release_drop,
       ev_quar_release, ev_link_down
     - out
     - 1 each
     - Event pulses for counters 4, 5, 6, 7, 10, 11 and 12

Parameter ``TICK_LOG2`` (default 12) sets the timeout tick to 2^TICK_LOG2 core
cycles. The unit tests use 6, and the register unit's ``TICK_LOG2`` must match.
``OFFER_SLOTS`` (8) must equal the allocation port's ``SLOTS``.

vsw_alloc_port
--------------

The allocation port is placed with the route engines and keeps their
allocation and completion-match interface. Every output is a flop.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - dn_alloc_valid, dn_alloc_nh, dn_alloc_ready
     - in, in, out
     - 1, 128, 1
     - Allocation for a non-posted request from the downstream dispatch.
       ``dn_alloc_nh`` is NH[127:0] of the request. The ready does not depend
       on any input of the same cycle.
   * - up_alloc_valid, up_alloc_nh, up_alloc_src, up_alloc_ready
     - in, in, in, out
     - 1, 128, 9, 1
     - The same for a peer-to-peer request from the upstream dispatch, with
       the SoC port that it came from.
       ``up_alloc_ready`` is high only in the cycle after the upstream side
       asked (``up_alloc_valid`` or ``up_alloc_want``) and was not granted.
   * - up_alloc_want
     - in
     - 1
     - The upstream dispatch holds a peer-to-peer NP at its head. It asks for
       the turn without waiting for the queue, because ``up_alloc_valid``
       waits for the peer port's ready, and that ready waits for a header
       that waits for the turn.
   * - alloc_index, alloc_gen
     - out
     - 9, 3
     - The entry granted to whichever port transfers in this cycle
   * - cm_valid, cm_nh, cm_ready
     - in, in, out
     - 1, 152, 1
     - A completion from the SoC. ``cm_ready`` is low while four matches
       will be outstanding after the cycle, counted from the transfer until
       the result has been returned, and for the first two cycles after
       reset.
   * - cm_rsp_valid, cm_rsp_hit, cm_rsp_last, cm_rsp_reqid, cm_rsp_tag
     - out
     - 1, 1, 1, 16, 8
     - The tracker's match result, six cycles after the transfer on
       ``cm_valid``
   * - store_peer, store_port
     - out
     - 1, 9
     - High for a grant to the upstream side, with ``up_alloc_src``
   * - offer_*, offer_credit, alloc_open, store_*, match_*
     - both
     - as tracker
     - To and from the tracker's ports of the same names

``SLOTS`` (8) is the number of prepared entries. A grant refills its slot five
cycles later, so eight slots sustain a grant in every cycle. Each relay stage
added between the port and the tracker adds two cycles to that loop and needs
two more slots.

vsw_cpl_window
--------------

Core clock, reset with the West region's core reset. It watches the host
link's credit limits on their way into the upstream queue.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - fc_valid, fc_ready
     - in
     - 1, 1
     - The host link's credit-limit handshake with the upstream queue. A
       limit counts in the cycle that both are high.
   * - fc_per_port, fc_class, fc_hdr, fc_data
     - in
     - 1, 2, 8, 12
     - The limit's fields
   * - short
     - out
     - 1
     - The first class FC for Cpl after reset was below ``LOCAL_CREDIT`` + 1
       headers or ``LOCAL_CREDIT`` + ``MAX_CPL_DATA`` data credits (5 and 20).
       A flop, held until reset. To the register unit's ``host_cpl_short``.

Every input is registered before any logic. ``LOCAL_CREDIT`` (4) must
equal the arbiter's, and ``MAX_CPL_DATA`` (16) is the data credits of a
256-byte completion.

vsw_host_tx_arb
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - uq_hvalid, uq_nh, uq_release, uq_hready
     - in, in, in, out
     - 1, 152, 1, 1
     - Header from the upstream ordering queue, into a two-entry buffer. The
       arbiter finds the completions that free an entry from their headers, so
       ``uq_release`` may be tied low. When driven it is ORed in.
   * - uq_pvalid, uq_pword, uq_pready
     - in, in, out
     - 1, 72, 1
     - Its payload words (``VSW_PW_*``), present exactly when NH[150] is set
   * - cc_valid, cc_nh, cc_data, cc_ready
     - in, in, in, out
     - 1, 152, 32, 1
     - Configuration completion from the bridge configuration unit. A CplD
       carries its one data DW in ``cc_data``. The request's NP credit is
       returned on ``crd_*`` when the completion leaves, with one data credit
       for a Cpl, which answers a write.
   * - du_valid, du_nh, du_cplid, du_credit, du_ready
     - in, in, in, in, out
     - 1, 128, 16, 1, 1
     - UR for a host request from the downstream dispatch: the request's
       NH[127:0] and the completer ID. With ``du_credit`` set, the request's NP
       credit is returned on ``crd_*`` when the UR leaves. The queue is 32 deep,
       and ``du_ready`` falls when fewer than two entries are free.
   * - tu_valid, tu_nh, tu_release, tu_ready
     - in, in, in, out
     - 1, 152, 1, 1
     - Tracker URs, into a one-entry buffer (so is ``cc_*``)
   * - host_rx_valid, host_rx_ready, host_rx_type
     - in
     - 1, 1, 6
     - The host RX FIFO's header handshake toward the downstream engine, and
       the head's Fmt[1] and Type (NH[126] and NH[124:120]). They only start
       the hold on local frames while ``drop_soc`` is asserted, and mark
       non-posted headers for the window after it lapses. The type and the
       handshake are registered before the decode.
   * - fh_valid, fh_nh, fh_release, fh_ready
     - out, out, out, in
     - 1, 152, 1, 1
     - Header to the host formatter (``in_*``)
   * - fp_valid, fp_word, fp_ready
     - out, out, in
     - 1, 72, 1
     - Payload to the host formatter (``pw_*``). A frame cut short under
       ``drop_soc`` ends early with the last flag.
   * - host_tx_free
     - in
     - 10
     - Free words in the host TX FIFO (``txf_free`` of the host link)
   * - drop_soc
     - in
     - 1
     - From the tracker
   * - lk_rel_valid, lk_rel_index, lk_rel_gen, lk_rel_sent, lk_rel_ready
     - in, in, in, in, out
     - 1, 9, 3, 1, 1
     - Release reports from the host link. The link layer's ``rel_dropped``
       is inverted into ``lk_rel_sent``.
   * - rel_valid, rel_index, rel_gen, rel_sent, rel_ready
     - out, out, out, out, in
     - 1, 9, 3, 1, 1
     - Merged release reports to the tracker
   * - crd_valid, crd_class, crd_hdr, crd_data
     - out
     - 1, 2, 8, 12
     - Host link credit return (class NP, one header credit and the data
       credits in ``crd_data``) as each dispatch UR with ``du_credit`` set or
       configuration completion leaves
   * - lc_valid, lc_data
     - out
     - 1, 12
     - Host Cpl credit reserved for local frames, one header and ``lc_data``
       (0 or 1) data credits per cycle high. To the upstream queue's
       ``ext_cpl_*``.
   * - cpl_hdr_left, cpl_data_left
     - in
     - 8, 12
     - The upstream queue's Cpl credit left (limit less consumed), registered
       on entry. A value with its top bit set is negative.
   * - ev_cfg_cpl, ev_local_ur, ev_tracker_ur, ev_soc_dropped
     - out
     - 1 each
     - Event pulses for counters 13, 14, 15 and 8

Every ready and every valid that the arbiter drives is a flop. Parameters:
``TX_DEPTH`` (512) and ``TX_FREE_W`` (10) describe the host TX FIFO,
``IDLE_SLACK`` (0) is how many words may sit in it when a tracker UR is issued,
``DROP_GUARD`` (4) is the delay before a frame is cut short,
``LOCAL_DEPTH_LOG2`` (5) sizes the local UR queue, ``RX_QUIET`` (24) is how
long local frames are held after a host RX header while ``drop_soc`` is
asserted, ``HOLD_LIMIT`` (48) is how long a configuration completion or tracker
UR waits under that hold at most, ``NP_NEAR`` (3) and ``NP_FAR`` (9) bound the
window after a non-posted header in which no such frame starts once the hold
has lapsed, and ``LOCAL_CREDIT`` (4, at most 7) is the
number of Cpl headers kept in reserve for local frames. A reservation must
show in ``cpl_*_left`` exactly three cycles after ``lc_valid``, as the upstream
queue does.

Where requests meet
-------------------

- Both allocation ports asking in one cycle: one is granted, alternating.
- A store, a release report and a completion match in one cycle: the store
  goes first, then the release report, then the match. Operations on one entry
  take effect in the order they entered the pipeline.
- A completion and the store of its own entry cannot meet, because the store
  reaches the table two cycles after the grant and the completion needs a SoC
  round trip.
- A release report and a completion for the same entry cannot meet in a way
  that matters, because the report only comes after the last completion.
- A late completion and a firmware release for the same quarantined entry:
  the entry is freed once, by whichever is processed first.
- A firmware release and a new request on the entry that the release meant:
  the new request has the next generation, so the release does nothing.
- A dispatch UR and a configuration completion at the same frame boundary:
  round robin. Either goes ahead of a waiting upstream frame, and both go
  ahead of a tracker UR. While ``drop_soc`` is asserted and a host request
  has left the RX FIFO within ``RX_QUIET`` cycles, the dispatch UR goes first
  and the configuration completion and tracker URs wait, for at most
  ``HOLD_LIMIT`` cycles. After that they go only behind at most one short frame
  in the host TX FIFO and not ``NP_NEAR`` to ``NP_FAR`` cycles after a
  non-posted header, until none of
  them has waited for ``HOLD_LIMIT`` cycles.
- A Cpl credit reservation and an upstream queue grant that count on the same
  last Cpl header: both are charged, the queue's completion is sent, and the
  reservation waits until a credit update from the host covers it. No local
  frame is sent without a covered reservation.
