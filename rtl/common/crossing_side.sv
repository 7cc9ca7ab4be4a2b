// Partner side of a domain crossing

module crossing_side (
    input  logic clk,
    input  logic rst,
    input  logic partner_in_reset,
    output logic open,
    output logic clear,
    output logic ack
);

    logic partner_reset_sync;

    sync_bit #(.INIT(1'b1)) u_partner (.clk(clk), .in(partner_in_reset), .out(partner_reset_sync));

    // close and clear while the partner is in reset, acknowledge once cleared
    always_ff @(posedge clk)
        if (rst) begin
            ack <= 1'b1;
            open <= 1'b0;
        end else begin
            ack <= partner_reset_sync;
            open <= !partner_reset_sync && !ack;
        end

    assign clear = partner_reset_sync || rst;

endmodule
