# ---------------------------------------------------------------------------
# clock_tree.tcl  Core clock trunk, spine distribution and bank branches
# ---------------------------------------------------------------------------
source $::env(NET_LAYERS_TCL)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Floorplan
set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set port_box   [$clock_port getBBox]
set port_x     [expr {0.5 * ([$port_box xMin] + [$port_box xMax]) / $dbu}]
set port_y     [expr {0.5 * ([$port_box yMin] + [$port_box yMax]) / $dbu}]
set die_y0     [expr {double([$die yMin]) / $dbu}]
set die_y1     [expr {double([$die yMax]) / $dbu}]
set die_ymid   [expr {0.5 * ($die_y0 + $die_y1)}]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_bank_([0-9]+)$} [$inst getName] -> index]} {
    dict set banks $index $inst
  }
}
if {[dict size $banks] != 8} {
  error "clock_tree.tcl: found [dict size $banks] bank instances, expected 8"
}

# Bank clock pins, spine and the centre of the pins
set spine_y0 $die_y0
set spine_y1 $die_y1
set south_edge $die_y1
set pin_x_sum 0.0
dict for {index inst} $banks {
  set box [[$inst findITerm clk] getBBox]
  set pin_x [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}]
  set pin_y [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]
  dict set bank_pin $index [list $pin_x $pin_y]
  set pin_x_sum [expr {$pin_x_sum + $pin_x}]
  set outline [$inst getBBox]
  if {[$outline yMin] / double($dbu) < $die_ymid} {
    set spine_y0   [expr {max($spine_y0, [$outline yMax] / double($dbu))}]
    set south_edge [expr {min($south_edge, [$outline yMin] / double($dbu))}]
    dict set bank_side $index south
  } else {
    set spine_y1 [expr {min($spine_y1, [$outline yMin] / double($dbu))}]
    dict set bank_side $index north
  }
}
set centre_x [expr {$pin_x_sum / 8}]
set centre_y [expr {0.5 * ($spine_y0 + $spine_y1)}]

# Columns: banks that share a clock pin abscissa, north and south
set columns {}
dict for {index pin} $bank_pin {
  set key [format %.3f [lindex $pin 0]]
  dict lappend columns $key $index
}
set column_keys [lsort -real [dict keys $columns]]
set west_columns [lrange $column_keys 0 [expr {[llength $column_keys] / 2 - 1}]]
set east_columns [lrange $column_keys [expr {[llength $column_keys] / 2}] end]

# Channel between the south banks nearest the centre, for the trunk's rise
set gap_x ""
set south_spans {}
dict for {index inst} $banks {
  if {[dict get $bank_side $index] eq "south"} {
    set outline [$inst getBBox]
    lappend south_spans [list [expr {[$outline xMin] / double($dbu)}] [expr {[$outline xMax] / double($dbu)}]]
  }
}
set south_spans [lsort -real -index 0 $south_spans]
for {set i 1} {$i < [llength $south_spans]} {incr i} {
  set gap [expr {0.5 * ([lindex $south_spans $i-1 1] + [lindex $south_spans $i 0])}]
  if {$gap_x eq "" || abs($gap - $centre_x) < abs($gap_x - $centre_x)} {
    set gap_x $gap
  }
}
set channel_y [expr {0.5 * ($die_y0 + $south_edge)}]

# Plain channels between the banks of each row, and the rows' outer edges,
# through which the leaves beyond the rows are fed
set ::row_channels {}
set north_edge $die_y0
foreach side {north south} {
  set spans {}
  dict for {index inst} $banks {
    if {[dict get $bank_side $index] eq $side} {
      set outline [$inst getBBox]
      lappend spans [list [expr {[$outline xMin] / double($dbu)}] [expr {[$outline xMax] / double($dbu)}]]
      if {$side eq "north"} {
        set north_edge [expr {max($north_edge, [$outline yMax] / double($dbu))}]
      }
    }
  }
  set spans [lsort -real -index 0 $spans]
  set gaps {}
  for {set i 1} {$i < [llength $spans]} {incr i} {
    lappend gaps [expr {0.5 * ([lindex $spans $i-1 1] + [lindex $spans $i 0])}]
  }
  dict set ::row_channels $side $gaps
}
set ::row_edges [list $south_edge $north_edge]

