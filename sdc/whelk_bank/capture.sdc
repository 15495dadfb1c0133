# ---------------------------------------------------------------------------
# capture.sdc  At-speed capture mode of the bank
# ---------------------------------------------------------------------------
set clock_period 909
source sdc/whelk_bank/clock.sdc

# Functional inputs of every scan flip-flop capture at speed.
set_case_analysis 0 [get_ports scan_en]

# The top holds its BIST run bit low in test mode, and the patterns load 0
# into the bank's own bist_active register, so the macros are timed on their
# functional legs. The register has only an inverted output: QN is 1.
set_case_analysis 0 [get_ports bist_active]
set_case_analysis 1 [get_pins {bist_active_q$*/QN}]

source sdc/whelk_bank/drivers.sdc
source sdc/whelk_bank/derate.sdc
source sdc/whelk_bank/ports.sdc
