// Downstream route engine: decision and dispatch of host TLPs. A header leaves
// the RX header FIFO into the shared lookup pipeline and a context FIFO, and
// the decision is made from the leaf pick, a cycle before the pipeline's own
// result register. The dispatch sends each TLP from flip-flops to the
// downstream queue (against credits, with a tracker entry for every NP), the
// bridge configuration unit or the local UR queue, and returns the host credit
// once the TLP has left the RX FIFOs, except for a configuration request that
// the bridges serve. An NP request for the SoC that finds no tracker entry or
// lane credit is parked beside the dispatch, so the posted requests and
// completions behind it go on, and keeps its host credit until it leaves the
// park.
`include "vsw_defs.vh"

module vsw_route_down #(
    parameter HDR_SLOTS = 17,
    parameter PAY_SLOTS = 17
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         soc_down,

    input  wire         rxh_valid,
    input  wire [151:0] rxh_nh,
    output wire         rxh_ready,
    input  wire         rxp_valid,
    input  wire [71:0]  rxp_word,
    output wire         rxp_ready,

    // lookup pipeline
    output wire         lk_valid,
    output wire [43:0]  lk_key,
    output wire [7:0]   lk_bus,
    output wire [4:0]   lk_dev,
    output wire [2:0]   lk_fn,
    input  wire         lk_pick_valid,
    input  wire         lk_pick_map_valid,
    // the label's port flag and the entry's device and function bits
    // arrive as flags of their own
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [10:0]  lk_pick_label,
    input  wire [39:0]  lk_pick_bm,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         lk_pick_port,
    input  wire         lk_pick_dev_hit,
    input  wire         lk_pick_fn_hit,
    input  wire [8:0]   lk_pick_dp,
    input  wire [7:0]   lk_pick_top_pri,

    // downstream queue input, on credits
    output reg          dq_enq_valid,
    output reg  [151:0] dq_enq_nh,
    output reg  [8:0]   dq_enq_port,
    output reg  [1:0]   dq_enq_class,
    input  wire         dq_hdr_grant,
    input  wire         dq_np_hdr_grant,
    output reg          dq_pay_valid,
    output reg  [71:0]  dq_pay_word,
    input  wire         dq_pay_grant,
    input  wire         dq_np_pay_grant,

    output reg          cfg_req_valid,
    output reg  [151:0] cfg_req_nh,
    output reg  [9:0]   cfg_req_func,

    output reg          du_valid,
    output reg  [127:0] du_nh,
    output reg  [15:0]  du_cplid,
    output reg          du_credit,
    input  wire         du_ready,

    output wire         alloc_valid,
    output wire [127:0] alloc_nh,
    input  wire         alloc_ready,
    input  wire [8:0]   alloc_index,
    input  wire [2:0]   alloc_gen,

    output reg          cr_valid,
    output reg  [1:0]   cr_class,
    output wire [7:0]   cr_hdr,
    output reg  [11:0]  cr_data,

    output reg          tr_valid,
    output wire         tr_dir,
    output reg  [151:0] tr_nh,
    output reg  [8:0]   tr_port,
    output reg  [2:0]   tr_decision,

    output reg  [7:0]   event_pulse
);
    localparam PENDING_MAX = 4'd8;

    // intake
    // The ready we give back is a flop, exact from the next pending count.
    reg  [3:0] pending;
    reg        rxh_ready_q;
    wire       accept = rxh_valid && rxh_ready_q;
    wire       q_pop;
    // Both next counts and both readies are kept as nets, so the header's
    // valid only selects between them. Without this, synthesis turned the
    // count into an adder of the valid, four LUT levels from the port.
    (* keep *) wire [3:0] pending_left = pending - {3'd0, q_pop};
    (* keep *) wire [3:0] pending_more = pending_left + 4'd1;
    (* keep *) wire       ready_taken  = pending_left < PENDING_MAX - 4'd1;
    (* keep *) wire       ready_idle   = pending_left < PENDING_MAX;

    assign rxh_ready = rxh_ready_q;
    assign lk_valid  = accept;
    assign lk_key    = rxh_nh[63:20];
    assign lk_bus    = rxh_nh[63:56];
    assign lk_dev    = rxh_nh[55:51];
    assign lk_fn     = rxh_nh[50:48];

    // The NH waits in its own FIFO from intake to dispatch, and only the
    // fields that the decision reads travel through the context and decision
    // FIFOs, so the 152-bit header is stored once.
    // It needs no count, because the intake limit keeps at most eight
    // headers in flight and the pop comes only with a live decision.
    reg  [151:0] nh_store [0:7];
    reg  [2:0]   nh_wr_ptr, nh_rd_ptr;
    wire [151:0] nh_head = nh_store[nh_rd_ptr];

    always @(posedge clk)
        if (accept)
            nh_store[nh_wr_ptr] <= rxh_nh;

    always @(posedge clk or posedge rst)
        if (rst) begin
            nh_wr_ptr <= 3'd0;
            nh_rd_ptr <= 3'd0;
        end else begin
            if (accept)
                nh_wr_ptr <= nh_wr_ptr + 3'd1;
            if (q_pop)
                nh_rd_ptr <= nh_rd_ptr + 3'd1;
        end

    // Context FIFO with a registered head, decoded as the head is loaded. The
    // head is loaded at least four cycles before the leaf pick, so the
    // decision starts from flip-flops.
    localparam CW = 36;
    wire [CW-1:0] ctx_next;
    wire          ctx_empty;
    reg           ctx_valid;
    reg  [39:0]   ctx_q;
    wire          ctx_load = !ctx_empty && (!ctx_valid || lk_pick_valid);

    /* verilator lint_off PINCONNECTEMPTY */
    vsw_route_fifo #(.WIDTH(CW), .DEPTH_LOG2(3)) context_fifo (
        .clk(clk), .rst(rst), .push(accept),
        .push_data({rxh_nh[151:150], rxh_nh[127:120], rxh_nh[`VSW_NH_LEN], rxh_nh[63:48]}),
        .pop(ctx_load), .head(ctx_next), .empty(ctx_empty), .count());
    /* verilator lint_on PINCONNECTEMPTY */

    // header decode
    wire        in_malformed = ctx_next[35];
    wire [7:0]  in_ft      = ctx_next[33:26];
    wire        in_mrd     = in_ft == `VSW_FT_MRD32 || in_ft == `VSW_FT_MRD64;
    wire        in_mwr     = in_ft == `VSW_FT_MWR32 || in_ft == `VSW_FT_MWR64;
    wire        in_io      = in_ft == `VSW_FT_IORD  || in_ft == `VSW_FT_IOWR;
    wire        in_cfg0    = in_ft == `VSW_FT_CFGRD0 || in_ft == `VSW_FT_CFGWR0;
    wire        in_cfg1    = in_ft == `VSW_FT_CFGRD1 || in_ft == `VSW_FT_CFGWR1;
    wire        in_cpl     = in_ft == `VSW_FT_CPL || in_ft == `VSW_FT_CPLD;
    wire        in_msg     = (in_ft & 8'hB8) == 8'h30;
    wire        in_known   = in_mrd || in_mwr || in_io || in_cfg0 || in_cfg1 || in_cpl || in_msg;
    wire [9:0]  in_len     = ctx_next[25:16];
    wire [4:0]  in_dev     = ctx_next[7:3];
    wire [2:0]  in_fn      = ctx_next[2:0];
    wire [8:0]  in_dcred   = !in_ft[6] ? 9'd0 : (in_len == 10'd0) ? 9'd256 :
                             {1'b0, in_len[9:2]} + {8'd0, |in_len[1:0]};
    wire [17:0] in_flags   = {in_dcred, in_mrd, in_mwr, in_io, in_cfg0, in_cfg1, in_cpl, in_msg,
                              in_known && !in_malformed,
                              in_cfg0 && in_dev == 5'd0 && in_fn == 3'd0};
    // credit class from the Type field alone, whether or not the type is known
    wire [4:0]  in_type    = in_ft[4:0];
    wire [1:0]  in_tclass  = in_type[4:1] == 4'b0101 ? `VSW_CLASS_CPL :
                             (in_type == 5'd0 && in_ft[6]) || in_type[4:3] == 2'b10 ? `VSW_CLASS_P :
                                                                                     `VSW_CLASS_NP;

    always @(posedge clk or posedge rst)
        if (rst)
            ctx_valid <= 1'b0;
        else if (ctx_load)
            ctx_valid <= 1'b1;
        else if (lk_pick_valid)
            ctx_valid <= 1'b0;

    always @(posedge clk)
        if (ctx_load)
            ctx_q <= {in_tclass, in_flags, ctx_next[34], in_ft[2:0], ctx_next[15:0]};

    // decision
    wire        h_pay_in  = ctx_q[19];
    wire [2:0]  ft        = ctx_q[18:16];
    wire [8:0]  dcred     = ctx_q[37:29];
    wire        is_mrd    = ctx_q[28];
    wire        is_mwr    = ctx_q[27];
    wire        is_io     = ctx_q[26];
    wire        is_cfg0   = ctx_q[25];
    wire        is_cfg1   = ctx_q[24];
    wire        is_cpl    = ctx_q[23];
    wire        is_msg    = ctx_q[22];
    wire        accepted  = ctx_q[21];
    wire        cfg0_self = ctx_q[20];
    wire        request   = is_mrd || is_mwr || is_io || is_cfg0 || is_cfg1;
    wire [1:0]  tclass    = ctx_q[39:38];

    wire [4:0]  c_dev   = ctx_q[7:3];
    wire [2:0]  c_fn    = ctx_q[2:0];
    wire [15:0] req_bdf = ctx_q[15:0];
    wire [15:0] top_id  = {lk_pick_top_pri, 8'h00};

    wire [8:0]  lab_port  = lk_pick_label[8:0];
    wire [1:0]  bm_kind   = lk_pick_bm[1:0];
    wire [8:0]  bm_dp     = lk_pick_bm[10:2];
    wire [1:0]  bm_link   = lk_pick_bm[12:11];
    wire        bm_up_ok  = lk_pick_bm[13];
    wire        bm_live   = lk_pick_bm[14];
    wire [5:0]  bm_child  = lk_pick_bm[20:15];
    // the label's port flag arrives beside the label, from its own select
    wire        port_hit  = lk_pick_port;
    wire        id_to_soc = bm_kind == 2'd2 && bm_link == `VSW_LINK_EP && bm_live;

    // The outcome is formed as flags straight from the stored header flags
    // and the lookup. The bus map's device and function bits are selected
    // by the request's device and function in the lookup pipeline a cycle
    // early (lk_pick_dev_hit, lk_pick_fn_hit), so no wide select follows the
    // pick.
    wire        c_fn0     = c_fn == 3'd0;
    wire        c_dev0    = c_dev == 5'd0;
    wire        mapped    = accepted && lk_pick_map_valid;
    wire        bm_link_ok = bm_kind == 2'd2 && bm_up_ok && c_dev0;
    wire        cfg1_dp    = bm_kind == 2'd1 && c_fn0 && lk_pick_dev_hit;
    wire        cfg1_up    = bm_link_ok && bm_link == `VSW_LINK_UP && c_fn0;
    wire        cfg1_soc   = bm_link_ok && bm_link == `VSW_LINK_EP && lk_pick_fn_hit;
    wire        by_id      = is_cpl || (is_msg && ft[2:0] == 3'd2);

    wire        d_soc   = mapped && ((is_cfg1 && cfg1_soc) || (by_id && id_to_soc));
    wire        d_local = mapped && ((is_cfg0 && cfg0_self) || (is_cfg1 && (cfg1_dp || cfg1_up)));
    wire        d_ur    = (accepted && !lk_pick_map_valid && request) ||
                          (mapped && (is_mrd || is_mwr || is_io || (is_cfg0 && !cfg0_self) ||
                                      (is_cfg1 && !cfg1_dp && !cfg1_up && !cfg1_soc) ||
                                      (is_msg && ft[2:0] == 3'd1)));
    wire        d_ur_np = lk_pick_map_valid ? is_io || is_cfg0 || is_cfg1 : tclass == `VSW_CLASS_NP;
    wire [2:0]  d_action = d_soc ? `VSW_RD_SOC : d_local ? `VSW_RD_LOCAL :
                           d_ur ? `VSW_RD_UR : `VSW_RD_DROP;
    wire [8:0]  d_port   = d_soc ? bm_dp : 9'd0;
    wire [1:0]  d_class  = tclass;
    wire [9:0]  d_func   = !mapped ? 10'd0 : is_cfg0 ? 10'h200 :
                           is_cfg1 && cfg1_dp ? {1'b0, lk_pick_dp} :
                           is_cfg1 && cfg1_up ? {4'b1000, bm_child} : 10'd0;
    wire        d_alloc  = mapped && is_cfg1 && cfg1_soc;
    wire        d_type0  = d_alloc;

    // Requests routed by address take their outcome from the label at the
    // dispatch. Only the label's port flag and port are queued, so nothing
    // but the leaf pick stands between the leaf compare and the FIFO.
    wire by_label = accepted && lk_pick_map_valid &&
                    (is_mrd || is_mwr || (is_msg && ft[2:0] == 3'd1));

    wire [15:0] d_cplid = (is_cfg0 || is_cfg1) ? req_bdf : top_id;

    // The decision also travels as flags of its own, so the dispatch picks
    // its output from stored bits and the label flags only.
    wire d_ur_go = d_ur && d_ur_np;
    wire d_np    = d_class == `VSW_CLASS_NP;

    // decision FIFO
    localparam DW = 4 + 3 + 9 + 2 + 10 + 16 + 1 + 1 + 1 + 1 + 2 + 9 + 11;
    wire [DW-1:0] q_head;
    wire          q_empty;
    wire          q_valid;

    vsw_route_head_fifo #(.WIDTH(DW), .DEPTH_LOG2(3)) decision_fifo (
        .clk(clk), .rst(rst), .push(lk_pick_valid && ctx_valid),
        .push_data({d_soc, d_ur_go, d_local, d_np, d_action, d_port, d_class, d_func, d_cplid, d_alloc, d_type0,
                    h_pay_in, is_cfg1, tclass, dcred, by_label, port_hit, lab_port}),
        .head_valid(q_valid), .head(q_head), .pop(q_pop));

    assign q_empty = !q_valid;

    wire         h_soc_bm   = q_head[DW-1];
    wire         h_ur_go_bm = q_head[DW-2];
    wire         h_local_bm = q_head[DW-3];
    wire         h_np       = q_head[DW-4];
    wire [2:0]   h_decided  = q_head[DW-5 -: 3];
    wire [8:0]   h_port_bm  = q_head[DW-8 -: 9];
    wire [1:0]   h_class    = q_head[DW-17 -: 2];
    wire [9:0]   h_func     = q_head[DW-19 -: 10];
    wire [15:0]  h_cplid    = q_head[DW-29 -: 16];
    wire         h_alloc_bm = q_head[DW-45];
    wire         h_type0    = q_head[DW-46];
    wire         h_pay      = q_head[DW-47];
    wire         h_type1    = q_head[22];
    wire [1:0]   h_tclass   = q_head[21:20];
    wire [8:0]   h_dcred    = q_head[19:11];
    wire         h_by_label = q_head[10];
    wire         h_hit      = q_head[9];
    wire [8:0]   h_lab_port = q_head[8:0];

    // A Type 1 request for an endpoint on the SoC goes out as Type 0.
    wire [151:0] h_nh = {nh_head[151:121], nh_head[120] && !h_type0, nh_head[119:0]};

    // label outcome: a port label goes to the SoC (a read with a tracker
    // entry), anything else is UR (a completion for a read only)
    wire [2:0]   h_action = !h_by_label ? h_decided : h_hit ? `VSW_RD_SOC : `VSW_RD_UR;
    wire [8:0]   h_port   = h_by_label ? h_lab_port : h_port_bm;
    wire         h_alloc  = h_by_label ? h_hit && h_np : h_alloc_bm;

    // a TLP for the SoC becomes UR (NP) or a drop while the link is down
    reg          link_down;

    always @(posedge clk or posedge rst)
        if (rst)
            link_down <= 1'b0;
        else
            link_down <= soc_down;

    // the dispatch's terms from the stored flags, a LUT or two each
    wire         is_soc    = h_by_label ? h_hit : h_soc_bm;
    wire         to_soc    = is_soc && !link_down;
    wire         down_ur   = is_soc && link_down && h_np;
    wire         down_drop = is_soc && link_down && !h_np;
    wire         send_ur   = (h_by_label ? !h_hit && h_np : h_ur_go_bm) || down_ur;
    wire         local_cfg = !h_by_label && h_local_bm;
    wire [2:0]   eff_action = down_ur ? `VSW_RD_UR : down_drop ? `VSW_RD_DROP : h_action;

    // queue credits, one pair for each lane of the queue's input FIFO
    wire         pc_hdr_avail, np_hdr_avail;
    wire         pc_pay_avail, np_pay_avail;
    wire         hdr_take;
    wire         pay_take;
    reg          pay_np;
    wire         hdr_avail = h_np ? np_hdr_avail : pc_hdr_avail;
    wire         pay_avail = pay_np ? np_pay_avail : pc_pay_avail;

    wire         park_send;

    vsw_credit_count #(.SLOTS(HDR_SLOTS)) header_credit (
        .clk(clk), .rst(rst), .grant(dq_hdr_grant), .take(hdr_take && !h_np), .avail(pc_hdr_avail));

    vsw_credit_count #(.SLOTS(HDR_SLOTS)) np_header_credit (
        .clk(clk), .rst(rst), .grant(dq_np_hdr_grant), .take((hdr_take && h_np) || park_send),
        .avail(np_hdr_avail));

    vsw_credit_count #(.SLOTS(PAY_SLOTS)) payload_credit (
        .clk(clk), .rst(rst), .grant(dq_pay_grant), .take(pay_take && !pay_np), .avail(pc_pay_avail));

    vsw_credit_count #(.SLOTS(PAY_SLOTS)) np_payload_credit (
        .clk(clk), .rst(rst), .grant(dq_np_pay_grant), .take(pay_take && pay_np), .avail(np_pay_avail));

    // payload input buffer, so the RX FIFO sees a registered ready
    wire         pw_valid;
    wire [71:0]  pw_word;
    wire         pay_move;

    vsw_skid #(.WIDTH(72)) payload_in (
        .clk(clk), .rst(rst),
        .in_valid(rxp_valid), .in_data(rxp_word), .in_ready(rxp_ready),
        .out_valid(pw_valid), .out_data(pw_word), .out_ready(pay_move));

    // dispatch
    // A header-only TLP that does not go to the downstream queue (a UR, a
    // local configuration request or a drop) may leave while an earlier TLP's
    // payload is still being moved. A read that gets UR behind a 256-byte
    // write would otherwise wait the whole 34-cycle move, which alone breaks
    // the 500 ns UR bound at grade 7.
    reg  in_payload;
    reg  pay_to_soc;

    // parked NP requests
    // A parked request keeps its host credit until it leaves, so the host's NP
    // window of 10 headers bounds how many are parked. A request to park is
    // registered on its way into the park FIFO, and the FIFO pops a cycle
    // after a request leaves, so no dispatch term reaches the FIFO. The park
    // claims the dispatch for a cycle when its head looked ready in the cycle
    // before, so the head's dispatch only sees a flop. It then leaves with an
    // entry and lane credit, or as UR while the SoC link is down. A parked
    // request never has payload words.
    localparam PARK_LOG2 = 4;
    localparam PARK_W    = 16 + 1 + 9 + 152;

    wire              park_valid;
    wire [PARK_W-1:0] park_head;
    wire              park_in;
    wire              park_ur;
    reg  [PARK_LOG2:0] parked;
    reg                claim;
    reg                stage_valid;
    reg  [PARK_W-1:0]  stage;
    reg                pop_q;
    wire               parking = park_valid || stage_valid;

    wire [15:0]  park_cplid = park_head[177:162];
    wire         park_type0 = park_head[161];
    wire [8:0]   park_port  = park_head[160:152];
    wire [151:0] park_raw   = park_head[151:0];
    wire [151:0] park_nh    = {park_raw[151:149], alloc_gen, alloc_index, park_port,
                               park_raw[127:121], park_raw[120] && !park_type0, park_raw[119:0]};
    // one place is kept for the staged request
    wire         park_room  = !parked[PARK_LOG2] && parked[PARK_LOG2-1:0] != {PARK_LOG2{1'b1}};
    wire         park_turn  = park_send || park_ur;

    // The pending payload credit keeps the credit output free for a parked request.
    reg          pay_credit_pending;

    assign park_send = claim && park_valid && !link_down && !in_payload && !pay_credit_pending &&
                       np_hdr_avail && alloc_ready;
    assign park_ur   = claim && park_valid && link_down && !du_valid;

    vsw_route_head_fifo #(.WIDTH(PARK_W), .DEPTH_LOG2(PARK_LOG2), .HEAD_W(0)) park_fifo (
        .clk(clk), .rst(rst), .push(stage_valid), .push_data(stage),
        .head_valid(park_valid), .head(park_head), .pop(pop_q));

    always @(posedge clk)
        stage <= {h_cplid, h_type0, h_port, nh_head};

    wire passable  = !h_pay && !to_soc;
    wire head_live = !q_empty && (!in_payload || passable) && !claim;

    // The UR output takes a new request only when empty, so its ready never
    // reaches the decision FIFO. A configuration request goes at once and
    // keeps its host credit until its completion leaves, so the host's NP
    // window of 10 headers bounds the bridge's 16-entry request FIFO. An NP
    // request for the SoC goes straight out only while nothing is parked, to
    // keep NP order.
    // The SoC terms come from flops alone, so the fire that pops the decision
    // FIFO does not wait for the split between a send and a park.
    wire np_now  = hdr_avail && !parking && alloc_ready;
    wire soc_ok  = h_alloc ? np_now || park_room : hdr_avail;
    wire soc_go  = head_live && to_soc && (h_alloc ? np_now : hdr_avail);
    assign park_in = head_live && to_soc && h_alloc && !np_now && park_room;
    wire cfg_go  = head_live && local_cfg;
    wire ur_go   = head_live && send_ur && !du_valid;
    wire fire    = head_live && (to_soc ? soc_ok : send_ur ? !du_valid : 1'b1);
    wire issued  = fire && !park_in;

    // The target port goes into the NH here, not in the decision, which
    // already follows the leaf compare in its cycle.
    wire [151:0] soc_nh = {h_nh[151:149], h_alloc ? {alloc_gen, alloc_index} : h_nh[148:137],
                           h_port, h_nh[127:0]};

    assign alloc_valid = parking ? claim && !link_down && !in_payload && !pay_credit_pending &&
                                      np_hdr_avail :
                                      head_live && to_soc && h_alloc && hdr_avail;
    assign alloc_nh    = parking ? park_nh[127:0] : h_nh[127:0];
    assign hdr_take    = soc_go;
    assign q_pop       = fire;

    assign pay_move = in_payload && pw_valid && (!pay_to_soc || pay_avail);
    assign pay_take = pay_move && pay_to_soc;
    wire   pay_last = pay_move && pw_word[`VSW_PW_LAST];

    assign cr_hdr = 8'd1;
    assign tr_dir = 1'b0;

    reg [1:0]  held_class;
    reg [8:0]  held_dcred;
    reg        held_credit;
    wire       pay_credit_due = (pay_last && held_credit) || pay_credit_pending;

    // An NP request for the SoC returns its host credit as it goes into the
    // NP lane, and a parked one as it leaves the park. The lane's own credits
    // stop the dispatch, and what they stop is parked, so the host's NP window
    // bounds the park. A configuration request for the bridges gets its
    // credit back from the host TX arbiter.
    wire       credit_at_fire = !down_ur && !local_cfg && !(to_soc && h_alloc && !np_now);

    // the queue and trace outputs load in every cycle, because they are only
    // read with their valid
    always @(posedge clk) begin
        dq_enq_nh    <= park_send ? park_nh : soc_nh;
        dq_enq_port  <= park_send ? park_port : h_port;
        dq_enq_class <= park_send ? `VSW_CLASS_NP : h_class;
        dq_pay_word  <= pw_word;
        if (cfg_go) begin
            cfg_req_nh   <= h_nh;
            cfg_req_func <= h_func;
        end
        if (ur_go || park_ur) begin
            du_nh     <= park_ur ? park_raw[127:0] : {h_nh[127:121], h_nh[120] | h_type1, h_nh[119:0]};
            du_cplid  <= park_ur ? park_cplid : h_cplid;
            du_credit <= park_ur || down_ur;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            pending     <= 4'd0;
            rxh_ready_q <= 1'b0;
            parked      <= {(PARK_LOG2 + 1){1'b0}};
            claim       <= 1'b0;
            stage_valid <= 1'b0;
            pop_q       <= 1'b0;
            dq_enq_valid  <= 1'b0;
            dq_pay_valid  <= 1'b0;
            cfg_req_valid <= 1'b0;
            du_valid    <= 1'b0;
            in_payload  <= 1'b0;
            pay_to_soc  <= 1'b0;
            pay_np      <= 1'b0;
            held_class  <= 2'd0;
            held_dcred  <= 9'd0;
            held_credit <= 1'b0;
            pay_credit_pending <= 1'b0;
            cr_valid    <= 1'b0;
            cr_class    <= 2'd0;
            cr_data     <= 12'd0;
            tr_valid    <= 1'b0;
            tr_nh       <= 152'd0;
            tr_port     <= 9'd0;
            tr_decision <= 3'd0;
            event_pulse <= 8'd0;
        end else begin
            pending     <= accept ? pending_more : pending_left;
            rxh_ready_q <= accept ? ready_taken : ready_idle;

            dq_enq_valid <= soc_go || park_send;
            parked <= parked + {{PARK_LOG2{1'b0}}, stage_valid} - {{PARK_LOG2{1'b0}}, park_turn};
            stage_valid <= park_in;
            pop_q  <= park_turn;
            claim  <= !claim && !pop_q && park_valid &&
                      (link_down ? !du_valid : !in_payload && np_hdr_avail && alloc_ready);
            dq_pay_valid <= pay_take;
            cfg_req_valid <= cfg_go;
            if (ur_go || park_ur)
                du_valid <= 1'b1;
            else if (du_ready)
                du_valid <= 1'b0;

            if (fire && h_pay) begin
                in_payload <= 1'b1;
                pay_to_soc <= to_soc;
                pay_np     <= h_np;
            end
            if (pay_last)
                in_payload <= 1'b0;

            if (fire && h_pay) begin
                held_class  <= h_tclass;
                held_dcred  <= h_dcred;
                held_credit <= credit_at_fire;
            end

            // credit once the TLP has left both RX FIFOs
            // A passing header's credit goes first, and the moved payload's
            // credit follows a cycle later.
            cr_valid <= 1'b0;
            pay_credit_pending <= 1'b0;
            if (park_send) begin
                cr_valid <= 1'b1;
                cr_class <= `VSW_CLASS_NP;
                cr_data  <= {11'd0, park_raw[126]};
            end else if (fire && !h_pay && credit_at_fire) begin
                cr_valid <= 1'b1;
                cr_class <= h_tclass;
                cr_data  <= {3'd0, h_dcred};
                pay_credit_pending <= pay_credit_due;
            end else if (pay_credit_due) begin
                cr_valid <= 1'b1;
                cr_class <= held_class;
                cr_data  <= {3'd0, held_dcred};
            end

            // A parked request is traced when it leaves.
            tr_valid    <= issued || park_turn;
            // A Type 1 request that gets UR because the SoC link is down is
            // traced as it arrived, before its conversion to Type 0.
            tr_nh       <= park_send ? park_nh : park_ur ? park_raw : to_soc ? soc_nh : nh_head;
            tr_port     <= park_turn ? park_port : h_port;
            tr_decision <= park_send ? `VSW_RD_SOC : park_ur ? `VSW_RD_UR : eff_action;

            if (park_turn)
                event_pulse <= {1'b0, park_ur, 2'b00, park_ur, 1'b0, park_send, 1'b1};
            else
                event_pulse <= {issued && down_drop,
                                issued && down_ur,
                                issued && h_nh[`VSW_NH_MALFORMED],
                                issued && eff_action == `VSW_RD_DROP,
                                issued && eff_action == `VSW_RD_UR,
                                issued && eff_action == `VSW_RD_LOCAL,
                                issued && eff_action == `VSW_RD_SOC,
                                issued};
        end
    end

`ifdef VSW_ASSERT
    always @(posedge clk)
        if (!rst) begin
            if (park_in && h_pay)
                $error("vsw_route_down: NP request with payload words parked");
            if (head_live && to_soc && h_alloc && !soc_go && !park_room)
                $error("vsw_route_down: NP request waits with the park full");
        end
`endif
endmodule
