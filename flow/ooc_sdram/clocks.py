# clk_sdram at 100 MHz, clk_core at 90 MHz and clk_eth at 125 MHz, each with a third of margin
ctx.addClock("clk_sdram", 133)
ctx.addClock("clk_core", 120)
ctx.addClock("clk_eth", 166)
