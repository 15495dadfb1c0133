# ---------------------------------------------------------------------------
# shift.sdc  Scan shift mode of whelk_l1d
# ---------------------------------------------------------------------------
set clk_period 10000
source sdc/whelk_l1d/clk.sdc
source sdc/whelk_l1d/tck.sdc

# The clocks come from unrelated sources. -allow_paths keeps every path between them
# timed, so that the bounds of the crossing files below apply.
set_clock_groups -asynchronous -allow_paths -group clk -group tck

# Mode: test_mode high, so the fabric flops shift on clk through the clock
# mux. The register has only QN, which is low while test_mode is high.
set_case_analysis 0 [get_pins {u_tap.test_mode*/QN}]

# Mode: scan_en high
set_case_analysis 1 [get_ports scan_en]

# Mode: bist_active low at the banks, as in the banks' own shift mode. It is
# held at their pins, not at the controller's register, so that the
# register's own shift path stays timed.
set_case_analysis 0 [get_pins {u_bank_*/bist_active}]

source sdc/whelk_l1d/boundary.sdc
source /opt/signoff/sdc.tcl

set ls_share      0.50
set fabric_clock  clk
set fabric_period $clk_period
set ahb_share     0.50
source sdc/whelk_l1d/core_ports.sdc
source sdc/whelk_l1d/fabric_ports.sdc
source sdc/whelk_l1d/tap_ports.sdc
source sdc/whelk_l1d/scan_ports.sdc

# The fabric clock port is idle in test mode and gets the test-port budget
set_input_delay  {*}$core -max [expr {0.5 * $clk_period}] [get_ports hclk]
set_input_delay  {*}$core -min 0                          [get_ports hclk]

source sdc/whelk_l1d/tap_crossing.sdc
