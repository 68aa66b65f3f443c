// TLP formatter: normalized header and payload words to core-to-TX words.
// A frame starts only when the TX FIFO has room for all of it, and its words
// are then written on consecutive cycles so the framer can cut through. With a
// 4DW header the payload sits one DW later than in its queue words, so those
// words are shifted through a carry register.
// Both readies are flops, so a header is taken whenever we are idle and waits
// here if it cannot start.
`include "vsw_defs.vh"

module vsw_tlp_format #(
    parameter HOST   = 0,
    parameter FREE_W = 10
) (
    input  wire                  clk,
    input  wire                  rst,

    input  wire                  in_valid,
    input  wire [`VSW_NH_W-1:0]  in_nh,
    input  wire                  in_release,
    output reg                   in_ready,

    input  wire                  pw_valid,
    input  wire [`VSW_PW_W-1:0]  pw_word,
    output reg                   pw_ready,

    output reg                   tx_wr_en,
    output reg  [`VSW_TW_W-1:0]  tx_wr_data,
    input  wire [FREE_W-1:0]     tx_free,

    output reg                   ev_gap
);
    // Malformed TLPs never reach a formatter, and payload words carry no flags here.
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_bits = ^{in_nh[`VSW_NH_MALFORMED], pw_word[69:64]};
    /* verilator lint_on UNUSEDSIGNAL */

    // Header decode
    wire [31:0] nh_dw0 = in_nh[`VSW_NH_DW0];
    wire [31:0] nh_dw1 = in_nh[`VSW_NH_DW1];
    wire [31:0] q_hi   = in_nh[`VSW_NH_QHI];
    wire [31:0] q_lo   = in_nh[`VSW_NH_QLO];
    wire [7:0]  ft     = nh_dw0[31:24];
    wire [9:0]  len    = nh_dw0[9:0];

    wire is_mem = (ft[7] == 1'b0) && (ft[4:0] == 5'b00000);
    wire is_io  = (ft == `VSW_FT_IORD) || (ft == `VSW_FT_IOWR);
    wire is_cfg = (ft[7] == 1'b0) && (ft[5] == 1'b0) && (ft[4:1] == 4'b0010);
    wire is_cpl = (ft[7] == 1'b0) && (ft[5] == 1'b0) && (ft[4:0] == 5'b01010);
    wire is_msg = (ft[7] == 1'b0) && (ft[5:3] == 3'b110);

    // PCIe wants the 3DW form for any address below 4 GB
    wire addr_high = (q_hi != 32'd0);
    wire four_dw   = is_mem ? addr_high : (is_io || is_cfg || is_cpl) ? 1'b0 :
                     is_msg ? 1'b1 : ft[5];
    wire [31:0] hdr0 = is_mem ? {ft[7:6], addr_high, ft[4:0], nh_dw0[23:0]} : nh_dw0;
    wire [31:0] hdr2 = (is_mem && !addr_high) || is_io ? q_lo : q_hi;
    wire [31:0] hdr3 = q_lo;

    wire from_fifo = in_nh[`VSW_NH_PAYLOAD];
    wire cfg_data  = is_cfg && ft[6];
    wire [10:0] data_dws = from_fifo ? ((len == 10'd0) ? 11'd1024 : {1'b0, len}) :
                           cfg_data ? 11'd1 : 11'd0;
    wire [11:0] frame_dws  = 12'd4 + {11'd0, four_dw} + {1'b0, data_dws};
    wire [11:0] frame_words = (frame_dws + 12'd1) >> 1;
    wire [11:0] room = {{(12 - FREE_W){1'b0}}, tx_free};

    // The free count is registered on arrival, and the room flags are
    // registered from it, so each flag is two cycles old. A flag therefore
    // subtracts our writes of both cycles and keeps one word to spare, because
    // we write at most one word a cycle. A header-only frame takes at most 3
    // words, and a payload of up to 64 DW at most 35.
    reg  [11:0] room_q;
    reg         wr_en_q;
    reg         room_short;
    reg         room_long;
    wire [11:0] room_used = room_q - {11'd0, wr_en_q} - {11'd0, tx_wr_en};
    wire        short_frame = !from_fifo;
    wire        long_frame  = from_fifo && len != 10'd0 && len <= 10'd64;
    wire        fits = short_frame ? room_short : long_frame && room_long;

    wire [1:0] tlp_class = is_cpl ? `VSW_CLASS_CPL :
                           ((is_mem && ft[6]) || is_msg) ? `VSW_CLASS_P : `VSW_CLASS_NP;

    wire        frees_entry = (HOST != 0) && in_release;
    wire        soc_sourced = (HOST != 0) && in_nh[`VSW_NH_FROM_SOC];

    wire [8:0] fh_port = (HOST != 0) ? 9'd0 : in_nh[`VSW_NH_PORT];
    wire [8:0] fh_idx  = (HOST == 0 || frees_entry) ? in_nh[`VSW_NH_TRK_IDX] : 9'd0;
    wire [2:0] fh_gen  = (HOST == 0 || frees_entry) ? in_nh[`VSW_NH_TRK_GEN] : 3'd0;
    wire [31:0] frame_header = {`VSW_FT_TLP, 8'd0, fh_port, fh_idx, fh_gen};

    // Frame sequencing
    localparam IDLE  = 3'd0;
    localparam WORD1 = 3'd1;
    localparam PASS  = 3'd2;
    localparam SHIFT = 3'd3;
    localparam TAIL  = 3'd4;
    localparam HOLD  = 3'd5;

    reg [2:0]  state;
    reg [31:0] word1_hi, word1_lo;
    reg [31:0] carry;
    reg        has_payload;
    reg        frame_four_dw;
    reg        frame_tail;
    reg [1:0]  frame_class;
    reg        frame_soc;
    reg        frame_release;
    reg [31:0] word0_hi, word0_lo;
    reg [11:0] held_words;
    reg        held_fits;
    reg [2:0]  state_next;

    wire take     = in_ready && in_valid;
    wire start    = take && fits && (!from_fifo || pw_valid);
    wire resume   = state == HOLD && held_fits && (!has_payload || pw_valid);

    always @(*) begin
        state_next = state;
        case (state)
            IDLE:  if (take) state_next = start ? WORD1 : HOLD;
            HOLD:  if (resume) state_next = WORD1;
            WORD1: state_next = has_payload ? (frame_four_dw ? SHIFT : PASS) :
                                frame_tail ? TAIL : IDLE;
            PASS:  if (pw_valid && pw_word[`VSW_PW_LAST]) state_next = IDLE;
            SHIFT: if (pw_valid && pw_word[`VSW_PW_LAST])
                       state_next = pw_word[`VSW_PW_SINGLE] ? IDLE : TAIL;
            TAIL:  state_next = IDLE;
            default: state_next = IDLE;
        endcase
    end

    // The readies are decoded per state rather than from state_next, so the
    // payload valid and last flag reach them through as little logic as
    // possible.
    reg in_ready_next, pw_ready_next;

    always @(*) begin
        in_ready_next = 1'b0;
        pw_ready_next = 1'b0;
        case (state)
            IDLE:  in_ready_next = !take;
            WORD1: begin
                in_ready_next = !has_payload && !frame_tail;
                pw_ready_next = has_payload;
            end
            PASS:  begin
                in_ready_next = pw_valid && pw_word[`VSW_PW_LAST];
                pw_ready_next = !(pw_valid && pw_word[`VSW_PW_LAST]);
            end
            SHIFT: begin
                in_ready_next = pw_valid && pw_word[`VSW_PW_LAST] && pw_word[`VSW_PW_SINGLE];
                pw_ready_next = !(pw_valid && pw_word[`VSW_PW_LAST]);
            end
            HOLD:  ;
            default: in_ready_next = 1'b1;
        endcase
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            in_ready   <= 1'b0;
            pw_ready   <= 1'b0;
            room_short <= 1'b0;
            room_long  <= 1'b0;
            held_fits  <= 1'b0;
            room_q     <= 12'd0;
            wr_en_q    <= 1'b0;
        end else begin
            room_q     <= room;
            wr_en_q    <= tx_wr_en;
            in_ready   <= in_ready_next;
            pw_ready   <= pw_ready_next;
            room_short <= room_used >= 12'd4;
            room_long  <= room_used >= 12'd36;
            // A frame that passed its room flag and waits only for its
            // first payload word starts in the cycle that word arrives, as
            // the FIFO can only have drained since the flag was taken. Later
            // cycles in the hold use the exact check.
            held_fits  <= state == IDLE ? fits :
                          state == HOLD && room_used >= held_words + 12'd1;
        end
    end

    wire pw_last   = pw_word[`VSW_PW_LAST];
    wire pw_single = pw_word[`VSW_PW_SINGLE];

    function [`VSW_TW_W-1:0] tx_word(input last, input single, input first, input rel,
                                    input [63:0] data);
        tx_word = {last, single, first, rel, frame_soc, frame_class, 1'b0, data};
    endfunction

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state         <= IDLE;
            tx_wr_en      <= 1'b0;
            tx_wr_data    <= {`VSW_TW_W{1'b0}};
            word1_hi      <= 32'd0;
            word1_lo      <= 32'd0;
            carry         <= 32'd0;
            has_payload   <= 1'b0;
            frame_four_dw <= 1'b0;
            frame_tail    <= 1'b0;
            frame_class   <= 2'd0;
            frame_soc     <= 1'b0;
            frame_release <= 1'b0;
            ev_gap        <= 1'b0;
            word0_hi      <= 32'd0;
            word0_lo      <= 32'd0;
            held_words    <= 12'd0;
        end else begin
            tx_wr_en <= 1'b0;
            ev_gap   <= 1'b0;
            state    <= state_next;

            case (state)
                IDLE: if (take) begin
                    word1_hi      <= nh_dw1;
                    word1_lo      <= hdr2;
                    carry         <= cfg_data ? q_lo : hdr3;
                    has_payload   <= from_fifo;
                    frame_four_dw <= four_dw;
                    frame_tail    <= cfg_data || (four_dw && !from_fifo);
                    frame_class   <= tlp_class;
                    frame_soc     <= soc_sourced;
                    frame_release <= frees_entry;
                    word0_hi      <= frame_header;
                    word0_lo      <= hdr0;
                    held_words    <= frame_words;
                    tx_wr_en      <= start;
                    tx_wr_data    <= {1'b0, 1'b0, 1'b1, frees_entry, soc_sourced, tlp_class, 1'b0,
                                      frame_header, hdr0};
                end

                HOLD: if (resume) begin
                    tx_wr_en   <= 1'b1;
                    tx_wr_data <= {1'b0, 1'b0, 1'b1, frame_release, frame_soc, frame_class, 1'b0,
                                   word0_hi, word0_lo};
                end

                WORD1: begin
                    tx_wr_en   <= 1'b1;
                    tx_wr_data <= tx_word(!has_payload && !frame_tail, 1'b0, 1'b0, 1'b0,
                                          {word1_hi, word1_lo});
                end

                PASS: if (pw_valid) begin
                    tx_wr_en   <= 1'b1;
                    tx_wr_data <= tx_word(pw_last, pw_single, 1'b0, 1'b0, pw_word[`VSW_PW_DATA]);
                end else
                    ev_gap <= 1'b1;

                SHIFT: if (pw_valid) begin
                    tx_wr_en   <= 1'b1;
                    tx_wr_data <= tx_word(pw_last && pw_single, 1'b0, 1'b0, 1'b0,
                                          {carry, pw_word[63:32]});
                    carry <= pw_word[31:0];
                end else
                    ev_gap <= 1'b1;

                TAIL: begin
                    tx_wr_en   <= 1'b1;
                    tx_wr_data <= tx_word(1'b1, 1'b1, 1'b0, 1'b0, {carry, 32'd0});
                end

                default: ;
            endcase
        end
    end
endmodule
