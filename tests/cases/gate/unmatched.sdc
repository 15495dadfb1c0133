# ---------------------------------------------------------------------------
# unmatched.sdc  Functional constraints with one port that does not exist
# ---------------------------------------------------------------------------
source sdc/whelk_bank/func.sdc
set_input_delay 100 -clock clk [get_ports no_such_port]
