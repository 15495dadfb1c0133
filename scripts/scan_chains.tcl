# ---------------------------------------------------------------------------
# scan_chains.tcl  Chain definitions traced from a layout database
# ---------------------------------------------------------------------------
# Works on the bank and on the top. A hardened block on a chain is passed
# over by its own chain definitions, named in SCAN_BLOCK_VIEWS.

if {[info exists ::env(LAYOUT_ODB)]} {
  read_db $::env(LAYOUT_ODB)
}
set block [ord::get_db_block]

# ===========================================================================
# Chain definitions of hardened blocks
# ===========================================================================

set ::scan_block_chains {}
if {[info exists ::env(SCAN_BLOCK_VIEWS)]} {
  foreach path $::env(SCAN_BLOCK_VIEWS) {
    set file [open $path]
    set design ""
    foreach line [split [read $file] "\n"] {
      if {[regexp {^design\s+(\S+)$} $line -> design]} continue
      if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(yes|no)\s+\d+$} $line -> chain input output length inverted]} {
        dict set ::scan_block_chains $design $input [list $output $length $inverted]
      }
    }
    close $file
    if {$design eq "" || ![dict exists $::scan_block_chains $design]} {
      error "$path holds no chain definitions"
    }
  }
}

# ===========================================================================
# Tracing
# ===========================================================================

proc scan_view_driver { net } {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Source of a clock net through buffers, inverters and clock gates; a
# trailing ~ marks an inverted clock
proc scan_view_clock { net } {
  if {[dict exists $::scan_view_clocks $net]} { return [dict get $::scan_view_clocks $net] }
  set start $net
  set parity 0
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      set root [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [scan_view_driver $net]
    if {$driver eq "NULL"} {
      set root "undriven:[$net getName]"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINVDC)} $master]} {
      if {[regexp {^(INV|CKINVDC)} $master]} { set parity [expr {1 - $parity}] }
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set root [$inst getName]
      break
    }
  }
  if {$parity} { append root "~" }
  dict set ::scan_view_clocks $start $root
  return $root
}
set ::scan_view_clocks {}

# The next element of a chain: the scan pin that a net reaches through
# buffers and inverters, with the inversion on the way
proc scan_view_next { net } {
  set found {}
  set frontier [list [list $net 0]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach entry $frontier {
      lassign $entry net parity
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm $parity] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        set name [$master getName]
        if {[$master isBlock]} {
          if {[string match scan_in* $pin]} { lappend found [list block $iterm $parity] }
        } elseif {[string match SDF* $name] && $pin eq "SI"} {
          lappend found [list flop $iterm $parity]
        } elseif {[regexp {^D[LH]Lx} $name] && $pin eq "D"} {
          lappend found [list lockup $iterm $parity]
        } elseif {[regexp {^(BUF|HB|INV|CKINVDC)} $name] && $pin eq "A"} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next [list $output [expr {[regexp {^(INV|CKINVDC)} $name] ? 1 - $parity : $parity}]]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# ===========================================================================
# Chains
# ===========================================================================

set inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { lappend inputs $index }
}
set inputs [lsort -integer $inputs]
if {[llength $inputs] == 0} { error "[$block getName] has no scan inputs" }

set summary {}
set records {}
set visited {}
foreach chain $inputs {
  set input "scan_in\[$chain\]"
  set net [[$block findBTerm $input] getNet]
  set position 0
  set parity 0
  set lockups 0
  set output ""
  while {$output eq ""} {
    set found [scan_view_next $net]
    if {[llength $found] != 1} {
      error "chain $chain branches or stops after position $position ([llength $found] successors on [$net getName])"
    }
    lassign [lindex $found 0] kind object inversion
    set parity [expr {$parity ^ $inversion}]
    switch $kind {
      port {
        set output [$object getName]
      }
      block {
        set inst [$object getInst]
        set design [[$inst getMaster] getName]
        set pin [[$object getMTerm] getName]
        if {![dict exists $::scan_block_chains $design $pin]} {
          error "no chain definitions for $design $pin"
        }
        lassign [dict get $::scan_block_chains $design $pin] out_pin length inverted
        set parity [expr {$parity ^ ($inverted eq "yes")}]
        lappend records [format "block   %3d %5d %5d %s %s %s %s %s %s" $chain [expr {$position + 1}] \
          [expr {$position + $length}] [$inst getName] $design $pin $out_pin \
          [scan_view_clock [[$inst findITerm clk] getNet]] [expr {$parity ? "yes" : "no"}]]
        incr position $length
        set net [[$inst findITerm $out_pin] getNet]
      }
      lockup {
        set inst [$object getInst]
        lappend records [format "lockup  %3d %5d %s %s %s" $chain $position [$inst getName] \
          [[$inst getMaster] getName] [scan_view_clock [[$inst findITerm CLK] getNet]]]
        incr lockups
        set net [[$inst findITerm Q] getNet]
      }
      flop {
        set inst [$object getInst]
        if {[dict exists $visited [$inst getName]]} { error "chain $chain meets [$inst getName] twice" }
        dict set visited [$inst getName] $chain
        incr position
        set parity [expr {1 - $parity}]
        lappend records [format "cell    %3d %5d %s %s %s %s" $chain $position [$inst getName] \
          [[$inst getMaster] getName] [scan_view_clock [[$inst findITerm CLK] getNet]] \
          [expr {$parity ? "yes" : "no"}]]
        set net [[$inst findITerm QN] getNet]
      }
    }
    if {$net eq "NULL"} { error "chain $chain is open after position $position" }
  }
  lappend summary [format "chain   %3d %-12s %-13s %5d %-3s %d" $chain $input $output $position \
    [expr {$parity ? "yes" : "no"}] $lockups]
}

# ===========================================================================
# View
# ===========================================================================

set view [open $::env(SCAN_CHAINS_VIEW) w]
puts $view "# [file tail $::env(SCAN_CHAINS_VIEW)]  Scan chains of [$block getName]"
puts $view "# Written by scan_chains.tcl from the layout database; do not edit."
puts $view "# Every scan flip-flop drives its chain from QN, so each one inverts. 'inverted'"
puts $view "# is yes where a cell's output, or the scan output, holds the complement of"
puts $view "# the bit shifted in at the scan input. Positions count flip-flops from the"
puts $view "# scan input; a lockup latch stands after the position given."
puts $view "design [$block getName]"
puts $view "chains [llength $inputs]"
puts $view ""
puts $view "#       chain scan_in      scan_out      length inverted lockups"
puts $view [join $summary "\n"]
puts $view ""
puts $view "# block chain first last instance design scan_in scan_out clock inverted_after"
puts $view "# lockup chain after instance cell clock"
puts $view "# cell chain position instance cell clock inverted"
puts $view [join $records "\n"]
close $view
puts "Wrote [llength $inputs] chains, [dict size $visited] scan flip-flops, to $::env(SCAN_CHAINS_VIEW)."
