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
   * - dn_alloc_valid, dn_alloc_nh, dn_alloc_ready
     - in, in, out
     - 1, 128, 1
     - Allocation for a non-posted request from the downstream dispatch.
       ``dn_alloc_nh`` is NH[127:0] of the request. The ready output does not
       depend on ``dn_alloc_valid``.
   * - up_alloc_valid, up_alloc_nh, up_alloc_ready
     - in, in, out
     - 1, 128, 1
     - The same for a peer-to-peer request from the upstream dispatch.
       ``up_alloc_ready`` rises only in the cycle after the upstream side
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
     - A completion from the SoC, with its tracker index and generation in the
       NH sideband fields
   * - cm_rsp_valid
     - out
     - 1
     - Match result, exactly three cycles after the completion transferred
   * - cm_rsp_hit
     - out
     - 1
     - Forward the completion. When low it is stale and must be dropped (it has
       been counted).
   * - cm_rsp_last
     - out
     - 1
     - The completion ends the request. The host TX arbiter finds the same
       completion from its header and sets the release flag, so this output is
       for information.
   * - cm_rsp_reqid, cm_rsp_tag
     - out
     - 16, 8
     - The stored requester ID and tag, for routing the completion
   * - rel_valid, rel_index, rel_gen, rel_sent, rel_ready
     - in
     - 1, 9, 3, 1, out 1
     - Release report for a frame sent with the release flag. ``rel_sent`` is
       0 when the frame was dropped or nullified. Connect to the arbiter's
       ``rel_*`` outputs.
   * - ur_valid, ur_nh, ur_release, ur_ready
     - out, out, out, in
     - 1, 152, 1, 1
     - Timeout and flush URs, to the arbiter's ``tu_*`` port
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
   * - qrel_valid, qrel_all, qrel_index, qrel_busy
     - in, in, in, out
     - 1, 1, 9, 1
     - Firmware release of quarantined entries, from the register unit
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
     - Header from the upstream ordering queue. The arbiter finds the
       completions that free an entry from their headers, so ``uq_release``
       may be tied low. When driven it is ORed in.
   * - uq_pvalid, uq_pword, uq_pready
     - in, in, out
     - 1, 72, 1
     - Its payload words (``VSW_PW_*``), present exactly when NH[150] is set
   * - cc_valid, cc_nh, cc_data, cc_ready
     - in, in, in, out
     - 1, 152, 32, 1
     - Configuration completion from the bridge configuration unit. A CplD
       carries its one data DW in ``cc_data``.
   * - du_valid, du_nh, du_cplid, du_credit, du_ready
     - in, in, in, in, out
     - 1, 128, 16, 1, 1
     - UR for a host request from the downstream dispatch: the request's
       NH[127:0] and the completer ID. With ``du_credit`` set, the request's NP
       credit is returned on ``crd_*`` when the UR leaves. The queue is 32 deep.
   * - tu_valid, tu_nh, tu_release, tu_ready
     - in, in, in, out
     - 1, 152, 1, 1
     - Tracker URs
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
     - Host link credit return (class NP, one header credit) as each dispatch
       UR leaves
   * - ev_cfg_cpl, ev_local_ur, ev_tracker_ur, ev_soc_dropped
     - out
     - 1 each
     - Event pulses for counters 13, 14, 15 and 8

Parameters: ``TX_DEPTH`` (512) and ``TX_FREE_W`` (10) describe the host TX
FIFO, ``IDLE_SLACK`` (0) is how many words may sit in it when a tracker UR is
issued, ``DROP_GUARD`` (4) is the delay before a frame is cut short, and
``LOCAL_DEPTH_LOG2`` (5) sizes the local UR queue.

Where requests meet
-------------------

- Both allocation ports asking in one cycle: one is granted, alternating.
- Allocation, a release report and a completion match in one cycle: allocation
  goes first, then the release report, then the match. Operations on one entry
  take effect in the order they transferred.
- A release report and a completion for the same entry cannot meet in a way
  that matters, because the report only comes after the last completion.
- A late completion and a firmware release for the same quarantined entry:
  the entry is freed once, by whichever is processed first.
- A dispatch UR and a configuration completion at the same frame boundary:
  round robin. Either goes ahead of a waiting upstream frame, and both go
  ahead of a tracker UR.
