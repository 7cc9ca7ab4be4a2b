// UDP register bridge, not built

module reg_bridge_stub (
    input  logic        clk_eth,
    input  logic        rst_eth,
    input  logic        eth_open,
    input  logic        eth_clear,
    input  logic        clk_core,
    input  logic        rst_core,
    input  logic        core_open,
    input  logic        core_clear,
    input  logic [31:0] epoch,

    input  logic        udp_rx_valid,
    input  logic [7:0]  udp_rx_data,
    input  logic        udp_rx_last,
    output logic        udp_tx_valid,
    input  logic        udp_tx_ready,
    output logic [7:0]  udp_tx_data,
    output logic        udp_tx_last,

    output logic        req_valid,
    input  logic        req_ready,
    output logic        req_write,
    output logic [31:0] req_addr,
    output logic [31:0] req_wdata,
    input  logic        rsp_valid,
    input  logic [31:0] rsp_rdata,
    input  logic [1:0]  rsp_status
);

    // bus master idle
    assign req_valid = 1'b0;
    assign req_write = 1'b0;
    assign req_addr = '0;
    assign req_wdata = '0;
    assign udp_tx_valid = 1'b0;
    assign udp_tx_data = '0;
    assign udp_tx_last = 1'b0;

endmodule
