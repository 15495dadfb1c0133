# ---------------------------------------------------------------------------
# synth.tcl  Synthesis of one level with gatesyn
# ---------------------------------------------------------------------------
# Words: top, netlist, constraints, report folder, then the sources.
# Environment: SYNTH_LIBERTY (cells first, macros last), SYNTH_LEF,
# SYNTH_DONT_USE, SYNTH_PARAMETERS (NAME=VALUE ...), SYNTH_THREADS, and for a
# level that holds hardened blocks SYNTH_BLACKBOXES and their SYNTH_BLOCKS
# Liberty, which may be empty before the blocks have views.
set sources [lassign $argv top netlist constraints reports]
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# Libraries
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBERTY) {*}$::env(SYNTH_BLOCKS)
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# Wires of the process
foreach lef $::env(SYNTH_LEF) { read_lef $lef }
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Registers keep their names, places and polarity, so that the sign-off
# comparison with the RTL pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# Sources
set options {-ignore_assertions}
foreach parameter $::env(SYNTH_PARAMETERS) { lappend options -parameter $parameter }
foreach module $::env(SYNTH_BLACKBOXES) { lappend options -blackbox $module }
read_rtl -top $top {*}$options {*}$sources

read_sdc -read_dir /opt/signoff $constraints
synthesize

# Results
report_results
report_cell_usage > $reports/synth_stat.txt
report_estimate > $reports/synth_estimate.txt
write_netlist $netlist
