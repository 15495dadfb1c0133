# ---------------------------------------------------------------------------
# derate.sdc  On-chip variation of the bank
# ---------------------------------------------------------------------------

# Cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# SRAM macros have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {fakeram_32x46 fakeram_256x128}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {fakeram_32x46 fakeram_256x128}]
