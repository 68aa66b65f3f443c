// Trace unit with the SDRAM model and a side-channel sink that logs to a file
`timescale 1ns/1ps

module tb_trace #(
    parameter SLOTS_LOG2  = 2,
    parameter INIT_CYCLES = 200,
    parameter MEM_LOG2    = 16,
    parameter TAP_RELAYS  = 0
) (
    input  wire         core_clk,
    input  wire         core_rst,
    input  wire         sdram_clk,
    input  wire         sdram_rst,
    input  wire         ref_clk,
    input  wire         ref_rst,

    input  wire         dn_tr_valid,
    input  wire         dn_tr_dir,
    input  wire [151:0] dn_tr_nh,
    input  wire [8:0]   dn_tr_port,
    input  wire [2:0]   dn_tr_decision,
    input  wire         up_tr_valid,
    input  wire         up_tr_dir,
    input  wire [151:0] up_tr_nh,
    input  wire [8:0]   up_tr_port,
    input  wire [2:0]   up_tr_decision,

    input  wire         rb_valid,
    input  wire         rb_write,
    input  wire [19:0]  rb_addr,
    input  wire [31:0]  rb_wdata,
    output wire         rb_ack,
    output wire [31:0]  rb_rdata,

    input  wire [1:0]   sink_mode
);
    wire        ts_valid;
    wire [31:0] ts_dw;
    wire        ts_last;
    reg         ts_ready;

    wire        sdram_ck, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [11:0] sdram_a;
    wire [3:0]  sdram_dqm;
    wire [31:0] dq_fpga;
    wire [31:0] dq_memory;

    // taps through relay registers as in the top level
    wire [165:0] dn_tap, up_tap;

    generate
        if (TAP_RELAYS > 0) begin : relays
            vsw_relay #(.WIDTH(166), .STAGES(TAP_RELAYS)) dn_relay (
                .clk(core_clk),
                .in_data({dn_tr_valid, dn_tr_dir, dn_tr_nh, dn_tr_port, dn_tr_decision}),
                .out_data(dn_tap));
            vsw_relay #(.WIDTH(166), .STAGES(TAP_RELAYS)) up_relay (
                .clk(core_clk),
                .in_data({up_tr_valid, up_tr_dir, up_tr_nh, up_tr_port, up_tr_decision}),
                .out_data(up_tap));
        end else begin : direct
            assign dn_tap = {dn_tr_valid, dn_tr_dir, dn_tr_nh, dn_tr_port, dn_tr_decision};
            assign up_tap = {up_tr_valid, up_tr_dir, up_tr_nh, up_tr_port, up_tr_decision};
        end
    endgenerate

    vsw_trace #(.SLOTS_LOG2(SLOTS_LOG2), .INIT_CYCLES(INIT_CYCLES), .BUILD_ID(32'h0000_0042),
                .TAP_DELAY(TAP_RELAYS)) dut (
        .core_clk(core_clk), .core_rst(core_rst), .sdram_clk(sdram_clk), .sdram_rst(sdram_rst),
        .ref_clk(ref_clk), .ref_rst(ref_rst),
        .dn_tr_valid(dn_tap[165]), .dn_tr_dir(dn_tap[164]), .dn_tr_nh(dn_tap[163:12]),
        .dn_tr_port(dn_tap[11:3]), .dn_tr_decision(dn_tap[2:0]),
        .up_tr_valid(up_tap[165]), .up_tr_dir(up_tap[164]), .up_tr_nh(up_tap[163:12]),
        .up_tr_port(up_tap[11:3]), .up_tr_decision(up_tap[2:0]),
        .rb_valid(rb_valid), .rb_write(rb_write), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
        .rb_ack(rb_ack), .rb_rdata(rb_rdata),
        .ts_valid(ts_valid), .ts_dw(ts_dw), .ts_last(ts_last), .ts_ready(ts_ready),
        .sdram_ck(sdram_ck), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dq(dq_fpga), .sdram_dqm(sdram_dqm));

    // board: 4 ns from the FPGA's flops to the SDRAM pins, 0.5 ns back
    wire        ck_pin;
    wire [22:0] control_pin;
    assign #4.0 ck_pin = sdram_ck;
    assign #4.0 control_pin = {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                               sdram_ba, sdram_a, sdram_dqm};
    assign #4.0 dq_memory = dut.controller.dq_release[0] ? 32'bz : dq_fpga;
    assign #0.5 dq_fpga = memory.dq_drive ? dq_memory : 32'bz;

    sdram_model #(.MEM_LOG2(MEM_LOG2), .INIT_WAIT(INIT_CYCLES / 2)) memory (
        .clk(ck_pin), .cke(control_pin[22]), .cs_n(control_pin[21]), .ras_n(control_pin[20]),
        .cas_n(control_pin[19]), .we_n(control_pin[18]), .ba(control_pin[17:16]),
        .a(control_pin[15:4]), .dq(dq_memory), .dqm(control_pin[3:0]));

    // side-channel sink: mode 0 always ready, 1 ready three cycles in four
    // at random, 2 stalled
    integer sink_file;
    integer sink_words;
    reg [15:0] lfsr;
    reg [8*256-1:0] sink_name;
    initial begin
        sink_words = 0;
        lfsr = 16'hACE1;
        if (!$value$plusargs("sink_file=%s", sink_name))
            sink_name = "sink.txt";
        sink_file = $fopen(sink_name, "w");
    end

    always @(posedge core_clk) begin
        lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        if (ts_valid && ts_ready) begin
            $fwrite(sink_file, "%h %0d\n", ts_dw, ts_last);
            sink_words = sink_words + 1;
            if (ts_last)
                $fflush(sink_file);
        end
    end

    always @(*) begin
        case (sink_mode)
        2'd0: ts_ready = 1'b1;
        2'd1: ts_ready = lfsr[1:0] != 2'b00;
        default: ts_ready = 1'b0;
        endcase
    end
endmodule
