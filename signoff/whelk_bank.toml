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

# Power window: port 0 held on bank 0, port 1 on bank 4. The locked
# testbench prints no marks for it. Its workload run streams so from 3045 to
# 4319 ns, and the window stays over 100 ns inside, since a netlist run can
# start a few cycles late (8 ns at the top).
[power]
from_ns = 3300
to_ns   = 4200
