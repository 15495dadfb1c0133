# ---------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains of the bank, stitched by place
# ---------------------------------------------------------------------------
# The scan flip-flops are ordered along a path that snakes through bands of
# the bank, then cut into one chain for each scan_in port, of equal length
# to within one flip-flop. The scan flip-flop has only QN, so every stage
# inverts, which the patterns allow for. The RTL ties the scan outputs low;
# the tie cell behind each is taken off.

set block [ord::get_db_block]
set chains [llength [get_ports scan_in*]]

# A first placement, since the pins are fixed and the flow makes none here
global_placement -skip_io -density $::env(PLACE_DENSITY)
set band [ord::microns_to_dbu 10.0]

# Scan flip-flops by place
set flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } continue
  lassign [$inst getLocation] x y
  set row [expr { $y / $band }]
  set along [expr { $row % 2 ? -$x : $x }]
  lappend flops [list $row $along $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]

# Net of a port, freed of its constant driver
proc scan_port_net { name } {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
      set tie [$iterm getInst]
      $iterm disconnect
      odb::dbInst_destroy $tie
    }
  }
  return $net
}

for { set chain 0 } { $chain < $chains } { incr chain } {
  set first [expr { $chain * $count / $chains }]
  set last  [expr { ($chain + 1) * $count / $chains - 1 }]
  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  foreach entry [lrange $flops $first $last] {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if { [$output getNet] eq "NULL" } {
      $output connect [odb::dbNet_create $block [$inst getName]_scan]
    }
    set previous [$output getNet]
  }

  # The last stage drives the scan output through a buffer of its own.
  set out [scan_port_net scan_out\[$chain\]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out
  lassign [[lindex $flops $last 2] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "Chain $chain: [expr { $last - $first + 1 }] flip-flops."
}
