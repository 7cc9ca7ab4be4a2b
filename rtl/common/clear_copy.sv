// Local copy of a crossing clear

module clear_copy (
    input  logic clk,
    input  logic clear_in,
    output logic clear
);

    // Power up asserted, as the domain powers up in reset.
    logic copy = 1'b1;

    // One register on the domain's clock, placed next to the unit that takes
    // it, so the clear formed in domain_reset from the reset state and the
    // synchronized acknowledges reaches the unit, and any synchronizer of
    // another domain, from a flip-flop. It asserts and releases one cycle
    // after the domain's crossing clear, so it releases in the same cycle as
    // the unit's reset copy. The keep stops synthesis from merging the copies
    // of one domain.
    (* keep *)
    always_ff @(posedge clk)
        copy <= clear_in;

    assign clear = copy;

endmodule
