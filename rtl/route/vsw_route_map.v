// Double-buffered route map and the two lookup pipelines that share it. Both
// banks sit in the same block RAMs, the downstream pipeline reading on port A
// and the upstream pipeline on port B, where the compiler also writes. The root
// keys and the top UP's bus sit in registers that load at the flip.
`include "vsw_defs.vh"

module vsw_route_map (
    input  wire          clk,
    input  wire          rst,

    // compiler side
    input  wire          active_bank,
    input  wire          map_valid,
    input  wire          flip,
    input  wire          leaf_soon,
    input  wire          lf_we,
    input  wire [8:0]    lf_addr,
    // the first key of a leaf is not stored
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [274:0]  lf_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire          l2_we,
    input  wire [6:0]    l2_addr,
    input  wire [131:0]  l2_data,
    input  wire          l1_we,
    input  wire [3:0]    l1_addr,
    input  wire [307:0]  l1_data,
    input  wire [615:0]  root_stage,
    input  wire [7:0]    top_pri_stage,
    input  wire          bm_we,
    input  wire [7:0]    bm_addr,
    input  wire [39:0]   bm_data,
    input  wire          dt_we,
    input  wire [10:0]   dt_addr,
    input  wire [8:0]    dt_data,
    input  wire          pt_we,
    input  wire [8:0]    pt_addr,
    input  wire [128:0]  pt_data,
    output wire [1:0]    bank_busy,
    output wire          writes_pending,
    output wire          up_hold,

    // downstream lookup: address key, bus, device, function
    input  wire          dn_valid,
    input  wire [43:0]   dn_key,
    input  wire [7:0]    dn_bus,
    input  wire [4:0]    dn_dev,
    input  wire [2:0]    dn_fn,
    output wire          dn_pick_valid,
    output wire          dn_pick_map_valid,
    output wire [10:0]   dn_pick_label,
    output wire          dn_pick_port,
    output wire [39:0]   dn_pick_bm,
    output wire          dn_pick_dev_hit,
    output wire          dn_pick_fn_hit,
    output wire [8:0]    dn_pick_dp,
    output wire [7:0]    dn_pick_top_pri,

    // upstream lookup: address key, bus, source port
    input  wire          up_valid,
    input  wire [43:0]   up_key,
    input  wire [7:0]    up_bus,
    input  wire [8:0]    up_port,
    output wire          up_out_valid,
    output wire          up_out_map_valid,
    output wire [10:0]   up_out_label,
    output wire [39:0]   up_out_bm,
    output reg  [128:0]  up_out_pt,
    output reg  [7:0]    up_out_top_pri
);
    wire wr_bank = ~active_bank;

    // live root and top UP bus
    reg  [615:0]  root_live;
    reg  [7:0]    top_pri_live;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            root_live    <= {616{1'b1}};
            top_pri_live <= 8'd0;
        end else if (flip) begin
            root_live    <= root_stage;
            top_pri_live <= top_pri_stage;
        end
    end

    // L1 nodes, both banks, one block RAM copy per pipeline. The root
    // compares address it directly, so the node arrives with the same timing
    // as from a registered address into distributed RAM. Node q sits at the
    // code of q: bit b of the code flips where the count passes a threshold
    // in mask b, and the code walks 15 distinct values with at most four
    // flips per bit.
    localparam [63:0] L1_CODE = {16'h0a20, 16'h2148, 16'h1082, 16'h0415};

    function [3:0] l1_code_of(input [3:0] node);
        reg [15:0] below;
        integer    b;
        begin
            below = (16'd1 << node) - 16'd1;
            for (b = 0; b < 4; b = b + 1)
                l1_code_of[b] = ^(below & L1_CODE[b * 16 +: 16]);
        end
    endfunction

    wire [4:0]   l1_waddr = {wr_bank, l1_code_of(l1_addr)};
    wire [4:0]   dn_l1_addr;
    wire [4:0]   up_l1_addr;
    wire [307:0] dn_l1_data;
    wire [307:0] up_l1_data;

    vsw_route_sdp #(.WIDTH(308), .ADDR_W(5)) down_level1 (
        .clk(clk), .we(l1_we), .waddr(l1_waddr), .wdata(l1_data),
        .raddr(dn_l1_addr), .rdata(dn_l1_data));

    vsw_route_sdp #(.WIDTH(308), .ADDR_W(5)) up_level1 (
        .clk(clk), .we(l1_we), .waddr(l1_waddr), .wdata(l1_data),
        .raddr(up_l1_addr), .rdata(up_l1_data));

    // Both banks share each block RAM, the bank on top of the address. Port A
    // serves the downstream pipeline and port B the upstream one, and the
    // compiler's writes take port B in cycles that the upstream pipeline leaves
    // free. While a write waits the upstream engine takes no new header.
    wire [8:0]   dn_l2_addr,   up_l2_addr;
    wire [9:0]   dn_leaf_addr, up_leaf_addr;
    wire [8:0]   dn_bm_addr,   up_bm_addr;
    wire         up_l2_busy, up_leaf_busy, up_bm_busy;
    /* verilator lint_off UNUSEDSIGNAL */
    wire         dn_l2_busy, dn_leaf_busy, dn_bm_busy;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [131:0] dn_l2_data,   up_l2_data;
    wire [230:0] dn_leaf_data, up_leaf_data;
    wire [39:0]  dn_bm_data,   up_bm_data;

    // The pipelines address L2 node {q, c} by the Johnson code of c, the L1
    // count, and its leaves by the Gray code of c.
    function [2:0] gray3(input [2:0] count);
        gray3 = count ^ {1'b0, count[2:1]};
    endfunction

    function [3:0] johnson4(input [2:0] count);
        johnson4 = {count >= 3'd4, count >= 3'd3 && count <= 3'd6,
                    count >= 3'd2 && count <= 3'd5, count >= 3'd1 && count <= 3'd4};
    endfunction

    // Port B's address is the upstream pipeline's whenever that pipeline
    // uses the port, and the write address otherwise, so the write's go
    // logic stays out of the lookup's address path. Where neither uses the
    // port, the read it makes is not used.
    // Leaf and L2 writes are taken from the compiler's output registers,
    // which hold a node until its next write, at least five cycles later for
    // a leaf and twenty for an L2 node. The compiler announces a leaf write a
    // cycle ahead, so the upstream engine stops taking headers early enough
    // for the last lookup to pass the leaf RAM within that time. Bus map
    // writes can come every cycle and keep their queue.
    reg          lf_pending, l2_pending;
    wire         lf_want = lf_we || lf_pending;
    wire         l2_want = l2_we || l2_pending;
    wire         lf_go   = lf_want && !up_leaf_busy;
    wire         l2_go   = l2_want && !up_l2_busy;
    wire         bm_empty;
    wire [47:0]  bm_head;
    wire         bm_go   = !bm_empty && !up_bm_busy;

    always @(posedge clk or posedge rst)
        if (rst) begin
            lf_pending <= 1'b0;
            l2_pending <= 1'b0;
        end else begin
            lf_pending <= lf_want && !lf_go;
            l2_pending <= l2_want && !l2_go;
        end

`ifdef VSW_ASSERT
    always @(posedge clk)
        if (!rst && ((lf_we && lf_pending) || (l2_we && l2_pending)))
            $fatal(1, "vsw_route_map: tree write before the last one of its level");
