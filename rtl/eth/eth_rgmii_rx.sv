// RGMII receive framer

module eth_rgmii_rx
    import eth_pkg::*;
(
    input  logic        clk_rx,
    input  logic        rst_rx,
    input  logic        accept,

    input  logic [3:0]  rx_data_rise,
    input  logic [3:0]  rx_data_fall,
    input  logic        rx_ctl_rise,
    input  logic        rx_ctl_fall,

    output logic        frame_start,
    output logic        byte_valid,
    output logic [7:0]  byte_data,
    output logic        frame_end,
    output logic        frame_good
);

    typedef enum logic [2:0] {WAIT_IDLE, IDLE, PREAMBLE_BYTES, FRAME, CHECK} state_t;

    state_t state;
    logic [7:0] data_in;
    logic valid_in;
    logic error_in;
    logic [31:0] crc;
    logic [10:0] length;
    logic line_error;
    logic too_long;

    // The rising edge carries the low nibble and RX_DV, the falling edge the
    // high nibble and RX_DV xor RX_ER.
    always_ff @(posedge clk_rx) begin
        data_in <= {rx_data_fall, rx_data_rise};
        valid_in <= rx_ctl_rise;
        error_in <= rx_ctl_rise ^ rx_ctl_fall;
    end

    always_ff @(posedge clk_rx)
        if (rst_rx) begin
            state <= WAIT_IDLE;
            frame_start <= 1'b0;
            byte_valid <= 1'b0;
            frame_end <= 1'b0;
            frame_good <= 1'b0;
        end else begin
            frame_start <= 1'b0;
            byte_valid <= 1'b0;
            frame_end <= 1'b0;

            case (state)
                // skip the rest of a frame that was not taken
                WAIT_IDLE:
                    if (!valid_in)
                        state <= IDLE;

                IDLE, PREAMBLE_BYTES:
                    if (!valid_in)
                        state <= IDLE;
                    else if (!accept)
                        state <= WAIT_IDLE;
                    else if (data_in == SFD)
                        state <= FRAME;
                    else if (data_in == PREAMBLE)
                        state <= PREAMBLE_BYTES;
                    else
                        state <= WAIT_IDLE;

                FRAME:
                    if (valid_in) begin
                        byte_valid <= 1'b1;
                        byte_data <= data_in;
                        crc <= crc32_byte(crc, data_in);
                        if (length == 11'(MAX_FRAME))
                            too_long <= 1'b1;
                        else
                            length <= length + 11'd1;
                        if (error_in)
                            line_error <= 1'b1;
                    end else begin
                        state <= CHECK;
                    end

                // decide one cycle after the last byte
                default: begin
                    frame_end <= 1'b1;
                    frame_good <= crc == CRC_RESIDUE && !line_error && !too_long && length >= 11'(MIN_FRAME);
                    state <= state_t'(valid_in ? WAIT_IDLE : IDLE);
                end
            endcase

            // start a frame at the SFD
            if ((state == IDLE || state == PREAMBLE_BYTES) && valid_in && accept && data_in == SFD) begin
                frame_start <= 1'b1;
                crc <= '1;
                length <= '0;
                line_error <= 1'b0;
                too_long <= 1'b0;
            end
        end

endmodule
