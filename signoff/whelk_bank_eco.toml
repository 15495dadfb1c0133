# ---------------------------------------------------------------------------
# whelk_bank_eco.toml  Sign-off of the bank after functional ECO 1
# ---------------------------------------------------------------------------
include = ["signoff/whelk_bank.limits.toml", "signoff/whelk_bank.common.toml", "signoff/eco_1.goals.toml", "signoff/whelk_bank_eco.frozen.toml"]
design  = "designs/whelk_bank_eco.json"

# Build folder of the ECO's results (-D bank=FOLDER judges another build)
[vars]
bank = "build/eco/bank"

[files]
synth = "$bank/synth.v"
def   = "$bank/whelk_bank_final.def"
gds   = "$bank/whelk_bank.gds"

# Power window: port 0 held on bank 0, port 1 on bank 4
[power]
from_ns = "stream_0_4_start_ns"
to_ns   = "stream_0_4_end_ns"

# ---------------------------------------------------------------------------
# Frozen layout
# ---------------------------------------------------------------------------
# The ECO starts from the routed bank of release 1.1 and keeps its pins,
# outline, placement and clock tree. Its exceptions, the cells that it
# removed and the registers that it added, are written by the ECO flow into
# the build folder (frozen.toml), since they follow the patch, and make
# eco-bank-frozen-check holds signoff/whelk_bank_eco.frozen.toml to that list.
[frozen]
start = "build/bank/whelk_bank_final.def"
keep  = ["pins", "pin_order", "outline", "placement", "clock_tree"]
