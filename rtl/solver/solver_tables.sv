// Solver partition registers and banked tables

module solver_tables (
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
    input  logic              bank,
    input  logic              tables_busy,
    input  logic              hold_inputs,
    input  logic [3:0]        slot_address,
    output logic [35:0]       slot_word,
    input  logic [3:0]        pattern_group,
    output logic [15:0][3:0]  pattern_row,
    input  logic [2:0]        pair_address,
    output logic [35:0]       pair_values,
    output logic [11:0]       pair_selects,
    input  logic [4:0]        misc_address,
    output logic [35:0]       misc_word,
    output logic [43:0]       column_mask,

    output logic              coef_write,
    output logic [5:0]        coef_row,
    output logic [8:0]        coef_address,
    output logic [17:0]       coef_data,
    output logic              coef_read,
    input  logic              coef_read_done,
    input  logic [17:0]       coef_read_data,

    input  logic [15:0][31:0] state,
    input  logic [11:0][17:0] output_rows,
    input  logic [15:0][8:0]  fraction,
    input  logic [31:0]       nonconv_count,
    input  logic [31:0]       saturation_count,
    input  logic [31:0]       pass_count
);

    localparam logic [3:0] UNMAPPED = 4'd0;
    localparam logic [3:0] COEF = 4'd1;
    localparam logic [3:0] ROW_SHIFT = 4'd2;
    localparam logic [3:0] HYSTERESIS = 4'd3;
    localparam logic [3:0] SLOT = 4'd4;
    localparam logic [3:0] SLOT_CONST = 4'd5;
    localparam logic [3:0] CONDUCTION = 4'd6;
    localparam logic [3:0] PATTERN = 4'd7;
    localparam logic [3:0] INPUT_SELECT = 4'd8;
    localparam logic [3:0] COLUMN_MASK = 4'd9;
    localparam logic [3:0] INPUT_VALUE = 4'd10;
    localparam logic [3:0] VALUE = 4'd11;

    // request held until it is answered
    logic        busy, request_write;
    logic [19:0] address;
    // unused bits of a written word are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] data;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk)
        if (reg_valid && !busy) begin
            request_write <= reg_write;
            address <= reg_addr;
            data <= reg_wdata;
        end

    logic       host_bank;
    logic [5:0] row, column, entry;
    logic [3:0] slot, group, pattern;

    assign host_bank = address[16];
    assign row = address[13:8];
    assign column = address[7:2];
    assign entry = address[7:2];
    assign slot = address[6:3];
    assign group = address[9:6];
    assign pattern = address[5:2];

    // decode the offset
    logic [3:0]  target, target_next;
    logic        writable, writable_next;
    logic [31:0] value_next;

    always_comb begin
        target_next = UNMAPPED;
        writable_next = 1'b1;
        if (!address[19]) begin
            if (address[18:17] == 2'b00) begin
                if (address[15:14] == 2'b00) begin
                    if (row < 6'd40 && column < 6'd44)
                        target_next = COEF;
                end else if (address[15:8] == 8'h40) begin
                    if (entry < 6'd40)
                        target_next = ROW_SHIFT;
                end else if (address[15:8] == 8'h41) begin
                    if (entry < 6'd12)
                        target_next = HYSTERESIS;
                end else if (address[15:8] == 8'h42) begin
                    if (!address[7])
                        target_next = address[2] ? SLOT_CONST : SLOT;
                end else if (address[15:8] == 8'h43) begin
                    if (entry < 6'd16)
                        target_next = CONDUCTION;
                end else if (address[15:10] == 6'h11) begin
                    target_next = PATTERN;
                end else if (address[15:8] == 8'h48) begin
                    if (entry < 6'd12)
                        target_next = INPUT_SELECT;
                end else if (address[15:3] == 13'h0920) begin
                    target_next = COLUMN_MASK;
                end
            end
        end else if (address[18:16] == 3'b000) begin
            writable_next = 1'b0;
            if (address[15:8] == 8'h00) begin
                if (entry < 6'd12) begin
                    target_next = INPUT_VALUE;
                    writable_next = 1'b1;
                end
            end else if (address[15:8] == 8'h01) begin
                if (entry < 6'd16)
                    target_next = VALUE;
            end else if (address[15:8] == 8'h02) begin
                if (entry < 6'd12)
                    target_next = VALUE;
            end else if (address[15:8] == 8'h03) begin
                if (entry < 6'd16)
                    target_next = VALUE;
            end else if (address[15:0] == 16'h0400 || address[15:0] == 16'h0404 || address[15:0] == 16'h0408) begin
                target_next = VALUE;
            end
        end
    end

    // register values read without a table
    logic [43:0] mask [2];

    logic [31:0] state_value;
    logic [17:0] output_value;
    logic [8:0]  fraction_value;

    solver_select #(.WIDTH(32), .BITS(4)) u_state (.data(state), .select(entry[3:0]), .out(state_value));
    solver_select #(.WIDTH(18), .BITS(4), .INPUTS(12)) u_output (
        .data(output_rows),
        .select(entry[3:0]),
        .out(output_value)
    );
    solver_select #(.WIDTH(9), .BITS(4)) u_fraction (.data(fraction), .select(entry[3:0]), .out(fraction_value));

    // The selected values are registered before the field is taken, so a value read takes
    // one cycle more than a write.
    logic [31:0] state_read;
    logic [17:0] output_read;
    logic [8:0]  fraction_read;

    always_ff @(posedge clk) begin
        state_read <= state_value;
        output_read <= output_value;
        fraction_read <= fraction_value;
    end

    always_comb
        case (address[15:8])
            8'h01: value_next = state_read;
            8'h02: value_next = 32'(output_read);
            8'h03: value_next = 32'(fraction_read);
            8'h04: value_next = address[3] ? pass_count : address[2] ? saturation_count : nonconv_count;
            default: value_next = address[2] ? {20'd0, mask[host_bank][43:32]} : mask[host_bank][31:0];
        endcase

    logic [31:0] fetched_value;

    always_ff @(posedge clk) begin
        target <= target_next;
        writable <= writable_next;
        fetched_value <= value_next;
    end

    // column mask, banked flip-flops
    logic store, execute, held;

    always_ff @(posedge clk)
        if (rst) begin
            mask[0] <= '0;
            mask[1] <= '0;
        end else if (store && target == COLUMN_MASK)
            if (address[2])
                mask[host_bank][43:32] <= data[11:0];
            else
                mask[host_bank][31:0] <= data;

    assign column_mask = mask[step_start ? step_bank : bank];

    // map a write onto its memory, word and byte lanes
    logic [5:0]  host_misc;
    logic        table_write;
    logic [7:0]  write_memory;
    logic [5:0]  write_entry;
    logic [3:0]  write_lanes;
    logic [35:0] write_word;
    logic [5:0]  input_select;
    logic [3:0]  row_shift;

    assign input_select = {data[11:8], data[1:0]};
    assign row_shift = data[3:0];

    always_ff @(posedge clk) begin
        table_write <= store && target != COEF && target != COLUMN_MASK;
        write_memory <= '0;
        write_entry <= '0;
        write_lanes <= '0;
        write_word <= '0;
        case (target)
            SLOT: begin
                write_memory[0] <= 1'b1;
                write_entry <= {1'b0, host_bank, slot};
                write_lanes <= 4'b1100;
                write_word <= {6'd0, data[13:8], data[5:4], data[3:0], 18'd0};
            end
            SLOT_CONST: begin
                write_memory[0] <= 1'b1;
                write_entry <= {1'b0, host_bank, slot};
                write_lanes <= 4'b0011;
                write_word <= {18'd0, data[17:0]};
            end
            PATTERN: begin
                write_memory[3'(pattern[3:2]) + 3'd1] <= 1'b1;
                write_entry <= {1'b0, host_bank, group};
                write_lanes <= 4'b0001 << pattern[1:0];
                write_word <= {4{5'd0, data[3:0]}};
            end
            INPUT_VALUE: begin
                write_memory[5] <= 1'b1;
                write_entry <= {3'd0, entry[3:1]};
                write_lanes <= entry[0] ? 4'b1100 : 4'b0011;
                write_word <= {2{data[17:0]}};
            end
            INPUT_SELECT: begin
                write_memory[6] <= 1'b1;
                write_entry <= {2'd0, host_bank, entry[3:1]};
                write_lanes <= entry[0] ? 4'b0100 : 4'b0001;
                write_word <= {2{12'd0, input_select}};
            end
            HYSTERESIS: begin
                write_memory[7] <= 1'b1;
                write_entry <= {host_bank, 1'b0, entry[3:0]};
                write_lanes <= 4'b0011;
                write_word <= {19'd0, data[16:0]};
            end
            CONDUCTION: begin
                write_memory[7] <= 1'b1;
                write_entry <= {host_bank, 1'b0, entry[3:0]};
                write_lanes <= 4'b1000;
                write_word <= {4'd0, data[7:4], data[0], 27'd0};
            end
            default: begin
                write_memory[7] <= 1'b1;
                write_entry <= host_misc;
                write_lanes <= host_misc[4] && entry < 6'd16 ? 4'b0001 : 4'b0100;
                write_word <= {2{14'd0, row_shift}};
            end
        endcase
    end

    // Row shifts of the test rows sit beside their hysteresis, those of the
    // state and output rows in words 16 to 31.
    always_comb
        if (target != ROW_SHIFT)
            host_misc = {host_bank, 1'b0, entry[3:0]};
        else if (entry < 6'd16)
            host_misc = {host_bank, 1'b1, entry[3:0]};
        else if (entry < 6'd28)
            host_misc = {host_bank, 1'b0, 4'(entry - 6'd16)};
        else
            host_misc = {host_bank, 1'b1, 4'(entry - 6'd28)};

    (* ram_style = "block", no_rw_check *) logic [35:0] slot_memory [32];
    (* ram_style = "block", no_rw_check *) logic [35:0] pattern_memory_0 [32];
    (* ram_style = "block", no_rw_check *) logic [35:0] pattern_memory_1 [32];
    (* ram_style = "block", no_rw_check *) logic [35:0] pattern_memory_2 [32];
    (* ram_style = "block", no_rw_check *) logic [35:0] pattern_memory_3 [32];
    (* ram_style = "block", no_rw_check *) logic [35:0] value_memory [8];
    (* ram_style = "block", no_rw_check *) logic [35:0] select_memory [16];
    (* ram_style = "block", no_rw_check *) logic [35:0] misc_memory [64];

    // one read port per memory, the step's while it reads its tables
    logic [4:0] slot_read_address, pattern_read_address;
    logic [2:0] value_read_address;
    logic [3:0] select_read_address;
    logic [5:0] misc_read_address;

    assign slot_read_address = tables_busy ? {bank, slot_address} : {host_bank, slot};
    assign pattern_read_address = tables_busy ? {bank, pattern_group} : {host_bank, group};
    assign value_read_address = tables_busy ? pair_address : entry[3:1];
    assign select_read_address = tables_busy ? {bank, pair_address} : {host_bank, entry[3:1]};
    assign misc_read_address = tables_busy ? {bank, misc_address} : host_misc;

    logic [35:0]      slot_data, value_data, misc_data;
    // the selects use two of the word's four byte lanes
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0]      select_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [3:0][35:0] pattern_data;

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 4; lane++) begin
            if (table_write && write_memory[0] && write_lanes[lane])
                slot_memory[write_entry[4:0]][9*lane +: 9] <= write_word[9*lane +: 9];
            if (table_write && write_memory[1] && write_lanes[lane])
                pattern_memory_0[write_entry[4:0]][9*lane +: 9] <= write_word[9*lane +: 9];
            if (table_write && write_memory[2] && write_lanes[lane])
                pattern_memory_1[write_entry[4:0]][9*lane +: 9] <= write_word[9*lane +: 9];
            if (table_write && write_memory[3] && write_lanes[lane])
                pattern_memory_2[write_entry[4:0]][9*lane +: 9] <= write_word[9*lane +: 9];
            if (table_write && write_memory[4] && write_lanes[lane])
                pattern_memory_3[write_entry[4:0]][9*lane +: 9] <= write_word[9*lane +: 9];
            if (table_write && write_memory[5] && write_lanes[lane])
                value_memory[write_entry[2:0]][9*lane +: 9] <= write_word[9*lane +: 9];
            if (table_write && write_memory[6] && write_lanes[lane])
                select_memory[write_entry[3:0]][9*lane +: 9] <= write_word[9*lane +: 9];
            if (table_write && write_memory[7] && write_lanes[lane])
                misc_memory[write_entry][9*lane +: 9] <= write_word[9*lane +: 9];
        end
        slot_data <= slot_memory[slot_read_address];
        pattern_data[0] <= pattern_memory_0[pattern_read_address];
        pattern_data[1] <= pattern_memory_1[pattern_read_address];
        pattern_data[2] <= pattern_memory_2[pattern_read_address];
        pattern_data[3] <= pattern_memory_3[pattern_read_address];
        value_data <= value_memory[value_read_address];
        select_data <= select_memory[select_read_address];
        misc_data <= misc_memory[misc_read_address];
    end

    assign slot_word = slot_data;
    assign pair_values = value_data;
    assign pair_selects = {select_data[23:18], select_data[5:0]};
    assign misc_word = misc_data;

    for (genvar index = 0; index < 16; index++) begin : g_pattern
        assign pattern_row[index] = pattern_data[index / 4][9 * (index % 4) +: 4];
    end

    // coefficient access
    assign coef_row = row;
    assign coef_address = {2'b00, host_bank, column};
    assign coef_data = data[17:0];

    always_ff @(posedge clk)
        coef_write <= store && target == COEF;

    // A table word for the register port is registered straight from its memory,
    // because the block RAM output is slow, and its field is taken one cycle later.
    logic [31:0]      table_value;
    logic [5:0]       read_select;
    logic [35:0]      read_pattern, host_value;
    // the slot and misc words have unused bits between their fields
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0]      host_slot, host_misc_word;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [3:0][35:0] host_pattern;
    logic [11:0]      host_select;
    logic             fetching, extracting;

    always_ff @(posedge clk)
        if (fetching) begin
            host_slot <= slot_data;
            host_pattern <= pattern_data;
            host_value <= value_data;
            host_select <= {select_data[23:18], select_data[5:0]};
            host_misc_word <= misc_data;
        end

    assign read_select = entry[0] ? host_select[11:6] : host_select[5:0];
    assign read_pattern = host_pattern[pattern[3:2]];

    always_comb
        case (target)
            SLOT: table_value = {18'd0, host_slot[29:24], 2'd0, host_slot[23:22], host_slot[21:18]};
            SLOT_CONST: table_value = 32'(host_slot[17:0]);
            PATTERN: table_value = 32'(read_pattern[{1'b0, pattern[1:0], 3'b000} + 6'(pattern[1:0]) +: 4]);
            INPUT_VALUE: table_value = 32'(entry[0] ? host_value[35:18] : host_value[17:0]);
            INPUT_SELECT: table_value = {20'd0, read_select[5:2], 6'd0, read_select[1:0]};
            HYSTERESIS: table_value = 32'(host_misc_word[16:0]);
            CONDUCTION: table_value = {24'd0, host_misc_word[31:28], 3'd0, host_misc_word[27]};
            default: table_value = 32'(host_misc[4] && entry < 6'd16 ? host_misc_word[3:0] : host_misc_word[21:18]);
        endcase

    // Every request is answered once. A table read waits until the step has read its
    // tables, and a host input value written while the step takes its inputs waits too.
    logic decoded, table_read, table_target, value_wait;

    assign table_target = target != UNMAPPED && target != COEF && target != COLUMN_MASK && target != VALUE;
    assign held = target == INPUT_VALUE && request_write && hold_inputs;
    assign store = execute && !held && request_write && target != UNMAPPED && writable;
    assign table_read = execute && !request_write && table_target;

    always_ff @(posedge clk)
        if (rst) begin
            busy <= 1'b0;
            decoded <= 1'b0;
            value_wait <= 1'b0;
            execute <= 1'b0;
            fetching <= 1'b0;
            extracting <= 1'b0;
            coef_read <= 1'b0;
            reg_ready <= 1'b0;
            reg_error <= 1'b0;
            reg_rdata <= '0;
        end else begin
            reg_ready <= 1'b0;
            coef_read <= 1'b0;
            decoded <= reg_valid && !busy;
            value_wait <= decoded;
            if (reg_valid && !busy)
                busy <= 1'b1;
            if (decoded)
                execute <= 1'b1;
            if (fetching) begin
                fetching <= 1'b0;
                extracting <= 1'b1;
            end else if (extracting) begin
                extracting <= 1'b0;
                busy <= 1'b0;
                reg_ready <= 1'b1;
                reg_error <= 1'b0;
                reg_rdata <= table_value;
            end else if (coef_read_done) begin
                busy <= 1'b0;
                reg_ready <= 1'b1;
                reg_error <= 1'b0;
                reg_rdata <= 32'(coef_read_data);
            end else if (execute) begin
                if (target == UNMAPPED || (request_write && !writable)) begin
                    execute <= 1'b0;
                    busy <= 1'b0;
                    reg_ready <= 1'b1;
                    reg_error <= 1'b1;
                    reg_rdata <= '0;
                end else if (!request_write && target == COEF) begin
                    execute <= 1'b0;
                    coef_read <= 1'b1;
                end else if (table_read) begin
                    if (!tables_busy) begin
                        execute <= 1'b0;
                        fetching <= 1'b1;
                    end
                end else if (!held && !(value_wait && !request_write)) begin
                    execute <= 1'b0;
                    busy <= 1'b0;
                    reg_ready <= 1'b1;
                    reg_error <= 1'b0;
                    reg_rdata <= request_write ? '0 : fetched_value;
                end
            end
        end

endmodule
