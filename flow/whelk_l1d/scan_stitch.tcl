# ---------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains of the top, stitched by place
# ---------------------------------------------------------------------------
# Chain c enters at scan_in[c], which the RTL already wires to its bank's
# scan input, and leaves the bank at the matching scan_out pin. From there a
# lockup latch leads into a segment of top flip-flops near that bank, and
# the last of them drives scan_out[c]. Every top segment has the same length
# to within one flip-flop. The scan flip-flop has only QN, so every stage
# inverts, which the patterns allow for.
#
# Stitched after the skip-io placement, the chains came out three times
# longer, because the flow places every cell afresh once the ports are
# placed. Stitched after the timing-driven placement, each chain also ends
# beside its scan output, which the port budget needs.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set ::scan_latch_master  [$db findMaster DLLx1_ASAP7_75t_R]
set ::scan_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# ===========================================================================
# Connectivity
# ===========================================================================

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc scan_is_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Source of a clock net, through buffers and inverters
proc scan_clock_root { net } {
  set parity 0
  while {1} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} { return "[$net getName] $parity" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} { return "[$inst getName] $parity" }
    if {[string match INV* $master]} { set parity [expr {1 - $parity}] }
    set net [[$inst findITerm A] getNet]
  }
}

# First load past any buffers
proc scan_first_load { net } {
  while {1} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
        if {[scan_is_buffer $inst]} {
          set next [[$inst findITerm Y] getNet]
        } else {
          return $iterm
        }
      }
    }
    if {$next eq "NULL"} { return NULL }
    set net $next
  }
}

proc scan_distance { x0 y0 x1 y1 } {
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# Units ordered by nearest neighbour, starting from a point
proc scan_nearest_order { units x y } {
  set order {}
  while {[llength $units] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach unit $units {
      set distance [scan_distance $x $y [dict get $unit x] [dict get $unit y]]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $units $best]
    lappend order $unit
    set units [lreplace $units $best $best]
    set x [dict get $unit x]
    set y [dict get $unit y]
  }
  return $order
}

# Units ordered by nearest neighbour, but with the one nearest the end last
proc scan_path_order { units x y end } {
  if {[llength $end] == 0 || [llength $units] < 2} {
    return [scan_nearest_order $units $x $y]
  }
  set best 0
  set best_distance -1
  set index 0
  foreach unit $units {
    set distance [scan_distance {*}$end [dict get $unit x] [dict get $unit y]]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set last [lindex $units $best]
  return [concat [scan_nearest_order [lreplace $units $best $best] $x $y] [list $last]]
}

# Centre of a placed port, or nothing before the ports are placed
proc scan_port_location { name } {
  foreach bpin [[[ord::get_db_block] findBTerm $name] getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE" && [llength [$bpin getBoxes]] > 0} {
      set box [$bpin getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}

# Units ordered in bands across the longer side of their box, serpentine
proc scan_band_order { units band } {
  set xs [lmap unit $units { dict get $unit x }]
  set ys [lmap unit $units { dict get $unit y }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width > $height} {
    set across x
    set along  y
  } else {
    set across y
    set along  x
  }
  set keyed {}
  foreach unit $units {
    set row [expr {[dict get $unit $across] / $band}]
    set position [expr {$row % 2 ? -[dict get $unit $along] : [dict get $unit $along]}]
    lappend keyed [list $row $position $unit]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed { lindex $entry 2 }]
}

proc scan_output_net { inst } {
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  return [$output getNet]
}

proc scan_place { inst x y } {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Lockup latch, transparent while its clock is low, so the stage behind it
# takes the launching clock's data half a period late
proc scan_lockup { name data clock x y } {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block $::scan_latch_master $name]
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect $clock
  set output [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $output
  scan_place $latch $x $y
  return $output
}

# ===========================================================================
# Chains, their banks and their pins
# ===========================================================================

set chains 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*} [$bterm getName]]} { incr chains }
}
set chain_bank   {}
set chain_output {}
set bank_clock   {}
set bank_pins    {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set entry [scan_first_load [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  if {$entry eq "NULL" || ![[[$entry getInst] getMaster] isBlock]} {
    error "scan_in\[$chain\] reaches no block's scan input"
  }
  set bank [$entry getInst]
  if {![regexp {^scan_in\[([0-9]+)\]$} [[$entry getMTerm] getName] -> index]} {
    error "scan_in\[$chain\] reaches [$bank getName]/[[$entry getMTerm] getName]"
  }
  set output [$bank findITerm "scan_out\[$index\]"]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "[$bank getName]_scan_out_$index"]
  }
  lappend chain_bank [$bank getName]
  lappend chain_output $output
  dict set bank_clock [$bank getName] [[$bank findITerm clk] getNet]
  dict lappend bank_pins [$bank getName] [lrange [$output getAvgXY] 1 2]
}

# Bank pins' centre, where each bank's segments start
set bank_centre {}
dict for {bank pins} $bank_pins {
  set x [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 0 }]] / [llength $pins]}]
  set y [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 1 }]] / [llength $pins]}]
  dict set bank_centre $bank [list $x $y]
}
set banks [lsort -dictionary [dict keys $bank_centre]]

