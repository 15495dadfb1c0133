# ---------------------------------------------------------------------------
# area_utilization.tcl  Core utilization of a layout, macros counted
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] timing_session.tcl]

set target_utilization 63.0
set utilization_margin 1.5

need_env {TIMING_NAME TIMING_ODB}
need_files [list $::env(TIMING_ODB)]
if {[info exists ::env(TIMING_PENDING)]} {
  read_pending $::env(TIMING_PENDING)
}
read_db $::env(TIMING_ODB)
set block [ord::get_db_block]

# Cells, taps and macros; fill, decap and antenna diodes are free space
set area {cells 0.0 taps 0.0 macros 0.0}
set counts {cells 0 taps 0 macros 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    set kind taps
  } elseif {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  } else {
    set kind cells
  }
  dict set area $kind [expr {[dict get $area $kind] + [$block dbuAreaToMicrons [expr {[$master getWidth] * [$master getHeight]}]]}]
  dict incr counts $kind
}

set core [$block getCoreArea]
set core_area [$block dbuAreaToMicrons [expr {[$core dx] * [$core dy]}]]
if {$core_area <= 0 || [dict get $counts cells] == 0} {
  puts "FAIL  area  no core or no standard cell in $::env(TIMING_ODB)"
  finish_check
}
set used [tcl::mathop::+ {*}[dict values $area]]
puts [format "NOTE  area   cells %.1f um2 (%d), taps %.1f um2 (%d), macros %.1f um2 (%d), core %.1f um2" \
  [dict get $area cells] [dict get $counts cells] [dict get $area taps] [dict get $counts taps] \
  [dict get $area macros] [dict get $counts macros] $core_area]
figure $::env(TIMING_NAME)_utilization_pct [expr {100.0 * $used / $core_area}] near $target_utilization $utilization_margin
finish_check
