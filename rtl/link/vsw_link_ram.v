// Simple dual-port block RAM with its output register in the EBR.
// A read enabled in cycle c shows on rd_data in cycle c+2 and stays there
// until the next read has passed both stages. Synthesis gets DP16KD cells
// with REGMODE OUTREG, because yosys does not infer the output register and
// the unregistered clock-to-out of the EBR (5.05 ns at speed 7) alone takes
// most of a 160 MHz cycle. Depths of 512 (x36) and 1024 (x18) are mapped.
module vsw_link_ram #(
    parameter WIDTH      = 36,
    parameter DEPTH_LOG2 = 9
) (
    input  wire                  wr_clk,
    input  wire                  wr_en,
    input  wire [DEPTH_LOG2-1:0] wr_addr,
    input  wire [WIDTH-1:0]      wr_data,

    input  wire                  rd_clk,
    input  wire                  rd_en,
    input  wire [DEPTH_LOG2-1:0] rd_addr,
    output wire [WIDTH-1:0]      rd_data
);
`ifdef SYNTHESIS
    // x36 uses both ports as one 36-bit pseudo dual port, x18 writes on A and reads on B
    localparam SLICE  = (DEPTH_LOG2 == 9) ? 36 : 18;
    localparam BLOCKS = (WIDTH + SLICE - 1) / SLICE;
    // the low write address pins are the byte enables at these widths
    localparam [13:0] LOW_ADDR = (DEPTH_LOG2 == 9) ? 14'h000F : 14'h0003;

    wire [BLOCKS*36-1:0] write_bus = {{(BLOCKS*36-WIDTH){1'b0}}, wr_data};
    wire [BLOCKS*36-1:0] read_bus;
    wire [13:0]          write_addr = {wr_addr, {(14-DEPTH_LOG2){1'b0}}} | LOW_ADDR;
    wire [13:0]          read_addr  = {rd_addr, {(14-DEPTH_LOG2){1'b0}}};

    generate
        genvar b;
        for (b = 0; b < BLOCKS; b = b + 1) begin : block
            // x36: DI and DO run over the A pins then the B pins
            wire [35:0] din  = (SLICE == 36) ? write_bus[b*36 +: 36] : {18'd0, write_bus[b*18 +: 18]};
            wire [35:0] dout;

            if (SLICE == 36) begin : wide
                assign read_bus[b*36 +: 36] = dout;
            end else begin : narrow
                assign read_bus[b*18 +: 18] = dout[35:18];
            end

            DP16KD #(
                .DATA_WIDTH_A(SLICE), .DATA_WIDTH_B(SLICE),
                .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
                .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
                .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
                .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
                .GSR("AUTO")
            ) ebr (
                .CLKA(wr_clk), .CEA(wr_en), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0),
                .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
                .ADA0(write_addr[0]), .ADA1(write_addr[1]), .ADA2(write_addr[2]), .ADA3(write_addr[3]),
                .ADA4(write_addr[4]), .ADA5(write_addr[5]), .ADA6(write_addr[6]), .ADA7(write_addr[7]),
                .ADA8(write_addr[8]), .ADA9(write_addr[9]), .ADA10(write_addr[10]), .ADA11(write_addr[11]),
                .ADA12(write_addr[12]), .ADA13(write_addr[13]),
                .DIA0(din[0]), .DIA1(din[1]), .DIA2(din[2]), .DIA3(din[3]), .DIA4(din[4]), .DIA5(din[5]),
                .DIA6(din[6]), .DIA7(din[7]), .DIA8(din[8]), .DIA9(din[9]), .DIA10(din[10]), .DIA11(din[11]),
                .DIA12(din[12]), .DIA13(din[13]), .DIA14(din[14]), .DIA15(din[15]), .DIA16(din[16]),
                .DIA17(din[17]),
                .DIB0(din[18]), .DIB1(din[19]), .DIB2(din[20]), .DIB3(din[21]), .DIB4(din[22]),
                .DIB5(din[23]), .DIB6(din[24]), .DIB7(din[25]), .DIB8(din[26]), .DIB9(din[27]),
                .DIB10(din[28]), .DIB11(din[29]), .DIB12(din[30]), .DIB13(din[31]), .DIB14(din[32]),
                .DIB15(din[33]), .DIB16(din[34]), .DIB17(din[35]),
                .DOA0(dout[0]), .DOA1(dout[1]), .DOA2(dout[2]), .DOA3(dout[3]), .DOA4(dout[4]),
                .DOA5(dout[5]), .DOA6(dout[6]), .DOA7(dout[7]), .DOA8(dout[8]), .DOA9(dout[9]),
                .DOA10(dout[10]), .DOA11(dout[11]), .DOA12(dout[12]), .DOA13(dout[13]), .DOA14(dout[14]),
                .DOA15(dout[15]), .DOA16(dout[16]), .DOA17(dout[17]),
                .CLKB(rd_clk), .CEB(rd_en), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
                .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
                .ADB0(read_addr[0]), .ADB1(read_addr[1]), .ADB2(read_addr[2]), .ADB3(read_addr[3]),
                .ADB4(read_addr[4]), .ADB5(read_addr[5]), .ADB6(read_addr[6]), .ADB7(read_addr[7]),
                .ADB8(read_addr[8]), .ADB9(read_addr[9]), .ADB10(read_addr[10]), .ADB11(read_addr[11]),
                .ADB12(read_addr[12]), .ADB13(read_addr[13]),
                .DOB0(dout[18]), .DOB1(dout[19]), .DOB2(dout[20]), .DOB3(dout[21]), .DOB4(dout[22]),
                .DOB5(dout[23]), .DOB6(dout[24]), .DOB7(dout[25]), .DOB8(dout[26]), .DOB9(dout[27]),
                .DOB10(dout[28]), .DOB11(dout[29]), .DOB12(dout[30]), .DOB13(dout[31]), .DOB14(dout[32]),
                .DOB15(dout[33]), .DOB16(dout[34]), .DOB17(dout[35]));
        end
    endgenerate

    assign rd_data = read_bus[WIDTH-1:0];
`else
    reg [WIDTH-1:0] storage [0:(1<<DEPTH_LOG2)-1];
    reg [WIDTH-1:0] read_latch;
    reg [WIDTH-1:0] read_reg;

    always @(posedge wr_clk)
        if (wr_en)
            storage[wr_addr] <= wr_data;

    always @(posedge rd_clk) begin
        if (rd_en)
            read_latch <= storage[rd_addr];
        read_reg <= read_latch;
    end

    assign rd_data = read_reg;
`endif
endmodule
