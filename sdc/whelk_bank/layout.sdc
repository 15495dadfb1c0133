# ---------------------------------------------------------------------------
# layout.sdc  Constraints for synthesis and layout of the bank
# ---------------------------------------------------------------------------
# Functional timing with scan_en and bist_active free, so that synthesis and
# repair see the scan shift paths and both legs of every collar at once.
set clock_period 909
source sdc/whelk_bank/clock.sdc
source sdc/whelk_bank/drivers.sdc
source sdc/whelk_bank/derate.sdc
source sdc/whelk_bank/ports.sdc
