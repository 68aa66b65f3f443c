// Class credits that we advertise to the far end. The core's returns are
// summed in the core clock and copied into the transmit clock by a toggle
// handshake. The limit for a class is its base plus what came back, and a
// clean restart lowers the base by what the far end had consumed, so frames
// still in our receive FIFOs are never granted twice. An update goes out as
// soon as a class's header limit has moved, and one that moved only its data
// limit waits COALESCE cycles.

`include "vsw_defs.vh"

module vsw_link_credit #(
    parameter [7:0]  INIT_P_HDR     = 8'd12,
    parameter [11:0] INIT_P_DATA    = 12'd124,
    parameter [7:0]  INIT_NP_HDR    = 8'd8,
    parameter [11:0] INIT_NP_DATA   = 12'd8,
    parameter [7:0]  INIT_CPL_HDR   = 8'd12,
    parameter [11:0] INIT_CPL_DATA  = 12'd124,
    parameter        COALESCE       = 32,
    parameter        REFRESH_LOG2   = 12
) (
    // core side
    input  wire        core_clk,
    input  wire        core_rst,
    input  wire        cr_valid,
    input  wire [1:0]  cr_class,
    input  wire [7:0]  cr_hdr,
    input  wire [11:0] cr_data,

    // transmit side
    input  wire        tx_clk,
    input  wire        tx_rst,
    input  wire        tx_dl_rst,
    input  wire        retained_write,
    input  wire        restart,
    input  wire [59:0] restart_consumed,
    input  wire        resend_all,
    output wire        fc_req,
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

    // limits and what was last sent, one register stage each
    reg  [7:0]  limit_hdr  [0:2];
    reg  [11:0] limit_data [0:2];
    reg  [7:0]  sent_hdr   [0:2];
    reg  [11:0] sent_data  [0:2];
    reg  [2:0]  changed;
    reg  [2:0]  hdr_moved;
    reg  [2:0]  force_class;
    reg  [5:0]  wait_count;
    reg  [REFRESH_LOG2-1:0] refresh_count;
    reg         due_any;
    reg  [1:0]  pick;
    reg  [25:0] body;

    wire [2:0] due = force_class | hdr_moved | (changed & {3{wait_count >= COALESCE[5:0]}});

    assign fc_req  = due_any;
    assign fc_body = body;

    always @(posedge tx_clk or posedge tx_rst)
        if (tx_rst) begin
            for (m = 0; m < 3; m = m + 1) begin
                limit_hdr[m]  <= 8'd0;
                limit_data[m] <= 12'd0;
                sent_hdr[m]   <= 8'd0;
                sent_data[m]  <= 12'd0;
            end
            changed       <= 3'b000;
            hdr_moved     <= 3'b000;
            force_class   <= 3'b111;
            wait_count    <= 6'd0;
            refresh_count <= {REFRESH_LOG2{1'b0}};
            due_any       <= 1'b0;
            pick          <= 2'd0;
            body          <= 26'd0;
        end else begin
            for (m = 0; m < 3; m = m + 1) begin
                limit_hdr[m]  <= base[20*m+19 -: 8]  + returned_tx[20*m+19 -: 8];
                limit_data[m] <= base[20*m+11 -: 12] + returned_tx[20*m+11 -: 12];
                changed[m]    <= limit_hdr[m] != sent_hdr[m] || limit_data[m] != sent_data[m];
                hdr_moved[m]  <= limit_hdr[m] != sent_hdr[m];
            end

            due_any <= |due && !fc_take;
            pick    <= due[0] ? 2'd0 : due[1] ? 2'd1 : 2'd2;
            body    <= due[0] ? {2'd0, limit_hdr[0], 4'd0, limit_data[0]} :
                       due[1] ? {2'd1, limit_hdr[1], 4'd0, limit_data[1]} :
                                {2'd2, limit_hdr[2], 4'd0, limit_data[2]};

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
