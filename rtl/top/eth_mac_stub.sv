// Ethernet MAC and UDP, not built

module eth_mac_stub (
    input  logic        clk_rx,
    input  logic        rst_rx,
    input  logic        rx_open,
    input  logic        rx_clear,
    input  logic        rx_event_open,
    input  logic        rx_event_clear,
    input  logic        clk_eth,
    input  logic        rst_eth,
    input  logic        eth_open,
    input  logic        eth_clear,
    input  logic        clk_sdram,
    input  logic        rst_sdram,
    input  logic        sdram_open,
    input  logic        sdram_clear,
    input  logic        clk_core,
    input  logic        rst_core,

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
    output logic        phy_mdc,
    output logic        phy_mdio_out,
    output logic        phy_mdio_oe,
    input  logic        phy_mdio_in,
    output logic        phy_reset_n,

    output logic        read_valid,
    input  logic        read_ready,
    output logic [23:0] read_address,
    input  logic        read_data_valid,
    input  logic [15:0] read_data,

    output logic        udp_rx_valid,
    output logic [7:0]  udp_rx_data,
    output logic        udp_rx_last,
    input  logic        udp_tx_valid,
    output logic        udp_tx_ready,
    input  logic [7:0]  udp_tx_data,
    input  logic        udp_tx_last
);

    reg_error_window u_window (.clk(clk_core), .rst(rst_core), .reg_valid(reg_valid),
                               .reg_ready(reg_ready), .reg_rdata(reg_rdata), .reg_error(reg_error));

    // transmit idle, PHY released with the eth domain
    assign tx_data_rise = '0;
    assign tx_data_fall = '0;
    assign tx_ctl_rise = 1'b0;
    assign tx_ctl_fall = 1'b0;
    assign phy_mdc = 1'b0;
    assign phy_mdio_out = 1'b1;
    assign phy_mdio_oe = 1'b0;
    assign phy_reset_n = !rst_eth;

    assign read_valid = 1'b0;
    assign read_address = '0;
    assign udp_rx_valid = 1'b0;
    assign udp_rx_data = '0;
    assign udp_rx_last = 1'b0;
    assign udp_tx_ready = 1'b0;

endmodule
