# pins of tests/cases/io_registers.v, on the sites of constraints/vsw_pins.lpf
LOCATE COMP "ref_clk" SITE "D13";
LOCATE COMP "sdram_clk" SITE "C18";
LOCATE COMP "sdram_cs_n" SITE "E19";
LOCATE COMP "sdram_ras_n" SITE "D19";
LOCATE COMP "sdram_cas_n" SITE "C19";
LOCATE COMP "sdram_we_n" SITE "B19";
LOCATE COMP "sdram_ba[0]" SITE "A16";
LOCATE COMP "sdram_a[0]" SITE "E13";
LOCATE COMP "sdram_dqm[0]" SITE "B17";
LOCATE COMP "sdram_dq[0]" SITE "A2";
LOCATE COMP "sdram_dq[1]" SITE "A3";
