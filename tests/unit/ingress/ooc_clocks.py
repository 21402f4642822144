# ============================================================================
# ooc_clocks.py
# Clock constraints for the out-of-context ingress build
# ============================================================================

ctx.addClock("clk", 125)
ctx.addClock("rx_clk", 125)
