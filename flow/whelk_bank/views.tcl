# ---------------------------------------------------------------------------
# views.tcl  Timing view of the bank at one corner
# ---------------------------------------------------------------------------
# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output, which hides hold misses at the top.
foreach lib $::env(LAYOUT_LIBERTY) { read_liberty $lib }
read_db $::env(LAYOUT_ODB)

set ::clock_tree_built 1
read_sdc sdc/whelk_bank/views.sdc

# The on-chip-variation view is written with the bank's derates, which go
# into its setup and hold arcs alone
set library whelk_bank_$::env(VIEW_CORNER)
if {[info exists ::env(VIEW_OCV)] && $::env(VIEW_OCV)} {
  source sdc/whelk_bank/derate.sdc
  append library _ocv
}
set_propagated_clock [all_clocks]
# Extracted parasitics of the routed bank, else estimates from placement
if { [info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne "" } {
  read_spef $::env(LAYOUT_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# The model holds the tree's own delay, not a source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $library -cell_name whelk_bank $::env(VIEW_LIBERTY)
