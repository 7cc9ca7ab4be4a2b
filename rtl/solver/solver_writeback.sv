// State and output row write-back

module solver_writeback
    import solver_pkg::*;
(
    input  logic              clk,
    input  logic [6:0]        next_cycle,
    input  logic [15:0][47:0] state_acc,
    input  logic [11:0][47:0] output_acc,
    input  logic [15:0][3:0]  state_shift,
    input  logic [11:0][3:0]  output_shift,
    input  logic [15:0][31:0] state,
    output logic [3:0]        state_write,
    output logic [3:0][3:0]   state_row,
    output logic [3:0][31:0]  state_value,
    output logic [3:0]        broadcast_write,
    output logic [3:0][3:0]   broadcast_row,
    output logic [3:0][17:0]  broadcast_value,
    output logic [2:0]        output_write,
    output logic [2:0][3:0]   output_row,
    output logic [2:0][17:0]  output_value,
    output logic              saturated
);

    // Four state units and three output units take four rows each, one a cycle from
    // WRITEBACK_CYCLE on. A row is stored two cycles after it is taken, so every state and
    // output row is stored at the end of cycle 86 and every broadcast value at the end of 87.
    logic [1:0] turn;
    logic       picking;

    always_ff @(posedge clk) begin
        turn <= 2'(next_cycle - 7'(WRITEBACK_CYCLE));
        picking <= next_cycle >= 7'(WRITEBACK_CYCLE) && next_cycle < 7'(WRITEBACK_CYCLE + 4);
    end

    logic [3:0] state_saturated;
    logic [2:0] output_saturated;

    for (genvar unit = 0; unit < 4; unit++) begin : g_state
        logic        picked, windowed, stored;
        logic [3:0]  picked_row, windowed_row, stored_row;
        logic [47:0] picked_acc;
        logic [3:0]  picked_shift;
        logic [31:0] picked_state, windowed_state;
        logic [34:0] window;
        logic        fits, negative;
        logic [13:0] high_bits, beyond;

        // take the row
        logic [47:0] row_acc;
        logic [3:0]  row_shift;
        logic [31:0] row_state;

        solver_select #(.WIDTH(48)) u_acc (.data(state_acc[4 * unit +: 4]), .select(turn), .out(row_acc));
        solver_select #(.WIDTH(4)) u_shift (.data(state_shift[4 * unit +: 4]), .select(turn), .out(row_shift));
        solver_select #(.WIDTH(32)) u_state (.data(state[4 * unit +: 4]), .select(turn), .out(row_state));

        always_ff @(posedge clk) begin
            picked <= picking;
            picked_row <= 4'(4 * unit) + 4'(turn);
            picked_acc <= row_acc;
            picked_shift <= row_shift;
            picked_state <= row_state;
        end

        // bits r - 1 to r + 33 of acc, with bit -1 zero for r = 0, and whether they hold it all
        assign high_bits = picked_acc[46:33] ^ {14{picked_acc[47]}};
        assign beyond = 14'h3fff << picked_shift;

        // shift in two steps of four
        logic [49:0] doubled;
        logic [37:0] coarse;
        logic [34:0] fine;

        assign doubled = {picked_acc[47], picked_acc, 1'b0};

        solver_select #(.WIDTH(38)) u_coarse (
            .data({doubled[49:12], doubled[45:8], doubled[41:4], doubled[37:0]}),
            .select(picked_shift[3:2]),
            .out(coarse)
        );
        solver_select #(.WIDTH(35)) u_fine (
            .data({coarse[37:3], coarse[36:2], coarse[35:1], coarse[34:0]}),
            .select(picked_shift[1:0]),
            .out(fine)
        );

        always_ff @(posedge clk) begin
            windowed <= picked;
            windowed_row <= picked_row;
            windowed_state <= picked_state;
            window <= fine;
            fits <= (high_bits & beyond) == '0;
            negative <= picked_acc[47];
        end

        // x + rnd(acc, r) = (2 x + w + 1) >> 1 in one adder, then saturate
        logic signed [36:0] total;
        logic [31:13]       stored_value;

        assign total = (37'($signed({windowed_state, 1'b1})) + 37'($signed(window))) >>> 1;

        // the sum saturates when its bits above 31 differ from bit 31
        logic overflow, high;

        assign overflow = total[36:31] != {6{total[36]}};
        assign high = fits ? !total[36] : !negative;

        always_comb begin
            state_saturated[unit] = windowed && (!fits || overflow);
            if (!fits || overflow)
                state_value[unit] = high ? 32'h7fffffff : 32'h80000000;
            else
                state_value[unit] = total[31:0];
        end

        assign state_write[unit] = windowed;
        assign state_row[unit] = windowed_row;

        always_ff @(posedge clk) begin
            stored <= windowed;
            stored_row <= windowed_row;
            stored_value <= state_value[unit][31:13];
        end

        // broadcast value, clamped so that the largest state does not wrap
        logic [17:0] rounded;

        assign rounded = stored_value[31:14] + 18'(stored_value[13]);

        always_ff @(posedge clk) begin
            broadcast_write[unit] <= stored;
            broadcast_row[unit] <= stored_row;
            broadcast_value[unit] <= stored_value[31:13] == 19'h3ffff ? 18'h1ffff : rounded;
        end
    end

    for (genvar unit = 0; unit < 3; unit++) begin : g_output
        logic        picked, windowed;
        logic [3:0]  picked_row, windowed_row;
        logic [34:0] picked_acc;
        logic [3:0]  picked_shift;
        logic [18:0] window;
        logic        fits, negative;
        logic [15:0] high_bits, beyond;
        logic [17:0] half;

        // take the row, bits 47 to 13 of its accumulator
        logic [3:0][34:0] unit_acc;
        logic [34:0]      row_acc;
        logic [3:0]       row_shift;

        for (genvar row = 0; row < 4; row++) begin : g_row
            assign unit_acc[row] = output_acc[4 * unit + row][47:13];
        end

        solver_select #(.WIDTH(35)) u_acc (.data(unit_acc), .select(turn), .out(row_acc));
        solver_select #(.WIDTH(4)) u_shift (.data(output_shift[4 * unit +: 4]), .select(turn), .out(row_shift));

        always_ff @(posedge clk) begin
            picked <= picking;
            picked_row <= 4'(4 * unit) + 4'(turn);
            picked_acc <= row_acc;
            picked_shift <= row_shift;
        end

        // window acc >>> (13 + r), then sat(rnd(acc, 14 + r), 18)
        assign high_bits = picked_acc[33:18] ^ {16{picked_acc[34]}};
        assign beyond = 16'hffff << picked_shift;

        logic [21:0] coarse;
        logic [18:0] fine;

        solver_select #(.WIDTH(22)) u_coarse (
            .data({picked_acc[33:12], picked_acc[29:8], picked_acc[25:4], picked_acc[21:0]}),
            .select(picked_shift[3:2]),
            .out(coarse)
        );
        solver_select #(.WIDTH(19)) u_fine (
            .data({coarse[21:3], coarse[20:2], coarse[19:1], coarse[18:0]}),
            .select(picked_shift[1:0]),
            .out(fine)
        );

        always_ff @(posedge clk) begin
            windowed <= picked;
            windowed_row <= picked_row;
            window <= fine;
            fits <= (high_bits & beyond) == '0;
            negative <= picked_acc[34];
        end

        assign half = 18'((20'($signed(window)) + 20'sd1) >>> 1);

        always_comb begin
            output_saturated[unit] = windowed;
            if (!fits)
                output_value[unit] = negative ? 18'h20000 : 18'h1ffff;
            else if (window == 19'h3ffff)
                output_value[unit] = 18'h1ffff;
            else begin
                output_value[unit] = half[17:0];
                output_saturated[unit] = 1'b0;
            end
        end

        assign output_write[unit] = windowed;
        assign output_row[unit] = windowed_row;
    end

    // saturation of any row, one cycle later
    always_ff @(posedge clk)
        saturated <= |state_saturated || |output_saturated;

endmodule
