// Completion tracker for non-posted requests sent to the SoC.
// Every operation on the 512-entry table (store a new request, match a
// completion, a host TX release report, firmware release, and the background
// sweep that does the timeouts, flush and UR issue) runs through one
// four-stage read-modify-write pipeline, one operation per cycle, with
// forwarding from the three writes still in flight. Free entries with their
// next generation are handed ahead of time to the allocation port beside the
// route engines, which grants them and sends each request back to be stored.
// A peer-to-peer request ends on its own: its last completion frees the entry
// at the match, and its timeout UR goes back to the requester's SoC port.
`include "vsw_defs.vh"

module vsw_tracker #(
    parameter TICK_LOG2   = 12,
    parameter OFFER_SLOTS = 8,
    parameter MATCHES     = 4
) (
    input  wire                      clk,
    input  wire                      rst,

    // free entries for the allocation port, on credit
    output reg                       offer_valid,
    output reg  [`VSW_TRK_IDX_W-1:0] offer_index,
    output reg  [`VSW_TRK_GEN_W-1:0] offer_gen,
    input  wire                      offer_credit,
    output reg                       alloc_open,

    // granted requests
    input  wire                      store_valid,
    input  wire [`VSW_TRK_IDX_W-1:0] store_index,
    input  wire [`VSW_TRK_GEN_W-1:0] store_gen,
    // only DW0 to DW2 of the request are kept
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [127:0]              store_nh,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire                      store_peer,
    input  wire [8:0]                store_port,

    // completion matches through the allocation port, at most MATCHES outstanding
    input  wire                      match_valid,
    // only the completion fields of match_nh are used
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [`VSW_NH_W-1:0]      match_nh,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg                       match_rsp_valid,
    output reg                       match_rsp_hit,
    output reg                       match_rsp_last,
    output reg  [15:0]               match_rsp_reqid,
    output reg  [7:0]                match_rsp_tag,

    // release reports from host TX
    input  wire                      rel_valid,
    input  wire [`VSW_TRK_IDX_W-1:0] rel_index,
    input  wire [`VSW_TRK_GEN_W-1:0] rel_gen,
    input  wire                      rel_sent,
    output wire                      rel_ready,

    // timeout and flush completions toward host TX
    output reg                       ur_valid,
    output reg  [`VSW_NH_W-1:0]      ur_nh,
    output reg                       ur_release,
    input  wire                      ur_ready,

    // timeout completions of peer-to-peer requests toward the SoC port
    output reg                       pu_valid,
    output reg  [`VSW_NH_W-1:0]      pu_nh,
    input  wire                      pu_ready,

    // SoC link state
    input  wire                      soc_link_down,
    output wire                      soc_down,
    output reg                       drop_soc,

    // register block
    input  wire [9:0]                cfg_timeout,
    input  wire [15:0]               cfg_cplid,
    input  wire                      qrel_valid,
    input  wire                      qrel_all,
    input  wire [`VSW_TRK_IDX_W-1:0] qrel_index,
    input  wire [`VSW_TRK_GEN_W-1:0] qrel_gen,
    output reg                       qrel_busy,
    output reg  [9:0]                stat_outstanding,
    output reg  [9:0]                stat_quarantined,
    output reg                       stat_flushing,

    // event pulses
    output reg                       ev_alloc,
    output reg                       ev_stale,
    output reg                       ev_timeout,
    output reg                       ev_flushed,
    output reg                       ev_release_drop,
    output reg                       ev_quar_release,
    output reg                       ev_link_down
);
    localparam IW = `VSW_TRK_IDX_W;
    localparam GW = `VSW_TRK_GEN_W;
    localparam ENTRIES = `VSW_TRK_ENTRIES;

    // entry states
    localparam [2:0] ST_FREE      = 3'd0;
    localparam [2:0] ST_BUSY      = 3'd1;
    localparam [2:0] ST_LAST      = 3'd2;
    localparam [2:0] ST_UR_PEND   = 3'd3;
    localparam [2:0] ST_UR_OUT    = 3'd4;
    localparam [2:0] ST_QUAR_PEND = 3'd5;
    localparam [2:0] ST_QUAR      = 3'd6;

    // pipeline operations
    localparam [2:0] OP_NONE   = 3'd0;
    localparam [2:0] OP_ALLOC  = 3'd1;
    localparam [2:0] OP_MATCH  = 3'd2;
    localparam [2:0] OP_REL    = 3'd3;
    localparam [2:0] OP_CANCEL = 3'd4;
    localparam [2:0] OP_SCAN   = 3'd5;

    // dynamic word: state, generation, remaining bytes, lower address, stamp
    localparam DW_BITS = 36;
    localparam ST_BITS = 41;
    localparam UR_BITS = 73;

    // SoC link state
    vsw_sync2 #(.WIDTH(1)) sync_down (
        .clk(clk), .rst(rst), .d(soc_link_down), .q(soc_down));

    // timeout timebase, limit registered from the register unit
    reg [TICK_LOG2-1:0] tick_count;
    reg [9:0]           now_stamp;
    reg [9:0]           timeout_ticks;

    always @(posedge clk)
        timeout_ticks <= cfg_timeout;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            tick_count <= {TICK_LOG2{1'b0}};
            now_stamp  <= 10'd0;
        end else begin
            tick_count <= tick_count + 1'b1;
            if (&tick_count)
                now_stamp <= now_stamp + 1'b1;
        end
    end

    // free list: untouched entries first, then recycled ones
    reg  [IW:0]       fresh_count;
    wire              recycled_valid;
    wire [IW+GW-1:0]  recycled_head;
    reg               free_push;
    reg  [IW+GW-1:0]  free_push_data;

    wire              fresh_left = !fresh_count[IW];
    wire              head_valid = fresh_left || recycled_valid;
    wire [IW-1:0]     head_index = fresh_left ? fresh_count[IW-1:0] : recycled_head[IW+GW-1:GW];
    wire [GW-1:0]     head_gen   = fresh_left ? {GW{1'b0}} : recycled_head[GW-1:0];

    // Offers to the allocation port, one per slot credit. The credit count
    // starts at zero, and offer_room is worked out so that offer_credit
    // passes one LUT on its way to a flop.
    localparam CW = $clog2(OFFER_SLOTS + 1);

    reg  [CW-1:0] offer_held;
    reg           offer_room;
    wire          offer_fire = offer_room && head_valid;
    wire          held_many  = offer_held > {{(CW-1){1'b0}}, 1'b1};
    wire          held_one   = offer_held == {{(CW-1){1'b0}}, 1'b1};

    always @(posedge clk or posedge rst)
        if (rst) begin
            offer_held <= {CW{1'b0}};
            offer_room <= 1'b0;
        end else begin
            offer_held <= offer_held + {{(CW-1){1'b0}}, offer_credit}
                                     - {{(CW-1){1'b0}}, offer_fire};
            offer_room <= offer_credit || held_many || (held_one && !offer_fire);
        end

    vsw_ebr_fifo #(.WIDTH(IW + GW), .DEPTH_LOG2(IW)) free_list (
        .clk(clk), .rst(rst),
        .wr_en(free_push), .wr_data(free_push_data),
        .rd_en(offer_fire && !fresh_left),
        .rd_data(recycled_head), .rd_valid(recycled_valid));

    // Allocation stays closed from any loss until its flush sweep has
    // finished, because requests made after a short outage would otherwise be
    // flushed.
    reg flush_hold;
    reg loss_pending;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            fresh_count <= {(IW + 1){1'b0}};
            offer_valid <= 1'b0;
            alloc_open  <= 1'b0;
        end else begin
            if (offer_fire && fresh_left)
                fresh_count <= fresh_count + 1'b1;
            offer_valid <= offer_fire;
            alloc_open  <= !soc_down && !flush_hold && !loss_pending;
        end
    end

    always @(posedge clk)
        if (offer_fire) begin
            offer_index <= head_index;
            offer_gen   <= head_gen;
        end

    // granted requests, registered on arrival
    reg           store_q;
    reg  [IW-1:0] store_index_q;
    reg  [GW-1:0] store_gen_q;
    reg  [127:0]  store_nh_q;
    reg           store_peer_q;
    reg  [8:0]    store_port_q;
    wire          alloc_fire = store_q;

    always @(posedge clk or posedge rst)
        if (rst)
            store_q <= 1'b0;
        else
            store_q <= store_valid;

    always @(posedge clk) begin
        store_index_q <= store_index;
        store_gen_q   <= store_gen;
        store_nh_q    <= store_nh;
        store_peer_q  <= store_peer;
        store_port_q  <= store_port;
    end

    // Entries at or above this count were never stored since reset. Fresh
    // entries are offered in index order through one queue, so they are
    // also stored in that order.
    reg [IW:0] touched;

    always @(posedge clk or posedge rst)
        if (rst)
            touched <= {(IW + 1){1'b0}};
        else if (alloc_fire && {1'b0, store_index_q} == touched)
            touched <= touched + 1'b1;

    // request fields at allocation
    wire         req_memrd;
    wire [12:0]  alloc_rem;
    wire [6:0]   alloc_laddr;

    vsw_req_bytes request_bytes (
        .nh(store_nh_q), .memrd(req_memrd), .bytes(alloc_rem), .laddr(alloc_laddr));

    wire [ST_BITS-1:0] alloc_static = {store_peer_q, store_port_q, store_nh_q[`VSW_NH_REQID], store_nh_q[`VSW_NH_TAG],
                                store_nh_q[`VSW_NH_TC], store_nh_q[`VSW_NH_ATTR2],
                                store_nh_q[`VSW_NH_ATTR], req_memrd};
    wire [DW_BITS-1:0] alloc_dynamic = {ST_BUSY, store_gen_q, alloc_rem, alloc_laddr, now_stamp};

    // Completion matches wait in a head register, the one that stage 0
    // reads, with a backlog behind it. The allocation port keeps at most
    // MATCHES outstanding, so the backlog never overflows.
    localparam BW = $clog2(MATCHES);

    reg                 match_pend;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [`VSW_NH_W-1:0] match_q;
    reg [`VSW_NH_W-1:0] match_backlog [0:MATCHES-2];
    wire [`VSW_NH_W-1:0] cm_nh = match_q;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [BW-1:0]        backlog_count;

    // completion fields
    wire [IW-1:0] cpl_index   = cm_nh[`VSW_NH_TRK_IDX];
    wire [GW-1:0] cpl_gen     = cm_nh[`VSW_NH_TRK_GEN];
    wire          cpl_ok      = cm_nh[`VSW_NH_CPLST] == `VSW_CPL_SC;
    wire          cpl_data    = cm_nh[126];
    wire [9:0]    cpl_len     = cm_nh[`VSW_NH_LEN];
    wire [11:0]   cpl_bcount  = cm_nh[`VSW_NH_BCOUNT];
    wire [1:0]    cpl_offset  = cm_nh[33:32];
    wire [12:0]   cpl_bytes   = {(cpl_len == 10'd0), cpl_len, 2'b00} - {11'd0, cpl_offset};
    wire [12:0]   cpl_claimed = {(cpl_bcount == 12'd0), cpl_bcount};

    // operation select
    reg  [2:0]    scan_wait;
    reg           cancel_pending;
    reg  [IW-1:0] cancel_index;
    reg  [GW-1:0] cancel_gen;
    reg           relall_request;
    reg           flush_request;
    reg  [IW-1:0] scan_index;
    reg           sweep_flush;
    reg           sweep_relall;

    wire scan_force = scan_wait == 3'd7;

    // release reports, buffered with a registered ready
    wire          rel_head_valid;
    wire [IW-1:0] rel_head_index;
    wire [GW-1:0] rel_head_gen;
    wire          rel_head_sent;
    wire          rel_take = !alloc_fire && !scan_force;

    vsw_input_buffer #(.WIDTH(IW + GW + 1)) rel_buffer (
        .clk(clk), .rst(rst),
        .in_valid(rel_valid), .in_data({rel_index, rel_gen, rel_sent}), .in_ready(rel_ready),
        .out_valid(rel_head_valid), .out_data({rel_head_index, rel_head_gen, rel_head_sent}),
        .out_ready(rel_take));

    wire match_take = !alloc_fire && !scan_force && !rel_head_valid && match_pend;

    wire          match_free   = !match_pend || match_take;
    wire          backlog_pop  = match_free && backlog_count != {BW{1'b0}};
    wire          backlog_push = match_valid && !(match_free && backlog_count == {BW{1'b0}});
    wire [BW-1:0] backlog_slot = backlog_count - {{(BW-1){1'b0}}, backlog_pop};

    always @(posedge clk or posedge rst)
        if (rst) begin
            match_pend    <= 1'b0;
            backlog_count <= {BW{1'b0}};
        end else begin
            if (match_free)
                match_pend <= backlog_pop || match_valid;
            backlog_count <= backlog_slot + {{(BW-1){1'b0}}, backlog_push};
        end

    integer m;
    always @(posedge clk) begin
        if (match_free)
            match_q <= backlog_pop ? match_backlog[0] : match_nh;
        for (m = 0; m < MATCHES - 1; m = m + 1)
            if (backlog_push && backlog_slot == m[BW-1:0])
                match_backlog[m] <= match_nh;
            else if (backlog_pop && m < MATCHES - 2)
                match_backlog[m] <= match_backlog[m + 1];
    end

    reg [2:0]    s0_op;
    reg [IW-1:0] s0_index;

    always @(*) begin
        if (alloc_fire) begin
            s0_op    = OP_ALLOC;
            s0_index = store_index_q;
        end else if (!scan_force && rel_head_valid) begin
            s0_op    = OP_REL;
            s0_index = rel_head_index;
        end else if (!scan_force && match_pend) begin
            s0_op    = OP_MATCH;
            s0_index = cpl_index;
        end else if (!scan_force && cancel_pending) begin
            s0_op    = OP_CANCEL;
            s0_index = cancel_index;
        end else begin
            s0_op    = OP_SCAN;
            s0_index = scan_index;
        end
    end

    wire s0_sweep_start = s0_op == OP_SCAN && scan_index == {IW{1'b0}};
    wire s0_flush  = s0_sweep_start ? flush_request  : sweep_flush;
    wire s0_relall = s0_sweep_start ? relall_request : sweep_relall;

    // table storage
    reg [DW_BITS-1:0] dynamic_table [0:ENTRIES-1];
    reg [ST_BITS-1:0] static_table  [0:ENTRIES-1];
    reg [DW_BITS-1:0] dynamic_q;
    reg [ST_BITS-1:0] static_q;
    reg               s3_we;
    reg [IW-1:0]      s3_index;
    reg [DW_BITS-1:0] s3_word;

    always @(posedge clk) begin
        if (s3_we)
            dynamic_table[s3_index] <= s3_word;
        dynamic_q <= dynamic_table[s0_index];
        if (alloc_fire)
            static_table[store_index_q] <= alloc_static;
        static_q <= static_table[s0_index];
    end

    // stage 1
    reg [2:0]          s1_op;
    reg [IW-1:0]       s1_index;
    reg [GW-1:0]       s1_gen;
    reg [12:0]         s1_bytes;
    reg                s1_sent;
    reg                s1_flush;
    reg                s1_relall;
    reg [DW_BITS-1:0]  s1_alloc_word;
    reg                s1_untouched;
    reg                s1_ends;

    // stage 2
    reg [2:0]          s2_op;
    reg [IW-1:0]       s2_index;
    reg [GW-1:0]       s2_gen;
    reg [12:0]         s2_bytes;
    reg                s2_sent;
    reg                s2_flush;
    reg                s2_relall;
    reg [DW_BITS-1:0]  s2_alloc_word;
    reg                s2_untouched;
    reg                s2_ends;
    reg [DW_BITS-1:0]  s2_dynamic;
    reg [ST_BITS-1:0]  s2_static;
    reg                s2_hit_s3;
    reg                s2_hit_w1;
    reg                s2_hit_w2;

    // writes already past stage 3, for forwarding
    reg                w1_we;
    reg [IW-1:0]       w1_index;
    reg [DW_BITS-1:0]  w1_word;
    reg                w2_we;
    reg [DW_BITS-1:0]  w2_word;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s1_op <= OP_NONE;
            s2_op <= OP_NONE;
        end else begin
            s1_op <= s0_op;
            s2_op <= s1_op;
        end
    end

    always @(posedge clk) begin
        s1_index      <= s0_index;
        s1_gen        <= s0_op == OP_REL ? rel_head_gen :
                         s0_op == OP_CANCEL ? cancel_gen : cpl_gen;
        s1_bytes      <= cpl_bytes;
        s1_sent       <= rel_head_sent;
        s1_flush      <= s0_flush;
        s1_relall     <= s0_relall;
        s1_alloc_word <= alloc_dynamic;
        s1_untouched  <= {1'b0, s0_index} >= touched;
        s1_ends       <= !cpl_ok || !cpl_data || cpl_claimed <= cpl_bytes;

        // compare indices one stage early so stage 2 only selects
        s2_index      <= s1_index;
        s2_gen        <= s1_gen;
        s2_bytes      <= s1_bytes;
        s2_sent       <= s1_sent;
        s2_flush      <= s1_flush;
        s2_relall     <= s1_relall;
        s2_alloc_word <= s1_alloc_word;
        s2_untouched  <= s1_untouched;
        s2_ends       <= s1_ends;
        s2_dynamic    <= dynamic_q;
        s2_static     <= static_q;
        s2_hit_s3     <= s2_index == s1_index;
        s2_hit_w1     <= s3_index == s1_index;
        s2_hit_w2     <= w1_index == s1_index;
    end

    // stage 2: current word after forwarding
    // The table is not cleared at reset. An entry at or above the touched
    // count still holds whatever it held before the reset and is read as free.
    // The byte arithmetic is done on every forwarding candidate at once and
    // selected afterwards, which keeps the forwarding mux off the carry chains.
    wire take_s3  = s2_hit_s3 && s3_we;
    wire take_w1  = !take_s3 && s2_hit_w1 && w1_we;
    wire take_w2  = !take_s3 && !take_w1 && s2_hit_w2 && w2_we;
    wire take_ram = !take_s3 && !take_w1 && !take_w2;

    wire [DW_BITS-1:0] ram_word = s2_untouched ? {ST_FREE, {(DW_BITS - 3){1'b0}}} : s2_dynamic;
    wire [DW_BITS-1:0] cur = take_s3 ? s3_word : take_w1 ? w1_word : take_w2 ? w2_word : ram_word;

    wire [12:0] sub_s3  = s3_word[29:17] - s2_bytes;
    wire [12:0] sub_w1  = w1_word[29:17] - s2_bytes;
    wire [12:0] sub_w2  = w2_word[29:17] - s2_bytes;
    wire [12:0] sub_ram = s2_dynamic[29:17] - s2_bytes;
    wire        all_s3  = s2_bytes >= s3_word[29:17];
    wire        all_w1  = s2_bytes >= w1_word[29:17];
    wire        all_w2  = s2_bytes >= w2_word[29:17];
    wire        all_ram = s2_bytes >= s2_dynamic[29:17];
    wire [6:0]  add_s3  = s3_word[16:10] + s2_bytes[6:0];
    wire [6:0]  add_w1  = w1_word[16:10] + s2_bytes[6:0];
    wire [6:0]  add_w2  = w2_word[16:10] + s2_bytes[6:0];
    wire [6:0]  add_ram = s2_dynamic[16:10] + s2_bytes[6:0];

    wire [12:0] rem_less   = take_s3 ? sub_s3 : take_w1 ? sub_w1 : take_w2 ? sub_w2 : sub_ram;
    wire        covers_rem = take_s3 ? all_s3 : take_w1 ? all_w1 : take_w2 ? all_w2 : all_ram;
    wire [6:0]  laddr_more = take_s3 ? add_s3 : take_w1 ? add_w1 : take_w2 ? add_w2 : add_ram;

    wire [2:0]  cur_state = cur[35:33];
    wire [GW-1:0] cur_gen = cur[32:30];
    wire [12:0] cur_rem   = cur[29:17];
    wire [6:0]  cur_laddr = cur[16:10];
    wire [9:0]  cur_stamp = cur[9:0];
    wire        gen_match = cur_gen == s2_gen;
    wire        peer      = s2_static[40];

    // An entry written in the last three cycles was just allocated or changed,
    // so its timeout waits for the next sweep.
    wire [9:0]  ram_age   = now_stamp - s2_dynamic[9:0];
    wire        expired   = take_ram && timeout_ticks != 10'd0 && ram_age >= timeout_ticks;

    // The header alone decides the last completion, by the rule that the host TX
    // arbiter also applies when it sets the release flag, so the two always agree.
    wire        cpl_last   = s2_ends;
    // A last completion leaves the owed count unchanged, because a UR must carry
    // it if that completion is later dropped.
    wire [12:0] rem_next   = cpl_last ? cur_rem : covers_rem ? 13'd0 : rem_less;
    wire [6:0]  laddr_next = cpl_last ? cur_laddr : laddr_more;

    wire [4:0] ur_count;
    reg        s3_ur_push;
    wire       ur_space = {1'b0, ur_count} + {5'd0, s3_ur_push} < 6'd16;

    reg [2:0]  next_state;
    reg        next_we;
    reg        next_free;
    reg        next_ur;
    reg        next_hit;
    reg        next_last;
    reg        next_stale;
    reg        next_timeout;
    reg        next_flushed;
    reg        next_rel_drop;
    reg        next_fw_release;
    reg [2:0]  old_state;
    reg [12:0] next_rem;
    reg [6:0]  next_laddr;

    always @(*) begin
        next_state      = cur_state;
        next_we         = 1'b0;
        next_free       = 1'b0;
        next_ur         = 1'b0;
        next_hit        = 1'b0;
        next_last       = 1'b0;
        next_stale      = 1'b0;
        next_timeout    = 1'b0;
        next_flushed    = 1'b0;
        next_rel_drop   = 1'b0;
        next_fw_release = 1'b0;
        old_state       = cur_state;
        next_rem        = cur_rem;
        next_laddr      = cur_laddr;

        case (s2_op)
            OP_ALLOC: begin
                old_state  = ST_FREE;
                next_state = ST_BUSY;
                next_we    = 1'b1;
            end

            OP_MATCH: begin
                next_stale = 1'b1;
                if (gen_match && (cur_state == ST_BUSY || cur_state == ST_QUAR ||
                                  cur_state == ST_QUAR_PEND)) begin
                    next_we    = 1'b1;
                    next_rem   = rem_next;
                    next_laddr = laddr_next;
                    if (cur_state == ST_BUSY) begin
                        next_stale = 1'b0;
                        next_hit   = 1'b1;
                        next_last  = cpl_last;
                        // A peer-to-peer completion leaves through the
                        // downstream queue, which makes no release report.
                        if (cpl_last && peer) begin
                            next_state = ST_FREE;
                            next_free  = 1'b1;
                        end else if (cpl_last) begin
                            next_state = ST_LAST;
                        end
                    end else if (cpl_last) begin
                        // late completion ends a quarantined entry, UR still owed if unsent
                        if (cur_state == ST_QUAR) begin
                            next_state = ST_FREE;
                            next_free  = 1'b1;
                        end else begin
                            next_state = ST_UR_PEND;
                        end
                    end
                end
            end

            OP_REL: begin
                if (gen_match && (cur_state == ST_LAST || cur_state == ST_UR_OUT)) begin
                    next_we = 1'b1;
                    if (s2_sent) begin
                        next_state = ST_FREE;
                        next_free  = 1'b1;
                    end else begin
                        next_state    = ST_UR_PEND;
                        next_rel_drop = 1'b1;
                    end
                end
            end

            // A release names the generation too, so one written after
            // the entry was freed and taken again leaves the new request alone.
            OP_CANCEL: begin
                if (gen_match && cur_state == ST_QUAR) begin
                    next_we         = 1'b1;
                    next_state      = ST_FREE;
                    next_free       = 1'b1;
                    next_fw_release = 1'b1;
                end else if (gen_match && cur_state == ST_QUAR_PEND) begin
                    next_we         = 1'b1;
                    next_state      = ST_UR_PEND;
                    next_fw_release = 1'b1;
                end
            end

            OP_SCAN: begin
                if (s2_relall && cur_state == ST_QUAR) begin
                    next_we         = 1'b1;
                    next_state      = ST_FREE;
                    next_free       = 1'b1;
                    next_fw_release = 1'b1;
                end else if (s2_relall && cur_state == ST_QUAR_PEND) begin
                    next_we         = 1'b1;
                    next_state      = ST_UR_PEND;
                    next_fw_release = 1'b1;
                end else if (cur_state == ST_BUSY && s2_flush) begin
                    // the requester of a peer-to-peer request is behind the lost link
                    next_we      = 1'b1;
                    next_state   = peer ? ST_QUAR : ST_QUAR_PEND;
                    next_flushed = 1'b1;
                end else if (cur_state == ST_BUSY && expired) begin
                    next_we      = 1'b1;
                    next_state   = ST_QUAR_PEND;
                    next_timeout = 1'b1;
                end

                // issue the owed UR while the output has room
                if (ur_space && next_state == ST_QUAR_PEND) begin
                    next_we    = 1'b1;
                    next_state = ST_QUAR;
                    next_ur    = 1'b1;
                end else if (ur_space && next_state == ST_UR_PEND) begin
                    next_we    = 1'b1;
                    next_state = peer ? ST_FREE : ST_UR_OUT;
                    next_free  = peer;
                    next_ur    = 1'b1;
                end
            end

            default: ;
        endcase
    end

    wire [DW_BITS-1:0] next_word = s2_op == OP_ALLOC ? s2_alloc_word :
                                   {next_state, cur_gen, next_rem, next_laddr, cur_stamp};

    // stage 3: write back, report, count
    reg [2:0]  s3_old_state;
    reg        s3_free;
    reg        s3_stale;
    reg        s3_timeout;
    reg        s3_flushed;
    reg        s3_rel_drop;
    reg        s3_fw_release;
    reg        s3_sweep_flush_end;
    reg        s3_sweep_relall_end;
    reg [UR_BITS-1:0] s3_ur_word;
    reg [GW-1:0] s3_gen;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s3_we         <= 1'b0;
            s3_free       <= 1'b0;
            s3_ur_push    <= 1'b0;
            s3_stale      <= 1'b0;
            s3_timeout    <= 1'b0;
            s3_flushed    <= 1'b0;
            s3_rel_drop   <= 1'b0;
            s3_fw_release <= 1'b0;
            s3_sweep_flush_end  <= 1'b0;
            s3_sweep_relall_end <= 1'b0;
            w1_we         <= 1'b0;
            w2_we         <= 1'b0;
        end else begin
            s3_we         <= next_we;
            s3_free       <= next_free;
            s3_ur_push    <= next_ur;
            s3_stale      <= s2_op == OP_MATCH && next_stale;
            s3_timeout    <= next_timeout;
            s3_flushed    <= next_flushed;
            s3_rel_drop   <= next_rel_drop;
            s3_fw_release <= next_fw_release;
            s3_sweep_flush_end  <= s2_op == OP_SCAN && &s2_index && s2_flush;
            s3_sweep_relall_end <= s2_op == OP_SCAN && &s2_index && s2_relall;
            w1_we         <= s3_we;
            w2_we         <= w1_we;
        end
    end

    always @(posedge clk) begin
        s3_index     <= s2_index;
        s3_word      <= next_word;
        s3_old_state <= old_state;
        s3_gen       <= cur_gen;
        s3_ur_word   <= {s2_static, next_rem[11:0], next_laddr, s2_index, cur_gen, next_state == ST_UR_OUT};
        w1_index     <= s3_index;
        w1_word      <= s3_word;
        w2_word      <= w1_word;
    end

    always @(*) begin
        free_push      = s3_free;
        free_push_data = {s3_index, s3_gen + 1'b1};
    end

    // completion match result
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            match_rsp_valid <= 1'b0;
            match_rsp_hit   <= 1'b0;
            match_rsp_last  <= 1'b0;
            match_rsp_reqid <= 16'd0;
            match_rsp_tag   <= 8'd0;
        end else begin
            match_rsp_valid <= s2_op == OP_MATCH;
            match_rsp_hit   <= next_hit;
            match_rsp_last  <= next_last;
            match_rsp_reqid <= s2_static[30:15];
            match_rsp_tag   <= s2_static[14:7];
        end
    end

    // occupancy
    wire s3_old_quar  = s3_old_state == ST_QUAR || s3_old_state == ST_QUAR_PEND;
    wire s3_new_state_quar = s3_word[35:33] == ST_QUAR || s3_word[35:33] == ST_QUAR_PEND;
    reg [9:0] last_count;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            stat_outstanding <= 10'd0;
            stat_quarantined <= 10'd0;
            last_count       <= 10'd0;
        end else if (s3_we) begin
            if (s3_old_state == ST_FREE && s3_word[35:33] != ST_FREE)
                stat_outstanding <= stat_outstanding + 1'b1;
            else if (s3_old_state != ST_FREE && s3_word[35:33] == ST_FREE)
                stat_outstanding <= stat_outstanding - 1'b1;

            if (!s3_old_quar && s3_new_state_quar)
                stat_quarantined <= stat_quarantined + 1'b1;
            else if (s3_old_quar && !s3_new_state_quar)
                stat_quarantined <= stat_quarantined - 1'b1;

            if (s3_old_state != ST_LAST && s3_word[35:33] == ST_LAST)
                last_count <= last_count + 1'b1;
            else if (s3_old_state == ST_LAST && s3_word[35:33] != ST_LAST)
                last_count <= last_count - 1'b1;
        end
    end

    // UR buffer, 16 entries. Space is reserved at stage 2, so it never
    // overflows, and its fill level comes from the pointers.
    reg  [UR_BITS-1:0] ur_store [0:15];
    reg  [4:0]         ur_wr, ur_rd;
    wire               ur_empty = ur_wr == ur_rd;
    wire               ur_load  = !ur_valid || ur_ready;
    wire               pu_load  = !pu_valid || pu_ready;
    wire [UR_BITS-1:0] ur_word  = ur_store[ur_rd[3:0]];
    wire               ur_pop   = !ur_empty && (ur_word[72] ? pu_load : ur_load);

    assign ur_count = ur_wr - ur_rd;

    always @(posedge clk)
        if (s3_ur_push)
            ur_store[ur_wr[3:0]] <= s3_ur_word;

    always @(posedge clk or posedge rst)
        if (rst) begin
            ur_wr <= 5'd0;
            ur_rd <= 5'd0;
        end else begin
            if (s3_ur_push)
                ur_wr <= ur_wr + 1'b1;
            if (ur_pop)
                ur_rd <= ur_rd + 1'b1;
        end

    wire          ur_peer   = ur_word[72];
    wire [8:0]    ur_port   = ur_word[71:63];
    wire [15:0]   ur_reqid  = ur_word[62:47];
    wire [7:0]    ur_tag    = ur_word[46:39];
    wire [2:0]    ur_tc     = ur_word[38:36];
    wire          ur_attr2  = ur_word[35];
    wire [1:0]    ur_attr   = ur_word[34:33];
    wire          ur_memrd  = ur_word[32];
    wire [11:0]   ur_rem    = ur_word[31:20];
    wire [6:0]    ur_laddr  = ur_word[19:13];
    wire [IW-1:0] ur_index  = ur_word[12:4];
    wire [GW-1:0] ur_gen    = ur_word[3:1];
    wire [11:0]   ur_bcount = ur_memrd ? ur_rem : 12'd4;

    wire [`VSW_NH_W-1:0] ur_head_nh = {1'b0, 1'b0, 1'b0, ur_gen, ur_index,
                                       ur_peer ? ur_port : {`VSW_PORT_W{1'b0}},
                                       `VSW_FT_CPL, 1'b0, ur_tc, 1'b0, ur_attr2, 2'b00, 1'b0, 1'b0,
                                       ur_attr, 2'b00, 10'd0,
                                       cfg_cplid, `VSW_CPL_UR, 1'b0, ur_bcount,
                                       ur_reqid, ur_tag, 1'b0, ur_laddr,
                                       32'd0};

    // output registers toward the host TX arbiter and the SoC port
    // A peer UR is dropped while the SoC link is down, because its requester
    // is behind that link, and it must not hold up the host URs behind it.
    always @(posedge clk or posedge rst)
        if (rst) begin
            ur_valid <= 1'b0;
            pu_valid <= 1'b0;
        end else begin
            if (ur_load)
                ur_valid <= !ur_empty && !ur_peer;
            if (drop_soc)
                pu_valid <= 1'b0;
            else if (pu_load)
                pu_valid <= !ur_empty && ur_peer;
        end

    always @(posedge clk) begin
        if (ur_load) begin
            ur_release <= ur_word[0];
            ur_nh      <= ur_head_nh;
        end
        if (pu_load)
            pu_nh <= ur_head_nh;
    end

    // sweep and cancel bookkeeping
    localparam [2:0] FL_IDLE    = 3'd0;
    localparam [2:0] FL_DRAIN   = 3'd1;
    localparam [2:0] FL_FLUSH   = 3'd2;
    localparam [2:0] FL_DOWN    = 3'd3;
    localparam [2:0] FL_RESTART = 3'd4;

    // A request granted just before the allocation port saw alloc_open fall
    // is stored a few cycles late. The flush sweep waits DRAIN_MIN cycles so
    // that every such request is in the table before the sweep passes it.
    localparam [11:0] DRAIN_MIN = 12'd16;

    reg [2:0]  flush_state;
    reg [11:0] drain_wait;
    reg        soc_down_seen;

    wire release_busy = cancel_pending || relall_request || sweep_relall;

    // firmware release requests, registered on arrival
    reg          qrel_q;
    reg          qrel_all_q;
    reg [IW-1:0] qrel_index_q;
    reg [GW-1:0] qrel_gen_q;

    always @(posedge clk or posedge rst)
        if (rst)
            qrel_q <= 1'b0;
        else
            qrel_q <= qrel_valid;

    always @(posedge clk) begin
        qrel_all_q   <= qrel_all;
        qrel_index_q <= qrel_index;
        qrel_gen_q   <= qrel_gen;
    end

    // The busy flag we report rises with the request, so firmware never sees
    // a request it just made as finished.
    always @(posedge clk or posedge rst)
        if (rst) begin
            qrel_busy     <= 1'b0;
            stat_flushing <= 1'b0;
        end else begin
            qrel_busy     <= release_busy || qrel_valid || qrel_q;
            stat_flushing <= flush_state != FL_IDLE;
        end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            scan_wait      <= 3'd0;
            scan_index     <= {IW{1'b0}};
            sweep_flush    <= 1'b0;
            sweep_relall   <= 1'b0;
            cancel_pending <= 1'b0;
            cancel_index   <= {IW{1'b0}};
            cancel_gen     <= {GW{1'b0}};
            relall_request <= 1'b0;
            flush_request  <= 1'b0;
            flush_state    <= FL_IDLE;
            flush_hold     <= 1'b0;
            drain_wait     <= 12'd0;
            drop_soc       <= 1'b0;
            soc_down_seen  <= 1'b0;
            loss_pending   <= 1'b0;
        end else begin
            if (s0_op == OP_SCAN)
                scan_wait <= 3'd0;
            else if (!scan_force)
                scan_wait <= scan_wait + 1'b1;

            if (s0_op == OP_SCAN) begin
                scan_index   <= scan_index + 1'b1;
                sweep_flush  <= s0_flush;
                sweep_relall <= s0_relall;
                if (s0_sweep_start) begin
                    flush_request  <= 1'b0;
                    relall_request <= 1'b0;
                end
            end

            if (s0_op == OP_CANCEL)
                cancel_pending <= 1'b0;

            // firmware release, one entry or all
            if (qrel_q && !release_busy) begin
                if (qrel_all_q) begin
                    relall_request <= 1'b1;
                end else begin
                    cancel_pending <= 1'b1;
                    cancel_index   <= qrel_index_q;
                    cancel_gen     <= qrel_gen_q;
                end
            end

            // link loss sequence
            // A loss that starts and ends while an earlier one is still being
            // handled is remembered, so its own flush still runs.
            soc_down_seen <= soc_down;
            if (soc_down && !soc_down_seen)
                loss_pending <= 1'b1;

            case (flush_state)
                FL_IDLE: begin
                    if (soc_down || loss_pending) begin
                        loss_pending <= 1'b0;
                        drop_soc    <= 1'b1;
                        flush_hold  <= 1'b1;
                        drain_wait  <= 12'd0;
                        flush_state <= FL_DRAIN;
                    end
                end
                FL_DRAIN: begin
                    drain_wait <= drain_wait + 1'b1;
                    if ((last_count == 10'd0 && drain_wait >= DRAIN_MIN) || &drain_wait) begin
                        flush_request <= 1'b1;
                        flush_state   <= FL_FLUSH;
                    end
                end
                FL_FLUSH: begin
                    if (s3_sweep_flush_end) begin
                        flush_hold  <= 1'b0;
                        flush_state <= FL_DOWN;
                    end
                end
                FL_DOWN: begin
                    if (!soc_down) begin
                        drop_soc       <= 1'b0;
                        relall_request <= 1'b1;
                        flush_state    <= FL_RESTART;
                    end
                end
                FL_RESTART: begin
                    if (soc_down)
                        drop_soc <= 1'b1;
                    if (s3_sweep_relall_end)
                        flush_state <= FL_IDLE;
                end
                default: flush_state <= FL_IDLE;
            endcase
        end
    end

    // event pulses
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            ev_alloc        <= 1'b0;
            ev_stale        <= 1'b0;
            ev_timeout      <= 1'b0;
            ev_flushed      <= 1'b0;
            ev_release_drop <= 1'b0;
            ev_quar_release <= 1'b0;
            ev_link_down    <= 1'b0;
        end else begin
            ev_alloc        <= alloc_fire;
            ev_stale        <= s3_stale;
            ev_timeout      <= s3_timeout;
            ev_flushed      <= s3_flushed;
            ev_release_drop <= s3_rel_drop;
            ev_quar_release <= s3_fw_release;
            ev_link_down    <= soc_down && !soc_down_seen;
        end
    end
`ifdef VSW_ASSERT
    // A completion for an entry that was handed out but not yet stored would
    // find it free and be dropped as stale. The SoC round trip makes that
    // impossible while the store takes a few cycles, and this check says so.
    // The testbench reads assert_errors.
    integer           assert_errors;
    reg [ENTRIES-1:0] handed;
    reg [GW-1:0]      handed_gen [0:ENTRIES-1];

    initial assert_errors = 0;

    always @(posedge clk)
        if (rst) begin
            handed <= {ENTRIES{1'b0}};
        end else begin
            if (offer_fire) begin
                handed[head_index]     <= 1'b1;
                handed_gen[head_index] <= head_gen;
            end
            if (alloc_fire)
                handed[store_index_q] <= 1'b0;

            if (s0_op == OP_MATCH && handed[cpl_index] && handed_gen[cpl_index] == cpl_gen) begin
                assert_errors = assert_errors + 1;
                $display("ERROR vsw_tracker: completion for entry %0d before it was stored", cpl_index);
            end
            if (alloc_fire && flush_state == FL_FLUSH) begin
                assert_errors = assert_errors + 1;
                $display("ERROR vsw_tracker: entry %0d stored during the flush sweep", store_index_q);
            end
            if (backlog_push && backlog_slot == MATCHES[BW-1:0] - 1'b1) begin
                assert_errors = assert_errors + 1;
                $display("ERROR vsw_tracker: completion match with the backlog full");
            end
        end
`endif
endmodule
