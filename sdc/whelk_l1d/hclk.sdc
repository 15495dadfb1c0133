# ---------------------------------------------------------------------------
# hclk.sdc  Fabric clock of whelk_l1d
# ---------------------------------------------------------------------------

create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks hclk]
