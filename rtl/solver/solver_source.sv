// Switch sources of one partition

module solver_source #(
    parameter int NIN = 8
) (
    input  logic              clk,
    input  logic              rst,
    input  logic [6:0]        cycle,
    input  logic              bank,
    input  logic              slot_valid,
    input  logic [3:0]        slot_index,
    input  logic [3:0]        slot_group,
    input  logic [1:0]        slot_destination,
    input  logic [5:0]        slot_select,
    input  logic [17:0]       slot_constant,
    output logic [3:0]        frame_group,
    input  logic [127:0]      frame_counts,
    output logic [4:0]        pattern_address,
    input  logic [15:0][3:0]  pattern_row,
    input  logic [15:0][17:0] state_broadcast,
    input  logic [11:0][17:0] input_value,
    input  logic [15:0][8:0]  fraction,
    input  logic              split_start,
    input  logic [7:0][8:0]   wave_next,
    input  logic              commit,
    input  logic [15:0]       commit_slots,
    input  logic [15:0][17:0] commit_change,
    output logic [15:0][17:0] streamed,
    output logic [15:0][8:0]  start_fraction,
    output logic [15:0]       same_at_zero,
    output logic [15:0]       same_at_full,
    output logic [15:0][17:0] change_at_zero,
    output logic [15:0][17:0] change_at_full,
    output logic [15:0]       split_changed,
    output logic [15:0][17:0] split_change,
    output logic [15:0]       diode_ticks
);

    // Slot k arrives at cycle k + 1. Frame counts of slot groups are seen at cycles 3 to 18,
    // those of groups 0 to 15 at 19 to 34. Slot k is loaded at cycle 14 + k, after the
    // external inputs have been selected, and uses its multiplier from cycle 16 + k.
    localparam int GROUP_READ = 19;
    localparam int PRODUCT_START = 16;
    localparam int LOAD_DELAY = PRODUCT_START - 3;

    // slot entries delayed to the cycle that uses them
    logic [1:0][1:0]  destination_delay;
    logic [3:0]       count_slot;
    logic [1:0][3:0]  count_slot_delay;
    logic [LOAD_DELAY-1:0][3:0]  load_group_delay;
    logic [LOAD_DELAY-1:0][5:0]  select_delay;
    logic [LOAD_DELAY-1:0][17:0] constant_delay;
    logic [LOAD_DELAY-1:0]       count_valid;

    always_ff @(posedge clk) begin
        destination_delay <= {destination_delay[0], slot_destination};
        count_slot_delay <= {count_slot_delay[0], slot_index};
        load_group_delay <= {load_group_delay[LOAD_DELAY-2:0], slot_group};
        select_delay <= {select_delay[LOAD_DELAY-2:0], slot_select};
        constant_delay <= {constant_delay[LOAD_DELAY-2:0], slot_constant};
        count_valid <= rst ? '0 : {count_valid[LOAD_DELAY-2:0], slot_valid};
    end

    assign count_slot = count_slot_delay[1];

    // read one group per cycle
    always_ff @(posedge clk)
        if (rst)
            frame_group <= '0;
        else if (slot_valid)
            frame_group <= slot_group;
        else if (cycle >= 7'(GROUP_READ - 2) && cycle < 7'(GROUP_READ + 14))
            frame_group <= 4'(cycle - 7'(GROUP_READ - 2));

    assign pattern_address = {bank, frame_group};

    logic [15:0][3:0] row;

    always_ff @(posedge clk)
        row <= pattern_row;

    // ticks per destination of the slot being read
    logic [3:0][9:0] positive_sum, negative_sum, positive_part, negative_part;
    logic [3:0]      sum_slot;
    logic [15:0][7:0] positive_ticks, negative_ticks;
    logic [15:0][8:0] tick_change;

    always_comb
        for (int quarter = 0; quarter < 4; quarter++) begin
            positive_sum[quarter] = '0;
            negative_sum[quarter] = '0;
            for (int pattern = 4 * quarter; pattern < 4 * quarter + 4; pattern++) begin
                if (row[pattern][1:0] == destination_delay[1])
                    positive_sum[quarter] = positive_sum[quarter] + 10'(frame_counts[8 * pattern +: 8]);
                if (row[pattern][3:2] == destination_delay[1])
                    negative_sum[quarter] = negative_sum[quarter] + 10'(frame_counts[8 * pattern +: 8]);
            end
        end

    always_ff @(posedge clk) begin
        positive_part <= positive_sum;
        negative_part <= negative_sum;
        sum_slot <= count_slot;
    end

    always_ff @(posedge clk)
        if (count_valid[2]) begin
            positive_ticks[sum_slot] <= 8'(positive_part[0] + positive_part[1] + positive_part[2] + positive_part[3]);
            negative_ticks[sum_slot] <= 8'(negative_part[0] + negative_part[1] + negative_part[2] + negative_part[3]);
        end

    // diode-decided ticks of every group
    logic decided_ticks;

    always_comb begin
        decided_ticks = 1'b0;
        for (int pattern = 0; pattern < 16; pattern++)
            if (row[pattern][1:0] != row[pattern][3:2] && frame_counts[8 * pattern +: 8] != 8'd0)
                decided_ticks = 1'b1;
    end

    always_ff @(posedge clk)
        if (cycle >= 7'(GROUP_READ) && cycle < 7'(GROUP_READ + 16))
            diode_ticks[4'(cycle - 7'(GROUP_READ))] <= decided_ticks;

    // signal, first fraction and tick difference of each slot
    logic [3:0]  load_slot;
    logic [15:0][17:0] signal;
    logic [17:0] selected;

    always_ff @(posedge clk)
        load_slot <= 4'(cycle + 7'd1 - 7'(PRODUCT_START - 2));

    always_comb
        if (select_delay[LOAD_DELAY-1] < 6'd16)
            selected = state_broadcast[select_delay[LOAD_DELAY-1][3:0]];
        else if (select_delay[LOAD_DELAY-1] < 6'(16 + NIN))
            selected = input_value[4'(select_delay[LOAD_DELAY-1] - 6'd16)];
        else if (select_delay[LOAD_DELAY-1] == 6'd63)
            selected = constant_delay[LOAD_DELAY-1];
        else
            selected = '0;

    always_ff @(posedge clk)
        if (count_valid[LOAD_DELAY-1]) begin
            signal[load_slot] <= selected;
            start_fraction[load_slot] <= fraction[load_group_delay[LOAD_DELAY-1]];
            tick_change[load_slot] <= 9'(negative_ticks[load_slot]) - 9'(positive_ticks[load_slot]);
        end

    // split wave timing
    logic [5:0] split_timer;

    always_ff @(posedge clk)
        if (rst)
            split_timer <= '0;
        else
            split_timer <= {split_timer[4:0], split_start};

    // source multipliers
    localparam logic [1:0] TICKS_TIMES_FRACTION = 2'd0;
    localparam logic [1:0] POSITIVE_TIMES_SIGNAL = 2'd1;
    localparam logic [1:0] TICKS_TIMES_SIGNAL = 2'd2;
    localparam logic [1:0] NEGATIVE_TIMES_SIGNAL = 2'd3;

    logic [15:0][17:0] at_zero, at_full;

    for (genvar unit = 0; unit < 8; unit++) begin : g_multiplier
        logic       active, high, split_wave;
        logic [1:0] operation;
        logic       next_active, next_high, next_split;
        logic [1:0] next_operation;
        logic [3:0] next_slot;
        logic [6:0] low_offset, high_offset;
        logic signed [17:0] operand_a, operand_b;
        logic signed [26:0] product;
        logic       product_valid, product_high, product_split;
        logic [1:0] product_operation;
        logic [7:0]  fraction_ticks;
        logic [17:0] source_value, source_change, source_streamed;

        // schedule of the next cycle, itself registered one cycle ahead: slot unit from cycle
        // 16 + unit, slot unit + 8 eight cycles later, then the split waves
        assign low_offset = cycle + 7'd2 - 7'(PRODUCT_START + unit);
        assign high_offset = cycle + 7'd2 - 7'(PRODUCT_START + 8 + unit);

        always_ff @(posedge clk)
            if (rst) begin
                next_active <= 1'b0;
                next_high <= 1'b0;
                next_split <= 1'b0;
                next_operation <= TICKS_TIMES_FRACTION;
            end else if (low_offset < 7'd4) begin
                next_active <= 1'b1;
                next_high <= 1'b0;
                next_split <= 1'b0;
                next_operation <= low_offset[1:0];
            end else if (high_offset < 7'd4) begin
                next_active <= 1'b1;
                next_high <= 1'b1;
                next_split <= 1'b0;
                next_operation <= high_offset[1:0];
            end else begin
                next_active <= |split_timer[5:2];
                next_high <= split_timer[3] || split_timer[5];
                next_split <= 1'b1;
                next_operation <= (split_timer[2] || split_timer[3]) ? TICKS_TIMES_FRACTION : TICKS_TIMES_SIGNAL;
            end

        assign next_slot = next_high ? 4'(unit + 8) : 4'(unit);

        always_ff @(posedge clk)
            if (rst) begin
                active <= 1'b0;
                high <= 1'b0;
                split_wave <= 1'b0;
                operation <= TICKS_TIMES_FRACTION;
            end else begin
                active <= next_active;
                high <= next_high;
                split_wave <= next_split;
                operation <= next_operation;
            end

        // Operands are registered, so the multiplier sees registers only. T for T s comes
        // straight from the product of the cycle before, TP + rnd((TN - TP) f, 8).
        always_ff @(posedge clk) begin
            case (next_operation)
                TICKS_TIMES_FRACTION: operand_a <= 18'($signed(tick_change[next_slot]));
                POSITIVE_TIMES_SIGNAL: operand_a <= 18'($signed({1'b0, positive_ticks[next_slot]}));
                TICKS_TIMES_SIGNAL: operand_a <= 18'($signed({1'b0, 8'(positive_ticks[next_slot] + fraction_ticks)}));
                NEGATIVE_TIMES_SIGNAL: operand_a <= 18'($signed({1'b0, negative_ticks[next_slot]}));
            endcase
            if (next_operation != TICKS_TIMES_FRACTION)
                operand_b <= signal[next_slot];
            else if (next_split)
                operand_b <= 18'($signed({1'b0, wave_next[unit]}));
            else
                operand_b <= 18'($signed({1'b0, start_fraction[next_slot]}));
        end

        always_ff @(posedge clk) begin
            product <= 27'(operand_a * operand_b);
            product_valid <= active;
            product_high <= high;
            product_split <= split_wave;
            product_operation <= operation;
        end

        // round once per multiplier: rnd(p, 8) for ticks, rnd(p, 9) for sources
        assign fraction_ticks = 8'(($signed(product[17:0]) + 18'sd128) >>> 8);
        assign source_value = 18'((product + 27'sd256) >>> 9);
        assign source_streamed = product_high ? streamed[unit + 8] : streamed[unit];
        assign source_change = source_value - source_streamed;

        for (genvar half = 0; half < 2; half++) begin : g_half
            localparam int SLOT = unit + 8 * half;

            always_ff @(posedge clk)
                if (product_valid && product_high == half[0]) begin
                    case (product_operation)
                        POSITIVE_TIMES_SIGNAL:
                            at_zero[SLOT] <= source_value;
                        TICKS_TIMES_SIGNAL:
                            if (product_split) begin
                                split_change[SLOT] <= source_change;
                                split_changed[SLOT] <= source_value != source_streamed;
                            end
                        NEGATIVE_TIMES_SIGNAL:
                            at_full[SLOT] <= source_value;
                        default: ;
                    endcase
                end

            // streamed value, first from the full pass and then from every applied pass
            always_ff @(posedge clk)
                if (product_valid && product_high == half[0] && !product_split
                        && product_operation == TICKS_TIMES_SIGNAL)
                    streamed[SLOT] <= source_value;
                else if (commit && commit_slots[SLOT])
                    streamed[SLOT] <= streamed[SLOT] + commit_change[SLOT];
        end
    end

    // differences against the streamed values
    always_ff @(posedge clk)
        for (int slot = 0; slot < 16; slot++) begin
            change_at_zero[slot] <= at_zero[slot] - streamed[slot];
            change_at_full[slot] <= at_full[slot] - streamed[slot];
            same_at_zero[slot] <= change_at_zero[slot] == 18'd0;
            same_at_full[slot] <= change_at_full[slot] == 18'd0;
        end

endmodule
