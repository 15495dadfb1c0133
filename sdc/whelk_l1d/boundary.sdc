# ---------------------------------------------------------------------------
# boundary.sdc  Drivers, loads and derates of whelk_l1d
# ---------------------------------------------------------------------------

# Drivers and loads, clocks included
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation on cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
