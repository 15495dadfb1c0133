# ---------------------------------------------------------------------------
# pins.tcl  Port sides and the clock entry of whelk_l1d
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_bank_* [$inst getName]]} {
    set bank_width  [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set bank_height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    break
  }
}
set step          1.728
set edge_channel  [expr {$::env(EDGE_CHANNEL_STEPS)  * $step}]
set north_channel [expr {$::env(NORTH_CHANNEL_STEPS) * $step}]
set bank_channel  [expr {$::env(BANK_CHANNEL_STEPS)  * $step}]
set column_pitch  [expr {$bank_width + $bank_channel}]

proc pin_side {side from to names} {
  set_io_pin_constraint -region [format "%s:%.3f-%.3f" $side $from $to] \
    -pin_names [lmap port [get_ports $names] { get_name $port }]
}

# Load-store ports above the middle two banks, port 0 over bank 1 and port 1
# over bank 2, each with its request then its response, spread evenly. Their
# nets cross the banks on M7 to the spine, so an even spread keeps M7 even.
# Each pin moves onto the nearest free M5 track, since the router takes
# M5 only on its grid.
set ls_order {}
foreach port {ls0 ls1} {
  foreach field {req_valid req_ready req_op req_id req_pc req_addr req_be req_data
                 rsp_valid rsp_err rsp_op rsp_id rsp_data} {
    lappend ls_order {*}[lsort -dictionary [lmap bit [get_ports "${port}_${field}*"] { get_name $bit }]]
  }
}
set ls_west  [expr {$edge_channel + $column_pitch + 2.0}]
set ls_east  [expr {$edge_channel + $column_pitch + 2 * $bank_width + $bank_channel - 2.0}]
set ls_pitch [expr {($ls_east - $ls_west) / ([llength $ls_order] - 1)}]
set index 0
foreach name $ls_order {
  place_pin -pin_name $name -layer $::env(IO_PLACER_V) -pin_size {0.024 0.384} -force_to_die_boundary \
    -location [list [expr {$ls_west + $index * $ls_pitch}] $die_height]
  incr index
}

# L2 ports on the east end of the spine, beside the miss bus head and fill queue
pin_side right [expr {$edge_channel + $bank_height}] [expr {$die_height - $north_channel - $bank_height}] \
  {l2_*}

# Scan ports under the bank column of their chain: chain 8b+k runs through bank b
for {set column 0} {$column < 4} {incr column} {
  set names {}
  foreach bank [list $column [expr {$column + 4}]] {
    for {set k 0} {$k < 8} {incr k} {
      lappend names "scan_in\[[expr {8 * $bank + $k}]\]" "scan_out\[[expr {8 * $bank + $k}]\]"
    }
  }
  set west [expr {$edge_channel + $column * $column_pitch}]
  pin_side bottom [expr {$west + 0.25 * $bank_width}] [expr {$west + 0.75 * $bank_width}] $names
}

# Fabric, TAP, test and reset ports at the middle of the south edge
pin_side bottom [expr {0.5 * $die_width - 40}] [expr {0.5 * $die_width + 40}] \
  {ahb_* tap_* scan_en hclk tck rst_n hresetn trst_n}

# The core clock enters at the southwest corner from the unit's clock spine
place_pin -pin_name clk -layer $::env(IO_PLACER_V) -location [list 2.0 0.0] -pin_size {0.024 0.384} \
  -force_to_die_boundary
