// Bridge table and route-map compiler joined as at the top level, with a
// back door that leaves rows in the table RAM while both are in reset
`include "vsw_defs.vh"

module tb_first_compile (
    input  wire         clk,
    input  wire         rst,
    input  wire         tb_we,
    input  wire [9:0]   tb_index,
    input  wire [191:0] tb_data,
    output wire         flip,
    output wire         map_valid,
    output wire [11:0]  entries_used,
    output wire [7:0]   top_pri,
    output reg  [15:0]  sweep_reads
);
    // rows that survive a reset, as the block RAM keeps them
    always @(posedge clk)
        if (tb_we)
            bridge.table_ram[tb_index] <= {60'd0, tb_data};

    wire                 br_rd_en;
    wire [9:0]           br_rd_index;
    wire [`VSW_BR_W-1:0] br_rd_data;
    wire                 cfg_route_dirty;
    wire [15:0]          cfg_write_gen;
    wire                 table_ready;
    wire [15:0]          live_gen;

    vsw_bridge_cfg bridge (
        .clk(clk), .rst(rst),
        .cfg_req_valid(1'b0), .cfg_req_nh({`VSW_NH_W{1'b0}}), .cfg_req_func(10'd0),
        .cfg_cpl_valid(), .cfg_cpl_nh(), .cfg_cpl_data(), .cfg_cpl_ready(1'b1),
        .br_rd_en(br_rd_en), .br_rd_index(br_rd_index), .br_rd_data(br_rd_data),
        .cfg_route_dirty(cfg_route_dirty), .cfg_write_gen(cfg_write_gen),
        .table_ready(table_ready),
        .map_live(flip), .map_live_gen(live_gen),
        .rb_valid(1'b0), .rb_write(1'b0), .rb_addr(20'd0), .rb_wdata(32'd0),
        .rb_ack(), .rb_rdata(),
        .ev_cfg_read(), .ev_cfg_write(), .ev_commit(), .ev_refused());

    // the route unit's input registers
    reg        route_dirty;
    reg [15:0] write_gen;
    reg        route_table_ready;

    always @(posedge clk or posedge rst)
        if (rst) begin
            route_dirty       <= 1'b0;
            write_gen         <= 16'd0;
            route_table_ready <= 1'b0;
        end else begin
            route_dirty       <= cfg_route_dirty;
            write_gen         <= cfg_write_gen;
            route_table_ready <= table_ready;
        end

    wire         active_bank;
    wire         leaf_soon, lf_we, l2_we, l1_we, bm_we, dt_we, pt_we;
    wire [8:0]   lf_addr;
    wire [274:0] lf_data;
    wire [6:0]   l2_addr;
    wire [131:0] l2_data;
    wire [3:0]   l1_addr;
    wire [307:0] l1_data;
    wire [615:0] root_stage;
    wire [7:0]   bm_addr;
    wire [39:0]  bm_data;
    wire [10:0]  dt_addr;
    wire [8:0]   dt_data;
    wire [8:0]   pt_addr;
    wire [128:0] pt_data;
    wire [31:0]  compile_count, last_cycles;
    wire         busy;

    vsw_route_compiler compiler (
        .clk(clk), .rst(rst),
        .br_rd_en(br_rd_en), .br_rd_index(br_rd_index), .br_rd_data(br_rd_data),
        .cfg_route_dirty(route_dirty), .cfg_write_gen(write_gen),
        .table_ready(route_table_ready),
        .bank_busy(2'b00), .writes_pending(1'b0),
        .active_bank(active_bank), .map_valid(map_valid),
        .flip(flip), .live_gen(live_gen),
        .leaf_soon(leaf_soon), .lf_we(lf_we), .lf_addr(lf_addr), .lf_data(lf_data),
        .l2_we(l2_we), .l2_addr(l2_addr), .l2_data(l2_data),
        .l1_we(l1_we), .l1_addr(l1_addr), .l1_data(l1_data),
        .root_stage(root_stage), .top_pri_stage(top_pri),
        .bm_we(bm_we), .bm_addr(bm_addr), .bm_data(bm_data),
        .dt_we(dt_we), .dt_addr(dt_addr), .dt_data(dt_data),
        .pt_we(pt_we), .pt_addr(pt_addr), .pt_data(pt_data),
        .busy(busy), .compile_count(compile_count), .last_cycles(last_cycles),
        .entries_used(entries_used));

    // row reads on port A while the reset sweep is still writing rows
    always @(posedge clk or posedge rst)
        if (rst)
            sweep_reads <= 16'd0;
        else if (br_rd_en && bridge.state == 4'd0)
            sweep_reads <= sweep_reads + 16'd1;
endmodule
