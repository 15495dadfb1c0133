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

# Once the tree stands, the fabric flops are clocked by hclk_fabric from the
# clock mux, and hclk itself reaches no register. The AHB ports then count
# from that clock, or their budgets would leave out the tree behind the mux
# and hold repair would pad every input.
set ls_share      0.40
set fabric_clock  [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? "hclk_fabric" : "hclk"}]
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

# In capture mode the AHB ports run on clk, with inputs arriving and outputs due at half its period. The fabric flops are on hclk here, so the paths at the AHB ports are held to those budgets as well: the port delay on hclk plus half the core period, less its uncertainty
# The capture mode counts the inputs from the core's mean clock arrival, while the fabric flops behind the clock mux take clk earlier: 52 ps earlier in the top run of commit f76ee09, where this bound read 15 ps better than sign-off's capture mode (-6.6 against -22.1 ps). The inputs' bound keeps 70 ps for the two.
set ahb_capture_in  [expr {$ahb_share * $fabric_period + 0.5 * $clk_period - 27 - 70}]
set ahb_capture_out [expr {$ahb_share * $fabric_period + 0.5 * $clk_period - 27}]
set_max_delay $ahb_capture_in  -from [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
# The output bound counts from hclk's tree, on which the fabric flops stand here, and holds the paths about 250 ps
# tighter than the capture mode does from clk through the clock mux: on the routed top of run r32 it read -11 ps at
# ahb_hrdata[18], where flat timing of the capture mode read +237 ps at SS. The hold repair on the extracted wires
# (eco_hold.tcl) leaves it out, since its setup repair against the bound there took the hold pads of ahb_hrdata[8]
# from the 15 ps margin to 6.1 ps, and flat timing then read -1.7 ps of hold in the shift and capture modes.
if {![info exists ::whelk_extracted_hold]} {
  set_max_delay $ahb_capture_out -from [get_clocks $fabric_clock] -to [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
}

# In capture and shift mode the AHB ports and hresetn count from the core's mean clock arrival, while the fabric flops
# take clk through the clock mux; hold and removal at those ports are repaired against that arrival as well
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set core_mean [at_mean_arrival clk]
  set_input_delay  {*}$core_mean -min 0 -add_delay [concat $ahb_in [get_ports hresetn]]
  set_output_delay {*}$core_mean -min 0 -add_delay $ahb_out

  # Hold from the load-store and L2 inputs is repaired 15 ps inside the budget. Their registers stand at the north
  # and east edges, fed by clock wire across the bank rows, which speeds up less at FF than the buffered tree that sets
  # the mean arrival. With the designed tree they took clk up to 46 ps after the mean at FF, and hold there read -1.2 ps
  # on the routed top with the layout's own extraction and -3.5 ps in flat timing, where the repair after global
  # routing had seen them met. Setup at these inputs kept 31 ps in flat timing. The hold repair on the extracted
  # wires of the routed top (eco_hold.tcl, which sets whelk_extracted_hold) keeps its own margin at every endpoint
  # and leaves this one out, since pads on these inputs delay every register of their fanout for setup too.
  if {![info exists ::whelk_extracted_hold]} {
    set_input_delay  {*}$core_mean -min -15 -add_delay [concat $ls_in $l2_in]
  }
}
