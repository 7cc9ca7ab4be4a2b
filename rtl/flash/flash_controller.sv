// SPI flash controller

module flash_controller #(
    parameter int DIVIDER = 4,
    parameter int DESELECT_CYCLES = 9,
    parameter int POLL_LIMIT = 270_000_000,
    parameter logic [23:0] WRITABLE_END = 24'h400000
) (
    input  logic        clk_core,
    input  logic        rst_core,

    input  logic        reg_valid,
    input  logic        reg_write,
    input  logic [19:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ready,
    output logic [31:0] reg_rdata,
    output logic        reg_error,

    output logic        flash_cs_n,
    output logic        flash_mosi,
    output logic        flash_sck,
    output logic        flash_sck_hiz,
    input  logic        flash_miso
);

    localparam int HALF = DIVIDER / 2;

    localparam logic [2:0] OP_READ_ID = 3'd1;
    localparam logic [2:0] OP_READ = 3'd2;
    localparam logic [2:0] OP_WRITE_ENABLE = 3'd3;
    localparam logic [2:0] OP_ERASE = 3'd4;
    localparam logic [2:0] OP_PROGRAM = 3'd5;
    localparam logic [2:0] OP_READ_STATUS = 3'd6;

    typedef enum logic [2:0] {IDLE, SELECT, PREPARE, SHIFT, DESELECT} state_t;

    // settings and results
    logic [2:0] operation;
    logic [23:0] address;
    logic [8:0] length;
    logic [7:0] flash_status;
    logic [23:0] flash_id;
    logic busy;
    logic refused;
    logic timed_out;

    // engine
    state_t state;
    logic polling;
    logic [2:0] header_bytes;
    logic [8:0] data_bytes;
    logic [2:0] header_index;
    logic [8:0] data_index;
    logic [3:0] tick;
    logic [2:0] bit_index;
    logic [7:0] tx_byte;
    logic [6:0] rx_byte;
    logic [$clog2(DESELECT_CYCLES+1)-1:0] deselect_count;
    logic [$clog2(POLL_LIMIT+1)-1:0] poll_cycles;
    logic poll_full;
    logic [7:0] header_byte;
    logic [7:0] rx_next;
    logic byte_done;

    // data window, 64 words
    logic [31:0] window [64];
    logic [5:0] window_read_index;
    logic [31:0] window_word;
    logic window_write;
    logic [5:0] window_write_index;
    logic [3:0] window_enable;
    logic [31:0] window_data;

    // register decode
    logic is_command, is_address, is_length, is_status, is_id, is_window;
    logic command_ok;
    logic access_ok;
    logic [31:0] read_word;
    logic [31:0] read_held;
    logic read_pending;
    logic read_error;
    logic read_window;

    assign is_command = reg_addr == 20'h00000;
    assign is_address = reg_addr == 20'h00004;
    assign is_length = reg_addr == 20'h00008;
    assign is_status = reg_addr == 20'h0000C;
    assign is_id = reg_addr == 20'h00010;
    assign is_window = reg_addr[19:8] == 12'h001 && reg_addr[1:0] == 2'd0;

    // check a command against the layout before anything reaches the pins
    always_comb begin
        logic [2:0] op;
        logic sized;
        logic in_page;
        logic writable;

        op = reg_wdata[2:0];
        sized = length != 9'd0 && length <= 9'd256;
        in_page = {1'b0, address[7:0]} + length <= 9'd256;
        writable = address < WRITABLE_END;

        case (op)
            OP_READ_ID, OP_WRITE_ENABLE, OP_READ_STATUS: command_ok = 1'b1;
            OP_READ: command_ok = sized;
            OP_ERASE: command_ok = writable;
            OP_PROGRAM: command_ok = sized && in_page && writable;
            default: command_ok = 1'b0;
        endcase
    end

    always_comb begin
        if (reg_write)
            access_ok = !busy && (is_address || is_length || is_window || (is_command && command_ok));
        else
            access_ok = is_command || is_address || is_length || is_status || is_id || (is_window && !busy);
    end

    always_comb begin
        read_word = '0;
        if (is_command)
            read_word = {29'd0, operation};
        else if (is_address)
            read_word = {8'd0, address};
        else if (is_length)
            read_word = {23'd0, length};
        else if (is_status)
            read_word = {16'd0, flash_status, 5'd0, timed_out, refused || timed_out, busy};
        else if (is_id)
            read_word = {8'd0, flash_id};
    end

    // Every read answers two cycles after its request, so that the window's
    // registered read port fits in the same timing as the other registers.
    always_ff @(posedge clk_core)
        if (rst_core) begin
            read_pending <= 1'b0;
            reg_ready <= 1'b0;
            reg_rdata <= '0;
            reg_error <= 1'b0;
        end else begin
            read_pending <= reg_valid && !reg_write;
            reg_ready <= (reg_valid && reg_write) || read_pending;
            reg_rdata <= '0;
            reg_error <= 1'b0;
            if (reg_valid && reg_write)
                reg_error <= !access_ok;
            if (read_pending) begin
                reg_rdata <= read_error ? 32'd0 : (read_window ? window_word : read_held);
                reg_error <= read_error;
            end
        end

    always_ff @(posedge clk_core)
        if (reg_valid && !reg_write) begin
            read_error <= !access_ok;
            read_window <= is_window;
            read_held <= read_word;
        end

    // window port, the engine owns it while busy
    assign window_read_index = busy ? data_index[7:2] : reg_addr[7:2];

    always_ff @(posedge clk_core) begin
        if (window_write)
            for (int lane = 0; lane < 4; lane++)
                if (window_enable[lane])
                    window[window_write_index][8*lane +: 8] <= window_data[8*lane +: 8];
        window_word <= window[window_read_index];
    end

    always_comb begin
        window_write = 1'b0;
        window_write_index = reg_addr[7:2];
        window_enable = 4'hF;
        window_data = reg_wdata;
        if (busy) begin
            window_write = byte_done && operation == OP_READ && header_index == header_bytes && !polling;
            window_write_index = data_index[7:2];
            window_enable = 4'b0001 << data_index[1:0];
            window_data = {4{rx_next}};
        end else if (reg_valid && reg_write && is_window) begin
            window_write = 1'b1;
        end
    end

    // command header: opcode, then three address bytes
    always_comb begin
        logic [7:0] opcode;

        case (polling ? OP_READ_STATUS : operation)
            OP_READ_ID: opcode = 8'h9F;
            OP_READ: opcode = 8'h03;
            OP_WRITE_ENABLE: opcode = 8'h06;
            OP_ERASE: opcode = 8'hD8;
            OP_PROGRAM: opcode = 8'h02;
            default: opcode = 8'h05;
        endcase

        case (header_index)
            3'd0: header_byte = opcode;
            3'd1: header_byte = address[23:16];
            3'd2: header_byte = address[15:8];
            default: header_byte = address[7:0];
        endcase
    end

    assign rx_next = {rx_byte, flash_miso};
    assign byte_done = state == SHIFT && tick == $bits(tick)'(DIVIDER - 1) && bit_index == 3'd7;

    // host registers
    always_ff @(posedge clk_core)
        if (rst_core) begin
            operation <= '0;
            address <= '0;
            length <= 9'd1;
            refused <= 1'b0;
        end else if (reg_valid && reg_write) begin
            if (is_command) begin
                refused <= !access_ok;
                if (access_ok)
                    operation <= reg_wdata[2:0];
            end
            if (access_ok && is_address)
                address <= reg_wdata[23:0];
            if (access_ok && is_length)
                length <= reg_wdata[8:0];
        end

    // transaction engine
    always_ff @(posedge clk_core)
        if (rst_core) begin
            state <= IDLE;
            busy <= 1'b0;
            polling <= 1'b0;
            timed_out <= 1'b0;
            flash_cs_n <= 1'b1;
            flash_sck <= 1'b0;
            flash_mosi <= 1'b0;
            flash_sck_hiz <= 1'b1;
            flash_status <= '0;
            flash_id <= '0;
            header_bytes <= '0;
            data_bytes <= '0;
            header_index <= '0;
            data_index <= '0;
            tick <= '0;
            bit_index <= '0;
            tx_byte <= '0;
            rx_byte <= '0;
            deselect_count <= '0;
            poll_cycles <= '0;
            poll_full <= 1'b0;
        end else begin
            flash_sck_hiz <= 1'b0;

            case (state)
                IDLE:
                    if (reg_valid && reg_write && is_command && access_ok) begin
                        busy <= 1'b1;
                        polling <= 1'b0;
                        timed_out <= 1'b0;
                        header_index <= '0;
                        data_index <= '0;
                        case (reg_wdata[2:0])
                            OP_READ_ID: begin header_bytes <= 3'd1; data_bytes <= 9'd3; end
                            OP_READ: begin header_bytes <= 3'd4; data_bytes <= length; end
                            OP_ERASE: begin header_bytes <= 3'd4; data_bytes <= 9'd0; end
                            OP_PROGRAM: begin header_bytes <= 3'd4; data_bytes <= length; end
                            OP_READ_STATUS: begin header_bytes <= 3'd1; data_bytes <= 9'd1; end
                            default: begin header_bytes <= 3'd1; data_bytes <= 9'd0; end
                        endcase
                        state <= SELECT;
                    end

                // CS low for a half period before the first rising edge
                SELECT: begin
                    flash_cs_n <= 1'b0;
                    tick <= tick + 1'b1;
                    if (tick == $bits(tick)'(HALF - 1)) begin
                        tick <= '0;
                        state <= PREPARE;
                    end
                end

                // pick the next byte; the window read lags its address by a cycle
                PREPARE: begin
                    tick <= tick + 1'b1;
                    if (tick == $bits(tick)'(1)) begin
                        if (header_index != header_bytes)
                            tx_byte <= header_byte;
                        else if (operation == OP_PROGRAM && !polling)
                            tx_byte <= window_word[8*data_index[1:0] +: 8];
                        else
                            tx_byte <= 8'h00;
                    end
                    if (tick == $bits(tick)'(2)) begin
                        flash_mosi <= tx_byte[7];
                        tick <= '0;
                        bit_index <= '0;
                        state <= SHIFT;
                    end
                end

                // mode 0: MOSI changes with the falling edge, MISO is taken
                // at the end of the high phase
                SHIFT: begin
                    tick <= tick + 1'b1;
                    if (tick == $bits(tick)'(HALF - 1))
                        flash_sck <= 1'b1;
                    if (tick == $bits(tick)'(DIVIDER - 1)) begin
                        tick <= '0;
                        flash_sck <= 1'b0;
                        rx_byte <= rx_next[6:0];
                        bit_index <= bit_index + 1'b1;
                        if (bit_index != 3'd7)
                            flash_mosi <= tx_byte[3'd6 - bit_index];
                    end

                    if (byte_done) begin
                        if (header_index != header_bytes) begin
                            header_index <= header_index + 1'b1;
                        end else begin
                            data_index <= data_index + 1'b1;
                            if (polling || operation == OP_READ_STATUS)
                                flash_status <= rx_next;
                            else if (operation == OP_READ_ID)
                                flash_id <= {flash_id[15:0], rx_next};
                        end

                        if ((header_index == header_bytes && data_index + 1'b1 == data_bytes) ||
                            (header_index + 1'b1 == header_bytes && data_bytes == 9'd0))
                            state <= DESELECT;
                        else
                            state <= PREPARE;
                    end
                end

                // CS high for the deselect time, then poll again or finish
                DESELECT: begin
                    flash_cs_n <= 1'b1;
                    flash_mosi <= 1'b0;
                    deselect_count <= deselect_count + 1'b1;
                    if (deselect_count == $bits(deselect_count)'(DESELECT_CYCLES - 1)) begin
                        deselect_count <= '0;
                        if (polling && flash_status[0] && poll_full) begin
                            timed_out <= 1'b1;
                            busy <= 1'b0;
                            polling <= 1'b0;
                            state <= IDLE;
                        end else if ((operation == OP_ERASE || operation == OP_PROGRAM) &&
                                     (!polling || flash_status[0])) begin
                            polling <= 1'b1;
                            header_bytes <= 3'd1;
                            data_bytes <= 9'd1;
                            header_index <= '0;
                            data_index <= '0;
                            state <= SELECT;
                        end else begin
                            busy <= 1'b0;
                            polling <= 1'b0;
                            state <= IDLE;
                        end
                    end
                end

                default:
                    state <= IDLE;
            endcase

            // Count the time spent polling, up to the limit, and flag the
            // limit in a register next to the counter. The count is zero all
            // through IDLE, where polling is low, rather than cleared by the
            // accepted command, so neither the counter's enable nor the
            // timeout waits for the register bus decode or the wide compare
            // (11.13 ns on seed 3 of floorplan attempt 8, with the counter's
            // carry chain placed 80 rows from the engine).
            if (state == IDLE) begin
                poll_cycles <= '0;
                poll_full <= 1'b0;
            end else if (polling && !poll_full) begin
                poll_cycles <= poll_cycles + 1'b1;
                poll_full <= poll_cycles == $bits(poll_cycles)'(POLL_LIMIT - 1);
            end
        end

endmodule
