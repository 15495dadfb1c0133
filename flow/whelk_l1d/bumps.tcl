# ---------------------------------------------------------------------------
# bumps.tcl  Supply bump sites over whelk_l1d
# ---------------------------------------------------------------------------

# C4 bumps on a 50 um grid centred on the die, VDD and VSS alternating in a
# checkerboard. Each bump lands on a 16 um pad over the M9 straps.
set ::bump_pitch 50.0
set ::bump_pad   16.0

# Bump sites as {net x y} in um, from the die of the loaded block
proc bump_sites {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set width  [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  set columns [expr {int(floor($width / $::bump_pitch))}]
  set rows    [expr {int(floor($height / $::bump_pitch))}]
  set x0 [expr {double([$die xMin]) / $dbu + 0.5 * ($width - ($columns - 1) * $::bump_pitch)}]
  set y0 [expr {double([$die yMin]) / $dbu + 0.5 * ($height - ($rows - 1) * $::bump_pitch)}]
  set sites {}
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
      lappend sites [list $net [expr {$x0 + $i * $::bump_pitch}] [expr {$y0 + $j * $::bump_pitch}]]
    }
  }
  return $sites
}
