// Behavioural model of the ECP5 DP16KD for netlist simulation, since yosys
// ships this cell as a black box. It covers the widths that synthesis and
// vsw_link_ram produce (1, 2 and 4 on both ports alike, 9, 18 and 36) and stops
// on any other.
`timescale 1ps/1ps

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
    parameter CLKAMUX = "CLKA",
    parameter CLKBMUX = "CLKB",
    parameter GSR = "ENABLED",
    parameter [319:0] INITVAL_00 = 320'h0,
    parameter [319:0] INITVAL_01 = 320'h0,
    parameter [319:0] INITVAL_02 = 320'h0,
    parameter [319:0] INITVAL_03 = 320'h0,
    parameter [319:0] INITVAL_04 = 320'h0,
    parameter [319:0] INITVAL_05 = 320'h0,
    parameter [319:0] INITVAL_06 = 320'h0,
    parameter [319:0] INITVAL_07 = 320'h0,
    parameter [319:0] INITVAL_08 = 320'h0,
    parameter [319:0] INITVAL_09 = 320'h0,
    parameter [319:0] INITVAL_0A = 320'h0,
    parameter [319:0] INITVAL_0B = 320'h0,
    parameter [319:0] INITVAL_0C = 320'h0,
    parameter [319:0] INITVAL_0D = 320'h0,
    parameter [319:0] INITVAL_0E = 320'h0,
    parameter [319:0] INITVAL_0F = 320'h0,
    parameter [319:0] INITVAL_10 = 320'h0,
    parameter [319:0] INITVAL_11 = 320'h0,
    parameter [319:0] INITVAL_12 = 320'h0,
    parameter [319:0] INITVAL_13 = 320'h0,
    parameter [319:0] INITVAL_14 = 320'h0,
    parameter [319:0] INITVAL_15 = 320'h0,
    parameter [319:0] INITVAL_16 = 320'h0,
    parameter [319:0] INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0,
    parameter [319:0] INITVAL_19 = 320'h0,
    parameter [319:0] INITVAL_1A = 320'h0,
    parameter [319:0] INITVAL_1B = 320'h0,
    parameter [319:0] INITVAL_1C = 320'h0,
    parameter [319:0] INITVAL_1D = 320'h0,
    parameter [319:0] INITVAL_1E = 320'h0,
    parameter [319:0] INITVAL_1F = 320'h0,
    parameter [319:0] INITVAL_20 = 320'h0,
    parameter [319:0] INITVAL_21 = 320'h0,
    parameter [319:0] INITVAL_22 = 320'h0,
    parameter [319:0] INITVAL_23 = 320'h0,
    parameter [319:0] INITVAL_24 = 320'h0,
    parameter [319:0] INITVAL_25 = 320'h0,
    parameter [319:0] INITVAL_26 = 320'h0,
    parameter [319:0] INITVAL_27 = 320'h0,
    parameter [319:0] INITVAL_28 = 320'h0,
    parameter [319:0] INITVAL_29 = 320'h0,
    parameter [319:0] INITVAL_2A = 320'h0,
    parameter [319:0] INITVAL_2B = 320'h0,
    parameter [319:0] INITVAL_2C = 320'h0,
    parameter [319:0] INITVAL_2D = 320'h0,
    parameter [319:0] INITVAL_2E = 320'h0,
    parameter [319:0] INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0,
    parameter [319:0] INITVAL_31 = 320'h0,
    parameter [319:0] INITVAL_32 = 320'h0,
    parameter [319:0] INITVAL_33 = 320'h0,
    parameter [319:0] INITVAL_34 = 320'h0,
    parameter [319:0] INITVAL_35 = 320'h0,
    parameter [319:0] INITVAL_36 = 320'h0,
    parameter [319:0] INITVAL_37 = 320'h0,
    parameter [319:0] INITVAL_38 = 320'h0,
    parameter [319:0] INITVAL_39 = 320'h0,
    parameter [319:0] INITVAL_3A = 320'h0,
    parameter [319:0] INITVAL_3B = 320'h0,
    parameter [319:0] INITVAL_3C = 320'h0,
    parameter [319:0] INITVAL_3D = 320'h0,
    parameter [319:0] INITVAL_3E = 320'h0,
    parameter [319:0] INITVAL_3F = 320'h0,
    parameter unused = 0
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
    localparam NARROW = DATA_WIDTH_A == 1 || DATA_WIDTH_A == 2 || DATA_WIDTH_A == 4;
    localparam ASYNC = RESETMODE == "ASYNC";

    wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                       DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                       DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

    wire clka = (CLKAMUX == "INV") ? ~CLKA : CLKA;
    wire clkb = (CLKBMUX == "INV") ? ~CLKB : CLKB;

    // chip selects against the decode string's last three characters
    wire sela = {CSA2, CSA1, CSA0} == {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
    wire selb = {CSB2, CSB1, CSB0} == {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};

    // the array in 9-bit lanes, so every width addresses the same bits
    reg [8:0] lane [0:2050];
    integer k;

    initial begin
        if (!((DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36) || (NARROW && DATA_WIDTH_B == DATA_WIDTH_A) ||
              ((DATA_WIDTH_A == 18 || DATA_WIDTH_A == 9) && (DATA_WIDTH_B == 18 || DATA_WIDTH_B == 9)))) begin
            $display("ERROR DP16KD model: widths %0d and %0d not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
            $finish;
        end
        for (k = 0; k < 1024; k = k + 1)
            {lane[2*k+1], lane[2*k]} = init_word(k);
    end

    // 18-bit word k of the INITVAL strings, 16 words of 20 bits each
    function [17:0] init_word(input integer word);
        reg [319:0] row;
        begin
            case (word / 16)
                0: row = INITVAL_00;
                1: row = INITVAL_01;
                2: row = INITVAL_02;
                3: row = INITVAL_03;
                4: row = INITVAL_04;
                5: row = INITVAL_05;
                6: row = INITVAL_06;
                7: row = INITVAL_07;
                8: row = INITVAL_08;
                9: row = INITVAL_09;
                10: row = INITVAL_0A;
                11: row = INITVAL_0B;
                12: row = INITVAL_0C;
                13: row = INITVAL_0D;
                14: row = INITVAL_0E;
                15: row = INITVAL_0F;
                16: row = INITVAL_10;
                17: row = INITVAL_11;
                18: row = INITVAL_12;
                19: row = INITVAL_13;
                20: row = INITVAL_14;
                21: row = INITVAL_15;
                22: row = INITVAL_16;
                23: row = INITVAL_17;
                24: row = INITVAL_18;
                25: row = INITVAL_19;
                26: row = INITVAL_1A;
                27: row = INITVAL_1B;
                28: row = INITVAL_1C;
                29: row = INITVAL_1D;
                30: row = INITVAL_1E;
                31: row = INITVAL_1F;
                32: row = INITVAL_20;
                33: row = INITVAL_21;
                34: row = INITVAL_22;
                35: row = INITVAL_23;
                36: row = INITVAL_24;
                37: row = INITVAL_25;
                38: row = INITVAL_26;
                39: row = INITVAL_27;
                40: row = INITVAL_28;
                41: row = INITVAL_29;
                42: row = INITVAL_2A;
                43: row = INITVAL_2B;
                44: row = INITVAL_2C;
                45: row = INITVAL_2D;
                46: row = INITVAL_2E;
                47: row = INITVAL_2F;
                48: row = INITVAL_30;
                49: row = INITVAL_31;
                50: row = INITVAL_32;
                51: row = INITVAL_33;
                52: row = INITVAL_34;
                53: row = INITVAL_35;
                54: row = INITVAL_36;
                55: row = INITVAL_37;
                56: row = INITVAL_38;
                57: row = INITVAL_39;
                58: row = INITVAL_3A;
                59: row = INITVAL_3B;
                60: row = INITVAL_3C;
                61: row = INITVAL_3D;
                62: row = INITVAL_3E;
                63: row = INITVAL_3F;
                default: row = 320'h0;
            endcase
            init_word = row[(word % 16) * 20 +: 18];
        end
    endfunction

    // port addresses and write lanes by width
    function [10:0] base(input integer width, input [13:0] address);
        case (width)
            36: base = {address[13:5], 2'b00};
            18: base = {address[13:4], 1'b0};
            default: base = address[13:3];
        endcase
    endfunction

    function [3:0] lanes(input integer width, input [13:0] address);
        case (width)
            36: lanes = address[3:0];
            18: lanes = {2'b00, address[1:0]};
            default: lanes = 4'b0001;
        endcase
    endfunction

    wire [10:0] base_a = base(DATA_WIDTH_A, ada);
    wire [10:0] base_b = base(DATA_WIDTH_B, adb);
    wire [3:0]  lanes_a = lanes(DATA_WIDTH_A, ada);
    wire [3:0]  lanes_b = lanes(DATA_WIDTH_B, adb);
    wire [35:0] write_a = WIDE ? {dib, dia} : {18'd0, dia};
    wire [35:0] write_b = {18'd0, dib};

    // A synchronous reset blocks the port's write, an asynchronous one does not.
    wire write_en_a = CEA && WEA && sela && !(RSTA && !ASYNC);
    wire write_en_b = !WIDE && CEB && WEB && selb && !(RSTB && !ASYNC);

    wire [35:0] old_a = {lane[base_a + 3], lane[base_a + 2], lane[base_a + 1], lane[base_a]};
    wire [35:0] old_b = {lane[base_b + 3], lane[base_b + 2], lane[base_b + 1], lane[base_b]};

    function [35:0] merged(input [35:0] old, input [35:0] data, input [3:0] enables);
        integer n;
        begin
            for (n = 0; n < 4; n = n + 1)
                merged[n*9 +: 9] = enables[n] ? data[n*9 +: 9] : old[n*9 +: 9];
        end
    endfunction

    always @(posedge clka)
        if (write_en_a)
            for (k = 0; k < 4; k = k + 1)
                if (lanes_a[k])
                    lane[base_a + k] <= write_a[k*9 +: 9];

    always @(posedge clkb)
        if (write_en_b)
            for (k = 0; k < 4; k = k + 1)
                if (lanes_b[k])
                    lane[base_b + k] <= write_b[k*9 +: 9];

    // output latches and registers
    reg [35:0] latch_a = 36'd0, latch_b = 36'd0;
    reg [35:0] out_a = 36'd0, out_b = 36'd0;

    wire [35:0] next_a = !write_en_a ? old_a :
                         (WRITEMODE_A == "WRITETHROUGH") ? merged(old_a, write_a, lanes_a) :
                         (WRITEMODE_A == "READBEFOREWRITE") ? old_a : latch_a;
    wire [35:0] next_b = !write_en_b ? old_b :
                         (WRITEMODE_B == "WRITETHROUGH") ? merged(old_b, write_b, lanes_b) :
                         (WRITEMODE_B == "READBEFOREWRITE") ? old_b : latch_b;

    generate
        if (ASYNC) begin : async_reset
            always @(posedge clka or posedge RSTA)
                if (RSTA) begin
                    latch_a <= 36'd0;
                    out_a <= 36'd0;
                end else begin
                    if (CEA && sela && !WIDE)
                        latch_a <= next_a;
                    if (OCEA)
                        out_a <= latch_a;
                end

            always @(posedge clkb or posedge RSTB)
                if (RSTB) begin
                    latch_b <= 36'd0;
                    out_b <= 36'd0;
                end else begin
                    if (CEB && selb)
                        latch_b <= next_b;
                    if (OCEB)
                        out_b <= latch_b;
                end
        end else begin : sync_reset
            always @(posedge clka)
                if (RSTA) begin
                    latch_a <= 36'd0;
                    out_a <= 36'd0;
                end else begin
                    if (CEA && sela && !WIDE)
                        latch_a <= next_a;
                    if (OCEA)
                        out_a <= latch_a;
                end

            always @(posedge clkb)
                if (RSTB) begin
                    latch_b <= 36'd0;
                    out_b <= 36'd0;
                end else begin
                    if (CEB && selb)
                        latch_b <= next_b;
                    if (OCEB)
                        out_b <= latch_b;
                end
        end
    endgenerate

    localparam [35:0] MASK_A = (DATA_WIDTH_A == 9) ? 36'h1FF : {36{1'b1}};
    localparam [35:0] MASK_B = (DATA_WIDTH_B == 9) ? 36'h1FF : {36{1'b1}};

    wire [35:0] read_a = ((REGMODE_A == "OUTREG") ? out_a : latch_a) & MASK_A;
    wire [35:0] read_b = ((REGMODE_B == "OUTREG") ? out_b : latch_b) & MASK_B;

    // Widths of 1, 2 and 4 bits on both ports: a plain array with the word
    // address at the top of the address bus and the data on the low pins. The
    // INITVAL strings are not applied, since no narrow memory of the design
    // has them.
    localparam NARROW_SHIFT = (DATA_WIDTH_A == 4) ? 2 : (DATA_WIDTH_A == 2) ? 1 : 0;
    localparam NARROW_BITS = NARROW ? DATA_WIDTH_A : 1;
    reg  [NARROW_BITS-1:0] narrow [0:(16384 >> NARROW_SHIFT) - 1];
    reg  [NARROW_BITS-1:0] narrow_latch_a = 0, narrow_latch_b = 0;
    reg  [NARROW_BITS-1:0] narrow_out_a = 0, narrow_out_b = 0;
    wire [13:0] narrow_at_a = ada >> NARROW_SHIFT;
    wire [13:0] narrow_at_b = adb >> NARROW_SHIFT;

    initial
        for (k = 0; k < (16384 >> NARROW_SHIFT); k = k + 1)
            narrow[k] = 0;

    always @(posedge clka)
        if (NARROW) begin
            if (write_en_a)
                narrow[narrow_at_a] <= dia[NARROW_BITS-1:0];
            if (RSTA && !ASYNC)
                narrow_latch_a <= 0;
            else if (CEA && sela)
                narrow_latch_a <= (write_en_a && WRITEMODE_A == "WRITETHROUGH") ? dia[NARROW_BITS-1:0] :
                                  (write_en_a && WRITEMODE_A == "NORMAL") ? narrow_latch_a : narrow[narrow_at_a];
            if (OCEA)
                narrow_out_a <= narrow_latch_a;
        end

    always @(posedge clkb)
        if (NARROW) begin
            if (CEB && WEB && selb && !(RSTB && !ASYNC))
                narrow[narrow_at_b] <= dib[NARROW_BITS-1:0];
            if (RSTB && !ASYNC)
                narrow_latch_b <= 0;
            else if (CEB && selb)
                narrow_latch_b <= (WEB && WRITEMODE_B == "WRITETHROUGH") ? dib[NARROW_BITS-1:0] :
                                  (WEB && WRITEMODE_B == "NORMAL") ? narrow_latch_b : narrow[narrow_at_b];
            if (OCEB)
                narrow_out_b <= narrow_latch_b;
        end

    wire [17:0] narrow_read_a = (REGMODE_A == "OUTREG") ? narrow_out_a : narrow_latch_a;
    wire [17:0] narrow_read_b = (REGMODE_B == "OUTREG") ? narrow_out_b : narrow_latch_b;

    // the 36-bit read word leaves over the A pins then the B pins
    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = NARROW ? narrow_read_a :
                                                                    WIDE ? read_b[17:0] : read_a[17:0];
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = NARROW ? narrow_read_b :
                                                                    WIDE ? read_b[35:18] : read_b[17:0];
endmodule
