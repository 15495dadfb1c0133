# ---------------------------------------------------------------------------
# pins.tcl  Signal pins of the bank on its spine edge
# ---------------------------------------------------------------------------
# Every signal pin stands on the south edge, which faces the spine in the
# north row of banks (the top mirrors the south row). M3 carries the pins
# because M5 holds the supply straps.
#
# The four data buses are laid out bit by bit, with bit i of fill_data,
# req_data, rsp_data and miss_data side by side and each byte's enables after
# it, because each bit's logic is a slice of its own. Bus by bus, the 256-bit
# buses crossed each other along the edge and global routing overflowed there.
# The control pins stand in the middle between the two halves, near the tag
# macros, and the test pins close the row in the east.

set block [ord::get_db_block]

# Ports of one bus, bit 0 first
proc bus_pins { pattern } {
  lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}

# Bit slices of the data buses
proc data_slices { first last } {
  set names {}
  for { set bit $first } { $bit <= $last } { incr bit } {
    foreach bus {fill_data req_data rsp_data miss_data} { lappend names "$bus\[$bit\]" }
    if { $bit % 8 == 7 } {
      foreach bus {req_be miss_be} { lappend names "$bus\[[expr { $bit / 8 }]\]" }
    }
  }
  return $names
}

set control {}
foreach pattern {
  fill_valid fill_slot* fill_sector* fill_credit
  req_valid req_port req_err req_whole req_op* req_sector* req_line* req_pc* req_id* req_credit
  clk rst_n cfg_enable idle clearing
  rsp_valid rsp_port rsp_err rsp_op* rsp_id* rsp_ready
  miss_valid miss_write miss_slot* miss_sectors* miss_line* miss_ready
  evict_valid evict_pc* evict_mask* evict_credit
} {
  foreach name [bus_pins $pattern] {
    if { $name ni $control } { lappend control $name }
  }
}
set test {}
foreach pattern {
  bist_active bist_clear bist_op* bist_addr* bist_data bist_fail bist_fail_addr*
  scan_en scan_in* scan_out*
} {
  foreach name [bus_pins $pattern] {
    if { $name ni $test } { lappend test $name }
  }
}
set order [concat [data_slices 0 127] $control [data_slices 128 255] $test]

set ports [lmap bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } continue
  $bterm getName
}]
foreach name $ports {
  if { $name ni $order } { utl::error FLW 901 "Port $name has no place in the pin order." }
}

# Even spread over the M3 tracks of the edge, 2 um clear of each corner
set pitch   0.036
set offset  0.009
set margin  2.0
set width   [ord::dbu_to_microns [[$block getDieArea] dx]]
set first   [expr { int(ceil(($margin - $offset) / $pitch)) }]
set last    [expr { int(floor(($width - $margin - $offset) / $pitch)) }]
set step    [expr { double($last - $first) / ([llength $order] - 1) }]
if { $step < 2 } { utl::error FLW 902 "The south edge has too few M3 tracks for [llength $order] pins." }

set index 0
foreach name $order {
  set x [expr { $offset + $pitch * ($first + round($index * $step)) }]
  place_pin -pin_name $name -layer M3 -location [list $x 0.072] -pin_size {0.018 0.144}
  incr index
}
puts "Placed [llength $order] pins on the south edge, [format %.3f [expr { $step * $pitch }]] um apart."
