// Writer of the ordering queue: admission, cells and the arrival register
// Each source has a writer context, and the two share the buffer's write
// port. A TLP's cells come from one free list under a quota per class and
// source, and a TLP joins its queue through the arrival register once its
// last word is written (a header-only TLP from source A can go straight to
// the record pipeline). The writer also clears the records and fills the free
// list after reset and on a flush.
`include "vsw_defs.vh"

module vsw_queue_writer #(
    parameter UPSTREAM = 0,
    parameter CELL_W   = 10,
    parameter POOL_P   = 448,   // cells per class for source A
    parameter POOL_NP  = 96,
    parameter POOL_CPL = 288,
    parameter RES_P    = 80,    // cells per class for source B (peer to peer)
    parameter RES_NP   = 16,
    parameter RES_CPL  = 80,
    parameter RES_UR   = 16     // source B UR completions of the upstream engine
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire                   flush,

    // source A: the route engine of this direction
    input  wire                   a_enq_valid,
    input  wire [`VSW_NH_W-1:0]   a_enq_nh,
    input  wire [8:0]             a_enq_port,
    input  wire [1:0]             a_enq_class,
    output wire                   a_enq_ready,
    input  wire                   a_pay_valid,
    input  wire [`VSW_PW_W-1:0]   a_pay_word,
    output wire                   a_pay_ready,
    output reg                    a_np_room,

    // source B: peer to peer from the other route engine
    input  wire                   b_enq_valid,
    input  wire [`VSW_NH_W-1:0]   b_enq_nh,
    input  wire [8:0]             b_enq_port,
    input  wire [1:0]             b_enq_class,
    output wire                   b_enq_ready,
    input  wire                   b_pay_valid,
    input  wire [`VSW_PW_W-1:0]   b_pay_word,
    output wire                   b_pay_ready,

    // write port of the buffer and the link RAM
    output reg                    wr_en,
    output reg  [CELL_W+1:0]      wr_addr,
    output reg  [`VSW_PW_W-1:0]   wr_data,
    output reg                    link_we,
    output reg  [CELL_W-1:0]      link_wa,
    output reg  [CELL_W-1:0]      link_wd,

    // arrival register, taken by the record pipeline
    output reg                    arr_valid,
    output reg  [8:0]             arr_port,
    output reg  [1:0]             arr_class,
    output reg  [CELL_W-1:0]      arr_cell,
    output reg  [9:0]             arr_size,
    output reg  [142:0]           arr_hdr,
    output wire                   arr_late,
    input  wire                   arr_take,

    // a header-only source A TLP offered straight to the record pipeline
    output wire                   in_direct,
    input  wire                   arr_direct,
    output reg  [1:0]             wa_class,
    output reg  [9:0]             wa_size,

    // a cell whose last word was read, and its pool
    input  wire                   rd_free,
    input  wire [CELL_W-1:0]      rd_free_cell,
    input  wire [2:0]             rd_free_pool,

    // posted TLPs entering and leaving the lists, and the other parts idle
    input  wire                   posted_in,
    input  wire                   posted_out,
    input  wire                   records_idle,
    input  wire                   readout_empty,

    // initialization and flush
    output reg                    init,
    output reg  [CELL_W:0]        init_count,
    output reg                    flush_wait,
    output wire                   flush_start,
    output reg                    busy,
    output reg                    ev_posted_dropped,

    // credits that the source B reserve covers, per class {Cpl, NP, P}
    output wire [23:0]            res_hdr,
    output wire [35:0]            res_data
);
    localparam CELLS  = 1 << CELL_W;
    localparam SIZE_W = 10;

