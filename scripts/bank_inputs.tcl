# ---------------------------------------------------------------------------
# bank_inputs.tcl  Worst slack of the top's paths into the banks
# ---------------------------------------------------------------------------
# One mode and corner a session, on the routed top with its extraction and
# the bank views given. Prints the worst setup and hold slack over every
# bank input pin, with its endpoint.
foreach name {LAYOUT_LIBERTY LAYOUT_ODB LAYOUT_SPEF LAYOUT_MODE LAYOUT_CORNER} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
foreach lib $::env(LAYOUT_LIBERTY) { read_liberty $lib }
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc sdc/whelk_l1d/$::env(LAYOUT_MODE).sdc
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

set pins [get_pins -quiet -filter "direction == input" u_bank_*/*]
if {![llength $pins]} {
  puts "ERROR: no bank input pin"
  exit 1
}
foreach check {max min} {
  set worst ""
  foreach path [find_timing_paths -to $pins -path_delay $check -group_path_count 200 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  if {$worst eq ""} {
    puts "ERROR: no $check path into a bank in $::env(LAYOUT_MODE)"
    exit 1
  }
  puts [format "bank inputs %-7s %s %-5s %8.1f ps  %s" $::env(LAYOUT_MODE) $::env(LAYOUT_CORNER) \
    [expr {$check eq "max" ? "setup" : "hold"}] $worst $endpoint]
}
