// Compiler and map with a bridge table that the testbench fills
`include "vsw_defs.vh"

module tb_route_map (
    input  wire         clk,
    input  wire         rst,
    input  wire         tb_we,
    input  wire [9:0]   tb_index,
    input  wire [191:0] tb_data,
    input  wire         cfg_route_dirty,
    input  wire [15:0]  cfg_write_gen,
    output wire         flip,
    output wire         map_valid,
    output wire [15:0]  live_gen,
    output wire         busy,
    output wire [31:0]  last_cycles,
    output wire [11:0]  entries_used,

    input  wire         dn_valid,
    input  wire [43:0]  dn_key,
    input  wire [7:0]   dn_bus,
    input  wire [4:0]   dn_dev,
    output wire         dn_out_valid,
    output wire         dn_out_map_valid,
    output wire [10:0]  dn_out_label,
    output wire [39:0]  dn_out_bm,
    output wire [8:0]   dn_out_dp,
    input  wire         up_valid,
    input  wire [43:0]  up_key,
    input  wire [7:0]   up_bus,
    input  wire [8:0]   up_port,
    output wire         up_out_valid,
    output wire [10:0]  up_out_label,
    output wire [39:0]  up_out_bm,
    output wire [128:0] up_out_pt
);
    reg [191:0] table_mem [0:1023];
    reg [191:0] read_1, read_2;
    wire        br_rd_en;
    wire [9:0]  br_rd_index;

    always @(posedge clk) begin
        if (tb_we)
            table_mem[tb_index] <= tb_data;
        read_1 <= br_rd_en ? table_mem[br_rd_index] : {192{1'bx}};
        read_2 <= read_1;
    end

    wire         active_bank;
    wire [1:0]   bank_busy;
    wire         writes_pending;
    wire         leaf_soon, lf_we, l2_we, l1_we, bm_we, dt_we, pt_we;
    wire [8:0]   lf_addr;
    wire [274:0] lf_data;
    wire [6:0]   l2_addr;
    wire [131:0] l2_data;
    wire [3:0]   l1_addr;
    wire [307:0] l1_data;
    wire [615:0] root_stage;
    wire [7:0]   top_pri_stage;
    wire [7:0]   bm_addr;
    wire [39:0]  bm_data;
    wire [10:0]  dt_addr;
    wire [8:0]   dt_data;
    wire [8:0]   pt_addr;
    wire [128:0] pt_data;
    wire [31:0]  compile_count;

    vsw_route_compiler compiler (
        .clk(clk), .rst(rst),
        .br_rd_en(br_rd_en), .br_rd_index(br_rd_index), .br_rd_data(read_2),
        .cfg_route_dirty(cfg_route_dirty), .cfg_write_gen(cfg_write_gen),
        .table_ready(1'b1),
        .bank_busy(bank_busy), .writes_pending(writes_pending),
        .active_bank(active_bank), .map_valid(map_valid),
        .flip(flip), .live_gen(live_gen),
        .leaf_soon(leaf_soon), .lf_we(lf_we), .lf_addr(lf_addr), .lf_data(lf_data),
        .l2_we(l2_we), .l2_addr(l2_addr), .l2_data(l2_data),
        .l1_we(l1_we), .l1_addr(l1_addr), .l1_data(l1_data),
        .root_stage(root_stage), .top_pri_stage(top_pri_stage),
        .bm_we(bm_we), .bm_addr(bm_addr), .bm_data(bm_data),
        .dt_we(dt_we), .dt_addr(dt_addr), .dt_data(dt_data),
        .pt_we(pt_we), .pt_addr(pt_addr), .pt_data(pt_data),
        .busy(busy), .compile_count(compile_count), .last_cycles(last_cycles),
        .entries_used(entries_used));

    wire [7:0] dn_top, up_top;

    // the downstream side leaves the map at the leaf pick; register it as
    // the upstream side's result is
    wire        dn_pick_valid, dn_pick_map_valid;
    wire [10:0] dn_pick_label;
    wire [39:0] dn_pick_bm;
    wire [8:0]  dn_pick_dp;
    reg         dn_valid_q, dn_map_q;
    reg  [10:0] dn_label_q;
    reg  [39:0] dn_bm_q;
    reg  [8:0]  dn_dp_q;

    always @(posedge clk) begin
        dn_valid_q <= !rst && dn_pick_valid;
        dn_map_q   <= dn_pick_map_valid;
        dn_label_q <= dn_pick_label;
        dn_bm_q    <= dn_pick_bm;
        dn_dp_q    <= dn_pick_dp;
    end

    assign dn_out_valid     = dn_valid_q;
    assign dn_out_map_valid = dn_map_q;
    assign dn_out_label     = dn_label_q;
    assign dn_out_bm        = dn_bm_q;
    assign dn_out_dp        = dn_dp_q;

    vsw_route_map map (
        .clk(clk), .rst(rst),
        .active_bank(active_bank), .map_valid(map_valid), .flip(flip),
        .leaf_soon(leaf_soon), .lf_we(lf_we), .lf_addr(lf_addr), .lf_data(lf_data),
        .l2_we(l2_we), .l2_addr(l2_addr), .l2_data(l2_data),
        .l1_we(l1_we), .l1_addr(l1_addr), .l1_data(l1_data),
        .root_stage(root_stage), .top_pri_stage(top_pri_stage),
        .bm_we(bm_we), .bm_addr(bm_addr), .bm_data(bm_data),
        .dt_we(dt_we), .dt_addr(dt_addr), .dt_data(dt_data),
        .pt_we(pt_we), .pt_addr(pt_addr), .pt_data(pt_data),
        .bank_busy(bank_busy), .writes_pending(writes_pending), .up_hold(),
        .dn_valid(dn_valid), .dn_key(dn_key), .dn_bus(dn_bus), .dn_dev(dn_dev),
        .dn_pick_valid(dn_pick_valid), .dn_pick_map_valid(dn_pick_map_valid),
        .dn_pick_label(dn_pick_label), .dn_pick_bm(dn_pick_bm), .dn_pick_dp(dn_pick_dp),
        .dn_pick_top_pri(dn_top),
        .up_valid(up_valid), .up_key(up_key), .up_bus(up_bus), .up_port(up_port),
        .up_out_valid(up_out_valid), .up_out_map_valid(),
        .up_out_label(up_out_label), .up_out_bm(up_out_bm), .up_out_pt(up_out_pt),
        .up_out_top_pri(up_top));
endmodule
