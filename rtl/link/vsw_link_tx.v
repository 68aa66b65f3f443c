// Transmit side of the link layer. Frames from the core FIFO are cut through
// to the wire with their sequence number and CRC, and every DW sent is kept in
// a ring in block RAM until the far end acknowledges it. Short frames (ACK,
// NAK, FC) go out between frames, and a waiting TLP goes ahead of an ACK or FC
// update until that has waited its limit. A NAK, the replay timer or a resume
// sends the ring again from the oldest unacknowledged frame, behind idle words
// that let the receiver find the frame start.

`include "vsw_defs.vh"

module vsw_link_tx #(
    parameter SOC                 = 0,
    parameter RING_LOG2           = 9,
    // an ACK this many cycles old goes ahead of a waiting TLP
    parameter ACK_LIMIT_LOG2      = 7,
    parameter REPLAY_TIMEOUT_LOG2 = 11
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        dl_rst,
    input  wire        retained_write,
    input  wire        hold,
    output wire        at_boundary,

    // core FIFO, read side
    input  wire        fifo_empty,
    input  wire [71:0] fifo_data,
    output wire        fifo_take,

    // session
    input  wire        active,
    input  wire        resume,
    input  wire        restart,
    input  wire        drop_soc,
    input  wire        declared_down,

    // our receiver's acknowledge state
    input  wire [7:0]  rcv_ack_seq,
    input  wire        nak_event,
    input  wire        ack_event,

    // ACK and NAK from the far end
    input  wire        ack_valid,
    input  wire        ack_nak,
    input  wire [7:0]  ack_seq,
    output wire        ack_take,

    // credit updates
    input  wire        fc_req,
    input  wire        fc_late,
    input  wire [25:0] fc_body,
    output wire        fc_take,

    // tracker release reports
    output reg         rel_push,
    output reg  [12:0] rel_data,
    input  wire        rel_full,

    output reg  [31:0] tx_word,

    output reg         ev_replay,
    output reg         ev_nullified,
    output reg         ev_discarded,
    output reg         ev_underrun
);
    localparam RING = 1 << RING_LOG2;
    localparam PW = RING_LOG2 + 1;

    localparam T_IDLE    = 3'd0;
    localparam T_HI      = 3'd1;
    localparam T_LO      = 3'd2;
    localparam T_CRC     = 3'd3;
    localparam T_DLLP    = 3'd4;
    localparam T_PRIME   = 3'd5;
    localparam T_REPLAY  = 3'd6;
    localparam T_DISCARD = 3'd7;

    // core FIFO head, held in registers
    wire        head_valid;
    wire [71:0] head;
    wire        early_valid;
    // only the fields of the start and discard decisions are read
    /* verilator lint_off UNUSEDSIGNAL */
    wire [71:0] early_head;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [1:0]  head_held;
    wire        head_incoming;
    wire        head_pop;

    vsw_link_prefetch #(.WIDTH(72), .READ_CYCLES(2)) prefetch (
        .clk(clk), .rst(dl_rst), .enable(retained_write),
        .fifo_empty(fifo_empty), .fifo_data(fifo_data), .fifo_take(fifo_take),
        .head_valid(head_valid), .head(head), .early_valid(early_valid), .early_head(early_head),
        .held(head_held), .incoming(head_incoming), .pop(head_pop));

    wire head_first  = head[`VSW_TW_FIRST];
    wire head_last   = head[`VSW_TW_LAST];
    wire head_single = head[`VSW_TW_SINGLE];
    wire head_rel    = head[`VSW_TW_RELEASE] && SOC == 0;
    wire head_soc    = head[`VSW_TW_SOC_SOURCED] && SOC == 0;

    // The class bits are for counters kept in the core, and the short flag
    // in bit 64 is read from the early head.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [2:0] head_unused = head[66:64];
    /* verilator lint_on UNUSEDSIGNAL */

    // Start a frame only with three of its words in hand (two held and one in
    // the FIFO), or all of it when it is shorter, so the core writer never
    // falls behind the cut-through. A TLP without data (Fmt bit 1 of DW0
    // clear) starts with two. Its words come from the formatter's header
    // states, which write on consecutive core cycles, and the third then lands
    // in time at either core clock even when its pointer is sampled a cycle
    // late. The start and discard decisions look at the early head, which
    // keeps a two-word frame's start where a one-cycle FIFO read put it.
    wire        early_first = early_head[`VSW_TW_FIRST];
    wire        early_last  = early_head[`VSW_TW_LAST];
    wire        early_soc   = early_head[`VSW_TW_SOC_SOURCED] && SOC == 0;
    // bit 64 holds the short-frame test, made as the word was written
    wire        early_short = early_head[64];
    wire        early_bare  = !early_head[30];
    wire        head_ready  = early_valid && (early_last || head_held == 2'd3 ||
                                              (head_held == 2'd2 &&
                                               (early_short || early_bare || !fifo_empty)));

    // A new frame or a discard is decided a cycle ahead. A pop in that cycle
    // holds it back, because the head is not trusted for one cycle after a
    // pop, and a frame always ends at least one cycle after its last pop. The
    // decision is kept as two flags, one from the pick and one from the head,
    // which are ANDed where they are used, so neither cone waits for the other.
    // Discards are also picked while the link is not active, but a frame only
    // on a pick made while it was, so the idle word and a resume's replay are
    // picked ahead of it in the first active cycle.
    reg         frame_pick_q;
    reg         discard_pick_q;
    reg         frame_head_q;
    reg         discard_head_q;
    wire        frame_go   = frame_pick_q && frame_head_q;
    wire        discard_go = discard_pick_q && discard_head_q;
    reg         ack_due_q;

    // ring
    wire [32:0] ring_q2;
    reg  [PW-1:0] wr_ptr;
    reg  [PW-1:0] commit_ptr;
    reg  [PW-1:0] ack_ptr;
    // entry s holds where the frame after sequence number s starts in the ring
    reg  [RING_LOG2-1:0] frame_start [0:127];
    reg  [7:0]  next_seq;
    reg  [7:0]  acked_seq;
    // Frames sent and not acknowledged (next_seq - acked_seq - 1), registered
    // so the ACK fit test and the room test start from flops. It may miss the
    // frame that ended in the last cycle, which only makes both tests stricter,
    // and no ACK can name that frame yet.
    reg  [7:0]  outstanding;
    reg         purge_pending;
    reg         room_q;
    // ack_ptr == commit_ptr, kept as a flop because the replay start and the
    // replay timer cannot afford the ten-bit compare
    reg         ring_empty;

    // frame state
    reg  [2:0]  state;
    reg  [31:0] crc;
    reg         replaying;
    reg         replay_req;
    reg         gap_due;
    reg  [1:0]  prime_count;
    reg  [PW-1:0] read_ptr;
    reg  [PW-1:0] next_out;
    reg  [PW-1:0] next_out_plus1;
    reg         frame_rel;
    reg         frame_soc;
    reg         frame_broken;
    reg  [11:0] frame_tracker;
    reg         word_last;
    reg         nak_pending;
    reg         ack_force;
    reg  [7:0]  last_ack_sent;
    // The top bit of the wait count is its limit flag, and the count stops
    // there, so the frame choice reads a flop.
    reg  [ACK_LIMIT_LOG2:0] ack_wait;
    reg         after_short;
    reg         head_blocked;
    reg  [REPLAY_TIMEOUT_LOG2-1:0] replay_timer;
    reg  [31:0] dllp_crc;

    // words on the wire and their CRC
    wire [31:0] header_dw = {head[63:61], next_seq, (SOC != 0) ? head[52:32] : 21'd0};
    (* keep *) wire [31:0] crc_body;
    wire [31:0] crc_header;
    wire [31:0] crc_of_nak, crc_of_ack, crc_of_fc;

    // The body DW is picked before the CRC tree, so one tree serves T_HI, T_LO
    // and the zero pad, and only the header choice follows it. The prefetch
    // holds the head at zero while it is not valid, which is the pad.
    wire [31:0] body_dw = (state == T_LO) ? head[31:0] : head[63:32];

    vsw_crc32_d32 crc_b (.crc(crc), .data(body_dw), .next(crc_body));

    // The header CRC is linear in its fields, so the head's share is taken a
    // cycle early and only the sequence number's share is added at the start.
    // The start was decided on the early head in that cycle, with no pop, so
    // the early head is the head that the frame starts with. Its two sources
    // get a tree each and are picked after them, to keep the select out of
    // the trees.
    (* keep *) wire [31:0] held_head_crc;
    (* keep *) wire [31:0] landing_head_crc;
    wire [31:0] header_seq_crc;
    reg  [31:0] header_head_crc_q;

    vsw_crc32_d32 crc_a (.crc(32'hFFFFFFFF),
                         .data({head[63:61], 8'd0, (SOC != 0) ? head[52:32] : 21'd0}),
                         .next(held_head_crc));
    vsw_crc32_d32 crc_l (.crc(32'hFFFFFFFF),
                         .data({fifo_data[63:61], 8'd0, (SOC != 0) ? fifo_data[52:32] : 21'd0}),
                         .next(landing_head_crc));
    vsw_crc32_d32 crc_s (.crc(32'd0), .data({3'd0, next_seq, 21'd0}), .next(header_seq_crc));

    always @(posedge clk)
        header_head_crc_q <= head_valid ? held_head_crc : landing_head_crc;

    assign crc_header = header_head_crc_q ^ header_seq_crc;

    // Every short frame's CRC is worked out beside its header word and the
    // chosen one is registered, so T_DLLP sends a register.
    vsw_crc32_d32 crc_e (.crc(32'hFFFFFFFF), .data({3'b010, `VSW_DL_NAK, 18'd0, rcv_ack_seq}), .next(crc_of_nak));
    vsw_crc32_d32 crc_f (.crc(32'hFFFFFFFF), .data({3'b010, `VSW_DL_ACK, 18'd0, rcv_ack_seq}), .next(crc_of_ack));
    vsw_crc32_d32 crc_g (.crc(32'hFFFFFFFF), .data({3'b010, `VSW_DL_FC, fc_body}), .next(crc_of_fc));

    wire at_idle = state == T_IDLE;
    wire ack_due = ack_force || ack_due_q;

    // What starts at a boundary, in priority order. The choice is made a cycle
    // ahead from registered inputs and kept in go_*, then qualified by the
    // state and each source's own flag, so a source that turns up in between
    // waits one more boundary.
    //
    // A TLP, a replay or a replay to resume is waiting work. An ACK or FC
    // update goes ahead of it only once it has reached its limit, and not
    // straight after another short frame, so a waiting TLP has at most one
    // short frame ahead of it. The late ACK goes before the late FC update,
    // whose lateness the credit unit decides. A TLP counts from the cycle
    // before its first word lands in the prefetch, so a short frame that is
    // not late never starts as a TLP lands. One that cannot start (freeze,
    // full release FIFO, no ring room) does not count, or the two ends could
    // hold each other's ACKs.
    wire ack_late     = ack_wait[ACK_LIMIT_LOG2];
    wire waiting      = replaying || replay_req || ((early_valid || head_incoming) && !head_blocked && room_q);
    wire late_turn    = !waiting || !after_short;
    wire ack_first    = ack_due && ack_late && late_turn;
    wire fc_first     = fc_req && fc_late && late_turn;
    wire fc_pick      = fc_first || (fc_req && !waiting);

    wire pick_gap     = active && gap_due;
    wire pick_nak     = active && !gap_due && nak_pending;
    wire pick_ack     = active && !gap_due && !nak_pending &&
                        (ack_first || (ack_due && !waiting && !fc_first));
    wire pick_open    = !pick_gap && !pick_nak && !pick_ack;
    wire pick_replay  = pick_open && active && replay_req;
    wire pick_fc      = pick_open && active && !replay_req && fc_pick;
    wire pick_resume  = pick_open && active && !replay_req && !fc_pick && replaying;
    wire discard_head = early_valid && (!early_first || declared_down || (early_soc && drop_soc));
    wire pick_discard = !replaying && !hold && (!active || (pick_open && !replay_req && !fc_pick));
    wire pick_frame   = !replaying && !hold && active && pick_open && !replay_req && !fc_pick;
    wire head_free    = !head_pop && !rel_full;

    reg go_gap, go_nak, go_ack, go_replay, go_fc, go_resume;

    wire start_gap     = at_idle && go_gap;
    wire start_nak     = at_idle && go_nak && nak_pending;
    wire start_ack     = at_idle && go_ack;
    wire start_replay  = at_idle && go_replay && replay_req;
    wire start_fc      = at_idle && go_fc && fc_req;
    wire resume_replay = at_idle && go_resume && replaying;
    wire start_discard = at_idle && discard_go && !hold;
    wire start_frame   = at_idle && frame_go && !hold && active && room_q;

    assign fc_take     = start_fc;
    assign at_boundary = state != T_HI && state != T_LO && state != T_CRC && state != T_DISCARD;

    // pop a core word once its last DW is out
    assign head_pop = (state == T_HI && head_single) || state == T_LO || state == T_DISCARD;

    // ring writes, one cycle behind the wire
    wire        nullify    = frame_broken || (frame_soc && drop_soc);
    wire        ring_write = retained_write && (start_frame || state == T_HI || state == T_LO ||
                                                (state == T_CRC && !nullify));
    reg         ring_we;
    reg  [RING_LOG2-1:0] ring_waddr;
    reg  [32:0] ring_wdata;

    always @(posedge clk) begin
        ring_we    <= ring_write;
        ring_waddr <= wr_ptr[RING_LOG2-1:0];
        case (state)
        T_HI:    ring_wdata <= {1'b0, head[63:32]};
        T_LO:    ring_wdata <= {1'b0, head[31:0]};
        T_CRC:   ring_wdata <= {1'b1, ~crc};
        default: ring_wdata <= {1'b0, header_dw};
        endcase
    end

    // Replay reads never use an entry in the cycle it is written, so the
    // RAM needs no read-during-write bypass. Its two read stages are the
    // EBR latch and output register.
    vsw_link_ram #(.WIDTH(33), .DEPTH_LOG2(RING_LOG2)) ring (
        .wr_clk(clk), .wr_en(ring_we), .wr_addr(ring_waddr), .wr_data(ring_wdata),
        .rd_clk(clk), .rd_en(1'b1), .rd_addr(read_ptr[RING_LOG2-1:0]), .rd_data(ring_q2));

    always @(posedge clk)
        if (state == T_CRC && !nullify && retained_write)
            frame_start[next_seq[6:0]] <= wr_ptr[RING_LOG2-1:0] + 1'b1;

    // Far-end ACK and NAK take three cycles: capture with the span, compare
    // and table read, then apply. Only one is in flight at a time.
    reg         ack_s1, ack_s2;
    reg         ack_nak_s1, ack_nak_s2;
    reg  [7:0]  ack_seq_s1, ack_seq_s2;
    reg  [7:0]  ack_span_s1;
    reg         ack_fits_s2;
    reg         ack_advances_s2;
    reg  [RING_LOG2-1:0] ack_start_s2;
    reg         ack_void;

    assign ack_take = ack_valid && retained_write && !ack_s1 && !ack_s2;

    // The span is taken against acked_seq a cycle before the compare. Only a
    // purge can move acked_seq in that cycle, and an ACK caught by a purge is
    // dropped (ack_void).
    wire ack_ok = ack_s2 && retained_write && !purge_pending && !ack_void && ack_fits_s2;
    wire ack_moves = ack_ok && ack_advances_s2;

    always @(posedge clk or posedge dl_rst)
        if (dl_rst) begin
            ack_s1         <= 1'b0;
            ack_s2         <= 1'b0;
            ack_nak_s1     <= 1'b0;
            ack_nak_s2     <= 1'b0;
            ack_seq_s1     <= 8'd0;
            ack_seq_s2     <= 8'd0;
            ack_span_s1    <= 8'd0;
            ack_void       <= 1'b0;
            ack_fits_s2    <= 1'b0;
            ack_advances_s2 <= 1'b0;
            ack_start_s2   <= {RING_LOG2{1'b0}};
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
            if (purge_pending && at_idle)
                ack_void <= 1'b1;
            else if (ack_take)
                ack_void <= 1'b0;
        end

    // retained: sequence numbers and ring pointers
    wire [PW-1:0] used = wr_ptr - ack_ptr;

    always @(posedge clk or posedge dl_rst)
        if (dl_rst) begin
            wr_ptr        <= {PW{1'b0}};
            commit_ptr    <= {PW{1'b0}};
            ack_ptr       <= {PW{1'b0}};
            next_seq      <= 8'd0;
            acked_seq     <= 8'hFF;
            outstanding   <= 8'd0;
            purge_pending <= 1'b0;
            room_q        <= 1'b0;
            ring_empty    <= 1'b1;
        end else if (retained_write) begin
            // a cycle old, so one entry and one frame of margin are kept
            room_q      <= (used <= RING[PW-1:0] - 10'd73) && (outstanding < 8'd124);
            outstanding <= next_seq + ~acked_seq;

            if (ring_write)
                wr_ptr <= wr_ptr + 1'b1;
            if (state == T_CRC) begin
                if (nullify) begin
                    // a nullified frame gives its sequence number to the next one
                    wr_ptr <= commit_ptr;
                end else begin
                    commit_ptr <= wr_ptr + 1'b1;
                    next_seq   <= next_seq + 8'd1;
                end
            end

            if (ack_moves) begin
                acked_seq <= ack_seq_s2;
                ack_ptr   <= {ack_ptr[RING_LOG2] ^ (ack_start_s2 < ack_ptr[RING_LOG2-1:0]), ack_start_s2};
            end

            // a restart empties the ring once the framer is between frames
            if (restart)
                purge_pending <= 1'b1;
            // An ACK never passes the last commit and the ring is never full,
            // so equal low bits mean equal pointers.
            if (state == T_CRC && !nullify)
                ring_empty <= 1'b0;
            else if (ack_moves)
                ring_empty <= ack_start_s2 == commit_ptr[RING_LOG2-1:0];

            if (purge_pending && at_idle) begin
                ring_empty    <= 1'b1;
                purge_pending <= 1'b0;
                ack_ptr       <= wr_ptr;
                commit_ptr    <= wr_ptr;
                next_seq      <= 8'd0;
                acked_seq     <= 8'hFF;
            end
        end

    wire framer_rst = rst || dl_rst;

    // Running CRC. It takes the header CRC on every idle cycle, which is
    // harmless while no frame starts and keeps the start decision out of its
    // select.
    always @(posedge clk or posedge framer_rst)
        if (framer_rst)
            crc <= 32'hFFFFFFFF;
        else if (at_idle)
            crc <= crc_header;
        else if (state == T_HI || state == T_LO)
            crc <= crc_body;

    // Output word as an AND-OR of one-hot selects, which maps to two LUT
    // levels instead of a priority chain.
    wire        sel_nak    = start_nak;
    wire        sel_ack    = start_ack && !start_nak;
    wire        sel_fc     = start_fc;
    wire        sel_header = start_frame;
    wire        sel_hi     = state == T_HI;
    wire        sel_lo     = state == T_LO;
    wire        sel_good   = state == T_CRC && !nullify;
    wire        sel_null   = state == T_CRC && nullify;
    wire        sel_dcrc   = state == T_DLLP;
    wire        sel_replay = state == T_REPLAY;
    wire [31:0] next_word  = ({32{sel_nak}}    & {3'b010, `VSW_DL_NAK, 18'd0, rcv_ack_seq}) |
                             ({32{sel_ack}}    & {3'b010, `VSW_DL_ACK, 18'd0, rcv_ack_seq}) |
                             ({32{sel_fc}}     & {3'b010, `VSW_DL_FC, fc_body}) |
                             ({32{sel_header}} & header_dw) |
                             ({32{sel_hi}}     & head[63:32]) |
                             ({32{sel_lo}}     & head[31:0]) |
                             ({32{sel_good}}   & ~crc) |
                             ({32{sel_null}}   & crc) |
                             ({32{sel_dcrc}}   & ~dllp_crc) |
                             ({32{sel_replay}} & ring_q2[31:0]);

    always @(posedge clk or posedge framer_rst)
        if (framer_rst)
            tx_word <= 32'd0;
        else
            tx_word <= next_word;

    // transient: framer state, acknowledge scheduling, replay control

    always @(posedge clk or posedge framer_rst)
        if (framer_rst) begin
            state         <= T_IDLE;
            replaying     <= 1'b0;
            replay_req    <= 1'b0;
            gap_due       <= 1'b1;
            prime_count   <= 2'd0;
            read_ptr      <= {PW{1'b0}};
            next_out      <= {PW{1'b0}};
            next_out_plus1 <= {{(PW-1){1'b0}}, 1'b1};
            frame_rel     <= 1'b0;
            frame_soc     <= 1'b0;
            frame_broken  <= 1'b0;
            frame_tracker <= 12'd0;
            word_last     <= 1'b0;
            frame_pick_q   <= 1'b0;
            discard_pick_q <= 1'b0;
            frame_head_q   <= 1'b0;
            discard_head_q <= 1'b0;
            go_gap        <= 1'b0;
            go_nak        <= 1'b0;
            go_ack        <= 1'b0;
            go_replay     <= 1'b0;
            go_fc         <= 1'b0;
            go_resume     <= 1'b0;
            ack_due_q     <= 1'b0;
            nak_pending   <= 1'b0;
            ack_force     <= 1'b0;
            last_ack_sent <= 8'hFF;
            ack_wait      <= {(ACK_LIMIT_LOG2+1){1'b0}};
            after_short   <= 1'b0;
            head_blocked  <= 1'b0;
            replay_timer  <= {REPLAY_TIMEOUT_LOG2{1'b0}};
            dllp_crc      <= 32'd0;
            rel_push      <= 1'b0;
            rel_data      <= 13'd0;
            ev_replay     <= 1'b0;
            ev_nullified  <= 1'b0;
            ev_discarded  <= 1'b0;
            ev_underrun   <= 1'b0;
        end else begin
            rel_push     <= 1'b0;
            ev_replay    <= 1'b0;
            ev_nullified <= 1'b0;
            ev_discarded <= 1'b0;
            ev_underrun  <= 1'b0;

            frame_pick_q   <= pick_frame;
            discard_pick_q <= pick_discard;
            frame_head_q   <= head_free && !discard_head && head_ready && early_first;
            discard_head_q <= head_free && discard_head;
            go_gap       <= pick_gap;
            go_nak       <= pick_nak;
            go_ack       <= pick_ack;
            go_replay    <= pick_replay;
            go_fc        <= pick_fc;
            go_resume    <= pick_resume;
            ack_due_q    <= rcv_ack_seq != last_ack_sent;

            if (nak_event)
                nak_pending <= 1'b1;
            if (ack_event)
                ack_force <= 1'b1;
            if (ack_due && !ack_late)
                ack_wait <= ack_wait + 1'b1;
            head_blocked <= hold || rel_full;

            if ((ack_ok && ack_nak_s2) || resume)
                replay_req <= 1'b1;
            if (restart || !active)
                gap_due <= 1'b1;
            if (restart) begin
                replay_req    <= 1'b0;
                replaying     <= 1'b0;
                last_ack_sent <= 8'hFF;
            end

            // replay timer, restarted by every acknowledgement that moves the tail
            if (ack_moves || ring_empty || !active || replaying)
                replay_timer <= {REPLAY_TIMEOUT_LOG2{1'b0}};
            else
                replay_timer <= replay_timer + 1'b1;
            if (&replay_timer)
                replay_req <= 1'b1;

            case (state)
            T_IDLE: begin
                // The go_* flags come from one priority pick, so at most one
                // start is set and the choice needs no priority chain.
                (* parallel_case *)
                case (1'b1)
                start_nak || start_ack: begin
                    dllp_crc      <= start_nak ? crc_of_nak : crc_of_ack;
                    last_ack_sent <= rcv_ack_seq;
                    ack_due_q     <= 1'b0;
                    nak_pending   <= 1'b0;
                    ack_force     <= 1'b0;
                    ack_wait      <= {(ACK_LIMIT_LOG2+1){1'b0}};
                    after_short   <= 1'b1;
                    state         <= T_DLLP;
                end
                start_gap: begin
                    gap_due <= 1'b0;
                end
                start_replay: begin
                    after_short <= 1'b0;
                    ev_replay  <= 1'b1;
                    replay_req <= 1'b0;
                    replaying  <= !ring_empty;
                    next_out   <= ack_ptr;
                    next_out_plus1 <= ack_ptr + 1'b1;
                    if (!ring_empty) begin
                        read_ptr    <= ack_ptr;
                        prime_count <= 2'd0;
                        state       <= T_PRIME;
                    end
                end
                start_fc: begin
                    dllp_crc    <= crc_of_fc;
                    after_short <= 1'b1;
                    state       <= T_DLLP;
                end
                resume_replay: begin
                    after_short <= 1'b0;
                    read_ptr    <= next_out;
                    prime_count <= 2'd0;
                    state       <= T_PRIME;
                end
                start_discard: begin
                    // words that do not start a frame are dropped the same way
                    after_short   <= 1'b0;
                    frame_rel     <= head_rel;
                    frame_tracker <= head[43:32];
                    state         <= T_DISCARD;
                    ev_discarded  <= head_first;
                    if (head_rel && head_first) begin
                        rel_push <= 1'b1;
                        rel_data <= {1'b1, head[43:32]};
                    end
                end
                start_frame: begin
                    after_short   <= 1'b0;
                    frame_rel     <= head_rel;
                    frame_soc     <= head_soc;
                    frame_broken  <= 1'b0;
                    frame_tracker <= head[43:32];
                    word_last     <= head_last;
                    state         <= T_LO;
                end
                default: ;
                endcase
            end

            T_HI: begin
                word_last <= head_last;
                if (!head_valid) begin
                    // the core broke the whole-frame rule: pad and nullify
                    frame_broken <= 1'b1;
                    ev_underrun  <= 1'b1;
                end else if (head_single)
                    state <= head_last ? T_CRC : T_HI;
                else
                    state <= T_LO;
            end

            T_LO: begin
                state   <= word_last ? T_CRC : T_HI;
            end

            T_CRC: begin
                ev_nullified <= nullify;
                state        <= T_IDLE;
                if (frame_rel) begin
                    rel_push <= 1'b1;
                    rel_data <= {nullify, frame_tracker};
                end
            end

            T_DLLP: begin
                state   <= T_IDLE;
            end

            // idle words while the two-stage ring read fills
            T_PRIME: begin
                read_ptr    <= read_ptr + 1'b1;
                prime_count <= prime_count + 2'd1;
                if (prime_count == 2'd1)
                    state <= T_REPLAY;
            end

            T_REPLAY: begin
                read_ptr <= read_ptr + 1'b1;
                next_out <= next_out_plus1;
                next_out_plus1 <= next_out_plus1 + 1'b1;
                if (ring_q2[32]) begin
                    // stop between frames for a NAK, a new replay or a late
                    // short frame, or at the end
                    if (next_out_plus1 == commit_ptr) begin
                        replaying <= 1'b0;
                        state     <= T_IDLE;
                    end else if (nak_pending || replay_req || (ack_due && ack_late) || (fc_req && fc_late))
                        state <= T_IDLE;
                end
            end

            default: begin
                if (head_valid && head_last)
                    state <= T_IDLE;
            end
            endcase
        end
`ifdef VSW_ASSERT
    always @(posedge clk)
        if (!framer_rst && state == T_HI && !head_valid)
            $display("ERROR vsw_link_tx: underrun, frame padded and nullified at %0t", $time);

    wire [31:0] header_crc_direct;
    vsw_crc32_d32 crc_check (.crc(32'hFFFFFFFF), .data(header_dw), .next(header_crc_direct));

    always @(posedge clk)
        if (!framer_rst && gap_due && (start_frame || start_replay || resume_replay))
            $display("ERROR vsw_link_tx: a frame starts ahead of the idle word at %0t", $time);

    always @(posedge clk)
        if (!framer_rst && start_frame && crc_header != header_crc_direct)
            $display("ERROR vsw_link_tx: header CRC from a changed head at %0t", $time);

    always @(posedge clk)
        if (!dl_rst && ring_empty != (ack_ptr == commit_ptr))
            $display("ERROR vsw_link_tx: ring_empty does not match the pointers at %0t", $time);

    always @(posedge clk)
        if (!framer_rst && at_idle &&
            ({2'b0, start_nak || start_ack} + start_gap + start_replay + start_fc +
             resume_replay + start_discard + start_frame) > 3'd1)
            $display("ERROR vsw_link_tx: more than one frame start at %0t", $time);
`endif
endmodule
