# ---------------------------------------------------------------------------
# fastroute.tcl  Routing layers and track reserve of the top
# ---------------------------------------------------------------------------
# Signals on M2 to M7; M8 and M9 carry only the supply mesh.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# M2 and M3 keep a quarter of their tracks for pin access. M4 to M7 keep a
# tenth: the spine's east-west nets fill M4 and M6, and the north-south
# nets over the banks M7, none of which need room for pins.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M3 0.25
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.10
