// SDRAM controller against the model, saturated with 512-byte blocks
`timescale 1ns/1ps

module tb_sdram #(
    parameter INIT_CYCLES    = 200,
    parameter REFRESH_CYCLES = 1400,
    parameter MODEL_T_RCD    = 2,
    parameter MODEL_T_REFI   = 1562,
    parameter MEM_LOG2       = 16
) (
    input  wire clk,
    input  wire rst,
    input  wire count_enable
);
    wire        ready;
    wire        req_ready;
    reg         req_valid;
    reg         req_write;
    reg  [22:0] req_addr;
    wire        wword_req;
    reg  [63:0] wword_data;
    wire        rword_valid;
    wire [63:0] rword_data;

    wire        sdram_ck, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [11:0] sdram_a;
    wire [3:0]  sdram_dqm;
    wire [31:0] dq_fpga;
    wire [31:0] dq_memory;

    vsw_trace_sdram #(.INIT_CYCLES(INIT_CYCLES), .REFRESH_CYCLES(REFRESH_CYCLES)) dut (
        .clk(clk), .rst(rst), .ready(ready),
        .req_valid(req_valid), .req_write(req_write), .req_addr(req_addr),
        .req_bursts(5'd16), .req_ready(req_ready),
        .wword_req(wword_req), .wword_data(wword_data),
        .rword_valid(rword_valid), .rword_data(rword_data),
        .sdram_ck(sdram_ck), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dq(dq_fpga), .sdram_dqm(sdram_dqm));

    // board: 4 ns from the FPGA's flops to the SDRAM pins, 0.5 ns back
    wire        ck_pin;
    wire [22:0] control_pin;
    assign #4.0 ck_pin = sdram_ck;
    assign #4.0 control_pin = {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                               sdram_ba, sdram_a, sdram_dqm};
    assign #4.0 dq_memory = dut.dq_release[0] ? 32'bz : dq_fpga;
    assign #0.5 dq_fpga = memory.dq_drive ? dq_memory : 32'bz;

    sdram_model #(.MEM_LOG2(MEM_LOG2), .INIT_WAIT(INIT_CYCLES / 2),
                  .T_RCD(MODEL_T_RCD), .T_REFI(MODEL_T_REFI)) memory (
        .clk(ck_pin), .cke(control_pin[22]), .cs_n(control_pin[21]), .ras_n(control_pin[20]),
        .cas_n(control_pin[19]), .we_n(control_pin[18]), .ba(control_pin[17:16]),
        .a(control_pin[15:4]), .dq(dq_memory), .dqm(control_pin[3:0]));

    // Blocks: write blocks 0..7, then write block n+8 and read block n,
    // alternately, over a 4096-block space spread across banks and rows.
    function [31:0] pattern(input [22:0] beat_address, input [15:0] pass);
        pattern = {pass[3:0], beat_address, 5'd0} ^ 32'h5A3C_96E1;
    endfunction

    reg [15:0] write_block;
    reg [15:0] read_block;
    reg [22:0] write_address;
    reg [22:0] read_address;
    reg [5:0]  read_word;
    reg        next_is_read;

    wire [22:0] write_base = {7'd0, write_block[8:0], 7'd0};
    wire [22:0] read_base  = {7'd0, read_block[8:0], 7'd0};

    integer cycles;
    integer data_errors;
    integer words_checked;
    integer beats_at_start;
    integer beats_at_end;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            req_valid     <= 1'b0;
            req_write     <= 1'b0;
            req_addr      <= 23'd0;
            write_block   <= 16'd0;
            read_block    <= 16'd0;
            next_is_read  <= 1'b0;
            write_address <= 23'd0;
            wword_data    <= 64'd0;
        end else begin
            // like the ring, ask only while the controller is idle
            if (req_valid && req_ready)
                req_valid <= 1'b0;
            else if (!req_valid && req_ready) begin
                if (next_is_read && read_block + 16'd8 <= write_block) begin
                    req_valid    <= 1'b1;
                    req_write    <= 1'b0;
                    req_addr     <= read_base;
                    read_block   <= read_block + 16'd1;
                    next_is_read <= 1'b0;
                end else begin
                    req_valid     <= 1'b1;
                    req_write     <= 1'b1;
                    req_addr      <= write_base;
                    write_address <= write_base;
                    write_block   <= write_block + 16'd1;
                    next_is_read  <= write_block >= 16'd7;
                end
            end
            if (wword_req) begin
                wword_data    <= {pattern(write_address, write_block - 16'd1),
                                  pattern(write_address + 23'd1, write_block - 16'd1)};
                write_address <= write_address + 23'd2;
            end
        end
    end

    // read check
    reg [22:0] check_address;
    reg [15:0] check_block;
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            data_errors   <= 0;
            words_checked <= 0;
            read_word     <= 6'd0;
            check_block   <= 16'd0;
        end else if (rword_valid) begin
            check_address = {7'd0, check_block[8:0], 7'd0} + {16'd0, read_word, 1'b0};
            if (rword_data !== {pattern(check_address, check_block + 16'd0),
                                pattern(check_address + 23'd1, check_block + 16'd0)}) begin
                data_errors <= data_errors + 1;
                if (data_errors < 5)
                    $display("%t data error block %0d word %0d: %h", $time, check_block, read_word, rword_data);
            end
            words_checked <= words_checked + 1;
            read_word <= read_word + 6'd1;
            if (read_word == 6'd63)
                check_block <= check_block + 16'd1;
        end
    end

    // efficiency window
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            cycles <= 0;
            beats_at_start <= 0;
            beats_at_end <= 0;
        end else if (count_enable) begin
            if (cycles == 0)
                beats_at_start <= (memory.reads + memory.writes) * 8;
            cycles <= cycles + 1;
            beats_at_end <= (memory.reads + memory.writes) * 8;
        end
    end
endmodule
