# ---------------------------------------------------------------------------
# congestion_picture.tcl  Routing congestion map of the placed top
# ---------------------------------------------------------------------------
foreach lef $::env(LAYOUT_LEF) { read_lef $lef }
read_def $::env(LAYOUT_DEF)

# The viewer routes the DEF again with the flow's layers and adjustment
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The clock is one net of over 10,000 pins until the tree is built. A few
# rounds show where the wires crowd; the figures come from the layout tool.
global_route -allow_congestion -skip_large_fanout_nets 1000 -congestion_iterations 5

save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  $::env(LAYOUT_PICTURE)
