// SPI configuration flash on the board

`timescale 1ps/1ps

// The model keeps its state in variables that each edge updates at once.
// verilator lint_off BLKSEQ

module spi_flash #(
    // assumed 128 Mbit part with 64 KB sectors and 256-byte pages
    parameter logic [23:0] JEDEC_ID = 24'hEF4018,
    parameter longint T_CLQV_PS = 7_000,
    parameter longint T_SHSL_PS = 50_000,
    parameter longint T_SLCH_PS = 5_000,
    parameter longint T_CHSH_PS = 5_000,
    parameter longint T_SCK_READ_PS = 20_000,
    // Erase and program take 40 us and 5 us here instead of milliseconds, so
    // that an update fits a short run. The controller polls either way.
    parameter longint ERASE_PS = 40_000_000,
    parameter longint PROGRAM_PS = 5_000_000
) (
    input  logic cs_n,
    input  logic sck,
    input  logic mosi,
    output logic miso
);

    import "DPI-C" function void tb_flash_fault(input string check, input string message);
    import "DPI-C" function void tb_flash_command(input int opcode, input int address, input int length,
                                                  input int applied);

    localparam logic [23:0] GOLDEN_START = 24'h400000;
    localparam logic [23:0] TOP_SECTOR = 24'hFF0000;
    localparam logic [23:0] JUMP_TARGET = 24'h400000;

    // contents: the factory image until a byte is erased or programmed
    logic [7:0] programmed [int];
    bit erased [256];

    // bench settings, changed only through the exported functions
    longint deselect_ps = T_SHSL_PS;
    int protect_start = int'(GOLDEN_START);

    // command in progress
    logic [7:0] shift_in;
    int bits_in;
    int bytes_in;
    logic [7:0] opcode;
    logic [23:0] address;
    logic [23:0] read_address;
    logic [7:0] page_data [$];
    logic [7:0] shift_out;
    bit output_phase;
    bit write_enabled;
    longint busy_until;
    int busy_sector;
    int busy_page;
    longint last_rise_cs;
    longint last_fall_cs;
    longint last_rise_sck;

    initial begin
        miso = 1'b0;
        write_enabled = 1'b0;
        busy_until = 0;
        busy_sector = -1;
        busy_page = -1;
        last_rise_cs = -1_000_000_000;
        last_fall_cs = 0;
        last_rise_sck = 0;
        for (int sector = 0; sector < 256; sector++)
            erased[sector] = 1'b0;
    end

    // Factory image: a pattern in each bitstream range, the jump at the
    // start of the top sector, and erased bytes elsewhere.
    function automatic logic [7:0] factory_byte(input int at);
        logic [7:0] mixed;
        logic [7:0] jump [24];

        jump = '{8'hFF, 8'hFF, 8'hBD, 8'hB3, 8'hFF, 8'hFF, 8'hFF, 8'hFF,
                 8'h22, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
                 8'h7E, 8'h00, 8'h00, 8'h00, 8'h03,
                 JUMP_TARGET[23:16], JUMP_TARGET[15:8], JUMP_TARGET[7:0]};
        mixed = 8'((32'(at) * 32'h9E3779B1) >> 16);
        if (at < 32'h400000)
            return mixed ^ 8'h5A;
        if (at < 32'h800000)
            return mixed ^ 8'hA5;
        if (at < 32'hC00000)
            return mixed ^ 8'h5A;
        if (at >= int'(TOP_SECTOR) && at < int'(TOP_SECTOR) + 24)
            return jump[at - int'(TOP_SECTOR)];
        return 8'hFF;
    endfunction

    int faults = 0;

    function automatic void fault(input string message);
        faults++;
        if (faults <= 10)
            tb_flash_fault("flash", message);
    endfunction

    function automatic logic [7:0] read_byte(input int at);
        if (programmed.exists(at))
            return programmed[at];
        if (erased[at >> 16])
            return 8'hFF;
        return factory_byte(at);
    endfunction

    function automatic bit busy();
        return $time < busy_until;
    endfunction

    // harness access
    export "DPI-C" function tb_flash_byte;
    export "DPI-C" function tb_flash_changed_from;
    export "DPI-C" function tb_flash_power_cut;
    export "DPI-C" function tb_flash_set_deselect;
    export "DPI-C" function tb_flash_set_protect;
    export "DPI-C" function tb_flash_spoil;

    function int tb_flash_byte(input int at);
        return int'(read_byte(at));
    endfunction

    // lowest address at or above from that differs from the factory image, or -1
    function int tb_flash_changed_from(input int from);
        int lowest;
        int key;

        lowest = -1;
        for (int sector = from >> 16; sector < 256; sector++)
            if (erased[sector]) begin
                for (int at = sector << 16; at < (sector + 1) << 16; at++)
                    if (at >= from && factory_byte(at) != 8'hFF) begin
                        lowest = at;
                        break;
                    end
                if (lowest >= 0)
                    break;
            end
        if (programmed.first(key) != 0)
            do
                if (key >= from && programmed[key] != factory_byte(key) && (lowest < 0 || key < lowest))
                    lowest = key;
            while (programmed.next(key) != 0);
        return lowest;
    endfunction

    // Power lost in the flash: an erase or program in progress leaves its
    // sector or page with random contents.
    function void tb_flash_power_cut();
        if (busy() && busy_sector >= 0) begin
            erased[busy_sector] = 1'b1;
            for (int at = busy_sector << 16; at < (busy_sector << 16) + 4096; at++)
                programmed[at] = 8'($urandom);
        end
        if (busy() && busy_page >= 0)
            for (int at = busy_page; at < busy_page + 256; at++)
                programmed[at] = 8'($urandom);
        busy_until = 0;
        write_enabled = 1'b0;
        bits_in = 0;
        bytes_in = 0;
        output_phase = 1'b0;
        page_data.delete();
        $display("flash model: power cut at %0t ps", $time);
    endfunction

    function void tb_flash_set_deselect(input longint picoseconds);
        deselect_ps = picoseconds;
    endfunction

    function void tb_flash_set_protect(input int start);
        protect_start = start;
    endfunction

    function void tb_flash_spoil(input int at, input int value);
        programmed[at] = 8'(value);
    endfunction

    // pin timing and mode 0
    always @(negedge cs_n) begin
        if (sck !== 1'b0)
            fault($sformatf("SCK high when CS fell at %0t ps, not SPI mode 0", $time));
        if ($time - last_rise_cs < deselect_ps)
            fault($sformatf("CS high for %0d ps before %0t ps, tSHSL is %0d ps",
                            $time - last_rise_cs, $time, deselect_ps));
        last_fall_cs = $time;
        bits_in = 0;
        bytes_in = 0;
        output_phase = 1'b0;
        page_data.delete();
    end

    always @(posedge sck) if (!cs_n) begin
        if ($time - last_fall_cs < T_SLCH_PS)
            fault($sformatf("SCK rose %0d ps after CS fell, tSLCH is %0d ps",
                            $time - last_fall_cs, T_SLCH_PS));
        if (last_rise_sck > last_fall_cs && $time - last_rise_sck < T_SCK_READ_PS)
            fault($sformatf("SCK period of %0d ps at %0t ps, the part allows %0d ps",
                            $time - last_rise_sck, $time, T_SCK_READ_PS));
        last_rise_sck = $time;
        shift_in = {shift_in[6:0], mosi};
        bits_in++;
        if (bits_in == 8) begin
            bits_in = 0;
            take_byte(shift_in);
        end
    end

    // MISO changes tCLQV after the falling edge
    always @(negedge sck) if (!cs_n && output_phase) begin
        if (bits_in == 0)
            shift_out = next_output();
        miso <= #(T_CLQV_PS) shift_out[7 - bits_in];
    end

    function automatic logic [7:0] next_output();
        logic [7:0] value;

        case (opcode)
            8'h9F: value = bytes_in == 1 ? JEDEC_ID[23:16] : (bytes_in == 2 ? JEDEC_ID[15:8] : JEDEC_ID[7:0]);
            8'h05: value = {6'd0, write_enabled, busy()};
            8'h03: begin
                value = read_byte(int'(read_address));
                read_address = read_address + 24'd1;
            end
            default: value = 8'h00;
        endcase
        return value;
    endfunction

    task automatic take_byte(input logic [7:0] value);
        bytes_in++;
        if (bytes_in == 1) begin
            opcode = value;
            if (busy() && value != 8'h05)
                fault($sformatf("command 0x%02x at %0t ps while the flash is busy", value, $time));
            if (!(value inside {8'h9F, 8'h05, 8'h03, 8'h06, 8'hD8, 8'h02}))
                fault($sformatf("opcode 0x%02x is not one the controller uses", value));
            output_phase = value == 8'h9F || value == 8'h05;
        end else if (bytes_in <= 4 && opcode inside {8'h03, 8'h02, 8'hD8}) begin
            address = {address[15:0], value};
            if (bytes_in == 4) begin
                read_address = address;
                if (opcode == 8'hD8 && int'(address) >= protect_start)
                    fault($sformatf("ERASE at 0x%06x reached the pins, the golden image starts at 0x%06x", address,
                                    protect_start));
                if (opcode == 8'h02 && int'(address) >= protect_start)
                    fault($sformatf("PROGRAM at 0x%06x reached the pins, the golden image starts at 0x%06x", address,
                                    protect_start));
                output_phase = opcode == 8'h03;
            end
        end else if (opcode == 8'h02) begin
            page_data.push_back(value);
            if (int'(address[7:0]) + page_data.size() > 256)
                fault($sformatf("PROGRAM at 0x%06x runs past the end of its page", address));
        end
    endtask

    // erase and program act when CS rises on a byte boundary after WRITE ENABLE
    always @(posedge cs_n) begin
        int applied;

        if (last_rise_sck > last_fall_cs && $time - last_rise_sck < T_CHSH_PS)
            fault($sformatf("CS rose %0d ps after the last SCK rise, tCHSH is %0d ps",
                            $time - last_rise_sck, T_CHSH_PS));
        last_rise_cs = $time;
        output_phase = 1'b0;
        applied = 0;
        if (bits_in == 0 && bytes_in > 0 && !busy()) begin
            if (opcode == 8'h06 && bytes_in == 1) begin
                write_enabled = 1'b1;
                applied = 1;
            end else if (opcode == 8'hD8 && bytes_in == 4 && write_enabled) begin
                erased[address[23:16]] = 1'b1;
                for (int at = int'({address[23:16], 16'd0}); at < int'({address[23:16], 16'd0}) + 65536; at++)
                    programmed.delete(at);
                write_enabled = 1'b0;
                busy_until = $time + ERASE_PS;
                busy_sector = int'(address[23:16]);
                busy_page = -1;
                applied = 1;
            end else if (opcode == 8'h02 && bytes_in > 4 && write_enabled) begin
                foreach (page_data[i]) begin
                    int at;
                    at = int'({address[23:8], 8'(address[7:0] + 8'(i))});
                    programmed[at] = read_byte(at) & page_data[i];
                end
                write_enabled = 1'b0;
                busy_until = $time + PROGRAM_PS;
                busy_sector = -1;
                busy_page = int'({address[23:8], 8'd0});
                applied = 1;
            end else if (opcode inside {8'h03, 8'h9F, 8'h05}) begin
                applied = 1;
            end
        end
        if (bytes_in > 0)
            tb_flash_command(int'(opcode), int'(address), opcode == 8'h02 ? page_data.size() : bytes_in, applied);
    end

endmodule
