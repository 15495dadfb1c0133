# ---------------------------------------------------------------------------
# cts_repair.tcl  Timing repair of the top after its clock tree
# ---------------------------------------------------------------------------
# The constraints are read again once the tree stands, so that the port
# delays count from the mean clock arrival and the fabric clock mux gets
# both of its clocks.
set ::clock_tree_built 1
read_sdc $::env(TOP_LAYOUT_SDC)
estimate_parasitics -placement

# Setup first, then hold at both corners with 15 ps in hand, since the bank
# views leave out the few picoseconds that flat timing adds at the banks.
repair_timing -setup
repair_timing -hold -hold_margin 15

# Port buffers stay as they are from here on
set ::keep_port_buffers 1
source [file join [file dirname [info script]] port_buffers.tcl]

detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement
