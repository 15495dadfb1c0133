# ---------------------------------------------------------------------------
# scan_chains.tcl  Chain lengths and polarity traced from a netlist
# ---------------------------------------------------------------------------
# tclsh scan_chains.tcl NETLIST MODULE CHAINS [BLOCK=CHAINS ...]
#
# Chains are followed backwards from scan_out, so every net met has exactly
# one driver. A hardened block is passed over by its own chain file.

lassign $argv netlist_path module_name chains_path
if { $chains_path eq "" } {
  puts stderr "usage: scan_chains.tcl NETLIST MODULE CHAINS \[BLOCK=CHAINS ...\]"
  exit 2
}

# ---------------------------------------------------------------------------
# Chains of hardened blocks
# ---------------------------------------------------------------------------
set block_chains [dict create]
foreach argument [lrange $argv 3 end] {
  lassign [split $argument =] block path
  set file [open $path]
  foreach line [split [read $file] \n] {
    if { [regexp {^\s*(\d+)\s+scan_in\[(\d+)\]\s+(\d+)\s+(\d+)\s+(\d+)} $line -> chain input length inversions latches] } {
      dict set block_chains $block $chain [list $input $length $inversions $latches]
    }
  }
  close $file
}

# ---------------------------------------------------------------------------
# Module text
# ---------------------------------------------------------------------------
set file [open $netlist_path]
set text [read $file]
close $file
regsub -all {/\*.*?\*/} $text {} text
regsub -all -line {//.*$} $text {} text

set start [string first "module $module_name" $text]
while { $start >= 0 && ![regexp {[\s(;#]} [string index $text [expr { $start + 7 + [string length $module_name] }]]] } {
  set start [string first "module $module_name" $text [expr { $start + 1 }]]
}
if { $start < 0 } {
  puts stderr "ERROR: module $module_name not found in $netlist_path"
  exit 1
}
set stop [string first endmodule $text $start]
set body [string range $text $start [expr { $stop - 1 }]]
unset text

# ---------------------------------------------------------------------------
# Expressions to bits, most significant first
# ---------------------------------------------------------------------------
set widths [dict create]

proc split_top { text } {
  set parts {}
  set depth 0
  set current ""
  foreach char [split $text ""] {
    if { $char eq "\{" } { incr depth }
    if { $char eq "\}" } { incr depth -1 }
    if { $char eq "," && $depth == 0 } {
      lappend parts [string trim $current]
      set current ""
    } else {
      append current $char
    }
  }
  lappend parts [string trim $current]
  return $parts
}

proc bits_of { expression } {
  global widths
  set expression [string trim $expression]
  if { $expression eq "" } { return {} }
  if { [regexp {^\{(.*)\}$} $expression -> inner] } {
    if { [regexp {^(\d+)\s*\{(.*)\}$} [string trim $inner] -> count repeated] } {
      set bits {}
      for { set i 0 } { $i < $count } { incr i } { lappend bits {*}[bits_of "\{$repeated\}"] }
      return $bits
    }
    set bits {}
    foreach part [split_top $inner] { lappend bits {*}[bits_of $part] }
    return $bits
  }
  if { [regexp {^(\d+)'[sS]?[bBhHdD]} $expression -> width] } {
    return [lrepeat $width CONST]
  }
  if { [regexp {^(\\\S+|[A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]$} $expression -> name high low] } {
    set bits {}
    set step [expr { $high >= $low ? -1 : 1 }]
    for { set i $high } { $i != $low + $step } { incr i $step } { lappend bits "$name\[$i\]" }
    return $bits
  }
  if { [regexp {^(\\\S+|[A-Za-z_][\w$]*)\s*\[(\d+)\]$} $expression -> name index] } {
    return [list "$name\[$index\]"]
  }
  if { [regexp {^(\\\S+|[A-Za-z_][\w$]*)$} $expression -> name] } {
    if { [dict exists $widths $name] } {
      lassign [dict get $widths $name] high low
      return [bits_of "$name\[$high:$low\]"]
    }
    return [list $name]
  }
  error "unreadable expression '$expression'"
}

# ---------------------------------------------------------------------------
# Statements
# ---------------------------------------------------------------------------
# Drivers by net bit: cell or block instance and its output pin bit
set drivers [dict create]
set assigns [dict create]
set connections [dict create]
set masters [dict create]
set input_ports {}
set scan_flops {}
set output_pins {Y QN Q GCLK CON SN}

set statements [split $body ";"]
foreach statement $statements {
  set statement [string trim $statement]
  if { [regexp {^(input|output|inout|wire|reg)\s+(?:(?:wire|reg|logic|signed)\s+)*(?:\[(\d+):(\d+)\]\s*)?(.*)$} $statement -> kind high low names] } {
    foreach name [split $names ,] {
      set name [string trim $name]
      if { $high ne "" } { dict set widths $name [list $high $low] }
      if { $kind eq "input" } { lappend input_ports $name }
    }
  }
}

foreach statement $statements {
  set statement [string trim $statement]
  if { $statement eq "" || [regexp {^(module|input|output|inout|wire|reg)\M} $statement] } continue
  if { [regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement -> left right] } {
    set left_bits [bits_of $left]
    set right_bits [bits_of $right]
    foreach l $left_bits r $right_bits { dict set assigns $l $r }
    continue
  }
  if { ![regexp {^(\S+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\S+)\s*\((.*)\)$} $statement -> master instance pins] } {
    puts stderr "ERROR: unreadable statement: [string range $statement 0 120]"
    exit 1
  }
  dict set masters $instance $master
  if { [string match SDFH* $master] } { lappend scan_flops $instance }
  set block [dict exists $block_chains $master]
  foreach {- pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $pins] {
    set bits [bits_of $expression]
    set width [llength $bits]
    for { set i 0 } { $i < $width } { incr i } {
      set net [lindex $bits end-$i]
      set pin_bit [expr { $width > 1 || $block ? "$pin\[$i\]" : $pin }]
      dict set connections $instance $pin_bit $net
      if { (!$block && $pin in $output_pins) || ($block && $pin eq "scan_out") } {
        dict set drivers $net [list $instance $pin_bit]
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Chains, followed from each scan output
# ---------------------------------------------------------------------------
set inputs {}
foreach port $input_ports { foreach bit [bits_of $port] { lappend inputs $bit } }
set output_bits [bits_of scan_out]
set count [llength $output_bits]
set on_chain [dict create]
set report {}
set failed 0

for { set chain 0 } { $chain < $count } { incr chain } {
  set net "scan_out\[$chain\]"
  set length 0
  set inversions 0
  set latches 0
  set steps 0
  set source ""
  while { $source eq "" } {
    if { [incr steps] > 1000000 } { set source LOOP; break }
    if { $net in $inputs } {
      set source $net
      break
    }
    if { [dict exists $assigns $net] } {
      set net [dict get $assigns $net]
      continue
    }
    if { ![dict exists $drivers $net] } {
      set source "UNDRIVEN $net"
      break
    }
    lassign [dict get $drivers $net] instance pin
    set master [dict get $masters $instance]
    set pins [dict get $connections $instance]
    if { [dict exists $block_chains $master] } {
      regexp {\[(\d+)\]} $pin -> block_chain
      lassign [dict get $block_chains $master $block_chain] block_input block_length block_inversions block_latches
      incr length $block_length
      incr inversions $block_inversions
      incr latches $block_latches
      set net [dict get $pins "scan_in\[$block_input\]"]
    } elseif { [regexp {^SDFH} $master] && $pin eq "QN" } {
      if { [dict exists $on_chain $instance] } { set source "LOOP at $instance"; break }
      dict set on_chain $instance $chain
      incr length
      incr inversions
      set net [dict get $pins SI]
    } elseif { [regexp {^(BUF|HB)} $master] } {
      set net [dict get $pins A]
    } elseif { [regexp {^(INV|CKINVDC)} $master] } {
      incr inversions
      set net [dict get $pins A]
    } elseif { [regexp {^DLL} $master] && $pin eq "Q" } {
      incr latches
      set net [dict get $pins D]
    } else {
      set source "CELL $master $instance pin $pin"
      break
    }
  }
  if { ![regexp {^scan_in\[(\d+)\]$} $source -> input] } {
    puts stderr "ERROR: chain $chain from scan_out\[$chain\] does not reach a scan input: $source"
    set failed 1
    continue
  }
  lappend report [format "%-6d scan_in\[%d\] %8d %11d %8d" $chain $input $length $inversions $latches]
}

set off_chain 0
foreach flop $scan_flops {
  if { ![dict exists $on_chain $flop] } {
    if { $off_chain < 10 } { puts stderr "ERROR: scan flip-flop $flop is on no chain" }
    incr off_chain
  }
}
if { $off_chain } {
  puts stderr "ERROR: $off_chain of [llength $scan_flops] scan flip-flops are on no chain"
  set failed 1
}
if { $count == 0 } {
  puts stderr "ERROR: $module_name has no scan_out port"
  set failed 1
}
if { $failed } { exit 1 }

set file [open $chains_path w]
puts $file "# $module_name: $count chains, [llength $scan_flops] scan flip-flops"
puts $file "# chain  input    length  inversions  latches"
puts $file [join $report \n]
close $file
puts "$module_name: $count chains, [llength $scan_flops] scan flip-flops"
puts [join $report \n]
