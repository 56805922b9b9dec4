# Ballast pin and clock constraints

# The FREQUENCY NET lines name top-level nets of ballast_top, so the design
# must keep those net names or the generated clocks lose their constraint.

# Sample reference and core clock (bank 6, PLL_LL)
LOCATE COMP "ref_clk_p" SITE "W2";
IOBUF PORT "ref_clk_p" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "ref_clk_p" 65 MHz;
FREQUENCY NET "clk_core" 65 MHz;
FREQUENCY NET "clk_core_90" 65 MHz;
FREQUENCY NET "clk_core_180" 65 MHz;

# ADC A receiver (bank 6, edge clock and rx_a)
LOCATE COMP "adc_a_dco_p" SITE "H3";
LOCATE COMP "adc_a_fco_p" SITE "H2";
LOCATE COMP "adc_a_data_p[0]" SITE "K2";
LOCATE COMP "adc_a_data_p[1]" SITE "K3";
LOCATE COMP "adc_a_data_p[2]" SITE "L2";
LOCATE COMP "adc_a_data_p[3]" SITE "K1";
LOCATE COMP "adc_a_data_p[4]" SITE "N1";
LOCATE COMP "adc_a_data_p[5]" SITE "N3";
LOCATE COMP "adc_a_data_p[6]" SITE "P4";
LOCATE COMP "adc_a_data_p[7]" SITE "P6";
IOBUF PORT "adc_a_dco_p" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_a_fco_p" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_a_data_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_a_data_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_a_data_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_a_data_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_a_data_p[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_a_data_p[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_a_data_p[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_a_data_p[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "adc_a_dco_p" 227.5 MHz;
FREQUENCY NET "clk_rx_a" 65 MHz;

# ADC B receiver (bank 3, edge clock and rx_b)
LOCATE COMP "adc_b_dco_p" SITE "H24";
LOCATE COMP "adc_b_fco_p" SITE "H25";
LOCATE COMP "adc_b_data_p[0]" SITE "K25";
LOCATE COMP "adc_b_data_p[1]" SITE "K24";
LOCATE COMP "adc_b_data_p[2]" SITE "L25";
LOCATE COMP "adc_b_data_p[3]" SITE "K26";
LOCATE COMP "adc_b_data_p[4]" SITE "N26";
LOCATE COMP "adc_b_data_p[5]" SITE "N24";
LOCATE COMP "adc_b_data_p[6]" SITE "P23";
LOCATE COMP "adc_b_data_p[7]" SITE "P21";
IOBUF PORT "adc_b_dco_p" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_b_fco_p" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_b_data_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_b_data_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_b_data_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_b_data_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_b_data_p[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_b_data_p[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_b_data_p[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_b_data_p[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "adc_b_dco_p" 227.5 MHz;
FREQUENCY NET "clk_rx_b" 65 MHz;

# Timing lines and reset inhibits (banks 0 and 4, core clock)
LOCATE COMP "pixel_adv_in" SITE "E8";
LOCATE COMP "gate_in" SITE "D8";
LOCATE COMP "trig_in" SITE "D9";
LOCATE COMP "sync_in" SITE "C9";
LOCATE COMP "trig_out" SITE "E10";
LOCATE COMP "pixel_adv_out" SITE "D10";
IOBUF PORT "pixel_adv_in" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
IOBUF PORT "gate_in" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
IOBUF PORT "trig_in" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
IOBUF PORT "sync_in" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
IOBUF PORT "trig_out" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8;
IOBUF PORT "pixel_adv_out" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8;
LOCATE COMP "inhibit[0]" SITE "AA22";
LOCATE COMP "inhibit[1]" SITE "AA23";
LOCATE COMP "inhibit[2]" SITE "AB24";
LOCATE COMP "inhibit[3]" SITE "AA24";
LOCATE COMP "inhibit[4]" SITE "AB25";
LOCATE COMP "inhibit[5]" SITE "AA25";
LOCATE COMP "inhibit[6]" SITE "AE25";
LOCATE COMP "inhibit[7]" SITE "AD25";
IOBUF PORT "inhibit[0]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
IOBUF PORT "inhibit[1]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
IOBUF PORT "inhibit[2]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
IOBUF PORT "inhibit[3]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
IOBUF PORT "inhibit[4]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
IOBUF PORT "inhibit[5]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
IOBUF PORT "inhibit[6]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
IOBUF PORT "inhibit[7]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;

