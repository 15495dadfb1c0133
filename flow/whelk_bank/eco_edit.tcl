# ---------------------------------------------------------------------------
# eco_edit.tcl  Database edits of the functional ECO
# ---------------------------------------------------------------------------
# The patch written from the new netlist calls eco_cell, eco_register,
# eco_point and eco_remove_register, and defines eco_late_patch, which the
# layout calls after its repair. A net is named in it as {net NAME} (a
# net of the routed bank), {new NAME} (made here), {port NAME} or
# {register NAME} (that register's output).

proc eco_block {} { ord::get_db_block }

# Names of the database
# The release's cells and nets hold the names that the netlist reader gave
# them, with brackets escaped unless the name is a bus bit. Every cell and
# net that the ECO makes follows that rule, or the DEF, netlist and
# parasitics would name it in different ways.
proc eco_escape { name } {
  string map {\[ \\\[ \] \\\]} $name
}

proc eco_inst_name { name } { eco_escape $name }

proc eco_net_name { name } {
  if { [regexp {^[A-Za-z_][A-Za-z0-9_$]*\[[0-9]+\]$} $name] } { return $name }
  eco_escape $name
}

proc eco_error { message } { utl::error FLW 960 $message }

# ---------------------------------------------------------------------------
# State of the release
# ---------------------------------------------------------------------------
# Each signal net's pins, masters and places, to tell the nets that the ECO
# touches from those it leaves alone
proc eco_net_signature { net } {
  set items {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend items [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                     {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] { lappend items [$bterm getName] }
  return [lsort $items]
}

proc eco_snapshot {} {
  set ::eco_release [dict create]
  foreach inst [[eco_block] getInsts] {
    dict set ::eco_release [$inst getName] [list [$inst getPlacementStatus] [$inst isDoNotTouch] [[$inst getMaster] getName] \
                                              [$inst getLocation] [$inst getOrient]]
  }
  set ::eco_signatures [eco_signatures]
  set ::eco_dead {}
  set ::eco_removed 0
  set ::eco_removed_names {}
  set ::eco_new_registers {}
}

proc eco_is_new { inst } { expr { ![dict exists $::eco_release [$inst getName]] } }

# Release cells are held and locked in place for repair, which then only
# adds buffers and sizes the ECO's own cells.
proc eco_mark_release {} {
  foreach inst [[eco_block] getInsts] {
    if { [eco_is_new $inst] } continue
    $inst setDoNotTouch 1
    if { [$inst getPlacementStatus] eq "PLACED" } { $inst setPlacementStatus LOCKED }
  }
}

proc eco_unmark_release {} {
  foreach inst [[eco_block] getInsts] {
    if { [eco_is_new $inst] } continue
    lassign [dict get $::eco_release [$inst getName]] status touch
    $inst setDoNotTouch $touch
    $inst setPlacementStatus $status
  }
}

# ---------------------------------------------------------------------------
# Clock leaves
# ---------------------------------------------------------------------------
# Leaves of the release's clock tree whose far registers the ECO moves to a
# nearer leaf. clknet_leaf_60 clocks two groups of MSHR registers, one
# beside its buffer and one 20 to 24 um west of it, which are the bank's
# latest registers (186.0 ps at SS in release 1.1, 8 ps after any other
# clock pin). The
# ECO's wires beside that route raised its extracted load from 14.6 to
# 18.5 fF and those registers' arrival to 188.1 ps, so that the bank's skew
# with derates rose from 39.0 to 41.4 ps against its 40 ps share of the
# clock budget. Sizing the buffer up (BUFx16f) made it 45.1 ps, since the
# net was then routed anew. Each register farther than the distance below
# from the leaf's buffer joins the leaf of the nearest release register on
# another leaf; in the routed release those registers keep at least 50 ps
# of setup and 31 ps of hold slack, against the 10 ps or so that they move.
set ::eco_clock_leaves {clknet_leaf_60_clk_leaf_data_west7160}
set ::eco_clock_reach 15.0
set ::eco_clock_moved {}

proc eco_rejoin_far {} {
  set block [eco_block]
  set units [$block getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if { [eco_is_new $inst] || ![string match SDFH* [[$inst getMaster] getName]] } continue
    lappend flops $inst
  }
  foreach name $::eco_clock_leaves {
    set net [$block findNet $name]
    if { $net eq "NULL" } { eco_error "The bank has no clock leaf $name." }
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
    }
    if { $driver eq {} } { eco_error "The clock leaf $name has no driver." }
    lassign [$driver getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } continue
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      if { (abs($x - $driver_x) + abs($y - $driver_y)) / double($units) <= $::eco_clock_reach } continue
      set best {}
      foreach other $flops {
        set other_net [[$other findITerm CLK] getNet]
        if { $other_net eq "NULL" || [$other_net getName] eq $name || ![string match clknet_leaf_* [$other_net getName]] } continue
        lassign [$other getLocation] other_x other_y
        set distance [expr { abs($other_x - $x) + abs($other_y - $y) }]
        if { $best eq {} || $distance < [lindex $best 0] } { set best [list $distance $other_net] }
      }
      if { $best eq {} } { eco_error "No other clock leaf for [$inst getName]." }
      $iterm disconnect
      $iterm connect [lindex $best 1]
      lappend ::eco_clock_moved $inst
      utl::info FLW 972 "[$inst getName] leaves $name for [[lindex $best 1] getName]."
    }
  }
}

