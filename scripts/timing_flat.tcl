# ---------------------------------------------------------------------------
# timing_flat.tcl  Slack of one mode and corner across the hierarchy
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] timing_session.tcl]

need_env {TIMING_NAME TIMING_MODE TIMING_CORNER TIMING_REPORT}
if {$::env(TIMING_CORNER) ni {SS FF}} {
  puts "FAIL  setup  corner $::env(TIMING_CORNER) is neither SS nor FF"
  finish_check
}
load_design
set name   $::env(TIMING_NAME)
set mode   $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)

# Every driver with a load annotated
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  puts "FAIL  parasitics  unparsed annotation report: $annotation"
  finish_check
}
set unannotated {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> driver]} {
    continue
  }
  # Tie cells and open ports carry no timing
  if {[string first / $driver] < 0} {
    set object [get_ports -quiet $driver]
  } else {
    set object [get_pins -quiet $driver]
    if {$object ne "" && [get_property [get_property $object liberty_port] function] in {0 1}} {
      continue
    }
  }
  if {$object eq ""} {
    lappend unannotated $driver
    continue
  }
  set net [get_nets -quiet -of_objects $object]
  if {$net in {"" NULL}} {
    continue
  }
  set pins [$net connected_pin_iterator]
  set count 0
  while {[$pins has_next]} {
    if {![[$pins next] is_hierarchical]} {
      incr count
    }
  }
  $pins finish
  if {$count > 1} {
    lappend unannotated $driver
  }
}
if {[llength $unannotated]} {
  puts "NOTE  parasitics  unannotated: [lrange $unannotated 0 9]"
}
figure ${name}_unannotated_drivers_${mode}_$corner [llength $unannotated] max 0

# Setup at the slow corner, hold at the fast one
if {$corner eq "SS"} {
  set side  setup
  set delay max
} else {
  set side  hold
  set delay min
}
set wns [worst_slack -$delay]
set tns [total_negative_slack -$delay]
if {abs($wns) > 1e6} {
  puts "FAIL  paths  no $side check is timed"
  finish_check
}
puts [format "NOTE  paths  %d of %d endpoints fail %s" [sta::endpoint_violation_count $delay] [sta::endpoint_count] $side]
figure ${name}_${side}_wns_${mode}_${corner}_ps $wns min 0
figure ${name}_${side}_tns_${mode}_${corner}_ps $tns min 0

set report $::env(TIMING_REPORT)
file mkdir [file dirname $report]
report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report
report_parasitic_annotation -report_unannotated >> $report
finish_check
