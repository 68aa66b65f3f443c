// First-word-fall-through FIFO with a registered push and a block RAM body
// A push is registered first and reaches the head output in the next cycle,
// as a direct write would. The head is a fabric register, loaded from that
// push register when the list is otherwise empty and from the RAM read
// register when not. The RAM read register is written only from the RAM, so
// it maps onto the EBR read port, and no path starts at the EBR output.
module vsw_queue_list #(
    parameter WIDTH      = 28,
    parameter DEPTH_LOG2 = 9
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  clear,
    input  wire                  push,
    input  wire [WIDTH-1:0]      push_data,
    input  wire                  pop,
    output wire [WIDTH-1:0]      head,
    output wire                  head_valid,
    output wire                  maybe_full,

    // the two registers that head chooses between, for a check made on both,
    // and what the held register loads at the next edge
    output wire                  head_held,
    output wire [WIDTH-1:0]      held_data,
    output wire [WIDTH-1:0]      pending_data,
    output wire [WIDTH-1:0]      ram_data,
    output wire                  held_from_ram,
    output wire                  held_from_pending,

    // what the held register loads at the next edge when there is no pop:
    // the RAM read register, else pending, else the push (the same from flops)
    output wire                  ram_waiting,
    output wire                  pending_next
);
    localparam DEPTH = 1 << DEPTH_LOG2;

    // The RAM part never holds a full DEPTH entries, so a read never meets a
    // write at its address.
    (* no_rw_check *) reg [WIDTH-1:0] storage [0:DEPTH-1];
    reg [DEPTH_LOG2:0] wr_ptr;
    reg [DEPTH_LOG2:0] rd_ptr;

    reg                pending_valid;
    reg [WIDTH-1:0]    pending;
    reg                ram_valid;
    reg [WIDTH-1:0]    ram_q;
    reg                held_valid;
    reg [WIDTH-1:0]    held;
    reg                ram_used;

    // Order is held, then the RAM read register, then RAM, then pending.
    // Whether anything older than pending waits is taken from ram_used,
    // which stays set for a cycle after the RAM empties, so the head flag
    // never waits for the pointer compare. Pending then takes the RAM path
    // once more, which keeps the order.
    wire ram_empty    = wr_ptr == rd_ptr;
    wire older        = ram_valid || ram_used;
    assign head_valid = held_valid || (pending_valid && !older);
    assign head       = held_valid ? held : pending;
    assign head_held    = held_valid;
    assign held_data    = held;
    assign pending_data = pending;
    assign ram_data     = ram_q;

    // set whenever the list holds an entry, and for a cycle after its RAM part empties
    assign maybe_full = held_valid || pending_valid || older;

    wire take_held    = pop && held_valid;
    wire take_pending = pop && !held_valid && pending_valid && !older;
    wire held_free    = !held_valid || take_held;
    wire load_ram     = held_free && ram_valid;
    wire load_pending = held_free && !older && pending_valid && !take_pending;
    wire fetch        = !ram_empty && (!ram_valid || load_ram);
    wire to_ram       = pending_valid && !take_pending && !load_pending;
    assign held_from_ram     = load_ram;
    assign held_from_pending = load_pending;
    assign ram_waiting       = ram_valid;
    assign pending_next      = pending_valid && !older;

    always @(posedge clk) begin
        pending <= push_data;
        if (to_ram)
            storage[wr_ptr[DEPTH_LOG2-1:0]] <= pending;
        if (fetch)
            ram_q <= storage[rd_ptr[DEPTH_LOG2-1:0]];
        if (load_ram)
            held <= ram_q;
        else if (load_pending)
            held <= pending;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            wr_ptr        <= {(DEPTH_LOG2 + 1){1'b0}};
            rd_ptr        <= {(DEPTH_LOG2 + 1){1'b0}};
            pending_valid <= 1'b0;
            ram_valid     <= 1'b0;
            held_valid    <= 1'b0;
            ram_used      <= 1'b0;
        end else if (clear) begin
            wr_ptr        <= {(DEPTH_LOG2 + 1){1'b0}};
            rd_ptr        <= {(DEPTH_LOG2 + 1){1'b0}};
            pending_valid <= 1'b0;
            ram_valid     <= 1'b0;
            held_valid    <= 1'b0;
            ram_used      <= 1'b0;
        end else begin
            ram_used      <= !ram_empty || to_ram;
            pending_valid <= push;
            if (to_ram)
                wr_ptr <= wr_ptr + 1'b1;
            if (fetch)
                rd_ptr <= rd_ptr + 1'b1;
            ram_valid  <= fetch || (ram_valid && !load_ram);
            held_valid <= (held_valid && !take_held) || load_ram || load_pending;
        end
    end
endmodule
