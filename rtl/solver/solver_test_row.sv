// Conduction test row

module solver_test_row (
    input  logic        clk,
    // the bits below the smallest window are not needed
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [47:0] acc,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [3:0]  shift,
    input  logic [16:0] hysteresis,
    output logic [20:0] sample,
    output logic        outside,
    output logic        negative
);

    // window acc >>> (13 + r) and whether it spills out of 19 bits
    logic [18:0] window;
    logic        spilled, sign;
    logic [15:0] high_bits, beyond;

    assign high_bits = acc[46:31] ^ {16{acc[47]}};
    assign beyond = 16'hffff << shift;

    // shift in two steps of four
    logic [21:0] coarse;
    logic [18:0] fine;

    solver_select #(.WIDTH(22)) u_coarse (
        .data({acc[46:25], acc[42:21], acc[38:17], acc[34:13]}),
        .select(shift[3:2]),
        .out(coarse)
    );
    solver_select #(.WIDTH(19)) u_fine (
        .data({coarse[21:3], coarse[20:2], coarse[19:1], coarse[18:0]}),
        .select(shift[1:0]),
        .out(fine)
    );

    always_ff @(posedge clk) begin
        window <= fine;
        spilled <= (high_bits & beyond) != '0;
        sign <= acc[47];
    end

    // Compare with the hysteresis on the window rather than on the rounded value: with w the
    // window, t > h when w >= 2h + 1, t < -h when w < -2h - 1 and t < 0 when w < -1. A value
    // that saturates takes the flags of its sign, and t > h is never true for h = 131071.
    // The decision gets t > h or t < -h as one flag, because t > h never holds with t < 0
    // and t < -h always does.
    logic signed [19:0] wide, upper, lower;
    logic               above, below;

    assign wide = 20'($signed(window));
    assign upper = $signed({2'b00, hysteresis, 1'b1});
    assign lower = $signed(~{2'b00, hysteresis, 1'b0});
    assign above = hysteresis != 17'h1ffff && (spilled ? !sign : wide >= upper);
    assign below = spilled ? sign : wide < lower;

    always_ff @(posedge clk) begin
        outside <= above || below;
        negative <= spilled ? sign : window[18] && window != 19'h7ffff;
    end

    // The test value itself is only needed by the split unit, which rounds it from the window.
    assign sample = {sign, spilled, window};

endmodule
