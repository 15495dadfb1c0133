# ---------------------------------------------------------------------------
# taps.tcl  Row cuts and well taps around the banks
# ---------------------------------------------------------------------------

# Rows in the channels beside and between the banks are too short for a tap
# at both ends and hold no logic, so rows under 14 um are dropped.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14
