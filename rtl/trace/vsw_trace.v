// TLP trace unit: capture, SDRAM ring and packetized readout.
// Both route engines' taps are filtered and numbered in the core clock, pass
// through the SDRAM ring as 32-byte records and come back as 65,536-byte
// packets for the side channel. Register block VSW_RB_TRACE holds the
// filter, the start, stop and clear control and the counters.
`include "vsw_defs.vh"

module vsw_trace #(
    parameter SLOTS_LOG2     = 9,
    parameter INIT_CYCLES    = 20000,
    parameter [31:0] BUILD_ID = 32'h0000_0000,
    parameter PINS           = 1,
    parameter CLOCK_PIN      = 1,
    parameter TAP_DELAY      = 0
) (
    input  wire        core_clk,
    input  wire        core_rst,
    input  wire        sdram_clk,
    input  wire        sdram_rst,
    input  wire        ref_clk,
    input  wire        ref_rst,

    input  wire        dn_tr_valid,
    input  wire        dn_tr_dir,
    input  wire [`VSW_NH_W-1:0] dn_tr_nh,
    input  wire [8:0]  dn_tr_port,
    input  wire [2:0]  dn_tr_decision,
    input  wire        up_tr_valid,
    input  wire        up_tr_dir,
    input  wire [`VSW_NH_W-1:0] up_tr_nh,
    input  wire [8:0]  up_tr_port,
    input  wire [2:0]  up_tr_decision,

    input  wire        rb_valid,
    input  wire        rb_write,
    input  wire [19:0] rb_addr,
    input  wire [31:0] rb_wdata,
    output reg         rb_ack,
    output reg  [31:0] rb_rdata,

    output wire        ts_valid,
    output wire [31:0] ts_dw,
    output wire        ts_last,
    input  wire        ts_ready,

    output wire        sdram_ck,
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
    localparam SLOTS = 1 << SLOTS_LOG2;

    // resets
    // The ring's SDRAM side also resets with the core, because the FIFO
    // pointers on both sides must restart together.
    wire ring_rst;
    wire down;
    reg  down_fifo;

    vsw_reset_sync ring_reset (.clk(sdram_clk), .rst_in(sdram_rst | core_rst), .rst_out(ring_rst));
    vsw_sync2 #(.WIDTH(1), .RESET_VALUE(1)) sync_down (
        .clk(core_clk), .rst(core_rst), .d(ring_rst), .q(down));

    // The core-side FIFO resets follow a copy of down one cycle later, which
    // keeps the logic's copy off their large reset net. Capture and readout
    // stop on down itself, so they never move a record in the cycle between.
    // The copy is set by core_rst, so it alone is the FIFOs' core-side reset.
    // Each FIFO samples it into the SDRAM clock, and a single flop with no
    // gate in front keeps that crossing short.
    always @(posedge core_clk or posedge core_rst)
        if (core_rst)
            down_fifo <= 1'b1;
        else
            down_fifo <= down;

    // timestamp
    wire [63:0] timestamp;
    wire [2:0]  ticks;

    vsw_trace_timebase timebase (
        .ref_clk(ref_clk), .ref_rst(ref_rst), .core_clk(core_clk), .core_rst(core_rst),
        .timestamp(timestamp), .ticks(ticks));

    // The taps reach us through TAP_DELAY relay registers, so the filters
    // take a timestamp delayed by as many cycles. Each record then carries
    // the time of its dispatch.
    wire [63:0] tap_timestamp;

    generate
        if (TAP_DELAY > 0) begin : tap_time
            vsw_relay #(.WIDTH(64), .STAGES(TAP_DELAY)) timestamp_delay (
                .clk(core_clk), .in_data(timestamp), .out_data(tap_timestamp));
        end else begin : tap_time_direct
            assign tap_timestamp = timestamp;
        end
    endgenerate

    // registers
    reg        run;
    reg        clear_pending;
    reg        start_refused;
    reg [31:0] refused_starts;
    reg [31:0] session;
    reg [1:0]  dir_enable;
    reg [7:0]  type_mask;
    reg        port_enable;
    reg        addr_enable;
    reg [8:0]  port_low;
    reg [8:0]  port_high;
    reg [63:0] addr_low;
    reg [63:0] addr_high;
    reg [9:0]  bucket_depth;
    reg [31:0] timestamp_high;
    reg [31:0] next_index_high;

    reg        sticky_rate;
    reg        sticky_full;
    reg        sticky_lost;
    reg [31:0] lost_count;
    reg [31:0] ring_records;
    reg [9:0]  ring_slots;
    reg [9:0]  high_watermark;
    reg        down_seen;

    // capture
    wire        record_write;
    wire [63:0] record_data;
    wire        record_full;
    wire        close_write;
    wire [138:0] close_data;
    wire        close_full;
    wire [2:0]  close_free;
    wire [63:0] next_index;
    wire [31:0] accepted_count;
    wire [31:0] rate_drop_count;
    wire [31:0] full_drop_count;
    wire        rate_drop_event;
    wire        full_drop_event;
    wire        record_loaded;
    wire        slot_closed;
    wire        open_slot_busy;
    wire        drained;
    wire        clear;

    vsw_trace_capture capture (
        .clk(core_clk), .rst(core_rst), .down(down), .clear(clear), .run(run),
        .timestamp(tap_timestamp), .ticks(ticks),
        .dir_enable(dir_enable), .type_mask(type_mask),
        .port_enable(port_enable), .port_low(port_low), .port_high(port_high),
        .addr_enable(addr_enable), .addr_low(addr_low), .addr_high(addr_high),
        .bucket_depth(bucket_depth),
        .dn_tr_valid(dn_tr_valid), .dn_tr_dir(dn_tr_dir), .dn_tr_nh(dn_tr_nh),
        .dn_tr_port(dn_tr_port), .dn_tr_decision(dn_tr_decision),
        .up_tr_valid(up_tr_valid), .up_tr_dir(up_tr_dir), .up_tr_nh(up_tr_nh),
        .up_tr_port(up_tr_port), .up_tr_decision(up_tr_decision),
        .record_write(record_write), .record_data(record_data), .record_full(record_full),
        .close_write(close_write), .close_data(close_data), .close_full(close_full),
        .close_settled(close_free == 3'd4),
        .next_index(next_index), .accepted_count(accepted_count),
        .rate_drop_count(rate_drop_count), .full_drop_count(full_drop_count),
        .rate_drop_event(rate_drop_event), .full_drop_event(full_drop_event),
        .record_loaded(record_loaded), .slot_closed(slot_closed),
        .open_slot_busy(open_slot_busy), .drained(drained));

    // core to SDRAM
    wire        record_empty;
    wire [9:0]  record_count;
    wire        record_read;
    wire [63:0] record_out;
    wire        close_empty;
    wire        close_read;
    wire [138:0] close_out;
    wire [9:0]  record_free;
    wire [2:0]  close_count;
    wire        out_full;
    wire [SLOTS_LOG2:0] slots_used;

    vsw_afifo #(.WIDTH(64), .DEPTH_LOG2(9), .COMMIT(0), .RD_DECODE_REG(1)) record_fifo (
        .wr_clk(core_clk), .wr_rst(down_fifo), .wr_en(record_write), .wr_data(record_data),
        .wr_commit(1'b0), .wr_rollback(1'b0), .wr_full(record_full), .wr_free(record_free),
        .rd_clk(sdram_clk), .rd_rst(ring_rst), .rd_en(record_read), .rd_data(record_out),
        .rd_empty(record_empty), .rd_count(record_count));

    vsw_afifo #(.WIDTH(139), .DEPTH_LOG2(2), .COMMIT(0), .RD_DECODE_REG(1)) close_fifo (
        .wr_clk(core_clk), .wr_rst(down_fifo), .wr_en(close_write), .wr_data(close_data),
        .wr_commit(1'b0), .wr_rollback(1'b0), .wr_full(close_full), .wr_free(close_free),
        .rd_clk(sdram_clk), .rd_rst(ring_rst), .rd_en(close_read), .rd_data(close_out),
        .rd_empty(close_empty), .rd_count(close_count));

    // ring and SDRAM controller
    wire        out_write;
    wire [63:0] out_data;
    wire [9:0]  out_free;
    wire        req_valid;
    wire        req_write;
    wire [22:0] req_addr;
    wire [4:0]  req_bursts;
    wire        req_ready;
    wire        wword_req;
    wire [63:0] wword_data;
    wire        rword_valid;
    wire [63:0] rword_data;
    wire        sdram_ready;

    vsw_trace_ring #(.SLOTS_LOG2(SLOTS_LOG2)) ring (
        .clk(sdram_clk), .rst(ring_rst),
        .record_count(record_count),
        .record_read(record_read), .record_data(record_out),
        .close_empty(close_empty), .close_read(close_read), .close_data(close_out),
        .out_free(out_free), .out_write(out_write), .out_data(out_data),
        .req_valid(req_valid), .req_write(req_write), .req_addr(req_addr),
        .req_bursts(req_bursts), .req_ready(req_ready),
        .wword_req(wword_req), .wword_data(wword_data),
        .rword_valid(rword_valid), .rword_data(rword_data),
        .slots_used(slots_used));

    vsw_trace_sdram #(.INIT_CYCLES(INIT_CYCLES), .PINS(PINS), .CLOCK_PIN(CLOCK_PIN)) controller (
        .clk(sdram_clk), .rst(sdram_rst), .ready(sdram_ready),
        .req_valid(req_valid), .req_write(req_write), .req_addr(req_addr),
        .req_bursts(req_bursts), .req_ready(req_ready),
        .wword_req(wword_req), .wword_data(wword_data),
        .rword_valid(rword_valid), .rword_data(rword_data),
        .sdram_ck(sdram_ck), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dq(sdram_dq), .sdram_dqm(sdram_dqm));

    // SDRAM to core
    wire        fifo_empty;
    wire [9:0]  fifo_count;
    wire        fifo_read;
    wire [63:0] fifo_data;

    vsw_afifo #(.WIDTH(64), .DEPTH_LOG2(9), .COMMIT(0), .RD_DECODE_REG(1)) readout_fifo (
        .wr_clk(sdram_clk), .wr_rst(ring_rst), .wr_en(out_write), .wr_data(out_data),
        .wr_commit(1'b0), .wr_rollback(1'b0), .wr_full(out_full), .wr_free(out_free),
        .rd_clk(core_clk), .rd_rst(down_fifo), .rd_en(fifo_read), .rd_data(fifo_data),
        .rd_empty(fifo_empty), .rd_count(fifo_count));

    wire sdram_ready_core;

    vsw_sync2 #(.WIDTH(1)) sync_ready (
        .clk(core_clk), .rst(core_rst), .d(sdram_ready), .q(sdram_ready_core));

    // readout
    wire [31:0] delivered_count;
    wire [31:0] packet_count;
    wire        record_delivered;
    wire        slot_done;
    wire        packet_active;
    wire        readout_stopped;
    wire [31:0] dropped_total = rate_drop_count + full_drop_count + lost_count;
    wire [15:0] status;
    wire        frame_valid;
    wire [31:0] frame_dw;
    wire        frame_last;
    wire        frame_ready;

    vsw_trace_readout readout (
        .clk(core_clk), .rst(core_rst), .down(down), .clear(clear),
        .fifo_empty(fifo_empty), .fifo_count(fifo_count), .fifo_read(fifo_read), .fifo_data(fifo_data),
        .session(session), .build_id(BUILD_ID),
        .filtered_snapshot(next_index[31:0]), .accepted_snapshot(accepted_count),
        .dropped_snapshot(dropped_total), .status_snapshot(status),
        .high_watermark(high_watermark),
        .ts_valid(frame_valid), .ts_dw(frame_dw), .ts_last(frame_last), .ts_ready(frame_ready),
        .delivered_count(delivered_count), .packet_count(packet_count),
        .record_delivered(record_delivered), .slot_done(slot_done),
        .packet_active(packet_active), .idle(readout_stopped));

    // The frame output buffer gives the readout a registered ready and the
    // register unit flops on every frame signal. The readout counts as idle
    // only once the buffer has emptied too.
    vsw_skid_out #(.WIDTH(33)) frame_out (
        .clk(core_clk), .rst(core_rst),
        .in_valid(frame_valid), .in_data({frame_last, frame_dw}), .in_ready(frame_ready),
        .out_valid(ts_valid), .out_data({ts_last, ts_dw}), .out_ready(ts_ready));

    wire readout_idle = readout_stopped && !ts_valid;

    // ring accounting
    // Record events reach the accounting a cycle late to keep the readout's
    // and the capture's decisions off the counters' adders. Neither side moves
    // a record while down, so at its rising edge only the delayed events are
    // still due.
    reg loaded_late;
    reg delivered_late;
    wire down_rise = down && !down_seen;
    wire [31:0] records_in_ring = ring_records + {31'd0, loaded_late} - {31'd0, delivered_late};
    wire [9:0] slots_next = ring_slots + {9'd0, slot_closed} - {9'd0, slot_done};

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            down_seen      <= 1'b1;
            loaded_late    <= 1'b0;
            delivered_late <= 1'b0;
            ring_slots     <= 10'd0;
            ring_records   <= 32'd0;
            lost_count     <= 32'd0;
            high_watermark <= 10'd0;
            sticky_rate    <= 1'b0;
            sticky_full    <= 1'b0;
            sticky_lost    <= 1'b0;
        end else begin
            down_seen      <= down;
            loaded_late    <= record_loaded;
            delivered_late <= record_delivered;

            if (down_rise) begin
                ring_slots   <= {9'd0, packet_active && !slot_done};
                ring_records <= 32'd0;
                lost_count   <= lost_count + records_in_ring;
                if (records_in_ring != 32'd0)
                    sticky_lost <= 1'b1;
            end else begin
                ring_slots   <= slots_next;
                ring_records <= records_in_ring;
            end

            if (slots_next > high_watermark && !down_rise)
                high_watermark <= slots_next;
            if (rate_drop_event)
                sticky_rate <= 1'b1;
            if (full_drop_event)
                sticky_full <= 1'b1;

            if (clear) begin
                lost_count     <= 32'd0;
                high_watermark <= 10'd0;
                sticky_rate    <= 1'b0;
                sticky_full    <= 1'b0;
                sticky_lost    <= 1'b0;
            end
        end
    end

    // stop and clear
    // A clear waits for the ring to drain, or goes at once while the SDRAM
    // side is in reset because the ring is then lost anyway. It is a
    // registered pulse because it fans out to every counter.
    reg clear_pulse;
    assign clear = clear_pulse;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst)
            clear_pulse <= 1'b0;
        else
            clear_pulse <= clear_pending && !clear_pulse && !run && (drained || down) &&
                           ring_slots == 10'd0 && readout_idle && !packet_active;
    end

    wire [15:0] status_now = {5'd0,
                               start_refused,
                               sticky_lost,
                               sticky_full,
                               sticky_rate,
                               clear_pending,
                               run,
                               !readout_idle,
                               down || !sdram_ready_core,
                               sticky_rate | sticky_full | sticky_lost,
                               ring_slots >= SLOTS[9:0] - 10'd1,
                               ring_slots != 10'd0 || open_slot_busy};

    // Status is registered, so the header snapshot and the register read see
    // it a cycle late.
    reg [15:0] status_held;
    assign status = status_held;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst)
            status_held <= 16'd0;
        else
            status_held <= status_now;


    // Status outputs of the shared FIFOs and the ring that this unit has no use for
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, record_free, close_count, out_full, slots_used,
                    record_empty, rb_addr[1:0]};
    /* verilator lint_on UNUSEDSIGNAL */

    // register bus
    wire       rb_hit = rb_valid && rb_addr[19:12] == `VSW_RB_TRACE && !rb_ack;
    wire [9:0] rb_word = rb_addr[11:2];
    reg [31:0] read_value;

    always @(*) begin
        case (rb_word)
        10'h000: read_value = 32'h3152_5456;
        10'h001: read_value = 32'h0001_0000;
        10'h002: read_value = BUILD_ID;
        10'h003: read_value = {31'd0, run};
        10'h004: read_value = {16'd0, status};
        10'h005: read_value = session;
        10'h006: read_value = {16'd0, type_mask, 4'd0, addr_enable, port_enable, dir_enable};
        10'h007: read_value = {7'd0, port_high, 7'd0, port_low};
        10'h008: read_value = addr_low[31:0];
        10'h009: read_value = addr_low[63:32];
        10'h00A: read_value = addr_high[31:0];
        10'h00B: read_value = addr_high[63:32];
        10'h00C: read_value = {22'd0, bucket_depth};
        10'h010: read_value = next_index[31:0];
        10'h011: read_value = next_index_high;
        10'h012: read_value = accepted_count;
        10'h013: read_value = dropped_total;
        10'h014: read_value = rate_drop_count;
        10'h015: read_value = full_drop_count;
        10'h016: read_value = lost_count;
        10'h017: read_value = delivered_count;
        10'h018: read_value = packet_count;
        10'h019: read_value = {22'd0, ring_slots};
        10'h01A: read_value = {22'd0, high_watermark};
        10'h01B: read_value = refused_starts;
        10'h01C: read_value = timestamp[31:0];
        10'h01D: read_value = timestamp_high;
        default: read_value = 32'd0;
        endcase
    end

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            rb_ack         <= 1'b0;
            rb_rdata       <= 32'd0;
            run            <= 1'b0;
            clear_pending  <= 1'b0;
            start_refused  <= 1'b0;
            refused_starts <= 32'd0;
            session        <= 32'd1;
            dir_enable     <= 2'b11;
            type_mask      <= 8'hFF;
            port_enable    <= 1'b0;
            addr_enable    <= 1'b0;
            port_low       <= 9'd0;
            port_high      <= 9'h1FF;
            addr_low       <= 64'd0;
            addr_high      <= {64{1'b1}};
            bucket_depth   <= 10'd16;
            timestamp_high <= 32'd0;
            next_index_high <= 32'd0;
        end else begin
            rb_ack   <= rb_hit;
            rb_rdata <= (rb_hit && !rb_write) ? read_value : 32'd0;

            if (clear) begin
                clear_pending <= 1'b0;
                session       <= session + 32'd1;
            end

            // a low-half read latches the high half, so the pair is one value
            if (rb_hit && !rb_write && rb_word == 10'h01C)
                timestamp_high <= timestamp[63:32];
            if (rb_hit && !rb_write && rb_word == 10'h010)
                next_index_high <= next_index[63:32];

            if (rb_hit && rb_write) begin
                case (rb_word)
                10'h003: begin
                    if (rb_wdata[1]) begin
                        run <= 1'b0;
                        clear_pending <= 1'b1;
                    end else if (!rb_wdata[0] || !clear_pending) begin
                        run <= rb_wdata[0];
                        if (rb_wdata[0])
                            start_refused <= 1'b0;
                    end else begin
                        start_refused  <= 1'b1;
                        refused_starts <= refused_starts + 32'd1;
                    end
                end
                10'h006: begin
                    dir_enable  <= rb_wdata[1:0];
                    port_enable <= rb_wdata[2];
                    addr_enable <= rb_wdata[3];
                    type_mask   <= rb_wdata[15:8];
                end
                10'h007: begin
                    port_low  <= rb_wdata[8:0];
                    port_high <= rb_wdata[24:16];
                end
                10'h008: addr_low[31:0]   <= rb_wdata;
                10'h009: addr_low[63:32]  <= rb_wdata;
                10'h00A: addr_high[31:0]  <= rb_wdata;
                10'h00B: addr_high[63:32] <= rb_wdata;
                10'h00C: bucket_depth     <= rb_wdata[9:0];
                default: ;
                endcase
            end
        end
    end
endmodule
