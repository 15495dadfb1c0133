# ---------------------------------------------------------------------------
# timing_session.tcl  Design loading and figure lines of the checks
# ---------------------------------------------------------------------------
# Every figure prints one line: FIGURE name value limit status. A miss whose
# figure matches a key of signoff/pending without a colon prints PENDING and
# lets the check pass; the keys with a colon belong to the sign-off command.

set ::figure_failures 0
set ::figure_count    0
set ::pending_keys    {}

proc need_env {names} {
  foreach name $names {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      puts "FAIL  setup  $name is not set"
      finish_check
    }
  }
}

proc need_files {files} {
  foreach file $files {
    if {![file readable $file]} {
      puts "FAIL  setup  no file $file"
      incr ::figure_failures
    }
  }
  if {$::figure_failures} {
    finish_check
  }
}

proc read_pending {file} {
  need_files [list $file]
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    set key [lindex [regexp -inline {^\s*(\S+)} $line] 1]
    if {[string first : $key] < 0} {
      lappend ::pending_keys $key
    }
  }
  close $handle
}

# $kind is max, min or near: the value may not exceed the limit, fall below
# it, or lie further from it than the margin
proc figure {name value kind limit {margin 0}} {
  incr ::figure_count
  set bound [expr {$kind eq "near" ? "$limit+-$margin" : $limit}]
  if {![string is double -strict $value]} {
    puts [format "FIGURE %-36s %10s %s=%s FAIL (no value)" $name $value $kind $bound]
    incr ::figure_failures
    return
  }
  switch -- $kind {
    max     { set met [expr {$value <= $limit}] }
    min     { set met [expr {$value >= $limit}] }
    default { set met [expr {abs($value - $limit) <= $margin}] }
  }
  set status PASS
  if {!$met} {
    set status FAIL
    foreach key $::pending_keys {
      if {[string match $key $name]} {
        set status PENDING
      }
    }
  }
  if {$status eq "FAIL"} {
    incr ::figure_failures
  }
  puts [format "FIGURE %-36s %10.1f %s=%s %s" $name $value $kind $bound $status]
}

proc finish_check {} {
  if {$::figure_failures == 0 && $::figure_count > 0} {
    puts "CHECK PASSED ($::figure_count figures)"
    exit 0
  }
  if {$::figure_count == 0} {
    puts "CHECK FAILED (not run)"
  } else {
    puts "CHECK FAILED ($::figure_failures of $::figure_count figures)"
  }
  exit 1
}

# Netlists, parasitics for each copy of a block, and one mode's constraints
proc load_design {} {
  need_env {TIMING_TOP TIMING_LIBERTY TIMING_NETLISTS TIMING_SPEF TIMING_SDC}
  set blocks [expr {[info exists ::env(TIMING_BLOCK_SPEF)] ? $::env(TIMING_BLOCK_SPEF) : {}}]
  need_files [concat $::env(TIMING_LIBERTY) $::env(TIMING_NETLISTS) $::env(TIMING_SPEF) $::env(TIMING_SDC) [dict values $blocks]]
  if {[info exists ::env(TIMING_PENDING)]} {
    read_pending $::env(TIMING_PENDING)
  }

  foreach lib $::env(TIMING_LIBERTY) {
    read_liberty $lib
  }
  foreach netlist $::env(TIMING_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(TIMING_TOP)

  read_spef $::env(TIMING_SPEF)
  dict for {path spef} $blocks {
    read_spef -path $path $spef
  }

  # A placed top has no clock tree yet, so its clocks stay ideal.
  set ::clock_tree_built [expr {![info exists ::env(TIMING_IDEAL)] || $::env(TIMING_IDEAL) != 1}]
  read_sdc $::env(TIMING_SDC)
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
