# lipper-ba pin, I/O standard and clock constraints

# Banks 2, 3, 6 and 7 run at VCCIO 2.5 V, banks 0, 1 and 8 at 3.3 V.
# Every LVDS pair is constrained on its true pin; the complement pin is implied.
# Bank 8 pins R2, T2, V2, W1, W2 and Y2 stay with the SPI configuration flash.

# Reference clock and reset, bank 7
LOCATE COMP "clk_25m" SITE "A4";
IOBUF PORT "clk_25m" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_25m" 25 MHZ;
LOCATE COMP "rst_n" SITE "B5";
IOBUF PORT "rst_n" IO_TYPE=LVCMOS25 PULLMODE=UP;

# Internal clocks from the PLLs, edge clocks per bank
FREQUENCY NET "tx_eclk[0]" 300 MHZ;
FREQUENCY NET "tx_eclk[1]" 300 MHZ;
FREQUENCY NET "tx_clk_left" 150 MHZ;
FREQUENCY NET "tx_eclk[2]" 300 MHZ;
FREQUENCY NET "tx_eclk[3]" 300 MHZ;
FREQUENCY NET "tx_clk_right" 150 MHZ;
FREQUENCY NET "engine_clk" 90 MHZ;
FREQUENCY NET "sd_clk" 133.333 MHZ;
FREQUENCY NET "sd_pin_clk" 133.333 MHZ;

# Radio 0, bank 7, edge clock 0
LOCATE COMP "radio0_rx_clk" SITE "F2";
IOBUF PORT "radio0_rx_clk" IO_TYPE=LVDS;
FREQUENCY PORT "radio0_rx_clk" 300 MHZ;
FREQUENCY NET "rx_clk[0]" 150 MHZ;
LOCATE COMP "radio0_rx_d[0]" SITE "H5";
IOBUF PORT "radio0_rx_d[0]" IO_TYPE=LVDS;
LOCATE COMP "radio0_rx_d[1]" SITE "D2";
IOBUF PORT "radio0_rx_d[1]" IO_TYPE=LVDS;
LOCATE COMP "radio0_tx_clk" SITE "H4";
IOBUF PORT "radio0_tx_clk" IO_TYPE=LVDS;
LOCATE COMP "radio0_tx_d[0]" SITE "G3";
IOBUF PORT "radio0_tx_d[0]" IO_TYPE=LVDS;
LOCATE COMP "radio0_tx_d[1]" SITE "C1";
IOBUF PORT "radio0_tx_d[1]" IO_TYPE=LVDS;

# Radio 1, bank 6, edge clock 1
LOCATE COMP "radio1_rx_clk" SITE "H2";
IOBUF PORT "radio1_rx_clk" IO_TYPE=LVDS;
FREQUENCY PORT "radio1_rx_clk" 300 MHZ;
FREQUENCY NET "rx_clk[1]" 150 MHZ;
LOCATE COMP "radio1_rx_d[0]" SITE "J3";
IOBUF PORT "radio1_rx_d[0]" IO_TYPE=LVDS;
LOCATE COMP "radio1_rx_d[1]" SITE "H1";
IOBUF PORT "radio1_rx_d[1]" IO_TYPE=LVDS;
LOCATE COMP "radio1_tx_clk" SITE "J4";
IOBUF PORT "radio1_tx_clk" IO_TYPE=LVDS;
LOCATE COMP "radio1_tx_d[0]" SITE "G2";
IOBUF PORT "radio1_tx_d[0]" IO_TYPE=LVDS;
LOCATE COMP "radio1_tx_d[1]" SITE "K2";
IOBUF PORT "radio1_tx_d[1]" IO_TYPE=LVDS;

# Radio 2, bank 2, edge clock 0
LOCATE COMP "radio2_rx_clk" SITE "J20";
IOBUF PORT "radio2_rx_clk" IO_TYPE=LVDS;
FREQUENCY PORT "radio2_rx_clk" 300 MHZ;
FREQUENCY NET "rx_clk[2]" 150 MHZ;
LOCATE COMP "radio2_rx_d[0]" SITE "J18";
IOBUF PORT "radio2_rx_d[0]" IO_TYPE=LVDS;
LOCATE COMP "radio2_rx_d[1]" SITE "F20";
IOBUF PORT "radio2_rx_d[1]" IO_TYPE=LVDS;
LOCATE COMP "radio2_tx_clk" SITE "G19";
IOBUF PORT "radio2_tx_clk" IO_TYPE=LVDS;
LOCATE COMP "radio2_tx_d[0]" SITE "J19";
IOBUF PORT "radio2_tx_d[0]" IO_TYPE=LVDS;
LOCATE COMP "radio2_tx_d[1]" SITE "E20";
IOBUF PORT "radio2_tx_d[1]" IO_TYPE=LVDS;

# Radio 3, bank 3, edge clock 1
LOCATE COMP "radio3_rx_clk" SITE "L19";
IOBUF PORT "radio3_rx_clk" IO_TYPE=LVDS;
FREQUENCY PORT "radio3_rx_clk" 300 MHZ;
FREQUENCY NET "rx_clk[3]" 150 MHZ;
LOCATE COMP "radio3_rx_d[0]" SITE "L18";
IOBUF PORT "radio3_rx_d[0]" IO_TYPE=LVDS;
LOCATE COMP "radio3_rx_d[1]" SITE "N18";
IOBUF PORT "radio3_rx_d[1]" IO_TYPE=LVDS;
LOCATE COMP "radio3_tx_clk" SITE "L16";
IOBUF PORT "radio3_tx_clk" IO_TYPE=LVDS;
LOCATE COMP "radio3_tx_d[0]" SITE "L20";
IOBUF PORT "radio3_tx_d[0]" IO_TYPE=LVDS;
LOCATE COMP "radio3_tx_d[1]" SITE "N16";
IOBUF PORT "radio3_tx_d[1]" IO_TYPE=LVDS;

