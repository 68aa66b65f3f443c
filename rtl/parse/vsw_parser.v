// TLP parser and normalizer for one link, in the receive word clock.
// The header is decoded while the frame arrives and payload DWs are packed two
// to a word as they come. The normalized header is written one cycle after the
// last DW, and both FIFOs publish on a good CRC and roll back otherwise, so the
// core never sees a fragment. A malformed TLP is published as a flagged header
// with no payload.
`include "vsw_defs.vh"

module vsw_parser #(
    parameter FROM_SOC        = 0,
    parameter HDR_DEPTH_LOG2  = 5,
    parameter PAY_DEPTH_LOG2  = 9,
    parameter MAX_PAYLOAD_DW  = 64,
    // advertised credits, {Cpl, NP, P}
    parameter [23:0] CREDIT_HDR  = {8'd12, 8'd8, 8'd12},
    parameter [35:0] CREDIT_DATA = {12'd124, 12'd8, 12'd124}
) (
    // receive word clock
    input  wire                   rx_clk,
    input  wire                   rx_rst,

    input  wire                   rxs_valid,
    input  wire [31:0]            rxs_dw,
    input  wire                   rxs_sop,
    input  wire                   rxs_eop,
    input  wire                   rxs_good,
    input  wire                   rxs_bad,
    output wire                   rxs_accept,

    output reg                    pub_done,
    output reg                    pub_lost,
    output wire [23:0]            cr_adv_hdr,
    output wire [35:0]            cr_adv_data,
    output reg  [23:0]            cr_rcvd_hdr,
    output reg  [35:0]            cr_rcvd_data,

    // core clock
    input  wire                   core_clk,
    input  wire                   core_rst,

    output reg                    rxh_valid,
    output wire [`VSW_NH_W-1:0]   rxh_nh,
    input  wire                   rxh_ready,

    output reg                    rxp_valid,
    output wire [`VSW_PW_W-1:0]   rxp_word,
    input  wire                   rxp_ready,

    output reg                    ev_lost,
    output reg                    ev_malformed
);
    assign cr_adv_hdr  = CREDIT_HDR;
    assign cr_adv_data = CREDIT_DATA;

    // FIFO write side follows the core reset only
    wire fifo_wr_rst;
    vsw_reset_sync fifo_reset (.clk(rx_clk), .rst_in(core_rst), .rst_out(fifo_wr_rst));

    // A receive reset leaves the write pointers wherever the frame stopped, so
    // we roll them back on every edge during the reset and on the first edge
    // after it.
    reg after_reset;
    always @(posedge rx_clk or posedge rx_rst)
        if (rx_rst)
            after_reset <= 1'b1;
        else
            after_reset <= 1'b0;

    // Frame state
    reg        in_frame;
    reg        is_tlp;
    reg [10:0] count;
    reg [10:0] count_plus1;
    reg [10:0] count_plus2;
    // one flag per header DW (count == 0 to 3), so the header captures and
    // their wide enables start from a single flop
    reg [3:0]  at_dw;
    reg [8:0]  fh_port;
    reg [8:0]  fh_trk_idx;
    reg [2:0]  fh_trk_gen;
    reg [31:0] dw0, dw1, dw2, dw3;

    // decode of DW0, valid from TLP DW 1 onward
    reg        four_dw;
    reg        has_data;
    reg        kind_mem;
    reg        kind_io;
    reg        kind_cfg;
    reg        kind_cpl;
    reg        reserved_type;
    reg [10:0] length;
    reg [1:0]  tlp_class;
    reg [10:0] data_start;
    reg [10:0] data_end;
    reg        bad_length;
    reg        crosses_4k;
    reg        payload_to_fifo;
    // The frame's DW count is judged a cycle early from the count it will
    // have, so the header write sees one flop instead of two compares.
    reg        size_bad;

    // DW0 decode, combinational on the arriving word
    wire [7:0]  ft_in     = rxs_dw[31:24];
    wire [9:0]  len_field = rxs_dw[9:0];
    wire [10:0] len_in    = (len_field == 10'd0) ? 11'd1024 : {1'b0, len_field};
    wire in_mem = (ft_in == `VSW_FT_MRD32) || (ft_in == `VSW_FT_MRD64) ||
                  (ft_in == `VSW_FT_MWR32) || (ft_in == `VSW_FT_MWR64);
    wire in_io  = (ft_in == `VSW_FT_IORD) || (ft_in == `VSW_FT_IOWR);
    wire in_cfg = (ft_in == `VSW_FT_CFGRD0) || (ft_in == `VSW_FT_CFGWR0) ||
                  (ft_in == `VSW_FT_CFGRD1) || (ft_in == `VSW_FT_CFGWR1);
    wire in_cpl = (ft_in == `VSW_FT_CPL) || (ft_in == `VSW_FT_CPLD);
    wire in_msg = (ft_in[7] == 1'b0) && (ft_in[5:3] == 3'b110);
    wire in_data = ft_in[6];
    wire in_4dw  = ft_in[5];
    // The credit class follows the Type field alone, as the sender's does,
    // so a malformed CplLk or 3DW message is counted as Cpl or P.
    wire [4:0] in_type  = ft_in[4:0];
    wire [1:0] in_class = in_type[4:1] == 4'b0101 ? `VSW_CLASS_CPL :
                          (in_type == 5'd0 && in_data) || in_type[4:3] == 2'b10 ? `VSW_CLASS_P :
                                                                                   `VSW_CLASS_NP;

    wire tlp_dw   = rxs_valid && in_frame && is_tlp && !rxs_sop;
    // Where the next DW falls is worked out one DW ahead, which keeps the
    // length compares off the payload write path. DW 1 is never data. The
    // count's successors are kept in registers so no adder feeds the compares.
    reg  in_data_region;
    reg  last_data;

    // Frame end. The header is written the cycle after the last DW, and the
    // FIFOs publish once both that write and the CRC strobe have happened.
    reg        end_seen;
    reg        hdr_written;
    reg        strobe_seen;
    reg        strobe_good;
    reg        hdr_wr_en;
    reg [`VSW_NH_W-1:0] hdr_wr_data;
    reg        frame_malformed;
    reg [1:0]  frame_class;
    reg [8:0]  frame_data_credits;
    reg        frame_is_tlp;
    reg        frame_hdr_lost;

    wire strobe_now    = rxs_good || rxs_bad;
    // The link layer ends a frame cut by a freeze or a link drop with rxs_bad
    // before its last DW. We close it as a bad frame, so it is rolled back.
    wire cut_now       = rxs_bad && in_frame && !(rxs_valid && rxs_eop);
    wire publish_ready = hdr_written && (strobe_seen || strobe_now);

    // Payload packing
    reg        half;
    reg [31:0] pending;
    reg        pay_wr_en;
    reg [71:0] pay_wr_data;
    reg        frame_lost;
    wire       pay_full;
    wire       hdr_full;

    // 4 KB crossing, tested on the DW that holds address bits 11:2
    wire [10:0] addr_dw_low = {1'b0, rxs_dw[11:2]};
    wire        addr_dw_here = kind_mem && (four_dw ? at_dw[3] : at_dw[2]);

    always @(posedge rx_clk or posedge rx_rst) begin
        if (rx_rst) begin
            in_frame        <= 1'b0;
            is_tlp          <= 1'b0;
            count           <= 11'd0;
            count_plus1     <= 11'd1;
            count_plus2     <= 11'd2;
            at_dw           <= 4'b0001;
            fh_port         <= 9'd0;
            fh_trk_idx      <= 9'd0;
            fh_trk_gen      <= 3'd0;
            dw0             <= 32'd0;
            dw1             <= 32'd0;
            dw2             <= 32'd0;
            dw3             <= 32'd0;
            four_dw         <= 1'b0;
            has_data        <= 1'b0;
            kind_mem        <= 1'b0;
            kind_io         <= 1'b0;
            kind_cfg        <= 1'b0;
            kind_cpl        <= 1'b0;
            reserved_type   <= 1'b0;
            length          <= 11'd0;
            tlp_class           <= 2'd0;
            data_start      <= 11'd3;
            data_end        <= 11'd3;
            bad_length      <= 1'b0;
            crosses_4k      <= 1'b0;
            payload_to_fifo <= 1'b0;
            in_data_region  <= 1'b0;
            last_data       <= 1'b0;
            half            <= 1'b0;
            pending         <= 32'd0;
            pay_wr_en       <= 1'b0;
            pay_wr_data     <= 72'd0;
            frame_lost      <= 1'b0;
            size_bad        <= 1'b1;
        end else begin
            pay_wr_en <= 1'b0;
            size_bad  <= tlp_dw ? (count_plus1 < 11'd3) || (count_plus1 != data_end) :
                                  (count < 11'd3) || (count != data_end);

            // frame header
            if (rxs_valid && rxs_sop) begin
                in_frame   <= 1'b1;
                is_tlp     <= (rxs_dw[`VSW_FH_TYPE] == `VSW_FT_TLP);
                count      <= 11'd0;
                count_plus1 <= 11'd1;
                count_plus2 <= 11'd2;
                at_dw      <= 4'b0001;
                fh_port    <= FROM_SOC ? rxs_dw[`VSW_FH_PORT] : 9'd0;
                fh_trk_idx <= FROM_SOC ? rxs_dw[`VSW_FH_TRK_IDX] : 9'd0;
                fh_trk_gen <= FROM_SOC ? rxs_dw[`VSW_FH_TRK_GEN] : 3'd0;
                dw0        <= 32'd0;
                dw1        <= 32'd0;
                dw2        <= 32'd0;
                dw3        <= 32'd0;
                crosses_4k <= 1'b0;
                half       <= 1'b0;
                in_data_region <= 1'b0;
                last_data      <= 1'b0;
            end

            if (tlp_dw) begin
                if (count != 11'h7FF) begin
                    count       <= count_plus1;
                    count_plus1 <= count_plus2;
                    count_plus2 <= count_plus2 + 11'd1;
                end
                at_dw <= {at_dw[2:0], 1'b0};
                in_data_region <= !at_dw[0] && (count_plus1 >= data_start) &&
                                  (count_plus1 < data_end);
                last_data      <= !at_dw[0] && (count_plus2 == data_end);

                // header words
                if (at_dw[0]) begin
                    dw0           <= rxs_dw;
                    four_dw       <= in_4dw;
                    has_data      <= in_data;
                    kind_mem      <= in_mem;
                    kind_io       <= in_io;
                    kind_cfg      <= in_cfg;
                    kind_cpl      <= in_cpl;
                    reserved_type <= !(in_mem || in_io || in_cfg || in_cpl || in_msg);
                    length        <= in_data || ft_in == `VSW_FT_MRD32 || ft_in == `VSW_FT_MRD64 ?
                                     len_in : {1'b0, len_field};
                    tlp_class         <= in_class;
                    data_start    <= in_4dw ? 11'd4 : 11'd3;
                    data_end      <= (in_4dw ? 11'd4 : 11'd3) + (in_data ? len_in : 11'd0);
                    payload_to_fifo <= in_data && !in_cfg;
                    bad_length    <= ((in_cfg || in_io) && len_field != 10'd1) ||
                                     (in_data && !in_cfg && !in_io && len_in > MAX_PAYLOAD_DW);
                end
                if (at_dw[1])
                    dw1 <= rxs_dw;
                if (at_dw[2])
                    dw2 <= rxs_dw;
                if (at_dw[3] && (four_dw || kind_cfg))
                    dw3 <= rxs_dw;

                if (addr_dw_here && (addr_dw_low + length > 11'd1024))
                    crosses_4k <= 1'b1;

                // payload, two DWs to a word
                if (payload_to_fifo && in_data_region) begin
                    half    <= !half;
                    pending <= rxs_dw;
                    if (half || last_data) begin
                        pay_wr_en   <= 1'b1;
                        pay_wr_data <= {last_data, last_data && !half, 6'd0,
                                        half ? pending : rxs_dw,
                                        half ? rxs_dw : 32'd0};
                    end
                end
            end

            // a word that finds the FIFO full loses the frame
            if (publish_ready)
                frame_lost <= 1'b0;
            if (pay_wr_en && pay_full)
                frame_lost <= 1'b1;

            if ((rxs_valid && rxs_eop) || (cut_now && !(rxs_valid && rxs_sop)))
                in_frame <= 1'b0;
        end
    end

    wire ended_now = rxs_valid && rxs_eop && in_frame;

    wire malformed_now = reserved_type || bad_length || crosses_4k || size_bad;

    wire [63:0] q_value = kind_mem && four_dw ? {dw2, dw3[31:2], 2'b00} :
                          kind_mem || kind_io ? {32'd0, dw2[31:2], 2'b00} :
                          kind_cpl            ? {dw2, 32'd0} :
                                                {dw2, dw3};

    wire publish_good  = strobe_seen ? strobe_good : rxs_good;
    // A strobe that has not come by the next frame header counts as bad.
    wire strobe_missing = end_seen && !strobe_seen && !strobe_now && rxs_valid && rxs_sop;

    // The link layer steps its sequence number only for a frame that we take,
    // so a frame lost to a full FIFO is replayed. accept_ready holds the next
    // value of hdr_written && !frame_hdr_lost && !frame_lost, which keeps the
    // answer one LUT from registers on its way into the link layer.
    reg  accept_ready;
    wire pay_lost_now = pay_wr_en && pay_full;
    assign rxs_accept = accept_ready && !pay_lost_now;

    // accept_ready stands for hdr_written && !frame_hdr_lost && !frame_lost
    // here, which keeps the commit two LUTs from flops on its way into the
    // published pointers
    wire hdr_commit   = accept_ready && publish_good && frame_is_tlp;
    wire pay_commit   = hdr_commit && !frame_malformed;
    wire hdr_rollback = after_reset || (publish_ready && !hdr_commit);
    wire pay_rollback = hdr_rollback || (publish_ready && frame_malformed);

    // Both rollbacks reach the FIFOs a cycle late, which keeps the frame
    // verdict out of the write pointers. The next frame writes at least three
    // cycles after a verdict, and the reset presets both flops.
    reg  hdr_rollback_q;
    reg  pay_rollback_q;

    always @(posedge rx_clk or posedge rx_rst)
        if (rx_rst) begin
            hdr_rollback_q <= 1'b1;
            pay_rollback_q <= 1'b1;
        end else begin
            hdr_rollback_q <= hdr_rollback;
            pay_rollback_q <= pay_rollback;
        end

    always @(posedge rx_clk or posedge rx_rst) begin
        if (rx_rst) begin
            end_seen           <= 1'b0;
            hdr_written        <= 1'b0;
            strobe_seen        <= 1'b0;
            strobe_good        <= 1'b0;
            hdr_wr_en          <= 1'b0;
            hdr_wr_data        <= {`VSW_NH_W{1'b0}};
            frame_malformed    <= 1'b0;
            frame_class        <= 2'd0;
            frame_data_credits <= 9'd0;
            frame_is_tlp       <= 1'b0;
            frame_hdr_lost     <= 1'b0;
            pub_done           <= 1'b0;
            pub_lost           <= 1'b0;
            accept_ready       <= 1'b0;
            cr_rcvd_hdr        <= 24'd0;
            cr_rcvd_data       <= 36'd0;
        end else begin
            hdr_wr_en <= 1'b0;
            pub_done  <= 1'b0;
            pub_lost  <= 1'b0;

            if (hdr_written)
                accept_ready <= !publish_ready && !frame_hdr_lost && !frame_lost && !pay_lost_now;
            else
                accept_ready <= end_seen && !(frame_is_tlp && hdr_full) && !frame_lost && !pay_lost_now;

            if (ended_now || cut_now) begin
                end_seen     <= 1'b1;
                frame_is_tlp <= is_tlp;
            end

            // header write, one cycle after the last DW
            if (end_seen && !hdr_written) begin
                hdr_written     <= 1'b1;
                frame_malformed <= malformed_now;
                frame_class     <= tlp_class;
                frame_data_credits <= has_data ? length[10:2] + {8'd0, |length[1:0]} : 9'd0;
                frame_hdr_lost  <= frame_is_tlp && hdr_full;
                if (frame_is_tlp && !hdr_full) begin
                    hdr_wr_en   <= 1'b1;
                    hdr_wr_data <= {malformed_now,
                                    payload_to_fifo && !malformed_now,
                                    FROM_SOC != 0,
                                    fh_trk_gen, fh_trk_idx, fh_port,
                                    dw0, dw1, q_value};
                end
            end

            if ((end_seen || ended_now || cut_now) && strobe_now) begin
                strobe_seen <= 1'b1;
                strobe_good <= rxs_good;
            end
            if (strobe_missing) begin
                strobe_seen <= 1'b1;
                strobe_good <= 1'b0;
            end

            // publish or roll back, then wait for the next frame
            if (publish_ready) begin
                end_seen    <= 1'b0;
                hdr_written <= 1'b0;
                strobe_seen <= 1'b0;
                pub_done    <= hdr_commit;
                pub_lost    <= publish_ready && publish_good && frame_is_tlp &&
                               (frame_hdr_lost || frame_lost);
            end

            // consumed credits, counted for every frame that was published
            if (hdr_commit) begin
                case (frame_class)
                    `VSW_CLASS_P: begin
                        cr_rcvd_hdr[7:0]   <= cr_rcvd_hdr[7:0] + 8'd1;
                        cr_rcvd_data[11:0] <= cr_rcvd_data[11:0] + {3'd0, frame_data_credits};
                    end
                    `VSW_CLASS_NP: begin
                        cr_rcvd_hdr[15:8]   <= cr_rcvd_hdr[15:8] + 8'd1;
                        cr_rcvd_data[23:12] <= cr_rcvd_data[23:12] + {3'd0, frame_data_credits};
                    end
                    default: begin
                        cr_rcvd_hdr[23:16]  <= cr_rcvd_hdr[23:16] + 8'd1;
                        cr_rcvd_data[35:24] <= cr_rcvd_data[35:24] + {3'd0, frame_data_credits};
                    end
                endcase
            end
        end
    end

    // FIFOs into the core
    // Fill levels are not needed here, because credits bound both FIFOs.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [HDR_DEPTH_LOG2:0] hdr_free, hdr_count;
    wire [PAY_DEPTH_LOG2:0] pay_free, pay_count;
    /* verilator lint_on UNUSEDSIGNAL */

    wire                  hdr_empty;
    wire [`VSW_NH_W-1:0]  hdr_rd_data;
    wire                  hdr_rd_en = !hdr_empty && (!rxh_valid || rxh_ready);

    // The header goes from the read register straight into the route unit's
    // lookup, so it is kept in LUT RAM with a fabric read register.
    vsw_afifo #(.WIDTH(`VSW_NH_W), .DEPTH_LOG2(HDR_DEPTH_LOG2), .COMMIT(1), .LUTRAM(1)) header_fifo (
        .wr_clk(rx_clk), .wr_rst(fifo_wr_rst),
        .wr_en(hdr_wr_en), .wr_data(hdr_wr_data),
        .wr_commit(hdr_commit), .wr_rollback(hdr_rollback_q),
        .wr_full(hdr_full), .wr_free(hdr_free),
        .rd_clk(core_clk), .rd_rst(core_rst),
        .rd_en(hdr_rd_en), .rd_data(hdr_rd_data),
        .rd_empty(hdr_empty), .rd_count(hdr_count));

    // The payload leaves through a register behind the block RAM, because
    // the RAM's clock-to-out would otherwise start the long path to the route
    // unit. The RAM's own output register holds the next word.
    wire                  pay_empty;
    wire [`VSW_PW_W-1:0]  pay_rd_data;
    reg                   pay_held;
    wire                  lost_pulse;
    reg  [`VSW_PW_W-1:0]  pay_word;
    wire                  pay_load  = pay_held && (!rxp_valid || rxp_ready);
    wire                  pay_rd_en = !pay_empty && (!pay_held || !rxp_valid || rxp_ready);

    vsw_afifo #(.WIDTH(`VSW_PW_W), .DEPTH_LOG2(PAY_DEPTH_LOG2), .COMMIT(1)) payload_fifo (
        .wr_clk(rx_clk), .wr_rst(fifo_wr_rst),
        .wr_en(pay_wr_en), .wr_data(pay_wr_data),
        .wr_commit(pay_commit), .wr_rollback(pay_rollback_q),
        .wr_full(pay_full), .wr_free(pay_free),
        .rd_clk(core_clk), .rd_rst(core_rst),
        .rd_en(pay_rd_en), .rd_data(pay_rd_data),
        .rd_empty(pay_empty), .rd_count(pay_count));

    // first word fall-through on the core side
    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            rxh_valid    <= 1'b0;
            rxp_valid    <= 1'b0;
            pay_held     <= 1'b0;
            ev_malformed <= 1'b0;
            ev_lost      <= 1'b0;
        end else begin
            ev_lost      <= lost_pulse;
            ev_malformed <= rxh_valid && rxh_ready && rxh_nh[`VSW_NH_MALFORMED];
            if (hdr_rd_en)
                rxh_valid <= 1'b1;
            else if (rxh_ready)
                rxh_valid <= 1'b0;
            if (pay_rd_en)
                pay_held <= 1'b1;
            else if (pay_load)
                pay_held <= 1'b0;
            // a held word always moves up once the output is free
            rxp_valid <= pay_held || (rxp_valid && !rxp_ready);
        end
    end

    always @(posedge core_clk)
        if (pay_load)
            pay_word <= pay_rd_data;

    assign rxh_nh   = hdr_rd_data;
    assign rxp_word = pay_word;

    // Lost frames reach the core counters. The toggle follows the core reset
    // only, like the counter, so a receive reset adds no count.
    vsw_pulse_sync lost_sync (
        .src_clk(rx_clk), .src_rst(fifo_wr_rst), .src_pulse(pub_lost),
        .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(lost_pulse));
endmodule
