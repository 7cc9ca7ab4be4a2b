# Out-of-context clock target of machine_unit, a third above 90 MHz
ctx.addClock("clk", 120)
