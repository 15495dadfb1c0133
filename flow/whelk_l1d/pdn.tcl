# ---------------------------------------------------------------------------
# pdn.tcl  Power grid of whelk_l1d from the bumps to the banks
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] bumps.tcl]

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and lower straps in the spine and channels
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps run over the banks and pick up their M6 supply pins, one every
# 10.8 um, which leaves the M7 tracks over the banks to the north-south nets
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 10.256 -pitch 21.6 -offset 2.0

# M8 and M9 mesh under the bumps. Each net has a strap every 10 um, so every
# 16 um pad covers two straps of its own net.
set core    [[ord::get_db_block] getCoreArea]
set dbu     [[ord::get_db_block] getDbUnitsPerMicron]
set first_x [lindex [lindex [bump_sites] 0] 1]
set m9_offset [expr {fmod($first_x - 2.5 - double([$core xMin]) / $dbu + 100.0, 10.0)}]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset $m9_offset -starts_with POWER

# Vias. The kit's V6 and V8 spacing rules need wider cut pitches than pdngen's
# defaults.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Bank supply pins on M6 to the M7 straps above them
define_pdn_grid -name bank -macro -cells whelk_bank -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.34 0.08}
