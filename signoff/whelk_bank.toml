# ---------------------------------------------------------------------------
# whelk_bank.toml  Sign-off configuration of the bank partition
# ---------------------------------------------------------------------------
include = "signoff/whelk_bank.limits.toml"
design  = "designs/whelk_bank.json"

[files]
synth = "build/bank/synth.v"
def   = "build/bank/whelk_bank_final.def"
gds   = "build/bank/whelk_bank.gds"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeram_32x46"
model = ["model/fakeram_32x46.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["sdc/whelk_bank/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/whelk_bank/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["sdc/whelk_bank/capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["sdc/whelk_bank/bist.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# Every bank signal is registered in the top beside the bank, so the period
# is shared evenly between the two sides of each pin. rsp_ready comes from
# the top's merge grant and leaves the bank 40%.
[[timing.port]]
name       = "rsp_ready"
modes      = ["func", "capture", "bist"]
input_pct  = [0, 60]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

[[timing.port]]
name       = "*"
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement"
