// Solver partition

module solver_partition
    import solver_pkg::*;
#(
    parameter int NIN = 8
) (
    input  logic              clk,
    input  logic              rst,

    input  logic              reg_valid,
    input  logic              reg_write,
    input  logic [19:0]       reg_addr,
    input  logic [31:0]       reg_wdata,
    output logic              reg_ready,
    output logic [31:0]       reg_rdata,
    output logic              reg_error,

    input  logic              step_start,
    input  logic              step_bank,
    input  logic              step_clear,
    output logic [3:0]        frame_group,
    input  logic [127:0]      frame_counts,
    input  logic [11:0][17:0] coupling_in,
    input  logic [3:0][17:0]  machine_in,
    output logic              step_done,
    output logic [11:0][17:0] out_rows,
    output logic [15:0][17:0] state_bcast,
    output logic              nonconv,
    output logic              saturated,
    output logic [4:0]        passes
);

    localparam int NCOL = 32 + NIN;

    // registers and banked tables
    logic [6:0]        cycle, next_cycle;
    logic              tables_phase, input_phase, conduction_phase, full_phase;
    logic [3:0]        input_entry_next, conduction_slot;
    logic [6:0]        full_position;
    logic              bank;
    logic              table_bank;
    logic [5:0]        table_index;
    logic [3:0]        table_shift;
    logic [16:0]       table_hysteresis;
    logic [3:0]        table_slot_group;
    logic [1:0]        table_slot_destination;
    logic [5:0]        table_slot_select;
    logic [17:0]       table_slot_constant;
    logic              table_enable;
    logic [3:0]        table_test_row;
    logic [3:0]        input_entry;
    logic [1:0]        table_input_kind;
    logic [3:0]        table_input_index;
    logic [17:0]       table_input_host;
    logic [3:0]        conduction_group;
    logic              group_enable;
    logic [3:0]        group_row;
    logic [4:0]        pattern_address;
    logic [15:0][3:0]  pattern_row;

    logic        coef_write;
    logic [5:0]  coef_row;
    logic [8:0]  coef_address;
    logic [17:0] coef_data;
    logic        coef_read, coef_read_done;
    logic [17:0] coef_read_data;

    logic [15:0][31:0] state;
    logic [15:0][17:0] broadcast;
    logic [15:0][8:0]  fraction;
    logic [31:0]       nonconv_count, saturation_count, pass_count;

    solver_registers u_registers (
        .clk              (clk),
        .rst              (rst),
        .reg_valid        (reg_valid),
        .reg_write        (reg_write),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ready        (reg_ready),
        .reg_rdata        (reg_rdata),
        .reg_error        (reg_error),
        .hold_inputs      (step_start || input_phase),
        .tables_busy      (step_start || tables_phase),
        .table_bank       (table_bank),
        .table_index      (table_index),
        .row_shift        (table_shift),
        .hysteresis       (table_hysteresis),
        .slot_group       (table_slot_group),
        .slot_destination (table_slot_destination),
        .slot_select      (table_slot_select),
        .slot_constant    (table_slot_constant),
        .conduction_enable(table_enable),
        .conduction_row   (table_test_row),
        .input_entry      (input_entry),
        .input_kind       (table_input_kind),
        .input_index      (table_input_index),
        .input_host       (table_input_host),
        .conduction_group (conduction_group),
        .group_enable     (group_enable),
        .group_row        (group_row),
        .pattern_address  (pattern_address),
        .pattern_row      (pattern_row),
        .coef_write       (coef_write),
        .coef_row         (coef_row),
        .coef_address     (coef_address),
        .coef_data        (coef_data),
        .coef_read        (coef_read),
        .coef_read_done   (coef_read_done),
        .coef_read_data   (coef_read_data),
        .state            (state),
        .output_rows      (out_rows),
        .fraction         (fraction),
        .nonconv_count    (nonconv_count),
        .saturation_count (saturation_count),
        .pass_count       (pass_count)
    );

    // step cycle, 1 in the cycle after step_start
    always_ff @(posedge clk)
        if (rst)
            cycle <= '0;
        else if (step_start)
            cycle <= 7'd1;
        else if (cycle != 7'd0 && cycle != 7'd127)
            cycle <= cycle + 7'd1;

    always_ff @(posedge clk)
        if (step_start)
            bank <= step_bank;

    // phases of the step, registered from the next cycle number

    assign next_cycle = step_start ? 7'd1 : (cycle == 7'd0 || cycle == 7'd127) ? cycle : cycle + 7'd1;

    always_ff @(posedge clk)
        if (rst) begin
            tables_phase <= 1'b0;
            input_phase <= 1'b0;
            conduction_phase <= 1'b0;
            full_phase <= 1'b0;
        end else begin
            tables_phase <= next_cycle >= 7'd1 && next_cycle <= 7'd40;
            input_phase <= next_cycle >= 7'd1 && next_cycle <= 7'd12;
            conduction_phase <= next_cycle >= 7'd1 && next_cycle <= 7'd16;
            full_phase <= next_cycle >= 7'd1 && next_cycle < 7'(NCOL);
        end

    always_ff @(posedge clk) begin
        input_entry_next <= 4'(next_cycle - 7'd1);
        conduction_slot <= 4'(next_cycle - 7'd1);
        full_position <= next_cycle;
    end

    // Tables of the step's bank are read one entry per cycle from cycle 0 on.
    logic reading_tables;

    assign table_bank = step_start ? step_bank : bank;
    assign table_index = step_start ? 6'd0 : cycle[5:0];
    assign reading_tables = step_start || tables_phase;

    logic [39:0][3:0]  shift;
    logic [11:0][19:0] upper, lower;
    logic [11:0]       upper_off;
    logic [15:0][3:0]  slot_group;
    logic [15:0]       enable;
    logic [15:0][3:0]  test_row;
    logic [15:0]       slot_enable;
    logic [15:0][3:0]  slot_row;

    always_ff @(posedge clk)
        if (reading_tables) begin
            if (table_index < 6'd40)
                shift[table_index] <= table_shift;
            // limits on the test row window: 2h + 1 and -2h - 1
            if (table_index < 6'd12) begin
                upper[table_index[3:0]] <= {2'b00, table_hysteresis, 1'b1};
                lower[table_index[3:0]] <= ~{2'b00, table_hysteresis, 1'b0};
                upper_off[table_index[3:0]] <= table_hysteresis == 17'h1ffff;
            end
            if (table_index < 6'd16) begin
                slot_group[table_index[3:0]] <= table_slot_group;
                enable[table_index[3:0]] <= table_enable;
                test_row[table_index[3:0]] <= table_test_row;
            end
        end

    // conduction entry of each slot's group, one cycle behind the slot
    assign conduction_group = slot_group[conduction_slot];

    always_ff @(posedge clk)
        if (conduction_phase) begin
            slot_enable[conduction_slot] <= group_enable;
            slot_row[conduction_slot] <= group_row;
        end

    // slot entries for the source unit, in slot order
    logic        slot_valid;
    logic [3:0]  slot_index;
    logic [3:0]  slot_group_read;
    logic [1:0]  slot_destination;
    logic [5:0]  slot_select;
    logic [17:0] slot_constant;

    always_ff @(posedge clk) begin
        slot_valid <= reading_tables && table_index < 6'd16;
        slot_index <= table_index[3:0];
        slot_group_read <= table_slot_group;
        slot_destination <= table_slot_destination;
        slot_select <= table_slot_select;
        slot_constant <= table_slot_constant;
    end

    // external inputs: sampled at cycle 0, selected one per cycle from cycle 1
    logic [11:0][17:0] coupling_sample;
    logic [3:0][17:0]  machine_sample;
    logic [11:0][17:0] input_value;
    logic [17:0]       input_next;

    always_ff @(posedge clk)
        if (step_start) begin
            coupling_sample <= coupling_in;
            machine_sample <= machine_in;
        end

    // The table outputs are registered first, so that input i is stored at cycle i + 3.
    logic        input_taken;
    logic [3:0]  input_stored;
    logic [1:0]  input_kind;
    logic [3:0]  input_index;
    logic [17:0] input_host;

    assign input_entry = input_entry_next;

    always_ff @(posedge clk) begin
        input_taken <= input_phase && !rst;
        input_stored <= input_entry;
        input_kind <= table_input_kind;
        input_index <= table_input_index;
        input_host <= table_input_host;
    end

    always_comb
        case (input_kind)
            2'd0: input_next = input_host;
            2'd1: input_next = input_index < 4'd12 ? coupling_sample[input_index] : '0;
            2'd2: input_next = input_index < 4'd4 ? machine_sample[input_index[1:0]] : '0;
            default: input_next = '0;
        endcase

    always_ff @(posedge clk)
        if (input_taken)
            input_value[input_stored] <= input_next;

    // lanes
    logic [8:0]        read_address;
    logic [17:0]       value_root;
    logic              value_enable, value_first, value_go, value_clear, value_last;
    logic [39:0][47:0] acc;
    logic [19:0][35:0] coefficients;

    for (genvar branch = 0; branch < BRANCHES; branch++) begin : g_branch
        logic [PAIRS_PER_BRANCH-1:0] write_pair;

        for (genvar pair = 0; pair < PAIRS_PER_BRANCH; pair++) begin : g_select
            assign write_pair[pair] = coef_row[5:1] == 5'(PAIRS_PER_BRANCH * branch + pair);
        end

        (* keep_hierarchy *)
        solver_branch #(.PAIRS(PAIRS_PER_BRANCH)) u_branch (
            .clk          (clk),
            .read_address (read_address),
            .value        (value_root),
            .value_enable (value_go),
            .clear        (value_clear),
            .write_enable (coef_write),
            .write_pair   (write_pair),
            .write_high   (coef_row[0]),
            .write_address(coef_address),
            .write_data   (coef_data),
            .coefficients (coefficients[PAIRS_PER_BRANCH * branch +: PAIRS_PER_BRANCH]),
            .acc          (acc[2 * PAIRS_PER_BRANCH * branch +: 2 * PAIRS_PER_BRANCH])
        );
    end

    // test rows
    logic [11:0][17:0] test_value;

    // Test rows saturate silently, only state and output rows count as saturated.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [11:0]       test_saturated;
    /* verilator lint_on UNUSEDSIGNAL */

    logic [11:0]       test_above, test_below, test_negative;

    for (genvar test = 0; test < TESTS; test++) begin : g_test
        solver_row_round u_round (
            .clk      (clk),
            .acc      (acc[FIRST_TEST_ROW + test]),
            .shift    (shift[FIRST_TEST_ROW + test]),
            .upper    (upper[test]),
            .lower    (lower[test]),
            .upper_off(upper_off[test]),
            .value    (test_value[test]),
            .saturated(test_saturated[test]),
            .above    (test_above[test]),
            .below    (test_below[test]),
            .negative (test_negative[test])
        );
    end

    // sources
    logic              split_start, decided, split;
    logic [15:0]       slot_split, slot_changed, split_changed, same_at_zero, same_at_full;
    logic [15:0][17:0] slot_change, split_change, change_at_zero, change_at_full, streamed;
    logic [7:0][8:0]   wave_next;
    logic [15:0][8:0]  start_fraction;
    logic [15:0]       diode_ticks;
    logic              commit;
    logic [15:0]       final_flags, commit_slots;
    logic [15:0][17:0] commit_change;

    assign split_start = decided && split;

    solver_source #(.NIN(NIN)) u_source (
        .clk             (clk),
        .rst             (rst),
        .cycle           (cycle),
        .bank            (bank),
        .slot_valid      (slot_valid),
        .slot_index      (slot_index),
        .slot_group      (slot_group_read),
        .slot_destination(slot_destination),
        .slot_select     (slot_select),
        .slot_constant   (slot_constant),
        .frame_group     (frame_group),
        .frame_counts    (frame_counts),
        .pattern_address (pattern_address),
        .pattern_row     (pattern_row),
        .state_broadcast (broadcast),
        .input_value     (input_value),
        .fraction        (fraction),
        .split_start     (split_start),
        .wave_next       (wave_next),
        .commit          (commit),
        .commit_slots    (commit_slots),
        .commit_change   (commit_change),
        .streamed        (streamed),
        .start_fraction  (start_fraction),
        .same_at_zero    (same_at_zero),
        .same_at_full    (same_at_full),
        .change_at_zero  (change_at_zero),
        .change_at_full  (change_at_full),
        .split_changed   (split_changed),
        .split_change    (split_change),
        .diode_ticks     (diode_ticks)
    );

    // conduction decision
    logic decide, first_decision;

    solver_decision u_decision (
        .clk           (clk),
        .rst           (rst),
        .step_start    (step_start),
        .step_clear    (step_clear),
        .decide        (decide),
        .first         (first_decision),
        .test_value    (test_value),
        .test_above    (test_above),
        .test_below    (test_below),
        .test_negative (test_negative),
        .enable        (enable),
        .test_row      (test_row),
        .diode_ticks   (diode_ticks),
        .slot_group    (slot_group),
        .slot_enable   (slot_enable),
        .slot_row      (slot_row),
        .start_fraction(start_fraction),
        .same_at_zero  (same_at_zero),
        .same_at_full  (same_at_full),
        .change_at_zero(change_at_zero),
        .change_at_full(change_at_full),
        .decided       (decided),
        .split         (split),
        .slot_split    (slot_split),
        .slot_changed  (slot_changed),
        .slot_change   (slot_change),
        .wave_next     (wave_next),
        .fraction      (fraction)
    );

    // decision timing: t is ready DECIDE_DELAY cycles after the last column leaves the root
    logic [DECIDE_DELAY-1:0] last_delay;
    logic [SPLIT_DELAY-1:0]  split_delay;

    always_ff @(posedge clk)
        if (rst || step_start) begin
            last_delay <= '0;
            split_delay <= '0;
        end else begin
            last_delay <= {last_delay[DECIDE_DELAY-2:0], value_last && value_go};
            split_delay <= {split_delay[SPLIT_DELAY-2:0], split_start};
        end

    assign decide = last_delay[DECIDE_DELAY-1];

    // resolve a decision against the nominal schedule
    logic       resolve, split_resolve, loop_done, pass_split, pass_go;
    logic [7:0] nominal;
    logic [4:0] changed_count, step_passes;
    logic       go, stop, step_nonconv;

    assign split_resolve = split_delay[SPLIT_DELAY-1];
    assign resolve = !loop_done && ((decided && !split) || split_resolve);

    always_comb
        for (int slot = 0; slot < 16; slot++)
            final_flags[slot] = split_resolve && slot_split[slot] ? split_changed[slot] : slot_changed[slot];

    always_comb begin
        changed_count = '0;
        for (int slot = 0; slot < 16; slot++)
            changed_count = changed_count + 5'(final_flags[slot]);
    end

    // The count of changed columns is registered, and the next cycle decides whether the
    // pass goes by comparing it with the room left, which is kept ready in a register.
    logic              judged, judged_split;
    logic [4:0]        counted;
    logic signed [8:0] room, split_room;

    always_ff @(posedge clk) begin
        judged <= resolve && !rst && !step_start;
        judged_split <= split_resolve;
        counted <= changed_count;
        if (resolve)
            commit_slots <= final_flags;
        room <= 9'(LAST_DECISION - PASS_LATENCY) - $signed({1'b0, nominal});
        split_room <= 9'(LAST_DECISION - SPLIT_PASS_LATENCY) - $signed({1'b0, nominal});
    end

    assign go = judged && counted != 5'd0 && $signed({4'b0, counted}) <= (judged_split ? split_room : room);
    assign stop = judged && !go;

    // streamed values of the pass's slots follow the decision to go
    always_ff @(posedge clk)
        commit <= go && !rst;

    always_comb
        for (int slot = 0; slot < 16; slot++)
            commit_change[slot] = pass_split && slot_split[slot] ? split_change[slot] : slot_change[slot];

    always_ff @(posedge clk)
        if (rst || step_start) begin
            nominal <= 8'(NCOL + 8);
            loop_done <= 1'b0;
            step_nonconv <= 1'b0;
            step_passes <= '0;
            first_decision <= 1'b1;
            pass_split <= 1'b0;
        end else begin
            if (decide)
                first_decision <= 1'b0;
            if (resolve)
                loop_done <= 1'b1;
            if (go) begin
                nominal <= nominal + 8'(judged_split ? SPLIT_PASS_LATENCY : PASS_LATENCY) + 8'(counted);
                step_passes <= step_passes + 5'd1;
                pass_split <= judged_split;
                loop_done <= 1'b0;
            end else if (stop) begin
                step_nonconv <= counted != 5'd0;
            end
        end

    // Columns of a pass leave lowest slot first. The first column is picked in the resolving
    // cycle and the second one in the next, each with its value. Whether the pass goes
    // reaches the branches with the first column, one cycle later.
    logic [15:0] pending, candidates, pick, rest;
    logic [5:0]  pick_column;
    logic        issue_now, pick_split;
    logic [17:0] pick_change;

    assign candidates = resolve ? final_flags : ((judged || pass_go) ? pending : '0);
    assign rest = candidates & ~pick;

    // lowest candidate, by a prefix OR rather than a carry chain
    assign pick[0] = candidates[0];

    for (genvar slot = 1; slot < 16; slot++) begin : g_pick
        assign pick[slot] = candidates[slot] && candidates[slot-1:0] == '0;
    end
    assign issue_now = candidates != '0;
    assign pick_split = resolve ? split_resolve : judged ? judged_split : pass_split;

    always_comb begin
        pick_column = '0;
        pick_change = '0;
        for (int slot = 0; slot < 16; slot++)
            if (pick[slot]) begin
                pick_column = pick_column | 6'(FIRST_SOURCE_COLUMN + slot);
                pick_change = pick_change | (pick_split && slot_split[slot] ? split_change[slot] : slot_change[slot]);
            end
    end

    always_ff @(posedge clk)
        if (rst || step_start) begin
            pending <= '0;
            pass_go <= 1'b0;
        end else begin
            pending <= rest;
            pass_go <= (judged ? go : pass_go) && rest != '0;
        end

    // full pass order: states, external inputs, then sources
    logic       full_pass;
    logic [6:0] position;
    logic [5:0] full_column;

    assign full_pass = step_start || full_phase;
    assign position = step_start ? 7'd0 : full_position;
    assign full_column = position < 7'(16 + NIN) ? 6'(position) : 6'(position + 7'(12 - NIN));

    // coefficient reads from the register port use an idle cycle of the lane memories
    logic       coef_pending, coef_slot;
    logic [2:0] coef_delay;

    assign coef_slot = coef_pending && !full_pass && !issue_now;

    always_comb
        if (full_pass)
            read_address = {2'b00, step_start ? step_bank : bank, full_column};
        else if (issue_now)
            read_address = {2'b00, bank, pick_column};
        else
            read_address = coef_address;

    always_ff @(posedge clk)
        if (rst) begin
            coef_pending <= 1'b0;
            coef_delay <= '0;
            coef_read_done <= 1'b0;
        end else begin
            if (coef_read)
                coef_pending <= 1'b1;
            else if (coef_slot)
                coef_pending <= 1'b0;
            coef_delay <= {coef_delay[1:0], coef_slot};
            coef_read_done <= coef_delay[2];
        end

    always_ff @(posedge clk)
        if (coef_delay[2])
            coef_read_data <= coef_row[0] ? coefficients[coef_row[5:1]][35:18] : coefficients[coef_row[5:1]][17:0];

    // value root, loaded in the same cycle as the branch read addresses
    always_ff @(posedge clk)
        if (rst) begin
            value_root <= '0;
            value_enable <= 1'b0;
            value_first <= 1'b0;
            value_clear <= 1'b0;
            value_last <= 1'b0;
        end else if (full_pass) begin
            if (position < 7'd16)
                value_root <= step_start && step_clear ? '0 : broadcast[position[3:0]];
            else if (position < 7'(16 + NIN))
                value_root <= input_value[4'(position - 7'd16)];
            else
                value_root <= streamed[4'(position - 7'(16 + NIN))];
            value_enable <= 1'b1;
            value_first <= 1'b0;
            value_clear <= position == 7'd0;
            value_last <= position == 7'(NCOL - 1);
        end else begin
            value_root <= issue_now ? pick_change : '0;
            value_enable <= judged ? go && issue_now : pass_go && issue_now;
            value_first <= resolve && issue_now;
            value_clear <= 1'b0;
            value_last <= issue_now && rest == '0;
        end

    assign value_go = value_enable || (value_first && go);

    // write-back
    logic [1:0]       state_write, broadcast_write;
    logic [1:0][3:0]  state_row, broadcast_row;
    logic [1:0][31:0] state_value;
    logic [1:0][17:0] broadcast_value;
    logic [1:0]       output_write;
    logic [1:0][3:0]  output_row;
    logic [1:0][17:0] output_value;
    logic             writeback_saturated;

    solver_writeback u_writeback (
        .clk            (clk),
        .cycle          (cycle),
        .state_acc      (acc[15:0]),
        .output_acc     (acc[FIRST_OUTPUT_ROW +: 12]),
        .state_shift    (shift[15:0]),
        .output_shift   (shift[FIRST_OUTPUT_ROW +: 12]),
        .state          (state),
        .state_write    (state_write),
        .state_row      (state_row),
        .state_value    (state_value),
        .broadcast_write(broadcast_write),
        .broadcast_row  (broadcast_row),
        .broadcast_value(broadcast_value),
        .output_write   (output_write),
        .output_row     (output_row),
        .output_value   (output_value),
        .saturated      (writeback_saturated)
    );

    always_ff @(posedge clk)
        if (rst) begin
            state <= '0;
            broadcast <= '0;
            out_rows <= '0;
        end else if (step_start && step_clear) begin
            state <= '0;
            broadcast <= '0;
        end else begin
            for (int unit = 0; unit < 2; unit++) begin
                if (state_write[unit])
                    state[state_row[unit]] <= state_value[unit];
                if (broadcast_write[unit])
                    broadcast[broadcast_row[unit]] <= broadcast_value[unit];
                if (output_write[unit])
                    out_rows[output_row[unit]] <= output_value[unit];
            end
        end

    assign state_bcast = broadcast;

    // step end and counters
    logic step_saturated;

    always_ff @(posedge clk)
        if (rst || step_start)
            step_saturated <= 1'b0;
        else if (writeback_saturated)
            step_saturated <= 1'b1;

    always_ff @(posedge clk)
        if (rst)
            step_done <= 1'b0;
        else
            step_done <= !step_start && cycle == 7'(DONE_CYCLE - 1);

    // The last decision of a step can be judged in cycle 88 itself.
    assign nonconv = step_nonconv || (stop && counted != 5'd0);
    assign saturated = step_saturated;
    assign passes = step_passes;

    always_ff @(posedge clk)
        if (rst) begin
            nonconv_count <= '0;
            saturation_count <= '0;
            pass_count <= '0;
        end else if (step_done) begin
            nonconv_count <= nonconv_count + 32'(nonconv);
            saturation_count <= saturation_count + 32'(saturated);
            pass_count <= pass_count + 32'(passes);
        end

`ifndef SYNTHESIS
    // The loop runs ahead of the nominal schedule, so every pass is accumulated before the
    // write-back reads the accumulators and the last decision is resolved before step_done.
    always_ff @(posedge clk)
        if (!rst && cycle != 7'd0) begin
            assert (!(value_go && cycle >= 7'(WRITEBACK_CYCLE - 4)))
                else $error("solver_partition: column issued at cycle %0d, after the write-back limit", cycle);
            assert (!(resolve && cycle >= 7'(DONE_CYCLE)))
                else $error("solver_partition: decision resolved at cycle %0d, after step_done", cycle);
        end
`endif

endmodule
