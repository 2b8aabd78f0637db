# ============================================================================
# clocks.py : clock targets for the out-of-context host port run
# ============================================================================

# both clocks run at 125 MHz; the target is a third above it
ctx.addClock("host_clk", 166)
ctx.addClock("rgmii_rxc", 166)
