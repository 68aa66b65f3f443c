// Route-map compiler. It reads the 576 bridge records (UPs first, then DPs in
// index order), lists the bus claims and writes the port and device tables, and
// a painter builds the 256-entry bus map from the claim list while the events
// sort. Every window becomes a start and an end event, and a sweep over the
// sorted events keeps the active windows and the chain of lowest active
// children from UP 0 down, emitting a boundary wherever the deepest claimant
// changes. The boundaries fill the inactive bank's search tree, and the bank
// flips when it is complete.
`include "vsw_defs.vh"

module vsw_route_compiler (
    input  wire          clk,
    input  wire          rst,

    output reg           br_rd_en,
    output reg  [9:0]    br_rd_index,
    input  wire [191:0]  br_rd_data,

    input  wire          cfg_route_dirty,
    input  wire [15:0]   cfg_write_gen,
    input  wire          table_ready,

    // bank state
    input  wire [1:0]    bank_busy,
    input  wire          writes_pending,
    output reg           active_bank,
    output reg           map_valid,
    output reg           flip,
    output reg  [15:0]   live_gen,

    // writes to the inactive bank
    output wire          leaf_soon,
    output reg           lf_we,
    output reg  [8:0]    lf_addr,
    output reg  [274:0]  lf_data,
    output reg           l2_we,
    output reg  [6:0]    l2_addr,
    output reg  [131:0]  l2_data,
    output reg           l1_we,
    output reg  [3:0]    l1_addr,
    output reg  [307:0]  l1_data,
    output reg  [615:0]  root_stage,
    output reg  [7:0]    top_pri_stage,
    output reg           bm_we,
    output reg  [7:0]    bm_addr,
    output reg  [39:0]   bm_data,
    output reg           dt_we,
    output reg  [10:0]   dt_addr,
    output reg  [8:0]    dt_data,
    output reg           pt_we,
    output reg  [8:0]    pt_addr,
    output reg  [128:0]  pt_data,

    // status
    output reg           busy,
    output reg  [31:0]   compile_count,
    output reg  [31:0]   last_cycles,
    output reg  [11:0]   entries_used
);
    localparam [9:0]  NONE       = 10'h3FF;
    localparam [43:0] KEY_MAX    = {44{1'b1}};
    localparam [10:0] LB_OUTSIDE = 11'h000;

    // label types
    localparam [1:0] L_OUTSIDE = 2'd0;
    localparam [1:0] L_PORT    = 2'd1;
    localparam [1:0] L_UR      = 2'd2;

    // phases
    localparam [2:0] P_IDLE  = 3'd0;
    localparam [2:0] P_DRAIN = 3'd1;
    localparam [2:0] P_READ  = 3'd2;
    localparam [2:0] P_SORT  = 3'd3;
    localparam [2:0] P_SWEEP = 3'd4;
    localparam [2:0] P_FLIP  = 3'd5;

    reg  [2:0]  phase;
    reg         first_done;
    reg  [15:0] sampled_gen;
    reg  [31:0] cycle_count;

    // The compile request is registered, and it is taken only after a whole
    // cycle in idle, because the flip moves live_gen as the phase returns to
    // idle and the request of that cycle is stale. The first compile waits
    // for the bridge table's reset sweep, so it maps the empty table.
    reg  start_want;
    reg  idle_before;
    wire start_compile = phase == P_IDLE && idle_before && start_want;

    always @(posedge clk or posedge rst)
        if (rst) begin
            start_want  <= 1'b0;
            idle_before <= 1'b0;
        end else begin
            start_want  <= (!first_done && table_ready) ||
                           (cfg_route_dirty && cfg_write_gen != live_gen);
            idle_before <= phase == P_IDLE;
        end

    // table clear, 64 rows, before reading and again before the sweep
    reg  [6:0]  clear_row;
    wire        clearing = !clear_row[6];

    // ---------------------------------------------------------------
    // record reader
    reg  [191:0] rec;
    reg  [9:0]   rnum;
    reg  [1:0]   rphase;
    reg  [1:0]   rwait;
    reg          rec_live;

    reg          rec_up;
    wire [5:0]   rec_v  = rnum[5:0];
    wire [8:0]   rec_d  = rnum[8:0] - 9'd64;

    wire         f_present  = rec[`VSW_BR_PRESENT];
    wire         f_mse      = rec[`VSW_BR_MSE];
    wire         f_bme      = rec[`VSW_BR_BME];
    wire         f_link_up  = rec[`VSW_BR_LINK_UP];
    wire [1:0]   f_kind     = rec[`VSW_BR_LINK_KIND];
    wire [5:0]   f_parent   = rec[`VSW_BR_PARENT_UP];
    wire [4:0]   f_device   = rec[`VSW_BR_DEVICE];
    wire [5:0]   f_child    = rec[`VSW_BR_CHILD_UP];
    wire [7:0]   f_mask     = rec[`VSW_BR_FUNC_MASK];
    wire [7:0]   f_pri      = rec[`VSW_BR_PRI_BUS];
    wire [7:0]   f_sec      = rec[`VSW_BR_SEC_BUS];
    wire [7:0]   f_sub      = rec[`VSW_BR_SUB_BUS];
    wire [11:0]  f_mem_base = rec[`VSW_BR_MEM_BASE];
    wire [11:0]  f_mem_lim  = rec[`VSW_BR_MEM_LIMIT];
    wire [43:0]  f_pf_base  = rec[`VSW_BR_PREF_BASE];
    wire [43:0]  f_pf_lim   = rec[`VSW_BR_PREF_LIMIT];

    // the DP's child_up names the UP on its link, so the UP's parent fields are
    // not read (a legal table has both agree)
    /* verilator lint_off UNUSEDSIGNAL */
    wire [24:0]  f_unused = {rec[191:178], rec[`VSW_BR_HAS_PARENT], rec[`VSW_BR_PARENT_DP],
                             rec[`VSW_BR_IS_UP]};
    /* verilator lint_on UNUSEDSIGNAL */

    // per-UP table {children, sub, sec, swz, bme path, live path, bme, present}
    // Kept in distributed RAM, because yosys would take the registered
    // address into a block RAM and put its clock-to-output in the record pass.
    (* ram_style = "distributed" *)
    reg  [27:0]  up_info [0:63];
    // A DP reads its UP in the first cycle of its record, the UP on its link
    // in the second, and writes its UP's child count back in the third, from
    // registers, so no cycle both reads the table and adds to what it read.
    // The address is registered, worked out a cycle ahead from the next
    // record (the bridge table's read data) and the next phase.
    reg  [5:0]   ui_addr;

    always @(posedge clk)
        if (!rec_live)
            ui_addr <= 6'd0;
        else case (rphase)
            2'd0:    ui_addr <= f_child;
            2'd3:    ui_addr <= rnum < 10'd63 ? rnum[5:0] + 6'd1 : br_rd_data[`VSW_BR_PARENT_UP];
            default: ui_addr <= f_parent;
        endcase

    wire [27:0]  ui      = up_info[ui_addr];
    wire         ui_present = ui[0];
    wire         ui_bme     = ui[1];
    wire         ui_live    = ui[2];
    wire         ui_bpath   = ui[3];
    wire [1:0]   ui_swz     = ui[5:4];
    wire [7:0]   ui_sec     = ui[13:6];
    wire [7:0]   ui_sub     = ui[21:14];
    wire [5:0]   ui_count   = ui[27:22];
    reg          ui_we;
    reg  [27:0]  ui_wdata;

    always @(posedge clk)
        if (ui_we)
            up_info[ui_addr] <= ui_wdata;

    reg          up0_mse;

    // DP decode, phase 0 reads its UP, later phases use the latched copy
    reg  [5:0]   rec_slot_raw;
    reg  [21:0]  parent_info;
    reg          rec_live_path;
    reg          rec_bme_path;
    reg  [1:0]   rec_swz;
    wire [5:0]   dp_u        = f_parent;
    wire [5:0]   dp_slot_raw = rphase == 2'd0 ? ui_count : rec_slot_raw;
    wire         dp_slot_ok  = f_present && !dp_slot_raw[5];
    wire [4:0]   dp_slot     = dp_slot_raw[4:0];
    wire         slot_ok_q   = f_present && !rec_slot_raw[5];
    wire         dp_live     = f_link_up && ui_live;
    wire         dp_bme      = f_bme && ui_bpath;
    wire [1:0]   dp_swz      = f_device[1:0] + ui_swz;
    wire         dp_ep       = f_kind == `VSW_LINK_EP;
    wire         dp_holds_up = f_present && f_kind == `VSW_LINK_UP;

    // Window events. The four sort entries of a record are built over two
    // registered stages and written in the four cycles after, so the 45-bit
    // compares never share a cycle with the entry select or the sort buffer.
    wire [44:0]  mb = {33'd0, f_mem_base};
    wire [44:0]  ml = {33'd0, f_mem_lim};
    wire [44:0]  pb = {1'b0, f_pf_base};
    wire [44:0]  pl = {1'b0, f_pf_lim};
    wire [45:0]  pb_ml = {1'b0, pb} - {1'b0, ml};
    wire [45:0]  mb_pl = {1'b0, mb} - {1'b0, pl};
    wire         events_on = f_present &&
        (rec_up ? (rec_v == 6'd0 || f_mse) : (f_mse && dp_slot_ok));
    wire [11:0]  ev_tag = rec_up ? {1'b1, rec_v, 5'd0} : {1'b0, dp_u, dp_slot};

    // stage 1: compares
    reg          w_valid;
    reg  [11:0]  w_mb, w_ml;
    reg  [43:0]  w_pb, w_pl;
    reg          w_mem_on, w_pf_on, w_pb_near, w_mb_near, w_mb_lt_pb, w_ml_gt_pl, w_on;
    reg  [11:0]  w_tag;
    reg  [9:0]   w_rnum;

    always @(posedge clk) begin
        w_mb       <= f_mem_base;
        w_ml       <= f_mem_lim;
        w_pb       <= f_pf_base;
        w_pl       <= f_pf_lim;
        w_mem_on   <= mb <= ml;
        w_pf_on    <= pb <= pl;
        w_pb_near  <= pb_ml[45] || pb_ml[44:0] <= 45'd1;
        w_mb_near  <= mb_pl[45] || mb_pl[44:0] <= 45'd1;
        w_mb_lt_pb <= mb < pb;
        w_ml_gt_pl <= ml > pl;
        w_on       <= events_on;
        w_tag      <= ev_tag;
        w_rnum     <= rnum;
    end

    // stage 2: the one or two merged intervals
    wire         w_touch = w_mem_on && w_pf_on && w_pb_near && w_mb_near;
    reg  [43:0]  i1_base, i1_lim, i2_base, i2_lim;
    reg          i1_on, i2_on;

    always @(*) begin
        i1_on = 1'b0; i2_on = 1'b0;
        i1_base = 44'd0; i1_lim = 44'd0; i2_base = 44'd0; i2_lim = 44'd0;
        if (w_touch) begin
            i1_on   = 1'b1;
            i1_base = w_mb_lt_pb ? {32'd0, w_mb} : w_pb;
            i1_lim  = w_ml_gt_pl ? {32'd0, w_ml} : w_pl;
        end else if (w_mem_on && w_pf_on) begin
            i1_on = 1'b1; i2_on = 1'b1;
            if (w_mb_lt_pb) begin
                i1_base = {32'd0, w_mb}; i1_lim = {32'd0, w_ml}; i2_base = w_pb; i2_lim = w_pl;
            end else begin
                i1_base = w_pb; i1_lim = w_pl; i2_base = {32'd0, w_mb}; i2_lim = {32'd0, w_ml};
            end
        end else if (w_mem_on) begin
            i1_on = 1'b1; i1_base = {32'd0, w_mb}; i1_lim = {32'd0, w_ml};
        end else if (w_pf_on) begin
            i1_on = 1'b1; i1_base = w_pb; i1_lim = w_pl;
        end
        i1_on = i1_on && w_on;
        i2_on = i2_on && w_on;
    end

    reg          e_valid;
    reg  [1:0]   e_k;
    reg  [43:0]  e_i1_base, e_i1_lim, e_i2_base, e_i2_lim;
    reg          e_i1_on, e_i2_on;
    reg  [11:0]  e_tag;
    reg  [9:0]   e_rnum;

    always @(posedge clk) begin
        if (w_valid) begin
            e_i1_base <= i1_base;
            e_i1_lim  <= i1_lim;
            e_i2_base <= i2_base;
            e_i2_lim  <= i2_lim;
            e_i1_on   <= i1_on;
            e_i2_on   <= i2_on;
            e_tag     <= w_tag;
            e_rnum    <= w_rnum;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            w_valid <= 1'b0;
            e_valid <= 1'b0;
            e_k     <= 2'd0;
        end else begin
            w_valid <= phase == P_READ && rec_live && rphase == 2'd0;
            if (e_valid) begin
                e_k <= e_k + 2'd1;
                if (e_k == 2'd3)
                    e_valid <= 1'b0;
            end
            if (w_valid) begin
                e_valid <= 1'b1;
                e_k     <= 2'd0;
            end
        end
    end

    // sort entry {null, address key, end, tag}; tag {is_up, UP, slot}
    reg  [57:0] ev_entry;

    always @(*) begin
        case (e_k)
            2'd0: ev_entry = e_i1_on ? {1'b0, e_i1_base, 1'b0, e_tag} : {1'b1, {45{1'b1}}, e_tag};
            2'd1: ev_entry = e_i1_on ? {1'b0, e_i1_lim,  1'b1, e_tag} : {1'b1, {45{1'b1}}, e_tag};
            2'd2: ev_entry = e_i2_on ? {1'b0, e_i2_base, 1'b0, e_tag} : {1'b1, {45{1'b1}}, e_tag};
            default: ev_entry = e_i2_on ? {1'b0, e_i2_lim, 1'b1, e_tag} : {1'b1, {45{1'b1}}, e_tag};
        endcase
    end

    // ---------------------------------------------------------------
    // bus map claims, listed in arrival order
    reg          claim_go;
    reg  [9:0]   claim_parent;
    reg  [9:0]   claim_code;
    reg  [7:0]   claim_lo;
    reg  [7:0]   claim_hi;
    wire [17:0]  claim_link = {f_mask, f_child, dp_live, f_link_up, f_kind};

    always @(*) begin
        claim_go = 1'b0;
        claim_parent = NONE;
        claim_code = NONE;
        claim_lo = f_sec;
        claim_hi = f_sub;
        if (rec_live && rphase == 2'd0) begin
            if (rec_up) begin
                claim_go     = rec_v == 6'd0 && f_present;
                claim_parent = NONE;
                claim_code   = {4'b1000, rec_v};
            end else begin
                claim_go     = f_present;
                claim_parent = {4'b1000, dp_u};
                claim_code   = {1'b0, rec_d};
            end
        end else if (rec_live && rphase == 2'd1 && !rec_up) begin
            claim_go     = dp_holds_up && f_link_up && ui_present;
            claim_parent = {1'b0, rec_d};
            claim_code   = {4'b1000, f_child};
            claim_lo     = ui_sec;
            claim_hi     = ui_sub;
        end
    end

    // claims are registered before their range test and listed a cycle later
    reg          pre_go;
    reg  [53:0]  pre_claim;
    wire [7:0]   pre_lo = pre_claim[33:26];
    wire [7:0]   pre_hi = pre_claim[25:18];

    always @(posedge clk) begin
        pre_go    <= claim_go && phase == P_READ;
        pre_claim <= {claim_parent, claim_code, claim_lo, claim_hi, claim_link};
    end

    // claim list {parent, code, lo, hi, link}
    reg  [53:0]  claims [0:1023];
    reg          cl_we;
    reg  [9:0]   cl_waddr;
    reg  [53:0]  cl_wdata;
    reg  [9:0]   cl_raddr;
    reg  [53:0]  cl_read;
    reg  [9:0]   claim_count;

    always @(posedge clk) begin
        if (cl_we)
            claims[cl_waddr] <= cl_wdata;
        cl_read <= claims[cl_raddr];
    end

    // Painter. The buses are taken 32 at a time and the whole claim list is
    // replayed over each group in arrival order, so siblings keep the lowest
    // index and a bridge takes only what its parent holds. It costs
    // 8 x (claims + about 40) cycles and runs under the sort.
    reg          bus_loop;
    reg  [2:0]   paint_group;
    reg          paint_feed;
    reg          read_valid;
    reg          claim_valid;
    reg  [53:0]  claim_reg;
    reg          range_valid;
    reg  [31:0]  range_hit;
    reg  [31:0]  range_lo;
    reg  [7:0]   range_lo_bus;
    reg  [9:0]   range_parent;
    reg  [9:0]   range_code;
    reg  [17:0]  range_link;
    reg  [9:0]   owner [0:31];
    reg  [31:0]  own_sec;
    wire [31:0]  paint_hit;
    reg          paint_reset;
    reg          out_loop;
    reg  [4:0]   out_index;
    reg          out_valid;
    reg  [7:0]   out_bus;
    reg  [6:0]   out_owner;
    reg          out_sec;
    integer      c;

    wire [7:0]   cr_lo   = claim_reg[33:26];
    wire [7:0]   cr_hi   = claim_reg[25:18];
    reg          link_hit;
    reg  [7:0]   link_bus;
    reg  [26:0]  link_entry;
    wire         paint_idle = !read_valid && !claim_valid && !range_valid && !link_hit;

    // one painter cell per bus of the group
    genvar g;
    generate
        for (g = 0; g < 32; g = g + 1) begin : paint_cells
            wire [7:0] bus = {paint_group, g[4:0]};

            assign paint_hit[g] = range_valid && range_hit[g] && !own_sec[g] &&
                                  owner[g] == range_parent;

            always @(posedge clk) begin
                range_hit[g] <= bus != 8'd0 && cr_lo <= bus && bus <= cr_hi;
                range_lo[g]  <= bus == cr_lo;
                if (paint_reset)
                    owner[g] <= NONE;
                else if (paint_hit[g])
                    owner[g] <= range_code;
            end
        end
    endgenerate

    always @(posedge clk) begin
        claim_reg    <= cl_read;
        range_parent <= claim_reg[53:44];
        range_code   <= claim_reg[43:34];
        range_link   <= claim_reg[17:0];
        range_lo_bus <= cr_lo;
        out_owner    <= {owner[out_index][9], owner[out_index][5:0]};
        out_sec   <= own_sec[out_index];
        out_bus   <= {paint_group, out_index};
    end

    // {link valid, parent UP, slot} of every child UP, read as events enter
    // the slots, so a UP event never needs a 64-way select
    reg  [11:0]  link_copy [0:63];

    // The child UP's link tables are written in the third cycle of its DP's
    // record, from flags registered in the second, so the UP table read does
    // not drive the 64-way write decode.
    reg          child_write;
    reg          child_live;

    always @(posedge clk) begin
        child_write <= phase == P_READ && rec_live && rphase == 2'd1 && !rec_up &&
                       dp_holds_up && slot_ok_q;
        child_live  <= f_link_up && ui_present;
    end

    // ---------------------------------------------------------------
    // sorter
    reg         sort_start;
    reg  [11:0] load_level;
    wire        sort_busy;
    wire        so_valid;
    wire        so_end;
    wire [57:0] so_data;
    wire        so_ready;
    reg         ev_take;

    vsw_route_sort sorter (
        .clk(clk), .rst(rst),
        .load_we(e_valid),
        .load_addr({e_rnum, e_k}),
        .load_data(ev_entry),
        .load_level(load_level),
        .start(sort_start), .busy(sort_busy),
        .out_valid(so_valid), .out_end(so_end), .out_data(so_data),
        .out_ready(so_ready));

    // Sorter output register and two event slots. The effective key, the
    // UP link and the touched UP are worked out on the way into the output
    // register, so the slots and the reads made a cycle ahead of an event
    // start from flip-flops. Each entry also says whether its event has the
    // same effective key as the one before it, so the end of a group is known
    // without a compare.
    reg  [78:0]  ev_slot0, ev_slot1;
    reg  [78:0]  pre_entry;
    reg          pre_valid;
    reg  [1:0]   ev_count;
    reg  [44:0]  last_eff;
    wire [44:0]  so_eff   = {1'b0, so_data[56:13]} + {44'd0, so_data[12]};
    wire [11:0]  so_link  = link_copy[so_data[10:5]];
    wire [5:0]   so_t     = so_data[11] ? so_link[10:5] : so_data[10:5];
    wire [78:0]  so_entry = {so_t, so_link, so_eff == last_eff, so_end, so_eff, so_data[57],
                             so_data[12:0]};
    wire         ev_valid = ev_count != 2'd0;
    wire         ev_same  = ev_slot0[60];
    wire         ev_end   = ev_slot0[59];
    wire [44:0]  ev_eff   = ev_slot0[58:14];
    wire         ev_null  = ev_slot0[13];
    wire [12:5]  ev_data  = ev_slot0[12:5];
    // the first slot's DP slot number is used in its decoded copy, hot_first
    /* verilator lint_off UNUSEDSIGNAL */
    wire [4:0]   ev_slot_unused = ev_slot0[4:0];
    /* verilator lint_on UNUSEDSIGNAL */
    wire         ev_pop   = ev_take && ev_valid;
    wire         ev_push  = pre_valid && ev_count != 2'd2;
    wire         pre_load = so_valid && so_ready;

    assign so_ready = !pre_valid || ev_push;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            ev_count  <= 2'd0;
            ev_slot0  <= 79'd0;
            ev_slot1  <= 79'd0;
            pre_entry <= 79'd0;
            pre_valid <= 1'b0;
            last_eff  <= {45{1'b1}};
        end else begin
            pre_valid <= pre_load || (pre_valid && !ev_push);
            if (pre_load) begin
                pre_entry <= so_entry;
                last_eff  <= so_eff;
            end
            ev_count <= ev_count + {1'b0, ev_push} - {1'b0, ev_pop};
            if (ev_pop) begin
                ev_slot0 <= (ev_count == 2'd2) ? ev_slot1 : pre_entry;
            end else if (ev_push) begin
                if (ev_count == 2'd0)
                    ev_slot0 <= pre_entry;
                else
                    ev_slot1 <= pre_entry;
            end
        end
    end

    // ---------------------------------------------------------------
    // sweep state
    reg  [63:0] up_act;
    reg  [63:0] link_valid;       // UP v sits on a DP whose link is up
    reg  [10:0] link_slot [0:63]; // {parent UP, slot} of that DP
    reg  [5:0]  chain_len;
    reg         group_open;
    reg  [44:0] group_eff;
    reg         dirty;
    reg  [5:0]  dirty_level;
    reg         stepping;
    reg         deciding;
    reg  [5:0]  cur_level;
    reg         sweep_done;

    wire        ev_stop  = ev_end || ev_null;
    wire        ev_set   = !ev_data[12];
    wire        ev_is_up = ev_data[11];
    wire [5:0]  ev_u     = ev_data[10:5];
    wire [10:0] ev_link  = ev_slot0[71:61];
    wire        ev_lv    = ev_slot0[72];
    wire [5:0]  ev_t     = ev_slot0[78:73];
    wire [5:0]  ev_pu    = ev_link[10:5];

    // The sweep's running state is a flop of its own, because it heads the
    // table write enables that the row copies forward.
    reg  sweep_on;
    wire closing    = sweep_on && !stepping && ev_valid && group_open &&
                      (ev_stop || !ev_same);
    wire descending = stepping || (closing && dirty);
    wire draining   = phase == P_SWEEP && sweep_done && (sort_busy || pre_valid || ev_valid);
    wire applying   = sweep_on && !descending && ev_valid && !ev_stop;

    always @(*)
        ev_take = applying || draining;

    // The UP that the walk reads next. An event that dirties the chain sets
    // it to the UP at the dirty level, and each step moves it to the child, so
    // the lowest-slot read always starts from this register.
    reg  [5:0]  step_up;
    wire [5:0]  step_lvl = stepping ? cur_level : dirty_level;

    // devices taken on each UP's internal bus, for the record pass and the bus map
    reg  [31:0] slot_map [0:63];
    reg  [31:0] row_before;
    wire [5:0]  sm_addr = clearing ? clear_row[5:0] :
                          phase == P_READ ? dp_u : out_owner[5:0];
    wire [31:0] sm_row  = slot_map[sm_addr];
    reg         sm_we;
    reg  [31:0] sm_wdata;

    always @(posedge clk)
        if (sm_we)
            slot_map[sm_addr] <= sm_wdata;

    // Sweep tables. Writes go to the event's UP, and every reader has its own
    // copy with its own read address, so no read waits on an address select.
    wire [5:0]  sweep_waddr = clearing ? clear_row[5:0] : ev_u;
    reg         ms_we;

    // Chain from UP 0: chain_up by level, chain_pos {on, level} by UP. A UP
    // is on the chain when its flag is set and its level is within chain_len.
    // A UP's level is its depth in the tree, so when a walk puts a new UP at a
    // level it clears the flag of the one it displaces, in the next cycle,
    // which is always a read half of the walk.
    //
    // The position of the UP that the next first-slot event touches is read
    // a cycle ahead, like its row. Only the walk writes chain_pos, no event
    // is applied while it runs, and its last write waits in the write
    // register in the cycle that the walk ends at the latest, where the read
    // that precedes the next event forwards it.
    //
    // Each read ahead reads for all three events that can sit in the first
    // slot next, from its own copy of the table, and only the choice among
    // the results waits for the pop, which settles late in the cycle. The
    // copies are written alike. One array with three reads would not do,
    // because yosys folds a choice among reads back into one read.
    reg  [6:0]  chain_pos        [0:63];
    reg  [6:0]  chain_pos_second [0:63];
    reg  [6:0]  chain_pos_fresh  [0:63];
    reg  [5:0]  chain_up  [0:63];
    reg  [6:0]  pos_read;
    wire        take_second = ev_pop && ev_count == 2'd2;
    wire        take_fresh  = !take_second && (ev_pop || ev_count == 2'd0);
    wire [5:0]  lv_read  = pos_read[5:0];

    reg         pos_we_q;
    reg  [5:0]  pos_addr_q;
    reg  [6:0]  pos_data_q;
    wire [6:0]  pos_second = pos_we_q && pos_addr_q == ev_slot1[78:73] ? pos_data_q :
                             chain_pos_second[ev_slot1[78:73]];
    wire [6:0]  pos_fresh  = pos_we_q && pos_addr_q == pre_entry[78:73] ? pos_data_q :
                             chain_pos_fresh[pre_entry[78:73]];
    wire [6:0]  pos_first  = pos_we_q && pos_addr_q == ev_t ? pos_data_q : chain_pos[ev_t];

    always @(posedge clk)
        pos_read <= take_second ? pos_second : take_fresh ? pos_fresh : pos_first;

    wire        on_chain = pos_read[6] && lv_read <= chain_len;

    // New row on a DP event. Each held event carries its slot half decoded,
    // {one-hot of bits 4:2, one-hot of bits 1:0}, so a slot bit is an AND of
    // two flip-flops and the new row bit takes a single LUT.
    reg  [31:0] row_read;
    reg  [11:0] hot_pre, hot_second, hot_first;
    reg  [31:0] ev_slot_bit;
    integer     slot;

    always @(posedge clk) begin
        if (pre_load)
            hot_pre <= {8'd1 << so_data[4:2], 4'd1 << so_data[1:0]};
        if (ev_pop)
            hot_first <= ev_count == 2'd2 ? hot_second : hot_pre;
        else if (ev_push && ev_count == 2'd0)
            hot_first <= hot_pre;
        if (!ev_pop && ev_push && ev_count != 2'd0)
            hot_second <= hot_pre;
    end

    always @(*)
        for (slot = 0; slot < 32; slot = slot + 1)
            ev_slot_bit[slot] = hot_first[4 + slot / 4] && hot_first[slot % 4];

    wire [31:0] ev_row_new = ev_set ? (row_read | ev_slot_bit) : (row_read & ~ev_slot_bit);

    // Lowest active slot, as a tree over the row's nibbles: the first
    // non-empty nibble and its own lowest bit. It takes no carry chain and
    // no encoder behind it, because the index is built while the nibbles
    // are chosen.
    reg  [7:0]  nib_any;
    reg  [1:0]  nib_low  [0:7];
    reg  [3:0]  pair_any;
    reg  [2:0]  pair_low [0:3];
    reg  [1:0]  quad_any;
    reg  [3:0]  quad_low [0:1];
    reg  [5:0]  ev_row_min;
    integer     b;

    always @(*) begin
        for (b = 0; b < 8; b = b + 1) begin
            nib_any[b] = |ev_row_new[4 * b +: 4];
            nib_low[b] = ev_row_new[4 * b] ? 2'd0 : ev_row_new[4 * b + 1] ? 2'd1 :
                         ev_row_new[4 * b + 2] ? 2'd2 : 2'd3;
        end
        for (b = 0; b < 4; b = b + 1) begin
            pair_any[b] = nib_any[2 * b] || nib_any[2 * b + 1];
            pair_low[b] = nib_any[2 * b] ? {1'b0, nib_low[2 * b]} : {1'b1, nib_low[2 * b + 1]};
        end
        for (b = 0; b < 2; b = b + 1) begin
            quad_any[b] = pair_any[2 * b] || pair_any[2 * b + 1];
            quad_low[b] = pair_any[2 * b] ? {1'b0, pair_low[2 * b]} : {1'b1, pair_low[2 * b + 1]};
        end
        ev_row_min = quad_any[0] ? {2'b10, quad_low[0]} : quad_any[1] ? {2'b11, quad_low[1]} : 6'd0;
    end

    wire [5:0]  ms_wdata = clearing ? 6'd0 : ev_row_min;

    // active slots per UP
    reg  [31:0] act_row [0:63];
    wire [31:0] act_wdata = clearing ? 32'd0 : ev_row_new;

    always @(posedge clk)
        if (ms_we)
            act_row[sweep_waddr] <= act_wdata;

    // Row copies. Each held event carries its UP's row, read from the table
    // as the event enters the output register and kept current by watching
    // the applied event's write, so the row of the next first-slot event is
    // ready in a register and only the choice waits for the event's apply.
    //
    // The copies are held at zero until the sweep runs, because the table is
    // all zero by then, so they need not watch the clear. Whether a held
    // event has the applied event's UP is kept in flags (same_pre,
    // same_second, and same_pair between the two), which follow the moves
    // of the entries, so no UP compare sits between the write and a copy.
    reg  [31:0] row_pre;
    reg  [31:0] row_second;
    reg         same_pre, same_second, same_pair;
    wire        row_write    = applying && !ev_is_up;
    wire [5:0]  so_u         = so_data[10:5];
    wire [5:0]  pre_u        = pre_entry[10:5];
    wire [5:0]  second_u     = ev_slot1[10:5];
    wire [31:0] row_fetch    = row_write && ev_u == so_u ? ev_row_new : act_row[so_u];
    wire [31:0] row_pre_now  = row_write && same_pre ? ev_row_new : row_pre;
    wire [31:0] row_sec_now  = row_write && same_second ? ev_row_new : row_second;
    wire [31:0] row_first    = row_write ? ev_row_new : row_read;
    wire        load_second  = !ev_pop && ev_push && ev_count != 2'd0;

    // While the sweep runs, an event leaves the slots only by being applied
    // (the drain comes after it), so the copies select on applying and not
    // on the pop, which also carries the drain's phase terms.
    wire        row_take_second = applying && ev_count == 2'd2;
    wire        row_take_fresh  = !row_take_second && (applying || ev_count == 2'd0);
    wire        row_load_second = !applying && ev_push && ev_count != 2'd0;

    always @(posedge clk) begin
        if (!sweep_on) begin
            row_pre    <= 32'd0;
            row_second <= 32'd0;
            row_read   <= 32'd0;
        end else begin
            row_pre    <= pre_load ? row_fetch : row_pre_now;
            row_second <= row_load_second ? row_pre_now : row_sec_now;
            row_read   <= row_take_second ? row_sec_now : row_take_fresh ? row_pre_now : row_first;
        end
    end

    // UP flags of the held entries, from the same moves as the entries
    wire        first_from_second = ev_pop && ev_count == 2'd2;
    wire        first_from_pre    = ev_pop ? ev_count != 2'd2 : ev_push && ev_count == 2'd0;
    wire        so_first  = ev_u == so_u;
    wire        so_second = second_u == so_u;
    wire        so_pre    = pre_u == so_u;

    always @(posedge clk or posedge rst)
        if (rst) begin
            same_pre    <= 1'b1;
            same_second <= 1'b1;
            same_pair   <= 1'b1;
        end else begin
            if (first_from_second)
                same_pre <= pre_load ? so_second : same_pair;
            else if (first_from_pre)
                same_pre <= pre_load ? so_pre : 1'b1;
            else
                same_pre <= pre_load ? so_first : same_pre;

            if (first_from_second)
                same_second <= load_second ? same_pair : 1'b1;
            else if (first_from_pre)
                same_second <= load_second ? 1'b1 : same_pair;
            else
                same_second <= load_second ? same_pre : same_second;

            if (load_second)
                same_pair <= pre_load ? so_pre : 1'b1;
            else
                same_pair <= pre_load ? so_second : same_pair;
        end

`ifdef VSW_ASSERT
    always @(posedge clk)
        if (!rst && (same_pre != (ev_u == pre_u) || same_second != (ev_u == second_u) ||
                     same_pair != (second_u == pre_u)))
            $fatal(1, "vsw_route_compiler: held UP flags differ from the entries");
`endif

    // lowest active slot per UP {valid, slot}, read by the walk and by UP events
    reg  [5:0]  min_walk [0:63];
    reg  [5:0]  min_up   [0:63];
    wire [5:0]  ms_read  = min_walk[step_up];
    wire [5:0]  ms_up    = min_up[ev_pu];

    always @(posedge clk)
        if (ms_we) begin
            min_walk[sweep_waddr] <= ms_wdata;
            min_up[sweep_waddr]   <= ms_wdata;
        end

    wire ev_up_hits = ev_lv && on_chain && ms_up == {1'b1, ev_link[4:0]};

    // Descent step, two cycles: the first reads the lowest slot and matches
    // every child UP's link against it, the second picks the child. A child
    // UP sits on one DP, so at most one matches and the pick is an OR of the
    // indices.
    wire        reading  = descending && !deciding;
    reg  [5:0]  step_min;
    reg  [5:0]  step_at;
    reg  [5:0]  step_lvl_q;
    reg         step_top_off;
    reg  [63:1] step_match;
    reg  [5:0]  step_next;
    integer v;

    // The step registers load in every cycle and are read only in the
    // cycle after a read, so the walk's read flag drives none of them.
    always @(posedge clk) begin
        step_min     <= ms_read;
        step_at      <= step_up;
        step_lvl_q   <= step_lvl;
        step_top_off <= step_lvl == 6'd0 && (!up_act[0] || !up0_mse);
        for (v = 1; v < 64; v = v + 1)
            step_match[v] <= link_valid[v] && up_act[v] && link_slot[v][10:5] == step_up &&
                             link_slot[v][4:0] == ms_read[4:0];
    end

    integer k;

    always @(*) begin
        step_next = 6'd0;
        for (k = 1; k < 64; k = k + 1)
            step_next = step_next | (step_match[k] ? k[5:0] : 6'd0);
    end

    wire step_cont = !step_top_off && step_min[5] && |step_match;
    wire [5:0] step_new_level = step_lvl_q + 6'd1;

    // A step that continues is applied to chain_up and checked for a
    // displaced UP in the next cycle, from step_up and cur_level, which then
    // hold the new UP and its level. The next read of chain_up is two cycles
    // after the step, so the late write is never missed.
    reg         stepped;
    reg  [5:0]  displaced;
    wire [5:0]  old_occupant = chain_up[step_new_level];
    wire        displace     = stepped && displaced != 6'd0 && displaced != step_up;

    wire        pos_we   = clearing || (deciding && step_cont) || displace;
    wire [5:0]  pos_addr = clearing ? clear_row[5:0] : (deciding && step_cont) ? step_next : displaced;
    wire [6:0]  pos_data = clearing ? {clear_row[5:0] == 6'd0, 6'd0} :
                           (deciding && step_cont) ? {1'b1, step_new_level} : 7'd0;

    always @(posedge clk) begin
        displaced <= old_occupant;
        if (clearing)
            chain_up[clear_row[5:0]] <= 6'd0;
        else if (stepped)
            chain_up[cur_level] <= step_up;
    end

    always @(posedge clk or posedge rst)
        if (rst)
            stepped <= 1'b0;
        else
            stepped <= deciding && step_cont;

    // The position writes are registered and land a cycle late, so the step's
    // pick does not reach the distributed-RAM write address. Reads forward
    // the waiting write.
    always @(posedge clk or posedge rst)
        if (rst)
            pos_we_q <= 1'b0;
        else
            pos_we_q <= pos_we;

    always @(posedge clk) begin
        pos_addr_q <= pos_addr;
        pos_data_q <= pos_data;
        if (pos_we_q) begin
            chain_pos[pos_addr_q]        <= pos_data_q;
            chain_pos_second[pos_addr_q] <= pos_data_q;
            chain_pos_fresh[pos_addr_q]  <= pos_data_q;
        end
    end

    // sweep label {type, UP, slot}; a slot reference resolves through child_info
    reg         lab_valid;
    reg  [44:0] lab_eff;
    reg  [1:0]  lab_type;
    reg  [5:0]  lab_up;
    reg  [4:0]  lab_slot;
    reg         lab_slot_ref;

    // child info: {forwards to an endpoint, DP index} by {UP, slot}
    reg  [9:0]  child_info [0:2047];
    reg  [9:0]  child_read;
    reg         ci_we;
    reg  [10:0] ci_addr;
    reg  [9:0]  ci_data;

    // the child-info read gets a second register, because the block RAM's
    // clock-to-output alone takes a third of the cycle
    reg  [9:0]  child_q;

    always @(posedge clk) begin
        if (ci_we)
            child_info[ci_addr] <= ci_data;
        child_read <= child_info[{lab_up, lab_slot}];
        child_q    <= child_read;
    end

    reg         mid_valid;
    reg  [44:0] mid_eff;
    reg  [1:0]  mid_type;
    reg         mid_slot_ref;
    reg         tr_valid;
    reg  [44:0] tr_eff;
    reg  [1:0]  tr_type;
    reg         tr_slot_ref;

    wire [10:0] tr_label = !tr_slot_ref ? {tr_type, 9'd0} :
                           child_q[9] ? {L_PORT, child_q[8:0]} : {L_UR, 9'd0};
    reg         ts_valid;
    reg  [44:0] ts_eff;
    reg  [10:0] ts_label;
    wire        ts_in    = ts_valid && !ts_eff[44];

    // painter control and bus map writes
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            bus_loop    <= 1'b0;
            paint_group <= 3'd0;
            paint_feed  <= 1'b0;
            paint_reset <= 1'b0;
            read_valid  <= 1'b0;
            claim_valid <= 1'b0;
            range_valid <= 1'b0;
            own_sec     <= 32'd0;
            out_loop    <= 1'b0;
            out_index   <= 5'd0;
            out_valid   <= 1'b0;
            cl_raddr    <= 10'd0;
            bm_we       <= 1'b0;
            bm_addr     <= 8'd0;
            bm_data     <= 40'd0;
            link_hit    <= 1'b0;
            link_bus    <= 8'd0;
            link_entry  <= 27'd0;
        end else begin
            bm_we       <= 1'b0;
            paint_reset <= 1'b0;
            read_valid  <= paint_feed;
            claim_valid <= read_valid;
            range_valid <= claim_valid;
            out_valid   <= out_loop;

            if (phase == P_READ && rec_live && rphase == 2'd3 && rnum == 10'd575) begin
                bus_loop    <= 1'b1;
                paint_group <= 3'd0;
                paint_feed  <= claim_count != 10'd0;
                paint_reset <= 1'b1;
                own_sec     <= 32'd0;
                cl_raddr    <= 10'd0;
            end

            if (paint_feed) begin
                cl_raddr <= cl_raddr + 10'd1;
                if (cl_raddr + 10'd1 == claim_count)
                    paint_feed <= 1'b0;
            end

            for (c = 0; c < 32; c = c + 1)
                if (paint_hit[c])
                    own_sec[c] <= range_lo[c];

            // A DP's link entry is final once it takes its own secondary bus.
            // The hit is registered before the write, because the owner
            // compare and the bus-map write select do not fit one cycle.
            link_hit   <= !range_code[9] && |(paint_hit & range_lo);
            link_bus   <= range_lo_bus;
            link_entry <= {range_link, range_code[8:0]};
            if (link_hit) begin
                bm_we   <= 1'b1;
                bm_addr <= link_bus;
                bm_data <= {11'd0, link_entry, 2'd2};
            end

            if (bus_loop && !paint_feed && paint_idle && !paint_reset && !out_loop &&
                !out_valid)
                out_loop <= 1'b1;
            if (out_loop) begin
                out_index <= out_index + 5'd1;
                if (out_index == 5'd31) begin
                    out_loop <= 1'b0;
                    if (paint_group != 3'd7) begin
                        paint_group <= paint_group + 3'd1;
                        paint_feed  <= claim_count != 10'd0;
                        paint_reset <= 1'b1;
                        own_sec     <= 32'd0;
                        cl_raddr    <= 10'd0;
                    end
                end
            end

            if (out_valid) begin
                if (!(out_sec && !out_owner[6])) begin
                    bm_we   <= 1'b1;
                    bm_addr <= out_bus;
                    bm_data <= out_sec ? {sm_row, out_owner[5:0], 2'd1} : 40'd0;
                end
                if (out_bus == 8'd255)
                    bus_loop <= 1'b0;
            end
        end
    end

    // ---------------------------------------------------------------
    // tree writer
    reg         held_valid;
    reg  [43:0] held_key;
    reg  [10:0] held_label;
    reg  [2:0]  node_slot;
    reg  [8:0]  node_index;
    reg  [219:0] node_buf;
    reg  [87:0] l2_buf;
    reg  [263:0] l1_buf;
    reg  [11:0] real_count;
    reg         padding;
    reg         tree_done;
    reg         sweep_init;

    // The flush waits a cycle for a registered view of the end of the
    // sweep, so the phase decode stays out of the merge.
    wire pipe_empty = !stepping && !lab_valid && !mid_valid && !tr_valid && !ts_valid;
    reg  flush_ready;
    wire flushing   = flush_ready && held_valid;

    always @(posedge clk or posedge rst)
        if (rst)
            flush_ready <= 1'b0;
        else
            flush_ready <= phase == P_SWEEP && sweep_done && pipe_empty;

    // The merge takes its labels from one more register, and both of its
    // compares against the held boundary (44-bit key, label) are made as a
    // label moves into it, against the boundary that the merge of the label
    // ahead leaves. The merge then decides from flip-flops.
    reg         ts_same_key;
    reg         ts_new_label;
    wire        merge_same = ts_in && ts_same_key;
    wire        merge_new  = ts_in && !ts_same_key && ts_new_label;
    wire        held_valid_next = merge_new || (held_valid && !flushing);
    wire [10:0] held_label_next = merge_same || merge_new ? ts_label : held_label;

    always @(posedge clk) begin
        ts_same_key  <= held_valid_next &&
                        (merge_new ? tr_eff[43:0] == ts_eff[43:0] : tr_eff[43:0] == held_key);
        ts_new_label <= tr_label != held_label_next;
    end

`ifdef VSW_ASSERT
    always @(posedge clk)
        if (!rst && ts_in && (ts_same_key != (held_valid && ts_eff[43:0] == held_key) ||
                              ts_new_label != (ts_label != held_label)))
            $fatal(1, "vsw_route_compiler: early merge compares differ from the held boundary");
`endif

    reg         do_emit;
    reg  [43:0] e_key;
    reg  [10:0] e_label;
    reg         em_valid;
    reg         em_pad;
    reg  [43:0] em_key;
    reg  [10:0] em_label;

    always @(*) begin
        do_emit = 1'b0;
        e_key   = held_key;
        e_label = held_label;
        if (merge_new)
            do_emit = held_valid;
        if (flushing)
            do_emit = 1'b1;
        if (padding && !tree_done) begin
            do_emit = 1'b1;
            e_key   = KEY_MAX;
        end
    end

    // a leaf write follows in the next cycle
    assign leaf_soon = em_valid && !tree_done && node_slot == 3'd4;

    // ---------------------------------------------------------------
    // table write ports
    always @(*) begin
        ui_we = 1'b0;
        ui_wdata = ui;
        sm_we = 1'b0;
        sm_wdata = 32'd0;
        ms_we = 1'b0;
        if (clearing) begin
            sm_we = 1'b1;
            ms_we = 1'b1;
        end else if (phase == P_READ && rec_live) begin
            if (rec_up && rphase == 2'd0) begin
                ui_we    = 1'b1;
                ui_wdata = {6'd0, f_sub, f_sec, 2'd0, rec_v == 6'd0 && f_bme, rec_v == 6'd0,
                            f_bme, f_present};
            end else if (!rec_up && rphase == 2'd2) begin
                ui_we    = slot_ok_q;
                ui_wdata = {rec_slot_raw + 6'd1, parent_info};
            end else if (!rec_up && rphase == 2'd1) begin
                ui_we    = dp_holds_up && slot_ok_q;
                ui_wdata = {ui[27:6], rec_swz, ui_bme && rec_bme_path, rec_live_path, ui[1:0]};
                // the device row read in the first cycle goes back a cycle later
                sm_we    = f_present;
                sm_wdata = row_before | (32'd1 << f_device);
            end
        end else if (applying && !ev_is_up) begin
            ms_we    = 1'b1;
        end
    end

    // ---------------------------------------------------------------
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            phase         <= P_IDLE;
            first_done    <= 1'b0;
            sampled_gen   <= 16'd0;
            cycle_count   <= 32'd0;
            clear_row     <= 7'h40;
            active_bank   <= 1'b0;
            map_valid     <= 1'b0;
            flip          <= 1'b0;
            live_gen      <= 16'd0;
            busy          <= 1'b0;
            compile_count <= 32'd0;
            last_cycles   <= 32'd0;
            entries_used  <= 12'd0;
            br_rd_en      <= 1'b0;
            br_rd_index   <= 10'd0;
            rec           <= 192'd0;
            rnum          <= 10'd0;
            rec_up        <= 1'b1;
            rphase        <= 2'd0;
            rwait         <= 2'd0;
            rec_live      <= 1'b0;
            rec_slot_raw  <= 6'd0;
            parent_info   <= 22'd0;
            rec_live_path <= 1'b0;
            rec_bme_path  <= 1'b0;
            rec_swz       <= 2'd0;
            row_before    <= 32'd0;
            sort_start    <= 1'b0;
            load_level    <= 12'd0;
            cl_we         <= 1'b0;
            cl_waddr      <= 10'd0;
            cl_wdata      <= 54'd0;
            claim_count   <= 10'd0;
            dt_we         <= 1'b0;
            dt_addr       <= 11'd0;
            dt_data       <= 9'd0;
            pt_we         <= 1'b0;
            pt_addr       <= 9'd0;
            pt_data       <= 129'd0;
            ci_we         <= 1'b0;
            ci_addr       <= 11'd0;
            ci_data       <= 10'd0;
            top_pri_stage <= 8'd0;
            up0_mse       <= 1'b0;
            up_act        <= 64'd0;
            link_valid    <= 64'd0;
            chain_len     <= 6'd0;
            group_open    <= 1'b0;
            group_eff     <= 45'd0;
            dirty         <= 1'b0;
            dirty_level   <= 6'd0;
            step_up       <= 6'd0;
            stepping      <= 1'b0;
            deciding      <= 1'b0;
            cur_level     <= 6'd0;
            sweep_done    <= 1'b0;
            sweep_on      <= 1'b0;
            sweep_init    <= 1'b0;
            lab_valid     <= 1'b0;
            lab_eff       <= 45'd0;
            lab_type      <= 2'd0;
            lab_up        <= 6'd0;
            lab_slot      <= 5'd0;
            lab_slot_ref  <= 1'b0;
            mid_valid     <= 1'b0;
            mid_eff       <= 45'd0;
            mid_type      <= 2'd0;
            mid_slot_ref  <= 1'b0;
            tr_valid      <= 1'b0;
            tr_eff        <= 45'd0;
            ts_valid      <= 1'b0;
            ts_eff        <= 45'd0;
            ts_label      <= 11'd0;
            tr_type       <= 2'd0;
            tr_slot_ref   <= 1'b0;
            em_valid      <= 1'b0;
            em_pad        <= 1'b0;
            em_key        <= 44'd0;
            em_label      <= 11'd0;
            held_valid    <= 1'b0;
            held_key      <= 44'd0;
            held_label    <= LB_OUTSIDE;
            node_slot     <= 3'd0;
            node_index    <= 9'd0;
            node_buf      <= 220'd0;
            l2_buf        <= 88'd0;
            l1_buf        <= 264'd0;
            real_count    <= 12'd0;
            padding       <= 1'b0;
            tree_done     <= 1'b0;
            lf_we         <= 1'b0;
            lf_addr       <= 9'd0;
            lf_data       <= 275'd0;
            l2_we         <= 1'b0;
            l2_addr       <= 7'd0;
            l2_data       <= 132'd0;
            l1_we         <= 1'b0;
            l1_addr       <= 4'd0;
            l1_data       <= 308'd0;
            root_stage    <= {14{KEY_MAX}};
        end else begin
            flip        <= 1'b0;
            sort_start  <= 1'b0;
            br_rd_en    <= 1'b0;
            cl_we       <= 1'b0;
            dt_we       <= 1'b0;
            pt_we       <= 1'b0;
            ci_we       <= 1'b0;
            lf_we       <= 1'b0;
            l2_we       <= 1'b0;
            l1_we       <= 1'b0;
            if (busy)
                cycle_count <= cycle_count + 32'd1;
            if (e_valid)
                load_level <= load_level + 12'd1;
            if (clearing)
                clear_row <= clear_row + 7'd1;

            case (phase)
            P_IDLE: if (start_compile) begin
                phase       <= P_DRAIN;
                busy        <= 1'b1;
                sampled_gen <= cfg_write_gen;
                cycle_count <= 32'd1;
                clear_row   <= 7'd0;
            end

            // the inactive bank is written only once its last lookup has left
            P_DRAIN: if (!clearing && !bank_busy[~active_bank]) begin
                phase       <= P_READ;
                rnum        <= 10'd0;
                rec_up      <= 1'b1;
                rphase      <= 2'd0;
                rwait       <= 2'd3;
                rec_live    <= 1'b0;
                br_rd_en    <= 1'b1;
                br_rd_index <= 10'd512;
                up_act      <= 64'd0;
                link_valid  <= 64'd0;
                claim_count <= 10'd0;
                load_level  <= 12'd0;
                sort_start  <= 1'b1;
            end

            P_READ: begin
                // the first record arrives two cycles after its read
                if (!rec_live) begin
                    rwait <= rwait - 2'd1;
                    if (rwait == 2'd1) begin
                        rec      <= br_rd_data;
                        rec_live <= 1'b1;
                    end
                end else begin
                    rphase <= rphase + 2'd1;
                    if (rphase == 2'd0 && rnum != 10'd575) begin
                        br_rd_en    <= 1'b1;
                        br_rd_index <= (rnum + 10'd1 < 10'd64) ? rnum + 10'd513 : rnum - 10'd63;
                    end
                    if (rphase == 2'd3) begin
                        rec    <= br_rd_data;
                        rnum   <= rnum + 10'd1;
                        rec_up <= rnum < 10'd63;
                        if (rnum == 10'd575) begin
                            rec_live   <= 1'b0;
                            phase      <= P_SORT;
                        end
                    end
                end

                if (rec_live && rphase == 2'd0) begin
                    if (rec_up) begin
                        if (rec_v == 6'd0) begin
                            up0_mse       <= f_mse;
                            top_pri_stage <= f_pri;
                        end
                    end else begin
                        rec_slot_raw  <= dp_slot_raw;
                        parent_info   <= ui[21:0];
                        rec_live_path <= dp_live;
                        rec_bme_path  <= dp_bme;
                        rec_swz       <= dp_swz;
                        pt_we   <= 1'b1;
                        pt_addr <= rec_d;
                        pt_data <= f_present ?
                            {f_pf_lim, f_pf_base, f_mem_lim, f_mem_base, f_device,
                             ui_sec, dp_swz, dp_bme, dp_ep && dp_live} : 129'd0;
                        if (dp_slot_ok) begin
                            ci_we   <= 1'b1;
                            ci_addr <= {dp_u, dp_slot};
                            ci_data <= {dp_ep && f_link_up, rec_d};
                        end
                        row_before <= sm_row;
                    end
                end

                // the device entry goes to the lowest index, so it is written
                // only if the row read before this DP had the device free
                if (rec_live && rphase == 2'd1 && !rec_up && f_present &&
                    !row_before[f_device]) begin
                    dt_we   <= 1'b1;
                    dt_addr <= {dp_u, f_device};
                    dt_data <= rec_d;
                end

                if (pre_go && pre_lo != 8'd0 && pre_lo <= pre_hi) begin
                    cl_we       <= 1'b1;
                    cl_waddr    <= claim_count;
                    cl_wdata    <= pre_claim;
                    claim_count <= claim_count + 10'd1;
                end

                // child UP of this DP
                if (child_write)
                    link_valid[f_child] <= child_live;
            end

            P_SORT: begin
                if (!bus_loop && !clearing && !sweep_init) begin
                    clear_row  <= 7'd0;
                    sweep_init <= 1'b1;
                end
                if (sweep_init && !clearing && ev_valid) begin
                    phase      <= P_SWEEP;
                    sweep_on   <= 1'b1;
                    sweep_init <= 1'b0;
                    up_act     <= 64'd0;
                    chain_len  <= 6'd0;
                    group_open <= 1'b0;
                    dirty      <= 1'b0;
                    stepping   <= 1'b0;
                    deciding   <= 1'b0;
                    sweep_done <= 1'b0;
                    held_valid <= 1'b1;
                    held_key   <= 44'd0;
                    held_label <= LB_OUTSIDE;
                    node_slot  <= 3'd0;
                    node_index <= 9'd0;
                    real_count <= 12'd0;
                    padding    <= 1'b0;
                    tree_done  <= 1'b0;
                end
            end

            P_SWEEP: if (tree_done && !sort_busy && !pre_valid && !ev_valid) begin
                phase <= P_FLIP;
            end

            default: if (!writes_pending && !bus_loop) begin
                phase         <= P_IDLE;
                busy          <= 1'b0;
                first_done    <= 1'b1;
                flip          <= 1'b1;
                active_bank   <= ~active_bank;
                map_valid     <= 1'b1;
                live_gen      <= sampled_gen;
                compile_count <= compile_count + 32'd1;
                last_cycles   <= cycle_count;
                entries_used  <= real_count;
            end
            endcase

            // sweep events
            lab_valid <= 1'b0;
            if (applying) begin
                if (!group_open || closing) begin
                    group_open <= 1'b1;
                    group_eff  <= ev_eff;
                end
                if (!ev_is_up) begin
                    if (on_chain && (!dirty || lv_read < dirty_level)) begin
                        dirty       <= 1'b1;
                        dirty_level <= lv_read;
                        step_up     <= ev_u;
                    end
                end else begin
                    up_act[ev_u] <= ev_set;
                    if (ev_u == 6'd0) begin
                        dirty       <= 1'b1;
                        dirty_level <= 6'd0;
                        step_up     <= 6'd0;
                    end else if (ev_up_hits && (!dirty || lv_read < dirty_level)) begin
                        dirty       <= 1'b1;
                        dirty_level <= lv_read;
                        step_up     <= ev_pu;
                    end
                end
            end

            // a group closes on a stop or a new position
            if (closing) begin
                if (!dirty && ev_stop) begin
                    sweep_done <= 1'b1;
                    sweep_on   <= 1'b0;
                end
                if (!applying)
                    group_open <= 1'b0;
            end

            // the chain below the dirty level is rebuilt
            if (reading) begin
                stepping <= 1'b1;
                deciding <= 1'b1;
            end
            if (deciding) begin
                deciding <= 1'b0;
                if (step_cont) begin
                    step_up   <= step_next;
                    cur_level <= step_new_level;
                    chain_len <= step_new_level;
                end else begin
                    stepping     <= 1'b0;
                    dirty        <= 1'b0;
                    chain_len    <= step_lvl_q;
                    lab_valid    <= 1'b1;
                end
            end

            // the label fields load in every cycle and count only with lab_valid
            lab_eff      <= group_eff;
            lab_up       <= step_at;
            lab_slot     <= step_min[4:0];
            lab_slot_ref <= !step_top_off && step_min[5];
            lab_type     <= step_top_off && !up_act[0] ? L_OUTSIDE : L_UR;

            if (sweep_on && !stepping && ev_valid && ev_stop && !group_open) begin
                sweep_done <= 1'b1;
                sweep_on   <= 1'b0;
            end

            // label translation
            mid_valid    <= lab_valid;
            mid_eff      <= lab_eff;
            mid_type     <= lab_type;
            mid_slot_ref <= lab_slot_ref;
            tr_valid     <= mid_valid;
            tr_eff       <= mid_eff;
            tr_type      <= mid_type;
            tr_slot_ref  <= mid_slot_ref;
            ts_valid     <= tr_valid;
            ts_eff       <= tr_eff;
            ts_label     <= tr_label;

            // one boundary is held back so that equal labels merge
            if (merge_same) begin
                held_label <= ts_label;
            end else if (merge_new) begin
                held_valid <= 1'b1;
                held_key   <= ts_eff[43:0];
                held_label <= ts_label;
            end
            if (flushing) begin
                held_valid <= 1'b0;
                padding    <= 1'b1;
            end

            // one register between the merge and the node writer
            em_valid <= do_emit;
            em_pad   <= padding;
            em_key   <= e_key;
            em_label <= e_label;

            // leaf nodes of five, separators to the upper levels
            if (em_valid && !tree_done) begin
                if (!em_pad)
                    real_count <= real_count + 12'd1;

                if (node_slot == 3'd0 && node_index != 9'd0) begin
                    // root keys come in order, so they shift in from the top
                    // and key 1 ends at the bottom after the 14th
                    if (node_index[4:0] == 5'd0) begin
                        root_stage <= {em_key, root_stage[615:44]};
                    end else if (node_index[1:0] == 2'd0) begin
                        if (node_index[4:2] == 3'd7) begin
                            l1_we   <= 1'b1;
                            l1_addr <= node_index[8:5];
                            l1_data <= {em_key, l1_buf};
                        end else begin
                            l1_buf <= {em_key, l1_buf[263:44]};
                        end
                    end else begin
                        if (node_index[1:0] == 2'd3) begin
                            l2_we   <= 1'b1;
                            l2_addr <= node_index[8:2];
                            l2_data <= {em_key, l2_buf};
                        end else if (node_index[1:0] == 2'd2) begin
                            l2_buf[87:44] <= em_key;
                        end else begin
                            l2_buf[43:0] <= em_key;
                        end
                    end
                end

                if (node_slot == 3'd4) begin
                    lf_we      <= 1'b1;
                    lf_addr    <= node_index;
                    lf_data    <= {em_label, em_key, node_buf};
                    node_slot  <= 3'd0;
                    node_index <= node_index + 9'd1;
                    if (node_index == 9'd479)
                        tree_done <= 1'b1;
                end else begin
                    case (node_slot)
                        3'd0:    node_buf[54:0]    <= {em_label, em_key};
                        3'd1:    node_buf[109:55]  <= {em_label, em_key};
                        3'd2:    node_buf[164:110] <= {em_label, em_key};
                        default: node_buf[219:165] <= {em_label, em_key};
                    endcase
                    node_slot <= node_slot + 3'd1;
                end
            end
        end
    end

    always @(posedge clk)
        if (child_write)
            link_slot[f_child] <= {dp_u, rec_slot_raw[4:0]};

    always @(posedge clk)
        if (clearing && phase == P_DRAIN)
            link_copy[clear_row[5:0]] <= 12'd0;
        else if (child_write)
            link_copy[f_child] <= {child_live, dp_u, rec_slot_raw[4:0]};
`ifdef VSW_ASSERT
    always @(posedge clk)
        if (!rst && sweep_on != (phase == P_SWEEP && !sweep_done))
            $fatal(1, "vsw_route_compiler: sweep_on differs from its decoded state");
`endif
endmodule
