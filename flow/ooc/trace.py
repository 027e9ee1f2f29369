ctx.addClock("core_clk", 66.7)
ctx.addClock("hram_clk", 133.3)
