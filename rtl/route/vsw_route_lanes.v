// Queue input FIFO with a lane of its own for non-posted requests
//
// Posted requests and completions share one lane in arrival order, and NP
// requests wait in the other, so an NP header that its pool cannot take never
// holds up the TLPs behind it. Each PC lane entry carries the number of NP
// headers pushed before it, which tells whether the NP head is older than the
// PC head. The NP head is offered when it is the older one and the queue's NP
// pool has a cell (np_room), and the PC head otherwise. The route engine sends
// against per-lane credits, and np_back_hdr and np_back_word report every NP
// request that leaves, so that its link credit goes back only then. Drop works
// as in vsw_route_inbox, lane by lane.
`include "vsw_defs.vh"

module vsw_route_lanes #(
    parameter HDR_W    = 163,
    parameter PAY_W    = 72,
    parameter HDR_LOG2 = 4,
    parameter PAY_LOG2 = 4,
    parameter NP_LOG2  = 3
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
    output wire             np_hdr_grant,
    output wire             np_pay_grant,

    // to the queue
    output wire             enq_valid,
    output wire [HDR_W-1:0] enq_hdr,
    input  wire             enq_ready,
    output wire             pay_valid,
    output wire [PAY_W-1:0] pay_word,
    input  wire             pay_ready,
    input  wire             np_room,

    // an NP request left, without data or with its one data word
    output reg              np_back_hdr,
    output reg              np_back_data,
    output reg              np_back_word,

    // a posted TLP or completion discarded while drop is high
    output reg              ev_dropped
);
    localparam HDR_SLOTS  = 1 << HDR_LOG2;
    localparam PAY_SLOTS  = 1 << PAY_LOG2;
    localparam NP_SLOTS   = 1 << NP_LOG2;
    localparam HDR_HEAD_W = HDR_W - 150;
    // A count one bit wider than the NP lane's index tells ahead from behind.
    localparam AGE_W      = NP_LOG2 + 1;

    wire in_np   = in_hdr[HDR_W-1:HDR_W-2] == `VSW_CLASS_NP;
    wire pc_push = in_hdr_valid && !in_np;
    wire np_push = in_hdr_valid && in_np;

    // lane of the last header with payload, whose words follow it
    reg  words_np;

    // lane heads
    wire             pc_valid, np_valid;
    wire [HDR_W-1:0] pc_hdr, np_hdr;
    wire [AGE_W-1:0] pc_age;
    wire             pc_freed, np_freed;

    reg  [AGE_W-1:0] np_pushed;
    reg  [AGE_W-1:0] np_popped;

    vsw_route_head_fifo #(.WIDTH(HDR_W + AGE_W), .DEPTH_LOG2(HDR_LOG2),
                          .HEAD_W(HDR_HEAD_W + AGE_W)) pc_headers (
        .clk(clk), .rst(rst),
        .push(pc_push), .push_data({np_pushed, in_hdr}),
        .head_valid(pc_valid), .head({pc_age, pc_hdr}), .pop(pc_freed));

    vsw_route_head_fifo #(.WIDTH(HDR_W), .DEPTH_LOG2(NP_LOG2), .HEAD_W(HDR_HEAD_W)) np_headers (
        .clk(clk), .rst(rst),
        .push(np_push), .push_data(in_hdr),
        .head_valid(np_valid), .head(np_hdr), .pop(np_freed));

    vsw_credit_return #(.SLOTS(HDR_SLOTS)) header_credit (
        .clk(clk), .rst(rst), .freed(pc_freed), .grant(hdr_grant));

    vsw_credit_return #(.SLOTS(NP_SLOTS)) np_header_credit (
        .clk(clk), .rst(rst), .freed(np_freed), .grant(np_hdr_grant));

    // offer
    // The lane offered is a register, set from the lane heads and np_room. An
    // NP head behind an older PC entry is never offered. The queue may take a
    // held header on a room compare made a cycle or two before, so the offer
    // is withdrawn for a cycle after every header that leaves and before
    // any other change of lane. The queue is busy with the header's second
    // word in that cycle, so the gap after a take costs nothing.
    reg  offer_np;
    reg  closed;
    reg  drop_q;
    reg  owed;
    reg  owed_np;
    reg  [HDR_LOG2:0] pc_discard;
    reg  [NP_LOG2:0]  np_discard;

    wire np_first  = !pc_valid || pc_age != np_popped;
    wire want_np   = np_valid && np_first && np_room;
    wire head_pay  = enq_hdr[150];

    assign enq_hdr   = offer_np ? np_hdr : pc_hdr;
    assign enq_valid = (offer_np ? np_valid : pc_valid) && !closed;

    wire hdr_taken  = enq_valid && enq_ready;
    wire pc_dropped = pc_valid && drop_q;
    wire np_dropped = np_valid && drop_q;
    assign pc_freed = (hdr_taken && !offer_np) || pc_dropped;
    assign np_freed = (hdr_taken && offer_np) || np_dropped;
    wire gap_next   = hdr_taken || (enq_valid && want_np != offer_np);

    // payload words
    // The words of a header that the queue took come first in their lane, and
    // those of dropped headers after them.
    wire             pcw_valid, npw_valid;
    wire [PAY_W-1:0] pcw_word, npw_word;
    wire             pcw_last = pcw_word[PAY_W-1];
    wire             npw_last = npw_word[PAY_W-1];
    wire             pc_discarding = pc_discard != {(HDR_LOG2 + 1){1'b0}};
    wire             np_discarding = np_discard != {(NP_LOG2 + 1){1'b0}};

    assign pay_valid = owed && (owed_np ? npw_valid : pcw_valid);
    assign pay_word  = owed_np ? npw_word : pcw_word;

    wire word_taken = pay_valid && pay_ready;
    wire pay_last   = pay_word[PAY_W-1];
    wire pcw_gone   = pcw_valid && pc_discarding && !(owed && !owed_np);
    wire npw_gone   = npw_valid && np_discarding && !(owed && owed_np);
    wire pcw_freed  = (word_taken && !owed_np) || pcw_gone;
    wire npw_freed  = (word_taken && owed_np) || npw_gone;

    vsw_route_head_fifo #(.WIDTH(PAY_W), .DEPTH_LOG2(PAY_LOG2), .HEAD_W(0)) pc_words (
        .clk(clk), .rst(rst),
        .push(in_pay_valid && !words_np), .push_data(in_pay),
        .head_valid(pcw_valid), .head(pcw_word), .pop(pcw_freed));

    vsw_route_head_fifo #(.WIDTH(PAY_W), .DEPTH_LOG2(NP_LOG2), .HEAD_W(0)) np_words (
        .clk(clk), .rst(rst),
        .push(in_pay_valid && words_np), .push_data(in_pay),
        .head_valid(npw_valid), .head(npw_word), .pop(npw_freed));

    vsw_credit_return #(.SLOTS(PAY_SLOTS)) payload_credit (
        .clk(clk), .rst(rst), .freed(pcw_freed), .grant(pay_grant));

    vsw_credit_return #(.SLOTS(NP_SLOTS)) np_payload_credit (
        .clk(clk), .rst(rst), .freed(npw_freed), .grant(np_pay_grant));

    wire [HDR_LOG2:0] pc_discard_next = pc_discard + {{HDR_LOG2{1'b0}}, pc_dropped && pc_hdr[150]}
                                                   - {{HDR_LOG2{1'b0}}, pcw_gone && pcw_last};
    wire [NP_LOG2:0]  np_discard_next = np_discard + {{NP_LOG2{1'b0}}, np_dropped && np_hdr[150]}
                                                   - {{NP_LOG2{1'b0}}, npw_gone && npw_last};

    always @(posedge clk or posedge rst)
        if (rst) begin
            words_np     <= 1'b0;
            np_pushed    <= {AGE_W{1'b0}};
            np_popped    <= {AGE_W{1'b0}};
            offer_np     <= 1'b0;
            closed       <= 1'b1;
            drop_q       <= 1'b0;
            owed         <= 1'b0;
            owed_np      <= 1'b0;
            pc_discard   <= {(HDR_LOG2 + 1){1'b0}};
            np_discard   <= {(NP_LOG2 + 1){1'b0}};
            np_back_hdr  <= 1'b0;
            np_back_data <= 1'b0;
            np_back_word <= 1'b0;
            ev_dropped   <= 1'b0;
        end else begin
            if (in_hdr_valid && in_hdr[150])
                words_np <= in_np;
            if (np_push)
                np_pushed <= np_pushed + {{(AGE_W - 1){1'b0}}, 1'b1};
            if (np_freed)
                np_popped <= np_popped + {{(AGE_W - 1){1'b0}}, 1'b1};

            offer_np   <= want_np;
            closed     <= gap_next || drop || pc_discard_next != {(HDR_LOG2 + 1){1'b0}} ||
                          np_discard_next != {(NP_LOG2 + 1){1'b0}};
            drop_q     <= drop;
            pc_discard <= pc_discard_next;
            np_discard <= np_discard_next;

            if (hdr_taken && head_pay) begin
                owed    <= 1'b1;
                owed_np <= offer_np;
            end else if (word_taken && pay_last) begin
                owed    <= 1'b0;
            end

            // A configuration or I/O write keeps its data DW in the header
            // (NH bit 126, the Fmt data bit), so it returns its data credit
            // with the header.
            np_back_hdr  <= np_freed && !np_hdr[150];
            np_back_data <= np_freed && !np_hdr[150] && np_hdr[126];
            np_back_word <= npw_freed && npw_last;
            ev_dropped   <= pc_dropped;
        end

`ifdef VSW_ASSERT
    always @(posedge clk)
        if (!rst) begin
            if (hdr_taken && head_pay && owed && !(word_taken && pay_last))
                $error("vsw_route_lanes: header with payload taken before the last one's words");
            if (enq_valid && offer_np && !np_first)
                $error("vsw_route_lanes: NP header offered ahead of an older posted TLP or completion");
        end
`endif
endmodule
