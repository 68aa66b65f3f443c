// Latest-limit table in front of the downstream queue's credit input
// PORTFC limits are absolute, so a newer limit of a port and class replaces
// an older one that has not been applied yet. Every update is taken at once
// and written into a table of 1,024 entries (port and class), and a key FIFO
// holds the entries that changed since they were last sent, so nothing is
// dropped however fast the link delivers and however long the queue is busy.
// Entries are sent one per cycle into a four-entry output FIFO, and an update
// that finds the table empty goes straight into that FIFO. The changed state of an entry is the XOR of a bit that
// only the input writes (set) and one that only the output side writes
// (sent), so neither needs a read-modify-write of the other's memory.
module vsw_queue_fc_table (
    input  wire        clk,
    input  wire        rst,

    input  wire        in_valid,
    input  wire        in_per_port,
    input  wire [8:0]  in_port,
    input  wire [1:0]  in_class,
    // PORTFC limits are 6 and 10 bits, zero-extended
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]  in_hdr,
    input  wire [11:0] in_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         in_ready,

    output wire        out_valid,
    output wire        out_per_port,
    output wire [8:0]  out_port,
    output wire [1:0]  out_class,
    output wire [7:0]  out_hdr,
    output wire [11:0] out_data,
    input  wire        out_ready
);
    // entry: set bit, header limit, data limit
    (* no_rw_check *) reg [16:0] table_ram [0:1023];
    (* no_rw_check *) reg        set_ram   [0:1023];
    (* no_rw_check *) reg        sent_ram  [0:1023];
    (* no_rw_check *) reg [9:0]  key_ram   [0:1023];

    // clearing after reset
    reg        clearing;
    reg [10:0] clear_count;

    // The queue ignores all but per-port P and NP limits, so only those are kept.
    wire       take    = in_valid && in_ready && in_per_port && !in_class[1];
    wire [9:0] in_key  = {in_port, in_class[0]};
    wire [15:0] in_val = {in_hdr[5:0], in_data[9:0]};

    // output side: key FIFO read, table read, send
    reg  [10:0] key_count;
    reg  [9:0]  key_rd, key_wr;
    reg         c1_valid, c2_valid;
    reg  [9:0]  c2_key;
    reg  [9:0]  key_q;
    reg  [16:0] table_q;

    // output FIFO, with room kept for every send in flight
    reg  [25:0] out_entry [0:3];
    reg  [1:0]  out_wr, out_rd;
    reg  [2:0]  out_count;
    wire        out_pop  = out_valid && out_ready;
    wire [2:0]  out_held = out_count + {2'd0, c1_valid} + {2'd0, c2_valid};
    wire        out_room = out_held < 3'd4;
    wire        sender_idle = !c1_valid && !c2_valid;
    wire        c0_go = !clearing && key_count != 11'd0 && out_room;

    // input stage
    reg         i1_valid;
    reg  [9:0]  i1_key;
    reg  [15:0] i1_val;
    reg         set_q, sent_q;

    // An update goes straight out when nothing is waiting anywhere.
    wire direct = take && sender_idle && key_count == 11'd0 && !i1_valid && out_room;

    // The sent bit takes the set bit of the entry in the cycle it is sent.
    wire        sent_we, sent_wd;
    wire [9:0]  sent_wa;

    // Forwarding into the input stage. Its reads were made a cycle ago, so
    // they miss the input stage's own write of that cycle and the output
    // side's sent write of that cycle and of this one.
    reg         i0_set_fwd, i0_set_bit;
    reg         i0_sent_fwd, i0_sent_bit;
    wire        set_now  = i0_set_fwd ? i0_set_bit : set_q;
    wire        sent_now = (sent_we && sent_wa == i1_key) ? sent_wd : i0_sent_fwd ? i0_sent_bit : sent_q;
    wire        was_changed = set_now ^ sent_now;
    wire        i1_write = i1_valid;
    wire        new_set  = !sent_now;
    wire        enqueue  = i1_valid && !was_changed;

    // The sender's table read misses an input write landing at its edge,
    // which is taken from the input stage instead.
    reg         c2_fwd;
    reg  [16:0] c2_fwd_data;
    wire [16:0] entry = c2_fwd ? c2_fwd_data : table_q;
    assign sent_we = c2_valid;
    assign sent_wa = c2_key;
    assign sent_wd = entry[16];

    always @(posedge clk) begin
        set_q   <= set_ram[in_key];
        sent_q  <= sent_ram[in_key];
        key_q   <= key_ram[key_rd];
        table_q <= table_ram[key_q];

        i0_set_fwd  <= i1_write && i1_key == in_key;
        i0_set_bit  <= new_set;
        i0_sent_fwd <= sent_we && sent_wa == in_key;
        i0_sent_bit <= sent_wd;
        c2_fwd      <= i1_write && i1_key == key_q;
        c2_fwd_data <= {new_set, i1_val};

        if (clearing) begin
            set_ram[clear_count[9:0]]   <= 1'b0;
            table_ram[clear_count[9:0]] <= 17'd0;
        end else if (i1_write) begin
            set_ram[i1_key]   <= new_set;
            table_ram[i1_key] <= {new_set, i1_val};
        end
        if (clearing)
            sent_ram[clear_count[9:0]] <= 1'b0;
        else if (sent_we)
            sent_ram[sent_wa] <= sent_wd;
        if (enqueue)
            key_ram[key_wr] <= i1_key;

        i1_key <= in_key;
        i1_val <= in_val;
        if (c2_valid)
            out_entry[out_wr] <= {c2_key, entry[15:0]};
        else if (direct)
            out_entry[out_wr] <= {in_key, in_val};
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            clearing    <= 1'b1;
            clear_count <= 11'd0;
            in_ready    <= 1'b0;
            i1_valid    <= 1'b0;
            c1_valid    <= 1'b0;
            c2_valid    <= 1'b0;
            key_count   <= 11'd0;
            key_rd      <= 10'd0;
            key_wr      <= 10'd0;
            out_wr      <= 2'd0;
            out_rd      <= 2'd0;
            out_count   <= 3'd0;
        end else begin
            if (clearing) begin
                clear_count <= clear_count + 1'b1;
                if (clear_count == 11'd1023)
                    clearing <= 1'b0;
            end
            in_ready <= !clearing || clear_count == 11'd1023;

            i1_valid <= take && !direct;
            if (enqueue)
                key_wr <= key_wr + 1'b1;
            if (c0_go)
                key_rd <= key_rd + 1'b1;
            key_count <= key_count + {10'd0, enqueue} - {10'd0, c0_go};

            c1_valid <= c0_go;
            c2_valid <= c1_valid;
            if (c1_valid)
                c2_key <= key_q;

            if (c2_valid || direct)
                out_wr <= out_wr + 1'b1;
            if (out_pop)
                out_rd <= out_rd + 1'b1;
            out_count <= out_count + {2'd0, c2_valid || direct} - {2'd0, out_pop};
        end
    end

    wire [25:0] out_head = out_entry[out_rd];
    wire [9:0]  out_key  = out_head[25:16];
    wire [15:0] out_val  = out_head[15:0];
    assign out_valid = out_count != 3'd0;

    assign out_per_port = 1'b1;
    assign out_port     = out_key[9:1];
    assign out_class    = {1'b0, out_key[0]};
    assign out_hdr      = {2'b00, out_val[15:10]};
    assign out_data     = {2'b00, out_val[9:0]};
endmodule
