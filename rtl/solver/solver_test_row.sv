// Conduction test row

module solver_test_row (
    input  logic        clk,
    // the bits below the smallest window are not needed
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [47:0] acc,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [3:0]  shift,
    input  logic [16:0] hysteresis,
    output logic [17:0] value,
    output logic        above,
    output logic        below,
    output logic        negative
);

    // window acc >>> (13 + r) and whether it fits in 19 bits
    logic [18:0] window;
    logic        fits, sign;
    logic [15:0] high_bits;
    logic [16:0] spill;

    assign high_bits = acc[46:31] ^ {16{acc[47]}};
    assign spill[16] = 1'b0;

    for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_spill
        assign spill[bit_index] = |high_bits[15:bit_index];
    end

    // shift in two steps of four, which is cheaper than one of sixteen
    logic [33:0] coarse;

    always_comb
        case (shift[3:2])
            2'd0: coarse = acc[46:13];
            2'd1: coarse = {{4{acc[47]}}, acc[46:17]};
            2'd2: coarse = {{8{acc[47]}}, acc[46:21]};
            default: coarse = {{12{acc[47]}}, acc[46:25]};
        endcase

    always_ff @(posedge clk) begin
        window <= coarse[{4'd0, shift[1:0]} +: 19];
        fits <= !spill[{1'b0, shift}];
        sign <= acc[47];
    end

    // Compare with the hysteresis on the window rather than on the rounded value: with w the
    // window, t > h when w >= 2h + 1, t < -h when w < -2h - 1 and t < 0 when w < -1. A value
    // that saturates takes the flags of its sign, and t > h is never true for h = 131071.
    logic signed [19:0] wide, upper, lower;
    logic [17:0]        half;

    assign wide = 20'($signed(window));
    assign upper = $signed({2'b00, hysteresis, 1'b1});
    assign lower = $signed(~{2'b00, hysteresis, 1'b0});
    assign half = 18'((wide + 20'sd1) >>> 1);

    always_ff @(posedge clk) begin
        above <= hysteresis != 17'h1ffff && (fits ? wide >= upper : !sign);
        below <= fits ? wide < lower : sign;
        negative <= fits ? window[18] && window != 19'h7ffff : sign;
        if (!fits)
            value <= sign ? 18'h20000 : 18'h1ffff;
        else if (window == 19'h3ffff)
            value <= 18'h1ffff;
        else
            value <= half[17:0];
    end

endmodule
