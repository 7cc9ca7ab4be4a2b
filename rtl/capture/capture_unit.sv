// Capture and trigger

module capture_unit #(
    parameter int SLOT_BITS = 5,
    parameter int RING_BITS = 20
) (
    input  logic                clk_core,
    input  logic                rst_core,
    input  logic                core_open,
    input  logic                core_clear,
    input  logic                clk_sdram,
    input  logic                rst_sdram,
    input  logic                sdram_open,
    input  logic                sdram_clear,

    input  logic                reg_valid,
    input  logic                reg_write,
    input  logic [19:0]         reg_addr,
    input  logic [31:0]         reg_wdata,
    output logic                reg_ready,
    output logic [31:0]         reg_rdata,
    output logic                reg_error,

    input  logic                outputs_done,
    input  logic [11:0][17:0]   out_rows_a,
    input  logic [11:0][17:0]   out_rows_b,
    input  logic [15:0][17:0]   state_bcast_a,
    input  logic [15:0][17:0]   state_bcast_b,
    input  logic [7:0]          event_code,
    input  logic                event_valid,

    output logic                write_valid,
    input  logic                write_ready,
    output logic [23:0]         write_address,
    output logic [15:0]         write_data,

    output logic [63:0]         write_head,
    output logic [63:0]         write_floor,

    output logic                trigger_event,
    output logic [2:0]          trigger_source
);

    // settings
    logic [15:0][5:0] select;
    logic enable;
    logic armed;
    logic [3:0] trigger_channel;
    logic [1:0] trigger_mode;
    logic comparator_on;
    logic event_on;
    logic [7:0] trigger_code;
    logic [15:0] trigger_level;
    logic [19:0] pretrigger;
    logic [63:0] trigger_record;
    logic [31:0] trigger_record_high;
    logic [63:0] head_core;
    logic [31:0] head_high;

    // register decode
    logic settings_space;
    logic select_access;
    logic [3:0] select_channel;
    logic write_control;
    logic host_trigger;

    assign settings_space = reg_addr[19:7] == 13'h1000;
    assign select_access = settings_space && !reg_addr[6];
    assign select_channel = reg_addr[5:2];
    assign write_control = reg_valid && reg_write && settings_space && reg_addr[6:2] == 5'h10;
    assign host_trigger = write_control && reg_wdata[2];

    always_ff @(posedge clk_core)
        if (rst_core) begin
            select <= '0;
            enable <= 1'b0;
            trigger_channel <= '0;
            trigger_mode <= '0;
            comparator_on <= 1'b0;
            event_on <= 1'b0;
            trigger_code <= '0;
            trigger_level <= '0;
            pretrigger <= '0;
        end else if (reg_valid && reg_write && settings_space) begin
            if (select_access)
                select[select_channel] <= reg_wdata[5:0];
            case (reg_addr[6:2])
                5'h10: enable <= reg_wdata[0];
                5'h11: {trigger_code, event_on, comparator_on, trigger_mode, trigger_channel} <= reg_wdata[15:0];
                5'h12: trigger_level <= reg_wdata[15:0];
                5'h13: pretrigger <= reg_wdata[19:0];
                default: ;
            endcase
        end

    always_ff @(posedge clk_core)
        if (rst_core) begin
            reg_ready <= 1'b0;
            reg_rdata <= '0;
            reg_error <= 1'b0;
            trigger_record_high <= '0;
            head_high <= '0;
        end else begin
            reg_ready <= reg_valid;
            reg_rdata <= '0;
            reg_error <= 1'b0;
            if (reg_valid && (!settings_space || reg_write && reg_addr[6:2] > 5'h13)) begin
                reg_error <= 1'b1;
            end else if (reg_valid && !reg_write) begin
                if (select_access) begin
                    reg_rdata <= {26'd0, select[select_channel]};
                end else begin
                    case (reg_addr[6:2])
                        5'h10: reg_rdata <= {30'd0, armed, enable};
                        5'h11: reg_rdata <= {16'd0, trigger_code, event_on, comparator_on, trigger_mode, trigger_channel};
                        5'h12: reg_rdata <= {16'd0, trigger_level};
                        5'h13: reg_rdata <= {12'd0, pretrigger};
                        5'h14: begin
                            reg_rdata <= trigger_record[31:0];
                            trigger_record_high <= trigger_record[63:32];
                        end
                        5'h15: reg_rdata <= trigger_record_high;
                        5'h16: begin
                            reg_rdata <= head_core[31:0];
                            head_high <= head_core[63:32];
                        end
                        5'h17: reg_rdata <= head_high;
                        default: reg_error <= 1'b1;
                    endcase
                end
            end
        end

    // record builder and FIFO write side
    logic record_start;
    logic record_done;
    logic [63:0] record_number;
    logic compare_hit;
    logic ram_write;
    logic [SLOT_BITS+4:0] ram_write_address;
    logic [15:0] ram_write_data;
    logic [SLOT_BITS:0] write_pointer;
    logic [SLOT_BITS:0] read_pointer;

    capture_record #(.SLOT_BITS(SLOT_BITS)) u_record (
        .clk(clk_core),
        .rst(rst_core),
        .core_open(core_open),
        .core_clear(core_clear),
        .enable(enable),
        .select(select),
        .outputs_done(outputs_done),
        .out_rows_a(out_rows_a),
        .out_rows_b(out_rows_b),
        .state_bcast_a(state_bcast_a),
        .state_bcast_b(state_bcast_b),
        .trigger_channel(trigger_channel),
        .trigger_mode(trigger_mode),
        .trigger_level(trigger_level),
        .record_start(record_start),
        .record_done(record_done),
        .record_number(record_number),
        .compare_hit(compare_hit),
        .ram_write(ram_write),
        .ram_address(ram_write_address),
        .ram_data(ram_write_data),
        .write_pointer(write_pointer),
        .read_pointer(read_pointer)
    );

    // triggers
    // An event or host trigger marks the next record that starts. A trigger
    // is taken only once the pretrigger records since arming exist.
    // sources as {host, event, comparator}
    logic [2:1] pending;
    logic [2:1] record_pending;
    logic [20:0] since_arm;
    logic [2:0] sources;
    logic fire;

    assign sources = {record_pending, comparator_on && compare_hit};
    assign fire = record_done && armed && sources != '0 && since_arm >= 21'(pretrigger);

    always_ff @(posedge clk_core)
        if (rst_core) begin
            armed <= 1'b0;
            pending <= '0;
            record_pending <= '0;
            since_arm <= '0;
            trigger_record <= '0;
            trigger_event <= 1'b0;
            trigger_source <= '0;
        end else begin
            trigger_event <= fire;
            if (fire)
                trigger_source <= sources;

            if (record_start)
                pending <= '0;
            if (event_valid && event_on && event_code == trigger_code)
                pending[1] <= 1'b1;
            if (host_trigger)
                pending[2] <= 1'b1;
            if (!enable)
                pending <= '0;

            if (record_start)
                record_pending <= pending;

            if (record_done && since_arm != 21'h1FFFFF)
                since_arm <= since_arm + 1'b1;

            if (fire) begin
                armed <= 1'b0;
                trigger_record <= record_number;
            end

            // writing 1 to bit 1 arms, clearing enable disarms
            if (write_control && reg_wdata[1] && !armed) begin
                armed <= 1'b1;
                since_arm <= '0;
            end
            if (write_control && !reg_wdata[0])
                armed <= 1'b0;
        end

    // FIFO memory, core writes and SDRAM reads
    logic [SLOT_BITS+4:0] ram_read_address;
    logic [15:0] ram_read_data;

    capture_ram #(.ADDRESS_BITS(SLOT_BITS + 5)) u_ram (
        .write_clk(clk_core),
        .write_enable(ram_write),
        .write_address(ram_write_address),
        .write_data(ram_write_data),
        .read_clk(clk_sdram),
        .read_address(ram_read_address),
        .read_data(ram_read_data)
    );

    // SDRAM side
    logic head_request = 1'b0;
    logic head_acknowledge;
    logic [63:0] head_hold;

    capture_writer #(.SLOT_BITS(SLOT_BITS), .RING_BITS(RING_BITS)) u_writer (
        .clk(clk_sdram),
        .rst(rst_sdram),
        .sdram_open(sdram_open),
        .sdram_clear(sdram_clear),
        .write_pointer(write_pointer),
        .read_pointer(read_pointer),
        .ram_address(ram_read_address),
        .ram_data(ram_read_data),
        .write_valid(write_valid),
        .write_ready(write_ready),
        .write_address(write_address),
        .write_data(write_data),
        .write_head(write_head),
        .write_floor(write_floor),
        .head_request(head_request),
        .head_acknowledge(head_acknowledge),
        .head_hold(head_hold)
    );

    // write head into the core clock
    // The SDRAM side copies the head into head_hold a cycle before it answers,
    // so the held word is settled when the answer arrives here.
    (* async_reg = "true" *) logic acknowledge_meta = 1'b0;
    (* async_reg = "true" *) logic acknowledge_sync = 1'b0;

    always_ff @(posedge clk_core) begin
        acknowledge_meta <= head_acknowledge;
        acknowledge_sync <= acknowledge_meta;
    end

    always_ff @(posedge clk_core)
        if (acknowledge_sync == head_request) begin
            head_core <= head_hold;
            head_request <= !head_request;
        end

endmodule
