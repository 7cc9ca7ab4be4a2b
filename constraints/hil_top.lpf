# aventurine-hil pin plan, LFE5U-85F-8BG381

BLOCK RESETPATHS;
BLOCK ASYNCPATHS;
SYSCONFIG CONFIG_IOVOLTAGE=3.3 COMPRESS_CONFIG=ON MCCLK_FREQ=38.8 MASTER_SPI_PORT=DISABLE SLAVE_SPI_PORT=DISABLE;

# clocks
FREQUENCY PORT "clk_osc" 25.0 MHz;
FREQUENCY PORT "rgmii_rxc" 125.0 MHz;

# gate inputs, encoder and trip outputs, banks 6 and 7
LOCATE COMP "gate_in[0]" SITE "A4";
IOBUF PORT "gate_in[0]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "gate_in[1]" SITE "A5";
IOBUF PORT "gate_in[1]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "gate_in[2]" SITE "B5";
IOBUF PORT "gate_in[2]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "gate_in[3]" SITE "C5";
IOBUF PORT "gate_in[3]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "gate_in[4]" SITE "C4";
IOBUF PORT "gate_in[4]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "gate_in[5]" SITE "B4";
IOBUF PORT "gate_in[5]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "gate_in[6]" SITE "A3";
IOBUF PORT "gate_in[6]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "gate_in[7]" SITE "B3";
IOBUF PORT "gate_in[7]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "gate_in[8]" SITE "E4";
IOBUF PORT "gate_in[8]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "gate_in[9]" SITE "D5";
IOBUF PORT "gate_in[9]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "gate_in[10]" SITE "C3";
IOBUF PORT "gate_in[10]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "gate_in[11]" SITE "D3";
IOBUF PORT "gate_in[11]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "gate_in[12]" SITE "F4";
IOBUF PORT "gate_in[12]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "gate_in[13]" SITE "E3";
IOBUF PORT "gate_in[13]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "gate_in[14]" SITE "E5";
IOBUF PORT "gate_in[14]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "gate_in[15]" SITE "F5";
IOBUF PORT "gate_in[15]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "gate_in[16]" SITE "A2";
IOBUF PORT "gate_in[16]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "gate_in[17]" SITE "B1";
IOBUF PORT "gate_in[17]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "gate_in[18]" SITE "B2";
IOBUF PORT "gate_in[18]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "gate_in[19]" SITE "C2";
IOBUF PORT "gate_in[19]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "gate_in[20]" SITE "C1";
IOBUF PORT "gate_in[20]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "gate_in[21]" SITE "D1";
IOBUF PORT "gate_in[21]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "gate_in[22]" SITE "D2";
IOBUF PORT "gate_in[22]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "gate_in[23]" SITE "E1";
IOBUF PORT "gate_in[23]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "gate_in[24]" SITE "H4";
IOBUF PORT "gate_in[24]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "gate_in[25]" SITE "G5";
IOBUF PORT "gate_in[25]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "gate_in[26]" SITE "H5";
IOBUF PORT "gate_in[26]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "gate_in[27]" SITE "H3";
IOBUF PORT "gate_in[27]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "gate_in[28]" SITE "G3";
IOBUF PORT "gate_in[28]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "gate_in[29]" SITE "F3";
IOBUF PORT "gate_in[29]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "gate_in[30]" SITE "F2";
IOBUF PORT "gate_in[30]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "gate_in[31]" SITE "E2";
IOBUF PORT "gate_in[31]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "enc_a" SITE "G2";
IOBUF PORT "enc_a" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "enc_b" SITE "F1";
IOBUF PORT "enc_b" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "enc_z" SITE "H2";
IOBUF PORT "enc_z" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "trip_out[0]" SITE "G1";
IOBUF PORT "trip_out[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "trip_out[1]" SITE "J4";
IOBUF PORT "trip_out[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "trip_out[2]" SITE "J5";
IOBUF PORT "trip_out[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "trip_out[3]" SITE "J3";
IOBUF PORT "trip_out[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "trip_out[4]" SITE "K3";
IOBUF PORT "trip_out[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;

