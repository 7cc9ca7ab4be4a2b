// Gate capture registers

module gate_regs (
    input  logic                    clk,
    input  logic                    rst,
    input  logic                    partner_closed,

    input  logic                    reg_valid,
    input  logic                    reg_write,
    // the bus passes word addresses, bits 1 and 0 are always zero
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [19:0]             reg_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0]             reg_wdata,
    output logic                    reg_ready,
    output logic [31:0]             reg_rdata,
    output logic                    reg_error,

    output logic [1:0][15:0][23:0]  group_table,
    output logic [1:0][15:0][15:0]  shoot_table,

    output logic                    control_send,
    input  logic                    control_idle,
    output logic [150:0]            control_word,

    input  logic [48:0]             status_word
);

    logic [31:0] gate_force_en;
    logic [31:0] gate_force_val;
    logic [15:0] group_force_en;
    logic [15:0][3:0] group_force_pattern;
    logic trip_enable;
    logic [4:0] trip_level;
    logic trip_clear_pending;
    logic dirty;

    logic unbanked;
    logic bank;
    logic [3:0] group;
    logic is_group;
    logic is_mask;
    logic [4:0] register;
    logic unbanked_mapped;
    logic read_only;
    logic [31:0] read_word;
    logic read_ok;
    logic control_write;
    logic [4:0] entry;
    logic [23:0] group_read;
    logic [23:0] group_write;

    // Tables have no reset, because a core reset must not change a table
    // that the gate domain is counting with. They start at zero from the
    // configuration. Bank and group form one index, because Icarus accepts a
    // variable index only in the last dimension of a packed array.
    /* verilator lint_off PROCASSINIT */
    logic [31:0][23:0] group_store = '0;
    logic [31:0][15:0] shoot_store = '0;
    /* verilator lint_on PROCASSINIT */

    assign group_table = group_store;
    assign shoot_table = shoot_store;

    // decode the address
    assign unbanked = reg_addr[19];
    assign bank = reg_addr[16];
    assign group = reg_addr[5:2];
    assign is_group = !unbanked && reg_addr[18:17] == 2'd0 && reg_addr[15:6] == 10'h000;
    assign is_mask = !unbanked && reg_addr[18:17] == 2'd0 && reg_addr[15:6] == 10'h004;
    assign register = reg_addr[6:2];
    assign entry = {bank, group};
    assign group_read = group_store[entry];

    always_comb begin
        read_word = '0;
        read_ok = 1'b1;
        read_only = 1'b0;
        unbanked_mapped = 1'b1;
        if (is_group) begin
            for (int slot = 0; slot < 4; slot++)
                read_word[8*slot +: 8] = {group_read[6*slot+5], 2'b00, group_read[6*slot +: 5]};
        end else if (is_mask) begin
            read_word = {16'd0, shoot_store[entry]};
        end else if (unbanked && reg_addr[18:7] == 12'd0) begin
            casez (register)
                5'h00: read_word = gate_force_en;
                5'h01: read_word = gate_force_val;
                5'h02: read_word = {16'd0, group_force_en};
                5'h04: read_word = {23'd0, trip_level, 3'd0, trip_enable};
                5'h05: read_word = '0;
                5'h06: begin
                    read_word = {status_word[47:32], 15'd0, status_word[48]};
                    read_only = 1'b1;
                end
                5'h07: begin
                    read_word = status_word[31:0];
                    read_only = 1'b1;
                end
                5'b1????: read_word = {28'd0, group_force_pattern[register[3:0]]};
                default: unbanked_mapped = 1'b0;
            endcase
            read_ok = unbanked_mapped;
        end else begin
            read_ok = 1'b0;
        end
    end

    assign control_write = reg_valid && reg_write && read_ok && !read_only && unbanked;

    // answer the register port
    always_ff @(posedge clk)
        if (rst) begin
            reg_ready <= 1'b0;
            reg_rdata <= '0;
            reg_error <= 1'b0;
        end else begin
            reg_ready <= reg_valid;
            reg_rdata <= reg_valid && !reg_write ? read_word : '0;
            reg_error <= reg_valid && (!read_ok || (reg_write && read_only));
        end

    // write the banked tables
    always_comb
        for (int slot = 0; slot < 4; slot++)
            group_write[6*slot +: 6] = {reg_wdata[8*slot+7], reg_wdata[8*slot +: 5]};

    always_ff @(posedge clk)
        if (reg_valid && reg_write) begin
            if (is_group)
                group_store[entry] <= group_write;
            if (is_mask)
                shoot_store[entry] <= reg_wdata[15:0];
        end

    // write the unbanked shadows
    always_ff @(posedge clk)
        if (rst) begin
            gate_force_en <= '0;
            gate_force_val <= '0;
            group_force_en <= '0;
            group_force_pattern <= '0;
            trip_enable <= 1'b0;
            trip_level <= '0;
        end else if (control_write) begin
            casez (register)
                5'h00: gate_force_en <= reg_wdata;
                5'h01: gate_force_val <= reg_wdata;
                5'h02: group_force_en <= reg_wdata[15:0];
                5'h04: begin
                    trip_enable <= reg_wdata[0];
                    trip_level <= reg_wdata[8:4];
                end
                5'b1????: group_force_pattern[register[3:0]] <= reg_wdata[3:0];
                default: ;
            endcase
        end

    // Send the shadows again after every write and after the gate domain
    // comes out of reset, because its copy was cleared with it.
    assign control_send = dirty;
    assign control_word = {trip_clear_pending, trip_level, trip_enable, group_force_pattern,
                           group_force_en, gate_force_val, gate_force_en};

    always_ff @(posedge clk)
        if (rst) begin
            dirty <= 1'b1;
            trip_clear_pending <= 1'b0;
        end else begin
            if (control_send && control_idle) begin
                dirty <= 1'b0;
                trip_clear_pending <= 1'b0;
            end
            if (control_write || partner_closed)
                dirty <= 1'b1;
            if (control_write && register == 5'h05 && reg_wdata[0])
                trip_clear_pending <= 1'b1;
        end

endmodule
