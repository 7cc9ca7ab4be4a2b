// MAC testbench top

module mac_tb_top (
    input  logic        clk_core,
    input  logic        clk_eth,
    input  logic        clk_rx,
    input  logic        power_on_reset,
    input  logic        soft_reset_eth,

    input  logic        reg_valid,
    input  logic        reg_write,
    input  logic [19:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ready,
    output logic [31:0] reg_rdata,
    output logic        reg_error,

    input  logic [3:0]  rx_data_rise,
    input  logic [3:0]  rx_data_fall,
    input  logic        rx_ctl_rise,
    input  logic        rx_ctl_fall,
    output logic [3:0]  tx_data_rise,
    output logic [3:0]  tx_data_fall,
    output logic        tx_ctl_rise,
    output logic        tx_ctl_fall,
    output logic        phy_reset_n,
    output logic        phy_mdc,
    output logic        phy_mdio_out,
    output logic        phy_mdio_oe,
    input  logic        phy_mdio_in,

    output logic        udp_rx_valid,
    output logic [7:0]  udp_rx_data,
    output logic        udp_rx_last,
    input  logic        udp_tx_valid,
    output logic        udp_tx_ready,
    input  logic [7:0]  udp_tx_data,
    input  logic        udp_tx_last,

    output logic        probe_rst_core,
    output logic        probe_rst_eth,
    output logic        probe_rst_rx
);

    logic rst_core;
    logic rst_eth;
    logic rst_rx;
    logic eth_in_reset;
    logic rx_in_reset;
    logic eth_rx_open;
    logic eth_rx_clear;
    logic rx_eth_open;
    logic rx_eth_clear;
    logic rx_core_open;
    logic rx_core_clear;

    // the reset logic of the image, with the other domains on clk_core
    hil_resets u_resets (
        .clk_core(clk_core),
        .clk_gate(clk_core),
        .clk_dac(clk_core),
        .clk_sdram(clk_core),
        .clk_eth(clk_eth),
        .clk_rx(clk_rx),
        .power_on_reset(power_on_reset),
        .pll_lock(3'b111),
        .soft_reset({soft_reset_eth, 3'b000}),
        .rx_active(),
        .rst_core(rst_core),
        .rst_gate(),
        .rst_dac(),
        .rst_sdram(),
        .rst_eth(rst_eth),
        .rst_rx(rst_rx),
        .core_in_reset(),
        .gate_in_reset(),
        .dac_in_reset(),
        .sdram_in_reset(),
        .eth_in_reset(eth_in_reset),
        .rx_in_reset(rx_in_reset),
        .core_gate_open(),
        .core_gate_clear(),
        .core_gate_ack(),
        .core_dac_open(),
        .core_dac_clear(),
        .core_sdram_open(),
        .core_sdram_clear(),
        .core_eth_open(),
        .core_eth_clear(),
        .core_rx_open(),
        .core_rx_clear(),
        .gate_core_open(),
        .gate_core_clear(),
        .dac_core_open(),
        .dac_core_clear(),
        .sdram_core_open(),
        .sdram_core_clear(),
        .sdram_eth_open(),
        .sdram_eth_clear(),
        .eth_core_open(),
        .eth_core_clear(),
        .eth_sdram_open(),
        .eth_sdram_clear(),
        .eth_rx_open(eth_rx_open),
        .eth_rx_clear(eth_rx_clear),
        .rx_eth_open(rx_eth_open),
        .rx_eth_clear(rx_eth_clear),
        .rx_core_open(rx_core_open),
        .rx_core_clear(rx_core_clear)
    );

    // wired as in hil_core
    eth_mac u_mac (
        .clk_rx(clk_rx),
        .rst_rx(rst_rx),
        .rx_open(rx_eth_open),
        .rx_clear(rx_eth_clear || rx_in_reset),
        .rx_event_open(rx_core_open),
        .rx_event_clear(rx_core_clear || rx_in_reset),
        .clk_eth(clk_eth),
        .rst_eth(rst_eth),
        .eth_open(eth_rx_open),
        .eth_clear(eth_rx_clear || eth_in_reset),
        .clk_sdram(clk_core),
        .rst_sdram(1'b0),
        .sdram_open(1'b0),
        .sdram_clear(1'b1),
        .clk_core(clk_core),
        .rst_core(rst_core),
        .reg_valid(reg_valid),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ready(reg_ready),
        .reg_rdata(reg_rdata),
        .reg_error(reg_error),
        .rx_data_rise(rx_data_rise),
        .rx_data_fall(rx_data_fall),
        .rx_ctl_rise(rx_ctl_rise),
        .rx_ctl_fall(rx_ctl_fall),
        .tx_data_rise(tx_data_rise),
        .tx_data_fall(tx_data_fall),
        .tx_ctl_rise(tx_ctl_rise),
        .tx_ctl_fall(tx_ctl_fall),
        .phy_mdc(phy_mdc),
        .phy_mdio_out(phy_mdio_out),
        .phy_mdio_oe(phy_mdio_oe),
        .phy_mdio_in(phy_mdio_in),
        .phy_reset_n(phy_reset_n),
        .read_valid(),
        .read_ready(1'b0),
        .read_address(),
        .read_data_valid(1'b0),
        .read_data(16'd0),
        .udp_rx_valid(udp_rx_valid),
        .udp_rx_data(udp_rx_data),
        .udp_rx_last(udp_rx_last),
        .udp_tx_valid(udp_tx_valid),
        .udp_tx_ready(udp_tx_ready),
        .udp_tx_data(udp_tx_data),
        .udp_tx_last(udp_tx_last)
    );

    assign probe_rst_core = rst_core;
    assign probe_rst_eth = rst_eth;
    assign probe_rst_rx = rst_rx;

endmodule
