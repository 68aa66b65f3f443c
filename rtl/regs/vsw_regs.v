// Register unit: bus master for the SoC's register requests, and the identity,
// link status, counter and tracker blocks.
// One request is handled at a time. It is put on the register bus, the blocks
// here answer in one cycle and the other units within 64 cycles, and an access
// that nobody acknowledges gets an error response after 64 cycles. Every answer
// leaves as a register-response frame on the side channel, ahead of trace data.
`include "vsw_defs.vh"

module vsw_regs #(
    parameter SPEED_GRADE    = 8,
    parameter CORE_MHZ       = 90,
    parameter TICK_LOG2      = 12,
    parameter EVENT_STAGES   = 0,
    parameter TRACKER_STAGES = 0,
    parameter STATUS_STAGES  = 0
) (
    input  wire        clk,
    input  wire        rst,

    // register requests from the SoC link
    input  wire        rr_valid,
    input  wire        rr_write,
    input  wire [6:0]  rr_tag,
    input  wire [19:0] rr_addr,
    input  wire [31:0] rr_wdata,
    output reg         rr_ready,

    // register bus
    output reg         rb_valid,
    output reg         rb_write,
    output reg  [19:0] rb_addr,
    output reg  [31:0] rb_wdata,
    input  wire        rb_ack,
    input  wire [31:0] rb_rdata,

    // trace frames for the side channel
    input  wire        ts_valid,
    input  wire [31:0] ts_dw,
    input  wire        ts_last,
    output wire        ts_ready,

    // side channel toward the SoC link
    output wire        sc_valid,
    output wire [31:0] sc_dw,
    output wire        sc_last,
    input  wire        sc_ready,

    // host link PHY training status, in its receive clock
    input  wire        hl_rx_clk,
    input  wire        hl_rx_rst,
    input  wire [2:0]  hl_state,
    input  wire        hl_up,
    input  wire [55:0] hl_win_centre,
    input  wire [63:0] hl_win_width,

    // host link PHY retrain counts, in the reference clock
    input  wire        hl_ref_clk,
    input  wire        hl_ref_rst,
    input  wire [15:0] hl_retrain_clock,
    input  wire [15:0] hl_retrain_framing,
    input  wire [15:0] hl_retrain_training,

    // SoC link PHY training status, in its receive clock
    input  wire        sl_rx_clk,
    input  wire        sl_rx_rst,
    input  wire [2:0]  sl_state,
    input  wire        sl_up,
    input  wire [55:0] sl_win_centre,
    input  wire [63:0] sl_win_width,

    // SoC link PHY retrain counts, in the reference clock
    input  wire        sl_ref_clk,
    input  wire        sl_ref_rst,
    input  wire [15:0] sl_retrain_clock,
    input  wire [15:0] sl_retrain_framing,
    input  wire [15:0] sl_retrain_training,

    // event pulses from every unit
    input  wire [31:0] ev,
    input  wire        stall_valid,
    input  wire [8:0]  stall_port,

    // tracker block
    output wire [9:0]  trk_timeout,
    output wire [15:0] trk_cplid,
    output wire        trk_qrel_valid,
    output wire        trk_qrel_all,
    output wire [8:0]  trk_qrel_index,
    output wire [2:0]  trk_qrel_gen,
    input  wire        trk_qrel_busy,
    input  wire [9:0]  trk_outstanding,
    input  wire [9:0]  trk_quarantined,
    input  wire        trk_flushing,
    input  wire        trk_drop_soc,
    input  wire        trk_soc_down,
    input  wire        host_cpl_short
);
    localparam NUM_COUNTERS = 32;
    localparam TRAIN_W      = 3 + 1 + 56 + 64;
    localparam RETRAIN_W    = 3 * 16;

    localparam [31:0] MAGIC   = 32'h5653_5752;
    localparam [31:0] VERSION = 32'h0001_0000;

    // relays from and to distant units
    wire [31:0] events;
    wire        stall_seen_now;
    wire [8:0]  stall_port_now;
    wire        qrel_busy;
    wire [9:0]  outstanding;
    wire [9:0]  quarantined;
    wire        flushing;
    wire        drop_soc;
    wire        soc_down;
    wire        cpl_short;
    reg  [9:0]  timeout_setting;
    reg  [15:0] cplid_setting;
    reg         release_valid;
    reg         release_all;
    reg  [8:0]  release_index;
    reg  [2:0]  release_gen;

    generate
        if (EVENT_STAGES > 0) begin : event_relays
            vsw_relay #(.WIDTH(42), .STAGES(EVENT_STAGES)) event_relay (
                .clk(clk), .in_data({ev, stall_valid, stall_port}),
                .out_data({events, stall_seen_now, stall_port_now}));
        end else begin : event_direct
            assign {events, stall_seen_now, stall_port_now} = {ev, stall_valid, stall_port};
        end

        if (TRACKER_STAGES > 0) begin : tracker_relays
            vsw_relay #(.WIDTH(25), .STAGES(TRACKER_STAGES)) status_relay (
                .clk(clk),
                .in_data({trk_qrel_busy, trk_outstanding, trk_quarantined, trk_flushing,
                          trk_drop_soc, trk_soc_down, host_cpl_short}),
                .out_data({qrel_busy, outstanding, quarantined, flushing, drop_soc, soc_down,
                           cpl_short}));

            vsw_relay #(.WIDTH(40), .STAGES(TRACKER_STAGES)) setting_relay (
                .clk(clk),
                .in_data({timeout_setting, cplid_setting, release_valid, release_all,
                          release_index, release_gen}),
                .out_data({trk_timeout, trk_cplid, trk_qrel_valid, trk_qrel_all,
                           trk_qrel_index, trk_qrel_gen}));
        end else begin : tracker_direct
            assign {qrel_busy, outstanding, quarantined, flushing, drop_soc, soc_down,
                    cpl_short} =
                   {trk_qrel_busy, trk_outstanding, trk_quarantined, trk_flushing,
                    trk_drop_soc, trk_soc_down, host_cpl_short};
            assign {trk_timeout, trk_cplid, trk_qrel_valid, trk_qrel_all, trk_qrel_index,
                    trk_qrel_gen} =
                   {timeout_setting, cplid_setting, release_valid, release_all, release_index,
                    release_gen};
        end
    endgenerate

    // request handling
    localparam [1:0] M_IDLE = 2'd0;
    localparam [1:0] M_BUS  = 2'd1;
    localparam [1:0] M_RESP = 2'd2;

    reg  [1:0]  master_state;
    reg  [6:0]  req_tag;
    reg  [5:0]  wait_count;
    reg         rsp_error;
    reg  [31:0] rsp_data;
    reg  [1:0]  rsp_word;

    reg         local_ack;
    reg  [31:0] local_rdata;

    // rr_ready is a flop that mirrors M_IDLE, low in reset
    wire take_request = rr_valid && rr_ready;

    wire bus_done  = rb_ack || local_ack;
    wire timed_out = &wait_count;

    wire        rsp_valid = master_state == M_RESP;
    wire        rsp_ready;
    wire        rsp_last  = rsp_word == 2'd2;
    reg  [31:0] rsp_dw;

    always @(*) begin
        case (rsp_word)
            2'd0:    rsp_dw = {`VSW_SCT_REGRSP, 8'd0, 10'd0, 11'd2};
            2'd1:    rsp_dw = {req_tag, rsp_error, 24'd0};
            default: rsp_dw = rsp_data;
        endcase
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            master_state <= M_IDLE;
            rr_ready     <= 1'b0;
            rb_valid     <= 1'b0;
            rb_write     <= 1'b0;
            rb_addr      <= 20'd0;
            rb_wdata     <= 32'd0;
            req_tag      <= 7'd0;
            wait_count   <= 6'd0;
            rsp_error    <= 1'b0;
            rsp_data     <= 32'd0;
            rsp_word     <= 2'd0;
        end else begin
            case (master_state)
                M_IDLE: begin
                    rr_ready <= !take_request;
                    if (take_request) begin
                        rb_valid     <= 1'b1;
                        rb_write     <= rr_write;
                        rb_addr      <= rr_addr;
                        rb_wdata     <= rr_wdata;
                        req_tag      <= rr_tag;
                        wait_count   <= 6'd0;
                        master_state <= M_BUS;
                    end
                end
                M_BUS: begin
                    wait_count <= wait_count + 1'b1;
                    if (bus_done || timed_out) begin
                        rb_valid     <= 1'b0;
                        rsp_error    <= !bus_done;
                        rsp_data     <= bus_done ? (rb_rdata | local_rdata) : 32'd0;
                        rsp_word     <= 2'd0;
                        master_state <= M_RESP;
                    end
                end
                M_RESP: begin
                    if (rsp_ready) begin
                        rsp_word <= rsp_word + 1'b1;
                        if (rsp_last) begin
                            master_state <= M_IDLE;
                            rr_ready     <= 1'b1;
                        end
                    end
                end
                default: master_state <= M_IDLE;
            endcase
        end
    end

    // side channel
    // Trace frames come in and side-channel words go out through two-entry
    // buffers with a registered ready, so neither ready runs through the
    // arbiter, and the side-channel outputs are flops.
    wire        trace_valid;
    wire [31:0] trace_dw;
    wire        trace_last;
    wire        trace_ready;
    wire        side_valid;
    wire [31:0] side_dw;
    wire        side_last;
    wire        side_ready;

    vsw_skid_out #(.WIDTH(33)) trace_in (
        .clk(clk), .rst(rst),
        .in_valid(ts_valid), .in_data({ts_last, ts_dw}), .in_ready(ts_ready),
        .out_valid(trace_valid), .out_data({trace_last, trace_dw}), .out_ready(trace_ready));

    vsw_side_arb side_arb (
        .clk(clk), .rst(rst),
        .rsp_valid(rsp_valid), .rsp_dw(rsp_dw), .rsp_last(rsp_last), .rsp_ready(rsp_ready),
        .ts_valid(trace_valid), .ts_dw(trace_dw), .ts_last(trace_last), .ts_ready(trace_ready),
        .sc_valid(side_valid), .sc_dw(side_dw), .sc_last(side_last), .sc_ready(side_ready));

    vsw_skid_out #(.WIDTH(33)) side_out (
        .clk(clk), .rst(rst),
        .in_valid(side_valid), .in_data({side_last, side_dw}), .in_ready(side_ready),
        .out_valid(sc_valid), .out_data({sc_last, sc_dw}), .out_ready(sc_ready));

    // link status snapshots, one per source clock
    wire [TRAIN_W-1:0]   host_train;
    wire [TRAIN_W-1:0]   soc_train;
    wire [RETRAIN_W-1:0] host_retrain;
    wire [RETRAIN_W-1:0] soc_retrain;
    wire                 host_train_stale;
    wire                 soc_train_stale;
    wire                 host_retrain_stale;
    wire                 soc_retrain_stale;

    vsw_status_snap #(.WIDTH(TRAIN_W), .STAGES(STATUS_STAGES)) host_train_snap (
        .src_clk(hl_rx_clk), .src_rst(hl_rx_rst),
        .src_status({hl_state, hl_up, hl_win_centre, hl_win_width}),
        .clk(clk), .rst(rst), .status(host_train), .stale(host_train_stale));

    vsw_status_snap #(.WIDTH(RETRAIN_W), .STAGES(STATUS_STAGES)) host_retrain_snap (
        .src_clk(hl_ref_clk), .src_rst(hl_ref_rst),
        .src_status({hl_retrain_clock, hl_retrain_framing, hl_retrain_training}),
        .clk(clk), .rst(rst), .status(host_retrain), .stale(host_retrain_stale));

    vsw_status_snap #(.WIDTH(TRAIN_W), .STAGES(STATUS_STAGES)) soc_train_snap (
        .src_clk(sl_rx_clk), .src_rst(sl_rx_rst),
        .src_status({sl_state, sl_up, sl_win_centre, sl_win_width}),
        .clk(clk), .rst(rst), .status(soc_train), .stale(soc_train_stale));

    vsw_status_snap #(.WIDTH(RETRAIN_W), .STAGES(STATUS_STAGES)) soc_retrain_snap (
        .src_clk(sl_ref_clk), .src_rst(sl_ref_rst),
        .src_status({sl_retrain_clock, sl_retrain_framing, sl_retrain_training}),
        .clk(clk), .rst(rst), .status(soc_retrain), .stale(soc_retrain_stale));

    // decode
    // The address is decoded into flops a cycle after the request starts, so
    // the compares stay out of the counter engine's fold enable. The address
    // holds for the whole request, and requests are at least three cycles apart.
    // An access starts in the request's fourth cycle (read_ready).
    wire [7:0] rb_block  = rb_addr[19:12];
    wire [9:0] rb_offset = rb_addr[11:2];
    wire       rb_link   = rb_block == `VSW_RB_HOSTLINK || rb_block == `VSW_RB_SOCLINK;

    reg  [7:0] block;
    reg  [9:0] offset;
    reg        decoded;
    reg        word_ready;
    reg        read_ready;
    reg        mine;
    reg        counter_hit;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            block       <= 8'd0;
            offset      <= 10'd0;
            decoded     <= 1'b0;
            word_ready  <= 1'b0;
            read_ready  <= 1'b0;
            mine        <= 1'b0;
            counter_hit <= 1'b0;
        end else begin
            block       <= rb_block;
            offset      <= rb_offset;
            decoded     <= rb_valid;
            word_ready  <= decoded && rb_valid;
            read_ready  <= word_ready && rb_valid;
            mine        <= rb_block == `VSW_RB_ID || rb_link ||
                           rb_block == `VSW_RB_COUNTERS || rb_block == `VSW_RB_TRACKER;
            counter_hit <= (rb_block == `VSW_RB_COUNTERS && rb_offset < NUM_COUNTERS) ||
                           (rb_link && rb_offset >= 10'h004 && rb_offset <= 10'h007);
        end
    end

    reg        counter_wait;
    wire       access = rb_valid && read_ready && mine && !local_ack && !counter_wait;
    wire       write  = access && rb_write;

    // counters, also read through the link blocks
    wire       counter_read = access && !rb_write && counter_hit;
    wire [4:0] counter_index = block == `VSW_RB_COUNTERS ? offset[4:0] :
                               {2'b11, block == `VSW_RB_SOCLINK, offset[1:0]};
    wire       counter_valid;
    wire [31:0] counter_value;

    vsw_event_counters counters (
        .clk(clk), .rst(rst), .ev(events),
        .clear(write && block == `VSW_RB_COUNTERS && offset < NUM_COUNTERS),
        .clear_index(offset[4:0]),
        .clear_all(write && block == `VSW_RB_COUNTERS && offset == 10'h040),
        .rd_request(counter_read), .rd_index(counter_index),
        .rd_valid(counter_valid), .rd_data(counter_value));

    reg [8:0]  last_stall_port;
    reg        stall_seen;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            counter_wait    <= 1'b0;
            last_stall_port <= 9'd0;
            stall_seen      <= 1'b0;
        end else begin
            if (counter_read)
                counter_wait <= 1'b1;
            else if (counter_valid)
                counter_wait <= 1'b0;
            if (stall_seen_now) begin
                last_stall_port <= stall_port_now;
                stall_seen      <= 1'b1;
            end
        end
    end

    // identity and tracker registers
    // A release is reported busy from its write until the tracker's own busy
    // flag has had time to come back through the relays.
    localparam [4:0] RELEASE_WAIT = 2 * TRACKER_STAGES + 1;

    reg [31:0] scratch;
    reg [4:0]  release_wait;
    wire       release_busy = qrel_busy || release_valid || release_wait != 5'd0;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            scratch         <= 32'd0;
            timeout_setting <= 10'd16;
            cplid_setting   <= 16'd0;
            release_valid   <= 1'b0;
            release_all     <= 1'b0;
            release_index   <= 9'd0;
            release_gen     <= 3'd0;
            release_wait    <= 5'd0;
        end else begin
            release_valid <= 1'b0;
            if (release_valid)
                release_wait <= RELEASE_WAIT;
            else if (release_wait != 5'd0)
                release_wait <= release_wait - 5'd1;

            if (write && block == `VSW_RB_ID && offset == 10'h005)
                scratch <= rb_wdata;
            if (write && block == `VSW_RB_TRACKER) begin
                case (offset)
                    10'h000: timeout_setting <= rb_wdata[9:0];
                    10'h002: cplid_setting   <= rb_wdata[15:0];
                    10'h005: begin
                        release_valid <= 1'b1;
                        release_all   <= rb_wdata[31];
                        release_index <= rb_wdata[8:0];
                        release_gen   <= rb_wdata[14:12];
                    end
                    default: ;
                endcase
            end
        end
    end

    // read data
    function [31:0] link_word(input [TRAIN_W-1:0] train, input train_stale,
                              input [RETRAIN_W-1:0] retrain, input retrain_stale,
                              input [9:0] index);
        begin
            case (index)
                10'h000: link_word = {train_stale, retrain_stale, 21'd0, train[120], 5'd0,
                                      train[123:121]};
                10'h001: link_word = {16'd0, retrain[47:32]};
                10'h002: link_word = {16'd0, retrain[31:16]};
                10'h003: link_word = {16'd0, retrain[15:0]};
                10'h010: link_word = {8'd0, train[7:0], 9'd0, train[70:64]};
                10'h011: link_word = {8'd0, train[15:8], 9'd0, train[77:71]};
                10'h012: link_word = {8'd0, train[23:16], 9'd0, train[84:78]};
                10'h013: link_word = {8'd0, train[31:24], 9'd0, train[91:85]};
                10'h014: link_word = {8'd0, train[39:32], 9'd0, train[98:92]};
                10'h015: link_word = {8'd0, train[47:40], 9'd0, train[105:99]};
                10'h016: link_word = {8'd0, train[55:48], 9'd0, train[112:106]};
                10'h017: link_word = {8'd0, train[63:56], 9'd0, train[119:113]};
                default: link_word = 32'd0;
            endcase
        end
    endfunction

    // block words by offset, then the block select
    reg [31:0] id_word;
    reg [31:0] host_word;
    reg [31:0] soc_word;
    reg [31:0] counter_word;
    reg [31:0] tracker_word;

    always @(posedge clk) begin
        case (offset)
            10'h000: id_word <= MAGIC;
            10'h001: id_word <= VERSION;
            10'h002: id_word <= {16'd0, CORE_MHZ[7:0], 4'd0, SPEED_GRADE[3:0]};
            10'h003: id_word <= {16'd`VSW_NUM_UPS, 16'd`VSW_NUM_DPS};
            10'h004: id_word <= {16'd2304, 16'd`VSW_TRK_ENTRIES};
            10'h005: id_word <= scratch;
            default: id_word <= 32'd0;
        endcase

        host_word <= link_word(host_train, host_train_stale, host_retrain, host_retrain_stale,
                               offset);
        soc_word  <= link_word(soc_train, soc_train_stale, soc_retrain, soc_retrain_stale,
                               offset);

        counter_word <= offset == 10'h041 ? {stall_seen, 22'd0, last_stall_port} : 32'd0;

        case (offset)
            10'h000: tracker_word <= {22'd0, timeout_setting};
            10'h001: tracker_word <= TICK_LOG2[31:0];
            10'h002: tracker_word <= {16'd0, cplid_setting};
            10'h003: tracker_word <= {22'd0, outstanding};
            10'h004: tracker_word <= {22'd0, quarantined};
            10'h005: tracker_word <= {31'd0, release_busy};
            10'h006: tracker_word <= {28'd0, cpl_short, flushing, drop_soc, soc_down};
            default: tracker_word <= 32'd0;
        endcase
    end

    reg [31:0] read_word;

    always @(*) begin
        case (block)
            `VSW_RB_ID:       read_word = id_word;
            `VSW_RB_HOSTLINK: read_word = host_word;
            `VSW_RB_SOCLINK:  read_word = soc_word;
            `VSW_RB_COUNTERS: read_word = counter_word;
            `VSW_RB_TRACKER:  read_word = tracker_word;
            default:          read_word = 32'd0;
        endcase
    end

    // The read word is registered twice, by offset within each block and then
    // by block, because its multiplexer spans every block. Accesses wait for
    // it (read_ready).
    reg [31:0] read_word_q;

    always @(posedge clk)
        read_word_q <= read_word;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            local_ack   <= 1'b0;
            local_rdata <= 32'd0;
        end else begin
            local_ack   <= (access && !counter_read) || counter_valid;
            local_rdata <= counter_valid ? counter_value :
                           access && !rb_write && !counter_read ? read_word_q : 32'd0;
        end
    end
endmodule
