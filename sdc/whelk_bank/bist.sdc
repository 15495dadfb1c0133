# ---------------------------------------------------------------------------
# bist.sdc  Memory BIST mode of the bank
# ---------------------------------------------------------------------------
set clock_period 909
source sdc/whelk_bank/clock.sdc

# The top gates scan_en with test_mode, which is low during a BIST run.
set_case_analysis 0 [get_ports scan_en]

# bist_active stays high through the run, at the port and in the bank's own
# input register, so only the collars' BIST legs into the macros are timed.
# The register has only an inverted output: QN is 0.
set_case_analysis 1 [get_ports bist_active]
set_case_analysis 0 [get_pins {bist_active_q$*/QN}]

source sdc/whelk_bank/drivers.sdc
source sdc/whelk_bank/derate.sdc
source sdc/whelk_bank/ports.sdc