# ---------------------------------------------------------------------------
# Boundary of the bank
# ---------------------------------------------------------------------------
# The top was closed against release 1.1's timing views of the bank, and its
# layout stays. The nets on the bank's boundary paths (from an input port to
# the first register or macro, and from the last one to an output port) are
# therefore held while hold repair runs, where every cell on them is the
# release's, so that it pads none of them and the views' hold and setup arcs
# stay those of the release. A hold buffer that it put on the path from
# scan_in[1] had cost the top 26 ps of setup into bank 2. Setup repair may
# still buffer them: held there too, they left the bank 5.3 ps short of
# setup on paths from req_valid into the ECO's registers.
proc eco_stage_end { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] } { return 1 }
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK" } { return 1 }
  }
  return 0
}

proc eco_boundary_nets {} {
  set block [eco_block]
  set seen [dict create]
  set work {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } continue
    if { [dict exists $seen [$net getName]] } continue
    dict set seen [$net getName] $net
    lappend work [list $net [$bterm getIoType]]
  }
  for { set i 0 } { $i < [llength $work] } { incr i } {
    lassign [lindex $work $i] net direction
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { $direction eq "INPUT" } {
        if { ![$iterm isInputSignal] || [eco_stage_end $inst] } continue
        set next [lmap term [$inst getITerms] { expr { [$term isOutputSignal] ? [$term getNet] : [continue] } }]
      } else {
        if { ![$iterm isOutputSignal] || [eco_stage_end $inst] } continue
        set next [lmap term [$inst getITerms] { expr { [$term isInputSignal] ? [$term getNet] : [continue] } }]
      }
      foreach other $next {
        if { $other eq "NULL" || [$other getSigType] ne "SIGNAL" || [dict exists $seen [$other getName]] } continue
        dict set seen [$other getName] $other
        lappend work [list $other $direction]
      }
    }
  }
  return [dict values $seen]
}

proc eco_hold_boundary {} {
  set ::eco_held_nets {}
  foreach net [eco_boundary_nets] {
    if { [$net isDoNotTouch] } continue
    set release 1
    foreach iterm [$net getITerms] {
      if { [eco_is_new [$iterm getInst]] } { set release 0; break }
    }
    if { !$release } continue
    $net setDoNotTouch 1
    lappend ::eco_held_nets $net
  }
  utl::info FLW 973 "[llength $::eco_held_nets] release nets on the bank's boundary paths held for hold repair."
}

proc eco_free_boundary {} {
  foreach net $::eco_held_nets { $net setDoNotTouch 0 }
  set ::eco_held_nets {}
}

# ---------------------------------------------------------------------------
# Nets of the patch
# ---------------------------------------------------------------------------
proc eco_is_buffer { inst } {
  regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]
}

proc eco_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return NULL
}

