# ---------------------------------------------------------------------------
# fabric_crossing.sdc  Bounds between the core and fabric clocks
# ---------------------------------------------------------------------------
# clk and hclk are asynchronous. Only the configuration and status handshakes
# cross: a request or an acknowledge into a two-flop synchronizer, and held
# words that the synchronized request qualifies.

# Status word and configuration acknowledge must settle within one core period, trees left out, well ahead of the request
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]

# Into the fabric the handshake decides when a word is taken, so the clock phases set no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Configuration word and status acknowledge must settle within one core period, trees left out, well ahead of the request
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# Into the core the handshake decides when a word is taken, so the clock phases set no hold check
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
