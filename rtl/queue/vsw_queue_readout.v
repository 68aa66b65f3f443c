// Readout of the ordering queue: header words, then payload words cell by cell
// A charge from the record pipeline starts a TLP at once when the readout is
// free and waits in one of two descriptor slots otherwise. The header is read
// in two words and offered with its port, and payload words follow through a
// small buffer. For a TLP that the charge marks as carrying payload we read
// its first payload word between the two header words, so a one-DW TLP takes
// three cycles. A bypassed TLP's header comes from the arrival register.
`include "vsw_defs.vh"

module vsw_queue_readout #(
    parameter CELL_W = 10
) (
    input  wire                   clk,
    input  wire                   rst,

    // write port of the buffer and the link RAM
    input  wire                   wr_en,
    input  wire [CELL_W+1:0]      wr_addr,
    input  wire [`VSW_PW_W-1:0]   wr_data,
    input  wire                   link_we,
    input  wire [CELL_W-1:0]      link_wa,
    input  wire [CELL_W-1:0]      link_wd,

    // the execute stage: a charge, an arrival and its bypass
    input  wire                   charge,
    input  wire                   arrive,
    input  wire                   bypass_go,
    input  wire [CELL_W-1:0]      x_cell,
    input  wire [1:0]             x_class,
    input  wire [8:0]             x_port,
    input  wire                   x_payload,

    // arrival register
    input  wire [CELL_W-1:0]      arr_cell,
    input  wire [1:0]             arr_class,
    input  wire [9:0]             arr_size,
    input  wire [142:0]           arr_hdr,

    // to the formatter
    output reg                    out_hvalid,
    output reg  [`VSW_NH_W-1:0]   out_nh,
    input  wire                   out_hready,
    output reg                    out_pvalid,
    output reg  [`VSW_PW_W-1:0]   out_pword,
    input  wire                   out_pready,

    // credit return for source B TLPs as they leave the buffer
    output reg                    cr_valid,
    output reg  [1:0]             cr_class,
    output reg  [7:0]             cr_hdr,
    output reg  [11:0]            cr_data,

    // a cell whose last word was read, and its pool
    output reg                    rd_free,
    output reg  [CELL_W-1:0]      rd_free_cell,
    output reg  [2:0]             rd_free_pool,

    // charged TLPs not started, idle for a bypass, and empty for a flush
    output reg  [1:0]             desc_count,
    output reg                    readout_idle,
    output wire                   readout_empty
);
    localparam CELLS  = 1 << CELL_W;
    localparam SIZE_W = 10;

