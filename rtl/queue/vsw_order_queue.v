// Per-port ordering queues for one direction
// TLPs are stored in 32-byte cells of a shared buffer and linked per port and
// class (P, NP, Cpl). The writer takes TLPs into cells, the record pipeline
// keeps the queues, their credits and the class lists and picks the next TLP,
// and the readout sends the picked TLPs to the formatter.
`include "vsw_defs.vh"

module vsw_order_queue #(
    parameter UPSTREAM = 0,     // 1: class credits gate every port
    parameter PORT_W   = 9,
    parameter CELL_W   = 10,    // 32-byte cells
    parameter TAG_W    = 11,
    parameter GUARD    = 4,
    parameter POOL_P   = 448,   // cells per class for source A
    parameter POOL_NP  = 96,
    parameter POOL_CPL = 288,
    parameter RES_P    = 80,    // cells per class for source B (peer to peer)
    parameter RES_NP   = 16,
    parameter RES_CPL  = 80,
    parameter RES_UR   = 16     // source B UR completions of the upstream engine
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire                   flush,

    // source A: the route engine of this direction
    input  wire                   a_enq_valid,
    input  wire [`VSW_NH_W-1:0]   a_enq_nh,
    input  wire [8:0]             a_enq_port,
    input  wire [1:0]             a_enq_class,
    output wire                   a_enq_ready,
    input  wire                   a_pay_valid,
    input  wire [`VSW_PW_W-1:0]   a_pay_word,
    output wire                   a_pay_ready,
    output wire                   a_np_room,

    // source B: peer to peer from the other route engine
    input  wire                   b_enq_valid,
    input  wire [`VSW_NH_W-1:0]   b_enq_nh,
    input  wire [8:0]             b_enq_port,
    input  wire [1:0]             b_enq_class,
    output wire                   b_enq_ready,
    input  wire                   b_pay_valid,
    input  wire [`VSW_PW_W-1:0]   b_pay_word,
    output wire                   b_pay_ready,

    // credit limits from the far end
    // completions sent on the same link by the local completion queue
    input  wire                   ext_cpl_valid,
    input  wire [11:0]            ext_cpl_data,
    // credit of TLPs that the consumer drained unsent
    input  wire                   ret_valid,
    input  wire [1:0]             ret_class,
    input  wire [11:0]            ret_data,

    input  wire                   fc_valid,
    input  wire                   fc_per_port,
    input  wire [8:0]             fc_port,
    input  wire [1:0]             fc_class,
    input  wire [7:0]             fc_hdr,
    input  wire [11:0]            fc_data,
    output wire                   fc_ready,

    // to the formatter
    output wire                   out_hvalid,
    output wire [`VSW_NH_W-1:0]   out_nh,
    input  wire                   out_hready,
    output wire                   out_pvalid,
    output wire [`VSW_PW_W-1:0]   out_pword,
    input  wire                   out_pready,

    // credit return for source B TLPs as they leave the buffer
    output wire                   cr_valid,
    output wire [1:0]             cr_class,
    output wire [7:0]             cr_hdr,
    output wire [11:0]            cr_data,

    // upstream Cpl class credit left (limit less consumed), for the host arbiter
    output wire [7:0]             cpl_hdr_left,
    output wire [11:0]            cpl_data_left,

    // credits that the source B reserve covers, per class {Cpl, NP, P}
    output wire [23:0]            res_hdr,
    output wire [35:0]            res_data,

    output wire [2:0]             ev_credit_stall,
    output wire                   ev_posted_dropped,
    output wire                   stall_valid,
    output wire [8:0]             stall_port,
    output wire                   busy
);

    localparam SIZE_W = 10;

    // operations of the record pipeline that the readout follows
    localparam [1:0] OP_CHARGE = 2'd1;
    localparam [1:0] OP_ARRIVE = 2'd3;

    // writer to record pipeline and readout
    wire                   wr_en;
    wire [CELL_W+1:0]      wr_addr;
    wire [`VSW_PW_W-1:0]   wr_data;
    wire                   link_we;
    wire [CELL_W-1:0]      link_wa;
    wire [CELL_W-1:0]      link_wd;
    wire                   arr_valid;
    wire [8:0]             arr_port;
    wire [1:0]             arr_class;
    wire [CELL_W-1:0]      arr_cell;
    wire [SIZE_W-1:0]      arr_size;
    wire [142:0]           arr_hdr;
    wire                   arr_late;
    wire                   arr_take;
    wire                   arr_direct;
    wire                   in_direct;
    wire [1:0]             wa_class;
    wire [SIZE_W-1:0]      wa_size;
    wire                   init;
    // the clearing counts cells, and its low bits address the records
    /* verilator lint_off UNUSEDSIGNAL */
    wire [CELL_W:0]        init_count;
    /* verilator lint_on UNUSEDSIGNAL */
    wire                   flush_wait;
    wire                   flush_start;

    // record pipeline to writer and readout, and the execute stage's port
    // for the testbench
    wire [1:0]             op;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [PORT_W-1:0]      op_port;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [8:0]             x_port;
    wire [1:0]             x_class;
    wire [CELL_W-1:0]      x_cell;
    wire                   x_payload;
    wire                   bypass_go;
    wire                   posted_in;
    wire                   posted_out;
    wire                   records_idle;

    // readout to writer and record pipeline
    wire                   rd_free;
    wire [CELL_W-1:0]      rd_free_cell;
    wire [2:0]             rd_free_pool;
    wire [1:0]             desc_count;
    wire                   readout_idle;
    wire                   readout_empty;

    vsw_queue_writer #(
        .UPSTREAM(UPSTREAM), .CELL_W(CELL_W),
        .POOL_P(POOL_P), .POOL_NP(POOL_NP), .POOL_CPL(POOL_CPL),
        .RES_P(RES_P), .RES_NP(RES_NP), .RES_CPL(RES_CPL), .RES_UR(RES_UR)
    ) writer (
        .clk(clk),
        .rst(rst),
        .flush(flush),
        .a_enq_valid(a_enq_valid),
        .a_enq_nh(a_enq_nh),
        .a_enq_port(a_enq_port),
        .a_enq_class(a_enq_class),
        .a_enq_ready(a_enq_ready),
        .a_pay_valid(a_pay_valid),
        .a_pay_word(a_pay_word),
        .a_pay_ready(a_pay_ready),
        .a_np_room(a_np_room),
        .b_enq_valid(b_enq_valid),
        .b_enq_nh(b_enq_nh),
        .b_enq_port(b_enq_port),
        .b_enq_class(b_enq_class),
        .b_enq_ready(b_enq_ready),
        .b_pay_valid(b_pay_valid),
        .b_pay_word(b_pay_word),
        .b_pay_ready(b_pay_ready),
        .wr_en(wr_en),
        .wr_addr(wr_addr),
        .wr_data(wr_data),
        .link_we(link_we),
        .link_wa(link_wa),
        .link_wd(link_wd),
        .arr_valid(arr_valid),
        .arr_port(arr_port),
        .arr_class(arr_class),
        .arr_cell(arr_cell),
        .arr_size(arr_size),
        .arr_hdr(arr_hdr),
        .arr_late(arr_late),
        .arr_take(arr_take),
        .in_direct(in_direct),
        .arr_direct(arr_direct),
        .wa_class(wa_class),
        .wa_size(wa_size),
        .rd_free(rd_free),
        .rd_free_cell(rd_free_cell),
        .rd_free_pool(rd_free_pool),
        .posted_in(posted_in),
        .posted_out(posted_out),
        .records_idle(records_idle),
        .readout_empty(readout_empty),
        .init(init),
        .init_count(init_count),
        .flush_wait(flush_wait),
        .flush_start(flush_start),
        .busy(busy),
        .ev_posted_dropped(ev_posted_dropped),
        .res_hdr(res_hdr),
        .res_data(res_data)
    );

    // Downstream the PORTFC limits pass the latest-limit table, which takes
    // one in every cycle, so the link's credit FIFO never fills. Upstream the
    // class limits are taken in every cycle already.
    wire        q_fc_valid, q_fc_per_port, q_fc_ready;
    wire [8:0]  q_fc_port;
    wire [1:0]  q_fc_class;
    wire [7:0]  q_fc_hdr;
    wire [11:0] q_fc_data;

    generate
        if (UPSTREAM) begin : class_limits
            assign q_fc_valid    = fc_valid;
            assign q_fc_per_port = fc_per_port;
            assign q_fc_port     = fc_port;
            assign q_fc_class    = fc_class;
            assign q_fc_hdr      = fc_hdr;
            assign q_fc_data     = fc_data;
            assign fc_ready      = q_fc_ready;
        end else begin : port_limits
            vsw_queue_fc_table limits (
                .clk(clk),
                .rst(rst),
                .in_valid(fc_valid),
                .in_per_port(fc_per_port),
                .in_port(fc_port),
                .in_class(fc_class),
                .in_hdr(fc_hdr),
                .in_data(fc_data),
                .in_ready(fc_ready),
                .out_valid(q_fc_valid),
                .out_per_port(q_fc_per_port),
                .out_port(q_fc_port),
                .out_class(q_fc_class),
                .out_hdr(q_fc_hdr),
                .out_data(q_fc_data),
                .out_ready(q_fc_ready)
            );
        end
    endgenerate

    vsw_queue_records #(
        .UPSTREAM(UPSTREAM), .PORT_W(PORT_W), .CELL_W(CELL_W), .TAG_W(TAG_W), .GUARD(GUARD)
    ) records (
        .clk(clk),
        .rst(rst),
        .init(init),
        .init_port(init_count[PORT_W-1:0]),
        .flush_wait(flush_wait),
        .flush_start(flush_start),
        .arr_valid(arr_valid),
        .arr_port(arr_port),
        .arr_class(arr_class),
        .arr_cell(arr_cell),
        .arr_size(arr_size),
        .arr_late(arr_late),
        .arr_take(arr_take),
        .in_direct(in_direct),
        .a_enq_port(a_enq_port),
        .arr_direct(arr_direct),
        .wa_class(wa_class),
        .wa_size(wa_size),
        .ext_cpl_valid(ext_cpl_valid),
        .ext_cpl_data(ext_cpl_data),
        .ret_valid(ret_valid),
        .ret_class(ret_class),
        .ret_data(ret_data),
        .fc_valid(q_fc_valid),
        .fc_per_port(q_fc_per_port),
        .fc_port(q_fc_port),
        .fc_class(q_fc_class),
        .fc_hdr(q_fc_hdr),
        .fc_data(q_fc_data),
        .fc_ready(q_fc_ready),
        .desc_count(desc_count),
        .readout_idle(readout_idle),
        .op(op),
        .op_port(op_port),
        .x_port(x_port),
        .x_class(x_class),
        .x_cell(x_cell),
        .x_payload(x_payload),
        .bypass_go(bypass_go),
        .posted_in(posted_in),
        .posted_out(posted_out),
        .records_idle(records_idle),
        .cpl_hdr_left(cpl_hdr_left),
        .cpl_data_left(cpl_data_left),
        .ev_credit_stall(ev_credit_stall),
        .stall_valid(stall_valid),
        .stall_port(stall_port)
    );

    vsw_queue_readout #(.CELL_W(CELL_W)) readout (
        .clk(clk),
        .rst(rst),
        .wr_en(wr_en),
        .wr_addr(wr_addr),
        .wr_data(wr_data),
        .link_we(link_we),
        .link_wa(link_wa),
        .link_wd(link_wd),
        .charge(op == OP_CHARGE),
        .arrive(op == OP_ARRIVE),
        .bypass_go(bypass_go),
        .x_cell(x_cell),
        .x_class(x_class),
        .x_port(x_port),
        .x_payload(x_payload),
        .arr_cell(arr_cell),
        .arr_class(arr_class),
        .arr_size(arr_size),
        .arr_hdr(arr_hdr),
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
        .rd_free(rd_free),
        .rd_free_cell(rd_free_cell),
        .rd_free_pool(rd_free_pool),
        .desc_count(desc_count),
        .readout_idle(readout_idle),
        .readout_empty(readout_empty)
    );
endmodule
