# ---------------------------------------------------------------------------
# clock_tree.tcl  Core clock insertion and skew across the hierarchy
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] timing_session.tcl]
source [file join [file dirname [info script]] clock_network.tcl]

set insertion_limit 650
set skew_limit      120

# Shares of the skew budget that each level holds as a limit of its own
set bank_skew_limit 40
set pin_spread_limit 30
set leaf_skew_limit 20

need_env {TIMING_NAME TIMING_CORNER}
load_design
set name   $::env(TIMING_NAME)
set corner $::env(TIMING_CORNER)
if {!$::clock_tree_built} {
  puts "FAIL  setup  clock arrivals need a built tree and propagated clocks"
  finish_check
}
clock_walk clk
if {[llength $::clock_missed]} {
  puts "FAIL  tree  [llength $::clock_missed] clock pins of clk lie off the walked tree: [lrange $::clock_missed 0 4]"
  finish_check
}

# Arrivals of every sink and tree driver
foreach pin [concat $::clock_sinks $::clock_nodes] {
  set late_arrival($pin)  [clock_arrival $pin max]
  set early_arrival($pin) [clock_arrival $pin min]
}

# Children of each driver: its sinks, and the drivers behind its loads
foreach node $::clock_nodes {
  set tree_children($node) {}
}
foreach sink $::clock_sinks {
  lappend tree_children($::clock_parent($sink)) $sink
}
foreach node [lrange $::clock_nodes 1 end] {
  lappend tree_children($::clock_parent($::clock_parent($node))) $node
}

# Sinks by level: the block copy that holds them, or the top
set groups {}
foreach sink $::clock_sinks {
  set group top
  regexp {^([^/]+)/.*/} $sink -> group
  dict lappend groups $group $sink
}

# Skew between two sinks is the late arrival at one less the early arrival
# at the other, less the derate spread at the last driver they share, where
# the two paths part. Each driver keeps the latest and earliest sink below it.
proc group_skew {members} {
  upvar late_arrival late_arrival early_arrival early_arrival tree_children tree_children
  foreach sink $members {
    set in_group($sink) 1
  }
  set worst {0.0 {} {}}
  foreach node [lreverse $::clock_nodes] {
    set lates {}
    set earlies {}
    foreach child $tree_children($node) {
      if {[info exists below($child)]} {
        lassign $below($child) child_late late_sink child_early early_sink
      } elseif {[info exists in_group($child)]} {
        lassign [list $late_arrival($child) $child $early_arrival($child) $child] child_late late_sink child_early early_sink
      } else {
        continue
      }
      lappend lates   [list $child_late $late_sink $child]
      lappend earlies [list $child_early $early_sink $child]
    }
    if {![llength $lates]} {
      continue
    }
    set lates   [lsort -real -decreasing -index 0 $lates]
    set earlies [lsort -real -increasing -index 0 $earlies]
    set below($node) [concat [lrange [lindex $lates 0] 0 1] [lrange [lindex $earlies 0] 0 1]]

    set credit [expr {$late_arrival($node) - $early_arrival($node)}]
    foreach candidate [lrange $lates 0 1] {
      foreach other [lrange $earlies 0 1] {
        if {[lindex $candidate 2] eq [lindex $other 2]} {
          continue
        }
        set skew [expr {[lindex $candidate 0] - [lindex $other 0] - $credit}]
        if {$skew > [lindex $worst 0]} {
          set worst [list $skew [lindex $candidate 1] [lindex $other 1]]
        }
      }
    }
  }
  return $worst
}

proc report_group {group members} {
  upvar late_arrival late_arrival early_arrival early_arrival tree_children tree_children
  global name corner insertion_limit skew_limit
  set latest   [lindex [lsort -real -decreasing -index 1 [lmap sink $members { list $sink $late_arrival($sink) }]] 0]
  set earliest [lindex [lsort -real -increasing -index 1 [lmap sink $members { list $sink $early_arrival($sink) }]] 0]
  set macros [llength [lsearch -all -not [lmap sink $members {
    get_property [get_property [get_property $::clock_object($sink) instance] liberty_cell] name
  }] {*_ASAP7_*}]]
  set mean [expr {[tcl::mathop::+ {*}[lmap sink $members { expr {$late_arrival($sink) + $early_arrival($sink)} }]] / (2.0 * [llength $members])}]
  puts [format "NOTE  %-9s %6d sinks (%d macro pins), latest %.1f ps at %s, earliest %.1f ps at %s, mean %.1f ps" \
    $group [llength $members] $macros [lindex $latest 1] [lindex $latest 0] [lindex $earliest 1] [lindex $earliest 0] $mean]
  lassign [group_skew $members] skew late_sink early_sink
  if {$late_sink ne ""} {
    puts [format "NOTE  %-9s skew from %s to %s" $group $late_sink $early_sink]
  }
  set suffix [expr {$group eq "all" ? "" : "_$group"}]
  set limit  [expr {[string match u_bank_* $group] || $::env(TIMING_TOP) eq "whelk_bank" ? $::bank_skew_limit : $skew_limit}]
  figure ${name}_clock_insertion${suffix}_${corner}_ps [lindex $latest 1] max $insertion_limit
  figure ${name}_clock_skew${suffix}_${corner}_ps $skew max $limit
}

