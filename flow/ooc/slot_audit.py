ctx.addClock("clk", 66.7)
