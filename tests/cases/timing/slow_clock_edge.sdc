# ---------------------------------------------------------------------------
# slow_clock_edge.sdc  Bank functional mode with a slow clock edge
# ---------------------------------------------------------------------------
source sdc/whelk_bank/func.sdc

# The first clock buffer sees a 500 ps edge, over the cells' limit.
set_assigned_transition 500 [get_pins clkbuf_0_clk/A]
