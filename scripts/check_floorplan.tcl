# ---------------------------------------------------------------------------
# check_floorplan.tcl  Bank layout against its floorplan and scan targets
# ---------------------------------------------------------------------------
# Reads a placed or routed bank as DEF and the flow settings, and exits 1 if
# any target is missed or can't be checked.

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
set target_utilization   63.0
set utilization_margin   1.5
set spine_edge           south
set pin_layer            M3
set supply_layer         M6
set routing_limit        M6
set scan_chains          8
set chain_spread_pct     2.0

# Orientation of each macro, by instance name
# Orientation of each macro, by instance name as the netlist escapes it
set macro_orientations {
  {u_data.g_macro\[0\].u_sram.u_macro} MY
  {u_data.g_macro\[1\].u_sram.u_macro} R0
  {u_data.g_macro\[2\].u_sram.u_macro} MY
  {u_data.g_macro\[3\].u_sram.u_macro} R0
  {u_tag.g_way\[0\].u_sram.u_macro}    MY
  {u_tag.g_way\[1\].u_sram.u_macro}    R0
  {u_tag.g_way\[2\].u_sram.u_macro}    MY
  {u_tag.g_way\[3\].u_sram.u_macro}    R0
}

set failures 0
proc result { passed name detail } {
  global failures
  if { $passed } {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
foreach lef $::env(CHECK_LEF) { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
proc um { dbu } { ord::dbu_to_microns $dbu }

# Flow settings, as exported by the layout configuration
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if { [regexp {^\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
    # Earlier settings named in the value, such as $(BANK_FLOW)
    foreach {reference inner} [regexp -all -inline {\$\((\w+)\)} $value] {
      if { [dict exists $settings $inner] } {
        set value [string map [list $reference [dict get $settings $inner]] $value]
      }
    }
    dict set settings $name $value
  }
}
close $config
foreach name {DIE_AREA CORE_AREA MAX_ROUTING_LAYER MACRO_PLACE_HALO PDN_TCL} {
  if { ![dict exists $settings $name] } {
    result 0 settings "$name is not set in $::env(CHECK_CONFIG)"
    dict set settings $name {}
  }
}

# ---------------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------------
set die  [$block getDieArea]
set core [$block getCoreArea]
set die_um  [lmap edge {xMin yMin xMax yMax} { um [$die $edge] }]
set core_um [lmap edge {xMin yMin xMax yMax} { um [$core $edge] }]
set same 1
foreach a $die_um b [dict get $settings DIE_AREA] {
  if { $b eq "" || abs($a - $b) > 0.001 } { set same 0 }
}
result $same outline "die $die_um, setting [dict get $settings DIE_AREA]"

set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros $inst
  } elseif { [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]] } {
    set tap_area [expr { $tap_area + $area }]
  } elseif { [$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* [$master getName]]
             || [string match DECAP* [$master getName]] } {
    continue
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set utilization [expr { 100.0 * ($cell_area + $tap_area + $macro_area) / $core_area }]
result [expr { abs($utilization - $target_utilization) <= $utilization_margin }] utilization \
  [format "%.2f%% (cells %.1f, taps %.1f, macros %.1f of %.1f um2), target %.1f +- %.1f" \
     $utilization $cell_area $tap_area $macro_area $core_area $target_utilization $utilization_margin]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
result [expr { [llength $macros] == [dict size $macro_orientations] }] macro_count \
  "[llength $macros] macros, [dict size $macro_orientations] designed"

dict for {name orientation} $macro_orientations {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    result 0 orientation "$name is missing"
    continue
  }
  result [expr { [$inst getOrient] eq $orientation }] orientation "$name [$inst getOrient], designed $orientation"
}

# Each macro has a halo at least as wide as the setting, no row reaches into
# it, and no standard cell stands in it.
lassign [dict get $settings MACRO_PLACE_HALO] halo_x halo_y
set rows [$block getRows]
foreach inst $macros {
  set name [$inst getName]
  set halo [$inst getHalo]
  if { $halo eq "NULL" || $halo_x eq "" } {
    result 0 halo "$name has no halo"
    continue
  }
  set sides [lmap edge {xMin yMin xMax yMax} { um [$halo $edge] }]
  set wide [expr { [lindex $sides 0] >= $halo_x && [lindex $sides 2] >= $halo_x
                   && [lindex $sides 1] >= $halo_y && [lindex $sides 3] >= $halo_y }]
  result $wide halo "$name halo $sides um, setting $halo_x $halo_y"

  set box [$inst getBBox]
  set x0 [expr { [$box xMin] - [$halo xMin] }]
  set y0 [expr { [$box yMin] - [$halo yMin] }]
  set x1 [expr { [$box xMax] + [$halo xMax] }]
  set y1 [expr { [$box yMax] + [$halo yMax] }]
  set intruders {}
  foreach row $rows {
    set area [$row getBBox]
    if { [$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0 } {
      lappend intruders [$row getName]
    }
  }
  result [expr { [llength $intruders] == 0 }] keep_out_rows "$name: [llength $intruders] rows in the keep-out [lrange $intruders 0 2]"
  set intruders {}
  foreach other [$block getInsts] {
    if { [[$other getMaster] isBlock] } continue
    set area [$other getBBox]
    if { [$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0 } {
      lappend intruders [$other getName]
    }
  }
  result [expr { [llength $intruders] == 0 }] keep_out_cells "$name: [llength $intruders] cells in the keep-out [lrange $intruders 0 2]"
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
set signal_pins 0
set misplaced {}
set supply_pins [dict create VDD 0 VSS 0]
set supply_stray {}
foreach bterm [$block getBTerms] {
  set type [[$bterm getNet] getSigType]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { $type in {POWER GROUND} } {
        if { $layer eq $supply_layer } {
          dict incr supply_pins [$bterm getName]
        } else {
          lappend supply_stray "[$bterm getName] on $layer"
        }
        continue
      }
      incr signal_pins
      set on_edge [expr { [$box yMin] == [$die yMin] && [$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax] }]
      if { !$on_edge || $layer ne $pin_layer } {
        lappend misplaced "[$bterm getName] at ([um [$box xMin]], [um [$box yMin]]) on $layer"
      }
    }
  }
}
result [expr { $signal_pins > 0 && [llength $misplaced] == 0 }] spine_pins \
  "$signal_pins signal pin shapes, [llength $misplaced] off the $spine_edge edge or off $pin_layer [lrange $misplaced 0 4]"
dict for {net count} $supply_pins {
  result [expr { $count > 0 }] supply_pins "$net has $count pin shapes on $supply_layer"
}
result [expr { [llength $supply_stray] == 0 }] supply_layer "[llength $supply_stray] supply pin shapes off $supply_layer [lrange $supply_stray 0 4]"

set pdn [dict get $settings PDN_TCL]
if { [file exists $pdn] } {
  set text [read [set file [open $pdn]]]
  close $file
  result [regexp "define_pdn_grid\[^\n\]*-pins\\s+\\\{?$supply_layer\\M" $text] supply_setting "core grid in $pdn names pins on $supply_layer"
} else {
  result 0 supply_setting "grid script '$pdn' not found"
}

# ---------------------------------------------------------------------------
# Routing layer limit
# ---------------------------------------------------------------------------
result [expr { [dict get $settings MAX_ROUTING_LAYER] eq $routing_limit }] routing_setting \
  "MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER], limit $routing_limit"

# Wires of signal nets, read from the DEF itself
set limit_level [[$tech findLayer $routing_limit] getRoutingLevel]
set file [open $::env(CHECK_DEF)]
set in_nets 0
set segments 0
set above {}
while { [gets $file line] >= 0 } {
  if { [regexp {^NETS } $line] } { set in_nets 1 }
  if { [regexp {^END NETS} $line] } { break }
  if { !$in_nets } continue
  foreach {- layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $line] {
    incr segments
    set level [[$tech findLayer $layer] getRoutingLevel]
    if { $level > $limit_level } { lappend above $line }
  }
}
close $file
if { $segments == 0 } {
  puts "NOTE routing_wires: the DEF holds no signal routing, so only the setting holds the limit"
} else {
  result [expr { [llength $above] == 0 }] routing_wires "$segments signal segments, [llength $above] above $routing_limit"
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# A chain runs from scan_in[i] through buffers to a scan input (SI), then
# from that flip-flop's output on to the next, and ends at scan_out[i].
proc scan_successors { net } {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while { [llength $pending] } {
    set pending [lassign $pending current]
    if { [dict exists $seen [$current getName]] } continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if { [string match scan_out* [$bterm getName]] } { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI" } {
        lappend found [list flop $inst]
      } elseif { [regexp {^(BUF|HB|INV|CKINVDC)} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } { lappend pending [$output getNet] }
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } { incr scan_flops }
}

set lengths {}
set traced 0
for { set chain 0 } { $chain < $scan_chains } { incr chain } {
  set start [$block findBTerm "scan_in\[$chain\]"]
  if { $start eq "NULL" || [$start getNet] eq "NULL" } {
    result 0 scan_chain "chain $chain has no scan_in\[$chain\]"
    continue
  }
  set net [$start getNet]
  set length 0
  set end ""
  while 1 {
    set next [scan_successors $net]
    if { [llength $next] != 1 } {
      set end "[llength $next] successors after $length flip-flops"
      break
    }
    lassign [lindex $next 0] kind item
    if { $kind eq "port" } {
      set end $item
      break
    }
    incr length
    if { $length > $scan_flops } {
      set end "a loop"
      break
    }
    set output [$item findITerm QN]
    if { [$output getNet] eq "NULL" } {
      set end "an open output at [$item getName]"
      break
    }
    set net [$output getNet]
  }
  result [expr { $end eq "scan_out\[$chain\]" }] scan_chain "chain $chain: $length flip-flops, ends at $end"
  lappend lengths $length
  incr traced $length
}
set inputs 0
foreach bterm [$block getBTerms] {
  if { [string match scan_in* [$bterm getName]] } { incr inputs }
}
result [expr { $inputs == $scan_chains }] scan_ports "$inputs scan inputs, $scan_chains chains designed"
result [expr { $traced == $scan_flops }] scan_coverage "$traced of $scan_flops scan flip-flops on the chains"
if { [llength $lengths] == $scan_chains && [tcl::mathfunc::min {*}$lengths] > 0 } {
  set spread [expr { 100.0 * ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / [tcl::mathfunc::min {*}$lengths] }]
  result [expr { $spread <= $chain_spread_pct }] scan_balance [format "lengths %s, spread %.2f%%, limit %.1f%%" $lengths $spread $chain_spread_pct]
} else {
  result 0 scan_balance "lengths '$lengths' can't be compared"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if { $failures } {
  puts "CHECK FAILED: $failures failures"
  exit 1
}
puts "CHECK PASSED"
exit 0
