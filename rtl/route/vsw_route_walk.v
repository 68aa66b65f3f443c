// One lookup pipeline over the route map: root compare on entry, then the L1,
// L2 and leaf nodes in block RAM. A lookup
// keeps the bank it entered with, so a flip never splits one lookup.
`include "vsw_defs.vh"

module vsw_route_walk #(
    parameter [63:0] L1_CODE = 64'd0
) (
    input  wire          clk,
    input  wire          rst,

    input  wire          in_valid,
    input  wire [43:0]   in_key,
    input  wire [7:0]    in_bus,
    input  wire [8:0]    in_aux,
    input  wire          bank_now,
    input  wire          map_now,
    input  wire [615:0]  root,

    output wire [4:0]    l1_addr,
    input  wire [307:0]  l1_data,
    // block RAM addresses carry the bank on top; each is in use when its valid is
    output wire [8:0]    l2_addr,
    output wire          l2_busy,
    input  wire [131:0]  l2_data,
    output wire [9:0]    leaf_addr,
    output wire          leaf_busy,
    input  wire [230:0]  leaf_data,
    output wire [8:0]    bm_addr,
    output wire          bm_busy,
    input  wire [39:0]   bm_data,

    // fields at stage 5 for the side table read, and at stage 4 for a read
    // that is registered once more
    output wire          aux_bank,
    output wire [8:0]    aux_field,
    output wire [39:0]   aux_bm,
    output wire          aux_early_bank,
    output wire [8:0]    aux_early_field,
    output wire [39:0]   aux_early_bm,

    output wire [1:0]    bank_busy,

    // leaf pick a cycle ahead of the registered result
    output wire          pick_valid,
    output wire          pick_map_valid,
    output wire [10:0]   pick_label,
    output wire          pick_port,
    output wire [39:0]   pick_bm,
    // bus-map device and function bits selected by aux {function, device}
    output reg           pick_dev_hit,
    output reg           pick_fn_hit,

    output reg           out_valid,
    output reg           out_map_valid,
    output reg  [10:0]   out_label,
    output reg  [39:0]   out_bm
);
    // written as a subtraction so that it maps to a carry chain
    /* verilator lint_off UNUSEDSIGNAL */
    function at_or_below(input [43:0] key, input [43:0] addr);
        reg [44:0] diff;
        begin
            diff = {1'b0, addr} - {1'b0, key};
            at_or_below = !diff[44];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // Root: count of keys at or below the address. The keys are sorted, so the
    // compares form a thermometer code and each count bit is an OR of its edges,
    // which is much shallower than a priority chain.
    reg  [15:0] root_hits;
    reg  [3:0]  root_count;
    integer i, k;

    always @(*) begin
        root_hits = 16'd0;
        for (i = 0; i < 14; i = i + 1)
            root_hits[i] = at_or_below(root[i * 44 +: 44], in_key);
        for (i = 0; i < 4; i = i + 1) begin
            root_count[i] = 1'b0;
            for (k = 0; k < 16; k = k + (2 << i))
                root_count[i] = root_count[i] ||
                    (root_hits[k + (1 << i) - 1] && (k + (2 << i) - 1 > 15 || !root_hits[k + (2 << i) - 1]));
        end
    end

    // stage registers
    reg          s1_valid, s2_valid, s3_valid, s4_valid, s5_valid, s6_valid;
    reg          s1_bank,  s2_bank,  s3_bank,  s4_bank,  s5_bank;
    reg          s1_map,   s2_map,   s3_map,   s4_map,   s5_map,   s6_map;
    reg  [43:0]  s1_key,   s2_key,   s3_key,   s4_key,   s5_key,   s6_key;
    reg  [7:0]   s1_bus,   s2_bus;
    reg  [8:0]   s1_aux,   s2_aux,   s3_aux,   s4_aux,   s5_aux;
    reg  [3:0]   s1_r,     s2_r;
    reg  [6:0]   s3_m,     s4_m;
    reg  [307:0] s2_l1;
    reg  [131:0] s4_l2;
    reg  [39:0]  s4_bm,    s5_bm,    s6_bm;
    reg  [230:0] s6_leaf;

    // L1, seven keys. The block RAM is addressed from the root compares
    // before edge 1 and its output registered at edge 2, so the compare
    // starts from flip-flops. The address is not the binary root count but
    // a 4-bit code in which every bit is the XOR of at most four root hits
    // (L1_CODE, one 16-bit mask per bit), so it takes one LUT level.
    reg  [3:0] l1_code;
    integer    b;

    always @(*)
        for (b = 0; b < 4; b = b + 1)
            l1_code[b] = ^(root_hits & L1_CODE[b * 16 +: 16]);

    assign l1_addr = {bank_now, l1_code};

    // The L1 compares form a thermometer. The L2 RAM has a spare address
    // bit, so it is addressed by a Johnson code of the count, in which every
    // bit is one hit or a window of two (counts 0 to 7 give 0, 1, 3, 7, 15,
    // 14, 12 and 8). Each bit then shares its LUT with the map's write mux.
    // The leaves are addressed by the Gray code of the count, which is an XOR
    // of at most four hits per bit but has a cycle to settle.
    reg  [6:0] l1_hits;
    wire [3:0] l1_johnson;
    wire [2:0] l1_count;

    always @(*)
        for (i = 0; i < 7; i = i + 1)
            l1_hits[i] = at_or_below(s2_l1[i * 44 +: 44], s2_key);

    assign l1_johnson = {l1_hits[3], l1_hits[2] && !l1_hits[6],
                         l1_hits[1] && !l1_hits[5], l1_hits[0] && !l1_hits[4]};
    assign l1_count   = {l1_hits[3], l1_hits[1] ^ l1_hits[5],
                         l1_hits[0] ^ l1_hits[2] ^ l1_hits[4] ^ l1_hits[6]};

    wire [6:0] l2_node = {s2_r, l1_count};
    assign l2_addr = {s2_bank, s2_r, l1_johnson};
    assign l2_busy = s2_valid;
    assign bm_addr = {s2_bank, s2_bus};
    assign bm_busy = s2_valid;

    // L2, three keys
    reg [1:0] l2_count;
    always @(*) begin
        l2_count = 2'd0;
        for (i = 0; i < 3; i = i + 1)
            if (at_or_below(s4_l2[i * 44 +: 44], s4_key))
                l2_count = i[1:0] + 2'd1;
    end
    assign leaf_addr = {s4_bank, s4_m, l2_count};
    assign leaf_busy = s4_valid;

    // leaf, five entries {label, key} without the first key, which never
    // lies above the address. The compares form a thermometer, so the label
    // is a tree of two-way selects on the hits, and the map-valid mask and
    // the port flag of each stored label are worked out from the flops
    // beside the compares.
    reg  [4:1]  leaf_hit;
    always @(*)
        for (i = 1; i < 5; i = i + 1)
            leaf_hit[i] = at_or_below(s6_leaf[i * 55 - 44 +: 44], s6_key);

    wire [10:0] leaf_lab0 = s6_map ? s6_leaf[10:0]    : 11'h400;
    wire [10:0] leaf_lab1 = s6_map ? s6_leaf[65:55]   : 11'h400;
    wire [10:0] leaf_lab2 = s6_map ? s6_leaf[120:110] : 11'h400;
    wire [10:0] leaf_lab3 = s6_map ? s6_leaf[175:165] : 11'h400;
    wire [10:0] leaf_lab4 = s6_map ? s6_leaf[230:220] : 11'h400;
    wire [4:0]  leaf_port = {leaf_lab4[10:9] == 2'd1, leaf_lab3[10:9] == 2'd1,
                             leaf_lab2[10:9] == 2'd1, leaf_lab1[10:9] == 2'd1,
                             leaf_lab0[10:9] == 2'd1};

    assign pick_label = leaf_hit[2] ?
                        (leaf_hit[3] ? (leaf_hit[4] ? leaf_lab4 : leaf_lab3) : leaf_lab2) :
                        (leaf_hit[1] ? leaf_lab1 : leaf_lab0);
    assign pick_port  = leaf_hit[2] ?
                        (leaf_hit[3] ? (leaf_hit[4] ? leaf_port[4] : leaf_port[3]) : leaf_port[2]) :
                        (leaf_hit[1] ? leaf_port[1] : leaf_port[0]);

    assign pick_valid     = s6_valid;
    assign pick_map_valid = s6_map;
    assign pick_bm        = s6_bm;

    wire [31:0] s5_devs = s5_bm[39:8];
    wire [7:0]  s5_fns  = s5_bm[28:21];

    // side tables are read from stage 5, so their data lines up with the label
    assign aux_bank  = s5_bank;
    assign aux_field = s5_aux;
    assign aux_bm    = s5_bm;

    assign aux_early_bank  = s4_bank;
    assign aux_early_field = s4_aux;
    assign aux_early_bm    = s4_bm;

    assign bank_busy[0] = (s1_valid && !s1_bank) || (s2_valid && !s2_bank) ||
                          (s3_valid && !s3_bank) || (s4_valid && !s4_bank) ||
                          (s5_valid && !s5_bank);
    assign bank_busy[1] = (s1_valid && s1_bank) || (s2_valid && s2_bank) ||
                          (s3_valid && s3_bank) || (s4_valid && s4_bank) ||
                          (s5_valid && s5_bank);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s1_valid <= 1'b0; s2_valid <= 1'b0; s3_valid <= 1'b0;
            s4_valid <= 1'b0; s5_valid <= 1'b0; s6_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            s1_valid  <= in_valid;
            s2_valid  <= s1_valid;
            s3_valid  <= s2_valid;
            s4_valid  <= s3_valid;
            s5_valid  <= s4_valid;
            s6_valid  <= s5_valid;
            out_valid <= s6_valid;
        end
    end

    always @(posedge clk) begin
        s1_bank <= bank_now;
        s1_map  <= map_now;
        s1_key  <= in_key;
        s1_bus  <= in_bus;
        s1_aux  <= in_aux;
        s1_r    <= root_count;

        s2_bank <= s1_bank;
        s2_map  <= s1_map;
        s2_key  <= s1_key;
        s2_bus  <= s1_bus;
        s2_aux  <= s1_aux;
        s2_r    <= s1_r;
        s2_l1   <= l1_data;

        s3_bank <= s2_bank;
        s3_map  <= s2_map;
        s3_key  <= s2_key;
        s3_aux  <= s2_aux;
        s3_m    <= l2_node;

        s4_bank <= s3_bank;
        s4_map  <= s3_map;
        s4_key  <= s3_key;
        s4_aux  <= s3_aux;
        s4_m    <= s3_m;
        s4_l2   <= l2_data;
        s4_bm   <= bm_data;

        s5_bank <= s4_bank;
        s5_map  <= s4_map;
        s5_key  <= s4_key;
        s5_aux  <= s4_aux;
        s5_bm   <= s4_bm;

        s6_map  <= s5_map;
        s6_key  <= s5_key;
        s6_bm   <= s5_bm;
        s6_leaf <= leaf_data;

        pick_dev_hit <= s5_devs[s5_aux[4:0]];
        pick_fn_hit  <= s5_fns[s5_aux[7:5]];

        out_map_valid <= s6_map;
        out_label     <= pick_label;
        out_bm        <= s6_bm;
    end
endmodule
