# Out-of-context clock targets of analog_out, a third above 90 MHz and 50 MHz
ctx.addClock("clk_core", 120)
ctx.addClock("clk_dac", 66.7)
