# ---------------------------------------------------------------------------
# whelk_bank.toml  Sign-off configuration of the bank partition
# ---------------------------------------------------------------------------
include = ["signoff/whelk_bank.limits.toml", "signoff/whelk_bank.common.toml"]
design  = "designs/whelk_bank.json"

# Build folder of the bank (-D bank=FOLDER judges another build)
[vars]
bank = "build/bank"

[files]
synth = "$bank/synth.v"
def   = "$bank/whelk_bank_final.def"
gds   = "$bank/whelk_bank.gds"
