// Data-link layer of one link endpoint, between the PHY word interface and the
// core. SOC=1 builds the SoC flavour: frame-header port and tracker fields on
// the wire, PORTFC, register requests and the side channel. Every FIFO here is
// reset with the core only, so a receive- or transmit-domain reset keeps the
// retained state (sequence numbers, rings, published pointers) intact.

`include "vsw_defs.vh"

module vsw_link #(
    parameter        SOC               = 0,
    parameter        MAX_PAYLOAD_DW    = 64,
    parameter [7:0]  INIT_P_HDR        = 8'd12,
    parameter [11:0] INIT_P_DATA       = 12'd124,
    parameter [7:0]  INIT_NP_HDR       = 8'd8,
    parameter [11:0] INIT_NP_DATA      = 12'd8,
    parameter [7:0]  INIT_CPL_HDR      = 8'd12,
    parameter [11:0] INIT_CPL_DATA     = 12'd124,
    parameter        DOWN_TIMEOUT_LOG2 = 15,
    parameter        DOWN_HOLD_LOG2    = 10
) (
    // core clock
    input  wire        core_clk,
    input  wire        core_rst,

    // PHY receive side
    input  wire        rx_clk,
    input  wire        rx_rst,
    input  wire        rx_freeze,
    input  wire [31:0] rx_word,
    input  wire        rx_word_valid,
    input  wire        rx_link_up,
    input  wire        link_resume,
    input  wire        link_restart,
    output wire        rx_framing_lost,
    output wire        dl_state_kept,

    // PHY transmit side
    input  wire        tx_clk,
    input  wire        tx_rst,
    input  wire        tx_freeze,
    output reg         tx_frozen,
    input  wire        tx_ready,
    output wire [31:0] tx_word,
    output wire [7:0]  tx_side_word,

    // TLP stream to the parser, rx_clk
    output wire        rxs_valid,
    output wire [31:0] rxs_dw,
    output wire        rxs_sop,
    output wire        rxs_eop,
    output wire        rxs_good,
    output wire        rxs_bad,
    input  wire        rxs_accept,

    // core to TX FIFO, core_clk
    input  wire        txf_wr_en,
    input  wire [71:0] txf_wr_data,
    output wire        txf_full,
    output wire [9:0]  txf_free,

    // credit returns, core_clk
    input  wire        cr_valid,
    input  wire [1:0]  cr_class,
    input  wire [7:0]  cr_hdr,
    input  wire [11:0] cr_data,

    // credit limits from the far end, core_clk
    output wire        fc_valid,
    input  wire        fc_ready,
    output wire        fc_per_port,
    output wire [8:0]  fc_port,
    output wire [1:0]  fc_class,
    output wire [7:0]  fc_hdr,
    output wire [11:0] fc_data,

    // register requests, core_clk
    output wire        rr_valid,
    input  wire        rr_ready,
    output wire        rr_write,
    output wire [6:0]  rr_tag,
    output wire [19:0] rr_addr,
    output wire [31:0] rr_wdata,

    // side-channel frames, core_clk
    input  wire        sc_valid,
    output wire        sc_ready,
    input  wire [31:0] sc_dw,
    input  wire        sc_last,

    // tracker release reports, core_clk
    output wire        rel_valid,
    input  wire        rel_ready,
    output wire [8:0]  rel_index,
    output wire [2:0]  rel_gen,
    output wire        rel_dropped,

    // link state, core_clk
    input  wire        drop_soc,
    output reg         link_down,
    output wire        st_rx_up,
    output wire        st_active,

    // counter events, core_clk
    output wire        ev_crc_error,
    output wire        ev_framing_error,
    output wire        ev_framing_lost,
    output wire        ev_rx_nullified,
    output wire        ev_duplicate,
    output wire        ev_rejected,
    output wire        ev_nak_received,
    output wire        ev_replay,
    output wire        ev_tx_nullified,
    output wire        ev_discarded,
    output wire        ev_underrun,
    output wire        ev_side_replay,
    output wire        ev_fc_dropped
);
    // retained-state resets follow the core reset into each link clock
    wire rx_dl_rst;
    wire tx_dl_rst;

    vsw_reset_sync rx_dl_reset (.clk(rx_clk), .rst_in(core_rst), .rst_out(rx_dl_rst));
    vsw_reset_sync tx_dl_reset (.clk(tx_clk), .rst_in(core_rst), .rst_out(tx_dl_rst));

    // Freeze: the main framer first reaches a frame boundary (at most 71
    // cycles), and writes to the retained state stop at the next edge. The
    // TX FIFO words already read still land in the prefetch for two more
    // cycles, so tx_frozen follows two cycles after the stop. The side-channel
    // copy keeps all of its state in retained registers, so it may stop in
    // mid-frame.
    wire tx_boundary;
    reg  tx_writes_off;
    reg  tx_writes_off_q;
    wire tx_retained_write = !tx_writes_off;

    always @(posedge tx_clk or posedge tx_dl_rst)
        if (tx_dl_rst) begin
            tx_writes_off   <= 1'b0;
            tx_writes_off_q <= 1'b0;
            tx_frozen       <= 1'b0;
        end else begin
            if (!tx_freeze)
                tx_writes_off <= 1'b0;
            else if (tx_boundary)
                tx_writes_off <= 1'b1;
            tx_writes_off_q <= tx_writes_off && tx_freeze;
            tx_frozen       <= tx_writes_off_q && tx_writes_off && tx_freeze;
        end

    // receiver
    wire        rr_push;
    wire [59:0] rr_push_data;
    wire        rr_fifo_full;
    wire        ack_push;
    wire [9:0]  ack_push_data;
    wire        fc_push;
    wire [31:0] fc_push_data;
    wire [7:0]  next_rcv_seq;
    wire        nak_event_rx;
    wire        ack_event_rx;
    wire        restart_toggle;
    wire [59:0] restart_consumed;
    wire [23:0] consumed_rx;
    wire        down_at_rx;
    wire        framing_lost_rx;
    wire        ev_crc_error_rx, ev_framing_error_rx, ev_nullified_rx, ev_duplicate_rx, ev_rejected_rx;

    vsw_link_rx #(.SOC(SOC), .MAX_PAYLOAD_DW(MAX_PAYLOAD_DW)) receiver (
        .clk(rx_clk), .rst(rx_rst), .dl_rst(rx_dl_rst), .freeze(rx_freeze),
        .word(rx_word), .word_valid(rx_word_valid), .link_up(rx_link_up),
        .link_restart(link_restart), .framing_lost(framing_lost_rx),
        .rxs_valid(rxs_valid), .rxs_dw(rxs_dw), .rxs_sop(rxs_sop), .rxs_eop(rxs_eop),
        .rxs_good(rxs_good), .rxs_bad(rxs_bad), .rxs_accept(rxs_accept),
        .rr_push(rr_push), .rr_data(rr_push_data), .rr_full(rr_fifo_full),
        .ack_push(ack_push), .ack_data(ack_push_data),
        .fc_push(fc_push), .fc_data(fc_push_data),
        .next_rcv_seq(next_rcv_seq), .nak_event(nak_event_rx), .ack_event(ack_event_rx),
        .restart_toggle(restart_toggle), .restart_consumed(restart_consumed), .consumed_headers(consumed_rx),
        .declared_down(down_at_rx), .dl_state_kept(dl_state_kept),
        .ev_crc_error(ev_crc_error_rx), .ev_framing_error(ev_framing_error_rx),
        .ev_nullified(ev_nullified_rx), .ev_duplicate(ev_duplicate_rx), .ev_rejected(ev_rejected_rx));

    assign rx_framing_lost = framing_lost_rx;

    // expected sequence number into tx_clk, gray coded because it steps by one
    reg  [7:0] next_rcv_gray;
    wire [7:0] next_rcv_gray_tx;

    always @(posedge rx_clk or posedge rx_dl_rst)
        if (rx_dl_rst)
            next_rcv_gray <= 8'd0;
        else
            next_rcv_gray <= next_rcv_seq ^ (next_rcv_seq >> 1);

    vsw_sync2 #(.WIDTH(8)) sync_next_rcv (.clk(tx_clk), .rst(tx_dl_rst), .d(next_rcv_gray), .q(next_rcv_gray_tx));

    reg [7:0] next_rcv_bin;
    reg [7:0] rcv_ack_tx;
    integer k;
    always @(*) begin
        next_rcv_bin[7] = next_rcv_gray_tx[7];
        for (k = 6; k >= 0; k = k - 1)
            next_rcv_bin[k] = next_rcv_bin[k + 1] ^ next_rcv_gray_tx[k];
    end

    always @(posedge tx_clk or posedge tx_dl_rst)
        if (tx_dl_rst)
            rcv_ack_tx <= 8'hFF;
        else
            rcv_ack_tx <= next_rcv_bin - 8'd1;

    // Receive events into tx_clk. Both sides of every event toggle in this
    // unit follow core_rst alone (rx_dl_rst, tx_dl_rst), because a toggle
    // cleared on one side only reads as an event on the other.
    wire nak_event_tx;
    wire ack_event_tx;
    wire resume_tx;
    wire rx_up_tx;
    wire restart_toggle_tx;

    vsw_pulse_sync sync_nak    (.src_clk(rx_clk), .src_rst(rx_dl_rst), .src_pulse(nak_event_rx),
                                .dst_clk(tx_clk), .dst_rst(tx_dl_rst), .dst_pulse(nak_event_tx));
    vsw_pulse_sync sync_ackreq (.src_clk(rx_clk), .src_rst(rx_dl_rst), .src_pulse(ack_event_rx),
                                .dst_clk(tx_clk), .dst_rst(tx_dl_rst), .dst_pulse(ack_event_tx));
    vsw_pulse_sync sync_resume (.src_clk(rx_clk), .src_rst(rx_dl_rst), .src_pulse(link_resume),
                                .dst_clk(tx_clk), .dst_rst(tx_dl_rst), .dst_pulse(resume_tx));
    vsw_sync2 sync_rx_up       (.clk(tx_clk), .rst(tx_rst), .d(rx_link_up), .q(rx_up_tx));
    vsw_sync2 sync_restart_tx  (.clk(tx_clk), .rst(tx_dl_rst), .d(restart_toggle), .q(restart_toggle_tx));

    // the restart toggle is compared against a retained copy, so a transmit
    // reset never invents a restart
    reg restart_seen_tx;
    always @(posedge tx_clk or posedge tx_dl_rst)
        if (tx_dl_rst)
            restart_seen_tx <= 1'b0;
        else if (tx_retained_write)
            restart_seen_tx <= restart_toggle_tx;

    wire restart_tx = tx_retained_write && restart_toggle_tx != restart_seen_tx;

    // A transmit reset alone leaves our receiver up, and the far end need not
    // retrain after the few handshake words it sees, so no resume would come.
    // The first cycle with tx_ready after such a reset therefore counts as a
    // resume, and the ring is replayed behind an idle word. rx_link_up is
    // synchronized a second time for this, kept through the transmit reset.
    wire rx_up_kept;
    reg  rejoin_armed;

    vsw_sync2 sync_rx_up_kept (.clk(tx_clk), .rst(tx_dl_rst), .d(rx_link_up), .q(rx_up_kept));

    always @(posedge tx_clk or posedge tx_rst)
        if (tx_rst)
            rejoin_armed <= 1'b1;
        else if (!rx_up_kept || tx_ready)
            rejoin_armed <= 1'b0;

    wire rejoin_tx  = rejoin_armed && tx_ready && rx_up_kept;
    wire resumed_tx = resume_tx || rejoin_tx;

    // session: open after a resume or restart, closed when either direction drops
    // A far end that sends its start word first brings the resume or restart
    // here before our own start word has left, so the event waits for tx_ready.
    reg session;
    reg session_waiting;
    always @(posedge tx_clk or posedge tx_rst)
        if (tx_rst) begin
            session         <= 1'b0;
            session_waiting <= 1'b0;
        end else if (!rx_up_tx) begin
            session         <= 1'b0;
            session_waiting <= 1'b0;
        end else if (!tx_ready) begin
            session         <= 1'b0;
            session_waiting <= session_waiting | resumed_tx | restart_tx;
        end else if (resumed_tx || restart_tx || session_waiting) begin
            session         <= 1'b1;
            session_waiting <= 1'b0;
        end

    reg active_tx;
    always @(posedge tx_clk or posedge tx_rst)
        if (tx_rst)
            active_tx <= 1'b0;
        else
            active_tx <= session && tx_ready && rx_up_tx;

    // far-end ACK and NAK into tx_clk
    wire       ack_fifo_empty;
    wire [9:0] ack_fifo_rd_data;
    wire [9:0] ack_fifo_data;
    wire       ack_fifo_full;
    wire       ack_fifo_take;
    wire       ack_fifo_valid;
    wire       main_ack_take;
    wire       side_ack_take;

    /* verilator lint_off PINCONNECTEMPTY */
    vsw_afifo #(.WIDTH(10), .DEPTH_LOG2(3), .RD_DECODE_REG(1)) ack_fifo (
        .wr_clk(rx_clk), .wr_rst(rx_dl_rst), .wr_en(ack_push && !ack_fifo_full), .wr_data(ack_push_data),
        .wr_commit(1'b0), .wr_rollback(1'b0), .wr_full(ack_fifo_full), .wr_free(),
        .rd_clk(tx_clk), .rd_rst(tx_dl_rst), .rd_en(ack_fifo_take), .rd_data(ack_fifo_rd_data),
        .rd_empty(ack_fifo_empty), .rd_count());
    /* verilator lint_on PINCONNECTEMPTY */

    vsw_link_fwft #(.WIDTH(10)) ack_read (
        .clk(tx_clk), .rst(tx_dl_rst), .fifo_empty(ack_fifo_empty || !tx_retained_write),
        .fifo_data(ack_fifo_rd_data), .fifo_take(ack_fifo_take), .valid(ack_fifo_valid),
        .data(ack_fifo_data), .ready(main_ack_take || side_ack_take));

    wire main_ack_valid = ack_fifo_valid && !ack_fifo_data[9];
    wire side_ack_valid = ack_fifo_valid && ack_fifo_data[9];

    // link state from the core clock
    reg  timed_out;
    wire down_at_tx;
    wire drop_soc_tx;

    vsw_sync2 sync_down_tx (.clk(tx_clk), .rst(tx_dl_rst), .d(link_down), .q(down_at_tx));
    vsw_sync2 sync_down_rx (.clk(rx_clk), .rst(rx_dl_rst), .d(timed_out), .q(down_at_rx));
    vsw_sync2 sync_drop    (.clk(tx_clk), .rst(tx_dl_rst), .d(drop_soc), .q(drop_soc_tx));

    // After a restart the transmitter discards queued frames at once, before
    // link_down has come round through the core clock, and until it falls.
    reg flush_tx;
    reg flush_down_seen;
    always @(posedge tx_clk or posedge tx_dl_rst)
        if (tx_dl_rst) begin
            flush_tx        <= 1'b0;
            flush_down_seen <= 1'b0;
        end else if (restart_tx) begin
            flush_tx        <= 1'b1;
            flush_down_seen <= 1'b0;
        end else if (flush_tx) begin
            if (down_at_tx)
                flush_down_seen <= 1'b1;
            else if (flush_down_seen)
                flush_tx <= 1'b0;
        end

    // core to TX FIFO
    wire        txf_empty;
    wire [71:0] txf_rd_data;
    wire        txf_take;

    /* verilator lint_off PINCONNECTEMPTY */
    // The frame start is decided on a word as it leaves the block RAM, so the
    // short-frame test is made as the word is written and kept in bit 64,
    // which the core-to-TX word leaves free.
    wire        txf_short = txf_wr_data[63:61] == `VSW_FT_REGREQ ||
                            (txf_wr_data[30:29] == 2'b00 && !txf_wr_data[15]);
    wire [71:0] txf_word  = {txf_wr_data[71:65], txf_short, txf_wr_data[63:0]};
    /* verilator lint_off UNUSEDSIGNAL */
    wire        txf_spare = txf_wr_data[64];
    /* verilator lint_on UNUSEDSIGNAL */

    // The empty test reads the synchronized write pointer directly, without
    // the decode register, which takes a word cycle off every frame's start.
    vsw_afifo #(.WIDTH(72), .DEPTH_LOG2(9), .RD_OUTREG(1)) tx_fifo (
        .wr_clk(core_clk), .wr_rst(core_rst), .wr_en(txf_wr_en), .wr_data(txf_word),
        .wr_commit(1'b0), .wr_rollback(1'b0), .wr_full(txf_full), .wr_free(txf_free),
        .rd_clk(tx_clk), .rd_rst(tx_dl_rst), .rd_en(txf_take), .rd_data(txf_rd_data),
        .rd_empty(txf_empty), .rd_count());
    /* verilator lint_on PINCONNECTEMPTY */

    // Credit returns are registered as they arrive, because their adders
    // would otherwise hang on a path from another unit.
    reg        cr_valid_q;
    reg [1:0]  cr_class_q;
    reg [7:0]  cr_hdr_q;
    reg [11:0] cr_data_q;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst)
            cr_valid_q <= 1'b0;
        else
            cr_valid_q <= cr_valid;

    always @(posedge core_clk) begin
        cr_class_q <= cr_class;
        cr_hdr_q   <= cr_hdr;
        cr_data_q  <= cr_data;
    end

    // credits we advertise
    wire        fc_req;
    wire        fc_late;
    wire [25:0] fc_body;
    wire        fc_take;

    vsw_link_credit #(
        .INIT_P_HDR(INIT_P_HDR), .INIT_P_DATA(INIT_P_DATA),
        .INIT_NP_HDR(INIT_NP_HDR), .INIT_NP_DATA(INIT_NP_DATA),
        .INIT_CPL_HDR(INIT_CPL_HDR), .INIT_CPL_DATA(INIT_CPL_DATA)
    ) credit (
        .core_clk(core_clk), .core_rst(core_rst),
        .cr_valid(cr_valid_q), .cr_class(cr_class_q), .cr_hdr(cr_hdr_q), .cr_data(cr_data_q),
        .rx_clk(rx_clk), .rx_dl_rst(rx_dl_rst), .consumed_hdr(consumed_rx),
        .tx_clk(tx_clk), .tx_rst(tx_rst), .tx_dl_rst(tx_dl_rst), .retained_write(tx_retained_write),
        .restart(restart_tx), .restart_consumed(restart_consumed), .resend_all(resumed_tx),
        .fc_req(fc_req), .fc_late(fc_late), .fc_body(fc_body), .fc_take(fc_take));

    // transmitter
    wire        rel_push;
    wire [12:0] rel_push_data;
    wire [4:0]  rel_free;
    wire        ev_replay_tx, ev_nullified_tx, ev_discarded_tx, ev_underrun_tx;

    vsw_link_tx #(.SOC(SOC)) transmitter (
        .clk(tx_clk), .rst(tx_rst), .dl_rst(tx_dl_rst), .retained_write(tx_retained_write),
        .hold(tx_freeze), .at_boundary(tx_boundary),
        .fifo_empty(txf_empty), .fifo_data(txf_rd_data), .fifo_take(txf_take),
        .active(active_tx), .resume(resumed_tx), .restart(restart_tx),
        .drop_soc(drop_soc_tx), .declared_down(down_at_tx || flush_tx),
        .rcv_ack_seq(rcv_ack_tx), .nak_event(nak_event_tx), .ack_event(ack_event_tx),
        .ack_valid(main_ack_valid), .ack_nak(ack_fifo_data[8]), .ack_seq(ack_fifo_data[7:0]),
        .ack_take(main_ack_take),
        .fc_req(fc_req), .fc_late(fc_late), .fc_body(fc_body), .fc_take(fc_take),
        .rel_push(rel_push), .rel_data(rel_push_data), .rel_full(rel_free < 5'd3),
        .tx_word(tx_word),
        .ev_replay(ev_replay_tx), .ev_nullified(ev_nullified_tx),
        .ev_discarded(ev_discarded_tx), .ev_underrun(ev_underrun_tx));

    // side channel
    wire ev_side_replay_tx;

    generate
        if (SOC != 0) begin : side
            vsw_link_side side_tx (
                .core_clk(core_clk), .core_rst(core_rst),
                .sc_valid(sc_valid), .sc_ready(sc_ready), .sc_dw(sc_dw), .sc_last(sc_last),
                .tx_clk(tx_clk), .tx_rst(tx_rst), .tx_dl_rst(tx_dl_rst),
                .retained_write(tx_retained_write), .hold(tx_freeze),
                .active(active_tx), .resume(resumed_tx), .restart(restart_tx),
                .ack_valid(side_ack_valid), .ack_nak(ack_fifo_data[8]), .ack_seq(ack_fifo_data[7:0]),
                .ack_take(side_ack_take),
                .side_word(tx_side_word), .ev_replay(ev_side_replay_tx));
        end else begin : no_side
            assign sc_ready          = 1'b0;
            assign tx_side_word      = 8'd0;
            assign ev_side_replay_tx = 1'b0;
            // side acknowledgements cannot come on the host link, but are drained anyway
            assign side_ack_take     = side_ack_valid;
            /* verilator lint_off UNUSEDSIGNAL */
            wire side_unused = &{1'b0, sc_valid, sc_dw, sc_last};
            /* verilator lint_on UNUSEDSIGNAL */
        end
    endgenerate

    // register requests into the core
    wire        rr_empty;
    wire [59:0] rr_fifo_data;
    wire        rr_take;
    wire [59:0] rr_out;

    /* verilator lint_off PINCONNECTEMPTY */
    vsw_afifo #(.WIDTH(60), .DEPTH_LOG2(4)) rr_fifo (
        .wr_clk(rx_clk), .wr_rst(rx_dl_rst), .wr_en(rr_push), .wr_data(rr_push_data),
        .wr_commit(1'b0), .wr_rollback(1'b0), .wr_full(rr_fifo_full), .wr_free(),
        .rd_clk(core_clk), .rd_rst(core_rst), .rd_en(rr_take), .rd_data(rr_fifo_data),
        .rd_empty(rr_empty), .rd_count());
    /* verilator lint_on PINCONNECTEMPTY */

    vsw_link_fwft #(.WIDTH(60)) rr_read (
        .clk(core_clk), .rst(core_rst), .fifo_empty(rr_empty), .fifo_data(rr_fifo_data),
        .fifo_take(rr_take), .valid(rr_valid), .data(rr_out), .ready(rr_ready));

    assign rr_write = rr_out[59];
    assign rr_tag   = rr_out[58:52];
    assign rr_addr  = rr_out[51:32];
    assign rr_wdata = rr_out[31:0];

    // credit limits into the core, dropped when full because the far end refreshes them
    wire        fc_empty;
    wire [31:0] fc_fifo_data;
    wire        fc_take_core;
    wire        fc_full;
    wire [31:0] fc_out;

    /* verilator lint_off PINCONNECTEMPTY */
    vsw_afifo #(.WIDTH(32), .DEPTH_LOG2(4)) fc_fifo (
        .wr_clk(rx_clk), .wr_rst(rx_dl_rst), .wr_en(fc_push && !fc_full), .wr_data(fc_push_data),
        .wr_commit(1'b0), .wr_rollback(1'b0), .wr_full(fc_full), .wr_free(),
        .rd_clk(core_clk), .rd_rst(core_rst), .rd_en(fc_take_core), .rd_data(fc_fifo_data),
        .rd_empty(fc_empty), .rd_count());
    /* verilator lint_on PINCONNECTEMPTY */

    vsw_link_fwft #(.WIDTH(32)) fc_read (
        .clk(core_clk), .rst(core_rst), .fifo_empty(fc_empty), .fifo_data(fc_fifo_data),
        .fifo_take(fc_take_core), .valid(fc_valid), .data(fc_out), .ready(fc_ready));

    assign fc_per_port = fc_out[31];
    assign fc_port     = fc_out[30:22];
    assign fc_class    = fc_out[21:20];
    assign fc_hdr      = fc_out[19:12];
    assign fc_data     = fc_out[11:0];

    // tracker release reports into the core
    wire        rel_empty;
    wire [12:0] rel_fifo_data;
    wire        rel_take;
    wire [12:0] rel_out;

    /* verilator lint_off PINCONNECTEMPTY */
    vsw_afifo #(.WIDTH(13), .DEPTH_LOG2(4)) rel_fifo (
        .wr_clk(tx_clk), .wr_rst(tx_dl_rst), .wr_en(rel_push), .wr_data(rel_push_data),
        .wr_commit(1'b0), .wr_rollback(1'b0), .wr_full(), .wr_free(rel_free),
        .rd_clk(core_clk), .rd_rst(core_rst), .rd_en(rel_take), .rd_data(rel_fifo_data),
        .rd_empty(rel_empty), .rd_count());
    /* verilator lint_on PINCONNECTEMPTY */

    vsw_link_fwft #(.WIDTH(13)) rel_read (
        .clk(core_clk), .rst(core_rst), .fifo_empty(rel_empty), .fifo_data(rel_fifo_data),
        .fifo_take(rel_take), .valid(rel_valid), .data(rel_out), .ready(rel_ready));

    assign rel_dropped = rel_out[12];
    assign rel_index     = rel_out[11:3];
    assign rel_gen     = rel_out[2:0];

    // declared down: after a clean restart, or when the link stays down too long
    wire up_core;
    wire restart_toggle_core;
    reg  restart_seen_core;
    reg  restarted;
    reg  [DOWN_TIMEOUT_LOG2-1:0] down_timer;
    reg  [DOWN_HOLD_LOG2-1:0]    hold_timer;

    vsw_sync2 sync_up_core      (.clk(core_clk), .rst(core_rst), .d(rx_link_up), .q(up_core));
    vsw_sync2 sync_restart_core (.clk(core_clk), .rst(core_rst), .d(restart_toggle), .q(restart_toggle_core));

    wire restart_core = restart_toggle_core != restart_seen_core;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            link_down         <= 1'b1;
            timed_out         <= 1'b0;
            restarted         <= 1'b0;
            restart_seen_core <= 1'b0;
            down_timer        <= {DOWN_TIMEOUT_LOG2{1'b0}};
            hold_timer        <= {DOWN_HOLD_LOG2{1'b0}};
        end else begin
            restart_seen_core <= restart_toggle_core;

            if (up_core || link_down)
                down_timer <= {DOWN_TIMEOUT_LOG2{1'b0}};
            else
                down_timer <= down_timer + 1'b1;

            if (link_down && !(&hold_timer))
                hold_timer <= hold_timer + 1'b1;

            // A link that stayed down too long has lost its session, so the
            // next training must restart rather than resume.
            if (restart_core) begin
                if (!link_down)
                    hold_timer <= {DOWN_HOLD_LOG2{1'b0}};
                link_down <= 1'b1;
                timed_out <= 1'b0;
                restarted <= 1'b1;
            end else if (&down_timer) begin
                link_down  <= 1'b1;
                timed_out  <= 1'b1;
                restarted  <= 1'b0;
                hold_timer <= {DOWN_HOLD_LOG2{1'b0}};
            end else if (link_down && restarted && up_core && &hold_timer) begin
                link_down <= 1'b0;
                restarted <= 1'b0;
            end
        end

    assign st_rx_up = up_core;

    vsw_sync2 sync_active (.clk(core_clk), .rst(core_rst), .d(active_tx), .q(st_active));

    reg framing_lost_seen;
    always @(posedge rx_clk or posedge rx_rst)
        if (rx_rst)
            framing_lost_seen <= 1'b0;
        else
            framing_lost_seen <= framing_lost_rx;

    wire framing_lost_rise = framing_lost_rx && !framing_lost_seen;
    wire fc_drop_rx = fc_push && fc_full;
    wire nak_rx_tx  = main_ack_take && ack_fifo_data[8];

    // counter events into the core clock, leaving the unit from flops
    wire [12:0] event_pulse;
    reg  [12:0] event_q;

    vsw_pulse_sync ev0 (.src_clk(rx_clk), .src_rst(rx_dl_rst), .src_pulse(ev_crc_error_rx),
                        .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(event_pulse[0]));
    vsw_pulse_sync ev1 (.src_clk(rx_clk), .src_rst(rx_dl_rst), .src_pulse(ev_framing_error_rx),
                        .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(event_pulse[1]));
    vsw_pulse_sync ev2 (.src_clk(rx_clk), .src_rst(rx_dl_rst), .src_pulse(framing_lost_rise),
                        .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(event_pulse[2]));
    vsw_pulse_sync ev3 (.src_clk(rx_clk), .src_rst(rx_dl_rst), .src_pulse(ev_nullified_rx),
                        .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(event_pulse[3]));
    vsw_pulse_sync ev4 (.src_clk(rx_clk), .src_rst(rx_dl_rst), .src_pulse(ev_duplicate_rx),
                        .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(event_pulse[4]));
    vsw_pulse_sync ev5 (.src_clk(rx_clk), .src_rst(rx_dl_rst), .src_pulse(ev_rejected_rx),
                        .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(event_pulse[5]));
    vsw_pulse_sync ev6 (.src_clk(tx_clk), .src_rst(tx_dl_rst), .src_pulse(nak_rx_tx),
                        .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(event_pulse[6]));
    vsw_pulse_sync ev7 (.src_clk(tx_clk), .src_rst(tx_dl_rst), .src_pulse(ev_replay_tx),
                        .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(event_pulse[7]));
    vsw_pulse_sync ev8 (.src_clk(tx_clk), .src_rst(tx_dl_rst), .src_pulse(ev_nullified_tx),
                        .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(event_pulse[8]));
    vsw_pulse_sync ev9 (.src_clk(tx_clk), .src_rst(tx_dl_rst), .src_pulse(ev_discarded_tx),
                        .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(event_pulse[9]));
    vsw_pulse_sync ev10 (.src_clk(tx_clk), .src_rst(tx_dl_rst), .src_pulse(ev_underrun_tx),
                         .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(event_pulse[10]));
    vsw_pulse_sync ev11 (.src_clk(tx_clk), .src_rst(tx_dl_rst), .src_pulse(ev_side_replay_tx),
                         .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(event_pulse[11]));
    vsw_pulse_sync ev12 (.src_clk(rx_clk), .src_rst(rx_dl_rst), .src_pulse(fc_drop_rx),
                         .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(event_pulse[12]));

    always @(posedge core_clk or posedge core_rst)
        if (core_rst)
            event_q <= 13'd0;
        else
            event_q <= event_pulse;

    assign {ev_fc_dropped, ev_side_replay, ev_underrun, ev_discarded, ev_tx_nullified, ev_replay,
            ev_nak_received, ev_rejected, ev_duplicate, ev_rx_nullified, ev_framing_lost,
            ev_framing_error, ev_crc_error} = event_q;
endmodule
