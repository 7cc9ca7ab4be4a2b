// ECP5 primitives through read_slang

module primitives (
    input  logic clk_osc,
    input  logic gate_in,
    output logic trip_out
);

    logic clk_fast;
    logic lock;
    logic sampled;

    EHXPLLL #(
        .CLKI_DIV(5),
        .CLKFB_DIV(18),
        .CLKOP_DIV(8),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED")
    ) u_pll (
        .CLKI(clk_osc), .CLKFB(clk_fast), .CLKOP(clk_fast), .LOCK(lock), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
    );

    IFS1P3BX u_in (.D(gate_in), .SP(1'b1), .SCLK(clk_fast), .PD(1'b0), .Q(sampled));
    OFS1P3BX u_out (.D(sampled & lock), .SP(1'b1), .SCLK(clk_fast), .PD(1'b0), .Q(trip_out));

endmodule
