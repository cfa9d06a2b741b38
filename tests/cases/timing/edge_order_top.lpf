# FILTERBANK LINK A
LOCATE COMP "fb_a_clk" SITE "H3";
IOBUF PORT "fb_a_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "fb_a_clk" 300 MHz;
LOCATE COMP "fb_a_data[0]" SITE "K2";
IOBUF PORT "fb_a_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fb_a_data[1]" SITE "K3";
IOBUF PORT "fb_a_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;

# FILTERBANK LINK B
LOCATE COMP "fb_b_clk" SITE "H2";
IOBUF PORT "fb_b_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "fb_b_clk" 250 MHz;
LOCATE COMP "fb_b_data[0]" SITE "V4";
IOBUF PORT "fb_b_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fb_b_data[1]" SITE "U6";
IOBUF PORT "fb_b_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;

# STATUS
LOCATE COMP "led" SITE "AB24";
IOBUF PORT "led" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
