// Behavioral SPI flash

`timescale 1ps/1ps

module spi_flash_model #(
    parameter logic [23:0] JEDEC_ID = 24'hEF4018,
    parameter longint PROGRAM_PS = 5_000_000,
    parameter longint OUTPUT_DELAY_PS = 7_000,
    parameter longint MIN_DESELECT_PS = 50_000,
    parameter longint MIN_SETUP_PS = 5_000
) (
    input  logic cs_n,
    input  logic sck,
    input  logic mosi,
    output logic miso
);

    // contents, erased bytes read 0xFF
    logic [7:0] memory [int];

    // what reached the pins
    int commands = 0;
    int erases = 0;
    int programs = 0;
    int ignored = 0;
    int timing_errors = 0;
    int protected_hits = 0;
    string last_error = "";

    // corruptions for the negative tests
    bit skip_erase = 1'b0;
    bit wrong_id = 1'b0;
    bit skip_program = 1'b0;
    bit ignore_enable = 1'b0;
    longint min_half_period_ps = 10_000;
    longint erase_ps = 40_000_000;

    logic [7:0] shift_in;
    int bits_in;
    int bytes_in;
    logic [7:0] opcode;
    logic [23:0] address;
    logic [7:0] page_data [$];
    logic [7:0] shift_out;
    bit output_phase;
    bit write_enabled = 1'b0;
    longint busy_until = 0;
    longint last_rise_cs = -1_000_000;
    longint last_fall_cs = 0;
    longint last_edge_sck = 0;
    longint last_rise_sck = 0;

    initial miso = 1'b0;

    function automatic logic [7:0] read_byte(input logic [23:0] at);
        return memory.exists(int'(at)) ? memory[int'(at)] : 8'hFF;
    endfunction

    function automatic bit busy();
        return $time < busy_until;
    endfunction

    function automatic bit is_protected(input logic [23:0] at);
        return at >= 24'h400000;
    endfunction

    function automatic void timing_error(input string what);
        timing_errors++;
        last_error = what;
        $display("flash model: %s at %0t ps", what, $time);
    endfunction

    // the byte to send after the header or after the previous output byte
    function automatic logic [7:0] next_output();
        case (opcode)
            8'h9F: begin
                logic [23:0] id;
                id = wrong_id ? JEDEC_ID ^ 24'h000100 : JEDEC_ID;
                return bytes_in == 1 ? id[23:16] : (bytes_in == 2 ? id[15:8] : id[7:0]);
            end
            8'h05: return {6'd0, write_enabled, busy()};
            8'h03: begin
                logic [7:0] value;
                value = read_byte(address);
                address = address + 24'd1;
                return value;
            end
            default: return 8'h00;
        endcase
    endfunction

    always @(negedge cs_n) begin
        if (sck !== 1'b0)
            timing_error("SCK not low at CS fall, not mode 0");
        if ($time - last_rise_cs < MIN_DESELECT_PS)
            timing_error("CS high shorter than the deselect time");
        last_fall_cs = $time;
        bits_in = 0;
        bytes_in = 0;
        output_phase = 1'b0;
        page_data.delete();
    end

    always @(posedge sck) if (!cs_n) begin
        if ($time - last_edge_sck < min_half_period_ps)
            timing_error("SCK low phase too short");
        if ($time - last_fall_cs < MIN_SETUP_PS)
            timing_error("SCK rose too soon after CS fell");
        last_edge_sck = $time;
        last_rise_sck = $time;
        shift_in = {shift_in[6:0], mosi};
        bits_in++;
        if (bits_in == 8) begin
            bits_in = 0;
            take_byte(shift_in);
        end
    end

    always @(negedge sck) if (!cs_n) begin
        if ($time - last_edge_sck < min_half_period_ps)
            timing_error("SCK high phase too short");
        last_edge_sck = $time;
        if (output_phase) begin
            if (bits_in == 0)
                shift_out = next_output();
            miso <= #(OUTPUT_DELAY_PS) shift_out[7 - bits_in];
        end
    end

    task automatic take_byte(input logic [7:0] value);
        bytes_in++;
        if (bytes_in == 1) begin
            opcode = value;
            commands++;
            if (busy() && value != 8'h05)
                ignored++;
            output_phase = value == 8'h9F || value == 8'h05;
        end else if (bytes_in <= 4 && (opcode == 8'h03 || opcode == 8'h02 || opcode == 8'hD8)) begin
            address = {address[15:0], value};
            if (bytes_in == 4) begin
                if ((opcode == 8'h02 || opcode == 8'hD8) && is_protected(address))
                    protected_hits++;
                output_phase = opcode == 8'h03;
            end
        end else if (opcode == 8'h02) begin
            page_data.push_back(value);
        end
    endtask

    // commands that act when CS rises on a byte boundary
    always @(posedge cs_n) begin
        if ($time - last_rise_sck < MIN_SETUP_PS && last_rise_sck > last_fall_cs)
            timing_error("CS rose too soon after the last SCK edge");
        last_rise_cs = $time;
        output_phase = 1'b0;
        if (bits_in == 0 && bytes_in > 0 && !busy()) begin
            if (opcode == 8'h06 && bytes_in == 1) begin
                write_enabled = 1'b1;
            end else if (opcode == 8'h04 && bytes_in == 1) begin
                write_enabled = 1'b0;
            end else if (opcode == 8'hD8 && bytes_in == 4 && write_enabled) begin
                erases++;
                if (!skip_erase)
                    for (int i = 0; i < 65536; i++)
                        memory.delete(int'({address[23:16], 16'd0}) + i);
                write_enabled = 1'b0;
                busy_until = $time + erase_ps;
            end else if (opcode == 8'h02 && bytes_in > 4 && (write_enabled || ignore_enable)) begin
                programs++;
                if (!skip_program) foreach (page_data[i]) begin
                    logic [23:0] at;
                    at = {address[23:8], 8'(address[7:0] + 8'(i))};
                    memory[int'(at)] = read_byte(at) & page_data[i];
                end
                write_enabled = 1'b0;
                busy_until = $time + PROGRAM_PS;
            end
        end
    end

endmodule
