// MDIO management frames

module mdio_master #(
    parameter int HALF_PERIOD = 19
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        start,
    input  logic        write,
    input  logic [4:0]  phy,
    input  logic [4:0]  register_number,
    input  logic [15:0] write_data,
    output logic        busy,
    output logic [15:0] read_data,
    output logic        no_answer,

    output logic        mdc,
    output logic        mdio_out,
    output logic        mdio_oe,
    input  logic        mdio_in
);

    localparam int FRAME_BITS = 64;
    localparam int TURNAROUND = 46;

    logic [$clog2(2 * HALF_PERIOD)-1:0] count;
    logic [5:0] bit_index;
    logic [63:0] frame;
    logic reading;
    logic [15:0] shift;
    logic mdio_sync;

    sync_bit #(.INIT(1'b1)) u_mdio (.clk(clk), .in(mdio_in), .out(mdio_sync));

    // Each bit is driven at a falling edge of MDC and taken by the PHY at the
    // rising edge in the middle of the bit. Read bits are taken at the same
    // rising edges from the synchronized input, which lags the pin by two or
    // three cycles, well inside the 100 ns the PHY leaves before its next bit.
    always_ff @(posedge clk)
        if (rst) begin
            busy <= 1'b0;
            count <= '0;
            bit_index <= '0;
            reading <= 1'b0;
            read_data <= '0;
            no_answer <= 1'b0;
            shift <= '0;
            mdc <= 1'b0;
            mdio_out <= 1'b1;
            mdio_oe <= 1'b0;
        end else if (!busy) begin
            mdc <= 1'b0;
            mdio_oe <= 1'b0;
            if (start) begin
                busy <= 1'b1;
                count <= '0;
                bit_index <= '0;
                reading <= !write;
                frame <= {32'hFFFF_FFFF, 2'b01, write ? 2'b01 : 2'b10, phy, register_number,
                          write ? 2'b10 : 2'b11, write ? write_data : 16'hFFFF};
            end
        end else begin
            count <= count + 1'b1;

            // drive the next bit at the falling edge
            if (count == '0) begin
                mdc <= 1'b0;
                mdio_out <= frame[63];
                mdio_oe <= !reading || bit_index < 6'(TURNAROUND);
                frame <= {frame[62:0], 1'b1};
            end

            // rising edge, sample what the PHY drives
            if (count == ($bits(count))'(HALF_PERIOD)) begin
                mdc <= 1'b1;
                if (reading && bit_index == 6'(TURNAROUND + 1))
                    no_answer <= mdio_sync;
                if (reading && bit_index > 6'(TURNAROUND + 1))
                    shift <= {shift[14:0], mdio_sync};
            end

            if (count == ($bits(count))'(2 * HALF_PERIOD - 1)) begin
                count <= '0;
                bit_index <= bit_index + 6'd1;
                if (bit_index == 6'(FRAME_BITS - 1)) begin
                    busy <= 1'b0;
                    mdc <= 1'b0;
                    mdio_oe <= 1'b0;
                    if (reading)
                        read_data <= shift;
                end
            end
        end

endmodule
