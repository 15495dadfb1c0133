# ---------------------------------------------------------------------------
# uneven_top_tree.sdc  Top functional mode with an uneven trunk and leaf
# ---------------------------------------------------------------------------
source sdc/whelk_l1d/func.sdc

# A west column tap three times slower stands in for a trunk out of
# balance, and one slow buffer of a builder's leaf tree for an uneven leaf.
set_timing_derate -late 3.0 -clock -cell_delay [get_cells clock_west_column_0_*]

set leaf_net [get_nets -of_objects [get_pins clock_region_1_leaf_2_1/Y]]
set leaf_buffers [get_cells -filter "ref_name =~ BUF*" -of_objects $leaf_net]
set_timing_derate -late 3.0 -clock -cell_delay [lindex $leaf_buffers 0]
