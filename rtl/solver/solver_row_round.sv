// Test and output row rounding

module solver_row_round (
    input  logic        clk,
    input  logic [47:0] acc,
    input  logic [3:0]  shift,
    input  logic [19:0] upper,
    input  logic [19:0] lower,
    input  logic        upper_off,
    output logic [17:0] value,
    output logic        saturated,
    output logic        above,
    output logic        below,
    output logic        negative
);

    logic [18:0] window;
    logic [15:0] high_bits;
    logic [16:0] spill;
    logic        fits;
    logic [18:0] half;

    // take acc >>> (13 + shift) and check that it fits in 19 bits
    assign window = acc[5'(shift) + 6'd13 +: 19];
    assign high_bits = acc[46:31] ^ {16{acc[47]}};

    assign spill[16] = 1'b0;

    for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_spill
        assign spill[bit_index] = |high_bits[15:bit_index];
    end

    assign fits = !spill[{1'b0, shift}];
    assign half = 19'((20'($signed(window)) + 20'sd1) >>> 1);

    // Compare with the hysteresis on the window, beside the rounding carry chain and not after
    // it: with w the window, t > h when w >= 2h + 1, t < -h when w < -2h - 1, t < 0 when w < -1.
    logic signed [19:0] wide;

    assign wide = 20'($signed(window));

    always_ff @(posedge clk) begin
        above <= !upper_off && (fits ? wide >= $signed(upper) : !acc[47]);
        below <= fits ? wide < $signed(lower) : acc[47];
        negative <= fits ? wide < -20'sd1 : acc[47];
    end

    // round half up, saturate to 18 bits
    always_ff @(posedge clk) begin
        if (!fits) begin
            value <= acc[47] ? 18'h20000 : 18'h1ffff;
            saturated <= 1'b1;
        end else if (half == 19'h20000) begin
            value <= 18'h1ffff;
            saturated <= 1'b1;
        end else begin
            value <= half[17:0];
            saturated <= 1'b0;
        end
    end

endmodule
