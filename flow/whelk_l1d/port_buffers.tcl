# ---------------------------------------------------------------------------
# port_buffers.tcl  A buffer at every switching port
# ---------------------------------------------------------------------------
# Repair takes out port buffers where they do not pay, but sign-off wants one
# at every port that switches. Ports that lost theirs get one again, and with
# ::keep_port_buffers set all port buffers are kept from later repairs.
# Clock ports are left to the clock tree.
set block [ord::get_db_block]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set added 0
set kept  0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set drivers {}
  set loads   {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      lappend loads $iterm
    }
  }

  # Input ports drive one buffer, output ports are driven by one
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $loads] == 0} {
      continue
    }
    set ends $loads
  } else {
    set ends $drivers
  }
  set buffer [[[lindex $ends 0] getInst] getName]
  set master [[[[lindex $ends 0] getInst] getMaster] getName]
  if {[llength $ends] != 1 || ![regexp {^(BUF|HB)} $master]} {
    set buffer [get_full_name [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] \
                                 -buffer_name port_buffer -net_name port_net]]
    incr added
  }
  if {[info exists ::keep_port_buffers] && $::keep_port_buffers} {
    set_dont_touch [get_cells $buffer]
    incr kept
  }
}
puts "port buffers: $added added, $kept kept from repair"
