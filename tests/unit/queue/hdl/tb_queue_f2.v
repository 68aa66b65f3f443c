// Downstream queue behind relayed main-input headers, as placed in the device
`include "vsw_defs.vh"

module tb_queue_f2 #(
    parameter UPSTREAM    = 0,
    parameter RELAYS      = 1,
    parameter SKID_RELAYS = RELAYS,
    parameter SKID_DEPTH  = 2 + 2 * SKID_RELAYS
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 flush,

    // sender side of input A: valid and header go through RELAYS registers,
    // and a_enq_ready is the buffer's ready after RELAYS registers
    input  wire                 a_enq_valid,
    input  wire [`VSW_NH_W-1:0] a_enq_nh,
    input  wire [8:0]           a_enq_port,
    input  wire [1:0]           a_enq_class,
    output wire                 a_enq_ready,
    input  wire                 a_pay_valid,
    input  wire [`VSW_PW_W-1:0] a_pay_word,
    output wire                 a_pay_ready,

    input  wire                 b_enq_valid,
    input  wire [`VSW_NH_W-1:0] b_enq_nh,
    input  wire [8:0]           b_enq_port,
    input  wire [1:0]           b_enq_class,
    output wire                 b_enq_ready,
    input  wire                 b_pay_valid,
    input  wire [`VSW_PW_W-1:0] b_pay_word,
    output wire                 b_pay_ready,

    input  wire                 ext_cpl_valid,
    input  wire [11:0]          ext_cpl_data,
    input  wire                 ret_valid,
    input  wire [1:0]           ret_class,
    input  wire [11:0]          ret_data,
    input  wire                 fc_valid,
    input  wire                 fc_per_port,
    input  wire [8:0]           fc_port,
    input  wire [1:0]           fc_class,
    input  wire [7:0]           fc_hdr,
    input  wire [11:0]          fc_data,
    output wire                 fc_ready,

    output wire                 out_hvalid,
    output wire [`VSW_NH_W-1:0] out_nh,
    input  wire                 out_hready,
    output wire                 out_pvalid,
    output wire [`VSW_PW_W-1:0] out_pword,
    input  wire                 out_pready,

    output wire                 cr_valid,
    output wire [1:0]           cr_class,
    output wire [7:0]           cr_hdr,
    output wire [11:0]          cr_data,
    output wire [2:0]           ev_credit_stall,
    output wire                 ev_posted_dropped,
    output wire                 stall_valid,
    output wire [8:0]           stall_port,
    output wire                 busy,

    // headers that reached the buffer while it could not store them
    output reg  [15:0]          lost
);
    localparam HDR_W = 1 + `VSW_NH_W + 9 + 2;

    wire [HDR_W-1:0] sent;
    wire             skid_in_ready;
    wire             skid_valid;
    wire [HDR_W-2:0] skid_data;
    wire             queue_ready;

    vsw_relay #(.WIDTH(HDR_W), .STAGES(RELAYS)) forward (
        .clk(clk),
        .in_data({a_enq_valid, a_enq_nh, a_enq_port, a_enq_class}),
        .out_data(sent)
    );

    vsw_relay #(.WIDTH(1), .STAGES(RELAYS)) backward (
        .clk(clk),
        .in_data(skid_in_ready),
        .out_data(a_enq_ready)
    );

    vsw_skid #(.WIDTH(HDR_W - 1), .RELAYS(SKID_RELAYS), .DEPTH(SKID_DEPTH)) receive (
        .clk(clk),
        .rst(rst),
        .in_valid(sent[HDR_W-1]),
        .in_data(sent[HDR_W-2:0]),
        .in_ready(skid_in_ready),
        .out_valid(skid_valid),
        .out_data(skid_data),
        .out_ready(queue_ready)
    );

    always @(posedge clk)
        if (rst)
            lost <= 16'd0;
        else if (sent[HDR_W-1] && !skid_in_ready && SKID_RELAYS == 0)
            lost <= lost + 16'd1;

    /* verilator lint_off PINCONNECTEMPTY */
    vsw_order_queue #(.UPSTREAM(UPSTREAM)) queue (
        .clk(clk),
        .rst(rst),
        .flush(flush),
        .a_enq_valid(skid_valid),
        .a_enq_nh(skid_data[11 +: `VSW_NH_W]),
        .a_enq_port(skid_data[2 +: 9]),
        .a_enq_class(skid_data[1:0]),
        .a_enq_ready(queue_ready),
        .a_pay_valid(a_pay_valid),
        .a_pay_word(a_pay_word),
        .a_pay_ready(a_pay_ready),
        .b_enq_valid(b_enq_valid),
        .b_enq_nh(b_enq_nh),
        .b_enq_port(b_enq_port),
        .b_enq_class(b_enq_class),
        .b_enq_ready(b_enq_ready),
        .b_pay_valid(b_pay_valid),
        .b_pay_word(b_pay_word),
        .b_pay_ready(b_pay_ready),
        .ext_cpl_valid(ext_cpl_valid),
        .ext_cpl_data(ext_cpl_data),
        .ret_valid(ret_valid),
        .ret_class(ret_class),
        .ret_data(ret_data),
        .fc_valid(fc_valid),
        .fc_per_port(fc_per_port),
        .fc_port(fc_port),
        .fc_class(fc_class),
        .fc_hdr(fc_hdr),
        .fc_data(fc_data),
        .fc_ready(fc_ready),
        .out_hvalid(out_hvalid),
        .out_nh(out_nh),
        .out_hready(out_hready),
        .out_pvalid(out_pvalid),
        .out_pword(out_pword),
        .out_pready(out_pready),
        .cr_valid(cr_valid),
        .cr_class(cr_class),
        .cr_hdr(cr_hdr),
        .cr_data(cr_data),
        .res_hdr(),
        .res_data(),
        .ev_credit_stall(ev_credit_stall),
        .ev_posted_dropped(ev_posted_dropped),
        .stall_valid(stall_valid),
        .stall_port(stall_port),
        .busy(busy)
    );
    /* verilator lint_on PINCONNECTEMPTY */
endmodule
