# ---------------------------------------------------------------------------
# layout.sdc  Constraints for synthesis and layout of whelk_l1d
# ---------------------------------------------------------------------------
# Functional timing with test_mode, scan_en and bist_active free, so that
# synthesis and repair also see the test legs. The sign-off modes then hold
# them by case analysis.
set clk_period 909
source sdc/whelk_l1d/clk.sdc
source sdc/whelk_l1d/hclk.sdc
source sdc/whelk_l1d/tck.sdc
source sdc/whelk_l1d/fabric_mux.sdc

# The clocks come from unrelated sources. -allow_paths keeps every path between them
# timed, so that the bounds of the crossing files below apply.
set_clock_groups -asynchronous -allow_paths -group clk -group hclk -group tck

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

# scan_en changes only while clk runs at the 10 ns shift period and is held in every other mode; its tree to the banks and scan flops gets the shift budget
set_max_delay 5000 -from [get_ports scan_en]

# test_mode moves only between tests, with the fabric clock stopped or its domain in reset; bound it to one fabric period, ports included
set_max_delay 2500 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks hclk]

# test_mode into the fabric is static while hclk runs, so no hold check
set_false_path -hold -from [get_clocks tck] -to [get_clocks hclk]
