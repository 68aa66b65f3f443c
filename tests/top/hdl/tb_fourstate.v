// Four-state watch on the top-level testbench: unknown pins and handshakes
`timescale 1ps/1ps

module tb_fourstate #(
    parameter CORE_MHZ = 90
) ();
    tb_top #(.CORE_MHZ(CORE_MHZ)) bench ();

    // Every domain has left reset once. The watch starts there and never
    // stops, so a domain reset later on is watched too.
    wire resets = bench.dut.core_rst_west | bench.dut.core_rst_east | bench.dut.core_rst_centre |
                  bench.dut.core_rst_compiler | bench.dut.core_rst_north |
                  bench.dut.host_rx_rst | bench.dut.host_tx_rst |
                  bench.dut.soc_rx_rst | bench.dut.soc_tx_rst | bench.dut.sdram_rst;

    reg     armed = 1'b0;
    time    armed_ps = 0;
    integer unknowns = 0;
    integer core_samples = 0;
    integer pin_samples = 0;
    integer word_samples = 0;
    integer sdram_samples = 0;

    always @(posedge bench.dut.core_clk)
        if (!armed && bench.board_rst_n === 1'b1 && resets === 1'b0) begin
            armed    <= 1'b1;
            armed_ps <= $time;
            $display("fourstate: every domain out of reset at %0t ps", $time);
        end

    // first time and count of each signal seen unknown
    localparam MAX_NAMES = 64;
    reg [8*24-1:0] seen_name [0:MAX_NAMES-1];
    integer        seen_count [0:MAX_NAMES-1];
    time           seen_first [0:MAX_NAMES-1];
    integer        names = 0;
    integer        index;
    integer        found;

    task check(input [8*24-1:0] name, input [63:0] value, input [63:0] width_mask);
        if (^(value & width_mask) === 1'bx) begin
            unknowns = unknowns + 1;
            found = -1;
            for (index = 0; index < names; index = index + 1)
                if (seen_name[index] == name)
                    found = index;
            if (found < 0 && names < MAX_NAMES) begin
                found = names;
                names = names + 1;
                seen_name[found]  = name;
                seen_count[found] = 0;
                seen_first[found] = $time;
                $display("fourstate: %0t ps %0s unknown (%b)", $time, name, value & width_mask);
            end
            if (found >= 0)
                seen_count[found] = seen_count[found] + 1;
        end
    endtask

    final
        for (index = 0; index < names; index = index + 1)
            $display("fourstate: %0s unknown in %0d samples from %0t ps",
                     seen_name[index], seen_count[index], seen_first[index]);

    // core handshakes and the LEDs
    always @(posedge bench.dut.core_clk) if (armed) begin
        core_samples = core_samples + 1;
        check("led", bench.led, 64'hF);
        check("host_rxh_valid", bench.dut.host_rxh_valid, 1);
        check("host_rxh_ready", bench.dut.host_rxh_ready, 1);
        check("host_rxp_valid", bench.dut.host_rxp_valid, 1);
        check("host_rxp_ready", bench.dut.host_rxp_ready, 1);
        check("soc_rxh_valid", bench.dut.soc_rxh_valid, 1);
        check("soc_rxh_ready", bench.dut.soc_rxh_ready, 1);
        check("soc_rxp_valid", bench.dut.soc_rxp_valid, 1);
        check("soc_rxp_ready", bench.dut.soc_rxp_ready, 1);
        check("cfg_req_valid", bench.dut.cfg_req_valid, 1);
        check("cfg_cpl_valid", bench.dut.cfg_cpl_valid, 1);
        check("cfg_cpl_ready", bench.dut.cfg_cpl_ready, 1);
        check("dq_enq_valid", bench.dut.dq_enq_valid, 1);
        check("pq_enq_valid", bench.dut.pq_enq_valid, 1);
        check("uq_enq_valid", bench.dut.uq_enq_valid, 1);
        check("dqi_enq_valid", bench.dut.dqi_enq_valid, 1);
        check("dqi_enq_ready", bench.dut.dqi_enq_ready, 1);
        if (bench.dut.dqi_enq_valid === 1'b1)
            check("dqi_enq_ready (valid)", bench.dut.dqi_enq_ready, 1);
        check("pqi_enq_valid", bench.dut.pqi_enq_valid, 1);
        check("pqi_enq_ready", bench.dut.pqi_enq_ready, 1);
        check("uqi_enq_valid", bench.dut.uqi_enq_valid, 1);
        check("uqi_enq_ready", bench.dut.uqi_enq_ready, 1);
        if (bench.dut.uqi_enq_valid === 1'b1)
            check("uqi_enq_ready (valid)", bench.dut.uqi_enq_ready, 1);
        check("dn_alloc_valid", bench.dut.dn_alloc_valid, 1);
        check("dn_alloc_ready", bench.dut.dn_alloc_ready, 1);
        check("up_alloc_valid", bench.dut.up_alloc_valid, 1);
        check("up_alloc_ready", bench.dut.up_alloc_ready, 1);
        check("cm_valid", bench.dut.cm_valid, 1);
        check("cm_ready", bench.dut.cm_ready, 1);
        check("match_valid", bench.dut.match_valid, 1);
        check("match_rsp_valid", bench.dut.match_rsp_valid, 1);
        check("trk_rel_valid", bench.dut.trk_rel_valid, 1);
        check("trk_rel_ready", bench.dut.trk_rel_ready, 1);
        check("local_cpl_valid", bench.dut.local_cpl_valid, 1);
        check("dq_out_hvalid", bench.dut.dq_out_hvalid, 1);
        check("dq_out_hready", bench.dut.dq_out_hready, 1);
        check("dq_out_pvalid", bench.dut.dq_out_pvalid, 1);
        check("dq_out_pready", bench.dut.dq_out_pready, 1);
        check("uq_out_hvalid", bench.dut.uq_out_hvalid, 1);
        check("uq_out_hready", bench.dut.uq_out_hready, 1);
        check("uq_out_pvalid", bench.dut.uq_out_pvalid, 1);
        check("uq_out_pready", bench.dut.uq_out_pready, 1);
        check("host_fh_valid", bench.dut.host_fh_valid, 1);
        check("host_fh_ready", bench.dut.host_fh_ready, 1);
        check("host_fp_valid", bench.dut.host_fp_valid, 1);
        check("host_fp_ready", bench.dut.host_fp_ready, 1);
        check("host_fc_valid", bench.dut.host_fc_valid, 1);
        check("host_fc_ready", bench.dut.host_fc_ready, 1);
        check("soc_fc_valid", bench.dut.soc_fc_valid, 1);
        check("soc_fc_ready", bench.dut.soc_fc_ready, 1);
        check("host_rel_valid", bench.dut.host_rel_valid, 1);
        check("host_rel_ready", bench.dut.host_rel_ready, 1);
        check("rb_valid", bench.dut.rb_valid, 1);
        check("rb_ack", bench.dut.rb_ack, 1);
        check("rr_valid", bench.dut.rr_valid, 1);
        check("rr_ready", bench.dut.rr_ready, 1);
        check("sc_valid", bench.dut.sc_valid, 1);
        check("sc_ready", bench.dut.sc_ready, 1);
        check("ts_valid", bench.dut.ts_valid, 1);
        check("ts_ready", bench.dut.ts_ready, 1);
    end

    // link word clocks
    always @(posedge bench.dut.host_rxc) if (armed) begin
        word_samples = word_samples + 1;
        check("host_rx_word_valid", bench.dut.host_rx_word_valid, 1);
        check("host_rx_link_up", bench.dut.host_rx_link_up, 1);
        check("host_rxs_valid", bench.dut.host_rxs_valid, 1);
    end

    always @(posedge bench.dut.soc_rxc) if (armed) begin
        check("soc_rx_word_valid", bench.dut.soc_rx_word_valid, 1);
        check("soc_rx_link_up", bench.dut.soc_rx_link_up, 1);
        check("soc_rxs_valid", bench.dut.soc_rxs_valid, 1);
    end

    always @(posedge bench.dut.host_txc) if (armed)
        check("host_tx_ready", bench.dut.host_tx_ready, 1);

    always @(posedge bench.dut.soc_txc) if (armed)
        check("soc_tx_ready", bench.dut.soc_tx_ready, 1);

    // Lane pins change on both edges of the edge clock, so each bit is
    // sampled a quarter of the edge-clock period after its edge.
    localparam BIT_SAMPLE_PS = 1000;

    always @(bench.dut.tx_eclk_left) if (armed) begin
        #(BIT_SAMPLE_PS);
        pin_samples = pin_samples + 1;
        check("host_tx_clk", bench.host_tx_clk, 1);
        check("host_tx_d", bench.host_tx_d, 64'hFF);
    end

    always @(bench.dut.tx_eclk_right) if (armed) begin
        #(BIT_SAMPLE_PS);
        check("soc_tx_clk", bench.soc_tx_clk, 1);
        check("soc_tx_d", bench.soc_tx_d, 64'hFF);
        check("soc_tx_side", bench.soc_tx_side, 64'h3);
    end

    // SDRAM pins mid-cycle, the data bus only while we drive it
    always @(negedge bench.dut.sdram_domain_clk) if (armed) begin
        sdram_samples = sdram_samples + 1;
        check("sdram_clk", bench.sdram_clk, 1);
        check("sdram_cke", bench.sdram_cke, 1);
        check("sdram_cs_n", bench.sdram_cs_n, 1);
        check("sdram_ras_n", bench.sdram_ras_n, 1);
        check("sdram_cas_n", bench.sdram_cas_n, 1);
        check("sdram_we_n", bench.sdram_we_n, 1);
        check("sdram_ba", bench.sdram_ba, 64'h3);
        check("sdram_a", bench.sdram_a, 64'hFFF);
        check("sdram_dqm", bench.sdram_dqm, 64'hF);
        check("dq_release", bench.dut.trace.controller.dq_release, 64'hFFFF_FFFF);
        if (bench.dut.trace.controller.dq_release === 32'h0000_0000)
            check("sdram_dq", bench.sdram_dq, 64'hFFFF_FFFF);
    end
endmodule
