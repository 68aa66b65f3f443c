# SDRAM pins of the iologic_pass and iologic_fail netlists
LOCATE COMP "clk" SITE "P3";
LOCATE COMP "sdram_cke" SITE "A2";
LOCATE COMP "sdram_a[0]" SITE "A3";
LOCATE COMP "sdram_a[1]" SITE "B4";
LOCATE COMP "sdram_dq" SITE "A4";
