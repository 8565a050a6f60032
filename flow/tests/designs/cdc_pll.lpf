# PLL lock and phase control crossings

# Clocks, banks 0 and 7
LOCATE COMP "clk_a" SITE "B11";
IOBUF PORT "clk_a" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_a" 100 MHZ;
LOCATE COMP "clk_ref" SITE "A4";
IOBUF PORT "clk_ref" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_ref" 25 MHZ;
FREQUENCY NET "clk_p" 75 MHZ;
LOCATE COMP "rst_n" SITE "B5";
IOBUF PORT "rst_n" IO_TYPE=LVCMOS25;

# Phase control inputs
LOCATE COMP "step" SITE "E11";
IOBUF PORT "step" IO_TYPE=LVCMOS33;
LOCATE COMP "dir" SITE "B12";
IOBUF PORT "dir" IO_TYPE=LVCMOS33;
LOCATE COMP "arm" SITE "C12";
IOBUF PORT "arm" IO_TYPE=LVCMOS33;

# Outputs
LOCATE COMP "locked" SITE "D12";
IOBUF PORT "locked" IO_TYPE=LVCMOS33;
LOCATE COMP "status" SITE "E12";
IOBUF PORT "status" IO_TYPE=LVCMOS33;
LOCATE COMP "count[0]" SITE "A12";
IOBUF PORT "count[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "count[1]" SITE "A13";
IOBUF PORT "count[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "count[2]" SITE "B13";
IOBUF PORT "count[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "count[3]" SITE "C13";
IOBUF PORT "count[3]" IO_TYPE=LVCMOS33;
