// Event source of another clock domain

module event_sender #(
    parameter int WIDTH = 1,
    parameter logic [7:0] CODE = 8'h01,
    parameter bit MASK_ARGUMENT = 1'b1,
    parameter int HOLD = 16
) (
    input  logic             clk,
    input  logic             rst,
    input  logic [WIDTH-1:0] level,
    output logic             toggle,
    output logic [23:0]      word
);

    logic [WIDTH-1:0] previous;
    logic [WIDTH-1:0] waiting;
    logic [$clog2(HOLD+1)-1:0] hold;

    // The toggle and word are off the reset, so a reset never sends an event.
    // The word is held for HOLD cycles after each flip, at least the 8 core
    // cycles that the event log needs.
    logic toggle_state = 1'b0;
    logic [23:0] word_state = '0;

    assign toggle = toggle_state;
    assign word = word_state;

    always_ff @(posedge clk)
        if (rst) begin
            previous <= level;
            waiting <= '0;
            hold <= ($bits(hold))'(HOLD);
        end else begin
            previous <= level;
            waiting <= waiting | (level & ~previous);
            if (hold != '0)
                hold <= hold - 1'b1;

            // send the rises gathered so far
            if (hold == '0 && waiting != '0) begin
                toggle_state <= !toggle_state;
                word_state <= {CODE, MASK_ARGUMENT ? 16'(waiting) : 16'd0};
                waiting <= level & ~previous;
                hold <= ($bits(hold))'(HOLD);
            end
        end

endmodule
