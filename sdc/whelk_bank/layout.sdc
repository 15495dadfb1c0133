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

# Scan inputs. At the top, the test-port budget of half the period holds the
# whole path from a scan_in port on the die's south edge to the first
# flip-flop of the bank's chain, and the top's wire to a north bank takes
# about 130 ps of it (scan_in[16] to u_bank_2 in the top run of commit
# f76ee09, where the bank's own input path took 230 ps and the path missed
# by 34 ps in flat timing). Layout therefore gives the bank's scan inputs
# 150 ps less than the port budget, for the top's wire. With 230 ps less,
# the short input paths left no room for hold at the fast corner: repair
# could not buffer them without breaking setup, and the routed bank read
# -7.1 ps. Hold is repaired with 20 ps in hand, as the routed bank read
# less than the repair after global routing had seen. Sign-off's modes
# keep the port budget of ports.sdc.
set_input_delay {*}$outside -max [expr {$half + 150}] [get_ports scan_in*]
set_input_delay {*}$outside -min -20                  [get_ports scan_in*]
