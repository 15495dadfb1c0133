# ---------------------------------------------------------------------------
# write_mode_sdc.tcl  One mode's constraints, written out flat
# ---------------------------------------------------------------------------
# The mode files source each other and count port delays from the clock's
# mean arrival, which needs the routed tree. Written out once it is read,
# the mode holds only plain commands with its reference pins.
foreach lib $::env(LAYOUT_LIBERTY) { read_liberty $lib }
read_db $::env(LAYOUT_ODB)
read_spef $::env(LAYOUT_SPEF)

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp $::env(MODE_OUT)
