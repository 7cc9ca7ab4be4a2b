// Level synchronizer

module sync_bit #(
    parameter int STAGES = 2,
    parameter bit INIT = 1'b0
) (
    input  logic clk,
    input  logic in,
    output logic out
);

    (* async_reg = "true" *) logic [STAGES-1:0] chain = {STAGES{INIT}};

    always_ff @(posedge clk)
        chain <= {chain[STAGES-2:0], in};

    assign out = chain[STAGES-1];

endmodule