`endif

    /* verilator lint_off PINCONNECTEMPTY */
    vsw_route_fifo #(.WIDTH(48), .DEPTH_LOG2(3)) bus_map_writes (
        .clk(clk), .rst(rst), .push(bm_we), .push_data({bm_addr, bm_data}),
        .pop(bm_go), .head(bm_head), .empty(bm_empty), .count());
    /* verilator lint_on PINCONNECTEMPTY */

    // the bank is the one inactive when the write was taken, and a flip waits
    // for every write to land
    assign writes_pending = lf_want || l2_want || !bm_empty;
    assign up_hold        = writes_pending || leaf_soon;

    // A leaf's first key is never compared, because the levels above only
    // send an address to a leaf whose first key lies at or below it, so the
    // leaf RAM does not store it.
    vsw_route_ram #(.WIDTH(231), .ADDR_W(10)) leaf (
        .clk(clk),
        .a_addr(dn_leaf_addr), .a_rdata(dn_leaf_data),
        .b_we(lf_go),
        .b_addr(up_leaf_busy ? up_leaf_addr : {wr_bank, lf_addr[8:5], gray3(lf_addr[4:2]), lf_addr[1:0]}),
        .b_wdata(lf_data[274:44]), .b_rdata(up_leaf_data));

    vsw_route_ram #(.WIDTH(132), .ADDR_W(9)) level2 (
        .clk(clk),
        .a_addr(dn_l2_addr), .a_rdata(dn_l2_data),
        .b_we(l2_go),
        .b_addr(up_l2_busy ? up_l2_addr : {wr_bank, l2_addr[6:3], johnson4(l2_addr[2:0])}),
        .b_wdata(l2_data), .b_rdata(up_l2_data));

    vsw_route_ram #(.WIDTH(40), .ADDR_W(9)) bus_map (
        .clk(clk),
        .a_addr(dn_bm_addr), .a_rdata(dn_bm_data),
        .b_we(bm_go), .b_addr(up_bm_busy ? up_bm_addr : {wr_bank, bm_head[47:40]}),
        .b_wdata(bm_head[39:0]), .b_rdata(up_bm_data));

    // device table, downstream only, and port table, upstream only
    wire        dn_aux_bank, up_aux_bank;
    wire [8:0]  up_aux_field;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [8:0]  dn_aux_field;
    wire [39:0] dn_aux_bm, up_aux_bm;
    wire        up_aux_early_bank;
    wire [8:0]  up_aux_early_field;
    wire [39:0] up_aux_early_bm;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [8:0]  dt_read;
    wire [128:0] pt_read;

    vsw_route_sdp #(.WIDTH(9), .ADDR_W(12)) device_table (
        .clk(clk), .we(dt_we), .waddr({wr_bank, dt_addr}), .wdata(dt_data),
        .raddr({dn_aux_bank, dn_aux_bm[7:2], dn_aux_field[4:0]}), .rdata(dt_read));

    // The device table sits far from the downstream engine, and its block RAM
    // output is slow, so it is read a cycle early from stage 4 and registered.
    reg  [8:0]  dt_q;

    always @(posedge clk)
        dt_q <= dt_read;

    vsw_route_sdp #(.WIDTH(129), .ADDR_W(10)) port_table (
        .clk(clk), .we(pt_we), .waddr({wr_bank, pt_addr}), .wdata(pt_data),
        .raddr({up_aux_bank, up_aux_field}), .rdata(pt_read));

    // The downstream engine decides from the leaf pick, a cycle ahead of the
    // upstream one.
    assign dn_pick_dp      = dt_q;
    assign dn_pick_top_pri = top_pri_live;

    always @(posedge clk) begin
        up_out_pt      <= pt_read;
        up_out_top_pri <= top_pri_live;
    end

    // pipelines
    // The compiler sits far from the walkers, so which bank has a lookup in
    // flight reaches it from a register. It reads the bank that has been
    // inactive since the last flip, into which no lookup enters, so its busy
    // bit only falls and a cycle-old low bit is still true.
    wire [1:0] dn_busy, up_busy;
    wire [1:0] busy_now = dn_busy | up_busy;
    reg  [1:0] busy_q;

    always @(posedge clk or posedge rst)
        if (rst)
            busy_q <= 2'b11;
        else
            busy_q <= busy_now;

    assign bank_busy = busy_q;

`ifdef VSW_ASSERT
    // once the bank has stayed inactive for a cycle, a free register bit
    // means a free bank
    reg bank_was;

    always @(posedge clk) begin
        bank_was <= active_bank;
        if (!rst && bank_was == active_bank && !busy_q[~active_bank] && busy_now[~active_bank])
            $fatal(1, "vsw_route_map: registered bank busy low while the inactive bank has a lookup");
    end
