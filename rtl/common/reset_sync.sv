// Reset synchronizer

module reset_sync #(
    parameter int STAGES = 3
) (
    input  logic clk,
    input  logic arst,
    output logic rst
);

    (* async_reg = "true" *) logic [STAGES-1:0] chain = {STAGES{1'b1}};

    // assert at once, release on the clock
    always_ff @(posedge clk or posedge arst)
        if (arst)
            chain <= {STAGES{1'b1}};
        else
            chain <= {chain[STAGES-2:0], 1'b0};

    assign rst = chain[STAGES-1];

endmodule