proc eco_net { reference } {
  set block [eco_block]
  lassign $reference kind name
  switch $kind {
    net {
      set net [$block findNet [eco_net_name $name]]
      if { $net eq "NULL" } { eco_error "The routed bank has no net $name." }
    }
    new {
      set net [$block findNet [eco_net_name $name]]
      if { $net eq "NULL" } { set net [odb::dbNet_create $block [eco_net_name $name]] }
    }
    port {
      set bterm [$block findBTerm $name]
      if { $bterm eq "NULL" } { eco_error "The bank has no port $name." }
      set net [$bterm getNet]
      # Past the buffers that the layout put on the port alone
      while { 1 } {
        set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
        if { [llength $loads] != 1 || ![eco_is_buffer [[lindex $loads 0] getInst]] } break
        set net [[eco_output [[lindex $loads 0] getInst]] getNet]
      }
    }
    register {
      set inst [$block findInst [eco_inst_name $name]]
      if { $inst eq "NULL" } { eco_error "The bank has no register $name." }
      set output [$inst findITerm QN]
      set net [$output getNet]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block [eco_net_name eco1_q_$name]]
        $output connect $net
      }
    }
    default { eco_error "Unknown net reference $reference." }
  }
  return $net
}

proc eco_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } { eco_error "No cell $name in the libraries." }
  return $master
}

proc eco_cell { name master connections } {
  set inst [odb::dbInst_create [eco_block] [eco_master $master] [eco_inst_name $name]]
  foreach {pin reference} $connections {
    [$inst findITerm $pin] connect [eco_net $reference]
  }
}

# A new register is the scan twin of the synthesized one. Clock, scan
# enable and scan input are joined once it is placed.
proc eco_register { name master } {
  if { ![regexp {^(?:DFFHQN|SDFH)x([1-4])_ASAP7_75t_(L|R|SL)$} $master -> size flavour] } {
    eco_error "Register $name is a $master, which has no scan twin here."
  }
  set inst [odb::dbInst_create [eco_block] [eco_master SDFHx${size}_ASAP7_75t_$flavour] [eco_inst_name $name]]
  [$inst findITerm QN] connect [odb::dbNet_create [eco_block] [eco_net_name eco1_q_$name]]
  lappend ::eco_new_registers $inst
}

# Drive a changed point, or a pin inside its cone, from the new cone; the
# old net is swept later
proc eco_point { kind name pin reference } {
  set block [eco_block]
  set source [eco_net $reference]
  switch $kind {
    register - macro - pin {
      set inst [$block findInst [eco_inst_name $name]]
      if { $inst eq "NULL" } { eco_error "The bank has no cell $name." }
      set iterm [$inst findITerm $pin]
      if { $iterm eq "NULL" } { eco_error "$name has no pin $pin." }
      if { [$iterm getNet] ne "NULL" } {
        lappend ::eco_dead [list net [[$iterm getNet] getName]]
        $iterm disconnect
      }
      $iterm connect $source
    }
    output {
      set net [[$block findBTerm $name] getNet]
      set driver {}
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } { set driver $iterm }
      }
      if { $driver ne {} && [eco_is_buffer [$driver getInst]] } {
        set input [lindex [lmap iterm [[$driver getInst] getITerms] \
                             { expr { [$iterm isInputSignal] ? $iterm : [continue] } }] 0]
        lappend ::eco_dead [list net [[$input getNet] getName]]
        $input disconnect
        $input connect $source
      } else {
        if { $driver ne {} } {
          $driver disconnect
          lappend ::eco_dead [list inst [[$driver getInst] getName]]
        }
        set buffer [odb::dbInst_create $block [eco_master BUFx2_ASAP7_75t_R] [eco_inst_name eco1_out_$name]]
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
      }
    }
    default { eco_error "Unknown point $kind." }
  }
}

# A removed register leaves its scan chain: its successor takes its scan input
proc eco_remove_register { name } {
  set inst [[eco_block] findInst [eco_inst_name $name]]
  if { $inst eq "NULL" } { eco_error "The bank has no register $name." }
  set previous [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  lassign [eco_scan_next $output] kind successor
  if { $kind eq "port" } {
    eco_error "Register $name ends its chain, which this script does not mend."
  }
  lappend ::eco_dead [list net [[$successor getNet] getName]]
  $successor disconnect
  $successor connect $previous
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND CLOCK} } {
      lappend ::eco_dead [list net [[$iterm getNet] getName]]
    }
  }
  lappend ::eco_removed_names [$inst getName]
  odb::dbInst_destroy $inst
  incr ::eco_removed

  # Logic that still reads the register does not depend on it, as the
  # comparison found, so a tie holds it until the sweep takes what is dead.
  if { $output ne "NULL" && ![eco_net_unloaded $output] } {
    set tie [odb::dbInst_create [eco_block] [eco_master TIELOx1_ASAP7_75t_R] [eco_inst_name eco1_tie_$name]]
    [$tie findITerm L] connect $output
  }
}

