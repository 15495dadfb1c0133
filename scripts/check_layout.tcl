# ---------------------------------------------------------------------------
# check_layout.tcl  Routed layout gate for the landing checks
# ---------------------------------------------------------------------------
# Reads one routed database and prints a PASS or FAIL line per item. In the
# structure step it checks macros, supplies, wires and the router's report;
# in the timing step it checks constraints and slack at one corner. Ends with
# CHECK PASSED or CHECK FAILED, and exits 1 on any failure.

set failures 0
proc result {ok item text} {
  if {$ok} {
    puts [format "PASS  %-14s %s" $item $text]
  } else {
    puts [format "FAIL  %-14s %s" $item $text]
    incr ::failures
  }
}

proc finish {} {
  if {$::failures == 0} {
    puts "CHECK PASSED"
    exit 0
  }
  puts "CHECK FAILED ($::failures items)"
  exit 1
}

foreach name {CHECK_STEP CHECK_ODB CHECK_LEVEL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  setup          $name is not set"
    exit 1
  }
}
set step  $::env(CHECK_STEP)
set level $::env(CHECK_LEVEL)
if {![file exists $::env(CHECK_ODB)]} {
  puts "FAIL  setup          no database $::env(CHECK_ODB)"
  exit 1
}

# Pending rows of this level, as level:check
set pending {}
if {[info exists ::env(CHECK_PENDING)]} {
  set handle [open $::env(CHECK_PENDING)]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(\S+):(\S+)\s} $line -> row_level row_check] && $row_level eq $level} {
      lappend pending $row_check
    }
  }
  close $handle
}

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
proc check_structure {} {
  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]
  set core  [$block getCoreArea]

  # Macros placed, fixed and inside the core, without overlap
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set bad {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend bad "[$inst getName] [$inst getPlacementStatus]"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || \
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend bad "[$inst getName] outside the core"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend bad "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  result [expr {[llength $bad] == 0}] macros "[llength $macros] macros, [llength $bad] illegal [lrange $bad 0 4]"

  # Standard cells legal
  set placement_ok [expr {[catch {check_placement} message] == 0}]
  result $placement_ok placement [expr {$placement_ok ? "every cell legal" : $message}]

  # Every supply pin on a supply net
  set open_supply {}
  set supply_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr supply_pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  result [expr {$supply_pins > 0 && [llength $open_supply] == 0}] supplies \
    "$supply_pins supply pins, [llength $open_supply] unconnected [lrange $open_supply 0 4]"

  # Every signal net with a driver and a load has wires
  set unrouted {}
  set routed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    } else {
      incr routed
    }
  }
  result [expr {$routed > 0 && [llength $unrouted] == 0}] wires \
    "$routed nets routed, [llength $unrouted] unrouted [lrange $unrouted 0 4]"

  # Router violations, from the detailed router's report
  if {![info exists ::env(CHECK_DRC_REPORT)] || ![file exists $::env(CHECK_DRC_REPORT)]} {
    result 0 router "no router report"
  } else {
    set handle [open $::env(CHECK_DRC_REPORT)]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    result [expr {$violations == 0}] router "$violations router violations"
  }
}

# ---------------------------------------------------------------------------
# Timing at one corner and mode
# ---------------------------------------------------------------------------
proc check_timing {pending} {
  foreach name {CHECK_LIBERTY CHECK_SDC CHECK_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      result 0 setup "$name is not set"
      return
    }
  }
  foreach lib $::env(CHECK_LIBERTY) {
    read_liberty $lib
  }
  read_db $::env(CHECK_ODB)
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
  } else {
    result 0 parasitics "no parasitics given"
  }

  # Constraints: every object an SDC command names must exist
  set ::clock_tree_built 1
  set unmatched 0
  foreach sdc $::env(CHECK_SDC) {
    if {[catch {read_sdc $sdc} message]} {
      result 0 constraints "$sdc: $message"
      incr unmatched
    }
  }
  set_propagated_clock [all_clocks]

  # Endpoints without a clock or a required time. An input port that drives
  # nothing is listed by the timer too; it is counted apart.
  set listing [file join [file dirname $::env(CHECK_ODB)] check_setup.[pid].txt]
  sta::redirect_file_begin $listing
  set clean [check_setup -verbose -unconstrained_endpoints]
  sta::redirect_file_end
  set handle [open $listing]
  set lines [split [read $handle] "\n"]
  close $handle
  file delete $listing
  set unconstrained {}
  set unloaded {}
  foreach line $lines {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set port [[ord::get_db_block] findBTerm $name]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT" && \
        ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} {
      lappend unloaded $name
    } else {
      lappend unconstrained $name
    }
  }
  if {$clean != 1 && [llength $unconstrained] + [llength $unloaded] == 0} {
    result 0 endpoints "the timer reports unconstrained endpoints that could not be read"
  } else {
    result [expr {[llength $unconstrained] == 0}] endpoints \
      "[llength $unconstrained] unconstrained [lrange $unconstrained 0 4]"
  }
  if {[llength $unloaded] > 0} {
    puts [format "NOTE  %-14s %d input ports drive nothing: %s" endpoints [llength $unloaded] [lrange $unloaded 0 7]]
  }

  set corner $::env(CHECK_CORNER)
  if {$corner eq "SS"} {
    set slack [sta::worst_slack_cmd max]
    set kind setup
  } else {
    set slack [sta::worst_slack_cmd min]
    set kind hold
  }
  set slack_ps [sta::format_time $slack 3]
  if {$slack_ps >= 0} {
    result 1 slack [format "%s worst %.1f ps at %s" $kind $slack_ps $corner]
  } elseif {"slack" in $pending} {
    puts [format "OPEN  %-14s %s worst %.1f ps at %s, listed as pending" slack $kind $slack_ps $corner]
  } else {
    result 0 slack [format "%s worst %.1f ps at %s, not listed as pending" $kind $slack_ps $corner]
  }
}

switch -- $step {
  structure { check_structure }
  timing    { check_timing $pending }
  default   { result 0 setup "unknown step $step" }
}
finish
