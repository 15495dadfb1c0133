# ---------------------------------------------------------------------------
# func.sdc  Functional mode of whelk_l1d
# ---------------------------------------------------------------------------
set clk_period 909
source sdc/whelk_l1d/clk.sdc
source sdc/whelk_l1d/hclk.sdc
source sdc/whelk_l1d/tck.sdc

# The clocks come from unrelated sources. -allow_paths keeps every path between them
# timed, so that the bounds of the crossing files below apply.
set_clock_groups -asynchronous -allow_paths -group clk -group hclk -group tck

# Mode: test_mode is the TAP's scan-setup bit, a register with only QN, which
# is high while test_mode is low. It selects hclk at the fabric clock mux.
set_case_analysis 1 [get_pins {u_tap.test_mode*/QN}]

# Mode: scan_en low. bist_active stays free, so its path to the collars is timed at speed.
set_case_analysis 0 [get_ports scan_en]

source sdc/whelk_l1d/boundary.sdc
source /opt/signoff/sdc.tcl

set ls_share      0.40
set fabric_clock  hclk
set fabric_period 2500
set ahb_share     0.45
source sdc/whelk_l1d/core_ports.sdc
source sdc/whelk_l1d/fabric_ports.sdc
source sdc/whelk_l1d/tap_ports.sdc
source sdc/whelk_l1d/scan_ports.sdc

source sdc/whelk_l1d/fabric_crossing.sdc
source sdc/whelk_l1d/tap_crossing.sdc
