// Record pipeline of the ordering queue, with the class lists and the select
// A queue whose head TLP can leave sits on the list of its class, and the
// select pops a list by NP priority with a guard, so list order is the round
// robin over ports. One operation per cycle enters a three-stage
// read-modify-write pipeline on the port record (issue, fetch, execute): the
// charge of a grant, a credit update or an arrival, which may also charge
// itself at once and go straight to the readout. No operation issues behind
// one of its port in the fetch stage, except an arrival behind a credit
// update, so the execute stage's new record only ever reaches registers.
`include "vsw_defs.vh"

module vsw_queue_records #(
    parameter UPSTREAM = 0,     // 1: class credits gate every port
    parameter PORT_W   = 9,
    parameter CELL_W   = 10,    // 32-byte cells
    parameter TAG_W    = 11,
    parameter GUARD    = 4
) (
    input  wire                   clk,
    input  wire                   rst,

    // initialization and flush
    input  wire                   init,
    input  wire [PORT_W-1:0]      init_port,
    input  wire                   flush_wait,
    input  wire                   flush_start,

    // arrivals: the arrival register and a header-only TLP on source A
    input  wire                   arr_valid,
    input  wire [8:0]             arr_port,
    input  wire [1:0]             arr_class,
    input  wire [CELL_W-1:0]      arr_cell,
    input  wire [9:0]             arr_size,
    input  wire                   arr_late,
    output wire                   arr_take,
    input  wire                   in_direct,
    input  wire [8:0]             a_enq_port,
    output wire                   arr_direct,
    input  wire [1:0]             wa_class,
    input  wire [9:0]             wa_size,

    // completions sent on the same link by the local completion queue
    input  wire                   ext_cpl_valid,
    input  wire [11:0]            ext_cpl_data,

    // credit of TLPs that the consumer drained unsent (one header each)
    input  wire                   ret_valid,
    input  wire [1:0]             ret_class,
    input  wire [11:0]            ret_data,

    // credit limits from the far end
    input  wire                   fc_valid,
    input  wire                   fc_per_port,
    input  wire [8:0]             fc_port,
    input  wire [1:0]             fc_class,
    input  wire [7:0]             fc_hdr,
    input  wire [11:0]            fc_data,
    output wire                   fc_ready,

    // the readout: charged TLPs it has not started, and idle for a bypass
    input  wire [1:0]             desc_count,
    input  wire                   readout_idle,

    // the execute stage's operation, its grant and its bypass
    output reg  [1:0]             op,
    output reg  [PORT_W-1:0]      op_port,
    output wire [8:0]             x_port,
    output reg  [1:0]             x_class,
    output reg  [CELL_W-1:0]      x_cell,
    output reg                    x_payload,
    output wire                   bypass_go,

    // posted TLPs entering and leaving the lists, and the pipeline empty
    output reg                    posted_in,
    output reg                    posted_out,
    output wire                   records_idle,

    // upstream Cpl class credit left (limit less consumed), for the host arbiter
    output wire [7:0]             cpl_hdr_left,
    output wire [11:0]            cpl_data_left,

    output reg  [2:0]             ev_credit_stall,
    output reg                    stall_valid,
    output reg  [8:0]             stall_port
);
    localparam PORTS  = 1 << PORT_W;
    localparam CELLS  = 1 << CELL_W;
    localparam CNT_W  = CELL_W + 1;
    localparam SIZE_W = 10;

    localparam [1:0] CP  = 2'd0;
    localparam [1:0] CNP = 2'd1;
    localparam [1:0] CC  = 2'd2;

`include "vsw_queue_record.vh"

    // list entry: port, head cell, head size
    localparam L_W = PORT_W + CELL_W + SIZE_W;

    // The record and node reads are never used when they meet a write at
    // the same edge, since the fetch stage takes a register copy then, so
    // no_rw_check keeps yosys from adding collision logic behind the EBRs.
    (* no_rw_check *) reg [CELL_W+SIZE_W+TAG_W-1:0] node   [0:CELLS-1];
    (* no_rw_check *) reg [REC_W-1:0]               record [0:PORTS-1];

    // ------------------------------------------------------------------
    // Class lists and select

    wire [2:0]             list_push;
    wire [3*L_W-1:0]       list_data;
    wire [2:0]             list_pop;
    wire [3*L_W-1:0]       list_head;
    wire [2:0]             list_valid;
    wire [2:0]             list_maybe;
    wire [2:0]             list_held;
    // only the size fields are checked, upstream
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3*L_W-1:0]       list_held_data;
    wire [3*L_W-1:0]       list_pending_data;
    wire [3*L_W-1:0]       list_ram_data;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [2:0]             list_from_ram;
    wire [2:0]             list_from_pending;
    wire [2:0]             list_ram_waiting;
    wire [2:0]             list_pending_next;

    genvar g;
    generate
        for (g = 0; g < 3; g = g + 1) begin : class_list
            vsw_queue_list #(.WIDTH(L_W), .DEPTH_LOG2(PORT_W)) fifo (
                .clk(clk),
                .rst(rst),
                .clear(init),
                .push(list_push[g]),
                .push_data(list_data[g*L_W +: L_W]),
                .pop(list_pop[g]),
                .head(list_head[g*L_W +: L_W]),
                .head_valid(list_valid[g]),
                .maybe_full(list_maybe[g]),
                .head_held(list_held[g]),
                .held_data(list_held_data[g*L_W +: L_W]),
                .pending_data(list_pending_data[g*L_W +: L_W]),
                .ram_data(list_ram_data[g*L_W +: L_W]),
                .held_from_ram(list_from_ram[g]),
                .held_from_pending(list_from_pending[g]),
                .ram_waiting(list_ram_waiting[g]),
                .pending_next(list_pending_next[g])
            );
        end
    endgenerate

    // upstream class credits
    reg  [7:0]  up_hlim [0:2];
    reg  [11:0] up_dlim [0:2];
    reg  [7:0]  up_hcon [0:2];
    reg  [11:0] up_dcon [0:2];
    reg  [7:0]  up_hav  [0:2];     // limit less consumed
    reg  [11:0] up_dav  [0:2];

    // Local completions are charged a cycle after they are reported, and
    // the Cpl class is not selected while one is on its way.
    reg         ext_q;
    reg  [11:0] ext_data_q;

    assign cpl_hdr_left  = up_hav[CC];
    assign cpl_data_left = up_dav[CC];

    /* verilator lint_off UNUSEDSIGNAL */
    function up_credit_ok;
        input [7:0]  hav;
        input [11:0] dav;
        input [SIZE_W-1:0] size;
        reg   [7:0]  hleft;
        reg   [11:0] dleft;
        begin
            hleft = hav - 8'd1;
            dleft = dav - {2'd0, size};
            up_credit_ok = !hleft[7] && !dleft[11];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // grant in the fetch stage, charged in the execute stage a cycle later
    reg                  g_valid;
    reg  [1:0]           g_class;
    reg  [2:0]           g_hot;
    reg  [CELL_W-1:0]    g_cell;
    reg  [SIZE_W-1:0]    g_size;

    reg  [GUARD > 1 ? 3 : 1:0] np_run;
    reg  [1:0]           pc_turn;

    localparam OP_NONE   = 2'd0;
    localparam OP_CHARGE = 2'd1;
    localparam OP_CREDIT = 2'd2;
    localparam OP_ARRIVE = 2'd3;

    // Two descriptor slots hold every grant that the readout has not started,
    // so a grant is made only while fewer than two are in flight or waiting.
    wire [1:0] in_flight = desc_count + {1'b0, g_valid} + {1'b0, op == OP_CHARGE};
    wire out_ready = in_flight < 2'd2 && !init && !flush_wait;

    // Upstream the class credit is charged in the fetch stage of a grant and
    // in the cycle after a bypass, so a class with a charge still on its way
    // is not selected in that cycle.
    reg        up_bypass;
    reg  [1:0] up_bypass_class;
    reg  [SIZE_W-1:0] up_bypass_size;
    wire [2:0] any;
    wire [2:0] has_credit;
    wire [2:0] gate;
    wire [2:0] held_fits;
    wire [2:0] pending_fits;
    wire [2:0] credit_stale;
    generate
        for (g = 0; g < 3; g = g + 1) begin : class_any
            assign any[g] = list_valid[g];
            if (UPSTREAM) begin : credited
                // Both candidates for the list head were checked a cycle
                // earlier, so only the head multiplexer is left here.
                assign has_credit[g] = list_held[g] ? held_fits[g] : pending_fits[g];
                localparam [1:0] CLASS = g;
                assign gate[g] = has_credit[g] && !credit_stale[g] && !(g_valid && g_class == CLASS) &&
                                 !(up_bypass && up_bypass_class == CLASS) &&
                                 !(ext_q && CLASS == CC);
            end else begin : free_flow
                /* verilator lint_off UNUSEDSIGNAL */
                wire unused_held = list_held[g] ^ held_fits[g] ^ pending_fits[g] ^ credit_stale[g] ^
                                   list_from_ram[g] ^ list_from_pending[g];
                /* verilator lint_on UNUSEDSIGNAL */
                assign has_credit[g] = 1'b1;
                assign gate[g] = 1'b1;
            end
        end
    endgenerate

    // NP first unless the guard is used up, then P and Cpl by turns. The
    // pick is one-hot, and whether any class goes at all needs only the OR
    // of the requests. No grant is made when the picked head has the fetch
    // stage's port (head_held) or a late arrival goes first, and then the
    // list keeps its head and the guard and turn stay.
    wire [2:0] can = any & gate;
    wire       np_first = can[1] && (!(can[0] || can[2]) || np_run < GUARD);
    wire       take_p   = !np_first && can[0] && (pc_turn != CC || !can[2]);
    wire       take_c   = !np_first && can[2] && (pc_turn == CC || !can[0]);
    wire [1:0] take     = np_first ? CNP : take_p ? CP : CC;
    wire [2:0] pick     = {take_c, np_first, take_p};
    wire [2:0] head_held;
    wire [2:0] sel_pop  = {3{out_ready && !arr_late}} & pick & ~head_held;
    wire       sel_go   = |sel_pop;
    wire [L_W-1:0] sel_entry = np_first ? list_head[L_W +: L_W] :
                               take_p ? list_head[0 +: L_W] : list_head[2*L_W +: L_W];
    wire [CELL_W-1:0] sel_cell = sel_entry[PORT_W +: CELL_W];
    wire [SIZE_W-1:0] sel_size = sel_entry[PORT_W+CELL_W +: SIZE_W];

    assign list_pop = sel_pop;

    // ------------------------------------------------------------------
    // Record pipeline: issue, fetch, execute

    // credit limits, through an input buffer so that fc_ready is a flop
    wire        fcq_valid;
    wire        fcq_per_port;
    wire [8:0]  fcq_port;
    wire [1:0]  fcq_class;
    wire [7:0]  fcq_hdr;
    wire [11:0] fcq_data;
    wire        fcq_pop;

    vsw_queue_fifo #(.WIDTH(32), .DEPTH(3)) fc_buffer (
        .clk(clk),
        .rst(rst),
        .in_valid(fc_valid),
        .in_data({fc_per_port, fc_port, fc_class, fc_hdr, fc_data}),
        .in_ready(fc_ready),
        .out_valid(fcq_valid),
        .out_data({fcq_per_port, fcq_port, fcq_class, fcq_hdr, fcq_data}),
        .out_ready(fcq_pop)
    );

    // (a - b - c) mod 2^12 < 2^11, carry-save as in fits3 below
    /* verilator lint_off UNUSEDSIGNAL */
    function class_fits;
        input [11:0] a;
        input [11:0] b;
        input [11:0] c;
        reg   [11:0] sum;
        reg   [10:0] carry;
        reg   [12:0] total;
        begin
            sum   = a ^ ~b ^ ~c;
            carry = (a[10:0] & ~b[10:0]) | (a[10:0] & ~c[10:0]) | (~b[10:0] & ~c[10:0]);
            total = {sum, 1'b1} + {carry, 1'b1, 1'b1};
            class_fits = !total[12];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // Class credit of each list head candidate for the next cycle's select.
    // The credit is taken from this cycle's registers less the charge of the
    // grant in the fetch stage, which lands at this edge. A bypass or local
    // completion charged at this edge masks the class for a cycle instead. A
    // new limit landing at this edge is seen a cycle late, which is safe
    // because a limit only grows. The held candidate is checked for every
    // register it may load, and the multiplexer follows the carry chains.
    generate
        for (g = 0; g < 3; g = g + 1) begin : class_next
            if (UPSTREAM) begin : credited
                localparam [1:0] CLASS = g;
                localparam SIZE_AT = g*L_W + PORT_W + CELL_W;

                wire        charge_now = g_valid && g_class == CLASS;
                /* verilator lint_off UNUSEDSIGNAL */
                wire [7:0]  hdr_left   = up_hav[g] - (charge_now ? 8'd2 : 8'd1);
                /* verilator lint_on UNUSEDSIGNAL */
                wire [11:0] charge     = charge_now ? {2'd0, g_size} : 12'd0;
                wire        held_room    = class_fits(up_dav[g], charge, {2'd0, list_held_data[SIZE_AT +: SIZE_W]});
                wire        ram_short    = !class_fits(up_dav[g], charge, {2'd0, list_ram_data[SIZE_AT +: SIZE_W]});
                wire        pending_room = class_fits(up_dav[g], charge, {2'd0, list_pending_data[SIZE_AT +: SIZE_W]});
                wire        push_room    = class_fits(up_dav[g], charge, {2'd0, list_data[SIZE_AT +: SIZE_W]});
                reg         held_q;
                reg         pending_q;
                reg         stale_q;

                // the RAM read register's check is the block RAM path
                (* keep *) wire other_room = !hdr_left[7] && (list_from_pending[g] ? pending_room : held_room);
                wire        held_next;
                vsw_queue_pick #(.AND_MODE(1), .INVERT(1)) room_pick (.b0(ram_short), .b1(hdr_left[7]),
                                                          .s1(!list_from_ram[g]), .s0(other_room),
                                                          .flag(held_next));

                always @(posedge clk) begin
                    held_q    <= held_next;
                    pending_q <= !hdr_left[7] && push_room;
                    stale_q   <= (up_bypass && up_bypass_class == CLASS) || (ext_q && CLASS == CC);
                end

                assign held_fits[g]    = held_q;
                assign pending_fits[g] = pending_q;
                assign credit_stale[g] = stale_q;
            end else begin : free_flow
                assign held_fits[g]    = 1'b1;
                assign pending_fits[g] = 1'b1;
                assign credit_stale[g] = 1'b0;
            end
        end
    endgenerate

    wire fc_slot = fcq_valid && UPSTREAM == 0 && fcq_per_port && !fcq_class[1];
    reg  fc_busy;

    // fetch stage
    reg  [1:0]        fop;
    reg  [PORT_W-1:0] fop_port;
    reg               f_direct;
    reg  [REC_W-1:0]  rec_q;
    reg  [CELL_W+SIZE_W+TAG_W-1:0] node_q;

    // node write of the execute stage, the record write one cycle later
    // (rec_w_*), and the record write that landed at the last edge for a read
    // that met it there
    wire              node_we;
    wire [CELL_W-1:0] node_wa;
    wire [CELL_W+SIZE_W+TAG_W-1:0] node_wd;
    reg               rec_w_we;
    reg  [PORT_W-1:0] rec_w_wa;
    reg  [REC_W-1:0]  rec_w_wd;
    reg  [REC_W-1:0]  rec_fwd_d;
    reg               node_fwd;
    reg  [CELL_W+SIZE_W+TAG_W-1:0] node_fwd_d;

    // issue
    // Each candidate's port is compared with the ports of the fetch stage,
    // the delayed write and the write landing at this edge, beside the
    // select. A candidate of the fetch stage's port is held back, so the
    // execute stage's result goes only into registers.
    function [2:0] port_match;
        input [PORT_W-1:0] port;
        input [PORT_W-1:0] fetch_at;
        input [PORT_W-1:0] write_at;
        input [PORT_W-1:0] landed_at;
        port_match = {port == landed_at, port == write_at, port == fetch_at};
    endfunction

    wire              fetch_busy = fop != OP_NONE;
    wire              fetch_credit = UPSTREAM == 0 && fop == OP_CREDIT;
    wire [PORT_W-1:0] write_at   = init ? init_port : op_port;
    wire [2:0]        head_hits [0:2];
    reg  [2:0]        held_q;
    generate
        for (g = 0; g < 3; g = g + 1) begin : head_port
            assign head_hits[g] = port_match(list_head[g*L_W +: PORT_W], fop_port, write_at, rec_w_wa);
            assign head_held[g] = held_q[g];
        end
    endgenerate
    wire [2:0] a_hits   = port_match(a_enq_port[PORT_W-1:0], fop_port, write_at, rec_w_wa);
    wire [2:0] fc_hits  = port_match(fcq_port[PORT_W-1:0], fop_port, write_at, rec_w_wa);
    wire [2:0] arr_hits = port_match(arr_port[PORT_W-1:0], fop_port, write_at, rec_w_wa);

    // Credit updates wait while a flush drains, so the pipeline empties and
    // no record write lands in the clearing.
    // The grant's port enters at the last multiplexer, since the hold makes
    // the grant late, and the main input's port at the one before.
    // A header-only TLP taken straight from the main input goes ahead of a
    // credit update, which waits a cycle. PORTFC updates come in long runs,
    // and a read that met one went through the arrival register, three
    // cycles later. A direct take needs an idle context, so it can win at
    // most every second cycle and the updates still flow. A held credit
    // update or arrival leaves the slot empty, which keeps the hold out of
    // the record address. An arrival may issue right behind a credit update
    // of its port, because the update only changes limits and ready bits. A
    // read met that in PORTFC runs and lost its bypass by two cycles.
    wire       credit_issue = fc_slot && !fc_busy && !flush_wait && !in_direct && !arr_late;
    wire       slot_to_a    = !credit_issue && !arr_valid;
    wire       issue_open   = !(init || flush_start) && !sel_go;
    wire       credit_go    = issue_open && credit_issue && !(fetch_busy && fc_hits[0]);
    assign     arr_take     = issue_open && !credit_issue && arr_valid &&
                              !(fetch_busy && arr_hits[0] && !fetch_credit);
    assign     arr_direct   = issue_open && !credit_issue && !arr_valid && in_direct &&
                              !(fetch_busy && a_hits[0] && !fetch_credit);
    wire       behind_next  = fetch_credit && (arr_take ? arr_hits[0] : arr_direct && a_hits[0]);
    wire [1:0] next_op = (init || flush_start) ? OP_NONE : sel_go ? OP_CHARGE :
                         credit_go ? OP_CREDIT : (arr_take || arr_direct) ? OP_ARRIVE : OP_NONE;
    wire [PORT_W-1:0] free_port = slot_to_a ? a_enq_port[PORT_W-1:0] :
                                  credit_issue ? fcq_port[PORT_W-1:0] : arr_port[PORT_W-1:0];
    wire [PORT_W-1:0] next_port = sel_go ? sel_entry[PORT_W-1:0] : free_port;

    // The hold's compare of each list head with the fetch stage's port is
    // registered a cycle ahead, so it stays off the select path. Each list's
    // next head, if it is not popped, is known from fabric flops (held
    // register, pending, or this cycle's push, whose port is the execute
    // stage's), and it is compared with every port that may issue now. The
    // late select and grant pick among the results. A popped list's next
    // head never has the popped port, since a list holds a port once. A head
    // that comes from the RAM read register, which is the EBR output, is
    // held for a cycle without a compare, so no path starts at the EBR.
    wire [PORT_W-1:0] head_cand [0:2];
    wire [PORT_W-1:0] issue_cand [0:5];
    assign issue_cand[0] = list_head[0 +: PORT_W];
    assign issue_cand[1] = list_head[L_W +: PORT_W];
    assign issue_cand[2] = list_head[2*L_W +: PORT_W];
    assign issue_cand[3] = a_enq_port[PORT_W-1:0];
    assign issue_cand[4] = fcq_port[PORT_W-1:0];
    assign issue_cand[5] = arr_port[PORT_W-1:0];
    reg  [2:0] held_next;
    reg  [5:0] cand_eq [0:2];
    integer    h, c2;
    generate
        for (g = 0; g < 3; g = g + 1) begin : next_head
            assign head_cand[g] = list_held[g] ? list_held_data[g*L_W +: PORT_W] :
                                  list_pending_next[g] ? list_pending_data[g*L_W +: PORT_W] : op_port;
        end
    endgenerate
    always @(*) begin
        for (h = 0; h < 3; h = h + 1) begin
            for (c2 = 0; c2 < 6; c2 = c2 + 1)
                cand_eq[h][c2] = head_cand[h] == issue_cand[c2];
            held_next[h] = next_op != OP_NONE && !sel_pop[h] &&
                           ((!list_held[h] && list_ram_waiting[h]) ||
                            (sel_go ? (np_first ? cand_eq[h][1] : take_p ? cand_eq[h][0] : cand_eq[h][2]) :
                             slot_to_a ? cand_eq[h][3] : credit_issue ? cand_eq[h][4] : cand_eq[h][5]));
        end
    end

    always @(posedge clk or posedge rst)
        if (rst)
            held_q <= 3'b000;
        else
            held_q <= held_next;

`ifdef VSW_ASSERT
    reg [2:0] ram_head_q;
    always @(posedge clk)
        ram_head_q <= ~list_held & list_ram_waiting;
`endif

`ifdef VSW_ASSERT
    // The registered hold covers every list head that the compare would
    // hold, and it holds no other head except one from the RAM read register.
    integer hc;
    always @(posedge clk)
        if (!rst)
            for (hc = 0; hc < 3; hc = hc + 1)
                if (list_valid[hc] && held_q[hc] != (fetch_busy && head_hits[hc][0]) &&
                    !(held_q[hc] && fetch_busy && ram_head_q[hc]))
                    $fatal(1, "vsw_order_queue: registered hold of class list %0d is wrong", hc);
`endif


    // record source of the issued operation
    wire [2:1] free_hits  = slot_to_a ? a_hits[2:1] : credit_issue ? fc_hits[2:1] : arr_hits[2:1];
    wire [2:1] issue_hits = sel_go ? (np_first ? head_hits[1][2:1] : take_p ? head_hits[0][2:1] :
                                      head_hits[2][2:1]) : free_hits;
    wire issue_w   = (op != OP_NONE || init) && issue_hits[1];
    wire issue_fwd = rec_w_we && issue_hits[2];
    reg  rec_w_hit;
    reg  rec_ram;
    reg  f_behind;

    always @(posedge clk or posedge rst)
        if (rst) begin
            rec_w_hit <= 1'b0;
            rec_ram   <= 1'b1;
            f_behind  <= 1'b0;
        end else begin
            rec_w_hit <= issue_w;
            rec_ram   <= !issue_w && !issue_fwd;
            f_behind  <= behind_next;
        end

    wire [1:0]        fetch_class = (fop == OP_CHARGE) ? g_class : (fop == OP_CREDIT) ? fcq_class :
                                    f_direct ? wa_class : arr_class;
    wire [SIZE_W-1:0] fetch_need  = (fop == OP_CHARGE) ? g_size : f_direct ? wa_size : arr_size;

    // execute stage
    reg  [REC_W-1:0]  rec_in;
    wire [REC_W-1:0]  rec_store;
    reg  [CELL_W+SIZE_W+TAG_W-1:0] node_in;
    reg  [1:0]        x_oc;
    reg  [SIZE_W-1:0] x_need;
    reg  [5:0]        x_fc_hdr;
    reg  [9:0]        x_fc_data;

    assign fcq_pop = fc_slot ? fop == OP_CREDIT : fcq_valid;

    always @(posedge clk) begin
        rec_q  <= record[next_port];
        node_q <= node[sel_cell];
    end

    // The record is written a cycle after the execute stage, so the long route
    // to the EBR row starts at a register.
    always @(posedge clk) begin
        if (rec_w_we)
            record[rec_w_wa] <= rec_w_wd;
        if (node_we)
            node[node_wa] <= node_wd;
    end

    // ------------------------------------------------------------------
    // Credit and window arithmetic

    // A tag is still blocked while it lies in the window (pdeq, penq] of
    // posted TLPs not yet sent. Three compares side by side replace the
    // subtract-then-compare of the modular rule.
    function in_window;
        input [TAG_W-1:0] tag;
        input [TAG_W-1:0] pdeq;
        input [TAG_W-1:0] penq;
        reg above, below, plain;
        begin
            above = tag > pdeq;
            below = tag <= penq;
            plain = pdeq <= penq;
            in_window = plain ? (above && below) : (above || below);
        end
    endfunction

    // (a - b - c) mod 2^10 < 2^9, with a carry-save step so that only one
    // carry chain follows the registers
    /* verilator lint_off UNUSEDSIGNAL */
    function fits3;
        input [9:0] a;
        input [9:0] b;
        input [9:0] c;
        reg   [9:0]  sum;
        reg   [8:0]  carry;
        reg   [10:0] total;
        begin
            sum   = a ^ ~b ^ ~c;
            carry = (a[8:0] & ~b[8:0]) | (a[8:0] & ~c[8:0]) | (~b[8:0] & ~c[8:0]);
            total = {sum, 1'b1} + {carry, 1'b1, 1'b1};
            fits3 = !total[10];
        end
    endfunction

    // (a - b - c - d) mod 2^10 < 2^9 with two carry-save steps. The spare
    // low bit of each carry word takes one of the three +1 of the negations,
    // and d enters last, so a block RAM output there passes one LUT only.
    function fits4;
        input [9:0] a;
        input [9:0] b;
        input [9:0] c;
        input [9:0] d;
        reg   [9:0]  sum1, sum2, carry1, carry2;
        reg   [10:0] total;
        begin
            sum1   = a ^ ~b ^ ~c;
            carry1 = {(a[8:0] & ~b[8:0]) | (a[8:0] & ~c[8:0]) | (~b[8:0] & ~c[8:0]), 1'b1};
            sum2   = sum1 ^ carry1 ^ ~d;
            carry2 = {(sum1[8:0] & carry1[8:0]) | (sum1[8:0] & ~d[8:0]) | (carry1[8:0] & ~d[8:0]), 1'b1};
            total  = {sum2, 1'b1} + {carry2, 1'b1};
            fits4  = !total[10];
        end
    endfunction

    // header credit of n TLPs, available count less n
    function hdr_fits;
        input [5:0] avail;
        input [5:0] n;
        reg   [5:0] left;
        begin
            left = avail - n;
            hdr_fits = !left[5];
        end
    endfunction

    // a new header limit covers the consumed count and one more TLP
    function limit_room;
        input [5:0] limit;
        input [5:0] consumed;
        reg   [5:0] left;
        begin
            left = limit + ~consumed;
            limit_room = !left[5];
        end
    endfunction

    function data_fits;
        input [9:0] avail;
        input [9:0] need;
        reg   [9:0] left;
        begin
            left = avail - need;
            data_fits = !left[9];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // a > b as the borrow of b - a, so that the carry chain's last sum
    // output is the result and no LUT follows it
    /* verilator lint_off UNUSEDSIGNAL */
    function tag_above;
        input [TAG_W-1:0] a;
        input [TAG_W-1:0] b;
        reg   [TAG_W:0]   diff;
        begin
            diff      = {1'b0, b} - {1'b0, a};
            tag_above = diff[TAG_W];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // a == b + 1 (mod 2^TAG_W) without a carry chain: a ^ b must be the
    // run of ones that the increment flips, which is one LUT per bit, and
    // all of them must hold
    function [TAG_W-1:0] inc_match;
        input [TAG_W-1:0] a;
        input [TAG_W-1:0] b;
        reg   [TAG_W-1:0] flip;
        integer i;
        begin
            flip         = a ^ b;
            inc_match[0] = flip[0];
            for (i = 1; i < TAG_W; i = i + 1)
                inc_match[i] = flip[i] == (flip[i-1] && b[i-1]);
        end
    endfunction

    function eq_inc;
        input [TAG_W-1:0] a;
        input [TAG_W-1:0] b;
        eq_inc = &inc_match(a, b);
    endfunction

    // ------------------------------------------------------------------
    // Fetch stage: record source and check flags

    // The fetch stage takes the newest record of its port: the delayed
    // write, else the write that landed at the edge of its read, else the
    // block RAM read. The choice was made at issue and registered. For the
    // node the register copy is the write that landed at the read's edge,
    // an append to the queue being charged, whose record then comes from
    // the delayed write.
    wire [REC_W-1:0] rec_reg = rec_w_hit ? rec_w_wd : rec_fwd_d;

    // full-width views of the execute input, the block RAM read and the
    // register copy
    wire [FULL_W-1:0] rec_x;
    wire [FULL_W-1:0] fq_x;
    wire [FULL_W-1:0] fr_x;
    generate
        if (UPSTREAM) begin : record_narrow
            assign rec_x = {{2*C_W{1'b0}}, rec_in};
            assign fq_x  = {{2*C_W{1'b0}}, rec_q};
            assign fr_x  = {{2*C_W{1'b0}}, rec_reg};
        end else begin : record_full
            assign rec_x = rec_in;
            assign fq_x  = rec_q;
            assign fr_x  = rec_reg;
        end
    endgenerate

    wire [TAG_W-1:0]  fq_pdeq  = fq_x[R_PDEQ +: TAG_W];
    wire [TAG_W-1:0]  fq_penq  = fq_x[R_PENQ +: TAG_W];
    wire [TAG_W-1:0]  fr_pdeq  = fr_x[R_PDEQ +: TAG_W];
    wire [TAG_W-1:0]  fr_penq  = fr_x[R_PENQ +: TAG_W];
    wire [SIZE_W-1:0] fq_nsize = node_q[TAG_W +: SIZE_W];
    wire [SIZE_W-1:0] fr_nsize = node_fwd_d[TAG_W +: SIZE_W];
    wire [TAG_W-1:0]  fq_ntag  = node_q[TAG_W-1:0];
    wire [TAG_W-1:0]  fr_ntag  = node_fwd_d[TAG_W-1:0];

    // class of the fetch stage, one-hot
    wire f_p   = fetch_class == CP;
    wire f_np  = fetch_class == CNP;
    wire f_cpl = fetch_class == CC;

    // A flag with block RAM versions is registered through one LUT after
    // their carry chains (vsw_queue_pick), whose selects come from flops and
    // the register versions.

    integer k;

    // From the block RAM read (q_) and from the register copy (r_). The
    // register versions are kept as nets, like the selects below, so that
    // synthesis does not fold them in behind a block RAM carry chain.
    reg [2:0] q_last, q_empty, q_nz;
    // The block RAM versions that go to a pick are the borrows themselves
    // (set when the check fails), which the pick inverts, so no LUT stands
    // between a carry chain and the pick.
    reg [1:0] q_hdr1_n, q_own_d_n, q_hdr2, q_next_qq_n, q_next_rq_n, q_lim_h_n, q_lim_d_n;
    reg       q_np_d_n, q_plain_n, q_penq_low_n, qq_above, qq_below_n, rq_above, rq_below_n;
    reg [2:1] q_tag_next;
    (* keep *) reg [2:0] r_last, r_empty, r_nz;
    (* keep *) reg [1:0] r_own, r_hdr2, r_next_rr, r_limit;
    (* keep *) reg       r_np, r_plain, r_nopp, rr_above, rr_below;
    (* keep *) reg [2:1] r_tag_next;

    reg [5:0] q_hav, r_hav, q_hcon, r_hcon;
    reg [9:0] q_dav, r_dav, q_dcon, r_dcon;

    // A credit update's new available credit (limit less consumed) for its
    // class, worked out in its fetch stage and registered as x_new_*. An
    // arrival right behind it checks its own credit against that, from
    // flops, when it has the update's class.
    reg  [5:0] q_new_hav, r_new_hav;
    reg  [9:0] q_new_dav, r_new_dav;
    reg  [5:0] x_new_hav;
    reg  [9:0] x_new_dav;
    wire       behind_same = f_behind && x_oc == fetch_class;
    wire       lim_own = hdr_fits(x_new_hav, 6'd1) && data_fits(x_new_dav, fetch_need);

    // The per-bit terms of a block RAM tag compare are kept as nets and ANDed
    // as the carry of an increment, since a carry chain is faster than the
    // LUT tree that synthesis builds for the AND.
    (* keep *) wire [TAG_W-1:0] q_tag_match [1:2];
    assign q_tag_match[1] = inc_match(fq_x[Q_W + Q_TAG +: TAG_W], fq_pdeq);
    assign q_tag_match[2] = inc_match(fq_x[2*Q_W + Q_TAG +: TAG_W], fq_pdeq);
    wire [TAG_W:0] q_tag_all [1:2];
    assign q_tag_all[1] = {1'b0, q_tag_match[1]} + 1'b1;
    assign q_tag_all[2] = {1'b0, q_tag_match[2]} + 1'b1;

    always @(*) begin
        for (k = 0; k < 3; k = k + 1) begin
            q_last[k]  = fq_x[k*Q_W + Q_CNT +: CNT_W] == {{CNT_W-1{1'b0}}, 1'b1};
            r_last[k]  = fr_x[k*Q_W + Q_CNT +: CNT_W] == {{CNT_W-1{1'b0}}, 1'b1};
            q_nz[k]    = fq_x[k*Q_W + Q_NZ];
            r_nz[k]    = fr_x[k*Q_W + Q_NZ];
            // empty and not ready, and for NP and Cpl no posted TLP queued
            q_empty[k] = !fq_x[k*Q_W + Q_NZ] && !fq_x[k*Q_W + Q_RDY] && (k == 0 || !fq_x[Q_NZ]);
            r_empty[k] = !fr_x[k*Q_W + Q_NZ] && !fr_x[k*Q_W + Q_RDY] && (k == 0 || !fr_x[Q_NZ]);
        end

        for (k = 0; k < 2; k = k + 1) begin
            q_hav  = fq_x[R_CRED + k*C_W + C_HAV +: 6];
            q_dav  = fq_x[R_CRED + k*C_W + C_DAV +: 10];
            q_hcon = fq_x[R_CRED + k*C_W + C_HCON +: 6];
            q_dcon = fq_x[R_CRED + k*C_W + C_DCON +: 10];
            r_hav  = fr_x[R_CRED + k*C_W + C_HAV +: 6];
            r_dav  = fr_x[R_CRED + k*C_W + C_DAV +: 10];
            r_hcon = fr_x[R_CRED + k*C_W + C_HCON +: 6];
            r_dcon = fr_x[R_CRED + k*C_W + C_DCON +: 10];

            // own credit of an arrival
            q_hdr1_n[k]  = !hdr_fits(q_hav, 6'd1);
            q_own_d_n[k] = !data_fits(q_dav, fetch_need);
            r_own[k]   = hdr_fits(r_hav, 6'd1) && data_fits(r_dav, fetch_need);

            // credit of the new head after a charge, for each node source
            q_hdr2[k]    = hdr_fits(q_hav, 6'd2);
            r_hdr2[k]    = hdr_fits(r_hav, 6'd2);
            q_next_qq_n[k] = !fits3(q_dav, fetch_need, fq_nsize);
            q_next_rq_n[k] = !fits3(r_dav, fetch_need, fq_nsize);
            r_next_rr[k] = fits3(r_dav, fetch_need, fr_nsize);

            // a new limit covers the head
            q_lim_h_n[k] = !limit_room(fcq_hdr[5:0], q_hcon);
            q_lim_d_n[k] = !fits3(fcq_data[9:0], q_dcon, fq_x[k*Q_W + Q_SIZE +: SIZE_W]);
            r_limit[k] = limit_room(fcq_hdr[5:0], r_hcon) &&
                         fits3(fcq_data[9:0], r_dcon, fr_x[k*Q_W + Q_SIZE +: SIZE_W]);

            // NP head after a posted charge
            if (k == 1) begin
                q_np_d_n = !data_fits(q_dav, fq_x[Q_W + Q_SIZE +: SIZE_W]);
                r_np   = hdr_fits(r_hav, 6'd1) && data_fits(r_dav, fr_x[Q_W + Q_SIZE +: SIZE_W]);
            end
        end

        q_new_hav = fcq_hdr[5:0] - (fcq_class[0] ? fq_x[R_CRED + C_W + C_HCON +: 6] : fq_x[R_CRED + C_HCON +: 6]);
        q_new_dav = fcq_data[9:0] - (fcq_class[0] ? fq_x[R_CRED + C_W + C_DCON +: 10] : fq_x[R_CRED + C_DCON +: 10]);
        r_new_hav = fcq_hdr[5:0] - (fcq_class[0] ? fr_x[R_CRED + C_W + C_HCON +: 6] : fr_x[R_CRED + C_HCON +: 6]);
        r_new_dav = fcq_data[9:0] - (fcq_class[0] ? fr_x[R_CRED + C_W + C_DCON +: 10] : fr_x[R_CRED + C_DCON +: 10]);

        for (k = 1; k < 3; k = k + 1) begin
            q_tag_next[k] = q_tag_all[k][TAG_W];
            r_tag_next[k] = eq_inc(fr_x[k*Q_W + Q_TAG +: TAG_W], fr_pdeq);
        end

        // posted window and no posted pending, each compare the borrow of a
        // subtraction
        q_plain_n    = tag_above(fq_pdeq, fq_penq);
        q_penq_low_n = tag_above(fq_penq, fq_pdeq);
        r_plain    = !tag_above(fr_pdeq, fr_penq);
        r_nopp     = fr_penq == fr_pdeq;
        qq_above   = tag_above(fq_ntag, fq_pdeq);
        qq_below_n = tag_above(fq_ntag, fq_penq);
        rq_above   = tag_above(fq_ntag, fr_pdeq);
        rq_below_n = tag_above(fq_ntag, fr_penq);
        rr_above   = tag_above(fr_ntag, fr_pdeq);
        rr_below   = !tag_above(fr_ntag, fr_penq);
    end

    // selects of the flags, from flops and the register side
    wire            node_s0  = node_fwd || !rec_ram;
    (* keep *) wire own_s1   = !rec_ram || f_cpl || behind_same;
    (* keep *) wire own_s0   = behind_same ? lim_own :
                               rec_ram ? !f_p : f_cpl || (f_np ? r_own[1] : r_own[0]);
    (* keep *) wire hdr1_s0  = rec_ram && !behind_same ? !f_p : 1'b1;
    (* keep *) wire [1:0] next_s0 = node_fwd ? r_next_rr : {2{node_s0}};
    (* keep *) wire above_s0 = node_fwd ? rr_above : node_s0;
    (* keep *) wire below_s0 = node_fwd ? rr_below : node_s0;

    wire       p_own_h, p_own_d, p_above, p_below, p_np, p_nopp;
    wire [1:0] p_next_d, p_limit;

    vsw_queue_pick #(.INVERT(1)) own_h_pick (.b0(q_hdr1_n[0]), .b1(q_hdr1_n[1]), .s1(own_s1), .s0(hdr1_s0),
                                             .flag(p_own_h));
    vsw_queue_pick #(.INVERT(1)) own_d_pick (.b0(q_own_d_n[0]), .b1(q_own_d_n[1]), .s1(own_s1), .s0(own_s0),
                                             .flag(p_own_d));
    vsw_queue_pick above_pick (.b0(qq_above), .b1(rq_above), .s1(node_fwd), .s0(above_s0), .flag(p_above));
    vsw_queue_pick #(.INVERT(1)) below_pick (.b0(qq_below_n), .b1(rq_below_n), .s1(node_fwd), .s0(below_s0),
                                             .flag(p_below));
    vsw_queue_pick #(.AND_MODE(1), .INVERT(1)) np_pick (.b0(q_hdr1_n[1]), .b1(q_np_d_n), .s1(!rec_ram),
                                                        .s0(r_np), .flag(p_np));
    vsw_queue_pick #(.AND_MODE(1), .INVERT(1)) nopp_pick (.b0(q_plain_n), .b1(q_penq_low_n), .s1(!rec_ram),
                                                          .s0(r_nopp), .flag(p_nopp));
    generate
        for (g = 0; g < 2; g = g + 1) begin : class_pick
            vsw_queue_pick #(.INVERT(1)) next_pick (.b0(q_next_qq_n[g]), .b1(q_next_rq_n[g]), .s1(node_fwd),
                                                    .s0(next_s0[g]), .flag(p_next_d[g]));
            vsw_queue_pick #(.AND_MODE(1), .INVERT(1)) limit_pick (.b0(q_lim_h_n[g]), .b1(q_lim_d_n[g]),
                                                                   .s1(!rec_ram), .s0(r_limit[g]),
                                                                   .flag(p_limit[g]));
        end
    endgenerate

    // check flags beside the execute input, each picked by class where one
    // decision reads it and by its source
    reg        x_nz;
    reg        x_empty;
    reg        x_own_h;
    reg        x_own_d;
    reg [2:0]  x_last;
    reg [1:0]  x_next_h;
    reg [1:0]  x_next_d;
    reg [1:0]  x_limit;
    reg        x_np;
    reg [2:1]  x_tag_next;
    reg        x_nopp;
    reg        x_plain;
    reg        x_above;
    reg        x_below;
    reg        x_up_fits;

    // operation decodes, one-hot by class
    reg [2:0]  x_charge;
    reg [2:0]  x_credit;
    reg [2:0]  x_arrive;
    reg        x_is_arrive;
    reg        x_is_cpl;

    // An arrival right behind a credit update of its port takes the new
    // available credit of the update's class and the ready bits from the
    // update. Nothing else of the record changed, and without the ready bits
    // the arrival would write back a ready bit of 0 over the update's push.
    wire [REC_W-1:0] rec_source = rec_ram ? rec_q : rec_reg;
    wire [REC_W-1:0] rec_fetched;
    generate
        if (UPSTREAM) begin : no_update
            assign rec_fetched = rec_source;
        end else begin : behind_update
            reg [REC_W-1:0] patched;
            always @(*) begin
                patched = rec_source;
                if (f_behind) begin
                    if (x_oc == CNP) begin
                        patched[R_CRED + C_W + C_HAV +: 6]  = x_new_hav;
                        patched[R_CRED + C_W + C_DAV +: 10] = x_new_dav;
                    end else begin
                        patched[R_CRED + C_HAV +: 6]  = x_new_hav;
                        patched[R_CRED + C_DAV +: 10] = x_new_dav;
                    end
                    patched[Q_RDY]           = rec_store[Q_RDY];
                    patched[Q_W + Q_RDY]     = rec_store[Q_W + Q_RDY];
                    patched[2*Q_W + Q_RDY]   = rec_store[2*Q_W + Q_RDY];
                end
            end
            assign rec_fetched = patched;
        end
    endgenerate

    always @(posedge clk) begin
        rec_in <= rec_fetched;
        node_in <= node_fwd ? node_fwd_d : node_q;

        x_nz    <= rec_ram ? (f_p ? q_nz[0] : f_np ? q_nz[1] : q_nz[2]) :
                             (f_p ? r_nz[0] : f_np ? r_nz[1] : r_nz[2]);
        x_empty <= rec_ram ? (f_p ? q_empty[0] : f_np ? q_empty[1] : q_empty[2]) :
                             (f_p ? r_empty[0] : f_np ? r_empty[1] : r_empty[2]);
        x_own_h <= p_own_h;
        x_own_d <= p_own_d;
        x_last  <= rec_ram ? q_last : r_last;
        for (k = 0; k < 2; k = k + 1) begin
            x_next_h[k] <= rec_ram ? q_hdr2[k] : r_hdr2[k];
            x_next_d[k] <= p_next_d[k];
            x_limit[k]  <= p_limit[k];
        end
        x_np       <= p_np;
        x_tag_next <= rec_ram ? q_tag_next : r_tag_next;
        x_nopp     <= p_nopp;
        x_plain    <= rec_ram ? !q_plain_n : r_plain;
        x_above    <= p_above;
        x_below    <= p_below;

        x_charge    <= {3{fop == OP_CHARGE}} & {f_cpl, f_np, f_p};
        x_credit    <= {3{fop == OP_CREDIT}} & {f_cpl, f_np, f_p};
        x_arrive    <= {3{fop == OP_ARRIVE}} & {f_cpl, f_np, f_p};
        x_is_arrive <= fop == OP_ARRIVE;
        x_is_cpl    <= f_cpl;

        x_oc   <= fetch_class;
        x_need <= fetch_need;

        // An upstream bypass checks the class credit here. A bypass or
        // local completion charged at this edge makes it stale, and the TLP
        // then takes the list instead. A local completion reported in the
        // fetch cycle is caught in the execute cycle through ext_q. No grant
        // is in the fetch stage beside an arrival, since a grant there is
        // the fetch stage's operation.
        x_up_fits <= up_credit_ok(up_hav[fetch_class], up_dav[fetch_class], fetch_need) &&
                     !(up_bypass && up_bypass_class == fetch_class) &&
                     !(ext_q && fetch_class == CC);
        if (fop == OP_CREDIT) begin
            x_fc_hdr  <= fcq_hdr[5:0];
            x_fc_data <= fcq_data[9:0];
            x_new_hav <= rec_ram ? q_new_hav : r_new_hav;
            x_new_dav <= rec_ram ? q_new_dav : r_new_dav;
        end
        // Outside NP, data credits mean payload words in the buffer. A
        // configuration write keeps its data in the header.
        if (g_valid) begin
            x_class   <= g_class;
            x_cell    <= g_cell;
            x_payload <= g_size != {SIZE_W{1'b0}} && g_class != CNP;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            fop        <= OP_NONE;
            f_direct   <= 1'b0;
            op         <= OP_NONE;
            fc_busy    <= 1'b0;
            rec_w_we   <= 1'b0;
            node_fwd   <= 1'b0;
        end else begin
            fop        <= next_op;
            f_direct   <= arr_direct;
            op         <= fop;
            fc_busy    <= credit_go;
            rec_w_we   <= op != OP_NONE || init;
            node_fwd   <= node_we && (np_first ? node_wa == list_head[L_W + PORT_W +: CELL_W] :
                                          take_p ? node_wa == list_head[PORT_W +: CELL_W] :
                                                   node_wa == list_head[2*L_W + PORT_W +: CELL_W]);
        end
    end

    // ------------------------------------------------------------------
    // Execute stage

    wire [FULL_W-1:0] rec_new;
    wire [2:0]        push_v;
    wire [3*L_W-1:0]  push_d;
    wire [2:0]        stall_cls;
    wire              stall_p;
    wire              bypass;
    // the window flag as the execute stage reads it, for the assertions
    /* verilator lint_off UNUSEDSIGNAL */
    wire              head_next_free;
    /* verilator lint_on UNUSEDSIGNAL */

    // A bypass finds the readout idle and no grant in the fetch stage.
    wire bypass_room = !g_valid && readout_idle && !init && !flush_wait;
    wire lists_empty = !(|list_maybe);

    vsw_queue_execute #(
        .UPSTREAM(UPSTREAM), .PORT_W(PORT_W), .CELL_W(CELL_W), .TAG_W(TAG_W)
    ) execute (
        .rec_x(rec_x),
        .node_in(node_in),
        .x_charge(x_charge),
        .x_credit(x_credit),
        .x_arrive(x_arrive),
        .x_is_arrive(x_is_arrive),
        .x_is_cpl(x_is_cpl),
        .x_need(x_need),
        .x_fc_hdr(x_fc_hdr),
        .x_fc_data(x_fc_data),
        .x_nz(x_nz),
        .x_empty(x_empty),
        .x_own_h(x_own_h),
        .x_own_d(x_own_d),
        .x_last(x_last),
        .x_next_h(x_next_h),
        .x_next_d(x_next_d),
        .x_limit(x_limit),
        .x_np(x_np),
        .x_tag_next(x_tag_next),
        .x_nopp(x_nopp),
        .x_plain(x_plain),
        .x_above(x_above),
        .x_below(x_below),
        .x_up_fits(x_up_fits),
        .ext_q(ext_q),
        .bypass_room(bypass_room),
        .lists_empty(lists_empty),
        .arr_cell(arr_cell),
        .arr_size(arr_size),
        .op_port(op_port),
        .rec_new(rec_new),
        .push_v(push_v),
        .push_d(push_d),
        .node_we(node_we),
        .node_wa(node_wa),
        .node_wd(node_wd),
        .bypass(bypass),
        .head_next_free(head_next_free),
        .stall_cls(stall_cls),
        .stall_p(stall_p)
    );

`ifdef VSW_ASSERT
    wire [TAG_W-1:0] penq = rec_x[R_PENQ +: TAG_W];
    wire [TAG_W-1:0] pdeq = rec_x[R_PDEQ +: TAG_W];
    reg x_rec_ram;
    reg x_node_fwd;
    always @(posedge clk) begin
        x_rec_ram  <= rec_ram;
        x_node_fwd <= node_fwd;
    end

    // Every check flag that the execute stage uses is worked out again here
    // from its input registers, as the execute stage once did itself.
    wire [CNT_W-1:0] x_count = (x_oc == CP)  ? rec_x[Q_CNT +: CNT_W] :
                               (x_oc == CNP) ? rec_x[Q_W + Q_CNT +: CNT_W] :
                                               rec_x[2*Q_W + Q_CNT +: CNT_W];
    wire [Q_W-1:0]   x_queue = (x_oc == CP)  ? rec_x[0 +: Q_W] :
                               (x_oc == CNP) ? rec_x[Q_W +: Q_W] : rec_x[2*Q_W +: Q_W];
    integer c;
    reg     old_last;
    reg     old_hnf;
    always @(posedge clk)
        if (!rst && !init) begin
            old_last = x_count == {{CNT_W-1{1'b0}}, 1'b1};
            old_hnf  = !in_window(node_in[TAG_W-1:0], pdeq, penq);
            if (op != OP_NONE && x_last[x_oc] != old_last)
                $fatal(1, "vsw_order_queue: last-entry flag of class %0d is wrong", x_oc);
            if (op != OP_NONE && x_nz != x_queue[Q_NZ])
                $fatal(1, "vsw_order_queue: non-zero flag of class %0d is wrong", x_oc);
            if (op == OP_CHARGE && x_node_fwd && x_rec_ram)
                $fatal(1, "vsw_order_queue: node copy without a record copy");
            if (op != OP_NONE && fop != OP_NONE && op_port == fop_port && !(f_behind && op == OP_CREDIT))
                $fatal(1, "vsw_order_queue: port %0d in the fetch and execute stages", op_port);
            case (op)
                OP_ARRIVE: begin
                    if (x_empty != (!x_queue[Q_NZ] && !x_queue[Q_RDY] && (x_oc == CP || !rec_x[Q_NZ])))
                        $fatal(1, "vsw_order_queue: empty-queue flag of class %0d is wrong", x_oc);
                    if (UPSTREAM == 0 && !x_nz &&
                        (x_own_h && x_own_d) != (x_oc == CC ||
                                                 (hdr_fits(hdr_in(x_oc[0], C_HAV), 6'd1) &&
                                                  data_fits(data_in(x_oc[0], C_DAV), x_need))))
                        $fatal(1, "vsw_order_queue: own credit flag of class %0d is wrong", x_oc);
                    if (x_oc != CP && !x_nz && x_nopp != (penq == pdeq))
                        $fatal(1, "vsw_order_queue: posted-pending flag is wrong");
                end
                OP_CHARGE: begin
                    if (!old_last && x_oc != CP && head_next_free != old_hnf)
                        $fatal(1, "vsw_order_queue: next head window flag is wrong");
                    if (UPSTREAM == 0 && !old_last && x_oc != CC &&
                        (x_next_h[x_oc[0]] && x_next_d[x_oc[0]]) !=
                        (hdr_fits(hdr_in(x_oc[0], C_HAV), 6'd2) &&
                         fits3(data_in(x_oc[0], C_DAV), x_need, node_in[TAG_W +: SIZE_W])))
                        $fatal(1, "vsw_order_queue: next head credit flag of class %0d is wrong", x_oc);
                    if (x_oc == CP) begin
                        for (c = 1; c < 3; c = c + 1)
                            if (rec_x[c*Q_W + Q_NZ] && !rec_x[c*Q_W + Q_ELIG] &&
                                x_tag_next[c] != (rec_x[c*Q_W + Q_TAG +: TAG_W] == pdeq + 1'b1))
                                $fatal(1, "vsw_order_queue: class %0d tag flag is wrong", c);
                        if (UPSTREAM == 0 && rec_x[Q_W + Q_NZ] && !rec_x[Q_W + Q_RDY] &&
                            x_np != (hdr_fits(hdr_in(1, C_HAV), 6'd1) &&
                                     data_fits(data_in(1, C_DAV), rec_x[Q_W + Q_SIZE +: SIZE_W])))
                            $fatal(1, "vsw_order_queue: NP head credit flag is wrong");
                    end
                end
                OP_CREDIT: begin
                    if (UPSTREAM == 0 && x_oc != CC && x_nz && !x_queue[Q_RDY] &&
                        x_limit[x_oc[0]] != (((x_fc_hdr + ~hdr_in(x_oc[0], C_HCON)) < 6'd32) &&
                                             fits3(x_fc_data, data_in(x_oc[0], C_DCON),
                                                   x_queue[Q_SIZE +: SIZE_W])))
                        $fatal(1, "vsw_order_queue: credit limit flag of class %0d is wrong", x_oc);
                end
                default: ;
            endcase
        end

    // credit fields of a class as the execute stage reads them
    function [5:0] hdr_in;
        input integer cls;
        input integer field;
        hdr_in = rec_x[R_CRED + cls*C_W + field +: 6];
    endfunction

    function [9:0] data_in;
        input integer cls;
        input integer field;
        data_in = rec_x[R_CRED + cls*C_W + field +: 10];
    endfunction
`endif

    generate
        if (UPSTREAM) begin : store_narrow
            /* verilator lint_off UNUSEDSIGNAL */
            wire unused_credit = ^rec_new[R_CRED +: 2*C_W];
            /* verilator lint_on UNUSEDSIGNAL */
            assign rec_store = rec_new[REC_W-1:0];
        end else begin : store_full
            assign rec_store = rec_new;
        end
    endgenerate

    assign bypass_go = op == OP_ARRIVE && bypass;

`ifdef VSW_ASSERT
    // the stored non-zero bit of every class agrees with its count
    integer a;
    always @(posedge clk)
        if (!rst && op != OP_NONE)
            for (a = 0; a < 3; a = a + 1)
                if (rec_x[a*Q_W + Q_NZ] != (rec_x[a*Q_W + Q_CNT +: CNT_W] != {CNT_W{1'b0}}))
                    $fatal(1, "vsw_order_queue: class %0d non-zero bit disagrees with its count", a);
`endif

    // The initial clearing enters at the delayed write, where it is a
    // synchronous reset of the write data.
    always @(posedge clk) begin
        fop_port   <= next_port;
        op_port    <= fop_port;
        rec_w_wa   <= init ? init_port : op_port;
        rec_w_wd   <= init ? {REC_W{1'b0}} : rec_store;
        rec_fwd_d  <= rec_w_wd;
        node_fwd_d <= node_wd;
    end

    assign list_push = push_v;
    assign list_data = push_d;


    // port widened to the 9-bit field; a zero-width replication is not legal
    wire [8:0] op_port9;
    assign x_port = op_port9;
    generate
        if (PORT_W == 9) begin : port_full
            assign op_port9 = op_port;
        end else begin : port_cut
            assign op_port9 = {{(9-PORT_W){1'b0}}, op_port};
        end
    endgenerate

    // grant, guard and events
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            g_valid           <= 1'b0;
            g_hot             <= 3'b000;
            np_run            <= 0;
            pc_turn           <= CP;
            ev_credit_stall   <= 3'b000;
            stall_valid       <= 1'b0;
            stall_port        <= 9'd0;
        end else begin
            g_valid <= sel_go;
            g_hot   <= sel_pop;
            if (sel_go) begin
                g_class  <= take;
                g_cell   <= sel_cell;
                g_size   <= sel_size;
                if (take == CNP) begin
                    if (can[0] || can[2]) begin
                        if (np_run < GUARD)
                            np_run <= np_run + 1'b1;
                    end else begin
                        np_run <= 0;
                    end
                end else begin
                    np_run  <= 0;
                    pc_turn <= (take == CP) ? CC : CP;
                end
            end

            if (UPSTREAM)
                ev_credit_stall <= any & ~has_credit;
            else
                ev_credit_stall <= stall_cls;
            stall_valid <= UPSTREAM == 0 && stall_p;
            if (stall_p)
                stall_port <= op_port9;
        end
    end

    // Returned credit waits, negated, until its class has no grant in the
    // fetch stage and then takes the grant's place in the consumed sum, so
    // the sum keeps its operands. It only raises the available credit, which
    // the select and the bypass may see a cycle late.
    reg        ret_q;
    reg [1:0]  ret_class_q;
    reg [11:0] ret_data_q;
    reg [23:0] back_hdr;
    reg [35:0] back_data;

    always @(posedge clk or posedge rst)
        if (rst) begin
            ret_q     <= 1'b0;
            back_hdr  <= 24'd0;
            back_data <= 36'd0;
        end else if (UPSTREAM) begin
            ret_q <= ret_valid;
            for (k = 0; k < 3; k = k + 1) begin
                back_hdr[k*8 +: 8]    <= (g_hot[k] ? back_hdr[k*8 +: 8] : 8'd0) -
                                         ((ret_q && ret_class_q == k[1:0]) ? 8'd1 : 8'd0);
                back_data[k*12 +: 12] <= (g_hot[k] ? back_data[k*12 +: 12] : 12'd0) -
                                         ((ret_q && ret_class_q == k[1:0]) ? ret_data_q : 12'd0);
            end
        end

    always @(posedge clk) begin
        ret_class_q <= ret_class;
        ret_data_q  <= ret_data;
    end

    // upstream class credits
    reg [7:0]  up_hlim_next [0:2];
    reg [11:0] up_dlim_next [0:2];
    reg [7:0]  up_hcon_next [0:2];
    reg [11:0] up_dcon_next [0:2];

    // The host counts every completion it receives when it returns Cpl
    // credit, so the router's own completions are charged here too. Without
    // them the consumed count falls behind the limit and, after 65 local
    // completions, reads as no credit for good.
    always @(*) begin
        for (k = 0; k < 3; k = k + 1) begin
            up_hlim_next[k] = up_hlim[k];
            up_dlim_next[k] = up_dlim[k];
            if (fcq_valid && !fcq_per_port && fcq_class == k[1:0]) begin
                up_hlim_next[k] = fcq_hdr;
                up_dlim_next[k] = fcq_data;
            end
            up_hcon_next[k] = up_hcon[k]
                            + (g_hot[k] ? 8'd1 : back_hdr[k*8 +: 8])
                            + ((up_bypass && up_bypass_class == k[1:0]) ? 8'd1 : 8'd0)
                            + ((ext_q && k[1:0] == CC) ? 8'd1 : 8'd0);
            up_dcon_next[k] = up_dcon[k]
                            + (g_hot[k] ? {2'd0, g_size} : back_data[k*12 +: 12])
                            + ((up_bypass && up_bypass_class == k[1:0]) ? {2'd0, up_bypass_size} : 12'd0)
                            + ((ext_q && k[1:0] == CC) ? ext_data_q : 12'd0);
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            up_bypass <= 1'b0;
            ext_q     <= 1'b0;
            for (k = 0; k < 3; k = k + 1) begin
                up_hlim[k] <= 8'd0;
                up_dlim[k] <= 12'd0;
                up_hcon[k] <= 8'd0;
                up_dcon[k] <= 12'd0;
                up_hav[k]  <= 8'd0;
                up_dav[k]  <= 12'd0;
            end
        end else if (UPSTREAM) begin
            up_bypass       <= bypass_go;
            ext_q           <= ext_cpl_valid;
            ext_data_q      <= ext_cpl_data;
            up_bypass_class <= x_oc;
            up_bypass_size  <= x_need;
            for (k = 0; k < 3; k = k + 1) begin
                up_hlim[k] <= up_hlim_next[k];
                up_dlim[k] <= up_dlim_next[k];
                up_hcon[k] <= up_hcon_next[k];
                up_dcon[k] <= up_dcon_next[k];
                up_hav[k]  <= up_hlim_next[k] - up_hcon_next[k];
                up_dav[k]  <= up_dlim_next[k] - up_dcon_next[k];
            end
        end
    end

    // Posted TLPs that enter and leave the lists are counted a cycle late, so
    // the bypass decision does not reach the counter. A flush waits for an
    // idle pipeline first, which leaves that cycle.
    always @(posedge clk or posedge rst)
        if (rst) begin
            posted_in  <= 1'b0;
            posted_out <= 1'b0;
        end else begin
            posted_in  <= op == OP_ARRIVE && arr_class == CP && !bypass;
            posted_out <= op == OP_CHARGE && x_class == CP;
        end

    assign records_idle = fop == OP_NONE && op == OP_NONE;
endmodule
