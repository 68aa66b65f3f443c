// Small input FIFO whose ready is a register that in_valid does not reach
//
// Ready is worked out as if this cycle's transfer were taken, so it needs no
// input. The count and valid registers choose
// between two next values with the push as the last select, so in_valid
// passes two LUT levels.
module vsw_queue_fifo #(
    parameter WIDTH = 32,
    parameter DEPTH = 2
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_data,
    output reg              in_ready,
    output reg              out_valid,
    output wire [WIDTH-1:0] out_data,
    input  wire             out_ready
);
    localparam PTR_W = DEPTH > 1 ? $clog2(DEPTH) : 1;
    localparam CNT_W = $clog2(DEPTH + 1);
    localparam [31:0]      LAST_32 = DEPTH - 1;
    localparam [31:0]      SIZE_32 = DEPTH;
    localparam [PTR_W-1:0] LAST = LAST_32[PTR_W-1:0];
    localparam [CNT_W-1:0] SIZE = SIZE_32[CNT_W-1:0];

    reg [WIDTH-1:0] entry [0:DEPTH-1];
    reg [PTR_W-1:0] wr_ptr, rd_ptr;
    reg [CNT_W-1:0] count;

    wire push = in_valid && in_ready;
    wire pop  = out_ready && out_valid;

    // next count without and with this cycle's push
    // The count with a push is a bit wider than the count. At DEPTH 3 a full
    // FIFO would otherwise wrap it to zero, raise in_ready and let the next
    // push overwrite the head.
    wire [CNT_W-1:0] count_kept = count - {{(CNT_W-1){1'b0}}, pop};
    wire [CNT_W:0]   count_more = {1'b0, count_kept} + {{CNT_W{1'b0}}, 1'b1};

    assign out_data = entry[rd_ptr];

    always @(posedge clk)
        if (push)
            entry[wr_ptr] <= in_data;

    always @(posedge clk or posedge rst)
        if (rst) begin
            wr_ptr    <= {PTR_W{1'b0}};
            rd_ptr    <= {PTR_W{1'b0}};
            count     <= {CNT_W{1'b0}};
            in_ready  <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            if (push)
                wr_ptr <= wr_ptr == LAST ? {PTR_W{1'b0}} : wr_ptr + 1'b1;
            if (pop)
                rd_ptr <= rd_ptr == LAST ? {PTR_W{1'b0}} : rd_ptr + 1'b1;
            count     <= push ? count_more[CNT_W-1:0] : count_kept;
            in_ready  <= count_more < {1'b0, SIZE};
            out_valid <= push || count_kept != {CNT_W{1'b0}};
        end
endmodule
