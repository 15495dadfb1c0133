# ---------------------------------------------------------------------------
# clk.sdc  Core clock of whelk_l1d
# ---------------------------------------------------------------------------
# Times in ps, loads in fF. The mode file sets clk_period.

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
