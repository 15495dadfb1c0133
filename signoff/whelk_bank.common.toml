# ---------------------------------------------------------------------------
# whelk_bank.common.toml  Checks shared by the bank partition's releases
# ---------------------------------------------------------------------------
# Included by whelk_bank.toml (release 1.1) and whelk_bank_eco.toml (functional
# ECO 1), which set the build folders in [vars] and [files].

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
# Activity of the workload run while port 0 is held on bank 0, the bank
# whose power is taken, and port 1 on bank 4, loads and full-sector stores in
# turn. The steady-state window before it moves both ports to another bank
# every cycle, which gives a bank only a quarter of this request rate. Each
# configuration sets the window, since only the patched testbench prints
# its ends.
[power]
workload = "test=workload"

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
  ["M6", 1.298, 1.977],
  ["M6", 12.476, 1.977],
  ["M6", 23.708, 1.977],
  ["M6", 34.940, 1.977],
  ["M6", 46.172, 1.977],
  ["M6", 57.404, 1.977],
  ["M6", 68.636, 1.977],
  ["M6", 79.868, 1.977],
  ["M6", 91.100, 1.977],
  ["M6", 102.332, 1.977],
  ["M6", 113.564, 1.977],
  ["M6", 124.796, 1.977],
  ["M6", 136.028, 1.977],
  ["M6", 147.260, 1.977],
  ["M6", 158.492, 1.977],
  ["M6", 1.298, 4.677],
  ["M6", 12.476, 4.677],
  ["M6", 23.708, 4.677],
  ["M6", 34.940, 4.677],
  ["M6", 46.172, 4.677],
  ["M6", 57.404, 4.677],
  ["M6", 68.636, 4.677],
  ["M6", 79.868, 4.677],
  ["M6", 91.100, 4.677],
  ["M6", 102.332, 4.677],
  ["M6", 113.564, 4.677],
  ["M6", 124.796, 4.677],
  ["M6", 136.028, 4.677],
  ["M6", 147.260, 4.677],
  ["M6", 158.492, 4.677],
  ["M6", 1.298, 7.377],
  ["M6", 12.476, 7.377],
  ["M6", 23.708, 7.377],
  ["M6", 34.940, 7.377],
  ["M6", 46.172, 7.377],
  ["M6", 57.404, 7.377],
  ["M6", 68.636, 7.377],
  ["M6", 79.868, 7.377],
  ["M6", 91.100, 7.377],
  ["M6", 102.332, 7.377],
  ["M6", 113.564, 7.377],
  ["M6", 124.796, 7.377],
  ["M6", 136.028, 7.377],
  ["M6", 147.260, 7.377],
  ["M6", 158.492, 7.377],
  ["M6", 1.298, 10.077],
  ["M6", 12.476, 10.077],
  ["M6", 23.708, 10.077],
  ["M6", 34.940, 10.077],
  ["M6", 46.172, 10.077],
  ["M6", 57.404, 10.077],
  ["M6", 68.636, 10.077],
  ["M6", 79.868, 10.077],
  ["M6", 91.100, 10.077],
  ["M6", 102.332, 10.077],
  ["M6", 113.564, 10.077],
  ["M6", 124.796, 10.077],
  ["M6", 136.028, 10.077],
  ["M6", 147.260, 10.077],
  ["M6", 158.492, 10.077],
  ["M6", 1.298, 12.777],
  ["M6", 12.476, 12.777],
  ["M6", 23.708, 12.777],
  ["M6", 34.940, 12.777],
  ["M6", 46.172, 12.777],
  ["M6", 57.404, 12.777],
  ["M6", 68.636, 12.777],
  ["M6", 79.868, 12.777],
  ["M6", 91.100, 12.777],
  ["M6", 102.332, 12.777],
  ["M6", 113.564, 12.777],
  ["M6", 124.796, 12.777],
  ["M6", 136.028, 12.777],
  ["M6", 147.260, 12.777],
  ["M6", 158.492, 12.777],
  ["M6", 1.298, 15.477],
  ["M6", 12.476, 15.477],
  ["M6", 23.708, 15.477],
  ["M6", 34.940, 15.477],
  ["M6", 46.172, 15.477],
  ["M6", 57.404, 15.477],
  ["M6", 68.636, 15.477],
  ["M6", 79.868, 15.477],
  ["M6", 91.100, 15.477],
  ["M6", 102.332, 15.477],
  ["M6", 113.564, 15.477],
  ["M6", 124.796, 15.477],
  ["M6", 136.028, 15.477],
  ["M6", 147.260, 15.477],
  ["M6", 158.492, 15.477],
  ["M6", 1.298, 18.177],
  ["M6", 12.476, 18.177],
  ["M6", 23.708, 18.177],
  ["M6", 34.940, 18.177],
  ["M6", 46.172, 18.177],
  ["M6", 57.404, 18.177],
  ["M6", 68.636, 18.177],
  ["M6", 79.868, 18.177],
  ["M6", 91.100, 18.177],
  ["M6", 102.332, 18.177],
  ["M6", 113.564, 18.177],
  ["M6", 124.796, 18.177],
  ["M6", 136.028, 18.177],
  ["M6", 147.260, 18.177],
  ["M6", 158.492, 18.177],
  ["M6", 1.298, 20.877],
  ["M6", 12.476, 20.877],
  ["M6", 23.708, 20.877],
  ["M6", 34.940, 20.877],
  ["M6", 46.172, 20.877],
  ["M6", 57.404, 20.877],
  ["M6", 68.636, 20.877],
  ["M6", 79.868, 20.877],
  ["M6", 91.100, 20.877],
  ["M6", 102.332, 20.877],
  ["M6", 113.564, 20.877],
  ["M6", 124.796, 20.877],
  ["M6", 136.028, 20.877],
  ["M6", 147.260, 20.877],
  ["M6", 158.492, 20.877],
  ["M6", 1.298, 23.577],
  ["M6", 12.476, 23.577],
  ["M6", 23.708, 23.577],
  ["M6", 34.940, 23.577],
  ["M6", 46.172, 23.577],
  ["M6", 57.404, 23.577],
  ["M6", 68.636, 23.577],
  ["M6", 79.868, 23.577],
  ["M6", 91.100, 23.577],
  ["M6", 102.332, 23.577],
  ["M6", 113.564, 23.577],
  ["M6", 124.796, 23.577],
  ["M6", 136.028, 23.577],
  ["M6", 147.260, 23.577],
  ["M6", 158.492, 23.577],
  ["M6", 1.298, 26.277],
  ["M6", 12.476, 26.277],
  ["M6", 23.708, 26.277],
  ["M6", 34.940, 26.277],
  ["M6", 46.172, 26.277],
  ["M6", 57.404, 26.277],
  ["M6", 68.636, 26.277],
  ["M6", 79.868, 26.277],
  ["M6", 91.100, 26.277],
  ["M6", 102.332, 26.277],
  ["M6", 113.564, 26.277],
  ["M6", 124.796, 26.277],
  ["M6", 136.028, 26.277],
  ["M6", 147.260, 26.277],
  ["M6", 158.492, 26.277],
  ["M6", 1.298, 28.977],
  ["M6", 12.476, 28.977],
  ["M6", 23.708, 28.977],
  ["M6", 34.940, 28.977],
  ["M6", 46.172, 28.977],
  ["M6", 57.404, 28.977],
  ["M6", 68.636, 28.977],
  ["M6", 79.868, 28.977],
  ["M6", 91.100, 28.977],
  ["M6", 102.332, 28.977],
  ["M6", 113.564, 28.977],
  ["M6", 124.796, 28.977],
  ["M6", 136.028, 28.977],
  ["M6", 147.260, 28.977],
  ["M6", 158.492, 28.977],
  ["M6", 1.298, 31.677],
  ["M6", 12.476, 31.677],
  ["M6", 23.708, 31.677],
  ["M6", 34.940, 31.677],
  ["M6", 46.172, 31.677],
  ["M6", 57.404, 31.677],
  ["M6", 68.636, 31.677],
  ["M6", 79.868, 31.677],
  ["M6", 91.100, 31.677],
  ["M6", 102.332, 31.677],
  ["M6", 113.564, 31.677],
  ["M6", 124.796, 31.677],
  ["M6", 136.028, 31.677],
  ["M6", 147.260, 31.677],
  ["M6", 158.492, 31.677],
  ["M6", 1.298, 34.377],
  ["M6", 12.476, 34.377],
  ["M6", 23.708, 34.377],
  ["M6", 34.940, 34.377],
  ["M6", 46.172, 34.377],
  ["M6", 57.404, 34.377],
  ["M6", 68.636, 34.377],
  ["M6", 79.868, 34.377],
  ["M6", 91.100, 34.377],
  ["M6", 102.332, 34.377],
  ["M6", 113.564, 34.377],
  ["M6", 124.796, 34.377],
  ["M6", 136.028, 34.377],
  ["M6", 147.260, 34.377],
  ["M6", 158.492, 34.377],
  ["M6", 1.298, 37.077],
  ["M6", 12.476, 37.077],
  ["M6", 23.708, 37.077],
  ["M6", 34.940, 37.077],
  ["M6", 46.172, 37.077],
  ["M6", 57.404, 37.077],
  ["M6", 68.636, 37.077],
  ["M6", 79.868, 37.077],
  ["M6", 91.100, 37.077],
  ["M6", 102.332, 37.077],
  ["M6", 113.564, 37.077],
  ["M6", 124.796, 37.077],
  ["M6", 136.028, 37.077],
  ["M6", 147.260, 37.077],
  ["M6", 158.492, 37.077],
  ["M6", 1.298, 39.777],
  ["M6", 12.476, 39.777],
  ["M6", 23.708, 39.777],
  ["M6", 34.940, 39.777],
  ["M6", 46.172, 39.777],
  ["M6", 57.404, 39.777],
  ["M6", 68.636, 39.777],
  ["M6", 79.868, 39.777],
  ["M6", 91.100, 39.777],
  ["M6", 102.332, 39.777],
  ["M6", 113.564, 39.777],
  ["M6", 124.796, 39.777],
  ["M6", 136.028, 39.777],
  ["M6", 147.260, 39.777],
  ["M6", 158.492, 39.777],
  ["M6", 1.298, 42.477],
  ["M6", 12.476, 42.477],
  ["M6", 23.708, 42.477],
  ["M6", 34.940, 42.477],
  ["M6", 46.172, 42.477],
  ["M6", 57.404, 42.477],
  ["M6", 68.636, 42.477],
  ["M6", 79.868, 42.477],
  ["M6", 91.100, 42.477],
  ["M6", 102.332, 42.477],
  ["M6", 113.564, 42.477],
  ["M6", 124.796, 42.477],
  ["M6", 136.028, 42.477],
  ["M6", 147.260, 42.477],
  ["M6", 158.492, 42.477],
  ["M6", 1.298, 45.177],
  ["M6", 12.476, 45.177],
  ["M6", 23.708, 45.177],
  ["M6", 34.940, 45.177],
  ["M6", 46.172, 45.177],
  ["M6", 57.404, 45.177],
  ["M6", 68.636, 45.177],
  ["M6", 79.868, 45.177],
  ["M6", 91.100, 45.177],
  ["M6", 102.332, 45.177],
  ["M6", 113.564, 45.177],
  ["M6", 124.796, 45.177],
  ["M6", 136.028, 45.177],
  ["M6", 147.260, 45.177],
  ["M6", 158.492, 45.177],
  ["M6", 1.298, 47.877],
  ["M6", 12.476, 47.877],
  ["M6", 23.708, 47.877],
  ["M6", 34.940, 47.877],
  ["M6", 46.172, 47.877],
  ["M6", 57.404, 47.877],
  ["M6", 68.636, 47.877],
  ["M6", 79.868, 47.877],
  ["M6", 91.100, 47.877],
  ["M6", 102.332, 47.877],
  ["M6", 113.564, 47.877],
  ["M6", 124.796, 47.877],
  ["M6", 136.028, 47.877],
  ["M6", 147.260, 47.877],
  ["M6", 158.492, 47.877],
  ["M6", 1.298, 50.577],
  ["M6", 12.476, 50.577],
  ["M6", 23.708, 50.577],
  ["M6", 34.940, 50.577],
  ["M6", 46.172, 50.577],
  ["M6", 57.404, 50.577],
  ["M6", 68.636, 50.577],
  ["M6", 79.868, 50.577],
  ["M6", 91.100, 50.577],
  ["M6", 102.332, 50.577],
  ["M6", 113.564, 50.577],
  ["M6", 124.796, 50.577],
  ["M6", 136.028, 50.577],
  ["M6", 147.260, 50.577],
  ["M6", 158.492, 50.577],
  ["M6", 1.298, 53.277],
  ["M6", 12.476, 53.277],
  ["M6", 23.708, 53.277],
  ["M6", 34.940, 53.277],
  ["M6", 46.172, 53.277],
  ["M6", 57.404, 53.277],
  ["M6", 68.636, 53.277],
  ["M6", 79.868, 53.277],
  ["M6", 91.100, 53.277],
  ["M6", 102.332, 53.277],
  ["M6", 113.564, 53.277],
  ["M6", 124.796, 53.277],
  ["M6", 136.028, 53.277],
  ["M6", 147.260, 53.277],
  ["M6", 158.492, 53.277],
  ["M6", 1.298, 55.977],
  ["M6", 12.476, 55.977],
  ["M6", 23.708, 55.977],
  ["M6", 34.940, 55.977],
  ["M6", 46.172, 55.977],
  ["M6", 57.404, 55.977],
  ["M6", 68.636, 55.977],
  ["M6", 79.868, 55.977],
  ["M6", 91.100, 55.977],
  ["M6", 102.332, 55.977],
  ["M6", 113.564, 55.977],
  ["M6", 124.796, 55.977],
  ["M6", 136.028, 55.977],
  ["M6", 147.260, 55.977],
  ["M6", 158.492, 55.977],
  ["M6", 1.298, 58.677],
  ["M6", 12.476, 58.677],
  ["M6", 23.708, 58.677],
  ["M6", 34.940, 58.677],
  ["M6", 46.172, 58.677],
  ["M6", 57.404, 58.677],
  ["M6", 68.636, 58.677],
  ["M6", 79.868, 58.677],
  ["M6", 91.100, 58.677],
  ["M6", 102.332, 58.677],
  ["M6", 113.564, 58.677],
  ["M6", 124.796, 58.677],
  ["M6", 136.028, 58.677],
  ["M6", 147.260, 58.677],
  ["M6", 158.492, 58.677],
  ["M6", 1.298, 61.377],
  ["M6", 12.476, 61.377],
  ["M6", 23.708, 61.377],
  ["M6", 34.940, 61.377],
  ["M6", 46.172, 61.377],
  ["M6", 57.404, 61.377],
  ["M6", 68.636, 61.377],
  ["M6", 79.868, 61.377],
  ["M6", 91.100, 61.377],
  ["M6", 102.332, 61.377],
  ["M6", 113.564, 61.377],
  ["M6", 124.796, 61.377],
  ["M6", 136.028, 61.377],
  ["M6", 147.260, 61.377],
  ["M6", 158.492, 61.377],
  ["M6", 1.298, 64.077],
  ["M6", 12.476, 64.077],
  ["M6", 23.708, 64.077],
  ["M6", 34.940, 64.077],
  ["M6", 46.172, 64.077],
  ["M6", 57.404, 64.077],
  ["M6", 68.636, 64.077],
  ["M6", 79.868, 64.077],
  ["M6", 91.100, 64.077],
  ["M6", 102.332, 64.077],
  ["M6", 113.564, 64.077],
  ["M6", 124.796, 64.077],
  ["M6", 136.028, 64.077],
  ["M6", 147.260, 64.077],
  ["M6", 158.492, 64.077],
  ["M6", 1.298, 66.777],
  ["M6", 12.476, 66.777],
  ["M6", 23.708, 66.777],
  ["M6", 34.940, 66.777],
  ["M6", 46.172, 66.777],
  ["M6", 57.404, 66.777],
  ["M6", 68.636, 66.777],
  ["M6", 79.868, 66.777],
  ["M6", 91.100, 66.777],
  ["M6", 102.332, 66.777],
  ["M6", 113.564, 66.777],
  ["M6", 124.796, 66.777],
  ["M6", 136.028, 66.777],
  ["M6", 147.260, 66.777],
  ["M6", 158.492, 66.777],
  ["M6", 1.298, 69.477],
  ["M6", 12.476, 69.477],
  ["M6", 23.708, 69.477],
  ["M6", 34.940, 69.477],
  ["M6", 46.172, 69.477],
  ["M6", 57.404, 69.477],
  ["M6", 68.636, 69.477],
  ["M6", 79.868, 69.477],
  ["M6", 91.100, 69.477],
  ["M6", 102.332, 69.477],
  ["M6", 113.564, 69.477],
  ["M6", 124.796, 69.477],
  ["M6", 136.028, 69.477],
  ["M6", 147.260, 69.477],
  ["M6", 158.492, 69.477],
  ["M6", 1.298, 72.177],
  ["M6", 12.476, 72.177],
  ["M6", 23.708, 72.177],
  ["M6", 34.940, 72.177],
  ["M6", 46.172, 72.177],
  ["M6", 57.404, 72.177],
  ["M6", 68.636, 72.177],
  ["M6", 79.868, 72.177],
  ["M6", 91.100, 72.177],
  ["M6", 102.332, 72.177],
  ["M6", 113.564, 72.177],
  ["M6", 124.796, 72.177],
  ["M6", 136.028, 72.177],
  ["M6", 147.260, 72.177],
  ["M6", 158.492, 72.177],
  ["M6", 1.298, 74.877],
  ["M6", 12.476, 74.877],
  ["M6", 23.708, 74.877],
  ["M6", 34.940, 74.877],
  ["M6", 46.172, 74.877],
  ["M6", 57.404, 74.877],
  ["M6", 68.636, 74.877],
  ["M6", 79.868, 74.877],
  ["M6", 91.100, 74.877],
  ["M6", 102.332, 74.877],
  ["M6", 113.564, 74.877],
  ["M6", 124.796, 74.877],
  ["M6", 136.028, 74.877],
  ["M6", 147.260, 74.877],
  ["M6", 158.492, 74.877],
  ["M6", 1.298, 77.577],
  ["M6", 12.476, 77.577],
  ["M6", 23.708, 77.577],
  ["M6", 34.940, 77.577],
  ["M6", 46.172, 77.577],
  ["M6", 57.404, 77.577],
  ["M6", 68.636, 77.577],
  ["M6", 79.868, 77.577],
  ["M6", 91.100, 77.577],
  ["M6", 102.332, 77.577],
  ["M6", 113.564, 77.577],
  ["M6", 124.796, 77.577],
  ["M6", 136.028, 77.577],
  ["M6", 147.260, 77.577],
  ["M6", 158.492, 77.577],
  ["M6", 1.298, 80.277],
  ["M6", 12.476, 80.277],
  ["M6", 23.708, 80.277],
  ["M6", 34.940, 80.277],
  ["M6", 46.172, 80.277],
  ["M6", 57.404, 80.277],
  ["M6", 68.636, 80.277],
  ["M6", 79.868, 80.277],
  ["M6", 91.100, 80.277],
  ["M6", 102.332, 80.277],
  ["M6", 113.564, 80.277],
  ["M6", 124.796, 80.277],
  ["M6", 136.028, 80.277],
  ["M6", 147.260, 80.277],
  ["M6", 158.492, 80.277],
  ["M6", 1.298, 82.977],
  ["M6", 12.476, 82.977],
  ["M6", 23.708, 82.977],
  ["M6", 34.940, 82.977],
  ["M6", 46.172, 82.977],
  ["M6", 57.404, 82.977],
  ["M6", 68.636, 82.977],
  ["M6", 79.868, 82.977],
  ["M6", 91.100, 82.977],
  ["M6", 102.332, 82.977],
  ["M6", 113.564, 82.977],
  ["M6", 124.796, 82.977],
  ["M6", 136.028, 82.977],
  ["M6", 147.260, 82.977],
  ["M6", 158.492, 82.977],
  ["M6", 1.298, 85.677],
  ["M6", 12.476, 85.677],
  ["M6", 23.708, 85.677],
  ["M6", 34.940, 85.677],
  ["M6", 46.172, 85.677],
  ["M6", 57.404, 85.677],
  ["M6", 68.636, 85.677],
  ["M6", 79.868, 85.677],
  ["M6", 91.100, 85.677],
  ["M6", 102.332, 85.677],
  ["M6", 113.564, 85.677],
  ["M6", 124.796, 85.677],
  ["M6", 136.028, 85.677],
  ["M6", 147.260, 85.677],
  ["M6", 158.492, 85.677],
  ["M6", 1.298, 88.377],
  ["M6", 12.476, 88.377],
  ["M6", 23.708, 88.377],
  ["M6", 34.940, 88.377],
  ["M6", 46.172, 88.377],
  ["M6", 57.404, 88.377],
  ["M6", 68.636, 88.377],
  ["M6", 79.868, 88.377],
  ["M6", 91.100, 88.377],
  ["M6", 102.332, 88.377],
  ["M6", 113.564, 88.377],
  ["M6", 124.796, 88.377],
  ["M6", 136.028, 88.377],
  ["M6", 147.260, 88.377],
  ["M6", 158.492, 88.377],
  ["M6", 1.298, 91.077],
  ["M6", 12.476, 91.077],
  ["M6", 23.708, 91.077],
  ["M6", 34.940, 91.077],
  ["M6", 46.172, 91.077],
  ["M6", 57.404, 91.077],
  ["M6", 68.636, 91.077],
  ["M6", 79.868, 91.077],
  ["M6", 91.100, 91.077],
  ["M6", 102.332, 91.077],
  ["M6", 113.564, 91.077],
  ["M6", 124.796, 91.077],
  ["M6", 136.028, 91.077],
  ["M6", 147.260, 91.077],
  ["M6", 158.492, 91.077],
  ["M6", 1.298, 93.777],
  ["M6", 12.476, 93.777],
  ["M6", 23.708, 93.777],
  ["M6", 34.940, 93.777],
  ["M6", 46.172, 93.777],
  ["M6", 57.404, 93.777],
  ["M6", 68.636, 93.777],
  ["M6", 79.868, 93.777],
  ["M6", 91.100, 93.777],
  ["M6", 102.332, 93.777],
  ["M6", 113.564, 93.777],
  ["M6", 124.796, 93.777],
  ["M6", 136.028, 93.777],
  ["M6", 147.260, 93.777],
  ["M6", 158.492, 93.777],
  ["M6", 1.298, 96.477],
  ["M6", 12.476, 96.477],
  ["M6", 23.708, 96.477],
  ["M6", 34.940, 96.477],
  ["M6", 46.172, 96.477],
  ["M6", 57.404, 96.477],
  ["M6", 68.636, 96.477],
  ["M6", 79.868, 96.477],
  ["M6", 91.100, 96.477],
  ["M6", 102.332, 96.477],
  ["M6", 113.564, 96.477],
  ["M6", 124.796, 96.477],
  ["M6", 136.028, 96.477],
  ["M6", 147.260, 96.477],
  ["M6", 158.492, 96.477],
  ["M6", 1.298, 99.177],
  ["M6", 12.476, 99.177],
  ["M6", 23.708, 99.177],
  ["M6", 34.940, 99.177],
  ["M6", 46.172, 99.177],
  ["M6", 57.404, 99.177],
  ["M6", 68.636, 99.177],
  ["M6", 79.868, 99.177],
  ["M6", 91.100, 99.177],
  ["M6", 102.332, 99.177],
  ["M6", 113.564, 99.177],
  ["M6", 124.796, 99.177],
  ["M6", 136.028, 99.177],
  ["M6", 147.260, 99.177],
  ["M6", 158.492, 99.177],
  ["M6", 1.298, 101.877],
  ["M6", 12.476, 101.877],
  ["M6", 23.708, 101.877],
  ["M6", 34.940, 101.877],
  ["M6", 46.172, 101.877],
  ["M6", 57.404, 101.877],
  ["M6", 68.636, 101.877],
  ["M6", 79.868, 101.877],
  ["M6", 91.100, 101.877],
  ["M6", 102.332, 101.877],
  ["M6", 113.564, 101.877],
  ["M6", 124.796, 101.877],
  ["M6", 136.028, 101.877],
  ["M6", 147.260, 101.877],
  ["M6", 158.492, 101.877],
  ["M6", 1.298, 104.577],
  ["M6", 12.476, 104.577],
  ["M6", 23.708, 104.577],
  ["M6", 34.940, 104.577],
  ["M6", 46.172, 104.577],
  ["M6", 57.404, 104.577],
  ["M6", 68.636, 104.577],
  ["M6", 79.868, 104.577],
  ["M6", 91.100, 104.577],
  ["M6", 102.332, 104.577],
  ["M6", 113.564, 104.577],
  ["M6", 124.796, 104.577],
  ["M6", 136.028, 104.577],
  ["M6", 147.260, 104.577],
  ["M6", 158.492, 104.577],
  ["M6", 1.298, 107.277],
  ["M6", 12.476, 107.277],
  ["M6", 23.708, 107.277],
  ["M6", 34.940, 107.277],
  ["M6", 46.172, 107.277],
  ["M6", 57.404, 107.277],
  ["M6", 68.636, 107.277],
  ["M6", 79.868, 107.277],
  ["M6", 91.100, 107.277],
  ["M6", 102.332, 107.277],
  ["M6", 113.564, 107.277],
  ["M6", 124.796, 107.277],
  ["M6", 136.028, 107.277],
  ["M6", 147.260, 107.277],
  ["M6", 158.492, 107.277],
  ["M6", 1.298, 109.977],
  ["M6", 12.476, 109.977],
  ["M6", 23.708, 109.977],
  ["M6", 34.940, 109.977],
  ["M6", 46.172, 109.977],
  ["M6", 57.404, 109.977],
  ["M6", 68.636, 109.977],
  ["M6", 79.868, 109.977],
  ["M6", 91.100, 109.977],
  ["M6", 102.332, 109.977],
  ["M6", 113.564, 109.977],
  ["M6", 124.796, 109.977],
  ["M6", 136.028, 109.977],
  ["M6", 147.260, 109.977],
  ["M6", 158.492, 109.977],
  ["M6", 1.298, 112.677],
  ["M6", 12.476, 112.677],
  ["M6", 23.708, 112.677],
  ["M6", 34.940, 112.677],
  ["M6", 46.172, 112.677],
  ["M6", 57.404, 112.677],
  ["M6", 68.636, 112.677],
  ["M6", 79.868, 112.677],
  ["M6", 91.100, 112.677],
  ["M6", 102.332, 112.677],
  ["M6", 113.564, 112.677],
  ["M6", 124.796, 112.677],
  ["M6", 136.028, 112.677],
  ["M6", 147.260, 112.677],
  ["M6", 158.492, 112.677],
  ["M6", 1.298, 115.377],
  ["M6", 12.476, 115.377],
  ["M6", 23.708, 115.377],
  ["M6", 34.940, 115.377],
  ["M6", 46.172, 115.377],
  ["M6", 57.404, 115.377],
  ["M6", 68.636, 115.377],
  ["M6", 79.868, 115.377],
  ["M6", 91.100, 115.377],
  ["M6", 102.332, 115.377],
  ["M6", 113.564, 115.377],
  ["M6", 124.796, 115.377],
  ["M6", 136.028, 115.377],
  ["M6", 147.260, 115.377],
  ["M6", 158.492, 115.377],
]
sources.VSS = [
  ["M6", 6.860, 1.593],
  ["M6", 18.092, 1.593],
  ["M6", 29.324, 1.593],
  ["M6", 40.556, 1.593],
  ["M6", 51.788, 1.593],
  ["M6", 63.020, 1.593],
  ["M6", 74.252, 1.593],
  ["M6", 85.484, 1.593],
  ["M6", 96.716, 1.593],
  ["M6", 107.948, 1.593],
  ["M6", 119.180, 1.593],
  ["M6", 130.412, 1.593],
  ["M6", 141.644, 1.593],
  ["M6", 152.876, 1.593],
  ["M6", 164.108, 1.593],
  ["M6", 6.860, 4.293],
  ["M6", 18.092, 4.293],
  ["M6", 29.324, 4.293],
  ["M6", 40.556, 4.293],
  ["M6", 51.788, 4.293],
  ["M6", 63.020, 4.293],
  ["M6", 74.252, 4.293],
  ["M6", 85.484, 4.293],
  ["M6", 96.716, 4.293],
  ["M6", 107.948, 4.293],
  ["M6", 119.180, 4.293],
  ["M6", 130.412, 4.293],
  ["M6", 141.644, 4.293],
  ["M6", 152.876, 4.293],
  ["M6", 164.108, 4.293],
  ["M6", 6.860, 6.993],
  ["M6", 18.092, 6.993],
  ["M6", 29.324, 6.993],
  ["M6", 40.556, 6.993],
  ["M6", 51.788, 6.993],
  ["M6", 63.020, 6.993],
  ["M6", 74.252, 6.993],
  ["M6", 85.484, 6.993],
  ["M6", 96.716, 6.993],
  ["M6", 107.948, 6.993],
  ["M6", 119.180, 6.993],
  ["M6", 130.412, 6.993],
  ["M6", 141.644, 6.993],
  ["M6", 152.876, 6.993],
  ["M6", 164.108, 6.993],
  ["M6", 6.860, 9.693],
  ["M6", 18.092, 9.693],
  ["M6", 29.324, 9.693],
  ["M6", 40.556, 9.693],
  ["M6", 51.788, 9.693],
  ["M6", 63.020, 9.693],
  ["M6", 74.252, 9.693],
  ["M6", 85.484, 9.693],
  ["M6", 96.716, 9.693],
  ["M6", 107.948, 9.693],
  ["M6", 119.180, 9.693],
  ["M6", 130.412, 9.693],
  ["M6", 141.644, 9.693],
  ["M6", 152.876, 9.693],
  ["M6", 164.108, 9.693],
  ["M6", 6.860, 12.393],
  ["M6", 18.092, 12.393],
  ["M6", 29.324, 12.393],
  ["M6", 40.556, 12.393],
  ["M6", 51.788, 12.393],
  ["M6", 63.020, 12.393],
  ["M6", 74.252, 12.393],
  ["M6", 85.484, 12.393],
  ["M6", 96.716, 12.393],
  ["M6", 107.948, 12.393],
  ["M6", 119.180, 12.393],
  ["M6", 130.412, 12.393],
  ["M6", 141.644, 12.393],
  ["M6", 152.876, 12.393],
  ["M6", 164.108, 12.393],
  ["M6", 6.860, 15.093],
  ["M6", 18.092, 15.093],
  ["M6", 29.324, 15.093],
  ["M6", 40.556, 15.093],
  ["M6", 51.788, 15.093],
  ["M6", 63.020, 15.093],
  ["M6", 74.252, 15.093],
  ["M6", 85.484, 15.093],
  ["M6", 96.716, 15.093],
  ["M6", 107.948, 15.093],
  ["M6", 119.180, 15.093],
  ["M6", 130.412, 15.093],
  ["M6", 141.644, 15.093],
  ["M6", 152.876, 15.093],
  ["M6", 164.108, 15.093],
  ["M6", 6.860, 17.793],
  ["M6", 18.092, 17.793],
  ["M6", 29.324, 17.793],
  ["M6", 40.556, 17.793],
  ["M6", 51.788, 17.793],
  ["M6", 63.020, 17.793],
  ["M6", 74.252, 17.793],
  ["M6", 85.484, 17.793],
  ["M6", 96.716, 17.793],
  ["M6", 107.948, 17.793],
  ["M6", 119.180, 17.793],
  ["M6", 130.412, 17.793],
  ["M6", 141.644, 17.793],
  ["M6", 152.876, 17.793],
  ["M6", 164.108, 17.793],
  ["M6", 6.860, 20.493],
  ["M6", 18.092, 20.493],
  ["M6", 29.324, 20.493],
  ["M6", 40.556, 20.493],
  ["M6", 51.788, 20.493],
  ["M6", 63.020, 20.493],
  ["M6", 74.252, 20.493],
  ["M6", 85.484, 20.493],
  ["M6", 96.716, 20.493],
  ["M6", 107.948, 20.493],
  ["M6", 119.180, 20.493],
  ["M6", 130.412, 20.493],
  ["M6", 141.644, 20.493],
  ["M6", 152.876, 20.493],
  ["M6", 164.108, 20.493],
  ["M6", 6.860, 23.193],
  ["M6", 18.092, 23.193],
  ["M6", 29.324, 23.193],
  ["M6", 40.556, 23.193],
  ["M6", 51.788, 23.193],
  ["M6", 63.020, 23.193],
  ["M6", 74.252, 23.193],
  ["M6", 85.484, 23.193],
  ["M6", 96.716, 23.193],
  ["M6", 107.948, 23.193],
  ["M6", 119.180, 23.193],
  ["M6", 130.412, 23.193],
  ["M6", 141.644, 23.193],
  ["M6", 152.876, 23.193],
  ["M6", 164.108, 23.193],
  ["M6", 6.860, 25.893],
  ["M6", 18.092, 25.893],
  ["M6", 29.324, 25.893],
  ["M6", 40.556, 25.893],
  ["M6", 51.788, 25.893],
  ["M6", 63.020, 25.893],
  ["M6", 74.252, 25.893],
  ["M6", 85.484, 25.893],
  ["M6", 96.716, 25.893],
  ["M6", 107.948, 25.893],
  ["M6", 119.180, 25.893],
  ["M6", 130.412, 25.893],
  ["M6", 141.644, 25.893],
  ["M6", 152.876, 25.893],
  ["M6", 164.108, 25.893],
  ["M6", 6.860, 28.593],
  ["M6", 18.092, 28.593],
  ["M6", 29.324, 28.593],
  ["M6", 40.556, 28.593],
  ["M6", 51.788, 28.593],
  ["M6", 63.020, 28.593],
  ["M6", 74.252, 28.593],
  ["M6", 85.484, 28.593],
  ["M6", 96.716, 28.593],
  ["M6", 107.948, 28.593],
  ["M6", 119.180, 28.593],
  ["M6", 130.412, 28.593],
  ["M6", 141.644, 28.593],
  ["M6", 152.876, 28.593],
  ["M6", 164.108, 28.593],
  ["M6", 6.860, 31.293],
  ["M6", 18.092, 31.293],
  ["M6", 29.324, 31.293],
  ["M6", 40.556, 31.293],
  ["M6", 51.788, 31.293],
  ["M6", 63.020, 31.293],
  ["M6", 74.252, 31.293],
  ["M6", 85.484, 31.293],
  ["M6", 96.716, 31.293],
  ["M6", 107.948, 31.293],
  ["M6", 119.180, 31.293],
  ["M6", 130.412, 31.293],
  ["M6", 141.644, 31.293],
  ["M6", 152.876, 31.293],
  ["M6", 164.108, 31.293],
  ["M6", 6.860, 33.993],
  ["M6", 18.092, 33.993],
  ["M6", 29.324, 33.993],
  ["M6", 40.556, 33.993],
  ["M6", 51.788, 33.993],
  ["M6", 63.020, 33.993],
  ["M6", 74.252, 33.993],
  ["M6", 85.484, 33.993],
  ["M6", 96.716, 33.993],
  ["M6", 107.948, 33.993],
  ["M6", 119.180, 33.993],
  ["M6", 130.412, 33.993],
  ["M6", 141.644, 33.993],
  ["M6", 152.876, 33.993],
  ["M6", 164.108, 33.993],
  ["M6", 6.860, 36.693],
  ["M6", 18.092, 36.693],
  ["M6", 29.324, 36.693],
  ["M6", 40.556, 36.693],
  ["M6", 51.788, 36.693],
  ["M6", 63.020, 36.693],
  ["M6", 74.252, 36.693],
  ["M6", 85.484, 36.693],
  ["M6", 96.716, 36.693],
  ["M6", 107.948, 36.693],
  ["M6", 119.180, 36.693],
  ["M6", 130.412, 36.693],
  ["M6", 141.644, 36.693],
  ["M6", 152.876, 36.693],
  ["M6", 164.108, 36.693],
  ["M6", 6.860, 39.393],
  ["M6", 18.092, 39.393],
  ["M6", 29.324, 39.393],
  ["M6", 40.556, 39.393],
  ["M6", 51.788, 39.393],
  ["M6", 63.020, 39.393],
  ["M6", 74.252, 39.393],
  ["M6", 85.484, 39.393],
  ["M6", 96.716, 39.393],
  ["M6", 107.948, 39.393],
  ["M6", 119.180, 39.393],
  ["M6", 130.412, 39.393],
  ["M6", 141.644, 39.393],
  ["M6", 152.876, 39.393],
  ["M6", 164.108, 39.393],
  ["M6", 6.860, 42.093],
  ["M6", 18.092, 42.093],
  ["M6", 29.324, 42.093],
  ["M6", 40.556, 42.093],
  ["M6", 51.788, 42.093],
  ["M6", 63.020, 42.093],
  ["M6", 74.252, 42.093],
  ["M6", 85.484, 42.093],
  ["M6", 96.716, 42.093],
  ["M6", 107.948, 42.093],
  ["M6", 119.180, 42.093],
  ["M6", 130.412, 42.093],
  ["M6", 141.644, 42.093],
  ["M6", 152.876, 42.093],
  ["M6", 164.108, 42.093],
  ["M6", 6.860, 44.793],
  ["M6", 18.092, 44.793],
  ["M6", 29.324, 44.793],
  ["M6", 40.556, 44.793],
  ["M6", 51.788, 44.793],
  ["M6", 63.020, 44.793],
  ["M6", 74.252, 44.793],
  ["M6", 85.484, 44.793],
  ["M6", 96.716, 44.793],
  ["M6", 107.948, 44.793],
  ["M6", 119.180, 44.793],
  ["M6", 130.412, 44.793],
  ["M6", 141.644, 44.793],
  ["M6", 152.876, 44.793],
  ["M6", 164.108, 44.793],
  ["M6", 6.860, 47.493],
  ["M6", 18.092, 47.493],
  ["M6", 29.324, 47.493],
  ["M6", 40.556, 47.493],
  ["M6", 51.788, 47.493],
  ["M6", 63.020, 47.493],
  ["M6", 74.252, 47.493],
  ["M6", 85.484, 47.493],
  ["M6", 96.716, 47.493],
  ["M6", 107.948, 47.493],
  ["M6", 119.180, 47.493],
  ["M6", 130.412, 47.493],
  ["M6", 141.644, 47.493],
  ["M6", 152.876, 47.493],
  ["M6", 164.108, 47.493],
  ["M6", 6.860, 50.193],
  ["M6", 18.092, 50.193],
  ["M6", 29.324, 50.193],
  ["M6", 40.556, 50.193],
  ["M6", 51.788, 50.193],
  ["M6", 63.020, 50.193],
  ["M6", 74.252, 50.193],
  ["M6", 85.484, 50.193],
  ["M6", 96.716, 50.193],
  ["M6", 107.948, 50.193],
  ["M6", 119.180, 50.193],
  ["M6", 130.412, 50.193],
  ["M6", 141.644, 50.193],
  ["M6", 152.876, 50.193],
  ["M6", 164.108, 50.193],
  ["M6", 6.860, 52.893],
  ["M6", 18.092, 52.893],
  ["M6", 29.324, 52.893],
  ["M6", 40.556, 52.893],
  ["M6", 51.788, 52.893],
  ["M6", 63.020, 52.893],
  ["M6", 74.252, 52.893],
  ["M6", 85.484, 52.893],
  ["M6", 96.716, 52.893],
  ["M6", 107.948, 52.893],
  ["M6", 119.180, 52.893],
  ["M6", 130.412, 52.893],
  ["M6", 141.644, 52.893],
  ["M6", 152.876, 52.893],
  ["M6", 164.108, 52.893],
  ["M6", 6.860, 55.593],
  ["M6", 18.092, 55.593],
  ["M6", 29.324, 55.593],
  ["M6", 40.556, 55.593],
  ["M6", 51.788, 55.593],
  ["M6", 63.020, 55.593],
  ["M6", 74.252, 55.593],
  ["M6", 85.484, 55.593],
  ["M6", 96.716, 55.593],
  ["M6", 107.948, 55.593],
  ["M6", 119.180, 55.593],
  ["M6", 130.412, 55.593],
  ["M6", 141.644, 55.593],
  ["M6", 152.876, 55.593],
  ["M6", 164.108, 55.593],
  ["M6", 6.860, 58.293],
  ["M6", 18.092, 58.293],
  ["M6", 29.324, 58.293],
  ["M6", 40.556, 58.293],
  ["M6", 51.788, 58.293],
  ["M6", 63.020, 58.293],
  ["M6", 74.252, 58.293],
  ["M6", 85.484, 58.293],
  ["M6", 96.716, 58.293],
  ["M6", 107.948, 58.293],
  ["M6", 119.180, 58.293],
  ["M6", 130.412, 58.293],
  ["M6", 141.644, 58.293],
  ["M6", 152.876, 58.293],
  ["M6", 164.108, 58.293],
  ["M6", 6.860, 60.993],
  ["M6", 18.092, 60.993],
  ["M6", 29.324, 60.993],
  ["M6", 40.556, 60.993],
  ["M6", 51.788, 60.993],
  ["M6", 63.020, 60.993],
  ["M6", 74.252, 60.993],
  ["M6", 85.484, 60.993],
  ["M6", 96.716, 60.993],
  ["M6", 107.948, 60.993],
  ["M6", 119.180, 60.993],
  ["M6", 130.412, 60.993],
  ["M6", 141.644, 60.993],
  ["M6", 152.876, 60.993],
  ["M6", 164.108, 60.993],
  ["M6", 6.860, 63.693],
  ["M6", 18.092, 63.693],
  ["M6", 29.324, 63.693],
  ["M6", 40.556, 63.693],
  ["M6", 51.788, 63.693],
  ["M6", 63.020, 63.693],
  ["M6", 74.252, 63.693],
  ["M6", 85.484, 63.693],
  ["M6", 96.716, 63.693],
  ["M6", 107.948, 63.693],
  ["M6", 119.180, 63.693],
  ["M6", 130.412, 63.693],
  ["M6", 141.644, 63.693],
  ["M6", 152.876, 63.693],
  ["M6", 164.108, 63.693],
  ["M6", 6.860, 66.393],
  ["M6", 18.092, 66.393],
  ["M6", 29.324, 66.393],
  ["M6", 40.556, 66.393],
  ["M6", 51.788, 66.393],
  ["M6", 63.020, 66.393],
  ["M6", 74.252, 66.393],
  ["M6", 85.484, 66.393],
  ["M6", 96.716, 66.393],
  ["M6", 107.948, 66.393],
  ["M6", 119.180, 66.393],
  ["M6", 130.412, 66.393],
  ["M6", 141.644, 66.393],
  ["M6", 152.876, 66.393],
  ["M6", 164.108, 66.393],
  ["M6", 6.860, 69.093],
  ["M6", 18.092, 69.093],
  ["M6", 29.324, 69.093],
  ["M6", 40.556, 69.093],
  ["M6", 51.788, 69.093],
  ["M6", 63.020, 69.093],
  ["M6", 74.252, 69.093],
  ["M6", 85.484, 69.093],
  ["M6", 96.716, 69.093],
  ["M6", 107.948, 69.093],
  ["M6", 119.180, 69.093],
  ["M6", 130.412, 69.093],
  ["M6", 141.644, 69.093],
  ["M6", 152.876, 69.093],
  ["M6", 164.108, 69.093],
  ["M6", 6.860, 71.793],
  ["M6", 18.092, 71.793],
  ["M6", 29.324, 71.793],
  ["M6", 40.556, 71.793],
  ["M6", 51.788, 71.793],
  ["M6", 63.020, 71.793],
  ["M6", 74.252, 71.793],
  ["M6", 85.484, 71.793],
  ["M6", 96.716, 71.793],
  ["M6", 107.948, 71.793],
  ["M6", 119.180, 71.793],
  ["M6", 130.412, 71.793],
  ["M6", 141.644, 71.793],
  ["M6", 152.876, 71.793],
  ["M6", 164.108, 71.793],
  ["M6", 6.860, 74.493],
  ["M6", 18.092, 74.493],
  ["M6", 29.324, 74.493],
  ["M6", 40.556, 74.493],
  ["M6", 51.788, 74.493],
  ["M6", 63.020, 74.493],
  ["M6", 74.252, 74.493],
  ["M6", 85.484, 74.493],
  ["M6", 96.716, 74.493],
  ["M6", 107.948, 74.493],
  ["M6", 119.180, 74.493],
  ["M6", 130.412, 74.493],
  ["M6", 141.644, 74.493],
  ["M6", 152.876, 74.493],
  ["M6", 164.108, 74.493],
  ["M6", 6.860, 77.193],
  ["M6", 18.092, 77.193],
  ["M6", 29.324, 77.193],
  ["M6", 40.556, 77.193],
  ["M6", 51.788, 77.193],
  ["M6", 63.020, 77.193],
  ["M6", 74.252, 77.193],
  ["M6", 85.484, 77.193],
  ["M6", 96.716, 77.193],
  ["M6", 107.948, 77.193],
  ["M6", 119.180, 77.193],
  ["M6", 130.412, 77.193],
  ["M6", 141.644, 77.193],
  ["M6", 152.876, 77.193],
  ["M6", 164.108, 77.193],
  ["M6", 6.860, 79.893],
  ["M6", 18.092, 79.893],
  ["M6", 29.324, 79.893],
  ["M6", 40.556, 79.893],
  ["M6", 51.788, 79.893],
  ["M6", 63.020, 79.893],
  ["M6", 74.252, 79.893],
  ["M6", 85.484, 79.893],
  ["M6", 96.716, 79.893],
  ["M6", 107.948, 79.893],
  ["M6", 119.180, 79.893],
  ["M6", 130.412, 79.893],
  ["M6", 141.644, 79.893],
  ["M6", 152.876, 79.893],
  ["M6", 164.108, 79.893],
  ["M6", 6.860, 82.593],
  ["M6", 18.092, 82.593],
  ["M6", 29.324, 82.593],
  ["M6", 40.556, 82.593],
  ["M6", 51.788, 82.593],
  ["M6", 63.020, 82.593],
  ["M6", 74.252, 82.593],
  ["M6", 85.484, 82.593],
  ["M6", 96.716, 82.593],
  ["M6", 107.948, 82.593],
  ["M6", 119.180, 82.593],
  ["M6", 130.412, 82.593],
  ["M6", 141.644, 82.593],
  ["M6", 152.876, 82.593],
  ["M6", 164.108, 82.593],
  ["M6", 6.860, 85.293],
  ["M6", 18.092, 85.293],
  ["M6", 29.324, 85.293],
  ["M6", 40.556, 85.293],
  ["M6", 51.788, 85.293],
  ["M6", 63.020, 85.293],
  ["M6", 74.252, 85.293],
  ["M6", 85.484, 85.293],
  ["M6", 96.716, 85.293],
  ["M6", 107.948, 85.293],
  ["M6", 119.180, 85.293],
  ["M6", 130.412, 85.293],
  ["M6", 141.644, 85.293],
  ["M6", 152.876, 85.293],
  ["M6", 164.108, 85.293],
  ["M6", 6.860, 87.993],
  ["M6", 18.092, 87.993],
  ["M6", 29.324, 87.993],
  ["M6", 40.556, 87.993],
  ["M6", 51.788, 87.993],
  ["M6", 63.020, 87.993],
  ["M6", 74.252, 87.993],
  ["M6", 85.484, 87.993],
  ["M6", 96.716, 87.993],
  ["M6", 107.948, 87.993],
  ["M6", 119.180, 87.993],
  ["M6", 130.412, 87.993],
  ["M6", 141.644, 87.993],
  ["M6", 152.876, 87.993],
  ["M6", 164.108, 87.993],
  ["M6", 6.860, 90.693],
  ["M6", 18.092, 90.693],
  ["M6", 29.324, 90.693],
  ["M6", 40.556, 90.693],
  ["M6", 51.788, 90.693],
  ["M6", 63.020, 90.693],
  ["M6", 74.252, 90.693],
  ["M6", 85.484, 90.693],
  ["M6", 96.716, 90.693],
  ["M6", 107.948, 90.693],
  ["M6", 119.180, 90.693],
  ["M6", 130.412, 90.693],
  ["M6", 141.644, 90.693],
  ["M6", 152.876, 90.693],
  ["M6", 164.108, 90.693],
  ["M6", 6.860, 93.393],
  ["M6", 18.092, 93.393],
  ["M6", 29.324, 93.393],
  ["M6", 40.556, 93.393],
  ["M6", 51.788, 93.393],
  ["M6", 63.020, 93.393],
  ["M6", 74.252, 93.393],
  ["M6", 85.484, 93.393],
  ["M6", 96.716, 93.393],
  ["M6", 107.948, 93.393],
  ["M6", 119.180, 93.393],
  ["M6", 130.412, 93.393],
  ["M6", 141.644, 93.393],
  ["M6", 152.876, 93.393],
  ["M6", 164.108, 93.393],
  ["M6", 6.860, 96.093],
  ["M6", 18.092, 96.093],
  ["M6", 29.324, 96.093],
  ["M6", 40.556, 96.093],
  ["M6", 51.788, 96.093],
  ["M6", 63.020, 96.093],
  ["M6", 74.252, 96.093],
  ["M6", 85.484, 96.093],
  ["M6", 96.716, 96.093],
  ["M6", 107.948, 96.093],
  ["M6", 119.180, 96.093],
  ["M6", 130.412, 96.093],
  ["M6", 141.644, 96.093],
  ["M6", 152.876, 96.093],
  ["M6", 164.108, 96.093],
  ["M6", 6.860, 98.793],
  ["M6", 18.092, 98.793],
  ["M6", 29.324, 98.793],
  ["M6", 40.556, 98.793],
  ["M6", 51.788, 98.793],
  ["M6", 63.020, 98.793],
  ["M6", 74.252, 98.793],
  ["M6", 85.484, 98.793],
  ["M6", 96.716, 98.793],
  ["M6", 107.948, 98.793],
  ["M6", 119.180, 98.793],
  ["M6", 130.412, 98.793],
  ["M6", 141.644, 98.793],
  ["M6", 152.876, 98.793],
  ["M6", 164.108, 98.793],
  ["M6", 6.860, 101.493],
  ["M6", 18.092, 101.493],
  ["M6", 29.324, 101.493],
  ["M6", 40.556, 101.493],
  ["M6", 51.788, 101.493],
  ["M6", 63.020, 101.493],
  ["M6", 74.252, 101.493],
  ["M6", 85.484, 101.493],
  ["M6", 96.716, 101.493],
  ["M6", 107.948, 101.493],
  ["M6", 119.180, 101.493],
  ["M6", 130.412, 101.493],
  ["M6", 141.644, 101.493],
  ["M6", 152.876, 101.493],
  ["M6", 164.108, 101.493],
  ["M6", 6.860, 104.193],
  ["M6", 18.092, 104.193],
  ["M6", 29.324, 104.193],
  ["M6", 40.556, 104.193],
  ["M6", 51.788, 104.193],
  ["M6", 63.020, 104.193],
  ["M6", 74.252, 104.193],
  ["M6", 85.484, 104.193],
  ["M6", 96.716, 104.193],
  ["M6", 107.948, 104.193],
  ["M6", 119.180, 104.193],
  ["M6", 130.412, 104.193],
  ["M6", 141.644, 104.193],
  ["M6", 152.876, 104.193],
  ["M6", 164.108, 104.193],
  ["M6", 6.860, 106.893],
  ["M6", 18.092, 106.893],
  ["M6", 29.324, 106.893],
  ["M6", 40.556, 106.893],
  ["M6", 51.788, 106.893],
  ["M6", 63.020, 106.893],
  ["M6", 74.252, 106.893],
  ["M6", 85.484, 106.893],
  ["M6", 96.716, 106.893],
  ["M6", 107.948, 106.893],
  ["M6", 119.180, 106.893],
  ["M6", 130.412, 106.893],
  ["M6", 141.644, 106.893],
  ["M6", 152.876, 106.893],
  ["M6", 164.108, 106.893],
  ["M6", 6.860, 109.593],
  ["M6", 18.092, 109.593],
  ["M6", 29.324, 109.593],
  ["M6", 40.556, 109.593],
  ["M6", 51.788, 109.593],
  ["M6", 63.020, 109.593],
  ["M6", 74.252, 109.593],
  ["M6", 85.484, 109.593],
  ["M6", 96.716, 109.593],
  ["M6", 107.948, 109.593],
  ["M6", 119.180, 109.593],
  ["M6", 130.412, 109.593],
  ["M6", 141.644, 109.593],
  ["M6", 152.876, 109.593],
  ["M6", 164.108, 109.593],
  ["M6", 6.860, 112.293],
  ["M6", 18.092, 112.293],
  ["M6", 29.324, 112.293],
  ["M6", 40.556, 112.293],
  ["M6", 51.788, 112.293],
  ["M6", 63.020, 112.293],
  ["M6", 74.252, 112.293],
  ["M6", 85.484, 112.293],
  ["M6", 96.716, 112.293],
  ["M6", 107.948, 112.293],
  ["M6", 119.180, 112.293],
  ["M6", 130.412, 112.293],
  ["M6", 141.644, 112.293],
  ["M6", 152.876, 112.293],
  ["M6", 164.108, 112.293],
  ["M6", 6.860, 114.993],
  ["M6", 18.092, 114.993],
  ["M6", 29.324, 114.993],
  ["M6", 40.556, 114.993],
  ["M6", 51.788, 114.993],
  ["M6", 63.020, 114.993],
  ["M6", 74.252, 114.993],
  ["M6", 85.484, 114.993],
  ["M6", 96.716, 114.993],
  ["M6", 107.948, 114.993],
  ["M6", 119.180, 114.993],
  ["M6", 130.412, 114.993],
  ["M6", 141.644, 114.993],
  ["M6", 152.876, 114.993],
  ["M6", 164.108, 114.993],
  ["M6", 6.860, 117.693],
  ["M6", 18.092, 117.693],
  ["M6", 29.324, 117.693],
  ["M6", 40.556, 117.693],
  ["M6", 51.788, 117.693],
  ["M6", 63.020, 117.693],
  ["M6", 74.252, 117.693],
  ["M6", 85.484, 117.693],
  ["M6", 96.716, 117.693],
  ["M6", 107.948, 117.693],
  ["M6", 119.180, 117.693],
  ["M6", 130.412, 117.693],
  ["M6", 141.644, 117.693],
  ["M6", 152.876, 117.693],
  ["M6", 164.108, 117.693],
]
