# ---------------------------------------------------------------------------
# report_timing.tcl  Worst paths of a bank layout at the slow corner
# ---------------------------------------------------------------------------
foreach lib $::env(LAYOUT_LIBERTY) { read_liberty $lib }
read_db $::env(LAYOUT_ODB)

# Behind a clock tree the port delays count from its mean arrival.
set ::clock_tree_built $::env(LAYOUT_TREE)
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(LAYOUT_REPORT)
report_worst_slack -max -digits 1 > $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_clock_skew -digits 1 >> $report
