// UDP register bridge

module reg_bridge (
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

    output logic        capture_request_valid,
    input  logic        capture_request_ready,
    output logic [63:0] capture_request_first,
    output logic [31:0] capture_request_count,
    input  logic        capture_answer_valid,
    output logic        capture_answer_ready,
    input  logic [7:0]  capture_answer_data,
    input  logic        capture_answer_last,

    output logic        req_valid,
    input  logic        req_ready,
    output logic        req_write,
    output logic [31:0] req_addr,
    output logic [31:0] req_wdata,
    input  logic        rsp_valid,
    input  logic [31:0] rsp_rdata,
    input  logic [1:0]  rsp_status
);

    logic request_full;
    logic request_write;
    logic [64:0] request;
    logic request_empty;
    logic request_read;
    logic [64:0] request_head;
    logic answer_full;
    logic answer_write;
    logic [34:0] answer;
    logic answer_empty;
    logic answer_read;
    logic [34:0] answer_head;

    // protocol on clk_eth
    bridge_protocol u_protocol (
        .clk_eth(clk_eth),
        .rst_eth(rst_eth),
        .eth_open(eth_open),
        .eth_clear(eth_clear),
        .udp_rx_valid(udp_rx_valid),
        .udp_rx_data(udp_rx_data),
        .udp_rx_last(udp_rx_last),
        .udp_tx_valid(udp_tx_valid),
        .udp_tx_ready(udp_tx_ready),
        .udp_tx_data(udp_tx_data),
        .udp_tx_last(udp_tx_last),
        .request_full(request_full),
        .request_write(request_write),
        .request(request),
        .answer_empty(answer_empty),
        .answer(answer_head),
        .answer_read(answer_read),
        .capture_request_valid(capture_request_valid),
        .capture_request_ready(capture_request_ready),
        .capture_request_first(capture_request_first),
        .capture_request_count(capture_request_count),
        .capture_answer_valid(capture_answer_valid),
        .capture_answer_ready(capture_answer_ready),
        .capture_answer_data(capture_answer_data),
        .capture_answer_last(capture_answer_last)
    );

    // register requests and answers between the clocks
    bridge_fifo #(.WIDTH(65), .DEPTH(4)) u_requests (
        .clk_write(clk_eth),
        .write(request_write),
        .write_data(request),
        .full(request_full),
        .clk_read(clk_core),
        .read(request_read),
        .read_data(request_head),
        .empty(request_empty)
    );

    bridge_fifo #(.WIDTH(35), .DEPTH(4)) u_answers (
        .clk_write(clk_core),
        .write(answer_write),
        .write_data(answer),
        .full(answer_full),
        .clk_read(clk_eth),
        .read(answer_read),
        .read_data(answer_head),
        .empty(answer_empty)
    );

    // bus master on clk_core
    bridge_core u_core (
        .clk_core(clk_core),
        .rst_core(rst_core),
        .core_open(core_open),
        .core_clear(core_clear),
        .epoch(epoch),
        .request_empty(request_empty),
        .request(request_head),
        .request_read(request_read),
        .answer_full(answer_full),
        .answer_write(answer_write),
        .answer(answer),
        .req_valid(req_valid),
        .req_ready(req_ready),
        .req_write(req_write),
        .req_addr(req_addr),
        .req_wdata(req_wdata),
        .rsp_valid(rsp_valid),
        .rsp_rdata(rsp_rdata),
        .rsp_status(rsp_status)
    );

endmodule
