# ---------------------------------------------------------------------------
# clock_slew.tcl  Slew at every pin of the core clock tree
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] timing_session.tcl]
source [file join [file dirname [info script]] clock_network.tcl]

need_env {TIMING_NAME TIMING_CORNER}
load_design
set name   $::env(TIMING_NAME)
set corner $::env(TIMING_CORNER)
if {!$::clock_tree_built} {
  puts "FAIL  setup  clock slews need a built tree and propagated clocks"
  finish_check
}

# Limits that the constraints set, in the mode file or the files it sources
set sdc_files [list $::env(TIMING_SDC)]
set sdc_limits {}
for {set index 0} {$index < [llength $sdc_files]} {incr index} {
  set handle [open [lindex $sdc_files $index]]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*source\s+(\S+)} $line -> file] && [file readable $file]} {
      lappend sdc_files $file
    }
    if {[regexp {^\s*set_max_transition\s} $line]} {
      lappend sdc_limits [string trim $line]
    }
  }
  close $handle
}
if {[llength $sdc_limits]} {
  puts "NOTE  limit  the constraints set: [join $sdc_limits {; }]"
} else {
  puts "NOTE  limit  the constraints set no transition limit, so each pin is held to its Liberty max_transition"
}

# Worst pin of each net of the tree, limits from Liberty and the constraints
clock_walk clk
if {[llength $::clock_missed]} {
  puts "FAIL  tree  [llength $::clock_missed] clock pins of clk lie off the walked tree: [lrange $::clock_missed 0 4]"
  finish_check
}
set worst {}
set pins 0
foreach driver $::clock_nodes {
  set net [get_nets -of_objects $::clock_object($driver)]
  with_output_to_variable text { report_check_types -max_slew -verbose -net $net -digits 2 }
  if {![regexp {Pin\s+(\S+)\s+[v^]\s+max slew\s+(\S+)\s+slew\s+(\S+)\s+-+\s+Slack\s+(\S+)} $text -> pin limit slew slack]} {
    puts "FAIL  report  unparsed slew report of net [get_full_name $net]: $text"
    finish_check
  }
  incr pins
  if {![llength $worst] || $slack < [lindex $worst 3]} {
    set worst [list $pin $limit $slew $slack]
  }
}

# Highest slew at a register or macro clock pin
set sink_slew 0.0
foreach sink $::clock_sinks {
  foreach edge {rise fall} {
    set slew [get_property $::clock_object($sink) slew_max_$edge]
    if {$slew > $sink_slew} {
      set sink_slew $slew
      set sink_pin  $sink
    }
  }
}

lassign $worst pin limit slew slack
puts [format "NOTE  slew   %d nets of the tree, %d sinks; least slack %.1f ps at %s" $pins [llength $::clock_sinks] $slack $pin]
puts [format "NOTE  slew   highest at a clock pin %.1f ps at %s" $sink_slew $sink_pin]
figure ${name}_clock_slew_${corner}_ps $slew max $limit
finish_check
