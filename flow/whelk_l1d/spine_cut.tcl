# ---------------------------------------------------------------------------
# spine_cut.tcl  East-west net count across the placed top
# ---------------------------------------------------------------------------
read_db $::env(LAYOUT_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Spine between the bank rows, from the banks' own outlines
set spine_bottom [$die yMin]
set spine_top    [$die yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < ([$die yMin] + [$die yMax]) / 2} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}

# Span of each signal net from the west-most to the east-most of its pins.
# A net that keeps north or south of the spine, such as one within the north
# channel, takes no spine track and is left out.
set starts {}
set ends   {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  if {[tcl::mathfunc::max {*}$ys] < $spine_bottom || [tcl::mathfunc::min {*}$ys] > $spine_top} {
    continue
  }
  lappend starts [tcl::mathfunc::min {*}$xs]
  lappend ends   [tcl::mathfunc::max {*}$xs]
}
set starts [lsort -integer $starts]
set ends   [lsort -integer $ends]

# Nets that a vertical line at x crosses, every 2 um from west to east
set out   [open $::env(LAYOUT_REPORT) w]
set step  [expr {2 * $dbu}]
set first 0
set last  0
set worst 0
set worst_x 0
puts $out [format "%10s %8s" x_um nets]
for {set x [expr {[$die xMin] + $step}]} {$x < [$die xMax]} {incr x $step} {
  while {$first < [llength $starts] && [lindex $starts $first] < $x} { incr first }
  while {$last < [llength $ends] && [lindex $ends $last] <= $x} { incr last }
  set nets [expr {$first - $last}]
  puts $out [format "%10.1f %8d" [expr {double($x) / $dbu}] $nets]
  if {$nets > $worst} {
    set worst   $nets
    set worst_x $x
  }
}
puts $out [format "worst east-west cut: %d nets at x = %.1f um" $worst [expr {double($worst_x) / $dbu}]]
puts $out [format "spine sized for:     %d nets" $::env(SPINE_CUT_NETS)]
close $out