# ===========================================================================
# Scan flip-flops by clock domain, synchronizer stages paired
# ===========================================================================
# A synchronizer's first stage is followed in its chain by its own second
# stage, so that it feeds nothing but that flip-flop and never ends a chain.

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "[$inst getName] is already stitched"
  }
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "[$inst getName] is not placed"
  }
  dict set flops [$inst getName] $inst
}

set stems {}
foreach name [dict keys $flops] {
  regexp {^[^$]*} $name stem
  dict set stems $stem $name
}
set first_stages {}
set second_stages {}
foreach name [dict keys $flops] {
  if {![regexp {^(.*_sync)\.meta(\\\[[0-9]+\\\])?(\$.*)?$} $name -> wrapper bit]} continue
  if {![dict exists $stems "$wrapper.q$bit"]} { error "no second stage for $name" }
  set partner [dict get $stems "$wrapper.q$bit"]
  dict set first_stages $name $partner
  dict set second_stages $partner $name
}

set main_domain [scan_clock_root [dict get $bank_clock [lindex $banks 0]]]
set domains {}
dict for {name inst} $flops {
  if {[dict exists $second_stages $name]} continue
  set cells [list $inst]
  if {[dict exists $first_stages $name]} {
    lappend cells [dict get $flops [dict get $first_stages $name]]
  }
  lassign [$inst getLocation] x y
  set domain [scan_clock_root [[$inst findITerm CLK] getNet]]
  dict lappend domains $domain [dict create x $x y $y cells $cells weight [llength $cells]]
}
if {![dict exists $domains $main_domain]} { error "no scan flip-flop on the banks' clock $main_domain" }

# A lockup latch can't hand over to a falling-edge flip-flop, and the top
# has none to scan.
foreach domain [dict keys $domains] {
  if {[lindex $domain 1]} { error "scan flip-flops on the falling edge of [lindex $domain 0]" }
}

# ===========================================================================
# Segment lengths
# ===========================================================================