# ---------------------------------------------------------------------------
# Dead gates
# ---------------------------------------------------------------------------
# From the nets that lost a load, back through every cell whose outputs
# drive nothing. Registers, macros and cells without outputs stay.
proc eco_net_unloaded { net } {
  if { [llength [$net getBTerms]] } { return 0 }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { return 0 }
  }
  return 1
}

proc eco_sweep {} {
  set block [eco_block]
  set work $::eco_dead
  set swept 0
  while { [llength $work] } {
    lassign [lindex $work end] kind name
    set work [lrange $work 0 end-1]
    if { $kind eq "inst" } {
      set inst [$block findInst $name]
      if { $inst eq "NULL" } continue
      set insts [list $inst]
    } else {
      set net [$block findNet $name]
      if { $net eq "NULL" || ![eco_net_unloaded $net] } continue
      set insts {}
      foreach iterm [$net getITerms] { lappend insts [$iterm getInst] }
      if { [llength $insts] == 0 && [llength [$net getBTerms]] == 0 } {
        odb::dbNet_destroy $net
        continue
      }
    }
    foreach inst $insts {
      set master [$inst getMaster]
      if { [$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]] || [$inst isDoNotTouch] } continue
      set dead 1
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![eco_net_unloaded [$iterm getNet]] } { set dead 0 }
      }
      if { !$dead } continue
      set nets {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } { lappend nets [$net getName] }
      }
      if { ![eco_is_new $inst] } { lappend ::eco_removed_names [$inst getName] }
      odb::dbInst_destroy $inst
      incr swept
      foreach name [lsort -unique $nets] {
        set net [$block findNet $name]
        if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
          odb::dbNet_destroy $net
        } else {
          lappend work [list net $name]
        }
      }
    }
  }
  set ::eco_swept $swept
  utl::info FLW 961 "Removed $swept dead cells and $::eco_removed registers."
}

