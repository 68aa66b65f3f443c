# Out-of-context timing of every unit, c76f74f

`make ooc` (`OOC_JOBS=3`) on a clean export of c76f74f, beside the six full
place-and-route runs of `runs/pnr-c76f74f.md`: each line of
`flow/ooc_units.txt` synthesized alone and placed and routed out of context
at speed 8 and 7 with `--placer static --seed 1`. The table is the output of
`scripts/ooc_summary.py`. Aims are about a third above the clock the unit runs
at in the device (120 and 100 MHz for the core clock, 160 MHz for the word
clocks, 133 MHz for the SDRAM clock). The trace and parser lines put one aim
on all their clocks, so the trace core clock at speed 7 (118.8 MHz) and the
parser core clock at speed 7 (159.0 MHz) are marked as misses against 133 and
160 MHz but meet the core aim of 100 MHz.

| Unit | Speed | LUT-sized cells | FF | EBR | Clock | Fmax (MHz) | Aim (MHz) |
|---|---|---|---|---|---|---|---|
| vsw_route | 8 | 17109 | 12642 | 75 | clk | 110.2 (miss) | 120 |
| vsw_route | 7 | 17109 | 12642 | 75 | clk | 93.5 (miss) | 100 |
| vsw_order_queue_UPSTREAM0 | 8 | 5445 | 2533 | 30 | clk | 104.0 (miss) | 120 |
| vsw_order_queue_UPSTREAM0 | 7 | 5445 | 2533 | 30 | clk | 91.0 (miss) | 100 |
| vsw_order_queue_UPSTREAM1 | 8 | 4445 | 2251 | 29 | clk | 109.2 (miss) | 120 |
| vsw_order_queue_UPSTREAM1 | 7 | 4445 | 2251 | 29 | clk | 91.5 (miss) | 100 |
| vsw_bridge_cfg | 8 | 4757 | 2383 | 14 | clk | 125.4 | 120 |
| vsw_bridge_cfg | 7 | 4757 | 2383 | 14 | clk | 106.9 | 100 |
| vsw_tracker | 8 | 1311 | 970 | 3 | clk | 122.3 | 120 |
| vsw_tracker | 7 | 1311 | 970 | 3 | clk | 115.0 | 100 |
| vsw_host_tx_arb | 8 | 1532 | 1510 | 0 | clk | 125.7 | 120 |
| vsw_host_tx_arb | 7 | 1532 | 1510 | 0 | clk | 121.4 | 100 |
| vsw_alloc_port | 8 | 338 | 432 | 0 | clk | 266.0 | 120 |
| vsw_alloc_port | 7 | 338 | 432 | 0 | clk | 233.0 | 100 |
| vsw_tlp_format | 8 | 440 | 259 | 0 | clk | 170.9 | 120 |
| vsw_tlp_format | 7 | 440 | 259 | 0 | clk | 152.6 | 100 |
| vsw_regs | 8 | 2787 | 1830 | 0 | clk | 153.1 | 120 |
| vsw_regs | 8 | 2787 | 1830 | 0 | hl_ref_clk | 455.0 | 120 |
| vsw_regs | 8 | 2787 | 1830 | 0 | hl_rx_clk | 436.1 | 120 |
| vsw_regs | 8 | 2787 | 1830 | 0 | sl_ref_clk | 390.6 | 120 |
| vsw_regs | 8 | 2787 | 1830 | 0 | sl_rx_clk | 375.8 | 120 |
| vsw_regs | 7 | 2787 | 1830 | 0 | clk | 130.3 | 100 |
| vsw_regs | 7 | 2787 | 1830 | 0 | hl_ref_clk | 405.7 | 100 |
| vsw_regs | 7 | 2787 | 1830 | 0 | hl_rx_clk | 278.9 | 100 |
| vsw_regs | 7 | 2787 | 1830 | 0 | sl_ref_clk | 358.2 | 100 |
| vsw_regs | 7 | 2787 | 1830 | 0 | sl_rx_clk | 322.3 | 100 |
| vsw_trace_PINS0 | 8 | 6371 | 4344 | 4 | core_clk | 141.5 | 133 |
| vsw_trace_PINS0 | 8 | 6371 | 4344 | 4 | ref_clk | 700.3 | 133 |
| vsw_trace_PINS0 | 8 | 6371 | 4344 | 4 | sdram_clk | 161.0 | 133 |
| vsw_trace_PINS0 | 7 | 6371 | 4344 | 4 | core_clk | 118.8 (miss) | 133 |
| vsw_trace_PINS0 | 7 | 6371 | 4344 | 4 | ref_clk | 559.9 | 133 |
| vsw_trace_PINS0 | 7 | 6371 | 4344 | 4 | sdram_clk | 139.1 | 133 |
| vsw_link_SOC0 | 8 | 3448 | 2053 | 3 | core_clk | 218.8 | 160 |
| vsw_link_SOC0 | 8 | 3448 | 2053 | 3 | rx_clk | 225.1 | 160 |
| vsw_link_SOC0 | 8 | 3448 | 2053 | 3 | tx_clk | 188.6 | 160 |
| vsw_link_SOC0 | 7 | 3448 | 2053 | 3 | core_clk | 197.7 | 160 |
| vsw_link_SOC0 | 7 | 3448 | 2053 | 3 | rx_clk | 177.9 | 160 |
| vsw_link_SOC0 | 7 | 3448 | 2053 | 3 | tx_clk | 167.2 | 160 |
| vsw_link_SOC1 | 8 | 4892 | 2687 | 6 | core_clk | 212.9 | 160 |
| vsw_link_SOC1 | 8 | 4892 | 2687 | 6 | rx_clk | 212.6 | 160 |
| vsw_link_SOC1 | 8 | 4892 | 2687 | 6 | tx_clk | 178.4 | 160 |
| vsw_link_SOC1 | 7 | 4892 | 2687 | 6 | core_clk | 185.1 | 160 |
| vsw_link_SOC1 | 7 | 4892 | 2687 | 6 | rx_clk | 186.1 | 160 |
| vsw_link_SOC1 | 7 | 4892 | 2687 | 6 | tx_clk | 155.3 (miss) | 160 |
| vsw_parser | 8 | 1657 | 1028 | 2 | core_clk | 178.4 | 160 |
| vsw_parser | 8 | 1657 | 1028 | 2 | rx_clk | 222.7 | 160 |
| vsw_parser | 7 | 1657 | 1028 | 2 | core_clk | 159.0 (miss) | 160 |
| vsw_parser | 7 | 1657 | 1028 | 2 | rx_clk | 176.3 | 160 |
| phy_pin_top_LPF1 | 8 | 4043 | 2392 | 0 | $glbnet$link[0].rx_clk | 182.5 | 160 |
| phy_pin_top_LPF1 | 8 | 4043 | 2392 | 0 | $glbnet$link[0].tx_clk | 266.7 | 160 |
| phy_pin_top_LPF1 | 8 | 4043 | 2392 | 0 | $glbnet$link[1].rx_clk | 178.3 | 160 |
| phy_pin_top_LPF1 | 8 | 4043 | 2392 | 0 | $glbnet$link[1].tx_clk | 279.8 | 160 |
| phy_pin_top_LPF1 | 8 | 4043 | 2392 | 0 | $glbnet$ref_clk$TRELLIS_IO_IN | 238.7 | 160 |
| phy_pin_top_LPF1 | 8 | 4043 | 2392 | 0 | $glbnet$sdram_clock | 251.4 | 160 |
| phy_pin_top_LPF1 | 8 | 4043 | 2392 | 0 | core_clk | 1154.7 | 160 |
| phy_pin_top_LPF1 | 7 | 4043 | 2392 | 0 | $glbnet$link[0].rx_clk | 145.2 (miss) | 160 |
| phy_pin_top_LPF1 | 7 | 4043 | 2392 | 0 | $glbnet$link[0].tx_clk | 221.0 | 160 |
| phy_pin_top_LPF1 | 7 | 4043 | 2392 | 0 | $glbnet$link[1].rx_clk | 156.3 (miss) | 160 |
| phy_pin_top_LPF1 | 7 | 4043 | 2392 | 0 | $glbnet$link[1].tx_clk | 224.4 | 160 |
| phy_pin_top_LPF1 | 7 | 4043 | 2392 | 0 | $glbnet$ref_clk$TRELLIS_IO_IN | 195.4 | 160 |
| phy_pin_top_LPF1 | 7 | 4043 | 2392 | 0 | $glbnet$sdram_clock | 194.2 | 160 |
| phy_pin_top_LPF1 | 7 | 4043 | 2392 | 0 | core_clk | 1009.1 | 160 |

