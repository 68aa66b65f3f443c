// SDR SDRAM controller for the trace ring.
// It serves one block at a time: ACTIVATE, up to 16 seamless 8-beat bursts in
// that row, PRECHARGE. Every block closes its row, so a refresh never has to
// wait for an open bank, and the refresh timer is checked between blocks.
// Commands and write data are built in reset registers and copied a cycle
// later into the pads' IOLOGIC registers, which have no reset. They leave on
// the rising edge and the pin clock is the inverted sdram_clk, so the SDRAM
// samples half a cycle after they change.
`include "vsw_defs.vh"

module vsw_trace_sdram #(
    parameter CAS_LATENCY    = 3,
    parameter T_RCD          = 2,
    parameter T_RP           = 2,
    parameter T_RFC          = 7,
    parameter T_WR           = 2,
    parameter T_MRD          = 2,
    parameter INIT_CYCLES    = 20000,
    parameter INIT_REFRESHES = 8,
    parameter REFRESH_CYCLES = 1400,
    parameter PINS           = 1,
    parameter CLOCK_PIN      = 1
) (
    input  wire        clk,
    input  wire        rst,
    output reg         ready,

    input  wire        req_valid,
    input  wire        req_write,
    input  wire [22:0] req_addr,
    input  wire [4:0]  req_bursts,
    output wire        req_ready,

    output reg         wword_req,
    input  wire [63:0] wword_data,
    output reg         rword_valid,
    output reg  [63:0] rword_data,

    output wire        sdram_ck,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [11:0] sdram_a,
    inout  wire [31:0] sdram_dq,
    output wire [3:0]  sdram_dqm
);
    localparam S_POWER_UP  = 4'd0;
    localparam S_INIT_PRE  = 4'd1;
    localparam S_INIT_REF  = 4'd2;
    localparam S_INIT_MRS  = 4'd3;
    localparam S_IDLE      = 4'd4;
    localparam S_REFRESH   = 4'd5;
    localparam S_ACTIVATE  = 4'd6;
    localparam S_BURST     = 4'd7;
    localparam S_WRITE_REC = 4'd8;
    localparam S_PRE_WAIT  = 4'd9;

    // {ras_n, cas_n, we_n}
    localparam CMD_NOP   = 3'b111;
    localparam CMD_ACT   = 3'b011;
    localparam CMD_READ  = 3'b101;
    localparam CMD_WRITE = 3'b100;
    localparam CMD_PRE   = 3'b010;
    localparam CMD_REF   = 3'b001;
    localparam CMD_MRS   = 3'b000;

    localparam READ_SETTLE = (CAS_LATENCY + 3 > T_RP - 1) ? CAS_LATENCY + 3 : T_RP - 1;
    localparam [11:0] MODE_WORD = {5'b00000, CAS_LATENCY[2:0], 4'b0011};

    // local reset
    // The domain reset only reaches these two flops. Everything else in the
    // controller resets from their output, and the pin registers not at all.
    wire reset;

    vsw_reset_sync #(.STAGES(2)) local_reset (.clk(clk), .rst_in(rst), .rst_out(reset));

    reg [3:0]  state;
    reg [14:0] wait_count;
    reg [3:0]  refreshes_left;
    reg [10:0] refresh_timer;
    reg        refresh_due;

    reg        block_write;
    reg [1:0]  block_bank;
    reg [8:0]  block_column;
    reg [3:0]  bursts_left;
    reg [2:0]  beat;

    reg        cmd_cs_n;
    reg        cmd_ras_n;
    reg        cmd_cas_n;
    reg        cmd_we_n;
    reg [1:0]  cmd_ba;
    reg [11:0] cmd_a;

    // pin clock
    // Out-of-context timing runs have no pins and set PINS=0, which leaves out
    // the ODDRX1F and the DQ tristate. The top level forwards the pin clock
    // from the clock unit instead and sets CLOCK_PIN=0.
    generate
        if (PINS != 0 && CLOCK_PIN != 0) begin : pin_clock
            ODDRX1F clock_out (.SCLK(clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sdram_ck));
        end else begin : no_pin_clock
            assign sdram_ck = 1'b0;
        end
    endgenerate

    assign req_ready = (state == S_IDLE) && !refresh_due;

    wire start_block = req_ready && req_valid;

    // A block of 16 bursts arrives as 5'b10000. The burst and word counters
    // take the low bits, where 0 stands for 16.
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = req_bursts[4];
    /* verilator lint_on UNUSEDSIGNAL */

    // refresh timer
    always @(posedge clk or posedge reset) begin
        if (reset) begin
            refresh_timer <= 11'd0;
            refresh_due   <= 1'b0;
        end else if (state == S_IDLE && refresh_due) begin
            refresh_timer <= 11'd0;
            refresh_due   <= 1'b0;
        end else if (ready) begin
            refresh_timer <= refresh_timer + 11'd1;
            if (refresh_timer == REFRESH_CYCLES - 1)
                refresh_due <= 1'b1;
        end
    end

    // command sequencer
    always @(posedge clk or posedge reset) begin
        if (reset) begin
            state          <= S_POWER_UP;
            wait_count     <= INIT_CYCLES[14:0];
            refreshes_left <= INIT_REFRESHES[3:0];
            ready          <= 1'b0;
            block_write    <= 1'b0;
            block_bank     <= 2'd0;
            block_column   <= 9'd0;
            bursts_left    <= 4'd0;
            beat           <= 3'd0;
            cmd_cs_n     <= 1'b1;
            {cmd_ras_n, cmd_cas_n, cmd_we_n} <= CMD_NOP;
            cmd_ba       <= 2'd0;
            cmd_a        <= 12'd0;
        end else begin
            cmd_cs_n <= 1'b0;
            {cmd_ras_n, cmd_cas_n, cmd_we_n} <= CMD_NOP;

            case (state)
            S_POWER_UP: begin
                if (wait_count == 15'd0) begin
                    {cmd_ras_n, cmd_cas_n, cmd_we_n} <= CMD_PRE;
                    cmd_a[10] <= 1'b1;
                    wait_count  <= T_RP - 1;
                    state       <= S_INIT_PRE;
                end else begin
                    wait_count <= wait_count - 15'd1;
                end
            end

            S_INIT_PRE, S_INIT_REF: begin
                if (wait_count != 15'd0) begin
                    wait_count <= wait_count - 15'd1;
                end else if (refreshes_left != 4'd0) begin
                    {cmd_ras_n, cmd_cas_n, cmd_we_n} <= CMD_REF;
                    refreshes_left <= refreshes_left - 4'd1;
                    wait_count     <= T_RFC - 1;
                    state          <= S_INIT_REF;
                end else begin
                    {cmd_ras_n, cmd_cas_n, cmd_we_n} <= CMD_MRS;
                    cmd_ba   <= 2'd0;
                    cmd_a    <= MODE_WORD;
                    wait_count <= T_MRD - 1;
                    state      <= S_INIT_MRS;
                end
            end

            S_INIT_MRS: begin
                if (wait_count != 15'd0) begin
                    wait_count <= wait_count - 15'd1;
                end else begin
                    ready <= 1'b1;
                    state <= S_IDLE;
                end
            end

            S_IDLE: begin
                if (refresh_due) begin
                    {cmd_ras_n, cmd_cas_n, cmd_we_n} <= CMD_REF;
                    wait_count <= T_RFC - 2;
                    state      <= S_REFRESH;
                end else if (req_valid) begin
                    {cmd_ras_n, cmd_cas_n, cmd_we_n} <= CMD_ACT;
                    cmd_ba     <= req_addr[10:9];
                    cmd_a      <= req_addr[22:11];
                    block_write  <= req_write;
                    block_bank   <= req_addr[10:9];
                    block_column <= req_addr[8:0];
                    bursts_left  <= req_bursts[3:0] - 4'd1;
                    wait_count   <= T_RCD - 1;
                    state        <= S_ACTIVATE;
                end
            end

            S_REFRESH: begin
                if (wait_count == 15'd0)
                    state <= S_IDLE;
                else
                    wait_count <= wait_count - 15'd1;
            end

            S_ACTIVATE: begin
                if (wait_count == 15'd0) begin
                    {cmd_ras_n, cmd_cas_n, cmd_we_n} <= block_write ? CMD_WRITE : CMD_READ;
                    cmd_ba   <= block_bank;
                    cmd_a    <= {3'b000, block_column};
                    beat       <= 3'd7;
                    state      <= S_BURST;
                end else begin
                    wait_count <= wait_count - 15'd1;
                end
            end

            S_BURST: begin
                if (beat != 3'd0) begin
                    beat <= beat - 3'd1;
                end else if (bursts_left != 4'd0) begin
                    {cmd_ras_n, cmd_cas_n, cmd_we_n} <= block_write ? CMD_WRITE : CMD_READ;
                    cmd_a[8:0] <= cmd_a[8:0] + 9'd8;
                    bursts_left  <= bursts_left - 4'd1;
                    beat         <= 3'd7;
                end else if (block_write) begin
                    wait_count <= T_WR - 2;
                    state      <= S_WRITE_REC;
                end else begin
                    {cmd_ras_n, cmd_cas_n, cmd_we_n} <= CMD_PRE;
                    cmd_a[10] <= 1'b0;
                    wait_count  <= READ_SETTLE - 1;
                    state       <= S_PRE_WAIT;
                end
            end

            S_WRITE_REC: begin
                if (wait_count == 15'd0) begin
                    {cmd_ras_n, cmd_cas_n, cmd_we_n} <= CMD_PRE;
                    cmd_a[10] <= 1'b0;
                    wait_count  <= T_RP - 2;
                    state       <= S_PRE_WAIT;
                end else begin
                    wait_count <= wait_count - 15'd1;
                end
            end

            S_PRE_WAIT: begin
                if (wait_count == 15'd0)
                    state <= S_IDLE;
                else
                    wait_count <= wait_count - 15'd1;
            end

            default: state <= S_POWER_UP;
            endcase
        end
    end

    // write data, one word every second cycle starting with the ACTIVATE
    reg [5:0]  words_to_fetch;
    reg        fetch_gap;
    reg        word_arrives;
    reg        low_pending;
    reg [31:0] low_half;
    reg [31:0] dq_word;
    reg        dq_drive;

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            wword_req      <= 1'b0;
            words_to_fetch <= 6'd0;
            fetch_gap      <= 1'b0;
            word_arrives   <= 1'b0;
            low_pending    <= 1'b0;
            dq_drive       <= 1'b0;
        end else begin
            word_arrives <= wword_req;

            if (start_block && req_write) begin
                wword_req      <= 1'b1;
                words_to_fetch <= {req_bursts[3:0], 2'b00} - 6'd1;
                fetch_gap      <= 1'b1;
            end else if (words_to_fetch != 6'd0 && !fetch_gap) begin
                wword_req      <= 1'b1;
                words_to_fetch <= words_to_fetch - 6'd1;
                fetch_gap      <= 1'b1;
            end else begin
                wword_req <= 1'b0;
                fetch_gap <= 1'b0;
            end

            low_pending <= word_arrives;
            dq_drive    <= word_arrives || low_pending;
        end
    end

    always @(posedge clk) begin
        if (word_arrives) begin
            dq_word  <= wword_data[63:32];
            low_half <= wword_data[31:0];
        end else if (low_pending) begin
            dq_word <= low_half;
        end
    end

    // pin registers
    // No reset reaches them. While the controller is held in reset the
    // command registers give a deselect, the masks are set and DQ is released,
    // so the pins are quiet one cycle later. Each pin register's configuration
    // state is that quiet state too, which covers the time before the first
    // reset.
    wire        pin_cs_n;
    wire        pin_ras_n;
    wire        pin_cas_n;
    wire        pin_we_n;
    wire [1:0]  pin_ba;
    wire [11:0] pin_a;
    wire [3:0]  pin_dqm;
    wire [31:0] dq_out;
    wire [31:0] dq_release;
    wire [31:0] dq_captured;

    wire [3:0]  dqm_next = ready ? 4'h0 : 4'hF;

    initial begin
        cmd_cs_n  = 1'b1;
        cmd_ras_n = 1'b1;
        cmd_cas_n = 1'b1;
        cmd_we_n  = 1'b1;
    end

    genvar pin;
    generate
        if (PINS != 0) begin : io_registers
            // Every pin register is a flop of its pad's IOLOGIC, so the
            // clock-to-pad and pad-to-flop delays are those of the I/O cell
            // and no fabric route lies between. A tristate register drives
            // one pad only, so each DQ pad has its own output-enable flop.
            // Set types (BX) start high and clear types (DX) low.
            wire [31:0] dq_in;

            OFS1P3BX cs_reg (.SCLK(clk), .SP(1'b1), .PD(1'b0), .D(cmd_cs_n), .Q(pin_cs_n));
            OFS1P3BX ras_reg (.SCLK(clk), .SP(1'b1), .PD(1'b0), .D(cmd_ras_n), .Q(pin_ras_n));
            OFS1P3BX cas_reg (.SCLK(clk), .SP(1'b1), .PD(1'b0), .D(cmd_cas_n), .Q(pin_cas_n));
            OFS1P3BX we_reg (.SCLK(clk), .SP(1'b1), .PD(1'b0), .D(cmd_we_n), .Q(pin_we_n));

            for (pin = 0; pin < 2; pin = pin + 1) begin : ba
                OFS1P3DX ba_reg (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(cmd_ba[pin]), .Q(pin_ba[pin]));
            end

            for (pin = 0; pin < 12; pin = pin + 1) begin : a
                OFS1P3DX a_reg (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(cmd_a[pin]), .Q(pin_a[pin]));
            end

            for (pin = 0; pin < 4; pin = pin + 1) begin : dqm
                OFS1P3BX dqm_reg (.SCLK(clk), .SP(1'b1), .PD(1'b0), .D(dqm_next[pin]),
                                  .Q(pin_dqm[pin]));
            end

            for (pin = 0; pin < 32; pin = pin + 1) begin : dq
                OFS1P3DX out_reg (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(dq_word[pin]),
                                  .Q(dq_out[pin]));
                OFS1P3BX release_reg (.SCLK(clk), .SP(1'b1), .PD(1'b0), .D(!dq_drive),
                                      .Q(dq_release[pin]));
                BB pad (.I(dq_out[pin]), .T(dq_release[pin]), .O(dq_in[pin]), .B(sdram_dq[pin]));
                IFS1P3DX capture_reg (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(dq_in[pin]),
                                      .Q(dq_captured[pin]));
            end
        end else begin : fabric_registers
            // Out of context there are no pads, so the registers are fabric
            // flops and DQ loops back.
            reg [3:0]  command_q;
            reg [13:0] address_q;
            reg [3:0]  dqm_q;
            reg [31:0] dq_out_q;
            reg [31:0] dq_release_q;
            reg [31:0] dq_captured_q;

            initial begin
                command_q    = 4'hF;
                address_q    = 14'd0;
                dqm_q        = 4'hF;
                dq_out_q     = 32'd0;
                dq_release_q = 32'hFFFF_FFFF;
            end

            always @(posedge clk) begin
                command_q     <= {cmd_cs_n, cmd_ras_n, cmd_cas_n, cmd_we_n};
                address_q     <= {cmd_ba, cmd_a};
                dqm_q         <= dqm_next;
                dq_out_q      <= dq_word;
                dq_release_q  <= {32{!dq_drive}};
                dq_captured_q <= sdram_dq;
            end

            assign {pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n} = command_q;
            assign {pin_ba, pin_a} = address_q;
            assign pin_dqm     = dqm_q;
            assign dq_out      = dq_out_q;
            assign dq_release  = dq_release_q;
            assign dq_captured = dq_captured_q;
            assign sdram_dq    = dq_out_q;
        end
    endgenerate

    assign sdram_cke   = 1'b1;
    assign sdram_cs_n  = pin_cs_n;
    assign sdram_ras_n = pin_ras_n;
    assign sdram_cas_n = pin_cas_n;
    assign sdram_we_n  = pin_we_n;
    assign sdram_ba    = pin_ba;
    assign sdram_a     = pin_a;
    assign sdram_dqm   = pin_dqm;

    // read capture, CAS latency plus one edges after the READ leaves its pin
    // register, which is one edge after the sequencer sets it
    reg [3:0]  read_beats_left;
    reg        read_beat;
    reg [CAS_LATENCY+1:0] read_pipe;
    reg [31:0] high_half;
    reg        second_half;
    wire       read_lands = read_pipe[CAS_LATENCY+1];

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            read_beats_left <= 4'd0;
            read_beat       <= 1'b0;
            read_pipe       <= {(CAS_LATENCY + 2){1'b0}};
            second_half     <= 1'b0;
            rword_valid     <= 1'b0;
        end else begin
            if ((state == S_ACTIVATE && wait_count == 15'd0 && !block_write) ||
                (state == S_BURST && beat == 3'd0 && bursts_left != 4'd0 && !block_write)) begin
                read_beats_left <= 4'd7;
                read_beat       <= 1'b1;
            end else if (read_beats_left != 4'd0) begin
                read_beats_left <= read_beats_left - 4'd1;
                read_beat       <= 1'b1;
            end else begin
                read_beat <= 1'b0;
            end

            read_pipe <= {read_pipe[CAS_LATENCY:0], read_beat};

            rword_valid <= read_lands && second_half;
            if (read_lands)
                second_half <= !second_half;
        end
    end

    always @(posedge clk) begin
        if (read_lands && second_half)
            rword_data <= {high_half, dq_captured};
        if (read_lands && !second_half)
            high_half <= dq_captured;
    end
endmodule
