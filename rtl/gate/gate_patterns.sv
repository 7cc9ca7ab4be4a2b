// Gate patterns and shoot-through trip

module gate_patterns (
    input  logic                   clk,
    input  logic                   rst,
    input  logic [31:0]            gate_pins,

    input  logic [31:0]            gate_force_en,
    input  logic [31:0]            gate_force_val,
    input  logic [15:0]            group_force_en,
    input  logic [15:0][3:0]       group_force_pattern,
    input  logic                   trip_enable,
    input  logic [4:0]             trip_level,
    input  logic                   trip_clear,

    input  logic [1:0][15:0][23:0] group_table,
    input  logic [1:0][15:0][15:0] shoot_table,
    input  logic                   run,
    input  logic                   bank,

    output logic [31:0]            gate_level,
    output logic [15:0][3:0]       pattern,
    output logic [15:0]            shoot,
    output logic                   tripped,
    output logic [15:0]            trip_groups,
    output logic [4:0]             trip_out
);

    logic [31:0] pin_sample;
    logic [31:0] gates;
    logic [15:0][23:0] select;
    logic [15:0][3:0][3:0] quarter;
    logic [15:0][3:0][2:0] select_high;
    logic [15:0][15:0] mask;
    logic [15:0][15:0] mask_table;
    logic bank_select;
    logic bank_quarter;

    // synchronize the pins
    always_ff @(posedge clk) begin
        pin_sample <= gate_pins;
        gate_level <= pin_sample;
    end

    // The gate domain reads the tables of its own bank without a handshake.
    // The register bus refuses writes to the active bank and holds banked
    // writes while a commit is pending, so the bank in use never changes
    // under a window. The assertion below checks that.
    always_ff @(posedge clk) begin
        gates <= (gate_level & ~gate_force_en) | (gate_force_val & gate_force_en);
        select <= group_table[bank];
        bank_select <= bank;
    end

    // Split the crossbar into two registered steps, eight gates to one and
    // then four to one, because one 32 to 1 mux behind a register that fans
    // out to all 64 slots does not close at 200 MHz.
    always_ff @(posedge clk)
        bank_quarter <= bank_select;

    assign mask_table = shoot_table[bank_quarter];

    for (genvar g = 0; g < 16; g++) begin : g_group
        logic [3:0] bits;

        for (genvar slot = 0; slot < 4; slot++) begin : g_slot
            always_ff @(posedge clk) begin
                for (int q = 0; q < 4; q++)
                    quarter[g][slot][q] <= gates[{2'(q), select[g][6*slot +: 3]}];
                select_high[g][slot] <= {select[g][6*slot+5], select[g][6*slot+3 +: 2]};
            end

            // form the slot bit
            assign bits[slot] = select_high[g][slot][2] && quarter[g][slot][select_high[g][slot][1:0]];
        end

        // apply group forces, flag shoot-through
        always_ff @(posedge clk) begin
            pattern[g] <= group_force_en[g] ? group_force_pattern[g] : bits;
            mask[g] <= mask_table[g];
            shoot[g] <= mask[g][pattern[g]];
        end
    end

    // latch the trip, a shoot-through beats a clear in the same cycle
    always_ff @(posedge clk)
        if (rst) begin
            tripped <= 1'b0;
            trip_groups <= '0;
            trip_out <= '0;
        end else begin
            if (|shoot && !tripped) begin
                tripped <= 1'b1;
                trip_groups <= shoot;
            end else if (trip_clear && !(|shoot)) begin
                tripped <= 1'b0;
                trip_groups <= '0;
            end
            trip_out <= {trip_level[4:1], trip_level[0] || (trip_enable && tripped)};
        end

`ifndef SYNTHESIS
    logic [15:0][15:0] mask_check;
    logic run_select;

    // check that the tables in use hold still
    always_ff @(posedge clk) begin
        mask_check <= shoot_table[bank];
        run_select <= run;
        if (!rst && run && run_select && bank == bank_select)
            assert (group_table[bank] == select && shoot_table[bank] == mask_check)
            else $error("gate_patterns: table of bank %0d changed during a window", bank);
    end
`endif

endmodule
