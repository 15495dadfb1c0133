# ---------------------------------------------------------------------------
# place_repair.tcl  Setup repair of the legally placed bank
# ---------------------------------------------------------------------------
# The tag compare reaches the MSHR target registers through some two dozen
# gates and long wires into the MSHR array. The stock flow repairs setup only
# after the clock tree, so that path is repaired here first, to give the
# tree a placement whose wires already fit the period.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement
