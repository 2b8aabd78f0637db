# ============================================================================
# clocks.py : clock targets for the out-of-context transmit-side run
# ============================================================================

# tx_clk and link_clk run at 100 MHz, core_clk at 75 MHz; each target is a
# third above its clock
ctx.addClock("tx_clk", 133)
ctx.addClock("link_clk", 133)
ctx.addClock("core_clk", 100)
