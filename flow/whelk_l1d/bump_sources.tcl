# ---------------------------------------------------------------------------
# bump_sources.tcl  Bump feed points for the drop analysis
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] bumps.tcl]

foreach lef $::env(LAYOUT_LEF) { read_lef $lef }
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# M9 straps of each supply net, as {x_min x_max y_min y_max} in um
set straps {VDD {} VSS {}}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      dict lappend straps [$net getName] [list \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
}

# Points on every strap of the bump's own net under its pad, 4 um apart along
# the strap, so that the current enters over the pad's whole area
set half   [expr {0.5 * $::bump_pad}]
set points {VDD {} VSS {}}
set bumps  0
foreach site [bump_sites] {
  lassign $site net x y
  set found 0
  foreach strap [dict get $straps $net] {
    lassign $strap x0 x1 y0 y1
    set center [expr {0.5 * ($x0 + $x1)}]
    if {$center < $x - $half || $center > $x + $half} {
      continue
    }
    foreach offset {-6.0 -2.0 2.0 6.0} {
      set point_y [expr {$y + $offset}]
      if {$point_y > $y0 && $point_y < $y1} {
        dict lappend points $net [format {["M9", %.3f, %.3f]} $center $point_y]
        incr found
      }
    }
  }
  if {$found == 0} {
    error "bump_sources.tcl: no M9 strap of $net under the bump at $x $y"
  }
  incr bumps
}

# The configuration keeps everything above the marker and gets the table below it
set marker "# Supply bumps"
set config [open $::env(BUMP_CONFIG) r]
set text   [read $config]
close $config
set cut [string first "# ---------------------------------------------------------------------------\n$marker" $text]
if {$cut < 0} {
  error "bump_sources.tcl: $::env(BUMP_CONFIG) has no '$marker' section"
}
set config [open $::env(BUMP_CONFIG) w]
puts -nonewline $config [string range $text 0 [expr {$cut - 1}]]
puts $config "# ---------------------------------------------------------------------------"
puts $config $marker
puts $config "# ---------------------------------------------------------------------------"
puts $config "# Written by flow/whelk_l1d/bump_sources.tcl (make top-bumps) from the layout's"
puts $config "# M9 straps: $bumps bumps on a $::bump_pitch um grid, points across each $::bump_pad um pad."
puts $config "\[power\]"
puts $config "workload = \"test=workload\""
puts $config ""
foreach net {VDD VSS} {
  puts $config "sources.$net = \["
  puts $config "  [join [dict get $points $net] ",\n  "],"
  puts $config "\]"
}
close $config
puts "bump_sources: $bumps bumps, [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS points"
