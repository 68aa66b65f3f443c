// Side-channel transmitter of the SoC link. Whole frames from the core are
// copied at one DW a cycle into a ring in block RAM, where they get their
// sequence number and CRC, and a serializer sends the ring a byte per cycle.
// The ring is also the replay buffer: an ACK moves its tail, and a NAK or the
// replay timer sends the serializer back to the oldest unacknowledged frame.

`include "vsw_defs.vh"

module vsw_link_side #(
    parameter RING_LOG2           = 10,
    parameter REPLAY_TIMEOUT_LOG2 = 12
) (
    // core-side frame source
    input  wire        core_clk,
    input  wire        core_rst,
    input  wire        sc_valid,
    output wire        sc_ready,
    input  wire [31:0] sc_dw,
    input  wire        sc_last,

    input  wire        tx_clk,
    input  wire        tx_rst,
    input  wire        tx_dl_rst,
    input  wire        retained_write,
    input  wire        hold,

    // session control from the main transmitter
    input  wire        active,
    input  wire        resume,
    input  wire        restart,

    // SIDE_ACK and SIDE_NAK
    input  wire        ack_valid,
    input  wire        ack_nak,
    input  wire [7:0]  ack_seq,
    output wire        ack_take,

    output reg  [7:0]  side_word,
    output reg         ev_replay
);
    localparam RING = 1 << RING_LOG2;
    localparam PW = RING_LOG2 + 1;

    // core to transmit clock, whole frames only
    wire        fifo_empty;
    wire [32:0] fifo_rd_data;
    wire        fifo_full;
    wire        fifo_take;
    wire [9:0]  fifo_free;
    reg         ready_q;
    wire        sc_move = sc_valid && ready_q;

    // Whole frames are committed, so the count output is not needed.
    /* verilator lint_off PINCONNECTEMPTY */
    vsw_afifo #(.WIDTH(33), .DEPTH_LOG2(9), .COMMIT(1), .RD_DECODE_REG(1), .RD_OUTREG(1)) source_fifo (
        .wr_clk(core_clk), .wr_rst(core_rst),
        .wr_en(sc_move), .wr_data({sc_last, sc_dw}),
        .wr_commit(sc_move && sc_last), .wr_rollback(1'b0),
        .wr_full(fifo_full), .wr_free(fifo_free),
        .rd_clk(tx_clk), .rd_rst(tx_dl_rst),
        .rd_en(fifo_take), .rd_data(fifo_rd_data), .rd_empty(fifo_empty), .rd_count());
    /* verilator lint_on PINCONNECTEMPTY */

    // The ready we give the register unit is a flop. fifo_free counts every
    // write up to the last cycle and lags reads, so more free entries than
    // this cycle's write leave room for one in the next.
    (* keep *) wire room_for_two = fifo_free > 10'd1;
    (* keep *) wire room_for_one = fifo_free != 10'd0;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst)
            ready_q <= 1'b0;
        else
            ready_q <= !fifo_full && (sc_move ? room_for_two : room_for_one);

    assign sc_ready = ready_q;

    // ring
    wire [32:0] ring_q2;
    reg  [PW-1:0] wr_ptr;
    reg  [PW-1:0] commit_ptr;
    reg  [PW-1:0] ack_ptr;
    reg  [PW-1:0] send_ptr;
    // entry s holds where the frame after sequence number s starts in the ring
    reg  [RING_LOG2-1:0] frame_start [0:127];
    reg  [7:0]  next_seq;
    reg  [7:0]  acked_seq;
    // Frames sent and not acknowledged (next_seq - acked_seq - 1), registered
    // so the ACK fit test and the room test start from flops. It may miss the
    // frame that ended in the last cycle, which only makes both tests stricter,
    // and no ACK can name that frame yet.
    reg  [7:0]  outstanding;
    reg  [31:0] crc;
    reg  [1:0]  copy_state;
    reg         purge_pending;
    reg         send_known;

    // frames in registers ahead of the copy
    wire        head_valid;
    wire [32:0] fifo_data;
    reg         ring_take;

    /* verilator lint_off PINCONNECTEMPTY */
    vsw_link_prefetch #(.WIDTH(33), .READ_CYCLES(2)) prefetch (
        .clk(tx_clk), .rst(tx_dl_rst), .enable(retained_write),
        .fifo_empty(fifo_empty), .fifo_data(fifo_rd_data), .fifo_take(fifo_take),
        .head_valid(head_valid), .head(fifo_data), .early_valid(), .early_head(), .held(), .incoming(),
        .pop(ring_take));
    /* verilator lint_on PINCONNECTEMPTY */

    localparam C_IDLE = 2'd0;
    localparam C_BODY = 2'd1;
    localparam C_CRC  = 2'd2;
    localparam C_FOLD = 2'd3;

    wire [31:0] header_with_seq = {fifo_data[31:29], next_seq, fifo_data[20:0]};
    wire [31:0] copy_dw = (copy_state == C_IDLE) ? header_with_seq : fifo_data[31:0];

    // Each copied DW is folded into the CRC a cycle later from a register, so
    // the CRC tree starts from flops only. C_FOLD gives the last DW its cycle
    // before the CRC word, one cycle a frame on an engine four times faster
    // than the lanes.
    reg  [31:0] fold_dw;
    reg         fold_pending;
    wire [31:0] crc_after;

    vsw_crc32_d32 crc_update (.crc(crc), .data(fold_dw), .next(crc_after));

    // Space is counted from the ack pointer, or from the send pointer when an
    // ACK overtook a replay that is still being sent. Both differences are
    // registered before the pick, so the count is three cycles old and the
    // four entries of margin above the longest frame still cover it.
    reg  [PW-1:0] used_ack;
    reg  [PW-1:0] used_send;
    reg           send_known_q;
    reg  [PW-1:0] used_q;
    reg           room_q;

    always @(posedge tx_clk or posedge tx_dl_rst)
        if (tx_dl_rst) begin
            used_ack     <= {PW{1'b0}};
            used_send    <= {PW{1'b0}};
            send_known_q <= 1'b0;
            used_q       <= {PW{1'b0}};
            room_q       <= 1'b0;
        end else begin
            used_ack     <= wr_ptr - ack_ptr;
            used_send    <= wr_ptr - send_ptr;
            send_known_q <= send_known;
            used_q <= (send_known_q && used_send > used_ack && used_send <= RING[PW-1:0]) ? used_send : used_ack;
            room_q <= (used_q <= RING[PW-1:0] - 10'd262) && (outstanding < 8'd123);
        end

    // SIDE_ACK and SIDE_NAK: capture with the span, compare and table read,
    // then apply. An ACK caught by a purge is dropped, as on the main link.
    reg         ack_s1, ack_s2;
    reg         ack_nak_s1, ack_nak_s2;
    reg  [7:0]  ack_seq_s1, ack_seq_s2;
    reg  [7:0]  ack_span_s1;
    reg         ack_fits_s2;
    reg         ack_advances_s2;
    reg  [RING_LOG2-1:0] ack_start_s2;
    reg         ack_void;

    assign ack_take = ack_valid && retained_write && !ack_s1 && !ack_s2;

    wire ack_ok    = ack_s2 && retained_write && !purge_pending && !ack_void && ack_fits_s2;
    wire ack_moves = ack_ok && ack_advances_s2;

    always @(posedge tx_clk or posedge tx_dl_rst)
        if (tx_dl_rst) begin
            ack_s1         <= 1'b0;
            ack_s2         <= 1'b0;
            ack_nak_s1     <= 1'b0;
            ack_nak_s2     <= 1'b0;
            ack_seq_s1     <= 8'd0;
            ack_seq_s2     <= 8'd0;
            ack_span_s1    <= 8'd0;
            ack_fits_s2    <= 1'b0;
            ack_advances_s2 <= 1'b0;
            ack_start_s2   <= {RING_LOG2{1'b0}};
            ack_void       <= 1'b0;
        end else if (retained_write) begin
            ack_s1         <= ack_take;
            ack_nak_s1     <= ack_nak;
            ack_seq_s1     <= ack_seq;
            ack_s2         <= ack_s1;
            ack_nak_s2     <= ack_nak_s1;
            ack_seq_s2     <= ack_seq_s1;
            ack_span_s1    <= ack_seq - acked_seq;
            ack_fits_s2    <= ack_span_s1 <= outstanding;
            ack_advances_s2 <= ack_span_s1 != 8'd0;
            ack_start_s2   <= frame_start[ack_seq_s1[6:0]];
            if (purge_pending && copy_state == C_IDLE)
                ack_void <= 1'b1;
            else if (ack_take)
                ack_void <= 1'b0;
        end

    // copy engine
    always @(*) begin
        ring_take = 1'b0;
        if (head_valid && retained_write) begin
            if (copy_state == C_IDLE)
                ring_take = !hold && !purge_pending && room_q;
            else if (copy_state == C_BODY)
                ring_take = 1'b1;
        end
    end

    wire        ring_we    = ring_take || (copy_state == C_CRC && retained_write);
    wire [32:0] ring_wdata = (copy_state == C_CRC) ? {1'b1, ~crc} : {1'b0, copy_dw};

    // Replay reads never use an entry in the cycle it is written, so the
    // RAM needs no read-during-write bypass. Its two read stages are the
    // EBR latch and output register.
    vsw_link_ram #(.WIDTH(33), .DEPTH_LOG2(RING_LOG2)) ring (
        .wr_clk(tx_clk), .wr_en(ring_we), .wr_addr(wr_ptr[RING_LOG2-1:0]), .wr_data(ring_wdata),
        .rd_clk(tx_clk), .rd_en(1'b1), .rd_addr(send_ptr[RING_LOG2-1:0]), .rd_data(ring_q2));

    always @(posedge tx_clk)
        if (copy_state == C_CRC && retained_write)
            frame_start[next_seq[6:0]] <= wr_ptr[RING_LOG2-1:0] + 1'b1;

    // ring pointers and sequence numbers, retained
    always @(posedge tx_clk or posedge tx_dl_rst)
        if (tx_dl_rst) begin
            wr_ptr        <= {PW{1'b0}};
            commit_ptr    <= {PW{1'b0}};
            ack_ptr       <= {PW{1'b0}};
            next_seq      <= 8'd0;
            acked_seq     <= 8'hFF;
            outstanding   <= 8'd0;
            crc           <= 32'hFFFFFFFF;
            fold_dw       <= 32'd0;
            fold_pending  <= 1'b0;
            copy_state    <= C_IDLE;
            purge_pending <= 1'b0;
        end else if (retained_write) begin
            outstanding <= next_seq + ~acked_seq;

            if (ring_we)
                wr_ptr <= wr_ptr + 1'b1;
            fold_pending <= ring_take;
            fold_dw      <= copy_dw;
            if (ring_take && copy_state == C_IDLE)
                crc <= 32'hFFFFFFFF;
            else if (fold_pending)
                crc <= crc_after;

            case (copy_state)
            C_IDLE:
                if (ring_take)
                    copy_state <= fifo_data[32] ? C_FOLD : C_BODY;
            C_BODY:
                if (ring_take && fifo_data[32])
                    copy_state <= C_FOLD;
            C_FOLD:
                copy_state <= C_CRC;
            default: begin
                commit_ptr <= wr_ptr + 1'b1;
                next_seq   <= next_seq + 8'd1;
                copy_state <= C_IDLE;
            end
            endcase

            if (ack_moves) begin
                acked_seq <= ack_seq_s2;
                ack_ptr   <= {ack_ptr[RING_LOG2] ^ (ack_start_s2 < ack_ptr[RING_LOG2-1:0]), ack_start_s2};
            end

            // a restart empties the ring once the copy is between frames
            if (restart)
                purge_pending <= 1'b1;
            if (purge_pending && copy_state == C_IDLE) begin
                purge_pending <= 1'b0;
                ack_ptr       <= wr_ptr;
                commit_ptr    <= wr_ptr;
                next_seq      <= 8'd0;
                acked_seq     <= 8'hFF;
            end
        end

    // serializer, four cycles a DW, most significant byte first
    wire serial_rst = tx_rst || tx_dl_rst;
    reg  [1:0]  phase;
    reg  [31:0] shift;
    reg         frame_end;
    reg         replay_req;
    reg  [PW-1:0] commit_seen;
    reg  [PW-1:0] commit_seen2;
    reg  [REPLAY_TIMEOUT_LOG2-1:0] replay_timer;
    // Tests a cycle old, so no ten-bit compare or timer decode sits in front
    // of the timer, the replay request or the shift.
    reg         ring_empty_q;
    reg         caught_up_q;
    reg         more_q;
    reg         expired_q;
    reg         ack_moved_q;

    // The ring read takes two cycles, so the commit pointer is delayed by two to match.

    always @(posedge tx_clk or posedge serial_rst)
        if (serial_rst) begin
            phase        <= 2'd0;
            shift        <= 32'd0;
            side_word    <= 8'd0;
            frame_end    <= 1'b1;
            send_known   <= 1'b0;
            send_ptr     <= {PW{1'b0}};
            replay_req   <= 1'b0;
            commit_seen  <= {PW{1'b0}};
            commit_seen2 <= {PW{1'b0}};
            replay_timer <= {REPLAY_TIMEOUT_LOG2{1'b0}};
            ring_empty_q <= 1'b1;
            caught_up_q  <= 1'b0;
            more_q       <= 1'b0;
            expired_q    <= 1'b0;
            ack_moved_q  <= 1'b0;
            ev_replay    <= 1'b0;
        end else begin
            phase       <= phase + 2'd1;
            side_word   <= shift[31:24];
            shift       <= {shift[23:0], 8'd0};
            commit_seen  <= commit_ptr;
            commit_seen2 <= commit_seen;
            ev_replay   <= 1'b0;

            if ((ack_ok && ack_nak_s2) || resume)
                replay_req <= 1'b1;

            // Replay timer, restarted by every acknowledgement. Its tests are
            // a cycle old, which moves the expiry by a cycle at most.
            ring_empty_q <= ack_ptr == commit_ptr;
            caught_up_q  <= send_known && send_ptr == commit_seen2;
            ack_moved_q  <= ack_moves;
            if (ack_moved_q || ring_empty_q || !active)
                replay_timer <= {REPLAY_TIMEOUT_LOG2{1'b0}};
            else if (caught_up_q)
                replay_timer <= replay_timer + 1'b1;
            expired_q <= &replay_timer && !ack_moved_q;
            if (expired_q)
                replay_req <= 1'b1;

            if (restart)
                send_known <= 1'b0;

            // Sending waits on a commit pointer a cycle older still, which
            // is safe for the ring read and holds a new frame back by one DW
            // time at most. send_ptr is steady for three cycles before each step.
            more_q <= send_ptr != commit_seen2;

            if (phase == 2'd3) begin
                if (!active || purge_pending) begin
                    shift      <= 32'd0;
                    frame_end  <= 1'b1;
                    send_known <= 1'b0;
                end else if (frame_end && (!send_known || replay_req)) begin
                    // one idle DW ahead of a replay lets the receiver find the frame start
                    shift      <= 32'd0;
                    send_ptr   <= ack_ptr;
                    send_known <= 1'b1;
                    replay_req <= 1'b0;
                    ev_replay  <= send_known;
                end else if (more_q) begin
                    shift     <= ring_q2[31:0];
                    frame_end <= ring_q2[32];
                    send_ptr  <= send_ptr + 1'b1;
                end else begin
                    shift     <= 32'd0;
                    frame_end <= 1'b1;
                end
            end
        end
endmodule
