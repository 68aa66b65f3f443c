// Upstream route engine: decision and dispatch of SoC TLPs. Requests are
// checked against the source port's state and own windows, then decoded
// through the route map, so they go to the host, peer to peer into the
// downstream queue (NP with a tracker entry), or back to the SoC as a UR
// completion. Completions are matched in the tracker before they follow the
// requester's bus, and INTx messages drive the virtual wires. A completion's
// tracker match is sent as its context is decoded, so several are in flight
// and the answers wait in order for their completions to reach the dispatch.
// After a map flip the virtual wires are counted again through the new port
// table.
`include "vsw_defs.vh"

module vsw_route_up #(
    parameter HDR_SLOTS = 17,
    parameter PAY_SLOTS = 17
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         hold,
    input  wire         map_valid,
    input  wire         map_flip,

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
    output wire [8:0]   lk_port,
    input  wire         lk_out_valid,
    input  wire         lk_out_map_valid,
    input  wire [10:0]  lk_out_label,
    input  wire [39:0]  lk_out_bm,
    input  wire [128:0] lk_out_pt,
    input  wire [7:0]   lk_out_top_pri,

    // upstream queue and the downstream queue's peer input, on credits
    output reg          uq_enq_valid,
    output reg  [151:0] uq_enq_nh,
    output reg  [8:0]   uq_enq_port,
    output reg  [1:0]   uq_enq_class,
    input  wire         uq_hdr_grant,
    input  wire         uq_np_hdr_grant,
    output reg          uq_pay_valid,
    output reg  [71:0]  uq_pay_word,
    input  wire         uq_pay_grant,
    input  wire         uq_np_pay_grant,

    output reg          pq_enq_valid,
    output reg  [151:0] pq_enq_nh,
    output reg  [8:0]   pq_enq_port,
    output reg  [1:0]   pq_enq_class,
    input  wire         pq_hdr_grant,
    output reg          pq_pay_valid,
    output reg  [71:0]  pq_pay_word,
    input  wire         pq_pay_grant,

    output wire         alloc_valid,
    output wire         alloc_want,
    output wire [127:0] alloc_nh,
    output wire [8:0]   alloc_src,
    input  wire         alloc_ready,
    input  wire [8:0]   alloc_index,
    input  wire [2:0]   alloc_gen,

    // the tracker's timeout URs for peer-to-peer requests
    input  wire         pu_valid,
    input  wire [151:0] pu_nh,
    output reg          pu_taken,

    output reg          cm_valid,
    output reg  [151:0] cm_nh,
    input  wire         cm_ready,
    input  wire         cm_rsp_valid,
    input  wire         cm_rsp_hit,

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
    // It follows the map's write hold a cycle late, which is harmless because
    // a queued map write waits for a free RAM port anyway.
    reg  [3:0] pending;
    reg        rxh_ready_q;
    wire       accept = rxh_valid && rxh_ready_q;
    reg        q_pop;
    wire [3:0] pending_left = pending - {3'd0, q_pop};
    wire [3:0] pending_more = pending_left + 4'd1;

    // wire rescan, which looks up every port's table entry in turn
    reg        scan_wait;
    reg        scan_mode;
    reg        scan_ready_q;
    reg  [9:0] scan_sent;
    wire       scan_take = scan_ready_q && scan_mode && !scan_sent[9];

    assign rxh_ready = rxh_ready_q;
    assign lk_valid  = accept || scan_take;
    assign lk_key    = rxh_nh[63:20];
    assign lk_bus    = rxh_nh[63:56];
    assign lk_port   = scan_mode ? scan_sent[8:0] : rxh_nh[`VSW_NH_PORT];

    // The NH waits in its own FIFO from intake to dispatch, and only the
    // fields that the decision reads travel through the context and decision
    // FIFOs, so the 152-bit header is stored once.
    // It needs no count, because the intake limit keeps at most eight
    // headers in flight and the pop comes only with a live decision.
    reg  [151:0] nh_store [0:7];
    reg  [2:0]   nh_wr_ptr, nh_rd_ptr;
    wire [151:0] h_nh = nh_store[nh_rd_ptr];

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
    // head is loaded at least five cycles before the lookup returns, so the
    // own-window compares below start from flip-flops.
    wire [100:0] ctx_next;
    wire        ctx_empty;
    reg         ctx_valid;
    reg  [75:0] ctx_q;
    wire        ctx_load = !ctx_empty && (!ctx_valid || lk_out_valid);

    /* verilator lint_off PINCONNECTEMPTY */
    vsw_route_fifo #(.WIDTH(101), .DEPTH_LOG2(3)) context_fifo (
        .clk(clk), .rst(rst), .push(accept),
        .push_data({map_valid, rxh_nh[`VSW_NH_TRK_GEN], rxh_nh[`VSW_NH_TRK_IDX],
                    rxh_nh[`VSW_NH_CPLST], rxh_nh[75:72], rxh_nh[66:64],
                    rxh_nh[151:150], rxh_nh[`VSW_NH_PORT], rxh_nh[127:120], rxh_nh[`VSW_NH_LEN],
                    rxh_nh[71:67], rxh_nh[63:20]}),
        .pop(ctx_load), .head(ctx_next), .empty(ctx_empty), .count());
    /* verilator lint_on PINCONNECTEMPTY */

    // header decode
    wire        in_malformed = ctx_next[77];
    wire [7:0]  in_ft    = ctx_next[66:59];
    wire        in_mrd   = in_ft == `VSW_FT_MRD32 || in_ft == `VSW_FT_MRD64;
    wire        in_mwr   = in_ft == `VSW_FT_MWR32 || in_ft == `VSW_FT_MWR64;
    wire        in_io    = in_ft == `VSW_FT_IORD  || in_ft == `VSW_FT_IOWR;
    wire        in_cfg   = in_ft == `VSW_FT_CFGRD0 || in_ft == `VSW_FT_CFGWR0 ||
                           in_ft == `VSW_FT_CFGRD1 || in_ft == `VSW_FT_CFGWR1;
    wire        in_cpl   = in_ft == `VSW_FT_CPL || in_ft == `VSW_FT_CPLD;
    wire        in_msg   = (in_ft & 8'hB8) == 8'h30;
    wire        in_intx  = in_msg && !in_ft[6] && ctx_next[48:44] == 5'b00100;
    wire        in_known = in_mrd || in_mwr || in_io || in_cfg || in_cpl || in_msg;
    wire [9:0]  in_len   = ctx_next[58:49];
    wire [8:0]  in_dcred = !in_ft[6] ? 9'd0 : (in_len == 10'd0) ? 9'd256 :
                           {1'b0, in_len[9:2]} + {8'd0, |in_len[1:0]};
    wire [16:0] in_flags = {in_dcred, in_mrd, in_mwr, in_io, in_cfg, in_cpl, in_msg, in_intx,
                            in_known && !in_malformed};
    // credit class from the Type field alone, whether or not the type is known
    wire [4:0]  in_type   = in_ft[4:0];
    wire [1:0]  in_tclass = in_type[4:1] == 4'b0101 ? `VSW_CLASS_CPL :
                            (in_type == 5'd0 && in_ft[6]) || in_type[4:3] == 2'b10 ? `VSW_CLASS_P :
                                                                                    `VSW_CLASS_NP;

    // Tracker match, sent as the completion's context is decoded. It goes out
    // exactly for the completions whose decision will be a match: well formed
    // and looked up in a live map, which the lookup samples with the header as
    // we do. Only the fields that the tracker reads are carried.
    wire        match_push = ctx_load && in_cpl && !in_malformed && ctx_next[100];
    wire [46:0] match_fields = {ctx_next[99:88], in_ft, ctx_next[87:85], in_len,
                                ctx_next[84:81], ctx_next[48:44], ctx_next[80:78],
                                ctx_next[13:12]};
    wire [46:0] match_head;
    wire        match_empty;
    wire        match_pop = !match_empty && (!cm_valid || cm_ready);

    /* verilator lint_off PINCONNECTEMPTY */
    vsw_route_fifo #(.WIDTH(47), .DEPTH_LOG2(3)) match_fifo (
        .clk(clk), .rst(rst), .push(match_push), .push_data(match_fields),
        .pop(match_pop), .head(match_head), .empty(match_empty), .count());
    /* verilator lint_on PINCONNECTEMPTY */

    always @(posedge clk or posedge rst)
        if (rst)
            ctx_valid <= 1'b0;
        else if (ctx_load)
            ctx_valid <= 1'b1;
        else if (lk_out_valid)
            ctx_valid <= 1'b0;

    always @(posedge clk)
        if (ctx_load)
            ctx_q <= {in_tclass, in_flags, ctx_next[76:67], in_ft[2:0], ctx_next[43:0]};

    // own windows of the source port, compared as the lookup returns
    wire [43:0] ctx_key = ctx_q[43:0];
    wire [43:0] mem_b   = {32'd0, lk_out_pt[28:17]};
    wire [43:0] mem_l   = {32'd0, lk_out_pt[40:29]};
    wire [43:0] pf_b    = lk_out_pt[84:41];
    wire [43:0] pf_l    = lk_out_pt[128:85];
    wire        own_hit = (mem_b <= ctx_key && ctx_key <= mem_l) ||
                          (pf_b <= ctx_key && ctx_key <= pf_l);

    // header and lookup result are registered before the decision, which gives
    // the decode a cycle of its own
    reg          dec_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [75:44] dec_ctx;
    reg  [39:0]  dec_bm;
    reg  [16:0]  dec_pt;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [8:0]   dec_label;
    reg          dec_own;
    reg  [7:0]   dec_top_pri;

    // Outcome terms, worked out from the context head and the lookup result
    // as they are registered. Only the own-window hit, a carry chain of this
    // stage, is left to combine, so each dispatch kind is one LUT after the
    // decision registers.
    wire        c_accepted = ctx_q[57];
    wire        c_mrd   = ctx_q[64];
    wire        c_mwr   = ctx_q[63];
    wire        c_io    = ctx_q[62];
    wire        c_cfg   = c_accepted && ctx_q[61];
    wire        c_cpl   = ctx_q[60];
    wire        c_msg   = ctx_q[59];
    wire        c_intx  = ctx_q[58];
    wire [8:0]  c_src   = ctx_q[55:47];
    wire [2:0]  c_ft    = ctx_q[46:44];
    wire        c_addr  = c_accepted && !c_cfg &&
                          (c_mrd || c_mwr || c_io || (c_msg && c_ft == 3'd1 && !c_intx));
    wire        c_other = c_accepted && !c_cfg && !c_addr;
    wire        c_id    = c_other && !c_cpl && !c_intx && c_msg && c_ft == 3'd2;
    wire        c_hmsg  = c_other && !c_cpl && !c_intx && c_msg &&
                          (c_ft == 3'd0 || c_ft == 3'd5);
    wire        c_nomap = c_accepted && !c_cfg && (c_mrd || c_mwr || c_io);

    wire        l_map   = lk_out_map_valid;
    wire        l_lab0  = lk_out_label[10:9] == 2'd0;
    wire        l_lab1  = lk_out_label[10:9] == 2'd1;
    wire        l_ptbad = !lk_out_pt[0] || !lk_out_pt[1];
    wire        l_bus_port = lk_out_bm[1:0] == 2'd2 && lk_out_bm[12:11] == `VSW_LINK_EP;
    wire        l_id_host  = !l_bus_port;
    wire        l_id_peer  = l_bus_port && lk_out_bm[10:2] != c_src && lk_out_bm[14];

    reg         t_host, t_host_addr, t_peer, t_peer_addr, t_ur, t_ur_own, t_cpl, t_intx;
    reg         t_io, t_id_host, t_id_peer;

    always @(posedge clk or posedge rst)
        if (rst)
            dec_valid <= 1'b0;
        else
            dec_valid <= lk_out_valid && ctx_valid;

    always @(posedge clk)
        if (lk_out_valid) begin
            dec_ctx       <= ctx_q[75:44];
            dec_label     <= lk_out_label[8:0];
            dec_bm        <= lk_out_bm;
            dec_pt        <= lk_out_pt[16:0];
            dec_own       <= own_hit;
            dec_top_pri   <= lk_out_top_pri;

            t_host      <= l_map && (c_hmsg || (c_id && l_id_host));
            t_host_addr <= l_map && c_addr && !l_ptbad && (c_io || l_lab0);
            t_peer      <= l_map && c_id && l_id_peer;
            t_peer_addr <= l_map && c_addr && !l_ptbad && !c_io && l_lab1;
            t_ur        <= c_cfg || (!l_map && c_nomap) ||
                           (l_map && c_addr && (l_ptbad || (!c_io && !l_lab0 && !l_lab1)));
            t_ur_own    <= l_map && c_addr && !c_io && !l_ptbad && (l_lab0 || l_lab1);
            t_cpl       <= l_map && c_other && c_cpl;
            t_intx      <= l_map && c_other && !c_cpl && c_intx;
            t_io        <= c_io;
            t_id_host   <= l_id_host;
            t_id_peer   <= l_id_peer;
        end

    // decision
    wire [8:0]  dcred   = dec_ctx[73:65];
    wire        dec_pay = dec_ctx[56];
    wire [8:0]  src     = dec_ctx[55:47];
    wire [1:0]  tclass  = dec_ctx[75:74];

    wire        pt_ok    = dec_pt[0];
    wire [1:0]  pt_swz   = dec_pt[3:2];
    wire [15:0] dp_id    = {dec_pt[11:4], dec_pt[16:12], 3'd0};
    wire [8:0]  lab_port = dec_label[8:0];
    wire [8:0]  bm_dp    = dec_bm[10:2];

    // A memory key in the source port's own window is UR, and an I/O request
    // ignores the windows.
    wire        d_host = t_host || (t_host_addr && (t_io || !dec_own));
    wire        d_peer = t_peer || (t_peer_addr && !dec_own);
    wire        d_ur   = t_ur || (t_ur_own && dec_own);
    wire        d_np   = tclass == `VSW_CLASS_NP;
    wire [8:0]  d_port = t_peer_addr && !dec_own ? lab_port : bm_dp;

    // The kind of dispatch travels one-hot, with the outcome of a completion
    // by its ID route beside it, so the dispatch picks its queue from flops.
    wire [8:0]  d_flags = {d_host, d_peer, d_ur && d_np, d_ur && !d_np, t_cpl, t_intx,
                           d_peer && d_np, t_cpl && t_id_host, t_cpl && t_id_peer};

    // decision FIFO
    localparam DW = 9 + 9 + 16 + 2 + 1 + 8 + 1 + 9 + 2 + 9;
    wire [DW-1:0] q_head;
    wire          q_empty;
    wire          q_valid;

    vsw_route_head_fifo #(.WIDTH(DW), .DEPTH_LOG2(3)) decision_fifo (
        .clk(clk), .rst(rst), .push(dec_valid),
        .push_data({d_flags, d_port, dp_id, pt_swz, pt_ok,
                    dec_top_pri, dec_pay, src, tclass, dcred}),
        .head_valid(q_valid), .head(q_head), .pop(q_pop));

    assign q_empty = !q_valid;

    wire         k_host   = q_head[DW-1];
    wire         k_peer   = q_head[DW-2];
    wire         k_ursoc  = q_head[DW-3];
    wire         k_ur     = q_head[DW-4];
    wire         k_cpl    = q_head[DW-5];
    wire         k_intx   = q_head[DW-6];
    wire         k_peer_np = q_head[DW-7];
    wire         cpl_host = q_head[DW-8];
    wire         cpl_peer = q_head[DW-9];
    wire [8:0]   h_port   = q_head[DW-10 -: 9];
    wire [15:0]  h_dp_id  = q_head[DW-19 -: 16];
    wire [1:0]   h_swz    = q_head[DW-35 -: 2];
    wire         h_ok     = q_head[DW-37];
    wire [7:0]   top_pri  = q_head[DW-38 -: 8];
    wire         h_pay    = q_head[DW-46];
    wire [8:0]   h_src    = q_head[DW-47 -: 9];
    wire [1:0]   h_tclass = q_head[10:9];
    wire [8:0]   h_dcred  = q_head[8:0];

    // UR completion back to the SoC
    wire        rq_memrd;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [12:0] rq_bytes;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [6:0]  rq_laddr;

    vsw_req_bytes request_bytes (
        .nh(h_nh[127:0]), .memrd(rq_memrd), .bytes(rq_bytes), .laddr(rq_laddr));

    wire [31:0]  ur_dw0 = {`VSW_FT_CPL, 1'b0, h_nh[`VSW_NH_TC], 1'b0, h_nh[`VSW_NH_ATTR2],
                           4'd0, h_nh[`VSW_NH_ATTR], 2'd0, 10'd0};
    wire [31:0]  ur_dw1 = {h_dp_id, `VSW_CPL_UR, 1'b0, rq_bytes[11:0]};
    wire [31:0]  ur_dw2 = {h_nh[`VSW_NH_REQID], h_nh[`VSW_NH_TAG], 1'b0,
                           rq_memrd ? rq_laddr : 7'd0};
    wire [151:0] ur_nh  = {3'b000, 3'd0, 9'd0, h_src, ur_dw0, ur_dw1, ur_dw2, 32'd0};

    // INTx virtual wires. A message spends two extra cycles at the head, one to
    // read and register the port's wires and one to work out the change, because
    // the 512-entry read, the compare and the dispatch do not fit one cycle.
    (* ram_style = "distributed" *)
    reg  [3:0]  wires [0:511];
    reg  [9:0]  host_count [0:3];
    reg  [1:0]  intx_step;
    reg  [3:0]  port_new;
    reg         wire_moved;
    reg         host_moves;
    reg         scan_valid;
    reg  [8:0]  scan_port;
    reg         scan_ok;
    reg  [1:0]  scan_swz;
    reg         apply_valid;
    reg  [8:0]  apply_port;
    reg         apply_ok;
    reg  [1:0]  apply_swz;
    // The wires are read into a register in every cycle, for the head's
    // port or for the port that the rescan reached.
    reg  [3:0]  wires_q;
    wire [3:0]  port_wires = wires_q;

    always @(posedge clk)
        wires_q <= wires[scan_mode ? scan_port : h_src];

    // The message's wire fields are registered from the NH store in every
    // cycle. A message stays at the head for two cycles before it is used,
    // so the registers hold its own fields by then, and the wire change and
    // the host count start from flops.
    reg  [1:0]  wire_in;
    reg         asserting;
    reg  [1:0]  host_wire;

    always @(posedge clk) begin
        wire_in   <= h_nh[65:64];
        asserting <= !h_nh[66];
        host_wire <= h_nh[65:64] + h_swz;
    end

    wire [3:0]  wire_bit   = 4'd1 << wire_in;
    wire [3:0]  wires_next = asserting ? (port_wires | wire_bit) : (port_wires & ~wire_bit);
    wire [9:0]  host_cnt   = host_count[host_wire];
    wire [7:0]  msg_code   = {5'b00100, !asserting, host_wire};
    wire [151:0] msg_nh    = {3'b001, 3'd0, 9'd0, h_src, 8'h34, 24'd0,
                              top_pri, 8'h00, 8'h00, msg_code, 64'd0};

    // Match answers, in order, one for each completion in flight. The head
    // of this FIFO belongs to the first completion in the decision FIFO.
    wire       answer_valid;
    wire       answer_hit;
    wire       answer_pop;

    vsw_route_head_fifo #(.WIDTH(1), .DEPTH_LOG2(3)) answers (
        .clk(clk), .rst(rst), .push(cm_rsp_valid), .push_data(cm_rsp_hit),
        .head_valid(answer_valid), .head(answer_hit), .pop(answer_pop));

    // queue credits, the upstream queue's per lane of its input FIFO
    wire uq_hdr_avail, uq_pay_avail, pq_hdr_avail, pq_pay_avail;
    wire uq_np_hdr_avail, uq_np_pay_avail;
    wire host_go, peer_go;
    wire pay_move;
    reg  [1:0] pay_to;          // 0 discard, 1 host, 2 peer
    reg        pay_np;
    wire       h_np       = h_tclass == `VSW_CLASS_NP;
    wire       host_avail = h_np ? uq_np_hdr_avail : uq_hdr_avail;
    wire       host_np_go = host_go && h_np && !scan_mode;

    vsw_credit_count #(.SLOTS(HDR_SLOTS)) host_header_credit (
        .clk(clk), .rst(rst), .grant(uq_hdr_grant), .take(host_go && !host_np_go), .avail(uq_hdr_avail));

    vsw_credit_count #(.SLOTS(HDR_SLOTS)) host_np_header_credit (
        .clk(clk), .rst(rst), .grant(uq_np_hdr_grant), .take(host_np_go), .avail(uq_np_hdr_avail));

    vsw_credit_count #(.SLOTS(PAY_SLOTS)) host_payload_credit (
        .clk(clk), .rst(rst), .grant(uq_pay_grant), .take(pay_move && pay_to == 2'd1 && !pay_np),
        .avail(uq_pay_avail));

    vsw_credit_count #(.SLOTS(PAY_SLOTS)) host_np_payload_credit (
        .clk(clk), .rst(rst), .grant(uq_np_pay_grant), .take(pay_move && pay_to == 2'd1 && pay_np),
        .avail(uq_np_pay_avail));

    wire park_send;
    wire pu_send;

    vsw_credit_count #(.SLOTS(HDR_SLOTS)) peer_header_credit (
        .clk(clk), .rst(rst), .grant(pq_hdr_grant), .take(peer_go || park_send || pu_send),
        .avail(pq_hdr_avail));

    vsw_credit_count #(.SLOTS(PAY_SLOTS)) peer_payload_credit (
        .clk(clk), .rst(rst), .grant(pq_pay_grant), .take(pay_move && pay_to == 2'd2),
        .avail(pq_pay_avail));

    // payload input buffer, so the RX FIFO sees a registered ready
    wire         pw_valid;
    wire [71:0]  pw_word;

    vsw_skid #(.WIDTH(72)) payload_in (
        .clk(clk), .rst(rst),
        .in_valid(rxp_valid), .in_data(rxp_word), .in_ready(rxp_ready),
        .out_valid(pw_valid), .out_data(pw_word), .out_ready(pay_move));

    // effective dispatch
    // The head's destination is an OR of flops: its kind, a completion's
    // answered route and an INTx message's worked-out change, each of the
    // last two cleared as the head leaves. A completion waits for its answer
    // and an INTx message for its last step.
    reg        in_payload;
    reg        intx_read;
    // the wire state is cleared after reset before the first TLP leaves
    reg  [9:0] clear_index;
    wire       clearing  = !clear_index[9];
    wire       head_at   = !q_empty && !q_pop && !in_payload && !clearing;
    wire       head_wait = (k_intx && !intx_read) || (k_cpl && !answer_valid);

    // parked peer NP requests
    // A peer-to-peer NP request that finds no tracker entry is parked, so the
    // completions and posted requests behind it go on. Its SoC credit comes
    // back when it leaves the downstream queue, so the SoC's NP window of 8
    // headers bounds how many are parked. The park claims the dispatch for a
    // cycle when its head looked ready in the cycle before, and the parked
    // request leaves in that cycle if it has an entry and peer credit.
    localparam PARK_LOG2 = 3;

    wire         park_valid;
    wire [148:0] park_head;
    wire         park_in;
    reg  [PARK_LOG2:0] parked;
    reg          claim;
    wire         park_room = !parked[PARK_LOG2];
    wire [151:0] park_nh   = {park_head[139:137], alloc_gen, alloc_index, park_head[136:0]};

    assign park_send = claim && park_valid && !in_payload && pq_hdr_avail && alloc_ready;
    wire   park_claim = !claim && park_valid && !in_payload && pq_hdr_avail && alloc_ready;

    vsw_route_head_fifo #(.WIDTH(149), .DEPTH_LOG2(PARK_LOG2), .HEAD_W(0)) park_fifo (
        .clk(clk), .rst(rst), .push(park_in),
        .push_data({h_src, h_nh[151:149], h_port, h_nh[127:0]}),
        .head_valid(park_valid), .head(park_head), .pop(park_send));

    // Tracker URs claim the dispatch in the same way, in the cycles that the
    // park does not claim. The tracker sees the send a cycle later and its
    // valid reaches us through a relay, so no claim comes within two cycles
    // of a send.
    reg        ur_claim;
    assign     pu_send   = ur_claim && pu_valid && !in_payload && pq_hdr_avail;

    wire       head_live = head_at && !head_wait && !claim && !ur_claim;

    wire       to_host  = k_host || (cpl_host && answer_hit) || host_moves;
    wire       to_peer  = k_peer || (cpl_peer && answer_hit);
    wire       ur_soc   = k_ursoc;
    wire       need_np  = k_peer_np;
    wire       to_drop  = !to_host && !to_peer && !ur_soc && !k_ur;

    // The tracker turns to us on alloc_want. alloc_valid waits for a peer
    // credit, so the entry and the enqueue happen in the same cycle. A peer
    // NP request goes straight out only while nothing is parked.
    assign alloc_want  = park_valid || (head_live && need_np);
    assign alloc_valid = park_valid ? claim && !in_payload && pq_hdr_avail : alloc_want && pq_hdr_avail;
    assign alloc_nh    = park_valid ? park_head[127:0] : h_nh[127:0];
    assign alloc_src   = park_valid ? park_head[148:140] : h_src;

    wire peer_ok = pq_hdr_avail && (!need_np || (alloc_ready && !park_valid));
    assign park_in = head_live && need_np && !peer_ok && park_room;
    wire scan_go;
    assign host_go = (head_live && to_host && host_avail) || scan_go;
    assign peer_go = head_live && (ur_soc || to_peer) && peer_ok;

    wire [151:0] host_nh = k_intx ? msg_nh : h_nh;
    wire [151:0] peer_nh = ur_soc ? ur_nh :
                           need_np ? {h_nh[151:149], alloc_gen, alloc_index, h_port, h_nh[127:0]} :
                           {h_nh[151:137], h_port, h_nh[127:0]};

    wire fire = head_live &&
                (to_host ? host_avail : (to_peer || ur_soc) ? peer_ok || (need_np && park_room) : 1'b1);
    wire issued = fire && !park_in;
    assign answer_pop = fire && k_cpl;

    wire pay_ok   = pay_to == 2'd1 ? (pay_np ? uq_np_pay_avail : uq_pay_avail) :
                    pay_to == 2'd2 ? pq_pay_avail : 1'b1;
    assign pay_move = in_payload && pw_valid && pay_ok;
    wire pay_last = pay_move && pw_word[`VSW_PW_LAST];

    assign cr_hdr = 8'd1;
    assign tr_dir = 1'b1;

    reg [1:0] held_class;
    reg [8:0] held_dcred;
    reg       held_credit;

    // The FIFO pop is registered, so the heads move on a cycle after the
    // dispatch and the old head is not live in that cycle. A header-only TLP
    // then leaves at most every second cycle, and the dispatch decision
    // drives no FIFO state. The queue outputs load in every cycle, because
    // they are only read with their valid.
    wire pop_now = (fire && !h_pay) || pay_last;

    wire [151:0] scan_nh;

    always @(posedge clk) begin
        uq_enq_nh    <= scan_mode ? scan_nh : host_nh;
        uq_enq_port  <= scan_mode ? 9'd0 : h_src;
        uq_enq_class <= scan_mode ? `VSW_CLASS_P : h_tclass;
        pq_enq_nh    <= claim ? park_nh : ur_claim ? pu_nh : peer_nh;
        pq_enq_port  <= claim ? park_head[136:128] : ur_claim ? pu_nh[136:128] : ur_soc ? h_src : h_port;
        pq_enq_class <= claim ? `VSW_CLASS_NP : (ur_claim || ur_soc) ? `VSW_CLASS_CPL : h_tclass;
        uq_pay_word <= pw_word;
        pq_pay_word <= pw_word;
        if (match_pop)
            cm_nh <= {3'd0, match_head[46:35], 9'd0, match_head[34:27], 14'd0,
                      match_head[23:14], 16'd0, match_head[26:24], 1'b0, match_head[13:2],
                      30'd0, match_head[1:0], 32'd0};
    end

    // The new wires are written in every cycle of the message's last step,
    // from registers, so the dispatch stays out of the write enable. The
    // repeated write stores the same value.
    reg        wire_write;
    reg  [8:0] wire_port;

    integer i;
    always @(posedge clk)
        if (clearing)
            wires[clear_index[8:0]] <= 4'd0;
        else if (intx_read && wire_write)
            wires[wire_port] <= port_new;
        else if (apply_valid && !apply_ok)
            wires[apply_port] <= 4'd0;

    // Wire rescan. A flip can take a port's path down or change its swizzle,
    // so the host wires are counted again from the port wires and the new
    // port table. Intake stops at the flip, and once every TLP looked up in
    // the old map has left, each port's table entry is looked up in turn.
    // A port that is no longer live loses its wires. The new counts then
    // replace the old ones, with an Assert or Deassert for each host wire
    // whose level moved, lowest wire first, as the reference model sends
    // them. Nothing is looked up while no wire is asserted.
    wire wires_any = host_count[0] != 10'd0 || host_count[1] != 10'd0 ||
                     host_count[2] != 10'd0 || host_count[3] != 10'd0;
    wire scan_start = scan_wait && pending == 4'd0 && !clearing && !rxh_ready_q;

    reg  [9:0] scan_got;
    reg  [9:0] scan_count [0:3];
    reg  [7:0] scan_top_pri;
    reg  [3:0] scan_sent_wires;
    // The level compares are registered, so the counts must have rested for
    // a cycle after the last result was added (apply_rest) before a message
    // is sent from them. Neither count moves while the messages go out.
    reg        apply_rest;
    reg  [3:0] level_apart;
    wire       scan_counted = scan_got[9] && !scan_valid && !apply_valid && !apply_rest;
    reg  [3:0] level_moved;
    reg  [1:0] moved_wire;
    reg  [3:0] scan_hits;

    integer w;
    always @(posedge clk) begin
        apply_rest <= apply_valid;
        for (w = 0; w < 4; w = w + 1)
            level_apart[w] <= (host_count[w] != 10'd0) != (scan_count[w] != 10'd0);
    end

    always @(*) begin
        for (w = 0; w < 4; w = w + 1)
            level_moved[w] = level_apart[w] && !scan_sent_wires[w];
        moved_wire = level_moved[0] ? 2'd0 : level_moved[1] ? 2'd1 :
                     level_moved[2] ? 2'd2 : 2'd3;
        // host wire (wire + swizzle) mod 4
        case (apply_swz)
            2'd0:    scan_hits = wires_q;
            2'd1:    scan_hits = {wires_q[2:0], wires_q[3]};
            2'd2:    scan_hits = {wires_q[1:0], wires_q[3:2]};
            default: scan_hits = {wires_q[0], wires_q[3:1]};
        endcase
        if (!apply_ok)
            scan_hits = 4'd0;
    end

    assign scan_go = scan_mode && scan_counted && level_moved != 4'd0 && uq_hdr_avail;
    wire   scan_done = scan_mode && scan_counted && level_moved == 4'd0;
    wire [7:0] scan_code = {5'b00100, scan_count[moved_wire] == 10'd0, moved_wire};
    assign scan_nh = {3'b001, 3'd0, 9'd0, 9'd0, 8'h34, 24'd0,
                      scan_top_pri, 8'h00, 8'h00, scan_code, 64'd0};

    integer n;
    always @(posedge clk or posedge rst)
        if (rst) begin
            scan_wait    <= 1'b0;
            scan_mode    <= 1'b0;
            scan_ready_q <= 1'b0;
            scan_sent    <= 10'd0;
            scan_got     <= 10'd0;
            scan_valid   <= 1'b0;
            apply_valid  <= 1'b0;
            scan_sent_wires <= 4'd0;
            for (n = 0; n < 4; n = n + 1)
                scan_count[n] <= 10'd0;
        end else begin
            if (map_flip)
                scan_wait <= 1'b1;
            else if (scan_start)
                scan_wait <= 1'b0;
            if (scan_start) begin
                scan_mode <= wires_any;
                scan_sent <= 10'd0;
                scan_got  <= 10'd0;
                scan_sent_wires <= 4'd0;
                for (n = 0; n < 4; n = n + 1)
                    scan_count[n] <= 10'd0;
            end
            scan_ready_q <= !hold && (scan_start ? wires_any : scan_mode);
            if (scan_take)
                scan_sent <= scan_sent + 10'd1;
            scan_valid <= scan_mode && lk_out_valid;
            apply_valid <= scan_valid;
            if (scan_mode && lk_out_valid)
                scan_got <= scan_got + 10'd1;
            if (apply_valid)
                for (n = 0; n < 4; n = n + 1)
                    scan_count[n] <= scan_count[n] + {9'd0, scan_hits[n]};
            if (scan_go)
                scan_sent_wires[moved_wire] <= 1'b1;
            if (scan_done)
                scan_mode <= 1'b0;
        end

    always @(posedge clk)
        if (lk_out_valid) begin
            scan_port    <= scan_got[8:0];
            scan_ok      <= lk_out_pt[0];
            scan_swz     <= lk_out_pt[3:2];
            scan_top_pri <= lk_out_top_pri;
        end

    always @(posedge clk) begin
        apply_port <= scan_port;
        apply_ok   <= scan_ok;
        apply_swz  <= scan_swz;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            pending     <= 4'd0;
            rxh_ready_q <= 1'b0;
            q_pop       <= 1'b0;
            uq_enq_valid <= 1'b0;
            uq_pay_valid <= 1'b0;
            pq_enq_valid <= 1'b0;
            pq_pay_valid <= 1'b0;
            parked      <= {(PARK_LOG2 + 1){1'b0}};
            claim       <= 1'b0;
            ur_claim    <= 1'b0;
            pu_taken    <= 1'b0;
            cm_valid    <= 1'b0;
            clear_index <= 10'd0;
            intx_step   <= 2'd0;
            port_new    <= 4'd0;
            wire_write  <= 1'b0;
            wire_port   <= 9'd0;
            wire_moved  <= 1'b0;
            host_moves  <= 1'b0;
            in_payload  <= 1'b0;
            pay_to      <= 2'd0;
            pay_np      <= 1'b0;
            intx_read   <= 1'b0;
            held_class  <= 2'd0;
            held_dcred  <= 9'd0;
            held_credit <= 1'b0;
            cr_valid    <= 1'b0;
            cr_class    <= 2'd0;
            cr_data     <= 12'd0;
            tr_valid    <= 1'b0;
            tr_nh       <= 152'd0;
            tr_port     <= 9'd0;
            tr_decision <= 3'd0;
            event_pulse <= 8'd0;
            for (i = 0; i < 4; i = i + 1)
                host_count[i] <= 10'd0;
        end else begin
            pending     <= accept ? pending_more : pending_left;
            rxh_ready_q <= !hold && !scan_wait && !scan_mode &&
                           (accept ? pending_left < PENDING_MAX - 4'd1 :
                                     pending_left < PENDING_MAX);
            q_pop       <= pop_now;

            uq_enq_valid <= host_go;
            pq_enq_valid <= peer_go || park_send || pu_send;
            parked       <= parked + {{PARK_LOG2{1'b0}}, park_in} - {{PARK_LOG2{1'b0}}, park_send};
            claim        <= park_claim;
            ur_claim     <= !ur_claim && !park_claim && !pu_taken && pu_valid && !in_payload &&
                            pq_hdr_avail;
            pu_taken     <= pu_send;
            uq_pay_valid <= pay_move && pay_to == 2'd1;
            pq_pay_valid <= pay_move && pay_to == 2'd2;

            if (clearing)
                clear_index <= clear_index + 10'd1;

            // first cycles of an INTx message at the head
            if (head_at && k_intx && intx_step == 2'd0) begin
                intx_step <= 2'd1;
            end
            if (intx_step == 2'd1) begin
                intx_step  <= 2'd2;
                intx_read  <= 1'b1;
                wire_write <= h_ok;
                wire_port  <= h_src;
                port_new   <= wires_next;
                wire_moved <= h_ok && wires_next != port_wires;
                host_moves <= h_ok && wires_next != port_wires &&
                              (asserting ? host_cnt == 10'd0 : host_cnt == 10'd1);
            end
            if (fire) begin
                intx_step  <= 2'd0;
                intx_read  <= 1'b0;
                host_moves <= 1'b0;
            end

            // tracker match offer
            if (match_pop)
                cm_valid <= 1'b1;
            else if (cm_ready)
                cm_valid <= 1'b0;

            if (fire && k_intx && wire_moved) begin
                host_count[host_wire] <= asserting ? host_cnt + 10'd1 : host_cnt - 10'd1;
            end
            if (scan_done)
                for (i = 0; i < 4; i = i + 1)
                    host_count[i] <= scan_count[i];

            if (fire && h_pay) begin
                in_payload <= 1'b1;
                pay_to     <= to_host ? 2'd1 : to_peer ? 2'd2 : 2'd0;
                pay_np     <= h_np;
            end
            if (pay_last)
                in_payload <= 1'b0;

            // Peer TLPs are credited by the downstream queue when they leave
            // it, and NP requests for the host by the upstream queue's input
            // FIFO when the queue takes them.
            if (fire) begin
                held_class  <= h_tclass;
                held_dcred  <= h_dcred;
                held_credit <= !to_peer && !(to_host && h_np);
            end
            cr_valid <= 1'b0;
            if (fire && !h_pay && !to_peer && !(to_host && h_np)) begin
                cr_valid <= 1'b1;
                cr_class <= h_tclass;
                cr_data  <= {3'd0, h_dcred};
            end else if (pay_last && held_credit) begin
                cr_valid <= 1'b1;
                cr_class <= held_class;
                cr_data  <= {3'd0, held_dcred};
            end

            // A parked request is traced when it leaves.
            tr_valid    <= issued || park_send;
            // A request that gets UR is traced as it arrived, as on the
            // downstream tap, and the UR completion is not traced.
            tr_nh       <= park_send ? park_nh : to_host ? host_nh : to_peer ? peer_nh : h_nh;
            tr_port     <= park_send ? park_head[136:128] : to_peer ? h_port : h_src;
            tr_decision <= park_send ? `VSW_RD_PEER : to_host ? `VSW_RD_HOST : to_peer ? `VSW_RD_PEER :
                           (ur_soc || k_ur) ? `VSW_RD_UR : `VSW_RD_DROP;

            if (park_send)
                event_pulse <= 8'b0000_0101;
            else
                event_pulse <= {issued && k_intx && to_host,
                                issued && k_cpl && !answer_hit,
                                issued && h_nh[`VSW_NH_MALFORMED],
                                issued && to_drop,
                                issued && (ur_soc || k_ur),
                                issued && to_peer,
                                issued && to_host,
                                issued};
        end
    end

`ifdef VSW_ASSERT
    always @(posedge clk)
        if (!rst) begin
            if (park_in && h_pay)
                $error("vsw_route_up: peer NP request with payload words parked");
            if (head_live && need_np && !peer_ok && !park_room)
                $error("vsw_route_up: peer NP request waits with the park full");
        end
`endif
endmodule
