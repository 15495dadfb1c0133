# ---------------------------------------------------------------------------
# func.sdc  Functional mode of the bank
# ---------------------------------------------------------------------------
set clock_period 909
source sdc/whelk_bank/clock.sdc

# The top gates scan_en with test_mode, which is low in functional operation.
# bist_active stays free, so its path to the collars is timed at speed.
set_case_analysis 0 [get_ports scan_en]

source sdc/whelk_bank/drivers.sdc
source sdc/whelk_bank/derate.sdc
source sdc/whelk_bank/ports.sdc
