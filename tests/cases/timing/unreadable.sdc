# ---------------------------------------------------------------------------
# unreadable.sdc  Bank functional mode with a line the timer can't run
# ---------------------------------------------------------------------------
source sdc/whelk_bank/func.sdc
set_clock_latency_typo 20 [get_clocks clk]
