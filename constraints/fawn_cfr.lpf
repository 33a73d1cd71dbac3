# fawn-cfr pin and clock constraints, LFE5U-85F-8 in CABGA756

# Control clock (bank 0, 3.3 V, PCLK pin)
LOCATE COMP "ctrl_clk_in" SITE "C17";
IOBUF PORT "ctrl_clk_in" IO_TYPE=LVCMOS33;
FREQUENCY PORT "ctrl_clk_in" 50 MHZ;

# Board reset (bank 0, 3.3 V)
LOCATE COMP "board_rst_n" SITE "D17";
IOBUF PORT "board_rst_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

# QSPI port (bank 1, 3.3 V), sampled on the control clock
LOCATE COMP "qspi_sck" SITE "A22";
LOCATE COMP "qspi_cs_n" SITE "C22";
LOCATE COMP "qspi_io[0]" SITE "E22";
LOCATE COMP "qspi_io[1]" SITE "F22";
LOCATE COMP "qspi_io[2]" SITE "B22";
LOCATE COMP "qspi_io[3]" SITE "D22";
IOBUF PORT "qspi_sck" IO_TYPE=LVCMOS33;
IOBUF PORT "qspi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "qspi_io[0]" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "qspi_io[1]" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "qspi_io[2]" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "qspi_io[3]" IO_TYPE=LVCMOS33 PULLMODE=UP;

# Interrupt and alarms (bank 1, 3.3 V)
LOCATE COMP "irq_n" SITE "A23";
LOCATE COMP "alarm_out[0]" SITE "C23";
LOCATE COMP "alarm_out[1]" SITE "E23";
IOBUF PORT "irq_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "alarm_out[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "alarm_out[1]" IO_TYPE=LVCMOS33;

# Link forwarded clock (bank 6, LLC GPLL0 input, LVDS25) and the link PLL outputs
LOCATE COMP "link_clk_in" SITE "AD1";
IOBUF PORT "link_clk_in" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link_clk_in" 122.88 MHZ;
FREQUENCY NET "link_clk" 122.88 MHZ;
FREQUENCY NET "link_eclk" 245.76 MHZ;
FREQUENCY NET "link_clocks.ref_clk" 122.88 MHZ;
FREQUENCY NET "link_clocks.fast_clk" 245.76 MHZ;

# Link data lanes (bank 6, LVDS25, true side of A/B pairs)
LOCATE COMP "link_data_in[0]" SITE "AB1";
LOCATE COMP "link_data_in[1]" SITE "W2";
LOCATE COMP "link_data_in[2]" SITE "AB3";
LOCATE COMP "link_data_in[3]" SITE "AD6";
LOCATE COMP "link_data_in[4]" SITE "Y4";
IOBUF PORT "link_data_in[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_data_in[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_data_in[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_data_in[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_data_in[4]" IO_TYPE=LVDS DIFFRESISTOR=100;

# Radio reference (bank 3, LRC GPLL0 input, LVDS25) and the composite PLL outputs
LOCATE COMP "ref_clk_in" SITE "AD32";
IOBUF PORT "ref_clk_in" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "ref_clk_in" 122.88 MHZ;
FREQUENCY NET "comp_clk" 122.88 MHZ;
FREQUENCY NET "comp_eclk" 245.76 MHZ;
FREQUENCY NET "comp_clocks.ref_clk" 122.88 MHZ;
FREQUENCY NET "comp_clocks.fast_clk" 245.76 MHZ;
FREQUENCY NET "comp_clk_90" 122.88 MHZ;

# DAC bus (bank 3, LVDS25 outputs, true side of A/B pairs)
LOCATE COMP "dac_data_out[0]" SITE "AB32";
LOCATE COMP "dac_data_out[1]" SITE "AC30";
LOCATE COMP "dac_data_out[2]" SITE "W31";
LOCATE COMP "dac_data_out[3]" SITE "AB30";
LOCATE COMP "dac_clk_out" SITE "AD27";
LOCATE COMP "dac_data_out[4]" SITE "AB28";
LOCATE COMP "dac_data_out[5]" SITE "Y29";
LOCATE COMP "dac_data_out[6]" SITE "Y26";
LOCATE COMP "dac_data_out[7]" SITE "T32";
LOCATE COMP "dac_frame_out" SITE "R32";
IOBUF PORT "dac_data_out[0]" IO_TYPE=LVDS;
IOBUF PORT "dac_data_out[1]" IO_TYPE=LVDS;
IOBUF PORT "dac_data_out[2]" IO_TYPE=LVDS;
IOBUF PORT "dac_data_out[3]" IO_TYPE=LVDS;
IOBUF PORT "dac_data_out[4]" IO_TYPE=LVDS;
IOBUF PORT "dac_data_out[5]" IO_TYPE=LVDS;
IOBUF PORT "dac_data_out[6]" IO_TYPE=LVDS;
IOBUF PORT "dac_data_out[7]" IO_TYPE=LVDS;
IOBUF PORT "dac_clk_out" IO_TYPE=LVDS;
IOBUF PORT "dac_frame_out" IO_TYPE=LVDS;