# rgmii and phy management, bank 0
LOCATE COMP "rgmii_rxc" SITE "B11";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rx_ctl" SITE "C11";
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[0]" SITE "A10";
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[1]" SITE "A11";
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[2]" SITE "A9";
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[3]" SITE "B10";
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_txc" SITE "C8";
IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl" SITE "B8";
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[0]" SITE "E8";
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[1]" SITE "D8";
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[2]" SITE "A7";
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[3]" SITE "A8";
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "phy_mdc" SITE "E9";
IOBUF PORT "phy_mdc" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_mdio" SITE "D9";
IOBUF PORT "phy_mdio" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "phy_reset_n" SITE "C7";
IOBUF PORT "phy_reset_n" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# dac lines and oscillator, bank 1
LOCATE COMP "clk_osc" SITE "A19";
IOBUF PORT "clk_osc" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "dac_sdi[0]" SITE "A12";
IOBUF PORT "dac_sdi[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_sdi[1]" SITE "B13";
IOBUF PORT "dac_sdi[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_sdi[2]" SITE "A13";
IOBUF PORT "dac_sdi[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_sdi[3]" SITE "C13";
IOBUF PORT "dac_sdi[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_sdi[4]" SITE "D13";
IOBUF PORT "dac_sdi[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_sdi[5]" SITE "E13";
IOBUF PORT "dac_sdi[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_sdi[6]" SITE "A14";
IOBUF PORT "dac_sdi[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_sdi[7]" SITE "C14";
IOBUF PORT "dac_sdi[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_sdi[8]" SITE "D14";
IOBUF PORT "dac_sdi[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_sdi[9]" SITE "E14";
IOBUF PORT "dac_sdi[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_sdi[10]" SITE "A15";
IOBUF PORT "dac_sdi[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_sdi[11]" SITE "B15";
IOBUF PORT "dac_sdi[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_sdi[12]" SITE "C15";
IOBUF PORT "dac_sdi[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_sdi[13]" SITE "D15";
IOBUF PORT "dac_sdi[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_sdi[14]" SITE "E15";
IOBUF PORT "dac_sdi[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_sdi[15]" SITE "A16";
IOBUF PORT "dac_sdi[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_sclk" SITE "B16";
IOBUF PORT "dac_sclk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_sync_n" SITE "C16";
IOBUF PORT "dac_sync_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# sdram, banks 2 and 3
LOCATE COMP "sdram_dq[0]" SITE "C18";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[1]" SITE "D17";
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[2]" SITE "E16";
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[3]" SITE "F16";
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[4]" SITE "D18";
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[5]" SITE "E17";
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[6]" SITE "E18";
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[7]" SITE "F18";
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[8]" SITE "F17";
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[9]" SITE "G18";
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[10]" SITE "G16";
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[11]" SITE "H16";
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[12]" SITE "H18";
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[13]" SITE "H17";
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[14]" SITE "J17";
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[15]" SITE "J16";
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dqm[0]" SITE "K16";
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[1]" SITE "K17";
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_clk" SITE "G19";
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[0]" SITE "L20";
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[1]" SITE "M20";
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[2]" SITE "L19";
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[3]" SITE "M19";
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[4]" SITE "L16";
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[5]" SITE "L17";
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[6]" SITE "L18";
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[7]" SITE "M18";
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[8]" SITE "N16";
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[9]" SITE "M17";
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[10]" SITE "N18";
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[11]" SITE "P17";
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[12]" SITE "N17";
IOBUF PORT "sdram_a[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[0]" SITE "P16";
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[1]" SITE "R16";
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_cke" SITE "R17";
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_ras_n" SITE "T16";
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_cas_n" SITE "N19";
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_we_n" SITE "N20";
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# configuration flash, bank 8
LOCATE COMP "flash_cs_n" SITE "R2";
IOBUF PORT "flash_cs_n" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "flash_mosi" SITE "W2";
IOBUF PORT "flash_mosi" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "flash_miso" SITE "V2";
IOBUF PORT "flash_miso" IO_TYPE=LVCMOS33 PULLMODE=UP;
