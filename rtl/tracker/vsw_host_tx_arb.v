// Host TX arbiter with the local completion queue.
// At every frame boundary it picks, in order, a local completion (a UR for the
// downstream dispatch or a configuration completion, round robin), a frame from
// the upstream ordering queue, and last a tracker UR, which goes only when host
// TX is otherwise idle. While drop_soc is asserted the upstream queue is drained
// here and its release reports are made on the spot, so SoC-sourced frames never
// hold up the URs that link loss produces. Local completions spend host Cpl
// credit that was reserved through the upstream queue beforehand, so they never
// race the queue for the last credit. Every input from another unit lands in a
// buffer or queue whose ready is a flop.
`include "vsw_defs.vh"

module vsw_host_tx_arb #(
    parameter TX_FREE_W        = 10,
    parameter TX_DEPTH         = 512,
    parameter IDLE_SLACK       = 0,
    parameter DROP_GUARD       = 4,
    parameter LOCAL_DEPTH_LOG2 = 5,
    parameter RX_QUIET         = 24,
    parameter HOLD_LIMIT       = 48,
    parameter NP_NEAR          = 3,
    parameter NP_FAR           = 9,
    parameter LOCAL_CREDIT     = 4
) (
    input  wire                      clk,
    input  wire                      rst,

    // upstream ordering queue
    input  wire                      uq_hvalid,
    input  wire [`VSW_NH_W-1:0]      uq_nh,
    input  wire                      uq_release,
    output wire                      uq_hready,
    input  wire                      uq_pvalid,
    input  wire [`VSW_PW_W-1:0]      uq_pword,
    output wire                      uq_pready,
    // credit of upstream frames drained unsent, back to the queue
    output reg                       uq_ret_valid,
    output reg  [1:0]                uq_ret_class,
    output reg  [11:0]               uq_ret_data,

    // Bridge configuration completions, payload bit rebuilt from Fmt. Each
    // answers a host request whose NP credit comes back as it leaves, with
    // one data credit for a Cpl, which answers a write.
    input  wire                      cc_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [`VSW_NH_W-1:0]      cc_nh,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0]               cc_data,
    output wire                      cc_ready,

    // UR requests from the downstream dispatch
    input  wire                      du_valid,
    // the queue keeps only the fields a UR completion needs
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [127:0]              du_nh,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [15:0]               du_cplid,
    input  wire                      du_credit,
    output reg                       du_ready,

    // tracker URs
    input  wire                      tu_valid,
    input  wire [`VSW_NH_W-1:0]      tu_nh,
    input  wire                      tu_release,
    output wire                      tu_ready,

    // to the host formatter
    output reg                       fh_valid,
    output reg  [`VSW_NH_W-1:0]      fh_nh,
    output reg                       fh_release,
    input  wire                      fh_ready,
    output reg                       fp_valid,
    output reg  [`VSW_PW_W-1:0]      fp_word,
    input  wire                      fp_ready,
    input  wire [TX_FREE_W-1:0]      host_tx_free,

    input  wire                      drop_soc,

    // release reports from the host link, merged toward the tracker
    input  wire                      lk_rel_valid,
    input  wire [`VSW_TRK_IDX_W-1:0] lk_rel_index,
    input  wire [`VSW_TRK_GEN_W-1:0] lk_rel_gen,
    input  wire                      lk_rel_dropped,
    output wire                      lk_rel_ready,
    output reg                       rel_valid,
    output reg  [`VSW_TRK_IDX_W-1:0] rel_index,
    output reg  [`VSW_TRK_GEN_W-1:0] rel_gen,
    output reg                       rel_sent,
    input  wire                      rel_ready,

    // headers leaving the host RX FIFO, with the head's data bit (Fmt[1]) and
    // Type
    input  wire                      host_rx_valid,
    input  wire                      host_rx_ready,
    input  wire [5:0]                host_rx_type,

    // host Cpl credit: reservations charged by the upstream queue, and what
    // the queue has left
    output reg                       lc_valid,
    output reg  [11:0]               lc_data,
    input  wire [7:0]                cpl_hdr_left,
    input  wire [11:0]               cpl_data_left,

    // NP credit returned to the host as each dispatch UR or configuration
    // completion leaves
    output reg                       crd_valid,
    output wire [1:0]                crd_class,
    output wire [7:0]                crd_hdr,
    output reg  [11:0]               crd_data,

    // event pulses
    output reg                       ev_cfg_cpl,
    output reg                       ev_local_ur,
    output reg                       ev_tracker_ur,
    output reg                       ev_soc_dropped
);
    localparam [1:0] SRC_UQ = 2'd0;
    localparam [1:0] SRC_CC = 2'd1;
    localparam [1:0] SRC_DU = 2'd2;
    localparam [1:0] SRC_TU = 2'd3;

    localparam [1:0] M_SELECT  = 2'd0;
    localparam [1:0] M_PASS_UQ = 2'd1;
    localparam [1:0] M_CC_DATA = 2'd2;

    localparam LOCAL_BITS = 77;

    assign crd_class = `VSW_CLASS_NP;
    assign crd_hdr   = 8'd1;

    // The local queue keeps the request fields as they come, and the byte
    // count and credit are worked out at its output, so the dispatch's
    // signals reach a flop through no logic.
    wire [LOCAL_BITS-1:0] du_entry = {du_nh[`VSW_NH_REQID], du_nh[`VSW_NH_TAG],
                                      du_nh[`VSW_NH_TC], du_nh[`VSW_NH_ATTR2],
                                      du_nh[`VSW_NH_ATTR], du_cplid, du_credit,
                                      du_nh[127:121], du_nh[`VSW_NH_LEN],
                                      du_nh[`VSW_NH_LBE], du_nh[`VSW_NH_FBE], du_nh[6:2]};

    // The local queue writes straight from the dispatch's signals, and its
    // fill level comes from the pointers, so du_valid reaches no adder.
    localparam LOCAL_DEPTH = 1 << LOCAL_DEPTH_LOG2;
    localparam [LOCAL_DEPTH_LOG2:0] LOCAL_ROOM = LOCAL_DEPTH - 1;

    reg  [LOCAL_BITS-1:0]     local_store [0:LOCAL_DEPTH-1];
    reg  [LOCAL_DEPTH_LOG2:0] local_wr, local_rd;
    wire                      local_take;
    wire                      local_write = du_valid && du_ready;
    wire [LOCAL_DEPTH_LOG2:0] local_count = local_wr - local_rd;
    // emptiness is a flop of its own, so the frame selection starts from it
    reg                       local_empty;
    wire                      local_one   = local_count == {{LOCAL_DEPTH_LOG2{1'b0}}, 1'b1};
    wire [LOCAL_BITS-1:0]     local_head  = local_store[local_rd[LOCAL_DEPTH_LOG2-1:0]];

    always @(posedge clk)
        if (local_write)
            local_store[local_wr[LOCAL_DEPTH_LOG2-1:0]] <= du_entry;

    // du_ready needs room for two, so it is a flop of the pointers alone
    always @(posedge clk or posedge rst)
        if (rst) begin
            local_wr <= {(LOCAL_DEPTH_LOG2 + 1){1'b0}};
            local_rd <= {(LOCAL_DEPTH_LOG2 + 1){1'b0}};
            du_ready <= 1'b0;
            local_empty <= 1'b1;
        end else begin
            if (local_write)
                local_wr <= local_wr + 1'b1;
            if (local_take)
                local_rd <= local_rd + 1'b1;
            du_ready <= local_count < LOCAL_ROOM;
            // empty after this cycle: nothing written, and nothing left or the
            // last entry taken
            local_empty <= !local_write && (local_empty || (local_one && local_take));
        end

    // input buffers
    wire                 uqh_valid, uqh_release, uqp_valid;
    wire [`VSW_NH_W-1:0] uqh_nh;
    wire [`VSW_PW_W-1:0] uqp_word;
    wire                 uqh_take, uqp_take;

    vsw_input_buffer #(.WIDTH(`VSW_NH_W + 1)) uq_header_buffer (
        .clk(clk), .rst(rst),
        .in_valid(uq_hvalid), .in_data({uq_release, uq_nh}), .in_ready(uq_hready),
        .out_valid(uqh_valid), .out_data({uqh_release, uqh_nh}), .out_ready(uqh_take));

    vsw_input_buffer #(.WIDTH(`VSW_PW_W)) uq_payload_buffer (
        .clk(clk), .rst(rst),
        .in_valid(uq_pvalid), .in_data(uq_pword), .in_ready(uq_pready),
        .out_valid(uqp_valid), .out_data(uqp_word), .out_ready(uqp_take));

    wire                 ccb_valid, tub_valid, tub_release;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [`VSW_NH_W-1:0] ccb_nh, tub_nh;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [31:0]          ccb_data;
    wire                 ccb_take, tub_take;

    vsw_input_buffer #(.WIDTH(`VSW_NH_W + 32)) cc_buffer (
        .clk(clk), .rst(rst),
        .in_valid(cc_valid), .in_data({cc_nh, cc_data}), .in_ready(cc_ready),
        .out_valid(ccb_valid), .out_data({ccb_nh, ccb_data}), .out_ready(ccb_take));

    vsw_input_buffer #(.WIDTH(`VSW_NH_W + 1)) tu_buffer (
        .clk(clk), .rst(rst),
        .in_valid(tu_valid), .in_data({tu_release, tu_nh}), .in_ready(tu_ready),
        .out_valid(tub_valid), .out_data({tub_release, tub_nh}), .out_ready(tub_take));

    wire                      lkr_valid, lkr_sent, lkr_take;
    wire [`VSW_TRK_IDX_W-1:0] lkr_index;
    wire [`VSW_TRK_GEN_W-1:0] lkr_gen;

    vsw_input_buffer #(.WIDTH(`VSW_TRK_IDX_W + `VSW_TRK_GEN_W + 1)) release_buffer (
        .clk(clk), .rst(rst),
        .in_valid(lk_rel_valid), .in_data({lk_rel_index, lk_rel_gen, !lk_rel_dropped}),
        .in_ready(lk_rel_ready),
        .out_valid(lkr_valid), .out_data({lkr_index, lkr_gen, lkr_sent}), .out_ready(lkr_take));

    wire [15:0] lq_reqid  = local_head[76:61];
    wire [7:0]  lq_tag    = local_head[60:53];
    wire [2:0]  lq_tc     = local_head[52:50];
    wire        lq_attr2  = local_head[49];
    wire [1:0]  lq_attr   = local_head[48:47];
    wire [15:0] lq_cplid  = local_head[46:31];
    wire        lq_credit = local_head[30];
    wire [6:0]  lq_fmt_type = local_head[29:23];
    wire [9:0]  lq_len    = local_head[22:13];
    wire [3:0]  lq_lbe    = local_head[12:9];
    wire [3:0]  lq_fbe    = local_head[8:5];
    wire [4:0]  lq_addr   = local_head[4:0];

    // UR byte count and lower address, byte count 4096 kept as 0 like the
    // Byte Count field
    wire [127:0] lq_request = {lq_fmt_type, 15'd0, lq_len, 24'd0, lq_lbe, lq_fbe,
                               57'd0, lq_addr, 2'd0};
    /* verilator lint_off UNUSEDSIGNAL */
    wire         lq_memrd;
    wire [12:0]  lq_bytes;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [6:0]   lq_laddr;

    vsw_req_bytes request_bytes (
        .nh(lq_request), .memrd(lq_memrd), .bytes(lq_bytes), .laddr(lq_laddr));

    wire [11:0] lq_bcount = lq_bytes[11:0];
    wire        lq_has_data = lq_fmt_type[5];
    wire [8:0]  lq_crd = lq_has_data ? ({1'b0, lq_len[9:2]} + {8'd0, |lq_len[1:0]}) : 9'd0;

    wire [`VSW_NH_W-1:0] lq_nh = {3'b000, {`VSW_TRK_GEN_W{1'b0}}, {`VSW_TRK_IDX_W{1'b0}},
                                  {`VSW_PORT_W{1'b0}},
                                  `VSW_FT_CPL, 1'b0, lq_tc, 1'b0, lq_attr2, 2'b00, 1'b0, 1'b0,
                                  lq_attr, 2'b00, 10'd0,
                                  lq_cplid, `VSW_CPL_UR, 1'b0, lq_bcount,
                                  lq_reqid, lq_tag, 1'b0, lq_laddr,
                                  32'd0};

    // Cut a frame short only after drop_soc has been high for DROP_GUARD cycles,
    // so the host framer has seen its own synchronized copy and nullifies it.
    reg       drop_soc_q;
    reg [2:0] drop_age;
    wire      drop_settled = drop_age == DROP_GUARD[2:0];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            drop_soc_q <= 1'b0;
            drop_age   <= 3'd0;
        end else begin
            drop_soc_q <= drop_soc;
            if (!drop_soc_q)
                drop_age <= 3'd0;
            else if (!drop_settled)
                drop_age <= drop_age + 1'b1;
        end
    end

    // While the SoC link is down, no configuration completion or tracker UR
    // starts within RX_QUIET cycles of a header leaving the host RX FIFO. The
    // UR that the header may become then finds host TX free, which keeps the
    // link-down UR within its bound.
    // The hold is a flop of its own, loaded from the next values of its
    // terms, so it reaches the frame selection without logic in front.
    reg        rx_seen;
    reg        rx_was_valid;
    reg  [4:0] rx_quiet;
    reg        local_hold;
    wire       rx_seen_next  = (host_rx_valid && host_rx_ready) || (host_rx_valid && !rx_was_valid);
    wire [4:0] rx_quiet_next = rx_seen ? RX_QUIET[4:0] :
                               rx_quiet != 5'd0 ? rx_quiet - 1'b1 : 5'd0;
    wire       quiet_after   = (rx_seen && RX_QUIET != 0) || rx_quiet[4:1] != 4'd0;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            rx_seen      <= 1'b0;
            rx_was_valid <= 1'b0;
            rx_quiet     <= 5'd0;
            local_hold   <= 1'b0;
        end else begin
            rx_seen      <= rx_seen_next;
            rx_was_valid <= host_rx_valid;
            rx_quiet     <= rx_quiet_next;
            local_hold   <= drop_soc && (rx_seen_next || quiet_after);
        end
    end

    // A steady stream of host requests would renew the hold for good. Once a
    // frame has waited HOLD_LIMIT cycles under it, the hold is set aside until
    // no configuration completion or tracker UR has waited for HOLD_LIMIT
    // cycles, and those frames then go only into an idle host TX, as tracker
    // URs always do. The tracker's URs come with gaps, so the hold must not
    // return at the first cycle without one.
    reg  [5:0] hold_age;
    reg        hold_lapsed;
    wire       hold_waiting = ccb_valid || tub_valid;
    wire       hold_full    = hold_age == HOLD_LIMIT[5:0] - 6'd1;

    // Once the hold has lapsed, a frame must still not start where it would
    // be on the wire when the UR of a non-posted request that has left the RX
    // FIFO reaches the formatter. That UR is written to the local queue 8
    // cycles after the header left and is seen there a cycle later, so a
    // frame waits while a non-posted header left between NP_NEAR and NP_FAR
    // cycles ago. An older header's UR is ahead of the frame or holds it back
    // from the local queue. Posted requests and completions never become
    // local frames.
    // The handshake and the type are registered first, so bit k of the
    // history is a header that left k + 1 cycles ago.
    reg        rx_took;
    reg  [5:0] rx_type;
    reg  [NP_FAR-1:1] np_history;
    wire       rx_posted = (rx_type[5] && rx_type[4:0] == 5'b00000) ||
                           rx_type[4:3] == 2'b10 || rx_type[4:1] == 4'b0101;
    wire       np_clear  = np_history[NP_FAR-1:NP_NEAR-1] == {(NP_FAR - NP_NEAR + 1){1'b0}};

    always @(posedge clk or posedge rst)
        if (rst) begin
            rx_took    <= 1'b0;
            rx_type    <= 6'd0;
            np_history <= {(NP_FAR - 1){1'b0}};
        end else begin
            rx_took    <= host_rx_valid && host_rx_ready;
            rx_type    <= host_rx_type;
            np_history <= {np_history[NP_FAR-2:1], rx_took && !rx_posted};
        end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            hold_age    <= 6'd0;
            hold_lapsed <= 1'b0;
        end else if (!drop_soc_q) begin
            hold_age    <= 6'd0;
            hold_lapsed <= 1'b0;
        end else if (!hold_lapsed) begin
            hold_age    <= hold_waiting && local_hold ? hold_age + 1'b1 :
                           hold_waiting ? hold_age : 6'd0;
            hold_lapsed <= hold_waiting && local_hold && hold_full;
            if (hold_waiting && local_hold && hold_full)
                hold_age <= 6'd0;
        end else begin
            hold_age    <= hold_waiting || hold_full ? 6'd0 : hold_age + 1'b1;
            hold_lapsed <= hold_waiting || !hold_full;
        end
    end

    wire held = local_hold && !hold_lapsed;

    // frame selection
    reg  [1:0] main_state;
    reg        prefer_cc;
    reg  [1:0] fh_src;
    reg        fh_credit;
    reg  [8:0] fh_crd;
    reg [31:0] cc_held;

    wire header_free = !fh_valid || fh_ready;
    wire payload_free = !fp_valid || fp_ready;
    wire selecting   = main_state == M_SELECT && header_free;

    // The free count is registered, so it lags our own writes by a cycle, and
    // the formatter writes its last word the cycle after it turns idle. The TX
    // FIFO counts as idle only once the formatter has been idle for three
    // cycles and the registered count shows no word.
    reg [1:0] format_idle_age;
    reg       tx_idle;
    // at most one short frame left in the TX FIFO
    reg       tx_light;
    wire      tx_empty_next = host_tx_free >= TX_DEPTH[TX_FREE_W-1:0] - IDLE_SLACK[TX_FREE_W-1:0];
    wire [1:0] idle_age_next = (!fh_ready || fh_valid) ? 2'd0 :
                               format_idle_age != 2'd3 ? format_idle_age + 1'b1 : 2'd3;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            format_idle_age <= 2'd0;
            tx_idle         <= 1'b0;
            tx_light        <= 1'b0;
        end else begin
            format_idle_age <= idle_age_next;
            tx_idle         <= tx_empty_next && idle_age_next == 2'd3;
            tx_light        <= host_tx_free >= TX_DEPTH[TX_FREE_W-1:0] - {{(TX_FREE_W - 3){1'b0}}, 3'd4};
        end
    end
    wire cc_has_data = ccb_nh[126];

    // Cpl credit reserved for local completions
    reg  local_credit;
    reg  local_data_credit;

    wire idle_slot   = local_empty && !fh_valid && tx_light && np_clear;
    wire uq_wanted   = uqh_valid && !drop_soc_q;
    wire cc_offered  = ccb_valid && (!local_hold || (hold_lapsed && idle_slot)) &&
                       (local_data_credit || !cc_has_data);

    // A local frame without reserved credit must not hold back the upstream
    // queue, whose frames are charged already. The host may return no more
    // credit until it has them.
    wire du_can  = local_credit && !local_empty;
    wire cc_can  = local_credit && ccb_valid && (local_data_credit || !cc_has_data);

    wire pick_du = selecting && du_can && (!cc_offered || !prefer_cc);
    wire pick_cc = selecting && local_credit && cc_offered && (local_empty || prefer_cc);
    wire pick_uq = selecting && !du_can && !cc_can && uq_wanted;
    wire pick_tu = selecting && local_credit && local_empty && !ccb_valid && !uq_wanted &&
                   tub_valid && !fh_valid && (local_hold ? tx_light && np_clear : tx_idle) &&
                   !held;

    assign local_take = pick_du;
    assign ccb_take   = pick_cc;
    assign tub_take   = pick_tu;

    // A SoC completion that ends its request frees a tracker entry once it has
    // been sent. The header shows which one that is (Byte Count no larger than
    // the bytes it carries, a status other than SC, or no data), so the flag
    // does not have to travel through the upstream queue.
    wire [9:0]  uq_len     = uqh_nh[`VSW_NH_LEN];
    wire [11:0] uq_bcount  = uqh_nh[`VSW_NH_BCOUNT];
    wire [12:0] uq_carried = {(uq_len == 10'd0), uq_len, 2'b00} - {11'd0, uqh_nh[33:32]};
    wire [12:0] uq_claimed = {(uq_bcount == 12'd0), uq_bcount};
    wire        uq_is_cpl  = !uqh_nh[127] && uqh_nh[`VSW_NH_TYPE] == 5'b01010;
    wire        uq_ends    = uqh_nh[`VSW_NH_FROM_SOC] && uq_is_cpl &&
                             (uqh_nh[`VSW_NH_CPLST] != `VSW_CPL_SC || !uqh_nh[126] ||
                              uq_claimed <= uq_carried);
    wire        uq_frees   = uqh_release || uq_ends;

    // Credit class and data credits of the upstream frame, as the queue
    // charged them
    wire [7:0]  uq_ft     = uqh_nh[127:120];
    wire        uq_is_mem = !uq_ft[7] && uq_ft[4:0] == 5'b00000;
    wire        uq_is_msg = !uq_ft[7] && uq_ft[5:3] == 3'b110;
    wire [1:0]  uq_class  = uq_is_cpl ? `VSW_CLASS_CPL :
                            (uq_is_mem && uq_ft[6]) || uq_is_msg ? `VSW_CLASS_P : `VSW_CLASS_NP;
    wire [10:0] uq_dws    = {(uq_len == 10'd0), uq_len};
    wire [9:0]  uq_credit = uqh_nh[126] ? {1'b0, uq_dws[10:2]} + {9'd0, |uq_dws[1:0]} : 10'd0;
    reg  [1:0]  pass_class;
    reg  [9:0]  pass_credit;

    // upstream payload, truncated once drop_soc has settled
    wire passing    = main_state == M_PASS_UQ;
    wire pass_word  = passing && uqp_valid && payload_free;
    wire real_last  = uqp_word[`VSW_PW_LAST];
    wire cut_short  = drop_soc_q && drop_settled && !real_last;

    // discard path while drop_soc is asserted
    wire release_load = !rel_valid || rel_ready;
    reg  discard_drain;
    reg  own_rel_valid;
    reg  [`VSW_TRK_IDX_W-1:0] own_rel_index;
    reg  [`VSW_TRK_GEN_W-1:0] own_rel_gen;

    wire discard_header = drop_soc_q && !passing && !discard_drain && uqh_valid &&
                          !own_rel_valid;
    wire discard_word   = discard_drain && uqp_valid;

    assign uqh_take = pick_uq || discard_header;
    assign uqp_take = (passing && payload_free) || discard_drain;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            main_state    <= M_SELECT;
            prefer_cc     <= 1'b0;
            fh_valid      <= 1'b0;
            fh_release    <= 1'b0;
            fh_src        <= SRC_UQ;
            fh_credit     <= 1'b0;
            fh_crd        <= 9'd0;
            fp_valid      <= 1'b0;
            discard_drain <= 1'b0;
            own_rel_valid <= 1'b0;
        end else begin
            if (fh_valid && fh_ready)
                fh_valid <= 1'b0;
            if (fp_valid && fp_ready)
                fp_valid <= 1'b0;

            if (pick_du || pick_cc)
                prefer_cc <= pick_du;

            // load the next header
            if (pick_du) begin
                fh_valid   <= 1'b1;
                fh_nh      <= lq_nh;
                fh_release <= 1'b0;
                fh_src     <= SRC_DU;
                fh_credit  <= lq_credit;
                fh_crd     <= lq_crd;
            end else if (pick_cc) begin
                fh_valid   <= 1'b1;
                fh_nh      <= {ccb_nh[151], cc_has_data, ccb_nh[149:0]};
                fh_release <= 1'b0;
                fh_src     <= SRC_CC;
                fh_credit  <= 1'b1;
                fh_crd     <= {8'd0, !cc_has_data};
                cc_held    <= ccb_data;
                if (cc_has_data)
                    main_state <= M_CC_DATA;
            end else if (pick_uq) begin
                fh_valid   <= 1'b1;
                fh_nh      <= uqh_nh;
                fh_release <= uq_frees;
                fh_src     <= SRC_UQ;
                fh_credit  <= 1'b0;
                pass_class  <= uq_class;
                pass_credit <= uq_credit;
                if (uqh_nh[`VSW_NH_PAYLOAD])
                    main_state <= M_PASS_UQ;
            end else if (pick_tu) begin
                fh_valid   <= 1'b1;
                fh_nh      <= tub_nh;
                fh_release <= tub_release;
                fh_src     <= SRC_TU;
                fh_credit  <= 1'b0;
            end

            // payload words
            if (main_state == M_CC_DATA && payload_free) begin
                fp_valid   <= 1'b1;
                fp_word    <= {1'b1, 1'b1, 6'd0, cc_held, 32'd0};
                main_state <= M_SELECT;
            end

            if (pass_word) begin
                fp_valid <= 1'b1;
                fp_word  <= {real_last || cut_short, uqp_word[`VSW_PW_SINGLE] && !cut_short,
                             uqp_word[69:0]};
                if (real_last || cut_short)
                    main_state <= M_SELECT;
                if (cut_short)
                    discard_drain <= 1'b1;
            end

            // drop upstream frames whole, reporting released entries as dropped
            if (discard_header) begin
                if (uqh_nh[`VSW_NH_PAYLOAD])
                    discard_drain <= 1'b1;
                if (uq_frees) begin
                    own_rel_valid <= 1'b1;
                    own_rel_index <= uqh_nh[`VSW_NH_TRK_IDX];
                    own_rel_gen   <= uqh_nh[`VSW_NH_TRK_GEN];
                end
            end
            if (discard_word && uqp_word[`VSW_PW_LAST])
                discard_drain <= 1'b0;
            if (own_rel_valid && release_load)
                own_rel_valid <= 1'b0;
        end
    end

    // The queue charged every frame drained here, and the host never counts
    // it, so its credit goes back. A frame cut short is nullified and counts
    // as drained too. The two never fall in one cycle, because the cut
    // starts the drain of the frame's remaining words.
    always @(posedge clk or posedge rst)
        if (rst)
            uq_ret_valid <= 1'b0;
        else
            uq_ret_valid <= discard_header || (pass_word && cut_short);

    always @(posedge clk) begin
        uq_ret_class <= discard_header ? uq_class : pass_class;
        uq_ret_data  <= {2'd0, discard_header ? uq_credit : pass_credit};
    end

    // release report merge, own drops first
    assign lkr_take = release_load && !own_rel_valid;

    always @(posedge clk or posedge rst)
        if (rst)
            rel_valid <= 1'b0;
        else if (release_load)
            rel_valid <= own_rel_valid || lkr_valid;

    always @(posedge clk)
        if (release_load) begin
            rel_index <= own_rel_valid ? own_rel_index : lkr_index;
            rel_gen   <= own_rel_valid ? own_rel_gen : lkr_gen;
            rel_sent  <= !own_rel_valid && lkr_sent;
        end

    // Local Cpl credit
    // Up to LOCAL_CREDIT headers (and as many data credits) are reserved ahead
    // through the upstream queue's charge input, so a local completion never
    // waits for a reservation. A reservation reaches our registered copy of
    // the queue's credit view four cycles after it is made, together with
    // every queue grant that did not see it. It is backed if the view is not
    // negative then or later, and only then may a local completion use it. A
    // reservation and a queue grant that counted on the same last credit
    // leave the view at -1, and the reservation waits for the host's next
    // credit update.
    reg  [7:0]  hdr_view;
    reg  [11:0] data_view;
    reg  [3:0]  flight;
    reg  [3:0]  flight_data;
    reg  [2:0]  stock, stock_data;
    reg  [2:0]  unbacked, unbacked_data;
    reg  [2:0]  reserved, reserved_data;

    wire [1:0]  hdr_coming  = {1'b0, flight[0]} + {1'b0, flight[1]} + {1'b0, flight[2]};
    wire [1:0]  data_coming = {1'b0, flight_data[0]} + {1'b0, flight_data[1]} +
                              {1'b0, flight_data[2]};
    wire        view_backed = !hdr_view[7] && !data_view[11];
    wire        hdr_room    = !hdr_view[7] && hdr_view > {6'd0, hdr_coming};
    wire        data_room   = !data_view[11] && data_view > {10'd0, data_coming};
    wire        want_data   = reserved_data < LOCAL_CREDIT[2:0];
    wire        reserve     = reserved < LOCAL_CREDIT[2:0] && hdr_room && (data_room || !want_data);
    wire        reserve_data = reserve && want_data;

    wire        used      = pick_du || pick_cc || pick_tu;
    wire        used_data = pick_cc && cc_has_data;
    wire [2:0]  backed      = view_backed ? unbacked + {2'd0, flight[3]} : 3'd0;
    wire [2:0]  backed_data = view_backed ? unbacked_data + {2'd0, flight_data[3]} : 3'd0;
    wire [2:0]  stock_next      = stock + backed - {2'd0, used};
    wire [2:0]  stock_data_next = stock_data + backed_data - {2'd0, used_data};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            hdr_view          <= 8'd0;
            data_view         <= 12'd0;
            flight            <= 4'd0;
            flight_data       <= 4'd0;
            stock             <= 3'd0;
            stock_data        <= 3'd0;
            unbacked          <= 3'd0;
            unbacked_data     <= 3'd0;
            reserved          <= 3'd0;
            reserved_data     <= 3'd0;
            local_credit      <= 1'b0;
            local_data_credit <= 1'b0;
            lc_valid          <= 1'b0;
            lc_data           <= 12'd0;
        end else begin
            hdr_view          <= cpl_hdr_left;
            data_view         <= cpl_data_left;
            flight            <= {flight[2:0], reserve};
            flight_data       <= {flight_data[2:0], reserve_data};
            stock             <= stock_next;
            stock_data        <= stock_data_next;
            unbacked          <= view_backed ? 3'd0 : unbacked + {2'd0, flight[3]};
            unbacked_data     <= view_backed ? 3'd0 : unbacked_data + {2'd0, flight_data[3]};
            reserved          <= reserved + {2'd0, reserve} - {2'd0, used};
            reserved_data     <= reserved_data + {2'd0, reserve_data} - {2'd0, used_data};
            local_credit      <= stock_next != 3'd0;
            local_data_credit <= stock_data_next != 3'd0;
            lc_valid          <= reserve;
            lc_data           <= {11'd0, reserve_data};
        end
    end

`ifdef VSW_ASSERT
    always @(posedge clk)
        if (!rst && ((used && stock == 3'd0) || (used_data && stock_data == 3'd0)))
            $fatal(1, "vsw_host_tx_arb: local completion without reserved Cpl credit");
`endif

    // credit return and events as each header leaves
    wire header_leaves = fh_valid && fh_ready;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            crd_valid      <= 1'b0;
            crd_data       <= 12'd0;
            ev_cfg_cpl     <= 1'b0;
            ev_local_ur    <= 1'b0;
            ev_tracker_ur  <= 1'b0;
            ev_soc_dropped <= 1'b0;
        end else begin
            crd_valid      <= header_leaves && fh_credit;
            crd_data       <= {3'd0, fh_crd};
            ev_cfg_cpl     <= header_leaves && fh_src == SRC_CC;
            ev_local_ur    <= header_leaves && fh_src == SRC_DU;
            ev_tracker_ur  <= header_leaves && fh_src == SRC_TU;
            ev_soc_dropped <= discard_header;
        end
    end
endmodule
