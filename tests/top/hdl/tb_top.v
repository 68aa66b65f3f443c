// Top-level testbench: vsw_top between the far-end lane models, with the
// board's reference oscillator and the trace SDRAM
`timescale 1ps/1ps

module tb_top #(
    parameter CORE_MHZ = 90
) ();
    reg ref_clk = 1'b0;
    always #5000 ref_clk = ~ref_clk;

    reg board_rst_n = 1'b0;

    // host link: the controller chip drives RX, we sample TX
    wire       host_rx_clk;
    wire [7:0] host_rx_d;
    wire       host_tx_clk;
    wire [7:0] host_tx_d;
    wire       host_word_clk;

    vsw_tb_far_tx host_far_tx (.pin_clk(host_rx_clk), .pin_data(host_rx_d), .word_clk(host_word_clk));

    /* verilator lint_off PINCONNECTEMPTY */
    vsw_tb_far_rx #(.SIDE_LANES(0)) host_far_rx (
        .pin_clk(host_tx_clk), .pin_data(host_tx_d), .pin_side(2'b00),
        .strobe(), .word(), .side(), .idles(), .pattern_event(), .word_end_ps());
    /* verilator lint_on PINCONNECTEMPTY */

    // SoC link, with the two side-channel lanes outbound
    wire       soc_rx_clk;
    wire [7:0] soc_rx_d;
    wire       soc_tx_clk;
    wire [7:0] soc_tx_d;
    wire [1:0] soc_tx_side;
    wire       soc_word_clk;

    vsw_tb_far_tx soc_far_tx (.pin_clk(soc_rx_clk), .pin_data(soc_rx_d), .word_clk(soc_word_clk));

    /* verilator lint_off PINCONNECTEMPTY */
    vsw_tb_far_rx #(.SIDE_LANES(2)) soc_far_rx (
        .pin_clk(soc_tx_clk), .pin_data(soc_tx_d), .pin_side(soc_tx_side),
        .strobe(), .word(), .side(), .idles(), .pattern_event(), .word_end_ps());
    /* verilator lint_on PINCONNECTEMPTY */

    // trace SDRAM
    wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [11:0] sdram_a;
    wire [3:0]  sdram_dqm;
    wire [31:0] sdram_dq;

    // Raised by a test that resets the SDRAM domain on purpose, so that the
    // refresh lapse during the reset costs the contents instead of failing.
    reg sdram_lapse_allowed = 1'b0;

    sdr_sdram sdram (
        .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
        .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a),
        .dq(sdram_dq), .dqm(sdram_dqm), .lapse_allowed(sdram_lapse_allowed));

    wire [3:0] led;

    vsw_top #(.CORE_MHZ(CORE_MHZ)) dut (
        .ref_clk(ref_clk), .board_rst_n(board_rst_n),
        .host_rx_clk(host_rx_clk), .host_rx_d(host_rx_d),
        .host_tx_clk(host_tx_clk), .host_tx_d(host_tx_d),
        .soc_rx_clk(soc_rx_clk), .soc_rx_d(soc_rx_d),
        .soc_tx_clk(soc_tx_clk), .soc_tx_d(soc_tx_d), .soc_tx_side(soc_tx_side),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dq(sdram_dq), .sdram_dqm(sdram_dqm),
        .led(led));

    // The synthesized netlist keeps none of these nets.
`ifndef VSW_NETLIST
    vsw_tb_ur_delay ur_delay (
        .clk(dut.core_clk),
        .rx_take(dut.host_rxh_valid && dut.host_rxh_ready), .rx_nh(dut.host_rxh_nh),
        .du_take(dut.du_valid && dut.du_ready), .du_nh(dut.du_nh));
`endif
endmodule
