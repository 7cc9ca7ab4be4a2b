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
    input  logic [15:0][17:0] pass_change,

    input  logic              resolve,
    input  logic [15:0]       resolve_slots,
    input  logic signed [7:0] room,
    output logic              go,
    output logic              empty,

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

    always_comb begin
        pick_column = '0;
        for (int column = 0; column < COLUMNS; column++)
            if (pick[column])
                pick_column = pick_column | 6'(column);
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
    logic [43:0] issue_pick;
    logic        issue_correction, issue_last;

    always_ff @(posedge clk)
        if (rst || step_start) begin
            remaining <= step_start ? column_mask & {16'hffff, 12'((1 << NIN) - 1), 16'hffff} : '0;
            pending <= '0;
            pass_go <= 1'b0;
            issue_valid <= 1'b0;
            issue_pick <= '0;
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
            issue_pick <= pick;
        end

    always_ff @(posedge clk) begin
        issue_column <= pick_column;
        issue_correction <= full_candidates == '0;
        issue_last <= pick_last;
    end

    // A column goes on when it belongs to the full pass or to a pass that goes.
    logic issued;

    assign issued = issue_valid && (!issue_correction || pass_go || go);

    // value register, beside the issue register
    logic [17:0] value_next;

    always_comb begin
        value_next = '0;
        for (int column = 0; column < 16; column++)
            if (issue_pick[column])
                value_next = value_next | state_broadcast[column];
        for (int index = 0; index < 12; index++)
            if (issue_pick[FIRST_INPUT_COLUMN + index])
                value_next = value_next | input_value[index];
        for (int slot = 0; slot < 16; slot++)
            if (issue_pick[FIRST_SOURCE_COLUMN + slot])
                value_next = value_next | (issue_correction ? pass_change[slot] : streamed[slot]);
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
