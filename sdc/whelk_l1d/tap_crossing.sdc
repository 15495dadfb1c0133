# ---------------------------------------------------------------------------
# tap_crossing.sdc  Bounds between the core and TAP clocks
# ---------------------------------------------------------------------------
# clk and tck are asynchronous. The BIST run bit enters the core through a
# synchronizer, and done returns through one. The fail flags and addresses
# are static once done is set, and the TAP captures them only then.

# Run bit into its synchronizer within one core period, trees left out
set_max_delay 909 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]

# Run bit: its synchronizer, not the clock phases, decides when the core sees it, so no hold check
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# Done, fail flags and fail addresses to the TAP within half a tck period, trees left out: the
# results gather from all eight banks, and the TAP reads them many tck cycles after done
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]

# Done is synchronized and the results are static when captured, so no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
