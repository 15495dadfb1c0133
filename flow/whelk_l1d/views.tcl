# ---------------------------------------------------------------------------
# views.tcl  Timing view of whelk_l1d at one corner
# ---------------------------------------------------------------------------
# One corner a session, with the banks' views of that corner: with several
# loaded, every view gets the slow corner's clock-to-output, which hides
# hold misses at the compute unit.

# The on-chip-variation view is timed with the derates of the sign-off
# modes, taken from the top's boundary constraints (VIEW_DERATES). Its setup
# and hold arcs then hold the clock tree's early and the data path's late
# share as the routed top has them, which a unit's cell derate cannot give a
# timing check. Its delay arcs come out as in the plain view, and the unit's
# own cell derate scales them.
set derates {}
if {$::env(VIEW_OCV)} {
  set file [open $::env(VIEW_DERATES)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_timing_derate\s} $line]} {
      lappend derates $line
    }
  }
  close $file
  if {![llength $derates]} {
    puts "ERROR: no set_timing_derate in $::env(VIEW_DERATES)"
    exit 1
  }
}

foreach lib $::env(LAYOUT_LIBERTY) { read_liberty $lib }
read_db $::env(LAYOUT_ODB)
read_spef $::env(LAYOUT_SPEF)

set ::clock_tree_built 1
read_sdc sdc/whelk_l1d/views.sdc
foreach derate $derates {
  eval $derate
}
puts "views: [llength $derates] derates applied"
set_propagated_clock [all_clocks]

# The model holds the tree's own delay, not a source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name whelk_l1d $::env(VIEW_LIBERTY)
