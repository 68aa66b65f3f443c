Link PHY and clocking ports
===========================

``vsw_phy_rx`` and ``vsw_phy_tx`` are instantiated once per link, and the
transmitter's ``SIDE_LANES`` is 2 for the SoC link and 0 for the host link. The
``train_*`` ports connect the receiver and transmitter of the same link and
nothing else. Resets are active high, asserted asynchronously and released
synchronously to the clock named with them.

Word interface
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``rx_clk``, ``rx_rst``
     - out
     - ``rx_clk``
     - Receive word clock (120 MHz, the forwarded clock divided by two) and its
       domain reset
   * - ``rx_freeze``
     - out
     - ``rx_clk``
     - High for at least 4 cycles before ``rx_rst`` rises while the forwarded
       clock runs, and for as long as ``rx_rst`` is high. No retained receive
       state may be written while it is high.
   * - ``rx_word[31:0]``, ``rx_word_valid``
     - out
     - ``rx_clk``
     - One aligned word per cycle. Valid exactly while ``rx_link_up`` is
       high, from the second word after the far end's SDS, and never while
       ``rx_freeze`` is high. The link layer registers the word as it
       arrives.
   * - ``rx_link_up``
     - out
     - ``rx_clk``
     - Training complete. Falls in the cycle after ``rx_framing_lost`` is seen.
   * - ``link_resume``, ``link_restart``
     - out
     - ``rx_clk``
     - One cycle as ``rx_link_up`` rises. Resume when both ends reported
       ``dl_state_kept``, restart otherwise.
   * - ``rx_framing_lost``
     - in
     - ``rx_clk``
     - A pulse or a level. The first cycle seen with ``rx_link_up`` high starts
       the freeze and retrain.
   * - ``dl_state_kept``
     - in
     - ``rx_clk``
     - Sampled once when the handshake starts and sent to the far end
   * - ``tx_clk``, ``tx_rst``
     - out
     - ``tx_clk``
     - Transmit word clock of this edge (120 MHz, from its own CLKDIVF) and its
       reset, held by ``ref_rst`` and by the edge PLL's lock
   * - ``tx_ready``
     - out
     - ``tx_clk``
     - ``tx_word`` and ``tx_side_word`` are taken at every rising edge with
       ``tx_ready`` high. It rises after SDS and falls as soon as the receiver
       asks for the pattern again.
   * - ``tx_word[31:0]``, ``tx_side_word[7:0]``
     - in
     - ``tx_clk``
     - Must be idle (zero) from ``tx_ready`` until ``rx_link_up`` of the same
       link rises. ``tx_side_word`` is unused when ``SIDE_LANES`` is 0.

Training status
---------------

These ports carry the training registers. The register unit maps them into
each link block and crosses them with its own handshakes, one set per source
clock, so that a stopped receive clock leaves the retrain counts readable.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Port
     - Clock
     - Meaning
   * - ``link_state[2:0]``
     - ``rx_clk``
     - 0 reset, 1 wait, 2 sweep, 3 align and deskew, 4 handshake, 5 waiting for
       the far end's SDS, 6 up, 7 freeze
   * - ``train_done``
     - ``rx_clk``
     - The centre and width fields hold the results of the current training.
       They change only while it is low.
   * - ``tap_centre[55:0]``
     - ``rx_clk``
     - Lane ``l`` at ``[7l+6:7l]``, the DELAYF tap at the centre of the widest
       passing run
   * - ``window_width[63:0]``
     - ``rx_clk``
     - Lane ``l`` at ``[8l+7:8l]``, that run's width in taps (8 to 128)
   * - ``retrain_clock_count[15:0]``
     - ``ref_clk``
     - Retrains after loss of the forwarded clock, wrapping
   * - ``retrain_framing_count[15:0]``
     - ``ref_clk``
     - Retrains after ``rx_framing_lost``, wrapping
   * - ``retrain_training_count[15:0]``
     - ``ref_clk``
     - Training failures (narrow window, a sweep whose delay did not move,
       no alignment, no deskew, bad check word, handshake time-out), wrapping

The three counters clear only with ``ref_rst``. The centre and width fields
read 0 from a receive-domain reset until the next sweep ends.

Clocking
--------

``vsw_clocks`` takes ``ref_clk`` and ``board_rst_n`` and builds every PLL
clock of the device.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Port
     - Clock
     - Meaning
   * - ``CORE_MHZ``
     - param
     - 90 (grade 8, default) or 75 (grade 7). Any other value fails to
       elaborate.
   * - ``ref_rst_left``, ``ref_rst_right``, ``ref_rst_north``
     - ``ref_clk``
     - Reference-domain resets for the host PHYs, the SoC PHYs and the North
       region (trace timebase, register unit)
   * - ``tx_eclk_left``, ``tx_eclk_right``
     -
     - 240 MHz edge clocks for the host (left) and SoC (right) transmitters
   * - ``tx_locked_left``, ``tx_locked_right``
     - async
     - Lock of each edge PLL, for ``vsw_phy_tx.tx_pll_locked``
   * - ``core_clk``
     - ``core_clk``
     - Core clock at ``CORE_MHZ``
   * - ``core_rst_west``, ``core_rst_east``, ``core_rst_centre``,
       ``core_rst_compiler``, ``core_rst_north``
     - ``core_clk``
     - Core reset of each floorplan region, each from its own synchronizer.
       Their releases can differ by one cycle.
   * - ``sdram_clk``, ``sdram_rst``
     - ``sdram_clk``
     - 100 MHz SDRAM domain clock and its reset
   * - ``sdram_clk_pin``
     - ``sdram_clk``
     - The SDRAM pin clock, to the top-level port ``sdram_clk`` and nothing
       else. It rises half a period after ``sdram_clk``.

Every reset above is asserted while ``board_rst_n`` is low or the core PLL is
out of lock, and ``sdram_rst`` also while the SDRAM PLL is out of lock. The
edge PLLs' locks reset only their own transmit domain, inside ``vsw_phy_tx``.