# ---------------------------------------------------------------------------
# Placement of the new cells
# ---------------------------------------------------------------------------
# The global placer places the new cells alone, timing-driven, with the
# release's locked in their places, then the legalizer fits them into free
# sites. Cells that a repair has placed already are only legalized.
proc eco_place_new { density } {
  set block [eco_block]
  set unplaced 0
  foreach inst [$block getInsts] {
    if { [eco_is_new $inst] && ![$inst isPlaced] } { incr unplaced }
  }
  set held {}
  foreach inst [$block getInsts] {
    if { ![eco_is_new $inst] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  if { $unplaced } {
    foreach inst [$block getInsts] {
      if { [eco_is_new $inst] && [$inst isPlaced] && [$inst getPlacementStatus] ne "LOCKED" } {
        $inst setPlacementStatus PLACED
      }
    }
    global_placement -density $density -timing_driven
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  utl::info FLW 962 "Placed $unplaced new cells."
}

# Cells of the late patch start at the mean place of the cells that share
# their signal nets, and the legalizer then fits them in.
proc eco_place_late {} {
  set placed 0
  foreach inst [[eco_block] getInsts] {
    if { ![eco_is_new $inst] || [$inst isPlaced] } continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if { $cell eq $inst || ![$cell isPlaced] } continue
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if { [llength $xs] == 0 } { eco_error "Late cell [$inst getName] has no placed neighbour." }
    $inst setLocation [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] \
                      [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
    $inst setPlacementStatus PLACED
    incr placed
  }
  utl::info FLW 971 "Placed $placed cells of the late patch."
}

# ---------------------------------------------------------------------------
# Clock and scan of new registers
# ---------------------------------------------------------------------------
# A new register takes the clock leaf net and scan enable net of the nearest
# release register, and comes just ahead of it in its scan chain.
# A new register joins the clock leaf and the scan chain of a release scan
# flip-flop near it. Of the nearest ones, the flip-flop whose leaf has the
# earliest latest arrival is taken, so that no new register loads a leaf
# that sets the bank's skew (the nearest alone had put two on
# clknet_leaf_60, below).
proc eco_leaf_latest { net } {
  set latest -1e30
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction == input"] {
    set time [get_property $pin arrival_max_rise]
    if { [string is double -strict $time] && abs($time) < 1e6 && $time > $latest } { set latest $time }
  }
  if { $latest == -1e30 } { eco_error "No clock arrival on the leaf [$net getName]." }
  return $latest
}

proc eco_join_registers { {candidates 16} } {
  set block [eco_block]
  set flops {}
  foreach other [$block getInsts] {
    if { [eco_is_new $other] || ![string match SDFH* [[$other getMaster] getName]] } continue
    lappend flops $other
  }
  foreach inst $::eco_new_registers {
    lassign [$inst getLocation] x y
    set near {}
    foreach other $flops {
      lassign [$other getLocation] other_x other_y
      lappend near [list [expr { abs($other_x - $x) + abs($other_y - $y) }] $other]
    }
    set best {}
    foreach item [lrange [lsort -integer -index 0 $near] 0 [expr { $candidates - 1 }]] {
      set other [lindex $item 1]
      set latest [eco_leaf_latest [[$other findITerm CLK] getNet]]
      if { $best eq {} || $latest < [lindex $best 0] } { set best [list $latest $other] }
    }
    set neighbour [lindex $best 1]
    [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
    [$inst findITerm SE] connect [eco_scan_enable $x $y]
    set scan_input [$neighbour findITerm SI]
    set chain [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $chain
    utl::info FLW 963 "[$inst getName] joins [[[$neighbour findITerm CLK] getNet] getName] (latest sink [format %.1f [lindex $best 0]] ps) ahead of [$neighbour getName]."
  }
}

# The nearest scan enable net of the scan enable tree with room for one more
# load: the scan rules allow 64 a net.
proc eco_scan_enable { x y } {
  set best {}
  foreach other [[eco_block] getInsts] {
    if { ![string match SDFH* [[$other getMaster] getName]] } continue
    set net [[$other findITerm SE] getNet]
    if { $net eq "NULL" || [llength [$net getITerms]] >= 63 } continue
    lassign [$other getLocation] other_x other_y
    set distance [expr { abs($other_x - $x) + abs($other_y - $y) }]
    if { $best eq {} || $distance < [lindex $best 0] } { set best [list $distance $net] }
  }
  if { $best eq {} } { eco_error "No scan enable net has room for another register." }
  return [lindex $best 1]
}

# Next scan input or scan output port that a net reaches through buffers
# and inverters
proc eco_scan_next { net } {
  set found {}
  set frontier [list $net]
  while { [llength $frontier] } {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if { [string match scan_out* [$bterm getName]] } { lappend found [list port $bterm] }
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI" } {
          lappend found [list flop $iterm]
        } elseif { [regexp {^(BUF|HB|INV)} $master] } {
          set output [[eco_output $inst] getNet]
          if { $output ne "NULL" } { lappend next $output }
        }
      }
    }
    set frontier $next
  }
  if { [llength $found] != 1 } { eco_error "The scan path from [$net getName] has [llength $found] ends." }
  return [lindex $found 0]
}

proc eco_next_stage { net } {
  lassign [eco_scan_next $net] kind end
  if { $kind eq "port" } { return {} }
  return [$end getInst]
}

# Chain lengths from each scan input, which must stay within 2% of each other
proc eco_check_chains {} {
  set block [eco_block]
  set lengths {}
  foreach bterm [$block getBTerms] {
    if { ![string match scan_in* [$bterm getName]] } continue
    set net [$bterm getNet]
    set length 0
    while { [set next [eco_next_stage $net]] ne {} } {
      incr length
      set net [[$next findITerm QN] getNet]
      if { $length > 100000 } { eco_error "The chain from [$bterm getName] loops." }
    }
    lappend lengths $length
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  utl::info FLW 964 "Scan chains of $shortest to $longest flip-flops: $lengths."
  if { $shortest == 0 || $longest > 1.02 * $shortest } { eco_error "Scan chains differ by more than 2%." }
}

# ---------------------------------------------------------------------------
# Sizes of release cells
# ---------------------------------------------------------------------------
# Release cells on the paths that miss setup are freed for one repair, which
# may size them but neither moves nor removes them. A cell that has grown
# into another release cell, a macro's halo or past its row then takes its
# master of the release again.
proc eco_failing_release { paths } {
  set block [eco_block]
  set cells {}
  foreach path [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if { $cell eq {} } continue
      set inst [$block findInst [get_full_name $cell]]
      if { $inst eq "NULL" || [eco_is_new $inst] } continue
      if { [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] || [lindex [dict get $::eco_release [$inst getName]] 1] } continue
      dict set cells [$inst getName] $inst
    }
  }
  return [dict values $cells]
}

proc eco_overlaps { box boxes } {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other name a0 b0 a1 b1
    if { $a0 < $x1 && $x0 < $a1 && $b0 < $y1 && $y0 < $b1 } { return $name }
  }
  return {}
}

proc eco_box { inst } {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc eco_fit_release {} {
  set block [eco_block]
  # Release cells and macro halos by row, and the rows' extents
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
  set taken [dict create]
  set resized {}
  set shifted 0
  foreach inst [$block getInsts] {
    if { [eco_is_new $inst] || ![$inst isPlaced] } continue
    lassign [eco_box $inst] x0 y0 x1 y1
    if { [[$inst getMaster] isBlock] } {
      set halo [$inst getHalo]
      if { $halo ne "NULL" } {
        set x0 [expr { $x0 - [$halo xMin] }]
        set y0 [expr { $y0 - [$halo yMin] }]
        set x1 [expr { $x1 + [$halo xMax] }]
        set y1 [expr { $y1 + [$halo yMax] }]
      }
      dict for {y extents} $rows {
        if { $y < $y1 && [lindex $extents 0 2] > $y0 } { dict lappend taken $y [list [$inst getName] $x0 $y0 $x1 $y1] }
      }
      continue
    }
    lassign [dict get $::eco_release [$inst getName]] status touch master location orient
    # Locked cells have been found off their places after a repair, so a
    # cell is unlocked to go back; eco_mark_release locks it again.
    if { [$inst getLocation] ne $location || [$inst getOrient] ne $orient } {
      if { [$inst getPlacementStatus] eq "LOCKED" } {
        $inst setPlacementStatus PLACED
        incr shifted
      }
      $inst setLocation {*}$location
      $inst setOrient $orient
      lassign [eco_box $inst] x0 y0 x1 y1
    }
    dict lappend taken $y0 [list [$inst getName] $x0 $y0 $x1 $y1]
    if { [[$inst getMaster] getName] ne $master } { lappend resized $inst }
  }
  set kept 0
  set restored 0
  foreach inst $resized {
    lassign [eco_box $inst] x0 y0 x1 y1
    set others [lmap item [expr { [dict exists $taken $y0] ? [dict get $taken $y0] : {} }] \
                  { expr { [lindex $item 0] eq [$inst getName] ? [continue] : $item } }]
    set inside 0
    if { [dict exists $rows $y0] } {
      foreach extent [dict get $rows $y0] {
        if { $x0 >= [lindex $extent 0] && $x1 <= [lindex $extent 1] } { set inside 1 }
      }
    }
    if { $inside && [eco_overlaps [list $x0 $y0 $x1 $y1] $others] eq {} } {
      incr kept
      continue
    }
    # Back to the release's master, which fitted before
    $inst setDoNotTouch 0
    $inst swapMaster [eco_master [lindex [dict get $::eco_release [$inst getName]] 2]]
    incr restored
  }
  eco_mark_release
  utl::info FLW 968 "Release cells resized in place: $kept kept, $restored restored for want of room; $shifted locked cells put back."
  return $kept
}

proc eco_size_release { paths margin } {
  set cells [eco_failing_release $paths]
  if { [llength $cells] == 0 } { return 0 }
  foreach inst $cells {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
  }
  repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_pin_swap -skip_remap -skip_gate_cloning \
    -skip_buffer_removal -skip_cell_moves -skip_placing_again
  eco_fit_release
}

# Area back from the release: a release cell outside the clock tree whose
# paths hold setup slack to spare takes a smaller size of its function and
# flavour, which always fits where it stands, until the cells come within
# the utilization goal. The repair that follows mends hold, which the
# lighter loads of their drivers can shorten.
proc eco_shrink_release { goal keep_slack } {
  set block [eco_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr { double([$core dx]) * [$core dy] / $units / $units }]
  set excess [expr { [eco_used_area] - $goal / 100.0 * $core_area }]
  if { $excess <= 0 } { return 0 }

  # Sizes of each function and flavour
  set sizes [dict create]
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if { ![regexp {^(.*?)x(\d+|p\d+)(p\d+)?f?_ASAP7_75t_(L|R|SL)$} [$master getName] -> base - - flavour] } continue
      dict lappend sizes ${base}_$flavour [list [expr { double([$master getWidth]) * [$master getHeight] / $units / $units }] $master]
    }
  }

  # Release cells by the area that the smallest size gives back
  set candidates {}
  foreach inst [$block getInsts] {
    if { [eco_is_new $inst] || [lindex [dict get $::eco_release [$inst getName]] 1] } continue
    set name [$inst getName]
    set master [$inst getMaster]
    if { ![regexp {^[A-Za-z0-9_]+$} $name] || [regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} [$master getName]] } continue
    if { ![regexp {^(.*?)x(\d+|p\d+)(p\d+)?f?_ASAP7_75t_(L|R|SL)$} [$master getName] -> base - - flavour] } continue
    set clock 0
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } { set clock 1 }
    }
    if { $clock } continue
    set area [expr { double([$master getWidth]) * [$master getHeight] / $units / $units }]
    set smaller [lsort -real -index 0 [lmap size [dict get $sizes ${base}_$flavour] \
                   { expr { [lindex $size 0] < $area - 1e-6 ? $size : [continue] } }]]
    if { [llength $smaller] } { lappend candidates [list [expr { $area - [lindex $smaller 0 0] }] $inst $smaller $area] }
  }

  set shrunk 0
  set saved 0.0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    if { $saved >= $excess } break
    lassign $candidate - inst smaller area
    set outputs [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    if { [llength $outputs] == 0 } continue
    set slack [tcl::mathfunc::min {*}[lmap pin $outputs { get_property $pin slack_max }]]
    if { $slack < $keep_slack } continue
    set original [$inst getMaster]
    set kept 0
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
    foreach size $smaller {
      $inst swapMaster [lindex $size 1]
      if { [tcl::mathfunc::min {*}[lmap pin $outputs { get_property $pin slack_max }]] >= $keep_slack } {
        set saved [expr { $saved + $area - [lindex $size 0] }]
        set kept 1
        break
      }
    }
    if { !$kept } { $inst swapMaster $original } else { incr shrunk }
    $inst setDoNotTouch 1
  }
  eco_fit_release
  utl::info FLW 970 "[format %.1f $saved] um2 back from $shrunk release cells by smaller sizes, of [format %.1f $excess] um2 over the goal of $goal%."
  return $shrunk
}

