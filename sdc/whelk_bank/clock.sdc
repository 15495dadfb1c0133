# ---------------------------------------------------------------------------
# clock.sdc  Core clock of the bank
# ---------------------------------------------------------------------------
# Times in ps, loads in fF. The mode file sets clock_period.

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
