// Capture writer, SDRAM side of the FIFO

module capture_writer #(
    parameter int SLOT_BITS = 5,
    parameter int RING_BITS = 20
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  sdram_open,
    input  logic                  sdram_clear,

    input  logic [SLOT_BITS:0]    write_pointer,
    output logic [SLOT_BITS:0]    read_pointer,
    output logic [SLOT_BITS+4:0]  ram_address,
    input  logic [15:0]           ram_data,

    output logic                  write_valid,
    input  logic                  write_ready,
    output logic [23:0]           write_address,
    output logic [15:0]           write_data,

    output logic [63:0]           write_head,
    output logic [63:0]           write_floor,

    input  logic                  head_request,
    output logic                  head_acknowledge,
    output logic [63:0]           head_hold
);

    localparam int RECORD_WORDS = 20;

    // write pointer into this clock
    (* async_reg = "true" *) logic [SLOT_BITS:0] write_meta = '0;
    (* async_reg = "true" *) logic [SLOT_BITS:0] write_sync = '0;
    logic [SLOT_BITS:0] write_binary;

    always_ff @(posedge clk) begin
        write_meta <= write_pointer;
        write_sync <= write_meta;
    end

    always_comb begin
        write_binary[SLOT_BITS] = write_sync[SLOT_BITS];
        for (int i = SLOT_BITS - 1; i >= 0; i--)
            write_binary[i] = write_binary[i + 1] ^ write_sync[i];
    end

    typedef enum logic [1:0] {
        S_IDLE,
        S_LOAD,
        S_STREAM
    } state_t;

    state_t state;
    logic [SLOT_BITS:0] read_binary = '0;
    logic [4:0] load_word;
    logic load_valid;
    logic [4:0] loaded_word;
    logic [63:0] number;
    logic [3:0] index;
    logic [15:0] staged [16];

    assign ram_address = {read_binary[SLOT_BITS-1:0], load_word};

    always_ff @(posedge clk)
        read_pointer <= read_binary ^ (read_binary >> 1);

    // Clear by moving the read pointer up to the write pointer, never back to
    // zero. A core side that samples the jump before it closes can then only
    // drop a record or refill a slot that the clear discards anyway.
    always_ff @(posedge clk)
        if (sdram_clear)
            read_binary <= write_binary;
        else if (state == S_STREAM && write_ready && index == 4'd15)
            read_binary <= read_binary + 1'b1;

    always_ff @(posedge clk)
        if (rst || sdram_clear) begin
            state <= S_IDLE;
            load_word <= '0;
            load_valid <= 1'b0;
            index <= '0;
        end else begin
            load_valid <= state == S_LOAD && load_word != 5'(RECORD_WORDS);
            loaded_word <= load_word;
            case (state)
                S_IDLE:
                    if (sdram_open && write_binary != read_binary) begin
                        state <= S_LOAD;
                        load_word <= '0;
                    end
                S_LOAD: begin
                    if (load_word != 5'(RECORD_WORDS))
                        load_word <= load_word + 5'd1;
                    if (load_valid && loaded_word == 5'(RECORD_WORDS - 1)) begin
                        state <= S_STREAM;
                        index <= '0;
                    end
                end
                S_STREAM:
                    if (write_ready) begin
                        index <= index + 4'd1;
                        if (index == 4'd15)
                            state <= S_IDLE;
                    end
                default:
                    state <= S_IDLE;
            endcase
        end

    // unpack the slot
    always_ff @(posedge clk)
        if (load_valid)
            case (loaded_word)
                5'd0: number[15:0] <= ram_data;
                5'd1: number[31:16] <= ram_data;
                5'd2: number[47:32] <= ram_data;
                5'd3: number[63:48] <= ram_data;
                default: staged[4'(loaded_word - 5'd4)] <= ram_data;
            endcase

    // write port, record n at word (n mod 2^RING_BITS) * 16
    logic [19:0] ring_index;

    assign ring_index = 20'(number[RING_BITS-1:0]);
    assign write_valid = state == S_STREAM;
    assign write_address = {ring_index, index};
    assign write_data = staged[index];

    // write head and the oldest record still readable
    // A record number that does not follow the last one means records were
    // lost to a reset or a full FIFO, so nothing older than it is readable.
    logic [63:0] gap_floor;
    logic [63:0] lap_floor;

    // A record cut off in the middle leaves its slot half written, so nothing
    // up to it is readable. The lap floor is set beside the head from the
    // same record number to keep one 64-bit chain from feeding another.
    // Record n moves the head to n + 1, which is above one lap when
    // n >= 2^RING_BITS.
    always_ff @(posedge clk)
        if (rst) begin
            write_head <= '0;
            lap_floor <= '0;
            gap_floor <= '0;
        end else if (sdram_clear && state == S_STREAM && (index != 4'd0 || write_ready)) begin
            gap_floor <= write_head;
        end else if (state == S_STREAM && write_ready && index == 4'd0) begin
            write_head <= number + 64'd1;
            lap_floor <= number[63:RING_BITS] != '0 ? number - 64'(2 ** RING_BITS - 1) : '0;
            if (number != write_head)
                gap_floor <= number;
        end

    // The floor leaves through a register, so write_floor in a cycle is the
    // floor of the cycle before, while write_head is current. A reader that
    // pairs the two must take the floor one cycle after the head.
    always_ff @(posedge clk)
        if (rst)
            write_floor <= '0;
        else
            write_floor <= gap_floor > lap_floor ? gap_floor : lap_floor;

    // head snapshot for the core clock
    (* async_reg = "true" *) logic request_meta = 1'b0;
    (* async_reg = "true" *) logic request_sync = 1'b0;
    logic copied;
    logic acknowledge = 1'b0;

    assign head_acknowledge = acknowledge;

    always_ff @(posedge clk) begin
        request_meta <= head_request;
        request_sync <= request_meta;
    end

    always_ff @(posedge clk)
        if (rst) begin
            copied <= 1'b0;
        end else if (request_sync != acknowledge && !copied) begin
            head_hold <= write_head;
            copied <= 1'b1;
        end else if (copied) begin
            acknowledge <= request_sync;
            copied <= 1'b0;
        end

endmodule