`include "vsw_queue_sizes.vh"

    // initialization and flush
    reg              flush_seen;
    wire             init_done = init_count == CELLS;
    wire             idle_all;
    assign           flush_start = flush_wait && idle_all;

    // ------------------------------------------------------------------
    // Free cell list and pool use per class and source

    wire               free_pop;
    wire [CELL_W-1:0]  free_head;
    wire               free_valid;
    wire               free_push;
    wire [CELL_W-1:0]  free_cell;

    // nothing reads the free list's conservative occupancy flag
    /* verilator lint_off PINCONNECTEMPTY */
    vsw_queue_list #(.WIDTH(CELL_W), .DEPTH_LOG2(CELL_W)) free_list (
        .clk(clk),
        .rst(rst),
        .clear(flush_start),
        .push(free_push),
        .push_data(free_cell),
        .pop(free_pop),
        .head(free_head),
        .head_valid(free_valid),
        .maybe_full(),
        .head_held(),
        .held_data(),
        .pending_data(),
        .ram_data(),
        .held_from_ram(),
        .held_from_pending(),
        .ram_waiting(),
        .pending_next()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    reg  [CELL_W:0] room [0:7];     // free cells by {source, class}

    assign free_push = init ? !init_done : rd_free;
    assign free_cell = init ? init_count[CELL_W-1:0] : rd_free_cell;

    function [CELL_W:0] pool_size;
        input [2:0] pool;
        begin
            case (pool)
                3'd0:    pool_size = POOL_P;
                3'd1:    pool_size = POOL_NP;
                3'd2:    pool_size = POOL_CPL;
                3'd4:    pool_size = RES_P;
                3'd5:    pool_size = RES_NP;
                3'd6:    pool_size = RES_CPL;
                3'd7:    pool_size = RES_UR;
                default: pool_size = 0;
            endcase
        end
    endfunction

    localparam [11:0] RES_DATA_P   = RES_P > 12 ? 2 * (RES_P - 12) : 0;
    localparam [11:0] RES_DATA_NP  = RES_NP > 8 ? 2 * (RES_NP - 8) : 0;
    localparam [11:0] RES_DATA_CPL = RES_CPL > 12 ? 2 * (RES_CPL - 12) : 0;

    assign res_hdr  = {8'd12, 8'd8, 8'd12};
    assign res_data = {RES_DATA_CPL, RES_DATA_NP, RES_DATA_P};

    // ------------------------------------------------------------------
    // Writer: header and payload into cells
    //
    // Each input has its own writer context, and the two share the buffer's
    // write port. The owner of the next cycle is chosen a cycle ahead
    // (own_b). A context that takes a header keeps the port for its second
    // header word, and otherwise the port alternates while both have words to
    // write. Source B, like source A, comes from a receiving FIFO placed beside
    // the queue, so a long peer-to-peer write and the main input take turns
    // word by word.

    localparam W_IDLE = 2'd0;
    localparam W_HDR1 = 2'd1;
    localparam W_PAY  = 2'd2;

    // source B: class, port, NH[150:137] and NH[127:0], as the buffer stores them
    localparam BH_W = 2 + 9 + 14 + 128;

    wire                 bh_valid;
    wire [BH_W-1:0]      bh_data;
    wire                 bh_pop;
    wire                 bw_valid;
    wire [`VSW_PW_W-1:0] bw_word;
    wire                 bw_pop;

    generate
        if (UPSTREAM == 0) begin : peer
            assign bh_valid    = b_enq_valid;
            assign bh_data     = {b_enq_class, b_enq_port, b_enq_nh[150:137], b_enq_nh[127:0]};
            assign b_enq_ready = bh_pop;
            assign bw_valid    = b_pay_valid;
            assign bw_word     = b_pay_word;
            assign b_pay_ready = bw_pop;
        end else begin : no_peer
            /* verilator lint_off UNUSEDSIGNAL */
            wire unused_b = ^{b_enq_valid, b_enq_nh, b_enq_port, b_enq_class, b_pay_valid, b_pay_word,
                              bh_pop, bw_pop};
            /* verilator lint_on UNUSEDSIGNAL */
            assign b_enq_ready = 1'b0;
            assign b_pay_ready = 1'b0;
            assign bh_valid    = 1'b0;
            assign bh_data     = {BH_W{1'b0}};
            assign bw_valid    = 1'b0;
            assign bw_word     = {`VSW_PW_W{1'b0}};
        end
    endgenerate

    wire [`VSW_NH_W-1:0] bh_nh    = {1'b0, bh_data[141:128], 9'd0, bh_data[127:0]};
    wire [8:0]           bh_port  = bh_data[142 +: 9];
    wire [1:0]           bh_class = bh_data[151 +: 2];

    // The port comes on its own input and the route engine never queues a
    // malformed TLP, so these NH bits are not stored.
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_nh = a_enq_nh[`VSW_NH_MALFORMED] ^ (^a_enq_nh[`VSW_NH_PORT]) ^
                     b_enq_nh[`VSW_NH_MALFORMED] ^ (^b_enq_nh[`VSW_NH_PORT]) ^
                     bh_nh[`VSW_NH_MALFORMED] ^ (^bh_nh[`VSW_NH_PORT]);
    /* verilator lint_on UNUSEDSIGNAL */

    // context A (main input) and context B (peer to peer)
    reg  [1:0]           wa_state,  wb_state;
    reg  [71:0]          wa_hdr0,   wb_hdr0;
    reg  [70:0]          wa_hdr,    wb_hdr;
    reg  [8:0]           wa_port,   wb_port;
    reg  [1:0]           wb_class;
    reg  [SIZE_W-1:0]    wb_size;
    reg  [9:0]           wa_left,   wb_left;
    reg  [CELL_W-1:0]    wa_first,  wb_first;
    reg  [CELL_W-1:0]    wa_cell,   wb_cell;
    reg  [1:0]           wa_off,    wb_off;
    reg                  wa_issued;
    reg                  own_b;

    // Context A keeps its header fields raw and works out the payload words
    // from the stored copy. Stored header bit 70 is NH[150] (payload), 55 is
    // NH[126] (data) and 34:25 is the length. The data credits are
    // registered from the input beside it, because a header-only TLP
    // checks them against its credit in the next cycle.
    wire                 wa_payload = wa_hdr0[70];

    // Arrival register. Its fields are written at the end of every TLP, and
    // arr_valid is set only if the TLP has not already entered the pipeline.
    // The execute stage reads the fields two cycles after issue, so a
    // context may end a TLP only when the register is neither valid nor was
    // taken in the cycle before (arr_took).
    reg                  arr_took;
    wire                 arr_free = !arr_valid && !arr_took;

    // Cycles the arrival register has waited. It goes first in its first
    // cycle and from the fifth on. The first cycle matters to source A,
    // which ends its next one-DW TLP three cycles after the last and needs
    // the register free by then, so a grant in that cycle would cost it a
    // cycle. arr_late is a flop, worked out a cycle ahead, because it
    // reaches the select.
    reg  [2:0]           arr_wait;
    reg                  arr_late_q;
    assign               arr_late = arr_late_q;

    // stored header: source, NH[150:137], NH[127:0]; the port travels with the grant
    wire [142:0] a_store = {1'b0, a_enq_nh[150:137], a_enq_nh[127:0]};
    wire [142:0] b_store = {1'b1, bh_nh[150:137], bh_nh[127:0]};

    // Two free cells wait in registers in front of the free list, and both
    // contexts take their next header or payload cell from there, so taking a
    // word never reaches into the free list. The quotas count both as free.
    reg                  spare0_valid, spare1_valid;
    reg  [CELL_W-1:0]    spare0, spare1;
    wire                 cell_valid = spare0_valid || spare1_valid;
    wire [CELL_W-1:0]    new_cell   = spare0_valid ? spare0 : spare1;

    // Admission. Source A is taken at once when it is header-only and every
    // source A pool has a cell (all_one), or its pool has room for the largest
    // TLP (129 cells). Any other header is compared against its pool's room
    // from registered fields and taken two cycles after it is offered
    // (held_ok). Source B compares its FIFO head in a register and is taken a
    // cycle after it is offered unless the room is ample. Both compares
    // assume that the header is held while valid is high and ready low.
    reg  [7:0]           room_big;
    reg  [7:0]           room_two;
    reg                  all_one;
    reg                  probe_valid;
    reg  [CELL_W:0]      probe_cells;
    reg  [1:0]           probe_class;
    reg                  held_ok;
    reg                  b_held;
    reg                  b_fits;
    reg                  b_recent;

    function [CELL_W:0] tlp_cells;
        input       payload;
        input [9:0] len;
        reg   [10:0] cells;
        begin
            cells     = ({1'b0, payload_words(payload, len)} + 11'd5) >> 2;
            tlp_cells = cells[CELL_W:0];
        end
    endfunction

    function is_small;
        input       payload;
        input [9:0] len;
        begin
            is_small = !payload || (len != 10'd0 && len <= 10'd6);
        end
    endfunction

    wire a_payload = a_enq_nh[`VSW_NH_PAYLOAD];
    wire [2:0] a_pool = {1'b0, a_enq_class};
    // A source B TLP that did not come from the SoC link is the upstream
    // engine's UR completion. It takes pool 7 rather than the reserve, which
    // is sized for the SoC's credits.
    wire [2:0] b_pool = {1'b1, bh_nh[`VSW_NH_FROM_SOC] ? bh_class : 2'd3};
    wire a_ok = a_enq_class != 2'd3 && ((!a_payload && all_one) || room_big[a_pool]) || held_ok;
    wire b_fits_now = bh_class != 2'd3 &&
                      (room_big[b_pool] || (room_two[b_pool] && is_small(bh_nh[`VSW_NH_PAYLOAD], bh_nh[`VSW_NH_LEN])) ||
                       (!b_recent && b_held && b_fits));

    wire w_ready  = !init && !flush_seen && !flush_wait;
    wire w_open   = w_ready && !arr_valid;
    // A header with payload may be taken while the arrival register is still
    // full, because its TLP ends two cycles later at the earliest and waits
    // for the register there. A one-DW TLP then takes three cycles, not four.
    wire a_open   = !own_b && wa_state == W_IDLE && w_ready && (!arr_valid || a_payload) &&
                    cell_valid;

    // context A
    assign a_enq_ready = a_open && a_ok;
    wire   a_take      = a_enq_valid && a_enq_ready;
    wire   a_hdr1      = wa_state == W_HDR1;
    wire   a_need_cell = wa_off == 2'd0;
    assign a_pay_ready = !own_b && wa_state == W_PAY && (!a_need_cell || cell_valid) &&
                         (wa_left != 10'd1 || arr_free);
    wire   a_pay_take  = a_pay_valid && a_pay_ready;
    wire   a_last_open = a_pay_ready && wa_left == 10'd1;
    wire   a_end       = (a_hdr1 && !wa_payload) || (a_pay_valid && a_last_open);

    // A header-only TLP on the main input enters the record pipeline in the
    // cycle its header is taken, with the port from the input, when the slot
    // is free.
    assign in_direct   = a_enq_valid && !a_payload && a_enq_class != 2'd3 && all_one && a_open;

    // context B
    wire   b_take      = own_b && wb_state == W_IDLE && w_open && cell_valid && bh_valid && b_fits_now;
    wire   b_hdr1      = wb_state == W_HDR1;
    wire   b_need_cell = wb_off == 2'd0;
    wire   b_pay_take  = own_b && wb_state == W_PAY && bw_valid && (!b_need_cell || cell_valid) &&
                         (wb_left != 10'd1 || arr_free);
    wire   b_end       = (b_hdr1 && wb_left == 10'd0) || (b_pay_take && wb_left == 10'd1);
    wire   b_cell_use  = b_take || (b_pay_take && b_need_cell);
    assign bh_pop = b_take;
    assign bw_pop = b_pay_take;

    // owner of the next cycle
    wire a_wants = (wa_state == W_IDLE && a_enq_valid) || wa_state == W_PAY || (a_hdr1 && wa_payload);
    wire b_wants = (wb_state == W_IDLE && bh_valid) || (wb_state == W_PAY && bw_valid) ||
                   (b_hdr1 && wb_left != 10'd0);
    wire own_b_next = b_take || (!a_take && b_wants && (!a_wants || !own_b));

    // free cells
    wire cell_use    = a_take || (a_pay_take && a_need_cell) || b_cell_use;
    wire refill      = !init && free_valid && !(spare0_valid && spare1_valid);
    assign free_pop  = refill;

    // Write port. The owner writes in every cycle that it could take a word,
    // whether or not one comes, so the enables do not wait for the inputs'
    // valid. A write without a word lands in a free cell or in the next word
    // of the current cell, which is written again when the word comes.
    always @(*) begin
        link_we = 1'b0;
        link_wa = wa_cell;
        link_wd = new_cell;
        if (!own_b) begin
            case (wa_state)
                W_IDLE: begin
                    wr_en   = cell_valid;
                    wr_addr = {new_cell, 2'd0};
                    wr_data = a_store[142:71];
                end
                W_HDR1: begin
                    wr_en   = 1'b1;
                    wr_addr = {wa_cell, 2'd1};
                    wr_data = {1'b0, wa_hdr};
                end
                default: begin
                    wr_en   = wa_state == W_PAY && (!a_need_cell || cell_valid);
                    wr_addr = {a_need_cell ? new_cell : wa_cell, wa_off};
                    wr_data = a_pay_word;
                    link_we = wr_en && a_need_cell;
                end
            endcase
        end else begin
            link_wa = wb_cell;
            link_wd = new_cell;
            case (wb_state)
                W_IDLE: begin
                    wr_en   = cell_valid;
                    wr_addr = {new_cell, 2'd0};
                    wr_data = b_store[142:71];
                end
                W_HDR1: begin
                    wr_en   = 1'b1;
                    wr_addr = {wb_cell, 2'd1};
                    wr_data = {1'b0, wb_hdr};
                end
                default: begin
                    wr_en   = wb_state == W_PAY && (!b_need_cell || cell_valid);
                    wr_addr = {b_need_cell ? new_cell : wb_cell, wb_off};
                    wr_data = bw_word;
                    link_we = wr_en && b_need_cell;
                end
            endcase
        end
    end

    // registered compare for a held source A header
    always @(posedge clk) begin
        probe_cells   <= tlp_cells(a_payload, a_enq_nh[`VSW_NH_LEN]);
        probe_class   <= a_enq_class;
    end

    // writer control
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            wa_state      <= W_IDLE;
            wb_state      <= W_IDLE;
            own_b         <= 1'b0;
            arr_valid     <= 1'b0;
            arr_took      <= 1'b0;
            arr_wait      <= 3'd0;
            arr_late_q    <= 1'b0;
            spare0_valid  <= 1'b0;
            spare1_valid  <= 1'b0;
            probe_valid   <= 1'b0;
        end else begin
            own_b       <= UPSTREAM == 0 && own_b_next;
            arr_took    <= arr_take;
            if (!arr_valid || arr_take)
                arr_wait <= 3'd0;
            else if (!arr_wait[2])
                arr_wait <= arr_wait + 3'd1;
            arr_late_q <= a_end ? !wa_issued : b_end || (arr_valid && !arr_take && arr_wait >= 3'd3);
            probe_valid <= a_enq_valid && !a_take;

            if (a_end)
                arr_valid <= !wa_issued;
            else if (b_end)
                arr_valid <= 1'b1;
            else if (arr_take)
                arr_valid <= 1'b0;

            if (init || flush_start) begin
                spare0_valid <= 1'b0;
                spare1_valid <= 1'b0;
            end else begin
                if (refill && !spare0_valid)
                    spare0_valid <= 1'b1;
                else if (cell_use && spare0_valid)
                    spare0_valid <= 1'b0;
                if (refill && spare0_valid)
                    spare1_valid <= 1'b1;
                else if (cell_use && !spare0_valid)
                    spare1_valid <= 1'b0;
            end

            case (wa_state)
                W_IDLE: if (a_take) wa_state <= W_HDR1;
                W_HDR1: wa_state <= wa_payload ? W_PAY : W_IDLE;
                W_PAY:  if (a_pay_take && wa_left == 10'd1) wa_state <= W_IDLE;
                default: ;
            endcase

            case (wb_state)
                W_IDLE: if (b_take) wb_state <= W_HDR1;
                W_HDR1: wb_state <= (wb_left == 10'd0) ? W_IDLE : W_PAY;
                W_PAY:  if (b_pay_take && wb_left == 10'd1) wb_state <= W_IDLE;
                default: ;
            endcase
        end
    end

    // Writer data. These registers have no reset, so core_rst stays on the
    // reset pins of the control registers above.
    always @(posedge clk) begin
        if (a_take)
            wa_issued <= arr_direct;
        if (refill && !spare0_valid)
            spare0 <= free_head;
        if (refill && spare0_valid)
            spare1 <= free_head;

        // arrival register
        if (a_end) begin
            arr_port  <= wa_port;
            arr_class <= wa_class;
            arr_cell  <= wa_first;
            arr_size  <= wa_size;
            arr_hdr   <= {wa_hdr0, wa_hdr};
        end else if (b_end) begin
            arr_port  <= wb_port;
            arr_class <= wb_class;
            arr_cell  <= wb_first;
            arr_size  <= wb_size;
            arr_hdr   <= {wb_hdr0, wb_hdr};
        end

        // Context A. An idle context copies the offered header in every
        // cycle, so the take reaches only the state register.
        if (wa_state == W_IDLE) begin
            wa_hdr0  <= a_store[142:71];
            wa_size  <= data_credits(a_enq_nh[126], a_enq_nh[`VSW_NH_LEN]);
            wa_hdr   <= a_store[70:0];
            wa_port  <= a_enq_port;
            wa_class <= a_enq_class;
            wa_first <= new_cell;
        end
        if (a_hdr1)
            wa_left <= payload_words(wa_payload, wa_hdr0[34:25]);
        else if (a_pay_take)
            wa_left <= wa_left - 10'd1;
        if (wa_state == W_IDLE || (a_pay_take && a_need_cell))
            wa_cell <= new_cell;
        if (wa_state == W_IDLE)
            wa_off <= 2'd2;
        else if (a_pay_take)
            wa_off <= wa_off + 2'd1;

        // context B, in the same way
        if (wb_state == W_IDLE) begin
            wb_hdr0  <= b_store[142:71];
            wb_hdr   <= b_store[70:0];
            wb_port  <= bh_port;
            wb_class <= bh_class;
            wb_size  <= data_credits(bh_nh[126], bh_nh[`VSW_NH_LEN]);
            wb_first <= new_cell;
        end
        if (wb_state == W_IDLE)
            wb_left <= payload_words(bh_nh[`VSW_NH_PAYLOAD], bh_nh[`VSW_NH_LEN]);
        else if (b_pay_take)
            wb_left <= wb_left - 10'd1;
        if (wb_state == W_IDLE || (b_pay_take && b_need_cell))
            wb_cell <= new_cell;
        if (wb_state == W_IDLE)
            wb_off <= 2'd2;
        else if (b_pay_take)
            wb_off <= wb_off + 2'd1;
    end

    // ------------------------------------------------------------------
    // Pool use, initialization and flush

    reg [CELL_W:0] posted_held;
    integer        k;

    // An accepted TLP is taken from its pool's room one or two cycles late,
    // which is safe because the write port takes two cycles for every header.
    reg            acc_valid;
    reg [2:0]      acc_pool;
    reg [CELL_W:0] acc_cells;
    reg [CELL_W:0] room_next [0:7];
    reg [CELL_W:0] room_now  [0:7];
    reg [CELL_W:0] room_base [0:7];
    reg [CELL_W:0] room_q    [0:7];
    reg [7:0]      room_inc;
    reg [7:0]      big_next;
    reg [7:0]      two_next;

    // The flags compare the room before a returned cell is added and take
    // that cell in afterwards, so they follow one carry chain rather than two.
    always @(*) begin
        for (k = 0; k < 8; k = k + 1) begin
            room_now[k]  = room[k] - ((acc_valid && {29'd0, acc_pool} == k) ? acc_cells : {(CELL_W+1){1'b0}});
            room_base[k] = (init || flush_wait) ? room[k] : room_now[k];
            room_inc[k]  = rd_free && {29'd0, rd_free_pool} == k && !init && !flush_wait;
            room_next[k] = room_base[k] + {{CELL_W{1'b0}}, room_inc[k]};
            big_next[k]  = room_base[k] >= 129 || (room_inc[k] && room_base[k] == 128);
            two_next[k]  = room_base[k] >= 2 || (room_inc[k] && room_base[k] == 1);

            // A pool smaller than the largest TLP never has room for it.
            if (pool_size(k[2:0]) < 129)
                big_next[k] = 1'b0;

            // no class 3 on source A, and no source B upstream, so these pools stay constant
            if (flush_start || k == 3 || (UPSTREAM != 0 && k >= 4)) begin
                room_next[k] = pool_size(k[2:0]);
                big_next[k]  = pool_size(k[2:0]) >= 129;
                two_next[k]  = pool_size(k[2:0]) >= 2;
            end
        end
    end

    // Both compares use room_q, which lags by a cycle and misses at most an
    // accept of that cycle, since returned cells only add room. Source B's
    // result is not trusted in the second cycle after a source B accept, and
    // source A's not in a cycle where an accept lands in its pool.
    always @(posedge clk) begin
        for (k = 0; k < 8; k = k + 1)
            room_q[k] <= room_now[k];
        b_fits <= tlp_cells(bh_nh[`VSW_NH_PAYLOAD], bh_nh[`VSW_NH_LEN]) <= room_q[b_pool];
    end
    assign idle_all = wa_state == W_IDLE && wb_state == W_IDLE && !arr_valid && records_idle &&
                      readout_empty;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            init        <= 1'b1;
            init_count  <= {(CELL_W+1){1'b0}};
            flush_wait  <= 1'b0;
            flush_seen  <= 1'b0;
            posted_held <= {(CELL_W+1){1'b0}};
            ev_posted_dropped <= 1'b0;
            busy        <= 1'b1;
            acc_valid   <= 1'b0;
            b_recent    <= 1'b0;
            b_held      <= 1'b0;
            held_ok     <= 1'b0;
            all_one     <= 1'b0;
            a_np_room   <= POOL_NP != 0;
            for (k = 0; k < 8; k = k + 1) begin
                room[k]     <= pool_size(k[2:0]);
                room_big[k] <= pool_size(k[2:0]) >= 129;
                room_two[k] <= pool_size(k[2:0]) >= 2;
            end
        end else begin
            b_held  <= bh_valid && !b_take;
            held_ok <= probe_valid && a_enq_valid && !a_take && probe_class != 2'd3 &&
                       probe_cells <= room_q[{1'b0, probe_class}] &&
                       !(acc_valid && acc_pool == {1'b0, probe_class});
            all_one <= flush_start ? POOL_P != 0 && POOL_NP != 0 && POOL_CPL != 0 :
                       (room_base[0] != 0 || room_inc[0]) && (room_base[1] != 0 || room_inc[1]) &&
                       (room_base[2] != 0 || room_inc[2]);
            // for the receiving FIFO's choice of lane, which waits out a late charge
            a_np_room <= room_next[1] != {(CELL_W+1){1'b0}};
            busy    <= init || flush_wait;
            for (k = 0; k < 8; k = k + 1) begin
                room[k]     <= room_next[k];
                room_big[k] <= big_next[k];
                room_two[k] <= two_next[k];
            end
            ev_posted_dropped <= 1'b0;
            flush_seen <= flush;
            // A header-only source A TLP takes one cell at once, and a longer
            // one is charged from its stored header a cycle later, before
            // source A can take another header.
            acc_valid  <= (a_take && !a_payload) || (a_hdr1 && wa_payload) || b_take;
            b_recent   <= acc_valid && acc_pool[2];
            acc_pool   <= a_take ? a_pool : a_hdr1 ? {1'b0, wa_class} : b_pool;
            acc_cells  <= a_take ? {{CELL_W{1'b0}}, 1'b1} :
                          a_hdr1 ? tlp_cells(wa_payload, wa_hdr0[34:25]) :
                                   tlp_cells(bh_nh[`VSW_NH_PAYLOAD], bh_nh[`VSW_NH_LEN]);
            if (init) begin
                if (!init_done)
                    init_count <= init_count + 1'b1;
                else
                    init <= 1'b0;
                if (posted_held != {(CELL_W+1){1'b0}}) begin
                    posted_held <= posted_held - 1'b1;
                    ev_posted_dropped <= 1'b1;
                end
            end else if (flush_wait) begin
                posted_held <= posted_held + {{CELL_W{1'b0}}, posted_in} - {{CELL_W{1'b0}}, posted_out};
                if (idle_all) begin
                    flush_wait <= 1'b0;
                    init       <= 1'b1;
                    init_count <= {(CELL_W+1){1'b0}};
                end
            end else begin
                // Flush once per rising edge. soc_down stays high through
                // training, and the PORTFC limits that arrive meanwhile must
                // survive into the new session.
                if (flush && !flush_seen)
                    flush_wait <= 1'b1;
                posted_held <= posted_held + {{CELL_W{1'b0}}, posted_in} - {{CELL_W{1'b0}}, posted_out};
            end
        end
    end
endmodule
