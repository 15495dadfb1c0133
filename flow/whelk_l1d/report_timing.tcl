# ---------------------------------------------------------------------------
# report_timing.tcl  Worst paths of a top layout at one corner
# ---------------------------------------------------------------------------
foreach lib $::env(LAYOUT_LIBERTY) { read_liberty $lib }
read_db $::env(LAYOUT_ODB)

# Behind a clock tree the port delays count from its mean arrival.
set ::clock_tree_built $::env(LAYOUT_TREE)
set mode $::env(LAYOUT_MODE)
read_sdc sdc/whelk_l1d/$mode.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
switch $::env(LAYOUT_WIRES) {
  placement { estimate_parasitics -placement }
  routes    { estimate_parasitics -global_routing }
  extracted { read_spef $::env(LAYOUT_SPEF) }
}

set report $::env(LAYOUT_REPORT)
set out [open $report w]
puts $out [format "wns %s %.1f ps" $mode [worst_slack -max]]
puts $out [format "tns %s %.1f ps" $mode [total_negative_slack -max]]
puts $out [format "hold %s %.1f ps" $mode [worst_slack -min]]
close $out
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
if {$::clock_tree_built} {
  report_clock_skew -digits 1 >> $report
  report_clock_latency -digits 1 >> $report
}
