// Execute stage of the queue's record pipeline: the new record, list pushes
// and node write of one operation, from registered flags and decodes
// It is kept as its own module so that synthesis maps it for its own depth,
// between the fetch stage's flag registers and the delayed write, instead of
// stretching it to the depth of the select. The decisions come from the check
// flags, the decodes and the stored bits of the input register, the
// arithmetic of the new record runs beside them, and the bypass picks between
// the appended and the bypassed record at the last multiplexer.
(* keep_hierarchy *)
module vsw_queue_execute #(
    parameter UPSTREAM = 0,
    parameter PORT_W   = 9,
    parameter CELL_W   = 10,
    parameter TAG_W    = 11
) (
    rec_x,
    node_in,
    x_charge,
    x_credit,
    x_arrive,
    x_is_arrive,
    x_is_cpl,
    x_need,
    x_fc_hdr,
    x_fc_data,
    x_nz,
    x_empty,
    x_own_h,
    x_own_d,
    x_last,
    x_next_h,
    x_next_d,
    x_limit,
    x_np,
    x_tag_next,
    x_nopp,
    x_plain,
    x_above,
    x_below,
    x_up_fits,
    ext_q,
    bypass_room,
    lists_empty,
    arr_cell,
    arr_size,
    op_port,
    rec_new,
    push_v,
    push_d,
    node_we,
    node_wa,
    node_wd,
    bypass,
    head_next_free,
    stall_cls,
    stall_p
);
    localparam CNT_W  = CELL_W + 1;
    localparam SIZE_W = 10;
    /* verilator lint_off UNUSEDPARAM */
