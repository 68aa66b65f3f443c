// Receive side of the link layer. Frames are found by their header word and
// the TLP length, checked with CRC-32 and passed on as they arrive, and the
// verdict follows as a good or bad strobe. The CRC word is compared into
// flops, the verdict acts a cycle later and the parser answers a cycle after
// that, so the compare, the verdict and the sequence step sit in different
// cycles. After a bad CRC or a broken header we hunt for an idle word. The expected sequence number and the
// consumed-credit counts are retained state, cleared only by dl_rst and never
// written during freeze.

`include "vsw_defs.vh"

module vsw_link_rx #(
    parameter SOC             = 0,
    parameter MAX_PAYLOAD_DW  = 64,
    parameter ERR_WINDOW_LOG2 = 12,
    parameter ERR_LIMIT       = 8,
    parameter HUNT_LIMIT_LOG2 = 12
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        dl_rst,
    input  wire        freeze,

    // PHY
    input  wire [31:0] word,
    input  wire        word_valid,
    input  wire        link_up,
    input  wire        link_restart,
    output reg         framing_lost,

    // TLP stream to the parser
    output reg         rxs_valid,
    output reg  [31:0] rxs_dw,
    output reg         rxs_sop,
    output reg         rxs_eop,
    output wire        rxs_good,
    output wire        rxs_bad,
    input  wire        rxs_accept,

    // register requests
    output wire        rr_push,
    output wire [59:0] rr_data,
    input  wire        rr_full,

    // received short frames
    output reg         ack_push,
    output reg  [9:0]  ack_data,
    output reg         fc_push,
    output reg  [31:0] fc_data,

    // acknowledge state for our transmitter
    output reg  [7:0]  next_rcv_seq,
    output reg         nak_event,
    output reg         ack_event,

    // credits consumed by the far end since the last restart
    output reg         restart_toggle,
    output reg  [59:0] restart_consumed,
    output wire [23:0] consumed_headers,
    input  wire        declared_down,
    output reg         dl_state_kept,

    // event pulses for the counters
    output reg         ev_crc_error,
    output reg         ev_framing_error,
    output reg         ev_nullified,
    output reg         ev_duplicate,
    output reg         ev_rejected
);
    localparam S_HUNT = 3'd0;
    localparam S_HEAD = 3'd1;
    localparam S_DW0  = 3'd2;
    localparam S_BODY = 3'd3;
    localparam S_CRC  = 3'd4;

    localparam K_TLP    = 2'd0;
    localparam K_REGREQ = 2'd1;
    localparam K_DLLP   = 2'd2;

    // input register
    reg [31:0] in_word;
    reg        in_valid;

    // Running CRC. It is set to its initial value whenever a header may come
    // next (hunt, CRC word, bad verdict), so the header takes the same step as
    // every other DW and no second CRC tree sits in front of the register.
    reg  [31:0] crc;
    wire [31:0] crc_step;

    vsw_crc32_d32 crc_next (.crc(crc), .data(in_word), .next(crc_step));

    // TLP length from DW0, decoded from the arriving word and registered
    // beside it, so the frame state never waits for a length compare
    wire [2:0]  dw0_fmt  = word[31:29];
    wire [4:0]  dw0_type = word[28:24];
    wire [9:0]  dw0_len  = word[9:0];
    wire        dw0_td   = word[15];
    wire [10:0] dw0_data_dws = dw0_fmt[1] ? ((dw0_len == 10'd0) ? 11'd1024 : {1'b0, dw0_len}) : 11'd0;
    wire [10:0] dw0_dws_less1 = (dw0_fmt[0] ? 11'd3 : 11'd2) + dw0_data_dws + {10'd0, dw0_td};
    wire        dw0_bad      = dw0_fmt[2] || (dw0_data_dws > MAX_PAYLOAD_DW);
    wire        dw0_is_cpl   = dw0_type[4:1] == 4'b0101;
    wire        dw0_is_post  = (dw0_type == 5'd0 && dw0_fmt[1]) || dw0_type[4:3] == 2'b10;
    wire [1:0]  dw0_class    = dw0_is_cpl ? `VSW_CLASS_CPL : dw0_is_post ? `VSW_CLASS_P : `VSW_CLASS_NP;
    wire [8:0]  dw0_data_cr  = dw0_fmt[1] ? ((dw0_len == 10'd0) ? 9'd256 : {1'b0, dw0_len[9:2]} + {8'd0, |dw0_len[1:0]}) : 9'd0;

    reg  [10:0] in_tlp_dws_less1;
    reg         in_bad_length;
    reg  [1:0]  in_class;
    reg  [8:0]  in_data_cr;

    // header decode, registered with the word as well
    wire [2:0] head_type = word[`VSW_FH_TYPE];
    reg        in_zero;
    reg        head_tlp;
    reg        head_rr;
    reg        head_dllp;
    // whether a TLP has two DWs after DW0
    reg        in_len_two;

    // sequence state, retained
    // The domain reset reaches the retained writes through live, a flop it
    // clears, so the reset net never feeds an enable.
    reg        live;
    wire       retained_write = !freeze && live;

    // A good TLP or register request steps the expected number two cycles
    // after its CRC word, when the parser has answered, but the next header
    // can arrive one or two cycles after the CRC. Such a header is compared
    // as if the step will happen, and the frame is poisoned if it does not.

    // The CRC word is compared whole into two flops, so every verdict is one
    // LUT of three flops in the next cycle. A single registered verdict put
    // the 64-input compare and the state terms in one cycle, six LUT levels
    // deep, and halves left the bad verdict two LUTs deep.
    reg        good_word;
    reg        null_word;
    reg        at_crc_q;
    reg        at_crc_steps_q;
    wire       check_good    = at_crc_q && good_word;
    wire       check_null    = at_crc_q && null_word;
    wire       check_bad     = at_crc_q && !good_word && !null_word;
    wire       check_advance = at_crc_steps_q && good_word;
    reg        st_tlp_in_seq;
    reg        st_rr;
    // The strobe flops are clear in the cycle after rst, so the steps test
    // freeze alone and live stays off the sequence and credit enables.
    wire       publish     = st_tlp_in_seq && rxs_accept && !freeze;
    wire       seq_step    = publish || rr_push;
    wire       step_failed = (st_tlp_in_seq || st_rr) && !seq_step;
    wire       seq_ahead_one = st_tlp_in_seq || st_rr || check_advance;
    reg  [7:0] next_rcv_plus1;
    reg  [7:0] next_rcv_plus2;
    reg  [7:0] next_rcv_minus1;

    // The compares are made as the word is registered, against the numbers of
    // that cycle. The step of that cycle is folded in before the register, so
    // only the pending step picks between the two results.
    wire [7:0] word_seq = word[`VSW_FH_SEQ];
    wire [7:0] behind0  = next_rcv_minus1 - word_seq;
    wire [7:0] behind1  = next_rcv_seq - word_seq;
    wire [7:0] behind2  = next_rcv_plus1 - word_seq;
    wire [2:0] match_at = {word_seq == next_rcv_plus2, word_seq == next_rcv_plus1, word_seq == next_rcv_seq};
    wire [2:0] dup_at   = {behind2 < 8'd128, behind1 < 8'd128, behind0 < 8'd128};
    wire       stepping = seq_step && !link_restart;
    reg  [1:0] match_q;
    reg  [1:0] dup_q;

    wire       seq_match = seq_ahead_one ? match_q[1] : match_q[0];
    wire       seq_dup   = !seq_match && (seq_ahead_one ? dup_q[1] : dup_q[0]);

    always @(posedge clk or posedge rst)
        if (rst)
            live <= 1'b0;
        else
            live <= 1'b1;

    always @(posedge clk or posedge rst)
        if (rst) begin
            in_word   <= 32'd0;
            in_valid  <= 1'b0;
            in_zero   <= 1'b1;
            head_tlp  <= 1'b0;
            head_rr   <= 1'b0;
            head_dllp <= 1'b0;
            in_len_two <= 1'b0;
            in_tlp_dws_less1 <= 11'd0;
            in_bad_length    <= 1'b0;
            in_class         <= 2'd0;
            in_data_cr       <= 9'd0;
            match_q   <= 2'b00;
            dup_q     <= 2'b00;
        end else begin
            in_word   <= word;
            in_valid  <= word_valid && link_up;
            in_zero   <= word == 32'd0;
            head_tlp  <= head_type == `VSW_FT_TLP;
            head_rr   <= head_type == `VSW_FT_REGREQ && SOC != 0;
            head_dllp <= head_type == `VSW_FT_DLLP;
            in_len_two <= dw0_dws_less1 == 11'd2;
            in_tlp_dws_less1 <= dw0_dws_less1;
            in_bad_length    <= dw0_bad;
            in_class         <= dw0_class;
            in_data_cr       <= dw0_data_cr;
            match_q   <= stepping ? match_at[2:1] : match_at[1:0];
            dup_q     <= stepping ? dup_at[2:1] : dup_at[1:0];
        end

    // frame state
    // Every assignment is a constant, so synthesis recodes the state one-hot
    // and each state flop gets a shallow next-state term.
    (* fsm_encoding = "one-hot" *)
    reg [2:0]  state;
    reg [1:0]  kind;
    reg [10:0] remaining;
    // remaining == 1 and remaining == 2, kept as flops for the frame end
    reg        remaining_one;
    reg        remaining_two;
    reg        delivering;
    reg        in_seq;
    reg        dup;
    reg        nak_scheduled;
    reg [28:0] head_word;
    reg [27:0] rr_word1;
    reg [31:0] rr_word2;
    reg [1:0]  frame_class;
    reg [8:0]  frame_data_cr;
    reg [ERR_WINDOW_LOG2-1:0] window_count;
    reg        window_last;
    reg [3:0]  error_count;
    reg [HUNT_LIMIT_LOG2-1:0] hunt_count;

    // verdict stage, one cycle after the CRC word
    reg        check_tlp;
    reg        check_delivering;
    reg        check_poisoned;
    reg        check_rr;
    reg        check_seq;
    reg        check_dup;
    reg        check_lost;
    reg        check_ack;
    reg        check_fc;

    // strobe stage, two cycles after the CRC word
    reg        fin_bad;
    reg        st_good;
    reg        st_bad;
    reg [2:0]  st_tlp_class;
    integer    n;
    reg [8:0]  st_data_cr;
    reg        poisoned;

    // NAK requests act a cycle after they are raised, one flop per source
    reg        nak_request;
    reg        nak_request_length;
    reg        nak_clear;

    // Only equality tests of the state, so synthesis can recode it.
    wire in_frame = state == S_DW0 || state == S_BODY || state == S_CRC;

    // The case below takes its last branch on these terms. A bad verdict and
    // the CRC state never meet, because the verdict follows the CRC word.
    wire at_crc       = link_up && !freeze && in_valid && state == S_CRC;
    wire at_crc_steps = at_crc && !poisoned &&
                        ((kind == K_TLP && delivering) || (kind == K_REGREQ && in_seq));

    // short frame kinds
    wire [2:0] dllp_sub      = head_word[`VSW_DL_SUB];
    wire       dllp_ack      = dllp_sub == `VSW_DL_ACK || dllp_sub == `VSW_DL_NAK;
    wire       dllp_side_ack = dllp_sub == `VSW_DL_SIDE_ACK || dllp_sub == `VSW_DL_SIDE_NAK;
    wire       dllp_nak      = dllp_sub == `VSW_DL_NAK || dllp_sub == `VSW_DL_SIDE_NAK;
    wire       dllp_fc       = dllp_sub == `VSW_DL_FC;
    wire       dllp_portfc   = dllp_sub == `VSW_DL_PORTFC;

    assign rxs_good = st_good && !freeze;
    assign rxs_bad  = st_bad || (st_good && freeze);
    assign rr_push  = st_rr && !rr_full && !freeze;
    assign rr_data  = {rr_word1, rr_word2};

    always @(posedge clk or posedge rst)
        if (rst) begin
            state          <= S_HUNT;
            kind           <= K_TLP;
            remaining      <= 11'd0;
            remaining_one  <= 1'b0;
            remaining_two  <= 1'b0;
            delivering     <= 1'b0;
            in_seq         <= 1'b0;
            dup            <= 1'b0;
            nak_scheduled  <= 1'b0;
            head_word      <= 29'd0;
            rr_word1       <= 28'd0;
            rr_word2       <= 32'd0;
            frame_class    <= 2'd0;
            frame_data_cr  <= 9'd0;
            rxs_valid      <= 1'b0;
            rxs_dw         <= 32'd0;
            rxs_sop        <= 1'b0;
            rxs_eop        <= 1'b0;
            good_word        <= 1'b0;
            null_word        <= 1'b0;
            at_crc_q         <= 1'b0;
            at_crc_steps_q   <= 1'b0;
            check_tlp        <= 1'b0;
            check_delivering <= 1'b0;
            check_poisoned   <= 1'b0;
            check_rr         <= 1'b0;
            check_seq        <= 1'b0;
            check_dup        <= 1'b0;
            check_lost       <= 1'b0;
            check_ack        <= 1'b0;
            check_fc         <= 1'b0;
            fin_bad        <= 1'b0;
            st_good        <= 1'b0;
            st_bad         <= 1'b0;
            st_tlp_in_seq  <= 1'b0;
            st_rr          <= 1'b0;
            st_tlp_class   <= 3'd0;
            st_data_cr     <= 9'd0;
            poisoned       <= 1'b0;
            nak_request    <= 1'b0;
            nak_request_length <= 1'b0;
            nak_clear      <= 1'b0;
            ack_push       <= 1'b0;
            ack_data       <= 10'd0;
            fc_push        <= 1'b0;
            fc_data        <= 32'd0;
            nak_event      <= 1'b0;
            ack_event      <= 1'b0;
            window_count   <= {ERR_WINDOW_LOG2{1'b0}};
            window_last    <= 1'b0;
            error_count    <= 4'd0;
            hunt_count     <= {HUNT_LIMIT_LOG2{1'b0}};
            framing_lost   <= 1'b0;
            ev_crc_error     <= 1'b0;
            ev_framing_error <= 1'b0;
            ev_nullified     <= 1'b0;
            ev_duplicate     <= 1'b0;
            ev_rejected      <= 1'b0;
        end else begin
            rxs_valid        <= 1'b0;
            rxs_sop          <= 1'b0;
            rxs_eop          <= 1'b0;
            fin_bad          <= 1'b0;
            nak_event        <= 1'b0;
            nak_request      <= 1'b0;
            nak_request_length <= 1'b0;
            nak_clear        <= 1'b0;
            ev_crc_error     <= 1'b0;
            ev_framing_error <= 1'b0;
            ev_nullified     <= 1'b0;
            ev_duplicate     <= 1'b0;
            ev_rejected      <= 1'b0;
            rxs_dw           <= in_word;

            // CRC compare, registered on every word
            good_word      <= in_word == ~crc;
            null_word      <= in_word == crc;
            at_crc_q       <= at_crc;
            at_crc_steps_q <= at_crc_steps;

            // frame facts beside the CRC compare
            check_tlp        <= kind == K_TLP;
            check_delivering <= delivering;
            check_poisoned   <= poisoned;
            check_rr         <= kind == K_REGREQ && in_seq && !poisoned;
            check_seq        <= kind != K_DLLP;
            check_dup        <= dup;
            check_lost       <= !in_seq || poisoned;
            check_ack        <= kind == K_DLLP && (dllp_ack || (dllp_side_ack && SOC != 0));
            check_fc         <= kind == K_DLLP && (dllp_fc || (dllp_portfc && SOC != 0));

            // Data beside the verdict loads every cycle and only the push or
            // strobe flags wait for the CRC, which keeps the verdict's fanout small.
            st_data_cr  <= frame_data_cr;
            ack_data    <= {dllp_side_ack, dllp_nak, head_word[`VSW_DL_SEQ]};
            fc_data     <= dllp_portfc ?
                           {1'b1, head_word[`VSW_DL_PFC_PORT], 1'b0, head_word[`VSW_DL_PFC_CLASS],
                            2'd0, head_word[`VSW_DL_PFC_HDR], 2'd0, head_word[`VSW_DL_PFC_DATA]} :
                           {1'b0, 9'd0, head_word[`VSW_DL_FC_CLASS],
                            head_word[`VSW_DL_FC_HDR], head_word[`VSW_DL_FC_DATA]};

            // verdict
            st_good       <= check_good && check_tlp && check_delivering && !check_poisoned;
            st_tlp_in_seq <= check_good && check_tlp && check_delivering && !check_poisoned;
            for (n = 0; n < 3; n = n + 1)
                st_tlp_class[n] <= check_good && check_tlp && check_delivering && !check_poisoned &&
                                   {30'd0, frame_class} == n;
            st_rr         <= check_good && check_rr;
            st_bad        <= fin_bad ||
                             (check_delivering && (check_bad || check_null || (check_good && check_poisoned)));
            ack_push      <= check_good && check_ack;
            fc_push       <= check_good && check_fc;
            ack_event     <= check_good && check_seq && check_dup;
            ev_duplicate  <= check_good && check_seq && check_dup;
            ev_nullified  <= check_null;
            ev_crc_error  <= check_bad;

            // A frame ahead of the one we expect means something was lost.
            if ((check_good && check_seq && !check_dup && check_lost) || (check_bad && check_seq))
                nak_request <= 1'b1;
            if (check_good && check_seq && !check_dup && !check_lost)
                nak_clear <= 1'b1;

            // a frame refused by the parser or the register FIFO breaks the sequence
            if (step_failed) begin
                nak_request <= 1'b1;
                ev_rejected <= 1'b1;
                if (delivering || in_frame)
                    poisoned <= 1'b1;
            end

            // NAK, a cycle after its request
            if (nak_request || nak_request_length)
                nak_event <= !nak_scheduled;
            if (nak_clear)
                nak_scheduled <= 1'b0;
            else if (nak_request || nak_request_length)
                nak_scheduled <= 1'b1;

            if (!link_up || freeze) begin
                if (delivering && in_frame)
                    fin_bad <= 1'b1;
                delivering <= 1'b0;
                state      <= S_HUNT;
            end else begin
                // The word after a bad CRC is hunted. A bad verdict only comes
                // in S_HEAD, so it is kept out of every other state's enables.
                if (check_bad) begin
                    if (in_valid && in_zero)
                        state <= S_HEAD;
                    else
                        state <= S_HUNT;
                end

                if (in_valid) case (state)
                S_HUNT: begin
                    if (&hunt_count)
                        framing_lost <= 1'b1;
                    if (in_zero)
                        state <= S_HEAD;
                end

                S_HEAD: if (!in_zero && !check_bad) begin
                    poisoned  <= step_failed;
                    head_word <= in_word[28:0];
                    in_seq    <= seq_match;
                    dup       <= seq_dup;
                    state     <= S_HUNT;
                    if (head_tlp) begin
                        state      <= S_DW0;
                        kind       <= K_TLP;
                        delivering <= seq_match;
                        rxs_valid  <= seq_match;
                        rxs_sop    <= seq_match;
                    end else if (head_rr) begin
                        state         <= S_BODY;
                        kind          <= K_REGREQ;
                        remaining     <= 11'd2;
                        remaining_one <= 1'b0;
                        remaining_two <= 1'b1;
                        delivering    <= 1'b0;
                    end else if (head_dllp) begin
                        state      <= S_CRC;
                        kind       <= K_DLLP;
                        delivering <= 1'b0;
                    end else begin
                        ev_framing_error <= 1'b1;
                    end
                end

                S_DW0: begin
                    remaining     <= in_tlp_dws_less1;
                    remaining_one <= 1'b0;
                    remaining_two <= in_len_two;
                    frame_class   <= in_class;
                    frame_data_cr <= in_data_cr;
                    if (in_bad_length) begin
                        // the length is not to be trusted, so neither is the framing
                        state            <= S_HUNT;
                        fin_bad          <= delivering;
                        delivering       <= 1'b0;
                        ev_framing_error <= 1'b1;
                        nak_request_length <= 1'b1;
                    end else begin
                        state     <= S_BODY;
                        rxs_valid <= delivering;
                    end
                end

                S_BODY: begin
                    remaining     <= remaining - 11'd1;
                    remaining_one <= remaining_two;
                    remaining_two <= remaining == 11'd3;
                    rxs_valid     <= delivering;
                    if (remaining_two)
                        rr_word1 <= {in_word[31:24], in_word[19:0]};
                    if (remaining_one) begin
                        rr_word2 <= in_word;
                        rxs_eop  <= delivering;
                        state    <= S_CRC;
                    end
                end

                // CRC word, judged in the next cycle
                default: begin
                    state      <= S_HEAD;
                    delivering <= 1'b0;
                end
                endcase
            end

            // Hunt length. The count is zero whenever the receiver is not
            // hunting, so only an idle word or a stop clears it.
            if (!link_up || freeze || (in_valid && in_zero))
                hunt_count <= {HUNT_LIMIT_LOG2{1'b0}};
            else if (in_valid && (state == S_HUNT || check_bad))
                hunt_count <= hunt_count + 1'b1;

            // error rate over a window of words
            if (in_valid) begin
                window_count <= window_count + 1'b1;
                window_last  <= window_count == {{(ERR_WINDOW_LOG2-1){1'b1}}, 1'b0};
            end
            if (in_valid && window_last)
                error_count <= 4'd0;
            else if ((ev_crc_error || ev_framing_error) && error_count != 4'hF)
                error_count <= error_count + 4'd1;
            if (error_count >= ERR_LIMIT)
                framing_lost <= 1'b1;
            if (!link_up) begin
                framing_lost <= 1'b0;
                error_count  <= 4'd0;
                nak_clear    <= 1'b1;
            end
        end

    // running CRC
    // The load and the preset are kept as nets, so synthesis builds them
    // beside the CRC tree and they reach the flops as enables. A word after
    // a bad verdict still loads the CRC, which keeps the verdict out of the
    // load. The receiver hunts after such a word, and every way out of the
    // hunt presets the CRC.
    (* keep *) wire crc_load = link_up && !freeze && in_valid &&
                               (state == S_DW0 || state == S_BODY || (state == S_HEAD && !in_zero));
    (* keep *) wire crc_preset = link_up && !freeze &&
                                 (check_bad || (in_valid && (state == S_HUNT || state == S_CRC)));

    always @(posedge clk or posedge rst)
        if (rst)
            crc <= 32'hFFFFFFFF;
        else if (crc_load)
            crc <= crc_step;
        else if (crc_preset)
            crc <= 32'hFFFFFFFF;

    // retained: expected sequence number, consumed credits, state-kept flag
    reg [7:0]  consumed_hdr  [0:2];
    reg [11:0] consumed_data [0:2];
    reg        down_seen;
    integer    c;

    assign consumed_headers = {consumed_hdr[2], consumed_hdr[1], consumed_hdr[0]};

    always @(posedge clk or posedge dl_rst)
        if (dl_rst) begin
            next_rcv_seq     <= 8'd0;
            next_rcv_plus1   <= 8'd1;
            next_rcv_plus2   <= 8'd2;
            next_rcv_minus1  <= 8'hFF;
            restart_toggle   <= 1'b0;
            restart_consumed <= 60'd0;
            dl_state_kept    <= 1'b0;
            down_seen        <= 1'b0;
            for (c = 0; c < 3; c = c + 1) begin
                consumed_hdr[c]  <= 8'd0;
                consumed_data[c] <= 12'd0;
            end
        end else begin
            if (retained_write) begin
                down_seen <= declared_down;
                if (declared_down && !down_seen)
                    dl_state_kept <= 1'b0;
            end

            if (retained_write && link_restart) begin
                next_rcv_seq     <= 8'd0;
                next_rcv_plus1   <= 8'd1;
                next_rcv_plus2   <= 8'd2;
                next_rcv_minus1  <= 8'hFF;
                restart_toggle   <= !restart_toggle;
                restart_consumed <= {consumed_hdr[2], consumed_data[2], consumed_hdr[1], consumed_data[1],
                                     consumed_hdr[0], consumed_data[0]};
                dl_state_kept    <= 1'b1;
                for (c = 0; c < 3; c = c + 1) begin
                    consumed_hdr[c]  <= 8'd0;
                    consumed_data[c] <= 12'd0;
                end
            end else begin
                if (seq_step) begin
                    next_rcv_seq    <= next_rcv_plus1;
                    next_rcv_plus1  <= next_rcv_plus2;
                    next_rcv_plus2  <= next_rcv_plus2 + 8'd1;
                    next_rcv_minus1 <= next_rcv_seq;
                end
                // one adder per class, each enabled by its own flop
                for (c = 0; c < 3; c = c + 1)
                    if (st_tlp_class[c] && rxs_accept && !freeze) begin
                        consumed_hdr[c]  <= consumed_hdr[c] + 8'd1;
                        consumed_data[c] <= consumed_data[c] + {3'd0, st_data_cr};
                    end
            end
        end
`ifdef VSW_ASSERT
    always @(posedge clk)
        if (!rst && !live && (st_tlp_in_seq || st_rr || |st_tlp_class))
            $display("ERROR vsw_link_rx: a step strobe before live at %0t", $time);
`endif
endmodule
