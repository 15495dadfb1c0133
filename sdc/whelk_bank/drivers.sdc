# ---------------------------------------------------------------------------
# drivers.sdc  Drivers and loads at the bank's pins
# ---------------------------------------------------------------------------
# The top's registers and buffers on the spine drive and load every pin.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
