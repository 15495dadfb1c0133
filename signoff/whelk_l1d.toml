# ---------------------------------------------------------------------------
# whelk_l1d.toml  Sign-off configuration of the top level
# ---------------------------------------------------------------------------
include = ["signoff/whelk_l1d.limits.toml", "signoff/whelk_l1d.common.toml"]
design  = "designs/whelk_l1d.json"

# Bank views from the bank's own build; -D points them at others. The timing
# views are those with the bank's derates in their setup and hold arcs,
# which the sign-off's own derate leaves as they are.
[vars]
bank_lef = "build/bank/whelk_bank.lef"
bank_gds = "build/bank/whelk_bank.gds"
bank_lib = "build/bank/whelk_bank"

[files]
synth = "build/top/synth.v"
def   = "build/top/whelk_l1d_final.def"
gds   = "build/top/whelk_l1d.gds"
