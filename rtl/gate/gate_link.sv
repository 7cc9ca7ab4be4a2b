// Double buffer with toggle handshake

module gate_link #(
    parameter int WIDTH = 8
) (
    input  logic             clk_send,
    input  logic             rst_send,
    input  logic             send_clear,
    input  logic             send,
    input  logic [WIDTH-1:0] send_data,
    output logic             send_idle,

    input  logic             clk_receive,
    input  logic             receive_clear,
    output logic             received,
    output logic [WIDTH-1:0] receive_data
);

    // toggles are off every reset, FPGA initial values
    /* verilator lint_off PROCASSINIT */
    logic request = 1'b0;
    logic acknowledge = 1'b0;
    /* verilator lint_on PROCASSINIT */
    logic launch;
    logic request_sync;
    logic acknowledge_sync;
    logic [WIDTH-1:0] hold;

    sync_bit u_request (.clk(clk_receive), .in(request), .out(request_sync));
    sync_bit u_acknowledge (.clk(clk_send), .in(acknowledge), .out(acknowledge_sync));

    assign send_idle = request == acknowledge_sync && !launch && !send_clear;

    // load the buffer
    always_ff @(posedge clk_send)
        if (send && send_idle)
            hold <= send_data;

    // The toggle flips one cycle after the buffer is loaded, and the launch
    // flag is cleared asynchronously, so a reset that strikes while the
    // buffer loads stops the toggle instead of sending a torn word.
    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge clk_send or posedge rst_send)
        if (rst_send)
            launch <= 1'b0;
        else
            launch <= send && send_idle;
    /* verilator lint_on SYNCASYNCNET */

    always_ff @(posedge clk_send)
        if (launch)
            request <= !request;

    // take the word, or absorb the toggle while closed
    always_ff @(posedge clk_receive) begin
        acknowledge <= request_sync;
        received <= !receive_clear && request_sync != acknowledge;
        if (receive_clear)
            receive_data <= '0;
        else if (request_sync != acknowledge)
            receive_data <= hold;
    end

endmodule