# Bridge clock and FIFO port (banks 1 and 0, PLL_UR)
LOCATE COMP "usb_clk" SITE "A24";
IOBUF PORT "usb_clk" IO_TYPE=LVCMOS33 PULLMODE=NONE;
FREQUENCY PORT "usb_clk" 100 MHz;
FREQUENCY NET "clk_usb" 100 MHz;
FREQUENCY NET "clk_bridge" 100 MHz;
LOCATE COMP "usb_txe_n" SITE "E13";
LOCATE COMP "usb_rxf_n" SITE "E14";
LOCATE COMP "usb_be[0]" SITE "D13";
LOCATE COMP "usb_be[1]" SITE "D14";
LOCATE COMP "usb_be[2]" SITE "C13";
LOCATE COMP "usb_be[3]" SITE "C14";
LOCATE COMP "usb_data[0]" SITE "B13";
LOCATE COMP "usb_data[1]" SITE "B14";
LOCATE COMP "usb_data[2]" SITE "A14";
LOCATE COMP "usb_data[3]" SITE "A15";
LOCATE COMP "usb_data[4]" SITE "D16";
LOCATE COMP "usb_data[5]" SITE "E16";
LOCATE COMP "usb_data[6]" SITE "B16";
LOCATE COMP "usb_data[7]" SITE "C16";
LOCATE COMP "usb_data[8]" SITE "A16";
LOCATE COMP "usb_data[9]" SITE "A17";
LOCATE COMP "usb_data[10]" SITE "B17";
LOCATE COMP "usb_data[11]" SITE "C17";
LOCATE COMP "usb_data[12]" SITE "D17";
LOCATE COMP "usb_data[13]" SITE "E17";
LOCATE COMP "usb_data[14]" SITE "C18";
LOCATE COMP "usb_data[15]" SITE "D18";
LOCATE COMP "usb_data[16]" SITE "E19";
LOCATE COMP "usb_data[17]" SITE "D19";
LOCATE COMP "usb_data[18]" SITE "C19";
LOCATE COMP "usb_data[19]" SITE "B19";
LOCATE COMP "usb_data[20]" SITE "A18";
LOCATE COMP "usb_data[21]" SITE "A19";
LOCATE COMP "usb_data[22]" SITE "A21";
LOCATE COMP "usb_data[23]" SITE "A22";
LOCATE COMP "usb_data[24]" SITE "B21";
LOCATE COMP "usb_data[25]" SITE "C21";
LOCATE COMP "usb_data[26]" SITE "D21";
LOCATE COMP "usb_data[27]" SITE "E21";
LOCATE COMP "usb_data[28]" SITE "C22";
LOCATE COMP "usb_data[29]" SITE "D22";
LOCATE COMP "usb_data[30]" SITE "A23";
LOCATE COMP "usb_data[31]" SITE "B23";
LOCATE COMP "usb_wr_n" SITE "A12";
LOCATE COMP "usb_rd_n" SITE "A13";
LOCATE COMP "usb_oe_n" SITE "E11";
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "usb_be[0]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
IOBUF PORT "usb_be[1]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
IOBUF PORT "usb_be[2]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
IOBUF PORT "usb_be[3]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
IOBUF PORT "usb_data[0]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
IOBUF PORT "usb_data[1]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
IOBUF PORT "usb_data[2]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
IOBUF PORT "usb_data[3]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
IOBUF PORT "usb_data[4]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
IOBUF PORT "usb_data[5]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
IOBUF PORT "usb_data[6]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
IOBUF PORT "usb_data[7]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
IOBUF PORT "usb_data[8]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
IOBUF PORT "usb_data[9]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
IOBUF PORT "usb_data[10]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
IOBUF PORT "usb_data[11]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
IOBUF PORT "usb_data[12]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
IOBUF PORT "usb_data[13]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
IOBUF PORT "usb_data[14]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
IOBUF PORT "usb_data[15]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
IOBUF PORT "usb_data[16]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
IOBUF PORT "usb_data[17]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
IOBUF PORT "usb_data[18]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
IOBUF PORT "usb_data[19]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
IOBUF PORT "usb_data[20]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
IOBUF PORT "usb_data[21]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
IOBUF PORT "usb_data[22]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
IOBUF PORT "usb_data[23]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
IOBUF PORT "usb_data[24]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
IOBUF PORT "usb_data[25]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
IOBUF PORT "usb_data[26]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
IOBUF PORT "usb_data[27]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
IOBUF PORT "usb_data[28]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
IOBUF PORT "usb_data[29]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
IOBUF PORT "usb_data[30]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
IOBUF PORT "usb_data[31]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8;
IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8;
IOBUF PORT "usb_oe_n" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8;

# Control clock, bridge sideband, ADC setup and lights (banks 0, 7 and 2, PLL_UL)
LOCATE COMP "osc_25m" SITE "A2";
IOBUF PORT "osc_25m" IO_TYPE=LVCMOS33 PULLMODE=NONE;
FREQUENCY PORT "osc_25m" 25 MHz;
FREQUENCY NET "clk_ctrl" 50 MHz;
LOCATE COMP "usb_reset_n" SITE "D11";
LOCATE COMP "usb_wakeup_n" SITE "C11";
LOCATE COMP "usb_gpio[0]" SITE "B11";
LOCATE COMP "usb_gpio[1]" SITE "A10";
IOBUF PORT "usb_reset_n" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8;
IOBUF PORT "usb_wakeup_n" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;
IOBUF PORT "usb_gpio[0]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8;
IOBUF PORT "usb_gpio[1]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8;
LOCATE COMP "adc_a_sclk" SITE "J6";
LOCATE COMP "adc_a_sdio" SITE "K6";
LOCATE COMP "adc_a_csn" SITE "H4";
LOCATE COMP "adc_a_pdwn" SITE "L5";
IOBUF PORT "adc_a_sclk" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "adc_a_sdio" IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF PORT "adc_a_csn" IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF PORT "adc_a_pdwn" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "adc_b_sclk" SITE "J21";
LOCATE COMP "adc_b_sdio" SITE "K21";
LOCATE COMP "adc_b_csn" SITE "H23";
LOCATE COMP "adc_b_pdwn" SITE "L22";
IOBUF PORT "adc_b_sclk" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "adc_b_sdio" IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF PORT "adc_b_csn" IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF PORT "adc_b_pdwn" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "led[0]" SITE "B4";
LOCATE COMP "led[1]" SITE "A4";
LOCATE COMP "led[2]" SITE "D5";
LOCATE COMP "led[3]" SITE "C5";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8;
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8;
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8;
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8;