puts [format "clock_tree: port %.1f %.1f, spine %.1f to %.1f, centre %.1f %.1f, channel x %.1f, south channel y %.1f" \
  $port_x $port_y $spine_y0 $spine_y1 $centre_x $centre_y $gap_x $channel_y]

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set pad_master [[ord::get_db] findMaster $::env(CLOCK_PAD_BUFFER)]
foreach master [list $trunk_master $pad_master] {
  if {$master eq "NULL" || $master eq ""} {
    error "clock_tree.tcl: a clock buffer cell is missing from the libraries"
  }
}
set ::cluster_master [[ord::get_db] findMaster $::env(CLOCK_CLUSTER_BUFFER)]
if {$::cluster_master eq "NULL" || $::cluster_master eq ""} {
  error "clock_tree.tcl: the cluster buffer cell is missing from the libraries"
}
set ::designed_nets {}
set ::designed_insts {}
set ::plain_nets {}

# A buffer at x y (um) driven by net input, driving a new net that it returns
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set inst  [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  lappend ::designed_insts $name
  lappend ::designed_nets  [$output getName]
  return $output
}

# Buffers every spacing um along a path of points, the last at its end
proc clock_route {name master points input spacing} {
  set length 0.0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points $i-1] x0 y0
    lassign [lindex $points $i] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set count [expr {max(1, int(ceil($length / $spacing - 1e-6)))}]
  set step  [expr {$length / $count}]
  set net   $input
  for {set k 1} {$k <= $count} {incr k} {
    set target [expr {$k * $step}]
    set walked 0.0
    for {set i 1} {$i < [llength $points]} {incr i} {
      lassign [lindex $points $i-1] x0 y0
      lassign [lindex $points $i] x1 y1
      set part [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$walked + $part >= $target - 1e-6 || $i == [llength $points] - 1} {
        set share [expr {$part > 0 ? ($target - $walked) / $part : 0.0}]
        set x [expr {$x0 + $share * ($x1 - $x0)}]
        set y [expr {$y0 + $share * ($y1 - $y0)}]
        break
      }
      set walked [expr {$walked + $part}]
    }
    set net [clock_buffer ${name}_$k $master $x $y $net]
  }
  return $net
}

# ---------------------------------------------------------------------------
# Sinks of the core clock by bank
# ---------------------------------------------------------------------------
# A register belongs to a bank when its data reaches a pin of that bank, or
# a pin of the bank reaches its data, through logic alone. Registers that
# talk to several banks or to none are clustered by column. The timer names
# instances without the database's escapes.
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    dict set sinks [string map {\\ ""} [[$iterm getInst] getName]] $iterm
  }
}

