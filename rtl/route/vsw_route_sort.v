// Merge sorter for the route-map compiler's window events.
// The loader writes 2,304 entries into buffer A as sorted runs of four. Each
// pass merges groups of eight runs through a tree of seven two-way mergers, so
// runs grow 4, 32, 256, 2,048 and the fourth pass streams the sorted result out
// instead of writing it back. Entries compare on their top 46 bits.
`include "vsw_defs.vh"

module vsw_route_sort #(
    parameter WIDTH   = 58,
    parameter KEY_LSB = 12,
    parameter ENTRIES = 2304
) (
    input  wire             clk,
    input  wire             rst,

    input  wire             load_we,
    input  wire [11:0]      load_addr,
    input  wire [WIDTH-1:0] load_data,
    input  wire [11:0]      load_level,

    input  wire             start,
    output reg              busy,

    output wire             out_valid,
    output wire             out_end,
    output wire [WIDTH-1:0] out_data,
    input  wire             out_ready
);
    localparam EW = WIDTH + 1;              // end token flag on top
    localparam [15:0] N = ENTRIES;

    // Buffers. A buffer is read at an address that its writer never writes in
    // the same cycle, or its read is not used, so no collision logic is built.
    (* no_rw_check *)
    reg  [WIDTH-1:0] buffer_a [0:ENTRIES-1];
    (* no_rw_check *)
    reg  [WIDTH-1:0] buffer_b [0:ENTRIES-1];
    reg  [WIDTH-1:0] read_a;
    reg  [WIDTH-1:0] read_b;

    reg  [1:0]  pass;
    reg  [3:0]  run_shift;
    reg  [15:0] group_base;
    reg  [11:0] write_ptr;
    reg         group_live;
    wire        final_pass = pass == 2'd3;
    wire        source_b   = pass[0];

    reg         fetch_go;

    // A pick is registered before its leaf pointer is read and the fetch
    // address before the buffer read. The read data is registered twice,
    // once behind the block RAM bank select and once behind the buffer
    // select, because the RAM's output alone takes half the cycle. A fetch is
    // five cycles in flight. A leaf FIFO holds up to 16 entries, a head
    // register and 15 in one distributed-RAM column, which is 16 deep anyway.
    reg  [7:0]  pick_hot;
    reg         pick_valid;
    reg         addr_valid;
    reg         data_valid;
    reg  [2:0]  data_leaf;
    reg         data_end;
    reg         bank_valid;
    reg  [2:0]  bank_leaf;
    reg         bank_end;
    reg  [WIDTH-1:0] bank_a;
    reg  [WIDTH-1:0] bank_b;
    reg  [WIDTH-1:0] read_q;
    reg  [2:0]  addr_leaf;
    reg         addr_end;
    reg  [11:0] addr_reg;

    reg  [WIDTH-1:0] write_data;
    reg         write_en;

    always @(posedge clk) begin
        if (load_we)
            buffer_a[load_addr] <= load_data;
        else if (write_en && source_b)
            buffer_a[write_ptr] <= write_data;
        read_a <= buffer_a[addr_reg];
    end

    always @(posedge clk) begin
        if (write_en && !source_b)
            buffer_b[write_ptr] <= write_data;
        read_b <= buffer_b[addr_reg];
    end

    always @(posedge clk) begin
        bank_a <= read_a;
        bank_b <= read_b;
        read_q <= source_b ? bank_b : bank_a;
    end

    // leaves: one run each
    reg  [15:0] leaf_ptr  [0:7];
    reg  [15:0] leaf_end  [0:7];
    reg  [7:0]  leaf_done;
    reg  [3:0]  leaf_rd   [0:7];
    reg  [3:0]  leaf_wr   [0:7];
    reg  [3:0]  leaf_cnt  [0:7];
    reg  [7:0]  leaf_room;

    // the registered pick's leaf, as an index and as its read pointer
    reg  [2:0]  pick_index;
    reg  [11:0] pick_ptr;
    integer     k;

    always @(*) begin
        pick_index = 3'd0;
        pick_ptr   = 12'd0;
        for (k = 0; k < 8; k = k + 1) begin
            pick_index = pick_index | (pick_hot[k] ? k[2:0] : 3'd0);
            pick_ptr   = pick_ptr | (pick_hot[k] ? leaf_ptr[k][11:0] : 12'd0);
        end
    end

    // fetch slot in flight
    reg         fetch_valid;
    reg  [2:0]  fetch_leaf;
    reg         fetch_end;

    // merger heap: nodes 1..7, leaves at 8..15
    reg  [1:0]  node_cnt [1:7];
    reg  [7:1]  node_rd;

    wire [15:1] head_valid;
    wire [EW-1:0] head_data [1:15];
    wire [15:1] pop;

    genvar g;
    generate
        for (g = 1; g < 8; g = g + 1) begin : node_heads
            assign head_valid[g] = node_cnt[g] != 2'd0;
        end
    endgenerate

    // merger decisions
    wire [7:1] fire;
    wire [7:1] take_left;
    wire [7:1] take_right;
    wire [EW-1:0] push_data [1:7];

    generate
        for (g = 1; g < 8; g = g + 1) begin : mergers
            wire [EW-1:0] left  = head_data[2 * g];
            wire [EW-1:0] right = head_data[2 * g + 1];
            wire left_end  = left[EW-1];
            wire right_end = right[EW-1];
            wire both = head_valid[2 * g] && head_valid[2 * g + 1];
            wire room = node_cnt[g] != 2'd2;
            // written as a subtraction so that it maps to a carry chain
            wire [WIDTH-KEY_LSB:0] key_diff = {1'b0, right[WIDTH-1:KEY_LSB]} -
                                              {1'b0, left[WIDTH-1:KEY_LSB]};
            wire left_first = right_end || (!left_end && !key_diff[WIDTH-KEY_LSB]);
            assign fire[g]       = both && room;
            assign take_left[g]  = fire[g] && (left_first || (left_end && right_end));
            assign take_right[g] = fire[g] && (!left_first || (left_end && right_end));
            assign push_data[g]  = (left_end && right_end) ? {1'b1, {WIDTH{1'b0}}} :
                                   left_first ? left : right;
            assign pop[2 * g]     = take_left[g];
            assign pop[2 * g + 1] = take_right[g];
        end
    endgenerate

    // root consumer
    wire root_end = head_data[1][EW-1];
    assign pop[1]    = head_valid[1] && (final_pass ? out_ready : 1'b1) && group_live;
    assign out_valid = final_pass && group_live && head_valid[1];
    assign out_end   = root_end;
    assign out_data  = head_data[1][WIDTH-1:0];

    // Fetch arbiter, round robin: the lowest open leaf at or after the one
    // that follows the last pick, else the lowest open leaf. A leaf is open
    // while it has room for one more entry beside the fetches in flight, and
    // a leaf whose registered pick takes its end token is closed at once,
    // because its done flag is set only a cycle later.
    // The leaves after the last pick sit below the others in one 16-bit word,
    // and its lowest set bit is isolated on a carry chain, which is much
    // shallower than a priority chain. The pick stays one-hot, and the mask
    // of the leaves after it comes from a second chain beside the first
    // (c ^ (c - 1) covers the lowest set bit and everything below it), so
    // neither needs an encoder.
    reg  [7:0] rr_mask;

    wire [7:0]  leaf_open;
    wire [7:0]  leaf_at_end;
    wire [7:0]  open_after = leaf_open & rr_mask;
    wire [15:0] candidates = {leaf_open, open_after};
    wire [15:0] lowest     = candidates & (~candidates + 16'd1);
    wire [15:0] up_to      = candidates ^ (candidates - 16'd1);
    wire [7:0]  pick_one   = lowest[7:0] | lowest[15:8];
    wire [7:0]  mask_next  = up_to[8] ? ~up_to[15:8] : ~up_to[7:0];

    always @(*)
        fetch_go = group_live && |leaf_open;

    // Pass 0 may start while the loader is still writing, so each of its
    // groups opens only once all of its entries are in.
    reg         group_in;

    // The leaf bounds of the next group are registered, so a group opens no
    // sooner than the second cycle after the base or the pass moves.
    reg         bounds_ready;
    wire        base_moves = (start && !busy) || (pop[1] && root_end);

    // group opening
    wire in_flight  = pick_valid || addr_valid || data_valid || bank_valid || fetch_valid;
    wire group_open = busy && !group_live && !in_flight && !write_en && group_base < N &&
                      group_in && bounds_ready;
    wire pass_done  = busy && !group_live && !in_flight && !write_en && group_base >= N;

    // per-leaf run pointers and FIFOs
    generate
        for (g = 0; g < 8; g = g + 1) begin : leaves
            localparam [15:0] IDX = g;
            wire [15:0] first = group_base + (IDX << run_shift);
            wire [15:0] last  = group_base + ((IDX + 16'd1) << run_shift);
            wire [15:0] first_cut = first < N ? first : N;
            wire [15:0] last_cut  = last < N ? last : N;
            reg  [15:0] first_q, last_q;
            reg         empty_q;
            reg         at_end;

            always @(posedge clk) begin
                first_q <= first_cut;
                last_q  <= last_cut;
                empty_q <= first_cut == last_cut;
            end
            wire fetched = pick_hot[g];
            wire pushed  = fetch_valid && fetch_leaf == IDX[2:0];

            // the room flag is the count's compare, registered with the count
            assign leaf_open[g]   = !leaf_done[g] && !(pick_hot[g] && leaf_at_end[g]) &&
                                    leaf_room[g];
            assign leaf_at_end[g] = at_end;

            // Leaf FIFO: a head register in front of a distributed-RAM store,
            // so the merger compare starts from flip-flops. An entry goes
            // straight to the head when the store is empty and the head is
            // free or leaving, so it is seen a cycle after its push as before.
            reg  [EW-1:0] fifo [0:15];
            reg  [EW-1:0] head;
            reg           head_full;
            wire [EW-1:0] push_word = fetch_end ? {1'b1, {WIDTH{1'b0}}} : {1'b0, read_q};
            wire          behind    = leaf_wr[g] != leaf_rd[g];
            wire          direct    = pushed && !behind && (!head_full || pop[8 + g]);
            wire          refill    = pop[8 + g] && behind;

            // The head's source and both of its load conditions come from
            // registers, so the merger's pop only picks between them.
            wire [EW-1:0] head_next = behind ? fifo[leaf_rd[g]] : push_word;
            wire          head_load = pop[8 + g] ? behind || pushed :
                                                   pushed && !behind && !head_full;

            assign head_data[8 + g]  = head;
            assign head_valid[8 + g] = head_full;

            always @(posedge clk) begin
                if (pushed && !direct)
                    fifo[leaf_wr[g]] <= push_word;
                if (head_load)
                    head <= head_next;
            end

            always @(posedge clk or posedge rst)
                if (rst)
                    head_full <= 1'b0;
                else
                    head_full <= direct || refill || (head_full && !pop[8 + g]);

            always @(posedge clk or posedge rst) begin
                if (rst) begin
                    leaf_ptr[g]  <= 16'd0;
                    leaf_end[g]  <= 16'd0;
                    leaf_done[g] <= 1'b1;
                    at_end       <= 1'b1;
                    leaf_rd[g]   <= 4'd0;
                    leaf_wr[g]   <= 4'd0;
                    leaf_cnt[g]  <= 4'd0;
                    leaf_room[g] <= 1'b1;
                end else begin
                    if (group_open) begin
                        leaf_ptr[g]  <= first_q;
                        leaf_end[g]  <= last_q;
                        leaf_done[g] <= 1'b0;
                        at_end       <= empty_q;
                    end else if (fetched) begin
                        if (at_end) begin
                            leaf_done[g] <= 1'b1;
                        end else begin
                            leaf_ptr[g] <= leaf_ptr[g] + 16'd1;
                            at_end      <= leaf_ptr[g] + 16'd1 == leaf_end[g];
                        end
                    end

                    if (pushed && !direct)
                        leaf_wr[g] <= leaf_wr[g] + 4'd1;
                    if (refill)
                        leaf_rd[g] <= leaf_rd[g] + 4'd1;
                    leaf_cnt[g]  <= leaf_cnt[g] + {3'd0, pushed} - {3'd0, pop[8 + g]};
                    leaf_room[g] <= leaf_cnt[g] + {3'd0, pushed} - {3'd0, pop[8 + g]} < 4'd5;
                end
            end
        end

        for (g = 1; g < 8; g = g + 1) begin : merger_fifos
            reg  [EW-1:0] slot0, slot1;
            wire          write_slot = node_rd[g] ^ node_cnt[g][0];

            assign head_data[g] = node_rd[g] ? slot1 : slot0;

            always @(posedge clk)
                if (fire[g]) begin
                    if (write_slot)
                        slot1 <= push_data[g];
                    else
                        slot0 <= push_data[g];
                end

            always @(posedge clk or posedge rst) begin
                if (rst) begin
                    node_rd[g]  <= 1'b0;
                    node_cnt[g] <= 2'd0;
                end else begin
                    if (pop[g])
                        node_rd[g] <= ~node_rd[g];
                    node_cnt[g] <= node_cnt[g] + {1'b0, fire[g]} - {1'b0, pop[g]};
                end
            end
        end
    endgenerate

    // pass control, fetch slot and root
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            group_in    <= 1'b0;
            bounds_ready <= 1'b0;
            busy        <= 1'b0;
            pass        <= 2'd0;
            run_shift   <= 4'd2;
            group_base  <= 16'd0;
            group_live  <= 1'b0;
            write_ptr   <= 12'd0;
            write_en    <= 1'b0;
            write_data  <= {WIDTH{1'b0}};
            fetch_valid <= 1'b0;
            fetch_leaf  <= 3'd0;
            fetch_end   <= 1'b0;
            addr_valid  <= 1'b0;
            data_valid  <= 1'b0;
            data_leaf   <= 3'd0;
            data_end    <= 1'b0;
            bank_valid  <= 1'b0;
            bank_leaf   <= 3'd0;
            bank_end    <= 1'b0;
            addr_leaf   <= 3'd0;
            addr_end    <= 1'b0;
            addr_reg    <= 12'd0;
            rr_mask     <= 8'hFF;
            pick_valid  <= 1'b0;
            pick_hot    <= 8'd0;
        end else begin
            write_en <= 1'b0;
            bounds_ready <= !base_moves && !pass_done;
            // A pass 0 group is eight runs of four, and the buffer holds a
            // whole number of such groups, so its end needs no cut at N.
            group_in <= pass != 2'd0 || {4'd0, load_level} >= group_base + 16'd32;
            if (start && !busy)
                group_in <= 1'b0;

            if (start && !busy) begin
                busy       <= 1'b1;
                pass       <= 2'd0;
                run_shift  <= 4'd2;
                group_base <= 16'd0;
                write_ptr  <= 12'd0;
            end

            if (group_open)
                group_live <= 1'b1;

            if (pass_done) begin
                if (final_pass) begin
                    busy <= 1'b0;
                end else begin
                    pass       <= pass + 2'd1;
                    run_shift  <= run_shift + 4'd3;
                    group_base <= 16'd0;
                    write_ptr  <= 12'd0;
                end
            end

            pick_valid  <= fetch_go;
            pick_hot    <= group_live ? pick_one : 8'd0;
            addr_valid  <= pick_valid;
            data_valid  <= addr_valid;
            data_leaf   <= addr_leaf;
            data_end    <= addr_end;
            bank_valid  <= data_valid;
            bank_leaf   <= data_leaf;
            bank_end    <= data_end;
            fetch_valid <= bank_valid;
            fetch_leaf  <= bank_leaf;
            fetch_end   <= bank_end;
            if (fetch_go)
                rr_mask <= mask_next;
            if (pick_valid) begin
                addr_leaf <= pick_index;
                addr_end  <= |(pick_hot & leaf_at_end);
                addr_reg  <= pick_ptr;
            end

            if (pop[1]) begin
                if (root_end) begin
                    group_live <= 1'b0;
                    group_base <= group_base + (16'd8 << run_shift);
                end else if (!final_pass) begin
                    write_en   <= 1'b1;
                    write_data <= head_data[1][WIDTH-1:0];
                end
            end
            if (write_en)
                write_ptr <= write_ptr + 12'd1;
        end
    end
endmodule
