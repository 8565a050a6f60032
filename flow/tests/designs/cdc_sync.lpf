# Synchronized crossings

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

# Inputs, bank 1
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
LOCATE COMP "din_valid" SITE "C13";
IOBUF PORT "din_valid" IO_TYPE=LVCMOS33;
LOCATE COMP "strobe" SITE "D13";
IOBUF PORT "strobe" IO_TYPE=LVCMOS33;

# Outputs, banks 0 and 1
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
LOCATE COMP "dout_valid" SITE "D15";
IOBUF PORT "dout_valid" IO_TYPE=LVCMOS33;
LOCATE COMP "flag" SITE "E15";
IOBUF PORT "flag" IO_TYPE=LVCMOS33;
LOCATE COMP "ack" SITE "A16";
IOBUF PORT "ack" IO_TYPE=LVCMOS33;
LOCATE COMP "pulse_count[0]" SITE "E6";
IOBUF PORT "pulse_count[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "pulse_count[1]" SITE "D6";
IOBUF PORT "pulse_count[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "pulse_count[2]" SITE "E7";
IOBUF PORT "pulse_count[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "pulse_count[3]" SITE "D7";
IOBUF PORT "pulse_count[3]" IO_TYPE=LVCMOS33;

# Snapshot and block RAM outputs, banks 0 and 1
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
LOCATE COMP "wide_fold[0]" SITE "C9";
IOBUF PORT "wide_fold[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "wide_fold[1]" SITE "C10";
IOBUF PORT "wide_fold[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "wide_fold[2]" SITE "D8";
IOBUF PORT "wide_fold[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "wide_fold[3]" SITE "D9";
IOBUF PORT "wide_fold[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "wide_fold[4]" SITE "D10";
IOBUF PORT "wide_fold[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "wide_fold[5]" SITE "E8";
IOBUF PORT "wide_fold[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "wide_fold[6]" SITE "E9";
IOBUF PORT "wide_fold[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "wide_fold[7]" SITE "E10";
IOBUF PORT "wide_fold[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "wide_fold[8]" SITE "D11";
IOBUF PORT "wide_fold[8]" IO_TYPE=LVCMOS33;
