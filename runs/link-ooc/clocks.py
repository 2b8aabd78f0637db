# ============================================================================
# clocks.py : clock targets for the out-of-context receive-side run
# ============================================================================

# link_clk runs at 100 MHz; the target is a third above it
ctx.addClock("link_clk", 133)

# core_clk runs at 75 MHz and only reads the record queue here
ctx.addClock("core_clk", 100)
