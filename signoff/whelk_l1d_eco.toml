# ---------------------------------------------------------------------------
# whelk_l1d_eco.toml  Sign-off of the top with the bank of ECO 1
# ---------------------------------------------------------------------------
include = ["signoff/whelk_l1d.limits.toml", "signoff/whelk_l1d.common.toml", "signoff/eco_1.goals.toml"]
design  = "designs/whelk_l1d_eco.json"

# The top's routed database of release 1.1, with the views and GDS of the
# bank's ECO
[vars]
bank_lef = "build/eco/bank/whelk_bank.lef"
bank_gds = "build/eco/bank/whelk_bank.gds"
bank_lib = "build/eco/bank/whelk_bank"

[files]
synth = "build/top/synth.v"
def   = "build/eco/top/whelk_l1d_final.def"
gds   = "build/eco/top/whelk_l1d.gds"

# The top's own layout is unchanged: make checks the MD5 of its DEF, netlist
# and database against release 1.1's, and only its GDS is merged again with
# the bank's. The frozen check refuses a start equal to the final layout, so
# this configuration holds no [frozen] table while the top needs no change.
