// Frame order of vsw_link_tx at its boundaries, with the FIFO, the credit
// requests or vsw_link_credit, our receiver's ACK state and the far end's ACK
// and NAK driven here
`timescale 1ns/1ps
`include "vsw_defs.vh"

module tb_link_order;
    localparam ACK_LIMIT = 128;
    localparam FC_LIMIT  = 64;
    localparam LONGEST   = 71;
    // a late ACK or FC waits for the frame on the wire, one short frame and
    // one TLP, plus the choice a cycle ahead and the limit flag's own cycle
    localparam ACK_BOUND = ACK_LIMIT + LONGEST + 2 + 4;
    localparam FC_BOUND  = FC_LIMIT + 2 * LONGEST + 2 + 4;
    // each older late class ahead adds its frame, a TLP, a late ACK and a TLP
    localparam CLASS_STEP = 2 * LONGEST + 4;

    reg clk = 0;
    always #4.1667 clk = !clk;
    reg rst = 1;

    integer errors = 0;
    integer cycle = 0;
    reg [8*16-1:0] case_name;

    // core FIFO with the two read cycles of the EBR and its output register
    reg  [71:0] mem [0:4095];
    integer     wr_ptr = 0, rd_ptr = 0;
    reg  [71:0] ebr_latch = 0;
    reg  [71:0] fifo_data = 0;
    wire        fifo_empty = rd_ptr == wr_ptr;
    wire        fifo_take;

    always @(posedge clk) begin
        if (fifo_take) begin
            ebr_latch <= mem[rd_ptr % 4096];
            rd_ptr = rd_ptr + 1;
        end
        fifo_data <= ebr_latch;
    end

    // sources of short frames
    reg  [7:0]  rcv_ack_seq = 8'hFF;
    reg         nak_event = 0;
    reg         fc_req = 0;
    reg  [25:0] fc_body = 0;
    wire        fc_take;

    // FC requests from this bench, late after FC_LIMIT cycles as the credit
    // unit makes them, or from vsw_link_credit itself (use_credit)
    reg         use_credit = 0;
    reg  [6:0]  fc_wait = 0;
    wire        credit_req, credit_late;
    wire [25:0] credit_body;
    wire        dut_fc_req  = use_credit ? credit_req : fc_req;
    wire        dut_fc_late = use_credit ? credit_late : fc_wait[6];
    wire [25:0] dut_fc_body = use_credit ? credit_body : fc_body;

    always @(posedge clk)
        if (fc_take || !fc_req)
            fc_wait <= 0;
        else if (!fc_wait[6])
            fc_wait <= fc_wait + 1;

    reg         core_clk = 0;
    always #6.6667 core_clk = !core_clk;
    reg         cr_valid = 0;
    reg  [1:0]  cr_class = 0;
    reg  [23:0] consumed = 0;

    vsw_link_credit credit (
        .core_clk(core_clk), .core_rst(rst),
        .cr_valid(cr_valid), .cr_class(cr_class), .cr_hdr(8'd1), .cr_data(12'd1),
        .rx_clk(clk), .rx_dl_rst(rst), .consumed_hdr(consumed),
        .tx_clk(clk), .tx_rst(rst), .tx_dl_rst(rst), .retained_write(1'b1),
        .restart(1'b0), .restart_consumed(60'd0), .resend_all(1'b0),
        .fc_req(credit_req), .fc_late(credit_late), .fc_body(credit_body), .fc_take(fc_take & use_credit));
    reg         ack_valid = 0;
    reg         ack_nak = 0;
    reg  [7:0]  ack_seq = 0;
    wire        ack_take;
    wire [31:0] tx_word;
    wire        ev_replay;

    vsw_link_tx #(.SOC(0)) dut (
        .clk(clk), .rst(rst), .dl_rst(rst), .retained_write(1'b1), .hold(1'b0), .at_boundary(),
        .fifo_empty(fifo_empty), .fifo_data(fifo_data), .fifo_take(fifo_take),
        .active(!rst), .resume(1'b0), .restart(1'b0), .drop_soc(1'b0), .declared_down(1'b0),
        .rcv_ack_seq(rcv_ack_seq), .nak_event(nak_event), .ack_event(1'b0),
        .ack_valid(ack_valid), .ack_nak(ack_nak), .ack_seq(ack_seq), .ack_take(ack_take),
        .fc_req(dut_fc_req), .fc_late(dut_fc_late), .fc_body(dut_fc_body), .fc_take(fc_take),
        .rel_push(), .rel_data(), .rel_full(1'b0),
        .tx_word(tx_word),
        .ev_replay(ev_replay), .ev_nullified(), .ev_discarded(), .ev_underrun());

    always @(posedge clk)
        if (fc_take && !use_credit)
            fc_req <= 0;

    // frames: a 3DW read (5 words on the wire) or a 3DW write of len DWs
    task push_tlp(input integer len);
        reg [31:0] dws [0:80];
        integer total, k, words;
        reg [71:0] w;
        begin
            dws[0] = {`VSW_FT_TLP, 29'd0};
            dws[1] = len == 0 ? 32'h00000001 : {3'b010, 5'b00000, 14'd0, len[9:0]};
            dws[2] = 32'h0100_0000;
            dws[3] = 32'h0000_1000;
            for (k = 0; k < len; k = k + 1)
                dws[4 + k] = k + 1;
            total = 4 + len;
            words = (total + 1) / 2;
            for (k = 0; k < words; k = k + 1) begin
                w = 72'd0;
                w[63:32] = dws[2 * k];
                w[31:0]  = 2 * k + 1 < total ? dws[2 * k + 1] : 32'd0;
                w[`VSW_TW_FIRST]  = k == 0;
                w[`VSW_TW_LAST]   = k == words - 1;
                w[`VSW_TW_SINGLE] = k == words - 1 && total % 2;
                w[64] = k == 0 && len == 0;
                mem[wr_ptr % 4096] = w;
                wr_ptr = wr_ptr + 1;
            end
        end
    endtask

    // wire monitor: every frame start with its cycle
    localparam K_TLP = 1, K_ACK = 2, K_NAK = 3, K_FC = 4;
    integer left = 0;
    reg     in_tlp = 0;
    integer tlps = 0, acks = 0, naks = 0, fcs = 0;
    integer last_kind = 0;
    integer last_start = 0;
    integer shorts_since_tlp = 0;
    integer most_shorts_between = 0;
    reg [7:0] last_tlp_seq = 0;
    reg [7:0] first_seq_after [0:0];
    reg       tlp_header_next = 0;
    reg [7:0] header_seq;
    integer   replay_starts = 0;
    reg       tlp_done = 0;

    always @(posedge clk) begin
        cycle = cycle + 1;
        tlp_done <= 0;
        if (!rst) begin
            if (left > 0) begin
                if (tlp_header_next) begin
                    // DW0 gives the frame length
                    left = 3 + (tx_word[30] ? tx_word[9:0] : 0);
                    tlp_header_next = 0;
                end else begin
                    left = left - 1;
                    if (left == 0 && in_tlp)
                        tlp_done <= 1;
                end
            end else if (tx_word != 32'd0) begin
                last_start = cycle;
                if (tx_word[31:29] == `VSW_FT_TLP) begin
                    tlps = tlps + 1;
                    in_tlp = 1;
                    header_seq = tx_word[`VSW_FH_SEQ];
                    last_tlp_seq = header_seq;
                    tlp_header_next = 1;
                    left = 1;
                    if (tlps > 1 && shorts_since_tlp > most_shorts_between)
                        most_shorts_between = shorts_since_tlp;
                    shorts_since_tlp = 0;
                    last_kind = K_TLP;
                end else if (tx_word[31:29] == `VSW_FT_DLLP) begin
                    in_tlp = 0;
                    left = 1;
                    shorts_since_tlp = shorts_since_tlp + 1;
                    case (tx_word[`VSW_DL_SUB])
                    `VSW_DL_ACK: begin acks = acks + 1; last_kind = K_ACK; end
                    `VSW_DL_NAK: begin naks = naks + 1; last_kind = K_NAK; end
                    `VSW_DL_FC:  begin fcs = fcs + 1; last_kind = K_FC; end
                    default: begin
                        $display("ERROR %0t unexpected short frame %h", $time, tx_word);
                        errors = errors + 1;
                    end
                    endcase
                end else begin
                    $display("ERROR %0t unexpected word %h between frames", $time, tx_word);
                    errors = errors + 1;
                end
            end
        end
        if (ev_replay)
            replay_starts = replay_starts + 1;
    end

    // the far end acknowledges every frame some cycles after its CRC word
    reg     auto_ack = 1;
    integer ack_delay = 40;
    reg [7:0] ack_q [0:255];
    integer   ack_at [0:255];
    integer   ack_head = 0, ack_tail = 0;

    always @(posedge clk) begin
        if (auto_ack && tlp_done && ack_tail - ack_head < 250) begin
            ack_q[ack_tail % 256] = last_tlp_seq;
            ack_at[ack_tail % 256] = cycle + ack_delay;
            ack_tail = ack_tail + 1;
        end
        if (ack_take) begin
            ack_valid <= 0;
        end else if (!ack_valid && ack_head != ack_tail && ack_at[ack_head % 256] <= cycle) begin
            // the newest acknowledgement that is due covers the ones before
            while (ack_head + 1 != ack_tail && ack_at[(ack_head + 1) % 256] <= cycle)
                ack_head = ack_head + 1;
            ack_valid <= 1;
            ack_nak   <= 0;
            ack_seq   <= ack_q[ack_head % 256];
            ack_head  = ack_head + 1;
        end
    end

    // how long each ACK and FC update waited, from due to its start
    integer ack_due_since = -1, fc_due_since = -1;
    integer ack_worst = 0, fc_worst = 0;
    integer late_acks_between = 0;
    always @(posedge clk) begin
        if (dut.start_ack || dut.start_nak) begin
            if (ack_due_since >= 0 && cycle - ack_due_since > ack_worst)
                ack_worst = cycle - ack_due_since;
            if (dut.start_ack && dut.waiting)
                late_acks_between = late_acks_between + 1;
            ack_due_since = -1;
        end else if (dut.ack_due && ack_due_since < 0)
            ack_due_since = cycle;
        if (fc_take) begin
            if (fc_due_since >= 0 && cycle - fc_due_since > fc_worst)
                fc_worst = cycle - fc_due_since;
            fc_due_since = -1;
        end else if (fc_req && fc_due_since < 0)
            fc_due_since = cycle;
    end

    // delay from the cycle a read's first word lands in the empty prefetch to
    // its start, and the short frames that start in between
    integer landed_at = -1, land_delay = -1, shorts_after_landing = 0;
    integer worst_land_delay = 0, most_after_landing = 0, landings = 0;
    integer land_cycle = 0;
    always @(posedge clk) begin
        land_cycle = land_cycle + 1;
        if (dut.prefetch.arriving && !dut.prefetch.valid && dut.fifo_data[`VSW_TW_FIRST] && landed_at < 0) begin
            landed_at = land_cycle;
            shorts_after_landing = 0;
        end
        if (landed_at >= 0 && (dut.start_ack || dut.start_nak || dut.start_fc))
            shorts_after_landing = shorts_after_landing + 1;
        if (landed_at >= 0 && dut.start_frame) begin
            land_delay = land_cycle - landed_at;
            if (land_delay > worst_land_delay)
                worst_land_delay = land_delay;
            if (shorts_after_landing > most_after_landing)
                most_after_landing = shorts_after_landing;
            landings = landings + 1;
            landed_at = -1;
        end
    end

    // per-class waits of the credit unit, from a class becoming due to its update
    integer class_due_at [0:2];
    integer class_worst [0:2];
    integer class_sent [0:2];
    integer class_wait_sum [0:2];
    integer m;
    initial
        for (m = 0; m < 3; m = m + 1) begin
            class_due_at[m] = -1;
            class_worst[m] = 0;
            class_sent[m] = 0;
            class_wait_sum[m] = 0;
        end
    always @(posedge clk)
        if (use_credit) begin
            if (fc_take) begin
                m = credit.pick;
                if (class_due_at[m] >= 0 && cycle - class_due_at[m] > class_worst[m])
                    class_worst[m] = cycle - class_due_at[m];
                if (class_due_at[m] >= 0)
                    class_wait_sum[m] = class_wait_sum[m] + cycle - class_due_at[m];
                class_sent[m] = class_sent[m] + 1;
                class_due_at[m] = -1;
            end
            for (m = 0; m < 3; m = m + 1)
                if (credit.rise[m] && class_due_at[m] < 0)
                    class_due_at[m] = cycle;
        end

    // credit returns for the classes in mask, one header and one data credit
    // each, taking turns, and a far end that leaves itself visible_hdr headers
    // of each class
    reg [2:0] return_mask = 0;
    integer   visible_hdr = 8;
    integer   turn_class = 0;
    always @(posedge core_clk) begin
        cr_valid <= 0;
        if (return_mask != 0) begin
            while (!return_mask[turn_class])
                turn_class = (turn_class + 1) % 3;
            cr_valid <= 1;
            cr_class <= turn_class;
            turn_class = (turn_class + 1) % 3;
        end
    end
    always @(posedge clk)
        for (m = 0; m < 3; m = m + 1)
            consumed[8*m +: 8] <= credit.sent_hdr[m] - visible_hdr;

    // the updates forced at reset go first, then the waits are counted
    task start_credit;
        begin
            use_credit = 1;
            repeat (300) @(posedge clk);
            for (m = 0; m < 3; m = m + 1) begin
                class_worst[m] = 0;
                class_sent[m] = 0;
                class_wait_sum[m] = 0;
            end
        end
    endtask

    // one ACK from the far end, applied before this returns
    task far_ack(input [7:0] seq);
        begin
            @(posedge clk);
            ack_nak <= 0;
            ack_seq <= seq;
            ack_valid <= 1;
            @(posedge clk);
            while (!ack_take) @(posedge clk);
            ack_valid <= 0;
            repeat (6) @(posedge clk);
        end
    endtask

    task check(input ok, input [8*72-1:0] what);
        if (!ok) begin
            $display("ERROR %0t case %0s: %0s", $time, case_name, what);
            errors = errors + 1;
        end
    endtask

    task wait_idle;
        begin
            while (rd_ptr != wr_ptr || dut.state != 0 || dut.head_valid)
                @(posedge clk);
            repeat (20) @(posedge clk);
        end
    endtask

    // continuous TLP load with ACKs and FC updates made due all along
    integer n, t, a0, f0, s0;
    integer busy_until;
    task soak(input integer frames, input integer len, input integer ack_every, input integer fc_every);
        begin
            busy_until = 0;
            n = 0;
            t = 0;
            while (n < frames) begin
                @(posedge clk);
                t = t + 1;
                if (wr_ptr - rd_ptr < 200) begin
                    push_tlp(len);
                    n = n + 1;
                end
                if (ack_every > 0 && t % ack_every == 0)
                    rcv_ack_seq <= rcv_ack_seq + 1;
                if (fc_every > 0 && t % fc_every == 0 && !fc_req) begin
                    fc_req <= 1;
                    fc_body <= {2'd2, t[7:0], 4'd0, 4'd0, t[7:0]};
                end
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("case=%s", case_name))
            case_name = "order";
        repeat (5) @(posedge clk);
        rst <= 0;
        repeat (20) @(posedge clk);

        if (case_name == "order") begin
            // eight reads queued, then an ACK and an FC made due while the
            // first is on the wire: the reads go back to back, the short
            // frames after them
            for (n = 0; n < 8; n = n + 1)
                push_tlp(0);
            wait (tlps == 1);
            rcv_ack_seq <= rcv_ack_seq + 1;
            fc_req <= 1;
            fc_body <= {2'd2, 8'd20, 4'd0, 12'd20};
            a0 = acks;
            f0 = fcs;
            wait (tlps == 8);
            check(acks == a0 && fcs == f0, "a short frame went between the waiting reads");
            wait_idle;
            check(acks == a0 + 1 && fcs == f0 + 1, "ACK and FC did not follow the reads");

            // short frames due first, reads arriving a little later: one
            // short frame at most is ahead of the first read
            rcv_ack_seq <= rcv_ack_seq + 1;
            fc_req <= 1;
            fc_body <= {2'd1, 8'd9, 4'd0, 12'd9};
            for (n = 0; n < 4; n = n + 1)
                push_tlp(0);
            s0 = acks + fcs;
            a0 = tlps;
            wait (tlps == a0 + 1);
            check(acks + fcs - s0 <= 1, "more than one short frame ahead of a waiting read");
            wait_idle;
        end else if (case_name == "ack_limit") begin
            // longest writes back to back, ACK due all the time, FC updates
            // due now and then: late ACKs go between TLPs, within their bound
            soak(400, 64, 20, 50);
            wait_idle;
            $display("ack_limit: tlps %0d acks %0d fcs %0d, ACK worst %0d, FC worst %0d, late ACKs between TLPs %0d, most short frames between TLPs %0d",
                     tlps, acks, fcs, ack_worst, fc_worst, late_acks_between, most_shorts_between);
            check(late_acks_between > 0, "no ACK went ahead of a waiting TLP");
            check(ack_worst <= ACK_BOUND, "an ACK waited past its bound");
            check(acks >= 400 * 69 / (ACK_BOUND + LONGEST), "too few ACKs under load");
            check(fc_worst <= FC_BOUND, "an FC update waited past its bound");
        end else if (case_name == "turn") begin
            // both ACK and FC late at once under load: never two short
            // frames between TLPs
            soak(300, 64, 3, 1);
            wait_idle;
            $display("turn: tlps %0d acks %0d fcs %0d, ACK worst %0d, FC worst %0d, most short frames between TLPs %0d",
                     tlps, acks, fcs, ack_worst, fc_worst, most_shorts_between);
            check(most_shorts_between <= 1, "two short frames between TLPs under load");
            check(ack_worst <= ACK_BOUND, "an ACK waited past its bound");
            check(fc_worst <= FC_BOUND, "an FC update waited past its bound");
            check(fcs > 300 * 69 / (FC_BOUND + LONGEST), "FC updates held back under load");
        end else if (case_name == "nak") begin
            // a NAK asked for by our receiver goes at the next boundary,
            // ahead of waiting TLPs and straight after a short frame
            for (n = 0; n < 6; n = n + 1)
                push_tlp(16);
            wait (tlps == 1);
            fc_req <= 1;
            fc_body <= {2'd0, 8'd3, 4'd0, 12'd3};
            wait (tlps == 3);
            @(posedge clk) nak_event <= 1;
            @(posedge clk) nak_event <= 0;
            a0 = tlps;
            wait (naks == 1);
            check(tlps == a0, "a waiting TLP went ahead of the NAK");
            wait_idle;

            // a NAK from the far end replays the ring ahead of new TLPs
            auto_ack = 0;
            for (n = 0; n < 3; n = n + 1)
                push_tlp(0);
            wait_idle;
            for (n = 0; n < 12; n = n + 1)
                push_tlp(32);
            wait (tlps == 10 + 1);
            s0 = dut.acked_seq;
            ack_nak <= 1;
            ack_seq <= s0;
            ack_valid <= 1;
            @(posedge clk);
            while (!ack_take) @(posedge clk);
            ack_valid <= 0;
            a0 = replay_starts;
            t = tlps;
            wait (replay_starts == a0 + 1);
            @(posedge clk);
            while (dut.state == 0 || dut.state == 5) @(posedge clk);
            check(dut.state == 6, "the next frame after the far NAK was not the replay");
            check(tlps == t || tlps == t + 1, "new TLPs went ahead of the replay");
            auto_ack = 1;
            wait (tlps >= 10 + 12 + 3);
            wait_idle;
        end else if (case_name == "ack_wrap") begin
            // ACKs are taken only for s with (s - last acked) mod 256 at
            // most (last sent - last acked) mod 256, here across the wrap
            auto_ack = 0;
            for (n = 0; n < 250; n = n + 1) begin
                push_tlp(0);
                if (n % 50 == 49 && n < 200) begin
                    wait_idle;
                    far_ack(dut.next_seq - 1);
                end
            end
            wait_idle;
            far_ack(8'd247);
            check(dut.acked_seq == 8'd247, "ACK 247 not taken");
            for (n = 0; n < 9; n = n + 1)
                push_tlp(0);
            wait_idle;
            check(dut.next_seq == 8'd3, "the sequence did not wrap to 3");
            far_ack(8'd3);
            check(dut.acked_seq == 8'd247, "ACK 3, beyond the last frame sent, was taken");
            far_ack(8'd240);
            check(dut.acked_seq == 8'd247, "ACK 240, behind the last ACK, was taken");
            far_ack(8'd253);
            check(dut.acked_seq == 8'd253, "ACK 253 not taken");
            far_ack(8'd1);
            check(dut.acked_seq == 8'd1, "ACK 1 across the wrap not taken");
            far_ack(8'd2);
            check(dut.acked_seq == 8'd2 && dut.ring_empty, "ACK 2, the last frame sent, not taken");
            far_ack(8'd3);
            check(dut.acked_seq == 8'd2, "ACK 3 taken with nothing outstanding");
            $display("ack_wrap: last acked %0d, next sequence %0d", dut.acked_seq, dut.next_seq);
        end else if (case_name == "landing") begin
            // ACKs due in every cycle and FC updates requested again at once,
            // none of them late, and single reads pushed at every phase of
            // the short frames: a read starts one cycle after it lands, with
            // no short frame starting in between
            t = 0;
            fork
                begin
                    while (t >= 0) begin
                        @(posedge clk);
                        rcv_ack_seq <= rcv_ack_seq + 1;
                        if (!fc_req && !fc_take) begin
                            fc_req <= 1;
                            fc_body <= {2'd1, 8'd9, 4'd0, 12'd9};
                        end
                    end
                end
                begin
                    repeat (100) @(posedge clk);
                    for (n = 0; n < 24; n = n + 1) begin
                        repeat (n + 7) @(posedge clk);
                        push_tlp(0);
                        wait_idle;
                    end
                    t = -1;
                end
            join
            $display("landing: %0d reads, longest delay from landing to start %0d cycles, most short frames started in between %0d",
                     landings, worst_land_delay, most_after_landing);
            check(landings == 24, "not every read was seen landing");
            check(worst_land_delay == 1, "a read started later than one cycle after landing");
            check(most_after_landing == 0, "a short frame that was not late started after a read landed");
        end else if (case_name == "classes") begin
            // all three classes moving under continuous 256-byte writes, each
            // class late by its wait alone: every class gets its updates, the
            // oldest late class first
            start_credit;
            return_mask = 3'b111;
            soak(300, 64, 20, 0);
            return_mask = 0;
            wait_idle;
            $display("classes: tlps %0d, updates P %0d NP %0d Cpl %0d, longest waits %0d %0d %0d cycles (bound %0d), ACK worst %0d",
                     tlps, class_sent[0], class_sent[1], class_sent[2], class_worst[0], class_worst[1], class_worst[2],
                     FC_LIMIT + 3 * CLASS_STEP + 6, ack_worst);
            for (m = 0; m < 3; m = m + 1) begin
                check(class_sent[m] >= 300 * 73 / (3 * CLASS_STEP + 2 * FC_LIMIT), "a class got too few updates");
                check(class_worst[m] <= FC_LIMIT + 3 * CLASS_STEP + 6, "a class waited past the three-class bound");
            end
            check(ack_worst <= ACK_BOUND, "an ACK waited past its bound");
        end else if (case_name == "urgent") begin
            // Cpl returns while the far end sees no Cpl credit, behind writes
            // of 16 DWs: each update goes at the first boundary once 32 cycles
            // have passed since the last one, long before its 64-cycle limit.
            // The refresh every 4,096 cycles makes P and NP due as well, so
            // the longest wait is that of the third class.
            visible_hdr = 0;
            start_credit;
            return_mask = 3'b100;
            soak(300, 16, 0, 0);
            return_mask = 0;
            wait_idle;
            $display("urgent: tlps %0d, Cpl updates %0d, mean wait %0d cycles, longest %0d, most short frames between TLPs %0d",
                     tlps, class_sent[2], class_wait_sum[2] / class_sent[2], class_worst[2], most_shorts_between);
            check(class_wait_sum[2] < class_sent[2] * 48, "urgent updates waited as long as late ones");
            check(class_worst[2] <= 32 + 3 * (2 * 21 + 4) + 6, "an urgent update waited past its bound");
            check(class_sent[2] * 2 * 21 >= 300 * 21 * 9 / 10, "fewer urgent updates than one per two writes");
            check(most_shorts_between <= 1, "two short frames between TLPs");
        end else begin
            $display("ERROR unknown case %0s", case_name);
            errors = errors + 1;
        end

        $display("SUMMARY case=%0s tlps=%0d acks=%0d naks=%0d fcs=%0d replays=%0d ack_worst=%0d fc_worst=%0d",
                 case_name, tlps, acks, naks, fcs, replay_starts, ack_worst, fc_worst);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL timeout");
        $finish;
    end
endmodule
