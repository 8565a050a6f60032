# Skewed capture clock

# Clock, bank 0
LOCATE COMP "clk" SITE "B11";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk" 100 MHZ;

# Data, bank 1
LOCATE COMP "din[0]" SITE "E11";
IOBUF PORT "din[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "din[1]" SITE "B12";
IOBUF PORT "din[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "din[2]" SITE "C12";
IOBUF PORT "din[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "din[3]" SITE "D12";
IOBUF PORT "din[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[0]" SITE "E12";
IOBUF PORT "dout[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[1]" SITE "A12";
IOBUF PORT "dout[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[2]" SITE "A13";
IOBUF PORT "dout[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[3]" SITE "B13";
IOBUF PORT "dout[3]" IO_TYPE=LVCMOS33;
