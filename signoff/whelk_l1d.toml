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

# Power window: port 0 held on bank 0, port 1 on bank 4, as at the bank.
# The locked testbench prints no marks for it. Its workload run streams so
# from 3045 to 4319 ns, and the window stays over 100 ns inside, since a
# netlist run can start a few cycles late (8 ns here). Every bank copy
# counts with the bank's own run in that window, so all eight draw as much
# as the two held banks, and the drop is an upper bound for any pair.
[power]
from_ns = 3300
to_ns   = 4200
