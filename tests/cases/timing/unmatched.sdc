# ---------------------------------------------------------------------------
# unmatched.sdc  Bank functional mode naming a pin that does not exist
# ---------------------------------------------------------------------------
source sdc/whelk_bank/func.sdc
set_case_analysis 0 [get_pins u_no_such_register/SE]
