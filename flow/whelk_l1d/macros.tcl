# ---------------------------------------------------------------------------
# macros.tcl  Bank placement in two rows of four
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set step          1.728
set edge_channel  [expr {$::env(EDGE_CHANNEL_STEPS)  * $step}]
set north_channel [expr {$::env(NORTH_CHANNEL_STEPS) * $step}]
set bank_channel  [expr {$::env(BANK_CHANNEL_STEPS)  * $step}]

# Bank n sits in column n mod 4, banks 0 to 3 north and 4 to 7 south. The
# south row is mirrored about the x axis, so both rows face the spine with
# their pin edge.
set banks 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {^u_bank_([0-7])$} [$inst getName] -> index]} {
    continue
  }
  set width  [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set x [expr {double([$die xMin]) / $dbu + $edge_channel + ($index % 4) * ($width + $bank_channel)}]
  if {$index < 4} {
    set y      [expr {double([$die yMax]) / $dbu - $north_channel - $height}]
    set orient R0
  } else {
    set y      [expr {double([$die yMin]) / $dbu + $edge_channel}]
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  incr banks
}
if {$banks != 8} {
  error "macros.tcl: placed $banks banks, expected 8"
}
