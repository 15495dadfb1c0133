# ---------------------------------------------------------------------------
# clock_power.tcl  Clock power of the top by part of its tree
# ---------------------------------------------------------------------------
# Sums the internal and switching power of each clock cell at the corner of
# the Liberty files given, a net's switching power counting to its driver,
# so that the registers' clock pins count to the leaf buffers that drive
# them. Parts: the designed trunk, taps and branches (clock_*), their pad
# buffers (clock_*_pad*) and the builder's leaf trees (*clkbuf*). A layout
# with LAYOUT_SPEF is read with its extraction, one without with placement
# estimates. Every part must be found.
foreach name {LAYOUT_LIBERTY LAYOUT_ODB LAYOUT_REPORT PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
foreach lib $::env(LAYOUT_LIBERTY) { read_liberty $lib }
read_db $::env(LAYOUT_ODB)
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
  read_spef $::env(LAYOUT_SPEF)
  set wires extracted
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set wires placement
}
read_sdc sdc/whelk_l1d/func.sdc
set_propagated_clock [all_clocks]
if {$wires eq "placement"} {
  estimate_parasitics -placement
}
set_power_activity -input -activity 0.1

set parts {designed {} pads {} leaves {}}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  if {[string match clock_*_pad* $name]} {
    dict lappend parts pads $inst
  } elseif {[string match clock_* $name]} {
    dict lappend parts designed $inst
  } elseif {[string match *clkbuf* $name]} {
    dict lappend parts leaves $inst
  }
}

set report [open $::env(LAYOUT_REPORT) w]
puts $report "# clock power by part, $wires wires, mW"
puts $report [format "%-9s %6s %9s %9s %9s" part cells internal switching total]
dict for {part insts} $parts {
  if {![llength $insts]} {
    puts "ERROR: no cell of part $part"
    exit 1
  }
  set sums {0 0 0}
  foreach inst $insts {
    lassign [sta::instance_power $inst [sta::cmd_corner]] internal switching leakage total
    lassign $sums a b c
    set sums [list [expr {$a + $internal}] [expr {$b + $switching}] [expr {$c + $total}]]
  }
  lassign $sums internal switching total
  puts $report [format "%-9s %6d %9.3f %9.3f %9.3f" $part [llength $insts] [expr {$internal * 1e3}] \
    [expr {$switching * 1e3}] [expr {$total * 1e3}]]
}
close $report
report_power
