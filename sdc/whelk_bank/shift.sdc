# ---------------------------------------------------------------------------
# shift.sdc  Scan shift mode of the bank
# ---------------------------------------------------------------------------
set clock_period 10000
source sdc/whelk_bank/clock.sdc

# Every scan flip-flop takes its scan input while patterns shift in.
set_case_analysis 1 [get_ports scan_en]

# The top holds its BIST run bit low in test mode. The bank's own input
# register on bist_active is not held, because it shifts patterns like every
# other flip-flop.
set_case_analysis 0 [get_ports bist_active]

source sdc/whelk_bank/drivers.sdc
source sdc/whelk_bank/derate.sdc
source sdc/whelk_bank/ports.sdc
