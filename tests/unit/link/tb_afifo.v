// vsw_afifo against a pointer model, with drifting clocks, frame commits and resets
`timescale 1ns/1ps
module tb_afifo;
    parameter DEPTH_LOG2 = 4;
    parameter COMMIT     = 1;
    parameter RD_DECODE_REG = 0;
    parameter RD_OUTREG  = 0;
    parameter SEED       = 1;
    parameter STEPS      = 40;

    localparam DEPTH = 1 << DEPTH_LOG2;
    localparam W = 24;
    // how many of its own cycles a side may lag behind the other side's pointer
    localparam LAG = 6;

    reg wr_clk = 0, rd_clk = 0;
    reg wr_rst = 1, rd_rst = 1;
    reg wr_en = 0, wr_commit = 0, wr_rollback = 0, rd_en = 0;
    reg [W-1:0] wr_data = 0;
    wire wr_full, rd_empty;
    wire [DEPTH_LOG2:0] wr_free, rd_count;
    wire [W-1:0] rd_data;

    vsw_afifo #(.WIDTH(W), .DEPTH_LOG2(DEPTH_LOG2), .COMMIT(COMMIT), .RD_DECODE_REG(RD_DECODE_REG),
                .RD_OUTREG(RD_OUTREG)) dut (
        .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_en(wr_en), .wr_data(wr_data),
        .wr_commit(wr_commit), .wr_rollback(wr_rollback), .wr_full(wr_full), .wr_free(wr_free),
        .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_en(rd_en), .rd_data(rd_data),
        .rd_empty(rd_empty), .rd_count(rd_count));

    real wr_half = 4.0, rd_half = 5.3;
    always #(wr_half) wr_clk = !wr_clk;
    always #(rd_half) rd_clk = !rd_clk;

    integer seed = SEED;
    integer errors = 0;

    // model: absolute positions, never wrapped
    reg [W-1:0] expect_mem [0:65535];
    integer wr_pos = 0, pub_pos = 0, rd_pos = 0;
    integer free_basis = 0;
    integer rd_seen [0:LAG];
    integer pub_seen [0:LAG];
    // flags are only compared with the model once both resets have passed the synchronizers
    real calm_at = 200.0;
    integer k;
    integer free_now;

    // coverage
    integer n_writes = 0, n_reads = 0, n_full = 0, n_empty = 0;
    integer n_commits = 0, n_rollbacks = 0, n_resets = 0;

    // read and write phases, so each side sometimes stalls and the flags settle
    integer phase = 0;
    always #(997) phase = ($random(seed) & 3);

    task fail(input [8*40-1:0] what, input integer a, input integer b);
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("ERROR %0t %0s (%0d, %0d)", $time, what, a, b);
        end
    endtask

    // write side
    reg write_now, roll_now, commit_now;
    always @(posedge wr_clk) begin
        #0.2;
        for (k = LAG; k > 0; k = k - 1)
            rd_seen[k] = rd_seen[k - 1];
        rd_seen[0] = rd_pos;

        if (wr_rst) begin
            if (!wr_full)
                fail("full low in write reset", 0, 0);
            wr_en = 0;
            wr_commit = 0;
            wr_rollback = 0;
        end else begin
            if (wr_full)
                n_full = n_full + 1;

            // nothing written past the reader, and full only when it was full a few cycles ago
            if (!wr_full && wr_pos - rd_pos >= DEPTH && !rd_rst)
                fail("full low with the FIFO full", wr_pos, rd_pos);
            if ($realtime > calm_at && wr_full && wr_pos - rd_seen[LAG] < DEPTH)
                fail("full high with room", wr_pos, rd_seen[LAG]);

            // free counts every write up to the last cycle
            free_now = wr_free;
            if ($realtime > calm_at) begin
                if (free_now > DEPTH - (free_basis - rd_pos))
                    fail("free above the model", free_now, DEPTH - (free_basis - rd_pos));
                if (free_now < DEPTH - (free_basis - rd_seen[LAG]))
                    fail("free below the model", free_now, DEPTH - (free_basis - rd_seen[LAG]));
            end

            write_now  = (phase != 1) && (($random(seed) & 3) != 0);
            roll_now   = COMMIT != 0 && (($random(seed) & 31) == 0);
            commit_now = COMMIT != 0 && (($random(seed) & 7) == 0);
            wr_en       = write_now;
            wr_data     = $random(seed);
            wr_rollback = roll_now;
            wr_commit   = commit_now;

            if (write_now && !wr_full) begin
                expect_mem[wr_pos & 16'hFFFF] = wr_data;
                wr_pos = wr_pos + 1;
                n_writes = n_writes + 1;
            end
            free_basis = wr_pos;
            if (COMMIT == 0) begin
                pub_pos = wr_pos;
            end else if (roll_now) begin
                wr_pos = pub_pos;
                n_rollbacks = n_rollbacks + 1;
            end else if (commit_now) begin
                pub_pos = wr_pos;
                n_commits = n_commits + 1;
            end
        end
    end

    // read side, data checked RD_OUTREG + 1 cycles after its take
    reg took = 0, took_late = 0;
    reg [W-1:0] took_expect, took_late_expect;
    always @(posedge rd_clk) begin
        #0.2;
        for (k = LAG; k > 0; k = k - 1)
            pub_seen[k] = pub_seen[k - 1];
        pub_seen[0] = pub_pos;

        if (RD_OUTREG == 0) begin
            if (took && !rd_rst && rd_data !== took_expect)
                fail("read data", rd_data, took_expect);
        end else begin
            if (took_late && !rd_rst && rd_data !== took_late_expect)
                fail("read data", rd_data, took_late_expect);
            took_late = took;
            took_late_expect = took_expect;
        end
        took = 0;

        if (rd_rst) begin
            if (!rd_empty)
                fail("empty low in read reset", 0, 0);
            rd_en = 0;
        end else begin
            if (rd_empty)
                n_empty = n_empty + 1;

            if (!rd_empty && pub_pos - rd_pos <= 0 && !wr_rst)
                fail("empty low with nothing published", pub_pos, rd_pos);
            if ($realtime > calm_at && rd_empty && pub_seen[LAG] - rd_pos > 0)
                fail("empty high with data", pub_seen[LAG], rd_pos);

            rd_en = (phase != 2) && (($random(seed) & 3) != 0);
            if (rd_en && !rd_empty) begin
                took = 1;
                took_expect = expect_mem[rd_pos & 16'hFFFF];
                rd_pos = rd_pos + 1;
                n_reads = n_reads + 1;
            end
        end
    end

    // resets of both sides together, released at different times
    task reset_both;
        begin
            @(posedge wr_clk);
            #1.3;
            calm_at = 1.0e12;
            wr_rst = 1;
            rd_rst = 1;
            #(20 + ($random(seed) & 31));
            wr_pos = 0;
            pub_pos = 0;
            rd_pos = 0;
            free_basis = 0;
            for (k = 0; k <= LAG; k = k + 1) begin
                rd_seen[k] = 0;
                pub_seen[k] = 0;
            end
            n_resets = n_resets + 1;
            if ($random(seed) & 1) begin
                wr_rst = 0;
                #(3 + ($random(seed) & 15)) rd_rst = 0;
            end else begin
                rd_rst = 0;
                #(3 + ($random(seed) & 15)) wr_rst = 0;
            end
            calm_at = $realtime + 150.0;
        end
    endtask

    integer step;
    initial begin
        for (k = 0; k <= LAG; k = k + 1) begin
            rd_seen[k] = 0;
            pub_seen[k] = 0;
        end
        #35 wr_rst = 0;
        #12 rd_rst = 0;
        for (step = 0; step < STEPS; step = step + 1) begin
            #(8000);
            wr_half = 2.5 + (($random(seed) & 255) / 64.0);
            rd_half = 2.5 + (($random(seed) & 255) / 64.0);
            if (($random(seed) & 7) == 0)
                reset_both;
        end
        $display("SUMMARY depth=%0d commit=%0d rd_decode_reg=%0d rd_outreg=%0d writes=%0d reads=%0d full=%0d empty=%0d commits=%0d rollbacks=%0d resets=%0d errors=%0d",
                 DEPTH, COMMIT, RD_DECODE_REG, RD_OUTREG, n_writes, n_reads, n_full, n_empty, n_commits, n_rollbacks,
                 n_resets, errors);
        if (errors == 0)
            $display("PASS");
        $finish;
    end
endmodule
