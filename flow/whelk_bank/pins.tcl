# ---------------------------------------------------------------------------
# pins.tcl  Signal pins of the bank on its spine edge
# ---------------------------------------------------------------------------
# Every signal pin stands on the south edge, which faces the spine in the
# north row of banks (the top mirrors the south row). Interfaces follow the
# data flow from west to east: fills and requests come in, the clock and
# control sit in the middle, then responses, misses and eviction records go
# out, and the test ports close the row. M3 carries the pins because M5
# holds the supply straps.

set block [ord::get_db_block]

# Ports of one bus, bit 0 first
proc bus_pins { pattern } {
  lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}

set order {}
foreach pattern {
  fill_valid fill_slot* fill_sector* fill_data* fill_credit
  req_valid req_port req_err req_whole req_op* req_sector* req_line* req_pc*
  req_id* req_be* req_data* req_credit
  clk rst_n cfg_enable idle clearing
  rsp_valid rsp_port rsp_err rsp_op* rsp_id* rsp_data* rsp_ready
  miss_valid miss_write miss_slot* miss_sectors* miss_line* miss_be* miss_data*
  miss_ready
  evict_valid evict_pc* evict_mask* evict_credit
  bist_active bist_clear bist_op* bist_addr* bist_data bist_fail bist_fail_addr*
  scan_en scan_in* scan_out*
} {
  foreach name [bus_pins $pattern] {
    if { $name ni $order } { lappend order $name }
  }
}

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
