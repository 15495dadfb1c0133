# ---------------------------------------------------------------------------
# eco_hold.tcl  Hold repair of the routed top on its extracted wires
# ---------------------------------------------------------------------------
# Runs on the detailed route's database before the fillers go in. The
# repair after global routing times hold on estimated wires, and the
# designed tree's leaves are balanced at SS: at FF the leaves of two bank
# branches part by up to 80 ps on the extracted clock wires, and scan
# paths between them read under the sign-off's hold figure that the
# estimates had met. This stage extracts the routed wires with the kit's
# rules and via resistances in the open extraction (extract.tcl), whose
# figures the layout tool's own extraction did not match on the west half
# of the clock trunk, times hold at both corners with the
# constraints read afresh, pads the paths that fall short of
# ECO_HOLD_MARGIN, places the new cells and routes the nets they touched,
# then extracts again, repairs setup and slew on that extraction and
# reports what it reached.
set ::clock_tree_built 1
set ::whelk_extracted_hold 1
set ::whelk_eco_dir [file dirname [file normalize [info script]]]

# The port budgets count from the register whose clock arrives nearest the
# mean, which the constraints pick when they are read. Read on the database
# before any extraction, with no wires timed, they picked another register
# than the sign-off picks on its own extraction: run r33's stage read no
# setup path under +11.1 ps on its last report, and the sign-off read
# -0.6 ps from l2_fill_valid into the fill router, counted from a register
# whose clock arrives later. The constraints are therefore read again after
# each extraction, so that the pick is made on the wires that are timed.
proc whelk_eco_constrain {} {
  read_sdc $::env(TOP_LAYOUT_SDC)
  set_propagated_clock [all_clocks]
  puts "eco_hold: port budgets of clk count from [get_full_name [lindex [at_mean_arrival clk] end]]"
}

# Extracts the routed wires into a SPEF of the results folder, by the open
# extraction on a DEF of the layout (extract.tcl, in ECO_EXTRACT_EXE), and
# reads it at every corner. A net without wires yet keeps its estimate.
# Read once without a corner, the parasitics reached the slow corner's
# setup checks only in part, which then read 10 ps better than one corner
# alone on the same file.
proc whelk_eco_extract { name } {
  set base [file join $::env(RESULTS_DIR) 5_2_eco_$name]
  write_def $base.def
  exec env EXTRACT_DEF=$base.def EXTRACT_SPEF=$base.spef \
    $::env(ECO_EXTRACT_EXE) -exit -no_init \
    [file join $::whelk_eco_dir extract.tcl] >& $base.log
  if { ![file exists $base.spef] } {
    error "eco_hold: no parasitics from the extraction, see $base.log"
  }
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $base.spef
  }
  file delete $base.def
  whelk_eco_constrain
}

proc whelk_eco_report { name } {
  puts "eco_hold: $name"
  report_worst_slack -max -digits 4
  report_worst_slack -min -digits 4
  report_tns -digits 4
  report_tns -min -digits 4
  report_checks -path_delay min -group_path_count 5 -format end
}

set eco_cells_before [llength [get_cells *]]
whelk_eco_extract before
whelk_eco_report before

# The pads go in while the global routes are open for edits, so that the
# routes of the nets that they split and the cells that make way for them
# are updated at the end of the session.
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
check_placement
global_route -end_incremental

# The detailed route goes on from the wires that stand and writes its
# report where the routed layout's checks read it.
proc whelk_eco_route {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -droute_end_iter 64 -verbose 1
  if { ![design_is_routed] } {
    error "eco_hold: nets left unrouted"
  }
}
whelk_eco_route

# Setup after the pads, on the layout tool's own extraction, which the
# layout gate and the timing views read. A pad ahead of a fanout delays
# every register behind it, and on the input paths into the fill router
# the open extraction read up to 16 ps more slack than this one. Hold is
# padded again on these wires, and setup repaired last, so that the pads
# leave no path under ECO_SETUP_MARGIN ps; where both cannot hold, hold
# keeps what the first pass left over its margin.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set own_spef [file join $::env(RESULTS_DIR) 5_2_eco_own.spef]
write_spef $own_spef
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $own_spef
}
whelk_eco_constrain
whelk_eco_report own

global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_placing_again
detailed_placement
check_placement
global_route -end_incremental
whelk_eco_route

set eco_cells_after [llength [get_cells *]]
puts "eco_hold: [expr { $eco_cells_after - $eco_cells_before }] cells added"
whelk_eco_extract after
whelk_eco_report after

# Setup and slew last, on the open extraction, which the sign-off's and the
# flat check's parasitics match. Setup: after the repair above had met its
# margin on the layout tool's own extraction, the open extraction read the
# paths from l2_fill_data into the fill router's entries at +1.8 ps (run
# r30), and flat timing, whose input budget counts from the mean arrival
# over the banks' registers too, at -3.1 ps. Slew: with the cut layers'
# resistance it read two nets from input buffers of the ports at the north
# edge, 130 um down the channel between banks 1 and 2, at 324 and 330 ps at
# SS against the 320 ps limit, where the layout tool's own extraction read
# 277 ps. The repairs size and buffer the drivers, and the nets that they
# touched are routed again.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_placing_again
repair_design -slew_margin $::env(SLEW_MARGIN)
detailed_placement
check_placement
global_route -end_incremental
whelk_eco_route
whelk_eco_extract slew
whelk_eco_report slew
write_db [file join $::env(RESULTS_DIR) 5_2_eco.odb]
