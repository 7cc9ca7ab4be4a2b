// Conduction decision and split fractions

module solver_decision (
    input  logic              clk,
    input  logic              rst,
    input  logic              step_start,
    input  logic              step_clear,
    input  logic              decide,
    input  logic              first,
    input  logic [11:0][17:0] test_value,
    input  logic [11:0]       test_above,
    input  logic [11:0]       test_below,
    input  logic [11:0]       test_negative,
    input  logic [15:0]       enable,
    input  logic [15:0][3:0]  test_row,
    input  logic [15:0]       diode_ticks,
    input  logic [15:0][3:0]  slot_group,
    input  logic [15:0]       slot_enable,
    input  logic [15:0][3:0]  slot_row,
    input  logic [15:0][8:0]  start_fraction,
    input  logic [15:0]       same_at_zero,
    input  logic [15:0]       same_at_full,
    input  logic [15:0][17:0] change_at_zero,
    input  logic [15:0][17:0] change_at_full,
    output logic              decided,
    output logic              split,
    output logic [15:0]       slot_split,
    output logic [15:0]       slot_changed,
    output logic [15:0][17:0] slot_change,
    output logic [7:0][8:0]   wave_next,
    output logic [15:0][8:0]  fraction
);

    localparam logic [8:0] FULL = 9'd256;

    logic [11:0] above, below, negative;
    logic [5:0]  split_wait;
    logic [7:0][8:0] wave_fraction;
    logic [15:0] will_split;

    // each test row compared with its hysteresis, t > h, t < -h and t < 0
    assign above = test_above;
    assign below = test_below;
    assign negative = test_negative;

    function automatic logic consistent(input logic at_zero, input logic at_full,
                                        input logic is_above, input logic is_below);
        if (at_zero)
            consistent = !is_below;
        else if (at_full)
            consistent = !is_above;
        else
            consistent = !is_above && !is_below;
    endfunction

    // group state
    logic [15:0][1:0]  stage;
    logic [15:0][8:0]  anchor;
    logic [15:0][17:0] remembered;
    logic [15:0]       remembered_negative;
    logic [15:0]       splitting, moved;
    logic [7:0][17:0]  captured_magnitude;
    logic [7:0]        captured_negative;
    logic [7:0][8:0]   split_result;
    logic              decided_late;

    // split units, each shared by an even and an odd group
    for (genvar unit = 0; unit < 8; unit++) begin : g_split
        solver_split u_split (
            .clk       (clk),
            .decide    (decide),
            .second    (decided),
            .hold      (split_wait[3]),
            .test_value(test_value),
            .test_row  (test_row[2 * unit +: 2]),
            .remembered(remembered[2 * unit +: 2]),
            .fraction  (fraction[2 * unit +: 2]),
            .anchor    (anchor[2 * unit +: 2]),
            .magnitude (captured_magnitude[unit]),
            .negative  (captured_negative[unit]),
            .result    (split_result[unit])
        );

    end

    always_ff @(posedge clk)
        decided_late <= decided;

    for (genvar group = 0; group < 16; group++) begin : g_group
        localparam bit ODD = group % 2 == 1;
        logic [3:0] row;
        logic       row_above, row_below, row_negative, ok;

        assign row = test_row[group];
        assign row_above = row < 4'd12 && above[row];
        assign row_below = row < 4'd12 && below[row];
        assign row_negative = row < 4'd12 && negative[row];
        assign ok = consistent(fraction[group] == 9'd0, fraction[group] == FULL, row_above, row_below);
        assign will_split[group] = enable[group] && diode_ticks[group] && !ok && stage[group] == 2'd1
                                   && row_negative != remembered_negative[group];

        always_ff @(posedge clk)
            if (rst) begin
                fraction[group] <= '0;
                stage[group] <= '0;
                anchor[group] <= '0;
                splitting[group] <= 1'b0;
                moved[group] <= 1'b0;
            end else if (step_start) begin
                stage[group] <= '0;
                splitting[group] <= 1'b0;
                moved[group] <= 1'b0;
                if (step_clear)
                    fraction[group] <= '0;
            end else if (decide) begin
                splitting[group] <= will_split[group];
                moved[group] <= 1'b0;
                if (enable[group] && !diode_ticks[group]) begin
                    if (first)
                        fraction[group] <= row_above ? 9'd0 : row_below ? FULL : fraction[group];
                end else if (enable[group] && !will_split[group]) begin
                    if (ok) begin
                        stage[group] <= 2'd0;
                    end else begin
                        anchor[group] <= fraction[group];
                        fraction[group] <= row_negative ? FULL : 9'd0;
                        stage[group] <= 2'd1;
                        moved[group] <= 1'b1;
                    end
                end else if (will_split[group]) begin
                    stage[group] <= 2'd2;
                end
            end else if (splitting[group] && (ODD ? split_wait[3] : split_wait[2])) begin
                fraction[group] <= split_result[group / 2];
            end

        // remember the test value once the shared unit has taken it
        always_ff @(posedge clk)
            if (rst) begin
                remembered[group] <= '0;
                remembered_negative[group] <= 1'b0;
            end else if (moved[group] && (ODD ? decided_late : decided)) begin
                remembered[group] <= captured_magnitude[group / 2];
                remembered_negative[group] <= captured_negative[group / 2];
            end
    end

    // wait for the split fractions
    always_ff @(posedge clk)
        if (rst || step_start)
            split_wait <= '0;
        else
            split_wait <= {split_wait[4:0], decided && split};

    // Each slot keeps its own copy of its group's state and repeats the group's decision,
    // so that its change flag is ready in the same cycle as the group result.
    for (genvar slot = 0; slot < 16; slot++) begin : g_slot
        logic [3:0] row;
        logic [1:0] copy_stage;
        logic       copy_zero, copy_full, copy_negative, active;
        logic       row_above, row_below, row_negative, ok, splits, moving;

        assign row = slot_row[slot];
        assign active = slot_enable[slot] && diode_ticks[slot_group[slot]];
        assign row_above = row < 4'd12 && above[row];
        assign row_below = row < 4'd12 && below[row];
        assign row_negative = row < 4'd12 && negative[row];
        assign ok = consistent(copy_zero, copy_full, row_above, row_below);
        assign splits = copy_stage == 2'd1 && row_negative != copy_negative;
        assign moving = active && !ok;

        always_ff @(posedge clk)
            if (rst || step_start) begin
                copy_stage <= '0;
                copy_zero <= 1'b0;
                copy_full <= 1'b0;
                copy_negative <= 1'b0;
            end else if (decide) begin
                if (moving && splits) begin
                    copy_stage <= 2'd2;
                end else if (moving) begin
                    copy_stage <= 2'd1;
                    copy_negative <= row_negative;
                    copy_zero <= !row_negative;
                    copy_full <= row_negative;
                end else begin
                    copy_stage <= 2'd0;
                end
            end else if (first) begin
                copy_zero <= start_fraction[slot] == 9'd0;
                copy_full <= start_fraction[slot] == FULL;
            end else if ((slot < 8 ? split_wait[4] : split_wait[5]) && slot_split[slot]) begin
                copy_zero <= wave_fraction[slot % 8] == 9'd0;
                copy_full <= wave_fraction[slot % 8] == FULL;
            end

        always_ff @(posedge clk)
            if (decide) begin
                slot_split[slot] <= moving && splits;
                if (row_negative)
                    slot_changed[slot] <= moving && !splits && !same_at_full[slot];
                else
                    slot_changed[slot] <= moving && !splits && !same_at_zero[slot];
                slot_change[slot] <= row_negative ? change_at_full[slot] : change_at_zero[slot];
            end

    end

    // Fractions for the split waves of the source multipliers: multiplier k takes slot k,
    // then slot k + 8 one cycle later, when every split group holds its new fraction.
    logic [15:0][8:0] wave_source;

    for (genvar group = 0; group < 16; group++) begin : g_wave_source
        if (group % 2 == 1) begin : g_odd
            assign wave_source[group] = split_result[group / 2];
        end else begin : g_even
            assign wave_source[group] = fraction[group];
        end
    end

    // group of the slot each multiplier takes next, registered ahead
    logic [7:0][3:0] wave_group;

    for (genvar unit = 0; unit < 8; unit++) begin : g_wave
        always_ff @(posedge clk)
            wave_group[unit] <= split_wait[2] ? slot_group[unit] : slot_group[unit + 8];

        assign wave_next[unit] = wave_source[wave_group[unit]];

        always_ff @(posedge clk)
            if (split_wait[3] || split_wait[4])
                wave_fraction[unit] <= wave_next[unit];
    end

    // decision strobe
    always_ff @(posedge clk)
        if (rst) begin
            decided <= 1'b0;
            split <= 1'b0;
        end else begin
            decided <= decide;
            if (decide)
                split <= |will_split;
        end

endmodule
