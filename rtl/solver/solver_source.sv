// Switch sources of one partition

module solver_source #(
    parameter int NIN = 8
) (
    input  logic              clk,
    input  logic              rst,
    input  logic [6:0]        next_cycle,

    output logic [3:0]        slot_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [35:0]       slot_word,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]        pattern_group,
    input  logic [15:0][3:0]  pattern_row,
    output logic [3:0]        frame_group,
    input  logic [127:0]      frame_counts,

    input  logic [15:0][17:0] state_broadcast,
    input  logic [11:0][17:0] input_value,
    input  logic [15:0][8:0]  fraction,

    output logic [15:0][3:0]  slot_group,
    output logic [15:0][8:0]  start_fraction,
    output logic              sweep,
    output logic [3:0]        sweep_group,
    output logic              sweep_diode,

    input  logic              split_write,
    input  logic [3:0]        split_group,
    input  logic [8:0]        split_fraction,
    input  logic              wave_start,
    input  logic [15:0]       split_slots,
    input  logic [15:0]       mask,
    output logic [15:0]       split_changed,

    input  logic              decided,
    input  logic [15:0]       slot_negative,
    input  logic              commit,
    input  logic [15:0]       commit_slots,
    output logic [15:0][17:0] streamed,
    output logic [15:0][17:0] pass_change,
    output logic [15:0]       same_at_zero,
    output logic [15:0]       same_at_full
);

    // Slot j is read from its table at cycle j + 1. Its group's counts are read at j + 3,
    // summed at j + 5 and stored at j + 6. The frame is read for the diode-decided ticks of
    // groups 0 and 1 at cycles 1 and 2 and of groups 2 to 15 at cycles 19 to 32.

    // table and frame read addresses
    logic       slot_read_phase, group_read_phase;
    logic [3:0] group_counter, entry_next;

    always_ff @(posedge clk) begin
        slot_read_phase <= next_cycle >= 7'd3 && next_cycle <= 7'd18;
        group_read_phase <= (next_cycle >= 7'd1 && next_cycle <= 7'd2) || (next_cycle >= 7'd19 && next_cycle <= 7'd32);
        slot_address <= 4'(next_cycle - 7'd1);
        entry_next <= 4'(next_cycle - 7'd2);
        if (next_cycle == 7'd1)
            group_counter <= 4'd0;
        else if (next_cycle == 7'd19)
            group_counter <= 4'd2;
        else
            group_counter <= group_counter + 4'd1;
    end

    // slot entry, registered from the table word
    logic [3:0]  entry_index, entry_group;
    logic [1:0]  entry_destination;
    logic [5:0]  entry_select;
    logic [17:0] entry_constant;

    always_ff @(posedge clk) begin
        entry_index <= entry_next;
        entry_group <= slot_word[21:18];
        entry_destination <= slot_word[23:22];
        entry_select <= slot_word[29:24];
        entry_constant <= slot_word[17:0];
    end

    assign pattern_group = slot_read_phase ? entry_group : group_counter;

    always_ff @(posedge clk)
        if (rst)
            frame_group <= '0;
        else
            frame_group <= pattern_group;

    // slot group and first fraction of each slot
    always_ff @(posedge clk)
        if (slot_read_phase) begin
            slot_group[entry_index] <= entry_group;
            start_fraction[entry_index] <= fraction[entry_group];
        end else if (split_write) begin
            for (int slot = 0; slot < 16; slot++)
                if (slot_group[slot] == split_group)
                    start_fraction[slot] <= split_fraction;
        end

    // read data of both kinds arrives two cycles after the address
    logic [1:0]       read_slot, read_group;
    logic [1:0][3:0]  read_index, read_group_index;
    logic [1:0][1:0]  read_destination;
    logic [63:0]      row;

    always_ff @(posedge clk) begin
        read_slot <= {read_slot[0], slot_read_phase && !rst};
        read_group <= {read_group[0], group_read_phase && !rst};
        read_index <= {read_index[0], entry_index};
        read_group_index <= {read_group_index[0], group_counter};
        read_destination <= {read_destination[0], entry_destination};
        row <= pattern_row;
    end

    // ticks of the slot's destination, in quarters
    logic [3:0][9:0] positive_sum, negative_sum, positive_part, negative_part;
    logic [3:0]      sum_slot;
    logic            sum_valid;

    always_comb
        for (int quarter = 0; quarter < 4; quarter++) begin
            positive_sum[quarter] = '0;
            negative_sum[quarter] = '0;
            for (int pattern = 4 * quarter; pattern < 4 * quarter + 4; pattern++) begin
                if (row[4 * pattern +: 2] == read_destination[1])
                    positive_sum[quarter] = positive_sum[quarter] + 10'(frame_counts[8 * pattern +: 8]);
                if (row[4 * pattern + 2 +: 2] == read_destination[1])
                    negative_sum[quarter] = negative_sum[quarter] + 10'(frame_counts[8 * pattern +: 8]);
            end
        end

    always_ff @(posedge clk) begin
        positive_part <= positive_sum;
        negative_part <= negative_sum;
        sum_slot <= read_index[1];
        sum_valid <= read_slot[1];
    end

    logic [15:0][7:0] positive_ticks, negative_ticks;
    logic [15:0][8:0] tick_change;
    logic [7:0]       positive_total, negative_total;

    assign positive_total = 8'(positive_part[0] + positive_part[1] + positive_part[2] + positive_part[3]);
    assign negative_total = 8'(negative_part[0] + negative_part[1] + negative_part[2] + negative_part[3]);

    always_ff @(posedge clk)
        if (sum_valid) begin
            positive_ticks[sum_slot] <= positive_total;
            negative_ticks[sum_slot] <= negative_total;
            tick_change[sum_slot] <= 9'(negative_total) - 9'(positive_total);
        end

    // diode-decided ticks of the group read two cycles before
    logic        decided_ticks;
    logic [15:0] diode;

    always_comb begin
        decided_ticks = 1'b0;
        for (int pattern = 0; pattern < 16; pattern++)
            if (row[4 * pattern +: 2] != row[4 * pattern + 2 +: 2] && frame_counts[8 * pattern +: 8] != 8'd0)
                decided_ticks = 1'b1;
    end

    always_ff @(posedge clk)
        if (read_group[1])
            diode[read_group_index[1]] <= decided_ticks;

    // Groups are handed to the slot copies in group order at cycles 19 to 34, groups 2 to 15
    // in the cycle their flag is formed.
    logic       sweep_phase;
    logic [3:0] sweep_counter;

    always_ff @(posedge clk) begin
        sweep_phase <= next_cycle >= 7'd19 && next_cycle <= 7'd34;
        sweep_counter <= next_cycle == 7'd19 ? 4'd0 : sweep_counter + 4'd1;
    end

    assign sweep = sweep_phase;
    assign sweep_group = sweep_counter;
    assign sweep_diode = sweep_counter < 4'd2 ? diode[sweep_counter] : decided_ticks;

    // signal of slot j, chosen at cycle j + 9
    localparam int SIGNAL_DELAY = 6;

    logic [SIGNAL_DELAY-1:0][5:0]  select_delay;
    logic [SIGNAL_DELAY-1:0][17:0] constant_delay;
    logic [SIGNAL_DELAY-1:0][3:0]  index_delay;
    logic [SIGNAL_DELAY-1:0]       signal_valid;
    logic [15:0][17:0] signal;
    logic [17:0]       selected;
    logic [5:0]        select;

    always_ff @(posedge clk) begin
        select_delay <= {select_delay[SIGNAL_DELAY-2:0], entry_select};
        constant_delay <= {constant_delay[SIGNAL_DELAY-2:0], entry_constant};
        index_delay <= {index_delay[SIGNAL_DELAY-2:0], entry_index};
        signal_valid <= rst ? '0 : {signal_valid[SIGNAL_DELAY-2:0], slot_read_phase};
    end

    assign select = select_delay[SIGNAL_DELAY-1];

    always_comb
        if (select < 6'd16)
            selected = state_broadcast[select[3:0]];
        else if (select < 6'(16 + NIN))
            selected = input_value[4'(select - 6'd16)];
        else if (select == 6'd63)
            selected = constant_delay[SIGNAL_DELAY-1];
        else
            selected = '0;

    always_ff @(posedge clk)
        if (signal_valid[SIGNAL_DELAY-1])
            signal[index_delay[SIGNAL_DELAY-1]] <= selected;

    // Each multiplier serves slots m and m + 8. In the step it forms (TN - TP) f at m + 7,
    // T s at m + 10, TP s at m + 11 and TN s at m + 12 (operand cycles), and the same eight
    // cycles later for slot m + 8. A split wave forms (TN - TP) f for slots 0 to 7 and
    // 8 to 15, then T s for both, in four cycles.
    localparam logic [1:0] TICKS_TIMES_FRACTION = 2'd0;
    localparam logic [1:0] TICKS_TIMES_SIGNAL = 2'd1;
    localparam logic [1:0] POSITIVE_TIMES_SIGNAL = 2'd2;
    localparam logic [1:0] NEGATIVE_TIMES_SIGNAL = 2'd3;

    logic [2:0] wave;

    always_ff @(posedge clk)
        if (rst)
            wave <= '0;
        else
            wave <= {wave[1:0], wave_start};

    logic [15:0][17:0] at_zero, at_full;

    for (genvar unit = 0; unit < 8; unit++) begin : g_multiplier
        logic        next_active, next_high, next_wave;
        logic [1:0]  next_operation;
        logic [3:0]  operand_slot;
        logic        active, high, in_wave;
        logic [1:0]  operation;
        logic signed [17:0] operand_a, operand_b;
        logic signed [26:0] product;
        logic        product_valid, product_high, product_wave;
        logic [1:0]  product_operation;
        logic [7:0]  ticks, ticks_held;
        logic [17:0] source_value;

        // operation of the next cycle, registered one cycle ahead
        localparam logic [6:0] FIRST = 7'(unit + 6);

        always_ff @(posedge clk)
            if (rst) begin
                next_active <= 1'b0;
                next_high <= 1'b0;
                next_wave <= 1'b0;
                next_operation <= TICKS_TIMES_FRACTION;
            end else if (wave_start || wave[0] || wave[1] || wave[2]) begin
                next_active <= 1'b1;
                next_high <= wave[0] || wave[2];
                next_wave <= 1'b1;
                next_operation <= (wave_start || wave[0]) ? TICKS_TIMES_FRACTION : TICKS_TIMES_SIGNAL;
            end else begin
                next_wave <= 1'b0;
                next_high <= next_cycle >= FIRST + 7'd8;
                next_active <= 1'b1;
                case (next_cycle)
                    FIRST, FIRST + 7'd8: next_operation <= TICKS_TIMES_FRACTION;
                    FIRST + 7'd3, FIRST + 7'd11: next_operation <= TICKS_TIMES_SIGNAL;
                    FIRST + 7'd4, FIRST + 7'd12: next_operation <= POSITIVE_TIMES_SIGNAL;
                    FIRST + 7'd5, FIRST + 7'd13: next_operation <= NEGATIVE_TIMES_SIGNAL;
                    default: next_active <= 1'b0;
                endcase
            end

        always_ff @(posedge clk)
            if (rst) begin
                active <= 1'b0;
                high <= 1'b0;
                in_wave <= 1'b0;
                operation <= TICKS_TIMES_FRACTION;
            end else begin
                active <= next_active;
                high <= next_high;
                in_wave <= next_wave;
                operation <= next_operation;
            end

        assign operand_slot = high ? 4'(unit + 8) : 4'(unit);

        // operands, registered so that the multiplier sees registers only
        always_ff @(posedge clk) begin
            case (operation)
                TICKS_TIMES_FRACTION: operand_a <= 18'($signed(tick_change[operand_slot]));
                TICKS_TIMES_SIGNAL: operand_a <= 18'($signed({1'b0, in_wave ? ticks : ticks_held}));
                POSITIVE_TIMES_SIGNAL: operand_a <= 18'($signed({1'b0, positive_ticks[operand_slot]}));
                default: operand_a <= 18'($signed({1'b0, negative_ticks[operand_slot]}));
            endcase
            if (operation == TICKS_TIMES_FRACTION)
                operand_b <= 18'($signed({1'b0, start_fraction[operand_slot]}));
            else
                operand_b <= signal[operand_slot];
        end

        // the operation travels with its operands and then with its product
        logic       operand_valid, operand_high, operand_wave;
        logic [1:0] operand_operation;

        always_ff @(posedge clk) begin
            operand_valid <= active && !rst;
            operand_high <= high;
            operand_wave <= in_wave;
            operand_operation <= operation;
            product <= 27'(operand_a * operand_b);
            product_valid <= operand_valid && !rst;
            product_high <= operand_high;
            product_wave <= operand_wave;
            product_operation <= operand_operation;
        end

        // T = TP + rnd((TN - TP) f, 8), kept for the step's T s two cycles later
        logic [3:0] product_slot;

        assign product_slot = product_high ? 4'(unit + 8) : 4'(unit);
        assign ticks = 8'(positive_ticks[product_slot] + 8'(($signed(product[17:0]) + 18'sd128) >>> 8));

        always_ff @(posedge clk)
            ticks_held <= ticks;

        // rnd(p, 9) for every source value
        assign source_value = 18'((product + 27'sd256) >>> 9);

        for (genvar half = 0; half < 2; half++) begin : g_half
            localparam int SLOT = unit + 8 * half;

            always_ff @(posedge clk)
                if (product_valid && product_high == half[0])
                    case (product_operation)
                        POSITIVE_TIMES_SIGNAL: at_zero[SLOT] <= source_value;
                        NEGATIVE_TIMES_SIGNAL: at_full[SLOT] <= source_value;
                        default: ;
                    endcase

            // Change of the slot for the next pass: the chosen end point at a decision, or the
            // new value of a split slot when the wave forms it, less the streamed value.
            logic        wave_value;
            logic [17:0] target, difference;

            assign wave_value = product_valid && product_high == half[0] && product_wave
                                && product_operation == TICKS_TIMES_SIGNAL && split_slots[SLOT];
            assign target = wave_value ? source_value : slot_negative[SLOT] ? at_full[SLOT] : at_zero[SLOT];
            assign difference = target - streamed[SLOT];

            always_ff @(posedge clk) begin
                if (decided || wave_value)
                    pass_change[SLOT] <= difference;
                if (wave_value)
                    split_changed[SLOT] <= difference != '0 && mask[SLOT];
            end

            // streamed value, first from the full pass and then from every issued pass
            always_ff @(posedge clk)
                if (product_valid && product_high == half[0] && !product_wave
                        && product_operation == TICKS_TIMES_SIGNAL)
                    streamed[SLOT] <= source_value;
                else if (commit && commit_slots[SLOT])
                    streamed[SLOT] <= streamed[SLOT] + pass_change[SLOT];
        end
    end

    // Whether each end point equals the streamed value. A pass changes the streamed values
    // at least eight cycles before the next decision reads these flags.
    always_ff @(posedge clk)
        for (int slot = 0; slot < 16; slot++) begin
            same_at_zero[slot] <= at_zero[slot] == streamed[slot];
            same_at_full[slot] <= at_full[slot] == streamed[slot];
        end

endmodule
