# ---------------------------------------------------------------------------
# tap_ports.sdc  TAP ports on tck
# ---------------------------------------------------------------------------

set tap     [at_mean_arrival tck]
set tap_max [expr {0.5 * 20000}]

# Test data and mode select, sampled on the rising edge
set_input_delay  {*}$tap -max $tap_max [get_ports {tap_tms tap_tdi}]
set_input_delay  {*}$tap -min 0        [get_ports {tap_tms tap_tdi}]

# Test data out changes on the falling edge, as IEEE 1149.1 requires, so its
# budget counts from that edge. Counted from the rising edge, half a period
# outside would leave nothing inside.
set_output_delay {*}$tap -clock_fall -max $tap_max [get_ports tap_tdo]
set_output_delay {*}$tap -clock_fall -min 0        [get_ports tap_tdo]

# trst_n is asynchronous (IEEE 1149.1) and resets TAP flops of both tck
# edges directly, so no edge can carry its budget.

# Reset release must reach every TAP flop within half a tck period, trees left out
set_max_delay $tap_max -ignore_clock_latency -from [get_ports trst_n]

# The tester holds tms high while trst_n rises, so the TAP stays in Test-Logic-Reset whatever edge comes first and no hold check applies
set_false_path -hold -from [get_ports trst_n]
