// Credit-return streams into one link port
// No source is ever refused, so returns are summed per class and sent out one
// class per cycle. Nothing is lost when several fire in the same cycle. Every
// stream is registered on arrival, since they come from other units. The
// third stream is the NP requests that a queue's input FIFO has handed over,
// one header credit each, with one data credit for a request with data.
module vsw_credit_merge (
    input  wire        clk,
    input  wire        rst,

    input  wire        a_valid,
    input  wire [1:0]  a_class,
    input  wire [7:0]  a_hdr,
    input  wire [11:0] a_data,

    input  wire        b_valid,
    input  wire [1:0]  b_class,
    input  wire [7:0]  b_hdr,
    input  wire [11:0] b_data,

    input  wire        np_hdr,
    input  wire        np_hdr_data,
    input  wire        np_word,

    output reg         out_valid,
    output reg  [1:0]  out_class,
    output reg  [7:0]  out_hdr,
    output reg  [11:0] out_data
);
    // input registers
    reg        a_seen, b_seen;
    reg [1:0]  a_class_q, b_class_q;
    reg [7:0]  a_hdr_q, b_hdr_q;
    reg [11:0] a_data_q, b_data_q;
    reg        np_hdr_q, np_hdr_data_q, np_word_q;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            a_seen    <= 1'b0;
            b_seen    <= 1'b0;
            np_hdr_q  <= 1'b0;
            np_hdr_data_q <= 1'b0;
            np_word_q <= 1'b0;
        end else begin
            a_seen    <= a_valid;
            b_seen    <= b_valid;
            np_hdr_q  <= np_hdr;
            np_hdr_data_q <= np_hdr_data;
            np_word_q <= np_word;
        end
    end

    always @(posedge clk) begin
        a_class_q <= a_class;
        a_hdr_q   <= a_hdr;
        a_data_q  <= a_data;
        b_class_q <= b_class;
        b_hdr_q   <= b_hdr;
        b_data_q  <= b_data;
    end

    wire [7:0]  pending_hdr  [0:2];
    wire [11:0] pending_data [0:2];
    wire [2:0]  busy;
    reg  [1:0]  turn;

    // class to send this cycle
    wire [1:0] next_turn = (turn == 2'd2) ? 2'd0 : turn + 2'd1;
    wire [1:0] prev_turn = (turn == 2'd0) ? 2'd2 : turn - 2'd1;
    wire       pick_valid = |busy;
    wire [1:0] pick = busy[turn]      ? turn :
                      busy[next_turn] ? next_turn : prev_turn;

    genvar g;
    generate
        for (g = 0; g < 3; g = g + 1) begin : per_class
            localparam [1:0] CLASS = g;
            reg [7:0]  hdr_sum;
            reg [11:0] data_sum;
            wire       taken = pick_valid && (pick == CLASS);
            wire       a_hit = a_seen && (a_class_q == CLASS);
            wire       b_hit = b_seen && (b_class_q == CLASS);
            wire [1:0] np_count = g == 1 ? {1'b0, np_hdr_q} + {1'b0, np_word_q} : 2'd0;
            wire [1:0] np_data  = g == 1 ? {1'b0, np_hdr_data_q} + {1'b0, np_word_q} : 2'd0;

            always @(posedge clk or posedge rst) begin
                if (rst) begin
                    hdr_sum  <= 8'd0;
                    data_sum <= 12'd0;
                end else begin
                    hdr_sum  <= (taken ? 8'd0 : hdr_sum) + (a_hit ? a_hdr_q : 8'd0)
                                + (b_hit ? b_hdr_q : 8'd0) + {6'd0, np_count};
                    data_sum <= (taken ? 12'd0 : data_sum) + (a_hit ? a_data_q : 12'd0)
                                + (b_hit ? b_data_q : 12'd0) + {10'd0, np_data};
                end
            end

            assign pending_hdr[g]  = hdr_sum;
            assign pending_data[g] = data_sum;
            assign busy[g] = (hdr_sum != 8'd0) || (data_sum != 12'd0);
        end
    endgenerate

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            turn      <= 2'd0;
            out_valid <= 1'b0;
            out_class <= 2'd0;
            out_hdr   <= 8'd0;
            out_data  <= 12'd0;
        end else begin
            out_valid <= pick_valid;
            out_class <= pick;
            out_hdr   <= pending_hdr[pick];
            out_data  <= pending_data[pick];
            if (pick_valid)
                turn <= (pick == 2'd2) ? 2'd0 : pick + 2'd1;
        end
    end
endmodule
