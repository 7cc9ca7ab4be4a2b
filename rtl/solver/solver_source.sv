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

    input  logic [15:0]       advance,
    input  logic [17:0]       target,
    output logic [15:0][17:0] streamed,
    output logic [15:0][17:0] at_zero,
    output logic [15:0][17:0] at_full,
    output logic [15:0][17:0] split_value,
    output logic [15:0]       same_at_zero,
    output logic [15:0]       same_at_full
);

    // Slot j is read from its table at cycle j + 1. Its group's counts are read at j + 3,
    // summed from j + 5 and stored at j + 7. The frame is read for the diode-decided ticks of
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
    logic [8:0] group_fraction;

    solver_select #(.WIDTH(9), .BITS(4)) u_fraction (.data(fraction), .select(entry_group), .out(group_fraction));

    always_ff @(posedge clk)
        if (slot_read_phase) begin
            slot_group[entry_index] <= entry_group;
            start_fraction[entry_index] <= group_fraction;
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

    // Ticks of the slot's destination, summed in pairs, then halves, then whole. The totals
    // are 8 bits, so every partial sum is kept to 8 bits.
    logic [7:0][7:0] positive_pair, negative_pair;
    logic [1:0][7:0] positive_half, negative_half;
    logic [1:0]      sum_valid;
    logic [1:0][3:0] sum_slot;

    always_ff @(posedge clk)
        for (int pair = 0; pair < 8; pair++) begin
            positive_pair[pair] <= (row[8 * pair +: 2] == read_destination[1] ? frame_counts[16 * pair +: 8] : 8'd0)
                                   + (row[8 * pair + 4 +: 2] == read_destination[1] ? frame_counts[16 * pair + 8 +: 8] : 8'd0);
            negative_pair[pair] <= (row[8 * pair + 2 +: 2] == read_destination[1] ? frame_counts[16 * pair +: 8] : 8'd0)
                                   + (row[8 * pair + 6 +: 2] == read_destination[1] ? frame_counts[16 * pair + 8 +: 8] : 8'd0);
        end

    always_ff @(posedge clk) begin
        for (int half = 0; half < 2; half++) begin
            positive_half[half] <= positive_pair[4 * half] + positive_pair[4 * half + 1]
                                   + positive_pair[4 * half + 2] + positive_pair[4 * half + 3];
            negative_half[half] <= negative_pair[4 * half] + negative_pair[4 * half + 1]
                                   + negative_pair[4 * half + 2] + negative_pair[4 * half + 3];
        end
        sum_slot <= {sum_slot[0], read_index[1]};
        sum_valid <= {sum_valid[0], read_slot[1]};
    end

    logic [15:0][7:0] positive_ticks, negative_ticks;
    logic [15:0][8:0] tick_change;
    logic [7:0]       positive_total, negative_total;

    assign positive_total = positive_half[0] + positive_half[1];
    assign negative_total = negative_half[0] + negative_half[1];

    always_ff @(posedge clk)
        if (sum_valid[1]) begin
            positive_ticks[sum_slot[1]] <= positive_total;
            negative_ticks[sum_slot[1]] <= negative_total;
            tick_change[sum_slot[1]] <= 9'(negative_total) - 9'(positive_total);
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

    logic [17:0] state_choice, input_choice;

    solver_select #(.WIDTH(18), .BITS(4)) u_state (.data(state_broadcast), .select(select[3:0]), .out(state_choice));
    solver_select #(.WIDTH(18), .BITS(4), .INPUTS(12)) u_input (
        .data(input_value),
        .select(select[3:0]),
        .out(input_choice)
    );

    always_comb
        if (select[5:4] == 2'd0)
            selected = state_choice;
        else if (select[5:4] == 2'd1 && select[3:0] < 4'(NIN))
            selected = input_choice;
        else if (select == 6'd63)
            selected = constant_delay[SIGNAL_DELAY-1];
        else
            selected = '0;

    always_ff @(posedge clk)
        if (signal_valid[SIGNAL_DELAY-1])
            signal[index_delay[SIGNAL_DELAY-1]] <= selected;

    // Each multiplier serves slots m and m + 8. In the step it forms (TN - TP) f at m + 8,
    // T s at m + 10, TP s at m + 11 and TN s at m + 12 (operand cycles), and the same eight
    // cycles later for slot m + 8. A split wave forms (TN - TP) f for slots 0 to 7 and
    // 8 to 15, then T s for both, in four cycles. T s always takes T straight from the
    // product of two cycles before.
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

    // The full pass forms one streamed value a cycle and a pass issues one column a cycle,
    // never both in one cycle, so every slot takes its streamed value from one bus.
    logic [7:0]       streaming;
    logic [7:0][17:0] formed;
    logic [17:0]      full_value, streamed_next;

    always_comb begin
        full_value = '0;
        for (int unit = 0; unit < 8; unit++)
            if (streaming[unit])
                full_value = full_value | formed[unit];
    end

    assign streamed_next = streaming != '0 ? full_value : target;

    for (genvar unit = 0; unit < 8; unit++) begin : g_multiplier
        logic        next_active, next_high, next_wave;
        logic [1:0]  next_operation;
        logic        active, high, in_wave, fraction_operand;
        logic [1:0]  operation;
        logic signed [17:0] operand_a, operand_b;
        logic signed [26:0] product;
        logic        product_valid, product_high, product_wave;
        logic [1:0]  product_operation;
        logic [7:0]  ticks;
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
                    FIRST + 7'd1, FIRST + 7'd9: next_operation <= TICKS_TIMES_FRACTION;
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
                fraction_operand <= 1'b1;
            end else begin
                active <= next_active;
                high <= next_high;
                in_wave <= next_wave;
                operation <= next_operation;
                fraction_operand <= next_operation == TICKS_TIMES_FRACTION;
            end

        // operands, registered so that the multiplier sees registers only, the tick operand
        // chosen by the operation and the slot
        logic [8:0]  tick_operand, fraction_low;
        logic [17:9] signal_high;

        solver_select #(.WIDTH(9), .BITS(3)) u_ticks (
            .data({{1'b0, negative_ticks[unit + 8]}, {1'b0, negative_ticks[unit]},
                   {1'b0, positive_ticks[unit + 8]}, {1'b0, positive_ticks[unit]},
                   {1'b0, ticks}, {1'b0, ticks},
                   tick_change[unit + 8], tick_change[unit]}),
            .select({operation, high}),
            .out(tick_operand)
        );
        solver_select #(.WIDTH(9)) u_low (
            .data({start_fraction[unit + 8], start_fraction[unit], signal[unit + 8][8:0], signal[unit][8:0]}),
            .select({fraction_operand, high}),
            .out(fraction_low)
        );

        assign signal_high = fraction_operand ? '0 : high ? signal[unit + 8][17:9] : signal[unit][17:9];

        always_ff @(posedge clk) begin
            operand_a <= 18'($signed(tick_operand));
            operand_b <= {signal_high, fraction_low};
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

        // T = TP + rnd((TN - TP) f, 8), for the T s of the next cycle
        logic [3:0] product_slot;

        assign product_slot = product_high ? 4'(unit + 8) : 4'(unit);
        assign ticks = 8'(positive_ticks[product_slot] + 8'(($signed(product[17:0]) + 18'sd128) >>> 8));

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

            // value of a split slot, formed by the wave
            logic wave_value;

            assign wave_value = product_valid && product_high == half[0] && product_wave
                                && product_operation == TICKS_TIMES_SIGNAL && split_slots[SLOT];

            always_ff @(posedge clk)
                if (wave_value) begin
                    split_value[SLOT] <= source_value;
                    split_changed[SLOT] <= source_value != streamed[SLOT] && mask[SLOT];
                end

            // The streamed value comes from the full pass, then takes the new value when the
            // slot's column of a pass is issued.
            always_ff @(posedge clk)
                if ((streaming[unit] && product_high == half[0]) || advance[SLOT])
                    streamed[SLOT] <= streamed_next;
        end

        assign streaming[unit] = product_valid && !product_wave && product_operation == TICKS_TIMES_SIGNAL;
        assign formed[unit] = source_value;
    end

    // Whether each end point equals the streamed value. A pass changes the streamed values
    // at least eight cycles before the next decision reads these flags.
    always_ff @(posedge clk)
        for (int slot = 0; slot < 16; slot++) begin
            same_at_zero[slot] <= at_zero[slot] == streamed[slot];
            same_at_full[slot] <= at_full[slot] == streamed[slot];
        end

endmodule