set owner {}
dict for {index inst} $banks {
  set name [$inst getName]
  set outputs [get_pins -quiet -filter "direction == output" $name/*]
  set inputs  {}
  foreach pin [get_pins -quiet -filter "direction == input" $name/*] {
    if {[get_property $pin lib_pin_name] ni {clk scan_en}} {
      lappend inputs $pin
    }
  }
  set reached [concat [get_fanout -from $outputs -endpoints_only] [get_fanin -to $inputs -startpoints_only]]
  foreach pin $reached {
    if {[regexp {^(.*)/[^/]+$} [get_full_name $pin] -> register] && [dict exists $sinks $register]} {
      dict set owner $register $index 1
    }
  }
}

# A bank's register that lies farther along the spine from the bank's clock
# pin than CLOCK_BRANCH_REACH goes to its column as well. Its data wire is
# long anyway, and its feed from the branch would set the latest arrival.
set bank_sinks {}
set column_sinks {}
set far_sinks 0
dict for {register iterm} $sinks {
  lassign [[$iterm getInst] getLocation] x y
  set x [expr {double($x) / $dbu}]
  if {[dict exists $owner $register] && [dict size [dict get $owner $register]] == 1} {
    set index [lindex [dict keys [dict get $owner $register]] 0]
    if {abs($x - [lindex [dict get $bank_pin $index] 0]) <= $::env(CLOCK_BRANCH_REACH)} {
      dict lappend bank_sinks $index $iterm
      continue
    }
    incr far_sinks
  }
  set nearest [lindex $column_keys 0]
  foreach key $column_keys {
    if {abs($key - $x) < abs($nearest - $x)} {
      set nearest $key
    }
  }
  dict lappend column_sinks $nearest $iterm
}
puts "clock_tree: $far_sinks registers of a single bank lie beyond the branch's reach"

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------
# From the port along the south edge channel, up the channel between the
# middle banks and along the spine to the centre of the bank clock pins. The
# channel between the banks has no rows, so its wire runs from a buffer at
# its foot to one just inside the spine.
set spacing $::env(CLOCK_TRUNK_SPACING)
set port_net [clock_buffer clock_port $trunk_master $port_x $channel_y $clock_net]
set foot_net [clock_route clock_trunk $trunk_master [list [list $port_x $channel_y] [list $gap_x $channel_y]] \
  $port_net $spacing]
set rise_net [clock_buffer clock_rise $trunk_master $gap_x [expr {$spine_y0 + 1.0}] $foot_net]
set root_net [clock_route clock_centre $trunk_master \
  [list [list $gap_x [expr {$spine_y0 + 1.0}]] [list $gap_x $centre_y] [list $centre_x $centre_y]] $rise_net $spacing]
set root_name [lindex $::designed_insts end]

# ---------------------------------------------------------------------------
# Spine distribution
# ---------------------------------------------------------------------------
# The centre drives the middle of each half, which drives its columns.
# Every path from the centre to a column runs the same length and depth,
# since the columns stand at one pitch.
set column_net {}
foreach half {west east} keys [list $west_columns $east_columns] {
  set half_x 0.0
  foreach key $keys {
    set half_x [expr {$half_x + $key / [llength $keys]}]
  }
  set half_net [clock_route clock_$half $trunk_master \
    [list [list $centre_x $centre_y] [list $half_x $centre_y]] $root_net $spacing]
  set column 0
  foreach key $keys {
    set name clock_${half}_column_$column
    dict set column_net $key [clock_route $name $trunk_master \
      [list [list $half_x $centre_y] [list $key $centre_y]] $half_net $spacing]
    incr column
  }
}

# ---------------------------------------------------------------------------
# Bank branches, column regions and the fabric clock mux
# ---------------------------------------------------------------------------
# Each bank has a branch at its column. The column tap drives the bank's
# clock pin, which comes first, and the branch buffer beside it drives the
# bank's own top registers through leaf buffers at the centres of their
# cells. Registers of no single bank hang on a region buffer of their
# column. Each leaf and bank pin is later padded to one arrival.
set leaf_nets {}
set groups {}
set ::clock_spine [list $spine_y0 $spine_y1]

proc centroid {members} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  foreach iterm $members {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set x [expr {$x + double($sink_x) / $dbu / [llength $members]}]
    set y [expr {$y + double($sink_y) / $dbu / [llength $members]}]
  }
  return [list $x $y]
}

proc pin_names {iterms} {
  set names {}
  foreach iterm $iterms {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $names
}

# Sinks in cells at most CLOCK_LEAF_SPAN um long along the spine, those
# above, inside and below it apart. A cell of fewer than 16 sinks joins the
# nearest larger one, unless merge is 0. A bank branch's clusters hang on
# the leaf net without a tree of the builder's: there a small cell that
# joined a cell beside it took the leaf's wire 80 um further, and its
# registers came 28 ps after the earliest of the leaf.
proc leaf_cells {members {merge 1}} {
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  foreach iterm $members {
    lappend xs [expr {double([lindex [[$iterm getInst] getLocation] 0]) / $dbu}]
  }
  set x0    [tcl::mathfunc::min {*}$xs]
  set count [expr {max(1, int(ceil(([tcl::mathfunc::max {*}$xs] - $x0) / $::env(CLOCK_LEAF_SPAN))))}]
  set width [expr {([tcl::mathfunc::max {*}$xs] - $x0) / $count + 1e-6}]
  lassign $::clock_spine spine_y0 spine_y1
  set cells {}
  foreach iterm $members x $xs {
    set y    [expr {double([lindex [[$iterm getInst] getLocation] 1]) / $dbu}]
    set band [expr {$y < $spine_y0 ? 0 : ($y > $spine_y1 ? 2 : 1)}]
    dict lappend cells [format %03d.%d [expr {int(($x - $x0) / $width)}] $band] $iterm
  }

  set large {}
  set small {}
  foreach key [lsort [dict keys $cells]] {
    if {[llength [dict get $cells $key]] >= 16} {
      dict set large $key [dict get $cells $key]
    } else {
      lappend small $key
    }
  }
  if {!$merge} {
    return [lmap key [lsort [dict keys $cells]] { dict get $cells $key }]
  }
  if {![dict size $large]} {
    return [list $members]
  }
  foreach key $small {
    lassign [centroid [dict get $cells $key]] x y
    set nearest ""
    dict for {other sinks} $large {
      lassign [centroid $sinks] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $other
        set best    $distance
      }
    }
    dict lappend large $nearest {*}[dict get $cells $key]
  }
  return [dict values $large]
}

# Sinks in clusters of at most size, halved across their longer span
proc sink_clusters {members size} {
  if {[llength $members] <= $size} {
    return [list $members]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points {}
  foreach iterm $members {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $iterm]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap point [lsort -real -index $axis $points] { lindex $point 2 }]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_clusters [lrange $sorted 0 $half-1] $size] [sink_clusters [lrange $sorted $half end] $size]]
}

# One leaf a cell, fed from x0 y0 by buffers at most the trunk spacing apart
proc clock_leaves {group name master members input x0 y0} {
  upvar groups groups leaf_nets leaf_nets
  set cell 0
  foreach sinks [leaf_cells $members [expr {![string match bank_* $group]}]] {
    incr cell
    lassign [centroid $sinks] x y
    lassign $::clock_spine spine_y0 spine_y1
    if {$y > $spine_y1 || $y < $spine_y0} {
      # A cell beyond a bank row is fed through the row's nearest plain
      # channel, which has no rows: a buffer at the spine's edge drives the
      # channel's wire and one at its far end the rest. Left to the
      # legalizer, the buffers of a straight path over the bank stood far
      # apart, and the wire between them, which speeds up less at FF than
      # cells, put the skid buffers 46 to 66 ps after the mean port arrival
      # there.
      set side      [expr {$y > $spine_y1 ? "north" : "south"}]
      set channel_x ""
      foreach gap [dict get $::row_channels $side] {
        if {$channel_x eq "" || abs($gap - $x) < abs($channel_x - $x)} {
          set channel_x $gap
        }
      }
      lassign $::row_edges south_edge north_edge
      set inside   [expr {$side eq "north" ? $spine_y1 - 1.0 : $spine_y0 + 1.0}]
      set outside  [expr {$side eq "north" ? $north_edge + 1.0 : $south_edge - 1.0}]
      set edge_net [clock_route ${name}_${cell}_in $master \
        [list [list $x0 $y0] [list $x0 $inside] [list $channel_x $inside]] $input $::env(CLOCK_TRUNK_SPACING)]
      set exit_net [clock_buffer ${name}_${cell}_out $master $channel_x $outside $edge_net]
      set net [clock_route ${name}_$cell $master [list [list $channel_x $outside] [list $x $y]] $exit_net \
        $::env(CLOCK_TRUNK_SPACING)]
    } else {
      set net [clock_route ${name}_$cell $master [list [list $x0 $y0] [list $x $y]] $input \
        $::env(CLOCK_TRUNK_SPACING)]
    }
    # A bank branch's registers lie in dense strips along the bank's edge,
    # where the builder's clusters held 14 to 26 of them behind large
    # buffers. They get clusters of their own, and no builder tree.
    if {[string match bank_* $group]} {
      set cluster 0
      foreach members [sink_clusters $sinks $::env(CLOCK_CLUSTER_SIZE)] {
        incr cluster
        lassign [centroid $members] cluster_x cluster_y
        set cluster_net [clock_buffer ${name}_${cell}_cluster_$cluster $::cluster_master $cluster_x $cluster_y $net]
        foreach iterm $members {
          $iterm disconnect
          $iterm connect $cluster_net
        }
        lappend ::plain_nets [$cluster_net getName]
      }
      lappend ::plain_nets [$net getName]
    } else {
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
      }
      lappend leaf_nets [$net getName]
    }
    dict set groups ${group}_$cell [list registers [pin_names $sinks] \
      [[[ord::get_db_block] findInst ${name}_${cell}_1] findITerm A]]
  }
  return $cell
}

dict for {index inst} $banks {
  lassign [dict get $bank_pin $index] pin_x pin_y
  set key [format %.3f $pin_x]
  set branch_net [clock_buffer clock_bank_$index $trunk_master $pin_x $centre_y [dict get $column_net $key]]

  set inward [expr {[dict get $bank_side $index] eq "north" ? -3.0 : 3.0}]
  set bank_clock [$inst findITerm clk]
  $bank_clock disconnect
  $bank_clock connect [dict get $column_net $key]
  dict set groups bank_$index [list bank [lindex [pin_names [list $bank_clock]] 0] $bank_clock \
    [list $pin_x [expr {$pin_y + $inward}]]]

  if {[dict exists $bank_sinks $index]} {
    set members [dict get $bank_sinks $index]
    set cells [clock_leaves bank_${index}_leaf clock_bank_${index}_leaf $trunk_master $members $branch_net \
      $pin_x $centre_y]
    puts [format "clock_tree: bank %d, %d top registers on its branch in %d cells" $index [llength $members] $cells]
  }
}

set fabric_mux   [$block findInst u_fabric.u_clk_mux.u_mux]
if {$fabric_mux eq "NULL"} {
  error "clock_tree.tcl: no fabric clock mux u_fabric.u_clk_mux.u_mux"
}
set fabric_test  [$fabric_mux findITerm B1]
set fabric_net   [[$fabric_mux findITerm Y] getNet]
set fabric_sinks {}
foreach iterm [$fabric_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend fabric_sinks $iterm
  }
}

set column 0
foreach key $column_keys {
  set members {}
  foreach iterm [expr {[dict exists $column_sinks $key] ? [dict get $column_sinks $key] : {}}] {
    if {$iterm ne $fabric_test} {
      lappend members $iterm
    }
  }
  if {[llength $members]} {
    set region_net [clock_buffer clock_region_$column $trunk_master $key $centre_y [dict get $column_net $key]]
    set cells [clock_leaves region_$column clock_region_${column}_leaf $trunk_master $members $region_net \
      $key $centre_y]
    puts [format "clock_tree: column %d, %d registers of its region in %d cells" $column [llength $members] $cells]
  }
  incr column
}

# The test input of the fabric clock mux, at the south edge, is fed from
# the centre back down the trunk's channel, so that few pads are needed. A
# path of pads alone is faster at FF than one of wires and buffers, and the
# fabric flops then run early against the core in test mode.
lassign [centroid [list $fabric_test]] mux_x mux_y
set drop_net [clock_buffer clock_fabric_drop $trunk_master $gap_x [expr {$spine_y0 + 1.0}] $root_net]
$fabric_test disconnect
$fabric_test connect [clock_buffer clock_fabric $trunk_master $mux_x $channel_y $drop_net]
dict set groups fabric [list fabric [pin_names $fabric_sinks] \
  [[[ord::get_db_block] findInst clock_fabric_drop] findITerm A]]

if {[llength [$clock_net getITerms]] != 1} {
  error "clock_tree.tcl: [expr {[llength [$clock_net getITerms]] - 1}] sinks left on the clock port's net"
}

# ---------------------------------------------------------------------------
# Wiring rules
# ---------------------------------------------------------------------------
# The designed nets are kept as built, on the upper layers at double width
# and spacing.
global_connect
set leaf_set {}
foreach net $leaf_nets {
  dict set leaf_set $net 1
}
set plain_set {}
foreach net [concat $leaf_nets $::plain_nets] {
  dict set plain_set $net 1
}
create_ndr -name clock_trunk -width {M5:M7 *2} -spacing {M5:M7 *2}
foreach net $::designed_nets {
  if {![dict exists $plain_set $net]} {
    assign_ndr -ndr clock_trunk -net $net
    net_layers $net $::env(CLOCK_TRUNK_LAYERS)
  }
}

# ---------------------------------------------------------------------------
# Leaves and their balance
# ---------------------------------------------------------------------------
# The builder grows the trees below the leaf buffers, behind the fabric
# clock mux and on the TAP clock. Each group is then padded with delay
# buffers ahead of its first buffer until it arrives with the latest one.
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets [concat $leaf_nets [$fabric_net getName] tck]
estimate_parasitics -placement

# Bank insertion at SS from its view: the mean of its early and late tree,
# so that paths into and out of the bank share the bank's own skew
proc insertion_table {file} {
  set liberty [open $file]
  set text [read $liberty]
  close $liberty
  set tables {}
  foreach side {min max} {
    set table_pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $side]
    if {![regexp $table_pattern $text -> template values]
        || ![regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template] $text -> slews]} {
      error "clock_tree.tcl: no ${side}_clock_tree_path table in $file"
    }
    lappend tables [split $values ,]
  }
  set delays [lmap early [lindex $tables 0] late [lindex $tables 1] {expr {0.5 * ($early + $late)}}]
  return [list [split $slews ,] $delays]
}
set ::insertion_slow [insertion_table [lindex $::env(TOP_BANK_LIB) 0]]

proc bank_insertion {table slew} {
  lassign $table slews delays
  for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
  set share [expr {($slew - [lindex $slews $i-1]) / ([lindex $slews $i] - [lindex $slews $i-1])}]
  return [expr {[lindex $delays $i-1] + $share * ([lindex $delays $i] - [lindex $delays $i-1])}]
}

# Mean arrival of a group's sinks. The layout constraints pass only hclk
# through the fabric clock mux while the tree is built, so the fabric flops
# count from the mux's test input plus their time behind its hclk input.
proc group_arrival {kind pins} {
  set sum 0.0
  foreach name $pins {
    set pin [get_pins $name]
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    if {$kind eq "bank"} {
      set sum [expr {$sum + [bank_insertion $::insertion_slow [get_property $pin slew_max_rise]]}]
    }
  }
  set arrival [expr {$sum / [llength $pins]}]
  if {$kind eq "fabric"} {
    set arrival [expr {$arrival + [get_property [get_pins u_fabric.u_clk_mux.u_mux/B1] arrival_max_rise]
      - [get_property [get_pins u_fabric.u_clk_mux.u_mux/A1] arrival_max_rise]}]
  }
  return $arrival
}

# count buffers ahead of the input pin, at its cell or at the place given
proc clock_pad {name master input count {place {}}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[llength $place]} {
    lassign $place x y
  } else {
    lassign [[$input getInst] getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
  }
  set net [$input getNet]
  $input disconnect
  for {set k 1} {$k <= $count} {incr k} {
    set net [clock_buffer ${name}_$k $master $x $y $net]
  }
  $input connect $net
}

# The fabric flops take clk only in the test modes, so they are padded up
# to the latest arrival but never set it. Both rounds pad by the delay of a
# stage in the settings. A pad can add less, since it also unloads a long
# wire, so the second round corrects.
set stage_delay $::env(CLOCK_PAD_DELAY)
set padded {}
foreach round {1 2} {
  set arrivals {}
  dict for {group record} $groups {
    lassign $record kind pins input
    dict set arrivals $group [group_arrival $kind $pins]
  }
  set latest [tcl::mathfunc::max {*}[dict values [dict remove $arrivals fabric]]]
  dict for {group arrival} $arrivals {
    set count [expr {int(round(($latest - $arrival) / $stage_delay))}]
    puts [format "clock_tree: round %d, %-14s arrives at %6.1f ps, %2d pad buffers" $round $group $arrival $count]
    if {$count > 0} {
      lassign [dict get $groups $group] kind pins input place
      set start [expr {[dict exists $padded $group] ? [dict get $padded $group] : 0}]
      clock_pad clock_${group}_pad[expr {$start + 1}] $pad_master $input $count $place
      dict incr padded $group $count
    }
  }
  estimate_parasitics -placement
}

foreach net $::designed_nets {
  if {![dict exists $leaf_set $net]} {
    set_dont_touch $net
  }
}
foreach name $::designed_insts {
  set_dont_touch $name
}
global_connect

# Arrival at the centre and at each bank clock pin, for the record
set pin_arrivals {}
dict for {index inst} $banks {
  lappend pin_arrivals [get_property [get_pins u_bank_$index/clk] arrival_max_rise]
}
puts [format "clock_tree: centre at %.1f ps, bank clock pins at %.1f to %.1f ps" \
  [get_property [get_pins $root_name/A] arrival_max_rise] \
  [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals]]

# The stage's own call of the builder keeps this tree.
set ::env(CTS_ARGS) $::env(CTS_KEEP_TREE)
puts "clock_tree: [llength $::designed_insts] designed buffers, [llength $leaf_nets] leaf nets for the builder"
