// State and output row write-back

module solver_writeback
    import solver_pkg::*;
(
    input  logic              clk,
    input  logic [6:0]        cycle,
    input  logic [15:0][47:0] state_acc,
    input  logic [11:0][47:0] output_acc,
    input  logic [15:0][3:0]  state_shift,
    input  logic [11:0][3:0]  output_shift,
    input  logic [15:0][31:0] state,
    output logic [1:0]        state_write,
    output logic [1:0][3:0]   state_row,
    output logic [1:0][31:0]  state_value,
    output logic [1:0]        broadcast_write,
    output logic [1:0][3:0]   broadcast_row,
    output logic [1:0][17:0]  broadcast_value,
    output logic [1:0]        output_write,
    output logic [1:0][3:0]   output_row,
    output logic [1:0][17:0]  output_value,
    output logic              saturated
);

    // Two state units take eight rows each and two output units six rows each, one row
    // per cycle from cycle WRITEBACK_CYCLE on, so every row is stored by cycle 87.
    logic [2:0] turn;
    logic       state_turn, output_turn;

    // turn and row counters registered one cycle ahead
    always_ff @(posedge clk) begin
        turn <= 3'(cycle + 7'd1 - 7'(WRITEBACK_CYCLE));
        state_turn <= cycle + 7'd1 >= 7'(WRITEBACK_CYCLE) && cycle + 7'd1 < 7'(WRITEBACK_CYCLE + 8);
        output_turn <= cycle + 7'd1 >= 7'(WRITEBACK_CYCLE) && cycle + 7'd1 < 7'(WRITEBACK_CYCLE + 6);
    end

    logic [1:0] state_saturated, output_saturated;

    for (genvar unit = 0; unit < 2; unit++) begin : g_state
        logic        picked, rounded_valid;
        logic [3:0]  picked_row, rounded_row;
        logic [47:0] picked_acc;
        logic [3:0]  picked_shift;
        logic [31:0] picked_state, rounded_state;
        logic [34:0] window;
        logic [13:0] above;
        logic [15:0] spill;
        logic        fits, rounded_fits, rounded_negative;
        logic signed [34:0] rounded;
        logic signed [35:0] total;

        // take the row
        always_ff @(posedge clk) begin
            picked <= state_turn;
            picked_row <= {1'(unit), turn};
            picked_acc <= state_acc[{1'(unit), turn}];
            picked_shift <= state_shift[{1'(unit), turn}];
            picked_state <= state[{1'(unit), turn}];
        end

        // rnd(acc, r) = ((acc >>> (r - 1)) + 1) >>> 1, kept to 34 bits plus a flag for larger values
        assign window = r_window(picked_acc, picked_shift);
        assign above = picked_acc[46:33] ^ {14{picked_acc[47]}};

        for (genvar bit_index = 0; bit_index < 14; bit_index++) begin : g_spill
            assign spill[bit_index] = |above[13:bit_index];
        end
        assign spill[15:14] = '0;
        assign fits = !spill[picked_shift];

        always_ff @(posedge clk) begin
            rounded <= 35'(($signed({window[34], window}) + 36'sd1) >>> 1);
            rounded_fits <= fits;
            rounded_negative <= picked_acc[47];
            rounded_valid <= picked;
            rounded_row <= picked_row;
            rounded_state <= picked_state;
        end

        // add the identity term and saturate
        assign total = 36'($signed(rounded_state)) + 36'(rounded);

        always_ff @(posedge clk) begin
            state_write[unit] <= rounded_valid;
            state_row[unit] <= rounded_row;
            if (!rounded_fits) begin
                state_value[unit] <= rounded_negative ? 32'h80000000 : 32'h7fffffff;
                state_saturated[unit] <= rounded_valid;
            end else if (total > 36'sh7fffffff) begin
                state_value[unit] <= 32'h7fffffff;
                state_saturated[unit] <= rounded_valid;
            end else if (total < -36'sh80000000) begin
                state_value[unit] <= 32'h80000000;
                state_saturated[unit] <= rounded_valid;
            end else begin
                state_value[unit] <= total[31:0];
                state_saturated[unit] <= 1'b0;
            end
        end

        // broadcast value, clamped so that the largest state does not wrap
        logic signed [32:0] broadcast_wide;

        assign broadcast_wide = ($signed({state_value[unit][31], state_value[unit]}) + 33'sd8192) >>> 14;

        always_ff @(posedge clk) begin
            broadcast_write[unit] <= state_write[unit];
            broadcast_row[unit] <= state_row[unit];
            broadcast_value[unit] <= broadcast_wide > 33'sd131071 ? 18'h1ffff : broadcast_wide[17:0];
        end
    end

    // Bits r - 1 to r + 33 of 2 acc, that is of acc from r - 1, with bit -1 zero for r = 0.
    function automatic logic [34:0] r_window(input logic [47:0] acc, input logic [3:0] row_shift);
        logic [49:0] doubled;
        doubled = {acc[47], acc, 1'b0};
        r_window = doubled[{2'b00, row_shift} +: 35];
    endfunction

    for (genvar unit = 0; unit < 2; unit++) begin : g_output
        logic        picked, rounded_valid;
        logic [3:0]  picked_row, rounded_row;
        logic [47:0] picked_acc;
        logic [3:0]  picked_shift;

        always_ff @(posedge clk) begin
            picked <= output_turn;
            picked_row <= 4'(6 * unit) + 4'(turn);
            picked_acc <= output_acc[6 * unit + turn];
            picked_shift <= output_shift[6 * unit + turn];
            rounded_valid <= picked;
            rounded_row <= picked_row;
        end

        // Output rows need no hysteresis flags.
        /* verilator lint_off UNUSEDSIGNAL */
        logic unused_above, unused_below, unused_negative;
        /* verilator lint_on UNUSEDSIGNAL */

        solver_row_round u_round (
            .clk      (clk),
            .acc      (picked_acc),
            .shift    (picked_shift),
            .upper    ('0),
            .lower    ('0),
            .upper_off(1'b1),
            .value    (output_value[unit]),
            .saturated(output_saturated[unit]),
            .above    (unused_above),
            .below    (unused_below),
            .negative (unused_negative)
        );

        assign output_write[unit] = rounded_valid;
        assign output_row[unit] = rounded_row;
    end

    assign saturated = |state_saturated || |(output_saturated & output_write);

endmodule
