// Board around the device

`timescale 1ps/1ps

module tb_board (
    input  logic        sdram_clk,
    input  logic        sdram_cke,
    input  logic        sdram_ras_n,
    input  logic        sdram_cas_n,
    input  logic        sdram_we_n,
    input  logic [12:0] sdram_a,
    input  logic [1:0]  sdram_ba,
    input  logic [1:0]  sdram_dqm,
    inout  wire  [15:0] sdram_dq,

    input  logic        flash_cs_n,
    input  logic        flash_sck,
    input  logic        flash_mosi,
    output logic        flash_miso,

    input  logic        phy_mdc,
    inout  wire         phy_mdio,
    input  logic        phy_reset_n
);

    // No SDRAM, flash or MDIO model is fitted yet. Undriven data lines read
    // low, MISO idles high and MDIO has the board's pull-up.
    for (genvar i = 0; i < 16; i++) begin : g_dq
        pulldown (sdram_dq[i]);
    end
    assign flash_miso = 1'b1;
    pullup (phy_mdio);

    logic unused;
    assign unused = ^{sdram_clk, sdram_cke, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_a, sdram_ba, sdram_dqm,
                      flash_cs_n, flash_sck, flash_mosi, phy_mdc, phy_reset_n};

endmodule
