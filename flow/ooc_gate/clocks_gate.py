# Out-of-context clock targets of gate_capture, a third above 150 MHz and 90 MHz
ctx.addClock("clk_gate", 200)
ctx.addClock("clk_core", 120)
