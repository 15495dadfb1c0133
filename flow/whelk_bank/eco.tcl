# ---------------------------------------------------------------------------
# eco.tcl  Functional ECO on the routed bank database
# ---------------------------------------------------------------------------
# Settings from the environment: ECO_START (routed database), ECO_PATCH
# (cells and connections), ECO_RESULT, ECO_SDC_RESULT, ECO_DRC_REPORT,
# ECO_CHANGED (rerouted nets), ECO_CELLS (removed
# and added registers), LIBERTY_SLOW, LIBERTY_FAST,
# LAYOUT_DONT_USE, FILL_CELLS, BANK_LAYOUT_SDC, SETUP_SLACK_MARGIN,
# ECO_UTILIZATION_GOAL (percent of the core), ECO_KEEP_SLACK (setup slack
# that a shrunk release cell keeps) and the routing layers.
source [file join [file dirname [info script]] eco_edit.tcl]

# ---------------------------------------------------------------------------
# Libraries and database
# ---------------------------------------------------------------------------
define_corners slow fast
foreach lib $::env(LIBERTY_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(LIBERTY_FAST) { read_liberty -corner fast $lib }
read_db $::env(ECO_START)

set ::clock_tree_built 1
read_sdc $::env(BANK_LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(LAYOUT_DONT_USE)

set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]

# ---------------------------------------------------------------------------
# Timing before the change
# ---------------------------------------------------------------------------
# The routed wires as the global router's estimate, as repair will see them
source $::env(FASTROUTE_TCL)
global_route -allow_congestion
estimate_parasitics -global_routing
eco_report_slack before

# ---------------------------------------------------------------------------
# Logic patch
# ---------------------------------------------------------------------------
remove_fillers
eco_snapshot

source $::env(ECO_PATCH)
eco_sweep
eco_place_new $::env(ECO_DENSITY)
eco_rejoin_far
eco_join_registers
eco_check_chains

# Release cells stay as they are: repair may add buffers and size the ECO's
# own cells only.
eco_mark_release

# ---------------------------------------------------------------------------
# Repair at SS and FF
# ---------------------------------------------------------------------------
# Repair as the bank flow does after global routing, on the ECO's cells. A
# settings file of the layout tool may take its place.
global_route -allow_congestion
estimate_parasitics -global_routing
eco_report_slack placed
proc eco_repair {} {
  if { [info exists ::env(ECO_REPAIR_TCL)] } {
    source $::env(ECO_REPAIR_TCL)
  } else {
    repair_design
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
    eco_hold_boundary
    repair_timing -hold -hold_margin 10
    eco_free_boundary
  }
}
eco_repair

# Release cells on the paths still short of setup may be sized where they
# stand, then the ECO's cells are repaired again.
for { set round 0 } { $round < 3 } { incr round } {
  if { [eco_size_release 200 $::env(SETUP_SLACK_MARGIN)] == 0 } break
  eco_repair
}

# Release cells with setup slack to spare give area back for the ECO's own,
# then the ECO's cells are repaired once more.
if { [eco_shrink_release $::env(ECO_UTILIZATION_GOAL) $::env(ECO_KEEP_SLACK)] } { eco_repair }

# Points whose function stays, copied only so that their cones take the new
# netlist's form, are patched after the repair. Placed with the change, their
# few cells moved the whole placement and its repair by tens of ps.
set ::eco_dead {}
eco_unmark_release
set late [eco_late_patch]
eco_sweep
eco_mark_release
if { $late } {
  eco_place_late
  eco_place_new $::env(ECO_DENSITY)
  global_route -allow_congestion
  estimate_parasitics -global_routing
  eco_repair
}
eco_place_new $::env(ECO_DENSITY)

# ---------------------------------------------------------------------------
# Routing of the changed nets
# ---------------------------------------------------------------------------
set changed [eco_changed_nets]
global_route -allow_congestion
estimate_parasitics -global_routing
eco_report_slack after

detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
check_antennas

# ---------------------------------------------------------------------------
# Fill and results
# ---------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_unmark_release
write_db $::env(ECO_RESULT)
write_sdc -no_timestamp $::env(ECO_SDC_RESULT)
eco_summary $start_cells $changed
