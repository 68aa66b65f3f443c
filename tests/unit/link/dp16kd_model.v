// DP16KD model for the two configurations of vsw_link_ram: 512x36 pseudo dual
// port (write on A, read on B, data over the A then B pins) and 1024x18 with
// writes on A and reads on B. Byte enables sit on the low write address pins,
// as in yosys's own DP16KD mapping. Any other configuration stops the simulation.
`timescale 1ns/1ps
module DP16KD #(
    parameter DATA_WIDTH_A = 18,
    parameter DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
    parameter GSR = "ENABLED"
) (
    input DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input CEA, OCEA, CLKA, WEA, RSTA,
    input CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input CEB, OCEB, CLKB, WEB, RSTB,
    input CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
    localparam WIDE = DATA_WIDTH_A == 36;

    wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                       DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                       DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

    // the array in 9-bit lanes, so both widths address the same bits
    reg  [8:0]  lane [0:2047];
    reg  [35:0] latch;
    reg  [35:0] out_reg;
    integer     k;

    initial begin
        if (!((DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36) || (DATA_WIDTH_A == 18 && DATA_WIDTH_B == 18)) ||
            REGMODE_A != REGMODE_B) begin
            $display("ERROR DP16KD model: unsupported configuration");
            $finish;
        end
    end

    // writes on port A only
    wire [35:0] write_word = WIDE ? {dib, dia} : {18'd0, dia};
    wire [3:0]  write_lanes = WIDE ? ada[3:0] : {2'b00, ada[1:0]};
    wire [10:0] write_base = WIDE ? {ada[13:5], 2'b00} : {ada[13:4], 1'b0};

    always @(posedge CLKA)
        if (CEA && WEA && !RSTA)
            for (k = 0; k < 4; k = k + 1)
                if (write_lanes[k])
                    lane[write_base + k] <= write_word[k*9 +: 9];

    // reads on port B, the output register loaded from the latch
    wire [10:0] read_base = WIDE ? {adb[13:5], 2'b00} : {adb[13:4], 1'b0};

    always @(posedge CLKB) begin
        if (CEB && !WEB)
            latch <= WIDE ? {lane[read_base + 3], lane[read_base + 2], lane[read_base + 1], lane[read_base]} :
                            {18'd0, lane[read_base + 1], lane[read_base]};
        if (OCEB)
            out_reg <= latch;
    end

    wire [35:0] read_word = (REGMODE_B == "OUTREG") ? out_reg : latch;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = WIDE ? read_word[17:0] : 18'd0;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = WIDE ? read_word[35:18] : read_word[17:0];
endmodule
