// Local reset copy

module reset_copy (
    input  logic clk,
    input  logic rst_in,
    output logic rst
);

    // Power up asserted, like the synchronizers, so that no unit runs before
    // its domain reset has reached the copy.
    logic copy = 1'b1;

    // Assert with the domain reset and release one cycle after it. The keep
    // stops synthesis from merging the copies of one domain back into a
    // single register, which would fan out across the die again.
    (* keep *)
    always_ff @(posedge clk or posedge rst_in)
        if (rst_in)
            copy <= 1'b1;
        else
            copy <= 1'b0;

    assign rst = copy;

endmodule
