# ---------------------------------------------------------------------------
# cts_repair.tcl  Timing repair of the bank after its clock tree
# ---------------------------------------------------------------------------
# The constraints are read again once the tree stands, so that the port
# delays count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(BANK_LAYOUT_SDC)
estimate_parasitics -placement

# Setup first, then hold with 10 ps in hand: flat timing with the top has
# read hold inside a block some 5 ps worse than the block alone.
repair_timing -setup
repair_timing -hold -hold_margin 10

detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement
