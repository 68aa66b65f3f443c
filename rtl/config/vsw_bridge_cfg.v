// Bridge configuration unit: the 576 Type 1 functions in one dual-port block
// RAM, one row each. Port B belongs to a sequential engine that serves host
// configuration requests and firmware commands in arrival order, and port A to
// the route-map compiler, or to the topology check while a batch is open. A
// write that changes routing state advances the write generation, and its
// completion is held until the compiler reports that generation live.
`include "vsw_defs.vh"

module vsw_bridge_cfg #(
    parameter HOLD_DEPTH_LOG2 = 3,
    parameter UNDO_SLOTS_LOG2 = 4,
    parameter REQ_DEPTH_LOG2  = 4
) (
    input  wire                  clk,
    input  wire                  rst,

    // configuration requests from the downstream dispatch, one in each cycle
    // of cfg_req_valid
    input  wire                  cfg_req_valid,
    // the engine reads only some of the request fields
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [`VSW_NH_W-1:0]  cfg_req_nh,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [9:0]            cfg_req_func,

    // completions to the local completion queue, data DW in wire byte order
    output wire                  cfg_cpl_valid,
    output wire [`VSW_NH_W-1:0]  cfg_cpl_nh,
    output wire [31:0]           cfg_cpl_data,
    input  wire                  cfg_cpl_ready,

    // route-map compiler
    input  wire                  br_rd_en,
    input  wire [9:0]            br_rd_index,
    output wire [`VSW_BR_W-1:0]  br_rd_data,
    output wire                  cfg_route_dirty,
    output wire [15:0]           cfg_write_gen,
    output reg                   table_ready,
    input  wire                  map_live,
    input  wire [15:0]           map_live_gen,

    // register bus, block VSW_RB_BRIDGE
    input  wire                  rb_valid,
    input  wire                  rb_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [19:0]           rb_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0]           rb_wdata,
    output reg                   rb_ack,
    output reg  [31:0]           rb_rdata,

    // event pulses
    output reg                   ev_cfg_read,
    output reg                   ev_cfg_write,
    output reg                   ev_commit,
    output reg                   ev_refused
);
    localparam ROW_W = 252;
    localparam UNDO_BASE = 10'd576;
    localparam UNDO_SLOTS = 1 << UNDO_SLOTS_LOG2;

    // Row fields beyond the bridge record
    localparam CMDX_LO = 178;   // Command bits 6, 8, 10
    localparam CLS_LO  = 181;
    localparam INTL_LO = 189;
    localparam BCTL_LO = 197;   // Bridge Control bits 0, 1, 6
    localparam DCTL_LO = 200;   // Device Control bits 14:0
    localparam LCTL_LO = 215;   // Link Control bits 0, 1, 6, 7
    localparam VID_LO  = 219;
    localparam DID_LO  = 235;

    // Commit field mask bits
    localparam F_PRESENT   = 0;
    localparam F_VENDOR    = 1;
    localparam F_DEVICE_ID = 2;
    localparam F_COMMAND   = 3;
    localparam F_CACHE     = 4;
    localparam F_PRIMARY   = 5;
    localparam F_SECONDARY = 6;
    localparam F_SUBORD    = 7;
    localparam F_MEM_BASE  = 8;
    localparam F_MEM_LIMIT = 9;
    localparam F_PREF_BASE = 10;
    localparam F_PREF_LIM  = 11;
    localparam F_INT_LINE  = 12;
    localparam F_BRIDGE    = 13;
    localparam F_DEV_CTL   = 14;
    localparam F_LINK_CTL  = 15;
    localparam F_UP        = 16;
    localparam F_DEVICE    = 17;
    localparam F_LINK      = 18;
    localparam F_CHILD_UP  = 19;
    localparam F_FUNC_MASK = 20;
    localparam F_LINK_UP   = 21;
    localparam F_PARENT_DP = 22;

    localparam [22:0] DP_ONLY   = 23'h3F0000;
    localparam [22:0] UP_ONLY   = 23'h400000;
    localparam [22:0] TOPOLOGY  = 23'h5F0001;

    // Refusal reasons
    localparam [3:0] R_FIELDS    = 4'd1;
    localparam [3:0] R_INDEX     = 4'd2;
    localparam [3:0] R_UNDO_FULL = 4'd3;
    localparam [3:0] R_UP0       = 4'd4;
    localparam [3:0] R_UP_PARENT = 4'd5;
    localparam [3:0] R_DP_UP     = 4'd6;
    localparam [3:0] R_ORDER     = 4'd7;
    localparam [3:0] R_DUP_DEV   = 4'd8;
    localparam [3:0] R_LINK      = 4'd9;
    localparam [3:0] R_MASK      = 4'd10;
    localparam [3:0] R_CHILD     = 4'd11;
    localparam [3:0] R_ORPHAN    = 4'd12;
    localparam [3:0] R_ABORT     = 4'd13;

    function [ROW_W-1:0] reset_row(input is_up);
        begin
            reset_row = {ROW_W{1'b0}};
            reset_row[`VSW_BR_IS_UP] = is_up;
            reset_row[`VSW_BR_LINK_UP] = !is_up;
            reset_row[DCTL_LO +: 15] = 15'h2810;
        end
    endfunction

    function [ROW_W-1:0] field_bits(input [22:0] mask);
        begin
            field_bits = {ROW_W{1'b0}};
            if (mask[F_PRESENT])   field_bits[`VSW_BR_PRESENT] = 1'b1;
            if (mask[F_VENDOR])    field_bits[VID_LO +: 16] = 16'hFFFF;
            if (mask[F_DEVICE_ID]) field_bits[DID_LO +: 16] = 16'hFFFF;
            if (mask[F_COMMAND]) begin
                field_bits[`VSW_BR_MSE] = 1'b1;
                field_bits[`VSW_BR_BME] = 1'b1;
                field_bits[CMDX_LO +: 3] = 3'b111;
            end
            if (mask[F_CACHE])     field_bits[CLS_LO +: 8] = 8'hFF;
            if (mask[F_PRIMARY])   field_bits[`VSW_BR_PRI_BUS] = 8'hFF;
            if (mask[F_SECONDARY]) field_bits[`VSW_BR_SEC_BUS] = 8'hFF;
            if (mask[F_SUBORD])    field_bits[`VSW_BR_SUB_BUS] = 8'hFF;
            if (mask[F_MEM_BASE])  field_bits[`VSW_BR_MEM_BASE] = 12'hFFF;
            if (mask[F_MEM_LIMIT]) field_bits[`VSW_BR_MEM_LIMIT] = 12'hFFF;
            if (mask[F_PREF_BASE]) field_bits[`VSW_BR_PREF_BASE] = {44{1'b1}};
            if (mask[F_PREF_LIM])  field_bits[`VSW_BR_PREF_LIMIT] = {44{1'b1}};
            if (mask[F_INT_LINE])  field_bits[INTL_LO +: 8] = 8'hFF;
            if (mask[F_BRIDGE])    field_bits[BCTL_LO +: 3] = 3'b111;
            if (mask[F_DEV_CTL])   field_bits[DCTL_LO +: 15] = 15'h79FF;
            if (mask[F_LINK_CTL])  field_bits[LCTL_LO +: 4] = 4'hF;
            if (mask[F_UP])        field_bits[`VSW_BR_PARENT_UP] = 6'h3F;
            if (mask[F_DEVICE])    field_bits[`VSW_BR_DEVICE] = 5'h1F;
            if (mask[F_LINK])      field_bits[`VSW_BR_LINK_KIND] = 2'b11;
            if (mask[F_CHILD_UP])  field_bits[`VSW_BR_CHILD_UP] = 6'h3F;
            if (mask[F_FUNC_MASK]) field_bits[`VSW_BR_FUNC_MASK] = 8'hFF;
            if (mask[F_LINK_UP])   field_bits[`VSW_BR_LINK_UP] = 1'b1;
            if (mask[F_PARENT_DP]) begin
                field_bits[`VSW_BR_PARENT_DP] = 9'h1FF;
                field_bits[`VSW_BR_HAS_PARENT] = 1'b1;
            end
        end
    endfunction

    // Host view of one DW
    function [31:0] read_dw(input [ROW_W-1:0] row, input [9:0] dw_index);
        reg link_active;
        begin
            link_active = row[`VSW_BR_LINK_KIND] != `VSW_LINK_NONE && row[`VSW_BR_LINK_UP];
            case (dw_index)
                10'h00: read_dw = {row[DID_LO +: 16], row[VID_LO +: 16]};
                10'h01: read_dw = {16'h0010, 5'd0, row[CMDX_LO + 2], 1'b0, row[CMDX_LO + 1],
                                   1'b0, row[CMDX_LO], 3'd0, row[`VSW_BR_BME],
                                   row[`VSW_BR_MSE], 1'b0};
                10'h02: read_dw = 32'h06040000;
                10'h03: read_dw = {24'h000100, row[CLS_LO +: 8]};
                10'h06: read_dw = {8'd0, row[`VSW_BR_SUB_BUS], row[`VSW_BR_SEC_BUS],
                                   row[`VSW_BR_PRI_BUS]};
                10'h08: read_dw = {row[`VSW_BR_MEM_LIMIT], 4'h0, row[`VSW_BR_MEM_BASE], 4'h0};
                10'h09: read_dw = {row[145:134], 4'h1, row[101:90], 4'h1};
                10'h0A: read_dw = row[133:102];
                10'h0B: read_dw = row[177:146];
                10'h0D: read_dw = 32'h00000040;
                10'h0F: read_dw = {9'd0, row[BCTL_LO + 2], 4'd0, row[BCTL_LO + 1], row[BCTL_LO],
                                   8'd0, row[INTL_LO +: 8]};
                10'h10: read_dw = row[`VSW_BR_IS_UP] ? 32'h00520010 : 32'h00620010;
                10'h11: read_dw = 32'h00008001;
                10'h12: read_dw = {17'd0, row[DCTL_LO +: 15]};
                10'h13: read_dw = row[`VSW_BR_IS_UP] ? 32'h00000011 :
                                  {3'd0, row[`VSW_BR_DEVICE], 24'h100011};
                10'h14: read_dw = {row[`VSW_BR_IS_UP] ? 16'h0011 : link_active ? 16'h2011 : 16'h0001,
                                   8'd0, row[LCTL_LO + 3], row[LCTL_LO + 2], 4'd0,
                                   row[LCTL_LO + 1], row[LCTL_LO]};
                default: read_dw = 32'd0;
            endcase
        end
    endfunction

    function [31:0] writable(input [9:0] dw_index);
        case (dw_index)
            10'h01: writable = 32'h00000546;
            10'h03: writable = 32'h000000FF;
            10'h06: writable = 32'h00FFFFFF;
            10'h08: writable = 32'hFFF0FFF0;
            10'h09: writable = 32'hFFF0FFF0;
            10'h0A: writable = 32'hFFFFFFFF;
            10'h0B: writable = 32'hFFFFFFFF;
            10'h0F: writable = 32'h004300FF;
            10'h12: writable = 32'h000079FF;
            10'h14: writable = 32'h000000C3;
            default: writable = 32'd0;
        endcase
    endfunction

    function [ROW_W-1:0] write_dw(input [ROW_W-1:0] row, input [9:0] dw_index, input [31:0] value);
        begin
            write_dw = row;
            case (dw_index)
                10'h01: begin
                    write_dw[`VSW_BR_MSE] = value[1];
                    write_dw[`VSW_BR_BME] = value[2];
                    write_dw[CMDX_LO +: 3] = {value[10], value[8], value[6]};
                end
                10'h03: write_dw[CLS_LO +: 8] = value[7:0];
                10'h06: begin
                    write_dw[`VSW_BR_PRI_BUS] = value[7:0];
                    write_dw[`VSW_BR_SEC_BUS] = value[15:8];
                    write_dw[`VSW_BR_SUB_BUS] = value[23:16];
                end
                10'h08: begin
                    write_dw[`VSW_BR_MEM_BASE]  = value[15:4];
                    write_dw[`VSW_BR_MEM_LIMIT] = value[31:20];
                end
                10'h09: begin
                    write_dw[101:90]  = value[15:4];
                    write_dw[145:134] = value[31:20];
                end
                10'h0A: write_dw[133:102] = value;
                10'h0B: write_dw[177:146] = value;
                10'h0F: begin
                    write_dw[INTL_LO +: 8] = value[7:0];
                    write_dw[BCTL_LO +: 3] = {value[22], value[17], value[16]};
                end
                10'h12: write_dw[DCTL_LO +: 15] = value[14:0];
                10'h14: write_dw[LCTL_LO +: 4] = {value[7], value[6], value[1], value[0]};
                default: ;
            endcase
        end
    endfunction

    function [31:0] bswap(input [31:0] value);
        bswap = {value[7:0], value[15:8], value[23:16], value[31:24]};
    endfunction

    // Table RAM

    reg            a_en;
    reg  [9:0]     a_addr;
    reg            a_en_q;
    reg  [9:0]     a_addr_q;
    reg  [9:0]     b_addr;
    reg            b_we;
    reg  [ROW_W-1:0] b_wdata;
    reg  [ROW_W-1:0] a_q;
    reg  [ROW_W-1:0] b_q, b_q2;

    // A port B write that meets a port A read of the same row waits a cycle,
    // so the reader always gets a whole old or whole new row.
    wire b_stuck = b_we && a_en_q && (a_addr_q == b_addr);
    wire ram_we  = b_we && !b_stuck;

    // Collisions between the ports are prevented by holding the write back, so
    // the RAM needs no read-during-write rule.
    (* no_rw_check *)
    reg  [ROW_W-1:0] table_ram [0:1023];

    always @(posedge clk) begin
        if (ram_we)
            table_ram[b_addr] <= b_wdata;
        b_q  <= table_ram[b_addr];
        b_q2 <= b_q;
    end

    // The compiler's address is registered here, so its record comes straight
    // from the block RAM output two cycles after the request.
    always @(posedge clk) begin
        a_en_q   <= a_en;
        a_addr_q <= a_addr;
        a_q      <= table_ram[a_addr_q];
    end

    assign br_rd_data = {{(`VSW_BR_W - 178){1'b0}}, a_q[177:0]};

    // Generations

    reg  [15:0] write_gen;
    reg  [15:0] live_gen;
    reg  [15:0] commit_gen;
    reg         batch_open;
    reg         checking;
    reg         restoring;

    // The dirty flag leaves through a register. Its rise and fall come a
    // cycle late, which the compiler's own generation compare covers.
    wire dirty_raw = (write_gen != live_gen);
    reg  route_dirty;

    always @(posedge clk or posedge rst)
        if (rst)
            route_dirty <= 1'b0;
        else
            route_dirty <= dirty_raw && !batch_open && !checking && !restoring;

    assign cfg_route_dirty = route_dirty;
    assign cfg_write_gen = write_gen;

    always @(posedge clk or posedge rst)
        if (rst)
            live_gen <= 16'd0;
        else if (map_live)
            live_gen <= map_live_gen;

    // Completions: immediate slot and hold FIFO

    reg         imm_valid;
    reg  [`VSW_NH_W-1:0] imm_nh;
    reg  [31:0] imm_data;

    localparam HOLD_W = 16 + 46;
    localparam HOLD_DEPTH = 1 << HOLD_DEPTH_LOG2;
    reg  [HOLD_W-1:0] hold_ram [0:HOLD_DEPTH-1];
    reg  [HOLD_DEPTH_LOG2:0] hold_wr, hold_rd;
    wire hold_empty = (hold_wr == hold_rd);
    wire hold_full  = (hold_wr - hold_rd) == HOLD_DEPTH[HOLD_DEPTH_LOG2:0];
    wire [HOLD_W-1:0] hold_head = hold_ram[hold_rd[HOLD_DEPTH_LOG2-1:0]];
    // only the sign of the distance matters
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] hold_age = live_gen - hold_head[HOLD_W-1 -: 16];
    /* verilator lint_on UNUSEDSIGNAL */
    wire hold_live = !hold_empty && !hold_age[15];
    reg  hold_ok;

    // info is {req_id, tag, tc, attr2, attr, completer id}
    function [`VSW_NH_W-1:0] cpl_nh(input [45:0] info, input with_data);
        cpl_nh = {1'b0, with_data, 1'b0, 3'd0, 9'd0, 9'd0,
                  with_data ? `VSW_FT_CPLD : `VSW_FT_CPL, 1'b0, info[21:19], 1'b0, info[18],
                  2'b00, 2'b00, info[17:16], 2'b00, with_data ? 10'd1 : 10'd0,
                  info[15:0], `VSW_CPL_SC, 1'b0, 12'd4,
                  info[45:30], info[29:22], 1'b0, 7'd0, 32'd0};
    endfunction

    // output register, fed from the hold FIFO first and then the immediate slot
    reg         out_valid;
    reg  [`VSW_NH_W-1:0] out_nh;
    reg  [31:0] out_data;
    // The output takes a completion only when empty, so the ready only
    // clears it. That passes one completion every two cycles.
    wire out_free       = !out_valid;
    wire cpl_taken_hold = out_free && hold_ok;
    wire cpl_taken_imm  = out_free && !hold_ok && imm_valid;

    assign cfg_cpl_valid = out_valid;
    assign cfg_cpl_nh    = out_nh;
    assign cfg_cpl_data  = out_data;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            out_valid <= 1'b0;
            out_nh    <= {`VSW_NH_W{1'b0}};
            out_data  <= 32'd0;
            hold_ok   <= 1'b0;
        end else begin
            hold_ok <= hold_live && !cpl_taken_hold;
            if (out_free) begin
                out_valid <= hold_ok || imm_valid;
                out_nh    <= hold_ok ? cpl_nh(hold_head[45:0], 1'b0) : imm_nh;
                out_data  <= hold_ok ? 32'd0 : imm_data;
            end else if (cfg_cpl_ready) begin
                out_valid <= 1'b0;
            end
        end
    end

    // Register block and staging

    reg  [9:0]       stage_index;
    reg  [22:0]      stage_mask;
    reg  [ROW_W-1:0] stage_row;
    reg  [4:0]       cmd_pending;   // {load, abort, end, begin, commit}
    reg              refused;
    reg              overrun;
    reg  [3:0]       refuse_reason;
    reg  [9:0]       refuse_index;
    reg              busy;

    // The bus inputs are registered. A request is dropped from the input
    // register while it is acknowledged, so a held request is answered once.
    reg        bus_valid;
    reg        bus_write;
    reg [7:0]  bus_unit;
    reg [9:0]  rb_reg;
    reg [31:0] bus_wdata;

    always @(posedge clk or posedge rst)
        if (rst) begin
            bus_valid <= 1'b0;
            bus_write <= 1'b0;
            bus_unit  <= 8'd0;
            rb_reg    <= 10'd0;
            bus_wdata <= 32'd0;
        end else begin
            bus_valid <= rb_valid && !rb_ack;
            bus_write <= rb_write;
            bus_unit  <= rb_addr[19:12];
            rb_reg    <= rb_addr[11:2];
            bus_wdata <= rb_wdata;
        end

    wire rb_hit = bus_valid && bus_unit == `VSW_RB_BRIDGE && !rb_ack;
    wire rb_wr = rb_hit && bus_write;
    wire [4:0] rb_cmd = bus_wdata[4:0];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            rb_ack   <= 1'b0;
            rb_rdata <= 32'd0;
        end else begin
            rb_ack   <= rb_hit;
            rb_rdata <= 32'd0;
            if (rb_hit && !bus_write) begin
                case (rb_reg)
                    10'h000: rb_rdata <= {22'd0, stage_index};
                    10'h001: rb_rdata <= {9'd0, stage_mask};
                    10'h003: rb_rdata <= {10'd0, refuse_index, refuse_reason, 3'd0,
                                          dirty_raw, overrun, refused, batch_open, busy};
                    10'h004: rb_rdata <= {16'd0, write_gen};
                    10'h005: rb_rdata <= {16'd0, live_gen};
                    10'h006: rb_rdata <= {16'd0, commit_gen};
                    10'h008: rb_rdata <= {stage_row[DID_LO +: 16], stage_row[VID_LO +: 16]};
                    10'h009: rb_rdata <= {21'd0, stage_row[CMDX_LO + 2], 1'b0, stage_row[CMDX_LO + 1],
                                          1'b0, stage_row[CMDX_LO], 3'd0, stage_row[`VSW_BR_BME],
                                          stage_row[`VSW_BR_MSE], 1'b0};
                    10'h00A: rb_rdata <= {8'd0, stage_row[`VSW_BR_SUB_BUS], stage_row[`VSW_BR_SEC_BUS],
                                          stage_row[`VSW_BR_PRI_BUS]};
                    10'h00B: rb_rdata <= {4'd0, stage_row[`VSW_BR_MEM_LIMIT], 4'd0,
                                          stage_row[`VSW_BR_MEM_BASE]};
                    10'h00C: rb_rdata <= stage_row[121:90];
                    10'h00D: rb_rdata <= {20'd0, stage_row[133:122]};
                    10'h00E: rb_rdata <= stage_row[165:134];
                    10'h00F: rb_rdata <= {20'd0, stage_row[177:166]};
                    10'h010: rb_rdata <= {16'd0, stage_row[INTL_LO +: 8], stage_row[CLS_LO +: 8]};
                    10'h011: rb_rdata <= {25'd0, stage_row[BCTL_LO + 2], 4'd0, stage_row[BCTL_LO +: 2]};
                    10'h012: rb_rdata <= {17'd0, stage_row[DCTL_LO +: 15]};
                    10'h013: rb_rdata <= {24'd0, stage_row[LCTL_LO + 3], stage_row[LCTL_LO + 2], 4'd0,
                                          stage_row[LCTL_LO + 1], stage_row[LCTL_LO]};
                    10'h014: rb_rdata <= {2'd0, stage_row[`VSW_BR_CHILD_UP], 6'd0,
                                          stage_row[`VSW_BR_LINK_KIND], 3'd0, stage_row[`VSW_BR_DEVICE],
                                          2'd0, stage_row[`VSW_BR_PARENT_UP]};
                    10'h015: rb_rdata <= {23'd0, stage_row[`VSW_BR_LINK_UP], stage_row[`VSW_BR_FUNC_MASK]};
                    10'h016: rb_rdata <= {15'd0, stage_row[`VSW_BR_HAS_PARENT], 7'd0,
                                          stage_row[`VSW_BR_PARENT_DP]};
                    10'h017: rb_rdata <= {31'd0, stage_row[`VSW_BR_PRESENT]};
                    default: rb_rdata <= 32'd0;
                endcase
            end
        end
    end

    // Engine

    localparam S_INIT      = 4'd0;
    localparam S_IDLE      = 4'd1;
    localparam S_READ1     = 4'd2;
    localparam S_READ2     = 4'd3;
    localparam S_HOST      = 4'd4;
    localparam S_QUIET     = 4'd5;
    localparam S_COMMIT    = 4'd6;
    localparam S_APPLY     = 4'd7;
    localparam S_LOAD      = 4'd8;
    localparam S_UNDO_CUR  = 4'd9;
    localparam S_UNDO_WR   = 4'd10;
    localparam S_HOST_MERGE = 4'd11;
    localparam S_HOST_ACT  = 4'd12;
    localparam S_SETTLE    = 4'd13;
    localparam S_UNDO_PUT  = 4'd14;

    localparam J_HOST       = 3'd0;
    localparam J_COMMIT     = 3'd1;
    localparam J_LOAD       = 3'd2;
    localparam J_UNDO_SAVED = 3'd3;
    localparam J_UNDO_LIVE  = 3'd4;

    reg  [3:0]  state;
    reg  [2:0]  job;
    reg  [9:0]  init_index;
    // the completion needs only some of the request fields
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [`VSW_NH_W-1:0] req_nh;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [9:0]  job_index;
    reg  [177:0]     old_row;
    reg  [ROW_W-1:0] new_row;
    reg         implicit_batch;
    reg         check_fail_pending;
    reg         check_start;
    reg         check_done;
    reg         check_fail;
    reg  [3:0]  check_reason;
    reg  [9:0]  check_index;

    // undo log: original index and field mask per slot, old rows in the RAM
    reg  [9:0]  undo_index [0:UNDO_SLOTS-1];
    reg  [22:0] undo_mask  [0:UNDO_SLOTS-1];
    reg  [UNDO_SLOTS_LOG2:0] undo_count;
    reg  [ROW_W-1:0] undo_row;

    // host request fields
    wire [9:0]  req_reg   = req_nh[43:34];
    wire [3:0]  req_fbe   = req_nh[`VSW_NH_FBE];
    wire        req_write = req_nh[126];
    wire [31:0] req_value = bswap(req_nh[`VSW_NH_CFG_DATA]);
    wire [45:0] req_info  = {req_nh[`VSW_NH_REQID], req_nh[`VSW_NH_TAG], req_nh[`VSW_NH_TC],
                             req_nh[`VSW_NH_ATTR2], req_nh[`VSW_NH_ATTR], req_nh[63:48]};
    wire [31:0] byte_mask = {{8{req_fbe[3]}}, {8{req_fbe[2]}}, {8{req_fbe[1]}}, {8{req_fbe[0]}}};

    reg  [31:0] host_old_dw;
    reg         row_changed;
    wire [31:0] host_mask = writable(req_reg) & byte_mask;
    wire [ROW_W-1:0] host_new_row = write_dw(b_q2, req_reg,
                                             (host_old_dw & ~host_mask) | (req_value & host_mask));
    wire host_routing = req_write && row_changed;

    always @(posedge clk) begin
        host_old_dw <= read_dw(b_q2, req_reg);
        row_changed <= (new_row[177:0] != old_row);
    end

    // Commit and undo share one merge: named fields from the source row, the
    // rest from the base row. A commit's source is the staging row, an undo's
    // the saved row, which comes back whole if the commit created or removed
    // the function.
    wire [22:0] kind_bad = (job_index >= 10'd512) ? (stage_mask & DP_ONLY) : (stage_mask & UP_ONLY);
    wire        removing = stage_mask[F_PRESENT] && !stage_row[`VSW_BR_PRESENT];
    wire commit_topology = |(stage_mask & TOPOLOGY) || !b_q2[`VSW_BR_PRESENT];

    wire [UNDO_SLOTS_LOG2-1:0] undo_slot = undo_count[UNDO_SLOTS_LOG2-1:0] - 1'b1;
    wire undo_job   = (job == J_UNDO_LIVE);
    wire undo_whole = undo_row[`VSW_BR_PRESENT] != b_q2[`VSW_BR_PRESENT];
    wire [ROW_W-1:0] merge_bits = (undo_job && undo_whole) ? {ROW_W{1'b1}} :
                                  field_bits(undo_job ? undo_mask[undo_slot] : stage_mask);
    wire [ROW_W-1:0] merge_src  = undo_job ? undo_row : stage_row;
    wire [ROW_W-1:0] merge_base = (!undo_job && (!b_q2[`VSW_BR_PRESENT] || removing)) ?
                                  reset_row(job_index >= 10'd512) : b_q2;
    wire [ROW_W-1:0] merged     = (merge_base & ~merge_bits) | (merge_src & merge_bits);
    wire [ROW_W-1:0] commit_row = {merged[ROW_W-1:2], merge_base[`VSW_BR_IS_UP], !removing};

    // hold FIFO writes come only from host writes
    reg hold_push;
    reg [HOLD_W-1:0] hold_push_data;

    always @(posedge clk) begin
        if (hold_push)
            hold_ram[hold_wr[HOLD_DEPTH_LOG2-1:0]] <= hold_push_data;
    end

    wire undo_save = !b_stuck && state == S_COMMIT && batch_open && kind_bad == 23'd0 &&
                     undo_count != UNDO_SLOTS[UNDO_SLOTS_LOG2:0];

    always @(posedge clk) begin
        if (undo_save) begin
            undo_index[undo_count[UNDO_SLOTS_LOG2-1:0]] <= job_index;
            undo_mask[undo_count[UNDO_SLOTS_LOG2-1:0]]  <= stage_mask;
        end
    end

    // Request FIFO
    // The dispatch sends a request without a handshake. A request holds its
    // host NP credit until its completion leaves the router, so the host's
    // window of 10 headers keeps the 16 entries from filling. Only the fields
    // that the engine reads are stored.
    localparam REQ_W     = 10 + 1 + 3 + 1 + 2 + 32 + 16 + 10 + 32;
    localparam REQ_DEPTH = 1 << REQ_DEPTH_LOG2;

    reg  [REQ_W-1:0]          request_ram [0:REQ_DEPTH-1];
    reg  [REQ_DEPTH_LOG2-1:0] request_wr, request_rd;
    reg  [REQ_DEPTH_LOG2:0]   request_count;
    reg                       req_valid;
    wire                      req_open = (state == S_IDLE) && !b_we && cmd_pending == 5'd0 &&
                                         !check_done && !check_fail_pending;
    wire                      req_take = req_open && req_valid;
    wire [REQ_W-1:0]          req_word = request_ram[request_rd];

    // The count and fill flag only select among values formed beforehand, so
    // the dispatch's valid passes at most two LUT levels.
    wire [REQ_DEPTH_LOG2:0] count_up   = request_count + 1'b1;
    wire [REQ_DEPTH_LOG2:0] count_down = request_count - 1'b1;
    wire                    count_many = request_count > 1;
    wire                    count_one  = request_count == 1;

    always @(posedge clk)
        if (cfg_req_valid)
            request_ram[request_wr] <= {cfg_req_func, cfg_req_nh[126], cfg_req_nh[`VSW_NH_TC],
                                        cfg_req_nh[`VSW_NH_ATTR2], cfg_req_nh[`VSW_NH_ATTR],
                                        cfg_req_nh[95:64], cfg_req_nh[63:48],
                                        cfg_req_nh[`VSW_NH_CFG_REG], cfg_req_nh[`VSW_NH_CFG_DATA]};

    always @(posedge clk or posedge rst)
        if (rst) begin
            request_wr    <= {REQ_DEPTH_LOG2{1'b0}};
            request_rd    <= {REQ_DEPTH_LOG2{1'b0}};
            request_count <= {(REQ_DEPTH_LOG2 + 1){1'b0}};
            req_valid     <= 1'b0;
        end else begin
            if (cfg_req_valid)
                request_wr <= request_wr + 1'b1;
            if (req_take)
                request_rd <= request_rd + 1'b1;
            request_count <= cfg_req_valid == req_take ? request_count :
                             cfg_req_valid ? count_up : count_down;
            req_valid     <= cfg_req_valid || count_many || (count_one && !req_take);
        end

    // the request back in NH form, zero where the engine does not look
    function [`VSW_NH_W-1:0] request_nh(input [REQ_W-11:0] fields);
        begin
            request_nh = {`VSW_NH_W{1'b0}};
            request_nh[126]               = fields[96];
            request_nh[`VSW_NH_TC]        = fields[95:93];
            request_nh[`VSW_NH_ATTR2]     = fields[92];
            request_nh[`VSW_NH_ATTR]      = fields[91:90];
            request_nh[95:64]             = fields[89:58];
            request_nh[63:48]             = fields[57:42];
            request_nh[`VSW_NH_CFG_REG]   = fields[41:32];
            request_nh[`VSW_NH_CFG_DATA]  = fields[31:0];
        end
    endfunction

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state          <= S_INIT;
            job            <= J_HOST;
            init_index     <= 10'd0;
            b_addr         <= 10'd0;
            b_we           <= 1'b0;
            b_wdata        <= {ROW_W{1'b0}};
            req_nh         <= {`VSW_NH_W{1'b0}};
            job_index      <= 10'd0;
            old_row        <= 178'd0;
            new_row        <= {ROW_W{1'b0}};
            write_gen      <= 16'd0;
            commit_gen     <= 16'd0;
            batch_open     <= 1'b0;
            restoring      <= 1'b0;
            implicit_batch <= 1'b0;
            check_start    <= 1'b0;
            check_fail_pending <= 1'b0;
            undo_count     <= {(UNDO_SLOTS_LOG2 + 1){1'b0}};
            undo_row       <= {ROW_W{1'b0}};
            imm_valid      <= 1'b0;
            imm_nh         <= {`VSW_NH_W{1'b0}};
            imm_data       <= 32'd0;
            hold_wr        <= {(HOLD_DEPTH_LOG2 + 1){1'b0}};
            hold_rd        <= {(HOLD_DEPTH_LOG2 + 1){1'b0}};
            hold_push      <= 1'b0;
            hold_push_data <= {HOLD_W{1'b0}};
            stage_index    <= 10'd0;
            stage_mask     <= 23'd0;
            stage_row      <= {ROW_W{1'b0}};
            cmd_pending    <= 5'd0;
            refused        <= 1'b0;
            overrun        <= 1'b0;
            refuse_reason  <= 4'd0;
            refuse_index   <= 10'd0;
            busy           <= 1'b1;
            ev_cfg_read    <= 1'b0;
            ev_cfg_write   <= 1'b0;
            ev_commit      <= 1'b0;
            ev_refused     <= 1'b0;
        end else begin
            if (!b_stuck)
                b_we <= 1'b0;
            check_start  <= 1'b0;
            hold_push    <= 1'b0;
            ev_cfg_read  <= 1'b0;
            ev_cfg_write <= 1'b0;
            ev_commit    <= 1'b0;
            ev_refused   <= 1'b0;

            if (hold_push)
                hold_wr <= hold_wr + 1'b1;
            if (cpl_taken_hold)
                hold_rd <= hold_rd + 1'b1;
            if (cpl_taken_imm)
                imm_valid <= 1'b0;

            // staging registers and commands
            if (rb_wr) begin
                case (rb_reg)
                    10'h000: stage_index <= bus_wdata[9:0];
                    10'h001: stage_mask  <= bus_wdata[22:0];
                    10'h008: {stage_row[DID_LO +: 16], stage_row[VID_LO +: 16]} <= bus_wdata;
                    10'h009: begin
                        stage_row[`VSW_BR_MSE] <= bus_wdata[1];
                        stage_row[`VSW_BR_BME] <= bus_wdata[2];
                        stage_row[CMDX_LO +: 3] <= {bus_wdata[10], bus_wdata[8], bus_wdata[6]};
                    end
                    10'h00A: begin
                        stage_row[`VSW_BR_PRI_BUS] <= bus_wdata[7:0];
                        stage_row[`VSW_BR_SEC_BUS] <= bus_wdata[15:8];
                        stage_row[`VSW_BR_SUB_BUS] <= bus_wdata[23:16];
                    end
                    10'h00B: begin
                        stage_row[`VSW_BR_MEM_BASE]  <= bus_wdata[11:0];
                        stage_row[`VSW_BR_MEM_LIMIT] <= bus_wdata[27:16];
                    end
                    10'h00C: stage_row[121:90]  <= bus_wdata;
                    10'h00D: stage_row[133:122] <= bus_wdata[11:0];
                    10'h00E: stage_row[165:134] <= bus_wdata;
                    10'h00F: stage_row[177:166] <= bus_wdata[11:0];
                    10'h010: begin
                        stage_row[CLS_LO +: 8]  <= bus_wdata[7:0];
                        stage_row[INTL_LO +: 8] <= bus_wdata[15:8];
                    end
                    10'h011: stage_row[BCTL_LO +: 3] <= {bus_wdata[6], bus_wdata[1:0]};
                    10'h012: stage_row[DCTL_LO +: 15] <= bus_wdata[14:0] & 15'h79FF;
                    10'h013: stage_row[LCTL_LO +: 4] <= {bus_wdata[7:6], bus_wdata[1:0]};
                    10'h014: begin
                        stage_row[`VSW_BR_PARENT_UP] <= bus_wdata[5:0];
                        stage_row[`VSW_BR_DEVICE]    <= bus_wdata[12:8];
                        stage_row[`VSW_BR_LINK_KIND] <= bus_wdata[17:16];
                        stage_row[`VSW_BR_CHILD_UP]  <= bus_wdata[29:24];
                    end
                    10'h015: begin
                        stage_row[`VSW_BR_FUNC_MASK] <= bus_wdata[7:0];
                        stage_row[`VSW_BR_LINK_UP]   <= bus_wdata[8];
                    end
                    10'h016: begin
                        stage_row[`VSW_BR_PARENT_DP]  <= bus_wdata[8:0];
                        stage_row[`VSW_BR_HAS_PARENT] <= bus_wdata[16];
                    end
                    10'h017: stage_row[`VSW_BR_PRESENT] <= bus_wdata[0];
                    default: ;
                endcase
            end
            if (rb_wr && rb_reg == 10'h002 && rb_cmd != 5'd0) begin
                if (busy) begin
                    overrun <= 1'b1;
                end else begin
                    cmd_pending <= rb_cmd;
                    busy        <= 1'b1;
                    overrun     <= 1'b0;
                    refused     <= 1'b0;
                end
            end

            if (check_done) begin
                if (check_fail) begin
                    check_fail_pending <= 1'b1;
                    refuse_reason <= check_reason;
                    refuse_index  <= check_index;
                end else begin
                    batch_open     <= 1'b0;
                    implicit_batch <= 1'b0;
                    undo_count     <= {(UNDO_SLOTS_LOG2 + 1){1'b0}};
                    commit_gen     <= write_gen;
                    busy           <= 1'b0;
                    ev_commit      <= 1'b1;
                end
            end

            if (!b_stuck) case (state)
                S_INIT: begin
                    b_addr  <= init_index;
                    b_we    <= 1'b1;
                    b_wdata <= reset_row(init_index >= 10'd512);
                    if (init_index == 10'd575) begin
                        state <= S_IDLE;
                        busy  <= 1'b0;
                    end
                    init_index <= init_index + 10'd1;
                end

                S_IDLE: begin
                    if (check_fail_pending) begin
                        // roll the batch back, newest slot first
                        if (undo_count != 0) begin
                            restoring <= 1'b1;
                            job       <= J_UNDO_SAVED;
                            b_addr    <= UNDO_BASE + {{(10 - UNDO_SLOTS_LOG2){1'b0}}, undo_slot};
                            state     <= S_READ1;
                        end else begin
                            check_fail_pending <= 1'b0;
                            restoring      <= 1'b0;
                            batch_open     <= 1'b0;
                            implicit_batch <= 1'b0;
                            refused        <= 1'b1;
                            ev_refused     <= 1'b1;
                            busy           <= 1'b0;
                            write_gen      <= write_gen + 16'd1;
                        end
                    end else if (cmd_pending[0]) begin
                        job_index <= stage_index;
                        if (stage_index > 10'd575) begin
                            refuse_reason <= R_INDEX;
                            refuse_index  <= stage_index;
                            refused       <= 1'b1;
                            ev_refused    <= 1'b1;
                            cmd_pending   <= 5'd0;
                            busy          <= 1'b0;
                        end else begin
                            job    <= J_COMMIT;
                            b_addr <= stage_index;
                            state  <= S_READ1;
                        end
                    end else if (cmd_pending[1]) begin
                        // begin: wait until no compile can be running
                        state <= S_QUIET;
                    end else if (cmd_pending[2]) begin
                        cmd_pending <= 5'd0;
                        if (batch_open)
                            check_start <= 1'b1;
                        else
                            busy <= 1'b0;
                    end else if (cmd_pending[3]) begin
                        cmd_pending <= 5'd0;
                        if (batch_open) begin
                            check_fail_pending <= 1'b1;
                            refuse_reason <= R_ABORT;
                            refuse_index  <= 10'd0;
                        end else
                            busy <= 1'b0;
                    end else if (cmd_pending[4]) begin
                        job    <= J_LOAD;
                        b_addr <= stage_index;
                        state  <= S_READ1;
                    end else if (req_valid && !check_done && !b_we) begin
                        job       <= J_HOST;
                        req_nh    <= request_nh(req_word[REQ_W-11:0]);
                        job_index <= req_word[REQ_W-1 -: 10];
                        b_addr    <= req_word[REQ_W-1 -: 10];
                        state     <= S_READ1;
                    end
                end

                S_QUIET: if (!dirty_raw) begin
                    batch_open  <= 1'b1;
                    undo_count  <= {(UNDO_SLOTS_LOG2 + 1){1'b0}};
                    state       <= S_IDLE;
                    if (!implicit_batch) begin
                        cmd_pending <= 5'd0;
                        busy        <= 1'b0;
                    end
                end

                S_READ1: state <= S_READ2;

                S_READ2: begin
                    case (job)
                        J_HOST:       state <= S_HOST;
                        J_LOAD:       state <= S_LOAD;
                        J_UNDO_SAVED: state <= S_UNDO_CUR;
                        J_UNDO_LIVE:  state <= S_UNDO_WR;
                        default:      state <= S_COMMIT;
                    endcase
                end

                // read, merge, compare, then act
                S_HOST: state <= S_HOST_MERGE;

                S_HOST_MERGE: begin
                    new_row <= host_new_row;
                    old_row <= b_q2[177:0];
                    state   <= S_SETTLE;
                end

                S_SETTLE: state <= (job == J_HOST) ? S_HOST_ACT : S_APPLY;

                S_HOST_ACT: begin
                    // a held completion needs a hold slot, any other the immediate slot
                    if (host_routing ? !hold_full : !imm_valid) begin
                        if (req_write) begin
                            b_we    <= 1'b1;
                            b_wdata <= new_row;
                        end
                        if (host_routing) begin
                            write_gen      <= write_gen + 16'd1;
                            hold_push      <= 1'b1;
                            hold_push_data <= {write_gen + 16'd1, req_info};
                        end else begin
                            imm_valid <= 1'b1;
                            imm_nh    <= cpl_nh(req_info, !req_write);
                            imm_data  <= req_write ? 32'd0 : bswap(host_old_dw);
                        end
                        ev_cfg_read  <= !req_write;
                        ev_cfg_write <= req_write;
                        state <= S_IDLE;
                    end
                end

                S_LOAD: begin
                    stage_row   <= b_q2;
                    cmd_pending <= 5'd0;
                    busy        <= 1'b0;
                    state       <= S_IDLE;
                end

                S_COMMIT: begin
                    old_row <= b_q2[177:0];
                    new_row <= commit_row;
                    if (kind_bad != 23'd0) begin
                        refuse_reason <= R_FIELDS;
                        refuse_index  <= job_index;
                        refused       <= 1'b1;
                        ev_refused    <= 1'b1;
                        cmd_pending   <= 5'd0;
                        busy          <= 1'b0;
                        state         <= S_IDLE;
                    end else if (commit_topology && !batch_open) begin
                        // a lone topology commit is a batch of one
                        implicit_batch <= 1'b1;
                        state <= S_QUIET;
                        cmd_pending <= 5'b00001;
                    end else if (batch_open && undo_count == UNDO_SLOTS[UNDO_SLOTS_LOG2:0]) begin
                        refuse_reason <= R_UNDO_FULL;
                        refuse_index  <= job_index;
                        refused       <= 1'b1;
                        ev_refused    <= 1'b1;
                        cmd_pending   <= 5'd0;
                        busy          <= 1'b0;
                        state         <= S_IDLE;
                    end else if (batch_open) begin
                        // keep the old row for a rollback
                        b_we    <= 1'b1;
                        b_addr  <= UNDO_BASE + {{(9 - UNDO_SLOTS_LOG2){1'b0}}, undo_count};
                        b_wdata <= b_q2;
                        undo_count <= undo_count + 1'b1;
                        state <= S_SETTLE;
                    end else begin
                        state <= S_SETTLE;
                    end
                end

                S_APPLY: begin
                    if (b_addr != job_index) begin
                        b_addr <= job_index;
                    end else begin
                        b_we    <= 1'b1;
                        b_wdata <= new_row;
                        if (row_changed)
                            write_gen <= write_gen + 16'd1;
                        cmd_pending <= 5'd0;
                        state <= S_IDLE;
                        if (implicit_batch) begin
                            check_start <= 1'b1;
                        end else begin
                            ev_commit  <= 1'b1;
                            busy       <= 1'b0;
                            commit_gen <= row_changed ? write_gen + 16'd1 : write_gen;
                        end
                    end
                end

                S_UNDO_CUR: begin
                    undo_row <= b_q2;
                    b_addr   <= undo_index[undo_slot];
                    job      <= J_UNDO_LIVE;
                    state    <= S_READ1;
                end

                S_UNDO_WR: begin
                    new_row <= merged;
                    state   <= S_UNDO_PUT;
                end

                S_UNDO_PUT: begin
                    b_we       <= 1'b1;
                    b_wdata    <= new_row;
                    undo_count <= undo_count - 1'b1;
                    state      <= S_IDLE;
                end

                default: state <= S_IDLE;
            endcase
        end
    end

    // Topology check over the whole table on port A

    // The UPs are read first so the DP pass can look them up. Stage A reads and
    // updates the small tables for one row per cycle, so consecutive rows see
    // each other without a bypass, and stage B ranks the failures.
    reg         chk_active;
    reg  [9:0]  chk_addr;
    reg         chk_v1, chk_v2, chk_v3;
    reg  [9:0]  chk_i1, chk_i2, chk_i3;
    reg         chk_last1, chk_last2, chk_last3, chk_last4;
    reg         chk_final, chk_final2;
    reg         fail_seen;

    reg  [63:0] up_present;
    reg  [63:0] holder;
    reg  [8:0]  up_parent [0:63];
    reg  [31:0] occupied  [0:63];
    reg  [63:0] orphan_q;

    // the check looks at the topology fields only
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [ROW_W-1:0] chk_row;
    /* verilator lint_on UNUSEDSIGNAL */

    // stage A
    wire        a_is_up   = chk_i3 >= 10'd512;
    wire [5:0]  a_up_idx  = chk_i3[5:0];
    wire        c_present = chk_row[`VSW_BR_PRESENT];
    wire [5:0]  c_up      = chk_row[`VSW_BR_PARENT_UP];
    wire [4:0]  c_device  = chk_row[`VSW_BR_DEVICE];
    wire [1:0]  c_link    = chk_row[`VSW_BR_LINK_KIND];
    wire [5:0]  c_child   = chk_row[`VSW_BR_CHILD_UP];
    wire [7:0]  c_funcs   = chk_row[`VSW_BR_FUNC_MASK];
    wire        c_has_parent = chk_row[`VSW_BR_HAS_PARENT];
    wire [31:0] c_slots   = occupied[c_up];
    wire [8:0]  c_up_parent    = up_parent[c_up];
    wire [8:0]  c_child_parent = up_parent[c_child];
    wire        a_dp      = chk_v3 && !a_is_up && c_present;
    wire        a_uplink  = c_link == `VSW_LINK_UP;

    // stage B flags, one per rule, in the order they are ranked
    reg         b_valid;
    reg  [9:0]  b_index;
    reg         f_up0, f_up_parent, f_dp_up, f_order, f_dup, f_link, f_mask, f_child;

    always @(posedge clk) begin
        if (chk_v3 && a_is_up) begin
            up_parent[a_up_idx] <= chk_row[`VSW_BR_PARENT_DP];
            occupied[a_up_idx]  <= 32'd0;
        end else if (a_dp)
            occupied[c_up] <= c_slots | (32'd1 << c_device);
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            b_valid     <= 1'b0;
            b_index     <= 10'd0;
            f_up0       <= 1'b0;
            f_up_parent <= 1'b0;
            f_dp_up     <= 1'b0;
            f_order     <= 1'b0;
            f_dup       <= 1'b0;
            f_link      <= 1'b0;
            f_mask      <= 1'b0;
            f_child     <= 1'b0;
        end else begin
            b_valid     <= chk_v3;
            b_index     <= chk_i3;
            f_up0       <= a_is_up && a_up_idx == 6'd0 && (!c_present || c_has_parent);
            f_up_parent <= a_is_up && a_up_idx != 6'd0 && c_present && !c_has_parent;
            f_dp_up     <= !a_is_up && c_present && !up_present[c_up];
            f_order     <= !a_is_up && c_present && c_up != 6'd0 &&
                           {1'b0, chk_i3[8:0]} <= {1'b0, c_up_parent};
            f_dup       <= !a_is_up && c_present && c_slots[c_device];
            f_link      <= !a_is_up && c_present && c_link == 2'd3;
            f_mask      <= !a_is_up && c_present &&
                           ((c_link == `VSW_LINK_EP) ? !c_funcs[0] : (c_funcs != 8'd0));
            f_child     <= !a_is_up && c_present &&
                           (a_uplink ? (c_child == 6'd0 || !up_present[c_child] || holder[c_child] ||
                                        c_child_parent != chk_i3[8:0])
                                     : (c_child != 6'd0));
        end
    end

    wire row_fail = f_up0 || f_up_parent || f_dp_up || f_order || f_dup || f_link || f_mask ||
                    f_child;
    wire [3:0] row_reason = f_up0 ? R_UP0 : f_up_parent ? R_UP_PARENT : f_dp_up ? R_DP_UP :
                            f_order ? R_ORDER : f_dup ? R_DUP_DEV : f_link ? R_LINK :
                            f_mask ? R_MASK : R_CHILD;

    // lowest orphan UP, from the isolated lowest set bit
    wire [63:0] orphan_low = orphan_q & (~orphan_q + 64'd1);
    reg  [5:0]  lowest_orphan;
    integer k;
    always @(*) begin
        lowest_orphan = 6'd0;
        for (k = 0; k < 64; k = k + 1)
            lowest_orphan = lowest_orphan | (orphan_low[k] ? k[5:0] : 6'd0);
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            chk_active   <= 1'b0;
            chk_addr     <= 10'd0;
            chk_v1       <= 1'b0;
            chk_v2       <= 1'b0;
            chk_v3       <= 1'b0;
            chk_i1       <= 10'd0;
            chk_i2       <= 10'd0;
            chk_i3       <= 10'd0;
            chk_last1    <= 1'b0;
            chk_last2    <= 1'b0;
            chk_last3    <= 1'b0;
            chk_last4    <= 1'b0;
            chk_final    <= 1'b0;
            chk_final2   <= 1'b0;
            chk_row      <= {ROW_W{1'b0}};
            up_present   <= 64'd0;
            holder       <= 64'd0;
            orphan_q     <= 64'd0;
            fail_seen    <= 1'b0;
            checking     <= 1'b0;
            check_done   <= 1'b0;
            check_fail   <= 1'b0;
            check_reason <= 4'd0;
            check_index  <= 10'd0;
        end else begin
            check_done <= 1'b0;

            // address sequence: UPs 512 to 575, then DPs 0 to 511
            if (check_start) begin
                chk_active <= 1'b1;
                checking   <= 1'b1;
                chk_addr   <= 10'd512;
                holder     <= 64'd0;
                fail_seen  <= 1'b0;
                check_fail <= 1'b0;
            end else if (chk_active) begin
                if (chk_addr == 10'd575)
                    chk_addr <= 10'd0;
                else if (chk_addr == 10'd511)
                    chk_active <= 1'b0;
                else
                    chk_addr <= chk_addr + 10'd1;
            end
            chk_v1    <= chk_active;
            chk_i1    <= chk_addr;
            chk_last1 <= chk_active && chk_addr == 10'd511;
            chk_v2    <= chk_v1;
            chk_i2    <= chk_i1;
            chk_last2 <= chk_last1;
            chk_v3    <= chk_v2;
            chk_i3    <= chk_i2;
            chk_last3 <= chk_last2;
            chk_last4 <= chk_last3;
            chk_row   <= a_q;

            // stage A table updates
            if (chk_v3 && a_is_up)
                up_present[a_up_idx] <= c_present;
            if (a_dp && a_uplink)
                holder[c_child] <= 1'b1;

            // stage B, the first failure is kept
            if (b_valid && row_fail && !fail_seen) begin
                fail_seen    <= 1'b1;
                check_fail   <= 1'b1;
                check_reason <= row_reason;
                check_index  <= b_index;
            end

            chk_final  <= chk_last4;
            if (chk_final)
                orphan_q <= up_present & ~holder & ~64'd1;
            chk_final2 <= chk_final;
            if (chk_final2) begin
                if (!fail_seen && orphan_q != 64'd0) begin
                    check_fail   <= 1'b1;
                    check_reason <= R_ORPHAN;
                    check_index  <= 10'd512 + {4'd0, lowest_orphan};
                end
                check_done <= 1'b1;
                checking   <= 1'b0;
            end
        end
    end

    // Reset sweep end. It rises as the last reset row is written, and the
    // compiler reads no row before it, because the RAM keeps its contents
    // through a reset.
    always @(posedge clk or posedge rst)
        if (rst)
            table_ready <= 1'b0;
        else if (state != S_INIT && !b_stuck)
            table_ready <= 1'b1;

    // port A: the check owns it while a batch is open, since no compile runs then
    always @(*) begin
        if (chk_active) begin
            a_en   = 1'b1;
            a_addr = chk_addr;
        end else begin
            a_en   = br_rd_en;
            a_addr = br_rd_index;
        end
    end

`ifdef VSW_ASSERT
    // Only a sender that overruns its NP credit can fill the request FIFO.
    // The testbench reads assert_errors.
    integer assert_errors;

    initial assert_errors = 0;

    always @(posedge clk)
        if (!rst && cfg_req_valid && request_count == REQ_DEPTH[REQ_DEPTH_LOG2:0]) begin
            assert_errors = assert_errors + 1;
            $display("ERROR vsw_bridge_cfg: configuration request with the request FIFO full");
        end
`endif
endmodule
