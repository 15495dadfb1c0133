# ---------------------------------------------------------------------------
# timing_estimate.tcl  Netlist and placement parasitics of a layout
# ---------------------------------------------------------------------------
foreach lib $::env(TIMING_LIBERTY) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

estimate_parasitics -placement -spef_file $::env(TIMING_SPEF)

# Taps and fill have no timing view
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(TIMING_NETLIST)
