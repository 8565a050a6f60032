# Accumulator pipeline with a constraint on a net that does not exist

LOCATE COMP "clk" SITE "B11";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk" 100 MHZ;
FREQUENCY NET "acc_clk" 100 MHZ;

LOCATE COMP "rst_n" SITE "C11";
IOBUF PORT "rst_n" IO_TYPE=LVCMOS33;

# Data, banks 0 and 1
LOCATE COMP "din[0]" SITE "E11";
IOBUF PORT "din[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "din[1]" SITE "B12";
IOBUF PORT "din[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "din[2]" SITE "C12";
IOBUF PORT "din[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "din[3]" SITE "D12";
IOBUF PORT "din[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "din[4]" SITE "E12";
IOBUF PORT "din[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "din[5]" SITE "A12";
IOBUF PORT "din[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "din[6]" SITE "A13";
IOBUF PORT "din[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "din[7]" SITE "B13";
IOBUF PORT "din[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[0]" SITE "C13";
IOBUF PORT "dout[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[1]" SITE "D13";
IOBUF PORT "dout[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[2]" SITE "E13";
IOBUF PORT "dout[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[3]" SITE "A14";
IOBUF PORT "dout[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[4]" SITE "C14";
IOBUF PORT "dout[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[5]" SITE "D14";
IOBUF PORT "dout[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[6]" SITE "E14";
IOBUF PORT "dout[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[7]" SITE "A15";
IOBUF PORT "dout[7]" IO_TYPE=LVCMOS33;
