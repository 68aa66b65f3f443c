// Device clocking: four PLLs from the 100 MHz reference and one reset per domain.
// An edge clock reaches ODDRX2F only through dedicated routing from a PLL at
// its own side, so each edge gets its own 240 MHz PLL. The core and SDRAM
// clocks get one each, because 75 MHz and 240 MHz share no VCO inside 400 to
// 800 MHz, nor do 90 MHz and 100 MHz, and the grade choice then touches the
// core PLL alone.

module vsw_clocks #(
    parameter CORE_MHZ = 90
) (
    input  wire ref_clk,
    input  wire board_rst_n,

    output wire ref_rst_left,
    output wire ref_rst_right,
    output wire ref_rst_north,

    output wire tx_eclk_left,
    output wire tx_eclk_right,
    output wire tx_locked_left,
    output wire tx_locked_right,

    output wire core_clk,
    output wire core_rst_west,
    output wire core_rst_east,
    output wire core_rst_centre,
    output wire core_rst_compiler,
    output wire core_rst_north,

    output wire sdram_clk,
    output wire sdram_rst,
    output wire sdram_clk_pin
);
    // Unused PLL pins are left open, as in the vendor's own instances.
    /* verilator lint_off PINCONNECTEMPTY */

    // transmit edge clocks, VCO 480 MHz
    wire [1:0] tx_lock;
    wire [1:0] tx_eclk;

    genvar side;
    generate
        for (side = 0; side < 2; side = side + 1) begin : tx_edge
            EHXPLLL #(
                .CLKI_DIV(5),
                .CLKFB_DIV(12),
                .CLKOP_DIV(2),
                .CLKOP_CPHASE(0),
                .CLKOP_FPHASE(0),
                .CLKOP_ENABLE("ENABLED"),
                .FEEDBK_PATH("CLKOP")
            ) tx_pll (
                .CLKI(ref_clk), .CLKFB(tx_eclk[side]), .RST(1'b0), .STDBY(1'b0),
                .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
                .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0),
                .ENCLKOP(), .ENCLKOS(), .ENCLKOS2(), .ENCLKOS3(),
                .CLKOP(tx_eclk[side]), .CLKOS(), .CLKOS2(), .CLKOS3(),
                .LOCK(tx_lock[side]), .INTLOCK(), .REFCLK(), .CLKINTFB()
            );
        end
    endgenerate

    assign tx_eclk_left  = tx_eclk[0];
    assign tx_eclk_right = tx_eclk[1];

    // core clock, VCO 630 MHz for 90 MHz and 600 MHz for 75 MHz
    localparam CORE_INPUT_DIV = (CORE_MHZ == 75) ? 4 : 10;
    localparam CORE_FEEDBACK_DIV = (CORE_MHZ == 75) ? 3 : 9;
    localparam CORE_OUTPUT_DIV = (CORE_MHZ == 75) ? 8 : 7;
    localparam CORE_PHASE = (CORE_MHZ == 75) ? 4 : 3;

    generate
        if (CORE_MHZ != 75 && CORE_MHZ != 90) begin : bad_core_mhz
            vsw_clocks_core_mhz_must_be_75_or_90 stop ();
        end
    endgenerate

    wire core_lock;

    EHXPLLL #(
        .CLKI_DIV(CORE_INPUT_DIV),
        .CLKFB_DIV(CORE_FEEDBACK_DIV),
        .CLKOP_DIV(CORE_OUTPUT_DIV),
        .CLKOP_CPHASE(CORE_PHASE),
        .CLKOP_FPHASE(0),
        .CLKOP_ENABLE("ENABLED"),
        .FEEDBK_PATH("CLKOP")
    ) core_pll (
        .CLKI(ref_clk), .CLKFB(core_clk), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0),
        .ENCLKOP(), .ENCLKOS(), .ENCLKOS2(), .ENCLKOS3(),
        .CLKOP(core_clk), .CLKOS(), .CLKOS2(), .CLKOS3(),
        .LOCK(core_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // SDRAM clock, VCO 600 MHz
    wire sdram_lock;

    EHXPLLL #(
        .CLKI_DIV(1),
        .CLKFB_DIV(1),
        .CLKOP_DIV(6),
        .CLKOP_CPHASE(2),
        .CLKOP_FPHASE(0),
        .CLKOP_ENABLE("ENABLED"),
        .FEEDBK_PATH("CLKOP")
    ) sdram_pll (
        .CLKI(ref_clk), .CLKFB(sdram_clk), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0),
        .ENCLKOP(), .ENCLKOS(), .ENCLKOS2(), .ENCLKOS3(),
        .CLKOP(sdram_clk), .CLKOS(), .CLKOS2(), .CLKOS3(),
        .LOCK(sdram_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    /* verilator lint_on PINCONNECTEMPTY */

    // The SDRAM pin clock is inverted through this IOLOGIC register, and the
    // commands and data leave through IOLOGIC output registers on the same
    // clock, so its rising edge sits mid-way through their valid window
    // whatever the pad delay. Read data is captured at the edge CAS latency
    // plus one after the READ leaves its pin register.
    ODDRX1F sdram_clock_out (
        .SCLK(sdram_clk),
        .RST(sdram_rst),
        .D0(1'b0),
        .D1(1'b1),
        .Q(sdram_clk_pin)
    );

    // resets
    // The board reset and a core PLL out of lock reset everything. The SDRAM
    // PLL resets its own domain only, and each transmit PLL only its edge's
    // transmit domain (inside vsw_phy_tx, after the link layer has frozen its
    // retained state), so each of those domains can be reset alone.
    wire reset_any = ~board_rst_n | ~core_lock;
    wire reset_sdram = reset_any | ~sdram_lock;

    assign tx_locked_left  = tx_lock[0];
    assign tx_locked_right = tx_lock[1];

    // One synchronizer per region and per edge, each placed beside the logic
    // it resets. A single net across the die misses the release by up to a
    // cycle, so the releases may differ by a cycle between regions and every
    // unit boundary tolerates that.
    vsw_reset_sync ref_reset_left (.clk(ref_clk), .rst_in(reset_any), .rst_out(ref_rst_left));
    vsw_reset_sync ref_reset_right (.clk(ref_clk), .rst_in(reset_any), .rst_out(ref_rst_right));
    vsw_reset_sync ref_reset_north (.clk(ref_clk), .rst_in(reset_any), .rst_out(ref_rst_north));

    vsw_reset_sync core_reset_west (.clk(core_clk), .rst_in(reset_any), .rst_out(core_rst_west));
    vsw_reset_sync core_reset_east (.clk(core_clk), .rst_in(reset_any), .rst_out(core_rst_east));
    vsw_reset_sync core_reset_centre (.clk(core_clk), .rst_in(reset_any), .rst_out(core_rst_centre));
    vsw_reset_sync core_reset_compiler (.clk(core_clk), .rst_in(reset_any), .rst_out(core_rst_compiler));
    vsw_reset_sync core_reset_north (.clk(core_clk), .rst_in(reset_any), .rst_out(core_rst_north));

    vsw_reset_sync sdram_reset (
        .clk(sdram_clk),
        .rst_in(reset_sdram),
        .rst_out(sdram_rst)
    );
endmodule
