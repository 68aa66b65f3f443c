// Route engines, route-map compiler and their register block. Both engines
// look up the one double-buffered route map that the compiler fills.
`include "vsw_defs.vh"

module vsw_route #(
    // queue input FIFO depths (vsw_route_inbox), one more slot for its head
    parameter HDR_LOG2 = 4,
    parameter PAY_LOG2 = 4
) (
    input  wire         clk,
    input  wire         rst,

    // bridge table and compile handshake
    output wire         br_rd_en,
    output wire [9:0]   br_rd_index,
    input  wire [191:0] br_rd_data,
    input  wire         cfg_route_dirty,
    input  wire [15:0]  cfg_write_gen,
    input  wire         cfg_table_ready,
    output wire         map_live,
    output wire [15:0]  map_live_gen,

    // SoC link declared down, core clock (the tracker's soc_down)
    input  wire         soc_down,

    // host RX FIFOs
    input  wire         host_rxh_valid,
    input  wire [151:0] host_rxh_nh,
    output wire         host_rxh_ready,
    input  wire         host_rxp_valid,
    input  wire [71:0]  host_rxp_word,
    output wire         host_rxp_ready,

    // host link credit return
    output wire         host_cr_valid,
    output wire [1:0]   host_cr_class,
    output wire [7:0]   host_cr_hdr,
    output wire [11:0]  host_cr_data,

    // downstream queue, TLPs from the host, on credits
    output wire         dq_enq_valid,
    output wire [151:0] dq_enq_nh,
    output wire [8:0]   dq_enq_port,
    output wire [1:0]   dq_enq_class,
    input  wire         dq_hdr_grant,
    input  wire         dq_np_hdr_grant,
    output wire         dq_pay_valid,
    output wire [71:0]  dq_pay_word,
    input  wire         dq_pay_grant,
    input  wire         dq_np_pay_grant,

    // bridge configuration requests
    output wire         cfg_req_valid,
    output wire [151:0] cfg_req_nh,
    output wire [9:0]   cfg_req_func,

    // UR requests to the local completion queue (host TX arbiter)
    output wire         du_valid,
    output wire [127:0] du_nh,
    output wire [15:0]  du_cplid,
    output wire         du_credit,
    input  wire         du_ready,

    // tracker entry for every NP sent to the SoC
    output wire         dn_alloc_valid,
    output wire [127:0] dn_alloc_nh,
    input  wire         dn_alloc_ready,
    output wire         up_alloc_valid,
    output wire         up_alloc_want,
    output wire [127:0] up_alloc_nh,
    output wire [8:0]   up_alloc_src,
    input  wire         up_alloc_ready,
    input  wire [8:0]   alloc_index,
    input  wire [2:0]   alloc_gen,

    // SoC RX FIFOs
    input  wire         soc_rxh_valid,
    input  wire [151:0] soc_rxh_nh,
    output wire         soc_rxh_ready,
    input  wire         soc_rxp_valid,
    input  wire [71:0]  soc_rxp_word,
    output wire         soc_rxp_ready,

    // SoC link credit return
    output wire         soc_cr_valid,
    output wire [1:0]   soc_cr_class,
    output wire [7:0]   soc_cr_hdr,
    output wire [11:0]  soc_cr_data,

    // upstream queue, TLPs to the host, on credits
    output wire         uq_enq_valid,
    output wire [151:0] uq_enq_nh,
    output wire [8:0]   uq_enq_port,
    output wire [1:0]   uq_enq_class,
    input  wire         uq_hdr_grant,
    input  wire         uq_np_hdr_grant,
    output wire         uq_pay_valid,
    output wire [71:0]  uq_pay_word,
    input  wire         uq_pay_grant,
    input  wire         uq_np_pay_grant,

    // downstream queue, peer-to-peer TLPs and UR completions to the SoC, on credits
    output wire         pq_enq_valid,
    output wire [151:0] pq_enq_nh,
    output wire [8:0]   pq_enq_port,
    output wire [1:0]   pq_enq_class,
    input  wire         pq_hdr_grant,
    output wire         pq_pay_valid,
    output wire [71:0]  pq_pay_word,
    input  wire         pq_pay_grant,

    // tracker match of SoC completions, answered in order
    output wire         cm_valid,
    output wire [151:0] cm_nh,
    input  wire         cm_ready,
    input  wire         cm_rsp_valid,
    input  wire         cm_rsp_hit,

    // tracker URs for peer-to-peer requests
    input  wire         pu_valid,
    input  wire [151:0] pu_nh,
    output wire         pu_taken,

    // trace taps
    output wire         dn_tr_valid,
    output wire         dn_tr_dir,
    output wire [151:0] dn_tr_nh,
    output wire [8:0]   dn_tr_port,
    output wire [2:0]   dn_tr_decision,
    output wire         up_tr_valid,
    output wire         up_tr_dir,
    output wire [151:0] up_tr_nh,
    output wire [8:0]   up_tr_port,
    output wire [2:0]   up_tr_decision,

    // event pulses for the counters
    output wire [7:0]   dn_event,
    output wire [7:0]   up_event,

    // register bus
    input  wire         rb_valid,
    input  wire         rb_write,
    input  wire [19:0]  rb_addr,
    input  wire [31:0]  rb_wdata,
    output wire         rb_ack,
    output wire [31:0]  rb_rdata
);

    // compiler
    wire          active_bank;
    wire          map_valid;
    wire          flip;
    wire [1:0]    bank_busy;
    wire          writes_pending;
    wire          up_hold;
    wire          leaf_soon, lf_we, l2_we, l1_we, bm_we, dt_we, pt_we;
    wire [8:0]    lf_addr;
    wire [274:0]  lf_data;
    wire [6:0]    l2_addr;
    wire [131:0]  l2_data;
    wire [3:0]    l1_addr;
    wire [307:0]  l1_data;
    wire [615:0]  root_stage;
    wire [7:0]    top_pri_stage;
    wire [7:0]    bm_addr;
    wire [39:0]   bm_data;
    wire [10:0]   dt_addr;
    wire [8:0]    dt_data;
    wire [8:0]    pt_addr;
    wire [128:0]  pt_data;
    wire          compile_busy;
    wire [31:0]   compile_count;
    wire [31:0]   last_cycles;
    wire [11:0]   entries_used;

    // compile handshake from the bridge, registered
    reg           route_dirty;
    reg  [15:0]   write_gen;
    reg           table_ready;

    always @(posedge clk or posedge rst)
        if (rst) begin
            route_dirty <= 1'b0;
            write_gen   <= 16'd0;
            table_ready <= 1'b0;
        end else begin
            route_dirty <= cfg_route_dirty;
            write_gen   <= cfg_write_gen;
            table_ready <= cfg_table_ready;
        end

    vsw_route_compiler compiler (
        .clk(clk), .rst(rst),
        .br_rd_en(br_rd_en), .br_rd_index(br_rd_index), .br_rd_data(br_rd_data),
        .cfg_route_dirty(route_dirty), .cfg_write_gen(write_gen),
        .table_ready(table_ready),
        .bank_busy(bank_busy), .writes_pending(writes_pending),
        .active_bank(active_bank), .map_valid(map_valid),
        .flip(flip), .live_gen(map_live_gen),
        .leaf_soon(leaf_soon), .lf_we(lf_we), .lf_addr(lf_addr), .lf_data(lf_data),
        .l2_we(l2_we), .l2_addr(l2_addr), .l2_data(l2_data),
        .l1_we(l1_we), .l1_addr(l1_addr), .l1_data(l1_data),
        .root_stage(root_stage), .top_pri_stage(top_pri_stage),
        .bm_we(bm_we), .bm_addr(bm_addr), .bm_data(bm_data),
        .dt_we(dt_we), .dt_addr(dt_addr), .dt_data(dt_data),
        .pt_we(pt_we), .pt_addr(pt_addr), .pt_data(pt_data),
        .busy(compile_busy), .compile_count(compile_count),
        .last_cycles(last_cycles), .entries_used(entries_used));

    assign map_live = flip;

    // map and lookups
    wire          dn_lk_valid, up_lk_valid;
    wire [43:0]   dn_lk_key, up_lk_key;
    wire [7:0]    dn_lk_bus, up_lk_bus;
    wire [4:0]    dn_lk_dev;
    wire [2:0]    dn_lk_fn;
    wire          dn_pick_dev_hit, dn_pick_fn_hit, dn_pick_port;
    wire [8:0]    up_lk_port;
    wire          dn_pick_valid, up_out_valid;
    wire          dn_pick_map_valid, up_out_map_valid;
    wire [10:0]   dn_pick_label, up_out_label;
    wire [39:0]   dn_pick_bm, up_out_bm;
    wire [8:0]    dn_pick_dp;
    wire [128:0]  up_out_pt;
    wire [7:0]    dn_pick_top_pri, up_out_top_pri;

    vsw_route_map map (
        .clk(clk), .rst(rst),
        .active_bank(active_bank), .map_valid(map_valid), .flip(flip),
        .leaf_soon(leaf_soon), .lf_we(lf_we), .lf_addr(lf_addr), .lf_data(lf_data),
        .l2_we(l2_we), .l2_addr(l2_addr), .l2_data(l2_data),
        .l1_we(l1_we), .l1_addr(l1_addr), .l1_data(l1_data),
        .root_stage(root_stage), .top_pri_stage(top_pri_stage),
        .bm_we(bm_we), .bm_addr(bm_addr), .bm_data(bm_data),
        .dt_we(dt_we), .dt_addr(dt_addr), .dt_data(dt_data),
        .pt_we(pt_we), .pt_addr(pt_addr), .pt_data(pt_data),
        .bank_busy(bank_busy), .writes_pending(writes_pending), .up_hold(up_hold),
        .dn_valid(dn_lk_valid), .dn_key(dn_lk_key), .dn_bus(dn_lk_bus), .dn_dev(dn_lk_dev), .dn_fn(dn_lk_fn),
        .dn_pick_valid(dn_pick_valid), .dn_pick_map_valid(dn_pick_map_valid),
        .dn_pick_label(dn_pick_label), .dn_pick_bm(dn_pick_bm), .dn_pick_dp(dn_pick_dp),
        .dn_pick_dev_hit(dn_pick_dev_hit), .dn_pick_fn_hit(dn_pick_fn_hit), .dn_pick_port(dn_pick_port),
        .dn_pick_top_pri(dn_pick_top_pri),
        .up_valid(up_lk_valid), .up_key(up_lk_key), .up_bus(up_lk_bus), .up_port(up_lk_port),
        .up_out_valid(up_out_valid), .up_out_map_valid(up_out_map_valid),
        .up_out_label(up_out_label), .up_out_bm(up_out_bm), .up_out_pt(up_out_pt),
        .up_out_top_pri(up_out_top_pri));

    // engines
    localparam HDR_SLOTS = (1 << HDR_LOG2) + 1;
    localparam PAY_SLOTS = (1 << PAY_LOG2) + 1;

    vsw_route_down #(.HDR_SLOTS(HDR_SLOTS), .PAY_SLOTS(PAY_SLOTS)) down (
        .clk(clk), .rst(rst), .soc_down(soc_down),
        .rxh_valid(host_rxh_valid), .rxh_nh(host_rxh_nh), .rxh_ready(host_rxh_ready),
        .rxp_valid(host_rxp_valid), .rxp_word(host_rxp_word), .rxp_ready(host_rxp_ready),
        .lk_valid(dn_lk_valid), .lk_key(dn_lk_key), .lk_bus(dn_lk_bus), .lk_dev(dn_lk_dev), .lk_fn(dn_lk_fn),
        .lk_pick_valid(dn_pick_valid), .lk_pick_map_valid(dn_pick_map_valid),
        .lk_pick_label(dn_pick_label), .lk_pick_bm(dn_pick_bm), .lk_pick_dp(dn_pick_dp),
        .lk_pick_dev_hit(dn_pick_dev_hit), .lk_pick_fn_hit(dn_pick_fn_hit), .lk_pick_port(dn_pick_port),
        .lk_pick_top_pri(dn_pick_top_pri),
        .dq_enq_valid(dq_enq_valid), .dq_enq_nh(dq_enq_nh), .dq_enq_port(dq_enq_port),
        .dq_enq_class(dq_enq_class), .dq_hdr_grant(dq_hdr_grant),
        .dq_pay_valid(dq_pay_valid), .dq_pay_word(dq_pay_word), .dq_pay_grant(dq_pay_grant),
        .dq_np_hdr_grant(dq_np_hdr_grant), .dq_np_pay_grant(dq_np_pay_grant),
        .cfg_req_valid(cfg_req_valid), .cfg_req_nh(cfg_req_nh), .cfg_req_func(cfg_req_func),
        .du_valid(du_valid), .du_nh(du_nh), .du_cplid(du_cplid), .du_credit(du_credit),
        .du_ready(du_ready),
        .alloc_valid(dn_alloc_valid), .alloc_nh(dn_alloc_nh), .alloc_ready(dn_alloc_ready),
        .alloc_index(alloc_index), .alloc_gen(alloc_gen),
        .cr_valid(host_cr_valid), .cr_class(host_cr_class), .cr_hdr(host_cr_hdr),
        .cr_data(host_cr_data),
        .tr_valid(dn_tr_valid), .tr_dir(dn_tr_dir), .tr_nh(dn_tr_nh), .tr_port(dn_tr_port),
        .tr_decision(dn_tr_decision),
        .event_pulse(dn_event));

    vsw_route_up #(.HDR_SLOTS(HDR_SLOTS), .PAY_SLOTS(PAY_SLOTS)) up (
        .clk(clk), .rst(rst), .hold(up_hold), .map_valid(map_valid), .map_flip(flip),
        .rxh_valid(soc_rxh_valid), .rxh_nh(soc_rxh_nh), .rxh_ready(soc_rxh_ready),
        .rxp_valid(soc_rxp_valid), .rxp_word(soc_rxp_word), .rxp_ready(soc_rxp_ready),
        .lk_valid(up_lk_valid), .lk_key(up_lk_key), .lk_bus(up_lk_bus), .lk_port(up_lk_port),
        .lk_out_valid(up_out_valid), .lk_out_map_valid(up_out_map_valid),
        .lk_out_label(up_out_label), .lk_out_bm(up_out_bm), .lk_out_pt(up_out_pt),
        .lk_out_top_pri(up_out_top_pri),
        .uq_enq_valid(uq_enq_valid), .uq_enq_nh(uq_enq_nh), .uq_enq_port(uq_enq_port),
        .uq_enq_class(uq_enq_class), .uq_hdr_grant(uq_hdr_grant),
        .uq_pay_valid(uq_pay_valid), .uq_pay_word(uq_pay_word), .uq_pay_grant(uq_pay_grant),
        .uq_np_hdr_grant(uq_np_hdr_grant), .uq_np_pay_grant(uq_np_pay_grant),
        .pq_enq_valid(pq_enq_valid), .pq_enq_nh(pq_enq_nh), .pq_enq_port(pq_enq_port),
        .pq_enq_class(pq_enq_class), .pq_hdr_grant(pq_hdr_grant),
        .pq_pay_valid(pq_pay_valid), .pq_pay_word(pq_pay_word), .pq_pay_grant(pq_pay_grant),
        .alloc_valid(up_alloc_valid), .alloc_want(up_alloc_want), .alloc_nh(up_alloc_nh),
        .alloc_src(up_alloc_src), .alloc_ready(up_alloc_ready),
        .alloc_index(alloc_index), .alloc_gen(alloc_gen),
        .cm_valid(cm_valid), .cm_nh(cm_nh), .cm_ready(cm_ready),
        .cm_rsp_valid(cm_rsp_valid), .cm_rsp_hit(cm_rsp_hit),
        .pu_valid(pu_valid), .pu_nh(pu_nh), .pu_taken(pu_taken),
        .cr_valid(soc_cr_valid), .cr_class(soc_cr_class), .cr_hdr(soc_cr_hdr),
        .cr_data(soc_cr_data),
        .tr_valid(up_tr_valid), .tr_dir(up_tr_dir), .tr_nh(up_tr_nh), .tr_port(up_tr_port),
        .tr_decision(up_tr_decision),
        .event_pulse(up_event));

    // registers
    // The bus inputs are registered. A request is dropped from the input
    // register while it is acknowledged, so a held request is answered once.
    reg        rb_valid_q;
    reg        rb_write_q;
    reg [11:0] rb_addr_q;
    reg [7:0]  rb_unit_q;
    reg        ack;
    reg [31:0] rdata;
    wire       hit = rb_valid_q && rb_unit_q == `VSW_RB_ROUTE;

    assign rb_ack   = ack;
    assign rb_rdata = rdata;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            rb_valid_q <= 1'b0;
            rb_write_q <= 1'b0;
            rb_addr_q  <= 12'd0;
            rb_unit_q  <= 8'd0;
            ack        <= 1'b0;
            rdata      <= 32'd0;
        end else begin
            rb_valid_q <= rb_valid && !ack;
            rb_write_q <= rb_write;
            rb_addr_q  <= rb_addr[11:0];
            rb_unit_q  <= rb_addr[19:12];
            ack        <= hit && !ack;
            rdata      <= 32'd0;
            if (hit && !ack && !rb_write_q) begin
                case (rb_addr_q[11:2])
                    10'd0: rdata <= {map_valid, compile_busy, 14'd0, map_live_gen};
                    10'd1: rdata <= compile_count;
                    10'd2: rdata <= last_cycles;
                    10'd3: rdata <= {20'd0, entries_used};
                    default: rdata <= 32'd0;
                endcase
            end
        end
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire [33:0] write_data_unused = {rb_wdata, rb_addr_q[1:0]};
    /* verilator lint_on UNUSEDSIGNAL */
endmodule
