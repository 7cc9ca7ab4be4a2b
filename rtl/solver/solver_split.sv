// Split unit, one group a cycle

module solver_split (
    input  logic              clk,
    input  logic              rst,
    input  logic              start,
    input  logic              cancel,
    input  logic [15:0]       split,
    input  logic [15:0][3:0]  group_row,
    input  logic [15:0][8:0]  anchor,
    input  logic [15:0][8:0]  fraction,
    input  logic [11:0][20:0] previous,
    input  logic [11:0][20:0] current,
    output logic              wave_start,
    output logic              write,
    output logic [3:0]        write_group,
    output logic [8:0]        write_fraction
);

    // q = floor((|ta| 256 + floor(den / 2)) / den), den = |ta| + |t|, and
    // f = fa + rnd((f - fa) q, 8). The quotient bits are 7 (stage 3), 6 (stage 4), 5 and 4,
    // 3 and 2, 1 and 0 (stages 5 to 7), and the rounding bit, which is 1 when twice the
    // last remainder is at least den. The product (f - fa) q is summed as the bits appear.

    // intake in group order
    logic [15:0] remaining, candidates, pick;

    assign candidates = start ? split : remaining;
    assign pick = candidates & (~candidates + 16'd1);

    logic       intake_valid, intake_last, halted;
    logic [3:0] intake_group, pick_group;

    always_comb begin
        pick_group = '0;
        for (int group = 0; group < 16; group++)
            if (pick[group])
                pick_group = pick_group | 4'(group);
    end

    always_ff @(posedge clk)
        if (rst || cancel) begin
            remaining <= '0;
            intake_valid <= 1'b0;
        end else begin
            remaining <= candidates & ~pick;
            intake_valid <= candidates != '0;
        end

    // A cancelled decision writes nothing, even for the groups already in the unit.
    always_ff @(posedge clk)
        if (rst || start)
            halted <= 1'b0;
        else if (cancel)
            halted <= 1'b1;

    always_ff @(posedge clk) begin
        intake_group <= pick_group;
        intake_last <= (candidates & ~pick) == '0;
    end

    // stage 1: the group's row, remembered fraction and fraction
    logic       valid_1, last_1;
    logic [3:0] group_1, row_1;
    logic [8:0] anchor_1, fraction_1;

    logic [15:0][21:0] entries;
    logic [21:0]       picked;

    for (genvar group = 0; group < 16; group++) begin : g_entry
        assign entries[group] = {group_row[group], anchor[group], fraction[group]};
    end

    solver_select #(.WIDTH(22), .BITS(4)) u_entry (.data(entries), .select(intake_group), .out(picked));

    always_ff @(posedge clk) begin
        valid_1 <= intake_valid && !rst && !cancel;
        last_1 <= intake_last;
        group_1 <= intake_group;
        {row_1, anchor_1, fraction_1} <= picked;
    end

    // stage 2: |ta| from the previous decision's snapshot, |t| from this one's
    logic        valid_2, last_2;
    logic [3:0]  group_2;
    logic [8:0]  anchor_2, fraction_2;
    logic [17:0] remembered_2, test_2;

    // Each sample is {sign, spill flag, window w}, so rows 12 to 15 read zero. For a window that
    // fits, |t| = |rnd(w, 1)| is ((w ^ s) + 1) >> 1 with s the sign of w, which stays below
    // 2^19, and only w = 2^18 - 1 needs the clamp.
    function automatic logic [17:0] magnitude(input logic [20:0] sample);
        logic [18:0] window, folded;
        window = sample[18:0];
        folded = window ^ {19{window[18]}};
        if (sample[19])
            magnitude = sample[20] ? 18'h20000 : 18'h1ffff;
        else if (window == 19'h3ffff)
            magnitude = 18'h1ffff;
        else
            magnitude = 18'((folded + 19'd1) >> 1);
    endfunction

    logic [20:0] remembered_sample, test_sample;

    solver_select #(.WIDTH(21), .BITS(4), .INPUTS(12)) u_remembered (
        .data(previous),
        .select(row_1),
        .out(remembered_sample)
    );
    solver_select #(.WIDTH(21), .BITS(4), .INPUTS(12)) u_test (.data(current), .select(row_1), .out(test_sample));

    always_ff @(posedge clk) begin
        valid_2 <= valid_1 && !rst;
        last_2 <= last_1;
        group_2 <= group_1;
        anchor_2 <= anchor_1;
        fraction_2 <= fraction_1;
        remembered_2 <= magnitude(remembered_sample);
        test_2 <= magnitude(test_sample);
    end

    // stage 3: den, bit 7, the step of f and the start of the sum
    logic               valid_3, last_3, bit_7;
    logic [3:0]         group_3;
    logic [18:0]        divisor_3, remainder_3, difference;
    logic signed [9:0]  step_3;
    logic signed [19:0] partial_3;

    assign difference = {1'b0, remembered_2} - {1'b0, test_2};

    always_ff @(posedge clk) begin
        valid_3 <= valid_2 && !rst;
        last_3 <= last_2;
        group_3 <= group_2;
        divisor_3 <= {1'b0, remembered_2} + {1'b0, test_2};
        bit_7 <= !difference[18];
        remainder_3 <= difference[18] ? {remembered_2, 1'b0} : difference;
        step_3 <= $signed({1'b0, fraction_2}) - $signed({1'b0, anchor_2});
        partial_3 <= $signed({3'd0, anchor_2, 8'd128});
    end

    // two quotient bits: the largest of 4 r - k den, k = 0 to 3, that is not negative
    /* verilator lint_off UNUSEDSIGNAL */
    // Bits 20 and 19 of a kept difference are zero, because the remainder stays below den.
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

    // digit times the step of f
    function automatic logic signed [19:0] times(input logic [1:0] digit, input logic signed [9:0] step,
                                                 input logic signed [11:0] step3);
        case (digit)
            2'd0: times = '0;
            2'd1: times = 20'(step);
            2'd2: times = 20'(step) <<< 1;
            default: times = 20'(step3);
        endcase
    endfunction

    // stage 4: bit 6, and 3 den for the radix-4 stages
    logic               valid_4, last_4, bit_6;
    logic [3:0]         group_4;
    logic [18:0]        divisor_4, remainder_4;
    logic [20:0]        triple_4;
    logic signed [9:0]  step_4;
    logic signed [11:0] step3_4;
    logic signed [19:0] partial_4;
    logic [19:0]        twice;
    /* verilator lint_off UNUSEDSIGNAL */
    // bit 19 of a kept difference is zero, because the remainder stays below den
    logic [20:0]        less_twice;
    /* verilator lint_on UNUSEDSIGNAL */

    assign twice = {remainder_3, 1'b0};
    assign less_twice = {1'b0, twice} - {2'b00, divisor_3};

    always_ff @(posedge clk) begin
        valid_4 <= valid_3 && !rst;
        last_4 <= last_3;
        group_4 <= group_3;
        divisor_4 <= divisor_3;
        triple_4 <= {2'b00, divisor_3} + {1'b0, divisor_3, 1'b0};
        bit_6 <= !less_twice[20];
        remainder_4 <= less_twice[20] ? twice[18:0] : less_twice[18:0];
        step_4 <= step_3;
        step3_4 <= 12'(step_3) + (12'(step_3) <<< 1);
        partial_4 <= partial_3 + (bit_7 ? 20'(step_3) <<< 7 : 20'sd0);
    end

    // stage 5: bits 5 and 4
    logic               valid_5, last_5;
    logic [3:0]         group_5;
    logic [18:0]        divisor_5, remainder_5;
    logic [20:0]        triple_5, result_5;
    logic [1:0]         digit_5;
    logic signed [9:0]  step_5;
    logic signed [11:0] step3_5;
    logic signed [19:0] partial_5;

    assign result_5 = radix4_step(remainder_4, divisor_4, triple_4);

    always_ff @(posedge clk) begin
        valid_5 <= valid_4 && !rst;
        last_5 <= last_4;
        group_5 <= group_4;
        divisor_5 <= divisor_4;
        triple_5 <= triple_4;
        digit_5 <= result_5[20:19];
        remainder_5 <= result_5[18:0];
        step_5 <= step_4;
        step3_5 <= step3_4;
        partial_5 <= partial_4 + (bit_6 ? 20'(step_4) <<< 6 : 20'sd0);
    end

    // stage 6: bits 3 and 2
    logic               valid_6, last_6;
    logic [3:0]         group_6;
    logic [18:0]        divisor_6, remainder_6;
    logic [20:0]        triple_6, result_6;
    logic [1:0]         digit_6;
    logic signed [9:0]  step_6;
    logic signed [11:0] step3_6;
    logic signed [19:0] partial_6;

    assign result_6 = radix4_step(remainder_5, divisor_5, triple_5);

    always_ff @(posedge clk) begin
        valid_6 <= valid_5 && !rst;
        last_6 <= last_5;
        group_6 <= group_5;
        divisor_6 <= divisor_5;
        triple_6 <= triple_5;
        digit_6 <= result_6[20:19];
        remainder_6 <= result_6[18:0];
        step_6 <= step_5;
        step3_6 <= step3_5;
        partial_6 <= partial_5 + (times(digit_5, step_5, step3_5) <<< 4);
    end

    // stage 7: bits 1 and 0
    logic               valid_7;
    logic [3:0]         group_7;
    logic [18:0]        divisor_7, remainder_7;
    logic [20:0]        result_7;
    logic [1:0]         digit_7;
    logic signed [9:0]  step_7;
    logic signed [11:0] step3_7;
    logic signed [19:0] partial_7;

    assign result_7 = radix4_step(remainder_6, divisor_6, triple_6);

    always_ff @(posedge clk) begin
        valid_7 <= valid_6 && !rst;
        group_7 <= group_6;
        divisor_7 <= divisor_6;
        digit_7 <= result_7[20:19];
        remainder_7 <= result_7[18:0];
        step_7 <= step_6;
        step3_7 <= step3_6;
        partial_7 <= partial_6 + (times(digit_6, step_6, step3_6) <<< 2);
    end

    // the rounding bit picks one of two sums
    logic               round_up;
    logic signed [19:0] sum_down, sum_up, step_up;

    always_comb
        case (digit_7)
            2'd0: step_up = 20'(step_7);
            2'd1: step_up = 20'(step_7) <<< 1;
            2'd2: step_up = 20'(step3_7);
            default: step_up = 20'(step_7) <<< 2;
        endcase

    assign round_up = {remainder_7, 1'b0} >= {1'b0, divisor_7};
    assign sum_down = partial_7 + times(digit_7, step_7, step3_7);
    assign sum_up = partial_7 + step_up;

    assign write = valid_7 && !halted;
    assign write_group = group_7;
    assign write_fraction = 9'((round_up ? sum_up : sum_down) >>> 8);

    // the source wave starts two cycles before the last fraction is written
    assign wave_start = valid_6 && last_6 && !halted;

endmodule