Against the unit records' runs of the same RTL on seed 1 the route unit moved
from 120.8 to 110.2 MHz at speed 8 (0a18f86, 96.7 at speed 7 there, 93.5
here) and the queues repeated their figures of 1b7b21b. Only seed 1 was
run, and earlier records show single runs of near-identical logic moving by up
to 15 %, so a line within that of its aim is not a firm miss or pass.

What misses, with its cause (from the run records named):

| Line | Figure | Cause |
|---|---|---|
| route unit | 110.2 / 93.5 MHz | about six paths within 0.5 ns, mostly routing, the last the sweep's row copies (`runs/route-size-timing.md`) |
| downstream queue | 104.0 / 91.0 MHz | execute stage of the record pipeline, eight levels, three quarters routing (`runs/queue-timing-size.md`) |
| upstream queue | 109.2 / 91.5 MHz | class credit check in the select, which must give the record address in the same cycle (`runs/queue-timing-size.md`) |
| SoC link transmit, speed 7 | 155.3 MHz | replay ring output register through the output word select, five levels (`runs/link-word-clocks-g7.md`) |
| PHY receive word clocks, speed 7 (on the pins) | 145.2 and 156.3 MHz | the receive training control, from the rotate step through the synchronized acknowledgement into the pattern-send enable, six LUT levels (6.89 ns, 5.18 ns routing); read from the report, not fixed |

The whole-device figures of the same tree are in `runs/pnr-c76f74f.md`.
