// One receive link: IDDRX2F gearing, per-lane DELAYF training, alignment,
// deskew and the training handshake. The sweep steps every data lane through
// the 128 taps against its own pattern, keeps the widest passing run and parks
// the tap at its centre. ALIGNWD then fixes the bit boundary, a short delay
// line lines the lanes up, and the handshake tells the far end whether we
// kept our data-link state before words reach the link layer.

`include "vsw_defs.vh"

// Kept as its own module through LUT mapping. Mapped inside the flat design,
// its training control came out eight LUT levels deep, against five alone.
(* keep_hierarchy *)
module vsw_phy_rx #(
    parameter SWEEP_WORDS = 32
) (
    // reference clock and board reset
    input  wire        ref_clk,
    input  wire        ref_rst,

    // pins
    input  wire        pin_clk,
    input  wire [7:0]  pin_data,

    // receive domain
    output wire        rx_clk,
    output wire        rx_rst,
    output wire        rx_freeze,

    // link layer
    output wire [31:0] rx_word,
    output wire        rx_word_valid,
    output reg         rx_link_up,
    output reg         link_resume,
    output reg         link_restart,
    input  wire        rx_framing_lost,
    input  wire        dl_state_kept,

    // to the transmitter of the same link
    output reg         train_send_pattern,
    output reg         train_send_data,
    output reg         train_ack,
    output reg         train_kept,
    input  wire        train_acks_sent,

    // training status, rx_clk
    output reg         train_done,
    output reg  [2:0]  link_state,
    output wire [55:0] tap_centre,
    output wire [63:0] window_width,

    // retrain counters, ref_clk
    output reg  [15:0] retrain_clock_count,
    output reg  [15:0] retrain_framing_count,
    output reg  [15:0] retrain_training_count
);
    localparam LANES = 8;

    // training constants
    localparam [127:0] PATTERNS = {16'h9AA9, 16'hCB4C, 16'h9656, 16'hCCD2,
                                   16'h94B5, 16'h54AD, 16'hD6A4, 16'h2AD3};
    localparam [31:0] TRAIN_WORD0 = 32'h9C9C95D2;
    localparam [31:0] TRAIN_WORD1 = 32'hAB6C446A;
    localparam [31:0] TRAIN_WORD2 = 32'hA45DBAAD;
    localparam [31:0] TRAIN_WORD3 = 32'h9C625D43;
    localparam [31:0] HANDSHAKE_MARK0 = 32'hE4B17C2D;
    localparam [23:0] HANDSHAKE_STATUS_TAG = 24'hE65AC3;
    localparam [31:0] HANDSHAKE_MARK3 = 32'hF29D0E63;
    localparam [31:0] START_OF_DATA = 32'hE817D4A9;

    localparam WAIT_WORDS      = 256;
    localparam SETTLE_CYCLES   = 8;
    localparam MIN_WIDTH       = 8;
    localparam ALIGN_ATTEMPTS  = 8;
    localparam CHECK_WORDS     = 16;
    localparam HOLD_WORDS      = 128 * (SETTLE_CYCLES + SWEEP_WORDS + 19);
    localparam FREEZE_CYCLES   = 4;

    // reference-side clock monitor thresholds, in ref_clk cycles
    localparam LOSS_CYCLES  = 32;
    localparam ALIVE_CYCLES = 64;
    localparam STEP_CYCLES  = 4;

    // ------------------------------------------------------------------
    // Clock path

    wire rx_eclk;
    reg  eclk_stop;
    reg  gearing_reset;

    ECLKSYNCB eclk_sync (
        .ECLKI(pin_clk),
        .STOP(eclk_stop),
        .ECLKO(rx_eclk)
    );

    CLKDIVF #(.DIV("2.0")) divider (
        .CLKI(rx_eclk),
        .RST(gearing_reset),
        .ALIGNWD(1'b0),
        .CDIVX(rx_clk)
    );

    // ------------------------------------------------------------------
    // Resets

    // rx_base_rst follows the board reset only. It keeps the alive divider,
    // the reset requester and the event toggles running through retrains.
    wire rx_base_rst;
    reg  ref_hold;
    reg  [2:0] request_count;
    wire reset_request = |request_count;

    vsw_reset_sync base_reset_sync (
        .clk(rx_clk),
        .rst_in(ref_rst),
        .rst_out(rx_base_rst)
    );

    vsw_reset_sync domain_reset_sync (
        .clk(rx_clk),
        .rst_in(ref_hold | reset_request),
        .rst_out(rx_rst)
    );

    // ------------------------------------------------------------------
    // Reference-clock side: activity monitor and gearing start-up

    reg  [2:0] alive_divider;
    wire       alive_at_ref;
    reg        alive_seen;
    reg  [5:0] quiet_count;
    reg  [6:0] alive_count;
    reg  [2:0] gear_state;
    reg  [2:0] gear_count;

    localparam G_LOST    = 3'd0;
    localparam G_STOP    = 3'd1;
    localparam G_RESET   = 3'd2;
    localparam G_RELEASE = 3'd3;
    localparam G_START   = 3'd4;
    localparam G_RUN     = 3'd5;

    always @(posedge rx_clk or posedge rx_base_rst)
        if (rx_base_rst)
            alive_divider <= 3'd0;
        else
            alive_divider <= alive_divider + 3'd1;

    vsw_sync2 alive_sync (
        .clk(ref_clk),
        .rst(ref_rst),
        .d(alive_divider[2]),
        .q(alive_at_ref)
    );

    wire gear_step_done = (gear_count == STEP_CYCLES - 1);

    always @(posedge ref_clk or posedge ref_rst) begin
        if (ref_rst) begin
            alive_seen    <= 1'b0;
            quiet_count   <= 6'd0;
            alive_count   <= 7'd0;
            gear_state    <= G_LOST;
            gear_count    <= 3'd0;
            eclk_stop     <= 1'b0;
            gearing_reset <= 1'b0;
            ref_hold      <= 1'b1;
            retrain_clock_count <= 16'd0;
        end else begin
            alive_seen <= alive_at_ref;

            // activity
            if (alive_at_ref != alive_seen)
                quiet_count <= 6'd0;
            else if (quiet_count != LOSS_CYCLES)
                quiet_count <= quiet_count + 6'd1;

            if (gear_state == G_LOST && quiet_count != LOSS_CYCLES) begin
                if (alive_count != ALIVE_CYCLES)
                    alive_count <= alive_count + 7'd1;
            end else begin
                alive_count <= 7'd0;
            end

            // start-up sequence, one step every STEP_CYCLES
            gear_count <= gear_step_done ? 3'd0 : gear_count + 3'd1;

            case (gear_state)
                G_LOST: begin
                    eclk_stop     <= 1'b0;
                    gearing_reset <= 1'b0;
                    ref_hold      <= 1'b1;
                    gear_count    <= 3'd0;
                    if (alive_count == ALIVE_CYCLES)
                        gear_state <= G_STOP;
                end
                G_STOP: begin
                    eclk_stop <= 1'b1;
                    if (gear_step_done)
                        gear_state <= G_RESET;
                end
                G_RESET: begin
                    gearing_reset <= 1'b1;
                    if (gear_step_done)
                        gear_state <= G_RELEASE;
                end
                G_RELEASE: begin
                    gearing_reset <= 1'b0;
                    if (gear_step_done)
                        gear_state <= G_START;
                end
                G_START: begin
                    eclk_stop <= 1'b0;
                    if (gear_step_done)
                        gear_state <= G_RUN;
                end
                default: begin
                    ref_hold <= 1'b0;
                    if (quiet_count == LOSS_CYCLES) begin
                        gear_state <= G_LOST;
                        ref_hold   <= 1'b1;
                        retrain_clock_count <= retrain_clock_count + 16'd1;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------
    // Event counters

    reg  framing_event;
    reg  training_event;
    wire framing_event_at_ref;
    wire training_event_at_ref;

    vsw_pulse_sync framing_event_sync (
        .src_clk(rx_clk),
        .src_rst(rx_base_rst),
        .src_pulse(framing_event),
        .dst_clk(ref_clk),
        .dst_rst(ref_rst),
        .dst_pulse(framing_event_at_ref)
    );

    vsw_pulse_sync training_event_sync (
        .src_clk(rx_clk),
        .src_rst(rx_base_rst),
        .src_pulse(training_event),
        .dst_clk(ref_clk),
        .dst_rst(ref_rst),
        .dst_pulse(training_event_at_ref)
    );

    always @(posedge ref_clk or posedge ref_rst) begin
        if (ref_rst) begin
            retrain_framing_count  <= 16'd0;
            retrain_training_count <= 16'd0;
        end else begin
            if (framing_event_at_ref)
                retrain_framing_count <= retrain_framing_count + 16'd1;
            if (training_event_at_ref)
                retrain_training_count <= retrain_training_count + 16'd1;
        end
    end

    // ------------------------------------------------------------------
    // Lanes: delay, gearing and deskew

    reg  [LANES-1:0] delay_loadn;
    reg  [LANES-1:0] delay_move;
    reg              delay_direction;
    reg              direction_flip;
    reg  [LANES-1:0] align_pulse;
    wire [4*LANES-1:0] gear_out;
    reg  [4*LANES-1:0] nibble;
    reg  [4*LANES-1:0] nibble_1;
    reg  [4*LANES-1:0] nibble_2;
    reg  [2*LANES-1:0] skew;
    reg  [31:0] aligned_word;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            wire delayed;

            DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
                .A(pin_data[lane]),
                .LOADN(delay_loadn[lane]),
                .MOVE(delay_move[lane]),
                .DIRECTION(delay_direction),
                .Z(delayed),
                /* verilator lint_off PINCONNECTEMPTY */
                .CFLAG()
                /* verilator lint_on PINCONNECTEMPTY */
            );

            IDDRX2F gearbox (
                .D(delayed),
                .SCLK(rx_clk),
                .ECLK(rx_eclk),
                .RST(gearing_reset),
                .ALIGNWD(align_pulse[lane]),
                .Q0(gear_out[4*lane+3]),
                .Q1(gear_out[4*lane+2]),
                .Q2(gear_out[4*lane+1]),
                .Q3(gear_out[4*lane])
            );
        end
    endgenerate

    integer i;

    always @(posedge rx_clk or posedge rx_rst) begin
        if (rx_rst) begin
            nibble       <= {4*LANES{1'b0}};
            nibble_1     <= {4*LANES{1'b0}};
            nibble_2     <= {4*LANES{1'b0}};
            aligned_word <= 32'd0;
        end else begin
            nibble   <= gear_out;
            nibble_1 <= nibble;
            nibble_2 <= nibble_1;
            // The latest lane takes the gearing outputs straight, which saves
            // a word of latency. The IDDRX2F outputs are registers on rx_clk.
            for (i = 0; i < LANES; i = i + 1)
                case (skew[2*i +: 2])
                    2'd0: aligned_word[4*i +: 4] <= gear_out[4*i +: 4];
                    2'd1: aligned_word[4*i +: 4] <= nibble[4*i +: 4];
                    2'd2: aligned_word[4*i +: 4] <= nibble_1[4*i +: 4];
                    default: aligned_word[4*i +: 4] <= nibble_2[4*i +: 4];
                endcase
        end
    end

    // ------------------------------------------------------------------
    // Per-lane pattern checks

    // The last four nibbles of a lane form a 16-bit history. A passing tap
    // repeats every four words and, rotated by some bit count, equals the
    // lane's own pattern.
    reg  [16*LANES-1:0] history;
    reg  [16*LANES-1:0] rotation;
    reg  [LANES-1:0]    lane_failed;
    reg  [LANES-1:0]    lane_found;
    reg  [4*LANES-1:0]  lane_offset;
    reg  [LANES-1:0]    lane_aligned;
    reg  [3:0]          rotate_step;
    reg                 measuring;
    reg                 rotating;

    integer j;

    always @(posedge rx_clk or posedge rx_rst) begin
        if (rx_rst) begin
            history     <= {16*LANES{1'b0}};
            rotation    <= {16*LANES{1'b0}};
            lane_failed <= {LANES{1'b0}};
            lane_found  <= {LANES{1'b0}};
            lane_offset <= {4*LANES{1'b0}};
            lane_aligned <= {LANES{1'b0}};
        end else begin
            for (j = 0; j < LANES; j = j + 1) begin
                history[16*j +: 16] <= {history[16*j +: 12], nibble[4*j +: 4]};

                if (measuring && nibble[4*j +: 4] != history[16*j+12 +: 4])
                    lane_failed[j] <= 1'b1;
                else if (!measuring && !rotating)
                    lane_failed[j] <= 1'b0;

                if (rotating) begin
                    rotation[16*j +: 16] <= {rotation[16*j +: 15], rotation[16*j+15]};
                    if (rotation[16*j +: 16] == PATTERNS[16*j +: 16] && !lane_found[j]) begin
                        lane_found[j] <= 1'b1;
                        lane_offset[4*j +: 4] <= rotate_step;
                        lane_aligned[j] <= rotate_step[1:0] == 2'd0;
                    end
                end else begin
                    rotation[16*j +: 16] <= history[16*j +: 16];
                    if (!measuring) begin
                        lane_found[j] <= 1'b0;
                        lane_aligned[j] <= 1'b0;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Word detection, registered one stage behind aligned_word

    reg  [28:0] previous_word;
    reg         word_mark0;
    reg         word_status;
    reg         word_inverse;
    reg         word_mark3;
    reg         word_start;
    reg  [3:1]  word_train;
    reg         word_in_order;
    reg         word_ack;
    reg         word_kept;
    reg  [2:0]  mark0_history;
    reg  [1:0]  status_history;
    reg         inverse_history;
    reg  [1:0]  ack_history;
    reg  [1:0]  kept_history;

    wire block_end  = word_mark3 && inverse_history && status_history[1] && mark0_history[2];
    wire block_ack  = ack_history[1];
    wire block_kept = kept_history[1];
    wire start_seen = word_start;

    always @(posedge rx_clk or posedge rx_rst) begin
        if (rx_rst) begin
            previous_word   <= 29'd0;
            word_mark0      <= 1'b0;
            word_status     <= 1'b0;
            word_inverse    <= 1'b0;
            word_mark3      <= 1'b0;
            word_start      <= 1'b0;
            word_train      <= 3'd0;
            word_in_order   <= 1'b0;
            word_ack        <= 1'b0;
            word_kept       <= 1'b0;
            mark0_history   <= 3'd0;
            status_history  <= 2'd0;
            inverse_history <= 1'b0;
            ack_history     <= 2'd0;
            kept_history    <= 2'd0;
        end else begin
            previous_word <= aligned_word[28:0];
            word_mark0    <= aligned_word == HANDSHAKE_MARK0;
            word_status   <= aligned_word[31:8] == HANDSHAKE_STATUS_TAG &&
                             aligned_word[7:3] == 5'd0 && aligned_word[0];
            word_inverse  <= aligned_word[31:29] == 3'b111 &&
                             aligned_word[28:0] == ~previous_word;
            word_mark3    <= aligned_word == HANDSHAKE_MARK3;
            word_start    <= aligned_word == START_OF_DATA;
            word_train    <= {aligned_word == TRAIN_WORD3, aligned_word == TRAIN_WORD2,
                              aligned_word == TRAIN_WORD1};
            // Each check word must follow the one before it, where a word that
            // is no training word counts as TW0. The deskew check reads this
            // flop rather than muxing word_train by a phase register, to keep
            // the word compares a single LUT from the count clear.
            word_in_order <= aligned_word == TRAIN_WORD1 && !(|word_train[3:1]) ||
                             aligned_word == TRAIN_WORD2 && word_train[1] ||
                             aligned_word == TRAIN_WORD3 && word_train[2] ||
                             aligned_word == TRAIN_WORD0 && word_train[3];
            word_ack      <= aligned_word[2];
            word_kept     <= aligned_word[1];

            mark0_history   <= {mark0_history[1:0], word_mark0};
            status_history  <= {status_history[0], word_status};
            inverse_history <= word_inverse;
            ack_history     <= {ack_history[0], word_ack};
            kept_history    <= {kept_history[0], word_kept};
        end
    end

    // ------------------------------------------------------------------
    // Training state machine

    localparam S_WAIT      = 4'd0;
    localparam S_SETTLE    = 4'd1;
    localparam S_MEASURE   = 4'd2;
    localparam S_ROTATE    = 4'd3;
    localparam S_RECORD    = 4'd4;
    localparam S_STEP      = 4'd5;
    localparam S_CENTRE    = 4'd6;
    localparam S_ALIGN     = 4'd7;
    localparam S_SLIP      = 4'd8;
    localparam S_DESKEW    = 4'd9;
    localparam S_CHECK     = 4'd10;
    localparam S_HANDSHAKE = 4'd11;
    localparam S_START     = 4'd12;
    localparam S_UP        = 4'd13;
    localparam S_FREEZE    = 4'd14;

    reg  [3:0]  state;
    reg  [15:0] count;
    reg  [7:0]  tap;
    reg         tap_last;
    reg         hold_last;

    // decoded count, written with count so every test of it is one flop
    reg         count_zero;
    reg         count_one;
    reg         count_below_four;
    reg         wait_end;
    reg         settle_end;
    reg         measure_end;
    reg         check_end;
    reg         handshake_limit;
    reg  [3:0]  attempts;
    reg  [13:0] hold_count;
    reg  [3:0]  block_count;
    reg  [3:0]  ack_count;
    reg  [2:0]  since_block;
    reg         peer_acked;
    reg         peer_started;
    reg         peer_kept;
    reg         acks_sent_seen;
    reg         freeze_active;
    reg         retrain_pulse;

    // per-lane windows
    reg  [8*LANES-1:0] run_start;
    reg  [8*LANES-1:0] run_length;
    reg  [8*LANES-1:0] best_start;
    reg  [8*LANES-1:0] best_length;
    reg  [7*LANES-1:0] centre;
    reg  [8*LANES-1:0] width;

    assign tap_centre   = centre;
    assign window_width = width;
    // The domain reset reaches the link layer's freeze through a flop that it
    // presets, not as a net, so no word-clock enable waits for the reset tree.
    // Freeze therefore also covers the first cycle after the reset ends.
    reg reset_freeze;
    always @(posedge rx_clk or posedge rx_rst)
        if (rx_rst)
            reset_freeze <= 1'b1;
        else
            reset_freeze <= 1'b0;

    assign rx_freeze    = freeze_active | reset_freeze;

    wire acks_sent_at_rx;

    vsw_sync2 acks_sent_sync (
        .clk(rx_clk),
        .rst(rx_rst),
        .d(train_acks_sent),
        .q(acks_sent_at_rx)
    );

    // word phase of each lane and the common reference
    reg  [2*LANES-1:0] lane_phase;
    reg  [3:0]         phase_valid;
    reg  [3:0]         phase_present;
    reg  [1:0]         base_phase_now;
    reg                base_valid_now;
    reg  [1:0]         base_phase;
    reg                base_valid;
    integer k;
    integer p;

    always @(*) begin
        for (k = 0; k < LANES; k = k + 1)
            lane_phase[2*k +: 2] = ~lane_offset[4*k+2 +: 2];
        for (p = 0; p < 4; p = p + 1) begin
            phase_valid[p]   = 1'b1;
            phase_present[p] = 1'b0;
            for (k = 0; k < LANES; k = k + 1) begin
                if (lane_phase[2*k +: 2] != p[1:0] && lane_phase[2*k +: 2] != p[1:0] + 2'd1)
                    phase_valid[p] = 1'b0;
                if (lane_phase[2*k +: 2] == p[1:0])
                    phase_present[p] = 1'b1;
            end
        end
        base_valid_now = 1'b0;
        base_phase_now = 2'd0;
        for (p = 3; p >= 0; p = p - 1)
            if (phase_valid[p] && phase_present[p]) begin
                base_valid_now = 1'b1;
                base_phase_now = p[1:0];
            end
    end

    // lane_offset is last written in the rotation before S_ALIGN, so the
    // common phase read in S_DESKEW can come from a register
    always @(posedge rx_clk or posedge rx_rst)
        if (rx_rst) begin
            base_valid <= 1'b0;
            base_phase <= 2'd0;
        end else begin
            base_valid <= base_valid_now;
            base_phase <= base_phase_now;
        end

    wire all_aligned = &lane_aligned;


    // run_length and best_length hold still through the rotation search,
    // so their compare is registered ahead of the record step. A run of
    // at most 128 taps cannot wrap, so run + 1 > best is run >= best.
    reg [LANES-1:0] run_beats_best;
    integer n;
    always @(posedge rx_clk or posedge rx_rst)
        if (rx_rst)
            run_beats_best <= {LANES{1'b0}};
        else
            for (n = 0; n < LANES; n = n + 1)
                run_beats_best[n] <= run_length[8*n +: 8] >= best_length[8*n +: 8];

    // tap moves in S_CENTRE only after an odd count, so this compare is a
    // cycle old and still exact when the move is made
    reg [LANES-1:0] below_centre;
    integer r;
    always @(posedge rx_clk or posedge rx_rst)
        if (rx_rst)
            below_centre <= {LANES{1'b0}};
        else
            for (r = 0; r < LANES; r = r + 1)
                below_centre[r] <= tap < {1'b0, centre[7*r +: 7]};

    // width is loaded at the last sweep step and read at least 254 cycles
    // later, so its compare is registered and kept off the state machine
    reg [LANES-1:0] lane_narrow;
    reg [LANES-1:0] lane_flat;
    reg             any_narrow;
    reg             sweep_flat;
    integer q;
    always @(*)
        for (q = 0; q < LANES; q = q + 1) begin
            lane_narrow[q] = width[8*q +: 8] < MIN_WIDTH;
            lane_flat[q]   = width[8*q +: 8] == 8'd0 || width[8*q +: 8] == 8'd128;
        end

    always @(posedge rx_clk or posedge rx_rst)
        if (rx_rst) begin
            any_narrow <= 1'b0;
            sweep_flat <= 1'b0;
        end else begin
            any_narrow <= |lane_narrow;
            sweep_flat <= &lane_flat;
        end

    // 128 taps span more than a bit, so a sweep in which every lane passed
    // at every tap or at none means the delay never moved. The DIRECTION
    // sense is then the other one: we flip it and train again. It follows
    // the board reset only, so a retrain keeps the sense that worked.
    always @(posedge rx_clk or posedge rx_base_rst)
        if (rx_base_rst)
            delay_direction <= 1'b0;
        else if (direction_flip)
            delay_direction <= ~delay_direction;

    // Every restart of count is decoded here from flops as one flat sum of
    // terms. Written as task calls inside the case, the clear became a
    // priority chain eight LUT levels deep.
    wire handshake_ready = peer_acked && acks_sent_seen && !train_send_pattern;
    wire count_restart =
        state == S_WAIT      && wait_end ||
        state == S_SETTLE    && settle_end ||
        state == S_MEASURE   && measure_end ||
        state == S_RECORD ||
        state == S_STEP      && (tap_last || count_one) ||
        state == S_CENTRE    && tap_last && count[0] ||
        state == S_ALIGN ||
        state == S_SLIP      && settle_end ||
        state == S_DESKEW ||
        state == S_CHECK     && !count_below_four && (!word_in_order || check_end) ||
        state == S_HANDSHAKE && handshake_limit && !handshake_ready ||
        state == S_START     && handshake_limit && !start_seen ||
        state == S_UP;

    integer l;

    always @(posedge rx_clk or posedge rx_rst) begin
        if (rx_rst) begin
            state              <= S_WAIT;
            count              <= 16'd0;
            count_zero         <= 1'b1;
            count_one          <= 1'b0;
            count_below_four   <= 1'b1;
            wait_end           <= 1'b0;
            settle_end         <= 1'b0;
            measure_end        <= 1'b0;
            check_end          <= 1'b0;
            handshake_limit    <= 1'b0;
            tap                <= 8'd0;
            tap_last           <= 1'b0;
            hold_last          <= 1'b0;
            attempts           <= 4'd0;
            hold_count         <= 14'd0;
            block_count        <= 4'd0;
            ack_count          <= 4'd0;
            since_block        <= 3'd0;
            peer_acked         <= 1'b0;
            peer_started       <= 1'b0;
            peer_kept          <= 1'b0;
            acks_sent_seen     <= 1'b0;
            freeze_active      <= 1'b0;
            retrain_pulse      <= 1'b0;
            training_event     <= 1'b0;
            direction_flip     <= 1'b0;
            framing_event      <= 1'b0;
            measuring          <= 1'b0;
            rotating           <= 1'b0;
            rotate_step        <= 4'd0;
            delay_loadn        <= {LANES{1'b0}};
            delay_move         <= {LANES{1'b0}};
            align_pulse        <= {LANES{1'b0}};
            skew               <= {2*LANES{1'b0}};
            run_start          <= {8*LANES{1'b0}};
            run_length         <= {8*LANES{1'b0}};
            best_start         <= {8*LANES{1'b0}};
            best_length        <= {8*LANES{1'b0}};
            centre             <= {7*LANES{1'b0}};
            width              <= {8*LANES{1'b0}};
            train_done         <= 1'b0;
            train_send_pattern <= 1'b1;
            train_send_data    <= 1'b0;
            train_ack          <= 1'b0;
            train_kept         <= 1'b0;
            rx_link_up         <= 1'b0;
            link_resume        <= 1'b0;
            link_restart       <= 1'b0;
            link_state         <= 3'd0;
        end else begin
            // count and its decoded flops
            if (count_restart) begin
                count            <= 16'd0;
                count_zero       <= 1'b1;
                count_one        <= 1'b0;
                count_below_four <= 1'b1;
                wait_end         <= 1'b0;
                settle_end       <= 1'b0;
                measure_end      <= 1'b0;
                check_end        <= 1'b0;
                handshake_limit  <= 1'b0;
            end else begin
                count            <= count + 16'd1;
                count_zero       <= count == 16'hFFFF;
                count_one        <= count == 16'd0;
                count_below_four <= count < 16'd3 || count == 16'hFFFF;
                wait_end         <= count == WAIT_WORDS - 2;
                settle_end       <= count == SETTLE_CYCLES - 2;
                measure_end      <= count == SWEEP_WORDS - 2;
                check_end        <= count == CHECK_WORDS + 2;
                handshake_limit  <= count == 16'hFFFE;
            end

            delay_move     <= {LANES{1'b0}};
            align_pulse    <= {LANES{1'b0}};
            retrain_pulse  <= 1'b0;
            training_event <= 1'b0;
            direction_flip <= 1'b0;
            framing_event  <= 1'b0;
            link_resume    <= 1'b0;
            link_restart   <= 1'b0;
            acks_sent_seen <= acks_sent_at_rx;

            // peer handshake blocks, counted in every state
            if (block_end) begin
                since_block <= 3'd0;
                peer_kept   <= block_kept;
                if (block_count != 4'd15)
                    block_count <= block_count + 4'd1;
                if (!block_ack)
                    ack_count <= 4'd0;
                else if (ack_count != 4'd15)
                    ack_count <= ack_count + 4'd1;
            end else if (since_block == 3'd4) begin
                block_count <= 4'd0;
                ack_count   <= 4'd0;
            end else begin
                since_block <= since_block + 3'd1;
            end

            case (state)
                S_WAIT: begin
                    link_state    <= 3'd1;
                    delay_loadn   <= {LANES{1'b0}};
                    tap           <= 8'd0;
                    tap_last      <= 1'b0;
                    run_length    <= {8*LANES{1'b0}};
                    best_length   <= {8*LANES{1'b0}};
                    best_start    <= {8*LANES{1'b0}};
                    skew          <= {2*LANES{1'b0}};
                    train_done    <= 1'b0;
                    train_ack     <= 1'b0;
                    peer_acked    <= 1'b0;
                    peer_started  <= 1'b0;
                    train_send_pattern <= 1'b1;
                    train_send_data    <= 1'b0;
                    if (wait_end) begin
                        delay_loadn <= {LANES{1'b1}};
                        state <= S_SETTLE;
                        link_state <= 3'd2;
                    end
                end

                // sweep: settle, compare, rotate, record, step
                S_SETTLE:
                    if (settle_end) begin
                        measuring <= 1'b1;
                        state     <= S_MEASURE;
                    end

                S_MEASURE:
                    if (measure_end) begin
                        measuring   <= 1'b0;
                        rotating    <= 1'b1;
                        rotate_step <= 4'd0;
                        state       <= S_ROTATE;
                    end

                S_ROTATE: begin
                    rotate_step <= rotate_step + 4'd1;
                    if (rotate_step == 4'd15) begin
                        rotating <= 1'b0;
                        state    <= (link_state == 3'd2) ? S_RECORD : S_ALIGN;
                    end
                end

                S_RECORD: begin
                    for (l = 0; l < LANES; l = l + 1) begin
                        if (lane_found[l] && !lane_failed[l]) begin
                            if (run_length[8*l +: 8] == 8'd0)
                                run_start[8*l +: 8] <= tap;
                            run_length[8*l +: 8] <= run_length[8*l +: 8] + 8'd1;
                            if (run_beats_best[l]) begin
                                best_length[8*l +: 8] <= run_length[8*l +: 8] + 8'd1;
                                best_start[8*l +: 8]  <= (run_length[8*l +: 8] == 8'd0) ?
                                                         tap : run_start[8*l +: 8];
                            end
                        end else begin
                            run_length[8*l +: 8] <= 8'd0;
                        end
                    end
                    state <= S_STEP;
                end

                S_STEP: begin
                    if (tap_last) begin
                        tap      <= 8'd0;
                        tap_last <= 1'b0;
                        delay_loadn <= {LANES{1'b0}};
                        state <= S_CENTRE;
                        link_state <= 3'd3;
                        for (l = 0; l < LANES; l = l + 1) begin
                            centre[7*l +: 7] <= best_start[8*l +: 7] + best_length[8*l+1 +: 7];
                            width[8*l +: 8]  <= best_length[8*l +: 8];
                        end
                    end else if (count_zero) begin
                        delay_move <= {LANES{1'b1}};
                    end else if (count_one) begin
                        tap      <= tap + 8'd1;
                        tap_last <= tap == 8'd126;
                        state <= S_SETTLE;
                    end
                end

                // park each lane at its centre: reload to zero, then step up
                S_CENTRE: begin
                    train_done  <= 1'b1;
                    delay_loadn <= {LANES{1'b1}};
                    if (count[0] == 1'b0 && !count_zero && !count_one && !tap_last) begin
                        delay_move <= below_centre;
                        tap        <= tap + 8'd1;
                        tap_last   <= tap == 8'd126;
                    end
                    if (tap_last && count[0] == 1'b1) begin
                        attempts <= 4'd0;
                        if (any_narrow || sweep_flat) begin
                            training_event <= 1'b1;
                            direction_flip <= sweep_flat;
                            state <= S_WAIT;
                        end else begin
                            state <= S_SLIP;
                        end
                    end
                end

                // settle after a slip, then rotate to find the bit offset
                S_SLIP:
                    if (settle_end) begin
                        rotating    <= 1'b1;
                        rotate_step <= 4'd0;
                        state       <= S_ROTATE;
                    end

                S_ALIGN: begin
                    if (all_aligned) begin
                        state <= S_DESKEW;
                    end else if (attempts == ALIGN_ATTEMPTS - 1 || !(&lane_found)) begin
                        training_event <= 1'b1;
                        state <= S_WAIT;
                    end else begin
                        attempts    <= attempts + 4'd1;
                        align_pulse <= ~lane_aligned;
                        state       <= S_SLIP;
                    end
                end

                S_DESKEW: begin
                    if (base_valid) begin
                        for (l = 0; l < LANES; l = l + 1)
                            skew[2*l +: 2] <= lane_phase[2*l +: 2] - base_phase;
                        state <= S_CHECK;
                    end else begin
                        training_event <= 1'b1;
                        state <= S_WAIT;
                    end
                end

                // the assembled words must run TW0, TW1, TW2, TW3 in order
                S_CHECK:
                    if (!count_below_four) begin
                        if (!word_in_order) begin
                            training_event <= 1'b1;
                            state <= S_WAIT;
                        end else if (check_end) begin
                            hold_count <= 14'd0;
                            hold_last  <= 1'b0;
                            train_kept <= dl_state_kept;
                            link_state <= 3'd4;
                            state      <= S_HANDSHAKE;
                        end
                    end

                // Keep sending the pattern for HOLD_WORDS so a far end that
                // started later can finish its own sweep.
                S_HANDSHAKE: begin
                    if (!hold_last) begin
                        hold_count <= hold_count + 14'd1;
                        hold_last  <= hold_count == HOLD_WORDS - 2;
                    end else begin
                        train_send_pattern <= 1'b0;
                    end

                    if (block_count >= 4'd4)
                        train_ack <= 1'b1;
                    if (ack_count >= 4'd4)
                        peer_acked <= 1'b1;
                    if (start_seen && peer_acked)
                        peer_started <= 1'b1;

                    if (handshake_ready) begin
                        train_send_data <= 1'b1;
                        if (peer_started || (start_seen && peer_acked)) begin
                            state        <= S_UP;
                            link_state   <= 3'd6;
                            rx_link_up   <= 1'b1;
                            link_resume  <= train_kept & peer_kept;
                            link_restart <= ~(train_kept & peer_kept);
                        end else begin
                            state      <= S_START;
                            link_state <= 3'd5;
                        end
                    end else if (handshake_limit) begin
                        training_event <= 1'b1;
                        state <= S_WAIT;
                    end
                end

                S_START:
                    if (start_seen) begin
                        state        <= S_UP;
                        link_state   <= 3'd6;
                        rx_link_up   <= 1'b1;
                        link_resume  <= train_kept & peer_kept;
                        link_restart <= ~(train_kept & peer_kept);
                    end else if (handshake_limit) begin
                        training_event <= 1'b1;
                        state <= S_WAIT;
                    end

                S_UP: begin
                    if (rx_framing_lost) begin
                        rx_link_up    <= 1'b0;
                        freeze_active <= 1'b1;
                        framing_event <= 1'b1;
                        link_state    <= 3'd7;
                        state         <= S_FREEZE;
                    end
                end

                // writes to retained state stop here, the domain reset follows
                S_FREEZE:
                    if (count == FREEZE_CYCLES - 1)
                        retrain_pulse <= 1'b1;

                default:
                    state <= S_WAIT;
            endcase

        end
    end

    // Words to the link layer
    // The link layer registers aligned_word itself. rx_link_up marks S_UP,
    // so the stream starts with the second word after SDS, where our
    // transmitter still sends idle words.
    assign rx_word       = aligned_word;
    assign rx_word_valid = rx_link_up;

`ifdef VSW_ASSERT
    // phase tracker that word_in_order stands for
    reg       word_train0;
    reg [1:0] check_phase;
    wire [3:0] train_now = {word_train, word_train0};
    always @(posedge rx_clk) begin
        word_train0 <= aligned_word == TRAIN_WORD0;
        if (state == S_CHECK)
            check_phase <= !count_below_four ? check_phase + 2'd1 :
                           word_train[1] ? 2'd2 :
                           word_train[2] ? 2'd3 :
                           word_train[3] ? 2'd0 : 2'd1;
    end

    // every decoded flop against the value it stands for
    integer a;
    always @(posedge rx_clk)
        if (!rx_rst) begin
            if (count_zero != (count == 16'd0) || count_one != (count == 16'd1) ||
                count_below_four != (count < 16'd4) || wait_end != (count == WAIT_WORDS - 1) ||
                settle_end != (count == SETTLE_CYCLES - 1) ||
                measure_end != (count == SWEEP_WORDS - 1) ||
                check_end != (count == CHECK_WORDS + 3) || handshake_limit != (count == 16'hFFFF))
                $display("ERROR vsw_phy_rx: count flags disagree with count %0d at %0t", count, $time);
            if (tap_last != (tap == 8'd127) || hold_last != (hold_count == HOLD_WORDS - 1))
                $display("ERROR vsw_phy_rx: tap or hold flag disagrees at %0t", $time);
            for (a = 0; a < LANES; a = a + 1)
                if (lane_aligned[a] != (lane_found[a] && lane_offset[4*a +: 2] == 2'd0))
                    $display("ERROR vsw_phy_rx: lane %0d aligned flag disagrees at %0t", a, $time);
            if (state == S_CENTRE && !count[0] && !count_zero && !count_one && !tap_last)
                for (a = 0; a < LANES; a = a + 1)
                    if (below_centre[a] != (tap < {1'b0, centre[7*a +: 7]}))
                        $display("ERROR vsw_phy_rx: lane %0d centre compare stale at %0t", a, $time);
            if (state == S_DESKEW && (base_valid != base_valid_now || base_phase != base_phase_now))
                $display("ERROR vsw_phy_rx: base phase stale at %0t", $time);
            if (state == S_CHECK && !count_below_four &&
                word_in_order != train_now[check_phase])
                $display("ERROR vsw_phy_rx: check word order flag disagrees at %0t", $time);
        end
`endif

    // reset request, held long enough for the domain reset to land
    always @(posedge rx_clk or posedge rx_base_rst)
        if (rx_base_rst)
            request_count <= 3'd0;
        else if (retrain_pulse)
            request_count <= 3'd4;
        else if (request_count != 3'd0)
            request_count <= request_count - 3'd1;
endmodule