report_group all $::clock_sinks
if {[dict size $groups] > 1} {
  foreach group [lsort [dict keys $groups]] {
    report_group $group [dict get $groups $group]
  }
}
if {![dict exists $groups top] || [dict size $groups] == 1} {
  finish_check
}

# ---------------------------------------------------------------------------
# Trunk balance between the bank clock pins
# ---------------------------------------------------------------------------
# A bank's entry is the first clock pin inside it, driven from the top.
set entries {}
foreach pin $::clock_loads {
  if {[regexp {^(u_bank_[0-9]+)/} $pin -> bank] && ![string match $bank/* $::clock_parent($pin)]} {
    dict lappend entries $bank $pin
  }
}
if {[dict size $entries] != [dict size [dict remove $groups top]]} {
  puts "FAIL  tree  clock entries found in [dict size $entries] banks: [dict keys $entries]"
  finish_check
}
set entry_arrivals {}
dict for {bank pins} $entries {
  if {[llength $pins] != 1} {
    puts "FAIL  tree  $bank has [llength $pins] clock entries: $pins"
    finish_check
  }
  lappend entry_arrivals [list [clock_arrival [lindex $pins 0] max] [lindex $pins 0]]
}
set entry_arrivals [lsort -real -index 0 $entry_arrivals]
lassign [lindex $entry_arrivals 0] first_arrival first_pin
lassign [lindex $entry_arrivals end] last_arrival last_pin
puts [format "NOTE  bank clock entries, late arrival %.1f ps at %s to %.1f ps at %s" \
  $first_arrival $first_pin $last_arrival $last_pin]
figure ${name}_clock_bank_pin_spread_${corner}_ps [expr {$last_arrival - $first_arrival}] max $pin_spread_limit

# ---------------------------------------------------------------------------
# Top leaf trees
# ---------------------------------------------------------------------------
# Each top register hangs below one designed leaf buffer, whose tree the
# builder grew. The leaf share of the budget is the spread of late
# arrivals in one tree, since OCV below the split has a share of its own;
# the skew with derates is noted beside it.
set leaf_trees {}
foreach sink [dict get $groups top] {
  set node $::clock_parent($sink)
  while {![regexp {^(clock_(bank|region)_[0-9]+_leaf_[0-9]+_[0-9]+)/} $node -> leaf]} {
    if {![info exists ::clock_parent($node)]} {
      puts "FAIL  tree  $sink lies below no designed leaf buffer"
      finish_check
    }
    set node $::clock_parent($::clock_parent($node))
  }
  dict lappend leaf_trees $leaf $sink
}
set worst {-1.0}
set worst_derated {-1.0}
dict for {leaf members} $leaf_trees {
  set arrivals [lsort -real -index 0 [lmap sink $members { list $late_arrival($sink) $sink }]]
  set spread [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]
  if {$spread > [lindex $worst 0]} {
    set worst [list $spread $leaf [lindex $arrivals end 1] [lindex $arrivals 0 1]]
  }
  set derated [lindex [group_skew $members] 0]
  if {$derated > [lindex $worst_derated 0]} {
    set worst_derated [list $derated $leaf]
  }
}
lassign $worst skew leaf late_sink early_sink
puts [format "NOTE  %d top leaf trees, widest %s (%d registers), late arrivals from %s to %s" \
  [dict size $leaf_trees] $leaf [llength [dict get $leaf_trees $leaf]] $late_sink $early_sink]
puts [format "NOTE  skew with derates in one leaf tree at most %.1f ps, in %s" {*}$worst_derated]
figure ${name}_clock_leaf_skew_${corner}_ps $skew max $leaf_skew_limit
finish_check
