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

    // close in the same cycle as the clear starts, acknowledge once cleared
    always_ff @(posedge clk)
        if (rst)
            ack <= 1'b1;
        else
            ack <= partner_reset_sync;

    assign open = !rst && !partner_reset_sync && !ack;
    assign clear = partner_reset_sync || rst;

endmodule
