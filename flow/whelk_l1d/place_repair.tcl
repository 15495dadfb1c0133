# ---------------------------------------------------------------------------
# place_repair.tcl  Setup repair of the legally placed top
# ---------------------------------------------------------------------------
# The stock flow repairs setup only after the clock tree. The long hauls
# between the spine and the far banks are repaired here first, so that the
# tree is built on a placement whose wires already fit the period.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
source [file join [file dirname [info script]] port_buffers.tcl]

detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement
