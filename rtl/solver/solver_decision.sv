// Conduction decision and correction loop

module solver_decision
    import solver_pkg::*;
(
    input  logic              clk,
    input  logic              rst,
    input  logic              step_start,
    input  logic              step_clear,
    input  logic [6:0]        cycle,

    input  logic [15:0]       group_enable,
    input  logic [15:0][3:0]  group_row,
    input  logic              sweep,
    input  logic [3:0]        sweep_group,
    input  logic              sweep_diode,
    input  logic [15:0][3:0]  slot_group,
    input  logic [15:0][8:0]  start_fraction,
    input  logic [15:0]       mask,

    input  logic [11:0][20:0] test_sample,
    input  logic [11:0]       test_outside,
    input  logic [11:0]       test_negative,

    input  logic              full_last,
    input  logic              pass_last,
    input  logic              go,
    input  logic              empty,

    input  logic [15:0]       same_at_zero,
    input  logic [15:0]       same_at_full,
    input  logic [15:0]       split_changed,

    output logic              resolve,
    output logic [15:0]       pass_slots,
    output logic [15:0]       slot_negative,
    output logic signed [7:0] room,
    output logic [15:0]       split_slots,
    output logic              wave_start,
    output logic              split_write,
    output logic [3:0]        split_group,
    output logic [8:0]        split_fraction,

    output logic [15:0][8:0]  fraction,
    output logic              nonconv,
    output logic [4:0]        passes
);

    localparam logic [8:0] FULL = 9'd256;

    // Decisions are registered DECISION_LATENCY cycles after the last column. The first one
    // waits for the diode-decided ticks of every group as well.
    localparam int FLAG_DELAY = DECISION_LATENCY - 1;

    logic [FLAG_DELAY-1:0] full_delay, pass_delay;
    logic                  flags_ready, first_done, loop_done, decide, first;

    always_ff @(posedge clk)
        if (rst || step_start) begin
            full_delay <= '0;
            pass_delay <= '0;
        end else begin
            full_delay <= {full_delay[FLAG_DELAY-2:0], full_last};
            pass_delay <= {pass_delay[FLAG_DELAY-2:0], pass_last};
        end

    always_ff @(posedge clk)
        if (rst || step_start) begin
            flags_ready <= 1'b0;
            first_done <= 1'b0;
        end else begin
            if (full_delay[FLAG_DELAY-1])
                flags_ready <= 1'b1;
            if (decide)
                first_done <= 1'b1;
        end

    assign first = !first_done;
    assign decide = !loop_done && (first_done
        ? pass_delay[FLAG_DELAY-1]
        : (flags_ready || full_delay[FLAG_DELAY-1]) && cycle >= 7'(FIRST_DECISION_FLOOR - 1));

    // Snapshot of the test rows at each decision, as windows that the split unit rounds. The
    // accumulators do not change between the last column's window and the decision, so the
    // window of the decision cycle gives the same value as the flags.
    logic [11:0][20:0] current_sample, previous_sample;
    logic [11:0]       current_negative;

    always_ff @(posedge clk)
        if (decide) begin
            previous_sample <= current_sample;
            current_sample <= test_sample;
            current_negative <= test_negative;
        end

    // Flags of each test row for the group and slot copies, t > h or t < -h, t < 0 and the
    // sign at the last decision. A copy of a row from 12 to 15 reads zero.
    logic [11:0][2:0] row_flags;

    for (genvar test = 0; test < TESTS; test++) begin : g_flags
        assign row_flags[test] = {test_outside[test], test_negative[test], current_negative[test]};
    end

    // group state, with registered end-point flags
    logic [15:0]      diode, zero, full;
    logic [15:0][1:0] stage;
    logic [15:0][8:0] anchor;

    // proposals of the decision, applied two cycles later if the decision resolves
    logic [15:0] move, move_negative, split, keep, follow, follow_full;
    logic        commit;

    // A split fraction reaches the group and the slot copies one cycle after the source
    // unit, which needs it at once for the wave. Nothing reads it here before the next
    // decision, so the delay only shortens the path from the split unit.
    logic       stored_write, stored_zero, stored_full;
    logic [3:0] stored_group;
    logic [8:0] stored_fraction;

    always_ff @(posedge clk) begin
        stored_write <= split_write && !rst && !step_start;
        stored_group <= split_group;
        stored_fraction <= split_fraction;
    end

    assign stored_zero = stored_fraction == 9'd0;
    assign stored_full = stored_fraction == FULL;

    for (genvar group = 0; group < 16; group++) begin : g_group
        logic outside, above, below, negative, remembered_negative, ok, active, inconsistent, splits;

        solver_select #(.WIDTH(3), .BITS(4), .INPUTS(12)) u_flags (
            .data(row_flags),
            .select(group_row[group]),
            .out({outside, negative, remembered_negative})
        );

        assign above = outside && !negative;
        assign below = outside && negative;
        assign ok = zero[group] ? !below : full[group] ? !above : !above && !below;
        assign active = group_enable[group] && diode[group];
        assign inconsistent = active && !ok;
        assign splits = inconsistent && stage[group] == 2'd1 && negative != remembered_negative;

        always_ff @(posedge clk)
            if (decide) begin
                move[group] <= inconsistent && !splits;
                move_negative[group] <= negative;
                split[group] <= splits;
                keep[group] <= active && ok;
                follow[group] <= first && group_enable[group] && !diode[group] && outside;
                follow_full[group] <= !above;
            end

        always_ff @(posedge clk)
            if (sweep && sweep_group == 4'(group))
                diode[group] <= sweep_diode;

        always_ff @(posedge clk)
            if (rst) begin
                fraction[group] <= '0;
                zero[group] <= 1'b1;
                full[group] <= 1'b0;
                stage[group] <= '0;
                anchor[group] <= '0;
            end else if (step_start) begin
                stage[group] <= '0;
                if (step_clear) begin
                    fraction[group] <= '0;
                    zero[group] <= 1'b1;
                    full[group] <= 1'b0;
                end
            end else if (commit) begin
                if (move[group]) begin
                    anchor[group] <= fraction[group];
                    fraction[group] <= move_negative[group] ? FULL : 9'd0;
                    zero[group] <= !move_negative[group];
                    full[group] <= move_negative[group];
                    stage[group] <= 2'd1;
                end else if (split[group]) begin
                    stage[group] <= 2'd2;
                end else if (keep[group]) begin
                    stage[group] <= 2'd0;
                end else if (follow[group]) begin
                    fraction[group] <= follow_full[group] ? FULL : 9'd0;
                    zero[group] <= !follow_full[group];
                    full[group] <= follow_full[group];
                end
            end else if (stored_write && stored_group == 4'(group)) begin
                fraction[group] <= stored_fraction;
                zero[group] <= stored_zero;
                full[group] <= stored_full;
            end
    end

    // Each slot repeats its group's decision on its own copy of the group state, so that its
    // change flag is registered together with the group's proposal.
    logic [15:0] slot_move, slot_split, slot_keep, slot_flag;

    for (genvar slot = 0; slot < 16; slot++) begin : g_slot
        logic       copy_enable, copy_diode, copy_zero, copy_full;
        logic [3:0] copy_row;
        logic [1:0] copy_stage;
        logic       outside, above, below, negative, remembered_negative, ok, inconsistent, splits;

        always_ff @(posedge clk)
            if (sweep && sweep_group == slot_group[slot]) begin
                copy_enable <= group_enable[sweep_group];
                copy_row <= group_row[sweep_group];
                copy_diode <= sweep_diode;
                copy_zero <= start_fraction[slot] == 9'd0;
                copy_full <= start_fraction[slot] == FULL;
            end else if (commit && slot_move[slot]) begin
                copy_zero <= !slot_negative[slot];
                copy_full <= slot_negative[slot];
            end else if (stored_write && stored_group == slot_group[slot]) begin
                copy_zero <= stored_zero;
                copy_full <= stored_full;
            end

        always_ff @(posedge clk)
            if (rst || step_start)
                copy_stage <= '0;
            else if (commit)
                if (slot_move[slot])
                    copy_stage <= 2'd1;
                else if (slot_split[slot])
                    copy_stage <= 2'd2;
                else if (slot_keep[slot])
                    copy_stage <= 2'd0;

        solver_select #(.WIDTH(3), .BITS(4), .INPUTS(12)) u_flags (
            .data(row_flags),
            .select(copy_row),
            .out({outside, negative, remembered_negative})
        );

        assign above = outside && !negative;
        assign below = outside && negative;
        assign ok = copy_zero ? !below : copy_full ? !above : !above && !below;
        assign inconsistent = copy_enable && copy_diode && !ok;
        assign splits = inconsistent && copy_stage == 2'd1 && negative != remembered_negative;

        always_ff @(posedge clk)
            if (decide) begin
                slot_move[slot] <= inconsistent && !splits;
                slot_negative[slot] <= negative;
                slot_split[slot] <= splits;
                slot_keep[slot] <= copy_enable && copy_diode && ok;
                slot_flag[slot] <= inconsistent && !splits && mask[slot]
                                   && !(negative ? same_at_full[slot] : same_at_zero[slot]);
            end
    end

    assign split_slots = slot_split;

    // changed columns of a pass, those of split slots once the wave has formed them
    assign pass_slots = (slot_split & split_changed) | (~slot_split & slot_flag);

    // Judge the decision from registered counts: a pass without a split one cycle after the
    // decision, whether a split decision is unresolved one cycle later. The decision is
    // applied two cycles after it is registered, long before the next one.
    logic [4:0]        splitting;
    logic [6:0]        decision_cycle;
    logic              decided, any_split, any_move, plain_unresolved, split_unresolved, split_pending;
    logic signed [7:0] decision_room, split_room;

    always_comb begin
        splitting = '0;
        for (int group = 0; group < 16; group++)
            splitting = splitting + 5'(split[group]);
    end

    always_ff @(posedge clk)
        decided <= decide && !rst && !step_start;

    always_ff @(posedge clk)
        if (decided) begin
            decision_cycle <= cycle;
            any_split <= split != '0;
            any_move <= (move | split) != '0;
            plain_unresolved <= cycle >= 7'(LAST_PASS_END - DECISION_LATENCY);
            decision_room <= split != '0 ? -8'sd1 : 8'(LAST_PASS_END - DECISION_LATENCY) - $signed({1'b0, cycle});
        end

    logic [4:0] split_count;

    always_ff @(posedge clk)
        if (decided)
            split_count <= splitting;

    logic decision_judge, apply_cycle, split_judge, cancel, unresolved;

    always_ff @(posedge clk) begin
        decision_judge <= decided && !rst && !step_start;
        apply_cycle <= decision_judge && !rst && !step_start;
        if (decision_judge) begin
            split_unresolved <= 8'(decision_cycle) + 8'(split_count) >= 8'(LAST_PASS_END - SPLIT_LATENCY);
            split_room <= 8'(LAST_PASS_END - SPLIT_LATENCY) - $signed({1'b0, decision_cycle}) - $signed({3'd0, split_count});
        end
    end

    assign room = split_pending ? split_room : decision_room;
    assign unresolved = any_split ? split_unresolved : plain_unresolved;
    assign commit = apply_cycle && !unresolved;
    assign cancel = apply_cycle && any_split && split_unresolved;

    // split unit, and the judgement of a split pass when the wave has formed its columns
    logic [7:0] wave_delay;

    solver_split u_split (
        .clk           (clk),
        .rst           (rst || step_start),
        .start         (decided),
        .cancel        (cancel),
        .split         (split),
        .group_row     (group_row),
        .anchor        (anchor),
        .fraction      (fraction),
        .previous      (previous_sample),
        .current       (current_sample),
        .wave_start    (wave_start),
        .write         (split_write),
        .write_group   (split_group),
        .write_fraction(split_fraction)
    );

    always_ff @(posedge clk)
        if (rst || step_start)
            wave_delay <= '0;
        else
            wave_delay <= {wave_delay[6:0], wave_start};

    assign resolve = decided || wave_delay[7];

    always_ff @(posedge clk)
        if (rst || step_start) begin
            split_pending <= 1'b0;
            split_judge <= 1'b0;
        end else begin
            if (commit && any_split)
                split_pending <= 1'b1;
            else if (split_judge)
                split_pending <= 1'b0;
            split_judge <= wave_delay[7];
        end

    // end of the loop, counted once per step
    logic step_nonconv;
    logic [4:0] step_passes;

    always_ff @(posedge clk)
        if (rst || step_start) begin
            loop_done <= 1'b0;
            step_nonconv <= 1'b0;
            step_passes <= '0;
        end else begin
            if (go)
                step_passes <= step_passes + 5'd1;
            if ((decision_judge && !any_split && plain_unresolved) || cancel) begin
                loop_done <= 1'b1;
                step_nonconv <= any_move;
            end else if ((decision_judge && !any_split) || split_judge) begin
                if (!go)
                    loop_done <= 1'b1;
                if (!go && !empty)
                    step_nonconv <= 1'b1;
            end
        end

    assign nonconv = step_nonconv;
    assign passes = step_passes;

`ifndef SYNTHESIS
    // Every decision must be registered before the write-back has started.
    always_ff @(posedge clk)
        if (!rst && decided)
            assert (cycle <= 7'(DONE_CYCLE - 4))
                else $error("solver_decision: decision registered at cycle %0d", cycle);
`endif

endmodule
