# clk_sdram at 100 MHz and clk_core at 90 MHz, each with a third of margin
ctx.addClock("clk_sdram", 133)
ctx.addClock("clk_core", 120)