set total [llength [dict keys $flops]]
set room {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend room [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
}
set parts [lrepeat $chains {}]

# Chains of a bank, the last first
proc scan_bank_chains { bank } {
  set list {}
  set chain 0
  foreach name $::scan_chain_bank {
    if {$name eq $bank} { lappend list $chain }
    incr chain
  }
  return [lreverse $list]
}
set ::scan_chain_bank $chain_bank

# ===========================================================================
# Other clock domains, kept together on the chains of their nearest bank
# ===========================================================================
# Domains besides the banks' own are few flip-flops, so each one fills whole
# segments where it can and meets the banks' domain at one lockup latch.

foreach domain [lsort [dict keys $domains]] {
  if {$domain eq $main_domain} continue
  set units [dict get $domains $domain]
  set x [expr {[tcl::mathop::+ {*}[lmap unit $units { dict get $unit x }]] / [llength $units]}]
  set y [expr {[tcl::mathop::+ {*}[lmap unit $units { dict get $unit y }]] / [llength $units]}]
  set nearest [lsort -integer -index 1 [lmap bank $banks {
    list $bank [scan_distance $x $y {*}[dict get $bank_centre $bank]]
  }]]
  set targets {}
  foreach entry $nearest {
    lappend targets {*}[scan_bank_chains [lindex $entry 0]]
  }
  set units [scan_nearest_order $units {*}[dict get $bank_centre [lindex $nearest 0 0]]]
  foreach unit $units {
    set placed 0
    foreach chain $targets {
      if {[lindex $room $chain] >= [dict get $unit weight]} {
        lset room $chain [expr {[lindex $room $chain] - [dict get $unit weight]}]
        lset parts $chain [concat [lindex $parts $chain] [list [list $domain $unit]]]
        set placed 1
        break
      }
    }
    if {!$placed} { error "no room for the $domain domain" }
  }
  puts "Domain $domain: [llength $units] units near [lindex $nearest 0 0]."
}

# ===========================================================================
# Banks' domain, each flip-flop to a bank with room
# ===========================================================================
# Most of the top's flip-flops sit near a few banks, so the nearest bank
# with room leaves the far banks' chains the leftovers of the whole die. A
# price on each full bank instead, raised until no more flip-flops choose it
# than it has room for, gives the assignment of least total distance. The
# flip-flops then go to the bank of least distance and price, synchronizer
# pairs first, then those with most to lose by their second choice.

set bank_room {}
foreach bank $banks {
  set sum 0
  foreach chain [scan_bank_chains $bank] { incr sum [lindex $room $chain] }
  dict set bank_room $bank $sum
}

set units [dict get $domains $main_domain]
set distances [lmap unit $units {
  lmap bank $banks { scan_distance [dict get $unit x] [dict get $unit y] {*}[dict get $bank_centre $bank] }
}]
set weights [lmap unit $units { dict get $unit weight }]
set prices  [lrepeat [llength $banks] 0]
set numbers [lsearch -all $banks *]

proc scan_cheapest { distance prices } {
  set best 0
  set best_cost -1
  set index 0
  foreach d $distance p $prices {
    if {$best_cost < 0 || $d + $p < $best_cost} {
      set best $index
      set best_cost [expr {$d + $p}]
    }
    incr index
  }
  return $best
}

set members [lrepeat [llength $banks] {}]
set loads   [lrepeat [llength $banks] 0]
set index 0
foreach distance $distances weight $weights {
  set bank [scan_cheapest $distance $prices]
  lset members $bank [concat [lindex $members $bank] $index]
  lset loads $bank [expr {[lindex $loads $bank] + $weight}]
  incr index
}
set capacities [lmap bank $banks { dict get $bank_room $bank }]

# Each raise goes one database unit past the margin, so the prices settle
# at the least total distance. A step of 0.1 um had not settled after
# 20,000 rounds, because the flip-flops it pushes out overfill other banks.
set step 1
for {set round 0} {$round < 10000} {incr round} {
  set full -1
  set excess 0
  foreach load $loads capacity $capacities bank $numbers {
    if {$load - $capacity > $excess} {
      set excess [expr {$load - $capacity}]
      set full $bank
    }
  }
  # A bank one over may hold a synchronizer pair, which no price can split.
  if {$excess <= 1} break

  # The price that moves just enough flip-flops out of the full bank
  set margins {}
  foreach member [lindex $members $full] {
    set distance [lindex $distances $member]
    set own [expr {[lindex $distance $full] + [lindex $prices $full]}]
    set other -1
    foreach d $distance p $prices bank $numbers {
      if {$bank != $full && ($other < 0 || $d + $p < $other)} { set other [expr {$d + $p}] }
    }
    lappend margins [list [expr {$other - $own}] [lindex $weights $member]]
  }
  set moved 0
  foreach margin [lsort -integer -index 0 $margins] {
    incr moved [lindex $margin 1]
    if {$moved >= $excess} break
  }
  lset prices $full [expr {[lindex $prices $full] + [lindex $margin 0] + $step}]

  set staying {}
  foreach member [lindex $members $full] {
    set bank [scan_cheapest [lindex $distances $member] $prices]
    if {$bank == $full} {
      lappend staying $member
    } else {
      lset members $bank [concat [lindex $members $bank] $member]
      lset loads $bank [expr {[lindex $loads $bank] + [lindex $weights $member]}]
      lset loads $full [expr {[lindex $loads $full] - [lindex $weights $member]}]
    }
  }
  lset members $full $staying
}
puts "Bank prices after $round rounds: [lmap price $prices { ord::dbu_to_microns $price }] um."

set ranked {}
foreach unit $units distance $distances {
  set costs [lsort -integer -index 1 [lmap bank $banks d $distance p $prices { list $bank [expr {$d + $p}] }]]
  set regret [expr {[lindex $costs 1 1] - [lindex $costs 0 1]}]
  if {[dict get $unit weight] > 1} { set regret [expr {1 << 40}] }
  lappend ranked [list $regret [lmap cost $costs { lindex $cost 0 }] $unit]
}
set ranked [lsort -integer -decreasing -index 0 $ranked]

set bank_units {}
set nearest_count {}
foreach bank $banks {
  dict set bank_units $bank {}
  dict set nearest_count $bank 0
}
foreach unit $units distance $distances {
  dict incr nearest_count [lindex $banks [scan_cheapest $distance [lrepeat [llength $banks] 0]]] [dict get $unit weight]
}
foreach entry $ranked {
  lassign $entry regret preference unit
  set placed 0
  foreach bank $preference {
    if {[dict get $bank_room $bank] >= [dict get $unit weight]} {
      dict set bank_room $bank [expr {[dict get $bank_room $bank] - [dict get $unit weight]}]
      dict lappend bank_units $bank $unit
      set placed 1
      break
    }
  }
  if {!$placed} { error "no bank has room for a scan flip-flop" }
}
foreach bank $banks {
  set taken [tcl::mathop::+ 0 {*}[lmap unit [dict get $bank_units $bank] { dict get $unit weight }]]
  puts "Bank $bank: [dict get $nearest_count $bank] flip-flops nearest, $taken taken."
}

# Each bank's flip-flops in bands, cut into its chains in turn
set band [expr {10 * $dbu}]
foreach bank $banks {
  set units [dict get $bank_units $bank]
  if {[llength $units] == 0} continue
  set queue [scan_band_order $units $band]
  set deferred {}
  foreach chain [lsort -integer [scan_bank_chains $bank]] {
    set left [lindex $room $chain]
    set taken {}
    set pending [concat $deferred $queue]
    set deferred {}
    set queue {}
    foreach unit $pending {
      if {$left >= [dict get $unit weight]} {
        lappend taken $unit
        incr left -[dict get $unit weight]
      } elseif {$left > 0} {
        lappend deferred $unit
      } else {
        lappend queue $unit
      }
    }
    set queue [concat $deferred $queue]
    set deferred {}
    lset room $chain $left
    lset parts $chain [concat [lmap unit $taken { list $main_domain $unit }] [lindex $parts $chain]]
  }
  if {[llength $queue] > 0} { error "[llength $queue] units of $bank left over" }
}

# ===========================================================================
# Stitching
# ===========================================================================

# Net feeding a scan output port, freed of its constant driver
proc scan_port_net { name } {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  while {1} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} { return $net }
    set inst [$driver getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      $driver disconnect
      set used 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
      }
      if {!$used} { odb::dbInst_destroy $inst }
      return $net
    }
    if {![scan_is_buffer $inst]} { error "$name is driven by [$inst getName]" }
    set net [[$inst findITerm A] getNet]
  }
}

