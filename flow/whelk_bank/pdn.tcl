# ---------------------------------------------------------------------------
# pdn.tcl  Power grid of the bank
# ---------------------------------------------------------------------------
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the bank's
# supply pins: the top crosses them with its own M7 straps.

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps of each net every 2.7 um. The top feeds the M6 pins only where its
# M7 straps cross them, every 21.6 um, and the cell rails are 18 nm wide. At
# a 5.4 um pitch the workload's drop was 1.2%, against the bank's 0.4% share.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros: their M4 rails meet the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram_32x46 fakeram_256x128} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}
