# ---------------------------------------------------------------------------
# overclocked.sdc  Bank functional mode at a period it can't meet
# ---------------------------------------------------------------------------
set clock_period 600
source sdc/whelk_bank/clock.sdc
set_case_analysis 0 [get_ports scan_en]
source sdc/whelk_bank/drivers.sdc
source sdc/whelk_bank/derate.sdc
source sdc/whelk_bank/ports.sdc
