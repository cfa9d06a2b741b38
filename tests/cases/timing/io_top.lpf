# BOARD OSCILLATOR
LOCATE COMP "clk_osc" SITE "E13";
IOBUF PORT "clk_osc" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_osc" 25 MHz;

# FILTERBANK LINK A
LOCATE COMP "fb_a_clk" SITE "H3";
IOBUF PORT "fb_a_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "fb_a_clk" 300 MHz;
LOCATE COMP "fb_a_data[0]" SITE "K2";
IOBUF PORT "fb_a_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fb_a_data[1]" SITE "K3";
IOBUF PORT "fb_a_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;

# CONTROL PORT RECEIVE
LOCATE COMP "eth2_rxc" SITE "A12";
IOBUF PORT "eth2_rxc" IO_TYPE=LVCMOS25;
FREQUENCY PORT "eth2_rxc" 125 MHz;
LOCATE COMP "eth2_rx_ctl" SITE "A13";
IOBUF PORT "eth2_rx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "eth2_rxd[0]" SITE "E11";
IOBUF PORT "eth2_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "eth2_rxd[1]" SITE "D11";
IOBUF PORT "eth2_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "eth2_rxd[2]" SITE "C11";
IOBUF PORT "eth2_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "eth2_rxd[3]" SITE "B11";
IOBUF PORT "eth2_rxd[3]" IO_TYPE=LVCMOS25;

# BEAMLET PORT 0 TRANSMIT
LOCATE COMP "eth0_txc" SITE "C13";
IOBUF PORT "eth0_txc" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "eth0_tx_ctl" SITE "C14";
IOBUF PORT "eth0_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "eth0_txd[0]" SITE "B13";
IOBUF PORT "eth0_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "eth0_txd[1]" SITE "B14";
IOBUF PORT "eth0_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "eth0_txd[2]" SITE "A14";
IOBUF PORT "eth0_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "eth0_txd[3]" SITE "A15";
IOBUF PORT "eth0_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# STATUS
LOCATE COMP "led" SITE "AB24";
IOBUF PORT "led" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