# Cells, taps and macros, as the floorplan check counts them
proc eco_used_area {} {
  set units [[eco_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[eco_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [regexp {^(FILL|DECAP)} $master] } continue
    set master [$inst getMaster]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $units / $units }]
  }
  return $area
}

# ---------------------------------------------------------------------------
# Changed nets
# ---------------------------------------------------------------------------
# Nets whose pins, masters or places changed lose their wires, so that the
# router takes them anew.
proc eco_signatures {} {
  set signatures [dict create]
  foreach net [[eco_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} } continue
    dict set signatures [$net getName] [eco_net_signature $net]
  }
  return $signatures
}

proc eco_changed_nets {} {
  set changed {}
  foreach net [[eco_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} } continue
    set name [$net getName]
    if { [dict exists $::eco_signatures $name] && [dict get $::eco_signatures $name] eq [eco_net_signature $net] } continue
    lappend changed $name
    if { [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] }
  }
  return $changed
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
proc eco_report_slack { stage } {
  puts "Timing $stage"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}

proc eco_summary { start_cells changed } {
  set new 0
  foreach inst [[eco_block] getInsts] {
    if { [eco_is_new $inst] && ![string match FILLER* [[$inst getMaster] getName]] && \
         ![string match DECAP* [[$inst getMaster] getName]] } { incr new }
  }
  set file [open $::env(ECO_CHANGED) w]
  puts $file [join [lsort $changed] \n]
  close $file

  # Release cells that the ECO removed, and the registers it added
  set file [open $::env(ECO_CELLS) w]
  foreach name [lsort $::eco_removed_names] { puts $file "removed $name" }
  foreach inst $::eco_new_registers { puts $file "register [$inst getName]" }
  foreach inst $::eco_clock_moved { puts $file "clock [$inst getName]" }
  close $file
  utl::info FLW 966 "ECO: $new new cells, [llength $::eco_removed_names] release cells removed, [llength $changed] nets rerouted."
}
