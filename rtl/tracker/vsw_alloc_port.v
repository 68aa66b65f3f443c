// Route engines' side of the completion tracker.
// The tracker hands us free entries (index and next generation) on credit, and
// we keep up to SLOTS of them so that an allocation is granted from our own
// flops beside the route engines. A granted request's header then goes to the
// tracker registered, a few cycles before the tracker stores it, and the
// completion matches cross the same way, up to MATCHES of them outstanding.
`include "vsw_defs.vh"

module vsw_alloc_port #(
    parameter SLOTS   = 8,
    parameter MATCHES = 4
) (
    input  wire                      clk,
    input  wire                      rst,

    // route engines, downstream and upstream dispatch
    input  wire                      dn_alloc_valid,
    input  wire [127:0]              dn_alloc_nh,
    output reg                       dn_alloc_ready,
    input  wire                      up_alloc_valid,
    input  wire                      up_alloc_want,
    input  wire [127:0]              up_alloc_nh,
    input  wire [8:0]                up_alloc_src,
    output reg                       up_alloc_ready,
    output wire [`VSW_TRK_IDX_W-1:0] alloc_index,
    output wire [`VSW_TRK_GEN_W-1:0] alloc_gen,

    input  wire                      cm_valid,
    input  wire [`VSW_NH_W-1:0]      cm_nh,
    output reg                       cm_ready,
    output reg                       cm_rsp_valid,
    output reg                       cm_rsp_hit,
    output reg                       cm_rsp_last,
    output reg  [15:0]               cm_rsp_reqid,
    output reg  [7:0]                cm_rsp_tag,

    // tracker
    input  wire                      offer_valid,
    input  wire [`VSW_TRK_IDX_W-1:0] offer_index,
    input  wire [`VSW_TRK_GEN_W-1:0] offer_gen,
    output wire                      offer_credit,
    input  wire                      alloc_open,

    output reg                       store_valid,
    output reg  [`VSW_TRK_IDX_W-1:0] store_index,
    output reg  [`VSW_TRK_GEN_W-1:0] store_gen,
    output reg  [127:0]              store_nh,
    output reg                       store_peer,
    output reg  [8:0]                store_port,

    output reg                       match_valid,
    output reg  [`VSW_NH_W-1:0]      match_nh,
    input  wire                      match_rsp_valid,
    input  wire                      match_rsp_hit,
    input  wire                      match_rsp_last,
    input  wire [15:0]               match_rsp_reqid,
    input  wire [7:0]                match_rsp_tag
);
    localparam EW = `VSW_TRK_IDX_W + `VSW_TRK_GEN_W;

    // prepared entries, head in slot 0
    localparam CW = $clog2(SLOTS + 1);

    reg  [EW-1:0] slot [0:SLOTS-1];
    reg  [CW-1:0] held;
    wire [SLOTS:0] filled;

    genvar k;
    generate
        for (k = 0; k <= SLOTS; k = k + 1) begin : fill
            localparam [CW:0] AT = k;
            assign filled[k] = {1'b0, held} > AT;
        end
    endgenerate

    wire grant_dn = dn_alloc_valid && dn_alloc_ready;
    wire grant_up = up_alloc_valid && up_alloc_ready;
    wire take     = grant_dn || grant_up;

    assign alloc_index = slot[0][EW-1:`VSW_TRK_GEN_W];
    assign alloc_gen   = slot[0][`VSW_TRK_GEN_W-1:0];


    integer i;
    always @(posedge clk) begin
        for (i = 0; i < SLOTS - 1; i = i + 1)
            if (take)
                slot[i] <= filled[i + 1] ? slot[i + 1] : {offer_index, offer_gen};
            else if (!filled[i])
                slot[i] <= {offer_index, offer_gen};
        if (!take && !filled[SLOTS - 1] || take)
            slot[SLOTS - 1] <= {offer_index, offer_gen};
    end

    vsw_credit_return #(.SLOTS(SLOTS)) slot_credit (
        .clk(clk), .rst(rst), .freed(take), .grant(offer_credit));

    // The turn goes to the upstream side for one cycle after it asked and was
    // not served. Both readies come from that turn and our own state only,
    // because the upstream valid waits for the peer queue, whose ready waits
    // for the upstream valid.
    // The terms are grouped so that every route input passes two LUTs.
    wire prefer_up  = (up_alloc_valid || up_alloc_want) && !grant_up;
    wire keeps_head = alloc_open && filled[0] && !grant_dn;
    wire refilled   = alloc_open && (offer_valid || filled[1]);
    wire can_grant  = refilled || (keeps_head && !grant_up);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            held           <= {CW{1'b0}};
            dn_alloc_ready <= 1'b0;
            up_alloc_ready <= 1'b0;
        end else begin
            held           <= held + {{(CW-1){1'b0}}, offer_valid} - {{(CW-1){1'b0}}, take};
            dn_alloc_ready <= can_grant && !prefer_up;
            up_alloc_ready <= can_grant && prefer_up;
        end
    end

    // granted request toward the tracker
    always @(posedge clk or posedge rst)
        if (rst)
            store_valid <= 1'b0;
        else
            store_valid <= take;

    always @(posedge clk)
        if (take) begin
            store_index <= alloc_index;
            store_gen   <= alloc_gen;
            store_nh    <= grant_up ? up_alloc_nh : dn_alloc_nh;
            store_peer  <= grant_up;
            store_port  <= up_alloc_src;
        end

    // Completion matches, counted from our take until the result comes
    // back, which covers the tracker's match buffer of MATCHES entries.
    // cm_ready first rises two cycles after our reset, because the tracker
    // may leave its own reset a cycle later and must not miss the first match.
    localparam MW = $clog2(MATCHES + 1);

    reg           match_started;
    reg  [MW-1:0] matches_out;
    wire          match_take = cm_valid && cm_ready;
    wire [MW-1:0] matches_next = matches_out + {{(MW-1){1'b0}}, match_take}
                                             - {{(MW-1){1'b0}}, match_rsp_valid};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            match_started <= 1'b0;
            matches_out   <= {MW{1'b0}};
            cm_ready      <= 1'b0;
            match_valid   <= 1'b0;
            cm_rsp_valid  <= 1'b0;
        end else begin
            match_started <= 1'b1;
            matches_out   <= matches_next;
            cm_ready      <= match_started && matches_next < MATCHES[MW-1:0];
            match_valid   <= match_take;
            cm_rsp_valid  <= match_rsp_valid;
        end
    end

    always @(posedge clk) begin
        if (match_take)
            match_nh <= cm_nh;
        cm_rsp_hit   <= match_rsp_hit;
        cm_rsp_last  <= match_rsp_last;
        cm_rsp_reqid <= match_rsp_reqid;
        cm_rsp_tag   <= match_rsp_tag;
    end

`ifdef VSW_ASSERT
    always @(posedge clk)
        if (!rst) begin
            if (offer_valid && filled[SLOTS - 1] && !take)
                $error("vsw_alloc_port: entry offered with every slot full");
            if (grant_dn && grant_up)
                $error("vsw_alloc_port: both engines granted in one cycle");
        end
`endif
endmodule
