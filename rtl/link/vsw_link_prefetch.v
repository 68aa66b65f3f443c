// Three-word registered read port on a vsw_afifo, so no logic follows the block RAM
module vsw_link_prefetch #(
    parameter WIDTH = 72,
    // cycles from a take to its data, 2 for a FIFO with RD_OUTREG=1
    parameter READ_CYCLES = 1
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             enable,
    input  wire             fifo_empty,
    input  wire [WIDTH-1:0] fifo_data,
    output wire             fifo_take,
    output wire             head_valid,
    output wire [WIDTH-1:0] head,
    // the head a cycle early, counting a word that lands in an empty prefetch
    output wire             early_valid,
    output wire [WIDTH-1:0] early_head,
    output wire [1:0]       held,
    // a word lands in the next cycle
    output wire             incoming,
    input  wire             pop
);
    reg [WIDTH-1:0] word0;
    reg [WIDTH-1:0] word1;
    reg [WIDTH-1:0] word2;
    reg [1:0]       count;
    // count != 0 as a flop of its own, so the framer's selects start from a register
    reg             valid;
    reg             pending;
    reg             arriving;

    // words held or on their way, at most three
    wire [2:0] in_hand = {1'b0, count} + {2'b0, pending} + {2'b0, arriving};

    assign fifo_take  = enable && !fifo_empty && in_hand < 3'd3;
    assign head_valid = valid;
    assign head       = word0;

    // With two read cycles a word lands a cycle later, so decisions that a
    // user takes a cycle ahead look at the landing word to keep their timing.
    assign early_valid = valid || arriving;
    assign early_head  = valid ? word0 : fifo_data;
    assign held       = in_hand[1:0] | {2{in_hand[2]}};
    assign incoming   = pending;

    wire       take_head = pop && head_valid && enable;
    wire [1:0] kept      = count - {1'b0, take_head};

    // With two read cycles the words already taken still land while enable
    // is low. The EBR output register moves on every cycle, so a word that
    // waited for enable would be overwritten by the one behind it.
    wire advance = enable || READ_CYCLES == 2;

    always @(posedge clk or posedge rst)
        if (rst) begin
            word0    <= {WIDTH{1'b0}};
            word1    <= {WIDTH{1'b0}};
            word2    <= {WIDTH{1'b0}};
            count    <= 2'd0;
            valid    <= 1'b0;
            pending  <= 1'b0;
            arriving <= 1'b0;
        end else if (advance) begin
            if (READ_CYCLES == 2) begin
                pending  <= fifo_take;
                arriving <= pending;
            end else begin
                arriving <= fifo_take;
            end

            if (take_head) begin
                word0 <= word1;
                word1 <= word2;
            end
            if (arriving) begin
                case (kept)
                2'd0:    word0 <= fifo_data;
                2'd1:    word1 <= fifo_data;
                default: word2 <= fifo_data;
                endcase
            end

            // The head reads as zero while it is not valid, so a user may
            // send it as a pad without testing head_valid.
            if (kept == 2'd0 && !arriving)
                word0 <= {WIDTH{1'b0}};
            count <= kept + {1'b0, arriving};
            valid <= kept != 2'd0 || arriving;
        end
`ifdef VSW_ASSERT
    always @(posedge clk)
        if (!rst && !valid && word0 != {WIDTH{1'b0}})
            $display("ERROR vsw_link_prefetch: head not zero while invalid at %0t", $time);
`endif
endmodule
