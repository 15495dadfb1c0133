# ---------------------------------------------------------------------------
# eco_repair.tcl  Layout tool's repair of the ECO's cells
# ---------------------------------------------------------------------------
# The release cells are held, so that setup is won on the new cones alone:
# area is cheap there, and no cell may move out of the way.
set_opt_config -area_per_period 30 -close_reachable 1
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_cell_moves -skip_placing_again
# Hold repair leaves the release's nets on the bank's boundary paths alone
# (eco_hold_boundary), so that the timing views' arcs stay the release's.
eco_hold_boundary
repair_timing -hold -hold_margin 10 -skip_cell_moves -skip_placing_again
eco_free_boundary
