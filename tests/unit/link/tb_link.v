// Two link endpoints back to back at word level, through channels that drop,
// corrupt and delay words, with retrains, domain resets and core stalls.
// Endpoint A is the flavour under test, B is a host-flavour far end. Every
// frame's contents follow from its id, so the checkers only track ids.
`timescale 1ns/1ps
`include "vsw_defs.vh"

module tb_link;
`ifdef SOC_DUT
    localparam SOC = 1;
`else
    localparam SOC = 0;
`endif

    // run controls
    integer seed;
    integer cycles;
    integer corrupt_ppm;
    integer drop_ppm;
    integer retrain_every;
    integer reset_every;
    integer accept_ppm;
    integer idle_gap;
    integer core_ns_x1000;
    integer errors;
    integer i;
    integer k;
    integer rk;

    // clocks: A transmits on clk_a, B on clk_b, with a small frequency offset
    reg clk_a = 0;
    reg clk_b = 0;
    reg core_clk = 0;
    always #4.1667 clk_a = !clk_a;
    always #4.1707 clk_b = !clk_b;
    initial begin
        if (!$value$plusargs("core_ps=%d", core_ns_x1000))
            core_ns_x1000 = 13333;
        forever #(core_ns_x1000 / 2000.0) core_clk = !core_clk;
    end

    reg core_rst_a = 1;
    reg core_rst_b = 1;
    reg rx_rst_a = 1, tx_rst_a = 1, rx_rst_b = 1, tx_rst_b = 1;
    reg rx_freeze_a = 0, tx_freeze_a = 0;
    wire tx_frozen_a, tx_frozen_b;

    // PHY emulation: one link state for both directions
    reg link_up = 0;
    reg resume_a = 0, restart_a = 0, resume_b = 0, restart_b = 0;
    wire kept_a, kept_b;
    wire framing_lost_a, framing_lost_b;
    integer retrains = 0;
    integer restarts = 0;
    integer resumes = 0;

    // channel A to B (clk_a) and B to A (clk_b)
    wire [31:0] tx_word_a, tx_word_b;
    wire [7:0]  side_word_a, side_word_b;
    localparam DELAY = 6;
    reg  [32:0] pipe_ab [0:DELAY-1];
    reg  [32:0] pipe_ba [0:DELAY-1];
    reg  [31:0] inject_win [0:2];
    integer corrupted = 0;
    integer dropped = 0;
    reg     block_ab = 0;
    reg     block_ba = 0;
    reg     corrupt_ba = 0;

    function [31:0] mix(input [31:0] a, input [31:0] b);
        reg [31:0] x;
        begin
            x = a * 32'h9E3779B1 + b * 32'h85EBCA77 + 32'h165667B1;
            x = x ^ (x >> 15);
            x = x * 32'h2C1B3C6D;
            mix = x ^ (x >> 13);
        end
    endfunction

    // frame generator: TLP DWs of frame id (FH excluded)
    reg min_size = 0;

    // directed cases pick the frame kind and length
    integer force_cat = -1;
    integer force_len = 0;
    // B's frames (ids from 10000h) may be forced apart from A's
    integer force_cat_b = -1;
    integer force_len_b = 0;

    function [2:0] cat(input [31:0] id);
        cat = (id[16] && force_cat_b >= 0) ? force_cat_b[2:0] :
              force_cat >= 0 ? force_cat[2:0] : min_size ? 3'd0 : mix(id, 32'd7) % 8;
    endfunction

    function [9:0] data_len(input [31:0] id);
        data_len = (id[16] && force_len_b > 0) ? force_len_b[9:0] :
                   force_len > 0 ? force_len[9:0] :
                   (cat(id) == 3'd7) ? 10'd1 + mix(id, 32'd5) % 16 : 10'd1 + mix(id, 32'd99) % 64;
    endfunction

    function [31:0] dw0(input [31:0] id);
        case (cat(id))
        3'd0: dw0 = 32'h00000001;
        3'd1: dw0 = 32'h20000001;
        3'd2: dw0 = {3'b010, 5'b00000, 14'd0, data_len(id)};
        3'd3: dw0 = {3'b011, 5'b00000, 14'd0, data_len(id)};
        3'd4: dw0 = {3'b010, 5'b01010, 14'd0, data_len(id)};
        3'd5: dw0 = {3'b000, 5'b01010, 14'd0, 10'd1};
        3'd6: dw0 = {3'b010, 5'b00100, 14'd0, 10'd1};
        default: dw0 = {3'b011, 5'b00000, 6'd0, 1'b1, 7'd0, data_len(id)};
        endcase
    endfunction

    function integer tlp_dws(input [31:0] id);
        reg [31:0] d;
        begin
            d = dw0(id);
            tlp_dws = (d[29] ? 4 : 3) + (d[30] ? d[9:0] : 0) + (d[15] ? 1 : 0);
        end
    endfunction

    function [31:0] tlp_dw(input [31:0] id, input integer k);
        if (k == 0)
            tlp_dw = dw0(id);
        else if (k == 1)
            tlp_dw = {id[15:0], 16'h5A5A};
        else
            tlp_dw = mix(id, k) | 32'd1;
    endfunction

    function is_release(input [31:0] id);
        is_release = SOC == 0 && (cat(id) == 3'd4 || cat(id) == 3'd5);
    endfunction

    function is_soc_sourced(input [31:0] id);
        is_soc_sourced = SOC == 0 && id[1:0] == 2'd1;
    endfunction

    function [1:0] tlp_class(input [31:0] id);
        case (cat(id))
        3'd2, 3'd3, 3'd7: tlp_class = `VSW_CLASS_P;
        3'd4, 3'd5: tlp_class = `VSW_CLASS_CPL;
        default: tlp_class = `VSW_CLASS_NP;
        endcase
    endfunction

    // DUT wiring
    wire rxs_valid_a, rxs_sop_a, rxs_eop_a, rxs_good_a, rxs_bad_a;
    wire rxs_valid_b, rxs_sop_b, rxs_eop_b, rxs_good_b, rxs_bad_b;
    wire [31:0] rxs_dw_a, rxs_dw_b;
    reg  accept_a = 1, accept_b = 1;
    reg  refuse_a = 0;

    reg         txf_wr_en_a = 0, txf_wr_en_b = 0;
    reg  [71:0] txf_wr_data_a = 0, txf_wr_data_b = 0;
    wire [9:0]  txf_free_a, txf_free_b;
    wire        txf_full_a, txf_full_b;

    reg         cr_valid_a = 0, cr_valid_b = 0;
    reg  [1:0]  cr_class_a = 0, cr_class_b = 0;
    reg  [7:0]  cr_hdr_a = 0, cr_hdr_b = 0;
    reg  [11:0] cr_data_a = 0, cr_data_b = 0;

    wire        fc_valid_a, fc_valid_b, fc_per_port_a, fc_per_port_b;
    reg         fc_ready_a = 1, fc_ready_b = 1;
    wire [8:0]  fc_port_a, fc_port_b;
    wire [1:0]  fc_class_a, fc_class_b;
    wire [7:0]  fc_hdr_a, fc_hdr_b;
    wire [11:0] fc_data_a, fc_data_b;

    wire        rr_valid_a, rr_write_a;
    reg         rr_ready_a = 1;
    wire [6:0]  rr_tag_a;
    wire [19:0] rr_addr_a;
    wire [31:0] rr_wdata_a;

    reg         sc_valid_a = 0;
    wire        sc_ready_a;
    reg  [31:0] sc_dw_a = 0;
    reg         sc_last_a = 0;

    wire        rel_valid_a, rel_dropped_a;
    reg         rel_ready_a = 1;
    wire [8:0]  rel_index_a;
    wire [2:0]  rel_gen_a;
    reg         drop_soc_a = 0;
    wire        link_down_a, link_down_b;
    wire        ev_framing_lost_a;

    // the down timeout is cut to 2^12 core cycles so that an outage fits the run
    vsw_link #(.SOC(SOC), .DOWN_TIMEOUT_LOG2(12)) dut_a (
        .core_clk(core_clk), .core_rst(core_rst_a),
        .rx_clk(clk_b), .rx_rst(rx_rst_a), .rx_freeze(rx_freeze_a),
        .rx_word(pipe_ba[DELAY-1][31:0]), .rx_word_valid(pipe_ba[DELAY-1][32]),
        .rx_link_up(link_up), .link_resume(resume_a), .link_restart(restart_a),
        .rx_framing_lost(framing_lost_a), .dl_state_kept(kept_a),
        .tx_clk(clk_a), .tx_rst(tx_rst_a), .tx_freeze(tx_freeze_a), .tx_frozen(tx_frozen_a),
        .tx_ready(link_up), .tx_word(tx_word_a), .tx_side_word(side_word_a),
        .rxs_valid(rxs_valid_a), .rxs_dw(rxs_dw_a), .rxs_sop(rxs_sop_a), .rxs_eop(rxs_eop_a),
        .rxs_good(rxs_good_a), .rxs_bad(rxs_bad_a), .rxs_accept(accept_a),
        .txf_wr_en(txf_wr_en_a), .txf_wr_data(txf_wr_data_a), .txf_full(txf_full_a), .txf_free(txf_free_a),
        .cr_valid(cr_valid_a), .cr_class(cr_class_a), .cr_hdr(cr_hdr_a), .cr_data(cr_data_a),
        .fc_valid(fc_valid_a), .fc_ready(fc_ready_a), .fc_per_port(fc_per_port_a), .fc_port(fc_port_a),
        .fc_class(fc_class_a), .fc_hdr(fc_hdr_a), .fc_data(fc_data_a),
        .rr_valid(rr_valid_a), .rr_ready(rr_ready_a), .rr_write(rr_write_a), .rr_tag(rr_tag_a),
        .rr_addr(rr_addr_a), .rr_wdata(rr_wdata_a),
        .sc_valid(sc_valid_a), .sc_ready(sc_ready_a), .sc_dw(sc_dw_a), .sc_last(sc_last_a),
        .rel_valid(rel_valid_a), .rel_ready(rel_ready_a), .rel_index(rel_index_a), .rel_gen(rel_gen_a),
        .rel_dropped(rel_dropped_a),
        .drop_soc(drop_soc_a), .link_down(link_down_a), .st_rx_up(), .st_active(),
        .ev_crc_error(), .ev_framing_error(), .ev_framing_lost(ev_framing_lost_a), .ev_rx_nullified(), .ev_duplicate(),
        .ev_rejected(), .ev_nak_received(), .ev_replay(), .ev_tx_nullified(), .ev_discarded(),
        .ev_underrun(), .ev_side_replay(), .ev_fc_dropped());

    wire unused_b;
    vsw_link #(.SOC(0), .DOWN_TIMEOUT_LOG2(12)) dut_b (
        .core_clk(core_clk), .core_rst(core_rst_b),
        .rx_clk(clk_a), .rx_rst(rx_rst_b), .rx_freeze(1'b0),
        .rx_word(pipe_ab[DELAY-1][31:0]), .rx_word_valid(pipe_ab[DELAY-1][32]),
        .rx_link_up(link_up), .link_resume(resume_b), .link_restart(restart_b),
        .rx_framing_lost(framing_lost_b), .dl_state_kept(kept_b),
        .tx_clk(clk_b), .tx_rst(tx_rst_b), .tx_freeze(1'b0), .tx_frozen(tx_frozen_b),
        .tx_ready(link_up), .tx_word(tx_word_b), .tx_side_word(side_word_b),
        .rxs_valid(rxs_valid_b), .rxs_dw(rxs_dw_b), .rxs_sop(rxs_sop_b), .rxs_eop(rxs_eop_b),
        .rxs_good(rxs_good_b), .rxs_bad(rxs_bad_b), .rxs_accept(accept_b),
        .txf_wr_en(txf_wr_en_b), .txf_wr_data(txf_wr_data_b), .txf_full(txf_full_b), .txf_free(txf_free_b),
        .cr_valid(cr_valid_b), .cr_class(cr_class_b), .cr_hdr(cr_hdr_b), .cr_data(cr_data_b),
        .fc_valid(fc_valid_b), .fc_ready(fc_ready_b), .fc_per_port(fc_per_port_b), .fc_port(fc_port_b),
        .fc_class(fc_class_b), .fc_hdr(fc_hdr_b), .fc_data(fc_data_b),
        .rr_valid(), .rr_ready(1'b1), .rr_write(), .rr_tag(), .rr_addr(), .rr_wdata(),
        .sc_valid(1'b0), .sc_ready(), .sc_dw(32'd0), .sc_last(1'b0),
        .rel_valid(), .rel_ready(1'b1), .rel_index(), .rel_gen(), .rel_dropped(),
        .drop_soc(1'b0), .link_down(link_down_b), .st_rx_up(), .st_active(),
        .ev_crc_error(), .ev_framing_error(), .ev_framing_lost(), .ev_rx_nullified(), .ev_duplicate(),
        .ev_rejected(), .ev_nak_received(), .ev_replay(), .ev_tx_nullified(), .ev_discarded(),
        .ev_underrun(), .ev_side_replay(), .ev_fc_dropped());

    // ------------------------------------------------------------------
    // channels

    function [31:0] flip(input [31:0] w);
        flip = w ^ (32'd1 << ($urandom % 32));
    endfunction

    reg [31:0] word_in;
    reg        valid_in;

    always @(posedge clk_a) begin
        word_in  = tx_word_a;
        valid_in = link_up && !block_ab;
        if (link_up && ($urandom % 1000000) < corrupt_ppm) begin
            word_in = flip(word_in);
            corrupted = corrupted + 1;
        end
        if (link_up && ($urandom % 1000000) < drop_ppm) begin
            valid_in = 0;
            dropped = dropped + 1;
        end
        pipe_ab[0] <= {valid_in, word_in};
        for (i = 1; i < DELAY; i = i + 1)
            pipe_ab[i] <= pipe_ab[i - 1];
    end

    // Short frames that only a SoC sends are put into runs of three idle
    // words on the B to A lanes, leaving the third idle for the receiver.
    reg  [31:0] inject_q [0:63];
    integer inject_head = 0, inject_tail = 0;
    reg  [31:0] crc_tmp;
    reg  [31:0] w_ba;
    reg         v_ba;

    function [31:0] crc_word(input [31:0] crc_in, input [31:0] d);
        integer b;
        reg [31:0] c;
        begin
            c = crc_in;
            for (b = 31; b >= 0; b = b - 1)
                c = (c[31] ^ d[b]) ? ((c << 1) ^ 32'h04C11DB7) : (c << 1);
            crc_word = c;
        end
    endfunction

    task queue_dllp(input [31:0] w);
        begin
            if (inject_tail - inject_head < 60) begin
                inject_q[inject_tail % 64] = w;
                inject_tail = inject_tail + 1;
            end
        end
    endtask

    always @(posedge clk_b) begin
        inject_win[0] <= tx_word_b;
        inject_win[1] <= inject_win[0];
        inject_win[2] <= inject_win[1];
        w_ba = inject_win[2];
        if (inject_win[2] == 32'd0 && inject_win[1] == 32'd0 && inject_win[0] == 32'd0 &&
            inject_head != inject_tail && link_up) begin
            w_ba = inject_q[inject_head % 64];
            inject_win[2] <= ~crc_word(32'hFFFFFFFF, w_ba);
            inject_head = inject_head + 1;
        end
        v_ba = link_up && !block_ba;
        if (corrupt_ba && w_ba != 32'd0)
            w_ba = flip(w_ba);
        if (link_up && ($urandom % 1000000) < corrupt_ppm) begin
            w_ba = flip(w_ba);
            corrupted = corrupted + 1;
        end
        if (link_up && ($urandom % 1000000) < drop_ppm) begin
            v_ba = 0;
            dropped = dropped + 1;
        end
        pipe_ba[0] <= {v_ba, w_ba};
        for (i = 1; i < DELAY; i = i + 1)
            pipe_ba[i] <= pipe_ba[i - 1];
    end

    // ------------------------------------------------------------------
    // PHY: retrain on framing loss or on request, then resume or restart

    reg retrain_req = 0;
    reg verbose = 0;
    reg long_outage = 0;
    integer outages = 0;
    reg in_retrain = 0;

    task do_retrain;
        begin
            in_retrain = 1;
            retrains = retrains + 1;
            @(posedge clk_a) link_up <= 0;
            repeat (200 + $urandom % 300) @(posedge clk_a);
            // a long outage lets both ends declare the link down
            if (long_outage) begin
                repeat (10000) @(posedge clk_a);
                long_outage = 0;
                outages = outages + 1;
            end
            wait (!rx_rst_a && !tx_rst_a && !rx_rst_b && !tx_rst_b && !core_rst_a && !core_rst_b);
            repeat (20) @(posedge clk_a);
            @(posedge clk_a) link_up <= 1;
            repeat (4) @(posedge clk_a);
            if (verbose)
                $display("%0t retrain ends: kept %0d %0d", $time, kept_a, kept_b);
            if (kept_a && kept_b) begin
                resumes = resumes + 1;
                fork
                    begin @(posedge clk_b) resume_a <= 1; @(posedge clk_b) resume_a <= 0; end
                    begin @(posedge clk_a) resume_b <= 1; @(posedge clk_a) resume_b <= 0; end
                join
            end else begin
                restarts = restarts + 1;
                fork
                    begin @(posedge clk_b) restart_a <= 1; @(posedge clk_b) restart_a <= 0; end
                    begin @(posedge clk_a) restart_b <= 1; @(posedge clk_a) restart_b <= 0; end
                join
            end
            in_retrain = 0;
        end
    endtask

    always @(posedge clk_a)
        if (!in_retrain && (retrain_req || (link_up && (framing_lost_a || framing_lost_b)))) begin
            retrain_req <= 0;
            do_retrain;
        end

    // ------------------------------------------------------------------
    // core-side writers: whole frames on consecutive core cycles

    integer next_id_a = 0, next_id_b = 32'h10000, next_rr_b = 0;
    integer written_a = 0, written_b = 0;
    reg     writers_on = 0;
    reg [71:0] frame_words [0:1][0:40];
    integer frame_len_w [0:1];
    integer frame_pos [0:1];
    reg     frame_busy [0:1];
    integer gap_count [0:1];
    reg     soc_flag [0:65535];
    reg     rel_flag [0:65535];
    reg     drop_window [0:65535];

    task automatic build_frame(input integer side, input [31:0] id, input regreq);
        integer n, k, total;
        reg [31:0] dws [0:80];
        reg [31:0] fh;
        reg soc_src, rel;
        begin
            soc_src = side == 0 && is_soc_sourced(id);
            rel = side == 0 && is_release(id);
            if (regreq) begin
                fh = {`VSW_FT_REGREQ, 29'd0};
                dws[0] = fh;
                dws[1] = {id[0], id[7:1], 4'd0, id[17:0], 2'b00};
                dws[2] = mix(id, 32'd3);
                total = 3;
            end else begin
                fh = {`VSW_FT_TLP, 8'd0, id[8:0], id[11:0]};
                dws[0] = fh;
                n = tlp_dws(id);
                for (k = 0; k < n; k = k + 1)
                    dws[k + 1] = tlp_dw(id, k);
                total = n + 1;
            end
            frame_len_w[side] = (total + 1) / 2;
            for (k = 0; k < frame_len_w[side]; k = k + 1) begin
                frame_words[side][k] = 72'd0;
                frame_words[side][k][63:32] = dws[2 * k];
                frame_words[side][k][31:0]  = (2 * k + 1 < total) ? dws[2 * k + 1] : 32'd0;
            end
            frame_words[side][0][`VSW_TW_FIRST] = 1'b1;
            frame_words[side][0][`VSW_TW_RELEASE] = rel;
            frame_words[side][0][`VSW_TW_SOC_SOURCED] = soc_src;
            frame_words[side][0][`VSW_TW_CLASS] = tlp_class(id);
            frame_words[side][frame_len_w[side] - 1][`VSW_TW_LAST] = 1'b1;
            frame_words[side][frame_len_w[side] - 1][`VSW_TW_SINGLE] = total % 2;
            frame_pos[side] = 0;
            frame_busy[side] = 1;
        end
    endtask

    integer frames_limit;
    integer drop_lo = 0, drop_hi = 0;

    reg     load_on = 0;
    integer returned_hdr_a [0:2];
    integer returned_data_a [0:2];
    integer seen_hdr_b [0:2];
    integer seen_data_b [0:2];
    integer seen_hdr_a [0:2];
    integer portfc_sent = 0, portfc_seen = -1;
    reg     returns_on = 0;

    // credit loop: B sends Cpl only within the limit that A advertised, and
    // A returns each header a fixed time after its parser took the frame
    reg     loop_mode = 0;
    integer cpl_sent_b = 0;
    integer credit_waits_b = 0;
    real    return_ns = 150.0;
    real    return_at [0:4095];
    integer return_head = 0, return_tail = 0;
    // loop time: from B's write of a completion to the limit at B covering
    // the header that it returned
    real    written_at_b [0:4095];
    integer loop_covered = 0, loop_count = 0;
    real    loop_sum = 0.0, loop_worst = 0.0;

    reg     b_off = 0;
    reg     rate_mode = 0;
    reg [31:0] cur_id_a;
    reg [31:0] cur_id_b;

    // the next frame may follow the last word of this one at once
    integer free_after_a;
    always @(posedge core_clk) begin
        txf_wr_en_a <= 0;
        free_after_a = txf_free_a - 2;
        if (core_rst_a) begin
            frame_busy[0] = 0;
        end else if (frame_busy[0]) begin
            txf_wr_en_a   <= 1;
            txf_wr_data_a <= frame_words[0][frame_pos[0]];
            frame_pos[0] = frame_pos[0] + 1;
            free_after_a = free_after_a - (frame_len_w[0] - frame_pos[0]);
            if (frame_pos[0] == frame_len_w[0]) begin
                frame_busy[0] = 0;
                gap_count[0] = $urandom % (idle_gap + 1);
            end
        end
        if (core_rst_a || frame_busy[0]) begin
        end else if (gap_count[0] > 0) begin
            gap_count[0] = gap_count[0] - 1;
        end else if (writers_on && !link_down_a && next_id_a < frames_limit &&
                     free_after_a >= (tlp_dws(next_id_a) + 2) / 2 && !txf_full_a) begin
            build_frame(0, next_id_a, 0);
            soc_flag[next_id_a] = is_soc_sourced(next_id_a);
            rel_flag[next_id_a] = is_release(next_id_a);
            drop_window[next_id_a] = drop_soc_a;
            next_id_a = next_id_a + 1;
            written_a = written_a + 1;
        end
    end

    always @(posedge core_clk) begin
        txf_wr_en_b <= 0;
        if (core_rst_b) begin
            frame_busy[1] = 0;
        end else if (frame_busy[1]) begin
            txf_wr_en_b   <= 1;
            txf_wr_data_b <= frame_words[1][frame_pos[1]];
            frame_pos[1] = frame_pos[1] + 1;
            if (frame_pos[1] == frame_len_w[1]) begin
                frame_busy[1] = 0;
                // leave idle runs on the SoC lanes for SIDE_ACK and PORTFC
                gap_count[1] = $urandom % (idle_gap + 1) + (SOC != 0 ? 6 : 0);
            end
        end else if (gap_count[1] > 0) begin
            gap_count[1] = gap_count[1] - 1;
        end else if (loop_mode && (!writers_on || b_off || next_id_b >= 32'h10000 + 1000)) begin
        end else if (loop_mode && (seen_hdr_b[2] < 0 || ((seen_hdr_b[2] - cpl_sent_b) & 255) == 0)) begin
            credit_waits_b = credit_waits_b + 1;
        end else if (writers_on && !rate_mode && !b_off && !link_down_b &&
                     next_id_b < 32'h10000 + (loop_mode ? 1000 : frames_limit) && txf_free_b >= 40 && !txf_full_b) begin
            if (loop_mode) begin
                written_at_b[cpl_sent_b % 4096] = $realtime;
                cpl_sent_b = cpl_sent_b + 1;
            end
            if (SOC != 0 && !loop_mode && ($urandom % 6) == 0 && next_rr_b < frames_limit / 4) begin
                build_frame(1, next_rr_b, 1);
                next_rr_b = next_rr_b + 1;
            end else begin
                build_frame(1, next_id_b, 0);
`ifdef TRACE
                if ($time < 14400) $display("%0t  Bbuild %h len=%0d busy=%0d", $time, next_id_b, frame_len_w[1], frame_busy[1]);
`endif
                next_id_b = next_id_b + 1;
                written_b = written_b + 1;
            end
        end
    end

    // ------------------------------------------------------------------
    // parser models: collect the stream, check each good frame

    reg [31:0] got_a [0:127];
    reg [31:0] got_b [0:127];
    integer n_got_a = 0, n_got_b = 0;
    integer expect_b = 0;
    integer expect_a = 32'h10000;
    integer delivered_b = 0, delivered_a = 0;
    integer skipped_b = 0, skipped_a = 0;
    integer restarts_seen_b = 0, restarts_seen_a = 0;
    reg     delivered_flag [0:65535];
    reg [7:0] last_seq_b = 0;
    reg     skip_by_restart [0:65535];
    integer consumed_session_hdr [0:2];
    integer consumed_session_data [0:2];
    integer consumed_done_hdr [0:2];
    integer consumed_done_data [0:2];

    task automatic check_frame(input integer side, input integer n);
        integer id, k, expect_len, j;
        reg [31:0] fh, d;
        reg ok;
        begin
            fh = (side == 0) ? got_b[0] : got_a[0];
            d  = (side == 0) ? got_b[2] : got_a[2];
            id = (side == 0) ? {16'd0, d[31:16]} : {16'd1, d[31:16]};
            ok = 1;
            expect_len = tlp_dws(id) + 1;
            if (n != expect_len) begin
                $display("ERROR %0t side %0d frame %0h: %0d DWs, expected %0d", $time, side, id, n, expect_len);
                ok = 0;
            end
            for (k = 0; k + 1 < n && ok; k = k + 1) begin
                d = (side == 0) ? got_b[k + 1] : got_a[k + 1];
                if (d !== tlp_dw(id, k)) begin
                    $display("ERROR %0t side %0d frame %0h DW%0d %h expected %h", $time, side, id, k, d, tlp_dw(id, k));
                    ok = 0;
                end
            end
            if (side == 0 && SOC != 0 && fh[20:0] !== {id[8:0], id[11:0]}) begin
                $display("ERROR %0t frame %0h: header port and tracker fields %h", $time, id, fh[20:0]);
                ok = 0;
            end
            if (side == 0)
                last_seq_b = fh[`VSW_FH_SEQ];
            if (side == 0 && SOC == 0 && fh[20:0] !== 21'd0) begin
                $display("ERROR %0t frame %0h: host header fields not cleared %h", $time, id, fh[20:0]);
                ok = 0;
            end
            if (!ok)
                errors = errors + 1;

            // in order, no duplicates, gaps only across a restart or for dropped SoC frames
            if (side == 0) begin
                if (id < expect_b) begin
                    $display("ERROR %0t frame %0h delivered again or out of order (expected %0h)", $time, id, expect_b);
                    errors = errors + 1;
                end else begin
                    for (j = expect_b; j < id; j = j + 1) begin
                        if (restarts_seen_b > 0)
                            skip_by_restart[j] = 1;
                        else if (!(soc_flag[j] && j >= drop_lo && j < drop_hi)) begin
                            $display("ERROR %0t frame %0h lost (next delivered %0h)", $time, j, id);
                            errors = errors + 1;
                        end
                        skipped_b = skipped_b + 1;
                    end
                    restarts_seen_b = 0;
                    expect_b = id + 1;
                    delivered_b = delivered_b + 1;
                    delivered_flag[id] = 1;
                end
            end else begin
                if (id < expect_a) begin
                    $display("ERROR %0t B frame %0h delivered again or out of order (expected %0h)", $time, id, expect_a);
                    errors = errors + 1;
                end else begin
                    if (id > expect_a && restarts_seen_a == 0) begin
                        $display("ERROR %0t B frame %0h lost (next delivered %0h)", $time, expect_a, id);
                        errors = errors + 1;
                    end
                    skipped_a = skipped_a + id - expect_a;
                    restarts_seen_a = 0;
                    expect_a = id + 1;
                    delivered_a = delivered_a + 1;
                    if (loop_mode) begin
                        return_at[return_tail % 4096] = $realtime + return_ns;
                        return_tail = return_tail + 1;
                    end
                    consumed_session_hdr[tlp_class(id)] = consumed_session_hdr[tlp_class(id)] + 1;
                    consumed_session_data[tlp_class(id)] = consumed_session_data[tlp_class(id)] +
                        (dw0(id) & 32'h40000000 ? (dw0(id) % 1024 + 3) / 4 : 0);
                end
            end
        end
    endtask

    integer cycle_a = 0;
    integer first_b = -1, last_b = 0;
    always @(posedge clk_a) begin
        cycle_a = cycle_a + 1;
        if (rxs_good_b && accept_b) begin
            if (first_b < 0)
                first_b = cycle_a;
            last_b = cycle_a;
        end
    end

    // the strobe can share a cycle with the next frame's first DW
    always @(posedge clk_a) begin
        if (rxs_good_b && accept_b)
            check_frame(0, n_got_b);
        if (rxs_valid_b) begin
            if (rxs_sop_b)
                n_got_b = 0;
            got_b[n_got_b] = rxs_dw_b;
            n_got_b = n_got_b + 1;
        end
        accept_b <= ($urandom % 1000000) >= accept_ppm;
    end

    always @(posedge clk_b) begin
        if (rxs_good_a && accept_a)
            check_frame(1, n_got_a);
        if (rxs_valid_a) begin
            if (rxs_sop_a)
                n_got_a = 0;
            got_a[n_got_a] = rxs_dw_a;
            n_got_a = n_got_a + 1;
        end
        accept_a <= !refuse_a && ($urandom % 1000000) >= accept_ppm;
        if (restart_a) begin
            for (i = 0; i < 3; i = i + 1) begin
                consumed_done_hdr[i]  = consumed_done_hdr[i] + consumed_session_hdr[i];
                consumed_done_data[i] = consumed_done_data[i] + consumed_session_data[i];
                consumed_session_hdr[i]  = 0;
                consumed_session_data[i] = 0;
            end
        end
    end

    always @(posedge clk_a)
        if (restart_b) begin
            restarts_seen_b = restarts_seen_b + 1;
            restarts_seen_a = restarts_seen_a + 1;
        end

    // ------------------------------------------------------------------
    // register requests at A, in order

    integer expect_rr = 0;
    integer got_rr = 0;
    always @(posedge core_clk) begin
        if (rr_valid_a && rr_ready_a) begin
            if ({rr_addr_a[19:2]} < expect_rr[17:0] ||
                (rr_addr_a[19:2] > expect_rr[17:0] && restarts <= 1)) begin
                $display("ERROR %0t register request %0h, expected %0h", $time, rr_addr_a[19:2], expect_rr);
                errors = errors + 1;
            end
            if (rr_wdata_a !== mix({14'd0, rr_addr_a[19:2]}, 32'd3) ||
                rr_tag_a !== rr_addr_a[9:3] || rr_write_a !== rr_addr_a[2]) begin
                $display("ERROR %0t register request %0h fields", $time, rr_addr_a[19:2]);
                errors = errors + 1;
            end
            expect_rr = rr_addr_a[19:2] + 1;
            got_rr = got_rr + 1;
        end
        rr_ready_a <= ($urandom % 8) != 0;
        fc_ready_a <= ($urandom % 4) != 0;
        fc_ready_b <= loop_mode || ($urandom % 4) != 0;
        rel_ready_a <= ($urandom % 4) != 0;
    end

    // ------------------------------------------------------------------
    // credits: returns at A and B, limits seen at the far end


    always @(posedge core_clk) begin
        cr_valid_a <= 0;
        cr_valid_b <= 0;
        if (loop_mode && return_head != return_tail && return_at[return_head % 4096] <= $realtime) begin
            cr_valid_a <= 1;
            cr_class_a <= `VSW_CLASS_CPL;
            cr_hdr_a   <= 1;
            cr_data_a  <= 1;
            return_head = return_head + 1;
        end else if (returns_on && !core_rst_a && ($urandom % 16) == 0) begin
            cr_valid_a <= 1;
            cr_class_a <= $urandom % 3;
            cr_hdr_a   <= 1;
            cr_data_a  <= $urandom % 17;
        end
        if (cr_valid_a && !core_rst_a) begin
            returned_hdr_a[cr_class_a]  = returned_hdr_a[cr_class_a] + cr_hdr_a;
            returned_data_a[cr_class_a] = returned_data_a[cr_class_a] + cr_data_a;
        end
        if (fc_valid_b && fc_ready_b && !fc_per_port_b) begin
            seen_hdr_b[fc_class_b]  = fc_hdr_b;
            seen_data_b[fc_class_b] = fc_data_b;
            if (loop_mode && fc_class_b == `VSW_CLASS_CPL && load_on)
                while (((fc_hdr_b - 12 - loop_covered) & 255) > 0 && ((fc_hdr_b - 12 - loop_covered) & 255) < 128 &&
                       loop_covered < cpl_sent_b) begin
                    loop_sum = loop_sum + $realtime - written_at_b[loop_covered % 4096];
                    if ($realtime - written_at_b[loop_covered % 4096] > loop_worst)
                        loop_worst = $realtime - written_at_b[loop_covered % 4096];
                    loop_count = loop_count + 1;
                    loop_covered = loop_covered + 1;
                end
            else if (loop_mode && fc_class_b == `VSW_CLASS_CPL)
                loop_covered = cpl_sent_b - ((cpl_sent_b - fc_hdr_b + 12) & 255);
        end
        if (fc_valid_a && fc_ready_a) begin
            if (fc_per_port_a) begin
                if (fc_port_a !== 9'h155 || fc_class_a !== `VSW_CLASS_NP || fc_data_a !== {2'd0, fc_hdr_a[5:0], 4'd0}) begin
                    $display("ERROR %0t PORTFC fields port %h class %0d hdr %h data %h", $time,
                             fc_port_a, fc_class_a, fc_hdr_a, fc_data_a);
                    errors = errors + 1;
                end
                portfc_seen = fc_hdr_a;
            end else
                seen_hdr_a[fc_class_a] = fc_hdr_a;
        end
    end

    // ------------------------------------------------------------------
    // side channel receiver at the SoC end

    integer side_next_id = 0, side_expect = 0, side_got = 0, side_bad = 0;
    reg [31:0] side_body [0:300];
    reg [7:0]  side_seq_expect = 0;
    reg        side_nak_sched = 0;
    integer    zero_run = 0;
    integer    side_phase = 0;
    integer    side_state = 0;
    reg [31:0] side_dw;
    reg [31:0] side_crc;
    reg [31:0] side_head;
    integer    side_n = 0;
    integer    side_frame_id;
    integer    side_len;

    // frames written by the core: body DW k of side frame id
    function [31:0] side_word(input [31:0] id, input integer k);
        side_word = mix(id + 32'h5000_0000, k);
    endfunction

    function integer side_body_len(input [31:0] id);
        side_body_len = 1 + mix(id, 32'd77) % 64;
    endfunction

    task side_finish;
        reg [7:0] seq;
        integer k, id;
        reg ok;
        begin
            seq = side_head[`VSW_SC_SEQ];
            if (side_crc !== 32'd0 && ~side_crc == side_body[side_len]) begin
                if (seq == side_seq_expect) begin
                    id = side_body[0];
                    ok = id >= side_expect;
                    if (id > side_expect && restarts <= 1)
                        ok = 0;
                    for (k = 1; k < side_len; k = k + 1)
                        if (side_body[k] !== side_word(id, k))
                            ok = 0;
                    if (side_len != side_body_len(id) || !ok) begin
                        $display("ERROR %0t side frame %0d (expected %0d) len %0d", $time, id, side_expect, side_len);
                        errors = errors + 1;
                    end
                    side_expect = id + 1;
                    side_got = side_got + 1;
                    side_seq_expect = side_seq_expect + 1;
                    side_nak_sched = 0;
                    queue_dllp({3'b010, `VSW_DL_SIDE_ACK, 18'd0, seq});
                end else if (seq - side_seq_expect >= 8'd128) begin
                    queue_dllp({3'b010, `VSW_DL_SIDE_ACK, 18'd0, side_seq_expect - 8'd1});
                end else if (!side_nak_sched) begin
                    side_nak_sched = 1;
                    queue_dllp({3'b010, `VSW_DL_SIDE_NAK, 18'd0, side_seq_expect - 8'd1});
                end
                side_state = 1;
            end else begin
                side_bad = side_bad + 1;
                if (!side_nak_sched) begin
                    side_nak_sched = 1;
                    queue_dllp({3'b010, `VSW_DL_SIDE_NAK, 18'd0, side_seq_expect - 8'd1});
                end
                side_state = 0;
            end
        end
    endtask

    // states: 0 hunt for four zero bytes, 1 wait for a header byte, 2 in frame
    reg [7:0] side_byte;
    always @(posedge clk_a) begin
        side_byte = side_word_a;
        if (link_up && ($urandom % 1000000) < corrupt_ppm / 4)
            side_byte = side_byte ^ (8'd1 << ($urandom % 8));
        if (!link_up) begin
            side_state = 0;
            zero_run = 0;
        end else if (side_state == 0) begin
            zero_run = (side_byte == 0) ? zero_run + 1 : 0;
            if (zero_run >= 4)
                side_state = 1;
        end else if (side_state == 1) begin
            if (side_byte != 0) begin
                side_state = 2;
                side_phase = 1;
                side_dw = {24'd0, side_byte};
                side_n = -1;
            end
        end else begin
            side_dw = {side_dw[23:0], side_byte};
            side_phase = side_phase + 1;
            if (side_phase == 4) begin
                side_phase = 0;
                if (side_n == -1) begin
                    side_head = side_dw;
                    side_len = side_dw[`VSW_SC_LEN];
                    side_crc = crc_word(32'hFFFFFFFF, side_dw);
                    if (side_len == 0 || side_len > 256 || side_dw[31:29] == 3'b000) begin
                        side_state = 0;
                        side_bad = side_bad + 1;
                        if (!side_nak_sched) begin
                            side_nak_sched = 1;
                            queue_dllp({3'b010, `VSW_DL_SIDE_NAK, 18'd0, side_seq_expect - 8'd1});
                        end
                    end
                end else begin
                    side_body[side_n] = side_dw;
                    if (side_n < side_len)
                        side_crc = crc_word(side_crc, side_dw);
                end
                side_n = side_n + 1;
                if (side_state == 2 && side_n == side_len + 1)
                    side_finish;
            end
        end
    end

    // side frames from the core: DW 0 of the body is the frame id
    integer sc_pos = 0, sc_len = 0;
    reg     sc_busy = 0;
    always @(posedge core_clk) begin
        if (core_rst_a) begin
            sc_valid_a <= 0;
            sc_busy = 0;
        end else if (SOC != 0) begin
            if (sc_valid_a && sc_ready_a) begin
                sc_pos = sc_pos + 1;
                if (sc_pos == sc_len + 1) begin
                    sc_busy = 0;
                    side_next_id = side_next_id + 1;
                end
            end
            if (!sc_busy && writers_on && side_next_id < frames_limit / 8) begin
                sc_busy = 1;
                sc_pos = 0;
                sc_len = side_body_len(side_next_id);
            end
            if (sc_busy) begin
                sc_valid_a <= 1;
                sc_last_a  <= sc_pos == sc_len;
                if (sc_pos == 0)
                    sc_dw_a <= {`VSW_SCT_TRACE, 8'd0, 10'd0, sc_len[10:0]};
                else if (sc_pos == 1)
                    sc_dw_a <= side_next_id;
                else
                    sc_dw_a <= side_word(side_next_id, sc_pos - 1);
            end else
                sc_valid_a <= 0;
        end
    end

    // PORTFC from the SoC end, a rising limit for one port
    always @(posedge clk_b)
        if (SOC != 0 && returns_on && link_up && ($urandom % 3000) == 0) begin
            portfc_sent = (portfc_sent + 1) % 64;
            queue_dllp({3'b010, `VSW_DL_PORTFC, 1'b1, 9'h155, portfc_sent[5:0], portfc_sent[5:0], 4'd0});
        end

    // ------------------------------------------------------------------
    // tracker release reports at A (host flavour)

    // frame ids stay below 4096 here, so the tracker field names the frame
    integer rel_expect = 0;
    integer rel_id;
    integer rel_count = 0, rel_drop_count = 0;
    reg     rel_seen [0:65535];
    reg     rel_was_dropped [0:65535];
    reg     rel_forgiven [0:65535];

    always @(posedge core_clk)
        if (rel_valid_a && rel_ready_a) begin
            rel_id = {rel_index_a, rel_gen_a};
            if (rel_id < rel_expect || !rel_flag[rel_id]) begin
                $display("ERROR %0t release %h out of order or not a release frame", $time, rel_id);
                errors = errors + 1;
            end
            for (rk = rel_expect; rk < rel_id; rk = rk + 1)
                if (rel_flag[rk] && !rel_forgiven[rk]) begin
                    $display("ERROR %0t release for frame %0h missing before %0h", $time, rk, rel_id);
                    errors = errors + 1;
                end
            rel_seen[rel_id] = 1;
            rel_was_dropped[rel_id] = rel_dropped_a;
            rel_count = rel_count + 1;
            if (rel_dropped_a)
                rel_drop_count = rel_drop_count + 1;
            rel_expect = rel_id + 1;
        end

    // ------------------------------------------------------------------
    // domain resets of A alone, in mid-traffic

    integer rx_resets = 0, tx_resets = 0, core_resets = 0;
    integer freeze_wait;

    task reset_rx_a;
        begin
            @(posedge clk_b) rx_freeze_a <= 1;
            @(posedge clk_b);
            @(posedge clk_b) rx_rst_a <= 1;
            @(posedge clk_a) link_up <= 0;
            repeat (30) @(posedge clk_b);
            @(posedge clk_b) rx_rst_a <= 0;
            @(posedge clk_b) rx_freeze_a <= 0;
            if (rxs_valid_a) begin
                $display("ERROR %0t A delivered a word in the first cycle after its RX reset", $time);
                errors = errors + 1;
            end
            rx_resets = rx_resets + 1;
        end
    endtask

    task reset_tx_a;
        begin
            @(posedge clk_a) tx_freeze_a <= 1;
            freeze_wait = 0;
            while (!tx_frozen_a) begin
                @(posedge clk_a);
                freeze_wait = freeze_wait + 1;
            end
            if (freeze_wait > 74) begin
                $display("ERROR %0t tx_frozen took %0d cycles", $time, freeze_wait);
                errors = errors + 1;
            end
            @(posedge clk_a) tx_rst_a <= 1;
            link_up <= 0;
            repeat (30) @(posedge clk_a);
            @(posedge clk_a) tx_rst_a <= 0;
            @(posedge clk_a) tx_freeze_a <= 0;
            if (tx_word_a !== 32'd0) begin
                $display("ERROR %0t A sent a word in the first cycle after its TX reset", $time);
                errors = errors + 1;
            end
            tx_resets = tx_resets + 1;
        end
    endtask

    task reset_core_a;
        begin
            @(posedge core_clk) core_rst_a <= 1;
            link_up <= 0;
            // a core reset loses the TX FIFO and the tracker with it
            for (rk = 0; rk < next_id_a; rk = rk + 1)
                if (!rel_seen[rk])
                    rel_forgiven[rk] = 1;
            repeat (10) @(posedge core_clk);
            @(posedge core_clk) core_rst_a <= 0;
            core_resets = core_resets + 1;
        end
    endtask

`ifdef TRACE
    always @(posedge clk_a)
        if (tx_word_a != 0) $display("%0t A>B %h st=%0d", $time, tx_word_a, dut_a.transmitter.state);
    always @(posedge clk_b)
        if (tx_word_b != 0) $display("%0t B>A %h st=%0d", $time, tx_word_b, dut_b.transmitter.state);
    always @(negedge clk_b)
        if ($time > 14000 && $time < 14300)
            $display("%0t  Btx st=%0d hv=%0d take=%0d pop=%0d first=%0d last=%0d single=%0d cnt=%0d word=%h data=%h",
                     $time, dut_b.transmitter.state, dut_b.transmitter.head_valid, dut_b.transmitter.fifo_take,
                     dut_b.transmitter.head_pop, dut_b.transmitter.head_first, dut_b.transmitter.head_last,
                     dut_b.transmitter.head_single, dut_b.transmitter.fifo_count, tx_word_b, dut_b.transmitter.fifo_data[63:0]);
    always @(posedge core_clk)
        if (txf_wr_en_b && $time < 14400) $display("%0t  Bwr %h", $time, txf_wr_data_b);
    always @(negedge clk_b)
        if ($time > 14150 && $time < 14320)
            $display("%0t  Arx st=%0d in=%h v=%0d nrs=%0d exp=%0d match=%0d deliv=%0d fin=%0d pub=%0d",
                     $time, dut_a.receiver.state, dut_a.receiver.in_word, dut_a.receiver.in_valid,
                     dut_a.receiver.next_rcv_seq, dut_a.receiver.expect_seq, dut_a.receiver.seq_match,
                     dut_a.receiver.delivering, dut_a.receiver.fin_good, dut_a.receiver.publish);
    always @(posedge clk_a)
        if (rxs_good_b || rxs_bad_b) $display("%0t B rx good=%0d bad=%0d n=%0d", $time, rxs_good_b, rxs_bad_b, n_got_b);
    always @(posedge clk_b)
        if (rxs_good_a || rxs_bad_a) $display("%0t A rx good=%0d bad=%0d n=%0d", $time, rxs_good_a, rxs_bad_a, n_got_a);
`endif

    // ------------------------------------------------------------------
    // replay counterexample cases from tests/cases/replay_cex_*.yaml

    reg [8*16-1:0] case_name;
    integer naks_b = 0;
    integer nullified_b = 0;
    integer max_outstanding_a = 0;
    integer out_a;
    reg     down_seen_a = 0;
    reg [7:0] start_seq_a [0:15];
    integer starts_a = 0;

    always @(posedge clk_b)
        if (dut_b.transmitter.start_nak)
            naks_b = naks_b + 1;
    always @(posedge clk_a)
        if (dut_b.receiver.ev_nullified)
            nullified_b = nullified_b + 1;
    always @(posedge clk_a) begin
        out_a = (dut_a.transmitter.next_seq - dut_a.transmitter.acked_seq - 8'd1) & 8'hFF;
        if (out_a > max_outstanding_a)
            max_outstanding_a = out_a;
        if (dut_a.transmitter.start_frame && starts_a < 16) begin
            start_seq_a[starts_a] = dut_a.transmitter.header_dw[`VSW_FH_SEQ];
            starts_a = starts_a + 1;
        end
    end
    always @(posedge core_clk)
        if (link_down_a && writers_on)
            down_seen_a = 1;

    // replays and waits for ring room at both ends
    integer replays_a = 0, replays_b = 0;
    integer room_waits_a = 0, room_waits_b = 0;
    integer busy_a = 0, busy_b = 0, span_a = 0, span_b = 0;
    always @(posedge clk_a) begin
        if (load_on) begin
            span_a = span_a + 1;
            busy_a = busy_a + (tx_word_a != 32'd0);
        end
        if (dut_a.transmitter.ev_replay)
            replays_a = replays_a + 1;
        if (dut_a.transmitter.at_idle && dut_a.transmitter.frame_go && !dut_a.transmitter.room_q)
            room_waits_a = room_waits_a + 1;
    end
    integer naks_a = 0, timer_expiries_b = 0;
    always @(posedge clk_b) begin
        if (dut_b.transmitter.replay_timer == {11{1'b1}})
            timer_expiries_b = timer_expiries_b + 1;
        if (dut_a.receiver.nak_event)
            naks_a = naks_a + 1;
        if (load_on) begin
            span_b = span_b + 1;
            busy_b = busy_b + (tx_word_b != 32'd0);
        end
        if (dut_b.transmitter.ev_replay)
            replays_b = replays_b + 1;
        if (dut_b.transmitter.at_idle && dut_b.transmitter.frame_go && !dut_b.transmitter.room_q)
            room_waits_b = room_waits_b + 1;
    end

    // Toggle synchronizers of A: events in and out. Events closer together
    // than the destination can sample may merge, so more out than in is a
    // phantom. A core reset may lose an event in flight.
    integer sync_in [0:15];
    integer sync_out [0:15];
    integer framing_lost_core_a = 0;

    initial
        for (k = 0; k < 16; k = k + 1) begin
            sync_in[k] = 0;
            sync_out[k] = 0;
        end

`define COUNT_SYNC(inst, n) \
    always @(posedge dut_a.inst.src_clk) \
        if (!dut_a.inst.src_rst && dut_a.inst.src_pulse) sync_in[n] = sync_in[n] + 1; \
    always @(posedge dut_a.inst.dst_clk) \
        if (dut_a.inst.dst_pulse) sync_out[n] = sync_out[n] + 1;

    `COUNT_SYNC(ev0, 0)
    `COUNT_SYNC(ev1, 1)
    `COUNT_SYNC(ev2, 2)
    `COUNT_SYNC(ev3, 3)
    `COUNT_SYNC(ev4, 4)
    `COUNT_SYNC(ev5, 5)
    `COUNT_SYNC(ev6, 6)
    `COUNT_SYNC(ev7, 7)
    `COUNT_SYNC(ev8, 8)
    `COUNT_SYNC(ev9, 9)
    `COUNT_SYNC(ev10, 10)
    `COUNT_SYNC(ev11, 11)
    `COUNT_SYNC(ev12, 12)
    `COUNT_SYNC(sync_nak, 13)
    `COUNT_SYNC(sync_ackreq, 14)
    `COUNT_SYNC(sync_resume, 15)

    always @(posedge core_rst_a)
        for (rk = 0; rk < 16; rk = rk + 1)
            sync_in[rk] = sync_out[rk];

    always @(posedge core_clk)
        if (core_rst_a)
            framing_lost_core_a = 0;
        else if (ev_framing_lost_a)
            framing_lost_core_a = framing_lost_core_a + 1;

    task check_sync_counts;
        for (rk = 0; rk < 16; rk = rk + 1)
            if (sync_out[rk] > sync_in[rk]) begin
                $display("ERROR toggle synchronizer %0d of A gave %0d events for %0d", rk, sync_out[rk], sync_in[rk]);
                errors = errors + 1;
            end
    endtask

    // what A's transmitter starts first once it is active again
    reg     start_watch = 0;
    reg     active_was_a = 0;
    reg     first_watch = 0;
    reg     frame_watch = 0;
    reg     first_is_gap = 0;
    reg     first_frame_replayed = 0;
    always @(posedge clk_a) begin
        if (start_watch && dut_a.transmitter.active && !active_was_a) begin
            start_watch = 0;
            first_watch = 1;
            frame_watch = 1;
        end
        if (first_watch && (dut_a.transmitter.start_gap || dut_a.transmitter.start_nak ||
                            dut_a.transmitter.start_ack || dut_a.transmitter.start_fc ||
                            dut_a.transmitter.start_replay || dut_a.transmitter.resume_replay ||
                            dut_a.transmitter.start_frame)) begin
            first_watch = 0;
            first_is_gap = dut_a.transmitter.start_gap;
        end
        if (frame_watch && (dut_a.transmitter.start_replay || dut_a.transmitter.start_frame)) begin
            frame_watch = 0;
            first_frame_replayed = dut_a.transmitter.start_replay;
        end
        active_was_a = dut_a.transmitter.active;
    end

    task case_check(input ok, input [8*64-1:0] what);
        if (!ok) begin
            $display("ERROR %0t case %0s: %0s", $time, case_name, what);
            errors = errors + 1;
        end
    endtask

    integer load_len;
    integer min_rate;
    real    rate_t0, rate_t1;

    task run_case;
        integer n;
        begin
            b_off = 1;
            returns_on = 0;
            if (case_name == "handshake") begin
                // three frames go through, T0 is lost, the transmitter end
                // restarts clean and T1 follows
                force_cat = 0;
                frames_limit = 3;
                wait (delivered_b == 3);
                block_ab = 1;
                frames_limit = 4;
                wait (starts_a == 4);
                repeat (50) @(posedge clk_a);
                down_seen_a = 0;
                reset_core_a;
                retrain_req = 1;
                repeat (5) @(posedge clk_a);
                wait (!in_retrain && link_up);
                block_ab = 0;
                frames_limit = 5;
                repeat (3000) @(posedge clk_a);
                case_check(delivered_b == 4 && !delivered_flag[3] && delivered_flag[4], "delivered is not [T1]");
                case_check(down_seen_a, "link not declared down");
                case_check(last_seq_b == 8'd0, "T1 not at sequence number 0");
                case_check(restarts == 2, "no clean restart");
            end else if (case_name == "nullified") begin
                // N0 (SoC-sourced, long) is nullified in flight, T0 takes its number
                next_id_a = 1;
                expect_b = 1;
                drop_lo = 1;
                drop_hi = 2;
                force_cat = 2;
                force_len = 64;
                frames_limit = 2;
                wait (starts_a == 1);
                @(posedge core_clk) drop_soc_a = 1;
                wait (dut_a.transmitter.ev_nullified);
                repeat (4) @(posedge core_clk);
                drop_soc_a = 0;
                n = naks_b;
                force_cat = 0;
                force_len = 0;
                frames_limit = 3;
                repeat (2000) @(posedge clk_a);
                case_check(!delivered_flag[1] && delivered_flag[2], "delivered is not [T0]");
                case_check(naks_b == n, "the nullified frame was NAKed");
                case_check(nullified_b == 1, "receiver did not see one nullified frame");
                case_check(starts_a == 2 && start_seq_a[0] == start_seq_a[1], "T0 does not reuse N0's number");
            end else if (case_name == "window") begin
                // no acknowledgements come back, the first frame is lost, the rest pile up
                force_cat = 0;
                block_ba = 1;
                block_ab = 1;
                frames_limit = 200;
                wait (starts_a == 1);
                repeat (6) @(posedge clk_a);
                block_ab = 0;
                // checked before the 2,048-cycle replay timer can fire
                repeat (1500) @(posedge clk_a);
                case_check(naks_b >= 1, "T1 ahead of the lost T0 did not cause a NAK");
                case_check(delivered_b == 0, "a frame was delivered before T0");
                repeat (1500) @(posedge clk_a);
                case_check(max_outstanding_a <= 128, "more than 128 frames outstanding");
                block_ba = 0;
                repeat (8000) @(posedge clk_a);
                case_check(delivered_b == 200, "not all 200 frames delivered");
            end else if (case_name == "full_load") begin
                // longest TLPs both ways at once on a clean link, with credit
                // returns so that FC updates compete for the wire too
                b_off = 0;
                returns_on = 1;
                idle_gap = 0;
                force_cat = 2;
                force_len = 64;
                repeat (200) @(posedge clk_a);
                replays_a = 0;
                replays_b = 0;
                frames_limit = 400;
                wait (delivered_b >= 50 && delivered_a >= 50);
                load_on = 1;
                wait (delivered_b >= 300 && delivered_a >= 300);
                load_on = 0;
                wait (delivered_b == 400 && delivered_a == 400);
                returns_on = 0;
                repeat (3000) @(posedge clk_a);
                $display("full_load: replays %0d %0d, ring waits %0d %0d, wires busy %0d/1000 %0d/1000",
                         replays_a, replays_b, room_waits_a, room_waits_b,
                         busy_a * 1000 / span_a, busy_b * 1000 / span_b);
                case_check(busy_a * 100 >= span_a * 98 && busy_b * 100 >= span_b * 98, "the load did not fill both wires");
                case_check(replays_a == 0 && replays_b == 0, "a replay on an error-free link under load");
                case_check(room_waits_a == 0 && room_waits_b == 0, "a transmitter waited for ring room");
            end else if (case_name == "refused") begin
                // A's parser refuses every frame for 1,500 cycles, many replay
                // round trips, and each replay gets a NAK of its own, so B
                // never waits for its replay timer
                force_cat_b = 0;
                b_off = 0;
                frames_limit = 300;
                wait (delivered_a >= 20);
                n = naks_a;
                replays_b = 0;
                refuse_a = 1;
                repeat (1500) @(posedge clk_b);
                refuse_a = 0;
                wait (delivered_a == 300 && delivered_b == 300);
                repeat (3000) @(posedge clk_a);
                $display("refused: NAKs from A %0d, replays at B %0d, B replay timer expiries %0d",
                         naks_a - n, replays_b, timer_expiries_b);
                case_check(naks_a - n >= 10, "the refused replays did not each get a NAK");
                case_check(timer_expiries_b == 0, "B waited for its replay timer");
            end else if (case_name == "resume_order") begin
                // three frames unacknowledged and a fourth waiting in the TX
                // FIFO when the link resumes: the idle word, then the replay
                force_cat = 0;
                frames_limit = 20;
                wait (delivered_b == 20);
                repeat (300) @(posedge clk_a);
                block_ba = 1;
                frames_limit = 23;
                wait (delivered_b == 23);
                repeat (50) @(posedge clk_a);
                n = resumes;
                retrain_req = 1;
                wait (!link_up);
                start_watch = 1;
                frames_limit = 24;
                wait (link_up);
                block_ba = 0;
                wait (!in_retrain);
                repeat (3000) @(posedge clk_a);
                case_check(resumes == n + 1, "the link did not resume");
                case_check(!start_watch && !first_watch && !frame_watch, "no frame after the resume");
                case_check(first_is_gap, "the first start after the resume is not the idle word");
                case_check(first_frame_replayed, "a new frame went ahead of the replay");
                case_check(delivered_b == 24, "not all 24 frames delivered");
            end else if (case_name == "event_resets") begin
                // framing lost once, with a receive reset in its retrain, then
                // a transmit reset alone: each event counts once
                force_cat_b = 0;
                b_off = 0;
                frames_limit = 300;
                wait (delivered_a >= 20);
                corrupt_ba = 1;
                wait (framing_lost_a);
                corrupt_ba = 0;
                reset_rx_a;
                repeat (5) @(posedge clk_a);
                wait (!in_retrain && link_up);
                repeat (2000) @(posedge clk_a);
                reset_tx_a;
                retrain_req = 1;
                repeat (5) @(posedge clk_a);
                wait (!in_retrain && link_up);
                wait (delivered_a == 300);
                repeat (3000) @(posedge clk_a);
                $display("event_resets: framing lost %0d at the core, resumes %0d in %0d out, NAK requests %0d in %0d out",
                         framing_lost_core_a, sync_in[15], sync_out[15], sync_in[13], sync_out[13]);
                case_check(sync_in[2] == 1, "framing was not lost exactly once");
                case_check(framing_lost_core_a == 1, "one framing loss not counted once");
                case_check(sync_out[15] == sync_in[15], "resumes in and out differ");
            end else if (case_name == "credit_loop") begin
                // One-DW completions from B, paced by the Cpl credit that A
                // advertises, while A's wire carries writes of load_len DWs
                // back to back (none for 0). The rate is taken over the middle
                // 600 completions.
                if (!$value$plusargs("load_len=%d", load_len)) load_len = 64;
                if (!$value$plusargs("min_rate=%d", min_rate)) min_rate = 0;
                if (!$value$plusargs("return_ns=%f", return_ns)) return_ns = 150.0;
                loop_mode = 1;
                b_off = 0;
                idle_gap = 0;
                force_cat = 2;
                force_len = load_len;
                force_cat_b = 4;
                force_len_b = 1;
                frames_limit = load_len > 0 ? 5000 : 0;
                wait (delivered_a >= 200);
                rate_t0 = $realtime;
                n = credit_waits_b;
                load_on = 1;
                wait (delivered_a >= 800);
                rate_t1 = $realtime;
                load_on = 0;
                frames_limit = next_id_a;
                $display("credit_loop: load %0d DWs, %0.2f M/s over 600 completions, %0d core cycles without credit, loop mean %0.1f ns worst %0.1f ns, A wire busy %0d/1000, replays %0d %0d",
                         load_len, 600.0 * 1000.0 / (rate_t1 - rate_t0), credit_waits_b - n,
                         loop_sum / loop_count, loop_worst, busy_a * 1000 / span_a, replays_a, replays_b);
                case_check(600.0 * 1000.0 / (rate_t1 - rate_t0) >= min_rate / 100.0, "completion rate below its floor");
                if (load_len > 0)
                    case_check(busy_a * 100 >= span_a * 97, "the load did not fill A's wire");
                wait (delivered_a == 1000);
                repeat (3000) @(posedge clk_a);
            end else begin
                $display("ERROR unknown case %0s", case_name);
                errors = errors + 1;
            end
        end
    endtask


    // ------------------------------------------------------------------
    // scenario

    integer soak;
    integer outage_at;
    integer drop_at;
    integer reset_kind;
    integer want;

    initial begin
        errors = 0;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        verbose = $test$plusargs("verbose");
        if (!$value$plusargs("outage_at=%d", outage_at)) outage_at = 0;
        if (!$value$plusargs("drop_at=%d", drop_at)) drop_at = 6000;
        if (!$value$plusargs("frames=%d", frames_limit)) frames_limit = 3000;
        if (!$value$plusargs("corrupt_ppm=%d", corrupt_ppm)) corrupt_ppm = 300;
        if (!$value$plusargs("drop_ppm=%d", drop_ppm)) drop_ppm = 200;
        if (!$value$plusargs("retrain_every=%d", retrain_every)) retrain_every = 40000;
        if (!$value$plusargs("reset_every=%d", reset_every)) reset_every = 0;
        if (!$value$plusargs("accept_ppm=%d", accept_ppm)) accept_ppm = 2000;
        if (!$value$plusargs("idle_gap=%d", idle_gap)) idle_gap = 3;
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 400000;
        if ($test$plusargs("rate")) begin
            rate_mode = 1;
            min_size = 1;
        end
        i = $urandom(seed);
        for (k = 0; k < 65536; k = k + 1) begin
            soc_flag[k] = 0; rel_flag[k] = 0; drop_window[k] = 0; delivered_flag[k] = 0;
            skip_by_restart[k] = 0; rel_seen[k] = 0; rel_was_dropped[k] = 0; rel_forgiven[k] = 0;
        end
        for (k = 0; k < 3; k = k + 1) begin
            returned_hdr_a[k] = 0; returned_data_a[k] = 0; seen_hdr_b[k] = -1; seen_data_b[k] = -1;
            seen_hdr_a[k] = -1;
            consumed_session_hdr[k] = 0; consumed_session_data[k] = 0;
            consumed_done_hdr[k] = 0; consumed_done_data[k] = 0;
        end
        for (k = 0; k < DELAY; k = k + 1) begin
            pipe_ab[k] = 0; pipe_ba[k] = 0;
        end
        inject_win[0] = 0; inject_win[1] = 0; inject_win[2] = 0;
        frame_busy[0] = 0; frame_busy[1] = 0; gap_count[0] = 0; gap_count[1] = 0;

        repeat (5) @(posedge core_clk);
        core_rst_a = 0; core_rst_b = 0;
        repeat (5) @(posedge clk_a);
        rx_rst_a = 0; tx_rst_a = 0; rx_rst_b = 0; tx_rst_b = 0;
        retrain_req = 1;
        wait (link_up && !in_retrain);
        writers_on = 1;
        returns_on = !rate_mode;

        if ($value$plusargs("case=%s", case_name)) begin
            corrupt_ppm = 0;
            drop_ppm = 0;
            accept_ppm = 0;
            run_case;
            cycles = 0;
        end

        // traffic with errors, retrains and resets
        soak = 0;
        while (soak < cycles && (next_id_a < frames_limit || (!rate_mode && next_id_b < 32'h10000 + frames_limit))) begin
            @(posedge clk_a);
            soak = soak + 1;
            if (retrain_every > 0 && soak % retrain_every == retrain_every / 2 && !in_retrain)
                retrain_req = 1;
            if (outage_at > 0 && soak == outage_at && !in_retrain) begin
                long_outage = 1;
                retrain_req = 1;
            end
            if (reset_every > 0 && soak % reset_every == 0 && !in_retrain && link_up) begin
                reset_kind = (soak / reset_every) % 3;
                if (verbose)
                    $display("%0t reset kind %0d", $time, reset_kind);
                if (reset_kind == 0)
                    reset_rx_a;
                else if (reset_kind == 1)
                    reset_tx_a;
                else
                    reset_core_a;
                retrain_req = 1;
            end
            // SoC-sourced frames from the last undelivered one on may go
            if (SOC == 0 && soak == drop_at) begin
                drop_soc_a = 1;
                drop_lo = expect_b;
                drop_hi = 32'h7FFFFFFF;
            end
            if (SOC == 0 && soak == drop_at + 3000) begin
                drop_soc_a = 0;
                drop_hi = next_id_a;
            end
        end

        // drain on a clean channel
        writers_on = 0;
        returns_on = 0;
        corrupt_ppm = 0;
        drop_ppm = 0;
        accept_ppm = 0;
        wait (!in_retrain);
        if (!link_up)
            retrain_req = 1;
        repeat (6000) @(posedge clk_a);
        if (SOC != 0) begin
            portfc_sent = (portfc_sent + 1) % 64;
            queue_dllp({3'b010, `VSW_DL_PORTFC, 1'b1, 9'h155, portfc_sent[5:0], portfc_sent[5:0], 4'd0});
        end
        repeat (6000) @(posedge clk_a);

        // every frame written before the last restart-free stretch arrived
        if (expect_b > next_id_a) begin
            $display("ERROR A to B: last delivered %0h, written %0h", expect_b - 1, next_id_a);
            errors = errors + 1;
        end
        if (rate_mode)
            $display("RATE frames=%0d cycles=%0d per_1000=%0d", delivered_b, last_b - first_b,
                     (delivered_b - 1) * 1000 / (last_b - first_b));
        if (restarts <= 1 && (expect_b != next_id_a || expect_a != next_id_b)) begin
            $display("ERROR frames missing at the end: A to B %0h of %0h, B to A %0h of %0h",
                     expect_b, next_id_a, expect_a, next_id_b);
            errors = errors + 1;
        end

        // the credit limit seen at B for each class
        for (k = 0; k < 3; k = k + 1) begin
            want = (k == 0 ? 12 : k == 1 ? 8 : 12) + returned_hdr_a[k] - consumed_done_hdr[k];
            if (core_resets == 0 && seen_hdr_b[k] != (want % 256 + 256) % 256) begin
                $display("ERROR class %0d header limit at B %0d, expected %0d", k, seen_hdr_b[k], (want % 256 + 256) % 256);
                errors = errors + 1;
            end
            want = (k == 0 ? 124 : k == 1 ? 8 : 124) + returned_data_a[k] - consumed_done_data[k];
            if (core_resets == 0 && seen_data_b[k] != (want % 4096 + 4096) % 4096) begin
                $display("ERROR class %0d data limit at B %0d, expected %0d", k, seen_data_b[k], (want % 4096 + 4096) % 4096);
                errors = errors + 1;
            end
            if (seen_hdr_a[k] < 0) begin
                $display("ERROR class %0d: A never received B's credit limit", k);
                errors = errors + 1;
            end
        end

        // releases: dropped exactly when not delivered, unless a restart took it
        if (SOC == 0) begin
            for (k = 0; k < next_id_a; k = k + 1)
                if (rel_flag[k]) begin
                    if (!rel_seen[k] && !rel_forgiven[k]) begin
                        $display("ERROR frame %0h: no release report", k);
                        errors = errors + 1;
                    end else if (rel_was_dropped[k] && delivered_flag[k]) begin
                        $display("ERROR frame %0h reported dropped but delivered", k);
                        errors = errors + 1;
                    end else if (!rel_was_dropped[k] && !delivered_flag[k] && !skip_by_restart[k]) begin
                        $display("ERROR frame %0h reported sent but never delivered", k);
                        errors = errors + 1;
                    end
                end
        end

        if (SOC != 0) begin
            if (restarts <= 1 && (side_expect != side_next_id || expect_rr != next_rr_b)) begin
                $display("ERROR side frames %0d of %0d, register requests %0d of %0d",
                         side_expect, side_next_id, expect_rr, next_rr_b);
                errors = errors + 1;
            end
            if (portfc_seen != portfc_sent) begin
                $display("ERROR last PORTFC seen %0d, sent %0d", portfc_seen, portfc_sent);
                errors = errors + 1;
            end
        end

        check_sync_counts;

        $display("SUMMARY soc=%0d written_a=%0d delivered_b=%0d skipped_b=%0d written_b=%0d delivered_a=%0d skipped_a=%0d rr=%0d side=%0d/%0d side_bad=%0d releases=%0d dropped=%0d corrupted=%0d lost=%0d retrains=%0d resumes=%0d restarts=%0d outages=%0d rx_resets=%0d tx_resets=%0d core_resets=%0d",
                 SOC, written_a, delivered_b, skipped_b, written_b, delivered_a, skipped_a, got_rr,
                 side_got, side_next_id, side_bad, rel_count, rel_drop_count, corrupted, dropped,
                 retrains, resumes, restarts, outages, rx_resets, tx_resets, core_resets);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #50_000_000;
        $display("FAIL timeout");
        $finish;
    end
endmodule
