# ---------------------------------------------------------------------------
# extract.tcl  Parasitics of a routed DEF, by the open extraction
# ---------------------------------------------------------------------------
# Reads the layout as a DEF with the flow's LEF views, gives the cut layers
# their resistance and extracts the wires with the kit's rules into a
# SPEF. The hold repair on the routed top (eco_hold.tcl) times with this
# extraction, since the layout tool's own read the west half of the top's
# clock trunk up to 14 ps early at FF against it, on the same wires.
foreach name {EXTRACT_DEF EXTRACT_SPEF TECH_LEF SC_LEF RCX_RULES} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "Error: extract: $name is not set"
    exit 1
  }
}
if { [catch {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEF) { read_lef $lef }
  if { [info exists ::env(ADDITIONAL_LEFS)] } {
    foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
  }
  read_def $::env(EXTRACT_DEF)
  source [file join [file dirname [info script]] cut_resistance.tcl]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(EXTRACT_SPEF)
} message] } {
  puts "Error: extract: $message"
  exit 1
}
puts "extract: wrote $::env(EXTRACT_SPEF)"
