# ---------------------------------------------------------------------------
# whelk_l1d_eco.toml  Sign-off of the top with the bank's ECO
# ---------------------------------------------------------------------------
include = ["signoff/whelk_l1d.limits.toml", "signoff/whelk_l1d.common.toml", "signoff/eco_1.goals.toml"]
design  = "designs/whelk_l1d_eco.json"

# The top laid out from the patched RTL, with the views and GDS of the
# bank's ECO
[vars]
bank_lef = "build/eco/bank/whelk_bank.lef"
bank_gds = "build/eco/bank/whelk_bank.gds"
bank_lib = "build/eco/bank/whelk_bank"

[files]
synth = "build/top/synth.v"
def   = "build/top/whelk_l1d_final.def"
gds   = "build/top/whelk_l1d.gds"

# Power window: port 0 held on bank 0, port 1 on bank 4, as at the bank.
# Every bank copy counts with the bank's own run in that window, so all
# eight draw as much as the two held banks, and the drop is an upper bound
# for any pair of them.
[power]
from_ns = "stream_0_4_start_ns"
to_ns   = "stream_0_4_end_ns"

# A new layout of the top, so no [frozen] table