set halo [expr {3 * $dbu}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set bank [$block findInst [lindex $chain_bank $chain]]
  set output [lindex $chain_output $chain]

  # Lockup latch beside the bank's pin, outside its halo
  lassign [lrange [$output getAvgXY] 1 2] x y
  set box [$bank getBBox]
  set edges [list \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $halo}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $halo}]] \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $halo}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $halo}] $y]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] -> latch_x latch_y
  set latches 0
  set previous [scan_lockup "scan_lockup_${chain}_$latches" [$output getNet] \
                  [[$bank findITerm clk] getNet] $latch_x $latch_y]
  set previous_domain ""
  set previous_clock ""
  incr latches

  # Each domain's flip-flops in a path from the bank's pin, the last domain's
  # ending nearest the scan output, to keep that port's path short
  set groups {}
  foreach entry [lindex $parts $chain] {
    dict lappend groups [lindex $entry 0] [lindex $entry 1]
  }
  set ordered {}
  set x $latch_x
  set y $latch_y
  set group_count 0
  dict for {domain units} $groups {
    incr group_count
    set end [expr {$group_count == [dict size $groups] ? [scan_port_location "scan_out\[$chain\]"] : {}}]
    foreach unit [scan_path_order $units $x $y $end] {
      lappend ordered [list $domain $unit]
      set x [dict get $unit x]
      set y [dict get $unit y]
    }
  }

  set length 0
  foreach entry $ordered {
    lassign $entry domain unit
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set previous [scan_lockup "scan_lockup_${chain}_$latches" $previous $previous_clock \
                      [dict get $unit x] [dict get $unit y]]
      incr latches
    }
    foreach inst [dict get $unit cells] {
      [$inst findITerm SI] connect $previous
      set previous [scan_output_net $inst]
      set previous_clock [[$inst findITerm CLK] getNet]
      incr length
    }
    set previous_domain $domain
    set last $inst
  }

  # The last stage drives the scan output through a buffer of its own.
  set port_net [scan_port_net "scan_out\[$chain\]"]
  set buffer [odb::dbInst_create $block $::scan_buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  scan_place $buffer {*}[$last getLocation]
  puts "Chain $chain: [$bank getName], $length top flip-flops, $latches lockup latches."
}
