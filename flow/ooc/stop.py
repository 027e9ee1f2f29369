ctx.addClock("hram_clk", 133.3)
ctx.addClock("hram_clk_90", 133.3)
