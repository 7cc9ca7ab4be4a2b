// Split fractions of two switch groups

module solver_split (
    input  logic              clk,
    input  logic              decide,
    input  logic              second,
    input  logic              hold,
    input  logic [11:0][17:0] test_value,
    input  logic [1:0][3:0]   test_row,
    input  logic [1:0][17:0]  remembered,  // magnitude of the remembered test value
    input  logic [1:0][8:0]   fraction,
    input  logic [1:0][8:0]   anchor,
    output logic [17:0]       magnitude,
    output logic              negative,
    output logic [8:0]        result
);

    // The first group enters in the decision cycle and the second one cycle later. The
    // pipeline runs every cycle, and only a splitting group uses its result, which is ready
    // in the fourth cycle after the group entered. The last stage holds for one cycle when
    // told, so that the second group's result stays while the fractions are handed on.

    // row of the group that enters next: the first one unless the decision is being made
    logic [3:0]  row;
    logic [17:0] test;
    logic        test_negative;
    logic [17:0] test_magnitude, anchor_magnitude;
    logic [18:0] test_sum;

    always_ff @(posedge clk)
        row <= decide ? test_row[1] : test_row[0];

    assign test = row < 4'd12 ? test_value[row] : '0;
    assign test_negative = test[17];
    assign anchor_magnitude = remembered[second];

    // |t| and |ta| + |t| as two parallel carry chains: t xor sign, plus the sign as carry in
    assign test_magnitude = (test ^ {18{test_negative}}) + 18'(test_negative);
    assign test_sum = 19'(anchor_magnitude) + 19'(test ^ {18{test_negative}}) + 19'(test_negative);

    // one restoring division step, the borrow of a single subtraction picks the remainder
    /* verilator lint_off UNUSEDSIGNAL */
    // Bit 19 of the difference is zero whenever the difference is kept.
    function automatic logic [19:0] divide_step(input logic [18:0] remainder, input logic [18:0] divisor);
        logic [19:0] twice;
        logic [20:0] less;
        twice = {remainder, 1'b0};
        less = {1'b0, twice} - {2'b0, divisor};
        if (less[20])
            divide_step = {1'b0, twice[18:0]};
        else
            divide_step = {1'b1, less[18:0]};
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // two restoring steps at once: the largest of 4 r - k d, k = 0 to 3, that is not negative
    /* verilator lint_off UNUSEDSIGNAL */
    // Bits 20 and 19 of a kept difference are zero, because the remainder stays below d.
    function automatic logic [20:0] radix4_step(input logic [18:0] remainder, input logic [18:0] divisor,
                                                input logic [20:0] triple);
        logic [20:0] four;
        logic [21:0] less_1, less_2, less_3;
        four = {remainder, 2'b00};
        less_1 = {1'b0, four} - {3'b000, divisor};
        less_2 = {1'b0, four} - {2'b00, divisor, 1'b0};
        less_3 = {1'b0, four} - {1'b0, triple};
        if (!less_3[21])
            radix4_step = {2'd3, less_3[18:0]};
        else if (!less_2[21])
            radix4_step = {2'd2, less_2[18:0]};
        else if (!less_1[21])
            radix4_step = {2'd1, less_1[18:0]};
        else
            radix4_step = {2'd0, four[18:0]};
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    function automatic logic signed [12:0] times(input logic [2:0] digit,
                                                 input logic signed [9:0] unit,
                                                 input logic signed [12:0] unit3,
                                                 input logic signed [12:0] unit5,
                                                 input logic signed [12:0] unit7);
        case (digit)
            3'd0: times = '0;
            3'd1: times = 13'(unit);
            3'd2: times = 13'(unit) <<< 1;
            3'd3: times = unit3;
            3'd4: times = 13'(unit) <<< 2;
            3'd5: times = unit5;
            3'd6: times = unit3 <<< 1;
            default: times = unit7;
        endcase
    endfunction

    // quotient bits: 7 to 5, 4 to 2, then 1, 0 and the rounding step
    logic [17:0] magnitude_a, magnitude_b;
    logic [18:0] sum_0, sum_1, sum_2;
    logic [20:0] triple_1, triple_2;
    logic [18:0] rest_1, rest_2;
    logic [4:0]  digit_hot;
    logic [2:0]  quotient_high, quotient_middle;
    logic signed [9:0]  step_0, step_1, step_2;
    logic signed [12:0] step3_1, step5_1, step7_1, step3_2, step5_2, step7_2;
    logic signed [19:0] partial_0, partial_1, partial_2, partial_3;
    logic [4:0][8:0]    candidate;

    always_ff @(posedge clk) begin
        magnitude <= test_magnitude;
        negative <= test_negative;
        magnitude_a <= anchor_magnitude;
        magnitude_b <= test_magnitude;
        sum_0 <= test_sum;
        step_0 <= $signed({1'b0, fraction[second]}) - $signed({1'b0, anchor[second]});
        partial_0 <= $signed({3'b0, anchor[second], 8'd128});
    end

    // first step: 2|ta| >= |ta| + |t| exactly when |ta| >= |t|. Two quotient bits at a time
    // then come from three parallel subtractions, which is shorter than two chained steps.
    logic [18:0] first_less, rest_7;
    logic [20:0] triple_0;
    logic [20:0] result_65, result_43, result_10;
    logic [19:0] result_2;
    logic [20:0] twice_rest;

    assign first_less = {1'b0, magnitude_a} - {1'b0, magnitude_b};
    assign rest_7 = first_less[18] ? {magnitude_a, 1'b0} : first_less;
    assign triple_0 = {2'b00, sum_0} + {1'b0, sum_0, 1'b0};

    always_comb begin
        result_65 = radix4_step(rest_7, sum_0, triple_0);
        result_43 = radix4_step(rest_1, sum_1, triple_1);
        result_2 = divide_step(result_43[18:0], sum_1);
        result_10 = radix4_step(rest_2, sum_2, triple_2);
        twice_rest = {1'b0, result_10[18:0], 1'b0};
    end

    // f = fa + rnd((f - fa) * q, 8), accumulated as the quotient bits appear
    always_ff @(posedge clk) begin
        rest_1 <= result_65[18:0];
        quotient_high <= {!first_less[18], result_65[20:19]};
        sum_1 <= sum_0;
        triple_1 <= triple_0;
        step_1 <= step_0;
        step3_1 <= (13'(step_0) <<< 1) + 13'(step_0);
        step5_1 <= (13'(step_0) <<< 2) + 13'(step_0);
        step7_1 <= (13'(step_0) <<< 3) - 13'(step_0);
        partial_1 <= partial_0;

        rest_2 <= result_2[18:0];
        quotient_middle <= {result_43[20:19], result_2[19]};
        sum_2 <= sum_1;
        triple_2 <= triple_1;
        step_2 <= step_1;
        step3_2 <= step3_1;
        step5_2 <= step5_1;
        step7_2 <= step7_1;
        partial_2 <= partial_1 + (20'(times(quotient_high, step_1, step3_1, step5_1, step7_1)) <<< 5);

        if (!hold) begin
            digit_hot <= 5'b1 << (3'(result_10[20:19]) + 3'(twice_rest >= {2'b0, sum_2}));
            for (int digit = 0; digit < 5; digit++)
                candidate[digit] <= 9'((partial_3 + 20'(times(3'(digit), step_2, step3_2, step5_2, step7_2))) >>> 8);
        end
    end

    // the fraction for each possible last digit, chosen once the digit is known
    assign partial_3 = partial_2 + (20'(times(quotient_middle, step_2, step3_2, step5_2, step7_2)) <<< 2);

    // last digit 2 q1 + q0 + round, 0 to 4, kept one-hot
    always_comb begin
        result = '0;
        for (int digit = 0; digit < 5; digit++)
            if (digit_hot[digit])
                result = result | candidate[digit];
    end

endmodule
