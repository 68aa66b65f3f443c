// Queue input FIFO on the receiving side of a route credit boundary
//
// The route engine sends headers and payload words only against credits, so
// both FIFOs take whatever arrives and never push back. Every entry that the
// queue takes returns one credit. The class, port and flag bits of the header
// come from a reset register, because the queue's ready is worked out from
// them whether or not a header is offered. The other header bits and the
// payload word are read straight from the FIFO RAM. While drop is high, every
// header that the queue has not taken is discarded with its payload words and
// its credit is returned as if the queue had taken it. A discarded posted TLP
// or completion is reported on ev_dropped.
`include "vsw_defs.vh"

module vsw_route_inbox #(
    parameter HDR_W      = 163,
    parameter LEN_HEAD   = 0,   // 1: the length field from the head register too
    parameter PAY_W      = 72,
    parameter HDR_LOG2   = 4,
    parameter PAY_LOG2   = 4
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             drop,

    // from the route engine
    input  wire             in_hdr_valid,
    input  wire [HDR_W-1:0] in_hdr,
    input  wire             in_pay_valid,
    input  wire [PAY_W-1:0] in_pay,
    output wire             hdr_grant,
    output wire             pay_grant,

    // to the queue
    output wire             enq_valid,
    output wire [HDR_W-1:0] enq_hdr,
    input  wire             enq_ready,
    output wire             pay_valid,
    output wire [PAY_W-1:0] pay_word,
    input  wire             pay_ready,

    // a posted TLP or completion discarded while drop is high
    output reg              ev_dropped
);
    localparam HDR_SLOTS = 1 << HDR_LOG2;
    localparam PAY_SLOTS = 1 << PAY_LOG2;

    // class, port, malformed and payload flags at the top of the header
    localparam HDR_HEAD_W = HDR_W - 150;

    // drop state
    // A TLP whose header the queue took before the drop still gets its
    // payload words, because the queue's writer finishes it. Words of dropped
    // headers come after those in the word FIFO, and no header is offered
    // until they are gone, so the queue never sees a stranger's word.
    reg        drop_q;
    reg        owed;
    reg  [HDR_LOG2:0] discard;
    reg        discarding;

    wire       head_valid;
    wire       words_valid;
    wire       head_pay  = enq_hdr[150];
    wire       pay_last  = pay_word[PAY_W-1];

    assign enq_valid = head_valid && !drop_q && !discarding;
    assign pay_valid = words_valid && (owed || !discarding);

    wire hdr_taken   = enq_valid && enq_ready;
    wire hdr_dropped = head_valid && drop_q;
    wire word_taken  = pay_valid && pay_ready;
    wire word_gone   = words_valid && !owed && discarding;

    // headers
    wire hdr_freed = hdr_taken || hdr_dropped;
    wire head_np   = enq_hdr[HDR_W-1:HDR_W-2] == `VSW_CLASS_NP;

    // header bits 105:96 are the length
    vsw_route_head_fifo #(.WIDTH(HDR_W), .DEPTH_LOG2(HDR_LOG2), .HEAD_W(HDR_HEAD_W),
                          .KEEP_LSB(96), .KEEP_W(LEN_HEAD ? 10 : 0)) headers (
        .clk(clk), .rst(rst),
        .push(in_hdr_valid), .push_data(in_hdr),
        .head_valid(head_valid), .head(enq_hdr), .pop(hdr_freed));

    vsw_credit_return #(.SLOTS(HDR_SLOTS)) header_credit (
        .clk(clk), .rst(rst), .freed(hdr_freed), .grant(hdr_grant));

    // payload words
    wire pay_freed = word_taken || word_gone;

    vsw_route_head_fifo #(.WIDTH(PAY_W), .DEPTH_LOG2(PAY_LOG2), .HEAD_W(0)) words (
        .clk(clk), .rst(rst),
        .push(in_pay_valid), .push_data(in_pay),
        .head_valid(words_valid), .head(pay_word), .pop(pay_freed));

    vsw_credit_return #(.SLOTS(PAY_SLOTS)) payload_credit (
        .clk(clk), .rst(rst), .freed(pay_freed), .grant(pay_grant));

    wire [HDR_LOG2:0] discard_next = discard + {{HDR_LOG2{1'b0}}, hdr_dropped && head_pay}
                                             - {{HDR_LOG2{1'b0}}, word_gone && pay_last};

    always @(posedge clk or posedge rst)
        if (rst) begin
            drop_q     <= 1'b0;
            owed       <= 1'b0;
            discard    <= {(HDR_LOG2 + 1){1'b0}};
            discarding <= 1'b0;
            ev_dropped <= 1'b0;
        end else begin
            drop_q     <= drop;
            ev_dropped <= hdr_dropped && !head_np;
            if (hdr_taken && head_pay)
                owed <= 1'b1;
            else if (word_taken && pay_last)
                owed <= 1'b0;
            discard    <= discard_next;
            discarding <= discard_next != {(HDR_LOG2 + 1){1'b0}};
        end

`ifdef VSW_ASSERT
    always @(posedge clk)
        if (!rst && hdr_taken && head_pay && owed && !(word_taken && pay_last))
            $error("vsw_route_inbox: header with payload taken before the last one's words");
`endif
endmodule
