# ---------------------------------------------------------------------------
# fastroute.tcl  Routing layers and track reserve of the bank
# ---------------------------------------------------------------------------
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# M6 keeps a tenth of its tracks in reserve, not a quarter. Over the data
# macros, which block M1 to M4, it is the only horizontal layer, and the nets
# between the two macro channels overflowed there by one track an edge while
# every edge still had free tracks. Nothing on M6 needs room for pin access.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M5 0.25
set_global_routing_layer_adjustment M6 0.10
