// FIFO in distributed RAM with a head register. A push into an empty FIFO
// reaches the head in the cycle after it arrives. With HEAD_W below WIDTH,
// only the upper HEAD_W bits are held in the head register, which is reset,
// and the rest are read from the head's own RAM slot. The FIFO then holds
// 2**DEPTH_LOG2 entries instead of one more. KEEP_W bits from KEEP_LSB up
// can be held in the head register as well, for a field that the reader
// compares as soon as it is offered.
module vsw_route_head_fifo #(
    parameter WIDTH      = 72,
    parameter DEPTH_LOG2 = 4,
    parameter HEAD_W     = WIDTH,
    parameter KEEP_LSB   = 0,
    parameter KEEP_W     = 0
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    output reg              head_valid,
    output wire [WIDTH-1:0] head,
    input  wire             pop
);
    reg [WIDTH-1:0]      mem [0:(1 << DEPTH_LOG2) - 1];
    reg [DEPTH_LOG2-1:0] wr_ptr;
    reg [DEPTH_LOG2-1:0] rd_ptr;
    reg [DEPTH_LOG2:0]   stored;

    // Every push is written into the RAM, also one that goes straight to the
    // head, whose slot is then passed over at once. The write enable is the
    // push alone, and the head loads whenever it is free, so the pop reaches
    // neither. What the head loads with nothing to take is never valid.
    wire head_free = !head_valid || pop;
    wire take      = head_free && (stored != 0 || push);

    // Both counts are ready before the push arrives, so the input's valid
    // passes two LUT levels only.
    wire [DEPTH_LOG2:0] stored_up   = stored + 1'b1;
    wire [DEPTH_LOG2:0] stored_down = stored - 1'b1;

    always @(posedge clk)
        if (push)
            mem[wr_ptr] <= push_data;

    generate
        if (HEAD_W == WIDTH) begin : whole_head
            reg [WIDTH-1:0] head_q;

            always @(posedge clk)
                if (head_free)
                    head_q <= stored != 0 ? mem[rd_ptr] : push_data;

            assign head = head_q;
        end else begin : split_head
            // The head keeps its RAM slot until it is popped, so the low bits
            // are read from there.
            reg [DEPTH_LOG2-1:0] head_slot;

            always @(posedge clk)
                if (head_free)
                    head_slot <= rd_ptr;

            if (HEAD_W == 0) begin : ram_only
                assign head = mem[head_slot];
            end else begin : top_bits
                localparam LOW_W = WIDTH - HEAD_W;

                reg [HEAD_W-1:0] head_top;

                // Loaded on a take only, so that an idle input with unknown
                // data never reaches it.
                always @(posedge clk or posedge rst)
                    if (rst)
                        head_top <= {HEAD_W{1'b0}};
                    else if (take)
                        head_top <= stored != 0 ? mem[rd_ptr][WIDTH-1 -: HEAD_W] :
                                                  push_data[WIDTH-1 -: HEAD_W];

                if (KEEP_W == 0) begin : top_only
                    assign head = {head_top, mem[head_slot][LOW_W-1:0]};
                end else begin : top_and_field
                    reg  [KEEP_W-1:0] head_field;
                    /* verilator lint_off UNUSEDSIGNAL */
                    wire [WIDTH-1:0]  slot = mem[head_slot];
                    /* verilator lint_on UNUSEDSIGNAL */

                    always @(posedge clk or posedge rst)
                        if (rst)
                            head_field <= {KEEP_W{1'b0}};
                        else if (take)
                            head_field <= stored != 0 ? mem[rd_ptr][KEEP_LSB +: KEEP_W] :
                                                        push_data[KEEP_LSB +: KEEP_W];

                    assign head = {head_top, slot[LOW_W-1:KEEP_LSB+KEEP_W], head_field,
                                   slot[KEEP_LSB-1:0]};
                end
            end
        end
    endgenerate

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            wr_ptr     <= {DEPTH_LOG2{1'b0}};
            rd_ptr     <= {DEPTH_LOG2{1'b0}};
            stored     <= {(DEPTH_LOG2 + 1){1'b0}};
            head_valid <= 1'b0;
        end else begin
            if (push)
                wr_ptr <= wr_ptr + 1'b1;
            if (take)
                rd_ptr <= rd_ptr + 1'b1;
            if (push && !take)
                stored <= stored_up;
            else if (take && !push)
                stored <= stored_down;
            if (head_free)
                head_valid <= take;
        end
    end

`ifdef VSW_ASSERT
    localparam SLOTS = (1 << DEPTH_LOG2) + (HEAD_W == WIDTH ? 1 : 0);

    always @(posedge clk)
        if (!rst && push && stored + {{DEPTH_LOG2{1'b0}}, head_valid && !pop} == SLOTS[DEPTH_LOG2:0] &&
            !take)
            $error("vsw_route_head_fifo: push without room");
`endif
endmodule
