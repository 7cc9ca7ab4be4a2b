// Register window of a unit not built

module reg_error_window (
    input  logic        clk,
    input  logic        rst,
    input  logic        reg_valid,
    output logic        reg_ready,
    output logic [31:0] reg_rdata,
    output logic        reg_error
);

    always_ff @(posedge clk)
        if (rst)
            reg_ready <= 1'b0;
        else
            reg_ready <= reg_valid;

    assign reg_rdata = '0;
    assign reg_error = 1'b1;

endmodule