`include "vsw_queue_record.vh"
    /* verilator lint_on UNUSEDPARAM */
    localparam L_W = PORT_W + CELL_W + SIZE_W;

    input  wire [FULL_W-1:0]                   rec_x;
    input  wire [CELL_W+SIZE_W+TAG_W-1:0]      node_in;

    // operation decodes, one-hot by class
    input  wire [2:0]                          x_charge;
    input  wire [2:0]                          x_credit;
    input  wire [2:0]                          x_arrive;
    input  wire                                x_is_arrive;
    input  wire                                x_is_cpl;
    input  wire [SIZE_W-1:0]                   x_need;
    input  wire [5:0]                          x_fc_hdr;
    input  wire [9:0]                          x_fc_data;

    // check flags of the fetch stage
    input  wire                                x_nz;
    input  wire                                x_empty;
    input  wire                                x_own_h;
    input  wire                                x_own_d;
    input  wire [2:0]                          x_last;
    input  wire [1:0]                          x_next_h;
    input  wire [1:0]                          x_next_d;
    input  wire [1:0]                          x_limit;
    input  wire                                x_np;
    input  wire [2:1]                          x_tag_next;
    input  wire                                x_nopp;
    input  wire                                x_plain;
    input  wire                                x_above;
    input  wire                                x_below;
    input  wire                                x_up_fits;
    input  wire                                ext_q;

    // room for a bypass, the arrival and the operation's port
    input  wire                                bypass_room;
    input  wire                                lists_empty;
    input  wire [CELL_W-1:0]                   arr_cell;
    input  wire [SIZE_W-1:0]                   arr_size;
    input  wire [PORT_W-1:0]                   op_port;

    output reg  [FULL_W-1:0]                   rec_new;
    output reg  [2:0]                          push_v;
    output reg  [3*L_W-1:0]                    push_d;
    output reg                                 node_we;
    output reg  [CELL_W-1:0]                   node_wa;
    output reg  [CELL_W+SIZE_W+TAG_W-1:0]      node_wd;
    output reg                                 bypass;
    output reg                                 head_next_free;
    output reg  [2:0]                          stall_cls;
    output reg                                 stall_p;


    integer k;

    // Decisions come from the check flags, the registered decodes and the
    // stored bits of the input register. The arithmetic of the new record
    // runs beside them, and the bypass picks between the appended and the
    // bypassed record only at the end.
    reg  [FULL_W-1:0] rec_kept;
    reg  [FULL_W-1:0] rec_bypassed;
    reg  [2:0]        push_kept;

    reg [Q_W-1:0]    qf [0:2];
    reg [C_W-1:0]    cf [0:1];
    reg [C_W-1:0]    cf_charged [0:1];
    reg [TAG_W-1:0]  penq;
    reg [TAG_W-1:0]  pdeq;
    // Every sum of the new record is its own kept net, which the multiplexers
    // pick. Synthesis otherwise merges sums that a multiplexer chooses
    // between into one adder with chosen operands, and the bypass then
    // reaches a carry chain.
    (* keep *) wire [TAG_W-1:0] pdeq_inc = rec_x[R_PDEQ +: TAG_W] + 1'b1;
    (* keep *) wire [TAG_W-1:0] penq_inc = rec_x[R_PENQ +: TAG_W] + 1'b1;
    (* keep *) wire [CNT_W-1:0] cnt_dec [0:2];
    (* keep *) wire [CNT_W-1:0] cnt_inc [0:2];
    (* keep *) wire [C_W-1:0]   cred_charged [0:1];
    (* keep *) wire [C_W-1:0]   cred_limit [0:1];
    genvar g;
    generate
        for (g = 0; g < 3; g = g + 1) begin : count_sums
            assign cnt_dec[g] = rec_x[g*Q_W + Q_CNT +: CNT_W] - 1'b1;
            assign cnt_inc[g] = rec_x[g*Q_W + Q_CNT +: CNT_W] + 1'b1;
        end
        for (g = 0; g < 2; g = g + 1) begin : credit_sums
            // fields from the top: data consumed, header consumed, data and header available
            wire [C_W-1:0] cred = rec_x[R_CRED + g*C_W +: C_W];
            assign cred_charged[g] = {cred[C_DCON +: 10] + x_need, cred[C_HCON +: 6] + 6'd1,
                                      cred[C_DAV +: 10] - x_need, cred[C_HAV +: 6] - 6'd1};
            assign cred_limit[g]   = {cred[C_W-1:C_DAV+10],
                                      x_fc_data - cred[C_DCON +: 10], x_fc_hdr - cred[C_HCON +: 6]};
        end
    endgenerate
    reg [Q_W-1:0]    old, q_charge, q_posted, q_credit, q_append;
    reg [C_W-1:0]    cf_limit;
    reg              go_charge, go_posted, go_credit, go_append;

    always @(*) begin
        penq = rec_x[R_PENQ +: TAG_W];
        pdeq = rec_x[R_PDEQ +: TAG_W];
        head_next_free = !(x_plain ? x_above && x_below : x_above || x_below);

        // bypass: the readout and the lists are idle, and the TLP could go
        bypass = x_is_arrive && bypass_room && lists_empty && x_empty &&
                 (UPSTREAM != 0 ? x_up_fits && !(ext_q && x_is_cpl) : x_own_h && x_own_d);

        // credit fields after a charge, for a grant or a bypass
        for (k = 0; k < 2; k = k + 1) begin
            cf[k] = rec_x[R_CRED + k*C_W +: C_W];
            cf_charged[k] = cred_charged[k];
        end
        for (k = 0; k < 3; k = k + 1)
            qf[k] = rec_x[k*Q_W +: Q_W];

        push_kept = 3'b000;
        stall_cls = 3'b000;
        stall_p   = 1'b0;

        // Each operation's effect on class k is worked out from the input
        // register alone and picked by the one-hot decodes, so no decision
        // waits for another operation's result.
        for (k = 0; k < 3; k = k + 1) begin
            old = rec_x[k*Q_W +: Q_W];

            // charge: pop, and push the queue back if its new head can go
            q_charge = old;
            q_charge[Q_CNT +: CNT_W]   = cnt_dec[k];
            q_charge[Q_NZ]             = !x_last[k];
            q_charge[Q_HEAD +: CELL_W] = node_in[CELL_W+SIZE_W+TAG_W-1 -: CELL_W];
            q_charge[Q_SIZE +: SIZE_W] = node_in[TAG_W +: SIZE_W];
            q_charge[Q_TAG +: TAG_W]   = node_in[TAG_W-1:0];
            q_charge[Q_ELIG]           = k != 0 && !x_last[k] && head_next_free;
            go_charge = !x_last[k] && (k == 0 || head_next_free) &&
                        (UPSTREAM != 0 || k == 2 || (x_next_h[k[0]] && x_next_d[k[0]]));
            q_charge[Q_RDY] = go_charge;

            // After a posted TLP, an NP or Cpl head that was still blocked
            // has a tag inside the window, so it becomes eligible exactly
            // when its tag is the posted TLP just sent.
            q_posted = old;
            q_posted[Q_ELIG] = old[Q_ELIG] || (old[Q_NZ] && x_tag_next[k == 2 ? 2 : 1]);
            go_posted = k != 0 && !old[Q_RDY] && old[Q_NZ] && q_posted[Q_ELIG] &&
                        (UPSTREAM != 0 || k == 2 || x_np);
            q_posted[Q_RDY] = old[Q_RDY] || go_posted;

            // credit update: push a queue whose head now fits
            q_credit = old;
            go_credit = k < 2 && !old[Q_RDY] && old[Q_NZ] && (k == 0 || old[Q_ELIG]) && x_limit[k[0]];
            q_credit[Q_RDY] = old[Q_RDY] || go_credit;

            // arrival, appended: a new head of NP or Cpl is eligible when no
            // posted TLP of its port is pending
            q_append = old;
            q_append[Q_NZ] = 1'b1;
            q_append[Q_TAIL +: CELL_W] = arr_cell;
            go_append = !old[Q_NZ] && (k == 0 || x_nopp) && (UPSTREAM != 0 || (x_own_h && x_own_d));
            if (!old[Q_NZ]) begin
                q_append[Q_CNT +: CNT_W]   = {{CNT_W-1{1'b0}}, 1'b1};
                q_append[Q_HEAD +: CELL_W] = arr_cell;
                q_append[Q_SIZE +: SIZE_W] = arr_size;
                q_append[Q_TAG +: TAG_W]   = penq;
                q_append[Q_ELIG]           = k != 0 && x_nopp;
                q_append[Q_RDY]            = go_append;
            end else begin
                q_append[Q_CNT +: CNT_W]   = cnt_inc[k];
            end

            if (x_charge[k]) begin
                qf[k] = q_charge;
                push_kept[k] = go_charge;
                stall_cls[k] = !go_charge && !x_last[k] && (k == 0 || head_next_free);
            end else if (x_charge[0] && k != 0) begin
                qf[k] = q_posted;
                push_kept[k] = go_posted;
            end else if (x_credit[k]) begin
                qf[k] = q_credit;
                push_kept[k] = go_credit;
            end else if (x_arrive[k]) begin
                qf[k] = q_append;
                push_kept[k] = go_append;
                stall_cls[k] = !go_append && !old[Q_NZ] && (k == 0 || x_nopp);
            end
        end
        stall_p = stall_cls[0];

        // credit fields: charged, or set from a new limit
        for (k = 0; k < 2; k = k + 1) begin
            cf_limit = cred_limit[k];
            if (x_charge[k])
                cf[k] = cf_charged[k];
            else if (x_credit[k])
                cf[k] = cf_limit;
        end

        rec_kept = {cf[1], cf[0],
                    x_charge[0] ? pdeq_inc : pdeq,
                    x_arrive[0] ? penq_inc : penq,
                    qf[2], qf[1], qf[0]};

        // a bypass is charged here, as its grant would have been, and leaves
        // its queue as it was
        rec_bypassed = rec_x;
        for (k = 0; k < 2; k = k + 1)
            if (x_arrive[k])
                rec_bypassed[R_CRED + k*C_W +: C_W] = cf_charged[k];
        if (x_arrive[0]) begin
            rec_bypassed[R_PDEQ +: TAG_W] = pdeq_inc;
            rec_bypassed[R_PENQ +: TAG_W] = penq_inc;
        end

        rec_new = bypass ? rec_bypassed : rec_kept;
        push_v  = bypass ? 3'b000 : push_kept;

        // Upstream the record has no credit fields and no stall is reported,
        // and since this module is kept whole their logic is cut here.
        if (UPSTREAM != 0) begin
            rec_new[R_CRED +: 2*C_W] = {2*C_W{1'b0}};
            stall_cls = 3'b000;
            stall_p   = 1'b0;
        end

        // An arrival appends to its queue whenever the queue is not empty,
        // which also rules out a bypass, so the node write waits for neither
        // the bypass nor the credit checks.
        node_we = x_is_arrive && x_nz;
        node_wa = x_arrive[0] ? rec_x[Q_TAIL +: CELL_W] :
                  x_arrive[1] ? rec_x[Q_W + Q_TAIL +: CELL_W] : rec_x[2*Q_W + Q_TAIL +: CELL_W];
        node_wd = {arr_cell, arr_size, penq};

        // The entry of a list push is chosen by the operation alone: the new
        // head after a charge, the arrival itself, or the head as it stands.
        for (k = 0; k < 3; k = k + 1)
            if (x_charge[k])
                push_d[k*L_W +: L_W] = {node_in[TAG_W +: SIZE_W], node_in[TAG_W+SIZE_W +: CELL_W], op_port};
            else if (x_is_arrive)
                push_d[k*L_W +: L_W] = {arr_size, arr_cell, op_port};
            else
                push_d[k*L_W +: L_W] = {rec_x[k*Q_W + Q_SIZE +: SIZE_W], rec_x[k*Q_W + Q_HEAD +: CELL_W], op_port};
    end
endmodule
