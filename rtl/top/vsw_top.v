// banihal-vsw top level
// The host link sits on the left edge and the SoC link on the right. Every
// unit is instanced once at full size (two of the link endpoint, parser,
// formatter and ordering queue), and the core runs at CORE_MHZ (90 for grade
// 8, 75 for grade 7).
`include "vsw_defs.vh"

module vsw_top #(
    parameter CORE_MHZ = 90
) (
    input  wire        ref_clk,
    input  wire        board_rst_n,
    output wire [3:0]  led,

    input  wire        host_rx_clk,
    input  wire [7:0]  host_rx_d,
    output wire        host_tx_clk,
    output wire [7:0]  host_tx_d,

    input  wire        soc_rx_clk,
    input  wire [7:0]  soc_rx_d,
    output wire        soc_tx_clk,
    output wire [7:0]  soc_tx_d,
    output wire [1:0]  soc_tx_side,

    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [11:0] sdram_a,
    inout  wire [31:0] sdram_dq,
    output wire [3:0]  sdram_dqm
);
    localparam SPEED_GRADE = (CORE_MHZ == 75) ? 7 : 8;

    // Relay registers on each path between the North units and the rest
    localparam NORTH_STAGES = 2;

    // Status and event outputs that no register maps are left open.
    /* verilator lint_off PINCONNECTEMPTY */

    // ------------------------------------------------------------------
    // Clocks and resets

    wire ref_rst_left, ref_rst_right, ref_rst_north;
    wire tx_eclk_left, tx_eclk_right;
    wire tx_locked_left, tx_locked_right;
    wire core_clk;
    wire core_rst_west, core_rst_east, core_rst_centre, core_rst_compiler, core_rst_north;
    wire sdram_domain_clk, sdram_rst;

    vsw_clocks #(.CORE_MHZ(CORE_MHZ)) clocks (
        .ref_clk(ref_clk),
        .board_rst_n(board_rst_n),
        .ref_rst_left(ref_rst_left),
        .ref_rst_right(ref_rst_right),
        .ref_rst_north(ref_rst_north),
        .tx_eclk_left(tx_eclk_left),
        .tx_eclk_right(tx_eclk_right),
        .tx_locked_left(tx_locked_left),
        .tx_locked_right(tx_locked_right),
        .core_clk(core_clk),
        .core_rst_west(core_rst_west),
        .core_rst_east(core_rst_east),
        .core_rst_centre(core_rst_centre),
        .core_rst_compiler(core_rst_compiler),
        .core_rst_north(core_rst_north),
        .sdram_clk(sdram_domain_clk),
        .sdram_rst(sdram_rst),
        .sdram_clk_pin(sdram_clk)
    );

    // ------------------------------------------------------------------
    // Host link PHY

    wire        host_rxc, host_rx_rst, host_rx_freeze;
    wire [31:0] host_rx_word;
    wire        host_rx_word_valid, host_rx_link_up;
    wire        host_link_resume, host_link_restart;
    wire        host_framing_lost, host_state_kept;
    wire        host_send_pattern, host_send_data, host_train_ack, host_train_kept;
    wire        host_acks_sent;
    wire [2:0]  host_link_state;
    wire [55:0] host_tap_centre;
    wire [63:0] host_window_width;
    wire [15:0] host_retrain_clock, host_retrain_framing, host_retrain_training;

    vsw_phy_rx host_phy_rx (
        .ref_clk(ref_clk),
        .ref_rst(ref_rst_left),
        .pin_clk(host_rx_clk),
        .pin_data(host_rx_d),
        .rx_clk(host_rxc),
        .rx_rst(host_rx_rst),
        .rx_freeze(host_rx_freeze),
        .rx_word(host_rx_word),
        .rx_word_valid(host_rx_word_valid),
        .rx_link_up(host_rx_link_up),
        .link_resume(host_link_resume),
        .link_restart(host_link_restart),
        .rx_framing_lost(host_framing_lost),
        .dl_state_kept(host_state_kept),
        .train_send_pattern(host_send_pattern),
        .train_send_data(host_send_data),
        .train_ack(host_train_ack),
        .train_kept(host_train_kept),
        .train_acks_sent(host_acks_sent),
        .train_done(),
        .link_state(host_link_state),
        .tap_centre(host_tap_centre),
        .window_width(host_window_width),
        .retrain_clock_count(host_retrain_clock),
        .retrain_framing_count(host_retrain_framing),
        .retrain_training_count(host_retrain_training)
    );

    wire        host_txc, host_tx_rst, host_tx_ready;
    wire [31:0] host_tx_word;
    wire        host_tx_freeze, host_tx_frozen;

    vsw_phy_tx #(.SIDE_LANES(0)) host_phy_tx (
        .ref_clk(ref_clk),
        .ref_rst(ref_rst_left),
        .tx_eclk_in(tx_eclk_left),
        .tx_pll_locked(tx_locked_left),
        .tx_freeze(host_tx_freeze),
        .tx_frozen(host_tx_frozen),
        .tx_clk(host_txc),
        .tx_rst(host_tx_rst),
        .tx_word(host_tx_word),
        .tx_side_word(8'd0),
        .tx_ready(host_tx_ready),
        .train_send_pattern(host_send_pattern),
        .train_send_data(host_send_data),
        .train_ack(host_train_ack),
        .train_kept(host_train_kept),
        .train_acks_sent(host_acks_sent),
        .pin_clk(host_tx_clk),
        .pin_data(host_tx_d),
        .pin_side()
    );

    // ------------------------------------------------------------------
    // SoC link PHY

    wire        soc_rxc, soc_rx_rst, soc_rx_freeze;
    wire [31:0] soc_rx_word;
    wire        soc_rx_word_valid, soc_rx_link_up;
    wire        soc_link_resume, soc_link_restart;
    wire        soc_framing_lost, soc_state_kept;
    wire        soc_send_pattern, soc_send_data, soc_train_ack, soc_train_kept;
    wire        soc_acks_sent;
    wire [2:0]  soc_link_state;
    wire [55:0] soc_tap_centre;
    wire [63:0] soc_window_width;
    wire [15:0] soc_retrain_clock, soc_retrain_framing, soc_retrain_training;

    vsw_phy_rx soc_phy_rx (
        .ref_clk(ref_clk),
        .ref_rst(ref_rst_right),
        .pin_clk(soc_rx_clk),
        .pin_data(soc_rx_d),
        .rx_clk(soc_rxc),
        .rx_rst(soc_rx_rst),
        .rx_freeze(soc_rx_freeze),
        .rx_word(soc_rx_word),
        .rx_word_valid(soc_rx_word_valid),
        .rx_link_up(soc_rx_link_up),
        .link_resume(soc_link_resume),
        .link_restart(soc_link_restart),
        .rx_framing_lost(soc_framing_lost),
        .dl_state_kept(soc_state_kept),
        .train_send_pattern(soc_send_pattern),
        .train_send_data(soc_send_data),
        .train_ack(soc_train_ack),
        .train_kept(soc_train_kept),
        .train_acks_sent(soc_acks_sent),
        .train_done(),
        .link_state(soc_link_state),
        .tap_centre(soc_tap_centre),
        .window_width(soc_window_width),
        .retrain_clock_count(soc_retrain_clock),
        .retrain_framing_count(soc_retrain_framing),
        .retrain_training_count(soc_retrain_training)
    );

    wire        soc_txc, soc_tx_rst, soc_tx_ready;
    wire [31:0] soc_tx_word;
    wire [7:0]  soc_tx_side_word;
    wire        soc_tx_freeze, soc_tx_frozen;

    vsw_phy_tx #(.SIDE_LANES(2)) soc_phy_tx (
        .ref_clk(ref_clk),
        .ref_rst(ref_rst_right),
        .tx_eclk_in(tx_eclk_right),
        .tx_pll_locked(tx_locked_right),
        .tx_freeze(soc_tx_freeze),
        .tx_frozen(soc_tx_frozen),
        .tx_clk(soc_txc),
        .tx_rst(soc_tx_rst),
        .tx_word(soc_tx_word),
        .tx_side_word(soc_tx_side_word),
        .tx_ready(soc_tx_ready),
        .train_send_pattern(soc_send_pattern),
        .train_send_data(soc_send_data),
        .train_ack(soc_train_ack),
        .train_kept(soc_train_kept),
        .train_acks_sent(soc_acks_sent),
        .pin_clk(soc_tx_clk),
        .pin_data(soc_tx_d),
        .pin_side(soc_tx_side)
    );

    // ------------------------------------------------------------------
    // Link layers

    wire        host_rxs_valid, host_rxs_sop, host_rxs_eop, host_rxs_good, host_rxs_bad;
    wire [31:0] host_rxs_dw;
    wire        host_rxs_accept;
    wire        host_txf_wr_en;
    wire [71:0] host_txf_wr_data;
    wire [9:0]  host_txf_free;
    wire        host_cr_valid;
    wire [1:0]  host_cr_class;
    wire [7:0]  host_cr_hdr;
    wire [11:0] host_cr_data;
    wire        host_fc_valid, host_fc_ready, host_fc_per_port;
    wire [8:0]  host_fc_port;
    wire [1:0]  host_fc_class;
    wire [7:0]  host_fc_hdr;
    wire [11:0] host_fc_data;
    wire        host_rel_valid, host_rel_ready, host_rel_dropped;
    wire [8:0]  host_rel_index;
    wire [2:0]  host_rel_gen;
    wire        drop_soc;
    wire        host_link_down, host_st_rx_up, host_st_active;
    wire [12:0] host_link_ev;

    vsw_link #(.SOC(0), .INIT_NP_HDR(8'd10)) host_link (
        .core_clk(core_clk),
        .core_rst(core_rst_west),
        .rx_clk(host_rxc),
        .rx_rst(host_rx_rst),
        .rx_freeze(host_rx_freeze),
        .rx_word(host_rx_word),
        .rx_word_valid(host_rx_word_valid),
        .rx_link_up(host_rx_link_up),
        .link_resume(host_link_resume),
        .link_restart(host_link_restart),
        .rx_framing_lost(host_framing_lost),
        .dl_state_kept(host_state_kept),
        .tx_clk(host_txc),
        .tx_rst(host_tx_rst),
        .tx_freeze(host_tx_freeze),
        .tx_frozen(host_tx_frozen),
        .tx_ready(host_tx_ready),
        .tx_word(host_tx_word),
        .tx_side_word(),
        .rxs_valid(host_rxs_valid),
        .rxs_dw(host_rxs_dw),
        .rxs_sop(host_rxs_sop),
        .rxs_eop(host_rxs_eop),
        .rxs_good(host_rxs_good),
        .rxs_bad(host_rxs_bad),
        .rxs_accept(host_rxs_accept),
        .txf_wr_en(host_txf_wr_en),
        .txf_wr_data(host_txf_wr_data),
        .txf_full(),
        .txf_free(host_txf_free),
        .cr_valid(host_cr_valid),
        .cr_class(host_cr_class),
        .cr_hdr(host_cr_hdr),
        .cr_data(host_cr_data),
        .fc_valid(host_fc_valid),
        .fc_ready(host_fc_ready),
        .fc_per_port(host_fc_per_port),
        .fc_port(host_fc_port),
        .fc_class(host_fc_class),
        .fc_hdr(host_fc_hdr),
        .fc_data(host_fc_data),
        .rr_valid(),
        .rr_ready(1'b1),
        .rr_write(),
        .rr_tag(),
        .rr_addr(),
        .rr_wdata(),
        .sc_valid(1'b0),
        .sc_ready(),
        .sc_dw(32'd0),
        .sc_last(1'b0),
        .rel_valid(host_rel_valid),
        .rel_ready(host_rel_ready),
        .rel_index(host_rel_index),
        .rel_gen(host_rel_gen),
        .rel_dropped(host_rel_dropped),
        .drop_soc(drop_soc),
        .link_down(host_link_down),
        .st_rx_up(host_st_rx_up),
        .st_active(host_st_active),
        .ev_crc_error(host_link_ev[0]),
        .ev_framing_error(host_link_ev[1]),
        .ev_framing_lost(host_link_ev[2]),
        .ev_rx_nullified(host_link_ev[3]),
        .ev_duplicate(host_link_ev[4]),
        .ev_rejected(host_link_ev[5]),
        .ev_nak_received(host_link_ev[6]),
        .ev_replay(host_link_ev[7]),
        .ev_tx_nullified(host_link_ev[8]),
        .ev_discarded(host_link_ev[9]),
        .ev_underrun(host_link_ev[10]),
        .ev_side_replay(host_link_ev[11]),
        .ev_fc_dropped(host_link_ev[12])
    );

    wire        soc_rxs_valid, soc_rxs_sop, soc_rxs_eop, soc_rxs_good, soc_rxs_bad;
    wire [31:0] soc_rxs_dw;
    wire        soc_rxs_accept;
    wire        soc_txf_wr_en;
    wire [71:0] soc_txf_wr_data;
    wire [9:0]  soc_txf_free;
    wire        soc_cr_valid;
    wire [1:0]  soc_cr_class;
    wire [7:0]  soc_cr_hdr;
    wire [11:0] soc_cr_data;
    wire        soc_fc_valid, soc_fc_ready, soc_fc_per_port;
    wire [8:0]  soc_fc_port;
    wire [1:0]  soc_fc_class;
    wire [7:0]  soc_fc_hdr;
    wire [11:0] soc_fc_data;
    wire        rr_valid, rr_ready, rr_write;
    wire [6:0]  rr_tag;
    wire [19:0] rr_addr;
    wire [31:0] rr_wdata;
    wire        sc_valid, sc_ready, sc_last;
    wire [31:0] sc_dw;
    wire        soc_link_down, soc_st_rx_up, soc_st_active;
    wire [12:0] soc_link_ev;

    vsw_link #(.SOC(1)) soc_link (
        .core_clk(core_clk),
        .core_rst(core_rst_east),
        .rx_clk(soc_rxc),
        .rx_rst(soc_rx_rst),
        .rx_freeze(soc_rx_freeze),
        .rx_word(soc_rx_word),
        .rx_word_valid(soc_rx_word_valid),
        .rx_link_up(soc_rx_link_up),
        .link_resume(soc_link_resume),
        .link_restart(soc_link_restart),
        .rx_framing_lost(soc_framing_lost),
        .dl_state_kept(soc_state_kept),
        .tx_clk(soc_txc),
        .tx_rst(soc_tx_rst),
        .tx_freeze(soc_tx_freeze),
        .tx_frozen(soc_tx_frozen),
        .tx_ready(soc_tx_ready),
        .tx_word(soc_tx_word),
        .tx_side_word(soc_tx_side_word),
        .rxs_valid(soc_rxs_valid),
        .rxs_dw(soc_rxs_dw),
        .rxs_sop(soc_rxs_sop),
        .rxs_eop(soc_rxs_eop),
        .rxs_good(soc_rxs_good),
        .rxs_bad(soc_rxs_bad),
        .rxs_accept(soc_rxs_accept),
        .txf_wr_en(soc_txf_wr_en),
        .txf_wr_data(soc_txf_wr_data),
        .txf_full(),
        .txf_free(soc_txf_free),
        .cr_valid(soc_cr_valid),
        .cr_class(soc_cr_class),
        .cr_hdr(soc_cr_hdr),
        .cr_data(soc_cr_data),
        .fc_valid(soc_fc_valid),
        .fc_ready(soc_fc_ready),
        .fc_per_port(soc_fc_per_port),
        .fc_port(soc_fc_port),
        .fc_class(soc_fc_class),
        .fc_hdr(soc_fc_hdr),
        .fc_data(soc_fc_data),
        .rr_valid(rr_valid),
        .rr_ready(rr_ready),
        .rr_write(rr_write),
        .rr_tag(rr_tag),
        .rr_addr(rr_addr),
        .rr_wdata(rr_wdata),
        .sc_valid(sc_valid),
        .sc_ready(sc_ready),
        .sc_dw(sc_dw),
        .sc_last(sc_last),
        .rel_valid(),
        .rel_ready(1'b1),
        .rel_index(),
        .rel_gen(),
        .rel_dropped(),
        .drop_soc(1'b0),
        .link_down(soc_link_down),
        .st_rx_up(soc_st_rx_up),
        .st_active(soc_st_active),
        .ev_crc_error(soc_link_ev[0]),
        .ev_framing_error(soc_link_ev[1]),
        .ev_framing_lost(soc_link_ev[2]),
        .ev_rx_nullified(soc_link_ev[3]),
        .ev_duplicate(soc_link_ev[4]),
        .ev_rejected(soc_link_ev[5]),
        .ev_nak_received(soc_link_ev[6]),
        .ev_replay(soc_link_ev[7]),
        .ev_tx_nullified(soc_link_ev[8]),
        .ev_discarded(soc_link_ev[9]),
        .ev_underrun(soc_link_ev[10]),
        .ev_side_replay(soc_link_ev[11]),
        .ev_fc_dropped(soc_link_ev[12])
    );

    // ------------------------------------------------------------------
    // Parsers

    wire                   host_rxh_valid, host_rxh_ready, host_rxp_valid, host_rxp_ready;
    wire [`VSW_NH_W-1:0]   host_rxh_nh;
    wire [`VSW_PW_W-1:0]   host_rxp_word;
    wire                   host_malformed;

    // The host's NP window of 10 headers covers its read credit loop, and the
    // NP lane of down_queue_in_a holds all of them.
    vsw_parser #(.FROM_SOC(0), .HDR_DEPTH_LOG2(6), .CREDIT_HDR({8'd12, 8'd10, 8'd12})) host_parser (
        .rx_clk(host_rxc),
        .rx_rst(host_rx_rst),
        .rxs_valid(host_rxs_valid),
        .rxs_dw(host_rxs_dw),
        .rxs_sop(host_rxs_sop),
        .rxs_eop(host_rxs_eop),
        .rxs_good(host_rxs_good),
        .rxs_bad(host_rxs_bad),
        .rxs_accept(host_rxs_accept),
        .pub_done(),
        .pub_lost(),
        .cr_adv_hdr(),
        .cr_adv_data(),
        .cr_rcvd_hdr(),
        .cr_rcvd_data(),
        .core_clk(core_clk),
        .core_rst(core_rst_west),
        .rxh_valid(host_rxh_valid),
        .rxh_nh(host_rxh_nh),
        .rxh_ready(host_rxh_ready),
        .rxp_valid(host_rxp_valid),
        .rxp_word(host_rxp_word),
        .rxp_ready(host_rxp_ready),
        .ev_lost(),
        .ev_malformed(host_malformed)
    );

    wire                   soc_rxh_valid, soc_rxh_ready, soc_rxp_valid, soc_rxp_ready;
    wire [`VSW_NH_W-1:0]   soc_rxh_nh;
    wire [`VSW_PW_W-1:0]   soc_rxp_word;
    wire                   soc_malformed;

    vsw_parser #(.FROM_SOC(1)) soc_parser (
        .rx_clk(soc_rxc),
        .rx_rst(soc_rx_rst),
        .rxs_valid(soc_rxs_valid),
        .rxs_dw(soc_rxs_dw),
        .rxs_sop(soc_rxs_sop),
        .rxs_eop(soc_rxs_eop),
        .rxs_good(soc_rxs_good),
        .rxs_bad(soc_rxs_bad),
        .rxs_accept(soc_rxs_accept),
        .pub_done(),
        .pub_lost(),
        .cr_adv_hdr(),
        .cr_adv_data(),
        .cr_rcvd_hdr(),
        .cr_rcvd_data(),
        .core_clk(core_clk),
        .core_rst(core_rst_east),
        .rxh_valid(soc_rxh_valid),
        .rxh_nh(soc_rxh_nh),
        .rxh_ready(soc_rxh_ready),
        .rxp_valid(soc_rxp_valid),
        .rxp_word(soc_rxp_word),
        .rxp_ready(soc_rxp_ready),
        .ev_lost(),
        .ev_malformed(soc_malformed)
    );

    // ------------------------------------------------------------------
    // Register bus

    wire        rb_valid, rb_write, rb_ack;
    wire [19:0] rb_addr;
    wire [31:0] rb_wdata, rb_rdata;
    wire        rb_valid_bridge, rb_write_bridge, rb_ack_bridge;
    wire [19:0] rb_addr_bridge;
    wire [31:0] rb_wdata_bridge, rb_rdata_bridge;
    wire        rb_valid_route, rb_write_route, rb_ack_route;
    wire [19:0] rb_addr_route;
    wire [31:0] rb_wdata_route, rb_rdata_route;
    wire        rb_valid_trace, rb_write_trace, rb_ack_trace;
    wire [19:0] rb_addr_trace;
    wire [31:0] rb_wdata_trace, rb_rdata_trace;
    wire        rb_answer_bridge, rb_answer_route, rb_answer_trace;
    wire [31:0] rb_answer_data_bridge, rb_answer_data_route, rb_answer_data_trace;

    // Each unit's relays and request register are named after it, so they
    // count as its input stage. The answers merge in the register unit.
    vsw_rb_relay #(.STAGES(NORTH_STAGES)) bridge_rb_relay (
        .clk(core_clk),
        .rst(core_rst_compiler),
        .m_valid(rb_valid),
        .m_write(rb_write),
        .m_addr(rb_addr),
        .m_wdata(rb_wdata),
        .m_ack(rb_answer_bridge),
        .m_rdata(rb_answer_data_bridge),
        .u_valid(rb_valid_bridge),
        .u_write(rb_write_bridge),
        .u_addr(rb_addr_bridge),
        .u_wdata(rb_wdata_bridge),
        .u_ack(rb_ack_bridge),
        .u_rdata(rb_rdata_bridge)
    );

    vsw_rb_relay #(.STAGES(NORTH_STAGES)) route_rb_relay (
        .clk(core_clk),
        .rst(core_rst_centre),
        .m_valid(rb_valid),
        .m_write(rb_write),
        .m_addr(rb_addr),
        .m_wdata(rb_wdata),
        .m_ack(rb_answer_route),
        .m_rdata(rb_answer_data_route),
        .u_valid(rb_valid_route),
        .u_write(rb_write_route),
        .u_addr(rb_addr_route),
        .u_wdata(rb_wdata_route),
        .u_ack(rb_ack_route),
        .u_rdata(rb_rdata_route)
    );

    // The trace unit is beside the register unit, and one stage keeps its
    // answer from feeding the merge straight through the relay.
    vsw_rb_relay #(.STAGES(1)) trace_rb_relay (
        .clk(core_clk),
        .rst(core_rst_north),
        .m_valid(rb_valid),
        .m_write(rb_write),
        .m_addr(rb_addr),
        .m_wdata(rb_wdata),
        .m_ack(rb_answer_trace),
        .m_rdata(rb_answer_data_trace),
        .u_valid(rb_valid_trace),
        .u_write(rb_write_trace),
        .u_addr(rb_addr_trace),
        .u_wdata(rb_wdata_trace),
        .u_ack(rb_ack_trace),
        .u_rdata(rb_rdata_trace)
    );

    vsw_rb_merge #(.UNITS(3)) regs_rb_merge (
        .clk(core_clk),
        .rst(core_rst_north),
        .ack({rb_answer_trace, rb_answer_route, rb_answer_bridge}),
        .rdata({rb_answer_data_trace, rb_answer_data_route, rb_answer_data_bridge}),
        .rb_ack(rb_ack),
        .rb_rdata(rb_rdata)
    );

    // ------------------------------------------------------------------
    // Bridge configuration

    wire                   br_rd_en;
    wire [9:0]             br_rd_index;
    wire [`VSW_BR_W-1:0]   br_rd_data;
    wire                   cfg_route_dirty;
    wire [15:0]            cfg_write_gen;
    wire                   cfg_table_ready;
    wire                   map_live;
    wire [15:0]            map_live_gen;
    wire                   cfg_req_valid;
    wire [`VSW_NH_W-1:0]   cfg_req_nh;
    wire [9:0]             cfg_req_func;
    wire                   cfg_cpl_valid, cfg_cpl_ready;
    wire [`VSW_NH_W-1:0]   cfg_cpl_nh;
    wire [31:0]            cfg_cpl_data;

    vsw_bridge_cfg bridge (
        .clk(core_clk),
        .rst(core_rst_compiler),
        .cfg_req_valid(cfg_req_valid),
        .cfg_req_nh(cfg_req_nh),
        .cfg_req_func(cfg_req_func),
        .cfg_cpl_valid(cfg_cpl_valid),
        .cfg_cpl_nh(cfg_cpl_nh),
        .cfg_cpl_data(cfg_cpl_data),
        .cfg_cpl_ready(cfg_cpl_ready),
        .br_rd_en(br_rd_en),
        .br_rd_index(br_rd_index),
        .br_rd_data(br_rd_data),
        .cfg_route_dirty(cfg_route_dirty),
        .cfg_write_gen(cfg_write_gen),
        .table_ready(cfg_table_ready),
        .map_live(map_live),
        .map_live_gen(map_live_gen),
        .rb_valid(rb_valid_bridge),
        .rb_write(rb_write_bridge),
        .rb_addr(rb_addr_bridge),
        .rb_wdata(rb_wdata_bridge),
        .rb_ack(rb_ack_bridge),
        .rb_rdata(rb_rdata_bridge),
        .ev_cfg_read(),
        .ev_cfg_write(),
        .ev_commit(),
        .ev_refused()
    );

    // ------------------------------------------------------------------
    // Route engines

    wire                   soc_down;
    wire                   dq_enq_valid, dq_pay_valid;
    wire [`VSW_NH_W-1:0]   dq_enq_nh;
    wire [8:0]             dq_enq_port;
    wire [1:0]             dq_enq_class;
    wire [`VSW_PW_W-1:0]   dq_pay_word;
    wire                   pq_enq_valid, pq_pay_valid;
    wire [`VSW_NH_W-1:0]   pq_enq_nh;
    wire [8:0]             pq_enq_port;
    wire [1:0]             pq_enq_class;
    wire [`VSW_PW_W-1:0]   pq_pay_word;
    wire                   uq_enq_valid, uq_pay_valid;
    wire [`VSW_NH_W-1:0]   uq_enq_nh;
    wire [8:0]             uq_enq_port;
    wire [1:0]             uq_enq_class;
    wire [`VSW_PW_W-1:0]   uq_pay_word;
    wire                   du_valid, du_credit, du_ready;
    wire [127:0]           du_nh;
    wire [15:0]            du_cplid;
    wire                   dn_alloc_valid, dn_alloc_ready, up_alloc_valid, up_alloc_ready;
    wire                   up_alloc_want;
    wire [127:0]           dn_alloc_nh, up_alloc_nh;
    wire [8:0]             up_alloc_src;
    wire                   pu_valid, pu_valid_far, pu_taken;
    wire [`VSW_NH_W-1:0]   pu_nh;
    wire [8:0]             alloc_index;
    wire [2:0]             alloc_gen;
    wire                   cm_valid, cm_ready, cm_rsp_valid, cm_rsp_hit;
    wire [`VSW_NH_W-1:0]   cm_nh;
    wire                   route_host_cr_valid, route_soc_cr_valid;
    wire [1:0]             route_host_cr_class, route_soc_cr_class;
    wire [7:0]             route_host_cr_hdr, route_soc_cr_hdr;
    wire [11:0]            route_host_cr_data, route_soc_cr_data;
    wire                   dn_tr_valid, dn_tr_dir, up_tr_valid, up_tr_dir;
    wire [`VSW_NH_W-1:0]   dn_tr_nh, up_tr_nh;
    wire [8:0]             dn_tr_port, up_tr_port;
    wire [2:0]             dn_tr_decision, up_tr_decision;
    wire [7:0]             dn_event, up_event;
    wire                   dq_hdr_grant, dq_pay_grant, pq_hdr_grant, pq_pay_grant;
    wire                   uq_hdr_grant, uq_pay_grant;
    wire                   dq_np_hdr_grant, dq_np_pay_grant, uq_np_hdr_grant, uq_np_pay_grant;

    vsw_route route (
        .clk(core_clk),
        .rst(core_rst_centre),
        .br_rd_en(br_rd_en),
        .br_rd_index(br_rd_index),
        .br_rd_data(br_rd_data),
        .cfg_route_dirty(cfg_route_dirty),
        .cfg_write_gen(cfg_write_gen),
        .cfg_table_ready(cfg_table_ready),
        .map_live(map_live),
        .map_live_gen(map_live_gen),
        .soc_down(soc_down),
        .host_rxh_valid(host_rxh_valid),
        .host_rxh_nh(host_rxh_nh),
        .host_rxh_ready(host_rxh_ready),
        .host_rxp_valid(host_rxp_valid),
        .host_rxp_word(host_rxp_word),
        .host_rxp_ready(host_rxp_ready),
        .host_cr_valid(route_host_cr_valid),
        .host_cr_class(route_host_cr_class),
        .host_cr_hdr(route_host_cr_hdr),
        .host_cr_data(route_host_cr_data),
        .dq_enq_valid(dq_enq_valid),
        .dq_enq_nh(dq_enq_nh),
        .dq_enq_port(dq_enq_port),
        .dq_enq_class(dq_enq_class),
        .dq_hdr_grant(dq_hdr_grant),
        .dq_pay_valid(dq_pay_valid),
        .dq_pay_word(dq_pay_word),
        .dq_pay_grant(dq_pay_grant),
        .dq_np_hdr_grant(dq_np_hdr_grant),
        .dq_np_pay_grant(dq_np_pay_grant),
        .cfg_req_valid(cfg_req_valid),
        .cfg_req_nh(cfg_req_nh),
        .cfg_req_func(cfg_req_func),
        .du_valid(du_valid),
        .du_nh(du_nh),
        .du_cplid(du_cplid),
        .du_credit(du_credit),
        .du_ready(du_ready),
        .dn_alloc_valid(dn_alloc_valid),
        .dn_alloc_nh(dn_alloc_nh),
        .dn_alloc_ready(dn_alloc_ready),
        .up_alloc_valid(up_alloc_valid),
        .up_alloc_want(up_alloc_want),
        .up_alloc_nh(up_alloc_nh),
        .up_alloc_src(up_alloc_src),
        .up_alloc_ready(up_alloc_ready),
        .alloc_index(alloc_index),
        .alloc_gen(alloc_gen),
        .soc_rxh_valid(soc_rxh_valid),
        .soc_rxh_nh(soc_rxh_nh),
        .soc_rxh_ready(soc_rxh_ready),
        .soc_rxp_valid(soc_rxp_valid),
        .soc_rxp_word(soc_rxp_word),
        .soc_rxp_ready(soc_rxp_ready),
        .soc_cr_valid(route_soc_cr_valid),
        .soc_cr_class(route_soc_cr_class),
        .soc_cr_hdr(route_soc_cr_hdr),
        .soc_cr_data(route_soc_cr_data),
        .uq_enq_valid(uq_enq_valid),
        .uq_enq_nh(uq_enq_nh),
        .uq_enq_port(uq_enq_port),
        .uq_enq_class(uq_enq_class),
        .uq_hdr_grant(uq_hdr_grant),
        .uq_pay_valid(uq_pay_valid),
        .uq_pay_word(uq_pay_word),
        .uq_pay_grant(uq_pay_grant),
        .uq_np_hdr_grant(uq_np_hdr_grant),
        .uq_np_pay_grant(uq_np_pay_grant),
        .pq_enq_valid(pq_enq_valid),
        .pq_enq_nh(pq_enq_nh),
        .pq_enq_port(pq_enq_port),
        .pq_enq_class(pq_enq_class),
        .pq_hdr_grant(pq_hdr_grant),
        .pq_pay_valid(pq_pay_valid),
        .pq_pay_word(pq_pay_word),
        .pq_pay_grant(pq_pay_grant),
        .cm_valid(cm_valid),
        .cm_nh(cm_nh),
        .cm_ready(cm_ready),
        .cm_rsp_valid(cm_rsp_valid),
        .cm_rsp_hit(cm_rsp_hit),
        .pu_valid(pu_valid_far),
        .pu_nh(pu_nh),
        .pu_taken(pu_taken),
        .dn_tr_valid(dn_tr_valid),
        .dn_tr_dir(dn_tr_dir),
        .dn_tr_nh(dn_tr_nh),
        .dn_tr_port(dn_tr_port),
        .dn_tr_decision(dn_tr_decision),
        .up_tr_valid(up_tr_valid),
        .up_tr_dir(up_tr_dir),
        .up_tr_nh(up_tr_nh),
        .up_tr_port(up_tr_port),
        .up_tr_decision(up_tr_decision),
        .dn_event(dn_event),
        .up_event(up_event),
        .rb_valid(rb_valid_route),
        .rb_write(rb_write_route),
        .rb_addr(rb_addr_route),
        .rb_wdata(rb_wdata_route),
        .rb_ack(rb_ack_route),
        .rb_rdata(rb_rdata_route)
    );

    // Route to queue credit boundaries
    // Host TLPs into the downstream queue are on the read path, which has
    // room for one more cycle only, so they reach their FIFO without a relay.

    wire                   dqi_enq_valid, dqi_enq_ready, dqi_pay_valid, dqi_pay_ready;
    wire [`VSW_NH_W-1:0]   dqi_enq_nh;
    wire [8:0]             dqi_enq_port;
    wire [1:0]             dqi_enq_class;
    wire [`VSW_PW_W-1:0]   dqi_pay_word;
    wire [3:0]             dq_grant_far;
    wire                   dqi_ev_dropped, pqi_ev_dropped;
    wire                   dqi_np_room;

    vsw_route_lanes #(.NP_LOG2(4)) down_queue_in_a (
        .clk(core_clk),
        .rst(core_rst_east),
        .drop(soc_down),
        .in_hdr_valid(dq_enq_valid),
        .in_hdr({dq_enq_class, dq_enq_port, dq_enq_nh}),
        .in_pay_valid(dq_pay_valid),
        .in_pay(dq_pay_word),
        .hdr_grant(dq_grant_far[0]),
        .pay_grant(dq_grant_far[1]),
        .np_hdr_grant(dq_grant_far[2]),
        .np_pay_grant(dq_grant_far[3]),
        .enq_valid(dqi_enq_valid),
        .enq_hdr({dqi_enq_class, dqi_enq_port, dqi_enq_nh}),
        .enq_ready(dqi_enq_ready),
        .pay_valid(dqi_pay_valid),
        .pay_word(dqi_pay_word),
        .pay_ready(dqi_pay_ready),
        .np_room(dqi_np_room),
        .np_back_hdr(),
        .np_back_data(),
        .np_back_word(),
        .ev_dropped(dqi_ev_dropped)
    );

    vsw_relay #(.WIDTH(4)) route_dq_grant_relay (
        .clk(core_clk), .in_data(dq_grant_far),
        .out_data({dq_np_pay_grant, dq_np_hdr_grant, dq_pay_grant, dq_hdr_grant}));

    wire                   pq_enq_near, pq_pay_near;
    wire [`VSW_NH_W+10:0]  pq_hdr_near;
    wire [`VSW_PW_W-1:0]   pq_word_near;
    wire                   pqi_enq_valid, pqi_enq_ready, pqi_pay_valid, pqi_pay_ready;
    wire [`VSW_NH_W-1:0]   pqi_enq_nh;
    wire [8:0]             pqi_enq_port;
    wire [1:0]             pqi_enq_class;
    wire [`VSW_PW_W-1:0]   pqi_pay_word;
    wire [1:0]             pq_grant_far;

    vsw_relay #(.WIDTH(`VSW_NH_W + `VSW_PW_W + 13)) route_pq_relay (
        .clk(core_clk),
        .in_data({pq_enq_valid, pq_enq_class, pq_enq_port, pq_enq_nh, pq_pay_valid, pq_pay_word}),
        .out_data({pq_enq_near, pq_hdr_near, pq_pay_near, pq_word_near}));

    vsw_route_inbox #(.LEN_HEAD(1)) down_queue_in_b (
        .clk(core_clk),
        .rst(core_rst_east),
        .drop(soc_down),
        .in_hdr_valid(pq_enq_near),
        .in_hdr(pq_hdr_near),
        .in_pay_valid(pq_pay_near),
        .in_pay(pq_word_near),
        .hdr_grant(pq_grant_far[0]),
        .pay_grant(pq_grant_far[1]),
        .enq_valid(pqi_enq_valid),
        .enq_hdr({pqi_enq_class, pqi_enq_port, pqi_enq_nh}),
        .enq_ready(pqi_enq_ready),
        .pay_valid(pqi_pay_valid),
        .pay_word(pqi_pay_word),
        .pay_ready(pqi_pay_ready),
        .ev_dropped(pqi_ev_dropped)
    );

    vsw_relay #(.WIDTH(2)) route_pq_grant_relay (
        .clk(core_clk), .in_data(pq_grant_far), .out_data({pq_pay_grant, pq_hdr_grant}));

    wire                   uq_enq_near, uq_pay_near;
    wire [`VSW_NH_W+10:0]  uq_hdr_near;
    wire [`VSW_PW_W-1:0]   uq_word_near;
    wire                   uqi_enq_valid, uqi_enq_ready, uqi_pay_valid, uqi_pay_ready;
    wire [`VSW_NH_W-1:0]   uqi_enq_nh;
    wire [8:0]             uqi_enq_port;
    wire [1:0]             uqi_enq_class;
    wire [`VSW_PW_W-1:0]   uqi_pay_word;
    wire [3:0]             uq_grant_far;
    wire                   uqi_np_room, uqi_np_back_hdr, uqi_np_back_data, uqi_np_back_word;

    vsw_relay #(.WIDTH(`VSW_NH_W + `VSW_PW_W + 13)) route_uq_relay (
        .clk(core_clk),
        .in_data({uq_enq_valid, uq_enq_class, uq_enq_port, uq_enq_nh, uq_pay_valid, uq_pay_word}),
        .out_data({uq_enq_near, uq_hdr_near, uq_pay_near, uq_word_near}));

    vsw_route_lanes up_queue_in_a (
        .clk(core_clk),
        .rst(core_rst_west),
        .drop(1'b0),
        .in_hdr_valid(uq_enq_near),
        .in_hdr(uq_hdr_near),
        .in_pay_valid(uq_pay_near),
        .in_pay(uq_word_near),
        .hdr_grant(uq_grant_far[0]),
        .pay_grant(uq_grant_far[1]),
        .np_hdr_grant(uq_grant_far[2]),
        .np_pay_grant(uq_grant_far[3]),
        .enq_valid(uqi_enq_valid),
        .enq_hdr({uqi_enq_class, uqi_enq_port, uqi_enq_nh}),
        .enq_ready(uqi_enq_ready),
        .pay_valid(uqi_pay_valid),
        .pay_word(uqi_pay_word),
        .pay_ready(uqi_pay_ready),
        .np_room(uqi_np_room),
        .np_back_hdr(uqi_np_back_hdr),
        .np_back_data(uqi_np_back_data),
        .np_back_word(uqi_np_back_word),
        .ev_dropped()
    );

    vsw_relay #(.WIDTH(4)) route_uq_grant_relay (
        .clk(core_clk), .in_data(uq_grant_far),
        .out_data({uq_np_pay_grant, uq_np_hdr_grant, uq_pay_grant, uq_hdr_grant}));

    // SoC NP requests handed to the upstream queue return their link credit,
    // across the die. Host NP requests return theirs at the dispatch.
    wire                   soc_np_back_hdr, soc_np_back_data, soc_np_back_word;

    vsw_relay #(.WIDTH(3)) soc_np_back_relay (
        .clk(core_clk), .in_data({uqi_np_back_hdr, uqi_np_back_data, uqi_np_back_word}),
        .out_data({soc_np_back_hdr, soc_np_back_data, soc_np_back_word}));

    // ------------------------------------------------------------------
    // Completion tracker and host TX arbitration

    wire                   trk_rel_valid, trk_rel_ready, trk_rel_sent;
    wire [8:0]             trk_rel_index;
    wire [2:0]             trk_rel_gen;
    wire                   tu_valid, tu_release, tu_ready;
    wire [`VSW_NH_W-1:0]   tu_nh;
    wire [9:0]             trk_timeout;
    wire [15:0]            trk_cplid;
    wire                   trk_qrel_valid, trk_qrel_all, trk_qrel_busy;
    wire [8:0]             trk_qrel_index;
    wire [2:0]             trk_qrel_gen;
    wire [9:0]             trk_outstanding, trk_quarantined;
    wire                   trk_flushing;
    wire [6:0]             trk_ev;
    wire                   offer_valid, offer_credit, alloc_open, store_valid;
    wire [8:0]             offer_index, store_index;
    wire [2:0]             offer_gen, store_gen;
    wire [127:0]           store_nh;
    wire                   store_peer;
    wire [8:0]             store_port;
    wire                   match_valid, match_rsp_valid, match_rsp_hit, match_rsp_last;
    wire [`VSW_NH_W-1:0]   match_nh;
    wire [15:0]            match_rsp_reqid;
    wire [7:0]             match_rsp_tag;

    // placed with the route engines
    vsw_alloc_port route_alloc (
        .clk(core_clk),
        .rst(core_rst_centre),
        .dn_alloc_valid(dn_alloc_valid),
        .dn_alloc_nh(dn_alloc_nh),
        .dn_alloc_ready(dn_alloc_ready),
        .up_alloc_valid(up_alloc_valid),
        .up_alloc_want(up_alloc_want),
        .up_alloc_nh(up_alloc_nh),
        .up_alloc_src(up_alloc_src),
        .up_alloc_ready(up_alloc_ready),
        .alloc_index(alloc_index),
        .alloc_gen(alloc_gen),
        .cm_valid(cm_valid),
        .cm_nh(cm_nh),
        .cm_ready(cm_ready),
        .cm_rsp_valid(cm_rsp_valid),
        .cm_rsp_hit(cm_rsp_hit),
        .cm_rsp_last(),
        .cm_rsp_reqid(),
        .cm_rsp_tag(),
        .offer_valid(offer_valid),
        .offer_index(offer_index),
        .offer_gen(offer_gen),
        .offer_credit(offer_credit),
        .alloc_open(alloc_open),
        .store_valid(store_valid),
        .store_index(store_index),
        .store_gen(store_gen),
        .store_nh(store_nh),
        .store_peer(store_peer),
        .store_port(store_port),
        .match_valid(match_valid),
        .match_nh(match_nh),
        .match_rsp_valid(match_rsp_valid),
        .match_rsp_hit(match_rsp_hit),
        .match_rsp_last(match_rsp_last),
        .match_rsp_reqid(match_rsp_reqid),
        .match_rsp_tag(match_rsp_tag)
    );

    // The peer UR's valid crosses to the route engines through a relay. Its
    // header is held until the engine's registered pu_taken, and the engine
    // claims again only after the relay shows the next one.
    vsw_relay #(.WIDTH(1)) tracker_pu_relay (
        .clk(core_clk), .in_data(pu_valid), .out_data(pu_valid_far));

    vsw_tracker tracker (
        .clk(core_clk),
        .rst(core_rst_west),
        .offer_valid(offer_valid),
        .offer_index(offer_index),
        .offer_gen(offer_gen),
        .offer_credit(offer_credit),
        .alloc_open(alloc_open),
        .store_valid(store_valid),
        .store_index(store_index),
        .store_gen(store_gen),
        .store_nh(store_nh),
        .store_peer(store_peer),
        .store_port(store_port),
        .match_valid(match_valid),
        .match_nh(match_nh),
        .match_rsp_valid(match_rsp_valid),
        .match_rsp_hit(match_rsp_hit),
        .match_rsp_last(match_rsp_last),
        .match_rsp_reqid(match_rsp_reqid),
        .match_rsp_tag(match_rsp_tag),
        .rel_valid(trk_rel_valid),
        .rel_index(trk_rel_index),
        .rel_gen(trk_rel_gen),
        .rel_sent(trk_rel_sent),
        .rel_ready(trk_rel_ready),
        .ur_valid(tu_valid),
        .ur_nh(tu_nh),
        .ur_release(tu_release),
        .ur_ready(tu_ready),
        .pu_valid(pu_valid),
        .pu_nh(pu_nh),
        .pu_ready(pu_taken),
        .soc_link_down(soc_link_down),
        .soc_down(soc_down),
        .drop_soc(drop_soc),
        .cfg_timeout(trk_timeout),
        .cfg_cplid(trk_cplid),
        .qrel_valid(trk_qrel_valid),
        .qrel_all(trk_qrel_all),
        .qrel_index(trk_qrel_index),
        .qrel_gen(trk_qrel_gen),
        .qrel_busy(trk_qrel_busy),
        .stat_outstanding(trk_outstanding),
        .stat_quarantined(trk_quarantined),
        .stat_flushing(trk_flushing),
        .ev_alloc(trk_ev[0]),
        .ev_stale(trk_ev[1]),
        .ev_timeout(trk_ev[2]),
        .ev_flushed(trk_ev[3]),
        .ev_release_drop(trk_ev[4]),
        .ev_quar_release(trk_ev[5]),
        .ev_link_down(trk_ev[6])
    );

    wire                   uq_out_hvalid, uq_out_hready, uq_out_pvalid, uq_out_pready;
    wire [`VSW_NH_W-1:0]   uq_out_nh;
    wire [`VSW_PW_W-1:0]   uq_out_pword;
    wire                   host_fh_valid, host_fh_release, host_fh_ready;
    wire [`VSW_NH_W-1:0]   host_fh_nh;
    wire                   host_fp_valid, host_fp_ready;
    wire [`VSW_PW_W-1:0]   host_fp_word;
    wire                   arb_crd_valid;
    wire [1:0]             arb_crd_class;
    wire [7:0]             arb_crd_hdr;
    wire [11:0]            arb_crd_data;
    wire [3:0]             arb_ev;
    wire                   local_cpl_valid;
    wire [11:0]            local_cpl_data;
    wire [7:0]             host_cpl_hdr_left;
    wire [11:0]            host_cpl_data_left;
    wire                   uq_ret_valid;
    wire [1:0]             uq_ret_class;
    wire [11:0]            uq_ret_data;

    vsw_host_tx_arb host_arb (
        .clk(core_clk),
        .rst(core_rst_west),
        .uq_hvalid(uq_out_hvalid),
        .uq_nh(uq_out_nh),
        .uq_release(1'b0),
        .uq_hready(uq_out_hready),
        .uq_pvalid(uq_out_pvalid),
        .uq_pword(uq_out_pword),
        .uq_pready(uq_out_pready),
        .uq_ret_valid(uq_ret_valid),
        .uq_ret_class(uq_ret_class),
        .uq_ret_data(uq_ret_data),
        .cc_valid(cfg_cpl_valid),
        .cc_nh(cfg_cpl_nh),
        .cc_data(cfg_cpl_data),
        .cc_ready(cfg_cpl_ready),
        .du_valid(du_valid),
        .du_nh(du_nh),
        .du_cplid(du_cplid),
        .du_credit(du_credit),
        .du_ready(du_ready),
        .tu_valid(tu_valid),
        .tu_nh(tu_nh),
        .tu_release(tu_release),
        .tu_ready(tu_ready),
        .fh_valid(host_fh_valid),
        .fh_nh(host_fh_nh),
        .fh_release(host_fh_release),
        .fh_ready(host_fh_ready),
        .fp_valid(host_fp_valid),
        .fp_word(host_fp_word),
        .fp_ready(host_fp_ready),
        .host_tx_free(host_txf_free),
        .drop_soc(drop_soc),
        .lk_rel_valid(host_rel_valid),
        .lk_rel_index(host_rel_index),
        .lk_rel_gen(host_rel_gen),
        .lk_rel_dropped(host_rel_dropped),
        .lk_rel_ready(host_rel_ready),
        .rel_valid(trk_rel_valid),
        .rel_index(trk_rel_index),
        .rel_gen(trk_rel_gen),
        .rel_sent(trk_rel_sent),
        .rel_ready(trk_rel_ready),
        .host_rx_valid(host_rxh_valid),
        .host_rx_ready(host_rxh_ready),
        .host_rx_type({host_rxh_nh[126], host_rxh_nh[124:120]}),
        .lc_valid(local_cpl_valid),
        .lc_data(local_cpl_data),
        .cpl_hdr_left(host_cpl_hdr_left),
        .cpl_data_left(host_cpl_data_left),
        .crd_valid(arb_crd_valid),
        .crd_class(arb_crd_class),
        .crd_hdr(arb_crd_hdr),
        .crd_data(arb_crd_data),
        .ev_cfg_cpl(arb_ev[0]),
        .ev_local_ur(arb_ev[1]),
        .ev_tracker_ur(arb_ev[2]),
        .ev_soc_dropped(arb_ev[3])
    );

    vsw_tlp_format #(.HOST(1)) host_format (
        .clk(core_clk),
        .rst(core_rst_west),
        .in_valid(host_fh_valid),
        .in_nh(host_fh_nh),
        .in_release(host_fh_release),
        .in_ready(host_fh_ready),
        .pw_valid(host_fp_valid),
        .pw_word(host_fp_word),
        .pw_ready(host_fp_ready),
        .tx_wr_en(host_txf_wr_en),
        .tx_wr_data(host_txf_wr_data),
        .tx_free(host_txf_free),
        .ev_gap()
    );

    // ------------------------------------------------------------------
    // Ordering queues

    wire                   dq_out_hvalid, dq_out_hready, dq_out_pvalid, dq_out_pready;
    wire [`VSW_NH_W-1:0]   dq_out_nh;
    wire [`VSW_PW_W-1:0]   dq_out_pword;
    wire                   dq_cr_valid;
    wire [1:0]             dq_cr_class;
    wire [7:0]             dq_cr_hdr;
    wire [11:0]            dq_cr_data;
    wire [3:0]             dq_ev;
    wire [2:0]             uq_ev;
    wire                   dq_stall_valid;
    wire [8:0]             dq_stall_port;

    vsw_order_queue #(.UPSTREAM(0)) down_queue (
        .clk(core_clk),
        .rst(core_rst_east),
        .flush(soc_down),
        .a_enq_valid(dqi_enq_valid),
        .a_enq_nh(dqi_enq_nh),
        .a_enq_port(dqi_enq_port),
        .a_enq_class(dqi_enq_class),
        .a_enq_ready(dqi_enq_ready),
        .a_pay_valid(dqi_pay_valid),
        .a_pay_word(dqi_pay_word),
        .a_pay_ready(dqi_pay_ready),
        .a_np_room(dqi_np_room),
        .b_enq_valid(pqi_enq_valid),
        .b_enq_nh(pqi_enq_nh),
        .b_enq_port(pqi_enq_port),
        .b_enq_class(pqi_enq_class),
        .b_enq_ready(pqi_enq_ready),
        .b_pay_valid(pqi_pay_valid),
        .b_pay_word(pqi_pay_word),
        .b_pay_ready(pqi_pay_ready),
        .ext_cpl_valid(1'b0),
        .ext_cpl_data(12'd0),
        .ret_valid(1'b0),
        .ret_class(2'd0),
        .ret_data(12'd0),
        .fc_valid(soc_fc_valid),
        .fc_per_port(soc_fc_per_port),
        .fc_port(soc_fc_port),
        .fc_class(soc_fc_class),
        .fc_hdr(soc_fc_hdr),
        .fc_data(soc_fc_data),
        .fc_ready(soc_fc_ready),
        .out_hvalid(dq_out_hvalid),
        .out_nh(dq_out_nh),
        .out_hready(dq_out_hready),
        .out_pvalid(dq_out_pvalid),
        .out_pword(dq_out_pword),
        .out_pready(dq_out_pready),
        .cr_valid(dq_cr_valid),
        .cr_class(dq_cr_class),
        .cr_hdr(dq_cr_hdr),
        .cr_data(dq_cr_data),
        .cpl_hdr_left(),
        .cpl_data_left(),
        .res_hdr(),
        .res_data(),
        .ev_credit_stall(dq_ev[2:0]),
        .ev_posted_dropped(dq_ev[3]),
        .stall_valid(dq_stall_valid),
        .stall_port(dq_stall_port),
        .busy()
    );

    // Upstream has no peer-to-peer source, so its reserve goes to the pools.
    vsw_order_queue #(
        .UPSTREAM(1),
        .POOL_P(512),
        .POOL_NP(128),
        .POOL_CPL(384),
        .RES_P(0),
        .RES_NP(0),
        .RES_CPL(0),
        .RES_UR(0)
    ) up_queue (
        .clk(core_clk),
        .rst(core_rst_west),
        // Not flushed at a SoC link loss. The arbiter drains the queue while
        // drop_soc is high and reports every released completion as dropped,
        // so its read gets a UR. A flush dropped frames still waiting for
        // host credit without a report, and their reads were never answered.
        .flush(1'b0),
        .a_enq_valid(uqi_enq_valid),
        .a_enq_nh(uqi_enq_nh),
        .a_enq_port(uqi_enq_port),
        .a_enq_class(uqi_enq_class),
        .a_enq_ready(uqi_enq_ready),
        .a_pay_valid(uqi_pay_valid),
        .a_pay_word(uqi_pay_word),
        .a_pay_ready(uqi_pay_ready),
        .a_np_room(uqi_np_room),
        .b_enq_valid(1'b0),
        .b_enq_nh({`VSW_NH_W{1'b0}}),
        .b_enq_port(9'd0),
        .b_enq_class(2'd0),
        .b_enq_ready(),
        .b_pay_valid(1'b0),
        .b_pay_word({`VSW_PW_W{1'b0}}),
        .b_pay_ready(),
        .ext_cpl_valid(local_cpl_valid),
        .ext_cpl_data(local_cpl_data),
        .ret_valid(uq_ret_valid),
        .ret_class(uq_ret_class),
        .ret_data(uq_ret_data),
        .fc_valid(host_fc_valid),
        .fc_per_port(host_fc_per_port),
        .fc_port(host_fc_port),
        .fc_class(host_fc_class),
        .fc_hdr(host_fc_hdr),
        .fc_data(host_fc_data),
        .fc_ready(host_fc_ready),
        .out_hvalid(uq_out_hvalid),
        .out_nh(uq_out_nh),
        .out_hready(uq_out_hready),
        .out_pvalid(uq_out_pvalid),
        .out_pword(uq_out_pword),
        .out_pready(uq_out_pready),
        .cr_valid(),
        .cr_class(),
        .cr_hdr(),
        .cr_data(),
        .cpl_hdr_left(host_cpl_hdr_left),
        .cpl_data_left(host_cpl_data_left),
        .res_hdr(),
        .res_data(),
        .ev_credit_stall(uq_ev),
        .ev_posted_dropped(),
        .stall_valid(),
        .stall_port(),
        .busy()
    );

    // a host Cpl window too small for the local reservation, seen at link-up
    wire host_cpl_short;

    vsw_cpl_window host_cpl_window (
        .clk(core_clk),
        .rst(core_rst_west),
        .fc_valid(host_fc_valid),
        .fc_ready(host_fc_ready),
        .fc_per_port(host_fc_per_port),
        .fc_class(host_fc_class),
        .fc_hdr(host_fc_hdr),
        .fc_data(host_fc_data),
        .short(host_cpl_short)
    );

    vsw_tlp_format #(.HOST(0)) soc_format (
        .clk(core_clk),
        .rst(core_rst_east),
        .in_valid(dq_out_hvalid),
        .in_nh(dq_out_nh),
        .in_release(1'b0),
        .in_ready(dq_out_hready),
        .pw_valid(dq_out_pvalid),
        .pw_word(dq_out_pword),
        .pw_ready(dq_out_pready),
        .tx_wr_en(soc_txf_wr_en),
        .tx_wr_data(soc_txf_wr_data),
        .tx_free(soc_txf_free),
        .ev_gap()
    );

    // ------------------------------------------------------------------
    // Credit returns

    vsw_credit_merge host_credit_merge (
        .clk(core_clk),
        .rst(core_rst_west),
        .a_valid(route_host_cr_valid),
        .a_class(route_host_cr_class),
        .a_hdr(route_host_cr_hdr),
        .a_data(route_host_cr_data),
        .b_valid(arb_crd_valid),
        .b_class(arb_crd_class),
        .b_hdr(arb_crd_hdr),
        .b_data(arb_crd_data),
        .np_hdr(1'b0),
        .np_hdr_data(1'b0),
        .np_word(1'b0),
        .out_valid(host_cr_valid),
        .out_class(host_cr_class),
        .out_hdr(host_cr_hdr),
        .out_data(host_cr_data)
    );

    vsw_credit_merge soc_credit_merge (
        .clk(core_clk),
        .rst(core_rst_east),
        .a_valid(route_soc_cr_valid),
        .a_class(route_soc_cr_class),
        .a_hdr(route_soc_cr_hdr),
        .a_data(route_soc_cr_data),
        .b_valid(dq_cr_valid),
        .b_class(dq_cr_class),
        .b_hdr(dq_cr_hdr),
        .b_data(dq_cr_data),
        .np_hdr(soc_np_back_hdr),
        .np_hdr_data(soc_np_back_data),
        .np_word(soc_np_back_word),
        .out_valid(soc_cr_valid),
        .out_class(soc_cr_class),
        .out_hdr(soc_cr_hdr),
        .out_data(soc_cr_data)
    );

    // ------------------------------------------------------------------
    // Trace

    wire        ts_valid, ts_ready, ts_last;
    wire [31:0] ts_dw;

    wire                   dn_tap_valid, dn_tap_dir, up_tap_valid, up_tap_dir;
    wire [`VSW_NH_W-1:0]   dn_tap_nh, up_tap_nh;
    wire [8:0]             dn_tap_port, up_tap_port;
    wire [2:0]             dn_tap_decision, up_tap_decision;

    vsw_relay #(.WIDTH(`VSW_NH_W + 14), .STAGES(NORTH_STAGES)) trace_dn_tap_relay (
        .clk(core_clk),
        .in_data({dn_tr_valid, dn_tr_dir, dn_tr_nh, dn_tr_port, dn_tr_decision}),
        .out_data({dn_tap_valid, dn_tap_dir, dn_tap_nh, dn_tap_port, dn_tap_decision})
    );

    vsw_relay #(.WIDTH(`VSW_NH_W + 14), .STAGES(NORTH_STAGES)) trace_up_tap_relay (
        .clk(core_clk),
        .in_data({up_tr_valid, up_tr_dir, up_tr_nh, up_tr_port, up_tr_decision}),
        .out_data({up_tap_valid, up_tap_dir, up_tap_nh, up_tap_port, up_tap_decision})
    );

    vsw_trace #(.CLOCK_PIN(0), .TAP_DELAY(NORTH_STAGES)) trace (
        .core_clk(core_clk),
        .core_rst(core_rst_north),
        .sdram_clk(sdram_domain_clk),
        .sdram_rst(sdram_rst),
        .ref_clk(ref_clk),
        .ref_rst(ref_rst_north),
        .dn_tr_valid(dn_tap_valid),
        .dn_tr_dir(dn_tap_dir),
        .dn_tr_nh(dn_tap_nh),
        .dn_tr_port(dn_tap_port),
        .dn_tr_decision(dn_tap_decision),
        .up_tr_valid(up_tap_valid),
        .up_tr_dir(up_tap_dir),
        .up_tr_nh(up_tap_nh),
        .up_tr_port(up_tap_port),
        .up_tr_decision(up_tap_decision),
        .rb_valid(rb_valid_trace),
        .rb_write(rb_write_trace),
        .rb_addr(rb_addr_trace),
        .rb_wdata(rb_wdata_trace),
        .rb_ack(rb_ack_trace),
        .rb_rdata(rb_rdata_trace),
        .ts_valid(ts_valid),
        .ts_dw(ts_dw),
        .ts_last(ts_last),
        .ts_ready(ts_ready),
        .sdram_ck(),
        .sdram_cke(sdram_cke),
        .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n),
        .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba),
        .sdram_a(sdram_a),
        .sdram_dq(sdram_dq),
        .sdram_dqm(sdram_dqm)
    );

    // ------------------------------------------------------------------
    // Register unit and counters

    wire [31:0] counter_events;
    wire        linkloss_dropped;

    // posted TLPs and completions for the SoC dropped ahead of the downstream queue
    vsw_event_merge linkloss_drop_merge (
        .clk(core_clk),
        .rst(core_rst_east),
        .ev({dn_event[7], pqi_ev_dropped, dqi_ev_dropped}),
        .ev_out(linkloss_dropped)
    );

    assign counter_events[0]  = dn_event[0];
    assign counter_events[1]  = up_event[0];
    assign counter_events[2]  = dn_event[3];
    assign counter_events[3]  = up_event[3];
    assign counter_events[4]  = trk_ev[0];
    assign counter_events[5]  = trk_ev[1];
    assign counter_events[6]  = trk_ev[2];
    assign counter_events[7]  = trk_ev[3];
    assign counter_events[8]  = arb_ev[3];
    assign counter_events[9]  = dq_ev[3];
    assign counter_events[10] = trk_ev[4];
    assign counter_events[11] = trk_ev[5];
    assign counter_events[12] = trk_ev[6];
    assign counter_events[13] = arb_ev[0];
    assign counter_events[14] = arb_ev[1];
    assign counter_events[15] = arb_ev[2];
    assign counter_events[17:16] = dq_ev[1:0];
    assign counter_events[18] = linkloss_dropped;
    assign counter_events[21:19] = uq_ev[2:0];
    assign counter_events[22] = host_malformed;
    assign counter_events[23] = soc_malformed;
    assign counter_events[24] = host_link_ev[0];
    assign counter_events[25] = host_link_ev[6];
    assign counter_events[26] = host_link_ev[7];
    assign counter_events[27] = host_link_ev[2];
    assign counter_events[28] = soc_link_ev[0];
    assign counter_events[29] = soc_link_ev[6];
    assign counter_events[30] = soc_link_ev[7];
    assign counter_events[31] = soc_link_ev[2];

    // register requests in and side-channel words out, to and from the SoC link
    wire        regs_rr_valid, regs_rr_ready, regs_rr_write;
    wire [6:0]  regs_rr_tag;
    wire [19:0] regs_rr_addr;
    wire [31:0] regs_rr_wdata;
    wire        regs_sc_valid, regs_sc_ready, regs_sc_last;
    wire [31:0] regs_sc_dw;

    // Each stream's relays and input buffer are named after the receiving unit.
    vsw_stream_relay #(.WIDTH(60), .STAGES(NORTH_STAGES)) regs_request_relay (
        .clk(core_clk),
        .rst(core_rst_north),
        .s_valid(rr_valid),
        .s_data({rr_write, rr_tag, rr_addr, rr_wdata}),
        .s_ready(rr_ready),
        .r_valid(regs_rr_valid),
        .r_data({regs_rr_write, regs_rr_tag, regs_rr_addr, regs_rr_wdata}),
        .r_ready(regs_rr_ready)
    );

    vsw_stream_relay #(.WIDTH(33), .STAGES(NORTH_STAGES)) soc_link_side_relay (
        .clk(core_clk),
        .rst(core_rst_east),
        .s_valid(regs_sc_valid),
        .s_data({regs_sc_last, regs_sc_dw}),
        .s_ready(regs_sc_ready),
        .r_valid(sc_valid),
        .r_data({sc_last, sc_dw}),
        .r_ready(sc_ready)
    );

    vsw_regs #(.SPEED_GRADE(SPEED_GRADE), .CORE_MHZ(CORE_MHZ),
               .EVENT_STAGES(NORTH_STAGES), .TRACKER_STAGES(NORTH_STAGES),
               .STATUS_STAGES(NORTH_STAGES)) regs (
        .clk(core_clk),
        .rst(core_rst_north),
        .rr_valid(regs_rr_valid),
        .rr_write(regs_rr_write),
        .rr_tag(regs_rr_tag),
        .rr_addr(regs_rr_addr),
        .rr_wdata(regs_rr_wdata),
        .rr_ready(regs_rr_ready),
        .rb_valid(rb_valid),
        .rb_write(rb_write),
        .rb_addr(rb_addr),
        .rb_wdata(rb_wdata),
        .rb_ack(rb_ack),
        .rb_rdata(rb_rdata),
        .ts_valid(ts_valid),
        .ts_dw(ts_dw),
        .ts_last(ts_last),
        .ts_ready(ts_ready),
        .sc_valid(regs_sc_valid),
        .sc_dw(regs_sc_dw),
        .sc_last(regs_sc_last),
        .sc_ready(regs_sc_ready),
        .hl_rx_clk(host_rxc),
        .hl_rx_rst(host_rx_rst),
        .hl_state(host_link_state),
        .hl_up(host_rx_link_up),
        .hl_win_centre(host_tap_centre),
        .hl_win_width(host_window_width),
        .hl_ref_clk(ref_clk),
        .hl_ref_rst(ref_rst_north),
        .hl_retrain_clock(host_retrain_clock),
        .hl_retrain_framing(host_retrain_framing),
        .hl_retrain_training(host_retrain_training),
        .sl_rx_clk(soc_rxc),
        .sl_rx_rst(soc_rx_rst),
        .sl_state(soc_link_state),
        .sl_up(soc_rx_link_up),
        .sl_win_centre(soc_tap_centre),
        .sl_win_width(soc_window_width),
        .sl_ref_clk(ref_clk),
        .sl_ref_rst(ref_rst_north),
        .sl_retrain_clock(soc_retrain_clock),
        .sl_retrain_framing(soc_retrain_framing),
        .sl_retrain_training(soc_retrain_training),
        .ev(counter_events),
        .stall_valid(dq_stall_valid),
        .stall_port(dq_stall_port),
        .trk_timeout(trk_timeout),
        .trk_cplid(trk_cplid),
        .trk_qrel_valid(trk_qrel_valid),
        .trk_qrel_all(trk_qrel_all),
        .trk_qrel_index(trk_qrel_index),
        .trk_qrel_gen(trk_qrel_gen),
        .trk_qrel_busy(trk_qrel_busy),
        .trk_outstanding(trk_outstanding),
        .trk_quarantined(trk_quarantined),
        .trk_flushing(trk_flushing),
        .trk_drop_soc(drop_soc),
        .trk_soc_down(soc_down),
        .host_cpl_short(host_cpl_short)
    );

    // ------------------------------------------------------------------
    // Status LEDs

    reg map_ever_live;
    always @(posedge core_clk or posedge core_rst_north)
        if (core_rst_north)
            map_ever_live <= 1'b0;
        else if (map_live)
            map_ever_live <= 1'b1;

    assign led = {map_ever_live, soc_down, soc_st_active, host_st_active};

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, host_link_down, host_st_rx_up, soc_st_rx_up, host_link_ev,
                    soc_link_ev, dn_event, up_event, dq_ev[2]};
    /* verilator lint_on UNUSEDSIGNAL */
    /* verilator lint_on PINCONNECTEMPTY */
endmodule