`endif

    /* verilator lint_off PINCONNECTEMPTY */
    vsw_route_walk #(.L1_CODE(L1_CODE)) down_walk (
        .clk(clk), .rst(rst),
        .in_valid(dn_valid), .in_key(dn_key), .in_bus(dn_bus), .in_aux({1'b0, dn_fn, dn_dev}),
        .bank_now(active_bank), .map_now(map_valid), .root(root_live),
        .l1_addr(dn_l1_addr), .l1_data(dn_l1_data),
        .l2_addr(dn_l2_addr), .l2_busy(dn_l2_busy), .l2_data(dn_l2_data),
        .leaf_addr(dn_leaf_addr), .leaf_busy(dn_leaf_busy), .leaf_data(dn_leaf_data),
        .bm_addr(dn_bm_addr), .bm_busy(dn_bm_busy), .bm_data(dn_bm_data),
        .aux_bank(), .aux_field(), .aux_bm(),
        .aux_early_bank(dn_aux_bank), .aux_early_field(dn_aux_field),
        .aux_early_bm(dn_aux_bm),
        .bank_busy(dn_busy),
        .pick_valid(dn_pick_valid), .pick_map_valid(dn_pick_map_valid),
        .pick_label(dn_pick_label), .pick_port(dn_pick_port), .pick_bm(dn_pick_bm),
        .pick_dev_hit(dn_pick_dev_hit), .pick_fn_hit(dn_pick_fn_hit),
        .out_valid(), .out_map_valid(), .out_label(), .out_bm());

    vsw_route_walk #(.L1_CODE(L1_CODE)) up_walk (
        .clk(clk), .rst(rst),
        .in_valid(up_valid), .in_key(up_key), .in_bus(up_bus), .in_aux(up_port),
        .bank_now(active_bank), .map_now(map_valid), .root(root_live),
        .l1_addr(up_l1_addr), .l1_data(up_l1_data),
        .l2_addr(up_l2_addr), .l2_busy(up_l2_busy), .l2_data(up_l2_data),
        .leaf_addr(up_leaf_addr), .leaf_busy(up_leaf_busy), .leaf_data(up_leaf_data),
        .bm_addr(up_bm_addr), .bm_busy(up_bm_busy), .bm_data(up_bm_data),
        .aux_bank(up_aux_bank), .aux_field(up_aux_field), .aux_bm(up_aux_bm),
        .aux_early_bank(up_aux_early_bank), .aux_early_field(up_aux_early_field),
        .aux_early_bm(up_aux_early_bm),
        .bank_busy(up_busy),
        .pick_valid(), .pick_map_valid(), .pick_label(), .pick_port(), .pick_bm(),
        .pick_dev_hit(), .pick_fn_hit(),
        .out_valid(up_out_valid), .out_map_valid(up_out_map_valid),
        .out_label(up_out_label), .out_bm(up_out_bm));
    /* verilator lint_on PINCONNECTEMPTY */
endmodule
