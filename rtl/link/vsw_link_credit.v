// Class credits that we advertise to the far end. The core's returns are
// summed in the core clock and copied into the transmit clock by a toggle
// handshake. The limit for a class is its base plus what came back, and a
// clean restart lowers the base by what the far end had consumed, so frames
// still in our receive FIFOs are never granted twice. An update goes out as
// soon as a class's header limit has moved, and one that moved only its data
// limit waits COALESCE cycles. The oldest due class is sent first, and an
// update is late, so the framer puts it ahead of waiting TLPs, once it has
// waited 2^FC_LIMIT_LOG2 cycles, or when the far end can see no more than
// half of the headers that we advertise and no update has started for
// 2^URGENT_GAP_LOG2 cycles.

`include "vsw_defs.vh"

module vsw_link_credit #(
    parameter [7:0]  INIT_P_HDR     = 8'd12,
    parameter [11:0] INIT_P_DATA    = 12'd124,
    parameter [7:0]  INIT_NP_HDR    = 8'd8,
    parameter [11:0] INIT_NP_DATA   = 12'd8,
    parameter [7:0]  INIT_CPL_HDR   = 8'd12,
    parameter [11:0] INIT_CPL_DATA  = 12'd124,
    parameter        COALESCE       = 32,
    parameter        REFRESH_LOG2   = 12,
    parameter        FC_LIMIT_LOG2  = 6,
    parameter        URGENT_GAP_LOG2 = 5
) (
    // core side
    input  wire        core_clk,
    input  wire        core_rst,
    input  wire        cr_valid,
    input  wire [1:0]  cr_class,
    input  wire [7:0]  cr_hdr,
    input  wire [11:0] cr_data,

    // receive side: headers the far end sent us since the last restart
    input  wire        rx_clk,
    input  wire        rx_dl_rst,
    input  wire [23:0] consumed_hdr,

    // transmit side
    input  wire        tx_clk,
    input  wire        tx_rst,
    input  wire        tx_dl_rst,
    input  wire        retained_write,
    input  wire        restart,
    input  wire [59:0] restart_consumed,
    input  wire        resend_all,
    output wire        fc_req,
    output wire        fc_late,
    output wire [25:0] fc_body,
    input  wire        fc_take
);
    // core-side sums
    reg  [7:0]  returned_hdr  [0:2];
    reg  [11:0] returned_data [0:2];
    reg  [59:0] hold;
    reg         req_toggle;
    wire        ack_at_core;
    integer c;
    integer m;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            for (c = 0; c < 3; c = c + 1) begin
                returned_hdr[c]  <= 8'd0;
                returned_data[c] <= 12'd0;
            end
            hold       <= 60'd0;
            req_toggle <= 1'b0;
        end else begin
            if (cr_valid && cr_class != 2'd3) begin
                returned_hdr[cr_class]  <= returned_hdr[cr_class] + cr_hdr;
                returned_data[cr_class] <= returned_data[cr_class] + cr_data;
            end
            if (ack_at_core == req_toggle) begin
                hold <= {returned_hdr[2], returned_data[2], returned_hdr[1], returned_data[1],
                         returned_hdr[0], returned_data[0]};
                req_toggle <= !req_toggle;
            end
        end

    // hold is steady from one toggle to the next, so it is sampled as data
    reg  ack_toggle;
    wire req_at_tx;

    vsw_sync2 sync_req (.clk(tx_clk), .rst(tx_dl_rst), .d(req_toggle), .q(req_at_tx));
    vsw_sync2 sync_ack (.clk(core_clk), .rst(core_rst), .d(ack_toggle), .q(ack_at_core));

    // transmit-side limits, retained
    reg  [59:0] returned_tx;
    reg  [59:0] base;

    always @(posedge tx_clk or posedge tx_dl_rst)
        if (tx_dl_rst) begin
            ack_toggle   <= 1'b0;
            returned_tx  <= 60'd0;
            base         <= {INIT_CPL_HDR, INIT_CPL_DATA, INIT_NP_HDR, INIT_NP_DATA, INIT_P_HDR, INIT_P_DATA};
        end else if (retained_write) begin
            if (req_at_tx != ack_toggle) begin
                returned_tx <= hold;
                ack_toggle  <= req_at_tx;
            end
            if (restart) begin
                base <= {base[59:52] - restart_consumed[59:52], base[51:40] - restart_consumed[51:40],
                         base[39:32] - restart_consumed[39:32], base[31:20] - restart_consumed[31:20],
                         base[19:12] - restart_consumed[19:12], base[11:0]  - restart_consumed[11:0]};
            end
        end

    // consumed header counts into tx_clk, by the same handshake
    reg  [23:0] consumed_hold;
    reg         consumed_toggle;
    reg         consumed_ack;
    reg  [23:0] consumed_tx;
    wire        consumed_ack_at_rx;
    wire        consumed_req_at_tx;

    always @(posedge rx_clk or posedge rx_dl_rst)
        if (rx_dl_rst) begin
            consumed_hold   <= 24'd0;
            consumed_toggle <= 1'b0;
        end else if (consumed_ack_at_rx == consumed_toggle) begin
            consumed_hold   <= consumed_hdr;
            consumed_toggle <= !consumed_toggle;
        end

    vsw_sync2 sync_consumed_req (.clk(tx_clk), .rst(tx_dl_rst), .d(consumed_toggle), .q(consumed_req_at_tx));
    vsw_sync2 sync_consumed_ack (.clk(rx_clk), .rst(rx_dl_rst), .d(consumed_ack), .q(consumed_ack_at_rx));

    always @(posedge tx_clk or posedge tx_dl_rst)
        if (tx_dl_rst) begin
            consumed_ack <= 1'b0;
            consumed_tx  <= 24'd0;
        end else if (consumed_req_at_tx != consumed_ack) begin
            consumed_tx  <= consumed_hold;
            consumed_ack <= consumed_req_at_tx;
        end

    // half of each advertised header window
    localparam [23:0]  HALF_HDR  = {INIT_CPL_HDR >> 1, INIT_NP_HDR >> 1, INIT_P_HDR >> 1};

    // limits and what was last sent, one register stage each
    reg  [7:0]  limit_hdr  [0:2];
    reg  [11:0] limit_data [0:2];
    reg  [7:0]  sent_hdr   [0:2];
    reg  [11:0] sent_data  [0:2];
    reg  [7:0]  visible_hdr  [0:2];
    reg  [2:0]  low;
    reg  [2:0]  changed;
    reg  [2:0]  hdr_moved;
    reg  [2:0]  force_class;
    reg  [5:0]  wait_count;
    reg  [REFRESH_LOG2-1:0] refresh_count;
    reg  [FC_LIMIT_LOG2:0]  class_wait [0:2];
    // cycles since the last update started, so that short TLPs do not each
    // get an update ahead of them while credit is low
    reg  [URGENT_GAP_LOG2:0] since_update;
    reg  [2:0]  due_q;
    reg  [2:0]  late_due_q;
    reg  [2:0]  oldest_q;
    reg         late_pick_q;
    reg  [1:0]  took;
    // older01 set: class 0 became due before class 1, and so on
    reg         older01, older02, older12;
    reg         due_any;
    reg         late_q;
    reg  [1:0]  pick;
    reg  [25:0] body;

    // A class with little credit left at the far end is due at once, even
    // for a data-only change.
    wire [2:0] due = force_class | hdr_moved | (changed & ({3{wait_count >= COALESCE[5:0]}} | low));
    wire [2:0] waited = {class_wait[2][FC_LIMIT_LOG2], class_wait[1][FC_LIMIT_LOG2], class_wait[0][FC_LIMIT_LOG2]};
    wire [2:0] late_due = due & (waited | (low & {3{since_update[URGENT_GAP_LOG2]}}));
    wire [2:0] rise = due & ~due_q;

    // late classes first, then the oldest of them, one-hot
    wire [2:0] candidate = late_due_q | (due_q & {3{late_due_q == 3'b000}});
    wire [2:0] oldest;
    assign oldest[0] = candidate[0] && (!candidate[1] || older01) && (!candidate[2] || older02);
    assign oldest[1] = candidate[1] && (!candidate[0] || !older01) && (!candidate[2] || older12);
    assign oldest[2] = candidate[2] && (!candidate[0] || !older02) && (!candidate[1] || !older12);

    assign fc_req  = due_any;
    assign fc_late = late_q;
    assign fc_body = body;

    always @(posedge tx_clk or posedge tx_rst)
        if (tx_rst) begin
            for (m = 0; m < 3; m = m + 1) begin
                limit_hdr[m]  <= 8'd0;
                limit_data[m] <= 12'd0;
                sent_hdr[m]   <= 8'd0;
                sent_data[m]  <= 12'd0;
                visible_hdr[m]  <= 8'd0;
                class_wait[m]   <= {(FC_LIMIT_LOG2+1){1'b0}};
            end
            low           <= 3'b000;
            since_update  <= {(URGENT_GAP_LOG2+1){1'b0}};
            changed       <= 3'b000;
            hdr_moved     <= 3'b000;
            force_class   <= 3'b111;
            wait_count    <= 6'd0;
            refresh_count <= {REFRESH_LOG2{1'b0}};
            due_q         <= 3'b000;
            late_due_q    <= 3'b000;
            oldest_q      <= 3'b000;
            late_pick_q   <= 1'b0;
            took          <= 2'b00;
            older01       <= 1'b1;
            older02       <= 1'b1;
            older12       <= 1'b1;
            due_any       <= 1'b0;
            late_q        <= 1'b0;
            pick          <= 2'd0;
            body          <= 26'd0;
        end else begin
            for (m = 0; m < 3; m = m + 1) begin
                limit_hdr[m]  <= base[20*m+19 -: 8]  + returned_tx[20*m+19 -: 8];
                limit_data[m] <= base[20*m+11 -: 12] + returned_tx[20*m+11 -: 12];
                changed[m]    <= limit_hdr[m] != sent_hdr[m] || limit_data[m] != sent_data[m];
                hdr_moved[m]  <= limit_hdr[m] != sent_hdr[m];
                // headers the far end can still see, from counts a few cycles old
                visible_hdr[m] <= sent_hdr[m] - consumed_tx[8*m +: 8];
                low[m]         <= visible_hdr[m] <= HALF_HDR[8*m +: 8];
            end

            // Each class waits from the cycle it became due, and a class that
            // becomes due is younger than every class already due. Equal
            // starts rank the lower class older.
            due_q      <= due;
            late_due_q <= late_due;
            for (m = 0; m < 3; m = m + 1) begin
                if (!due_q[m])
                    class_wait[m] <= {(FC_LIMIT_LOG2+1){1'b0}};
                else if (!class_wait[m][FC_LIMIT_LOG2])
                    class_wait[m] <= class_wait[m] + 1'b1;
            end
            if (fc_take)
                since_update <= {(URGENT_GAP_LOG2+1){1'b0}};
            else if (!since_update[URGENT_GAP_LOG2])
                since_update <= since_update + 1'b1;
            if (rise[1])
                older01 <= 1'b1;
            else if (rise[0])
                older01 <= 1'b0;
            if (rise[2])
                older02 <= 1'b1;
            else if (rise[0])
                older02 <= 1'b0;
            if (rise[2])
                older12 <= 1'b1;
            else if (rise[1])
                older12 <= 1'b0;

            // A taken class clears its flags at the take, but due_q, the
            // choice and the body behind it are up to three cycles old, so no
            // request is made for three cycles.
            oldest_q    <= oldest;
            late_pick_q <= |late_due_q;
            took        <= {took[0], fc_take};
            due_any     <= |oldest_q && !fc_take && took == 2'b00;
            late_q      <= late_pick_q;
            pick        <= oldest_q[1] ? 2'd1 : oldest_q[2] ? 2'd2 : 2'd0;
            body        <= ({26{oldest_q[0]}} & {2'd0, limit_hdr[0], 4'd0, limit_data[0]}) |
                           ({26{oldest_q[1]}} & {2'd1, limit_hdr[1], 4'd0, limit_data[1]}) |
                           ({26{oldest_q[2]}} & {2'd2, limit_hdr[2], 4'd0, limit_data[2]});

            refresh_count <= refresh_count + 1'b1;

            if (|changed && wait_count != 6'h3F)
                wait_count <= wait_count + 6'd1;

            if (fc_take) begin
                sent_hdr[pick]    <= body[23:16];
                sent_data[pick]   <= body[11:0];
                changed[pick]     <= 1'b0;
                hdr_moved[pick]   <= 1'b0;
                force_class[pick] <= 1'b0;
                if ((changed & ~(3'b001 << pick)) == 3'b000)
                    wait_count <= 6'd0;
            end

            // periodic refresh, so a lost update is repaired
            if (resend_all || restart || &refresh_count)
                force_class <= 3'b111;
        end
endmodule
