// Blink design for flow tests

module blink (
    input  logic       clk_osc,
    output logic [4:0] trip_out
);

    blink_core u_core (.clk(clk_osc), .lights(trip_out));

endmodule

module blink_core (
    input  logic       clk,
    output logic [4:0] lights
);

    logic [23:0] fast;
    logic [27:0] slow;

    blink_counter #(.WIDTH(24)) u_fast (.clk(clk), .step(24'd3), .count(fast));
    blink_counter #(.WIDTH(28)) u_slow (.clk(clk), .step(28'd1), .count(slow));

    always_ff @(posedge clk)
        lights <= {fast[23:22], slow[27:25]} ^ {fast[21:19], slow[24:23]};

endmodule

module blink_counter #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] step,
    output logic [WIDTH-1:0] count
);

    initial count = '0;

    always_ff @(posedge clk)
        count <= count + step;

endmodule
