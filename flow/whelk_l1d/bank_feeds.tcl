# ---------------------------------------------------------------------------
# bank_feeds.tcl  Feed points of the bank's supply pins under the top's grid
# ---------------------------------------------------------------------------
# The top feeds a bank only where its M7 straps cross the bank's M6 supply
# pins. This script reads the top's floorplan, finds those crossings for
# every bank copy, checks that each copy, mirrored or not, gets the same
# points in the bank's own coordinates, and writes them as the bank's drop
# sources into the [power] section of the bank's sign-off configuration.
read_db $::env(LAYOUT_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Boxes of a net's straps on one layer, in top coordinates
proc strap_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# A box of the master in the copy's coordinates, and a point back
proc to_top {inst box} {
  lassign $box x0 y0 x1 y1
  set master [$inst getMaster]
  set w [$master getWidth]
  set h [$master getHeight]
  lassign [$inst getLocation] lx ly
  switch [$inst getOrient] {
    R0   { return [list [expr {$lx + $x0}] [expr {$ly + $y0}] [expr {$lx + $x1}] [expr {$ly + $y1}]] }
    MX   { return [list [expr {$lx + $x0}] [expr {$ly + $h - $y1}] [expr {$lx + $x1}] [expr {$ly + $h - $y0}]] }
    MY   { return [list [expr {$lx + $w - $x1}] [expr {$ly + $y0}] [expr {$lx + $w - $x0}] [expr {$ly + $y1}]] }
    R180 { return [list [expr {$lx + $w - $x1}] [expr {$ly + $h - $y1}] [expr {$lx + $w - $x0}] [expr {$ly + $h - $y0}]] }
    default { error "bank_feeds.tcl: [$inst getName] has orientation [$inst getOrient]" }
  }
}
proc to_bank {inst x y} {
  set master [$inst getMaster]
  lassign [$inst getLocation] lx ly
  switch [$inst getOrient] {
    R0   { return [list [expr {$x - $lx}] [expr {$y - $ly}]] }
    MX   { return [list [expr {$x - $lx}] [expr {[$master getHeight] - ($y - $ly)}]] }
    MY   { return [list [expr {[$master getWidth] - ($x - $lx)}] [expr {$y - $ly}]] }
    R180 { return [list [expr {[$master getWidth] - ($x - $lx)}] [expr {[$master getHeight] - ($y - $ly)}]] }
  }
}

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "whelk_bank"} {
    lappend banks $inst
  }
}
if {[llength $banks] != 8} {
  error "bank_feeds.tcl: [llength $banks] bank copies in the top, not 8"
}

set feeds {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "bank_feeds.tcl: the top has no net $name"
  }
  set straps [strap_boxes $net M7]
  set reference {}
  foreach inst $banks {
    set mterm [[$inst getMaster] findMTerm $name]
    set pins {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          lappend pins [to_top $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
      }
    }
    set points {}
    foreach pin $pins {
      lassign $pin px0 py0 px1 py1
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        set x0 [expr {max($px0, $sx0)}]
        set x1 [expr {min($px1, $sx1)}]
        set y0 [expr {max($py0, $sy0)}]
        set y1 [expr {min($py1, $sy1)}]
        if {$x0 >= $x1 || $y0 >= $y1} {
          continue
        }
        lassign [to_bank $inst [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] bx by
        lappend points [list $by $bx]
      }
    }
    # Rows from the bottom, each from the left
    set points [lsort -unique [lmap point $points { format {%012d %012d} {*}$point }]]
    if {[llength $points] == 0} {
      error "bank_feeds.tcl: no M7 strap of $name crosses an M6 pin of [$inst getName]"
    }
    if {$reference eq ""} {
      set reference $points
      set first [$inst getName]
    } elseif {$points ne $reference} {
      error "bank_feeds.tcl: [$inst getName] gets other $name feed points than $first"
    }
  }
  dict set feeds $name $reference
}

# The configuration keeps everything above the marker and gets the points below it
set marker "# Feed points of the supply pins"
set config [open $::env(BANK_CONFIG) r]
set text   [read $config]
close $config
set cut [string first $marker $text]
if {$cut < 0} {
  error "bank_feeds.tcl: $::env(BANK_CONFIG) has no '$marker' section"
}
set config [open $::env(BANK_CONFIG) w]
puts -nonewline $config [string range $text 0 [expr {$cut - 1}]]
puts $config $marker
puts $config "# Written by flow/whelk_l1d/bank_feeds.tcl (make bank-feeds) from the top's"
puts $config "# floorplan: the crossings of the top's M7 straps with the bank's M6 pins,"
puts $config "# the same in all 8 copies. Feeding the whole length of each M6 pin would"
puts $config "# hide the drop along it."
foreach name {VDD VSS} {
  set rows {}
  foreach point [dict get $feeds $name] {
    scan $point {%d %d} y x
    lappend rows [format {["M6", %.3f, %.3f]} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  puts $config "sources.$name = \["
  puts $config "  [join $rows ",\n  "],"
  puts $config "\]"
}
close $config
puts "bank_feeds: [llength [dict get $feeds VDD]] VDD and [llength [dict get $feeds VSS]] VSS points in each of [llength $banks] banks"