`include "vsw_queue_sizes.vh"

    // The buffer and the link RAM are never read and written at one address
    // in one cycle, so no_rw_check keeps yosys from adding collision logic
    // behind the EBRs.
    (* no_rw_check *) reg [`VSW_PW_W-1:0] buffer [0:CELLS*4-1];
    (* no_rw_check *) reg [CELL_W-1:0]    link   [0:CELLS-1];

    always @(posedge clk) begin
        if (wr_en)
            buffer[wr_addr] <= wr_data;
        if (link_we)
            link[link_wa] <= link_wd;
    end

    localparam F_IDLE = 2'd0;
    localparam F_W1   = 2'd1;
    localparam F_NH   = 2'd2;
    localparam F_PAY  = 2'd3;

    reg  [1:0]          f_state;
    reg  [CELL_W-1:0]   f_cell;
    reg  [1:0]          f_class;
    reg  [8:0]          f_port;
    reg  [1:0]          f_off;
    reg  [9:0]          f_left;
    reg                 f_src;
    reg                 f_ur;
    reg  [SIZE_W-1:0]   f_size;
    reg  [`VSW_PW_W-1:0] word_q;
    reg  [71:0]         f_w0;
    reg  [CELL_W-1:0]   link_q;
    reg  [CELL_W-1:0]   f_next;
    reg                 f_payload;
    reg                 f_ahead;
    reg                 f_none;
    reg                 f_second;

    reg  [CELL_W-1:0]   d_cell [0:1];
    reg  [1:0]          d_class [0:1];
    reg  [8:0]          d_port [0:1];
    reg                 d_payload [0:1];

    // payload skid buffer
    reg  [`VSW_PW_W-1:0] p_buf [0:3];
    reg  [2:0]           p_count;
    reg  [1:0]           p_rd;
    reg  [1:0]           p_wr;
    reg                  p_inflight;

    wire [142:0] f_store = {f_w0, word_q[70:0]};
    // A source B entry without from_soc (stored bit 140) is the upstream
    // engine's UR completion. Its cells go back to pool 7, and it returns no
    // SoC-link credit, because the SoC spent none on it.
    wire         f_store_ur = f_store[142] && !f_store[140];
    wire         arr_ur     = arr_hdr[142] && !arr_hdr[140];
    // stored header bit 141 is NH[150] (payload), and NH[127:0] sits in bits 127:0
    wire [9:0]   f_words = payload_words(f_store[141], f_store[105:96]);
    // A header is loaded only into an empty output register, so out_hready
    // reaches nothing but out_hvalid. The readout needs two cycles per header
    // anyway, so a formatter that takes each header at once loses nothing.
    // f_second marks the first F_NH cycle of a TLP whose first payload word
    // was read ahead, in which the second header word is still being read.
    // A flag rather than a fifth state keeps the idle test on two bits.
    wire         nh_load = f_state == F_NH && !f_second && !out_hvalid;

    // The formatter checks that the first payload word is there before it
    // takes a header, so payload words are offered as soon as they are in the
    // buffer. While a header waits, the buffer holds that TLP's payload and
    // at most the first word of the next TLP, whose header is not loaded
    // before this one is taken. Words stay in TLP order, so a header with
    // payload always finds its own first word in front.
    // Words leave the buffer through the output register and a spare
    // register behind it. A word moves whenever the spare is empty, so the
    // buffer's count and read pointer never wait for out_pready, and a word
    // still streams every cycle.
    reg                  p_any;
    reg                  p_spare_valid;
    reg  [`VSW_PW_W-1:0] p_spare;
    wire p_move      = p_any && !p_spare_valid;
    wire p_head_free = !out_pvalid || out_pready;
    wire [2:0] p_count_kept = p_count + {2'd0, p_inflight};
    wire [2:0] p_count_less = p_count_kept - 3'd1;
    wire p_room  = (p_count + {2'd0, p_inflight}) < 3'd4;
    wire f_issue = f_state == F_PAY && p_room;

    // First payload word ahead of the second header word. The read is made
    // whenever the charge says payload, and the word is kept only if the
    // buffer has room, so p_room stays out of the read address.
    wire f_early = f_state == F_W1 && f_payload && p_room;

    // f_none: no payload word is left to read once the header is loaded
    wire fetch_free = f_state == F_IDLE || (nh_load && f_none);

    // start from the oldest waiting descriptor, or from this cycle's charge
    wire              desc_any      = desc_count != 2'd0;
    wire              f_start       = fetch_free && (desc_any || charge);
    wire [CELL_W-1:0] f_start_cell  = desc_any ? d_cell[0] : x_cell;
    wire [1:0]        f_start_class = desc_any ? d_class[0] : x_class;
    wire [8:0]        f_start_port  = desc_any ? d_port[0] : x_port;
    wire              f_start_pay   = desc_any ? d_payload[0] : x_payload;
    wire              desc_push     = charge && !(fetch_free && !desc_any);
    wire              desc_pop      = f_start && desc_any;

    // A bypass finds the readout idle and presents its header from the
    // arrival register in the next cycle, without reading the buffer.
    wire [9:0]        direct_words  = payload_words(arr_hdr[141], arr_hdr[105:96]);
    // Idle for a bypass: no descriptor, no state and no header offered. The
    // flag is registered from the next state, so the bypass decision starts
    // at a flop. A charge or a bypass in this cycle always ends the idle, and
    // otherwise only a payload end or a header taken can begin it.
    // out_hready enters at the flag's last LUT, as the unit boundary allows.
    wire idle_now  = desc_count == 2'd0 && f_state == F_IDLE && !out_hvalid;
    (* keep *) wire idle_rest = !charge && !bypass_go && desc_count == 2'd0 &&
                                (f_state == F_IDLE || (f_state == F_PAY && f_issue && f_left == 10'd1));
    wire idle_next = idle_rest && (!out_hvalid || out_hready);
    assign readout_empty = idle_now && p_count == 3'd0 && !p_inflight && !out_pvalid && !p_spare_valid;

    always @(posedge clk or posedge rst)
        if (rst)
            readout_idle <= 1'b1;
        else
            readout_idle <= idle_next;

`ifdef VSW_ASSERT
    always @(posedge clk)
        if (!rst && readout_idle != idle_now)
            $fatal(1, "vsw_queue_readout: registered idle flag %0d, readout state says %0d", readout_idle, idle_now);
    always @(posedge clk)
        if (!rst && f_second && !f_w0[70])
            $fatal(1, "vsw_queue_readout: charge marked payload for a TLP without payload, cell %0d", f_cell);
`endif

    reg  [CELL_W+1:0] f_addr;
    always @(*) begin
        if (f_start)
            f_addr = {f_start_cell, 2'd0};
        else if (f_state == F_W1 && f_payload)
            f_addr = {f_cell, 2'd2};
        else if (f_state == F_W1 || f_state == F_NH)
            f_addr = {f_cell, 2'd1};
        else
            f_addr = {(f_off == 2'd0) ? f_next : f_cell, f_off};
    end

    // f_next holds the link of f_cell, read again whenever f_cell moves. It
    // is copied out of the EBR read register before use, which leaves at
    // least two cycles between a move and the next need for it.
    wire [CELL_W-1:0] f_link_addr = f_start ? f_start_cell :
                                    (f_issue && f_off == 2'd0) ? f_next : f_cell;
    always @(posedge clk) begin
        word_q <= buffer[f_addr];
        link_q <= link[f_link_addr];
        f_next <= link_q;
    end

    // a cell goes back to the free list after its last word is read
    wire f_cell_done = (nh_load && f_none) ||
                       (f_issue && (f_off == 2'd3 || f_left == 10'd1));
    wire [CELL_W-1:0] f_done_cell = (f_state == F_PAY && f_off == 2'd0) ? f_next : f_cell;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            f_state     <= F_IDLE;
            desc_count  <= 2'd0;
            out_hvalid  <= 1'b0;
            p_count     <= 3'd0;
            p_any       <= 1'b0;
            p_spare_valid <= 1'b0;
            out_pvalid  <= 1'b0;
            p_rd        <= 2'd0;
            p_wr        <= 2'd0;
            p_inflight  <= 1'b0;
            rd_free     <= 1'b0;
            cr_valid    <= 1'b0;
            f_second    <= 1'b0;
        end else begin
            rd_free  <= f_cell_done || (bypass_go && direct_words == 10'd0);
            cr_valid <= 1'b0;
            if (f_cell_done) begin
                rd_free_cell <= f_done_cell;
                rd_free_pool <= {f_state == F_NH ? f_store[142] : f_src,
                                 (f_state == F_NH ? f_store_ur : f_ur) ? 2'd3 : f_class};
            end else begin
                rd_free_cell <= arr_cell;
                rd_free_pool <= {arr_hdr[142], arr_ur ? 2'd3 : arr_class};
            end

            // descriptor slots
            if (desc_pop) begin
                d_cell[0]  <= d_cell[1];
                d_class[0] <= d_class[1];
                d_port[0]  <= d_port[1];
                d_payload[0] <= d_payload[1];
            end
            if (desc_push) begin
                if (desc_count == (desc_pop ? 2'd1 : 2'd0)) begin
                    d_cell[0]  <= x_cell;
                    d_class[0] <= x_class;
                    d_port[0]  <= x_port;
                    d_payload[0] <= x_payload;
                end else begin
                    d_cell[1]  <= x_cell;
                    d_class[1] <= x_class;
                    d_port[1]  <= x_port;
                    d_payload[1] <= x_payload;
                end
            end
            desc_count <= desc_count + {1'b0, desc_push} - {1'b0, desc_pop};

            if (out_hvalid && out_hready)
                out_hvalid <= 1'b0;

            // payload words land two cycles after the read is issued
            p_inflight <= f_issue || f_early;
            if (p_inflight)
                p_wr <= p_wr + 2'd1;
            p_count <= p_move ? p_count_less : p_count_kept;
            p_any   <= p_move ? p_count_less != 3'd0 : p_count_kept != 3'd0;
            if (p_move)
                p_rd <= p_rd + 2'd1;

            if (p_head_free)
                out_pvalid <= p_spare_valid || p_move;
            p_spare_valid <= !p_head_free && (p_spare_valid || p_move);

            f_second <= f_state == F_W1 && f_payload;

            case (f_state)
                F_W1: f_state <= F_NH;
                F_NH: if (nh_load) begin
                    out_hvalid <= 1'b1;
                    f_state    <= f_none ? F_IDLE : F_PAY;
                    cr_valid   <= f_none && f_store[142] && f_store[140];
                end
                F_PAY: if (f_issue && f_left == 10'd1) begin
                    f_state  <= F_IDLE;
                    cr_valid <= f_src && !f_ur;
                end
                default: ;
            endcase

            if (f_start)
                f_state <= F_W1;

            // direct start of a bypass
            if (bypass_go) begin
                out_hvalid <= 1'b1;
                f_state    <= (direct_words != 10'd0) ? F_PAY : F_IDLE;
                cr_valid   <= direct_words == 10'd0 && arr_hdr[142] && arr_hdr[140];
            end
        end
    end

    // Readout data. A header is loaded by the state alone, from the stored
    // copy in F_NH and from the arrival register when idle, so the late
    // bypass decision reaches only the state and valid flags above. What an
    // idle load leaves behind is never offered.
    wire f_head_load = !out_hvalid && (f_state == F_IDLE || f_state == F_NH);
    wire f_from_arr  = f_state == F_IDLE;

    always @(posedge clk) begin
        if (f_head_load) begin
            out_nh <= f_from_arr ? {1'b0, arr_hdr[141:128], x_port, arr_hdr[127:0]} :
                                   {1'b0, f_store[141:128], f_port, f_store[127:0]};
            f_src  <= f_from_arr ? arr_hdr[142] : f_store[142];
            f_ur   <= f_from_arr ? arr_ur : f_store_ur;
            f_size <= f_from_arr ? arr_size : data_credits(f_store[126], f_store[105:96]);
        end

        if (f_state == F_PAY) begin
            if (f_issue) begin
                f_off  <= f_off + 2'd1;
                f_left <= f_left - 10'd1;
            end
        end else begin
            f_off  <= (f_ahead && !f_from_arr) ? 2'd3 : 2'd2;
            f_left <= f_from_arr ? direct_words : f_ahead ? f_words - 10'd1 : f_words;
        end

        // The payload bit of the first header word is the only field read
        // straight from the block RAM, so f_none costs one LUT behind it.
        if (f_state == F_W1) begin
            f_w0    <= word_q;
            f_ahead <= f_early;
            f_none  <= !word_q[70];
        end
        if (f_second)
            f_none  <= f_none || (f_ahead && f_words == 10'd1);

        if (fetch_free) begin
            f_cell  <= (arrive && !desc_any) ? arr_cell : f_start_cell;
            f_class <= (arrive && !desc_any) ? arr_class : f_start_class;
            f_port  <= (arrive && !desc_any) ? x_port : f_start_port;
            f_payload <= f_start_pay;
        end else if (f_issue && f_off == 2'd0) begin
            f_cell <= f_next;
        end

        // The payload buffer is written outside the reset block, so it maps
        // to LUT RAM.
        if (p_inflight)
            p_buf[p_wr] <= word_q;
        if (p_head_free)
            out_pword <= p_spare_valid ? p_spare : p_buf[p_rd];
        if (!p_head_free && p_move)
            p_spare <= p_buf[p_rd];

        // returned credit of the TLP that ends in this cycle
        cr_class <= (f_state == F_IDLE) ? arr_class : f_class;
        cr_hdr   <= 8'd1;
        cr_data  <= (f_state == F_IDLE) ? {2'd0, arr_size} :
                    (f_state == F_NH) ? {2'd0, data_credits(f_store[126], f_store[105:96])} : {2'd0, f_size};
    end
endmodule
