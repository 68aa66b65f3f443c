// One link endpoint (PHY and link layer) against the far-end models, with the
// core side echoing every TLP back and answering register requests, so the
// Python partner can be brought up before the full design is integrated.
// With REGS=1 the register unit and the bridge configuration unit answer the
// register requests instead, behind a stand-in for the route-map compiler.
`timescale 1ps/1ps
`include "vsw_defs.vh"

module tb_link_pair #(
    parameter SOC         = 1,
    parameter REGS        = 0,
    parameter SWEEP_WORDS = 32,
    parameter CORE_PS     = 11111
) ();
    // reference clock and board reset
    reg ref_clk = 1'b0;
    always #5000 ref_clk = ~ref_clk;

    reg board_rst = 1'b1;
    reg core_clk = 1'b0;
    always #(CORE_PS / 2) core_clk = ~core_clk;

    wire tx_eclk, pll_locked;

    EHXPLLL #(.CLKI_DIV(5), .CLKFB_DIV(12), .CLKOP_DIV(2)) pll (
        .CLKI(ref_clk), .CLKFB(tx_eclk), .PHASESEL1(1'b0), .PHASESEL0(1'b0),
        .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0),
        .PLLWAKESYNC(1'b0), .RST(1'b0), .ENCLKOP(1'b1), .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .CLKOP(tx_eclk), .CLKOS(), .CLKOS2(),
        .CLKOS3(), .LOCK(pll_locked), .INTLOCK(), .REFCLK(), .CLKINTFB());

    wire ref_rst;
    wire core_rst;
    vsw_reset_sync ref_reset (.clk(ref_clk), .rst_in(board_rst | ~pll_locked), .rst_out(ref_rst));
    vsw_reset_sync core_reset (.clk(core_clk), .rst_in(ref_rst), .rst_out(core_rst));

    // far end
    wire       far_pin_clk;
    wire [7:0] far_pin_data;
    wire       far_word_clk;
    wire       dut_pin_clk;
    wire [7:0] dut_pin_data;
    wire [1:0] dut_pin_side;

    vsw_tb_far_tx far_tx (.pin_clk(far_pin_clk), .pin_data(far_pin_data), .word_clk(far_word_clk));

    /* verilator lint_off PINCONNECTEMPTY */
    vsw_tb_far_rx #(.SIDE_LANES(SOC != 0 ? 2 : 0)) far_rx (
        .pin_clk(dut_pin_clk), .pin_data(dut_pin_data), .pin_side(dut_pin_side),
        .strobe(), .word(), .side(), .idles(), .pattern_event(), .word_end_ps());
    /* verilator lint_on PINCONNECTEMPTY */

    // PHY
    wire        rx_clk, rx_rst, rx_freeze, tx_clk, tx_rst, tx_ready;
    wire [31:0] rx_word, tx_word;
    wire [7:0]  tx_side_word;
    wire        rx_word_valid, rx_link_up, link_resume, link_restart;
    wire        rx_framing_lost, dl_state_kept;
    wire        send_pattern, send_data, ack, kept, acks_sent;
    wire        train_done;
    wire [2:0]  link_state;
    wire [55:0] tap_centre;
    wire [63:0] window_width;
    wire [15:0] clock_retrains, framing_retrains, training_retrains;

    vsw_phy_rx #(.SWEEP_WORDS(SWEEP_WORDS)) phy_rx (
        .ref_clk(ref_clk), .ref_rst(ref_rst), .pin_clk(far_pin_clk), .pin_data(far_pin_data),
        .rx_clk(rx_clk), .rx_rst(rx_rst), .rx_freeze(rx_freeze), .rx_word(rx_word),
        .rx_word_valid(rx_word_valid), .rx_link_up(rx_link_up), .link_resume(link_resume),
        .link_restart(link_restart), .rx_framing_lost(rx_framing_lost),
        .dl_state_kept(dl_state_kept), .train_send_pattern(send_pattern),
        .train_send_data(send_data), .train_ack(ack), .train_kept(kept),
        .train_acks_sent(acks_sent), .train_done(train_done), .link_state(link_state),
        .tap_centre(tap_centre), .window_width(window_width),
        .retrain_clock_count(clock_retrains), .retrain_framing_count(framing_retrains),
        .retrain_training_count(training_retrains));

    vsw_phy_tx #(.SIDE_LANES(SOC != 0 ? 2 : 0)) phy_tx (
        .ref_clk(ref_clk), .ref_rst(ref_rst), .tx_eclk_in(tx_eclk), .tx_pll_locked(pll_locked),
        .tx_clk(tx_clk), .tx_rst(tx_rst), .tx_word(tx_word), .tx_side_word(tx_side_word),
        .tx_ready(tx_ready), .train_send_pattern(send_pattern), .train_send_data(send_data),
        .train_ack(ack), .train_kept(kept), .train_acks_sent(acks_sent),
        .pin_clk(dut_pin_clk), .pin_data(dut_pin_data), .pin_side(dut_pin_side));

    // link layer
    wire        rxs_valid, rxs_sop, rxs_eop, rxs_good, rxs_bad;
    wire [31:0] rxs_dw;
    reg         txf_wr_en = 1'b0;
    reg  [71:0] txf_wr_data = 72'd0;
    wire        txf_full;
    wire [9:0]  txf_free;
    reg         cr_valid = 1'b0;
    reg  [1:0]  cr_class = 2'd0;
    reg  [7:0]  cr_hdr = 8'd0;
    reg  [11:0] cr_data = 12'd0;
    wire        fc_valid, fc_per_port;
    wire [8:0]  fc_port;
    wire [1:0]  fc_class;
    wire [7:0]  fc_hdr;
    wire [11:0] fc_data;
    wire        rr_valid, rr_write;
    wire [6:0]  rr_tag;
    wire [19:0] rr_addr;
    wire [31:0] rr_wdata;
    wire        sc_valid;
    wire        sc_ready;
    wire [31:0] sc_dw;
    wire        sc_last;
    reg         echo_sc_valid = 1'b0;
    reg  [31:0] echo_sc_dw;
    reg         echo_sc_last;
    wire        echo_rr_ready;
    wire        rel_valid, rel_dropped;
    wire [8:0]  rel_idx;
    wire [2:0]  rel_gen;
    wire        link_down, st_rx_up, st_active, tx_frozen;
    wire [12:0] events;
    wire        rr_ready;
    reg         echo_rr_ready_q = 1'b0;

    vsw_link #(.SOC(SOC)) link (
        .core_clk(core_clk), .core_rst(core_rst),
        .rx_clk(rx_clk), .rx_rst(rx_rst), .rx_freeze(rx_freeze), .rx_word(rx_word),
        .rx_word_valid(rx_word_valid), .rx_link_up(rx_link_up), .link_resume(link_resume),
        .link_restart(link_restart), .rx_framing_lost(rx_framing_lost), .dl_state_kept(dl_state_kept),
        .tx_clk(tx_clk), .tx_rst(tx_rst), .tx_freeze(1'b0), .tx_frozen(tx_frozen), .tx_ready(tx_ready),
        .tx_word(tx_word), .tx_side_word(tx_side_word),
        .rxs_valid(rxs_valid), .rxs_dw(rxs_dw), .rxs_sop(rxs_sop), .rxs_eop(rxs_eop),
        .rxs_good(rxs_good), .rxs_bad(rxs_bad), .rxs_accept(1'b1),
        .txf_wr_en(txf_wr_en), .txf_wr_data(txf_wr_data), .txf_full(txf_full), .txf_free(txf_free),
        .cr_valid(cr_valid), .cr_class(cr_class), .cr_hdr(cr_hdr), .cr_data(cr_data),
        .fc_valid(fc_valid), .fc_ready(1'b1), .fc_per_port(fc_per_port), .fc_port(fc_port),
        .fc_class(fc_class), .fc_hdr(fc_hdr), .fc_data(fc_data),
        .rr_valid(rr_valid), .rr_ready(rr_ready), .rr_write(rr_write), .rr_tag(rr_tag),
        .rr_addr(rr_addr), .rr_wdata(rr_wdata),
        .sc_valid(sc_valid), .sc_ready(sc_ready), .sc_dw(sc_dw), .sc_last(sc_last),
        .rel_valid(rel_valid), .rel_ready(1'b1), .rel_index(rel_idx), .rel_gen(rel_gen),
        .rel_dropped(rel_dropped),
        .drop_soc(1'b0), .link_down(link_down), .st_rx_up(st_rx_up), .st_active(st_active),
        .ev_crc_error(events[0]), .ev_framing_error(events[1]), .ev_framing_lost(events[2]),
        .ev_rx_nullified(events[3]), .ev_duplicate(events[4]), .ev_rejected(events[5]),
        .ev_nak_received(events[6]), .ev_replay(events[7]), .ev_tx_nullified(events[8]),
        .ev_discarded(events[9]), .ev_underrun(events[10]), .ev_side_replay(events[11]),
        .ev_fc_dropped(events[12]));

    // event counts, readable from Python
    reg [31:0] event_count [0:12];
    reg [31:0] fc_updates = 32'd0;
    integer e;
    initial for (e = 0; e < 13; e = e + 1) event_count[e] = 32'd0;
    always @(posedge core_clk) begin
        for (e = 0; e < 13; e = e + 1)
            if (events[e])
                event_count[e] <= event_count[e] + 32'd1;
        if (fc_valid)
            fc_updates <= fc_updates + 32'd1;
    end

    reg [31:0] good_frames = 32'd0;
    reg [31:0] bad_frames = 32'd0;
    always @(posedge rx_clk) begin
        if (rxs_good) good_frames <= good_frames + 32'd1;
        if (rxs_bad) bad_frames <= bad_frames + 32'd1;
    end

    // echo: received TLPs are published whole into a commit FIFO
    wire        echo_full;
    wire        echo_empty;
    wire [33:0] echo_q;
    reg         echo_take;

    /* verilator lint_off PINCONNECTEMPTY */
    vsw_afifo #(.WIDTH(34), .DEPTH_LOG2(10), .COMMIT(1)) echo_fifo (
        .wr_clk(rx_clk), .wr_rst(core_rst), .wr_en(rxs_valid), .wr_data({rxs_sop, rxs_eop, rxs_dw}),
        .wr_commit(rxs_good), .wr_rollback(rxs_bad), .wr_full(echo_full), .wr_free(),
        .rd_clk(core_clk), .rd_rst(core_rst), .rd_en(echo_take), .rd_data(echo_q),
        .rd_empty(echo_empty), .rd_count());
    /* verilator lint_on PINCONNECTEMPTY */

    // core side: collect a frame, then write it whole into the TX FIFO
    reg [31:0] frame [0:79];
    reg [6:0]  frame_dws = 7'd0;
    reg        frame_ready = 1'b0;
    reg        echo_pending = 1'b0;
    reg [6:0]  write_index = 7'd0;
    reg        writing = 1'b0;
    reg [31:0] echoed = 32'd0;

    wire [6:0] frame_words = (frame_dws + 7'd1) >> 1;
    wire [7:0] dw0_ft = frame[1][31:24];
    wire [1:0] dw0_class = (dw0_ft[4:1] == 4'b0101) ? `VSW_CLASS_CPL :
                           ((dw0_ft[4:0] == 5'd0 && dw0_ft[6]) || dw0_ft[4:3] == 2'b10) ? `VSW_CLASS_P :
                           `VSW_CLASS_NP;
    wire [9:0] dw0_len = frame[1][9:0];

    always @(posedge core_clk) begin
        echo_take    <= 1'b0;
        txf_wr_en    <= 1'b0;
        cr_valid     <= 1'b0;
        echo_pending <= echo_take;

        if (echo_pending) begin
            if (echo_q[33])
                frame_dws = 7'd0;
            frame[frame_dws] <= echo_q[31:0];
            frame_dws = frame_dws + 7'd1;
            if (echo_q[32])
                frame_ready <= 1'b1;
        end else if (!echo_empty && !frame_ready && !echo_take && !writing) begin
            echo_take <= 1'b1;
        end

        if (frame_ready && !writing && txf_free >= {3'd0, frame_words}) begin
            writing     <= 1'b1;
            write_index <= 7'd0;
        end
        if (writing) begin
            txf_wr_en <= 1'b1;
            txf_wr_data[63:32] <= frame[2 * write_index];
            txf_wr_data[31:0]  <= (2 * write_index + 1 < frame_dws) ? frame[2 * write_index + 1] : 32'd0;
            txf_wr_data[`VSW_TW_FIRST]  <= write_index == 7'd0;
            txf_wr_data[`VSW_TW_LAST]   <= write_index == frame_words - 7'd1;
            txf_wr_data[`VSW_TW_SINGLE] <= write_index == frame_words - 7'd1 && frame_dws[0];
            txf_wr_data[68:64] <= {3'd0, dw0_class};
            write_index <= write_index + 7'd1;
            if (write_index == frame_words - 7'd1) begin
                writing     <= 1'b0;
                frame_ready <= 1'b0;
                echoed      <= echoed + 32'd1;
                cr_valid    <= 1'b1;
                cr_class    <= dw0_class;
                cr_hdr      <= 8'd1;
                cr_data     <= dw0_ft[6] ? ((dw0_len == 10'd0) ? 12'd256 : {4'd0, dw0_len[9:2]} + {11'd0, |dw0_len[1:0]}) : 12'd0;
            end
        end
    end

    // register requests: writes land in a small memory, reads return it
    reg [31:0] reg_mem [0:63];
    reg [1:0]  rsp_word = 2'd0;
    reg        rsp_busy = 1'b0;
    reg [6:0]  rsp_tag = 7'd0;
    reg [31:0] rsp_data = 32'd0;
    integer r;
    initial for (r = 0; r < 64; r = r + 1) reg_mem[r] = 32'hA5000000 | r;

    always @(posedge core_clk) begin
        echo_rr_ready_q <= !rsp_busy && !(rr_valid && echo_rr_ready_q);
        if (rr_valid && echo_rr_ready_q) begin
            echo_rr_ready_q <= 1'b0;
            rsp_busy <= 1'b1;
            rsp_word <= 2'd0;
            rsp_tag  <= rr_tag;
            rsp_data <= rr_write ? 32'd0 : reg_mem[rr_addr[7:2]];
            if (rr_write)
                reg_mem[rr_addr[7:2]] <= rr_wdata;
        end
        if (rsp_busy) begin
            echo_sc_valid <= 1'b1;
            if (echo_sc_valid && sc_ready) begin
                rsp_word <= rsp_word + 2'd1;
                if (rsp_word == 2'd2) begin
                    echo_sc_valid <= 1'b0;
                    rsp_busy <= 1'b0;
                end
            end
        end
    end

    always @(*) begin
        case (rsp_word)
            2'd0: echo_sc_dw = {`VSW_SCT_REGRSP, 8'd0, 10'd0, 11'd2};
            2'd1: echo_sc_dw = {rsp_tag, 1'b0, 24'd0};
            default: echo_sc_dw = rsp_data;
        endcase
        echo_sc_last = rsp_word == 2'd2;
    end
    assign echo_rr_ready = echo_rr_ready_q;

    // register unit and bridge configuration, for the firmware tests
    wire        regs_rr_ready, regs_sc_valid, regs_sc_last;
    wire [31:0] regs_sc_dw;
    wire        rb_valid, rb_write, rb_ack;
    wire [19:0] rb_addr;
    wire [31:0] rb_wdata, rb_rdata;
    wire        cfg_dirty;
    wire [15:0] cfg_write_gen;
    reg         map_live = 1'b0;
    reg  [15:0] map_live_gen = 16'd0;
    reg  [7:0]  compile_count = 8'd0;

    /* verilator lint_off PINCONNECTEMPTY */
    vsw_regs regs (
        .clk(core_clk), .rst(core_rst),
        .rr_valid(rr_valid && REGS != 0), .rr_write(rr_write), .rr_tag(rr_tag), .rr_addr(rr_addr),
        .rr_wdata(rr_wdata), .rr_ready(regs_rr_ready),
        .rb_valid(rb_valid), .rb_write(rb_write), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
        .rb_ack(rb_ack), .rb_rdata(rb_rdata),
        .ts_valid(1'b0), .ts_dw(32'd0), .ts_last(1'b0), .ts_ready(),
        .sc_valid(regs_sc_valid), .sc_dw(regs_sc_dw), .sc_last(regs_sc_last), .sc_ready(sc_ready),
        .hl_rx_clk(rx_clk), .hl_rx_rst(rx_rst), .hl_state(link_state), .hl_up(rx_link_up),
        .hl_win_centre(tap_centre), .hl_win_width(window_width),
        .hl_ref_clk(ref_clk), .hl_ref_rst(ref_rst), .hl_retrain_clock(clock_retrains),
        .hl_retrain_framing(framing_retrains), .hl_retrain_training(training_retrains),
        .sl_rx_clk(rx_clk), .sl_rx_rst(rx_rst), .sl_state(link_state), .sl_up(rx_link_up),
        .sl_win_centre(tap_centre), .sl_win_width(window_width),
        .sl_ref_clk(ref_clk), .sl_ref_rst(ref_rst), .sl_retrain_clock(clock_retrains),
        .sl_retrain_framing(framing_retrains), .sl_retrain_training(training_retrains),
        .ev(32'd0), .stall_valid(1'b0), .stall_port(9'd0),
        .trk_timeout(), .trk_cplid(), .trk_qrel_valid(), .trk_qrel_all(), .trk_qrel_index(),
        .trk_qrel_gen(), .trk_qrel_busy(1'b0), .trk_outstanding(10'd0), .trk_quarantined(10'd0),
        .trk_flushing(1'b0), .trk_drop_soc(1'b0), .trk_soc_down(1'b0),
        .host_cpl_short(1'b0));

    vsw_bridge_cfg bridge (
        .clk(core_clk), .rst(core_rst),
        .cfg_req_valid(1'b0), .cfg_req_nh(152'd0), .cfg_req_func(10'd0),
        .cfg_cpl_valid(), .cfg_cpl_nh(), .cfg_cpl_data(), .cfg_cpl_ready(1'b1),
        .br_rd_en(1'b0), .br_rd_index(10'd0), .br_rd_data(),
        .cfg_route_dirty(cfg_dirty), .cfg_write_gen(cfg_write_gen), .table_ready(),
        .map_live(map_live), .map_live_gen(map_live_gen),
        .rb_valid(rb_valid), .rb_write(rb_write), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
        .rb_ack(rb_ack), .rb_rdata(rb_rdata),
        .ev_cfg_read(), .ev_cfg_write(), .ev_commit(), .ev_refused());
    /* verilator lint_on PINCONNECTEMPTY */

    // stand-in compiler: a dirty table is live 200 cycles later
    always @(posedge core_clk) begin
        map_live <= 1'b0;
        if (cfg_dirty && compile_count == 8'd0)
            compile_count <= 8'd200;
        else if (compile_count == 8'd1) begin
            map_live     <= 1'b1;
            map_live_gen <= cfg_write_gen;
            compile_count <= 8'd0;
        end else if (compile_count != 8'd0)
            compile_count <= compile_count - 8'd1;
    end

    assign rr_ready = REGS != 0 ? regs_rr_ready : echo_rr_ready;
    assign sc_valid = REGS != 0 ? regs_sc_valid : echo_sc_valid;
    assign sc_dw    = REGS != 0 ? regs_sc_dw : echo_sc_dw;
    assign sc_last  = REGS != 0 ? regs_sc_last : echo_sc_last;
endmodule
