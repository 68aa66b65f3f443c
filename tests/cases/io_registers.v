// SDRAM-style pins with their registers in the IOLOGIC (IOLOGIC=1) or in the fabric
module top #(
    parameter IOLOGIC = 1
) (
    input  wire       ref_clk,
    output wire       sdram_clk,
    output wire       sdram_cs_n,
    output wire       sdram_ras_n,
    output wire       sdram_cas_n,
    output wire       sdram_we_n,
    output wire [0:0] sdram_ba,
    output wire [0:0] sdram_a,
    output wire [0:0] sdram_dqm,
    inout  wire [1:0] sdram_dq
);
    reg  [7:0] count = 8'd0;
    reg  [1:0] read_back = 2'd0;
    wire [1:0] captured;
    wire [6:0] pins;

    always @(posedge ref_clk) begin
        count     <= count + 8'd1;
        read_back <= captured;
    end

    assign {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm} = pins;

    ODDRX1F clock_out (.SCLK(ref_clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sdram_clk));

    genvar pin;
    generate
        if (IOLOGIC != 0) begin : io
            for (pin = 0; pin < 7; pin = pin + 1) begin : out
                OFS1P3DX pin_reg (.SCLK(ref_clk), .SP(1'b1), .CD(1'b0),
                                  .D(count[pin] ^ read_back[pin % 2]), .Q(pins[pin]));
            end
            for (pin = 0; pin < 2; pin = pin + 1) begin : dq
                wire out, release_n, pad_in;
                OFS1P3DX out_reg (.SCLK(ref_clk), .SP(1'b1), .CD(1'b0), .D(count[pin + 2]),
                                  .Q(out));
                OFS1P3BX release_reg (.SCLK(ref_clk), .SP(1'b1), .PD(1'b0), .D(count[7]),
                                      .Q(release_n));
                BB pad (.I(out), .T(release_n), .O(pad_in), .B(sdram_dq[pin]));
                IFS1P3DX capture_reg (.SCLK(ref_clk), .SP(1'b1), .CD(1'b0), .D(pad_in),
                                      .Q(captured[pin]));
            end
        end else begin : fabric
            reg [6:0] pins_q;
            reg       enable_q;
            reg [1:0] out_q, in_q;
            always @(posedge ref_clk) begin
                pins_q   <= count[6:0] ^ {4{read_back}};
                out_q    <= count[3:2];
                enable_q <= !count[7];
                in_q     <= sdram_dq;
            end
            assign pins     = pins_q;
            assign sdram_dq = enable_q ? out_q : 2'bz;
            assign captured = in_q;
        end
    endgenerate
endmodule
