# ---------------------------------------------------------------------------
# area_slvt.tcl  SLVT share of each level's netlist
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] timing_session.tcl]

set slvt_limit 25

need_env {TIMING_NAME TIMING_TOP TIMING_LIBERTY TIMING_NETLISTS}
need_files [concat $::env(TIMING_LIBERTY) $::env(TIMING_NETLISTS)]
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

# Standard cells with a timing view; taps, fill and decap are left out
proc vt_share {level options} {
  set logic_filter {ref_name =~ *_ASAP7_75t_* && ref_name !~ TAPCELL* && ref_name !~ FILLER* && ref_name !~ DECAP*}
  set logic [llength [get_cells -quiet {*}$options -filter $logic_filter]]
  set slvt  [llength [get_cells -quiet {*}$options -filter "$logic_filter && ref_name =~ *_ASAP7_75t_SL"]]
  if {!$logic} {
    puts "FAIL  cells  $level holds no standard cell"
    incr ::figure_failures
    return
  }
  puts [format "NOTE  %-10s %7d standard cells, %6d SLVT" [expr {$level eq "" ? "level" : $level}] $logic $slvt]
  figure $::env(TIMING_NAME)_slvt_share[expr {$level eq "" ? "" : "_$level"}]_pct [expr {100.0 * $slvt / $logic}] max $::slvt_limit
}

# Each level on its own, and the whole hierarchy with every copy of a block
set blocks [get_cells -quiet -filter {is_hierarchical == true} *]
if {![llength $blocks]} {
  vt_share "" *
} else {
  set block [lindex $blocks 0]
  vt_share top *
  vt_share [get_property $block ref_name] "[get_full_name $block]/*"
  vt_share all {-hierarchical *}
}
finish_check
