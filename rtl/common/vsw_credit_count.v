// Sender side of a credit boundary: slots the receiver has granted
module vsw_credit_count #(
    parameter SLOTS = 4
) (
    input  wire clk,
    input  wire rst,
    input  wire grant,
    input  wire take,
    output reg  avail
);
    localparam CNT_W = $clog2(SLOTS + 1) + 1;

    reg [CNT_W-1:0] held;

    // The take comes late, so both next counts are ready and it only picks.
    wire [CNT_W-1:0] held_kept  = held + {{(CNT_W-1){1'b0}}, grant};
    wire [CNT_W-1:0] held_taken = held_kept - {{(CNT_W-1){1'b0}}, 1'b1};

    always @(posedge clk)
        if (rst) begin
            held  <= {CNT_W{1'b0}};
            avail <= 1'b0;
        end else begin
            held  <= take ? held_taken : held_kept;
            avail <= take ? held_taken != 0 : held_kept != 0;
        end

`ifdef VSW_ASSERT
    always @(posedge clk)
        if (!rst && take && held == 0)
            $error("vsw_credit_count: transfer without credit");
`endif
endmodule
