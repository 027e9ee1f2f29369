ctx.addClock("usb_clk", 133.3)
ctx.addClock("core_clk", 66.7)
