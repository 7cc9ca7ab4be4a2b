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
        logic [13:0] high_bits;
        logic [15:0] spill;

        // take the row
        always_ff @(posedge clk) begin
            picked <= picking;
            picked_row <= 4'(4 * unit) + 4'(turn);
            picked_acc <= state_acc[4 * unit + turn];
            picked_shift <= state_shift[4 * unit + turn];
            picked_state <= state[4 * unit + turn];
        end

        // bits r - 1 to r + 33 of acc, with bit -1 zero for r = 0, and whether they hold it all
        assign high_bits = picked_acc[46:33] ^ {14{picked_acc[47]}};

        for (genvar bit_index = 0; bit_index < 14; bit_index++) begin : g_spill
            assign spill[bit_index] = |high_bits[13:bit_index];
        end
        assign spill[15:14] = '0;

        // shift in two steps of four
        logic [49:0] doubled;
        logic [37:0] coarse;

        assign doubled = {picked_acc[47], picked_acc, 1'b0};

        always_comb
            case (picked_shift[3:2])
                2'd0: coarse = doubled[37:0];
                2'd1: coarse = doubled[41:4];
                2'd2: coarse = doubled[45:8];
                default: coarse = doubled[49:12];
            endcase

        always_ff @(posedge clk) begin
            windowed <= picked;
            windowed_row <= picked_row;
            windowed_state <= picked_state;
            window <= coarse[{4'd0, picked_shift[1:0]} +: 35];
            fits <= !spill[picked_shift];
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
        // the bits below the smallest window are not needed
        /* verilator lint_off UNUSEDSIGNAL */
        logic [47:0] picked_acc;
        /* verilator lint_on UNUSEDSIGNAL */
        logic [3:0]  picked_shift;
        logic [18:0] window;
        logic        fits, negative;
        logic [15:0] high_bits;
        logic [16:0] spill;
        logic [17:0] half;

        always_ff @(posedge clk) begin
            picked <= picking;
            picked_row <= 4'(4 * unit) + 4'(turn);
            picked_acc <= output_acc[4 * unit + turn];
            picked_shift <= output_shift[4 * unit + turn];
        end

        // window acc >>> (13 + r), then sat(rnd(acc, 14 + r), 18)
        assign high_bits = picked_acc[46:31] ^ {16{picked_acc[47]}};
        assign spill[16] = 1'b0;

        for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_spill
            assign spill[bit_index] = |high_bits[15:bit_index];
        end

        logic [33:0] coarse;

        always_comb
            case (picked_shift[3:2])
                2'd0: coarse = picked_acc[46:13];
                2'd1: coarse = {{4{picked_acc[47]}}, picked_acc[46:17]};
                2'd2: coarse = {{8{picked_acc[47]}}, picked_acc[46:21]};
                default: coarse = {{12{picked_acc[47]}}, picked_acc[46:25]};
            endcase

        always_ff @(posedge clk) begin
            windowed <= picked;
            windowed_row <= picked_row;
            window <= coarse[{4'd0, picked_shift[1:0]} +: 19];
            fits <= !spill[{1'b0, picked_shift}];
            negative <= picked_acc[47];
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
