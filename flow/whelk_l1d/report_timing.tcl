# ---------------------------------------------------------------------------
# report_timing.tcl  Worst paths of a top layout at the slow corner
# ---------------------------------------------------------------------------
foreach lib $::env(LAYOUT_LIBERTY) { read_liberty $lib }
read_db $::env(LAYOUT_ODB)

set mode $::env(LAYOUT_MODE)
read_sdc sdc/whelk_l1d/$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(LAYOUT_REPORTS)/placed_paths_$mode.txt
set out [open $report w]
puts $out [format "wns %s %.1f ps" $mode [worst_slack -max]]
puts $out [format "tns %s %.1f ps" $mode [total_negative_slack -max]]
puts $out [format "hold %s %.1f ps" $mode [worst_slack -min]]
close $out
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
