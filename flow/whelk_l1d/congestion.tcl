# ---------------------------------------------------------------------------
# congestion.tcl  Global route of the placed top and its overflow
# ---------------------------------------------------------------------------
read_db $::env(LAYOUT_ODB)

# The flow's routing layers and adjustment
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The clock is one net of over 10,000 pins until the tree is built
global_route -allow_congestion -skip_large_fanout_nets 1000 -verbose \
  -congestion_report_file $::env(LAYOUT_MARKERS)
