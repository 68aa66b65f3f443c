# Out-of-context timing of every unit, c563d2e

`make ooc` on a clean export of c563d2e: each line of `flow/ooc_units.txt`
synthesized alone (`synth_ecp5 -nowidelut`, with its parameters) and placed
and routed out of context at speed 8 and 7 (`--placer static --seed 1`, `--freq`
at the aim of that line). The table below is the output of
`scripts/ooc_summary.py`. Figures are after routing, LUT-sized cells and EBR
after packing. The run took about 45 minutes on one core beside other runs.

The aims are about a third above the clock each unit runs at in the device:
120 and 100 MHz for the core clock, 160 MHz for the 120 MHz word clocks and
133 MHz for the 100 MHz SDRAM clock. The trace line uses 133 MHz for all its
clocks, so its core clock at speed 7 (124.3 MHz) is marked as a miss against
133 MHz but meets the core aim of 100 MHz. The register block's reference and
receive clocks only carry snapshot registers.

| Unit | Speed | LUT-sized cells | FF | EBR | Clock | Fmax (MHz) | Aim (MHz) |
|---|---|---|---|---|---|---|---|
| vsw_route | 8 | 19253 | 13602 | 80 | clk | 95.9 (miss) | 120 |
| vsw_route | 7 | 19253 | 13602 | 80 | clk | 89.0 (miss) | 100 |
| vsw_order_queue_UPSTREAM0 | 8 | 5525 | 3202 | 30 | clk | 95.2 (miss) | 120 |
| vsw_order_queue_UPSTREAM0 | 7 | 5525 | 3202 | 30 | clk | 84.3 (miss) | 100 |
| vsw_order_queue_UPSTREAM1 | 8 | 4997 | 3273 | 30 | clk | 93.1 (miss) | 120 |
| vsw_order_queue_UPSTREAM1 | 7 | 4997 | 3273 | 30 | clk | 88.0 (miss) | 100 |
| vsw_bridge_cfg | 8 | 4613 | 2323 | 14 | clk | 123.9 | 120 |
| vsw_bridge_cfg | 7 | 4613 | 2323 | 14 | clk | 117.4 | 100 |
| vsw_tracker | 8 | 1338 | 702 | 3 | clk | 118.3 (miss) | 120 |
| vsw_tracker | 7 | 1338 | 702 | 3 | clk | 115.6 | 100 |
| vsw_host_tx_arb | 8 | 895 | 324 | 0 | clk | 161.5 | 120 |
| vsw_host_tx_arb | 7 | 895 | 324 | 0 | clk | 137.9 | 100 |
| vsw_tlp_format | 8 | 355 | 177 | 0 | clk | 159.4 | 120 |
| vsw_tlp_format | 7 | 355 | 177 | 0 | clk | 137.6 | 100 |
| vsw_regs | 8 | 2568 | 1521 | 0 | clk | 134.4 | 120 |
| vsw_regs | 8 | 2568 | 1521 | 0 | hl_ref_clk | 442.9 | 120 |
| vsw_regs | 8 | 2568 | 1521 | 0 | hl_rx_clk | 435.2 | 120 |
| vsw_regs | 8 | 2568 | 1521 | 0 | sl_ref_clk | 355.0 | 120 |
| vsw_regs | 8 | 2568 | 1521 | 0 | sl_rx_clk | 287.9 | 120 |
| vsw_regs | 7 | 2568 | 1521 | 0 | clk | 116.2 | 100 |
| vsw_regs | 7 | 2568 | 1521 | 0 | hl_ref_clk | 399.4 | 100 |
| vsw_regs | 7 | 2568 | 1521 | 0 | hl_rx_clk | 332.2 | 100 |
| vsw_regs | 7 | 2568 | 1521 | 0 | sl_ref_clk | 323.1 | 100 |
| vsw_regs | 7 | 2568 | 1521 | 0 | sl_rx_clk | 281.5 | 100 |
| vsw_trace_PINS0 | 8 | 6240 | 4212 | 4 | core_clk | 142.2 | 133 |
| vsw_trace_PINS0 | 8 | 6240 | 4212 | 4 | ref_clk | 648.9 | 133 |
| vsw_trace_PINS0 | 8 | 6240 | 4212 | 4 | sdram_clk | 166.9 | 133 |
| vsw_trace_PINS0 | 7 | 6240 | 4212 | 4 | core_clk | 124.3 (miss) | 133 |
| vsw_trace_PINS0 | 7 | 6240 | 4212 | 4 | ref_clk | 610.9 | 133 |
| vsw_trace_PINS0 | 7 | 6240 | 4212 | 4 | sdram_clk | 143.0 | 133 |
| vsw_link_SOC0 | 8 | 3777 | 2005 | 3 | core_clk | 203.9 | 160 |
| vsw_link_SOC0 | 8 | 3777 | 2005 | 3 | rx_clk | 195.2 | 160 |
| vsw_link_SOC0 | 8 | 3777 | 2005 | 3 | tx_clk | 174.8 | 160 |
| vsw_link_SOC0 | 7 | 3777 | 2005 | 3 | core_clk | 192.1 | 160 |
| vsw_link_SOC0 | 7 | 3777 | 2005 | 3 | rx_clk | 148.7 (miss) | 160 |
| vsw_link_SOC0 | 7 | 3777 | 2005 | 3 | tx_clk | 145.6 (miss) | 160 |
| vsw_link_SOC1 | 8 | 4964 | 2605 | 5 | core_clk | 201.9 | 160 |
| vsw_link_SOC1 | 8 | 4964 | 2605 | 5 | rx_clk | 183.2 | 160 |
| vsw_link_SOC1 | 8 | 4964 | 2605 | 5 | tx_clk | 175.0 | 160 |
| vsw_link_SOC1 | 7 | 4964 | 2605 | 5 | core_clk | 176.8 | 160 |
| vsw_link_SOC1 | 7 | 4964 | 2605 | 5 | rx_clk | 158.7 (miss) | 160 |
| vsw_link_SOC1 | 7 | 4964 | 2605 | 5 | tx_clk | 150.7 (miss) | 160 |
| vsw_parser | 8 | 1533 | 930 | 2 | core_clk | 229.4 | 160 |
| vsw_parser | 8 | 1533 | 930 | 2 | rx_clk | 215.7 | 160 |
| vsw_parser | 7 | 1533 | 930 | 2 | core_clk | 212.3 | 160 |
| vsw_parser | 7 | 1533 | 930 | 2 | rx_clk | 187.1 | 160 |

The whole route unit comes out at 95.9 and 89.0 MHz here, against 106.18 and
90.03 MHz in the run of `runs/route-compiler-timing.md` on the same RTL. That
record synthesized the unit from its own file list; this flow reads every
file of `rtl/`. We have not found which difference moves speed 8 by 10 MHz,
and single seeds of the same logic have moved by up to 10 % before.

Misses against the aims: the route unit and both queues at both speeds, the
tracker at speed 8 by 1.7 MHz, and the link receive and transmit clocks at
speed 7. The PHYs need their pins and are timed only in the whole device
(`runs/pnr-full.md`).
