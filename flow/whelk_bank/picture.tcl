# ---------------------------------------------------------------------------
# picture.tcl  Picture of a bank layout from its DEF
# ---------------------------------------------------------------------------
foreach lef $::env(LAYOUT_LEF) { read_lef $lef }
read_def $::env(LAYOUT_DEF)

# The viewer draws nothing without an area given in microns.
set die [[ord::get_db_block] getDieArea]
set area [lmap edge {xMin yMin xMax yMax} { ord::dbu_to_microns [$die $edge] }]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

switch $::env(LAYOUT_VIEW) {
  placement {
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
  }
  routing {
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
  }
  eco {
    # Placement, with the cells named in LAYOUT_HIGHLIGHT (one a line) drawn
    # in the first highlight group
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    set handle [open $::env(LAYOUT_HIGHLIGHT)]
    set count 0
    foreach name [split [read -nonewline $handle] "\n"] {
      if { [[ord::get_db_block] findInst $name] eq "NULL" } { error "No cell $name in the layout." }
      gui::highlight_inst $name 0
      incr count
    }
    close $handle
    puts "Highlighted $count cells."
  }
  congestion {
    # The DEF holds no guides, so the viewer's own global router runs again
    # on the placement, with the layers and reserve of the flow.
    set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
    set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) 0.25
    global_route -allow_congestion -congestion_report_file [file rootname $::env(LAYOUT_PICTURE)]_overflow.rpt
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  }
}
save_image -area $area -width 900 $::env(LAYOUT_PICTURE)
