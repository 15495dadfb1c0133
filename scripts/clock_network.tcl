# ---------------------------------------------------------------------------
# clock_network.tcl  Walk of a clock tree across the hierarchy
# ---------------------------------------------------------------------------
# clock_walk fills, from the clock's port down through every level:
#   ::clock_nodes   driver pins of the tree, each after its parent
#   ::clock_parent  pin -> driver pin of its net (nodes and sinks)
#   ::clock_sinks   rising-edge register and macro clock pins, in tree order
#   ::clock_loads   every leaf input pin on the tree's nets
#   ::clock_odd     pins behind an odd number of inverters
#   ::clock_object  pin -> its object
#   ::clock_missed  sinks of the clock that the walk did not reach
proc clock_walk {clock_name} {
  set ::clock_nodes  {}
  set ::clock_sinks  {}
  set ::clock_loads  {}
  array unset ::clock_parent
  array unset ::clock_odd
  array unset ::clock_object
  array unset ::clock_is_sink

  # all_registers ignores case analysis, so a register behind a clock select
  # that passes another clock in this mode is no sink
  foreach pin [all_registers -rise_clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
    if {[reaches $pin $clock_name]} {
      set ::clock_is_sink([get_full_name $pin]) 1
    }
  }
  if {![array size ::clock_is_sink]} {
    error "no register is clocked by the rising edge of $clock_name"
  }

  set port [get_ports $clock_name]
  set root [get_full_name $port]
  set ::clock_odd($root) 0
  set ::clock_object($root) $port
  set queue [list $root [get_nets -of_objects $port]]
  set visited($root) 1
  while {[llength $queue]} {
    set queue [lassign $queue driver net]
    lappend ::clock_nodes $driver
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_hierarchical] || [get_property $pin is_port] || [get_property $pin direction] ne "input"} {
        continue
      }
      set name [get_full_name $pin]
      set ::clock_object($name) $pin
      set ::clock_parent($name) $driver
      set ::clock_odd($name) $::clock_odd($driver)
      lappend ::clock_loads $name
      if {[info exists ::clock_is_sink($name)]} {
        lappend ::clock_sinks $name
        continue
      }
      if {[get_property $pin is_register_clock] || ![reaches $pin $clock_name]} {
        continue
      }

      # Buffers, inverters, clock gates and muxes pass the clock on
      set cell [get_property [get_property $pin instance] liberty_cell]
      set invert [regexp -nocase {^(INV|CKINVDC)} [get_property $cell name]]
      foreach output [get_pins -of_objects [get_property $pin instance] -filter "direction == output"] {
        set output_name [get_full_name $output]
        if {[info exists visited($output_name)] || ![reaches $output $clock_name]} {
          continue
        }
        set visited($output_name) 1
        set ::clock_object($output_name) $output
        set ::clock_parent($output_name) $name
        set ::clock_odd($output_name) [expr {$::clock_odd($name) ^ $invert}]
        set output_net [get_nets -of_objects $output]
        if {$output_net ni {"" NULL}} {
          lappend queue $output_name $output_net
        }
      }
    }
    $pins finish
  }
  set ::clock_missed {}
  foreach name [array names ::clock_is_sink] {
    if {![info exists ::clock_parent($name)]} {
      lappend ::clock_missed $name
    }
  }
}

proc reaches {pin clock_name} {
  expr {$clock_name in [lmap clock [get_property $pin clocks] { get_name $clock }]}
}

# Late or early arrival of the clock's rising edge at a pin, in ps
proc clock_arrival {name side} {
  set edge [expr {$::clock_odd($name) ? "fall" : "rise"}]
  set time [get_property $::clock_object($name) arrival_${side}_$edge]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    error "no $side arrival of the clock at $name"
  }
  return $time
}
