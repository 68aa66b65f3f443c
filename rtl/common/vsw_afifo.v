// Asynchronous FIFO with gray-coded pointers and an optional frame commit.
// With COMMIT=1 the write side publishes its pointer only on wr_commit, and
// wr_rollback returns the write pointer to the last published frame, so the
// reader never sees a fragment. Each side reports full or empty while its own
// reset or the other side's reset is asserted.
// Every pointer is kept beside its successor and both gray codes, and full and
// empty are tested in gray code, so a take or a write only selects registers.
// The other side's reset is sampled as data on purpose, so each side sees it.
// A side's own reset is left out of its full or empty flag. It presets the
// other-side flag, which covers it, and the slow reset net then stays out of
// the write enable and the take.
/* verilator lint_off SYNCASYNCNET */
module vsw_afifo #(
    parameter WIDTH  = 72,
    parameter DEPTH_LOG2 = 9,
    parameter COMMIT = 0,
    parameter RD_DECODE_REG = 0,
    parameter RD_OUTREG = 0,
    // 1 keeps the storage in LUT RAM at any depth, so the read register is a
    // fabric flip-flop (0.4 ns to its output) rather than the EBR's (4.26 ns)
    parameter LUTRAM = 0
) (
    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             wr_en,
    input  wire [WIDTH-1:0] wr_data,
    input  wire             wr_commit,
    input  wire             wr_rollback,
    output wire             wr_full,
    output reg  [DEPTH_LOG2:0] wr_free,

    input  wire             rd_clk,
    input  wire             rd_rst,
    input  wire             rd_en,
    output wire [WIDTH-1:0] rd_data,
    output wire             rd_empty,
    output reg  [DEPTH_LOG2:0] rd_count
);
    localparam DEPTH = 1 << DEPTH_LOG2;
    localparam PW = DEPTH_LOG2 + 1;
    localparam [PW-1:0] ONE = {{(PW-1){1'b0}}, 1'b1};

    // a write pointer one lap ahead differs from the read pointer in the top two gray bits
    localparam [PW-1:0] FULL_MASK = {PW{1'b1}} << (PW - 2);

    function [PW-1:0] bin2gray(input [PW-1:0] b);
        bin2gray = b ^ (b >> 1);
    endfunction

    function [PW-1:0] gray2bin(input [PW-1:0] g);
        integer k;
        begin
            gray2bin[PW-1] = g[PW-1];
            for (k = PW - 2; k >= 0; k = k - 1)
                gray2bin[k] = gray2bin[k + 1] ^ g[k];
        end
    endfunction

    // write side
    wire [PW-1:0] rd_ptr_gray_sync;
    wire          rd_in_reset_at_wr;

    reg  [PW-1:0] wr_ptr;
    reg  [PW-1:0] wr_ptr_plus1;
    reg  [PW-1:0] wr_gray;
    reg  [PW-1:0] wr_gray_plus1;
    reg           full_flag;

    assign wr_full = rd_in_reset_at_wr | full_flag;
    wire   wr_take = wr_en && !wr_full;

    // Every outcome of a write is worked out from registers, and the kept nets
    // stop synthesis from folding wr_en into those cones, so a write enable
    // from another unit passes two LUT levels at most (wr_take, then a select).
    (* keep *) wire [PW-1:0] ptr_after_two  = wr_ptr_plus1 + ONE;
    (* keep *) wire [PW-1:0] gray_after_two = bin2gray(ptr_after_two);

    // published pointer
    // With COMMIT=0 these registers repeat the write pointer and synthesis merges them.
    reg  [PW-1:0] pub_ptr;
    reg  [PW-1:0] pub_ptr_plus1;
    reg  [PW-1:0] pub_gray;
    reg  [PW-1:0] pub_gray_plus1;
    wire          rollback = (COMMIT != 0) && wr_rollback;
    wire          publish  = (COMMIT == 0) || (wr_commit && !wr_rollback);

    always @(posedge wr_clk or posedge wr_rst)
        if (wr_rst) begin
            pub_ptr        <= {PW{1'b0}};
            pub_ptr_plus1  <= ONE;
            pub_gray       <= {PW{1'b0}};
            pub_gray_plus1 <= bin2gray(ONE);
        end else if (publish) begin
            pub_ptr        <= wr_take ? wr_ptr_plus1 : wr_ptr;
            pub_ptr_plus1  <= wr_take ? ptr_after_two : wr_ptr_plus1;
            pub_gray       <= wr_take ? wr_gray_plus1 : wr_gray;
            pub_gray_plus1 <= wr_take ? gray_after_two : wr_gray_plus1;
        end

    // pointer steps
    always @(posedge wr_clk or posedge wr_rst) begin
        if (wr_rst) begin
            wr_ptr        <= {PW{1'b0}};
            wr_ptr_plus1  <= ONE;
            wr_gray       <= {PW{1'b0}};
            wr_gray_plus1 <= bin2gray(ONE);
        end else if (rollback) begin
            wr_ptr        <= pub_ptr;
            wr_ptr_plus1  <= pub_ptr_plus1;
            wr_gray       <= pub_gray;
            wr_gray_plus1 <= pub_gray_plus1;
        end else if (wr_take) begin
            wr_ptr        <= wr_ptr_plus1;
            wr_ptr_plus1  <= ptr_after_two;
            wr_gray       <= wr_gray_plus1;
            wr_gray_plus1 <= gray_after_two;
        end
    end

    // full and free
    // The decoded read pointer is registered to keep the gray decode out of the
    // free count. It only makes the writer see reads one cycle later there.
    reg  [PW-1:0] rd_ptr_at_wr;
    always @(posedge wr_clk or posedge wr_rst)
        if (wr_rst)
            rd_ptr_at_wr <= {PW{1'b0}};
        else
            rd_ptr_at_wr <= gray2bin(rd_ptr_gray_sync);

    wire [PW-1:0] rd_gray_full = rd_ptr_gray_sync ^ FULL_MASK;
    (* keep *) wire [PW-1:0] free_now   = DEPTH[PW-1:0] - wr_ptr + rd_ptr_at_wr;
    (* keep *) wire [PW-1:0] free_after = DEPTH[PW-1:0] - wr_ptr_plus1 + rd_ptr_at_wr;
    (* keep *) wire full_if_write   = wr_gray_plus1 == rd_gray_full;
    (* keep *) wire full_if_no_write = wr_gray == rd_gray_full;

    // The flag is computed a cycle ahead against the synchronized gray pointer,
    // the same pointer the decode register sees, so it changes on the same edge
    // as a combinational test of the registered decode would.
    always @(posedge wr_clk or posedge wr_rst) begin
        if (wr_rst) begin
            full_flag <= 1'b0;
            wr_free   <= {PW{1'b0}};
        end else begin
            if (rollback)
                full_flag <= pub_gray == rd_gray_full;
            else if (wr_take)
                full_flag <= full_if_write;
            else
                full_flag <= full_if_no_write;

            wr_free <= wr_take ? free_after : free_now;
        end
    end

    // read side
    wire [PW-1:0] wr_ptr_gray_sync;
    wire          wr_in_reset_at_rd;

    reg  [PW-1:0] rd_ptr;
    reg  [PW-1:0] rd_ptr_plus1;
    reg  [PW-1:0] rd_gray;
    reg  [PW-1:0] rd_gray_plus1;
    wire          empty_test;

    // rd_empty is kept as a net of its own, so a ready from another unit meets
    // it in the last LUT before the take rather than inside the compare.
    (* keep *) wire empty_now = wr_in_reset_at_rd | empty_test;
    assign rd_empty = empty_now;
    wire   rd_take  = rd_en && !empty_now;

    // RD_DECODE_REG=1 makes the reader see writes one cycle later, which lets
    // the empty flag come straight from a register.
    wire [PW-1:0] wr_ptr_at_rd;
    generate
        if (RD_DECODE_REG != 0) begin : rd_decode
            reg [PW-1:0] decoded;
            reg          empty_flag;
            (* keep *) wire empty_if_take = wr_ptr_gray_sync == rd_gray_plus1;
            (* keep *) wire empty_if_hold = wr_ptr_gray_sync == rd_gray;
            always @(posedge rd_clk or posedge rd_rst)
                if (rd_rst) begin
                    decoded    <= {PW{1'b0}};
                    empty_flag <= 1'b1;
                end else begin
                    decoded    <= gray2bin(wr_ptr_gray_sync);
                    empty_flag <= rd_take ? empty_if_take : empty_if_hold;
                end
            assign wr_ptr_at_rd = decoded;
            assign empty_test   = empty_flag;
        end else begin : rd_decode_comb
            assign wr_ptr_at_rd = gray2bin(wr_ptr_gray_sync);
            assign empty_test   = wr_ptr_gray_sync == rd_gray;
        end
    endgenerate

    (* keep *) wire [PW-1:0] rd_after_two = rd_ptr_plus1 + ONE;

    always @(posedge rd_clk or posedge rd_rst) begin
        if (rd_rst) begin
            rd_ptr        <= {PW{1'b0}};
            rd_ptr_plus1  <= ONE;
            rd_gray       <= {PW{1'b0}};
            rd_gray_plus1 <= bin2gray(ONE);
            rd_count      <= {PW{1'b0}};
        end else begin
            if (rd_take) begin
                rd_ptr        <= rd_ptr_plus1;
                rd_ptr_plus1  <= rd_after_two;
                rd_gray       <= rd_gray_plus1;
                rd_gray_plus1 <= bin2gray(rd_after_two);
            end
            rd_count <= wr_ptr_at_rd - (rd_take ? rd_ptr_plus1 : rd_ptr);
        end
    end

    // storage
    // With RD_OUTREG=1 the data of a take shows two cycles later, from the
    // EBR's own output register. First word fall-through is left to the user.
    generate
        if (RD_OUTREG != 0) begin : outreg_ram
            vsw_link_ram #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) ram (
                .wr_clk(wr_clk), .wr_en(wr_take), .wr_addr(wr_ptr[DEPTH_LOG2-1:0]), .wr_data(wr_data),
                .rd_clk(rd_clk), .rd_en(rd_take), .rd_addr(rd_ptr[DEPTH_LOG2-1:0]), .rd_data(rd_data));
        end else if (LUTRAM != 0) begin : lut_ram
            (* ram_style = "distributed" *) reg [WIDTH-1:0] storage [0:DEPTH-1];
            reg [WIDTH-1:0] read_data;

            always @(posedge wr_clk)
                if (wr_take)
                    storage[wr_ptr[DEPTH_LOG2-1:0]] <= wr_data;

            always @(posedge rd_clk)
                if (rd_take)
                    read_data <= storage[rd_ptr[DEPTH_LOG2-1:0]];

            assign rd_data = read_data;
        end else begin : plain_ram
            reg [WIDTH-1:0] storage [0:DEPTH-1];
            reg [WIDTH-1:0] read_data;

            always @(posedge wr_clk)
                if (wr_take)
                    storage[wr_ptr[DEPTH_LOG2-1:0]] <= wr_data;

            always @(posedge rd_clk)
                if (rd_take)
                    read_data <= storage[rd_ptr[DEPTH_LOG2-1:0]];

            assign rd_data = read_data;
        end
    endgenerate

    // pointer crossings
    vsw_sync2 #(.WIDTH(PW)) sync_rd_ptr (
        .clk(wr_clk), .rst(wr_rst), .d(rd_gray), .q(rd_ptr_gray_sync));
    vsw_sync2 #(.WIDTH(PW)) sync_wr_ptr (
        .clk(rd_clk), .rst(rd_rst), .d(pub_gray), .q(wr_ptr_gray_sync));
    vsw_sync2 #(.WIDTH(1), .RESET_VALUE(1)) sync_rd_rst (
        .clk(wr_clk), .rst(wr_rst), .d(rd_rst), .q(rd_in_reset_at_wr));
    vsw_sync2 #(.WIDTH(1), .RESET_VALUE(1)) sync_wr_rst (
        .clk(rd_clk), .rst(rd_rst), .d(wr_rst), .q(wr_in_reset_at_rd));
endmodule
