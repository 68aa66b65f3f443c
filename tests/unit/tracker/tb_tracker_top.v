// Allocation port, tracker and host TX arbiter wired as in the top level
`include "vsw_defs.vh"

module tb_tracker_top #(
    parameter TICK_LOG2 = 6
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         dn_alloc_valid,
    input  wire [127:0] dn_alloc_nh,
    output wire         dn_alloc_ready,
    input  wire         up_alloc_valid,
    input  wire         up_alloc_want,
    input  wire [127:0] up_alloc_nh,
    input  wire [8:0]   up_alloc_src,
    output wire         up_alloc_ready,
    output wire [8:0]   alloc_index,
    output wire [2:0]   alloc_gen,

    input  wire         cm_valid,
    input  wire [151:0] cm_nh,
    output wire         cm_ready,
    output wire         cm_rsp_valid,
    output wire         cm_rsp_hit,
    output wire         cm_rsp_last,
    output wire [15:0]  cm_rsp_reqid,
    output wire [7:0]   cm_rsp_tag,

    input  wire         uq_hvalid,
    input  wire [151:0] uq_nh,
    input  wire         uq_release,
    output wire         uq_hready,
    input  wire         uq_pvalid,
    input  wire [71:0]  uq_pword,
    output wire         uq_pready,
    output wire         uq_ret_valid,
    output wire [1:0]   uq_ret_class,
    output wire [11:0]  uq_ret_data,

    output wire         pu_valid,
    output wire [151:0] pu_nh,
    input  wire         pu_ready,

    input  wire         cc_valid,
    input  wire [151:0] cc_nh,
    input  wire [31:0]  cc_data,
    output wire         cc_ready,

    input  wire         du_valid,
    input  wire [127:0] du_nh,
    input  wire [15:0]  du_cplid,
    input  wire         du_credit,
    output wire         du_ready,

    output wire         fh_valid,
    output wire [151:0] fh_nh,
    output wire         fh_release,
    input  wire         fh_ready,
    output wire         fp_valid,
    output wire [71:0]  fp_word,
    input  wire         fp_ready,
    input  wire [9:0]   host_tx_free,

    input  wire         lk_rel_valid,
    input  wire [8:0]   lk_rel_index,
    input  wire [2:0]   lk_rel_gen,
    input  wire         lk_rel_sent,
    output wire         lk_rel_ready,

    input  wire         host_rx_valid,
    input  wire         host_rx_ready,

    input  wire         soc_link_down,
    output wire         soc_down,
    output wire         drop_soc,

    input  wire [9:0]   cfg_timeout,
    input  wire [15:0]  cfg_cplid,
    input  wire         qrel_valid,
    input  wire         qrel_all,
    input  wire [8:0]   qrel_index,
    input  wire [2:0]   qrel_gen,
    output wire         qrel_busy,
    output wire [9:0]   stat_outstanding,
    output wire [9:0]   stat_quarantined,
    output wire         stat_flushing,

    output wire         crd_valid,
    output wire [11:0]  crd_data,
    output wire [10:0]  events
);
    wire         ur_valid;
    wire [151:0] ur_nh;
    wire         ur_release;
    wire         ur_ready;
    wire         rel_valid;
    wire [8:0]   rel_index;
    wire [2:0]   rel_gen;
    wire         rel_sent;
    wire         rel_ready;
    wire [1:0]   crd_class;
    wire [7:0]   crd_hdr;
    wire         offer_valid, offer_credit, alloc_open, store_valid;
    wire [8:0]   offer_index, store_index;
    wire [2:0]   offer_gen, store_gen;
    wire [127:0] store_nh;
    wire         store_peer;
    wire [8:0]   store_port;
    wire         match_valid, match_rsp_valid, match_rsp_hit, match_rsp_last;
    wire [151:0] match_nh;
    wire [15:0]  match_rsp_reqid;
    wire [7:0]   match_rsp_tag;

    vsw_alloc_port route_alloc (
        .clk(clk), .rst(rst),
        .dn_alloc_valid(dn_alloc_valid), .dn_alloc_nh(dn_alloc_nh), .dn_alloc_ready(dn_alloc_ready),
        .up_alloc_valid(up_alloc_valid), .up_alloc_want(up_alloc_want), .up_alloc_nh(up_alloc_nh),
        .up_alloc_src(up_alloc_src), .up_alloc_ready(up_alloc_ready),
        .alloc_index(alloc_index), .alloc_gen(alloc_gen),
        .cm_valid(cm_valid), .cm_nh(cm_nh), .cm_ready(cm_ready),
        .cm_rsp_valid(cm_rsp_valid), .cm_rsp_hit(cm_rsp_hit), .cm_rsp_last(cm_rsp_last),
        .cm_rsp_reqid(cm_rsp_reqid), .cm_rsp_tag(cm_rsp_tag),
        .offer_valid(offer_valid), .offer_index(offer_index), .offer_gen(offer_gen),
        .offer_credit(offer_credit), .alloc_open(alloc_open),
        .store_valid(store_valid), .store_index(store_index), .store_gen(store_gen),
        .store_nh(store_nh), .store_peer(store_peer), .store_port(store_port),
        .match_valid(match_valid), .match_nh(match_nh),
        .match_rsp_valid(match_rsp_valid), .match_rsp_hit(match_rsp_hit),
        .match_rsp_last(match_rsp_last), .match_rsp_reqid(match_rsp_reqid),
        .match_rsp_tag(match_rsp_tag));

    vsw_tracker #(.TICK_LOG2(TICK_LOG2)) tracker (
        .clk(clk), .rst(rst),
        .offer_valid(offer_valid), .offer_index(offer_index), .offer_gen(offer_gen),
        .offer_credit(offer_credit), .alloc_open(alloc_open),
        .store_valid(store_valid), .store_index(store_index), .store_gen(store_gen),
        .store_nh(store_nh), .store_peer(store_peer), .store_port(store_port),
        .match_valid(match_valid), .match_nh(match_nh),
        .match_rsp_valid(match_rsp_valid), .match_rsp_hit(match_rsp_hit),
        .match_rsp_last(match_rsp_last), .match_rsp_reqid(match_rsp_reqid),
        .match_rsp_tag(match_rsp_tag),
        .rel_valid(rel_valid), .rel_index(rel_index), .rel_gen(rel_gen), .rel_sent(rel_sent),
        .rel_ready(rel_ready),
        .ur_valid(ur_valid), .ur_nh(ur_nh), .ur_release(ur_release), .ur_ready(ur_ready),
        .pu_valid(pu_valid), .pu_nh(pu_nh), .pu_ready(pu_ready),
        .soc_link_down(soc_link_down), .soc_down(soc_down), .drop_soc(drop_soc),
        .cfg_timeout(cfg_timeout), .cfg_cplid(cfg_cplid),
        .qrel_valid(qrel_valid), .qrel_all(qrel_all), .qrel_index(qrel_index), .qrel_gen(qrel_gen),
        .qrel_busy(qrel_busy),
        .stat_outstanding(stat_outstanding), .stat_quarantined(stat_quarantined),
        .stat_flushing(stat_flushing),
        .ev_alloc(events[0]), .ev_stale(events[1]), .ev_timeout(events[2]), .ev_flushed(events[3]),
        .ev_release_drop(events[4]), .ev_quar_release(events[5]), .ev_link_down(events[6]));

    vsw_host_tx_arb arbiter (
        .clk(clk), .rst(rst),
        .uq_hvalid(uq_hvalid), .uq_nh(uq_nh), .uq_release(uq_release), .uq_hready(uq_hready),
        .uq_pvalid(uq_pvalid), .uq_pword(uq_pword), .uq_pready(uq_pready),
        .uq_ret_valid(uq_ret_valid), .uq_ret_class(uq_ret_class), .uq_ret_data(uq_ret_data),
        .cc_valid(cc_valid), .cc_nh(cc_nh), .cc_data(cc_data), .cc_ready(cc_ready),
        .du_valid(du_valid), .du_nh(du_nh), .du_cplid(du_cplid), .du_credit(du_credit),
        .du_ready(du_ready),
        .tu_valid(ur_valid), .tu_nh(ur_nh), .tu_release(ur_release), .tu_ready(ur_ready),
        .fh_valid(fh_valid), .fh_nh(fh_nh), .fh_release(fh_release), .fh_ready(fh_ready),
        .fp_valid(fp_valid), .fp_word(fp_word), .fp_ready(fp_ready), .host_tx_free(host_tx_free),
        .drop_soc(drop_soc),
        .lk_rel_valid(lk_rel_valid), .lk_rel_index(lk_rel_index), .lk_rel_gen(lk_rel_gen),
        .lk_rel_dropped(!lk_rel_sent), .lk_rel_ready(lk_rel_ready),
        .rel_valid(rel_valid), .rel_index(rel_index), .rel_gen(rel_gen), .rel_sent(rel_sent),
        .rel_ready(rel_ready),
        .host_rx_valid(host_rx_valid), .host_rx_ready(host_rx_ready), .host_rx_type(6'd0),
        // a host whose Cpl credit never runs short
        .lc_valid(), .lc_data(), .cpl_hdr_left(8'd64), .cpl_data_left(12'd1024),
        .crd_valid(crd_valid), .crd_class(crd_class), .crd_hdr(crd_hdr), .crd_data(crd_data),
        .ev_cfg_cpl(events[7]), .ev_local_ur(events[8]), .ev_tracker_ur(events[9]),
        .ev_soc_dropped(events[10]));
endmodule