# Status LEDs, bank 6
LOCATE COMP "led[0]" SITE "M4";
LOCATE COMP "led[1]" SITE "N5";
LOCATE COMP "led[2]" SITE "N4";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "led[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "led[2]" IO_TYPE=LVCMOS25;

# SDRAM clock, bank 1
LOCATE COMP "sdram_clk" SITE "D11";
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# SDRAM command and address, bank 0
LOCATE COMP "sdram_cke" SITE "B6";
LOCATE COMP "sdram_cs_n" SITE "C9";
LOCATE COMP "sdram_ras_n" SITE "D10";
LOCATE COMP "sdram_cas_n" SITE "E10";
LOCATE COMP "sdram_we_n" SITE "B9";
LOCATE COMP "sdram_dqm" SITE "C10";
LOCATE COMP "sdram_ba[0]" SITE "D9";
LOCATE COMP "sdram_ba[1]" SITE "E9";
LOCATE COMP "sdram_a[0]" SITE "E6";
LOCATE COMP "sdram_a[1]" SITE "D6";
LOCATE COMP "sdram_a[2]" SITE "E7";
LOCATE COMP "sdram_a[3]" SITE "D7";
LOCATE COMP "sdram_a[4]" SITE "C6";
LOCATE COMP "sdram_a[5]" SITE "C7";
LOCATE COMP "sdram_a[6]" SITE "E8";
LOCATE COMP "sdram_a[7]" SITE "D8";
LOCATE COMP "sdram_a[8]" SITE "C8";
LOCATE COMP "sdram_a[9]" SITE "B8";
LOCATE COMP "sdram_a[10]" SITE "A7";
LOCATE COMP "sdram_a[11]" SITE "A8";
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# SDRAM data, bank 1
LOCATE COMP "sdram_dq[0]" SITE "E11";
LOCATE COMP "sdram_dq[1]" SITE "B12";
LOCATE COMP "sdram_dq[2]" SITE "C12";
LOCATE COMP "sdram_dq[3]" SITE "D12";
LOCATE COMP "sdram_dq[4]" SITE "E12";
LOCATE COMP "sdram_dq[5]" SITE "A12";
LOCATE COMP "sdram_dq[6]" SITE "A13";
LOCATE COMP "sdram_dq[7]" SITE "B13";
LOCATE COMP "sdram_dq[8]" SITE "C13";
LOCATE COMP "sdram_dq[9]" SITE "D13";
LOCATE COMP "sdram_dq[10]" SITE "E13";
LOCATE COMP "sdram_dq[11]" SITE "A14";
LOCATE COMP "sdram_dq[12]" SITE "C14";
LOCATE COMP "sdram_dq[13]" SITE "D14";
LOCATE COMP "sdram_dq[14]" SITE "E14";
LOCATE COMP "sdram_dq[15]" SITE "A15";
LOCATE COMP "sdram_dq[16]" SITE "B15";
LOCATE COMP "sdram_dq[17]" SITE "C15";
LOCATE COMP "sdram_dq[18]" SITE "D15";
LOCATE COMP "sdram_dq[19]" SITE "E15";
LOCATE COMP "sdram_dq[20]" SITE "A16";
LOCATE COMP "sdram_dq[21]" SITE "B16";
LOCATE COMP "sdram_dq[22]" SITE "C16";
LOCATE COMP "sdram_dq[23]" SITE "D16";
LOCATE COMP "sdram_dq[24]" SITE "B17";
LOCATE COMP "sdram_dq[25]" SITE "C17";
LOCATE COMP "sdram_dq[26]" SITE "A17";
LOCATE COMP "sdram_dq[27]" SITE "B18";
LOCATE COMP "sdram_dq[28]" SITE "A18";
LOCATE COMP "sdram_dq[29]" SITE "B19";
LOCATE COMP "sdram_dq[30]" SITE "A19";
LOCATE COMP "sdram_dq[31]" SITE "B20";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# RGMII receive, bank 0, RXC on PCLKT0_0
LOCATE COMP "rgmii_rxc" SITE "B11";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS33;
FREQUENCY PORT "rgmii_rxc" 125 MHZ;
LOCATE COMP "rgmii_rx_ctl" SITE "C11";
LOCATE COMP "rgmii_rxd[0]" SITE "A10";
LOCATE COMP "rgmii_rxd[1]" SITE "A11";
LOCATE COMP "rgmii_rxd[2]" SITE "A9";
LOCATE COMP "rgmii_rxd[3]" SITE "B10";
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS33;

# RGMII transmit and host interrupt, bank 8, timed from RXC
LOCATE COMP "rgmii_txc" SITE "U1";
LOCATE COMP "rgmii_tx_ctl" SITE "V1";
LOCATE COMP "rgmii_txd[0]" SITE "R1";
LOCATE COMP "rgmii_txd[1]" SITE "T1";
LOCATE COMP "rgmii_txd[2]" SITE "U2";
LOCATE COMP "rgmii_txd[3]" SITE "R3";
LOCATE COMP "host_irq" SITE "T3";
IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "host_irq" IO_TYPE=LVCMOS33;
