# Unsynchronized crossings

# Clocks, bank 0
LOCATE COMP "clk_a" SITE "B11";
IOBUF PORT "clk_a" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_a" 100 MHZ;
LOCATE COMP "clk_b" SITE "C11";
IOBUF PORT "clk_b" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_b" 125 MHZ;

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
LOCATE COMP "dout[0]" SITE "E13";
IOBUF PORT "dout[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[1]" SITE "A14";
IOBUF PORT "dout[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[2]" SITE "C14";
IOBUF PORT "dout[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[3]" SITE "D14";
IOBUF PORT "dout[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[4]" SITE "E14";
IOBUF PORT "dout[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[5]" SITE "A15";
IOBUF PORT "dout[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[6]" SITE "B15";
IOBUF PORT "dout[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[7]" SITE "C15";
IOBUF PORT "dout[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "flag" SITE "D15";
IOBUF PORT "flag" IO_TYPE=LVCMOS33;

# Snapshot, bank 0
LOCATE COMP "snapshot[0]" SITE "A7";
IOBUF PORT "snapshot[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "snapshot[1]" SITE "A8";
IOBUF PORT "snapshot[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "snapshot[2]" SITE "B6";
IOBUF PORT "snapshot[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "snapshot[3]" SITE "B8";
IOBUF PORT "snapshot[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "snapshot[4]" SITE "B9";
IOBUF PORT "snapshot[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "snapshot[5]" SITE "C6";
IOBUF PORT "snapshot[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "snapshot[6]" SITE "C7";
IOBUF PORT "snapshot[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "snapshot[7]" SITE "C8";
IOBUF PORT "snapshot[7]" IO_TYPE=LVCMOS33;
