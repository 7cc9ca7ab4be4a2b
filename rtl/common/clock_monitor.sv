// Clock activity monitor

module clock_monitor #(
    parameter int WINDOW = 64
) (
    input  logic clk,
    input  logic monitored_clk,
    output logic active
);

    // The divider runs without a reset so that it shows activity while the
    // monitored domain is held in reset. The monitor starts out inactive.
    logic [2:0] divider = '0;
    logic divided_sync;
    logic divided_last = 1'b0;
    logic [$clog2(WINDOW+1)-1:0] idle = WINDOW[$clog2(WINDOW+1)-1:0];

    always_ff @(posedge monitored_clk)
        divider <= divider + 3'd1;

    sync_bit u_divided (.clk(clk), .in(divider[2]), .out(divided_sync));

    // count reference cycles since the last edge
    always_ff @(posedge clk) begin
        divided_last <= divided_sync;
        if (divided_sync != divided_last)
            idle <= '0;
        else if (idle != WINDOW[$bits(idle)-1:0])
            idle <= idle + 1'b1;
    end

    assign active = idle != WINDOW[$bits(idle)-1:0];

endmodule
