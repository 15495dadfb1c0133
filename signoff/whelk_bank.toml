# ---------------------------------------------------------------------------
# whelk_bank.toml  Sign-off configuration of the bank partition
# ---------------------------------------------------------------------------
include = "signoff/whelk_bank.limits.toml"
design  = "designs/whelk_bank.json"

# Build folder of the bank (-D bank=FOLDER judges another build)
[vars]
bank = "build/bank"

[files]
synth = "$bank/synth.v"
def   = "$bank/whelk_bank_final.def"
gds   = "$bank/whelk_bank.gds"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# Power-free copies of the kit's typical views: each macro's power is the
# specification's estimate under [power]
[[macro]]
name  = "fakeram_32x46"
model = ["model/fakeram_32x46.sv"]
lib   = { typical = "$bank/macros/fakeram_32x46.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]
lib   = { typical = "$bank/macros/fakeram_256x128.lib" }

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

# ---------------------------------------------------------------------------
# Power and drop
# ---------------------------------------------------------------------------
# Activity of the steady-state window of the workload run, in which both
# ports issue every cycle, loads and full-sector stores in turn.
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# The top feeds the bank only where its M7 straps cross the M6 supply pins:
# a strap of each net every 10.8 um, VSS 5.4 um after VDD, over M6 pins
# every 2.7 um. Bank columns are 172.8 um apart, sixteen strap pitches, so
# every copy, mirrored or not, sees the same points.
# Feed points of the supply pins
# Written by flow/whelk_l1d/bank_feeds.tcl (make bank-feeds) from the top's
# floorplan: the crossings of the top's M7 straps with the bank's M6 pins,
# the same in all 8 copies. Feeding the whole length of each M6 pin would
# hide the drop along it.
sources.VDD = [
  ["M6", 1.190, 1.977],
  ["M6", 11.828, 1.977],
  ["M6", 22.628, 1.977],
  ["M6", 33.428, 1.977],
  ["M6", 44.228, 1.977],
  ["M6", 55.028, 1.977],
  ["M6", 65.828, 1.977],
  ["M6", 76.628, 1.977],
  ["M6", 87.428, 1.977],
  ["M6", 98.228, 1.977],
  ["M6", 109.028, 1.977],
  ["M6", 119.828, 1.977],
  ["M6", 130.628, 1.977],
  ["M6", 141.428, 1.977],
  ["M6", 152.228, 1.977],
  ["M6", 1.190, 4.677],
  ["M6", 11.828, 4.677],
  ["M6", 22.628, 4.677],
  ["M6", 33.428, 4.677],
  ["M6", 44.228, 4.677],
  ["M6", 55.028, 4.677],
  ["M6", 65.828, 4.677],
  ["M6", 76.628, 4.677],
  ["M6", 87.428, 4.677],
  ["M6", 98.228, 4.677],
  ["M6", 109.028, 4.677],
  ["M6", 119.828, 4.677],
  ["M6", 130.628, 4.677],
  ["M6", 141.428, 4.677],
  ["M6", 152.228, 4.677],
  ["M6", 1.190, 7.377],
  ["M6", 11.828, 7.377],
  ["M6", 22.628, 7.377],
  ["M6", 33.428, 7.377],
  ["M6", 44.228, 7.377],
  ["M6", 55.028, 7.377],
  ["M6", 65.828, 7.377],
  ["M6", 76.628, 7.377],
  ["M6", 87.428, 7.377],
  ["M6", 98.228, 7.377],
  ["M6", 109.028, 7.377],
  ["M6", 119.828, 7.377],
  ["M6", 130.628, 7.377],
  ["M6", 141.428, 7.377],
  ["M6", 152.228, 7.377],
  ["M6", 1.190, 10.077],
  ["M6", 11.828, 10.077],
  ["M6", 22.628, 10.077],
  ["M6", 33.428, 10.077],
  ["M6", 44.228, 10.077],
  ["M6", 55.028, 10.077],
  ["M6", 65.828, 10.077],
  ["M6", 76.628, 10.077],
  ["M6", 87.428, 10.077],
  ["M6", 98.228, 10.077],
  ["M6", 109.028, 10.077],
  ["M6", 119.828, 10.077],
  ["M6", 130.628, 10.077],
  ["M6", 141.428, 10.077],
  ["M6", 152.228, 10.077],
  ["M6", 1.190, 12.777],
  ["M6", 11.828, 12.777],
  ["M6", 22.628, 12.777],
  ["M6", 33.428, 12.777],
  ["M6", 44.228, 12.777],
  ["M6", 55.028, 12.777],
  ["M6", 65.828, 12.777],
  ["M6", 76.628, 12.777],
  ["M6", 87.428, 12.777],
  ["M6", 98.228, 12.777],
  ["M6", 109.028, 12.777],
  ["M6", 119.828, 12.777],
  ["M6", 130.628, 12.777],
  ["M6", 141.428, 12.777],
  ["M6", 152.228, 12.777],
  ["M6", 1.190, 15.477],
  ["M6", 11.828, 15.477],
  ["M6", 22.628, 15.477],
  ["M6", 33.428, 15.477],
  ["M6", 44.228, 15.477],
  ["M6", 55.028, 15.477],
  ["M6", 65.828, 15.477],
  ["M6", 76.628, 15.477],
  ["M6", 87.428, 15.477],
  ["M6", 98.228, 15.477],
  ["M6", 109.028, 15.477],
  ["M6", 119.828, 15.477],
  ["M6", 130.628, 15.477],
  ["M6", 141.428, 15.477],
  ["M6", 152.228, 15.477],
  ["M6", 1.190, 18.177],
  ["M6", 11.828, 18.177],
  ["M6", 22.628, 18.177],
  ["M6", 33.428, 18.177],
  ["M6", 44.228, 18.177],
  ["M6", 55.028, 18.177],
  ["M6", 65.828, 18.177],
  ["M6", 76.628, 18.177],
  ["M6", 87.428, 18.177],
  ["M6", 98.228, 18.177],
  ["M6", 109.028, 18.177],
  ["M6", 119.828, 18.177],
  ["M6", 130.628, 18.177],
  ["M6", 141.428, 18.177],
  ["M6", 152.228, 18.177],
  ["M6", 1.190, 20.877],
  ["M6", 11.828, 20.877],
  ["M6", 22.628, 20.877],
  ["M6", 33.428, 20.877],
  ["M6", 44.228, 20.877],
  ["M6", 55.028, 20.877],
  ["M6", 65.828, 20.877],
  ["M6", 76.628, 20.877],
  ["M6", 87.428, 20.877],
  ["M6", 98.228, 20.877],
  ["M6", 109.028, 20.877],
  ["M6", 119.828, 20.877],
  ["M6", 130.628, 20.877],
  ["M6", 141.428, 20.877],
  ["M6", 152.228, 20.877],
  ["M6", 1.190, 23.577],
  ["M6", 11.828, 23.577],
  ["M6", 22.628, 23.577],
  ["M6", 33.428, 23.577],
  ["M6", 44.228, 23.577],
  ["M6", 55.028, 23.577],
  ["M6", 65.828, 23.577],
  ["M6", 76.628, 23.577],
  ["M6", 87.428, 23.577],
  ["M6", 98.228, 23.577],
  ["M6", 109.028, 23.577],
  ["M6", 119.828, 23.577],
  ["M6", 130.628, 23.577],
  ["M6", 141.428, 23.577],
  ["M6", 152.228, 23.577],
  ["M6", 1.190, 26.277],
  ["M6", 11.828, 26.277],
  ["M6", 22.628, 26.277],
  ["M6", 33.428, 26.277],
  ["M6", 44.228, 26.277],
  ["M6", 55.028, 26.277],
  ["M6", 65.828, 26.277],
  ["M6", 76.628, 26.277],
  ["M6", 87.428, 26.277],
  ["M6", 98.228, 26.277],
  ["M6", 109.028, 26.277],
  ["M6", 119.828, 26.277],
  ["M6", 130.628, 26.277],
  ["M6", 141.428, 26.277],
  ["M6", 152.228, 26.277],
  ["M6", 1.190, 28.977],
  ["M6", 11.828, 28.977],
  ["M6", 22.628, 28.977],
  ["M6", 33.428, 28.977],
  ["M6", 44.228, 28.977],
  ["M6", 55.028, 28.977],
  ["M6", 65.828, 28.977],
  ["M6", 76.628, 28.977],
  ["M6", 87.428, 28.977],
  ["M6", 98.228, 28.977],
  ["M6", 109.028, 28.977],
  ["M6", 119.828, 28.977],
  ["M6", 130.628, 28.977],
  ["M6", 141.428, 28.977],
  ["M6", 152.228, 28.977],
  ["M6", 1.190, 31.677],
  ["M6", 11.828, 31.677],
  ["M6", 22.628, 31.677],
  ["M6", 33.428, 31.677],
  ["M6", 44.228, 31.677],
  ["M6", 55.028, 31.677],
  ["M6", 65.828, 31.677],
  ["M6", 76.628, 31.677],
  ["M6", 87.428, 31.677],
  ["M6", 98.228, 31.677],
  ["M6", 109.028, 31.677],
  ["M6", 119.828, 31.677],
  ["M6", 130.628, 31.677],
  ["M6", 141.428, 31.677],
  ["M6", 152.228, 31.677],
  ["M6", 1.190, 34.377],
  ["M6", 11.828, 34.377],
  ["M6", 22.628, 34.377],
  ["M6", 33.428, 34.377],
  ["M6", 44.228, 34.377],
  ["M6", 55.028, 34.377],
  ["M6", 65.828, 34.377],
  ["M6", 76.628, 34.377],
  ["M6", 87.428, 34.377],
  ["M6", 98.228, 34.377],
  ["M6", 109.028, 34.377],
  ["M6", 119.828, 34.377],
  ["M6", 130.628, 34.377],
  ["M6", 141.428, 34.377],
  ["M6", 152.228, 34.377],
  ["M6", 1.190, 37.077],
  ["M6", 11.828, 37.077],
  ["M6", 22.628, 37.077],
  ["M6", 33.428, 37.077],
  ["M6", 44.228, 37.077],
  ["M6", 55.028, 37.077],
  ["M6", 65.828, 37.077],
  ["M6", 76.628, 37.077],
  ["M6", 87.428, 37.077],
  ["M6", 98.228, 37.077],
  ["M6", 109.028, 37.077],
  ["M6", 119.828, 37.077],
  ["M6", 130.628, 37.077],
  ["M6", 141.428, 37.077],
  ["M6", 152.228, 37.077],
  ["M6", 1.190, 39.777],
  ["M6", 11.828, 39.777],
  ["M6", 22.628, 39.777],
  ["M6", 33.428, 39.777],
  ["M6", 44.228, 39.777],
  ["M6", 55.028, 39.777],
  ["M6", 65.828, 39.777],
  ["M6", 76.628, 39.777],
  ["M6", 87.428, 39.777],
  ["M6", 98.228, 39.777],
  ["M6", 109.028, 39.777],
  ["M6", 119.828, 39.777],
  ["M6", 130.628, 39.777],
  ["M6", 141.428, 39.777],
  ["M6", 152.228, 39.777],
  ["M6", 1.190, 42.477],
  ["M6", 11.828, 42.477],
  ["M6", 22.628, 42.477],
  ["M6", 33.428, 42.477],
  ["M6", 44.228, 42.477],
  ["M6", 55.028, 42.477],
  ["M6", 65.828, 42.477],
  ["M6", 76.628, 42.477],
  ["M6", 87.428, 42.477],
  ["M6", 98.228, 42.477],
  ["M6", 109.028, 42.477],
  ["M6", 119.828, 42.477],
  ["M6", 130.628, 42.477],
  ["M6", 141.428, 42.477],
  ["M6", 152.228, 42.477],
  ["M6", 1.190, 45.177],
  ["M6", 11.828, 45.177],
  ["M6", 22.628, 45.177],
  ["M6", 33.428, 45.177],
  ["M6", 44.228, 45.177],
  ["M6", 55.028, 45.177],
  ["M6", 65.828, 45.177],
  ["M6", 76.628, 45.177],
  ["M6", 87.428, 45.177],
  ["M6", 98.228, 45.177],
  ["M6", 109.028, 45.177],
  ["M6", 119.828, 45.177],
  ["M6", 130.628, 45.177],
  ["M6", 141.428, 45.177],
  ["M6", 152.228, 45.177],
  ["M6", 1.190, 47.877],
  ["M6", 11.828, 47.877],
  ["M6", 22.628, 47.877],
  ["M6", 33.428, 47.877],
  ["M6", 44.228, 47.877],
  ["M6", 55.028, 47.877],
  ["M6", 65.828, 47.877],
  ["M6", 76.628, 47.877],
  ["M6", 87.428, 47.877],
  ["M6", 98.228, 47.877],
  ["M6", 109.028, 47.877],
  ["M6", 119.828, 47.877],
  ["M6", 130.628, 47.877],
  ["M6", 141.428, 47.877],
  ["M6", 152.228, 47.877],
  ["M6", 1.190, 50.577],
  ["M6", 11.828, 50.577],
  ["M6", 22.628, 50.577],
  ["M6", 33.428, 50.577],
  ["M6", 44.228, 50.577],
  ["M6", 55.028, 50.577],
  ["M6", 65.828, 50.577],
  ["M6", 76.628, 50.577],
  ["M6", 87.428, 50.577],
  ["M6", 98.228, 50.577],
  ["M6", 109.028, 50.577],
  ["M6", 119.828, 50.577],
  ["M6", 130.628, 50.577],
  ["M6", 141.428, 50.577],
  ["M6", 152.228, 50.577],
  ["M6", 1.190, 53.277],
  ["M6", 11.828, 53.277],
  ["M6", 22.628, 53.277],
  ["M6", 33.428, 53.277],
  ["M6", 44.228, 53.277],
  ["M6", 55.028, 53.277],
  ["M6", 65.828, 53.277],
  ["M6", 76.628, 53.277],
  ["M6", 87.428, 53.277],
  ["M6", 98.228, 53.277],
  ["M6", 109.028, 53.277],
  ["M6", 119.828, 53.277],
  ["M6", 130.628, 53.277],
  ["M6", 141.428, 53.277],
  ["M6", 152.228, 53.277],
  ["M6", 1.190, 55.977],
  ["M6", 11.828, 55.977],
  ["M6", 22.628, 55.977],
  ["M6", 33.428, 55.977],
  ["M6", 44.228, 55.977],
  ["M6", 55.028, 55.977],
  ["M6", 65.828, 55.977],
  ["M6", 76.628, 55.977],
  ["M6", 87.428, 55.977],
  ["M6", 98.228, 55.977],
  ["M6", 109.028, 55.977],
  ["M6", 119.828, 55.977],
  ["M6", 130.628, 55.977],
  ["M6", 141.428, 55.977],
  ["M6", 152.228, 55.977],
  ["M6", 1.190, 58.677],
  ["M6", 11.828, 58.677],
  ["M6", 22.628, 58.677],
  ["M6", 33.428, 58.677],
  ["M6", 44.228, 58.677],
  ["M6", 55.028, 58.677],
  ["M6", 65.828, 58.677],
  ["M6", 76.628, 58.677],
  ["M6", 87.428, 58.677],
  ["M6", 98.228, 58.677],
  ["M6", 109.028, 58.677],
  ["M6", 119.828, 58.677],
  ["M6", 130.628, 58.677],
  ["M6", 141.428, 58.677],
  ["M6", 152.228, 58.677],
  ["M6", 1.190, 61.377],
  ["M6", 11.828, 61.377],
  ["M6", 22.628, 61.377],
  ["M6", 33.428, 61.377],
  ["M6", 44.228, 61.377],
  ["M6", 55.028, 61.377],
  ["M6", 65.828, 61.377],
  ["M6", 76.628, 61.377],
  ["M6", 87.428, 61.377],
  ["M6", 98.228, 61.377],
  ["M6", 109.028, 61.377],
  ["M6", 119.828, 61.377],
  ["M6", 130.628, 61.377],
  ["M6", 141.428, 61.377],
  ["M6", 152.228, 61.377],
  ["M6", 1.190, 64.077],
  ["M6", 11.828, 64.077],
  ["M6", 22.628, 64.077],
  ["M6", 33.428, 64.077],
  ["M6", 44.228, 64.077],
  ["M6", 55.028, 64.077],
  ["M6", 65.828, 64.077],
  ["M6", 76.628, 64.077],
  ["M6", 87.428, 64.077],
  ["M6", 98.228, 64.077],
  ["M6", 109.028, 64.077],
  ["M6", 119.828, 64.077],
  ["M6", 130.628, 64.077],
  ["M6", 141.428, 64.077],
  ["M6", 152.228, 64.077],
  ["M6", 1.190, 66.777],
  ["M6", 11.828, 66.777],
  ["M6", 22.628, 66.777],
  ["M6", 33.428, 66.777],
  ["M6", 44.228, 66.777],
  ["M6", 55.028, 66.777],
  ["M6", 65.828, 66.777],
  ["M6", 76.628, 66.777],
  ["M6", 87.428, 66.777],
  ["M6", 98.228, 66.777],
  ["M6", 109.028, 66.777],
  ["M6", 119.828, 66.777],
  ["M6", 130.628, 66.777],
  ["M6", 141.428, 66.777],
  ["M6", 152.228, 66.777],
  ["M6", 1.190, 69.477],
  ["M6", 11.828, 69.477],
  ["M6", 22.628, 69.477],
  ["M6", 33.428, 69.477],
  ["M6", 44.228, 69.477],
  ["M6", 55.028, 69.477],
  ["M6", 65.828, 69.477],
  ["M6", 76.628, 69.477],
  ["M6", 87.428, 69.477],
  ["M6", 98.228, 69.477],
  ["M6", 109.028, 69.477],
  ["M6", 119.828, 69.477],
  ["M6", 130.628, 69.477],
  ["M6", 141.428, 69.477],
  ["M6", 152.228, 69.477],
  ["M6", 1.190, 72.177],
  ["M6", 11.828, 72.177],
  ["M6", 22.628, 72.177],
  ["M6", 33.428, 72.177],
  ["M6", 44.228, 72.177],
  ["M6", 55.028, 72.177],
  ["M6", 65.828, 72.177],
  ["M6", 76.628, 72.177],
  ["M6", 87.428, 72.177],
  ["M6", 98.228, 72.177],
  ["M6", 109.028, 72.177],
  ["M6", 119.828, 72.177],
  ["M6", 130.628, 72.177],
  ["M6", 141.428, 72.177],
  ["M6", 152.228, 72.177],
  ["M6", 1.190, 74.877],
  ["M6", 11.828, 74.877],
  ["M6", 22.628, 74.877],
  ["M6", 33.428, 74.877],
  ["M6", 44.228, 74.877],
  ["M6", 55.028, 74.877],
  ["M6", 65.828, 74.877],
  ["M6", 76.628, 74.877],
  ["M6", 87.428, 74.877],
  ["M6", 98.228, 74.877],
  ["M6", 109.028, 74.877],
  ["M6", 119.828, 74.877],
  ["M6", 130.628, 74.877],
  ["M6", 141.428, 74.877],
  ["M6", 152.228, 74.877],
  ["M6", 1.190, 77.577],
  ["M6", 11.828, 77.577],
  ["M6", 22.628, 77.577],
  ["M6", 33.428, 77.577],
  ["M6", 44.228, 77.577],
  ["M6", 55.028, 77.577],
  ["M6", 65.828, 77.577],
  ["M6", 76.628, 77.577],
  ["M6", 87.428, 77.577],
  ["M6", 98.228, 77.577],
  ["M6", 109.028, 77.577],
  ["M6", 119.828, 77.577],
  ["M6", 130.628, 77.577],
  ["M6", 141.428, 77.577],
  ["M6", 152.228, 77.577],
  ["M6", 1.190, 80.277],
  ["M6", 11.828, 80.277],
  ["M6", 22.628, 80.277],
  ["M6", 33.428, 80.277],
  ["M6", 44.228, 80.277],
  ["M6", 55.028, 80.277],
  ["M6", 65.828, 80.277],
  ["M6", 76.628, 80.277],
  ["M6", 87.428, 80.277],
  ["M6", 98.228, 80.277],
  ["M6", 109.028, 80.277],
  ["M6", 119.828, 80.277],
  ["M6", 130.628, 80.277],
  ["M6", 141.428, 80.277],
  ["M6", 152.228, 80.277],
  ["M6", 1.190, 82.977],
  ["M6", 11.828, 82.977],
  ["M6", 22.628, 82.977],
  ["M6", 33.428, 82.977],
  ["M6", 44.228, 82.977],
  ["M6", 55.028, 82.977],
  ["M6", 65.828, 82.977],
  ["M6", 76.628, 82.977],
  ["M6", 87.428, 82.977],
  ["M6", 98.228, 82.977],
  ["M6", 109.028, 82.977],
  ["M6", 119.828, 82.977],
  ["M6", 130.628, 82.977],
  ["M6", 141.428, 82.977],
  ["M6", 152.228, 82.977],
  ["M6", 1.190, 85.677],
  ["M6", 11.828, 85.677],
  ["M6", 22.628, 85.677],
  ["M6", 33.428, 85.677],
  ["M6", 44.228, 85.677],
  ["M6", 55.028, 85.677],
  ["M6", 65.828, 85.677],
  ["M6", 76.628, 85.677],
  ["M6", 87.428, 85.677],
  ["M6", 98.228, 85.677],
  ["M6", 109.028, 85.677],
  ["M6", 119.828, 85.677],
  ["M6", 130.628, 85.677],
  ["M6", 141.428, 85.677],
  ["M6", 152.228, 85.677],
  ["M6", 1.190, 88.377],
  ["M6", 11.828, 88.377],
  ["M6", 22.628, 88.377],
  ["M6", 33.428, 88.377],
  ["M6", 44.228, 88.377],
  ["M6", 55.028, 88.377],
  ["M6", 65.828, 88.377],
  ["M6", 76.628, 88.377],
  ["M6", 87.428, 88.377],
  ["M6", 98.228, 88.377],
  ["M6", 109.028, 88.377],
  ["M6", 119.828, 88.377],
  ["M6", 130.628, 88.377],
  ["M6", 141.428, 88.377],
  ["M6", 152.228, 88.377],
  ["M6", 1.190, 91.077],
  ["M6", 11.828, 91.077],
  ["M6", 22.628, 91.077],
  ["M6", 33.428, 91.077],
  ["M6", 44.228, 91.077],
  ["M6", 55.028, 91.077],
  ["M6", 65.828, 91.077],
  ["M6", 76.628, 91.077],
  ["M6", 87.428, 91.077],
  ["M6", 98.228, 91.077],
  ["M6", 109.028, 91.077],
  ["M6", 119.828, 91.077],
  ["M6", 130.628, 91.077],
  ["M6", 141.428, 91.077],
  ["M6", 152.228, 91.077],
  ["M6", 1.190, 93.777],
  ["M6", 11.828, 93.777],
  ["M6", 22.628, 93.777],
  ["M6", 33.428, 93.777],
  ["M6", 44.228, 93.777],
  ["M6", 55.028, 93.777],
  ["M6", 65.828, 93.777],
  ["M6", 76.628, 93.777],
  ["M6", 87.428, 93.777],
  ["M6", 98.228, 93.777],
  ["M6", 109.028, 93.777],
  ["M6", 119.828, 93.777],
  ["M6", 130.628, 93.777],
  ["M6", 141.428, 93.777],
  ["M6", 152.228, 93.777],
  ["M6", 1.190, 96.477],
  ["M6", 11.828, 96.477],
  ["M6", 22.628, 96.477],
  ["M6", 33.428, 96.477],
  ["M6", 44.228, 96.477],
  ["M6", 55.028, 96.477],
  ["M6", 65.828, 96.477],
  ["M6", 76.628, 96.477],
  ["M6", 87.428, 96.477],
  ["M6", 98.228, 96.477],
  ["M6", 109.028, 96.477],
  ["M6", 119.828, 96.477],
  ["M6", 130.628, 96.477],
  ["M6", 141.428, 96.477],
  ["M6", 152.228, 96.477],
  ["M6", 1.190, 99.177],
  ["M6", 11.828, 99.177],
  ["M6", 22.628, 99.177],
  ["M6", 33.428, 99.177],
  ["M6", 44.228, 99.177],
  ["M6", 55.028, 99.177],
  ["M6", 65.828, 99.177],
  ["M6", 76.628, 99.177],
  ["M6", 87.428, 99.177],
  ["M6", 98.228, 99.177],
  ["M6", 109.028, 99.177],
  ["M6", 119.828, 99.177],
  ["M6", 130.628, 99.177],
  ["M6", 141.428, 99.177],
  ["M6", 152.228, 99.177],
  ["M6", 1.190, 101.877],
  ["M6", 11.828, 101.877],
  ["M6", 22.628, 101.877],
  ["M6", 33.428, 101.877],
  ["M6", 44.228, 101.877],
  ["M6", 55.028, 101.877],
  ["M6", 65.828, 101.877],
  ["M6", 76.628, 101.877],
  ["M6", 87.428, 101.877],
  ["M6", 98.228, 101.877],
  ["M6", 109.028, 101.877],
  ["M6", 119.828, 101.877],
  ["M6", 130.628, 101.877],
  ["M6", 141.428, 101.877],
  ["M6", 152.228, 101.877],
  ["M6", 1.190, 104.577],
  ["M6", 11.828, 104.577],
  ["M6", 22.628, 104.577],
  ["M6", 33.428, 104.577],
  ["M6", 44.228, 104.577],
  ["M6", 55.028, 104.577],
  ["M6", 65.828, 104.577],
  ["M6", 76.628, 104.577],
  ["M6", 87.428, 104.577],
  ["M6", 98.228, 104.577],
  ["M6", 109.028, 104.577],
  ["M6", 119.828, 104.577],
  ["M6", 130.628, 104.577],
  ["M6", 141.428, 104.577],
  ["M6", 152.228, 104.577],
  ["M6", 1.190, 107.277],
  ["M6", 11.828, 107.277],
  ["M6", 22.628, 107.277],
  ["M6", 33.428, 107.277],
  ["M6", 44.228, 107.277],
  ["M6", 55.028, 107.277],
  ["M6", 65.828, 107.277],
  ["M6", 76.628, 107.277],
  ["M6", 87.428, 107.277],
  ["M6", 98.228, 107.277],
  ["M6", 109.028, 107.277],
  ["M6", 119.828, 107.277],
  ["M6", 130.628, 107.277],
  ["M6", 141.428, 107.277],
  ["M6", 152.228, 107.277],
  ["M6", 1.190, 109.977],
  ["M6", 11.828, 109.977],
  ["M6", 22.628, 109.977],
  ["M6", 33.428, 109.977],
  ["M6", 44.228, 109.977],
  ["M6", 55.028, 109.977],
  ["M6", 65.828, 109.977],
  ["M6", 76.628, 109.977],
  ["M6", 87.428, 109.977],
  ["M6", 98.228, 109.977],
  ["M6", 109.028, 109.977],
  ["M6", 119.828, 109.977],
  ["M6", 130.628, 109.977],
  ["M6", 141.428, 109.977],
  ["M6", 152.228, 109.977],
  ["M6", 1.190, 112.677],
  ["M6", 11.828, 112.677],
  ["M6", 22.628, 112.677],
  ["M6", 33.428, 112.677],
  ["M6", 44.228, 112.677],
  ["M6", 55.028, 112.677],
  ["M6", 65.828, 112.677],
  ["M6", 76.628, 112.677],
  ["M6", 87.428, 112.677],
  ["M6", 98.228, 112.677],
  ["M6", 109.028, 112.677],
  ["M6", 119.828, 112.677],
  ["M6", 130.628, 112.677],
  ["M6", 141.428, 112.677],
  ["M6", 152.228, 112.677],
  ["M6", 1.190, 115.377],
  ["M6", 11.828, 115.377],
  ["M6", 22.628, 115.377],
  ["M6", 33.428, 115.377],
  ["M6", 44.228, 115.377],
  ["M6", 55.028, 115.377],
  ["M6", 65.828, 115.377],
  ["M6", 76.628, 115.377],
  ["M6", 87.428, 115.377],
  ["M6", 98.228, 115.377],
  ["M6", 109.028, 115.377],
  ["M6", 119.828, 115.377],
  ["M6", 130.628, 115.377],
  ["M6", 141.428, 115.377],
  ["M6", 152.228, 115.377],
]
sources.VSS = [
  ["M6", 6.428, 1.593],
  ["M6", 17.228, 1.593],
  ["M6", 28.028, 1.593],
  ["M6", 38.828, 1.593],
  ["M6", 49.628, 1.593],
  ["M6", 60.428, 1.593],
  ["M6", 71.228, 1.593],
  ["M6", 82.028, 1.593],
  ["M6", 92.828, 1.593],
  ["M6", 103.628, 1.593],
  ["M6", 114.428, 1.593],
  ["M6", 125.228, 1.593],
  ["M6", 136.028, 1.593],
  ["M6", 146.828, 1.593],
  ["M6", 157.628, 1.593],
  ["M6", 6.428, 4.293],
  ["M6", 17.228, 4.293],
  ["M6", 28.028, 4.293],
  ["M6", 38.828, 4.293],
  ["M6", 49.628, 4.293],
  ["M6", 60.428, 4.293],
  ["M6", 71.228, 4.293],
  ["M6", 82.028, 4.293],
  ["M6", 92.828, 4.293],
  ["M6", 103.628, 4.293],
  ["M6", 114.428, 4.293],
  ["M6", 125.228, 4.293],
  ["M6", 136.028, 4.293],
  ["M6", 146.828, 4.293],
  ["M6", 157.628, 4.293],
  ["M6", 6.428, 6.993],
  ["M6", 17.228, 6.993],
  ["M6", 28.028, 6.993],
  ["M6", 38.828, 6.993],
  ["M6", 49.628, 6.993],
  ["M6", 60.428, 6.993],
  ["M6", 71.228, 6.993],
  ["M6", 82.028, 6.993],
  ["M6", 92.828, 6.993],
  ["M6", 103.628, 6.993],
  ["M6", 114.428, 6.993],
  ["M6", 125.228, 6.993],
  ["M6", 136.028, 6.993],
  ["M6", 146.828, 6.993],
  ["M6", 157.628, 6.993],
  ["M6", 6.428, 9.693],
  ["M6", 17.228, 9.693],
  ["M6", 28.028, 9.693],
  ["M6", 38.828, 9.693],
  ["M6", 49.628, 9.693],
  ["M6", 60.428, 9.693],
  ["M6", 71.228, 9.693],
  ["M6", 82.028, 9.693],
  ["M6", 92.828, 9.693],
  ["M6", 103.628, 9.693],
  ["M6", 114.428, 9.693],
  ["M6", 125.228, 9.693],
  ["M6", 136.028, 9.693],
  ["M6", 146.828, 9.693],
  ["M6", 157.628, 9.693],
  ["M6", 6.428, 12.393],
  ["M6", 17.228, 12.393],
  ["M6", 28.028, 12.393],
  ["M6", 38.828, 12.393],
  ["M6", 49.628, 12.393],
  ["M6", 60.428, 12.393],
  ["M6", 71.228, 12.393],
  ["M6", 82.028, 12.393],
  ["M6", 92.828, 12.393],
  ["M6", 103.628, 12.393],
  ["M6", 114.428, 12.393],
  ["M6", 125.228, 12.393],
  ["M6", 136.028, 12.393],
  ["M6", 146.828, 12.393],
  ["M6", 157.628, 12.393],
  ["M6", 6.428, 15.093],
  ["M6", 17.228, 15.093],
  ["M6", 28.028, 15.093],
  ["M6", 38.828, 15.093],
  ["M6", 49.628, 15.093],
  ["M6", 60.428, 15.093],
  ["M6", 71.228, 15.093],
  ["M6", 82.028, 15.093],
  ["M6", 92.828, 15.093],
  ["M6", 103.628, 15.093],
  ["M6", 114.428, 15.093],
  ["M6", 125.228, 15.093],
  ["M6", 136.028, 15.093],
  ["M6", 146.828, 15.093],
  ["M6", 157.628, 15.093],
  ["M6", 6.428, 17.793],
  ["M6", 17.228, 17.793],
  ["M6", 28.028, 17.793],
  ["M6", 38.828, 17.793],
  ["M6", 49.628, 17.793],
  ["M6", 60.428, 17.793],
  ["M6", 71.228, 17.793],
  ["M6", 82.028, 17.793],
  ["M6", 92.828, 17.793],
  ["M6", 103.628, 17.793],
  ["M6", 114.428, 17.793],
  ["M6", 125.228, 17.793],
  ["M6", 136.028, 17.793],
  ["M6", 146.828, 17.793],
  ["M6", 157.628, 17.793],
  ["M6", 6.428, 20.493],
  ["M6", 17.228, 20.493],
  ["M6", 28.028, 20.493],
  ["M6", 38.828, 20.493],
  ["M6", 49.628, 20.493],
  ["M6", 60.428, 20.493],
  ["M6", 71.228, 20.493],
  ["M6", 82.028, 20.493],
  ["M6", 92.828, 20.493],
  ["M6", 103.628, 20.493],
  ["M6", 114.428, 20.493],
  ["M6", 125.228, 20.493],
  ["M6", 136.028, 20.493],
  ["M6", 146.828, 20.493],
  ["M6", 157.628, 20.493],
  ["M6", 6.428, 23.193],
  ["M6", 17.228, 23.193],
  ["M6", 28.028, 23.193],
  ["M6", 38.828, 23.193],
  ["M6", 49.628, 23.193],
  ["M6", 60.428, 23.193],
  ["M6", 71.228, 23.193],
  ["M6", 82.028, 23.193],
  ["M6", 92.828, 23.193],
  ["M6", 103.628, 23.193],
  ["M6", 114.428, 23.193],
  ["M6", 125.228, 23.193],
  ["M6", 136.028, 23.193],
  ["M6", 146.828, 23.193],
  ["M6", 157.628, 23.193],
  ["M6", 6.428, 25.893],
  ["M6", 17.228, 25.893],
  ["M6", 28.028, 25.893],
  ["M6", 38.828, 25.893],
  ["M6", 49.628, 25.893],
  ["M6", 60.428, 25.893],
  ["M6", 71.228, 25.893],
  ["M6", 82.028, 25.893],
  ["M6", 92.828, 25.893],
  ["M6", 103.628, 25.893],
  ["M6", 114.428, 25.893],
  ["M6", 125.228, 25.893],
  ["M6", 136.028, 25.893],
  ["M6", 146.828, 25.893],
  ["M6", 157.628, 25.893],
  ["M6", 6.428, 28.593],
  ["M6", 17.228, 28.593],
  ["M6", 28.028, 28.593],
  ["M6", 38.828, 28.593],
  ["M6", 49.628, 28.593],
  ["M6", 60.428, 28.593],
  ["M6", 71.228, 28.593],
  ["M6", 82.028, 28.593],
  ["M6", 92.828, 28.593],
  ["M6", 103.628, 28.593],
  ["M6", 114.428, 28.593],
  ["M6", 125.228, 28.593],
  ["M6", 136.028, 28.593],
  ["M6", 146.828, 28.593],
  ["M6", 157.628, 28.593],
  ["M6", 6.428, 31.293],
  ["M6", 17.228, 31.293],
  ["M6", 28.028, 31.293],
  ["M6", 38.828, 31.293],
  ["M6", 49.628, 31.293],
  ["M6", 60.428, 31.293],
  ["M6", 71.228, 31.293],
  ["M6", 82.028, 31.293],
  ["M6", 92.828, 31.293],
  ["M6", 103.628, 31.293],
  ["M6", 114.428, 31.293],
  ["M6", 125.228, 31.293],
  ["M6", 136.028, 31.293],
  ["M6", 146.828, 31.293],
  ["M6", 157.628, 31.293],
  ["M6", 6.428, 33.993],
  ["M6", 17.228, 33.993],
  ["M6", 28.028, 33.993],
  ["M6", 38.828, 33.993],
  ["M6", 49.628, 33.993],
  ["M6", 60.428, 33.993],
  ["M6", 71.228, 33.993],
  ["M6", 82.028, 33.993],
  ["M6", 92.828, 33.993],
  ["M6", 103.628, 33.993],
  ["M6", 114.428, 33.993],
  ["M6", 125.228, 33.993],
  ["M6", 136.028, 33.993],
  ["M6", 146.828, 33.993],
  ["M6", 157.628, 33.993],
  ["M6", 6.428, 36.693],
  ["M6", 17.228, 36.693],
  ["M6", 28.028, 36.693],
  ["M6", 38.828, 36.693],
  ["M6", 49.628, 36.693],
  ["M6", 60.428, 36.693],
  ["M6", 71.228, 36.693],
  ["M6", 82.028, 36.693],
  ["M6", 92.828, 36.693],
  ["M6", 103.628, 36.693],
  ["M6", 114.428, 36.693],
  ["M6", 125.228, 36.693],
  ["M6", 136.028, 36.693],
  ["M6", 146.828, 36.693],
  ["M6", 157.628, 36.693],
  ["M6", 6.428, 39.393],
  ["M6", 17.228, 39.393],
  ["M6", 28.028, 39.393],
  ["M6", 38.828, 39.393],
  ["M6", 49.628, 39.393],
  ["M6", 60.428, 39.393],
  ["M6", 71.228, 39.393],
  ["M6", 82.028, 39.393],
  ["M6", 92.828, 39.393],
  ["M6", 103.628, 39.393],
  ["M6", 114.428, 39.393],
  ["M6", 125.228, 39.393],
  ["M6", 136.028, 39.393],
  ["M6", 146.828, 39.393],
  ["M6", 157.628, 39.393],
  ["M6", 6.428, 42.093],
  ["M6", 17.228, 42.093],
  ["M6", 28.028, 42.093],
  ["M6", 38.828, 42.093],
  ["M6", 49.628, 42.093],
  ["M6", 60.428, 42.093],
  ["M6", 71.228, 42.093],
  ["M6", 82.028, 42.093],
  ["M6", 92.828, 42.093],
  ["M6", 103.628, 42.093],
  ["M6", 114.428, 42.093],
  ["M6", 125.228, 42.093],
  ["M6", 136.028, 42.093],
  ["M6", 146.828, 42.093],
  ["M6", 157.628, 42.093],
  ["M6", 6.428, 44.793],
  ["M6", 17.228, 44.793],
  ["M6", 28.028, 44.793],
  ["M6", 38.828, 44.793],
  ["M6", 49.628, 44.793],
  ["M6", 60.428, 44.793],
  ["M6", 71.228, 44.793],
  ["M6", 82.028, 44.793],
  ["M6", 92.828, 44.793],
  ["M6", 103.628, 44.793],
  ["M6", 114.428, 44.793],
  ["M6", 125.228, 44.793],
  ["M6", 136.028, 44.793],
  ["M6", 146.828, 44.793],
  ["M6", 157.628, 44.793],
  ["M6", 6.428, 47.493],
  ["M6", 17.228, 47.493],
  ["M6", 28.028, 47.493],
  ["M6", 38.828, 47.493],
  ["M6", 49.628, 47.493],
  ["M6", 60.428, 47.493],
  ["M6", 71.228, 47.493],
  ["M6", 82.028, 47.493],
  ["M6", 92.828, 47.493],
  ["M6", 103.628, 47.493],
  ["M6", 114.428, 47.493],
  ["M6", 125.228, 47.493],
  ["M6", 136.028, 47.493],
  ["M6", 146.828, 47.493],
  ["M6", 157.628, 47.493],
  ["M6", 6.428, 50.193],
  ["M6", 17.228, 50.193],
  ["M6", 28.028, 50.193],
  ["M6", 38.828, 50.193],
  ["M6", 49.628, 50.193],
  ["M6", 60.428, 50.193],
  ["M6", 71.228, 50.193],
  ["M6", 82.028, 50.193],
  ["M6", 92.828, 50.193],
  ["M6", 103.628, 50.193],
  ["M6", 114.428, 50.193],
  ["M6", 125.228, 50.193],
  ["M6", 136.028, 50.193],
  ["M6", 146.828, 50.193],
  ["M6", 157.628, 50.193],
  ["M6", 6.428, 52.893],
  ["M6", 17.228, 52.893],
  ["M6", 28.028, 52.893],
  ["M6", 38.828, 52.893],
  ["M6", 49.628, 52.893],
  ["M6", 60.428, 52.893],
  ["M6", 71.228, 52.893],
  ["M6", 82.028, 52.893],
  ["M6", 92.828, 52.893],
  ["M6", 103.628, 52.893],
  ["M6", 114.428, 52.893],
  ["M6", 125.228, 52.893],
  ["M6", 136.028, 52.893],
  ["M6", 146.828, 52.893],
  ["M6", 157.628, 52.893],
  ["M6", 6.428, 55.593],
  ["M6", 17.228, 55.593],
  ["M6", 28.028, 55.593],
  ["M6", 38.828, 55.593],
  ["M6", 49.628, 55.593],
  ["M6", 60.428, 55.593],
  ["M6", 71.228, 55.593],
  ["M6", 82.028, 55.593],
  ["M6", 92.828, 55.593],
  ["M6", 103.628, 55.593],
  ["M6", 114.428, 55.593],
  ["M6", 125.228, 55.593],
  ["M6", 136.028, 55.593],
  ["M6", 146.828, 55.593],
  ["M6", 157.628, 55.593],
  ["M6", 6.428, 58.293],
  ["M6", 17.228, 58.293],
  ["M6", 28.028, 58.293],
  ["M6", 38.828, 58.293],
  ["M6", 49.628, 58.293],
  ["M6", 60.428, 58.293],
  ["M6", 71.228, 58.293],
  ["M6", 82.028, 58.293],
  ["M6", 92.828, 58.293],
  ["M6", 103.628, 58.293],
  ["M6", 114.428, 58.293],
  ["M6", 125.228, 58.293],
  ["M6", 136.028, 58.293],
  ["M6", 146.828, 58.293],
  ["M6", 157.628, 58.293],
  ["M6", 6.428, 60.993],
  ["M6", 17.228, 60.993],
  ["M6", 28.028, 60.993],
  ["M6", 38.828, 60.993],
  ["M6", 49.628, 60.993],
  ["M6", 60.428, 60.993],
  ["M6", 71.228, 60.993],
  ["M6", 82.028, 60.993],
  ["M6", 92.828, 60.993],
  ["M6", 103.628, 60.993],
  ["M6", 114.428, 60.993],
  ["M6", 125.228, 60.993],
  ["M6", 136.028, 60.993],
  ["M6", 146.828, 60.993],
  ["M6", 157.628, 60.993],
  ["M6", 6.428, 63.693],
  ["M6", 17.228, 63.693],
  ["M6", 28.028, 63.693],
  ["M6", 38.828, 63.693],
  ["M6", 49.628, 63.693],
  ["M6", 60.428, 63.693],
  ["M6", 71.228, 63.693],
  ["M6", 82.028, 63.693],
  ["M6", 92.828, 63.693],
  ["M6", 103.628, 63.693],
  ["M6", 114.428, 63.693],
  ["M6", 125.228, 63.693],
  ["M6", 136.028, 63.693],
  ["M6", 146.828, 63.693],
  ["M6", 157.628, 63.693],
  ["M6", 6.428, 66.393],
  ["M6", 17.228, 66.393],
  ["M6", 28.028, 66.393],
  ["M6", 38.828, 66.393],
  ["M6", 49.628, 66.393],
  ["M6", 60.428, 66.393],
  ["M6", 71.228, 66.393],
  ["M6", 82.028, 66.393],
  ["M6", 92.828, 66.393],
  ["M6", 103.628, 66.393],
  ["M6", 114.428, 66.393],
  ["M6", 125.228, 66.393],
  ["M6", 136.028, 66.393],
  ["M6", 146.828, 66.393],
  ["M6", 157.628, 66.393],
  ["M6", 6.428, 69.093],
  ["M6", 17.228, 69.093],
  ["M6", 28.028, 69.093],
  ["M6", 38.828, 69.093],
  ["M6", 49.628, 69.093],
  ["M6", 60.428, 69.093],
  ["M6", 71.228, 69.093],
  ["M6", 82.028, 69.093],
  ["M6", 92.828, 69.093],
  ["M6", 103.628, 69.093],
  ["M6", 114.428, 69.093],
  ["M6", 125.228, 69.093],
  ["M6", 136.028, 69.093],
  ["M6", 146.828, 69.093],
  ["M6", 157.628, 69.093],
  ["M6", 6.428, 71.793],
  ["M6", 17.228, 71.793],
  ["M6", 28.028, 71.793],
  ["M6", 38.828, 71.793],
  ["M6", 49.628, 71.793],
  ["M6", 60.428, 71.793],
  ["M6", 71.228, 71.793],
  ["M6", 82.028, 71.793],
  ["M6", 92.828, 71.793],
  ["M6", 103.628, 71.793],
  ["M6", 114.428, 71.793],
  ["M6", 125.228, 71.793],
  ["M6", 136.028, 71.793],
  ["M6", 146.828, 71.793],
  ["M6", 157.628, 71.793],
  ["M6", 6.428, 74.493],
  ["M6", 17.228, 74.493],
  ["M6", 28.028, 74.493],
  ["M6", 38.828, 74.493],
  ["M6", 49.628, 74.493],
  ["M6", 60.428, 74.493],
  ["M6", 71.228, 74.493],
  ["M6", 82.028, 74.493],
  ["M6", 92.828, 74.493],
  ["M6", 103.628, 74.493],
  ["M6", 114.428, 74.493],
  ["M6", 125.228, 74.493],
  ["M6", 136.028, 74.493],
  ["M6", 146.828, 74.493],
  ["M6", 157.628, 74.493],
  ["M6", 6.428, 77.193],
  ["M6", 17.228, 77.193],
  ["M6", 28.028, 77.193],
  ["M6", 38.828, 77.193],
  ["M6", 49.628, 77.193],
  ["M6", 60.428, 77.193],
  ["M6", 71.228, 77.193],
  ["M6", 82.028, 77.193],
  ["M6", 92.828, 77.193],
  ["M6", 103.628, 77.193],
  ["M6", 114.428, 77.193],
  ["M6", 125.228, 77.193],
  ["M6", 136.028, 77.193],
  ["M6", 146.828, 77.193],
  ["M6", 157.628, 77.193],
  ["M6", 6.428, 79.893],
  ["M6", 17.228, 79.893],
  ["M6", 28.028, 79.893],
  ["M6", 38.828, 79.893],
  ["M6", 49.628, 79.893],
  ["M6", 60.428, 79.893],
  ["M6", 71.228, 79.893],
  ["M6", 82.028, 79.893],
  ["M6", 92.828, 79.893],
  ["M6", 103.628, 79.893],
  ["M6", 114.428, 79.893],
  ["M6", 125.228, 79.893],
  ["M6", 136.028, 79.893],
  ["M6", 146.828, 79.893],
  ["M6", 157.628, 79.893],
  ["M6", 6.428, 82.593],
  ["M6", 17.228, 82.593],
  ["M6", 28.028, 82.593],
  ["M6", 38.828, 82.593],
  ["M6", 49.628, 82.593],
  ["M6", 60.428, 82.593],
  ["M6", 71.228, 82.593],
  ["M6", 82.028, 82.593],
  ["M6", 92.828, 82.593],
  ["M6", 103.628, 82.593],
  ["M6", 114.428, 82.593],
  ["M6", 125.228, 82.593],
  ["M6", 136.028, 82.593],
  ["M6", 146.828, 82.593],
  ["M6", 157.628, 82.593],
  ["M6", 6.428, 85.293],
  ["M6", 17.228, 85.293],
  ["M6", 28.028, 85.293],
  ["M6", 38.828, 85.293],
  ["M6", 49.628, 85.293],
  ["M6", 60.428, 85.293],
  ["M6", 71.228, 85.293],
  ["M6", 82.028, 85.293],
  ["M6", 92.828, 85.293],
  ["M6", 103.628, 85.293],
  ["M6", 114.428, 85.293],
  ["M6", 125.228, 85.293],
  ["M6", 136.028, 85.293],
  ["M6", 146.828, 85.293],
  ["M6", 157.628, 85.293],
  ["M6", 6.428, 87.993],
  ["M6", 17.228, 87.993],
  ["M6", 28.028, 87.993],
  ["M6", 38.828, 87.993],
  ["M6", 49.628, 87.993],
  ["M6", 60.428, 87.993],
  ["M6", 71.228, 87.993],
  ["M6", 82.028, 87.993],
  ["M6", 92.828, 87.993],
  ["M6", 103.628, 87.993],
  ["M6", 114.428, 87.993],
  ["M6", 125.228, 87.993],
  ["M6", 136.028, 87.993],
  ["M6", 146.828, 87.993],
  ["M6", 157.628, 87.993],
  ["M6", 6.428, 90.693],
  ["M6", 17.228, 90.693],
  ["M6", 28.028, 90.693],
  ["M6", 38.828, 90.693],
  ["M6", 49.628, 90.693],
  ["M6", 60.428, 90.693],
  ["M6", 71.228, 90.693],
  ["M6", 82.028, 90.693],
  ["M6", 92.828, 90.693],
  ["M6", 103.628, 90.693],
  ["M6", 114.428, 90.693],
  ["M6", 125.228, 90.693],
  ["M6", 136.028, 90.693],
  ["M6", 146.828, 90.693],
  ["M6", 157.628, 90.693],
  ["M6", 6.428, 93.393],
  ["M6", 17.228, 93.393],
  ["M6", 28.028, 93.393],
  ["M6", 38.828, 93.393],
  ["M6", 49.628, 93.393],
  ["M6", 60.428, 93.393],
  ["M6", 71.228, 93.393],
  ["M6", 82.028, 93.393],
  ["M6", 92.828, 93.393],
  ["M6", 103.628, 93.393],
  ["M6", 114.428, 93.393],
  ["M6", 125.228, 93.393],
  ["M6", 136.028, 93.393],
  ["M6", 146.828, 93.393],
  ["M6", 157.628, 93.393],
  ["M6", 6.428, 96.093],
  ["M6", 17.228, 96.093],
  ["M6", 28.028, 96.093],
  ["M6", 38.828, 96.093],
  ["M6", 49.628, 96.093],
  ["M6", 60.428, 96.093],
  ["M6", 71.228, 96.093],
  ["M6", 82.028, 96.093],
  ["M6", 92.828, 96.093],
  ["M6", 103.628, 96.093],
  ["M6", 114.428, 96.093],
  ["M6", 125.228, 96.093],
  ["M6", 136.028, 96.093],
  ["M6", 146.828, 96.093],
  ["M6", 157.628, 96.093],
  ["M6", 6.428, 98.793],
  ["M6", 17.228, 98.793],
  ["M6", 28.028, 98.793],
  ["M6", 38.828, 98.793],
  ["M6", 49.628, 98.793],
  ["M6", 60.428, 98.793],
  ["M6", 71.228, 98.793],
  ["M6", 82.028, 98.793],
  ["M6", 92.828, 98.793],
  ["M6", 103.628, 98.793],
  ["M6", 114.428, 98.793],
  ["M6", 125.228, 98.793],
  ["M6", 136.028, 98.793],
  ["M6", 146.828, 98.793],
  ["M6", 157.628, 98.793],
  ["M6", 6.428, 101.493],
  ["M6", 17.228, 101.493],
  ["M6", 28.028, 101.493],
  ["M6", 38.828, 101.493],
  ["M6", 49.628, 101.493],
  ["M6", 60.428, 101.493],
  ["M6", 71.228, 101.493],
  ["M6", 82.028, 101.493],
  ["M6", 92.828, 101.493],
  ["M6", 103.628, 101.493],
  ["M6", 114.428, 101.493],
  ["M6", 125.228, 101.493],
  ["M6", 136.028, 101.493],
  ["M6", 146.828, 101.493],
  ["M6", 157.628, 101.493],
  ["M6", 6.428, 104.193],
  ["M6", 17.228, 104.193],
  ["M6", 28.028, 104.193],
  ["M6", 38.828, 104.193],
  ["M6", 49.628, 104.193],
  ["M6", 60.428, 104.193],
  ["M6", 71.228, 104.193],
  ["M6", 82.028, 104.193],
  ["M6", 92.828, 104.193],
  ["M6", 103.628, 104.193],
  ["M6", 114.428, 104.193],
  ["M6", 125.228, 104.193],
  ["M6", 136.028, 104.193],
  ["M6", 146.828, 104.193],
  ["M6", 157.628, 104.193],
  ["M6", 6.428, 106.893],
  ["M6", 17.228, 106.893],
  ["M6", 28.028, 106.893],
  ["M6", 38.828, 106.893],
  ["M6", 49.628, 106.893],
  ["M6", 60.428, 106.893],
  ["M6", 71.228, 106.893],
  ["M6", 82.028, 106.893],
  ["M6", 92.828, 106.893],
  ["M6", 103.628, 106.893],
  ["M6", 114.428, 106.893],
  ["M6", 125.228, 106.893],
  ["M6", 136.028, 106.893],
  ["M6", 146.828, 106.893],
  ["M6", 157.628, 106.893],
  ["M6", 6.428, 109.593],
  ["M6", 17.228, 109.593],
  ["M6", 28.028, 109.593],
  ["M6", 38.828, 109.593],
  ["M6", 49.628, 109.593],
  ["M6", 60.428, 109.593],
  ["M6", 71.228, 109.593],
  ["M6", 82.028, 109.593],
  ["M6", 92.828, 109.593],
  ["M6", 103.628, 109.593],
  ["M6", 114.428, 109.593],
  ["M6", 125.228, 109.593],
  ["M6", 136.028, 109.593],
  ["M6", 146.828, 109.593],
  ["M6", 157.628, 109.593],
  ["M6", 6.428, 112.293],
  ["M6", 17.228, 112.293],
  ["M6", 28.028, 112.293],
  ["M6", 38.828, 112.293],
  ["M6", 49.628, 112.293],
  ["M6", 60.428, 112.293],
  ["M6", 71.228, 112.293],
  ["M6", 82.028, 112.293],
  ["M6", 92.828, 112.293],
  ["M6", 103.628, 112.293],
  ["M6", 114.428, 112.293],
  ["M6", 125.228, 112.293],
  ["M6", 136.028, 112.293],
  ["M6", 146.828, 112.293],
  ["M6", 157.628, 112.293],
  ["M6", 6.428, 114.993],
  ["M6", 17.228, 114.993],
  ["M6", 28.028, 114.993],
  ["M6", 38.828, 114.993],
  ["M6", 49.628, 114.993],
  ["M6", 60.428, 114.993],
  ["M6", 71.228, 114.993],
  ["M6", 82.028, 114.993],
  ["M6", 92.828, 114.993],
  ["M6", 103.628, 114.993],
  ["M6", 114.428, 114.993],
  ["M6", 125.228, 114.993],
  ["M6", 136.028, 114.993],
  ["M6", 146.828, 114.993],
  ["M6", 157.628, 114.993],
  ["M6", 6.428, 117.693],
  ["M6", 17.228, 117.693],
  ["M6", 28.028, 117.693],
  ["M6", 38.828, 117.693],
  ["M6", 49.628, 117.693],
  ["M6", 60.428, 117.693],
  ["M6", 71.228, 117.693],
  ["M6", 82.028, 117.693],
  ["M6", 92.828, 117.693],
  ["M6", 103.628, 117.693],
  ["M6", 114.428, 117.693],
  ["M6", 125.228, 117.693],
  ["M6", 136.028, 117.693],
  ["M6", 146.828, 117.693],
  ["M6", 157.628, 117.693],
]
