// Host Cpl window check on the first class FC for Cpl after reset
`include "vsw_defs.vh"

module vsw_cpl_window #(
    parameter LOCAL_CREDIT = 4,
    parameter MAX_CPL_DATA = 16
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        fc_valid,
    input  wire        fc_ready,
    input  wire        fc_per_port,
    input  wire [1:0]  fc_class,
    input  wire [7:0]  fc_hdr,
    input  wire [11:0] fc_data,
    output reg         short
);
    // The first limit after reset is the whole window, because nothing has
    // been consumed yet. Later limits move with the host's returns and a link
    // restart lowers them to the host's free space, so only the first counts.
    localparam [7:0]  MIN_HDR  = LOCAL_CREDIT + 1;
    localparam [11:0] MIN_DATA = LOCAL_CREDIT + MAX_CPL_DATA;

    // limit registered on entry
    reg        fc_q;
    reg        cpl_q;
    reg [7:0]  hdr_q;
    reg [11:0] data_q;
    reg        seen;

    always @(posedge clk or posedge rst)
        if (rst) begin
            fc_q   <= 1'b0;
            cpl_q  <= 1'b0;
            hdr_q  <= 8'd0;
            data_q <= 12'd0;
            seen   <= 1'b0;
            short  <= 1'b0;
        end else begin
            fc_q   <= fc_valid && fc_ready;
            cpl_q  <= !fc_per_port && fc_class == `VSW_CLASS_CPL;
            hdr_q  <= fc_hdr;
            data_q <= fc_data;
            if (fc_q && cpl_q && !seen) begin
                seen  <= 1'b1;
                short <= hdr_q < MIN_HDR || data_q < MIN_DATA;
            end
        end
endmodule
