// Column issue of one partition

module solver_issue
    import solver_pkg::*;
#(
    parameter int NIN = 8
) (
    input  logic              clk,
    input  logic              rst,
    input  logic              step_start,
    input  logic [6:0]        next_cycle,
    input  logic [43:0]       column_mask,

    input  logic [15:0][17:0] state_broadcast,
    input  logic [11:0][17:0] input_value,
    input  logic [15:0][17:0] streamed,
    input  logic [15:0][17:0] at_zero,
    input  logic [15:0][17:0] at_full,
    input  logic [15:0][17:0] split_value,
    input  logic [15:0]       slot_negative,
    input  logic [15:0]       split_slots,

    input  logic              resolve,
    input  logic [15:0]       resolve_slots,
    input  logic signed [7:0] room,
    output logic              go,
    output logic              empty,

    output logic [15:0]       advance,
    output logic [17:0]       target,
    output logic [5:0]        issue_column,
    output logic              issue_valid,
    output logic [17:0]       value,
    output logic              value_valid,
    output logic              value_clear,
    output logic              full_last,
    output logic              pass_last
);

    // columns whose value is ready in the next cycle
    logic [43:0] ready, remaining, pending;

    always_ff @(posedge clk)
        for (int column = 0; column < COLUMNS; column++)
            if (column < FIRST_INPUT_COLUMN)
                ready[column] <= next_cycle >= 7'(STATE_READY - 1);
            else if (column < FIRST_INPUT_COLUMN + NIN)
                ready[column] <= next_cycle >= 7'(INPUT_READY - 1 + (column - FIRST_INPUT_COLUMN) / 2);
            else if (column < FIRST_SOURCE_COLUMN)
                ready[column] <= 1'b0;
            else
                ready[column] <= next_cycle >= 7'(SOURCE_READY - 1 + column - FIRST_SOURCE_COLUMN);

    // Pick the lowest candidate, of the full pass or of a correction pass, which never
    // overlap. The correction pick works on the 16 source columns only, to keep it short.
    logic [43:0] candidates, full_candidates, full_pick, pick;
    logic [15:0] pass_candidates, pass_pick;
    logic [5:0]  pick_column;
    logic        pick_last;

    assign full_candidates = remaining & ready;
    assign pass_candidates = resolve ? resolve_slots : pending[43:28];
    assign candidates = full_candidates | {pass_candidates, 28'd0};
    assign full_pick = full_candidates & (~full_candidates + 44'd1);
    assign pass_pick = pass_candidates & (~pass_candidates + 16'd1);
    assign pick = full_pick | {pass_pick, 28'd0};
    assign pick_last = full_candidates != '0 ? (full_candidates & (full_candidates - 44'd1)) == '0
                                             : (pass_candidates & (pass_candidates - 16'd1)) == '0;

    // column number, and its index among the states, the inputs or the sources
    logic [3:0] pick_index;

    always_comb begin
        pick_column = '0;
        pick_index = '0;
        for (int column = 0; column < COLUMNS; column++)
            if (pick[column]) begin
                pick_column = pick_column | 6'(column);
                if (column < FIRST_INPUT_COLUMN)
                    pick_index = pick_index | 4'(column);
                else if (column < FIRST_SOURCE_COLUMN)
                    pick_index = pick_index | 4'(column - FIRST_INPUT_COLUMN);
                else
                    pick_index = pick_index | 4'(column - FIRST_SOURCE_COLUMN);
            end
    end

    // count of a pass, judged against the room one cycle after its columns are known
    logic [4:0] count;
    logic       pass_go;

    always_comb begin
        count = '0;
        for (int slot = 0; slot < 16; slot++)
            count = count + 5'(resolve_slots[slot]);
    end

    logic [4:0] counted;
    logic       judged;

    always_ff @(posedge clk) begin
        judged <= resolve && !rst && !step_start;
        counted <= count;
    end

    assign go = judged && counted != 5'd0 && $signed({3'd0, counted}) <= room;
    assign empty = counted == 5'd0;

    // issue register
    logic [15:0] issue_slots;
    logic [3:0]  issue_index;
    logic        issue_correction, issue_last, issue_input, issue_source;

    always_ff @(posedge clk)
        if (rst || step_start) begin
            remaining <= step_start ? column_mask & {16'hffff, 12'((1 << NIN) - 1), 16'hffff} : '0;
            pending <= '0;
            pass_go <= 1'b0;
            issue_valid <= 1'b0;
            issue_slots <= '0;
        end else begin
            remaining <= remaining & ~pick;
            if (judged && !go) begin
                pending <= '0;
                issue_valid <= 1'b0;
            end else begin
                pending <= (resolve ? {resolve_slots, 28'd0} : pending) & ~pick;
                issue_valid <= candidates != '0;
            end
            if (judged)
                pass_go <= go && !(issue_last && issue_correction);
            else if (issue_valid && issue_last && issue_correction)
                pass_go <= 1'b0;
            issue_slots <= pick[COLUMNS-1:FIRST_SOURCE_COLUMN];
        end

    always_ff @(posedge clk) begin
        issue_column <= pick_column;
        issue_index <= pick_index;
        issue_input <= pick[FIRST_SOURCE_COLUMN-1:FIRST_INPUT_COLUMN] != '0;
        issue_source <= pick[COLUMNS-1:FIRST_SOURCE_COLUMN] != '0;
        issue_correction <= full_candidates == '0;
        issue_last <= pick_last;
    end

    // A column goes on when it belongs to the full pass or to a pass that goes.
    logic issued;

    assign issued = issue_valid && (!issue_correction || pass_go || go);

    // A source column of a correction pass carries its new value less the streamed one, and
    // the slot streams the new value from then on. The new value is the split value of a
    // slot that splits, otherwise the end point that the decision chose. The slot takes it a
    // cycle later, because nothing reads a streamed value again before the next decision.
    logic [17:0] value_next, state_value, input_choice, slot_streamed, slot_zero, slot_full, slot_split;
    logic [15:0][1:0] kinds;
    logic        split_kind, negative_kind;

    for (genvar slot = 0; slot < 16; slot++) begin : g_kind
        assign kinds[slot] = {split_slots[slot], slot_negative[slot]};
    end

    solver_select #(.WIDTH(18), .BITS(4)) u_state (.data(state_broadcast), .select(issue_index), .out(state_value));
    solver_select #(.WIDTH(18), .BITS(4), .INPUTS(12)) u_input (
        .data(input_value),
        .select(issue_index),
        .out(input_choice)
    );
    solver_select #(.WIDTH(18), .BITS(4)) u_streamed (.data(streamed), .select(issue_index), .out(slot_streamed));
    solver_select #(.WIDTH(18), .BITS(4)) u_zero (.data(at_zero), .select(issue_index), .out(slot_zero));
    solver_select #(.WIDTH(18), .BITS(4)) u_full (.data(at_full), .select(issue_index), .out(slot_full));
    solver_select #(.WIDTH(18), .BITS(4)) u_split (.data(split_value), .select(issue_index), .out(slot_split));
    solver_select #(.WIDTH(2), .BITS(4)) u_kind (
        .data(kinds),
        .select(issue_index),
        .out({split_kind, negative_kind})
    );

    // Every column goes through one subtraction, which takes nothing off a column that is not
    // the source of a correction pass.
    logic [17:0] new_value, minuend, subtrahend;

    assign new_value = split_kind ? slot_split : negative_kind ? slot_full : slot_zero;
    assign minuend = issue_source ? (issue_correction ? new_value : slot_streamed)
                   : issue_input ? input_choice : state_value;
    assign subtrahend = issue_source && issue_correction ? slot_streamed : '0;
    assign value_next = minuend - subtrahend;

    always_ff @(posedge clk) begin
        advance <= issued && issue_correction && !rst ? issue_slots : '0;
        target <= new_value;
    end

    always_ff @(posedge clk)
        if (rst) begin
            value <= '0;
            value_valid <= 1'b0;
            value_clear <= 1'b0;
        end else begin
            value <= issued ? value_next : '0;
            value_valid <= issued;
            value_clear <= next_cycle == 7'd2;
        end

    // The last column of the full pass and of each issued pass. A mask without a column
    // counts as a full pass that ended at cycle 1.
    logic no_column;

    always_ff @(posedge clk)
        no_column <= step_start && (column_mask & {16'hffff, 12'((1 << NIN) - 1), 16'hffff}) == '0;

    assign full_last = (issued && issue_last && !issue_correction) || no_column;
    assign pass_last = issued && issue_last && issue_correction;

endmodule
