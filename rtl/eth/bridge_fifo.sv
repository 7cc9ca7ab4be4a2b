// Register request and answer FIFO between two clocks

module bridge_fifo #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 4
) (
    input  logic             clk_write,
    input  logic             write,
    input  logic [WIDTH-1:0] write_data,
    output logic             full,

    input  logic             clk_read,
    input  logic             read,
    output logic [WIDTH-1:0] read_data,
    output logic             empty
);

    localparam int BITS = $clog2(DEPTH) + 1;

    // The pointers have no reset and move by one entry at a time. The read
    // side empties the FIFO entry by entry while its partner is in reset, so
    // neither side ever samples a torn Gray value.
    logic [WIDTH-1:0] memory [DEPTH];
    logic [BITS-1:0] write_pointer = '0;
    logic [BITS-1:0] write_gray = '0;
    logic [BITS-1:0] read_pointer = '0;
    logic [BITS-1:0] read_gray = '0;
    (* async_reg = "true" *) logic [BITS-1:0] read_gray_meta = '0;
    (* async_reg = "true" *) logic [BITS-1:0] read_gray_sync = '0;
    (* async_reg = "true" *) logic [BITS-1:0] write_gray_meta = '0;
    (* async_reg = "true" *) logic [BITS-1:0] write_gray_sync = '0;
    logic [BITS-1:0] next_write;
    logic [BITS-1:0] next_read;

    assign next_write = write_pointer + 1'b1;
    assign next_read = read_pointer + 1'b1;

    // write side
    always_ff @(posedge clk_write) begin
        read_gray_meta <= read_gray;
        read_gray_sync <= read_gray_meta;
        if (write && !full) begin
            memory[write_pointer[BITS-2:0]] <= write_data;
            write_pointer <= next_write;
            write_gray <= next_write ^ (next_write >> 1);
        end
    end

    assign full = write_gray == {~read_gray_sync[BITS-1:BITS-2], read_gray_sync[BITS-3:0]};

    // read side
    always_ff @(posedge clk_read) begin
        write_gray_meta <= write_gray;
        write_gray_sync <= write_gray_meta;
        if (read && !empty) begin
            read_pointer <= next_read;
            read_gray <= next_read ^ (next_read >> 1);
        end
    end

    assign empty = read_gray == write_gray_sync;
    assign read_data = memory[read_pointer[BITS-2:0]];

endmodule
