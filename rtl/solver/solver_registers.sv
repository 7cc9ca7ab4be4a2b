// Solver partition registers

module solver_registers (
    input  logic              clk,
    input  logic              rst,
    input  logic              reg_valid,
    input  logic              reg_write,
    input  logic [19:0]       reg_addr,
    input  logic [31:0]       reg_wdata,
    output logic              reg_ready,
    output logic [31:0]       reg_rdata,
    output logic              reg_error,

    input  logic              hold_inputs,
    input  logic              tables_busy,
    input  logic              table_bank,
    input  logic [5:0]        table_index,
    output logic [3:0]        row_shift,
    output logic [16:0]       hysteresis,
    output logic [3:0]        slot_group,
    output logic [1:0]        slot_destination,
    output logic [5:0]        slot_select,
    output logic [17:0]       slot_constant,
    output logic              conduction_enable,
    output logic [3:0]        conduction_row,
    input  logic [3:0]        input_entry,
    output logic [1:0]        input_kind,
    output logic [3:0]        input_index,
    output logic [17:0]       input_host,
    input  logic [3:0]        conduction_group,
    output logic              group_enable,
    output logic [3:0]        group_row,
    input  logic [4:0]        pattern_address,
    output logic [15:0][3:0]  pattern_row,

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

    typedef enum logic [3:0] {
        UNMAPPED, COEF, ROW_SHIFT, HYSTERESIS, SLOT, SLOT_CONST, CONDUCTION, PATTERN,
        INPUT_SELECT, INPUT_VALUE, STATE, OUTPUT, FRACTION, NONCONV_COUNT, SAT_COUNT, PASS_COUNT
    } target_t;

    // request held until it is answered
    logic        busy;
    logic        request_write;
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

    target_t    target, target_next;
    logic       writable, writable_next;
    logic       decoded;
    logic       bank;
    logic [5:0] row, column;
    logic [7:0] entry;
    logic [3:0] slot;

    assign bank = address[16];
    assign row = address[13:8];
    assign column = address[7:2];
    assign entry = address[9:2];
    assign slot = address[6:3];

    // decode the offset, registered
    always_comb begin
        target_next = UNMAPPED;
        writable_next = 1'b1;
        if (!address[19]) begin
            if (address[18:17] == 2'b00) begin
                if (address[15:14] == 2'b00) begin
                    if (row < 6'd40 && column < 6'd44)
                        target_next = COEF;
                end else if (address[15:8] == 8'h40) begin
                    if (entry[5:0] < 6'd40)
                        target_next = ROW_SHIFT;
                end else if (address[15:8] == 8'h41) begin
                    if (entry[5:0] < 6'd12)
                        target_next = HYSTERESIS;
                end else if (address[15:8] == 8'h42) begin
                    if (!address[7])
                        target_next = address[2] ? SLOT_CONST : SLOT;
                end else if (address[15:8] == 8'h43) begin
                    if (entry[5:0] < 6'd16)
                        target_next = CONDUCTION;
                end else if (address[15:10] == 6'h11) begin
                    target_next = PATTERN;
                end else if (address[15:8] == 8'h48) begin
                    if (entry[5:0] < 6'd12)
                        target_next = INPUT_SELECT;
                end
            end
        end else if (address[18:16] == 3'b000) begin
            writable_next = 1'b0;
            if (address[15:8] == 8'h00) begin
                if (entry[5:0] < 6'd12) begin
                    target_next = INPUT_VALUE;
                    writable_next = 1'b1;
                end
            end else if (address[15:8] == 8'h01) begin
                if (entry[5:0] < 6'd16)
                    target_next = STATE;
            end else if (address[15:8] == 8'h02) begin
                if (entry[5:0] < 6'd12)
                    target_next = OUTPUT;
            end else if (address[15:8] == 8'h03) begin
                if (entry[5:0] < 6'd16)
                    target_next = FRACTION;
            end else if (address[15:0] == 16'h0400) begin
                target_next = NONCONV_COUNT;
            end else if (address[15:0] == 16'h0404) begin
                target_next = SAT_COUNT;
            end else if (address[15:0] == 16'h0408) begin
                target_next = PASS_COUNT;
            end
        end
    end

    always_ff @(posedge clk) begin
        target <= target_next;
        writable <= writable_next;
    end

    // A host value written while the step selects its inputs waits, so that the step
    // sees the value from before cycle 0.
    logic start, execute, held, store;

    assign held = target == INPUT_VALUE && request_write && hold_inputs;
    assign store = execute && !held && request_write && target != UNMAPPED && writable;

    // tables in distributed memory, bank in the top address bit
    logic [3:0]  shift_memory [128];
    logic [16:0] hysteresis_memory [32];
    logic [11:0] slot_memory [32];
    logic [17:0] constant_memory [32];
    logic [4:0]  conduction_memory [32];
    logic [5:0]  select_memory [32];
    logic [17:0] host_memory [16];

    always_ff @(posedge clk)
        if (store)
            case (target)
                ROW_SHIFT: shift_memory[{bank, entry[5:0]}] <= data[3:0];
                HYSTERESIS: hysteresis_memory[{bank, entry[3:0]}] <= data[16:0];
                SLOT: slot_memory[{bank, slot}] <= {data[13:8], data[5:4], data[3:0]};
                SLOT_CONST: constant_memory[{bank, slot}] <= data[17:0];
                CONDUCTION: conduction_memory[{bank, entry[3:0]}] <= {data[7:4], data[0]};
                INPUT_SELECT: select_memory[{bank, entry[3:0]}] <= {data[11:8], data[1:0]};
                INPUT_VALUE: host_memory[entry[3:0]] <= data[17:0];
                default: ;
            endcase

    // One read port per table. While the step reads its tables, a register read of a
    // table waits, so the step addresses win.
    logic [6:0]  shift_address;
    logic [4:0]  entry_address, slot_address;
    logic [4:0]  select_address;
    logic [3:0]  host_address;
    logic [4:0]  pattern_read_address;

    assign shift_address = tables_busy ? {table_bank, table_index} : {bank, entry[5:0]};
    assign entry_address = tables_busy ? {table_bank, table_index[3:0]} : {bank, entry[3:0]};
    assign slot_address = tables_busy ? {table_bank, table_index[3:0]} : {bank, slot};
    assign select_address = tables_busy ? {table_bank, input_entry} : {bank, entry[3:0]};
    assign host_address = tables_busy ? input_entry : entry[3:0];
    assign pattern_read_address = tables_busy ? pattern_address : {bank, entry[7:4]};

    logic [3:0]  shift_read;
    logic [16:0] hysteresis_read;
    logic [11:0] slot_read;
    logic [17:0] constant_read;
    logic [4:0]  conduction_read;
    logic [5:0]  select_read;
    logic [17:0] host_read;

    assign shift_read = shift_memory[shift_address];
    assign hysteresis_read = hysteresis_memory[entry_address];
    assign slot_read = slot_memory[slot_address];
    assign constant_read = constant_memory[slot_address];
    assign conduction_read = conduction_memory[entry_address];
    assign select_read = select_memory[select_address];
    assign host_read = host_memory[host_address];

    assign row_shift = shift_read;
    assign hysteresis = hysteresis_read;
    assign {slot_select, slot_destination, slot_group} = slot_read;
    assign slot_constant = constant_read;
    assign {conduction_row, conduction_enable} = conduction_read;
    assign {group_row, group_enable} = conduction_memory[{table_bank, conduction_group}];
    assign {input_index, input_kind} = select_read;
    assign input_host = host_read;

    // pattern table, one small memory per pattern
    logic [15:0][3:0] pattern_read;

    for (genvar pattern = 0; pattern < 16; pattern++) begin : g_pattern
        logic [3:0] memory [32];

        always_ff @(posedge clk)
            if (store && target == PATTERN && entry[3:0] == 4'(pattern))
                memory[{bank, entry[7:4]}] <= data[3:0];

        assign pattern_read[pattern] = memory[pattern_read_address];
    end

    assign pattern_row = pattern_read;

    // coefficient access
    assign coef_row = row;
    assign coef_address = {2'b00, bank, column};
    assign coef_data = data[17:0];

    always_ff @(posedge clk)
        coef_write <= store && target == COEF;

    // read value, from registered table outputs and selected words
    logic [31:0] read_value;
    logic        table_target, tables_quiet;
    logic [3:0]  fetch_shift, fetch_pattern;
    logic [16:0] fetch_hysteresis;
    logic [11:0] fetch_slot;
    logic [17:0] fetch_constant, fetch_host, fetch_output;
    logic [4:0]  fetch_conduction;
    logic [5:0]  fetch_select;
    logic [31:0] fetch_state;
    logic [8:0]  fetch_fraction;

    assign table_target = target inside {ROW_SHIFT, HYSTERESIS, SLOT, SLOT_CONST, CONDUCTION, PATTERN,
                                         INPUT_SELECT, INPUT_VALUE};

    always_ff @(posedge clk) begin
        tables_quiet <= !tables_busy;
        fetch_shift <= shift_read;
        fetch_hysteresis <= hysteresis_read;
        fetch_slot <= slot_read;
        fetch_constant <= constant_read;
        fetch_conduction <= conduction_read;
        fetch_select <= select_read;
        fetch_host <= host_read;
        fetch_pattern <= pattern_read[entry[3:0]];
        fetch_state <= state[entry[3:0]];
        fetch_output <= output_rows[entry[3:0]];
        fetch_fraction <= fraction[entry[3:0]];
    end

    always_comb
        case (target)
            ROW_SHIFT: read_value = 32'(fetch_shift);
            HYSTERESIS: read_value = 32'(fetch_hysteresis);
            SLOT: read_value = {18'd0, fetch_slot[11:6], 2'd0, fetch_slot[5:0]};
            SLOT_CONST: read_value = 32'(fetch_constant);
            CONDUCTION: read_value = {24'd0, fetch_conduction[4:1], 3'd0, fetch_conduction[0]};
            PATTERN: read_value = 32'(fetch_pattern);
            INPUT_SELECT: read_value = {20'd0, fetch_select[5:2], 6'd0, fetch_select[1:0]};
            INPUT_VALUE: read_value = 32'(fetch_host);
            STATE: read_value = fetch_state;
            OUTPUT: read_value = 32'(fetch_output);
            FRACTION: read_value = 32'(fetch_fraction);
            NONCONV_COUNT: read_value = nonconv_count;
            SAT_COUNT: read_value = saturation_count;
            PASS_COUNT: read_value = pass_count;
            default: read_value = '0;
        endcase

    // Every request is answered once. A coefficient read waits for an idle cycle of the lane memories.
    logic reading;

    assign start = reg_valid && !busy;
    logic fetched;

    assign execute = busy && fetched && !reading && !coef_read;

    always_ff @(posedge clk) begin
        decoded <= busy && !start && !rst;
        fetched <= decoded && busy && !start && !rst;
    end

    always_ff @(posedge clk)
        if (rst) begin
            busy <= 1'b0;
            reading <= 1'b0;
            coef_read <= 1'b0;
            reg_ready <= 1'b0;
            reg_error <= 1'b0;
            reg_rdata <= '0;
        end else begin
            reg_ready <= 1'b0;
            coef_read <= 1'b0;
            if (start) begin
                busy <= 1'b1;
            end else if (reading) begin
                if (coef_read_done) begin
                    busy <= 1'b0;
                    reading <= 1'b0;
                    reg_ready <= 1'b1;
                    reg_error <= 1'b0;
                    reg_rdata <= 32'(coef_read_data);
                end
            end else if (execute && !request_write && target == COEF) begin
                reading <= 1'b1;
                coef_read <= 1'b1;
            end else if (execute && !held && !(table_target && !request_write && !(tables_quiet && !tables_busy))) begin
                busy <= 1'b0;
                reg_ready <= 1'b1;
                reg_error <= target == UNMAPPED || (request_write && !writable);
                reg_rdata <= request_write ? '0 : read_value;
            end
        end

endmodule
