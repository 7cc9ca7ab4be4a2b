// HIL image top level

module hil_top (
    input  logic        clk_osc,

    input  logic [31:0] gate_in,
    output logic        enc_a,
    output logic        enc_b,
    output logic        enc_z,
    output logic [4:0]  trip_out,

    input  logic        rgmii_rxc,
    input  logic        rgmii_rx_ctl,
    input  logic [3:0]  rgmii_rxd,
    output logic        rgmii_txc,
    output logic        rgmii_tx_ctl,
    output logic [3:0]  rgmii_txd,
    output logic        phy_mdc,
    inout  wire         phy_mdio,
    output logic        phy_reset_n,

    output logic [15:0] dac_sdi,
    output logic        dac_sclk,
    output logic        dac_sync_n,

    inout  wire  [15:0] sdram_dq,
    output logic [12:0] sdram_a,
    output logic [1:0]  sdram_ba,
    output logic [1:0]  sdram_dqm,
    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,

    output logic        flash_cs_n,
    output logic        flash_mosi,
    input  logic        flash_miso
);

endmodule
