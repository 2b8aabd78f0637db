# ============================================================================
# area_clocks.py : clock targets for the area runs, at their own rates
# ============================================================================

ctx.addClock("host_clk", 125)
ctx.addClock("rgmii_rxc", 125)
ctx.addClock("link_clk", 100)
ctx.addClock("tx_clk", 100)
ctx.addClock("core_clk", 75)
ctx.addClock("osc_clk", 25)
