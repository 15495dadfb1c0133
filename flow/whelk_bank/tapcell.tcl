# ---------------------------------------------------------------------------
# tapcell.tcl  Well taps and end caps of the bank
# ---------------------------------------------------------------------------
# Taps every 25 um keep each cell within 15 um of a tap, inside the 30 um of
# the kit. Rows in the macro channels are short, so each row that got no tap
# is given one at its middle.

set tap_master $::env(TAP_CELL_NAME)

tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Rows without a tap
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $tap_master]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set tapped {}
foreach inst [$block getInsts] {
  if { [$inst getMaster] ne $master } continue
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if { [$box yMin] == [$area yMin] && [$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] } {
      dict set tapped [$row getName] 1
    }
  }
}
set added 0
foreach row [$block getRows] {
  if { [dict exists $tapped [$row getName]] } continue
  set area [$row getBBox]
  set sites [expr { ([$area xMax] - [$area xMin]) / $site_width }]
  set x [expr { [$area xMin] + ($sites / 2) * $site_width }]
  set inst [odb::dbInst_create $block $master TAP_ROW_[$row getName]]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$area yMin]
  $inst setPlacementStatus LOCKED
  incr added
}
puts "Added $added taps to rows that had none."
