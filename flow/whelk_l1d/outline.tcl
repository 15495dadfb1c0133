# ---------------------------------------------------------------------------
# outline.tcl  Die and core of whelk_l1d from the bank outline
# ---------------------------------------------------------------------------

# Bank outline
set bank_master ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_bank_* [$inst getName]]} {
    set bank_master [$inst getMaster]
    break
  }
}
if {$bank_master eq ""} {
  error "outline.tcl: no u_bank_* instance of a block master"
}
set dbu         [[ord::get_db_tech] getDbUnitsPerMicron]
set bank_width  [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

# Channels, in steps of 1.728 um: a whole number of tracks of M1 to M7 and of
# sites, so that every bank copy, mirrored or not, lands on the same tracks.
set step          1.728
set edge_channel  [expr {$::env(EDGE_CHANNEL_STEPS)  * $step}]
set north_channel [expr {$::env(NORTH_CHANNEL_STEPS) * $step}]
set bank_channel  [expr {$::env(BANK_CHANNEL_STEPS)  * $step}]

# The spine carries every east-west net between the bank rows on M4 and M6,
# less the M6 supply straps, at 70% use. Banks obstruct M1 to M6 and M8 is a
# supply layer, so no east-west net passes over a bank.
set cut_nets     $::env(SPINE_CUT_NETS)
set track_use    0.70
set strap_share  0.13
set m4_per_um    [expr {1.0 * $dbu / [[[ord::get_db_tech] findLayer M4] getPitch]}]
set m6_per_um    [expr {(1.0 - $strap_share) * $dbu / [[[ord::get_db_tech] findLayer M6] getPitch]}]
set spine_height [expr {$cut_nets / ($track_use * ($m4_per_um + $m6_per_um))}]
set spine_height [expr {ceil($spine_height / $step) * $step}]

# Die
set die_width  [expr {2 * $edge_channel + 4 * $bank_width + 3 * $bank_channel}]
set die_height [expr {$edge_channel + 2 * $bank_height + $spine_height + $north_channel}]

# Core on the site grid, ten sites and two rows in from the die
set site_width 0.054
set row_height 0.27
set core_x0    [expr {10 * $site_width}]
set core_y0    [expr {2 * $row_height}]
set core_x1    [expr {$core_x0 + floor(($die_width - 2 * $core_x0) / $site_width) * $site_width}]
set core_y1    [expr {$core_y0 + floor(($die_height - 2 * $core_y0) / $row_height) * $row_height}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]

puts [format "outline: bank %.3f x %.3f um, spine %.3f um for %d nets, die %.3f x %.3f um (%.2f:1)" \
  $bank_width $bank_height $spine_height $cut_nets $die_width $die_height [expr {$die_width / $die_height}]]
